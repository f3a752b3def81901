..  ===========================================================================
..  r10_reset_margins.rst: reset command fields, shared tree nets and
..  wider margins (R11)
..  ===========================================================================

=====================================================================
R11: reset command fields, gates sharing tree nets, wider margins
=====================================================================

Run R11 builds the layout from synthesis on, with these changes to run R10:

- RTL: the main-domain APB bridge resets its command fields (commit
  c2c772b; specification, section 14), for the four-state simulation's
  failure on R10.
- Clock tree: a tree net takes up to three moved gate or leaf pins a pass
  (commit dd73a0e), chosen in the trials of runs/r11_clock_hang.rst.
- Global route: clock slew repaired at 65 ps at SS in two rounds, each on a
  new route, and a setup margin of 40 ps (commit dd73a0e).
- Routing stage: hold repaired with a margin of 10 ps on the global route
  before detailed routing (commit 6cb477c after a first attempt at 20 ps,
  below).

Synthesis to detailed placement ran with 8 threads, the clock tree and every
later stage with 12.

Synthesis to detailed placement
===============================

Synthesis gave 112,969 cells, 30,226 um2 with the macros (R10: 113,126 and
30,231 um2). The repair stage removed 487 buffers on constant nets and
added 3,227 TIELO and 62 TIEHI cells and 698 port buffers, as in R10. The
four-state simulation (``scripts/four_state_sim.sh``) of the synthesised
netlist passed: no control output is unknown after the resets.

==================  ==========  ==========
Detailed placement  R10         R11
==================  ==========  ==========
setup, SS           -12.4 ps    -5.9 ps
hold, FF            -14.3 ps    -14.2 ps
cell area           19,621 um2  19,578 um2
utilization         57.1%       57.0%
==================  ==========  ==========

Clock tree
==========

The clock tree stage (895 s) hung 7,176 registers on the ungated tree at
a mean arrival of 378.1 ps at SS on the placement estimate. The moves of
gate and leaf pins (99 and 46 in two passes) left every gate and leaf at
most 48.9 ps ahead of its target, where R10's worst stayed 77.0 ps behind.
After the trunk the registers' mean arrival was 397.3 ps. Setup -4.2 ps
(SS), hold +4.6 ps (FF), utilization 59.2% (R10: -5.4 ps, -3.2 ps, 59.4%).
``scripts/clock_tree_check.tcl`` on this database with placement parasitics
read 433.9 ps of insertion and 78.6 ps of skew at SS and 310.9 ps and 64.0
ps at FF, against 496.4 ps and 148.0 ps at SS on R10's clock tree database.

Global route
============

The global route stage (2,629 s) found 133 clock nets over 65 ps at SS on
its first route, split 100 and upsized 33 drivers; on the second route 66
nets were over the limit, of which it split 22 and upsized 40, and 45 nets
read over 65 ps on the final route (R10: 20 nets over 75 ps). With the 40
ps setup margin, setup ended at -0.4 ps, on the reset input ``prst_n`` into
the APB reset synchronizer, against R10's -29.2 ps on the walker's adder
chain. No overflow.

===================  ==========  ==========
Global route         R10         R11
===================  ==========  ==========
setup, SS            -29.2 ps    -0.4 ps
hold                 -17.5 ps    -19.5 ps
cell area            21,066 um2  20,982 um2
utilization          59.5%       59.4%
stage time           1,614 s     2,629 s
===================  ==========  ==========

Routing stage
=============

The routing stage first repaired hold on the global route with a margin of
20 ps. It found 15,783 endpoints under that margin, where R10 had found
1,506 under 5 ps, and had inserted no buffer it reported after 65 minutes:
a stack sample showed the repair rerouting the changed nets after each
buffer (``RepairHold::makeHoldDelay`` into
``GlobalRouter::updateDirtyRoutes``). The stage was stopped and run again
with a 10 ps margin (commit 6cb477c): 586 endpoints, 538 buffers, and
after legalisation and the incremental route hold read +8.8 ps and setup
-0.4 ps on the global route.

