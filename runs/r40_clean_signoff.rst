=====================================================================
R40 and R41: make signoff from a clean checkout, and scan chain order
=====================================================================

This record holds R40, ``make signoff NUM_CORES=8`` from a clean clone of
commit e04184e in a fresh folder, the probe that found why clean builds and
the project's build had given two engine layouts, and R41, a trial of the
scan chain order at the engine's clock tree stage and global route. It also
lists what the probes of R37's databases found about the engine's hold
buffers, flat timing at the tile's edge and CI time.

.. image:: pictures/engine_final_r40.png
   :width: 480

The picture is R40's final engine database (``flow/lib/picture.tcl`` on
``6_final.odb``).

1 R40
=====

``make signoff NUM_CORES=8`` ran as one call on a clean clone of commit
e04184e, in a fresh folder with an empty build folder, from 01:36 to
07:46 (about 6 hours 10 minutes, slowed by helper runs and R41 beside it). It does not hold the later commits of this record (the
scan chain order, the acceptance run as a step, the scan enable item of
the flat timing script), which were run on their own.

===================  ======  ========  ===============================================
Step                 Result  Time (s)  Note
===================  ======  ========  ===============================================
tile_layout          pass    4,109     tile to GDS and views, beside helper runs
tile_signoff         pass    1,745     SIGNOFF PASS gemm_tile, 27 passed
tile_floorplan       pass    2
tile_scan_flush      pass    101       every chain flushed
tile_reset_xcheck    pass    11        every control output known after reset
engine_layout        pass    12,821    engine to GDS and views
engine_floorplan     pass    0
channels, vt_share   pass    6, 5      SLVT 0.56% (tile), 4.81% (engine)
engine_scan_flush    pass    1,301     every chain flushed
engine_reset_xcheck  pass    91        every control output known after reset
engine_signoff       fail    4,901     26 passed; slack and electrical failed on their
                                       stale pending rows, clocks open
ir_budget            pass    0         1.144% VDD and 1.215% VSS in sum
flat_timing          fail    385       32 of 38 items passed
===================  ======  ========  ===============================================

The tile repeats R37's tile: the DEF, the netlist and the views have the
same MD5 sums. Its databases differ in their bytes from global routing on,
with the same DEF; the cause of that difference was not traced. The tile's
sign-off::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with setup +1.2 ps at SS, hold +3.3 ps at FF, 21.5 mW, a static drop of
0.284% and a die of 11,556.9 um2 against the outline goal of 11,557 um2.
The lock check is not applicable in a folder without the locked limits
beside it; in the project's folder it passes.

The engine's stages, from the flow's own reports:

===========================================  ===================  ===================
Stage                                        R37                  R40
===========================================  ===================  ===================
tree stage, hold buffers                     11,966               12,269
global route, setup and hold after repair    -25.3 ps, -147.2 ps  -28.7 ps, -77.8 ps
repair round, after its route                -55.9 ps, -4.9 ps    -25.0 ps, -3.5 ps
slew stage, after its route                  -58.4 ps, -6.7 ps    -34.5 ps, -0.0 ps
swap stage                                   +5.5 ps, -2.6 ps     +5.0 ps, +4.0 ps
===========================================  ===================  ===================

The swap stage kept 610 setup swaps (2 back) and 246 hold swaps (4 back),
and found no load over its slew limit::

  swap: max, 610 cells kept, 2 back
  swap: min, 246 cells kept, 4 back
  slew: 0 drivers swapped, 0 back, 0 pins over the limit after
  worst slack max 5.03
  worst slack min 3.95

