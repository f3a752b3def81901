..  ===========================================================================
..  spec.rst: design, floorplan and budgets of the remapper
..  ===========================================================================

======================
Remapper specification
======================

1. Design
=========

The remapper sits between the CXL.mem transaction layer and the media
controller of the persistent-memory expander. Every host request passes
through it once and leaves with its home address, a shadow address or the
discard line. A region write is sent to a shadow line that the remapper grants
from its free lists, and stays invisible to other readers until firmware
commits the region. The commit takes effect when the media acknowledges the
region's single PTR_WRITE. A walker then copies each committed line home and
returns its shadow line to the free list.

The ports, registers and request outcomes are specified in the Remapper
interface specification, sections 2 to 11, and are not repeated here.

The block is one flat level, ``remapper``, on the ASAP7 kit. It contains 20
``fakeram_256x64`` macros and about 113,000 standard cells after synthesis
(run R4), against a first estimate of 63,000 (section 10.1). The main clock ``clk`` runs at 900 MHz (1.111 ns). The APB clock
``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The sign-off modes
are ``func`` and ``shift`` (scan shift with both clocks at 100 MHz).

The units are listed below with their place in the floorplan.

==========================  ================================================  ===============================
Unit                        Function                                          Placed
==========================  ================================================  ===============================
ingress                     capture, credits, stamping, ``host_req_ready``    west end of the central channel
hash                        index, bank and set of the line                   central channel, west half
table bank (8)              two way macros, macro registers, K and C logic,   channel of its macro pair
                            update buffer
decision and execute        route (C), pointer pop and table update (A)       bank channels (C), central
                                                                              channel east half (A)
parking queue               region writes waiting for an entry                beside A
free list (4)               shadow pointers of one bank pair                  middle of each macro row
region table                region states, counts, commit sequencer,          central channel, middle
                            main-domain registers
walker                      copy-back, freeing, 64 copy slots                 central channel, east half
egress                      in-order queue, write-data store, output          east end of the central channel
                            register
APB slave and bridge        ``pclk`` registers, handshake with ``clk``        central channel, below the
                                                                              middle of the north row
==========================  ================================================  ===============================

The sizing parameters are listed below. Each is derived in the section
given.

==============  =======  ===============================================  =======
Parameter       Value    Meaning                                          Section
==============  =======  ===============================================  =======
NUM_REGIONS     32       regions; 32 to 64 allowed, set by trial synthesis 6.1
BANKS           8        table banks                                      7.1
SETS            256      sets per bank                                    7.1
WAYS            2        ways per set, one macro each                     7.1
PAIRS           4        bank pairs, one free list each                   7.3
UPDATE_DEPTH    4        update buffer entries per bank                   3.5
PARK_SLOTS      16       parking queue slots                              4.2
DATA_SLOTS      18       write-data entries of host requests              5.2
INTERNAL_SLOTS  4        egress entries of COPY and PTR_WRITE             5.2
COPY_SLOTS      64       copies outstanding                               6.3
==============  =======  ===============================================  =======

2. Pipeline
===========

2.1 Stages
----------

A request is accepted at the ``clk`` edge at which ``host_req_valid`` and
``host_req_ready`` are both high, called edge 0 below. It then passes seven
stages, each ending with a register, and never stalls. Anything that could
stall it (a bank without room for an update, no free write-data entry, no
parking reservation) holds ``host_req_ready`` low before acceptance instead. A
request is said to be in a stage during the cycle that begins when that
stage's register is loaded, and the stage's logic works in that cycle.

The stages are listed below with the edge at which each register is loaded.

=====  ====  ===================================================================
Stage  Edge  Work in the cycle that begins at the edge
=====  ====  ===================================================================
I      0     capture from the pins at this edge, with ``host_req_ready`` as
             the load enable, a register, so no logic sits between the pins and
             the flip-flops; hash, bank and set; stamping of region writes
             (Remapper interface specification, section 7.2)
H      1     macro address and enable into the macro registers of the
             request's bank
T      2     address and enable reach both way macros, which capture them at
             the next edge; set match against the update buffer
K      3     macro access (218 ps, typical-only model), forwarding mux,
             SEC-DED syndrome, raw tag compare on both ways, region-state check
             with the commit bypass, way select
C      4     correction; the decision again on corrected or newly forwarded
             entries, with the commit bypass and the update of the same cycle;
             route
A      5     pointer pop, table update into the bank's update port, insertion
             into the egress queue or the parking queue, region counts; the
             head of the egress queue, with its media address, is loaded into
             the output register at the next edge
E      6     output register drives the media request channel
media  7     transfer, with ``media_req_ready`` high
=====  ====  ===================================================================

With ``media_req_ready`` high the request leaves at edge 7. The
requirement is 8 cycles for a read without a bank conflict, so one cycle of
the bound is spare. A bank conflict delays acceptance and never a request
already accepted.

2.2 Write data
--------------

