=====================================================================
R32 to R34: clock leaf swaps, a capture clock swap and slew buffers
=====================================================================

R31 left the engine with three open sign-off items: setup -0.5 ps at SS
on ``scan_in[10]`` to ``u_tile_5/scan_in[4]``, port registers up to
55.2 ps from the mean clock arrival at SS against 44.5 ps, and one pin
2.8 ps over the slew limit at SS (``place27792/A``). R32 adds two kinds of
swap to the threshold swap stage, one on the clock leaves and one on a
capture clock buffer. R33 adds a stage of slew buffers between the
repair round and the swaps. R34 is R33's databases signed off again with
the pending list brought up to date. The builds ran in the project's
build; R32 with ``make engine NUM_CORES=4``, R33 with ``NUM_CORES=6``
from the slew stage on. The repair round and everything before it were
not run again.

1 Causes, read on R31's database
================================

Probes read R31's ``5_route.odb`` with sign-off's SS and FF extraction,
the clock tree's constraints (``constraints/gemm_engine_tree.sdc``) and
2 to 4 threads.

- Port skew. Each leaf of ``clk`` was grouped by its driver, with the
  earliest and latest register at each corner against that corner's mean
  of all registers. The early leaves are those of the two gated trees
  (``u_weight_register/weight_clk`` and the clone of
  ``u_input/input_clk``): 44 to 56 ps before the mean at SS, but only 12
  to 33 ps before it at FF. The tree stage's leaf balance
  (``flow/lib/clock_leaf_balance.tcl``) counts both corners on average,
  so it leaves a corner split of this kind in place. The latest port
  register is 31.5 ps after the mean at FF.
- A BUFx12 leaf driver taken from LVT to RVT added 6.3 ps at SS and
  2 ps at FF. 77 such swaps on the leaves under -38 ps at SS brought the
  earliest leaf from -56.4 to -50.1 ps, so some leaves need two or three
  cells, which their own delay buffers provide.
- Setup. The three buffers on ``scan_in[10]`` to
  ``u_tile_5/scan_in[4]`` are SLVT already. ``u_tile_5/clk`` is driven by
  ``tile_clock_column_1``, which also drives ``u_tile_1/clk``; at RVT it
  left no endpoint under +5 ps at either corner, on the flow's
  extraction (-1.7 ps before).
- Slew. ``place27792/A`` is 145 um of routed wire from its driver
  ``place27793`` (BUFx6f, SLVT) and reads 322.8 ps at SS. The load at
  LVT read 321.9 ps, at RVT 321.0 ps: no twin of the same outline brings
  it under 320 ps, so the net needs a buffer and a route.

2 Changes
=========

- ``flow/lib/eco_swap.tcl``: before the setup swaps, a leaf of
  ``ECO_SWAP_CLOCK`` whose earliest register is more than
  ``ECO_SWAP_CLOCK_TARGET`` before the mean at SS takes the slower twin
  (SLVT to LVT, LVT to RVT) on its driver or on a buffer that feeds the
  driver alone, one cell a leaf a round, up to six rounds. Blocks keep
  their clock pins. After the setup swaps, an endpoint still under the
  setup target takes the slower twin on the buffer that drives its
  capture clock pin; the swap stays only if fewer endpoints are then under
  the setup target at SS and no more under the hold guard at FF. The hold
  swaps come last.
- ``flow/gemm_engine/config.mk``: ``ECO_SWAP_CLOCK = clk`` and a target
  of 38 ps, 6.5 ps inside sign-off's 44.5 ps, since the stage's offsets
  read up to 3.3 ps off sign-off's.
- ``flow/lib/eco_slew.tcl`` (new, R33): on the repair round's database
  and extraction, each net with a load over ``ECO_SLEW_LIMIT`` (300 ps)
  at SS gets a buffer (``ECO_SLEW_BUFFER``, BUFx6f SLVT) halfway between
  its driver and those loads, placed around the locked rest. Every net
  keeps its guides, the split nets get new ones from a global route, and
  every signal wire is then taken up and routed again in the guides.
