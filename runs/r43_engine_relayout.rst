=====================================================================
R43: the engine laid out again from R42's clock tree, and signed off
=====================================================================

R43 lays out the engine at the current RTL (the center of commit 5789f67,
with every waiting single injection held as a bit mask) from global
routing on, and runs ``make signoff NUM_CORES=8 RECORD=1`` on the result.
The engine reached a final database, GDS and views. It is not signed off:
its sign-off reads SIGNOFF OPEN, with setup at SS missed by 50.0 ps on one
endpoint and the ``clk`` port register offset missed at SS and TT. The
tile signed off again.

.. image:: pictures/engine_final_r43.png
   :width: 480

The picture is the engine's final database (``flow/lib/picture.tcl`` on
``6_final.odb``), with the eight largest units in colour.

1 How the run was made
======================

R43 ran in the project's build folder, into which R42's build had been
copied. Synthesis, floorplan, placement and the clock tree are R42's
(commit 6abf8d0): their stamps were unchanged, because no input of those
stages has changed since. The stages from global routing on ran again at
commits 1ede381 to 26754c8 with 8 threads:

- global routing with the layer assignment by resistance
  (``ENABLE_RESISTANCE_AWARE``, commit 1ede381);
- the repair round's route, which now routes again the net of a pin that
  loses its access point (DRT-1231) instead of routing every net again
  from a new global route (commit 1ede381);
- the slew stage, which moves a buffer point out of a macro and frees the
  cells near a buffer that finds no place (commit f027be1);
- two repair rounds in place of one (commit 26754c8).

The tile's repair stage ran again at commit 1ede381, because its script
changed. Its routed database and its LEF, Liberty and scan views came out
byte for byte equal to R42's; only the GDS header's date differs.

R43 is not a clean build: it started from R42's databases, and the first
repair round ran twice, once with one round configured and once as the
first of two, with the same figures.

2 Probe of the layer assignment
===============================

Three global routes of R42's tree database (``4_cts.odb``) at 4 threads,
each estimated afterwards without repair:

=============================  ===============  ===========  =========================
Global route                   Setup at SS      TNS          Guides of nets over 80 um
=============================  ===============  ===========  =========================
stock layer assignment         -130.7 ps        -27,044 ps   M6 119.7 mm, M7 4.0 mm
by resistance                  -29.0 ps         -2,318 ps    M6 172.6 mm, M7 33.0 mm
by resistance, 10% critical    -29.0 ps         -2,318 ps    as above
=============================  ===============  ===========  =========================

With the stock assignment M7 carried 0.6% of its capacity and the worst
paths ran to the far tiles' data inputs. With the assignment by resistance
the worst paths lay inside the center.

3 Engine stages
===============

The flow's own figures, with R42's:

===========================================  ====================  ====================
Stage                                        R42                   R43
===========================================  ====================  ====================
global route, setup and hold after repair    -34.2 ps, +5.0 ps     +10.0 ps, +5.0 ps
global route, overflow                       0                     0
global route stage time                      42 min                18 min
route, violations                            0                     0
round 1, before repair, extracted            -121.7 ps, -18.1 ps   -79.0 ps, -17.5 ps
round 1, repair's own view at its end        -29.5 ps              +10.0 ps
round 1, after its route, extracted          -122.8 ps, -50.4 ps   -71.1 ps, +1.0 ps
round 1, route                               DRT-1231, then 781    0 violations, incremental
round 2, repair's own view at its end        n/a                   +10.0 ps
round 2, after its route, extracted          n/a                   -53.8 ps, +2.3 ps
slew stage, after its route, extracted       stopped (DPL-0036)    -49.6 ps, +2.1 ps
threshold swaps, after                       n/a                   -50.0 ps, +3.4 ps
===========================================  ====================  ====================

Global routing (``5_1_grt``), congestion after repair::

  Layer   Resource   Demand   Usage (%)   Overflow
  M2      3072832    621773   20.23%      0
  M3      3857856    509239   13.20%      0
  M4      2954068    490893   16.62%      0
  M5      2944056    140260    4.76%      0
  M6      1991405    439848   22.09%      0
  M7      2002185     87117    4.35%      0

The first repair round inserted 285 slew buffers, resized 380 cells (350
of them threshold swaps) and added 43 hold buffers, and routed 439 nets
again. The second inserted 30 slew buffers, resized 199 cells and added
one hold buffer. The slew stage split 3 nets; two of its buffer points
fell inside tiles and were moved out, and every buffer found a place. The
swap stage made 2,299 setup swaps, 56 hold swaps and 134 clock leaf swaps,
after which one setup endpoint of 194 stayed under zero.

4 The remaining setup path
==========================

