=================================================
R19: engine rebuilt with the fixes since R16
=================================================

The engine was built again from synthesis (``make engine NUM_CORES=8``, work
tree at commit 9a0f90a, on R18's tile views) with every change made after
R16 for its misses: the replay control's ``row_start`` selected last, the M5
and M6 straps at 5.4 um, the tile views' 100 ps input-edge and slew limit,
the buffered ``ring_clk`` root, and the repair stage that sets the via
resistances, splits wide nets and breaks wires at 100 um.

.. image:: pictures/engine_placed_r19.png
   :width: 480

The picture is the placed engine (``reports/placed.png`` of the build). The
input register (magenta) lines the west edge beside the SRAMs.

1 Stages
========

The figures of the flow's own reports at each stage are listed below.

===============================  ===================================================
Stage                            Result
===============================  ===================================================
placement                        setup +5.0 ps at SS (ideal clocks), 59,943 cells
clock tree                       clk leaves 696 to 816 ps at SS after the leaf
                                 balance (R16: 735 to 871 ps), ``ring_clk`` leaves
                                 150 to 159 ps (R16: 285 to 372 ps)
repair after global routing      631 nets over the slew limit buffered (724
                                 buffers), setup from -160.2 to -84.0 ps
                                 (``wgt_ready``, 94 endpoints), 1,338 hold buffers
repair on the routed database    before: setup -83.2 ps, hold -106.9 ps, 120 slew
                                 pins (R16: -100.7, -15.4, 43); 2,403 buffers on
                                 2,370 nets (2,229 long wires), 671 hold buffers
first routing after the repair   stopped in global routing: 1,632 overflow on
                                 821 edges, all at x < 25 um, y 50 to 100 um
second routing after the repair  ``-allow_congestion`` (commit 99b94b5), detailed
                                 routing from fresh guides
===============================  ===================================================

The overflow lies where the 407 west pins meet the input register. That
corner held 3,159 BUFx2 cells before the repair (R16: 2,836) in a 25 by 60 um area. The repair then added its
buffers there too. The rest of the die used 14.6% of its routing resources.

The second routing was run as the repair stage alone, with the Makefile's
own command, on the routed database of the first call, and the route stamp
was written for the changed repair script, so that ``make engine`` went on
from the repaired database. Global and detailed routing before the repair
are not affected by the repair script.

The static drop of the new grid was estimated on the routed database
before the repair with ``analyze_power_grid``, sign-off's layer and via
resistances and R14's per-instance power as sign-off's IR inputs give it
(the same method read R14's 2.72% exactly). Instances whose names match
R14's carry 248 of R14's 262 mW, and the rest were left at zero.

==========  ===============  ==================
Rail        R14 (sign-off)   R19 (estimate)
==========  ===============  ==================
VDD         2.72%            0.85%
VSS         2.36%            0.64%
==========  ===============  ==================

2 Causes found
==============

The hold miss of -106.9 ps before the repair is on scan paths into the
replay control, launched from ``u_ring/u_status`` registers on ``clk`` (read
from the extraction before the repair, excerpt)::

  566.1   clock network delay, u_ring/u_status/held_word[0]/CLK
  729.9   data arrival, u_replay_control/replay_count[0]/SI (five hold buffers)
  838.2   clock network delay, u_replay_control/replay_count[0]/CLK
  -106.9  slack (VIOLATED)

These registers arrive about 270 ps before the replay control at SS, where
the leaf balance had left every leaf within 120 ps. On the clock tree
stage's database with placement parasitics, the same path's worst hold was
at FF, with the two clock pins 82 ps apart (420.7 and 502.9 ps) and +7.4 ps
of slack. Where the difference arose between the clock tree stage and the
routed extraction was not traced.

3 Stop
======

The second detailed routing was stopped by hand after its eighth pass, since
it was no longer converging. Its violation counts were::

  31,341  11,383  10,148  6,605  6,108  5,591  5,387  5,296

R16's repair went from 21,136 to 0 in seven passes. Where the remaining
violations lie was not read, since the router writes its report only at the
end. The likely cause is the overflow corner of the first try, and the
repair's buffers there are the next thing to change, for example by keeping
its hold and wire buffers out of the pin band.

4 Not checked
=============

The engine's final database, views and sign-off of this build do not exist,
so the engine's sign-off figures in the README remain R16's. The flow's
global-routing figures above are the only timing of this build.
