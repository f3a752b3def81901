..  ===========================================================================
..  r08_repairs.rst: constants, port buffers, clock slew and hold (R9)
..  ===========================================================================

=====================================================
R9: constants, port buffers, clock slew and late hold
=====================================================

Run R9 answers four of run R8's sign-off misses in the flow and was taken
from the repair stage to detailed routing with 12 threads. It keeps R8's
synthesis, floorplan, scan and placement (RTL of commit ed4a347, their
stages unchanged); the later stages come from commit da9e3bf, less that
commit's synthesis setting and RTL change, which belong to the next run.

Constants and port buffers
==========================

Of R8's 2,095 pins over the slew limit at SS, 2,008 lay on constant nets.
Hierarchical synthesis leaves one tie cell per module and a buffer on each
constant bit of a module output, so one TIELO drove 191 buffers at 1.6 ns of
slew. The repair stage now removes buffers fed by a tie cell (482) and gives
each constant load a tie cell of its own (3,204 TIELO, 62 TIEHI). R8 also
had 68 ports that met logic without a buffer; every signal port whose net is
not a single buffer or inverter now gets a BUFx2 (699 added, since at this
stage the host and media ports still go straight to their registers).
repair_design keeps 20% below the slew limit instead of 10%.

==================  ==========  ==========
Detailed placement  R8          R9
==================  ==========  ==========
setup, SS           -17.4 ps    -27.2 ps
hold, FF            -14.2 ps    -14.5 ps
cell area           19,227 um2  19,424 um2
utilization         56.4%       56.7%
==================  ==========  ==========

The port buffers cost about 10 ps on the media_req_ready paths, which the
clock tree stage's repair recovers (setup -11.1 ps there, against -20.2 ps
in R8).

Clock trunk
===========

The trunk's non-default rule doubled the M6 width, which rule M6.W.3
forbids (an M6 width may not be an even multiple of the minimum); R8 had
two markers at the trunk's end. The rule now doubles the spacing only.

Clock slew
==========

Sign-off read 107.9 ps of clock slew at TT on a write-data store register
(limit 60 ps), 182 pins over in all. The leaf buffer's output had 47 ps at
SS; the leaf wire through the dense store added the rest. The clock tree
stage's placement estimate saw 3 ps of that wire and 48 ps at the pin, the
global route's estimate 25 ps and 94 ps, the extracted layout 28 ps and
102 ps at SS. The global route stage therefore routes once, splits leaf
nets and upsizes drivers whose sinks exceed 75 ps at SS on global-route
parasitics (flow/clock_slew.tcl), repairs hold on the placement's
parasitics, and routes again for the setup repair. In R9 the first route
found 29 clock nets over 75 ps: 13 were split and 16 drivers upsized; 22
nets read over 75 ps on the final global route.

Three attempts led to that order:

- A 20 ps hold margin in the global route stage inserted 18,374 hold
  buffers (3.9% more cell area, 148,648 cells); the run was stopped and the
  margin stays at 10 ps.
- Clock edits in their own incremental routing round, and then inside the
  data repair's round, stopped the next repair_design with EST-0104
  (inconsistent parasitics state). After the edits the placement estimate
  must be taken before the next global-route estimate.
- On R8's database, repeated rounds at 55 ps grew from 372 nets to 670 and
  1,243, so the repair runs once.

Global route
============

===================  ==========  ==========
Global route         R8          R9
===================  ==========  ==========
setup, SS            -8.7 ps     +3.2 ps
hold                 -13.4 ps    -18.1 ps
hold buffers         431         522
cell area            20,802 um2  20,808 um2
utilization          59.1%       59.1%
stage time           1,148 s     3,077 s
===================  ==========  ==========

Setup was repaired with a 20 ps margin (0 in R8), since R8 lost 35 ps from
global route to sign-off. Hold fell to -18.1 ps: the store registers'
clocks arrive 78 ps after the egress stage that feeds them
(stage2_data[247] at 272.6 ps, g_store[4].word[247] at 350.6 ps), which the
placement estimate of the hold repair did not see. The routing stage now
repairs hold with a 5 ps margin on the global route's parasitics before
detailed routing.

The routing stage's hold repair found 366 endpoints within its 5 ps margin
and left hold at -4.2 ps and setup at +2.4 ps on the global route's
parasitics (scan_en free, so shift paths included).

Detailed routing
================

The router's passes are listed below (12 threads).

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      51,835      35 min
1      8,763       48 min
2      6,682       35 min
3      253         about 15 min
=====  ==========  ==========

The later passes ran too, and the stage passed its check that every net is
routed, 2 h 28 min after it began, but then stopped in its supply check:
734 supply pins were unconnected, on cells that the stage's own hold
repair had added (``u_egress/hold15865``, for one), because the stage had
no global_connect after that repair. The router's last violation count was
in the stage log, which was lost with the database: a script that was to
run the finish stage and the checks once routing had ended started the
failed stage again, and the stage runner cleared the failed stage's folder.
The memory peak was 47.7 GB, with up to 22 GB in swap.

The routing stage now connects the supplies after its repair (commit
3dac8bd). R9 has no routed database, so none of its repairs has been judged
by sign-off. The next run starts from synthesis, with the register-name
setting and the RTL change of commit 41dd646, and takes all of R9's stage
changes.

Not run: the finish stage, extraction, GDS, the hand-off views, the
project's own checks on a routed database and every sign-off check.
