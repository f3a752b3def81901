..  ===========================================================================
..  r13_eco_release.rst: the ECO stage routed in sessions of its own (R13)
..  ===========================================================================

=============================================================
R13: the ECO stage routed in sessions of its own
=============================================================

Run R13 is ``make signoff NUM_CORES=12`` from a clean checkout of commit
cfc8787, sharing R12's build folder, started at 15:18 UTC on 2026-12-27 on
the machine of R12 (15 cores, 47 GB, a 48 GB swap file). Its stage inputs
to the finish stage are R12's (commit d0a0fe7's), so it reused every stage
from synthesis to the finish stage. Its ECO stage is the one of commit
5836fc5, which repairs in one session, routes each attempt in a session of
its own and fills, writes and extracts in a third; this is its first run at
full size. GDS, views, the project's own checks and the whole sign-off run
followed in the same invocation.

ECO stage
=========

The stage took 8,293 s (2 h 18 min). On R12's extracted layout its repair
session found what R12's had (38 setup, 24 hold and 8 slew, capacitance or
fan-out violations), inserted 15 buffers on 14 nets for slew, resized 99
cells (81 of them to SLVT) and inserted 84 hold buffers, 192 cells in all,
and wrote the repaired database after 5 minutes.

The first routing attempt stopped after 24 min 44 s of its first pass with
DRT-1231 on ``u_egress/g_store[3].word[25]`` SE, the pin of R11's and R12's
stops, and reported nothing else. That session had not run pin access: the
router took the access points stored in the routed database. The second
attempt, a new session from the repaired database with the wires of that
pin's net (``net8269``, scan enable) destroyed, ran pin access over every
instance (586 unique instances, no standard-cell pin without an access
point, 3 min) and routed to no violation in 1 h 26 min:

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      2,974       24 min 41 s
1      1,148       27 min 36 s
2      1,093       10 min 12 s
3      26          11 min 3 s
4      1           4 min 58 s
5      1           56 s
6      0           7 min 4 s
=====  ==========  ==========

The router held up to 47.8 GB, with up to 23 GB in swap. The finishing
session filled, checked, wrote and extracted the layout (134,623 nets) and
reported, on that extraction, 4 setup and no hold, slew, capacitance or
fan-out violations:

=====  ======  ==========  ============  =========  ============
Mode   Corner  Setup (ps)  Setup TNS     Hold (ps)  Hold TNS
=====  ======  ==========  ============  =========  ============
func   SS      -37.2       -45.5 ps      +21.1      0
func   FF      +238.5      0             +3.9       0
shift  SS      +1,507.5    0             +29.2      0
shift  FF      +1,725.8    0             +4.5       0
=====  ======  ==========  ============  =========  ============

These are R12's ECO figures to within 0.1 ps; the layout differs from
R12's in its routing only, which now has no violation (R12: 2,397).

GDS (18 s) and the hand-off views (437 s) followed.

Own checks on the ECO layout
============================

=========================  =======  ==========================================
Check                      Result   Figures
=========================  =======  ==========================================
clock insertion and skew   fail     func and shift, SS: 436.3 ps and 93.5 ps
                                    (limits 350 and 80 ps); FF: 315.4 ps and
                                    78.4 ps (met); 25,716 sinks, 20 macros
utilization                pass     52.1% floorplan, 57.0% placed, 59.2%
                                    after the tree, 59.5% final
SLVT share                 pass     3.1% after the tree, 4.1% after global
                                    and detailed routing and the ECO stage
                                    (5,439 of 131,989 cells)
no 256x128                 pass     synthesised and ECO netlists, ECO GDS
scan shift simulation      pass     8 of 8 chains (7 of ``clk``, 3,670 or
                                    3,671 flip-flops each, 1 of ``pclk``, 93)
four-state simulation      pass     no control output unknown after reset
=========================  =======  ==========================================

Every figure is R12's: the ECO stage changed the routing only.

A shorter clock tree, a study on R12's placement
================================================

While the sign-off run ran, variants of the clock tree stage were built
on R12's detailed placement with ``scripts/cts_study.py``, which writes a
copy of ``flow/cts.tcl`` with the changes below and without its repair,
4 threads each. Insertion delay and skew are from
``scripts/clock_tree_check.tcl`` in mode func on placement parasitics
(clock wires as M5), which read R12's own clock tree database at 433.9 ps
and 78.6 ps (SS) against 436.3 ps and 93.5 ps on its extracted ECO layout;
the register mean is that of the 7,176 registers on the ungated tree after
the trunk, from the stage's log.

=====  ===========================================  ==============  ==============  ========
Trial  Changes to the stage                         SS insertion /  FF insertion /  Register
                                                    skew (ps)       skew (ps)       mean (ps)
=====  ===========================================  ==============  ==============  ========
R12    none (the stage's own database)              433.9 / 78.6    310.9 / 64.0    397.3
x1     splitter and the gates' root buffers         442.6 / 130.8   327.4 / 105.3   386.1
       bypassed, gates ICGx4 SLVT, leaf buffers
       BUFx16f
x2     x1, a trunk buffer every 85 um               not measured    not measured    390.5
x3     x1, ``-distance_between_buffers 100``        465.7 / 162.1   337.2 / 121.1   331.8
x4     x3, tree buffers BUFx12f and BUFx16f only    467.8 / 164.1   340.3 / 123.4   330.5
x5     x3, gates cloned to at most 128 registers    501.4 / 196.2   372.6 / 151.2   343.1
       each (226 gates)
x6     x3, gates cloned to at most 64 (384 gates)   457.7 / 167.2   334.2 / 121.9   340.9
x7     x6, a feeder buffer for late gates on an     508.6 / 204.7   388.3 / 164.6   366.1
       early tree net (17 feeders)
x8     x3 with those feeders (19)                   457.6 / 120.2   334.1 / 84.9    383.4
=====  ===========================================  ==============  ==============  ========

Findings:

- The builder's own buffers cost the register tree about 11 ps (x1): a
  splitter right after the trunk and a root buffer after each gate. With
  buffers 100 um apart (x3) the register tree reaches a mean of 331.8 ps
  after the trunk, 65.5 ps earlier than R12's, with its earliest register
  at 303.6 ps, so the ungated registers alone could meet the limit.
- The gated registers do not follow. Below each store gate there are still
  a gate and two buffer levels (about 135 ps), so the gate has to be fed
  about 40 ps after the register tree's root, and no net that early lies
  within reach of the store gates at the east end: in x3 the worst gate or
  leaf is 88.6 ps late and the skew 162.1 ps.
- Clones of the gates (x5, x6) take a level off below them, but the many
  copies hang on late nets, and on the latest paths an ICGx4 copy that
  drives the leaf buffers of 128 registers takes 90.4 ps, of 64 registers
  59.1 ps.
- Feeder buffers hung on the earliest nets (x7, x8) load those nets with
  long unbuffered wires (63 to 82 ps of wire after the tree's root), which
  makes every register later.

The clock gates need a buffered tree of their own from the trunk's end,
balanced against the register tree with the spacing of x3, rather than
places on the register tree; the stage's hanging of gates on tree nets
cannot give it. No variant was taken into the flow.
