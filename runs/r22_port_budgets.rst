..  ===========================================================================
..  r22_port_budgets.rst: R20's stages rebuilt, and the port budgets' register (R22, R23)
..  ===========================================================================

==================================================================
R22 and R23: R20's stages rebuilt, and the port budgets' register
==================================================================

Run R22 rebuilt run R20's stages on a new machine, and found why the
flow's own timing of input paths differed from sign-off's. Run R23 is the
flow with that cause mended, from the clock tree stage on; it was still in
its detailed routing when this record was written.

R22: R20's stages rebuilt
=========================

``make eco NUM_CORES=12`` at commit 0289ef6 was started at 21:12 UTC on
2026-12-30 from an empty build folder, on a new machine of 15 cores and
47 GB, with a 32 GB swap file made by hand and Debian's libjemalloc2. Every
stage to the finish stage printed R20's figures: detailed placement -1.7
ps (TNS -4.7 ps), 7,311 registers on the tree at a mean arrival of 377.8
ps, global route setup +10.4 ps and hold -44.3 ps, the routing stage's
hold repair +0.6 ps and setup -20.3 ps on the global route, the detailed
router's passes 58,080, 10,749, 8,739, 446, 46 and 0 violations (2 h 5
min 59 s, peak 47.7 GB), and the finish stage's table (func at SS -39.8
ps setup and +11.7 ps hold; shift at SS -32.6 ps hold). Stage times:
synth 337 s, floorplan 20 s, pdn 78 s, scan 27 s, place 89 s, stitch 86
s, repair 291 s, dplace 140 s, cts 865 s, grt 1,939 s, route 8,023 s,
finish 480 s. The ECO stage was stopped in its repair session at 01:14
UTC, once the cause below was found, since it would have repeated R21's
repair on the same mistaken view.

The port budgets' register
==========================

The SDC's port budgets count from the register that ``at_mean_arrival``
finds nearest the mean clock arrival, and it finds it on the parasitics
that the session holds when the SDC is read. Every session after the
clock tree stage read the SDC before its parasitics: the global route and
routing stages before their estimates, and the finish, ECO and timing
sessions before the SPEF. One OpenROAD session on R22's routed layout
(``final.odb`` and ``final.spef``, slow and fast corners), in three
orders:

========================  =====================================  ===========  ==========
Order                     Register chosen for ``clk``            Setup (ps)   Hold (ps)
========================  =====================================  ===========  ==========
SDC, then SPEF (flow's)   ``u_walker/g_copy[19].bank[2]``        -39.8        +11.7
SPEF, then SDC            ``u_apb_bridge/bridge_rdata[29]``      -18.9        -23.5
SDC, SPEF, SDC again      ``u_apb_bridge/bridge_rdata[29]``      -18.9        -23.5
========================  =====================================  ===========  ==========

The mean arrival is the same in all three (363.8 ps at SS, 259.5 ps at
FF), but the register chosen before the SPEF was read reaches its clock
at 373.0 ps at SS against 337.8 ps, so that every input path read 35.2 ps
more hold slack and 35.2 ps less setup slack than sign-off gives it: the
hold path from ``media_ack_tag[2]`` to ``u_walker/commit_now_region[2]``
read +11.7 ps against -23.5 ps (sign-off -23.4 ps), and the worst setup
path was an input path into ``u_walker/ack_entry[0][9]`` at -39.8 ps,
+8.8 ps with the right register, where sign-off's worst is -18.9 ps into
``u_park_queue/ready[2]``. With the SDC read after the SPEF, the
session's worst setup (-18.9 ps) and its TNS (-223.8 ps, in the ECO
repair below) equal sign-off's for R20's layout, and its worst hold lies
0.1 ps from it.
The routing and ECO stages' hold repairs therefore never saw the input
hold misses that sign-off reports, and their setup repairs worked on
input paths that met.

The flow of commit ea4a652 reads the SDC again once the parasitics are in
place, in the global route, routing, ECO, ECO finish and timing sessions,
and reads the SPEF first in the ECO clock session and the views. The clock
tree stage already read it after its placement estimate.

The ECO repair on the right view
================================

The ECO stage's repair session of commit ea4a652 (``flow/eco_clock.tcl``
and ``flow/eco.tcl``, three threads, in a scratch folder) was run on R22's
routed layout, without the routing that follows it. It counted 36 setup,
18 hold and 22 slew, capacitance or fan-out misses, sign-off's counts for
that layout (R20: 36 setup endpoints, 2 hold endpoints at SS and 18 at FF,
22 slew pins), where R20's ECO stage had counted 49 setup and 16 hold.
Its setup repair started from sign-off's worst path, -18.9 ps into
``u_park_queue/ready[2]`` with TNS -223.8 ps, and ended at +0.5 ps on
every endpoint (15 cells resized, 1 buffer, 6 pin swaps); hold repair
found 126 endpoints under its 5 ps margin and inserted 107 hold buffers;
31 clock nets were split, and 207 cells were added, resized or moved (R21:
317). What the routing of that repair gives was not measured: the ECO
stage routes every wire again (3 h 19 min in run R21).

R23: the flow of commit ea4a652 from the clock tree stage
=========================================================

``make eco NUM_CORES=12`` at commit ea4a652 was started at 01:21 UTC on
2026-12-31 in the same build folder. The stages to detailed placement
were reused. The clock tree stage ran again, since its timing report
script changed, and printed R22's tree figures; its report, now on the
right register, read setup -2.9 ps and hold -13.1 ps in func at SS
(-9.1 and -13.1 ps before) and hold -9.2 ps in shift at SS (-18.0 ps).

===================================  ==================  ==================
Figure                               R22 (as R20)        R23
===================================  ==================  ==================
grt: hold endpoints before repair    738                 750
grt: hold buffers on the placement   17                  17
grt: setup endpoints before repair   1,867               1,573
grt: clock nets over 65 ps           71                  58
grt: setup / hold at its end         +10.4 / -44.3 ps    +5.4 / -88.5 ps
grt: standard-cell area              21,236 um2          21,237 um2
drt: hold endpoints, hold buffers    not kept            2,218, 88
drt: hold / setup on the global      +0.6 / -20.3 ps     -10.4 / +5.3 ps
route after its hold repair
===================================  ==================  ==================

The global route stage's last hold figure, -88.5 ps at FF, is a scan path
between walker copy slots (``u_walker/g_copy[36].set[3]`` to
``u_walker/g_copy[16].set[6]``); the routing stage's hold repair left
-10.4 ps with RSZ-0064 (not every hold check repaired within the margin),
and why it stopped there was not studied. Detailed routing started at
about 02:16 UTC, 12 threads, with a local CI run (eight threads) beside
its second pass. By 04:37 UTC its passes had ended with 60,023, 11,378,
9,313, 659, 133, 31 and 19 violations (R20: 58,080, 10,749, 8,739, 446,
46 and 0 after six). The run ends with the session; its routing result,
the finish stage and the ECO stage (about 8 min and 3 h 40 min more) were
not reached.