The 512-bit write data does not travel with the control. It is captured in I
at edge 0, crosses the central channel in two register stages loaded at edges
1 and 2, and is written into its write-data entry beside E at edge 3. The
entry is chosen before acceptance and taken at edge 0, so the data path has no
handshake and no stall. The 278 um channel is crossed in three hops of about
90 um, on M4 and M6. The entry is read when its request reaches the head of
the egress queue, which is never earlier than edge 5.

2.3 Ingress
-----------

``host_req_ready`` is computed one cycle ahead. It is low during reset and
initialization, while any bank's update buffer lacks room (section 3.5), while
no write-data entry (section 5.2) or parking reservation (section 4.2) is
free, and for the one-cycle gaps that internal requests claim (Remapper
interface specification, section 9.1). Each condition counts the request that
may be accepted at the next edge as well as those already accepted.

3. Table updates and forwarding
===============================

3.1 Update port
---------------

Table updates still in flight follow the interlock and forwarding pattern of a
register-file pipeline, with forwarding only, so no accepted request waits.
Each bank has one update port, called the A-slot, which takes at most one
update per cycle. An update holds the set, a mask of the ways written and the
two decoded entries.

In a cycle in which A holds a request of bank b that forms an update, the
A-slot of bank b carries that update. In any other cycle it may carry one side
update: a copy acknowledge (entry INVALID) or the walker (COPYING, INVALID or
RETIRED).
A side update that finds the slot taken waits. A request in C sees a side
update of its own cycle through the same merge as the A-stage update. A write
that A parks in the cycle in which a side update frees or retires a way of its
set is released at once, so it never waits for a free that has already
happened.
Copy acknowledges wait in a two-entry queue, with ``media_ack_ready`` low while
it is full.

3.2 Update buffer
-----------------

The A-slot update is written into the bank's update buffer at the end of its
cycle and merges with a buffered update of the same set. The buffer writes
one set into the way macros, ECC-encoded and with ECC_INJECT applied, in a
cycle in which no lookup and no walker read uses the bank. Only the ways in
the mask are written.

3.3 Forwarding
--------------

A lookup takes each way from the newest of four sources: the A-slot update of
its own C cycle, an update forwarded to it earlier, the update buffer and the
macro word. The match bits are registered, so K and C only multiplex. Every
update formed while the request is in H, T, K or C is seen, as follows.

- An update formed while the request is in H is in the update buffer by edge
  2 and is found by the set match in T.
- In T the request's set is compared with every buffer entry and with the
  A-slot update of that cycle. The matching ways and their entries are
  registered at edge 3.
- An A-slot update of the same bank and set formed while the request is in K
  sets the match bits again and replaces the forwarded entries at edge 4.
- An A-slot update of the same set formed while the request is in C is
  merged into the C decision directly. This is the only forward that is not
  registered, and it starts from registers at the beginning of the cycle.

K decides from the macro word and the entries forwarded by edge 3. C decides
again whenever its inputs differ from those of K: a nonzero syndrome, a
forward registered at edge 4 or an update in its own cycle. The walker's table
reads take the same forwarding path.

3.4 Commit bypass and ECC
-------------------------

The acknowledge of a PTR_WRITE is registered at the edge at which it is
taken. In the following cycle the commit that it decodes is ORed into the
region-state vector at K and again at C, and from the next edge the region
table holds COMMITTED. A request accepted at edge 0 is in C between edges 4
and 5, so its route sees the commit of an acknowledge taken at or before edge
4 and not that of a later one, as section 7.3 of the Remapper interface
specification states, with no stall.

K computes the syndromes of both raw ways. Correction is kept off the K path.
C corrects both ways and, where a syndrome is nonzero, makes the whole
decision again on the corrected entries: entry state, region-state check with
the commit bypass of its own cycle, and way choice. A corrected word, or a
RETIRED mark after a double-bit error, goes back with the correcting
request's own A-stage update (Remapper interface specification, section 8.4). No request is replayed, so a read with
a corrected error still leaves at edge 7.

3.5 Update buffer sizing
------------------------

The ingress holds ``host_req_ready`` low while any bank's buffer lacks room
for the updates that requests already accepted may still form. A request may
form an update until it leaves A, and a request whose bank is not yet known is
counted against every bank.

With addresses spread over the banks, each bank sees one lookup in 8 cycles,
and at most one request of a bank is between H and A, which span 5 cycles. A
buffered update is written in the next cycle without a lookup of its bank,
and 7 cycles in 8 have none. The depth is therefore the sum below.

==================================================  =======
Use                                                 Entries
==================================================  =======
update waiting for a free macro cycle               1
request of the bank between H and A                 1
request whose bank is not yet known                 1
side update (acknowledge, walker)                  1
Total, UPDATE_DEPTH                                 4
==================================================  =======

Under traffic that keeps a bank's buffer at this limit, the side-update entry
is taken by the next request admitted. A side update that has waited 16
cycles therefore has the entry kept for it, as section 9.3 of the Remapper
interface specification describes.

