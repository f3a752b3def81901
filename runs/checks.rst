..  ===========================================================================
..  checks.rst: the project's own checks on bad inputs
..  ===========================================================================

=====================================
Project checks and their failing runs
=====================================

Every check that the project writes was run once on an input that it must
reject, and failed with a nonzero exit. The inputs were made by the scripts
or commands named below, and the runs were made on commit dfcf998 or later
with the databases of runs R6 and R7.

The checks and what each was given are listed below.

========================================  ================================================  =================================================
Check                                     Bad input                                         Result
========================================  ================================================  =================================================
``flow/check_floorplan.tcl``              R7's stitched database with bank 2's way 0        FAIL way 0 is R0, not MY with pins east; channel
                                          turned to R0 in place                             is -4.712 um, not 12; 163 rows enter its keep-out
``flow/slvt_share.tcl``                   R7's placed database with every second LVT        FAIL 58,783 of 116,448 cells are SLVT (50.5%,
                                          cell swapped to its SLVT twin                     limit 32%)
``scripts/utilization_check.tcl``         R7's placement with another design's floorplan    FAIL starting utilization 18.9% is not 53% within
                                          (18.9%) as its starting point                     2 points
``scripts/check_no_256x128.tcl``          a one-line netlist that instantiates              FAIL holds fakeram_256x128
                                          ``fakeram_256x128``
``scripts/clock_tree_check.tcl``          R6's clock tree (no input was damaged: the tree   FAIL func slow insertion 467.7 ps over 350,
                                          misses both limits)                               skew 135.2 ps over 80; func fast skew 88.2 ps
``scripts/scan_shift_sim.sh``             ``SCAN_FAULT=swap``: two flip-flops of chains 0   FAIL chain 0 reaches input scan_in[1]
                                          and 1 exchange scan inputs
                                          ``SCAN_FAULT=break``: one scan input tied low     FAIL net 1'b0 has no driver
                                          ``SCAN_FAULT=enable``: one scan enable tied low   FAIL chain 0, scan_out never repeats scan_in
                                          ``SCAN_FAULT=gate``: one clock gate's test        FAIL chain 0, scan_out never repeats scan_in
                                          enable tied low
``scripts/four_state_sim.sh``             ``STATE_FAULT=reset``: the register behind        FAIL 756 unknown control outputs, the first at
                                          ``host_req_ready`` feeds back on itself, so no    41.1 ns
                                          reset clears it
                                          the netlist before DR-20 (a real fault)           FAIL ``media_req_valid`` unknown at 344.7 ns
========================================  ================================================  =================================================

The damaged netlists of the two simulations are made by
``scripts/gate_netlist_fault.py``, which both scripts call when the variable is
set. The databases of the first three rows were written by short OpenROAD
sessions from the named database, and were not kept. A check that cannot
read its input, or whose tool is missing, also fails.

Bench cases against RTL faults
==============================

A bench case added for an RTL fault that every run passed was run on a
scratch copy of the RTL with that fault, outside the repository, and its run
failed. The RTL of the repository was not changed.

==========================================  ================================================  =================================================
Case (run ``test=resets``)                  Fault in the scratch copy                         Result
==========================================  ================================================  =================================================
``walker_scan_after_main_reset``            ``rtl/remapper_walker.sv``: the reset of          BENCH FAIL: after a main reset the COPY of
                                            ``scan_position`` to 0 removed, so the scan       position 2040 left at cycle 3100, before that of
                                            keeps its position through a reset of ``rst_n``   position 1024 at cycle 4150
==========================================  ================================================  =================================================
