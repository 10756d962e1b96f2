==========================================
R06: first placement of the engine
==========================================

The engine was placed with the tile's abstract from R03, the eight tiles as
macros in two rows around the spine, and the nine SRAMs in the west band
(``make engine-repair``, 4 threads).

1 Floorplan
===========

The tile abstract is 107.50 um square. With channels of 10.37 um between
tiles, SRAM pin channels of 11.23 um, 10.8 um bands north and south and a
20.3 um band east, the die comes to 582.34 by 365.04 um (1.595:1) and the
spine to 127.94 um between the tile rows::

  [INFO FLW-0904] Engine die 582.336 x 365.040 um, spine 127.937 um between the tile rows.

Tiles 0 to 3 are placed R0 in the north row and 4 to 7 MX in the south row.
The element SRAMs stand in back-to-back pairs (R0 and MY) beside their rows,
with both pin edges facing a channel, and the scale SRAM is at the spine. The
pins are 1,316 on the west edge, 70 on the east and 102 on the north.

.. image:: pictures/engine_placed_r06.png
   :width: 480

2 Global placement
==================

Routability-driven global placement took 19 minutes and did not converge::

  [INFO GPL-0042] Number of overflowed tiles: 167396 (25.62%)
  ... 44 routability iterations ...
  [INFO GPL-0042] Number of overflowed tiles: 180025 (27.55%)

A global route of the same placement in a scratch session found no overflow
(12.75% of the capacity used, 0 overflow), so the placer's own estimate was
wrong for this die. Routability-driven placement is now off at the engine.

3 Timing
========

Timing after repair at SS, with ideal clocks and placement RC, missed badly.
The tile views used were found faulty (their outputs read 1.6 ns early), so
paths out of the tiles are optimistic and not judged here.

=========================  ==============
Figure                     Value
=========================  ==============
setup WNS                  -376.3 ps
setup TNS                  -1,376,884 ps
violating endpoints        6,997
hold WNS, SS and FF        +9.2 and 0.0 ps
standard cells             59,390
SLVT share                 0.1%
=========================  ==============

The worst paths group by cause as follows.

=============================================================  ========  ===========================================================
Path                                                           Slack     Cause
=============================================================  ========  ===========================================================
``scan_en`` to every SE pin (flow constraint)                  -528 ps   one net across the die from the north edge, 7,028 endpoints
``act_valid`` through the output queue to ``u_input/ready_q``  -352 ps   the input valid reaches the east band's credit logic and returns in one cycle
``act_valid`` to ``u_replay_control/consecutive_misses``       -272 ps   the port's valid feeds the replay control's state directly
replay select to the center's exponent maximum                 -303 ps   530 ps of buffer tree for 1,056 select bits, then the spine
fault-injection decode into the aligners                       -185 ps   static configuration decoded in the aligner cycle
=============================================================  ========  ===========================================================

The checker stage of review finding R9 met (+24.7 ps at ``u_checker``).

4 Next changes
==============

Each cause is fixed in the RTL or the constraints, within the latency table:

1. Take the credit and state updates from the input register's captured
   beat instead of ``act_valid`` and ``act_ready`` in the same cycle, so that
   no port input reaches the east band in its own cycle.
2. Register the row's scales at the center's input, because the sums arrive
   four edges later, and drive the replay select from replicated registers.
3. Register the decoded injection target in the ring's configuration, since
   it is static between writes.
4. Give ``scan_en`` a pipelined or multicycle treatment that shift mode
   proves, or a buffer tree with its own budget.

The engine misses the specification's placement target (no worse than
-45 ps) until these land.
