=========================================================
R20: the engine's repair on the routed database, routed
=========================================================

The engine's repair stage was run twice on R19's routed database
(``5_3_routed.odb``, R18's tile views), each time followed by the rest of
``make engine NUM_CORES=8``: R20a at commit 630a1cc and R20b at commit
490e8d8. Before them, scratch probes on the same database (extraction
``5_4_eco_before.spef``, OpenROAD sessions outside the flow) looked for the
cause of R19's overflow. R20b's final database is the one signed off in
section 5.

.. image:: pictures/engine_routed_r20.png
   :width: 480

The picture is R20b's final database.

1 Probes on R19's routed database
=================================

The west pin band, between the die edge and the first SRAM column (x below
11.3 um, y from 32 to 110 um), holds 3,432 BUFx2 cells, of which 2,936 are
hold buffers of the clock tree and global routing stages, beside 278 input
register flops and 459 pins. The probes gave the following.

============================================  =====================================
Probe                                         Result
============================================  =====================================
every wire taken up, global route, no         0 overflow after 14 extra iterations
repair                                        (4 minutes)
the repair's hold step (R19's settings,       1,226 hold buffers, 413 of them at
after the wire repair)                        x below 25 um, y 50 to 100 um
BUFx2 swapped for BUFx2 RVT on the paths of   1,443 swaps (4 undone for setup),
hold misses first, then the hold step, no     hold endpoints 664 to 443, then 543
wire repair                                   hold buffers, 150 of them at x below
                                              25 um, y 32 to 110 um
wires of the changed nets alone taken up      global routing of the 7,364 open nets
(the rest kept)                               around the kept wires: 2,621
                                              overflow; detailed routing stopped at
                                              11,695 violations, 20% into its
                                              first pass
placement estimate for every net, then the    the wire repair chose BUFx6f for
extraction read over it                       1,820 of 2,405 buffers; setup -83.2
                                              to -90.9 ps after it and -100.1 ps
                                              (TNS -383 ps) after setup repair
============================================  =====================================

The input register's hold buffers come from its clock: at FF its leaves
arrive later than the mean arrival that the port budgets count from (the
register of ``act_data[500]`` at 429.1 ps against 368.6 ps), so each input
path takes about 68 ps of hold delay there, while at SS the same register
is 88 ps early (583.3 against 670.9 ps).

R19's hold miss of -106.9 ps (``u_ring/u_status`` into the replay control)
was traced on the same database. The ``u_ring/u_status`` registers sit
under the clock gate ``u_ring/u_status/u_hold_gate``, which hangs from
``clkbuf_leaf_1_clk`` on the tree's first branch. The replay control's
registers sit on the register tree, which starts with seven delay buffers
(``delaybuf_60_clk`` to ``delaybuf_66_clk``, 170 ps at SS) and reaches
their leaf ``clkbuf_leaf_14_clk_regs`` over a 94 ps wire from
``clkbuf_3_6_1_clk_regs``, a buffer that drives 16 leaves on 73 fF (283 ps
slew at the far leaf). The two clock pins arrive at 566 and 838 ps at SS.

2 R20a: BUFx2 swapped for its RVT twin before the hold step
===========================================================

Commit 630a1cc made the repair on the routed database a stage of its own
(its own stamp, restarting from ``5_3_routed.odb``) and added the swap
(``ECO_HOLD_SWAP``, section 1's third probe) to the engine.

===============================  ===================================================
Step                             Result
===============================  ===================================================
before, extracted                setup -83.2 ps, hold -106.9 ps, 120 slew pins
wire and slew repair             2,403 buffers on 2,370 nets
hold                             1,466 swaps (1 undone), 197 hold buffers (R19: 671)
global routing                   0 overflow (R19: 1,632)
detailed routing                 24,643 violations after the first pass, 0 after
                                 the tenth
after, extracted                 setup -154.3 ps (TNS -8.42 ns), hold -14.4 ps,
                                 24 slew pins
===============================  ===================================================

The worst setup path runs from the reset synchronizer
``u_reset/u_sync/rst_n_sync`` to ``res_valid`` through ``wire54398``, a
BUFx2 SLVT that drives 14.5 fF with a 67.6 ps edge. The repair prices the
nets it builds at zero (EST-0027), so the wire repair had chosen the
smallest buffers: of the final netlist's buffers named ``wire`` (from
this repair and the one after global routing), 1,499 are BUFx2 SLVT and
532 BUFx3 SLVT.

3 R20b: the repair's new nets priced
====================================

