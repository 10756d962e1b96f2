=================================
R12: engine placed and clock tree
=================================

The engine was placed and its clock tree built after the last RTL changes
(commits 52a3e88 and 372202e: registered clock-gate enables, the
late credit return with nine entries, the registered block close), with the
tile of R11 as a macro (``make engine-repair engine-cts``, 8 threads).

.. image:: pictures/engine_placed_r12.png
   :width: 480

1 Placement
===========

Placement repair at SS with ideal clocks ended at -8.0 ps (TNS -257.5 ps),
with every failing endpoint a scan-enable pin (``u_input/captured_data[*]``
SE, 74 endpoints), which sign-off holds constant in both modes. Every
functional path met, against -23.0 ps in R07 and -3.2 ps in R10.

2 Clock tree
============

Three trees were built before this one, and each decided something:

=========================================  ====================================================
Tree                                       Finding
=========================================  ====================================================
SRAM clock pins taken off before the tree  hung on the gated input-register clock, which clocks
and hung on the nearest early net          only on accepted beats; then, on ungated nets 100 to
                                           230 um away, 700 ps of wire on the SRAM clock
SRAMs on the builder's macro tree          SRAMs at the input register's arrival (772 to
                                           869 ps), SRAM hold -86 ps on 639 pins
SRAM pins moved up their branch            900 ps of slew on the moved pin, the SRAM 300 ps
                                           late, -306 ps from SRAM to tile 3
a local buffer for each SRAM (this run)    SRAMs fed from nets 101 to 146 ps ahead of the
                                           input register
=========================================  ====================================================

The engine's registers come out of the tree between about 770 and 970 ps
at SS, balanced against the tiles' clock pins (470 to 560 ps) and the
insertion in their timing views (about 280 ps). The gated branches spread
over 100 ps, and ``-balance_levels`` did not change that. Hold repair
inserted 10,764 buffers, most on scan paths between branches of different
insertion.

After the tree and repair, at SS with placement parasitics::

  tns max -28952.38
  worst slack max -94.21
  worst slack min -14.86

The failing groups by start and end point were as follows.

=========================================  =========  ==========
Group                                      Endpoints  Worst (ps)
=========================================  =========  ==========
``scan_en`` to every unit (flow only)      1,012      -94.2
replay control to the SRAM address         20         -73.1
``act_valid`` to the replay control        5          -62.7
center to center                           407        -51.3
checker to output queue                    18         -34.6
replay multiplexer to tiles 6 and 7        78         -33.5
``res_ready`` to the output queue          33         -26.3
=========================================  =========  ==========

3 Not checked
=============

The SRAM address paths lose the time the SRAM clock gains; the scan-enable
paths are timed only in the flow. Routing (R13) was started on this tree
with these misses open.
