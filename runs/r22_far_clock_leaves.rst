=====================================================================
R22: tile signed off with the engine's clock driver; far clock leaves
=====================================================================

Two changes, each judged on its own level.

- Tile (commit f7e71fe): the sign-off constraints drive the tile's clock
  port with ``BUFx8_ASAP7_75t_L`` in place of ``BUFx2_ASAP7_75t_R``. R18's
  tile layout was signed off again with it; nothing was rebuilt.
- Engine (commit 0cb6711): ``flow/lib/clock_far_sinks.tcl`` gives every
  group of clock buffers more than 100 um from their driver a buffer pair.
  The engine was built again from the clock tree stage on R18's tile views
  (``make engine NUM_CORES=8``) and signed off. It came out worse than
  R20b, and the change was taken back (section 3).

.. image:: pictures/engine_routed_r22.png
   :width: 480

The picture is R22's final engine database.

1 Tile: the clock port's driving cell
=====================================

R18's miss of -3.5 ps was on input-port paths, where the clock port's
driving cell gave 13.7 ps of the early and late spread at SS (R18, R21).
R21 showed that sign-off asks for a driving cell on the clock port too. In
the engine, each tile's clock pin is driven by ``BUFx12_ASAP7_75t_L`` of
the tile clock trunk (``flow/gemm_engine/tile_clock_tree.tcl``), and
sign-off takes drivers of drive 8 at most, so the sign-off constraints
(``gemm_tile_func.sdc``, ``gemm_tile_shift.sdc``) and the port entry of
``signoff/gemm_tile.toml`` now name ``BUFx8_ASAP7_75t_L`` for the clock
port. The flow constraints keep ``BUFx2_ASAP7_75t_R`` on every input, the
clock port included, so the flow still builds against the weaker driver
and the layout is R18's (``make -n tile`` has nothing to do).

``signoff run signoff/gemm_tile.toml -j 6 --record`` on R18's databases:

==============================  ===================  =====================
Figure (sign-off)               R18                  R22
==============================  ===================  =====================
setup WNS, func, SS             -3.5 ps              +1.2 ps
hold WNS, FF                    +0.2 ps              +3.3 ps
result                          failed: slack        SIGNOFF PASS, 26
                                                     checks passed
==============================  ===================  =====================

Worst paths (excerpts of ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``)::

  setup, SS  act_data[87] (in, reference clock 281.7 ps + 650 ps)
             -> act_data_q[87] (clock 1131.8 ps), +1.2 ps
  hold, FF   act_data[98] -> act_data_q[98], +3.3 ps

The first call (``--out build/signoff/gemm_tile_r22``) failed only on the
pending row of R18's miss, which then had nothing under it; the row was
removed and the second call passed. The early constraint check of CI
(``--early build/gemm_tile/results/3_3_place_gp.odb``) passed 20 of 20
constraint items with the new driver.

2 Engine: clock buffers far from their driver
=============================================

R20's sign-off traced the engine's clock misses to
``clkbuf_3_6_1_clk_regs``. It sat south of tile 1 and drove four leaf
buffers on the north edge, 115 to 145 um away across the tile, beside
twelve near ones. At sign-off's extraction the far leaves were behind 5.4
to 6.2 kohm of wire (the near ones 0.4 to 1.8 kohm), on a net of 47 fF.
The script now groups clock buffer loads more than 100 um from their
driver (groups of 50 um) and gives each group one buffer at the driver,
which takes the long wire off the driver's net, and one at the group's
centre. A threshold of 80 um was tried on R20's clock tree database first
and gave 26 groups; 100 um gave 18 there and 12 in the build.

Figures of the flow (its own constraints, which time scan enable; the
clock tree stage in the placement estimate, global routing in the global
route's estimate, the repair stage on the flow's extraction). R19 and R20b
ran the same stages before the change:

=================================  ============================  ============================
Stage (flow)                       R19 and R20b                  R22
=================================  ============================  ============================
far groups (clock tree stage)      none                          12 groups, 24 buffers
clk leaf delay buffers             967 in front of 494 of 587    1,123 in front of 452 of
                                   leaves                        587 leaves
engine register mean, slow         718.6 ps                      763.4 ps
clock tree, after repair           setup +3.7 ps, hold +4.7 ps   setup -24.0 ps, hold +4.8 ps
global route, after repair         setup -84.1 ps (TNS -301.2    setup -108.0 ps (TNS -1,179
                                   ps, 7 endpoints), hold +5.0   ps, 250 endpoints), hold
                                   ps, 0 overflow                +5.0 ps, 0 overflow
repair stage, before               setup -83.2 ps (TNS -1.12     setup -90.8 ps (TNS -0.63
                                   ns), hold -106.9 ps, 120      ns), hold -84.4 ps, 212
                                   slew pins                     slew pins
hold step                          1,434 swaps, 131 buffers      700 swaps, 80 buffers
detailed routing                   23,967 violations after the   22,433 after the first pass,
                                   first pass, 0 after the       0 after the eighth
                                   tenth
repair stage, after                setup -105.4 ps (TNS -2.04    setup -91.9 ps (TNS -2.41
                                   ns), hold -31.6 ps, 7 slew    ns), hold -28.5 ps, 11 slew
                                   pins                          pins
