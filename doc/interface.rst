..  ===========================================================================
..  interface.rst: ports, registers and request outcomes of the remapper
..  ===========================================================================

=========================================
Remapper interface specification
=========================================

1. Overview
===========

The remapper passes every host request of the expander to the media
controller once, with its line address translated. A read or plain write
leaves with its home address, or with a shadow address where a committed
region still holds the line in the shadow pool. A region write is sent to a
shadow line and stays invisible to other readers until firmware commits its
region. The remapper also issues its own media requests: copies that move a
committed line home, and one region-pointer write for each commit.

All addresses at the ports are line addresses of 64-byte lines. Every
transfer on a valid/ready channel takes place at a rising edge of ``clk`` at
which both valid and ready are high. The block has one main clock ``clk``
(900 MHz) and one APB clock ``pclk`` (100 MHz), which are asynchronous.

Section 8 states, as rules, the outcome wherever two requests can meet on one
line, set or resource. The testbench and the reference model check those rules.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============  =====  =====================================================
Port          Dir    Description
============  =====  =====================================================
clk           in     main clock, 1.111 ns
rst_n         in     main domain reset, active low, asynchronous
pclk          in     APB clock, 10 ns, asynchronous to ``clk``
prst_n        in     APB domain reset, active low, asynchronous
scan_en       in     scan shift enable, 0 in functional mode
scan_mode     in     scan test mode, bypasses the reset synchronizers
scan_in[7:0]  in     scan chain inputs
scan_out[7:0] out    scan chain outputs, 0 until scan is inserted
============  =====  =====================================================

Chains 0 to 6 hold the flip-flops of ``clk`` and chain 7 those of ``pclk``.
In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. Once
scan is inserted, each ``scan_out`` bit is the inverted or true output of its
chain's last flip-flop in every mode, so it toggles in functional mode and
carries no meaning there; integration must leave it unused outside test.

2.2 Host requests
-----------------

The host request channel is listed below. It is sampled on ``clk``.

===================  =====  ==============================================
Port                 Dir    Description
===================  =====  ==============================================
host_req_valid       in     request valid
host_req_ready       out    request accepted when high with valid
host_req_opcode[2:0] in     0 READ, 1 WRITE, 2 REGION_READ, 3 REGION_WRITE,
                            4 to 7 reserved
host_req_addr[39:0]  in     line address
host_req_region[5:0] in     region ID of a REGION_READ or REGION_WRITE
host_req_tag[15:0]   in     transaction tag, returned to the host by the media
host_req_wdata[511:0] in    write data of a WRITE or REGION_WRITE
===================  =====  ==============================================

``host_req_ready`` is a register output and does not depend on the request
inputs of the same cycle. A request may be presented with any field values;
the host need not hold a request while ready is low, but a request that is
withdrawn before its transfer is not seen.

2.3 Media requests
------------------

The media request channel is listed below. It is driven from registers on
``clk``. Once ``media_req_valid`` is high, the request and its fields are held
until the transfer. While ``media_req_valid`` is low the fields keep the
values of the last transfer, so they toggle only for a new request.

====================== =====  ============================================
Port                   Dir    Description
====================== =====  ============================================
media_req_valid        out    request valid
media_req_ready        in     request taken when high with valid
media_req_opcode[2:0]  out    0 READ, 1 WRITE, 2 COPY, 3 PTR_WRITE
media_req_addr[39:0]   out    line address
media_req_region[5:0]  out    region ID (section 4)
media_req_tag[15:0]    out    tag
media_req_wdata[511:0] out    write data; unspecified for READ
====================== =====  ============================================

2.4 Media acknowledges
----------------------

The media acknowledge channel is listed below. It is sampled on ``clk``.

====================== =====  ============================================
Port                   Dir    Description
====================== =====  ============================================
media_ack_valid        in     acknowledge valid
media_ack_ready        out    acknowledge taken when high with valid
media_ack_tag[15:0]    in     tag of the completed media request
====================== =====  ============================================

