=====================================================================
R29 to R31: threshold swaps after the engine's repair round
=====================================================================

R28 left the engine 19.5 ps short of setup at SS, 4.4 ps short of hold at
FF and 13 pins over the slew limit, and a second repair round on the
routed database had no working form (R27 record, section 4). R29 adds a
stage of threshold swaps after the round, which moves no cell and no
wire; R30 also keeps every buffer in the round's setup repair, and R31
makes the swaps a stage of their own that reads the constraints afresh.
All three were built in the project's build with ``make engine
NUM_CORES=4``; R30 and R31 were run through sign-off.

1 Probes on R28's database
==========================

Probes (``flow/lib/eco_swap.tcl`` and small scripts outside the flow,
2 to 4 threads) read R28's ``5_route.odb`` with its repair's extraction
(``5_4_eco_after.spef``):

- Read once for both corners, as the repair script reads it, the SPEF
  gave hold -0.6 ps at the fast corner, on input ports. Read for each
  corner by name (``read_spef -corner``), it gave -4.4 ps on
  ``u_center/column_rows[73]`` to ``check_shift[23]/SI``: sign-off's
  figure and endpoint. ``signoff help closing`` names the same 6 ps
  difference on another design. The swap stage reads the SPEF for each
  corner; the repair script still reads it once.
- The R27 probe's unexplained -1,332.7 ps came back in the first probe
  of the stage (SPEF read once): after 135 setup and 284 hold swaps,
  ``report_worst_slack`` read -1,315.4 ps and ``report_tns`` -14.2 ns,
  while ``find_timing_paths`` in the same session found no endpoint under
  zero, and a new session on the written database read +3.05 ps setup
  and +3.15 ps hold, TNS 0. It is a stale reading of the swapping
  session; the stage now computes the delays again
  (``sta::delays_invalid``) before it reports.
- With the per-corner SPEF, 135 LVT cells to SLVT (setup target +3 ps)
  and 165 hold swaps (SLVT to LVT, LVT to RVT, hold target +6 ps) left
  setup +3.05 ps and hold +2.32 ps. Four hold endpoints under +6 ps had
  no cell left to swap.
