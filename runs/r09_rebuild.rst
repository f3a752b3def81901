..  ===========================================================================
..  r09_rebuild.rst: the layout rebuilt from the register-name synthesis (R10)
..  ===========================================================================

=========================================================
R10: the layout rebuilt from the register-name synthesis
=========================================================

Run R10 builds the layout from synthesis on, with the sources of commit
f8c39fc: the register-name setting of synthesis and the RTL change of
commit 41dd646 (specification, section 14), and every stage change of run
R9 (constant nets, port buffers, the trunk's spacing rule, clock slew
repair at global route, hold repair on global-route parasitics, supply
connection after that repair). Synthesis to detailed placement ran with 8
threads, the clock tree and every later stage with 12.

Synthesis to detailed placement
===============================

Synthesis gave 113,126 cells (R8: 112,506), 30,231 um2 with the macros.
The repair stage removed 487 buffers on constant nets, added 3,227 TIELO
and 62 TIEHI cells and 698 port buffers.

==================  ==========  ==========  ==========
Detailed placement  R8          R9          R10
==================  ==========  ==========  ==========
setup, SS           -17.4 ps    -27.2 ps    -12.4 ps
hold, FF            -14.2 ps    -14.5 ps    -14.3 ps
cell area           19,227 um2  19,424 um2  19,621 um2
utilization         56.4%       56.7%       57.1%
==================  ==========  ==========  ==========

Clock tree
==========

The clock tree stage (986 s) hung 7,176 registers on the ungated tree at
a mean arrival of 376.3 ps at SS on the placement estimate, 385.3 ps after
the trunk of three BUFx16f over 247 um, and left setup at -5.4 ps (SS) and
hold at -3.2 ps (FF), 59.4% utilization.

Global route
============

The global route stage (1,614 s) found 31 clock nets over 75 ps at SS on
its first route, split 13 and upsized 18 drivers, and read 20 nets over
75 ps on the final route. Its hold repair on the placement's parasitics
inserted 798 buffers; the setup repair (20 ps margin) stopped at -29.2 ps
with 36 endpoints left, against +3.2 ps in R9. No overflow.

===================  ==========  ==========  ==========
Global route         R8          R9          R10
===================  ==========  ==========  ==========
setup, SS            -8.7 ps     +3.2 ps     -29.2 ps
hold                 -13.4 ps    -18.1 ps    -17.5 ps
cell area            20,802 um2  20,808 um2  21,066 um2
utilization          59.1%       59.1%       59.5%
stage time           1,148 s     3,077 s     1,614 s
===================  ==========  ==========  ==========

The worst setup path runs from the walker's intent entry
(``u_walker/intent_entry[29]``) through a ripple chain of one HAxp5 and eleven
FAx1 adders with their inverters (592 ps) into the egress multiplexer and
``u_egress/media_req_wdata[34]``; its launch clock arrives 40 ps after the
capture clock (420.2 against 379.7 ps). The stock adder map of synthesis
maps the walker's address arithmetic to that chain. The worst hold path is
again a write-data store register fed by the egress stage
(``u_egress/stage2_data[419]`` into ``g_store[6].word[419]``).

The routing stage's hold repair on the global route's parasitics found
1,506 endpoints within its 5 ps margin, inserted 849 buffers and left hold
at +4.2 ps and setup at -29.1 ps there.

Detailed routing
================

The router's passes are listed below (12 threads). The stage took 10,399 s
with its hold repair; the router held 47.8 GB at its peak, with up to 22 GB
in swap, and ended with no violation. Every net was routed and every supply
pin connected.

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      53,687      29 min
1      9,274       46 min
2      6,974       36 min
3      420         23 min
4      26          11 min
5      2           5 min
6      2           5 min
7      0           10 min
=====  ==========  ==========

Extracted timing
================

The finish stage (623 s) placed fill, extracted the layout and reported
timing with the extracted parasitics at both corners, one session a mode:

=====  ======  ==========  ============  =========  ============
Mode   Corner  Setup (ps)  Setup TNS     Hold (ps)  Hold TNS
=====  ======  ==========  ============  =========  ============
func   SS      -66.2       -1.08 ns      +8.4       0
func   FF      +245.7      0             -14.4      -1.60 ns
shift  SS      +1,485.1    0             +21.7      0
shift  FF      +1,716.6    0             -10.3      -0.40 ns
=====  ======  ==========  ============  =========  ============

