..  ===========================================================================
..  r18_parked_retire.rst: first layout of the RTL with every repair (R18)
..  ===========================================================================

=============================================================
R18: first layout of the RTL with every repair
=============================================================

The third RTL change after the freeze (Remapper specification, section 14)
gained its fourth repair at commit c1de842: a retirement of a way now
releases the region writes parked on its set. Run R18 builds the layout
of that RTL from an empty build folder with ``make signoff NUM_CORES=12``,
starting at 15:19 UTC on 2026-12-29 on a new machine of 15 cores and 47 GB
with a 32 GB swap file. It was stopped during the global route stage,
after its placement and clock tree had been read.

Stages
======

The stages that ended are listed below with their figures.

==============  ========  ==================================================
Stage           Time      Figures
==============  ========  ==================================================
synth           247 s     113,492 cells in Yosys's count, 16,205 um2 of
                          standard cells
floorplan       14 s      utilization 52.2%
pdn             63 s
scan            20 s
place           75 s
stitch          61 s
repair          410 s     setup -167.2 ps (R17: -17.7 ps), TNS -47.4 ns;
                          utilization 57.0%
dplace          99 s      setup -169.0 ps, hold -14.5 ps at FF
cts             1,203 s   registers 393.4 ps after the trunk; setup
                          -195.1 ps, TNS -66.6 ns; utilization 59.4%
grt             stopped   its setup repair began at -194.1 ps with 2,463
                          endpoints failing
==============  ========  ==================================================

Cause
=====

The repair stage's setup repair began at -918.0 ps on 6,917 endpoints,
and after 1,800 moves it was still at -195.5 ps on the same endpoint kind.
Every one of its worst endpoints is a region's live count
(``u_region_table/g_row[*].row_live``). The path after detailed placement
reads as below (SS, ideal clocks).

.. code-block:: text

   u_ingress/side_room[5]$_SDFF_PN0_/QN        61.0
   u_walker/_18959_/Y (OA21x2)                278.2
   wire3554/Y (BUFx12f)                       474.9   walker to region table
   u_region_table/_22960_/CON (HAxp5)         722.3
   u_region_table/_22071_/CON (FAx1)          760.7
   ...                                                nine more FAx1 stages
   u_region_table/_22065_/CON (FAx1)         1138.9
   u_region_table/g_row[0].row_live[11]/D    1223.0   required 1054.1

The live count's update is a ripple chain of one half adder and ten full
adders (about 500 ps), which the platform's adder map makes of every
adder. R17's worst path after its global route was the same chain, then
with -31.9 ps; in R18's placement the free from the walker reaches the
region table about 150 ps later, and no sizing of a ripple chain wins that
back. The other failing groups (the decide stage's forwarding, 150 ps;
the acknowledge tag into the walker, 147 ps) were left by the repair,
which spent its moves on the live counts.

Fix
===

Synthesis now leaves adders to ABC with the rest of the logic
(``ADDER_MAP_FILE`` empty in flow/config.mk), which maps them for delay
against the 1,111 ps period. Run R19 builds the layout with that setting
from the same RTL.

What was not run
================

The global route, detailed routing, the ECO stage, sign-off and the
project's own checks of this run were not run.