- 11 of R28's 13 slew pins sit on nets that the round's setup repair made
  by removing a buffer: a probe compared the pins of each of the 13 nets
  with the same net in the routed database before the round, and the
  other two nets (``u_tile_4/scan_in[0]`` and ``u_tile_5/scan_in[4]``)
  were unchanged. Before the round, ``wire51093`` drove
  ``place27793``; after it, ``place27793`` was gone and ``wire51093``
  reached ``place27792`` across the old span (0.437 ns at its input
  against 0.32 ns). ``place28870`` (before ``u_tile_2/act_data[18]``,
  0.214 ns against the tile views' 0.100 ns) and ``place32465``'s load
  ``place32464`` went the same way. The repair prices such a net by its
  placement estimate and routes it afterwards.

2 Changes
=========

- ``flow/lib/eco_swap.tcl`` (new): on the last round's ``5_route.odb``
  and extraction, LVT cells on a path under the setup target become SLVT;
  then on a path under the hold target at the fast corner, SLVT cells
  become LVT and LVT cells RVT, as many as the miss needs at 3 ps a cell,
  nearest the endpoint first. A swap goes back if it leaves less than the
  hold guard (setup swaps) or the setup guard (hold swaps) at the cell's
  output. A twin must have the master's outline and pin shapes, so the
  routed wires stay valid. ``ECO_SWAP_BARRED`` keeps the RVT XOR, XNOR and
  half-adder cells out: their FF views hold arcs that the SS views lack
  (STA-1111 as the libraries load), which a session with both corners
  cannot pair.
- ``Makefile``: in R29 and R30 a level whose config set
  ``ECO_SWAP_SETUP_TARGET`` ran the stage after its last round, in the
  same rule; since R31 a level whose config has a section "Threshold
  swaps" keeps the rounds' result as ``5_4_eco.odb``, hashes its config
  up to that section for the rounds, and runs the swaps as a stage of
  their own (stamp: the config, ``eco_swap.tcl`` and the constraints),
  which writes ``5_route.odb``. A level whose config sets
  ``ECO_SKIP_BUFFER_REMOVAL = 1`` gets ``SKIP_BUFFER_REMOVAL=1`` on the
  round's call alone, since the flow's own variable in the config would
  reach every stage of the level.
- ``flow/gemm_engine/config.mk``: targets +5 ps setup and +6 ps hold,
  guards 5 ps setup and 3 ps hold, the barred cells, and (R30)
  ``ECO_SKIP_BUFFER_REMOVAL = 1``. The tile's config, ``eco.tcl`` and
  ``eco_extract.tcl`` are unchanged, so the tile was not built again.

3 R29 and the R30 trial
=======================

R29 built the swap stage in the project's build (the round reproduced
R28's figures). R30's setting was first tried on R28's routed database
(``5_3_routed.odb``) in a folder outside the build, beside R29, with the
same ORFS call and 4 threads. Flow figures, on the flow's extraction:

=====================================  ==================  ==================
Repair stage (flow)                    R29                 R30 trial (buffers
                                                           kept)
=====================================  ==================  ==================
setup repair                           as R28              -skip_buffer_removal
new or resized cells in the round      1,456               1,485
nets routed again                      908                 902
after the round, extracted             setup -19.5 ps      setup -26.3 ps
                                       (TNS -0.08 ns),     (TNS -0.14 ns),
                                       hold -0.6 ps*,      hold -0.6 ps*,
                                       13 slew pins        1 slew pin
swap stage, before (SPEF each corner)  setup -19.5 ps,     setup -26.3 ps,
                                       hold -4.4 ps (FF)   hold -3.8 ps (FF)
swaps kept (setup; hold)               181 to SLVT; 4 to   232 to SLVT; 4 to
                                       LVT, 161 to RVT     LVT, 145 to RVT
swaps that went back                   3                   1
after the swaps                        setup met (no       setup +5.1 ps,
                                       endpoint under 0),  hold +2.3 ps, TNS 0
                                       hold +2.3 ps
=====================================  ==================  ==================

\* the SPEF read once for both corners.

R29's own report after the swaps read -877.5 ps worst slack beside no
endpoint under zero in ``find_timing_paths``: the stale reading of
section 1, before ``sta::delays_invalid`` was added. The one slew pin
left in the trial is ``place27792/A``, 0.3228 ns against 0.320 ns, now
driven by ``place27793`` (BUFx6f, SLVT after the swaps). R30 takes the
trial's setting.

4 R30: build and sign-off
=========================

``make engine NUM_CORES=4`` (commit 7f0a960) repeated the trial in the
build: the round and the swaps gave the trial's figures, and
``5_route.odb`` has the trial's MD5 sum. ``signoff run
signoff/gemm_engine.toml -j 12 --record --out
build/signoff/gemm_engine_r30`` ran every check in 42 minutes: SIGNOFF
OPEN, 26 passed, open slack, clocks and electrical.

==================================  ==========================  ==========================
Figure (sign-off)                   R28                         R30
==================================  ==========================  ==========================
setup WNS, func, SS                 -19.5 ps (12 endpoints,     -7.4 ps (3 endpoints, TNS
                                    TNS -0.085 ns)              -0.008 ns)
hold WNS                            met at SS and TT; -4.4 ps   +7.8 ps at SS, +8.2 ps at
                                    at FF (2 endpoints)         TT, +6.0 ps at FF
port skew, SS                       55.2 ps (330 of 1,464 over  55.2 ps (330 of 1,464 over
                                    44.5 ps)                    44.5 ps); TT and FF pass
slew pins                           13 at SS, 12 at TT, 10 at   1 at SS (place27792/A,
                                    FF                          0.3228 ns against 0.32 ns)
static IR drop, VDD and VSS         0.89% and 0.88%             0.89% and 0.88%
power, workload at TT               265.1 mW                    265.2 mW
standard cells, wire length         76,693, 1,284,279 um        76,722, 1,284,355 um
levels, DRC, LVS, routing,          passed                      passed
gate-level, mutants, bench,
coverage, equiv, IR, power
==================================  ==========================  ==========================

The three setup misses are port paths (excerpt of
``timing/func/SS/setup.rpt``)::

  res_ready -> u_output_queue/u_output_gate/u_icg/ENA   -7.4 ps
    input external delay 355.0 ps on the reference register
    u_center/column_rows[275] (clock 744.7 ps); hold52892 (BUFx2, RVT)
    64.7 ps on the path; clock gate's clock 493.2 ps after the edge
  scan_in[10] -> u_tile_5/scan_in[4]                    -0.5 ps
  res_ready -> u_output_queue/res_data[44]              -0.4 ps

The flow had read every path met. Its constraints were the routing
stage's written SDC, whose port delays count from
``u_input/captured_data[420]``, the register nearest the mean clock
arrival after the tree; on the routed clock that register stands some
50 ps before the mean, and sign-off takes ``u_center/column_rows[275]``.
The flow therefore saw every input path about 50 ps better, and every
output path about 50 ps worse, than sign-off.

The project's own checks on R30's final database: scan flush 18 of 18
(``scripts/scan_flush.py``, 911 s), reset check 5 of 5, SLVT share
4.53% (3,477 of 76,722 cells).

5 R31: the swaps on the constraints read afresh
===============================================

Commit d427f3c made the swaps a stage of their own and had them read the
constraints from the clock tree on (``constraints/gemm_engine_tree.sdc``)
after the SPEF, with ``::clock_tree_built`` set, as the clock tree stage
does; setup swaps also take RVT cells to LVT. A probe of that reading on
R30's routed database gave -8.6 ps on ``res_ready`` to the clock gate
(sign-off: -7.4 ps) and the same three endpoints under zero as sign-off.
The swap stage run on that database then left one endpoint,
``scan_in[10]`` to ``u_tile_5/scan_in[4]`` at -1.7 ps: its three
buffers were SLVT already, and the input delay and the port's driver
take the rest.

``make engine NUM_CORES=4`` ran the round again (its stamp changed with
the config's new section) and then the swap stage:

=====================================  ==========================
Swap stage (flow, R31)                 figures
=====================================  ==========================
before the swaps                       setup -26.3 ps (21 endpoints
                                       under 0, TNS -0.149 ns), hold
                                       -3.8 ps at FF (2 endpoints)
swaps kept                             setup: 289 LVT to SLVT, 1 RVT
                                       to LVT, 1 RVT to SLVT; hold:
                                       6 SLVT to LVT, 121 LVT to RVT
swaps that went back                   1
after the swaps                        setup -1.7 ps (1 endpoint,
                                       ``scan_in[10]`` to
                                       ``u_tile_5/scan_in[4]``), hold
                                       +6.0 ps
=====================================  ==========================

The round's global route (R30 trial's log, which the builds repeat)
had no overflow on M1 to M7 (GRT-0096: 0 / 0 / 0 on every layer), and
detailed routing of its 902 changed nets went 10,663, 372, 285, 7 and 0
violations in five passes.

``signoff run signoff/gemm_engine.toml -j 10 --record --out
build/signoff/gemm_engine_r31`` ran every check in 50 minutes: SIGNOFF
OPEN, 26 passed, open slack, clocks and electrical.

==================================  ==========================  ==========================
Figure (sign-off)                   R30                         R31
==================================  ==========================  ==========================
setup WNS, func, SS                 -7.4 ps (3 endpoints, TNS   -0.5 ps (1 endpoint,
                                    -0.008 ns)                  ``scan_in[10]`` to
                                                                ``u_tile_5/scan_in[4]``)
hold WNS                            +7.8 ps at SS, +8.2 ps at   the same
                                    TT, +6.0 ps at FF
port skew, SS                       55.2 ps (330 of 1,464 over  55.2 ps (330 of 1,464 over
                                    44.5 ps)                    44.5 ps)
slew pins                           1 at SS (place27792/A,      the same
                                    0.3228 ns)
static IR drop, VDD and VSS         0.89% and 0.88%             0.89% and 0.88%
power, workload at TT               265.2 mW                    265.2 mW
standard cells, wire length         76,722, 1,284,355 um        76,722, 1,284,355 um
levels, DRC, LVS, routing,          passed                      passed (gate-level 24 of
gate-level, mutants, bench,                                     24, DRC 3 of 3)
coverage, equiv, IR, power
==================================  ==========================  ==========================

The worst path (excerpt of ``timing/func/SS/setup.rpt``)::

  scan_in[10] -> u_tile_5/scan_in[4], -0.5 ps
    input external delay 444.5 ps on u_center/column_rows[275] (clock
    744.7 ps); scan_in[10] 38.1 ps (driving cell of the constraints);
    wire51445 (BUFx12f, SLVT) 29.1 ps, wire51444 (BUFx12f, SLVT)
    50.3 ps, wire52838 (BUFx10, SLVT) 51.7 ps, wire 12.0 ps; tile clock
    pin 407.8 ps after the edge

The flow read this path at -1.7 ps, and R30's worst path (``res_ready``)
at -8.6 ps against sign-off's -7.4 ps, with the constraints read afresh:
on these two paths the flow reads 1.2 ps worse than sign-off.

The project's own checks on R31's final database: scan flush 18 of 18
(942 s), reset check 5 of 5, SLVT share 4.60% (3,532 of 76,722 cells),
IR sum 1.176% on VDD and 1.157% on VSS against 3% (``scripts/ir_budget.py``
on sign-off's reports; the engine's own worst drop is 6.25 mV, 0.892%,
on VDD at ``clock_far_leaf_2``, and 6.17 mV on VSS). Flat timing
(``scripts/flat_timing.py gemm_engine --jobs 4``, on sign-off's
extraction of both levels) passed 33 items and failed 5: hold -2.5 ps at
FF on 3 endpoints inside tiles 6, 7 and 3
(``u_beat_select/beat_weights[48]`` to ``wgt_data_q[105]``), and
register clock skew of 180.1 ps at SS and 146.5 ps at FF against 40 ps
(R28: 181.0 and 147.0 ps); flat setup is met (+5.1 ps at SS).

After two comments of the engine's config were corrected (commit
0d64c26), ``make engine NUM_CORES=4`` ran the round, the swaps and the
final stage again, as their stamps had changed: ``5_4_eco.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.v`` came out with R31's
MD5 sums.

