..  ===========================================================================
..  r07_routed.rst: detailed routing, GDS and the first whole sign-off run (R8)
..  ===========================================================================

=========================================================
R8: detailed routing, GDS, ECO and the whole sign-off run
=========================================================

Run R8 (runs/r06_scan_groups.rst) was taken on through detailed routing,
fill, extraction, GDS and the hand-off views by ``make signoff`` with 8
threads, which then ran the project's own checks and the whole sign-off run
on the routed database (``final``). The ECO stage (``make eco``) ran beside
it on the same routed database.

Detailed routing
================

The router's passes are listed below (8 threads).

=====  ==========  ==========  ============
Pass   Violations  Time        Memory peak
=====  ==========  ==========  ============
0      52,359      46 min      46.7 GB
1      9,181       56 min      47.8 GB
2      6,814       42 min      47.8 GB
3      274         24 min      47.8 GB
4      22          6 min       47.8 GB
5      1           under 1 min
6      0           under 1 min
=====  ==========  ==========  ============

It took 2 h 58 min in all (11,077 s for the stage) and left no violation:
1,599,521 um of signal wire (M2 229,826; M3 430,369; M4 432,824; M5 190,637;
M6 286,193; M7 29,670) and 1,662,728 vias. The router holds about 45 GB
from its first pass on, for 136,016 instances; the machine has 47 GB, so a
swap file was needed, and no other large job can run beside it. The first
three passes reroute the whole block; from the fourth on, only the places
with violations.

Routed timing
=============

The finish stage fills the rows, renames the 13 nets that shared a name
with their clock buffer, extracts parasitics and times both modes at both
corners (``final_func.summary.rpt``, ``final_shift.summary.rpt``)::

    mode  corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps
    func  slow      -43.5      -5566.6       -8.8        -40.7
    func  fast      227.2          0.0      -19.8      -1211.6
    shift slow     1629.2          0.0       -6.0         -7.1
    shift fast     1789.2          0.0      -11.7       -119.3

Setup lost 35 ps from global routing (-8.7 ps). The worst path runs from a
bank's head pointer into the lookup's forwarding register; an OR3x1 at the
bank's edge drives 23 fF of wire to the lookup at 292 ps of slew (132 ps),
and the capture clock arrives 72 ps before the launch clock. The ECO stage
found 379 setup, 250 hold and 2,170 slew, capacitance or fanout violations
on the extracted database.

The project's clock check on the extracted database reads::

    func  slow  insertion  464.7 ps (limit 350)  skew  139.6 ps (limit 80)
          latest    u_egress/g_store[3].word[32]   earliest  u_bank[1]/buffer_entry[89]
    func  fast  insertion  323.6 ps (limit 350)  skew   99.4 ps (limit 80)

with the same figures in mode shift. Utilization is 59.1% and the SLVT
share 3.2% (4,104 of 128,018 cells) after global routing, detailed routing
and finish. The scan shift simulation passes through all eight chains of
the final netlist.

ECO
===

The ECO stage read the routed database with its SPEF and found 379 setup,
250 hold and 2,170 slew, capacitance or fanout violations. Setup repair
(77 cells resized, 2 cloned) ended at +0.7 ps on estimated parasitics, hold
repair inserted 543 buffers, and 751 cells were added or resized in all.
The wires of every net on a changed cell were removed and the router run
again. Its passes reroute the whole block: the first took 72 minutes
(7,250 violations), the second 66 minutes (1,346), and the third stopped
after 12 minutes with DRT-1231, a pin without an access point
(``u_bank[5]/buffer_entry[162]`` D), on a net that the ECO had not touched.
So there is no ECO database. The wires of such a pin's net must be removed
too before the router runs again, and at this size an ECO that reroutes the
block costs as much as detailed routing itself, so timing has to be closed
before routing as far as it can.

Whole sign-off run
==================

``make signoff`` ran ``signoff run signoff/remapper.toml`` on the final
database in both modes at the SS, TT and FF corners. The checks' verdicts
are listed below; "pending row" means that the check passed and only the
stale row of the pending list failed it.

=============  =============================================================
Check          Result on run R8
=============  =============================================================
lock           pass
size           pass (112,506 cells after synthesis)
design         pass
bench          pass, 16 of 16
coverage       pass
mutants        pass
structure      pass (pending row)
antenna        pass (pending row; the kit has no antenna rules)
equiv          pass (pending row): the final netlist equals the
               synthesised one, with scan held off
grid           pass (pending row)
macros         pass (pending row)
lvs            pass (pending row; metal traced to the cells' pins, no
               device extraction in the kit)
parasitics     pass (pending row)
corners        pass (pending row)
gatesim        the 12 runs on the synthesised netlist pass; all 12 on the
               final netlist failed on the bench's check that scan_out stays
               0, which holds only before scan insertion. With that check
               removed (commit 9cebdab) all 24 pass
power          failed on the same bench check; passes with commit 9cebdab
ir             failed on the same bench check; with commit 9cebdab passes at
               1.97% (13.8 mV) of drop, 130.6 mW of power on the workload
               (111.6 mW of it in the macros)
drc            2 markers of M6.W.3 on the clock trunk (131 of 651 windows)
rtl            8,743 of 25,637 registers' next states differ from the RTL,
               96 of 1,500 macro inputs undecided
electrical     2,095 pins over the slew limit at SS, worst 1.6 ns; 68 APB
               ports without a buffer
slack          setup -43.5 ps (389 endpoints), hold -19.8 ps at FF
               (245 endpoints)
clocks         clock slew 107.9 ps at TT (limit 60) on a write-data store
               flip-flop, 182 of 25,793 clock pins over, in both modes
placement      pass (pending row)
sdc            pass
constrained    pass
exceptions     pass
routing        pass (pending row): the router's checker and the trace of
               all wires find no violation, open or short
goals          pass
levels         not applicable (no hardened block)
faults         not applicable (no fault listed)
record         no row in runs/signoff.csv yet
crossings      one unlisted crossing, ``prst_n`` into the pclk reset
               synchronizer, which is now listed; passes on its own run
=============  =============================================================

The run's verdict was SIGNOFF FAIL: the checks that failed did so only on
stale rows of the pending list, which are removed since, and the rest are
open. Its figures::

    synth_cells=1.1251e+05 die_area_um2=61147 core_area_um2=58988
    cell_area_um2=20569 wire_length_um=1.5995e+06 period_ns=1.111
    setup_slack_ns=-0.043461 hold_slack_ns=-0.019825
    timed_endpoints=1.0749e+05 exceptions=12 excepted_endpoints=348

Second whole run, recorded
==========================

The whole sign-off run was repeated on R8's routed database with the
sources of commit d107439 (the bench without the scan_out check and the
crossing entry for the APB reset), as ``signoff run signoff/remapper.toml
--record``. It passed 23 checks, among them gatesim (24 of 24 runs), power
(130.65 mW), ir, crossings and routing, and left rtl, drc, slack, clocks and
electrical open with the figures above. Its only failure was the pending
row of ``record``, which the recording itself answers, so the row is
removed. runs/signoff.csv holds the 16 figures that this run wrote; it is
generated by ``signoff run --record`` and is renewed with each recorded
whole run. The run took 2 h 22 min (8,533 s to its last check).