After the swaps (``5_route.odb`` with the slew stage's extraction, read by
a probe with the flow's constraints)::

  u_replay_mux/slice_select[7]$_DFF_P_/CLK   clock arrival 770.3 ps (mean 732.9 ps)
  ... place36030 (BUFx12f), _3760_ (AND2x2), _3761_ (AO21x2) ...
  u_replay_mux/_3761_/Y -> wire49626 (BUFx12)      39.6 ps of wire
  wire49626/Y -> place26881 (BUFx3)                28.3 ps of wire
  place26881/Y -> place26880 (BUFx4f)              77.3 ps of wire, slew 238.9 ps
  ... three more buffers to u_tile_7/act_data[10]
  u_tile_7/clk clock arrival 385.5 ps, library setup time 108.0 ps
  -50.0 ps slack (VIOLATED)

Every other endpoint met setup in the flow. The path runs from the replay
mux in the west band to tile 7 in the south-east corner. Three effects
were read on it:

- The repair rounds see a better path than extraction does. On round 1's
  routed database, a placement estimate of the same path read -13.3 ps
  where extraction read -71.1 ps. The estimate gave the tile clock pin
  445.4 ps against 385.5 ps extracted, the launch clock 850.9 ps against
  769.5 ps, and every long net less capacitance (on the AO21x2's output
  net, 17.1 fF against 20.8 fF, and a wire delay of 25.1 ps against
  35.7 ps). Over the 287 nets of 30 um or more that round 1 routed again,
  extraction read 34.4 ohm and 0.203 fF per um of half-perimeter, against
  the estimate's 32.3 ohm and 0.173 fF per um of wire.
- The repair's new net from wire49626 to place26881 took 105 um of M2 to
  M4 with 58 vias, where the nets that global routing had placed by
  resistance lie on M6 and M7.
- The launch register's leaf, ``clkbuf_leaf_103_clk_regs``, hangs behind
  the far leaf pair ``clock_far_leaf_near_7`` and ``clock_far_leaf_7``,
  which add 116 ps, and clocks ``slice_select[5]`` to ``[7]`` 33 to 37 ps
  after the mean.

Not tried: moving ``slice_select[7]``'s clock pin onto the far trunk
(about 80 ps earlier at SS). Its data input has 333 ps of setup slack, but
its scan output reaches ``slice_select[6]/SI`` with 48.3 ps of hold slack,
so the move would need ``slice_select[6]`` to move with it and a hold
buffer on the next scan link (``u_input/captured_data[896]/SI``, 35.7 ps).

5 Sign-off
==========

``make signoff NUM_CORES=8 RECORD=1`` ran at commit 26754c8 from 21:31 to
22:16 (about 45 minutes; every layout step took 0 s):

===================  ======  ========  ==============================================
Step                 Result  Time (s)  Note
===================  ======  ========  ==============================================
tile_layout          pass    0         up to date
tile_signoff         pass    683       SIGNOFF PASS gemm_tile, 27 passed
tile_floorplan       pass    0
tile_scan_flush      pass    37        every chain flushed
tile_reset_xcheck    pass    5         every control output known after reset
engine_layout        pass    0         up to date
engine_floorplan     pass    0
channels, vt_share   pass    3, 3      SLVT 0.56% (tile), 6.33% (engine)
engine_scan_flush    pass    569       every chain flushed
engine_reset_xcheck  pass    46        every control output known after reset
acceptance           pass    352       latency 15 edges at most, flag at its edge
engine_signoff       fail    2,304     26 passed; failed: slack, clocks, levels
ir_budget            pass    0         1.263% VDD and 1.133% VSS in sum
flat_timing          fail    183       setup -37.0 ps and hold -2.8 ps at SS
===================  ======  ========  ==============================================

The engine's sign-off::

  FAIL  slack   fail setup/func/SS: -0.049975 ns (at least 0), u_replay_mux/slice_select[7]$_DFF_P_/QN
                to u_tile_7/act_data[10]; 1 of 17256 endpoints miss
  FAIL  clocks  fail port_skew/func/SS/clk: 0.060311 ns (at most 0.04445), u_reset/u_sync/rst_n_sync$_DFF_PN0_/CLK
                at 0.7494, mean 0.6891; 21 of 1467 port registers over
                fail port_skew/func/TT/clk: 0.044813 ns (at most 0.04445); 1 of 1467 port registers over
  FAIL  levels  fail gemm_tile: no run of its own has judged this GDS
  SIGNOFF FAIL gemm_engine (not signed off): 26 passed; failed: slack, clocks, levels

Hold was +7.5 ps at SS and +3.4 ps at FF, every slew and capacitance within
its limit (worst slew 89.5 ps at ``u_tile_0/wgt_data[11]`` against 100 ps),
static drop 0.979% on VDD at ``sram_clock_buffer_5`` and 0.857% on VSS,
and DRC, LVS and the routing check passed. The equivalence check passed
with 583 of 25,287 compare points resting on 20,000 random cycles, as the
sign-off command notes.

The check of the levels failed because the engine's sign-off had started
beside the tile's, before the tile's report existed, and power then
counted the tiles by their Liberty alone (94.2 mW). A run of levels, power,
IR, slack and clocks alone (``--out build/signoff/r43_pending``), with the
tile's report in place and the three open items listed in
``signoff/pending``, passed levels, power (266.4 mW, each tile at its own
run's 21.52 mW) and IR, and left slack and clocks open.
``scripts/signoff.sh`` now starts the engine's sign-off after the tile's
(commit 70f677a). The engine's whole sign-off was then run again at
commit 32c5b7b with ``--record``::

  SIGNOFF OPEN gemm_engine (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=9646.3 wire_length_um=1.3206e+06 power_mw=266.43 period_ns=0.889 setup_slack_ns=-0.049975 hold_slack_ns=0.00336 ...

It wrote the engine's 15 figures to ``runs/signoff.csv``.

6 Not run
=========

- The move of ``slice_select[7]``'s clock pin (section 4) was read in a
  probe of the timing only; no layout was changed.
- The cause of the late ``clk`` port registers was not traced.
- The DRT-1231 retry of the repair round did not run in R43, since neither
  round met DRT-1231; it was run once against a stand-in router that fails
  twice.
- The hand-off (``make handoff``) was not run on R43.
