==========================================================================
R44: buffer drives, port-register clock leaves and shared clock swaps
==========================================================================

R44 runs the engine's stages after its repair rounds again on R43's
second-round database (``5_4_eco.odb``), with three changes of commit
c4027fd, and then ``make signoff NUM_CORES=8 RECORD=1`` at that commit.
That run failed the engine only on its three rows in ``signoff/pending``,
under which nothing failed any more. With the rows taken out, the engine's
sign-off run again on the same layout read SIGNOFF PASS. The tile signed
off again.

.. image:: pictures/engine_final_r44.png
   :width: 480

The picture is the engine's final database (``flow/lib/picture.tcl`` on
``6_final.odb``), with the eight largest units in colour.

1 How the run was made
======================

R44 ran in the project's build folder on R43's databases. Synthesis,
floorplan, placement, the clock tree, global and detailed routing and the
two repair rounds are R43's: their stamps were unchanged. The slew stage
and the swap stage ran again with 8 threads, since their scripts and their
sections of ``flow/gemm_engine/config.mk`` changed:

- The slew stage first gives each buffer on the worst path of an endpoint
  under 5 ps at SS the drive that gains most, timed on the second round's
  extraction (``flow/lib/eco_size.tcl``).
- It then moves the ``clk`` leaves of the port registers that stand more
  than 38 ps from the mean clock arrival at SS or FF: a late leaf's driver
  moves up its buffer chain, an early leaf takes a delay buffer, each only
  if the predicted hold and setup slack of the paths between the leaf and
  the other registers keep 8 ps and 10 ps (``flow/lib/eco_leaves.tcl``).
- In the swap stage, once an early leaf's own chain has no slower twin
  left, the buffer above it that it shares with other leaves takes one,
  if every other leaf below it is early too or stays 10 ps inside the
  target on the late side; and an endpoint still under the hold target
  takes the slower twin on its capture register, after which one more
  round of setup swaps runs (``flow/lib/eco_swap.tcl``).

The swap stage ran six times in this folder while these rules were
written (section 4); the stages after it (final report, GDS and views) ran
again each time or were stopped. The figures below are those of the
version at commit c4027fd.

R44 is not a clean build: it started from R43's databases, which started
from R42's up to the clock tree.

2 The probe on R43's final database
===================================

A probe on R43's ``6_final.odb`` with sign-off's extraction at SS and FF
read:

- the open setup path (``u_replay_mux/slice_select[7]`` to
  ``u_tile_7/act_data[10]``) at -50.0 ps. Its wire to the south-east
  corner runs through ``place26881`` (BUFx3), ``place26880`` (BUFx4f),
  ``place26879`` (BUFx3), ``place26878`` (BUFx2) and ``wire48975``
  (BUFx3). With ``replace_cell`` on the routed wires, six of its buffers
  at larger drives gave +2.9 ps;
- the ``rst_n`` synchronizer's two flops on ``clkbuf_leaf_10_clk_regs``,
  below ``clkbuf_3_2_0_clk_regs``, in front of which the clock tree stage
  had put three delay buffers (``clock_leaf_delay_129`` to ``131``). The
  111 registers below ``clkbuf_3_2_0_clk_regs`` stood 14.5 to 82.3 ps
  after the mean of all ``clk`` registers at SS, 73.0 ps on average. Paths
  from the leaf's four registers to other registers had at least 41.4 ps
  of hold slack at FF;
- the weight and input registers' leaves 44 to 45 ps before the mean at
  SS, at the limit.

3 Engine stages
===============

The flow's own figures:

===============================================  ====================  ====================
Stage                                            R43                   R44
===============================================  ====================  ====================
round 2, after its route, extracted              -53.8 ps, +2.3 ps     as R43
buffer drives                                    n/a                   374 buffers
clock leaves                                     n/a                   1 moved, 13 delayed
slew buffers                                     3 nets                2 nets
slew stage, placement                            every buffer placed   max. displacement 16.1 um
slew stage, route                                0 violations          0 violations
slew stage, after its route, extracted           -49.6 ps, +2.1 ps     -33.5 ps, -0.23 ps
clock leaf swaps                                 134                   107, 7 of them shared
earliest ``clk`` leaf after the swaps, SS        -44.9 ps              -37.6 ps
setup and hold swaps                             2,299 and 56          3,303 and 134
capture register swaps for hold                  n/a                   1
threshold swaps, after                           -50.0 ps, +3.4 ps     +5.77 ps, +2.80 ps
===============================================  ====================  ====================

