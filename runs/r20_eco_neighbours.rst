..  ===========================================================================
..  r20_eco_neighbours.rst: layout of the RTL with every repair (R20)
..  ===========================================================================

=================================================================
R20: layout of the RTL with every repair, ECO rerouting widened
=================================================================

Run R20 lays out the RTL of commit c1de842 again, from the stage inputs
of run R19 (commit a8013e3, adders mapped by ABC) up to the finish stage,
with the ECO stage of commit 2d8e3b0, which also destroys, before the
first routing attempt, the signal wires of every cell beside a cell that
the repair added, resized or moved. It was started with ``make signoff
NUM_CORES=12`` at 00:59 UTC on 2026-12-30, from an empty build folder
on a new machine of 15 cores and 47 GB with a 32 GB swap file and
Debian's libjemalloc2. A local CI run (eight threads) went on beside its
first stages.

Stages to the global route
==========================

==============  ========  ==================================================
Stage           Time      Figures (each equal to run R19's)
==============  ========  ==================================================
synth           237 s     as R19
floorplan       17 s      utilization 52.5%
pdn             66 s
scan            22 s
place           77 s
stitch          62 s
repair          195 s     setup 0.0 ps
dplace          110 s     setup -1.7 ps, TNS -4.7 ps
cts             815 s     7,311 registers on the tree at a mean arrival of
                          377.8 ps, 390.2 ps after the trunk; worst gate
                          or leaf -35.0 ps off its target; utilization
                          59.6%
grt             1,714 s   71 clock nets over 65 ps on the estimate; setup
                          +10.4 ps, hold -44.3 ps; no overflow;
                          utilization 59.8%
==============  ========  ==================================================

Every figure that these stages print is R19's: the stages repeat
exactly from the same inputs at a fixed thread count.

Detailed routing and finish
===========================

The routing stage's hold repair gave hold +0.6 ps and setup -20.3 ps on
the global route, as in R19. The detailed router, 12 threads on
jemalloc, ran 2 h 11 min (the stage 8,363 s; R19: 7,313 s on another
machine):

====  ==========  ==========
Pass  Violations  Time
====  ==========  ==========
0     58,080      27 min 0 s
1     10,749      41 min 56 s
2     8,739       32 min 17 s
3     446         19 min 1 s
4     46          6 min 22 s
5     0           4 min 50 s
====  ==========  ==========

The finish stage (428 s) read the routed layout on extracted parasitics
with R19's figures to the tenth of a picosecond:

=====  ======  ==========  ===============  =========  ==============
Mode   Corner  Setup (ps)  Setup TNS (ps)   Hold (ps)  Hold TNS (ps)
=====  ======  ==========  ===============  =========  ==============
func   SS      -39.8       -453.4           11.7       0.0
func   FF      161.7       0.0              -4.9       -20.4
shift  SS      1,625.7     0.0              -32.6      -32.6
shift  FF      1,790.0     0.0              -25.0      -50.3
=====  ======  ==========  ===============  =========  ==============

ECO stage
=========

The stage started at 04:26 UTC. Its repair found R19's misses (49 setup,
16 hold, 22 slew, capacitance or fan-out, 31 clock nets over 55 ps at
TT), moved no flip-flop, added no useful-skew buffer, split the 31 clock
nets and touched 317 cells. The 1,006 cells beside them added 2,217
nets, so that the wires of 2,842 nets were destroyed (R19: 625); the
repair then reported no setup or electrical miss and 101 hold misses on
nets not yet estimated. The first routing attempt started at 04:29 UTC,
ended its first pass with 13,242 violations after about 30 minutes, and
stopped in its second pass at about 05:34 UTC with DRT-1231 on
``u_bank[7]/g_entry[1].entry[75]/D``, the pin of R19's first stop, at
the same point of the routing although 2,217 more nets were rerouted: the
widened reroute did not reach the cause of that stop, and whether that
flip-flop lies beside a changed cell was not checked. The second attempt,
with that net's wires destroyed as well, started at 05:35 UTC, ended its
first pass with 13,265 violations after 44 min 27 s and its second with
1,937 after 27 min 8 s, and stopped in its third pass at about 07:04 UTC
with DRT-1231 on ``u_free[0].u_list/read_word[3]/SI`` and
``u_egress/g_internal[1].fields[53]/SI``, the pins of R19's second stop.
Both attempts thus stopped where R19's did, on the same pins. The third
attempt, with the wires of all three nets destroyed, was stopped by hand
three minutes in, since it could not have ended, with the stage's
finishing session, before the session's time ran out, and its threads
were needed by the sign-off run below. The ECO stage therefore has no
result, and run R20 has no ECO layout.