The media controller may acknowledge every request it completes. The
remapper takes every acknowledge and acts only on those whose tag lies in its
reserved window (section 5). ``media_ack_ready`` is a register output.

2.5 APB
-------

The APB3 slave is listed below. It is sampled on ``pclk``.

================ =====  ==================================================
Port             Dir    Description
================ =====  ==================================================
apb_psel         in     select
apb_penable      in     access phase
apb_pwrite       in     write
apb_paddr[11:0]  in     byte address, bits [1:0] ignored
apb_pwdata[31:0] in     write data
apb_prdata[31:0] out    read data, valid in the cycle with pready high
apb_pready       out    transfer ends in this cycle
apb_pslverr      out    transfer ends with an error, valid with pready
================ =====  ==================================================

3. Table, hash and pool
=======================

3.1 Hash
--------

The 40-bit line address A is folded into an 11-bit index:

``fold(x) = x[10:0] ^ x[21:11] ^ {4'b0, x[28:22]}`` for x = A[39:11]

``index = A[10:0] ^ fold(A[39:11])``

Index bits [2:0] select the bank and bits [10:3] the set. The tag of a line is
A[39:11]. The home address of an entry is rebuilt as
``{tag, {bank, set} ^ fold(tag)}``.

3.2 Entries
-----------

Each bank has 256 sets of two ways, one ``fakeram_256x64`` macro per way.
An entry holds the fields below, 49 bits, in data bits [48:0] of a (64,57)
SEC-DED code word whose data bits [56:49] are zero.

=========  ======  =========================================================
Field      Bits    Description
=========  ======  =========================================================
tag        [28:0]  line address bits [39:11]
pointer    [40:29] shadow pointer, bits [11:10] give the bank pair
region     [46:41] owning region
state      [48:47] 0 INVALID, 1 LIVE, 2 COPYING, 3 RETIRED
=========  ======  =========================================================

Data bit i of the code word, for i = 0 to 56, is stored at the i-th code-word
position that is not a power of two, counting positions from 1 to 63. Check
bit j, for j = 0 to 5, is stored at position 2^j and is the even parity of all
positions whose number has bit j set. Code-word bit 0 is the even parity of
positions 1 to 63. Macro bit k holds code-word position k for k = 1 to 63 and
the overall parity bit at macro bit 0. An all-zero word is a valid INVALID
entry, and every freed entry is written as the all-zero word. The fields of
an INVALID or RETIRED word are never used.

A RETIRED way has had an uncorrectable error. It is never matched and never
allocated until the next initialization, except a COPYING way whose copy was
outstanding when it was retired, which the copy's acknowledge writes INVALID
(section 8.4).

3.3 Shadow pool
---------------

Bank pair p (banks 2p and 2p+1) owns shadow pointers p x 1024 to
p x 1024 + 1023. With pool base B (register POOL_BASE), the addresses used are
listed below. All sums are taken modulo 2^40.

===================  ==========================
Line                 Address
===================  ==========================
shadow line of p     B + p
discard line         B + 4096
pointer line of r    B + 4097 + r
===================  ==========================

4. Media requests issued
========================

Every accepted host request leaves as exactly one media request, except for a
dropped request (section 8.1). The fields are listed below.

=============  ============  ============  ==========  ====================
Source         opcode        addr          tag         region, wdata
=============  ============  ============  ==========  ====================
READ           READ          route (8)     host's      host's, unspecified
REGION_READ    READ          route (8)     host's      host's, unspecified
WRITE          WRITE         route (8)     host's      host's, host's
REGION_WRITE   WRITE         route (8)     host's      host's, host's
copy           COPY          home line     FF00 + c    entry's, see below
pointer write  PTR_WRITE     B + 4097 + r  FF40 + r    r, see below
=============  ============  ============  ==========  ====================

A COPY carries the shadow line in wdata[39:0] and zero in wdata[511:40]. The
copy slot c (0 to 63) is free again once its acknowledge is taken.

A PTR_WRITE carries the region ID in wdata[5:0], the commit sequence number
in wdata[63:32] and zero elsewhere. The sequence number is 1 for the first
PTR_WRITE after ``rst_n`` and increases by one for each PTR_WRITE.

5. Reserved tag window
======================

Tags FF00 to FFFF (hexadecimal) are reserved for the remapper. FF00 to FF3F
are copy tags and FF40 to FF7F pointer-write tags; FF80 to FFFF are unused.

- A host request whose tag lies in the window is accepted and dropped. It
  issues no media request, changes no state and increments DROP_COUNT.
- An acknowledge of a copy tag whose slot is outstanding completes that copy.
- An acknowledge of a pointer-write tag for a region in PTR commits it.
- Any other acknowledge in the window is ignored and increments
  STRAY_ACK_COUNT. Acknowledges outside the window are ignored.

6. Integration requirements of the media controller
===================================================

The remapper relies on two rules, which the media controller must keep.

1. Requests to the same line complete in issue order. A COPY counts as a
   request to both its home line and its shadow line.
2. A PTR_WRITE is acknowledged only after every request issued before it has
   been made persistent.

The media controller may acknowledge requests in any order otherwise, and may
hold ``media_req_ready`` low for any time.

7. Regions
==========

7.1 States
----------

A region r with r < NUM_REGIONS is in one of the states below. A region ID at
or above NUM_REGIONS is never open.

=========  =====  ======================================================
State      Code   Meaning
=========  =====  ======================================================
IDLE       0      no entries, no writes in flight
OPEN       1      region writes are accepted and held in the shadow pool
DRAIN      2      commit point passed, earlier writes still in flight
PTR        3      PTR_WRITE issued, waiting for its acknowledge
COMMITTED  4      visible to every reader, lines being copied home
FAILED     5      writes lost, entries being freed, waiting for ABORT
ABORTING   6      entries being freed after ABORT
=========  =====  ======================================================

7.2 Transitions
---------------

The transitions are listed below.

==========  ===========  =================================================
From        To           When
==========  ===========  =================================================
IDLE        OPEN         APB OPEN; error flags and live count cleared
OPEN        DRAIN        APB COMMIT (the commit point)
OPEN        FAILED       overflow, conflict or uncorrectable way met by one
                         of its open writes (8.3)
DRAIN       FAILED       the same, and COMMIT_FAILED is set
DRAIN       PTR          no write of the region stamped open remains in the
                         pipeline, the parking queue or ahead of the egress;
                         the PTR_WRITE is queued
PTR         COMMITTED    the PTR_WRITE's acknowledge is taken
COMMITTED   IDLE         every line copied home and acknowledged or lost
                         (8.4)
OPEN        ABORTING     APB ABORT
FAILED      ABORTING     APB ABORT
ABORTING    IDLE         every entry freed or lost (8.4) and no write
                         stamped open in flight
==========  ===========  =================================================

A region write is stamped open when it is accepted while its region is OPEN.
A write accepted in the same cycle as the APB COMMIT takes effect is stamped
with the state before the commit. A FAILED region's entries are freed
without a copy, as in ABORTING, but the region stays FAILED until an ABORT.
A FAILED region never issues a PTR_WRITE.

7.3 Commit visibility
---------------------

The commit becomes visible in one cycle. The route of a request accepted at
edge 0 is decided in the cycle between edges 4 and 5, and sees every table
update formed in that same cycle, by stage A or by a side update. It sees the
region committed if the PTR_WRITE's acknowledge was taken at or before edge 4,
and uncommitted otherwise. A parked write's route is decided again when it is
looked up again.

7.4 Copy-back
-------------

While any region is COMMITTED, FAILED or ABORTING, the walker visits every
set. It marks each LIVE entry of a COMMITTED region COPYING and issues its
COPY, and it frees each entry of a FAILED or ABORTING region at once. An
entry is marked COPYING in the same cycle as its COPY enters the egress queue,
so every request routed afterwards leaves behind the COPY. A copy acknowledge
sets the entry INVALID, returns its pointer to the free list and decrements
the region's live count. Its table update is formed in a cycle in which stage
A forms no update of the entry's bank, and every request whose route is
decided in or after that cycle sees it. Acknowledges wait for that cycle in a
two-entry queue, with ``media_ack_ready`` low while the queue is full. Every
acknowledge taken occupies an entry. One that completes no outstanding copy
is acted on at once and frees its entry in the next cycle. After 16 cycles of
waiting the head gets a one-cycle gap at the ingress and a kept entry in its
bank's update buffer (section 9.3), so its table update is formed within the
8-cycle pipeline bound after the gap under any host traffic. At most 64
copies are outstanding.

The region and pointer of a copy are held in its copy slot, and its
acknowledge acts on them, also where the way has since been retired. The
walker corrects a single-bit error in an entry that it marks COPYING or
frees, so the COPYING mark, the returned pointer and the lowered count are
those of the corrected entry. These corrections are not counted in
CORRECTED_COUNT, and a single-bit error in any other entry is left to the
lookups. An uncorrectable way that the walker reads is retired as in 8.4.

8. Request outcomes
===================

8.1 Dropped requests
--------------------

A host request with a reserved opcode (4 to 7) or a tag in the reserved window
is dropped: it is accepted, issues no media request, changes no state and
increments DROP_COUNT.

8.2 Reads and plain writes
--------------------------

READ, WRITE and REGION_READ look up the line's entry. Their routes are listed
below, in order of precedence.

================================================  ======================
Entry found                                       Route
================================================  ======================
none, INVALID or RETIRED                          home
COPYING                                           home
LIVE, region committed                            shadow
LIVE, uncommitted, REGION_READ of the same region shadow
LIVE, uncommitted, any other                      home
================================================  ======================

A plain write never parks and never changes the table. A REGION_READ of an
OPEN or DRAIN region whose own region write to the same line is waiting in the
parking queue cannot see that write, so it fails its region (ERR_CONFLICT)
and takes the route above.

8.3 Region writes
-----------------

A REGION_WRITE of region r is open when it was stamped open and r is OPEN or
DRAIN when its route is decided. The routes are listed below, in order of
precedence. "Waitable" means an entry of a region in PTR, COMMITTED, FAILED
or ABORTING, a COPYING entry, or, when r is OPEN, an entry of another region in
DRAIN. Each of these is freed without any action of firmware.

=======================================================  ================
Condition                                                Outcome
=======================================================  ================
not open                                                 discard line,
                                                         DISCARD_COUNT + 1
an uncorrectable way in the set                          r FAILED (ECC),
                                                         discard line,
                                                         DISCARD_COUNT + 1
an earlier write of r to the same set is parked          parked
LIVE entry of r                                          same shadow line
entry of another region, waitable                        parked
entry of another region, not waitable                    r FAILED
                                                         (conflict),
                                                         discard line,
                                                         DISCARD_COUNT + 1
no entry, an INVALID way                                 new pointer, way
                                                         0 first, entry
                                                         LIVE, live count
                                                         + 1, shadow line
no entry, no INVALID way, a waitable way                 parked
no entry, no INVALID way, none waitable                  r FAILED
                                                         (overflow),
                                                         discard line,
                                                         DISCARD_COUNT + 1
=======================================================  ================

A parked write keeps its place and its write data. It is looked up again,
through a one-cycle gap at the ingress, when an entry of its set is freed,
when a way of its set is retired (8.4), when an earlier parked write of its
set leaves the queue, or when its region leaves OPEN and DRAIN for FAILED or
ABORTING. Writes of one region to one set
are looked up again in the order in which they were accepted. A write never
parks behind another region's parked write, because that region may be in
DRAIN and waiting for the write. A released write keeps its slot and its
place until its new route is decided, and counts as parked for later lookups
of its set until then; it takes no second slot. A write of a region in DRAIN
that would wait for another region in DRAIN fails its region instead, since
the two regions could wait for each other. The parking queue has 16 slots. A
slot is reserved at acceptance for every request and returned when the
request leaves stage A without parking.

A write that fails its region changes the region's state at the next edge, so
the next write of the region, decided in the following cycle, is no longer
open.

8.4 Errors in the table
-----------------------

A single-bit error in a way is corrected before the route is decided, and the
whole decision (entry state, region state with the commit of the same cycle,
way choice) is made on the corrected entry. The corrected word is written
back with the correcting request's own table update as it passes stage A, so
it can never overwrite a newer update, and CORRECTED_COUNT increments. A read
writes back and counts its correction only when its bank's update buffer has
room at that moment; the error is otherwise corrected again at the next
lookup. A
double-bit error makes the way RETIRED, which is written back the same way,
and UNCORR_COUNT increments. A read meeting it treats the way as not
matching, and a way already RETIRED is no longer an uncorrectable way.

The walker also retires every uncorrectable way that it reads, whether or
not a lookup has met it, and UNCORR_COUNT increments.

The entry of a retired way is lost. Its line is read from home from then on,
and the shadow line of a lost LIVE entry is never granted again. No field of
an uncorrectable word is used, so a retirement changes no live count, region
state or line. A COPYING way retired while its copy is outstanding loses
nothing, because the copy completes as in 7.4. A live count never falls below
zero.

A lost entry stays in its region's live count. A COMMITTED or ABORTING region
therefore also returns to IDLE, with its live count cleared, once a whole
walker pass has found no entry of it and every copy outstanding at the start
of that pass has been acknowledged. A pass reads all 2,048 sets in turn and
takes at least 2,048 cycles, and only a pass begun while the region was
already COMMITTED, FAILED or ABORTING counts. An ABORTING region still waits
for its writes stamped open in flight. A region never returns to IDLE while
it owns an entry. Firmware learns of a loss from UNCORR_COUNT and must treat
the regions in flight as suspect.

9. Ordering and throughput
==========================

9.1 Order at the egress
-----------------------

Requests leave in the order in which their routes are decided, except that a
parked write leaves after its later lookup. A COPY or PTR_WRITE is placed in
that order in a cycle in which no host request is decided. Copies, pointer
writes and parked writes that have waited 16 cycles for such a cycle get one by
a one-cycle gap at the ingress.

9.2 Meeting cases
-----------------

The cases in which requests meet are listed below with their outcome.

===============================================  ==========================
Case                                             Outcome
===============================================  ==========================
same line in flight twice                        leave in acceptance order,
                                                 the later sees the earlier's
                                                 table update
two requests to one set                          as above; the later sees
                                                 the earlier's allocation
                                                 and its parking
region write against the commit point            stamped by acceptance
                                                 cycle (7.2)
read against a commit                            decided by route cycle
                                                 (7.3)
plain write against a copy-back                  home, after the COPY, when
                                                 routed after the COPYING
                                                 mark; else shadow, before it
plain write against a parked region write        plain write leaves first;
                                                 the region's data wins once
                                                 committed
walker against host lookups                      host lookups take the bank;
                                                 the walker uses free cycles,
                                                 and after 16 cycles a gap
                                                 and a kept buffer entry
                                                 (9.3)
acknowledge against a lookup                     the lookup sees the update
                                                 if the acknowledge's table
                                                 update is formed before or
                                                 in its route's cycle
two acknowledges                                 one per cycle, in order
APB command against traffic                      takes effect at one edge;
                                                 stamping and routing follow
                                                 from that edge
two APB commands                                 serialized by APB
===============================================  ==========================

9.3 Throughput and latency
--------------------------

The remapper accepts one request in every cycle while addresses spread over
the banks, ``media_req_ready`` is high, and no copy, pointer write or parked
write waits for an egress cycle. With ``media_req_ready`` high, a read
accepted at edge 0 leaves at edge 7. ``host_req_ready`` is low only during
reset and initialization, while an update buffer, the write-data store or the
parking queue lacks room, and for the one-cycle gaps of 9.1.

A side update (copy acknowledge or walker update) that has waited 16 cycles
keeps one entry of its bank's update buffer, and the ingress counts that
entry as taken when it admits requests. The walker keeps an entry only once
a firing of its update has found the buffer without room. The kept entry of
an acknowledge moves with the head of the queue until the queue holds no
waiting copy acknowledge. The walker's stays with its bank until the walker
reads a set of that bank that needs no update or finds work in another bank.
A period of ``host_req_ready`` low for buffer room, kept entries included,
ends once the bank's buffer has written enough of its entries to the macros.
Replays of parked writes of the same bank take room as it frees, so they can
lengthen such a period. No cycle bound is given for it.

10. Registers
=============

10.1 Access
-----------

The registers are listed below. Registers marked APB are held in the APB
domain and answer in the access phase. The others are held in the main
domain; their access waits, with ``apb_pready`` low, for a handshake with the
main domain. At the rated clocks the handshake adds at most 4 wait cycles, so
an access takes at most 6 ``pclk`` cycles with its setup cycle. While the main domain is in
reset or initializing, an access to a main-domain register ends at once with
``apb_pslverr``. An access to an address that is not listed ends with
``apb_pslverr`` and has no effect.

======  ===============  ====  ======  ===========================================
Offset  Name             Type  Domain  Description
======  ===============  ====  ======  ===========================================
0x000   ID               RO    APB     0x524D_0001
0x004   STATUS           RO    APB     bit 0 MAIN_BUSY, bit 1 ALL_IDLE,
                                       bit 2 RESET_LOST
0x008   STATUS_CLEAR     W1C   APB     bit 2 clears RESET_LOST
0x00C   CONFIG           RO    APB     bits [6:0] NUM_REGIONS
0x010   POOL_BASE_LO     RW    main    pool base bits [31:0]
0x014   POOL_BASE_HI     RW    main    bits [7:0]: pool base bits [39:32]
0x020   COMMAND          WO    main    bits [5:0] region, bits [9:8] command:
                                       1 OPEN, 2 COMMIT, 3 ABORT
0x024   ECC_INJECT       RW    main    bits [5:0] first bit, bit 6 enable first,
                                       bits [13:8] second bit, bit 14 enable
                                       second
0x030   DISCARD_COUNT    WC    main    region writes sent to the discard line
0x034   DROP_COUNT       WC    main    dropped host requests
0x038   CORRECTED_COUNT  WC    main    single-bit errors corrected by lookups
0x03C   UNCORR_COUNT     WC    main    ways retired by double-bit errors
0x040   STRAY_ACK_COUNT  WC    main    acknowledges in the window matching
                                       nothing outstanding
0x100   REGION_STATUS    RO    main    one word per region r at 0x100 + 4r
======  ===============  ====  ======  ===========================================

The counters (type WC) are 16 bits wide and saturate at FFFF. A read returns
the count in bits [15:0] and leaves it unchanged, and a write of any value
clears it.

Bits that are not listed read as 0 and are ignored on write. A write to a
read-only register ends without ``apb_pslverr`` and has no effect.

10.2 STATUS
-----------

MAIN_BUSY is high while ``rst_n`` is asserted and until the main domain has
initialized its table and free lists. ALL_IDLE is high when every region is
IDLE. RESET_LOST is set in every ``pclk`` cycle in which MAIN_BUSY reads 1 and
the last state reported before the reset had a region in DRAIN, PTR or
COMMITTED, so a clear takes effect only once MAIN_BUSY reads 0. It then stays
set until cleared or until ``prst_n``. MAIN_BUSY and ALL_IDLE reach the APB domain
through two-stage synchronizers and lag the main domain by up to 3 ``pclk``
cycles.

10.3 COMMAND
------------

A write to COMMAND applies one command to region bits [5:0]. A command that
its region's state does not allow ends with ``apb_pslverr`` and changes
nothing. The allowed commands are listed below.

=======  ==================  =============================================
Command  Allowed from        Effect
=======  ==================  =============================================
OPEN     IDLE                state OPEN, flags and live count cleared
COMMIT   OPEN                state DRAIN (the commit point)
ABORT    OPEN, FAILED        state ABORTING
=======  ==================  =============================================

A command for a region at or above NUM_REGIONS, or with command code 0, ends
with ``apb_pslverr``. Reads of COMMAND return 0.

10.4 POOL_BASE
--------------

A write to POOL_BASE_LO or POOL_BASE_HI ends with ``apb_pslverr`` and changes
nothing unless every region is IDLE. The pool base is 0 after ``rst_n``. A
request's shadow, discard or pointer address uses the pool base of its route
cycle.

10.5 ECC_INJECT
---------------

When ECC_INJECT has an enable bit set, the next table word written to a table
macro (by an allocation, a state change or a write-back) has the enabled
code-word bits inverted, and ECC_INJECT then clears itself. Where both fields
name the same bit, it is inverted twice, so the word is written unchanged.
Initialization writes are not affected. It serves tests of the correction path.

10.6 REGION_STATUS
------------------

Each region's status word is listed below. A region at or above NUM_REGIONS
reads as 0.

=======  =================================================================
Bits     Field
=======  =================================================================
[2:0]    state (7.1)
[4]      ERR_OVERFLOW: an open write found its set full
[5]      ERR_CONFLICT: an open write met another open region's entry,
         or a REGION_READ met its own parked write
[6]      ERR_ECC: an open write met an uncorrectable way
[7]      COMMIT_FAILED: the region failed in DRAIN
[28:16]  live count: entries allocated to the region and not yet freed,
         lost entries included (8.4)
=======  =================================================================

11. Resets
==========

11.1 Main domain reset
----------------------

``rst_n`` is synchronized to ``clk`` by three flip-flops with no asynchronous
clear, so that both its assertion and its release reach the logic at a clock
edge. Its minimum asserted length is 4 ``clk`` cycles (4.5 ns), with ``clk``
running. The logic enters reset at the third or fourth ``clk`` edge after
``rst_n`` falls, depending on where the fall lies in the cycle. From then until
initialization ends, ``host_req_ready`` and ``media_ack_ready`` are low and
``media_req_valid`` is low. A transfer taken at an earlier edge is lost with
the rest of the main domain's state.

After the reset is released, the remapper clears all 256 sets of every bank
and fills the free lists, within 300 ``clk`` cycles, and then raises
``host_req_ready``. A request presented in the first cycle with ready high is
accepted.

A reset of ``rst_n`` alone returns the main domain to its initial state: every
region IDLE, the pool base 0, all counters 0, every shadow line free. Regions
that had not reached their commit point lose only writes that no reader could
see, so the invariants hold. Firmware must assert ``rst_n`` alone only while
no region is in DRAIN, PTR or COMMITTED; a reset at another time sets
RESET_LOST. The APB domain keeps running. A main-domain access in progress
ends either with the answer that the main domain gave before the reset or with
``apb_pslverr``, and in the second case a command may or may not have taken
effect before the reset.

11.2 APB domain reset
---------------------

``prst_n`` is synchronized to ``pclk`` in the same way. Its minimum asserted
length is 4 ``pclk`` cycles (40 ns). During it ``apb_pready`` is low. A reset
of ``prst_n`` alone leaves the main domain running with its regions. A
main-domain access in progress is abandoned and may or may not take effect;
firmware reads REGION_STATUS after the reset to learn which. The first APB
access after the reset waits until the main domain has answered any abandoned
handshake.

``prst_n`` is also synchronized to ``clk`` by three more flip-flops, which
hold the main domain's end of the register handshake idle while it is
asserted. The main domain therefore never takes a request from APB registers
that ``prst_n`` has not yet reached, as at power-up, when the main domain's
reset can end tens of nanoseconds before the APB domain's.

11.3 Both resets
----------------

The resets may be asserted and released in any order and at any time
relative to each other and to APB and host traffic. The block is fully
initialized once both have been released and MAIN_BUSY reads 0.

11.4 Power-up
-------------

After power-up both resets must be asserted, each for its minimum length with
its clock running. RESET_LOST may read 1 after power-up and is cleared by
firmware.
