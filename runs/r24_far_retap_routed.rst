=====================================================================
R24 to R26: far clock groups fed from higher in the engine's tree
=====================================================================

R23's trial of the engine's clock tree went to main and was carried
through routing to a sign-off run. The engine was built from its clock
tree stage on R18's tile views in a separate clone with its own build
folder, whose placement database is the build's (``3_place.odb`` has the
same MD5 sum), with ``make engine`` at a fixed thread count.

- Commit b5d76c7 brings back R22's far clock buffer pairs
  (``flow/lib/clock_far_sinks.tcl``) and adds ``flow/lib/clock_far_retap.tcl``
  and the leaf balance on the global route's parasitics, as in the R23
  trial, with a retap tolerance of 30 ps. The engine's clock tree stamp
  now hashes ``ring_clock_root.tcl`` and ``clock_far_retap.tcl``.
- Commit b663890 sets the tolerance to 15 ps, after R24.

1 R24: a tolerance of 30 ps
===========================

R24 (``NUM_CORES=10``) took the same retap decisions as R23 except one.
The first branch's 1,056 registers (``clock_far_leaf_near_9``), 20.5 ps
after the clk mean at SS on the global route, were left where they were.
At global routing, after repair, setup came out 7.7 ps worse than R23's:

===============================  ======================  ======================
Figure (flow, global routing)    R23 (20 ps)             R24 (30 ps)
===============================  ======================  ======================
setup WNS, SS, before repair     -140.5 ps (1,358        -145.2 ps (1,443
                                 endpoints)              endpoints)
setup WNS, SS, after repair      -24.6 ps (TNS -74.9     -32.3 ps (TNS -162.7
                                 ps, 9 endpoints)        ps, 11 endpoints)
hold WNS, before repair          -103.7 ps               -91.7 ps
overflow                         0                       0
===============================  ======================  ======================

R24 was stopped during the hold repair of global routing. The tolerance
went to 15 ps, which takes the same decisions as R23's 20 ps, and R25 was
started at 8 threads, the count that R23 ran at.

2 The ring's status branch
==========================

R23 read two far groups of the ring's status branch 614 to 759 ps after the
clk mean at SS. A probe on R23's global routing database (``report_checks``
with the global route's parasitics, outside the flow) traced it. The
branch's clock gate, ``u_ring/u_status/u_hold_gate``, is placed beside its
enable's driver in ``u_ring/u_config``, south of tile 1 at (273.1, 238.0)
um, and 37 of its 38 registers lie on the north edge at y = 356 to 361 um,
117 um away across the tile. Its clock comes from a leaf buffer at (98.0,
322.8) um, west of tile 0. The branch thus holds three long wires:

=======================================  ==============  ==============
Wire (global route, FF)                  Delay           Slew at load
=======================================  ==============  ==============
clock_far_leaf_near_0 to                 55.5 ps         167 ps
clock_far_leaf_0
u_hold_gate/wire38861 to                 78.2 ps         235 ps
clock_far_buffer_2
clock_far_leaf_near_10 to                 40.0 ps         121 ps
clock_far_leaf_10
=======================================  ==============  ==============

The reading is therefore real and not an error of the script's arrival
query; it is about twice these figures at SS. The retap cannot correct it,
because the lateness lies below the clock gate, where the script stops. The
hold repair of global routing buffers the paths into these registers
(``held_word[1]/SI``, ``held_word[15]/D``).

3 R25: the engine routed and repaired
=====================================

R25 (``make engine NUM_CORES=8``, commit b663890) repeated R23's clock tree
stage and global routing to the line: the same retap log, setup -24.6 ps
and hold -26.7 ps after the repair of global routing. It then went on to
detailed routing, the repair on the routed database, the final stage and
the views. Figures of the flow, with R19 and R20b (the build before this
run) beside it:

=================================  ============================  ============================
Stage (flow)                       R19 and R20b                  R25
=================================  ============================  ============================
far groups (clock tree stage)      none                          12 groups, 7 fed from higher
                                                                 in the tree
clk leaf delay buffers             967 in front of 494 of 587    1,123 in front of 463 of
                                   leaves                        587 leaves
