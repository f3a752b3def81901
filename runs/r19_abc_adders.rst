..  ===========================================================================
..  r19_abc_adders.rst: layout of the RTL with every repair (R19)
..  ===========================================================================

=============================================================
R19: layout of the RTL with every repair, adders mapped by ABC
=============================================================

Run R19 lays out the RTL of commit c1de842, whose third change after the
freeze carries all four repairs (Remapper specification, section 14),
with synthesis leaving adders to ABC (``ADDER_MAP_FILE`` empty), the fix
that run R18's placement called for. It was started with ``make signoff
NUM_CORES=12`` at 16:23 UTC on 2026-12-29, with stage inputs equal to commit a8013e3,
on a machine of 15 cores and 47 GB with a 32 GB swap file, from the
build folder that R18 had left (no stage of R18 had the same inputs, so
every stage ran again). Bench, coverage and mutant runs and a local CI run
(two to eight threads) went on beside its first stages.

Stages to the clock tree
========================

The stages are listed below with R18's figures where they differ.

==============  ========  ==================================================
Stage           Time      Figures
==============  ========  ==================================================
synth           318 s     115,827 cells in Yosys's count, 16,394 um2 of
                          standard cells, no FAx1 or HAxp5 (R18: 113,492
                          cells, 16,205 um2)
floorplan       23 s      utilization 52.5% (R18: 52.2%)
pdn             67 s
scan            25 s
place           77 s
stitch          85 s
repair          249 s     setup repair from -605.6 ps to 0.0 ps (R18:
                          -918.0 ps to -167.2 ps in 410 s); utilization
                          57.4%
dplace          122 s     setup -1.7 ps, TNS -4.7 ps, hold -14.3 ps at FF
                          (R18: -169.0 ps; R17: -17.7 ps)
cts             839 s     7,311 registers on the ungated tree at a mean
                          arrival of 377.8 ps; 93 and 66 pins moved; the
                          registers 390.2 ps after the trunk; setup -9.1 ps
                          at SS (R18: -195.1 ps), hold -35.0 ps at FF
                          before the stage's own hold repair; utilization
                          59.6%
==============  ========  ==================================================

The live count's update, R18's worst path, no longer leads: with the
adders mapped for delay the repair stage met setup on placement
parasitics, for 1.2% more standard-cell area than R18's netlist.

Global route
============

The global route stage (1,596 s) split 84 and then 27 clock nets over the
slew limit, left 71 clock nets over 65 ps on its estimate, and ended with
no overflow at 59.8% utilization. Its hold repair took the fast corner
from -36.5 ps to -4.0 ps with 17 buffers, and its setup repair then took
SS from -143.7 ps to +11.9 ps (1,867 endpoints, 2,274 cells resized, 139
buffers). After both it reports setup +10.4 ps and hold -44.3 ps (R17:
-31.9 ps and -11.8 ps). The hold miss is a scan shift path between two
walker copy slots (``u_walker/g_copy[42].set[3]`` to
``u_walker/g_copy[32].set[0]/SI``), whose capture clock arrives 110.7 ps
after its launch clock; the routing stage repairs hold again before the
detailed router starts.

Detailed routing
================

The routing stage's hold repair on the global route inserted 38 buffers
and left hold at +0.6 ps and setup at -20.3 ps. The detailed router's
passes, with 12 threads on jemalloc, are listed below.

====  ==========  ==========
Pass  Violations  Time
====  ==========  ==========
0     42,587      22 min 36 s
1     9,183       33 min 2 s
2     7,741       29 min 41 s
3     371         17 min 14 s
4     43          6 min 42 s
5     0           5 min 47 s
====  ==========  ==========

The stage ended with no violation after 7,313 s (2 h 2 min; the router
itself 1 h 55 min, R17: 2 h 52 min), with a peak of 47.7 GB in the first
pass.

Finish
======

The finish stage (fill, extraction, 626 s) reports the routed layout on
extracted parasitics (R17 before its ECO stage: setup -49.8 ps, hold -2.8
ps).

=====  ======  ==========  ===============  =========  ==============
Mode   Corner  Setup (ps)  Setup TNS (ps)   Hold (ps)  Hold TNS (ps)
=====  ======  ==========  ===============  =========  ==============
func   SS      -39.8       -453.4           11.7       0.0
func   FF      161.7       0.0              -4.9       -20.4
shift  SS      1,625.7     0.0              -32.6      -32.6
shift  FF      1,790.0     0.0              -25.0      -50.3
=====  ======  ==========  ===============  =========  ==============

The worst setup paths run from the media acknowledge tag
(``media_ack_tag[0]``) into the walker's acknowledge queue
(``u_walker/ack_entry[0][9]``). The input's budget counts from the clock
tree's latency at the ports (439.0 ps), while the capturing flip-flop's
clock arrives at 316.5 ps, so 122.5 ps of the path is lost to the tree.
The worst hold miss in mode func is a table bank's macro address
(``u_bank[0]/macro_addr[0]`` to its macro, -3.4 ps at FF), and in mode
shift an input into ``u_walker/commit_now_region[2]``. The ECO stage
repairs setup and hold in both modes on this layout, and gives a later
clock to flip-flops that still miss setup where their outputs have slack.

ECO stage
=========

The ECO stage started at 19:42 UTC. Its repair, on the extracted layout,
found 49 setup, 16 hold and 22 slew, capacitance or fan-out misses and 31
clock nets over 55 ps at TT. It moved no flip-flop and added no
useful-skew buffer, since setup repair alone cleared every setup miss,
split the 31 clock nets and touched 317 cells, and then reported no setup
or electrical miss and 101 hold misses on nets whose wires it had
destroyed and not yet estimated. The first routing attempt reached 1,380
violations after its second pass and stopped with DRT-1231 (no access
point for ``u_bank[7]/g_entry[1].entry[75]/D``, a pin of a net the
repair had not touched); the second attempt, with that net's wires
destroyed as well, started at 20:45 UTC, ended its first pass with 5,115
violations at 21:40 UTC and stopped with DRT-1231 on two more pins that
the repair had not touched (``u_free[0].u_list/read_word[3]/SI`` and
``u_egress/g_internal[1].fields[53]/SI``). The third and last attempt,
with the wires of all three nets destroyed, started at about 22:05 UTC.
Each attempt's first pass takes 25 to 55 minutes, because the router
starts again from every wire of the 625 destroyed nets, and each attempt
so far has found pins without access points that the one before had not
reported. Should the third attempt stop the same way, the stage fails;
destroying the wires of every net on a cell beside a moved or added cell
before the first attempt, rather than one net at each stop, is the next
change to the ECO routing.

What was not run
================

The machine was shut down while the third routing attempt of the ECO
stage was in its first pass, and the build folder was lost with it, so
the run has no ECO layout. GDS, views, the project's own checks (the
clock tree check of both clocks at every corner and mode among them) and
the sign-off run of this layout were not run. Run R20 builds the same
stage inputs again, with the ECO stage's rerouting widened to the cells
beside the changed ones.