Setup lost 37 ps from the global route (-29.2 ps); R8 lost 35 ps there.
The worst paths end in the decide stage: ``u_lookup/c_error[1]`` into
``u_decide/a_shadow`` (-66.2 ps) runs through an INVx1 with 125 ps of slew
on 13.4 fF, three BUFx3 and BUFx2 fan-out levels and an AOI21x1 that drives
19.8 fF of wire at 211 ps of slew. Hold misses are again write-data store
registers behind the egress stage (``u_egress/stage2_data[460]`` into
``g_store[10].word[460]``, -14.4 ps at FF).

The finish stage's report lists pins over the slew limit, the worst
on the reset synchronizers' release gates (``u_apb_reset/_5_/A2``, 640 ps
against 320 ps) and on ``port_buffer_689``.

Project checks
==============

``scripts/clock_tree_check.tcl`` on the extracted layout, over all 25,716
sinks of ``clk`` with the 20 macros, in both modes: insertion 504.8 ps and
skew 173.3 ps at SS, 366.9 ps and 136.6 ps at FF (limits 350 and 80 ps),
against 464.7 ps and 139.6 ps at SS in R8. The latest sink is a
write-data store register (``u_egress/g_store[10].word[257]``, 504.8 ps),
the earliest a table bank register at 331.5 ps, so that even the
earliest sink lies near the insertion limit. The SLVT share was 2.7% after
the tree, 3.4% after global route and 3.3% routed (limit 32%), and
utilization 52.1% at the floorplan, 57.1% after placement, 59.4% after the
tree and 59.6% routed. The synthesised and final netlists and the GDS hold
no 256x128 macro.

Port names in the written netlist
=================================

The first whole sign-off run on R10's layout (begun from commit 6f6de51's
finish stage) failed ``structure`` (36 combinational loops, 36 ports with
two drivers), ``equiv`` (36 outputs and 855 registers different from the
synthesised netlist) and ``gatesim`` (Verilator: "Wire inputs its own
output"), and the scan shift simulation could not trace its chains (net
``apb_prdata[0]`` with two drivers). The repair stage's buffer on an
output port drives a net of its own (``port_net_12``), while the net
inside kept the port's name (``apb_prdata[0]``); the database holds them
apart, but the written netlist reads a port and a net of one name as one
signal, so ``port_buffer_12`` drove its own input. R9's repair stage
introduced the buffers, and R9 never reached sign-off.

That run was stopped after its first checks. The finish and ECO stages
now swap the two names before writing (commit f3683f8): on R10's final
database 36 nets were renamed, and a second call renamed none. The finish
stage was run again with that change; its DEF and netlist equal those of
``make gds`` at commit f3683f8, whose finish stage is keyed by the new
script. On that layout ``signoff run --only structure,equiv,rtl`` passed
structure (6 of 6) and equiv (6 of 6), and rtl proved every register and
output of the routed netlist equal to the RTL (64 of 79,217 points on
20,000 random cycles); it failed only on the pending row that still
expected the old miss, which was then removed.

Own checks on the final netlist
===============================

On the final netlist of commit f3683f8's finish stage the scan shift
simulation passed all 8 chains (200 s), and the 256x128 check passed on
the synthesised and final netlists and the GDS. The four-state simulation
failed: its STATUS read 98 ns after the APB reset returned bits 1:0
unknown. A dump of every net 60 ns into the run, traced back from the
``all_idle`` register that the APB domain synchronizes, found two registers
in its fan-in unknown: ``row_state[0]`` of region rows 14 and 21. Their
next-state logic (``u_region_table/_18754_``, an AO211 fed by an OA31) reads
the decoded region number of the command register's data
(``u_apb_bridge/creg_wdata[5:0]``, which is not reset) through gates where
the command's valid does not reach a controlling input, so the register
loads X in the first cycle after ``rst_n`` although no command is valid.
Sign-off's ``rtl`` check proves these registers' next states equal to the
RTL's in two-valued logic, where the command data has no effect without a
valid command; the X is the simulation's pessimism about this netlist's
structure (R8's netlist, synthesised without the settings of commit 41dd646,
passed). The check stays failed and is listed in signoff/pending; a reset
of the command register's data would remove the X and is an RTL change
with this failing check as its reason.

Sign-off
========

