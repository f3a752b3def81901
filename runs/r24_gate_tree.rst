..  ===========================================================================
..  r24_gate_tree.rst: the gate tree and the ECO stage without routing (R24 to R26)
..  ===========================================================================

=================================================================
R24 to R26: the gate tree and an ECO stage without routing
=================================================================

Runs R24 and R25 build the current RTL with a clock tree stage that gives
the clock gates a tree of their own and an ECO stage that swaps cells
between their LVT and SLVT twins only. Both were started with ``make eco
NUM_CORES=12`` from an empty build folder on 2026-12-31 (15 cores, 47 GB,
a 32 GB swap file made by hand, Debian's libjemalloc2).

Stages to detailed placement
============================

The stages to detailed placement repeat R22's inputs: synth 4 min,
floorplan to stitch about 4 min, repair 244 s, dplace 116 s.

The clock tree
==============

The clock tree stage of commit e463d27 takes trial g9 of the study in
runs/r13_eco_release.rst into the stage. Its log:

- 528 clock gate copies of at most 32 registers (682 gates);
- 683 builder buffers bypassed, 682 gates to ICGx4 SLVT, 421 leaf
  buffers to BUFx16f SLVT;
- a gate tree of 42 BUFx16f in 3 levels;
- 7,311 registers on the register tree, 334.4 ps mean arrival after the
  trunk (the stage before it: 390.2 ps); utilization 61.0% (59.6%).

``scripts/clock_tree_check.tcl`` on the stage's database in mode func,
placement parasitics:

==========================  ===============  ===============  ===============
Tree                        SS ins. / skew   TT ins. / skew   FF ins. / skew
==========================  ===============  ===============  ===============
commit 48bcf35 (R24 first   468.0 / 114.4    383.9 / 99.5     342.0 / 94.0
cts run, stopped after it)
gate tree (commit e463d27)  396.3 / 99.8     331.4 / 92.1     299.4 / 88.9
==========================  ===============  ===============  ===============

With the tree of commit 48bcf35 the latest sinks were walker copy-slot
registers behind gates at 455 to 462 ps, 60 ps behind the register mean,
and the store gates at about 450 ps. With the gate tree the latest sink
is a table bank register behind a gate copy (396.3 ps) and the earliest a
register-tree register (``u_decide/count_region[2]``, 296.5 ps). The
study's database of trial g9, built from the same placement, gave the
same figures; on it the sign-off tool's ``equiv``, ``structure`` and
``crossings`` checks passed (``--only``, with the nets renamed as the
finish stage renames them). The stage's timing report reads setup -0.2
ps and hold +23.3 ps (SS) and +4.9 ps (FF) in mode func.

R24: the global route with four clock slew rounds
=================================================

Commit e463d27 also set the global route stage's clock slew limit to 55
ps and repeated its rounds until none changed a net, at most four. The
four rounds found 117, 94, 118 and 107 clock nets over 55 ps and split
26 leaves and resized 158 drivers in all; the last round still changed
nets. The stage took 3,817 s. Its last global route needed 45 extra
iterations to remove overflow (2,007,709 um of wire) and the stage ended
at setup -956.4 ps and hold -137.7 ps, with 122 clock nets over 55 ps.
The worst path runs from a table macro's read data
(``u_bank[3]/u_way[0]/u_ram/rd_out[10]``, net ``read_codes[394]``) to
``u_lookup/c_error[0]``: the net's two loads lie about 140 um from the
macro pin, and its global route runs down to the core's south edge and
back, 119 fF of wire and 1,347 ps of delay.

Global routes made in scratch sessions straight from the clock tree
databases, with the stage's layer adjustments and no repair, needed 4
extra iterations with the tree of commit 48bcf35 (1,900,159 um, setup
-147.9 ps) and 5 with the gate tree (1,906,056 um, setup -73.4 ps), so
the gate tree does not crowd the routing. What within the four rounds
crowded the last route was not isolated. The routing stage's hold
repair then left +1.7 ps on the global route (2,356 hold buffers), and
the run was stopped in its first detailed routing pass. Commit 543f4c9
returned the clock slew repair to run R23's two rounds at 65 ps.

R25: the flow of that commit
============================

``make eco NUM_CORES=12`` was started again at 09:53 UTC, reusing the
stages to the clock tree. Its global route stage's two clock slew rounds
found 63 clock nets over 65 ps (6 split, 57 drivers resized) and then 50
(1 split, 16 resized); its last global route needed 6 extra iterations
(1,920,966 um of wire). The run ended with the session in the global
route stage's repair, and none of its later figures was kept.

R26: hold leftovers buffered, RVT in the ECO stage
==================================================

Commit c03f1ae adds two hold repairs (see its message): the routing stage
gives each endpoint that its hold repair leaves under zero a buffer of its
own, and the ECO stage swaps the LVT cells of hold paths still under its
target to RVT. RVT's views are read in every session, as dont-use cells
in every stage. ``make eco NUM_CORES=12`` was started from an empty
build folder on 2026-12-31 at 15:29 UTC with those views; the routing
stage, started first with a leftover repair that called ``insert_buffer``
(it crashed in a scratch session), was stopped before its repair and
started again at 16:36 UTC with the netlist edits of commit c03f1ae.

=================================  =======================================
Stage                              R26
=================================  =======================================
synth, floorplan to dplace         as R24: repair 228 s, dplace 121 s
clock tree (788 s)                 as R24: 528 gate copies, 682 gates,
                                   registers 334.4 ps after the trunk,
                                   setup -0.2 ps, hold +23.3 / +4.9 ps,
                                   utilization 61.0%
global route (1,964 s)             clock slew rounds as R25; 369 hold
                                   buffers on the placement; 6 extra
                                   iterations, 1,920,966 um; 238 buffers
                                   and 12 resizes for 129 slew
                                   violations; setup -23.1 ps, hold
                                   -68.9 ps at its end (hold TNS
                                   -10,906 ps), 53 clock nets over 65
                                   ps, utilization 61.1%
routing stage, hold on the         2,780 endpoints under the 10 ps
global route                       margin, 1,850 hold buffers; no
                                   endpoint left under zero, so no
                                   leftover buffer; hold +8.1 ps, setup
                                   -23.1 ps
=================================  =======================================

The global route's worst setup path runs from
``u_walker/ack_entry[0][9]`` to ``u_decide/settle_valid``, its worst
hold path is the scan path ``u_walker/unseen[61]`` to
``u_walker/unseen[40]``.

The routing stage's detailed routing ended with no violation after eight
passes (64,943, 13,103, 10,450, 661, 60, 23, 23 and 0 violations; the
stage took 13,285 s, with a local CI run beside its second and third
passes). Timing of the flow on the extracted layout (extraction of the
finish stage, SS and FF, SDC read after the SPEF):

==================  ===================  ===================
Figure              finish (before ECO)  ECO stage
==================  ===================  ===================
func setup at SS    -64.0 ps             -45.0 ps
func setup TNS      -220.5 ps            -77.1 ps
func hold at SS     +23.6 ps             +27.6 ps
func hold at FF     -6.8 ps (TNS -144)   -0.3 ps (TNS -0.5)
shift hold at FF    +0.6 ps              +2.3 ps
==================  ===================  ===================

The ECO stage (1,042 s) counted 13 setup, 59 hold and 24 slew,
capacitance or fan-out violators before its swaps and 3, 3 and 24 after
them; it swapped 109 cells to SLVT for setup and 63 to RVT for hold
(hold misses counted at both corners from 59, worst -6.8 ps, to 3, worst
-0.3 ps). The worst setup path starts at a table macro's read data,
``u_bank[7]/u_way[0]/u_ram/rd_out[34]``, whose net carries 66.1 fF and
reaches its first gate 463.8 ps later, and ends at
``u_lookup/c_error[0]``, whose clock arrives 46.5 ps before the macro's
at SS. The hold misses are egress paths such as
``u_egress/stage2_data[6]`` to ``u_egress/g_store[12].word[6]``, already
through an RVT hold buffer and inverter, whose capture clock arrives
79.5 ps after the launch clock at FF.

The GDS was streamed and the whole sign-off run (``signoff run
signoff/remapper.toml -D build=build/flow -D layout=eco --out
build/signoff-full --record``, the run that ``make signoff`` makes) was
started at 20:46 UTC, with the hand-off views and the project's own checks
beside it.

``make views`` (864 s) and ``make check-backend`` ran beside the sign-off
run. The clock tree check on the ECO layout (extracted), func and shift
alike:

=====  ========  ==================  ========================================
Clock  Corner    Insertion / skew    Latest / earliest sink
=====  ========  ==================  ========================================
clk    SS        410.5 / 124.8 ps    ``u_bank[1]/g_entry[0].entry[63]`` /
                                     ``u_region_table/candidate_onehot[16]``
clk    TT        346.0 / 115.3 ps    ``u_bank[5]/g_entry[2].entry[97]`` / as SS
clk    FF        314.3 / 111.7 ps    as TT / as SS
pclk   SS        69.1 / 10.0 ps      ``u_apb/bridge_addr[10]`` /
                                     ``u_apb/bridge_wdata[0]``
=====  ========  ==================  ========================================

Utilization 61.4% after routing; SLVT share 4.8% after the ECO stage
(6,861 of 141,865 cells); no 256x128 in the netlists and the GDS.

The whole sign-off run ended SIGNOFF FAIL after 6,393 s (24 checks
passed, DRC, LVS, routing, ``rtl``, ``equiv``, gate-level simulation and
power among them; power 136.0 mW at TT). It read the pending rows of
R21's misses; its own misses:

- ``slack``: setup -45.0 ps at SS in func (3 of 53,882 endpoints, met at
  TT); hold -0.3 ps at FF in func and shift (3 of 53,876 endpoints, met
  at SS and TT), as the flow's own timing;
- ``electrical``: 24 pins over the slew limit at SS, worst
  ``u_bank[2]/g_encode[0].u_encode/_240_/A`` at 347.2 ps, in func and
  shift;
- ``clocks``: clock slew 89.9 ps at TT on
  ``u_walker/g_copy[50].owner[4]``, 67 of 25,924 clock pins over 60 ps,
  in func and shift; port skew met;
- ``ir``: VSS 2.18% (15.2 mV) at ``clkbuf_leaf_40_clk``; VDD met.

The scan shift simulation (8 of 8 chains) and the four-state simulation
passed on the ECO netlist.