Traffic that keeps one bank busy in every cycle leaves its buffer no free
macro cycle, so acceptance slows once the buffer fills with that bank's
updates. That is a bank
conflict and is outside the throughput requirement.

4. Parking queue
================

4.1 Operation
-------------

The parking queue holds region writes that must wait for an entry of their set
to be freed. Reads and plain writes never park (Remapper interface
specification, section 8.2). Each slot holds the line address, region, tag,
write-data entry and stamp of one write, and is keyed by bank and set. A
parked write keeps its write-data entry.

A parked write is looked up again, through a one-cycle gap at the ingress,
when an entry of its set is freed, when a way of its set is retired by the
walker or by a lookup's write-back in A, when an earlier parked write of its
set leaves the queue, or when its region leaves OPEN and DRAIN for FAILED or
ABORTING. It then passes the whole pipeline again and may park again. Writes
of one set are looked up again in acceptance order. The outcomes are those of
the Remapper interface specification, section 8.3.

4.2 Sizing
----------

A parking reservation is taken at acceptance for every request, at edge 0,
and returned at A, at edge 5, when the request does not park.
``host_req_ready`` is a register, so the count that sets it is one edge old
and also holds the request in I and the one that ready may admit. A returned
reservation therefore serves the acceptance at edge 8, and 8 reservations are
in the loop at full rate. The queue can never overflow, because every request
between acceptance and A holds a reservation and every parked write holds a
slot. The 16 slots are divided as below.

================================  =====
Use                               Slots
================================  =====
reservation loop at full rate     8
parked writes at full rate        8
Total, PARK_SLOTS                 16
================================  =====

With k writes parked, the reservations allow acceptance in
min(1, (16 - k) / 8) of the cycles. Acceptance stops while all 16 slots hold
parked writes and resumes as soon as one is released.

4.3 Waits
---------

A write waits only for an entry that is freed without firmware: an entry of a
region in PTR (its PTR_WRITE is already queued), COMMITTED (copied home by the
walker), FAILED or ABORTING (freed by the walker), or a COPYING entry (freed
by its acknowledge). A write of an OPEN region may also wait for a region in
DRAIN. A region's own entries never make it wait, and a write of a region in
DRAIN never waits for another region in DRAIN. The regions that a write waits
for are therefore later than its own in the order OPEN, DRAIN, PTR,
COMMITTED, and the waits on entries cannot form a cycle.

A write parks behind an earlier parked write only of its own region. A write
of an OPEN region that parks on an entry of a region in DRAIN can be followed
by a write of that DRAIN region to the same set. Were the second write to
park behind the first, it would keep its region in DRAIN, the entry that the
first write waits for would never be freed, and neither write would move
until firmware aborted the OPEN region. The protocol model shows this
deadlock when the rule is widened to every region.

5. Egress and write-data store
==============================

5.1 Order
---------

The egress queue is in order. A inserts at most one request per cycle: the
host request it holds or, in a cycle without one, a COPY or PTR_WRITE.
Released parked writes come back through the pipeline as host requests. E
holds the head in the output register until it is transferred. The order and
the gap after 16 cycles of waiting are those of the Remapper interface
specification, section 9.1.

5.2 Sizing
----------

A write-data entry is taken at acceptance, at edge 0, and freed when its
request is transferred at edge 7. The ingress sees the free entry one cycle
later, so the credit loop is 8 cycles and full rate needs 8 entries. A parked
write keeps its entry, so the store also covers the parked writes of section
4.2. The 18 entries are divided as below.

========================================================  =======
Use                                                       Entries
========================================================  =======
credit loop, edge 0 to edge 8                             8
parked writes at full rate                                8
spare (one more register on the return path)              2
Total, DATA_SLOTS                                         18
========================================================  =======

Every accepted request takes an entry, reads included, because the entry also
holds the request's place in the egress queue. A dropped request returns its
entry at A. With k writes parked, the entries allow acceptance in
min(1, (18 - k) / 8) of the cycles, and the parking reservations of section
4.2 allow min(1, (16 - k) / 8). Acceptance under spread traffic therefore
stays at full rate for up to 8 parked writes, as planned.

COPY and PTR_WRITE requests carry 64 bits of data and use 4 internal entries
of their own. An internal request inserted at A leaves two edges later and its
entry is seen free one cycle after that, a loop of 3 cycles. The fourth entry
is spare. The egress queue holds at most one request per entry, 22 in all,
so it cannot overflow.

6. Regions and walker
=====================

6.1 Region table
----------------

The region table is in flip-flops, one row per region. Its states and
transitions are those of the Remapper interface specification, section 7. The
fields of a row are listed below.

=================  ====  =======================================================
Field              Bits  Sizing
=================  ====  =======================================================
state              3     seven states
error flags        4     overflow, conflict, ECC, commit failed
live count         13    a region can own every one of the 4,096 entries
in-flight count    5     open-stamped writes not yet in the egress queue; each
                         holds a parking reservation or slot, so at most 16
