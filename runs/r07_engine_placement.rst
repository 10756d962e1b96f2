============================================
R07: engine placed after the RTL fixes of R06
============================================

The engine was placed again after the four RTL changes that R06 called for
(commit 01b5e4d, ``make engine-repair``, 6 threads), with the tile's views
from its clock-tree database and ``scan_en`` timed as a ``clk`` input.

1 Changes
=========

=================================================  ==================================================
Path of R06                                        Change
=================================================  ==================================================
``act_valid`` into the credit and ``ready_q``      the credit for ``act_ready`` leaves out a row start
                                                   in the same cycle, which cannot change it
``act_valid`` into ``consecutive_misses``          each half's next state is formed with and without
                                                   an entering row, and the row selects last
replay select to 1,056 mux bits                    nine kept copies of the select register
injection decode in the aligner cycle              target and flip mask registered in the center
``scan_en`` bound across the die                   timed as a ``clk`` input with the whole period
=================================================  ==================================================

A Yosys proof of ``replay_control`` and a side-by-side simulation of the old
and new engine on all 12 bench runs found no difference at the ports or in
the replay state. The bench still gives 2.000 cycles per row and 15 edges.

2 Timing
========

Timing is at SS after placement repair, with ideal clocks, 5% OCV and 27 ps
of setup uncertainty.

==================  ==============  ==============
Figure              R06             R07
==================  ==============  ==============
setup WNS           -376.3 ps       -23.0 ps
setup TNS           -1,376,884 ps   -105.1 ps
hold WNS at FF      0.0 ps          0.0 ps
standard cells      59,390          55,136
==================  ==============  ==============

The engine now meets the specification's placement target (no worse than
-45 ps). The three failing groups were::

  u_output_queue/in_flight[*]                     3   -23.0
  u_replay_control/consecutive_misses[*]          4   -10.2
  u_center/g_round[*].u_rounder/normal[*]         2    -2.7

The worst path still starts at ``act_valid``: 115 ps of buffers carry it
from the west pins to the input stage, and the output queue's counter in the
east band takes ``row_start`` in the same cycle. Synthesis merged the
select-last structure of the replay control into ten levels of logic, so the
``consecutive_misses`` path kept most of its depth.

3 Next change
=============

A fresh row now enters the output queue's counter the cycle after its beat
0 is captured, and the credit for ``act_ready`` adds it while it is pending
(commit 5c38d75). A replay cannot start in the cycle after a beat 0, so the
credit is the same on every cycle. R10 records the placement that follows.