Commit 490e8d8 gives every net its placement estimate before the
extraction is read (``ECO_PRICE_NEW_NETS``, section 1's last probe), so the
nets that the repair builds or changes are priced.

===============================  ===================================================
Step                             Result
===============================  ===================================================
before, extracted                setup -83.2 ps, hold -106.9 ps, 120 slew pins
wire and slew repair             2,405 buffers on 2,370 nets
setup                            -100.1 ps, TNS -383 ps in the estimate (214 s)
hold                             1,434 swaps, 131 hold buffers
global routing                   0 overflow
detailed routing                 23,967 violations after the first pass, 0 after
                                 the tenth
after, extracted                 setup -105.4 ps (TNS -2.04 ns), hold -31.6 ps,
                                 7 slew pins
===============================  ===================================================

Worst paths after the repair, from the extraction (excerpts)::

  setup, SS  u_reset/u_sync/rst_n_sync (clock 865 ps, leaf clkbuf_leaf_12_clk_regs)
             -> res_valid and 20 u_output_queue endpoints
  hold, FF   u_center/lane_scale[67] (clock 386.4 ps) -> u_center/column_exponent[76]/D
             (clock 524.1 ps: clkbuf_3_6_1_clk_regs -> clkbuf_leaf_23_clk_regs
             is 102.9 ps of wire at FF), -31.6 ps

Setup misses by start and end: ``u_reset`` to ``u_output_queue`` 20,
``u_replay_mux`` to tiles 3, 6, 7 and 2 41, ``u_weight_register`` to tiles
3 and 7 22, ``u_center`` to ``u_center`` 17. Hold misses: ``u_center`` to
``u_center`` 113 (90 on D pins), ``u_ring`` to the replay control 10.

The late clock of both worst paths comes through the register tree's
buffer ``clkbuf_3_6_1_clk_regs``.
The repair takes up every signal wire and routes the whole design again, the
clock nets included, so that net was routed again after the repair had
timed its hold fixes against the old route. Keeping the clock nets' wires
through the repair, and a tree in which no buffer reaches its leaves over
100 ps of wire, are the next changes; neither was tried.

4 Stop and restarts
===================

Two by-hand steps were needed. The stamps of the routed stage of both
levels were written by hand after commit 630a1cc, since the new stage
split changed what the stamps hash while global and detailed routing had
not changed; their dates were set to those of the stage's inputs. After
commit 490e8d8 the first ``make engine`` call began the tile's repair
stage, because the repair script had changed; it was stopped within a
minute, before it wrote a database, and the tile's repair stamp was
written by hand, since the new setting is not set for the tile and its
repair runs as before. The tile's ``logs/5_4_eco.log`` of R18 was
overwritten by that start.

5 Sign-off
==========

``signoff run signoff/gemm_engine.toml -j 10 --out build/signoff/gemm_engine
--record`` was started on R20b's databases, with the build's R18 tile. The
kernel's out-of-memory handler ended it after 19 of its checks, about 19
minutes in, while the tile's build in a separate clone (R21), the flat
timing check and the engine's scan flush ran beside it; its main process
then held 27 GB. The other checks were run in a second call,
``--only mutants,gatesim,routing,power,ir,drc,lvs,sdc,constrained,
exceptions,clocks,levels,goals,faults,record -j 8 --out
build/signoff/gemm_engine_rest``. Neither call wrote the run record, so
``runs/signoff.csv`` keeps the engine's earlier figures.

==================================  ==========================  ==========================
Figure (sign-off)                   R16                         R20
==================================  ==========================  ==========================
setup WNS, func, SS                 -37.8 ps (11 endpoints)     -65.9 ps (143 endpoints,
                                                                TNS -2.27 ns)
output setup, func, SS              in the above                -73.6 ps (3 of 120)
hold WNS, FF                        -1.8 ps                     -30.7 ps (128 endpoints),
                                                                -8.8 ps at TT
slew pins over 0.32 ns, SS          28                          7
port skew, SS                       49.8 ps                     171.6 ps
static IR drop, VDD and VSS         2.72% and 2.36%             0.91% and 1.19% (passed)
routing, LVS, power, gate-level     passed                      passed (gate-level 24 of
                                                                24)
mutants, bench, coverage, equiv     passed (R14)                passed
DRC                                 passed (437 windows)        passed (437 of 2,183
                                                                windows)
power, workload at TT               260.1 mW (R13)              265.8 mW
wire length                         n/a                         1,324,500 um
==================================  ==========================  ==========================

The mutant check passed with one survivor: bit 2 of the constant in
``lane_first ? 9'd0 : running_exponent`` (``rtl/center/row_checker.sv``,
``base_exponent``). By reasoning, not by a proof or a test, it changes
only rows whose largest exponent stays below 4, where the bound is held at
its floor either way; no test was written for it.

Result of the two calls together: every check ran. Electrical, slack,
clocks and levels stay open under their pending rows. The IR check failed
only because the pending row of R14's drop still stood, and the row is now
removed. The goals check of the second call found no bench figures,
since the bench ran in the first call, and the record check failed on the
wire length against R16's recorded figure; neither call wrote a new
record.

The slew misses are the inputs of ``clkbuf_leaf_12_clk_regs`` to
``clkbuf_leaf_15_clk_regs`` (0.40 to 0.41 ns, the far leaves of section
3), ``place28910/A`` (0.425 ns) and two tile inputs at 0.110 and 0.102 ns
against the tile views' 0.100 ns. The port skew's worst register is the
reset synchronizer, at 834.8 ps against a mean of 663.2 ps at SS.

The project's own checks on the same databases: the scan flush passed 18
of 18 items and the reset check 5 of 5; the SLVT share is 3.91% (3,095 of
79,057 cells); flat timing (``scripts/flat_timing.py gemm_engine --jobs
2``) read setup -65.2 ps at SS, hold -30.7 ps at FF and a register clock
skew of 219.5 ps at SS (engine registers 615 to 835 ps, tiles 666 to 702
ps).