- ``Makefile``: a level whose config has a section "Slew buffers" runs
  that stage after its last repair round and before the swaps, which
  then read its extraction; stamps as for the swaps.

Two trials of a slew stage that routed only the split net (4 threads,
outside the build) did not finish. On R32's swapped database the first
pass of detailed routing met 34 violations and stopped ten minutes in on
a pin without an access point (DRT-1231,
``u_center/u_check_sum/u_level2/_101_/A``), the pin on which R27's second
repair round had stopped. The net's pins, cells and masters were as
routed, and only its wire had been reworked by the repair round's
detailed routing (a probe compared it in ``5_3_routed.odb`` and
``5_4_eco.odb``). On
the repair round's database the first pass met the same 34 violations by
its middle, and the trial was stopped. The stage therefore routes every
net again in the kept guides, as ``signoff help closing`` suggests.

3 R32: clock leaf and capture swaps
===================================

The same stage, first run on R31's round in a folder outside the build,
gave the build's figures:

=====================================  ==========================
Swap stage (flow, R32)                 figures
=====================================  ==========================
clock leaf swaps                       111 cells, BUFx12 LVT to RVT,
                                       in five rounds; mean at SS
                                       743.7 to 746.2 ps; earliest
                                       leaf -39.4 ps (no cell left on
                                       its chain)
after them                             setup -31.2 ps (54 endpoints
                                       under 0), hold -3.8 ps at FF
                                       (6 endpoints)
setup swaps                            727 cells to SLVT, 1 back
capture swap                           ``tile_clock_column_1`` to
                                       RVT, kept (endpoints under
                                       +5 ps: 1 to 0)
hold swaps                             155 cells, 1 back
after the swaps                        setup +5.1 ps, hold +4.4 ps
=====================================  ==========================

``signoff run signoff/gemm_engine.toml -j 7 --out
build/signoff/gemm_engine_r32`` ran every check in 65 minutes: SIGNOFF
FAIL, 27 passed, failed slack and clocks, open electrical. Slack and
clocks failed only on their pending rows, which no longer had a miss
under them; the slew pin was unchanged.

4 R33: slew buffers before the swaps
====================================

The slew stage split one net, ``net27792``, with a buffer at (284.4,
108.5) um. Detailed routing of every net in the kept guides went to 0
violations in 33 minutes on 6 threads. On the stage's own extraction,
before the swaps: setup -28.9 ps and hold -0.7 ps, and no cell pin over
300 ps at SS; the one entry over it was the output port ``scan_out[14]``
(357.7 ps), which sign-off's slew check did not list. The swaps then took 107 clock
cells to RVT (earliest leaf -38.9 ps), 711 cells to SLVT for setup,
``tile_clock_column_1`` to RVT again, and 138 cells for hold, leaving
setup +5.3 ps and hold +5.3 ps on the flow's extraction.

``signoff run signoff/gemm_engine.toml -j 9 --record --out
build/signoff/gemm_engine_r33`` ran every check in 54 minutes: SIGNOFF
FAIL, 26 passed, with slack, clocks and electrical failing only on their
pending rows, under which nothing failed any more.

==================================  ==========================  ==========================  ==========================
Figure (sign-off)                   R31                         R32                         R33
==================================  ==========================  ==========================  ==========================
setup WNS, func, SS                 -0.5 ps (``scan_in[10]``    +3.6 ps                     +2.9 ps (``scan_in[8]`` to
                                    to ``u_tile_5/scan_in[4]``)                             ``u_tile_4/scan_in[4]``)
hold WNS at SS, TT, FF              +7.8, +8.2, +6.0 ps         +16.6, +10.2, +4.4 ps       +16.1, +10.2, +5.3 ps
port skew at SS, TT, FF             55.2 (330 of 1,464 over     39.4, 34.6, 33.4 ps         39.5, 34.5, 33.2 ps
                                    44.5 ps), 39.3, 31.5 ps
slew pins                           1 at SS (place27792/A,      the same                    none (worst
                                    0.3228 ns)                                              ``u_tile_6/wgt_data[105]``,
                                                                                            0.0925 ns against 0.100)
