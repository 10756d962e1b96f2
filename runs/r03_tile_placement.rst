======================================
R03: tile placed at 889 ps
======================================

The tile was placed at 2 columns with the phase predictor in its product stage
(``make tile-repair tile-abstract``, 4 threads).

1 Floorplan
===========

The core is 103.41 um square at 58% utilization and the die 106.18 um square.
The 546 signal pins, the clock among them, are on the south edge on M5, and
the supply pins are M6 straps. 3,558 flops were swapped for scan flops and
stitched into 8 chains of 444 to 445 flops. The floorplan check passed (9
passed, 0 failed, 3 skipped because the tile has no macros).

.. image:: pictures/tile_placed_r03.png
   :width: 320

2 Timing
========

Timing is at SS with 5% OCV, 27 ps of setup uncertainty and placement RC, with
ideal clocks. Before the phase predictor, the same flow gave the figures in the
first row.

================================  =============  ============  ==========
Run                               Setup WNS      Setup TNS     Hold WNS
================================  =============  ============  ==========
phase multiplexer in T+1, before  -14.3 ps       -100.5 ps
phase multiplexer in T+1, after   +26.3 ps       0             +10.3 / 0.0 ps (SS / FF)
phase predictor, after repair     +6.5 ps        0             +0.1 ps (FF)
================================  =============  ============  ==========

The worst setup path after repair runs from the activation input register
through the check lane's product (``act_data_q[111]`` to
``u_check_lane/product_q[403]``). The tile meets the specification's target at
placement (no worse than -45 ps), with little margin for the clock tree and
routing. The check product's 29-bit carry-propagate adder in T+1 is the next
RTL change if routing loses the margin.

3 Size
======

The tile has 48,051 cells after synthesis, split as follows.

=========================  ======  =====
Instance                   Cells   Flops
=========================  ======  =====
own logic                  1,290   536
column lane (each of 2)    8,944   472
beat operand register      2,778   658
check-vector builder       5,444   940
check lane                 19,259  793
weight store               1,391   549
=========================  ======  =====

4 Not checked
=============

No clock tree, routing or parasitic extraction was run. SLVT cells were 0.1%
of cells.