=================  ====  =======================================================

NUM_REGIONS is a parameter of the top module, planned at 48 and allowed from
32 to 64. The first synthesis of the full design with 48 regions gave about
91,000 cells in Yosys' count (118,000 in the flow's hierarchical count after
placement buffering), against an estimate of 50,000, with about 10,000 of them
in the region table. Every allowed value lies above the estimate, so
NUM_REGIONS is set to 32, the value nearest to it. The table then holds about
800 flip-flops.

6.2 Commit sequencer
--------------------

An APB COMMIT moves a region from OPEN to DRAIN. The region's in-flight count
then only falls. When it reaches zero the sequencer queues the PTR_WRITE as an
internal request, with the fields of the Remapper interface specification,
section 4, and the region moves to PTR. Because the egress queue is in order,
every write of the region leaves before its PTR_WRITE, and the media
controller acknowledges the PTR_WRITE only once they are persistent (Remapper
interface specification, section 6). The acknowledge moves the region to
COMMITTED.

6.3 Walker and copy slots
-------------------------

The walker runs while any region is COMMITTED, FAILED or ABORTING. It visits
every set, reading both ways in cycles in which no lookup uses the bank, with
the forwarding of section 3.3. The scan reads the table positions (set times
8 plus bank) in ascending order and keeps its position while the walker is
idle; a reset of ``rst_n`` and initialization set it to position 0, so the
first pass after a reset begins at set 0 of bank 0. For a LIVE entry of a COMMITTED region it waits
for a free copy slot, a free A-slot of the bank with room in its update
buffer and a free egress insertion in one cycle. In that cycle it writes the
entry COPYING and inserts the COPY, so every request routed later leaves
behind the COPY and finds COPYING. For an entry of a FAILED or ABORTING
region it writes the entry INVALID, pushes its pointer and decrements the
live count at once. After 16 cycles of waiting it claims an ingress gap, and
once a firing has found no buffer room also a kept buffer entry (Remapper
interface specification, section 9.3).

Each of the 64 copy slots holds the bank, set, way, pointer and region of one
outstanding COPY, whose tag is FF00 plus the slot number. The acknowledge
writes the entry INVALID as a side update, pushes the pointer, decrements the
live count and frees the slot. A COMMITTED region goes to IDLE when its live
count is zero and none of its copies is outstanding.

A retired way's lost entry stays counted (Remapper interface specification,
section 8.4), so the walker also ends COMMITTED and ABORTING regions by its
passes. A set that holds a LIVE or COPYING entry of a walked region or a way
with an error stops the scan, and so does the last set of every pass. Each
region walked at the start of a pass has a bit (``unseen``) that any entry of
the region, decided on after correction, clears. Each copy slot outstanding
at the start has one too (``copy_old``), cleared as the slot is freed. When
the walker leaves the last set, the regions whose bit is still set are
reported to the region table (``swept_vector``) if no ``copy_old`` bit is
set, and a COMMITTED or ABORTING region among them goes to IDLE with its count
cleared. An ABORTING region still waits for its writes in flight. No entry is
allocated to a walked region, so a region found empty by a whole pass stays
empty. The copy slots cover a COPYING way retired while its copy is
outstanding, which the scan cannot find.

6.4 Initialization
------------------

After ``rst_n`` is released, every set of the 16 table macros is written with
zero, which is an INVALID entry, and each free list is filled with its pair's
1,024 pointers in 205 words. Both run in parallel and finish within 300 cycles
(Remapper interface specification, section 11.1), with ``host_req_ready`` low.

7. Memories and table formats
=============================

7.1 Macros
----------

The 20 macros are allocated as listed below. Each sits in a wrapper, and the
``fakeram_256x64`` inside it is named ``u_ram``.

====================  =====  ============================================  ======================================
Instances             Count  Use                                           Accesses
====================  =====  ============================================  ======================================
u_bank[b].u_way[w]    16     table bank b (0 to 7), way w (0 or 1)         both ways read in one cycle by a
                                                                           lookup or the walker; written from
                                                                           the update buffer and at
                                                                           initialization
u_free[p]             4      free list of pair p (banks 2p and 2p+1)       one word read per five pops and one
                                                                           written per five pushes
====================  =====  ============================================  ======================================

No 256x128 macro is used. A build-time script generates the list of macros
that the flow may use without it, and the flow checks that neither the
netlist nor the GDS contains one.

7.2 Table entry
---------------

The hash, the entry fields and the SEC-DED code word are those of the Remapper
interface specification, sections 3.1 and 3.2. The all-zero word is a valid
INVALID entry, so initialization writes zeros.

7.3 Free-list word
------------------

Pair p owns the 1,024 shadow pointers p x 1024 to p x 1024 + 1023, and its two
banks have the same number of entries. A list therefore holds at least as many
pointers as its pair has INVALID ways, and an allocation, which needs an
INVALID way, always finds a pointer. The word format is listed below.

