===================================================================
R36 to R39: sign-off of R36, swap and clock fixes, and make signoff
===================================================================

This record holds four runs. R36's layout (a trial on a copy of R35's
build, R35 record) was carried to GDS and views and signed off. Its three
misses led to fixes of the threshold swap stage and of the slew stage
(commit 9811ec9). R38 ran the new swap stage on R36's slew database and
signed the result off. R39 tried a fix of the far clock sinks at the clock
tree stage. R37 is ``make signoff NUM_CORES=8`` from a clean clone of
commit 3ce86e2, started before the fixes.

.. image:: pictures/engine_final_r38.png
   :width: 480

The picture is R38's final engine database (``flow/lib/picture.tcl`` on
``6_final.odb``).

1 R36 signed off
================

R36's build was resumed with ``make engine NUM_CORES=6`` from the final
stage, which wrote the GDS and the views, and ``signoff run
signoff/gemm_engine.toml -j 5`` ran on it. The lock check was not
applicable in the copy's folder. Five checks failed: three on the layout,
listed below, and levels and record, which need the tile's own sign-off
run in the same folder (section 4)::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst u_tile_4/act_data[5] 0.1117 ns (at most 0.1)
  FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.00177 ns (at least 0), wgt_data[155] to
             u_weight_register/dist_wgt_data[155]$_DFF_P_/D; 1 of 15143 endpoints miss
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 256.99 ps (at most 60), u_ring/u_status/held_word[1]$_DFF_P_/CLK

The shift mode failed the same items with the same figures. The other 24
checks passed: size, design, structure, placement, crossings, grid, equiv,
LVS, parasitics, corners, coverage, bench, power, macros, RTL, IR,
gate-level simulation, constrained, exceptions, SDC, routing, mutants (2 of
2, with the two survivors that the formal proofs cover), the DRC deck and
goals.

2 Causes
========

Each miss was read on R36's databases in a probe of its own.

- Hold at ``dist_wgt_data[155]``: the flow's STA on ``6_final.odb`` with
  its extraction read -2.8 ps at FF. The data path is the input buffer
  ``input1388`` and ``place36782``, both RVT already. The register's
  master was SDFHx1 LVT in ``5_5_slew.odb`` and SDFHx1 SLVT after the
  swaps. A setup swap had taken it to SLVT for the paths that it
  launches, and the swap's guard read the hold slack at the cell's
  output pin only, so the hold check at its own D pin went unseen.
- Slew at the tiles' data inputs: the seven pins carry the tile Liberty
  view's limit of 100 ps, and each is driven by a BUFx2 LVT with 2 to 5
  loads. After the slew stage the flow read these seven with the same
  figures (111.7 ps at ``u_tile_4/act_data[5]``) and an eighth,
  ``u_tile_1/wgt_data[41]`` at 105.2 ps, which was under the limit after
  the swaps. At the start of the slew stage, on the
  repair round's extraction with its 300 ps limit set, 34 pins were over,
  9 of them tile inputs (``u_tile_3/act_data[103]`` at 107.7 ps the
  worst). The stage looked each pin up by a pattern with escaped
  brackets, which finds no pin of a tile's bus (``get_pins`` found none
  for ``u_tile_4/act_data[5]`` in a probe, ``sta::find_pin`` found it),
  and passed them over without a word.
- Clock slew at ``held_word[1]``: the clock tree stage moves the register
  clock pins more than 60 um from their leaf driver to one buffer at
  their centre (``flow/lib/clock_far_sinks.tcl``). On ``net38534`` nine
  such pins were found: eight of the ring's status registers on the north
  edge (y near 358 um) and ``held_word[1]`` at (267.6, 236.0), 120 um to
  the south. The buffer ``clock_far_buffer_1`` stands among the eight, and
  the ninth hangs on its net's long wire. R33's layout placed the ring's
  registers otherwise and did not meet this.

3 Fixes
=======

Commit 9811ec9 changes the two stages after the repair round.

- ``flow/lib/eco_swap.tcl``: a swap goes back if the worst slack of the
  guarded kind over all the cell's pins falls under the guard, not only
  at its output. For a combinational cell the output carries every path
  through its inputs, so the change bears on registers and clock gates.
- ``flow/lib/eco_swap.tcl``: after the hold swaps, each load pin over its
  slew limit at SS gives its net's driver the faster twin of the same
  outline (RVT to LVT, LVT to SLVT). The swap goes back if the load's slew
  does not fall or the driver's hold slack falls under the guard on any
  pin. Each pin is found by its exact name (``sta::find_pin``).
