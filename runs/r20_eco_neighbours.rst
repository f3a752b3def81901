..  ===========================================================================
..  r20_eco_neighbours.rst: layout of the RTL with every repair (R20)
..  ===========================================================================

=================================================================
R20: layout of the RTL with every repair, ECO rerouting widened
=================================================================

Run R20 lays out the RTL of commit c1de842 again, from the stage inputs
of run R19 (commit a8013e3, adders mapped by ABC) up to the finish stage,
with the ECO stage of commit 2d8e3b0, which also destroys, before the
first routing attempt, the signal wires of every cell beside a cell that
the repair added, resized or moved. It was started with ``make signoff
NUM_CORES=12`` at 00:59 UTC on 2026-12-30, from an empty build folder
on a new machine of 15 cores and 47 GB with a 32 GB swap file and
Debian's libjemalloc2. A local CI run (eight threads) went on beside its
first stages.

Stages to the global route
==========================

==============  ========  ==================================================
Stage           Time      Figures (each equal to run R19's)
==============  ========  ==================================================
synth           237 s     as R19
floorplan       17 s      utilization 52.5%
pdn             66 s
scan            22 s
place           77 s
stitch          62 s
repair          195 s     setup 0.0 ps
dplace          110 s     setup -1.7 ps, TNS -4.7 ps
cts             815 s     7,311 registers on the tree at a mean arrival of
                          377.8 ps, 390.2 ps after the trunk; worst gate
                          or leaf -35.0 ps off its target; utilization
                          59.6%
grt             1,714 s   71 clock nets over 65 ps on the estimate; setup
                          +10.4 ps, hold -44.3 ps; no overflow;
                          utilization 59.8%
==============  ========  ==================================================

Every figure that these stages print is R19's: the stages repeat
exactly from the same inputs at a fixed thread count.
