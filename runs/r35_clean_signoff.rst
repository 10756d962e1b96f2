=====================================================
R35 and R36: make signoff from a clean checkout
=====================================================

``make signoff NUM_CORES=8`` was run as one call on a clean clone of commit
6ae5ad9 with an empty build folder. The tile's sign-off ran on 6 threads
beside the engine's layout. The call took 213 minutes and ended with 6
steps passed and 8 failed. The tile came out byte for byte as in the
project's build and passed sign-off. The engine's layout stopped in the
slew buffer stage, so every step that reads the engine's final database
failed. R36 is a trial of the fixes that the run called for, on a copy
of R35's build.

.. image:: pictures/engine_eco_r35.png
   :width: 480

The picture is R35's engine after its repair round (``flow/lib/picture.tcl``
on ``5_4_eco.odb``), the last database the run wrote.

1 Steps
=======

The steps of ``scripts/signoff.sh`` and their results are listed below.

===================  ======  ========  ===============================================
Step                 Result  Time (s)  Note
===================  ======  ========  ===============================================
tile_layout          pass    2,793     tile to GDS and views
tile_signoff         pass    1,427     SIGNOFF PASS gemm_tile, 26 passed
tile_floorplan       pass    2
tile_scan_flush      pass    86        every chain flushed
tile_reset_xcheck    pass    11        every control output known after reset
engine_layout        fail    8,975     ``eco_slew.tcl``: invalid command name "NULL"
engine_floorplan     pass    0
channels, vt_share   fail    1, 2      no engine database
engine_scan_flush    fail    0         no engine database
engine_reset_xcheck  fail    0         no engine database
engine_signoff       fail    1,010     SIGNOFF FAIL, 6 passed
ir_budget            fail    0         no engine IR report
flat_timing          fail    0         no engine netlist or extraction
===================  ======  ========  ===============================================

The engine's sign-off passed the checks that need no layout (size,
design, bench 16 of 16, coverage, mutants 2 of 2 and goals), and the
gate-level check passed its 12 RTL runs. Every layout check stopped on the
missing ``6_final.odb``. The lock check was not applicable in the clone's
folder, where the command found no locked limits to compare. It passed in
the project's folder on the same limits.

2 Reproduction
==============

The tile's ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb`` and ``6_final.v`` and its LEF and three Liberty views have
the MD5 sums of the project's build (R28's tile), so its repair round
repeats exactly at 8 threads.

The engine's synthesis, floorplan and first placement steps match the
project's build up to ``3_2_place_iop.odb``. Global placement
(``3_3_place_gp.odb``) does not, with the same inputs and 8 threads in
both. The difference starts in the timing-driven repair inside global
placement::

  project's build:  Resized 585 instances. Inserted 8743 buffers in 1932 nets.
  R35:              Resized 586 instances. Inserted 8694 buffers in 1931 nets.

So the engine of R35 is a new layout, and R33's closure did not carry
over. Why the same call gave another result in another folder was not
traced.

3 Engine stages
===============

The flow's own figures at each stage are listed below against the
project's build (R33's layout, from commit b663890 up to routing).

=============================  ==================================  =================================
Stage (flow figures, SS)       Project's build                     R35
=============================  ==================================  =================================
clock tree, after repair       setup -12.0 ps, hold -1.4 ps        setup +0.2 ps, hold -24.7 ps
global route, after repair     hold -26.7 ps at                    hold -147.2 ps at
                               ``u_ring/u_status/held_word[1]``    ``u_ring/u_status/held_word[1]``
detailed route                 0 violations                        0 violations, 31 minutes
repair round, before           setup -42.7 ps, hold -42.3 ps       setup -61.6 ps, hold -18.2 ps,
                                                                   136 slew pins
repair round, after            setup -26.3 ps, hold -0.6 ps        setup -98.8 ps, TNS -1,995 ps,
                                                                   hold -39.7 ps, 424 DRC markers
=============================  ==================================  =================================

Two faults of the repair round (``flow/lib/eco.tcl``) showed up here.
First, the round splits each net with a load over the slew limit into
groups of 16 loads behind BUFx4f buffers, and it treated the far clock net
``clock_far_net_1`` as such a net::

  ECO: clock_far_net_1 split into groups of 16 loads

That put a buffer into the clock of ``u_ring/u_status/held_word[1]`` with
317.7 ps of slew on its clock pin at SS. Second, the incremental detailed
route stopped on a pin without an access point::

  [ERROR DRT-1231] Pin u_checker/kept_results\[30\]$_DFF_P_/D does not have access point
  ECO: incremental detailed route stopped: DRT-1231
  ECO: wires of 77965 nets taken up

