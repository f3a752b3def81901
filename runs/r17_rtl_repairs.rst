..  ===========================================================================
..  r17_rtl_repairs.rst: the layout of the repaired RTL (R17)
..  ===========================================================================

=============================================================
R17: the layout of the repaired RTL
=============================================================

The third RTL change after the freeze (Remapper specification, section 14)
repairs the side updates that region writes kept waiting, the live counts
moved by uncorrectable words and the APB answer across a reset of
``rst_n`` alone. Every stage from synthesis on is therefore new. Run R17
builds the layout from an empty build folder with ``make signoff
NUM_CORES=12``, in the tree at commit 1971d4b (the stage inputs of every
later commit of this session are the same), starting at 00:16 UTC on
2026-12-29 on a machine of 15 cores and 47 GB with a 48 GB swap file.
Bench, coverage and mutant runs of the project's own (two or three
threads) went on beside the stages.

Stages to the global route
==========================

==============  ========  ==================================================
Stage           Time      Figures
==============  ========  ==================================================
synth           306 s     115,392 cells, 16,879 um2 (R12: 112,969 cells,
                          16,553 um2)
floorplan       18 s      utilization 52.4%
pdn             68 s
scan            23 s
place           83 s
stitch          77 s
repair          402 s     utilization 57.2%
dplace          117 s     setup -17.7 ps, hold -14.8 ps at FF (R12: -5.9
                          ps); utilization 57.2%
cts             1,072 s   7,311 registers on the ungated tree at a mean
                          arrival of 378.9 ps; 83 and 39 pins moved; the
                          registers 387.7 ps after the trunk; utilization
                          59.4%
grt             2,581 s   119 and 67 clock nets over 65 ps in the two slew
                          rounds, 57 left; setup -31.9 ps, hold -11.8 ps;
                          utilization 59.8%; no overflow
==============  ========  ==================================================

The worst setup path after detailed placement runs from a free list's pop
pointer to the egress stage's media address (``u_free[3].u_list/pop_ptr``
to ``u_egress/media_req_addr[33]``), as in earlier runs' placements.

After the global route the worst setup path is new. It starts at the head
of the acknowledge queue (``u_walker/ack_entry[0][14]``), where R13's
worst path started too, and ends at a region table row's live count
(``u_region_table/g_row[14].row_live[11]``, arrival 1,499.9 ps against
1,468.0 ps required at SS). The acknowledge's free crosses the die through a
chain of five rebuffers (from 909.7 ps to 1,033.8 ps), and its last 440 ps
are half and full adders and selects of the count. The repair changed this
logic: a free now lowers a count only where it is above zero, and the end
of a region clears the count. The ECO stage's repair and its register move
(``flow/register_pull.tcl``) are the next steps on it; an RTL answer,
registering the free before the rows, would move a count's fall by one
cycle.

Clock tree check after the clock tree stage
===========================================

The project's clock tree check, which now measures both clocks at every
corner, ran on the clock tree stage's database with parasitics estimated
from the placement (``make check-clock FLOW_BUILD=build/flow LAYOUT=cts
CLOCK_SPEF= NUM_CORES=2``). Modes func and shift gave the same figures.

=====  ======  ======  ==============  =============  =========  ======
Clock  Corner  Sinks   Insertion (ps)  Earliest (ps)  Skew (ps)  Result
=====  ======  ======  ==============  =============  =========  ======
clk    SS      25,851  448.4           355.8          92.6       fail
clk    TT      25,851  365.8           287.2          78.6       fail
clk    FF      25,851  322.6           250.0          72.6       pass
pclk   SS      93      115.1           95.2           19.9       pass
pclk   TT      93      94.6            74.3           20.3       pass
pclk   FF      93      84.7            63.7           21.0       pass
=====  ======  ======  ==============  =============  =========  ======

The latest ``clk`` sink is again a write-data store register
(``u_egress/g_store[6].word[152]``); R12's tree gave 433.9 ps and 78.6 ps
at SS on the same kind of parasitics.

Detailed routing
================

The routing stage started at 02:00 UTC with 12 threads on jemalloc. The
local CI run (``.ci/run`` with an empty HOME on a clean checkout of commit
fbc03f9 and a build folder of its own) ran beside its first two passes
and passed; the router then used up to 3.4 GB of swap. The router's
passes, as its log gives them, are listed below.

====  ==========  ==========
Pass  Violations  Time
====  ==========  ==========
0     59,023      23 min 22 s
1     11,159      35 min 26 s
2     8,667       32 min 24 s
3     637         18 min 50 s
4     81          11 min 6 s
5     24          16 min 35 s
6     5           8 min 43 s
7     5           5 min 37 s
8     0           13 min 47 s
====  ==========  ==========

The stage ended with no violation after 10,347 s (2 h 52 min), and its hold
repair left 7.5 ps of hold slack on the global route. The first pass took
23 min 22 s with a peak of 47.7 GB, against 49 min 35 s for R16's first
pass of the earlier RTL (53,491 violations) on a machine of the same kind.

Finish
======

The finish stage (fill, extraction, 508 s) reports the routed layout on
extracted parasitics (R11, the earlier RTL, before its ECO stage: setup
-74.6 ps, hold -4.4 ps).

=====  ======  ==========  ===============  =========  ==============
Mode   Corner  Setup (ps)  Setup TNS (ps)   Hold (ps)  Hold TNS (ps)
=====  ======  ==========  ===============  =========  ==============
func   SS      -49.8       -809.4           24.5       0.0
func   FF      214.1       0.0              -2.8       -27.3
shift  SS      1,503.8     0.0              24.6       0.0
shift  FF      1,724.5     0.0              -2.8       -27.3
=====  ======  ==========  ===============  =========  ==============

The worst setup path runs from a region's state (``u_region_table/
g_row[21].row_state[1]``) into the decide stage's pointer pop
(``u_decide/pop[1]``), where an AND3x1 drives 23.4 fF of routed wire to a
slew of 305.6 ps; the next endpoints are ``u_decide/settle_valid`` (-41.9
ps) and the acknowledge queue's head (-37.4 ps). The ECO stage, which
repairs slew and setup on the extracted layout, started at 04:36 UTC.

Sign-off timing before the ECO stage
====================================

``signoff run --only slack,clocks -v -D layout=final`` on the finish
stage's layout ran beside the ECO stage. Its slack check (1,669 s) failed
three of 36 items: setup/func/SS (-49.8 ps, 49 of 53,354 endpoints, -662.4
ps in all, the path above), which the pending row covers, and
hold/func/FF and hold/shift/FF (-2.8 ps, 23 endpoints, -27.3 ps in all,
from a free list's macro address register to its macro), which no row
covers, so the run fails on them as the narrowed rows intend. Every other
setup, output, hold, pulse-width and period item passed in both modes at
every corner. The ECO stage's repair, before its routing, reported no
setup miss and 41 hold misses on nets it had not yet estimated; it moved
no flip-flop and added no useful-skew buffer, and it split 6 clock nets
with 35 clock pins over 55 ps at TT.

What was not run
================

The ECO stage, GDS, views, the project's own checks and the sign-off run
of this layout never ended. The session that ran them stopped during the
ECO stage's routing, and the next one started on a new machine with an
empty cache. The clocks check of the sign-off run above had not ended
either, so its item names were not seen. The RTL then gained one more
repair (parked writes on a retired way), and its layout is run R18, so R17
is not taken further.