The buffer drives took 59 endpoints under 5 ps at SS in a first pass and 7
in a second; ``u_tile_3/act_data[2]`` stayed at -26.8 ps, with no buffer
on its path that gained 1 ps. On the open path, the flow's view went from
-24.3 to +31.1 ps (``wire49626`` to BUFx12f, ``place26881`` to BUFx12f,
``place26880`` to BUFx6f, ``place26879`` to BUFx12f, ``place26878`` and
``wire48975`` to BUFx6f).

Of the 85 leaves with a port register outside 38 ps, two were late:

- ``clkbuf_leaf_10_clk_regs`` (the ``rst_n`` synchronizer, 63.5 ps at SS)
  moved onto the input net of ``clkbuf_3_2_0_clk_regs``, 38.3 um away,
  predicted -50.4 ps at SS and -31.8 ps at FF;
- ``clkbuf_4_3__f_u_output_queue/entry_clk[0]`` (40.0 ps) was left as it
  was, since hold at FF would have fallen to -6.2 ps.

Of the 83 early leaves, 13 took a delay buffer (12 of the input register,
one of the weight register); the others were left as they were because
the predicted setup slack of the paths they launch or the hold slack of
those they capture would have broken a guard. The swap stage's clock
leaf swaps then reached them.

Global routing of the slew stage's 496 split nets, congestion::

  Layer   Resource   Demand   Usage (%)   Overflow
  M2      3072884    657305   21.39%      0
  M3      3857856    533152   13.82%      0
  M4      2954068    498619   16.88%      0
  M5      2944056    145278    4.93%      0
  M6      1991405    396750   19.92%      0
  M7      2002185     59866    2.99%      0

The detailed route began at 24,700 violations and ended at 0, as R43's
did (24,815).

The seven shared swaps were ``clock_far_leaf_9``, ``clock_far_leaf_near_9``,
``clkbuf_3_5__f_clonenet_1_u_input/input_clk`` and
``clkbuf_3_1__f_clonenet_1_u_input/input_clk`` (input register),
``max_length38182`` twice (SLVT to LVT to RVT) and
``clkbuf_1_1_0_u_weight_register/weight_clk`` (weight register).
Before the setup swaps the flow read -70.4 ps on 300 endpoints; the
swaps took them all to +5 ps or more.

4 The swap stage's versions
===========================

Each version ran on the same slew stage result, with 8 threads:

1. R43's swap stage: the weight register's leaf
   ``clkbuf_leaf_9_u_weight_register/weight_clk`` ended at -44.9 ps from the
   mean at SS, with its driver at RVT; setup +5.04 ps, hold +3.12 ps.
2. Shared swaps only where every leaf below the buffer is early: the
   weight register's buffer ``max_length38182`` was not taken, since it
   also feeds delay chains to leaves 20 to 33 ps before the mean, and the
   leaf ended at -45.6 ps, as the mean moved later.
3. Shared swaps with the room of 10 ps: the earliest leaf ended at
   -37.6 ps, and hold at FF at -0.004 ps at ``wgt_data[48]`` to
   ``u_weight_register/dist_wgt_data[48]``, through three RVT buffers that
   no hold swap could slow further. Stopped.
4. With the capture register swap under a setup guard of 5 ps: the
   register at RVT read 2.80 ps of hold and its pins 1.48 ps of setup, so
   the swap went back; OpenROAD then stopped on an assertion, because the
   step read a path object after the netlist had changed.
5. The step reads its endpoints first, keeps a register swap while setup
   stays positive, and runs one more round of setup swaps, which took the
   one endpoint then under 5 ps back over it. ``u_center/lane_scale[114]``
   (5.48 ps of hold) went back, since its pins would have read -13.6 ps of
   setup. Setup +5.77 ps, hold +2.80 ps. Stopped for a change of the
   code's form.
6. Commit c4027fd, the same rules with the verdict of a trial swap in one
   procedure: the same figures as version 5.

5 Sign-off
==========

``make signoff NUM_CORES=8 RECORD=1`` ran at commit c4027fd from 01:26 to
about 02:28 (every layout step took 0 s):