Each attempt costs about an hour before it stops, and each stop so far
has named pins that no earlier attempt had named. The next change to the
ECO routing is one that no such pin can stop: destroying every signal
wire and routing again from the guides, as the routing stage does (2 h
11 min on 12 threads), or a check before the router runs that finds
every such pin; the cause of the stops was not found.

Own checks on the routed layout before the ECO stage
====================================================

While the ECO stage ran, the project's own checks of ``make signoff`` were
run by hand on the finish stage's layout (``LAYOUT=final``), two threads:

=========================  =======  ==========================================
Check                      Result   Figures
=========================  =======  ==========================================
clock insertion and skew   fail     ``clk``, func and shift alike, 25,851
                                    sinks with 20 macros: SS 487.9 / 163.1 ps,
                                    TT 403.3 / 139.7 ps, FF 359.4 / 127.3 ps
                                    (limits 350 and 80 ps); latest sink
                                    ``u_egress/g_store[6].word[480]``,
                                    earliest a table macro's clock pin
                                    (324.8 ps at SS). ``pclk``, 93 sinks:
                                    SS 70.5 / 11.2 ps, TT 57.1 / 11.0 ps,
                                    FF 50.9 / 11.3 ps (pass)
utilization                pass     52.5% floorplan, 57.4% placed, 59.6%
                                    after the tree, 60.0% final
SLVT share                 pass     2.4% after the tree, 3.8% after global
                                    and detailed routing and finish (5,181
                                    of 136,244 cells)
no 256x128                 pass     synthesised and final netlists, final
                                    GDS
scan shift simulation      pass     8 of 8 chains (7 of ``clk``, 3,690 or
                                    3,691 flip-flops each, 1 of ``pclk``, 93)
four-state simulation      pass     no control output unknown after reset
=========================  =======  ==========================================

The clock tree misses by more than R13's ECO layout did (436.3 / 93.5 ps
at SS): the table macros' clock pins arrive about 18 ps earlier than
there, and the store registers about 50 ps later.

Sign-off run of the routed layout before the ECO stage
======================================================

``signoff run signoff/remapper.toml -D build=build/flow -D layout=final``
(signoff 1.6d, without ``--record``) judged the finish stage's layout
from 05:50 to 07:42 UTC, beside the ECO stage's second attempt. Its
pending rows were those of commit 2d8e3b0, setup and clock slew only. It
ended SIGNOFF FAIL: 25 checks passed, five had nothing to judge (frozen,
antenna, rebuilt, levels, faults) and four failed:

==========  ===============================================================
Check       Failing items
==========  ===============================================================
slack       setup/func/SS -18.9 ps, 36 of 53,354 endpoints, -223.8 ps in
            all, from ``u_region_table/g_row[10].row_state[2]`` to
            ``u_park_queue/ready[2]`` (pending); hold -23.4 ps at SS,
            -16.7 ps at TT and -17.7 ps at FF in func and shift alike, 2
            endpoints (18 at FF), ``media_ack_tag[2]`` to
            ``u_walker/commit_now_region[2]`` (no row)
clocks      slew/func/TT and slew/shift/TT: 108.8 ps (limit 60 ps) on
            ``u_walker/g_copy[32].set[0]``, 108 of 25,924 clock pins
            (pending under the clock slew row); port_skew/func/SS/clk:
            56.5 ps (limit 55.6 ps) on ``u_walker/ack_entry[0][16]``, 3 of
            1,434 port registers (no row); port skew met at TT and FF and
            in mode shift
electrical  slew/func/SS and slew/shift/SS: 22 pins over, worst
            ``u_bank[6]/g_encode[0].u_encode/_253_/A`` at 353.5 ps (limit
            320 ps) (no row)
record      4 figures more than 2% from runs/signoff.csv, which holds run
            R13's: synthesised cells 115,807 (113,110), wire length
            1,644,225 um (1,585,500), excepted endpoints 412 (346) and
            hold slack
==========  ===============================================================

Among the passing checks: DRC with the kit's deck (258 rules, no
violation), LVS by tracing the GDS (no short, 0 of 137,430 nets open),
routing (no violation, nothing above M7), ``equiv`` (614 outputs and
25,924 registers proved equal to the synthesised netlist) and ``rtl``
(614 outputs, 25,816 of 25,822 registers' next states proved equal to
the RTL; no difference in 64 random runs of 20,000 cycles), gate-level
simulation of both netlists (24 of 24), power 131.2 mW on the workload
at TT in func (111.6 mW in the macros), static IR drop 1.89% on VDD and
1.98% on VSS (13.9 mV), bench, coverage, mutants, crossings, placement,
macros and the power grid. The layout before the ECO stage is thus
clean in its drawing and its function, and its misses are those of
timing and slew that the ECO stage repairs.
