..  ===========================================================================
..  r06_scan_groups.rst: scan chains kept within clock-gate groups (run R8)
..  ===========================================================================

====================================================
R8: scan chains within clock-gate groups, to routing
====================================================

Run R7 stitched each chain by location alone, so that a chain stepped between
flip-flops of different clock gates whose branches arrive up to 100 ps
apart (runs/r05_clock_tree.rst). Hold repair then put about 39,000 buffers on
scan inputs. Run R8 keeps each chain's strip and its U-shaped order, but
lets the flip-flops of one clock gate follow one another, the groups in the
order of their mean place in the strip (``flow/stitch.tcl``, commit 368980f).
The stitch report counts 315 steps between gates over the seven ``clk``
chains (19 to 108 a chain), and the chains stay within one flip-flop of
each other in length (3,671 or 3,672).

R8 is otherwise R7: the same RTL (commit ed4a347), synthesis (112,506 cells,
the same cache key), floorplan, power grid, scan swap and global placement,
each stage run again from the committed files with 8 threads.

The two runs are compared below. Slack is at the SS corner in mode func
(hold: worst of SS and FF), on placement parasitics up to the clock tree
and on global-route parasitics after global routing.

=================================  ==================  ==================
Step                               R7                  R8
=================================  ==================  ==================
detailed placement, WNS            -18.3 ps            -17.4 ps
hold endpoints failing after CTS   16,241              3,300
hold buffers in the CTS stage      17,215              7,212
CTS stage time                     2,027 s             819 s
slack after CTS (setup / hold)     not recorded        -20.2 / +4.0 ps
shift hold after CTS               not recorded        -10.7 ps
utilization after CTS              60.2%               59.0%
hold buffers before global route   22,057              431
global routing stage time          2,407 s             1,148 s
overflow                           0                   0
slack after global route           -2.4 / -26.8 ps     -8.7 / -13.4 ps
utilization after global route     63.0%               59.1%
=================================  ==================  ==================

Grouping the chains took the scan hold repair from about 39,000 buffers to
about 7,600 and halved the time of both stages. The clock tree itself is
unchanged; the project's clock check on R8's tree (placement parasitics)
reads::

    func  slow  25719 sinks (20 macros)  insertion  469.4 ps (limit 350)  skew  120.0 ps (limit 80)
          latest    469.4 ps  u_egress/g_store[3].word[198]$_DFF_P_/CLK
          earliest  349.4 ps  u_egress/g_store[10].word[322]$_DFF_P_/CLK
    func  fast  25719 sinks (20 macros)  insertion  324.2 ps (limit 350)  skew   80.8 ps (limit 80)

Both ends of the skew lie in the write-data store. The early clock path of
the latest sink (SS, placement parasitics, as the setup report's capture
path gives it, 404 ps in all) runs: port and trunk of three BUFx16f,
118 ps; the gate tree's root and two levels, 84 ps; a BUFx8 leaf that
drives six clock gates, 54 ps with its input wire, and 15 ps of wire to the
gate; the gate, 29 ps; three levels below the gate, 104 ps. The earliest
store gate hangs on the first level of the gate tree and skips the leaf,
103 ps sooner. Even with every store gate hung as early, the ungated
register tree (six levels below the trunk) ends at about 420 ps late, so
the insertion target needs a shorter trunk or a shallower register tree
as well as earlier store gates.