===================  ======  ========  ==============================================
Step                 Result  Time (s)  Note
===================  ======  ========  ==============================================
tile_layout          pass    0         up to date
engine_layout        pass    0         up to date
tile_signoff         pass    684       SIGNOFF PASS gemm_tile, 27 passed
tile_floorplan       pass    1
tile_scan_flush      pass    48        every chain flushed
tile_reset_xcheck    pass    6         every control output known after reset
engine_floorplan     pass    1
channels, vt_share   pass    3, 2      SLVT 0.56% (tile), 7.62% (engine)
engine_scan_flush    pass    578       every chain flushed
engine_reset_xcheck  pass    47        every control output known after reset
acceptance           pass    259       latency 15 edges at most, flag at its edge
engine_signoff       fail    2,566     27 passed; failed: slack, clocks (stale rows)
ir_budget            pass    0         1.265% VDD and 1.140% VSS in sum
flat_timing          fail    197       setup and hold met; clock skew 123.2 ps at SS
===================  ======  ========  ==============================================

The engine's sign-off::

  FAIL  slack   fail pending/setup/func/SS: nothing fails under the pending row
                gemm_engine:slack:setup/func/SS: remove the row
  FAIL  clocks  fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...
                fail pending/port_skew/func/TT/clk: nothing fails under the pending row ...
  SIGNOFF FAIL gemm_engine (not signed off): 27 passed; failed: slack, clocks

The three engine rows were taken out of ``signoff/pending``, and the
engine's sign-off ran again (``signoff run signoff/gemm_engine.toml -j 8
--out build/signoff/gemm_engine --record``, 02:26 to 03:16)::

  PASS  slack        42 of 42 items passed, 350 s
  PASS  clocks       16 of 16 items passed, 1021 s
  SIGNOFF PASS gemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=9694.9 wire_length_um=1.3226e+06 power_mw=266.94 period_ns=0.889
           setup_slack_ns=0.004186 hold_slack_ns=0.003639 ...

It wrote the engine's 15 figures to ``runs/signoff.csv``. Its figures:

- setup +4.2 ps at SS (func), hold +9.9 ps at SS and +3.6 ps at FF;
  shift mode setup +4.355 ns at SS;
- ``clk`` port registers within 36.8 ps of the mean at SS (earliest
  ``u_weight_register/dist_wgt_data[141]``), 28.6 ps at TT and 24.9 ps at
  FF, against 44.45 ps; ``ring_clk`` within 42.7 ps at SS against 500 ps;
  clock pin slew 44.6 ps at TT against 60 ps;
- static drop 0.981% on VDD and 0.864% on VSS; power 266.9 mW on the
  workload at TT, each tile counted at its own run's 21.52 mW;
- DRC, LVS, the routing check, the bench, coverage and the mutant check
  passed. The equivalence check passed with 583 of 25,287 compare points
  resting on 20,000 random cycles, as the sign-off command notes, and one
  mutant survives, the constant bit in ``row_checker`` that ``make formal``
  proves equivalent.

The worst endpoints of that run (``timing/func/SS`` and ``timing/func/FF``
of its output, setup at SS and hold at FF)::

  setup  +4.2 ps  u_input/captured_data[813]/QN  -> u_tile_6/act_data[45]
  setup  +4.2 ps  u_input/captured_data[827]/QN  -> u_tile_6/act_data[59]
  setup  +4.4 ps  u_input/captured_data[790]/QN  -> u_tile_6/act_data[22]
  hold   +3.6 ps  wgt_data[48]                   -> u_weight_register/dist_wgt_data[48]/D
  hold   +3.9 ps  ring_in[31]                    -> u_ring/out_valid/D
  hold   +4.1 ps  ring_in[10]                    -> u_ring/u_registers/inject_sum[2]/D

The worst hold endpoint is the one whose capture register the swap stage
took to RVT (section 4). The worst static drop lies at (47.36, 116.37 um)
on ``VDD``, beside ``sram_clock_buffer_5``.

Flat timing (``scripts/flat_timing.py``, in the same ``make signoff``) met
setup and hold in both modes at SS and FF: setup +5.9 ps and hold +7.0 ps
at SS, hold +0.9 ps at FF in ``func``. Its register clock skew read
123.2 ps at SS and 76.0 ps at FF against its own 40 ps.

6 Not run
=========

- The hand-off (``make handoff``) was not run on R44.
- R44's engine layout was not built from a clean checkout.
