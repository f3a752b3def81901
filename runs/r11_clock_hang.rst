..  ===========================================================================
..  r11_clock_hang.rst: clock tree trials on run R10's placement
..  ===========================================================================

=============================================
Clock tree trials on run R10's placement
=============================================

Run R10's routed layout missed the clock tree's insertion delay and skew
targets (504.8 ps and 173.3 ps at SS, extracted) and sign-off's clock slew
limit (77.2 ps at TT on store leaf nets). Before run R11 the clock tree
stage was tried on R10's detailed placement, with five sets of settings.
Each trial ran a copy of ``flow/cts.tcl`` whose settings came from the
environment and whose repair section was replaced by reports, with 4
threads; the insertion delay and skew are from
``scripts/clock_tree_check.tcl`` in mode func on placement parasitics (clock
wires estimated as M5), and the clock slew is the worst of every clock
net's input pins at SS on the same parasitics. The row R10 is R10's own
clock tree stage database, measured the same way.

=====  =====================================  ================  ================  =============
Trial  Settings                               SS insertion /    FF insertion /    Pins over
                                              skew (ps)         skew (ps)         60 ps at SS
=====  =====================================  ================  ================  =============
R10    clusters of 30 sinks, 60 um; one       496.4 / 148.0     350.3 / 104.0     619 (160.5)
       moved pin to a tree net a pass
v1     clusters of 20, 40 um                  526.2 / 183.4     364.4 / 120.5     112 (197.3)
v2     clusters of 16, 30 um                  515.0 / 174.0     357.9 / 118.1     78 (232.0)
v3     as R10, up to three moved pins to      442.0 / 85.8      317.7 / 69.2      635 (157.4)
       a tree net a pass
v4     v3, then the clock slew repair of      not measured      not measured      see below
       flow/clock_slew.tcl in four rounds
       at 60 ps on placement parasitics
v5     v4 with a trunk buffer every 65 um     not measured      not measured      see below
       instead of 130 um
=====  =====================================  ================  ================  =============

Findings:

- Smaller clusters (v1, v2) made the tree deeper and later, and worse
  balanced, for fewer pins over the slew limit.
- The gates and macro leaves are hung on tree nets whose arrival suits
  them (``flow/cts.tcl``). With one pin to a net and pass, the late write-
  data store gates found no free net near enough, and the worst stayed
  77 ps (R10) or 88.5 ps (v1) behind its target. With three (v3) every gate
  and leaf reached its target or overshot it by at most 48.2 ps, and the
  skew fell by 62 ps. The worst slew pins of every trial are gate and leaf
  inputs on the macro tree's nets, which the moves load; the global route
  stage's clock slew repair resizes those drivers.
- The slew repair in the clock tree stage (v4) did not converge: its four
  rounds found 43, 41, 60 and 99 nets over the limit, since each split
  loads the net above, and the registers' mean clock arrival grew from
  364.8 ps to 405.7 ps. Both trials were stopped before their checks.
- A trunk buffer every 65 um (v5) gave the registers a mean arrival 16.0 ps
  later than one every 130 um (404.9 against 388.9 ps after the trunk).

Run R11 takes v3's setting (``hang_share`` in ``flow/cts.tcl``, commit
dd73a0e) and keeps the clusters and the trunk; the clock slew repair stays
in the global route stage, now at 65 ps in two rounds on a new global route
each.

Trials on run R11's placement
=============================

The same copy of the stage, with three moved pins to a tree net as in R11,
was tried on R11's detailed placement with three further settings of the
tree builder, measured as above. R11's own clock tree stage database read
433.9 ps of insertion delay and 78.6 ps of skew at SS (310.9 ps and 64.0 ps
at FF), with the registers' mean clock arrival at 397.3 ps after the trunk.

=====  =======================================  ================  ================  ===========  ==========
Trial  Settings                                 SS insertion /    FF insertion /    Register     Pins over
                                                skew (ps)         skew (ps)         mean (ps)    60 ps (SS)
=====  =======================================  ================  ================  ===========  ==========
e1     ``-distance_between_buffers 100``        483.4 / 165.0     344.9 / 117.6     348.3        543
e2     tree buffers BUFx12f and BUFx16f only    439.9 / 76.5      326.2 / 69.3      392.9        336
e3     ``-balance_levels``                      434.3 / 79.1      312.2 / 65.3      397.3        424
e4     e1 and e2, gates hung up to 150 um       513.2 / 185.5     385.9 / 150.2     375.9        448
       away instead of 100 um
e5     e1, gates hung up to 150 um away,        541.5 / 205.3     385.0 / 140.0     385.7        572
       five moved pins to a tree net
=====  =======================================  ================  ================  ===========  ==========

With buffers 100 um apart (e1) the register tree's clock arrives 49 ps
earlier, but the gated trees below the clock gates do not follow, so the
store registers set both the insertion delay and the skew. Stronger tree
buffers alone (e2) leave fewer pins over the slew limit for about the same
insertion delay; balancing the levels (e3) changes nothing. The insertion
delay at SS stays about 85 ps over its limit in every trial; the register
tree's speed-up of e1 is usable only with gated trees that are shallower or
hung earlier. Hanging the gates further away (e4, e5) gave them longer
wires and made the store registers later still (513.2 and 541.5 ps).
