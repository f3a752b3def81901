..  ===========================================================================
..  r21_eco_reroute.rst: the ECO stage of run R20, routed again (R21)
..  ===========================================================================

=================================================================
R21: the ECO stage of run R20's layout, every wire routed again
=================================================================

Run R21 is ``make eco NUM_CORES=12`` at commit 5c26f5b, started at 15:02
UTC on 2026-12-30 on the machine and build folder of run R20, whose stages
to the finish stage it reuses (RTL of commit c1de842). Its ECO stage
repairs as R20's did, but its detailed routing destroys the wires of every
net, signal and clock alike, and routes the whole block again from the
global routes (``flow/eco_route.tcl``). R20's incremental rerouting, which
stopped with DRT-1231 in every attempt, is kept as it ran under
``flow/archive/eco_incremental`` (commit 4bd7ebb).

ECO stage
=========

The repair repeated R20's exactly: 49 setup, 16 hold and 22 slew,
capacitance or fan-out misses found; 21 buffers and 2 resized cells for
slew, 67 cells resized and 15 pin swaps for setup (RSZ-0062: not every
setup miss repaired), no flip-flop moved, no useful-skew buffer, 181 hold
buffers, 31 clock nets split; 317 cells added, resized or moved. The
incremental global route then made the changed nets' global routes, and
the routing session destroyed the wires of 136,911 nets, every one with
a global route.

The detailed router, 12 threads on jemalloc, ran 3 h 18 min 55 s and
ended with no violation; pin access covered every pin, and no DRT-1231
occurred:

====  ==========  ==========
Pass  Violations  Time
====  ==========  ==========
0     58,858      27 min 42 s
1     11,364      40 min 28 s
2     8,561       30 min 1 s
3     521         22 min 37 s
4     57          8 min 14 s
5     35          13 min 12 s
6     22          12 min 14 s
7     14          13 min 37 s
8     14          9 min 56 s
9     0           20 min 45 s
====  ==========  ==========

Passes 5 to 8 worked on a few tiles with about one thread each. The whole
stage took 13,128 s (3 h 39 min) and ended at 18:41 UTC. Its own timing
of the extracted ECO layout:

=====  ======  ==========  ===============  =========  ==============
Mode   Corner  Setup (ps)  Setup TNS (ps)   Hold (ps)  Hold TNS (ps)
=====  ======  ==========  ===============  =========  ==============
func   SS      -140.3      -1,780.8         -43.3      -66.4
func   FF      49.4        0.0              -31.4      -250.9
shift  SS      1,622.8     0.0              -31.0      -31.0
shift  FF      1,788.2     0.0              -23.3      -33.9
=====  ======  ==========  ===============  =========  ==============

Setup is 100.5 ps worse than on R20's layout before the ECO stage
(-39.8 ps in the same report). The worst path is R20's worst group,
from ``media_ack_tag[0]`` into the walker's acknowledge queue
(``u_walker/ack_entry[0][8]``), but its first gate after the port
buffer, the OR3x2 ``u_walker/_23596_``, now takes 263.9 ps with its
input wire: the port buffer's net, whose seven pins lie up to 100 um
apart, carries 43.0 fF after the new routing against 32.3 fF before.
The repair ran on R20's extracted wires and had no view of the new
routes; what rerouting every net costs on such long nets was not
studied further in this run. The stage's count after extraction is 36
setup, 31 hold and 5 slew, capacitance or fan-out misses.

Own checks on the ECO layout
============================

The project's own checks of ``make signoff`` were run on the ECO layout
(``make check-backend NUM_CORES=4``, then the 256x128 check, the scan
shift simulation and the four-state simulation on ``eco.v``) beside its
sign-off run:

=========================  =======  ==========================================
Check                      Result   Figures
=========================  =======  ==========================================
clock insertion and skew   fail     ``clk``, func and shift alike, 25,851
                                    sinks with 20 macros: SS 505.7 / 180.0 ps,
                                    TT 421.0 / 156.6 ps, FF 379.3 / 146.5 ps
                                    (limits 350 and 80 ps); latest sink
                                    ``u_walker/g_copy[7].set[4]``, earliest
                                    a table macro's clock pin (325.7 ps at
                                    SS). ``pclk``, 93 sinks: SS 70.7 / 11.2
                                    ps, TT 57.3 / 11.2 ps, FF 51.1 / 11.5 ps
                                    (pass)
