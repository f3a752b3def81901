..  ===========================================================================
..  r05_clock_tree.rst: clock tree trials on the placed design
..  ===========================================================================

=============================
Clock tree trials, R6 and R7
=============================

The clock plan asks for a placed trunk from the southwest corner, the tree
builder below it, and a leaf buffer for each face-to-face macro pair,
balanced with the registers, within 350 ps of insertion delay and 80 ps of
skew at every corner. The trials below built the tree on the placed
database of run R6 (scan stitched, before repair for the trials A to G) and
measured late arrivals at the SS corner from placement parasitics, clock
wires estimated as M5, 5% OCV included. Of the 25,696 ``clk`` flip-flops,
18,520 sit behind 154 clock gates of the RTL, and 9,216 of those behind the
18 gates of the write-data store, 512 flip-flops each.

The trials and their arrivals are listed below (ps, flip-flops of ``clk``).

=====  =====================================================  =====  =====  =====
Trial  Tree                                                   min    p50    max
=====  =====================================================  =====  =====  =====
A      builder alone, its own balancing                       373    415    476
C      A with ``-balance_levels``                             373    415    476
B      builder with ``-no_insertion_delay``                   321    447    533
D      A with the builder's 41 delay buffers removed          353    405    466
E      D with clusters of 40 sinks within 80 um               353    405    464
F      D with clusters of 20 sinks within 40 um               348    404    462
G      D with 100 um between buffers                          325    396    470
H      D, gates and leaves hung by arrival, then the trunk    333    395    466
I      B, gates and leaves hung by arrival, then the trunk    290    441    553
J, K   H with a reach of 250 um, two and four passes          worse than H
L      H with the store gates as ICGx4 driving flat leaves    343    398    495
=====  =====================================================  =====  =====  =====

The builder puts the gates and the macro leaves on a tree of their own and
pads the register tree with about 100 ps of delay buffers to meet them (A).
Without that padding (D) the registers straight on the tree arrive at 366 to
414 ps, but the clock port then drives the two tree roots across the core,
116 ps from the pin, and the gated flip-flops spread from 353 to 466 ps.
The flow's tree (H) removes the padding, hangs each gate and leaf on the
tree net whose arrival, plus the wire and the delay below it, comes nearest
the mean of the registers (the leaves 15 ps earlier, for the macros' input
hold), and then adds the trunk of three BUFx16f on M6 and M7 with a
double-width rule between the port and the roots. The trunk takes the port's
116 ps down to 2 ps and costs about 135 ps itself at the estimate's M5
resistance.

The gated flip-flops of H by group are listed below.

==========================  ===========  ======  ======  ======
Group                       Flip-flops   min     p50     max
==========================  ===========  ======  ======  ======
write-data store            9,216        356     415     466
register tree, no gate      7,176        364     387     422
table update buffers        3,456        364     387     414
copy slots                  1,920        365     373     414
egress fields               1,170        383     394     427
parking queue               1,088        333     392     419
output register             577          428     435     449
==========================  ===========  ======  ======  ======

The write-data store sets both the insertion delay and most of the skew.
Its gates stand at the east end of the central channel, and below each
ICGx1 the builder makes four levels for 512 sinks, about 140 ps. The tree
nets early enough to take them lie near the middle of the core, more than
100 um away, so they hang late. A longer reach (J, K) loads the upper tree
nets and makes every branch later, and a stronger gate with flat leaves
(L) did not help either. The next fix is in the RTL: four gates of 128
flip-flops for each store entry and for the output register, which takes
one level out of those trees, and a scan order that keeps each chain inside
one gated branch as far as it can (below).

Flow H was kept. On R6's placement it gives the following from the
project's clock check (placement parasitics)::

    func  slow  25716 sinks (20 macros)  insertion  467.7 ps (limit 350)  skew  135.2 ps (limit 80)
          latest    467.7 ps  u_egress/g_store[4].word[35]$_DFF_P_/CLK
          earliest  332.6 ps  u_park_queue/g_slot[12].set[1]$_DFF_P_/CLK
    func  fast  25716 sinks (20 macros)  insertion  324.5 ps (limit 350)  skew   88.2 ps (limit 80)

The skew costs hold. Scan chains are stitched by location, so a chain steps
between flip-flops of different store entries whose clocks differ by up to
100 ps. Hold repair after the tree found 16,241 failing endpoints, nearly all
scan inputs, inserted 17,215 buffers in one pass and stopped at -76 ps
(RSZ-0064). The global routing stage of run R7 repairs hold once more on
placement parasitics before routing: 22,057 more buffers took the worst hold
to -3.4 ps, and utilization rose from 60.2% to 63.0%. Global routing then
ended with no overflow after four extra rounds, and repair on its
parasitics left setup at -2.4 ps and hold at -26.8 ps. The same repair
inside the router's incremental mode, tried first, had not finished one pass
after 45 minutes. The clock targets and the remaining slack are listed in
signoff/pending.

Detailed routing of R7 ran with 14 threads. Its first pass took 50 minutes,
reached 46 GB (the machine has 47 GB, so a swap file was added) and left
49,260 violations. The second pass took 82 minutes, with up to 23 GB in
swap, and left 8,468. The third pass was running when this record was
written, so R7 has no routed database yet.
The 39,000 hold buffers that the skew brings add to the density of the bank
channels, where most routing work lies. Fewer threads (less memory) and a
smaller skew are the next steps.