=======  ==========================================
Bits     Content
=======  ==========================================
[11:0]   pointer 0, popped first
[23:12]  pointer 1
[35:24]  pointer 2
[47:36]  pointer 3
[59:48]  pointer 4
[63:60]  zero
=======  ==========================================

Initialization writes words 0 to 204 with the pair's pointers in ascending
order, five to a word. Word 204 holds the last four, and its position 4 holds
no pointer. The list takes at most one pop and one push per cycle. A pushed
pointer can be popped from the next cycle on, and the macro is busy in at
most two cycles of five.

8. Clocks, resets and clock-domain crossing
===========================================

8.1 Clocks
----------

``clk`` clocks everything except the APB slave and its side of the handshake,
which run on ``pclk``. Clock gates are ``ICGx1_ASAP7_75t_L`` cells in a
wrapper. Each write-data entry has its own gate. A flip-flop with a reset must
not sit behind a gate whose enable can be low during reset, because a
synchronous reset needs the clock edge.

8.2 Resets
----------

Each domain has its own active-low reset, synchronized by three flip-flops
without asynchronous clear. Both the assertion and the release therefore reach
the logic at a clock edge, as ordinary timed paths. All other flip-flops with a
reset use a synchronous reset. Pure data flip-flops (write data, the data
store, pipeline payload) have none, because valid bits qualify them.

Assertion is synchronous as well as release, to avoid corrupting a media
write. With an asynchronous assertion, a reset that falls just before a clock
edge can reach part of the synchronous-reset logic inside its setup window.
The output register can then load a WRITE with valid set and part of its
address cleared, and the media accepts it at the next edge. Timing analysis
does not follow a path through an asynchronous clear pin, and RTL simulation
resets every flip-flop at the same edge, so neither would show it.

The logic takes the reset at the fourth edge after the pin falls. The minimum
lengths are those of the Remapper interface specification, sections 11.1 and
11.2. A pulse of 4 cycles leaves at least two reset edges at the logic even
when the first synchronizer stage misses one edge at each end. In
``scan_mode`` the synchronizers are bypassed, so the reset comes from the pin.

The synchronized ``rst_n`` fans out to every flip-flop with a reset across
the die within one cycle, through a buffer tree that is timed like any other
path.

8.3 Clock-domain crossing
-------------------------

APB accesses to main-domain registers cross by a four-phase handshake.
Status returns the same way, and three status bits cross on their own
through two-stage synchronizers: the main domain is busy (in reset or
initializing), every region is IDLE, and some region is past its commit
point. The last has no reset, so it still shows the state from before a reset
of the main domain. Every synchronizer is an instance of the project's
synchronizer wrapper. The steps of one access are listed below.

====  ======  ====================================================================
Step  Domain  Action
====  ======  ====================================================================
1     pclk    request raised with write, address and data, held until step 4
2     clk     request seen after two stages, one command pulse to the core
3     clk     core result registered, acknowledge raised with read data and error
4     pclk    acknowledge seen after two stages, access ended with ``apb_pready``,
              request lowered
5     clk     request low seen, acknowledge lowered
6     pclk    acknowledge low seen, next access may start
====  ======  ====================================================================

The fields held in step 1 and step 3 are sampled only after the synchronized
handshake, so they need no synchronizer. Every path between the two clocks is
bounded by a maximum delay of one ``clk`` period, wire and logic only, so the
held fields settle before the handshake that qualifies them. Hold across the
clocks is not checked, as the clocks have no phase relation. The behaviour of
an access during a reset of either domain is that of the Remapper interface
specification, section 11.

9. Test
=======

Scan uses the kit's SDFH flip-flops. They are swapped in and stitched by the
project's own script during layout, so the RTL leaves ``scan_in`` unused and
ties ``scan_out`` to zero. The chains are listed below.

=====  ======  ===================================  =====================
Chain  Clock   Contents                             Length (estimate)
=====  ======  ===================================  =====================
0-6    clk     every ``clk`` flip-flop, balanced    about 3,300 each
7      pclk    every ``pclk`` flip-flop             about 200
=====  ======  ===================================  =====================

In ``shift`` mode both clocks run at 100 MHz, so the longest chain loads in
about 33 us. ``scan_en`` drives the test enable of every clock gate, so the
gated flip-flops shift. ``scan_mode`` bypasses the reset synchronizers. In
functional mode both are held at zero.

10. Floorplan
=============

10.1 Area estimate
------------------

The flip-flops are estimated from the storage of the units, as listed below.

======================  ==========================================  ===========
Unit                    Storage                                     Flip-flops
======================  ==========================================  ===========
write-data path         I, two channel stages, output, 4 x 512      2,048
write-data store        18 x 512                                    9,216
egress queue            22 x 70 bits of control, 4 x 64 of data     1,800
update buffers          8 banks x 4 x 108 bits                      3,460
pipeline                request fields, forwarded entries, K and    1,350
                        C payload