- ``flow/lib/eco_slew.tcl``: each pin over the limit is found by its exact
  name, and a pin that the stage leaves is named in the log.

The clock sink fix is in ``flow/lib/clock_far_sinks.tcl`` (section 5).

4 R38
=====

R38 is a copy of R36's build in which ``make engine NUM_CORES=4`` ran the
swap stage of commit 9811ec9 on R36's ``5_5_slew.odb``, then the final
stage, the GDS and the views. The slew stage was not run again, so R38
does not show the slew stage's fix. The swap stage's log::

  swap: max, 1241 cells kept, 9 back
  swap: min, 447 cells kept, 3 back
  slew: u_tile_4/act_data[5] 111.7 to 99.7 ps, driver place29587 to BUFx2_ASAP7_75t_SL, hold 208.4 ps, kept
  slew: 7 drivers swapped, 0 back, 0 pins over the limit after
  worst slack max 5.52
  worst slack min 0.93

R36's swap stage had kept 1,245 setup swaps with 5 back. Under the new
guard 64 SDFHx1 registers went from LVT to SLVT, against 68 in R36.
``dist_wgt_data[155]`` stays LVT in R38 (probe on its ``6_final.odb``).

``signoff run signoff/gemm_engine.toml -j 5`` on R38::

  SIGNOFF FAIL gemm_engine (not signed off): 26 passed; failed: clocks, levels, record;
    not applicable: lock, frozen, antenna, rebuilt, faults
  figures: ... cell_area_um2=9250.5 ... power_mw=93.085 ... setup_slack_ns=0.005516
    hold_slack_ns=0.001741 ...

Slack and electrical now pass: setup +5.5 ps at SS and hold +1.7 ps at FF,
with no pin over its slew limit. Clocks fails as in R36 (257.0 ps at
``held_word[1]/CLK``), since R38 keeps R36's clock tree. Levels and record
fail because the copy's folder holds no sign-off run of the tile: the
levels check finds no run of the tile's own for its GDS, and the record
check reads the engine's power at 93.1 mW against the recorded 265.2 mW.
The macros' share of it is 53.6 mW against R34's 225.8 mW, and the
difference, 172.2 mW, is eight times the tile's recorded 21.5 mW: without
the tile's run, the tiles' power is left out. The engine's own cells sum
to 68.0 mW in R34's instance table and 68.1 mW in R36's. The same two
checks failed in R36's run. The tile's sign-off was then run in R38's
folder (``-j 3``, SIGNOFF PASS, 26 passed), and ``signoff run
signoff/gemm_engine.toml --only levels,power,record`` passed all three,
with the engine's power at 265.27 mW. So R38 misses only the clock slew,
which R38 keeps from R36's tree. R36's figures
were setup +5.5 ps and hold -1.8 ps with a cell area of 9,250.5 um2.

5 R39
=====

``flow/lib/clock_far_sinks.tcl`` (commit e410b50) now groups a net's far
register clock pins as the far clock buffers were already grouped: the pin
farthest from the driver and every far pin within 50 um of it take one
buffer at their centre, until none is left. R39 ran the clock tree stage
(``flow/lib/cts.tcl``, 4 threads) with the change on R37's placed
database, which has the MD5 sum of R35's. The net of section 2 now splits
in two::

  1 register clock pins of net38534 more than 60.0 um from wire38535 moved to clock_far_buffer_1
  8 register clock pins of net38534 more than 60.0 um from wire38535 moved to clock_far_buffer_2

A probe with the placement estimate (``estimate_parasitics -placement``,
the worst of both corners) on each stage's ``4_1_cts.odb`` reads:

=======================================  ===================  ===================
Clock tree stage                         R37 (8 threads)      R39 (4 threads)
=======================================  ===================  ===================
slew at ``held_word[1]/CLK``             109.4 ps             11.9 ps
worst register clock pin slew            109.4 ps             45.2 ps
setup, hold after the stage's repair     +0.2 ps, -24.7 ps    +1.9 ps, +4.3 ps
hold buffers inserted                    11,966               12,269
global route, setup after repair         -25.3 ps             -28.7 ps
global route, hold after repair          -147.2 ps            -77.8 ps
=======================================  ===================  ===================

