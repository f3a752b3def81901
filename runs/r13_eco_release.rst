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