The detailed router's passes are listed below (12 threads, 2 h 48 min;
the stage took 10,583 s with its hold repair). The router held 47.8 GB at
its peak, with up to 23 GB in swap, and ended with no violation.

=====  ==========  ==========  ==========
Pass   R10         R11         R11 time
=====  ==========  ==========  ==========
0      53,687      53,491      32 min
1      9,274       8,754       48 min
2      6,974       6,434       34 min
3      420         413         22 min
4      26          86          10 min
5      2           13          14 min
6      2           1           3 min
7      0           0           6 min
=====  ==========  ==========  ==========

Extracted timing
================

The finish stage (495 s) placed fill, extracted the layout and reported
timing with the extracted parasitics at both corners, one session a mode.
The routed design has 131,890 cells without tap and fill cells, 21,021 um2
with the taps (R10: 133,268 and 21,127 um2).

=====  ======  ==========  ============  =========  ============
Mode   Corner  Setup (ps)  Setup TNS     Hold (ps)  Hold TNS
=====  ======  ==========  ============  =========  ============
func   SS      -74.6       -0.49 ns      +21.0      0
func   FF      +240.7      0             -4.4       -0.04 ns
shift  SS      +1,507.5    0             +29.3      0
shift  FF      +1,725.8    0             -4.4       -0.04 ns
=====  ======  ==========  ============  =========  ============

Hold improved from R10's -14.4 ps (TNS -1.60 ns) to -4.4 ps (TNS -0.04 ns);
its misses are now the free lists' macro address and data inputs, whose
50 ps hold the FF corner misses by a few ps. Setup lost 74 ps from the
global route, where R10 lost 37 ps: the worst path again ends in the
decide stage (``u_lookup/c_syndrome[6]`` into ``u_decide/settle_valid``,
-74.6 ps) through BUFx2 and BUFx3 drivers with fan-outs of 7 to 10 and
slews of 80 to 136 ps, an AND3x1 at 235 ps of slew on 21.0 fF and an
AND3x4 that drives 34.6 fF at the endpoint (220 ps of slew), and its
capture clock arrives 47.8 ps before the launch clock (326.6 against
374.4 ps). The next four paths (-28.9 to -23.6 ps) run from the decide
stage into the egress stage's ``media_req_wdata`` registers through a
chain of BUFx2 drivers of fan-out 10 at 190 to 238 ps of slew.

The ECO stage began on this database with 38 setup, 24 hold and 8 slew,
capacitance or fan-out violations.

Project checks
==============

The four-state simulation passed on the final netlist (no control output
unknown after the resets; R10's failed), and the scan shift simulation
shifted all eight chains (25,696 ``clk`` and 93 ``pclk`` flip-flops).
``scripts/clock_tree_check.tcl`` on the extracted layout in mode func, over
all 25,716 sinks of ``clk`` with the 20 macros:

======  ===================  ===================  ===============
Corner  Insertion (ps)       Skew (ps)            R10 (ps)
======  ===================  ===================  ===============
SS      434.9 (limit 350)    93.0 (limit 80)      504.8 / 173.3
FF      314.3                77.2                 366.9 / 136.6
======  ===================  ===================  ===============

The latest sink at SS is a write-data store register
(``u_egress/g_store[8].word[209]``), the earliest a table macro's clock
pin (``u_bank[0]/u_way[1]/u_ram``, 341.9 ps). Both limits are met at FF
and missed at SS.

ECO stage
=========

The ECO stage (``flow/eco.tcl``) read the final database and its SPEF and
found 38 setup, 24 hold and 8 slew, capacitance or fan-out violations. Its
repair changed 192 cells. Its first detailed routing stopped near the end
of the first pass, 24 minutes in, with DRT-1231 on
``u_egress/g_store[3].word[25]`` pin SE; the stage destroyed that net's
wire and routed again, as it provides. The second attempt's first pass
left 5,371 violations (R10's ECO stage: 5,175) and its second 3,545 (R10's
was stopped in that pass at 4,159). The attempt had not ended
when this record was written, so no ECO layout of R11 exists yet; the
sign-off run on it follows the stage.