utilization                pass     52.5% floorplan, 57.4% placed, 59.6%
                                    after the tree, 60.0% after the ECO
                                    stage
SLVT share                 pass     3.8% after the ECO stage (5,247 of
                                    136,478 cells)
no 256x128                 pass     synthesised and ECO netlists, ECO GDS
scan shift simulation      pass     8 of 8 chains (7 of ``clk``, 3,690 or
                                    3,691 flip-flops each, 1 of ``pclk``, 93)
four-state simulation      pass     no control output unknown after reset
=========================  =======  ==========================================

The clock tree misses by more than before the ECO stage (487.9 / 163.1
ps at SS): the latest sink now sits behind ``u_walker/g_copy[7]``'s copy
slot clock, one of the 31 nets that the ECO stage split for clock slew
(a split gives the far half of a leaf's registers a buffer of their own,
fed from the leaf's input), and every clock wire was routed again; which
of the two made that sink later was not traced.

Sign-off run of the ECO layout
==============================

``signoff run signoff/remapper.toml -D build=build/flow -D layout=eco
--out build/signoff-full --record`` (signoff 1.6d) ran from 19:10 to
20:43 UTC beside the own checks, and wrote its figures to
runs/signoff.csv. It judged under the pending rows of commit 4bd7ebb
(its reasons quote them), written for R20's layout before the ECO stage.
It ended SIGNOFF FAIL: 25 checks passed, five had nothing to judge
(frozen, antenna, rebuilt, levels, faults; record, since the run wrote
the figures it would compare), and three failed:

==========  ===============================================================
Check       Failing items
==========  ===============================================================
slack       setup/func/SS -168.3 ps, 36 of 53,354 endpoints, -2,535 ps in
            all, and setup/func/TT -36.3 ps, 3 endpoints (no row), both
            from ``media_ack_tag[0]`` to ``u_walker/ack_entry[0][8]``;
            hold/func and hold/shift: -21.9 ps at SS and -13.4 ps at TT
            from ``media_ack_tag[2]`` to ``u_walker/commit_now_region[2]``
            (2 and 3 endpoints), -23.0 ps at FF on 12 endpoints, worst
            ``u_walker/g_copy[4].set[4]`` to ``u_walker/g_copy[7].set[7]``
            (SI)
electrical  slew at SS, TT and FF in both modes: 5 pins over, worst
            ``u_walker/_23601_/C`` and ``u_walker/_23545_/A``, 471.3 ps at
            SS, 461.5 ps at TT, 464.8 ps at FF (limit 320 ps), on the net
            of ``media_ack_tag[0]``'s port buffer (rows only for SS)
clocks      pending/*slew*: nothing failed under the clock slew row. Clock
            slew 56.7 ps at TT on ``u_walker/g_copy[53].set[1]``, 0 of
            25,924 clock pins over 60 ps, in both modes; port skew 52.8 ps
            at SS, 50.5 ps at TT and 50.6 ps at FF (limit 55.6 ps), 0 of
            1,434 port registers over
==========  ===============================================================

Among the passing checks: DRC with the kit's deck (258 rules), LVS by
tracing the GDS (no short, no open), routing (0 of 137,662 signal nets
open, no violation), ``rtl`` (614 outputs and 25,816 of 25,822 registers'
next states proved equal to the RTL; no difference in 64 random runs of
20,000 cycles), ``equiv``, gate-level simulation of both netlists (24 of
24), power 131.2 mW on the workload at TT in func (111.6 mW in the
macros), static IR drop 1.89% on VDD and 1.98% on VSS (13.9 mV).

The ECO stage met the clock slew and port skew limits that R20's layout
missed, and lost setup and slew on the port buffer's net that it routed
again. The pending rows were then narrowed to this run's failures: the
clock slew row and the port skew row were removed, setup/func/TT and the
slew items at TT and FF were added. No whole sign-off run has read the
narrowed rows.
