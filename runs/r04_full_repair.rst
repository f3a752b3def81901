..  ===========================================================================
..  r04_full_repair.rst: unbounded setup repair after placement
..  ===========================================================================

================================
R6: setup repair without a bound
================================

Run R4 ended placement at -103.8 ps. Its repair stage ran repair_timing with
five passes over a fifth of the failing endpoints, a bound set while the
placement still missed by 943 ps (run R2) so that the stage would end in
minutes. The worst R4 path spends 397 ps fanning out one walker register
(``work_position``) through a BUFx2 and an INVx4 at slews of 130 to 210 ps,
which is repair's work rather than the RTL's.

A trial on R4's detailed placement ran repair_timing again with no pass limit
on every failing endpoint. It took 92 s, reached +0.8 ps, and -4.2 ps after
legalization. The repair stage now runs unbounded (``-repair_tns 100``, no
``-max_passes``), and R6 is R4's RTL, synthesis, floorplan, scan and global
placement taken through that stage and detailed placement with 4 threads.

The results, SS corner with ideal clocks, are below.

=====  ==========  ==========  ==========  ===========  ============
Run    func WNS    func TNS    shift WNS   repair time  utilization
=====  ==========  ==========  ==========  ===========  ============
R4     -103.8 ps   -0.93 ns    +1,683 ps   465 s        56.6%
R6     -5.8 ps     -0.063 ns   +1,683 ps   621 s        56.6%
=====  ==========  ==========  ==========  ===========  ============

Repair resized 1,578 cells (1,068 of them to SLVT) and added 224 buffers.
The worst groups left, from the unit report::

    u_region_table -> u_egress      -5.8   g_row[19].row_state[1] -> queue_nonempty
    u_walker -> u_bank[2]           -4.4   ack_entry[0][11] -> occupancy[2]
    (top) -> u_region_table         -3.8   initializing -> uncorrectable_count[4]
    u_ingress -> u_region_table     -3.7   side_room[7] -> uncorrectable_count[3]

R6 meets the placement target of -55 ps, and shift meets with 1.68 ns to
spare. Hold at ideal clocks (-9 to -14 ps) is repaired after the clock tree.