R39's global route (the stock step, 4 threads) followed on its clock
tree. Both hold figures after global routing are set by the scan input
``u_ring/u_status/held_word[1]/SI``, which the stage's hold repair left
with 9 and 10 buffers. The thread counts differ, so part of the change in
setup and hold may come from them. R39 was not carried further.

6 R37
=====

``make signoff NUM_CORES=8`` ran as one call on a clean clone of commit
3ce86e2 with an empty build folder, in the folder where R35 ran. It took
301 minutes, with 12 steps passed and 2 failed (``build/signoff/next_work.txt``).

===================  ======  ========  ===============================================
Step                 Result  Time (s)  Note
===================  ======  ========  ===============================================
tile_layout          pass    2,540     tile to GDS and views
tile_signoff         pass    1,292     SIGNOFF PASS gemm_tile, 26 passed
tile_floorplan       pass    1
tile_scan_flush      pass    63        every chain flushed
tile_reset_xcheck    pass    9         every control output known after reset
engine_layout        pass    11,495    engine to GDS and views
engine_floorplan     pass    0
channels, vt_share   pass    5, 4
engine_scan_flush    pass    945       every chain flushed
engine_reset_xcheck  pass    74        every control output known after reset
engine_signoff       fail    3,695     SIGNOFF FAIL, 26 passed; slack, clocks, electrical
ir_budget            pass    0
flat_timing          fail    339       31 of 38 items passed
===================  ======  ========  ===============================================

The tile's ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb`` and ``6_final.v`` have the MD5 sums of R28's and R35's.
The engine's ``5_4_eco.odb``, ``5_5_slew.odb``, ``5_route.odb``,
``6_final.odb`` and ``6_final.v`` have those of R36's, so R37 is R36's
layout built from a clean checkout, and sections 1 to 3 hold for it. Its
repair round stopped on DRT-1231 at the same pin, and its full route
went from 23,289 violations to 389 as in R36.

The engine's sign-off failed the three checks of section 1 with the same
figures, and passed the other 26 (levels and record among them, since the
tile's run stands in the same folder)::

  SIGNOFF FAIL gemm_engine (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults
  figures: ... cell_area_um2=9250.5 wire_length_um=1.2911e+06 power_mw=265.27 ...
    setup_slack_ns=0.005516 hold_slack_ns=-0.00177 ...

The tile's sign-off gave R35's figures (setup +1.2 ps, hold +3.3 ps, 21.5
mW). The flat timing of both netlists (``scripts/flat_timing.py``) failed
7 of its 38 items::

  FAIL  setup/func/SS     WNS -8.4 ps (clk), TNS -12.5 ps, 3 failing endpoints
        u_tile_0/sum_data[83] -> u_center/column_rows[308]
  FAIL  hold/func/FF      WNS -2.6 ps (clk), TNS -7.0 ps, 4 failing endpoints
        u_tile_6/u_beat_select/beat_weights[48] -> u_tile_6/wgt_data_q[105]
  FAIL  clocks/SS/clk/gemm_engine and registers   skew 184.0 ps, limit 40 ps
  FAIL  clocks/SS/clk/macros                      skew 45.5 ps, limit 40 ps
  FAIL  clocks/FF/clk/gemm_engine and registers   skew 171.5 ps, limit 40 ps

The hold miss is the one inside the tiles that R33's flat run showed
(-2.5 ps). The setup miss is new: the three paths run from tile outputs
into the center's registers, which the engine's sign-off, with the tile's
Liberty view, reads at +5.5 ps or better. Each tile's own register skew
is 35.2 ps at SS, within the limit.

7 Other readings
================

- DRT-1231 in the repair round: the cell ``u_checker/kept_results[30]``
  and the ten cells within 1.5 um of it keep their masters, places and
  orientations through R36's round (probe on ``5_3_fillcell.odb`` and
  ``5_4_eco.odb``), so the pin's loss of access does not come from the
  round's placement. The round keeps the wires of the nets that it did
  not change, and how the incremental route treats them at this pin was
  not traced.
- Reproduction: R37 ran in the same folder as R35. Its engine databases
  up to ``3_6_place_repair_timing.odb``, ``4_1_cts.odb`` and
  ``5_2_route.odb`` have R35's MD5 sums (``5_1_grt.odb`` does not, while
  the routed database that follows it does), and they differ from the
  project's build from global placement on. The same inputs thus gave the
  same databases in one folder and not in another; what in the folder
  reaches global placement was not traced.