clock skew (sign-off's figure)      180.1 ps                    161.9 ps                    162.9 ps
static IR drop, VDD and VSS         0.892% and 0.881%           the same                    0.893% and 0.880%
power, workload at TT               265.2 mW                    265.1 mW                    265.2 mW
standard cells, wire length         76,722, 1,284,355 um        the same                    76,723, 1,283,919 um
DRC, LVS, routing, gate-level,      passed                      passed                      passed
mutants, bench, coverage, equiv
==================================  ==========================  ==========================  ==========================

The worst setup path of R33 (excerpt of ``timing/func/SS/setup.rpt``)
is again a scan input into a tile, now tile 4 on
``tile_clock_column_0``, which the stage left at LVT::

  scan_in[8] -> u_tile_4/scan_in[4], +2.9 ps
    input external delay 444.5 ps on u_center/column_rows[236] (clock
    744.9 ps); wire26990 (BUFx10, SLVT) 24.6 ps, wire51430 (BUFx16f,
    SLVT) 31.6 ps, place36971 (BUFx12f, SLVT) 94.5 ps, wire 11.6 ps;
    tile clock pin 399.2 ps after the edge, library setup 100.2 ps

The project's own checks on R33's final database: scan flush 18 of 18
(``scripts/scan_flush.py``, 1,017 s), reset check 5 of 5, SLVT share
5.15% (3,955 of 76,723 cells), IR sum 1.177% on VDD and 1.156% on VSS
against 3%. Flat timing (``scripts/flat_timing.py gemm_engine --jobs 2``,
on R33's sign-off extraction of both levels) passed 33 items and failed
5, as in R31: hold -2.5 ps at FF on 3 endpoints inside tiles 6, 7 and 3
(``u_beat_select/beat_weights[48]`` to ``wgt_data_q[105]``, TNS -6.5 ps),
and register clock skew of 162.9 ps at SS and 140.8 ps at FF against
40 ps (R31: 180.1 and 146.5 ps); flat setup is met (+7.5 ps at SS).

5 R34
=====

With the three engine rows taken out of the pending list, ``signoff run
signoff/gemm_engine.toml -j 7 --record --out build/signoff/gemm_engine_r34``
ran every check on R33's databases in 71 minutes: SIGNOFF PASS, 29
passed, not applicable frozen, antenna, rebuilt, faults and record. Its
figures are R33's; the gate-level check ran 24 of 24 runs on the final
netlists, and the mutant check caught 96.7% of its mutants and 95.0% of
the control set, with the two survivors that ``formal/`` proves
equivalent. A first R34 run, a rebuild check and a flat timing run
stopped when the disk filled (``errno=28`` as DRC wrote a window); older
sign-off folders were removed and all three were started again.

Commit bf0a319 changed only a comment of ``flow/lib/eco_slew.tcl`` after
R33's build, which changes the stage's stamp. ``make engine
NUM_CORES=6`` in a clean clone of bf0a319, on a copy of the build, ran
the slew stage, the swaps and the final stage again: ``5_5_slew.odb``,
``5_route.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def`` came
out with R33's MD5 sums, and the same holds for the tile's LEF and three
Liberty views, which the clone wrote again. The project's build was then
brought level with that copy (``rsync -a -c``: the same files, with the
copy's stamps and dates), and ``make -n engine`` and ``make -n tile`` find
nothing to do.

Commit 68ae371 corrected that comment again (the net of the DRT-1231 pin
had kept its pins and cells, not its wire), which changes the stamp once
more. The same rebuild under it was started in the clone and stopped at
landing, in the second pass of detailed routing; its first two passes
left 22,725 and 3,713 violations, as R33's did. The project's build
therefore holds bf0a319's stamps, and ``make engine`` at 68ae371 runs the
slew stage, the swaps and the final stage again.

.. image:: pictures/engine_routed_r33.png
   :width: 480

The picture is R33's final engine database (``flow/lib/picture.tcl`` on
``6_final.odb``).