The full route that follows in the kept guides went from 24,036
violations to 424 by its fifth pass and stayed at 424 through pass 64
(108 shorts on M2, 62 cut spacing on V5). The worst setup path after the
round (a probe on ``5_4_eco.odb`` with the round's extraction) crosses a
long wire that this route left::

  u_replay_control/tag_read[2] -> replay_count[8], -98.8 ps
    place27137 (BUFx10, SLVT) drives 46.1 fF; the next stage,
    _1466_ (OR4x2), takes 261.2 ps

The slew buffer stage (``flow/lib/eco_slew.tcl``) then stopped::

  slew: slew_split_net52429, 1 loads behind a buffer at (266.4, 296.2)
  Error: eco_slew.tcl, 74 invalid command name "NULL"

The stage looked up each net by name in the database. The bus bit
``dist_act_data[428]`` is held there with escaped brackets, so the lookup
returned nothing. The stage had also put a buffer on
``slew_split_net52429``, the clock net that the repair round had made.

4 Fixes
=======

- ``flow/lib/eco.tcl``: a net whose slow load is a clock pin (STA's
  ``is_clock``) is left to the clock tree and named in the log. A probe on
  R35's ``5_3_fillcell.odb`` reads ``is_clock`` as 1 on all 9 loads of
  ``clock_far_net_1``.
- ``flow/lib/eco_slew.tcl``: a net whose slow load is a clock pin is left
  as it is, and each net is taken from its load pin, not looked up by
  name. A first version took the net through STA by name. It passed the
  probe below but stopped in R36 on the port bus bit ``wgt_data[11]``,
  which STA did not find by that name. The list of split nets now holds
  database names, so that a split net's old guides are dropped. A buffer
  inserted inside a module (``u_input/slew_buffer52804``) is now matched
  by its leaf name, so that detailed placement moves it. In R36 two such
  buffers stayed locked off their sites, and the placement check stopped
  the stage (DPL-0033).

The buffer selection of the first version was run as a probe on R35's
``5_4_eco.odb`` and its extraction. It buffered 10 nets, among them
``dist_act_data[428]``, and left the clock net alone::

  slew: clock net slew_split_net52429 is left to the clock tree
  slew: dist_act_data[428], 1 loads behind a buffer at (144.2, 250.6)
  slew: 10 nets split

The change of ``eco.tcl`` changes the tile's repair stamp. The tile's
repair round was run again under it on a copy of R35's tile (4 threads).
Its log splits ``net4135`` as before and names no clock net.Its ``5_route.odb``, ``6_final.odb``,
``6_final.v``, LEF and three Liberty views have R35's MD5 sums.

5 R36
=====

R36 ran ``make engine NUM_CORES=8`` with the fixes on a copy of R35's
build, from the repair round on. The tile's stamps in the copy were set to
the new hash by hand, since its results were shown above to stay the same.
The round left the clock net alone::

  ECO: clock net clock_far_net_1 over the slew limit at u_ring/u_status/held_word[1]$_DFF_P_/CLK, left to the clock tree

Its incremental route stopped on the same pin as R35's, so the pin's loss
of access does not come from the clock net's split::

  [ERROR DRT-1231] Pin u_checker/kept_results\[30\]$_DFF_P_/D does not have access point

The full route in the kept guides went from 23,289 violations to 392 by
its sixth pass, and ended at 389. The remaining violations lie along the
tiles' long edges (y near 120 and 244 um) and by the SRAMs at the left
edge (x under 20 um). The round's figures are listed below against R35's.

=============================  ===============================  ===============================
After the repair round (SS)    R35                              R36
=============================  ===============================  ===============================
setup WNS, TNS                 -98.8 ps, -1,995 ps              -55.9 ps, -1,789 ps
hold WNS                       -39.7 ps                         -4.9 ps
slew pins                      19                               21
DRC markers                    424                              389
=============================  ===============================  ===============================

The slew stage, with the three fixes of section 4, buffered 12 nets and
left ``wgt_data[11]`` alone (driven by a port)::

  slew: dist_act_data[458], 1 loads behind a buffer at (151.9, 254.7)
  slew: wgt_data[11] has no cell driver and is left as it is
  slew: 12 nets split

Its full route in the kept guides went from 23,074 violations to 0 in
seven passes. The round's route had stalled at 389 on the same guides, and
why the two differ was not traced. The swaps then gave 42 clock leaves a
slower cell, took ``tile_clock_column_2`` to RVT for
``u_tile_2/act_data[18]``, and swapped 448 cells for hold. The flow's
figures after each stage are listed below.

=============================  ===============================  ===============================
Stage (flow figures)           Setup at SS                      Hold
=============================  ===============================  ===============================
slew buffers, 0 violations     -58.4 ps, TNS -1,809 ps          -6.7 ps
threshold swaps                +5.5 ps, TNS 0                   -2.6 ps at FF, 1 endpoint
=============================  ===============================  ===============================

The final stage wrote ``6_final.odb`` and was stopped in its report step
when the session's time for runs ended, so R36 has no GDS and no views.
R36 was not signed off, and no own check ran on it.

6 Flat hold inside the tiles
============================

A probe with the flat timing script's session (``scripts/flat_timing.tcl``
up to its timing reports, R33's sign-off extraction, FF, func, two threads)
expanded the flat hold miss of R33 (-2.5 ps at
``u_tile_6/wgt_data_q[105]/SI``). The launch clock goes through the
tile's root buffer and its clock gate. The capture clock goes through the
tile's delay chain (``delaybuf_16_clk`` to ``delaybuf_20_clk``). Both
branches start at the tile's clock port. In the flat session the engine's
net from ``tile_clock_column_2`` feeds both branches with the same delay
(63.4 and 63.3 ps to the two first buffers). The common point for the
reconvergence credit is that buffer's output (32.3 ps credit). In the
tile's own sign-off, with BUFx8 driving the port, the capture branch
reaches its first buffer 6.5 ps before the launch branch. That is the
6.6 ps between +4.1 ps in the tile's own report and -2.5 ps flat. Both
branches inside the tile take what they take in the tile's own run
(121.5 and 147.6 ps flat, 120.7 and 146.5 ps alone). A tile hold guard that
covers the port's context, or a tile clock port constraint that
matches the engine's driver, would close it. Neither was tried.

7 Not checked
=============

R35's engine has no final database, so no sign-off figure, no own check and
no flat timing of R35 exists for it. R36 stopped in its final stage and was
not signed off. Its build is a trial, made with the tile's stamps set by
hand. A clean build of the engine at HEAD has not been run.
