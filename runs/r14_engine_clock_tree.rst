=================================================
R14: engine clock tree rebuilt, routed and repaired
=================================================

The engine was rebuilt from its floorplan with the tile of R11 as a hard
macro (commit 1013f34 and the repair fix of b054212, 8 threads). R13 had
left 220 ps of skew among the engine's registers and 163 ps among the tiles'
clock pins. This run takes the tiles off the tree builder's macro tree and
gives them a trunk of their own, balances the leaves with delay buffers,
times the flow without scan enable from the tree on, repairs after global
routing, and repairs again on the routed database. The M8 and M9 straps went
from a pitch of 21.6 um to 10.8 um.

.. image:: pictures/engine_routed_r14.png
   :width: 480

1 Clock tree
============

The tree builder now balances the engine's registers, clock gates and SRAMs
only. After it, nine far register groups got a local buffer, 587 delay
buffers went in front of 456 of the 604 leaf drivers of ``clk``, and three
delay buffers in front of the tiles' trunk matched the tiles' registers to
the engine's register mean. From the stage's log (flow estimates)::

  clk leaves at slow: 604, means from 664.4 to 870.6 ps, 90th percentile 769.9 ps
  clk leaves at slow: 604, means from 735.2 to 870.6 ps, 90th percentile 785.2 ps
  slow: engine clk registers 768.8 ps, tile registers 763.2 ps (insertion 247.9 ps), tiles early by 5.5 ps
  fast: engine clk registers 481.0 ps, tile registers 485.7 ps (insertion 152.7 ps), tiles early by -4.7 ps

The flat timing of the final netlists (``scripts/flat_timing.py``, SS) gives
the arrivals below against R13.

====================================  ==============  ==============
Clock arrival at SS (flat)            R13             R14
====================================  ==============  ==============
engine registers, min to max          621 to 841 ps   639 to 750 ps
engine register skew                  219.7 ps        110.7 ps
SRAM clock pins, spread               103.6 ps        30.4 ps
tile register means, spread           676 to 829 ps   702 to 719 ps
====================================  ==============  ==============

2 Repair
========

Scan enable is a false path in the flow's constraints from the tree on
(``constraints/gemm_engine_tree.sdc``), so repair after global routing ran
on functional paths. It took setup from -116.6 ps on 778 endpoints to
-110.2 ps on 34 (``act_valid`` into the replay control's miss counter) and
inserted 2,320 hold buffers, in 48 minutes. Global routing used 12.6% of the
capacity with no overflow, and detailed routing ended with no violations in
27 minutes.

The repair on the routed database (``flow/lib/eco.tcl``) first timed the
slow corner without parasitics and crashed in the fanout count (signal 11);
after the fix it was run by hand with the Makefile's command, and the final
stages after it too, since the fix changes the routing stage's inputs.
Before and after the repair and the new route, on the flow's extraction:

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
setup WNS                -100.7 ps   -35.5 ps
setup TNS                -497 ps     -152 ps
hold WNS                 -15.4 ps    -3.9 ps
slew violations          43          28
=======================  ==========  ==========

It changed 551 cells, 346 of them hold buffers, and routed again from fresh
guides with no violations. The final engine holds 70,758 standard cells,
13,225 of them hold buffers.

3 Sign-off
==========

``signoff run signoff/gemm_engine.toml -j 12 --record`` was run on the
result (a first call was cut short when the session's processes were
stopped). It ended with SIGNOFF FAIL: 21 checks passed, routing, DRC and LVS
failed, and IR, slack, clocks, electrical and levels stand open. Its figures
against R13's are listed below.

=====================================  =================================  ==========================
Figure                                 R13                                R14
=====================================  =================================  ==========================
setup WNS, func, SS                    -153.9 ps (835 endpoints)          -37.8 ps (11 endpoints)
setup TNS, func, SS                    -27.1 ns                           -0.22 ns
hold WNS, worst corner                 -93.4 ps                           -1.8 ps at FF (2 endpoints)
port registers over 44.5 ps, SS        792 of 1,464                       49 of 1,464 (49.8 ps)
register clock slew at TT              212 ps (14 pins)                   passed
slew pins over 0.32 ns, SS             361                                28
static IR drop, VDD and VSS            2.32% and 2.30%                    2.72% and 2.36%
routing check                          passed                             failed, 7,529 markers
LVS                                    passed                             failed, 2 shapes
DRC (sign-off deck)                    0                                  failed, 51,790 V1.M2.EN.2
mutants                                passed                             passed
gate-level runs                        24 of 24                           24 of 24
=====================================  =================================  ==========================

The worst setup path runs from ``act_valid`` into the replay control's miss
counter, the two hold misses are scan paths inside the input register at
FF, and the 28 slew pins are the ``ring_clk`` root buffers' inputs. Bench,
coverage, gate-level runs, equivalence, crossings, power, clocks' tree and
clock slew, constraints and exceptions passed.

The routing check found 7,529 markers, and the DRC deck 686 M2 corner
spacing errors (M2.S.6) among others, nearly all corner spacing on M2 to
M5 (5,381 on M3), and the GDS lacks two M2 shapes of the database. The
repair stage extracted the routed design before it wrote the database, and
extraction drops the router's patches (the sign-off command's layout help
says so). The stage now writes the database first. That fix was not run in
this session, so the routed database of R14 is not clean.

The drop rose from 2.32% to 2.72% although M8 and M9 now stand at twice the
density. The worst point moved to the row above the south SRAMs' top edge
(place21200 at 53.5, 116.9 um), where the cause was not found.

4 Own checks
============

The scan flush passed 18 of 18 (chains 0 to 14 within 1.4% of their mean),
the reset check 5 of 5, and the SLVT share is 3.09%. Flat timing failed 11
of 38 items: setup -199.2 ps at SS on 83 endpoints, from
``u_replay_mux/slice_select[7]`` to ``u_tile_7/act_data_q[16]``, and the
register skew of 110.7 ps at SS and 81.6 ps at FF against 40 ps. Flat hold
is +9.0 ps at SS and -1.8 ps at FF. The same path reads -37.8 ps at the
engine with the tile's timing view. The cause of the 160 ps between the two
readings was not found; a slow input edge at tile 7 is one candidate.

5 Next work
===========

The late leaves of the replay multiplexer's select copies in the west band
(about 60 ps after the mean) launch the worst paths to the far tiles. The
tile's views need a check against flat timing at the input slews that the
engine gives them. The repair stage with the write order fixed, then
sign-off in full, are the next run.