parking queue           16 x about 73 bits                          1,170
copy slots              64 x 31 bits                                1,980
region table            32 x 25 bits                                  800
free lists              4 x two partial words and counters          580
other                   APB, counters, synchronizers, walker        600
Total                                                               23,400
======================  ==========================================  ===========

After the scan swap a flip-flop is an SDFHx1 of 0.36 um2, so the flip-flops
take about 8,500 um2. The logic is estimated at 37,000 cells, of which about
2,000 are the read multiplexer of the data store, and hold repair at the
macro inputs adds about 3,000 (section 11.3). At an average of 0.12 um2,
repair buffers included, these 40,000 cells take about 4,800 um2. The cells
therefore number about 63,000 and take about 13,300 um2. The macros take
20 x 16.72 x 42.0 um = 14,045 um2.

Synthesis of the full design gave far more cells than this estimate: 113,328
cells and 16,617 um2 of standard cells with 32 regions in run R4, of which
25,854 are flip-flops. The flip-flop estimate above was close (about 10% low),
but the logic took about 87,000 cells of about 0.1 um2 each, mostly in the
read multiplexer of the data store, the walker's copy slots, the region
counters, the free-list buffers and the forwarding logic. The outline below is
therefore derived from the synthesized area.

10.2 Outline
------------

The estimate gave the following outline. At the starting utilization of 53%, cells and macros together need (14,045 +
13,300) / 0.53 = 51,600 um2. A 3:2 rectangle of that area is 278 um wide and
185 um high, which gives 51,430 um2 and 53.2% utilization. The core is 278 x
185 um, and the die adds 2.16 um (eight rows) on each side for the pins, about
282 x 189 um. The floorplan script rounds both to the row and track grid. The
non-macro area is 37,400 um2, so the cells fill about 36% of it on average and
the rest serves the 512-bit routing and the repair buffers.

The floorplan takes the synthesized area instead. With 16,985 um2 of cells,
about 230 um2 of taps and the macros, 53% needs 58,980 um2, which at 3:2 and
rounded to the row and track grids is a core of 296.84 x 198.72 um, with a
2.16 um margin for the pins. Later RTL changes reduced the cells to
16,553 um2 at RTL freeze, so the same outline gives 51.9% at the floorplan.
That lies within the 2 points around 53% that the utilization check allows,
so the outline was kept at the freeze (section 14).

10.3 Macro rows
---------------

The macros stand in two rows, flush with the core's north and south edges.
Each bank is a face-to-face pair: way 0 mirrored (MY, pins east), a 12 um
channel, and way 1 (R0, pins west). The channel holds the bank's macro
registers, K and C logic, update buffer, clock leaf buffer and hold cells. The
free lists are paired the same way. A pair is 2 x 16.72 + 12 = 45.4 um wide,
and pairs abut back to back, so a row of five pairs is 5 x 45.4 = 227 um
long. The rows are centered, leaving about 35 um at each end of the 296.8 um core.

The rows are listed below, from west to east.

=====  ======  ======  ==================  ======  ======
Row    Pair 1  Pair 2  Pair 3              Pair 4  Pair 5
=====  ======  ======  ==================  ======  ======
North  bank 0  bank 1  free lists 0 and 1  bank 2  bank 3
South  bank 4  bank 5  free lists 2 and 3  bank 6  bank 7
=====  ======  ======  ==================  ======  ======

The free lists sit in the middle of each row, between the banks that they
serve, which keeps the pointer paths to A and to the walker short. The macro
pins run along the channel side. Read data occupies the lower 18 um of a
macro, write data the next 18 um and address, enable and clock the top 4 um.
The south row thus faces the central channel with its clock and address pins,
and the north row with its read data.

10.4 Central channel
--------------------

The central channel between the rows is 198.7 - 2 x 42 = 114.7 um high. It holds
the pipeline, the write-data path and store, the parking queue, the region
table, the commit sequencer, the walker, the free-list logic and the APB
logic. The request flows from west to east: I at the west end, the hash in
the west half, the bank channels along both rows, A and the walker in the
east half, and the egress with the data store at the east end. The 512-bit
write data runs west to east in the channel on M4 and M6. At full pitch it
needs about 12 um of M4 and 16 um of M6 tracks, split half and half, well
inside the channel's height.

A bank channel is 12 x 42 = 504 um2 and is expected to be the densest region
of the block.
Bank logic that does not fit is placed at the channel's mouth in the central
channel. The density there is to be measured at placement.

10.5 Pins
---------

The pins are placed as listed below. Host and media pins stay within the span
of the central channel, in the same order on both edges, so that each write
data bit runs straight across.

==================  ========================================  ====  ======  ===========================
Edge                Signals                                   Pins  Layers  Placement
==================  ========================================  ====  ======  ===========================
west                ``host_req_*``                            579   M4      central channel span,
                                                                            0.17 um average pitch
east                ``media_req_*``, ``media_ack_*``          597   M4      central channel span,
                                                                            0.17 um average pitch
