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

The clock gates therefore need a buffered tree of their own from the
trunk's end, rather than places on the register tree. Trials g1 to g8
build one (``X_GATE_TREE`` in ``scripts/cts_study.py``): every gate is
taken off the builder's trees, the gates are grouped by location, at most
16 or 24 to a first-level BUFx16f, and those buffers at most 4 or 8 to a
buffer above; the gates are left out of the hanging, which places the
macro leaves only. All have x3's settings and gate clones of at most 64,
128 or 32 registers:

=====  ===========================================  ==============  ==============  ========
Trial  Gate tree                                    SS insertion /  FF insertion /  Register
                                                    skew (ps)       skew (ps)       mean (ps)
=====  ===========================================  ==============  ==============  ========
g1     clones of 64 (384 gates), 16 gates and 8     429.7 / 141.9   319.1 / 113.3   318.8
       buffers a buffer, a root at the middle
g2     g1 with clones of 128 (226 gates)            435.1 / 146.8   320.6 / 114.6   320.9
g3     g1 with clones of 32 (682 gates)             455.0 / 167.6   355.7 / 150.3   315.6
g4     g3, 24 gates a buffer                        417.1 / 129.6   314.0 / 108.6   315.6
g5     g4 without the root: the top buffers on      397.6 / 90.1    300.7 / 83.3    335.5
       the trunk's net (2 levels)
g6     g5, 4 buffers a buffer above the first       387.8 / 86.7    290.8 / 77.7    327.5
       level (3 levels)
g7     g6, the builder's buffers below the macro    400.7 / 98.8    304.3 / 91.2    328.0
       leaves bypassed
g8     g5 with those leaves bypassed                407.8 / 100.4   309.1 / 91.8    334.0
g9     g6, the macro leaves hung on register tree   386.4 / 85.3    290.8 / 77.7    329.2
       nets only
g10    g9, 16 gates a buffer                        402.1 / 94.6    302.9 / 85.6    335.5
=====  ===========================================  ==============  ==============  ========

With a root at the core's middle (g1 to g4) its long unbuffered wires
to the east quadrant (73 ps on g4's latest path) make the store gates
late. Without it (g5, g6) the top buffers start from the trunk's end,
and g6 is the best tree of g1 to g8: 387.8 ps and 86.7 ps at SS (R12's tree
433.9 ps and 78.6 ps), 290.8 ps and 77.7 ps at FF. Its latest sink is a
table macro whose leaf the hanging put on a gate tree net, and its
earliest a register-tree register at 301.1 ps; the SS insertion delay
still misses the limit by 37.8 ps and the skew by 6.7 ps. Bypassing the
builder's buffers below the macro leaves (g7, g8) moved the leaves and
made both figures worse. Hanging the leaves on register tree nets only
(g9) took 1.4 ps off; its latest sink is then a table bank register
behind a gate clone, whose path holds 33.8 ps of wire between the gate
tree's second and first levels and 34.2 ps between its first-level
buffer and the gate. The trials measure the tree on placement
parasitics before the stage's repair, global route and the clock slew
repair; gate clones also change the netlist that the sign-off's
equivalence and scan checks see. No variant was taken into the flow: the
next steps are to buffer or widen the gate tree's long wires, to place
its buffers nearer the gates they feed, and then to build the layout from
the clock tree stage with it.

Sign-off
========

The same invocation then ran ``signoff run signoff/remapper.toml`` whole on
the ECO layout (``layout=eco``), modes func and shift at SS, TT and FF,
from 17:53 to 19:25 UTC, with commit cfc8787's pending list (which still
held R12's rows of the slack and clock misses). Its verdict was SIGNOFF
OPEN, not signed off: 27 checks passed and slack and clocks were open
under their pending rows (not applicable: frozen, antenna, rebuilt,
levels, faults).

===========  =======  ==================================================
Check        Result   Figures
===========  =======  ==================================================
lock, size,  pass     bench 16 of 16, gatesim 24 of 24, mutants and
design,               coverage as in ``make test``
bench,
coverage,
mutants,
gatesim
equiv, rtl   pass     25,713 registers' next states, 25,695 clocks and
                      resets and 614 outputs proved equal to the RTL;
                      1,436 of 1,500 macro inputs proved, the other 64
                      on 64 random runs of 20,000 cycles
structure,   pass
crossings,
placement,
macros,
grid,
exceptions,
constrained,
sdc,
corners,
parasitics,
goals
electrical   pass     13 of 13: every slew, capacitance and fan-out item
routing      pass     6 of 6; 1,577,654 um of wire, 1,652,484 vias; nets
                      with a non-default rule held to the LEF's spacing
drc          pass     no marker in the 131 of the die's 651 windows drawn
lvs          pass     metal and vias traced to the cells' pins
power        pass     130.8 mW on the workload (TT, func), clock 6.7 mW
ir           pass     1.85% on VDD, 1.93% on VSS (13.5 mV), at a macro
                      leaf's tree buffer at the north edge
slack        open     setup -37.2 ps at SS in func (``u_walker/
                      ack_entry[0][11]`` to ``u_decide/settle_valid``), 4
                      of 53,116 endpoints, -43.6 ps in all; hold met in
                      both modes at every corner (+3.9 ps at FF)
clocks       open     clock slew 73.9 ps at TT (limit 60 ps) on
                      ``u_egress/stage2_data[162]``, 18 of 25,789 pins
                      over, in both modes; port skew met, at most 42.2 ps
                      at SS (limit 55.6 ps)
record       pass     18 of 18 against runs/signoff.csv
===========  =======  ==================================================

The worst setup and hold slack and the clock figures are R12's to the
tenth of a picosecond; with the new routing 4 endpoints miss setup
instead of R12's 2 (-43.6 ps in all against -38.7 ps). The ECO layout's
routing now has no violation of the detailed router's own (R12's layout
held 2,397, which the sign-off's routing and DRC checks had not reported
either). The pending rows were brought to R13's figures after
the run.
