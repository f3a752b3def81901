..  ===========================================================================
..  r14_eco2.rst: a second ECO round on R13's ECO layout (R14, R15)
..  ===========================================================================

=============================================================
R14 and R15: a second ECO round on R13's ECO layout
=============================================================

R13's ECO layout left two open sign-off items: setup at SS (-37.2 ps on 4
endpoints, worst ``u_walker/ack_entry[0][11]`` to
``u_decide/settle_valid``) and the clock slew at TT (73.9 ps on 18 clock
pins, limit 60 ps). Both were read on that layout before a second round
was written.

What R13's layout showed
========================

Clock slew at TT
----------------

A session with the typical corner's views alone, R13's ECO database and
its extracted parasitics found the 18 pins over 60 ps on two nets: four
egress stage registers (``u_egress/stage2_data[162]``, 73.9 ps, and three
more) on the leaf ``clknet_leaf_188_clk_regs`` (a BUFx12f, 27 sinks), and
thirteen APB answer registers with ``u_apb/u_sync_busy/stage[0]`` on
``clknet_3_6_0_pclk`` (a BUFx24, the largest size, 16 sinks, 68.0 ps).
Nets whose sinks are tree buffers reach 143 ps at TT
(``clknet_2_2_0_clk``), but sign-off judges register and macro clock
pins only. With a margin of 5 ps, six nets hold 42 such pins over 55 ps.

Setup
-----

On the worst path the decide stage's last gate (``u_decide/_10304_``, an
AND3x4 at x 59 um) drives ``u_decide/settle_valid`` at x 207 um, 148 um
away, over 34.7 fF of routed wire without a buffer: 65.8 ps of wire delay
and 206.7 ps of slew at the D pin, which also lengthens the register's
setup time to 29.8 ps. The capture clock arrives 67.6 ps before the
launch clock. The ECO stage's log shows why its repair left this: it
warned ``no estimated parasitics. Using wire load models`` (EST-0027) and
``makeBufferedNet failed`` (RSZ-0075) for the walker's acknowledge entry
and for decide stage gates, so it could resize but not rebuffer, and it
read -7.6 ps where the routed and extracted layout reads -37.2 ps. Reading
the placement estimate first and the extracted parasitics over it does
not serve: repair_design then stops with EST-0104 (inconsistent
parasitics state), tried in a session of its own on R13's layout.

At FF the path into ``settle_valid`` has 21.5 ps of hold slack, and the
paths from it 438 ps of setup slack at SS, so a later capture clock
alone cannot take the 37.2 ps back without a hold repair on its input.

R14: split clock nets and buffered long wires
=============================================

Run R14 is ``make eco2 NUM_CORES=12`` with the stage scripts of commit
04fb0c7, committed after the run had started (the stage's key, a hash
of its inputs, is that commit's), on R13's build folder, from 21:17 to
23:38 UTC on 2026-12-27 (8,438 s). ``flow/eco2_clock.tcl`` listed the six
clock nets; ``flow/eco2.tcl`` split all six (``clock_slew::split_leaf``,
the APB net too, since its driver could not grow), then buffered every
net on a failing path whose driver lay more than 60 um from the path's
load, a BUFx6f SLVT for each 60 um on the straight line between them (11
buffers on 10 nets, the worst wire 154.0 um with 2), repeated the first
round's repair (2 buffers for slew and capacitance, 14 cells resized, 58
hold buffers) and legalized: 96 cells added, resized or moved, the wires
of 182 nets destroyed. The hold repair found 76 endpoints at up to
-15.2 ps: the split nets had no parasitics in that session, so their
registers' clocks read early.

Detailed routing ran once, in a session of its own, with pin access over
587 unique instances (3 min 29 s), and ended with no violation after 7
passes in 1 h 57 min; the router held up to 47.7 GB.

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      1,777       26 min 18 s
1      621         32 min 3 s
2      601         11 min 4 s
3      24          15 min 45 s
4      4           10 min 10 s
5      4           5 min 40 s
6      0           16 min 22 s
=====  ==========  ==========

On its extraction (the stage's own timing reports):

=====  ======  ==========  ============  =========  ============
Mode   Corner  Setup (ps)  Setup TNS     Hold (ps)  Hold TNS
=====  ======  ==========  ============  =========  ============
func   SS      -169.8      -1,656.3 ps   +17.7      0
func   FF      +215.7      0             +2.6       0
shift  SS      +1,507.5    0             +28.9      0
shift  FF      +1,725.8    0             +5.9       0
=====  ======  ==========  ============  =========  ============

Every one of the 52 endpoints that miss setup at SS lies behind one of
the new wire buffers, as a session on the R14 layout listed them; the
clock splits and hold buffers are on none. On the worst path the three
stretches with a buffer on a 65 to 70 um wire (from ``u_walker/wire4132``,
``u_decide/_06458_`` and ``u_decide/_09899_`` to the next gate's output)
took 92.5, 98.5 and 114.2 ps, against 56.3, 49.7 and 68.8 ps on R13's
layout, and the two buffers on the 154 um wire into ``settle_valid``
made that stretch with the setup time 106.9 ps against 95.6 ps: the
path reads -169.8 ps. The clock splits did what they
were for: in the typical corner's session no register or macro clock pin
of the R14 layout is over 58 ps (R13: 23 over 58 ps, 18 over 60 ps).
No sign-off run was made on R14's layout.

R15: split clock nets and the first round's repair
==================================================

The wire buffering is therefore left out of ``flow/eco2.tcl``: the round
splits the clock nets over the limit at TT and then repeats the first
round's repair (its setup margin, 0 ps, too). Run R15 is ``make eco2
NUM_CORES=12`` with the stage scripts of commit 385f9df, again
committed after the start (the same check of the stage's key), started
at 23:54 UTC on R13's build folder. Its repair
session split the same six clock nets, inserted 2 buffers for slew and
capacitance, resized 17 cells (9 up, 8 to SLVT), swapped the pins of 10,
cloned 1 and inserted 58 hold buffers (76 endpoints at up to -15.2 ps
again, for the same reason): 89 cells added, resized or moved and the
wires of 164 nets destroyed. Its repair reported setup met, as the first
round's had reported -7.6 ps, on a view in which the changed nets carry
no wire. Detailed routing started at 00:02 UTC in one session, with no
DRT-1231 stop; its passes 0 to 5 left 1,482, 622, 600, 45, 15 and 15
violations, and the seventh pass was running at 02:12 UTC, when this
record was last written. Its extracted timing, and a sign-off run on its
layout, are still to come.