north               ``apb_*``, ``pclk``, ``prst_n``,          85    M5      near the middle
                    ``scan_in[7]``, ``scan_out[7]``
south, west corner  ``clk``, ``rst_n``, ``scan_en``,          4     M5      within 4 um of the
                    ``scan_mode``                                           southwest corner
south               ``scan_in[6:0]``, ``scan_out[6:0]``       14    M5      each chain below its own
                                                                            seventh of the core
==================  ========================================  ====  ======  ===========================

APB and scan signals reach the central channel over the macro rows on M5 and
M7, and the corner pins pass west of the south row. Signals use M1 to M7, and
M8 and M9 carry power only.

11. Clock plan
==============

11.1 Main clock
---------------

``clk`` enters at the southwest corner, where the chip's clock spine ends
beside the CXL PHY, and most flip-flops and every macro are far from it. A
placed trunk of large buffers therefore carries the clock from the corner to
the middle of the central channel, about 140 um east and 90 um north, on M6
and M7 with a non-default rule of double width and spacing. The tree builder
works below the trunk. From the trunk's end the port registers at both ends
of the channel, the I register on the west and the output and acknowledge
registers on the east, are at about the same distance, which keeps them near
the mean arrival that the port budgets count from.

11.2 Macro clocks
-----------------

Each macro clock pin is 25 fF (typical-only model, an estimate), so a pair
presents 50 fF. Every face-to-face pair gets its own leaf buffer in its
channel, next to the clock pins, which lie at the north end of both rows'
macros. The leaf is balanced with the register tree as a sink. Hung on the
tree directly, the pins would load the leaves enough to break the skew,
insertion and clock slew targets.

11.3 Hold at the macros
-----------------------

The macro inputs have a hold time of 50 ps in the typical-only model, 55 ps
with its 10% derate. With the 8 ps hold uncertainty and a fast-corner
clock-to-output of about 30 ps at the driving register, each input needs about
30 ps more delay, two delay cells. The 74 inputs of each macro (8 address, 64
write data, write enable, chip enable) make 1,480 pins and about 3,000 cells,
which the area estimate includes. A macro clock that is deliberately early
can replace part of the padding, but only within the 20 ps between the skew
budget and its limit. These figures are estimates.

11.4 Budgets
------------

The clock budgets are listed below.

===============  ===================================  ======  =====  ======
Item             Derivation                           Budget  Limit  Margin
===============  ===================================  ======  =====  ======
insertion delay  trunk 120 + tree 200, macro leaves   320 ps  350    30 ps
                 included
skew             tree and leaf balance                60 ps   80     20 ps
===============  ===================================  ======  =====  ======

Both budgets include the macro clock pins of the typical-only model and are
estimates until measured. ``pclk`` enters on the north edge near the middle
and clocks a few hundred flip-flops just below it, so its tree is small.
The project's clock script measures the insertion delay and skew of both
trees at every corner in both modes, and sign-off measures clock slew at
the typical corner.

12. Power plan
==============

The power grid has the layers below. The M9 straps are the block's supply
pins. The macros' supply pins are on M4 and are reached by the M5 straps over
each macro.

=======  ===========================================
Layers   Use
=======  ===========================================
M1, M2   rails along the cell rows
M5, M6   straps over the cell area and the macros
M7       straps
M8, M9   mesh; M9 straps are the ``VDD`` and ``VSS`` pins
=======  ===========================================