=================================  ============================  ============================

The worst path at global routing (``report_checks`` on ``5_1_grt.odb``
with the global route's parasitics, a probe outside the flow)::

  setup, SS  u_reset/u_sync/rst_n_sync -> wgt_ready, -108.0 ps
             launch clock: clkbuf_3_6_1_clk_regs/Y 742.2 ps,
             clock_far_leaf_near_8/Y 789.5 ps (39.8 fF of trunk),
             clock_far_leaf_8/Y 922.3 ps, clkbuf_leaf_12_clk_regs/Y 960.8 ps,
             register clock 964.6 ps; the output's reference register
             clock 825.6 ps

The pair took the long wire off ``clkbuf_3_6_1_clk_regs``, but the trunk
between its two buffers still runs round tile 1 and takes 133 ps at the
global route's estimate, so the north-edge registers stay late. The
clock tree stage balances on the placement estimate, which prices clock
wire at M5's resistance along the Steiner length across the tile; by
reasoning, not by a probe, it sees far less of that trunk. The register
mean rose by 45 ps, with 1,123 leaf delay buffers against R19's 967. The second worst path at
global routing had the same cause in another group: ``u_replay_mux``'s
select register, behind ``clock_far_leaf_3`` and a leaf delay buffer that
the estimate had judged early, launched at 946.4 ps into tile 7 (-101.1 ps).


3 Engine sign-off
=================

``signoff run signoff/gemm_engine.toml -j 5 --record --out
build/signoff/gemm_engine`` on R22's databases with R18's tile, beside the
R23 trial, the own scan and reset checks and a CI dry run; every check ran in
the one call (119 minutes, the deck's 437 windows most of it).

==================================  ==========================  ==========================
Figure (sign-off)                   R20                         R22
==================================  ==========================  ==========================
setup WNS, func, SS                 -65.9 ps (143 endpoints,    -84.6 ps (125 endpoints,
                                    TNS -2.27 ns)               TNS -2.19 ns)
output setup, func, SS              -73.6 ps (3 of 120)         -98.8 ps (6 of 120)
hold WNS                            -30.7 ps at FF, -8.8 ps     -24.7 ps at FF (46
                                    at TT                       endpoints), -22.0 ps at
                                                                TT, -20.4 ps at SS
port skew, SS                       171.6 ps (38 of 1,464 over  162.3 ps (1,062 of 1,464
                                    44.5 ps)                    over)
slew pins, SS                       7                           11
static IR drop, VDD and VSS         0.91% and 1.19%             0.91% and 0.88%
power, workload at TT               265.8 mW                    266.8 mW
wire length                         1,324,500 um                1,303,200 um
levels                              failed (tile)               passed; failed only on
                                                                the pending row
DRC, LVS, routing, gate-level,      passed                      passed
mutants, bench, coverage, equiv
==================================  ==========================  ==========================

Worst paths (excerpts of ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``)::

  setup, SS   u_replay_mux/slice_select[7] (clock 820.0 ps, behind
              clock_leaf_delay_1029 and the pair clock_far_leaf_near_3,
              clock_far_leaf_3) -> u_tile_7/act_data[22], -84.6 ps
  output, SS  u_reset/u_sync/rst_n_sync (clock 891.7 ps: clkbuf_3_6_1_clk_regs
              684.5, clock_far_leaf_near_8 725.3, clock_far_leaf_8 853.9)
              -> res_valid, -98.8 ps
  hold, FF    u_ring/u_status/held_word[27] -> u_replay_control/
              replay_count[12]/SI, -24.7 ps
  slew, SS    u_tile_4/scan_in[4] 0.462 ns and u_tile_7/scan_in[4] 0.250 ns
              against 0.100 ns, u_tile_6/wgt_data[247] 0.145 ns, five
              u_input pins 0.327 to 0.353 ns against 0.320 ns

The pairs moved the late registers by a few picoseconds: the trunk
between ``clock_far_leaf_near_8`` and ``clock_far_leaf_8`` takes 129 ps
at sign-off, about what the old wire took. Hold improved by 6 ps, but
setup, the outputs, the slew count and, above all, the port skew count
got worse: the leaf balance, on the placement estimate, delayed more
leaves and moved the register mean, so that 1,062 port registers lie more
than 44.5 ps from it at SS. The project's own checks on the same build:
the scan flush passed 18 of 18 items and the reset check 5 of 5, and the
SLVT share is 5.28% (4,152 of 78,627 cells); flat timing and the IR sum
were not run on R22.

The pairs were taken back (commit 4dc3db9) and R20b's engine databases,
kept outside the project since R22 began, were copied back into the
build folder by hand; ``make -n engine`` then had nothing to do. The
R22 engine build and its sign-off reports are kept outside the project.
The run wrote its engine figures to ``runs/signoff.csv``; since the build
is R20b's again, the engine rows were put back as they were before the
run (R16's figures, as after R20). The tile's rows are R22's. The
engine's pending row for its level check was removed, since the tile now
passes sign-off and R22's level check failed only on that row.