.. image:: pictures/engine_routed_r31.png
   :width: 480

The picture is R31's final engine database (``flow/lib/picture.tcl`` on
``6_final.odb``).

6 Port skew at SS
=================

Sign-off's port-skew figure counts from the mean clock arrival at all
5,550 registers of ``clk`` (0.699 ns at SS in R28, the ``reference``
line of its timing table), not from the port registers' own mean. A probe
listed the registers one buffer chain from each port (scan enable left
out) and joined them with sign-off's arrivals and mean: it counts 330
registers over 44.5 ps, as sign-off does, with the same worst register,
all early and all on 24 leaves of the two gated input trees
(``u_weight_register/weight_clk`` and the clone of ``u_input/input_clk``).
Against the all-register mean those trees' port registers run from -53
to -15 ps at SS (the R30 trial's flow arrivals divided by their mean
ratio to R28's sign-off arrivals, 1.064). Sign-off's worst port registers at the other corners
are in the same trees: ``u_input/captured_data[1024]`` 39.4 ps early at
TT and ``u_weight_register/dist_wgt_data[71]`` 31.5 ps late at FF.

Delaying the two trees after routing was not tried. It would move the
launch of the tile-input paths that set the setup figure later by the
same amount, and their fast-corner arrivals further from the mean; the
fix belongs in the clock tree stage, where the leaf balance places these
trees and the flow can still repair what the move costs.