clock tree, after repair           setup +3.7 ps, hold +4.7 ps   setup -12.0 ps, hold -1.4 ps
global route, after repair         setup -84.1 ps (TNS -301.2    setup -24.6 ps (TNS -74.9
                                   ps, 7 endpoints), hold +5.0   ps, 9 endpoints), hold -26.7
                                   ps, 0 overflow                ps, 0 overflow
detailed routing                   23,967 violations after the   22,086 after the first pass,
                                   first pass, 0 after the       0 after the seventh
                                   tenth
repair stage, before               setup -83.2 ps (TNS -1.12     setup -42.7 ps (TNS -0.57
                                   ns), hold -106.9 ps, 120      ns), hold -42.3 ps, 121
                                   slew pins                     slew pins
repair, before rerouting           n/a                           setup +10.1 ps, hold +1.9 ps
hold step                          1,434 swaps, 131 buffers      669 swaps
repair stage, after                setup -105.4 ps (TNS -2.04    setup -73.3 ps (TNS -3.89
                                   ns), hold -31.6 ps, 7 slew    ns), hold -12.7 ps, 14 slew
                                   pins                          pins
=================================  ============================  ============================

The repair on the routed database met setup and hold on its own estimate
(3,586 new or resized cells) and lost 83 ps of setup when every net was
routed again. Its extraction after routing (-73.3 ps) equals sign-off's
figure to the picosecond.

.. image:: pictures/engine_routed_r25.png
   :width: 480

The picture is R25's final engine database.

4 R25 sign-off
==============

``signoff run signoff/gemm_engine.toml -j 12 --record --out
build/signoff/gemm_engine`` in the clone, on R25's databases with R18's
tile; every check ran, in 52 minutes. The clone's build folder held no
sign-off run of the tile, so the level check failed and the power check
read no power for the tiles (94.2 mW in all). Both were run again in the
project's build, where the tile's R22 run stands, after R25's engine
databases had been moved there (``make -n engine`` then had nothing to
do): ``signoff run signoff/gemm_engine.toml -j 8 --only power,levels
--record --out build/signoff/gemm_engine_r25_power``. The IR check was
run again there as well (``--only ir``) and gave the same drop. The
figures below are those of the first two calls.

==================================  ==========================  ==========================
Figure (sign-off)                   R20                         R25
==================================  ==========================  ==========================
setup WNS, func, SS                 -65.9 ps (143 endpoints,    -73.3 ps (237 endpoints,
                                    TNS -2.27 ns), -73.6 ps at  TNS -4.04 ns)
                                    the outputs
hold WNS                            -30.7 ps at FF (128         -12.7 ps at SS (2
                                    endpoints), -8.8 ps at TT   endpoints), -9.6 ps at TT,
                                                                -8.0 ps at FF (52
                                                                endpoints, TNS -0.15 ns)
port skew, SS                       171.6 ps (38 of 1,464 over  55.0 ps (294 of 1,464 over
                                    44.5 ps)                    44.5 ps)
slew pins, SS                       7                           14 (3 at TT, 2 at FF)
static IR drop, VDD and VSS         0.91% and 1.19%             0.88% and 0.88%
power, workload at TT               265.8 mW                    266.4 mW
wire length                         1,324,500 um                1,305,240 um
levels                              failed (tile)               passed
DRC, LVS, routing, gate-level,      passed                      passed (DRC in 3 of 3 items,
mutants, bench, coverage, equiv                                 gate-level 24 of 24)
==================================  ==========================  ==========================

Worst paths (excerpts of ``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt`` and the electrical check)::

  setup, SS  u_weight_register/dist_wgt_data[30] (clock 742.8 ps, behind
             the weight gate, clock_far_leaf_near_6 and clock_far_leaf_6,
             79 ps of trunk) -> u_tile_7/wgt_data[30] (tile clock pin
             390.3 ps), data 725.6 ps across the die, -73.3 ps
  setup, SS  u_input/captured_data[387] -> u_tile_3, -71.9 ps
  setup, SS  u_replay_mux/slice_select[7] -> u_tile_7, -65.4 ps
  hold, SS   u_weight_register/dist_wgt_data[135] -> dist_wgt_data[27]/SI,
             -12.7 ps
  hold, FF   u_ring/u_config/clear_toggle -> clear_seen, -8.0 ps
  skew, SS   u_weight_register/dist_wgt_data[248] at 635.9 ps against a
             mean of 690.9 ps
  slew, SS   u_tile_4/scan_in[0] 0.200 ns and u_tile_2/wgt_data[61]
             0.148 ns against 0.100 ns

