..  ===========================================================================
..  integration.rst: what chip integration needs from the remapper
..  ===========================================================================

=================
Integration notes
=================

1. Block
========

The remapper is delivered as one hard block, ``remapper``, on ASAP7. It sits
between the CXL.mem transaction layer on its west side and the media
controller on its east side, with APB from the north. The main clock enters
at the southwest corner, where the chip's clock spine ends beside the CXL PHY.
Its function and structure are given in the Remapper specification and its
ports and registers in the Remapper interface specification.

2. Ports and clocks
===================

The port groups are listed below with their clocks and port budgets. The
signals of each group are listed in the Remapper interface specification,
section 2.

==================  ===========  =====  ============================================
Group               Prefix       Clock  Budget at the block's pins
==================  ===========  =====  ============================================
host requests       host_req\_   clk    inputs arrive 500 ps after the clock,
                                        ``host_req_ready`` is required 555 ps
                                        before the next clock
media requests      media_req\_  clk    outputs required 555 ps before the next
                                        clock, ``media_req_ready`` arrives 445 ps
                                        after the clock
media acknowledges  media_ack\_  clk    inputs arrive 445 ps after the clock,
                                        ``media_ack_ready`` is required 555 ps
                                        before the next clock
APB                 apb\_        pclk   4 ns input and output delay
scan                scan\_       clk,   static in functional mode
                                 pclk
==================  ===========  =====  ============================================

The port budgets count from the mean arrival of ``clk`` at the block's own
registers, not from the ``clk`` pin. The chip's clock tree must therefore
deliver the clock to the registers of the transaction layer and the media
controller at the same mean arrival. The block's insertion delay from the
``clk`` pin is at most 350 ps. On the sign-off layout of runs R12 and R13 it
is 436.3 ps at the slow corner, which misses the limit, and 315.4 ps at the
fast corner (README, table of targets and results).

``clk`` runs at 900 MHz and ``pclk`` at 100 MHz, with no phase relation. In
scan shift both run at 100 MHz. ``scan_en`` and ``scan_mode`` must be held at
0 in functional mode.

3. Resets
=========

``rst_n`` and ``prst_n`` are active low and may be driven asynchronously. Each
is synchronized inside the block by three flip-flops, so the logic sees a
change of the pin at the fourth edge of its clock. The chip's reset controller
must meet the following rules of the Remapper interface specification, section
11.

- Each reset is held for at least its minimum length (sections 11.1 and
  11.2), with its clock running.
- After power-up both resets are asserted, each for its minimum length
  (section 11.4).
- The resets may be asserted and released in any order (section 11.3).
- ``rst_n`` is asserted alone only while no region is in DRAIN, PTR or
  COMMITTED (section 11.1). Firmware can read this from REGION_STATUS before
  a warm reset of the main domain. A reset at another time sets RESET_LOST.

The block is ready for traffic once both resets have been released and
MAIN_BUSY reads 0. During the initialization after ``rst_n`` (section 11.1),
``host_req_ready`` stays low.

4. Media controller
===================

The media controller must keep the two ordering rules of the Remapper
interface specification, section 6. These are integration requirements of
the block, and the atomicity of a commit rests on them.

1. Requests to the same line complete in issue order. A COPY counts as a
   request to both its home line and its shadow line.
2. A PTR_WRITE is acknowledged only after every request issued before it has
   been made persistent.

The controller may otherwise complete and acknowledge requests in any order,
and may hold ``media_req_ready`` low for any time. It must also accept that
``media_ack_ready`` goes low. The block holds an acknowledge of one of its own
copies while the table bank that it updates is busy. Under full host traffic
a one-cycle gap at the ingress and a kept entry in the bank's update buffer,
both after 16 cycles of waiting, bound that time (Remapper interface
specification, section 7.4).

5. Reserved tag window
======================

Tags FF00 to FFFF are reserved for the block's own COPY and PTR_WRITE
requests (Remapper interface specification, section 5). The transaction
layer must not issue host requests with a tag in the window. Such a request
is accepted and dropped without a media request, and only DROP_COUNT shows
it. The media controller returns the tags of the block's own requests on the
acknowledge channel like any other.

6. APB register block
=====================

The block decodes ``apb_paddr[11:0]`` and so occupies one 4 KB window. The
chip's APB decoder drives ``apb_psel`` for that window, whose base must be
aligned to 4 KB and is assigned by chip integration. The register offsets are
those of the Remapper interface specification, section 10. An access to a
main-domain register ends within the wait bound of the Remapper interface
specification, section 10.1, and an access during a main-domain reset or
initialization ends with ``apb_pslverr``.

7. Floorplan and abutment
=========================

The core is 296.838 x 198.720 um and the die 301.158 x 203.040 um, wider
east to west. The outline is fixed with the RTL freeze (Remapper
specification, section 14).
The pins are placed as listed below.

==================  ========================================  ======  ==============================
Edge                Signals                                   Layers  Placement
==================  ========================================  ======  ==============================
west                ``host_req_*``                            M4      middle 101 um of the edge
east                ``media_req_*``, ``media_ack_*``          M4      middle 101 um of the edge
north               ``apb_*``, ``pclk``, ``prst_n``,          M5      near the middle
                    ``scan_in[7]``, ``scan_out[7]``
south, west corner  ``clk``, ``rst_n``, ``scan_en``,          M5      within 4 um of the southwest
                    ``scan_mode``                                     corner
south               ``scan_in[6:0]``, ``scan_out[6:0]``       M5      spread along the edge
==================  ========================================  ======  ==============================

The transaction layer abuts the west edge and the media controller the east
edge. Inside the block, every host and media port is registered close to its
edge, except ``media_req_ready``, which drives the hold multiplexer of the
output register. The partner blocks should register their side close to the
edge as well, because the port budgets leave them about half the period. The
block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no chip
signal may be routed over it.

8. Power
========

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, which span
the whole block. The chip's grid connects to them. On the testbench's
sustained workload at 900 MHz and the typical corner the block draws
130.8 mW (runs R12 and R13), of which 111.6 mW are the 20 macros (run R12).

The static IR drop limit of 2% of 0.7 V (14 mV) on each rail applies inside
the block, measured from its M9 pins, with 10 mV planned. The chip's own drop
to those pins adds to it and must be budgeted at chip level.

9. Latency
==========

With ``media_req_ready`` high, a read without a bank conflict leaves 7 cycles
after its acceptance (Remapper interface specification, section 9.3), against
a requirement of 8. The block accepts one request per cycle while addresses
spread over the banks, which is 57.6 GB/s of 64-byte lines. The clock latency
is that of section 2.

10. Hand-off views
==================

``make handoff`` builds the views below from the routed database into
``build/handoff/``. ``make signoff`` rebuilds every view from a clean checkout
and runs the sign-off.

==========  =============================================================
View        Content
==========  =============================================================
GDS         layout of the block; the kit has no layout of the macros, which
            appear as empty cells to be filled from the memory release
LEF         abstract with pins, obstructions and the M9 supply straps
Liberty     timing model of the block at the slow and fast corners
netlist     Verilog netlist after routing, with scan inserted
SPEF        extracted parasitics at each corner
SDC         constraints of the ``func`` and ``shift`` modes
==========  =============================================================

The macros have a typical-only timing model, so every timing figure through
a macro, in the Liberty view as elsewhere, is an estimate. The hand-over also
includes the script that generates the list of macros the flow may use.

11. Sign-off status
===================

The block is not yet signed off. The sign-off status of every view and the
open items are given in the README.