The macros take 20 x 3 mW = 60 mW at 900 MHz, and the cells about 60 mW at
the typical corner (an estimate, to be replaced by the power run on the
testbench's sustained workload). The block thus draws about 120 mW, or
171 mA from 0.7 V. Each macro draws about 4.3 mA, and half the current flows
in the two macro rows at the north and south edges. The static IR drop limit
is 2% of 0.7 V = 14 mV on each rail. The grid is planned for 10 mV, leaving
4 mV of margin. The block is one flat level, so the whole limit applies
within it, measured from its M9 pins.

13. Timing budgets
==================

The main budgets at the slow corner (SS, 0.63 V, 100 C) are listed below. All
times are in ps, with the 1,111 ps period, the 33 ps setup uncertainty and 5%
OCV. The macros have a typical-only timing model, which the constraints derate
by 10%. Every figure that includes a macro's timing is therefore an estimate.

====================  ====================================================  ============================
Item                  Derivation                                            Budget
====================  ====================================================  ============================
K stage               1111 - 33 - 240 macro access (218 + 10%) - 25 setup   773 for wire and logic, 450
                      - 40 OCV on the unshared clock and the logic          planned, 320 margin
                                                                            (estimate)
macro inputs          1111 - 33 - 55 macro setup (50 + 10%) - OCV           about 950, so only hold
                                                                            matters (estimate)
host input            1111 - 500 - 33 - 25 setup - about 30 OCV             about 520 from pin to
                                                                            register, no logic
media ack input       1111 - 445 - 33 - 25 setup - about 30 OCV             about 580 from pin to
                                                                            register
media_req_ready       as media ack input                                    about 580 to the output
                                                                            hold multiplexer
media output          1111 - 555 - 33 - about 40 OCV                        about 480 from register to
                                                                            pin, no logic
APB                   10000 - 4000 - 33                                     about 6,000
insertion delay       section 11.4                                          320 against 350
skew                  section 11.4                                          60 against 80
SLVT share            SLVT is a dont-use cell in synthesis and allowed      20% planned against 32%
                      only in repair after placement and clock tree
====================  ====================================================  ============================

The K stage is the hit stage of one cycle. Its 450 ps cover the forwarding
mux, the tag compare of both ways, the region-state check against a commit
of the same cycle and the way select, with the syndrome in parallel. The
commit bypass starts at the acknowledge register at the east end and crosses
to the bank channels, but it starts from a register at the beginning of the
cycle and so has the whole period less the logic that follows it.

``media_req_ready`` drives the hold multiplexer of about 580 output
flip-flops and the queue pop, through a buffer tree inside its 580 ps. The
port budgets count from the mean clock arrival at the block's registers.

Insertion delay, skew, the SLVT share after every stage, utilization and the
absence of a 256x128 macro are measured by the project's own scripts. Every
other figure above is a plan, to be measured in the runs.

14. RTL freeze
==============

The RTL is frozen at commit ed4a347, whose last change holds the main end of
the APB handshake idle during the APB reset (DR-20). Any later RTL change
needs a reason from a report, a review or a failing test, and is listed in
this section with that reason.

Three changes have been made since the freeze. The park queue's replay request
drives its valid, replay, drop and kind fields as constants. They had been
flip-flops without a reset that load the same constant on every replay, so
synthesis removed them, and the sign-off comparison of run R8's netlist
with the RTL found four RTL registers without a partner, through which
every other difference in that unit's fan-out came. The function is
unchanged: the request is read only while the replay is valid. With this
change and the synthesis setting that keeps register names, the same
comparison on the synthesised netlist proves every register and output
equal to the RTL.

The second change resets the register-command fields of the main-domain APB
bridge (command, address and write data). The four-state simulation of run
R10's final netlist read the STATUS register with its two low bits unknown
after both resets: two region-table rows loaded an unknown state from the
command's write data, which had never been written, through gates that the
command's valid does not mask. The function is unchanged, since the fields
are read only with the command's valid; the reset takes 45 flip-flops of
the bridge from the unknown state to zero.

The third change repairs four defects, each shown by a failing bench case.

- Side updates. A copy acknowledge or a walker update waits for room in its
  bank's update buffer, which region writes kept full, since the 16-cycle
  gap frees the A-slot but no buffer room. An acknowledge waited 562 cycles
  under back-to-back region writes of its bank. A side update that has
  waited 16 cycles now keeps one entry of its bank's buffer, which the
  ingress counts as taken (Remapper interface specification, section 9.3).
  This adds 19 flip-flops.
- Live counts after a double-bit error. A retirement lowered the count of
  the region that the raw word named, where its state field read LIVE, so a
  freed word hit in its state bit took a count from a region that still
  owned its entries, which then left COMMITTED or ABORTING with an entry in
  the table, and a LIVE entry hit in its state bits left its region
  COMMITTED for ever. A retirement now changes no count, a count never
  falls below zero, and the walker's passes end a region whose count a lost
  entry holds above zero (section 6.3). This adds 97 flip-flops (32 per
  region, 64 per copy slot) and removes 13.
- APB answer across a main reset. After a reset of ``rst_n`` alone the
  bridge started again the request raised before the reset and rewrote its
  answer while the APB domain could still take it on the acknowledge that
  the reset had cut. The bridge now waits for the request to fall after
  either reset, keeps a raised acknowledge through a reset of ``rst_n``
  alone, and writes its answer only as the acknowledge rises (Remapper
  interface specification, section 11.1). No flip-flop is added to the
  netlist.
- Parked writes on a retired way. The parking queue released the writes of
  a set only when a way of the set was freed, so a region write parked on
  an entry that a double-bit error then made uncorrectable waited for ever
  once the walker or a lookup retired the way, and its region stayed in
  DRAIN. A retirement by the walker or by a lookup's write-back in A now
  releases the parked writes of its set (section 4.1). No flip-flop is
  added.

The floorplan fixes the outline below at the freeze, together with the macro
placement and the pin sides of section 10.

================  ==========================  ===================================
Item              Size                        Note
================  ==========================  ===================================
die               301.158 x 203.040 um        core plus 2.16 um on every side
core              296.838 x 198.720 um        at (2.16, 2.16), 5,497 sites by
                                              736 rows
macros            20 x 16.72 x 42.0 um        two rows of five face-to-face pairs
cells             16,553 um2 after synthesis  51.9% of the core with the macros
                                              and taps
================  ==========================  ===================================

NUM_REGIONS is 32. No limit of the locked sign-off configuration names the
outline, so the figures above are the reference for later runs.