Against R20, hold is 18 ps better, the worst port register is 117 ps
nearer the mean, and the north-edge registers no longer set the worst
paths. The worst setup path is 7.4 ps worse than R20's worst register
path and 0.3 ps better than its output miss, and setup TNS nearly
doubled; the output paths of R25 were not read apart from the rest: the misses are
now tile inputs driven from registers on the west side of the die
(``u_weight_register``, ``u_input``, ``u_replay_mux``) into tiles 3 and 7,
whose data crosses the die in over 700 ps. The register tree is no longer
the main cause there; the placement of those registers and their fan-out
to eight tiles is. The skew limit now fails on many registers by a few
picoseconds (294 over, worst 55.0 ps) rather than on a few registers by a
lot (38 over, worst 171.6 ps). The slew misses are tile inputs of the
scan chains and the weight bus.

The project's own checks on the R25 build, in the clone: the scan flush
passed 18 of 18 items (``scripts/scan_flush.py``), the reset check 5 of 5
(``scripts/reset_xcheck.py``), and the SLVT share is 4.15% (3,273 of
78,781 cells, ``scripts/vt_share.py``). Flat timing
(``scripts/flat_timing.py gemm_engine --jobs 2``, on the run's extraction
and R22's tile extraction) passed 30 items and failed 8: setup -65.8 ps
at SS (123 endpoints), hold -12.7 ps at SS, -8.0 ps at FF and -7.8 ps in
shift at FF, and register clock skew of 148.4 ps at SS and 114.5 ps at
FF against 40 ps. The IR sum (``scripts/ir_budget.py``, in the project's
build) passed at 1.167% on VDD and 1.155% on VSS against 3%.

5 R26: trial, clock gates moved to their registers
==================================================

Section 2 showed a clock gate placed 117 um from its registers. Eight of
the engine's 30 gates lie more than 40 um from the centre of their loads
at placement, ``u_input/u_input_gate`` (1,064 loads) by 246 um and
``u_weight_register/u_weight_gate`` (267 loads) by 199 um. The trial
``flow/lib/clock_gate_place.tcl`` moves each of them to that centre and
legalizes before the clock tree is built, so that the long wire is on the
enable, which has a whole cycle. It was built from the clock tree stage to
global routing in a third clone (``make engine-grt NUM_CORES=6``). Its
commit, f51920f, is on the branch ``r26-clock-gate-place`` and not on
main.

=================================  ==============================  ==============================
Figure (flow)                      R25                             R26
=================================  ==============================  ==============================
u_ring/u_status groups, retap      614 and 759 ps after the mean   373 and 493 ps after the mean
clock tree, after repair           setup -12.0 ps, hold -1.4 ps    setup -29.9 ps, hold +0.2 ps
global route, before repair        setup -140.5 ps (1,358          setup -120.0 ps (1,603
                                   endpoints), hold -103.7 ps      endpoints), hold -66.7 ps
global route, after repair         setup -24.6 ps (TNS -74.9 ps,   setup -50.8 ps (TNS -341.8
                                   9 endpoints), hold -26.7 ps     ps, 12 endpoints), hold +5.0
                                                                   ps
overflow                           0                               0
=================================  ==============================  ==============================

Hold at global routing is met, but setup is 26 ps worse. The status
branch stays late: its gate, now on the north edge, is still fed from a
leaf buffer west of tile 0, and the one status register placed in the
middle channel (``held_word[1]``) is now the far one. The trial was not
routed and is not adopted.

6 Open
======

- The setup misses are tile inputs fed across the die from the west
  side's registers. Candidates are a pipeline or a placement of
  ``u_weight_register``, ``u_input`` and ``u_replay_mux`` nearer the
  tiles they feed, within the latency the specification allows.
- The repair on the routed database takes every wire up and routes again.
  It met setup on its own estimate and lost 83 ps when routed; keeping the
  wires of untouched nets, the clock nets first, was not tried.
- The gated branches' clock sources (section 2, section 5) need the
  tree builder to see the gates' positions, or a trunk per gate.