The whole sign-off run on the layout of commit f3683f8's finish stage ran
with the sources of that commit and 10 cores, for about 2 h 25 min (its
last check ended 8,595 s after the start), and wrote
its figures to runs/signoff.csv (``--record``). Its verdict was SIGNOFF
FAIL: 23 checks passed, slack, clocks and electrical were open, and rtl
and drc failed only on the pending rows of R8's misses. The checks:

===========  =======  ==================================================
Check        Result   Figures
===========  =======  ==================================================
lock         pass     2 of 2
size         pass     2 of 2
design       pass     14 of 14
structure    pass     6 of 6
bench        pass     16 of 16
coverage     pass     3 of 3
equiv        pass     6 of 6
crossings    pass     7 of 7
mutants      pass     2 of 2
gatesim      pass     24 of 24
placement    pass     4 of 4
rtl          fail     7 of 8: every register and output equal to the RTL
                      (64 of 79,217 points on 20,000 random cycles); the
                      eighth item failed because the pending row of R8's
                      miss was still listed
power        pass     4 of 4
lvs          pass     7 of 7
drc          fail     3 of 4: no marker on 131 of 651 windows; the fourth
                      item failed on R8's pending row, still listed
electrical   open     1 of 13: 20 slew pins over at SS (4 at TT and FF),
                      worst 0.64 ns; 1 capacitance pin 0.7 fF over
parasitics   pass     3 of 3
corners      pass     11 of 11
slack        open     31 of 36: setup -66.2 ps func SS (68 endpoints,
                      -1.13 ns); hold -14.4 ps FF (540 endpoints,
                      -1.60 ns), -0.3 ps TT (1 endpoint); shift the same
grid         pass     7 of 7
exceptions   pass     3 of 3
clocks       open     13 of 16: clock slew 77.2 ps at TT (113 pins over
                      60 ps), in both modes; port skew 60.7 ps (limit
                      55.6 ps) on u_egress/g_internal[0].data[46]
constrained  pass     19 of 19
sdc          pass     21 of 21
macros       pass     7 of 7
ir           pass     2 of 2: 1.86% on VDD, 1.94% on VSS (13.6 mV), at
                      130.8 mW on the workload (power)
routing      pass     6 of 6
goals        pass     2 of 2
===========  =======  ==================================================

levels, faults, record, frozen, rebuilt and antenna had nothing to judge.

The rtl and drc rows were removed from signoff/pending after this run.
The 20 slew pins: the four at 0.64 ns are the reset synchronizers' bypass
gates (``u_apb_reset/_5_/A2`` and ``_4_/B``, the same in
``u_apb_reset_main``), two more at 0.41 ns in ``u_main_reset``, and
``port_buffer_689/Y`` at 0.39 ns, all on the net of ``scan_mode``, whose
port buffer stands at the southwest corner; the other 13 are under 11 ps
over. repair_design leaves a net under case analysis alone: on R10's
routed database it kept the pin at 639.7 ps with ``scan_mode`` held at 0
and rebuffered the net to 22.9 ps with the case analysis lifted, which the
repair and ECO stages now do (commit 8c7615d).

ECO stage (stopped)
===================

The ECO stage of commit 8c7615d was started on R10's final database with
12 threads while the sign-off run was in its single-threaded checks. On
the extracted parasitics it found 64 setup, 542 hold and 20 slew or
capacitance endpoints; it inserted 22 buffers in 21 nets over the slew
limit (the ``scan_mode`` net among them), repaired setup to -1.6 ps (one
endpoint, on estimated parasitics for the changed nets) and hold to
+5.0 ps with 907 hold buffers, 1,045 cells added or resized in all. Its
detailed routing left 5,175 violations after the first pass (48 min, 45 GB
at its peak) and was at 4,159 in the second when it was stopped: with
sign-off's routing check beside it, 41 of the 47 GB of swap were in use.
No ECO result exists; the stage is to run alone.

Next
====

- Run the ECO stage alone on R10's final database (its repair figures
  above), then sign off ``LAYOUT=eco``.
- The clock tree: insertion and skew are set by the write-data store's
  gated trees and the depth of the ungated tree; the trunk and tree need a
  new arrangement, not a repair.
- RTL, each change with its reason from this run: a reset of the command
  register's data (four-state simulation), and the walker's shadow address
  computed one stage earlier or mapped by ABC instead of the stock adder
  map (setup at global route).