The engine's sign-off (``signoff run signoff/gemm_engine.toml -j 8``)::

  FAIL  electrical   13 of 14 items passed, 603 s
          fail pending/*: nothing fails under the pending row gemm_engine:electrical: remove the row
  FAIL  slack        42 of 43 items passed, 605 s
          fail pending/*: nothing fails under the pending row gemm_engine:slack: remove the row
  OPEN  clocks       15 of 16 items passed, 2580 s
          fail port_skew/func/SS/clk: 0.046325 ns (at most 0.04445), u_input/captured_data[876]$_DFF_P_/CLK
               at 0.6264, mean 0.6727; 28 of 1464 port registers over
  figures: ... cell_area_um2=9236.7 ... power_mw=264.91 ... setup_slack_ns=0.00363 hold_slack_ns=0.003949 ...
  SIGNOFF FAIL gemm_engine (not signed off): 26 passed; failed: slack, electrical; open: clocks;
    not applicable: lock, frozen, antenna, rebuilt, faults

R37's three misses are met: hold +3.9 ps at FF, no pin over its slew limit
(the tile inputs included), and a worst clock pin slew of 40.3 ps against
60 ps (``held_word[1]`` was 257.0 ps). Slack and electrical fail only
because the pending rows that R37 had left stood at commit e04184e; they
are now removed. Clocks misses the port registers' skew at SS by 1.9 ps
(28 of 1,464 registers), which R37 had met: the earliest is the input
register ``u_input/captured_data[876]``, behind the input register's clock
gate on the west edge, whose leaves are the early end of the engine's
spread (section 4's probe). The row ``gemm_engine:clocks`` in
``signoff/pending`` now carries this miss. The other 26 checks passed,
the DRC deck, LVS, IR (0.939%), power (264.9 mW) and both mutant sets
among them. The engine's die is 212,575.9 um2 against the outline goal of
212,576 um2.

Flat timing (the script of commit e04184e, without the scan enable
item) passed setup at both corners (+3.5 ps at SS, R37 -8.4 ps) and
missed hold at FF inside the tiles by 2.5 ps (5 endpoints, TNS -6.9 ps),
the register clock skew (105.8 ps at SS and 93.1 ps at FF against 40 ps;
R37 184.0 and 171.5 ps) and the macro clock skew (45.5 ps at SS)::

  PASS  setup/func/SS                   WNS 3.5 ps (clk), TNS 0.0 ps, 0 failing endpoints, limit 0 ps
  FAIL  hold/func/FF                    WNS -2.5 ps (clk), TNS -6.9 ps, 5 failing endpoints, limit 0 ps
  FAIL  clocks/SS/clk/registers         skew 105.8 ps over every register of the clock, macros aside, limit 40 ps
  FAIL  clocks/SS/clk/macros            skew 45.5 ps, limit 40 ps

The acceptance run (``scripts/acceptance.py`` of commit 67cdca1) ran on
R40's final netlists, outside ``make signoff``, and passed: 342 fresh and
114 replayed rows timed, the largest 15 edges for both, ``fault_flag`` at
the expected edge after 3 failed attempts, and the netlist rows equal to
the RTL's (621 lines). Its gate build took 912 s.

2 Two layouts from one commit
=============================

R35 and R37, each a ``make signoff`` from a clean checkout in the same
folder, repeated each other, but their engine differed from the project's
build from global placement on. The project's build and R37's were
compared stage by stage. The netlist text, ``1_synth.odb``,
``2_floorplan.odb`` and ``3_2_place_iop.odb`` had the same MD5 sums, and
``3_3_place_gp.odb`` differed. The two global placement logs agree line for
line up to the placer's first timing-driven round, where the virtual
repair found 1,800 slew violations in the project's build and 1,799 in
R37's::

  <     final |     +1.6% |     585 |    8743 |          1932 |         0
  >     final |     +1.6% |     586 |    8694 |          1931 |         0

Global placement reads the tile's Liberty views (``read_liberty -corner
slow .../gemm_tile_slow.lib``), but the engine's placement stamp hashed
only the config and the placement scripts, so a change of the tile's views
did not place the engine again. The project's ``3_3_place_gp.odb`` was
written on December 25 at 08:20, and the tile's views were written again
on December 26. That placement was therefore made on views that no longer
exist, and could not be repeated. Commit e04184e adds the tile's timing
views to the engine's floorplan and placement stamps.

To rule out the folder, the engine was built from clean clones of commit
e04184e in two folders of 25 and 58 characters (``make engine-place
NUM_CORES=8``, with the tile's views of R37 taken as built). R37's folder
has 26 characters, and the project's build was made in ``/work/main``:

==============================  ==========  ==========  ==========  =============
File                            Folder A    Folder B    R37         Project build
==============================  ==========  ==========  ==========  =============
``1_2_yosys.v``                 fade0956    fade0956    fade0956    fade0956
``1_synth.odb``                 b4d968ef    b4d968ef    b4d968ef    b4d968ef
``2_floorplan.odb``             5d1b94de    5d1b94de    5d1b94de    5d1b94de
``3_2_place_iop.odb``           006c0da3    006c0da3    006c0da3    006c0da3
``3_3_place_gp.odb``            dea0bbea    dea0bbea    dea0bbea    e21b6574
``3_5_place_dp.odb``            98735a89    98735a89    98735a89    37b1039b
``3_place.odb``                 98735a89    98735a89    98735a89    37b1039b
==============================  ==========  ==========  ==========  =============

An earlier probe ran the placement steps alone in the two folders from
R37's ``3_2_place_iop.odb`` and gave R37's ``3_6_place_repair_timing.odb``
(90296549) in both. R40's own placement repeats R37's to
``3_6_place_repair_timing.odb`` as well. The order of two
``set_timing_derate`` lines in ``1_synth.sdc`` differs between builds; the
floorplan writes ``2_floorplan.sdc`` with the same sum in both.

3 Repair round
==============

R40's repair round is the first to read the constraints from the clock
tree on after its extraction, and its SPEF for each corner by name
(commit e04184e). On the same routed database R37's round had read the
constraints of the routing stage. The round's own reports::

  == ECO, before repair, extracted         R37          R40
  tns max                                  -470.99      -1170.63
  worst slack max                          -61.61       -46.76
  worst slack min                          -18.19       -14.28
  == ECO, after repair and routing, extracted
  tns max                                  -1789.11     -274.43
  worst slack max                          -55.92       -24.96
  worst slack min                          -4.94        -3.48
  max slew violations                      21           1

R40's routed database is not R37's: the clock tree stage of commit
e410b50 (far clock pins grouped by distance) gave another tree, which
R39 had already shown on the same placement, and R40's tree and global
route repeat R39's figures to the last digit (12,269 hold buffers, setup
-28.66 ps and hold -77.81 ps after global routing) at 8 threads where
R39 ran at 4. The round changed 1,192 cells and routed the 707 nets that
they touch; its incremental route ended with no violation, where R37's
had stopped on a pin without an access point (DRT-1231) and fallen back
to a full route that ended at 389 violations. Why the pin lost its
access in R37 was not traced, so the absence of the error in R40 shows
only that this round's changes did not meet it.

4 R41: scan chains in the order of the tree
===========================================

A probe of R37's databases counted the clock tree stage's 11,966 hold
buffers by the endpoints they protect, following each buffer forward and
back through buffers and inverters:

==============================  ============================  ========
Endpoint                        Driver                        Buffers
==============================  ============================  ========
D pin of a flop                 input port ``act_data``       7,503
D pin of a flop                 input port ``wgt_data``       1,653
D pin of a flop                 engine flop, logic, ring      287
SI pin of a scan flop           engine flop or ``scan_in``    2,449
SRAM input                      engine flop                   2
Tile input, output port                                       0
Other                                                         72
==============================  ============================  ========

Of the 2,449 buffers on scan inputs, 2,443 stood between two flops under
different leaf buffers. The chains are stitched at placement by location
alone (``flow/lib/scan_stitch.tcl``), and 3,344 of the 5,651 flop-to-flop
links crossed leaves, 1,869 of them between clocks that split above a
clock gate or at the root. The paths that the two flops' clocks do not
share carry the 5% derate at both ends, which is what the buffers made
up: with every derate at 1.0, 86 of the 1,617 scan endpoints under the
margin before repair stayed under it. No buffer stood on a link between
a tile and an engine flop, so a lock-up latch there would remove none.

``flow/lib/scan_reorder.tcl`` now runs last in the clock tree stage. Each
chain keeps its flops and its last flop (which drives ``scan_out``), and
the others are put in the order of a walk of the clock tree from the root,
taking at each driver the nearest branch first. Buffers that stood on a
chain link go. R41 ran the clock tree stage (4 threads) with it on R37's
placed database and then the stock global route:

===========================================  ===================  ===================
Stage                                        R39 (4 threads)      R41 (4 threads)
===========================================  ===================  ===================
chain links between leaf buffers             3,344                1,020
tree stage, hold buffers inserted            12,269               10,016
of them on scan inputs                       about 2,450 (R37)    81
tree stage, setup and hold after repair      +1.9 ps, +4.3 ps     +5.0 ps, +5.0 ps
global route, setup after repair             -28.7 ps             -21.0 ps
global route, hold after repair              -77.8 ps             +5.0 ps
global route, overflow                       0                    0
placed cells after global route              75,689               73,254
===========================================  ===================  ===================

Both stages' figures are the flow's own, on the placement estimate and the
global route. The stage's log::

  [INFO FLW-0912] Scan chains reordered by clock branch: 12 chains, links between leaves 3344 before and 1020 after, 75 chain buffers removed.
  [INFO RSZ-0032] Inserted 10016 hold buffers.

The 9,303 hold buffers behind ``act_data`` and ``wgt_data`` remain. Hold
there counts from the reference register's early clock arrival to the
capturing register's late one: for ``act_data`` that is 27.6 and 29.1 ps
of derate at FF, with 6.9 ps of clock skew. A minimum input delay from the
activation buffer's launch would remove most of them, and the
specification does not give one. The engine's scan flush
(``scripts/scan_flush.py``) on R41's tree database flushed every chain
(18 checks passed, 0 failed).

R41 was then carried on in a build of its own at 6 threads: the detailed
route ended with no violation, and the repair round read setup -40.3 ps,
TNS -429.6 ps and hold -2.0 ps, with no slew pin, after its route (R40's
round: -25.0 ps, -274.4 ps, -3.5 ps and one pin). The build was stopped in
the slew stage to leave the machine to R40, so R41 has no sign-off
figures. R40 does not hold the change.

5 Other probes
==============

Flat timing at the tile's edge was traced on R37's databases, on
``u_tile_0/sum_data[83]`` to ``u_center/column_rows[308]`` at SS (func):

==================================================  ========  ========
Component (ps)                                      Flat      View
==================================================  ========  ========
engine tree to the tile's clock column buffer       426.91    428.08
tile clock pin to the launch register               294.12    275.98
launch register to the tile's port                  206.21    207.58
wire and buffer into the center                     85.83     84.26
slack                                               -8.42     +8.73
==================================================  ========  ========

The tile's view (``flow/lib/abstract.tcl``) takes its clock-to-output arcs
with an ideal edge at the clock pin, where the engine delivers 77 ps on
this path (62 to 126 ps over the tiles and corners), and has no table of
the clock pin's edge. The output arcs follow the load, and the derates
match. The hold miss inside tile 6 (-2.6 ps flat at FF, +4.1 ps in the
tile's sign-off) comes from the tile's constraints, which drive its clock
port with a BUFx8: the engine's net reaches the tile's clock gates and its
delay chain with a 113 to 126 ps edge and about 37 ps of wire, which flat
timing derates early to one branch and late to the other. Over all 8,656
boundary pins, the views were optimistic against flat timing by up to
42 ps of hold at the tile inputs and 30 ps of setup through the outputs.
A change to the views (tables indexed by the clock pin's edge, setup and
hold values taken with the tile's derates) and to the tile's constraints
(a 160 ps clock edge without a driving cell, 14 ps of hold uncertainty)
closed both traced paths in a probe, but leaves hold through the tile's
outputs optimistic by up to 17.2 ps at SS, and the tile's own sign-off
would read hold -6.1 ps at FF until the tile is built again. It was not
run through a build and is not in the repository's main line.

Scan enable is now timed by the flat timing script in the shift session
at SS. On R37's databases its latest arrival is 837.9 ps at
``u_weight_register/dist_wgt_data[184]/SE``, over 41,023 SE pins, against
5,000 ps (the shift period of 10 ns less the scan budget).

The hand-off script ran on R37's databases and wrote and read back both
levels' views (10 minutes at 2 threads). Two names at the engine top
contain ``/`` (``clone_1_u_input/u_input_gate/u_icg`` and
``clonenet_1_u_input/input_clk``, left by the placement's repair), and a
SPEF read on the database does not match them (13 warnings STA-1648 and
STA-1650 in every stage that reads one, the views' sessions included).
The hand-off SDC sessions read the final netlist instead, where every name
matches.

CI now runs in three lanes side by side. On a clone of 69834ee, pinned to
six processors shared with R40's layout, it took 1,381 s against 2,835 s
for the same 20 steps in a row, with the same results. A dry run of
``.ci/run`` on a clean clone of commit 67cdca1 with ``CI_CORES=6``, beside
R40's layout and R41's routing, passed 21 of 21 steps in 26 minutes. Most
of the time is the engine's function check of the sign-off command (1,573 s
at 4 threads there), whose testbench builds compile one long process
without optimization. CI was not timed on a free 15-core machine.

6 Not run
=========

- R40 ran commit e04184e. The scan chain order (commit cdb9d47), the
  acceptance run as a step of ``make signoff``, the scan enable item of the
  flat timing script and the CI lanes came later, and no clean build has
  run them together. The flat timing script of R40 is the old one.
- R41 was judged at the clock tree stage and global routing and stopped in
  its slew stage; it has no sign-off figures.
- The hand-off views were written from R37's databases, not R40's.
- The proposed fix of the tile's views and constraints (branch
  ``proposal/tile-boundary-views``) was not built.
- The cause of the byte differences of the tile's databases from global
  routing on, with the same DEF, was not traced.
- DRT-1231 was not traced.
- CI was not timed on a free 15-core machine.
