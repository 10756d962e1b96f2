=====================================================================
R27 and R28: the engine's repair keeps the wires of untouched nets
=====================================================================

R25's repair on the routed database met setup on its own estimate and
lost 83 ps when it routed every net again. R27 traced the loss and tried a
repair that routes only the nets whose pins it changes or moves, on R25's
routed database (``5_3_routed.odb``) in a folder outside the build, with
the flow's ORFS call and 8 threads. R28 is the change in the project's
build, carried to a sign-off run.

1 Where R25 lost 83 ps
======================

A probe (``report_checks`` outside the flow, two threads) read the worst
sign-off path, ``u_weight_register/dist_wgt_data[30]`` to
``u_tile_7/wgt_data[30]``, on the routed database before the repair
(``5_3_routed.odb`` with the repair's own extraction,
``5_4_eco_before.spef``) and after it (``5_route.odb``,
``5_4_eco_after.spef``):

================================  ===============  ===============
Path (SS, flow extraction)        before repair    after R25's repair
================================  ===============  ===============
launch clock at the register      731.0 ps         742.8 ps
data arrival at the tile pin      1,385.3 ps       1,468.4 ps
buffers on the data path          8                10
slack                             +34.4 ps         -73.3 ps
================================  ===============  ===============

The two new buffers, ``u_weight_register/wire53535`` and ``wire53156``,
come from the repair's length rule: ``repair_design -max_wire_length
100`` found 2,216 long wires and put 2,384 buffers on 2,347 nets of the
routed engine, whose tile buses cross the die by design. The rest of the
loss is in wires that the full route laid again differently (the net from
``wire51346`` to ``_613_`` went from 14.6 to 28.9 ps) and 11.8 ps of
later launch clock.

2 Changes
=========

- ``flow/lib/eco.tcl``: a level may set its own length rule
  (``ECO_MAX_WIRE_LENGTH``, 0 for none; 100 um stays the default), and
  with ``ECO_KEEP_WIRES`` only the nets whose pins the repair changed or
  moved lose their wires. A net keeps its wires when it has the same pins
  as before the repair and each of its cells stands where it stood, on a
  master of the same footprint (a threshold-voltage swap keeps them). Its
  guides are kept too: the global route is made again for every net, and
  the kept nets then get their own guides back.
- ``flow/lib/eco_extract.tcl``: the extraction procedures, out of
  ``eco.tcl``. With ``ECO_KEEP_WIRES`` the routed database is extracted in
  an OpenROAD session of its own, since extraction rewrites the wires that
  it reads (section 3). Fillers are then removed before anything is
  estimated.
- ``Makefile``: the repair stage hashes both files, and a level may ask
  for more than one round (``ECO_ROUNDS``, run each from the last round's
  result, files named by ``ECO_NAME``). The engine uses one round
  (section 4).
- ``flow/gemm_engine/config.mk``: ``ECO_MAX_WIRE_LENGTH = 0`` and
  ``ECO_KEEP_WIRES = 1``. The tile's settings are unchanged.

3 R27: trials on R25's routed database
======================================

==========================================  ===========================================
Trial                                       Outcome
==========================================  ===========================================
``global_route -start_incremental``         stopped in the setup repair with GRT-0703
before the repair                           (no segment at a pin position)
full global route after the repair, the     425,243 violations at a tenth of the first
kept nets' guides cleared, extraction in    pass of detailed routing; stopped
the same session
probe: ten nets routed again on R25's       no extraction: 0 violations at a tenth of
routed database, every other net without    the first pass; extraction first: 431,846
guides                                      
extraction in a session of its own, the     13,612 violations after the first pass, 116
kept nets' guides cleared                   after the seventeenth, then 349, 332 and
                                            332; stopped
the kept nets' guides put back (the         11,465, 424, 310, 8 and 0 violations in
change adopted)                             five passes
==========================================  ===========================================

A probe on the routed tile showed the other half: with every net's guides
kept and eleven nets' wires taken up, detailed routing left the kept wires
where they were and finished clean (6 violations after the first pass,
0 at the end). Nets without guides are wires that the detailed router
cannot take up, so conflicts beside them stay.

The adopted trial, against R25's repair of the same database:

=====================================  ==========================  ==========================
Repair stage (flow)                    R25 (every net routed       R27 (changed nets routed
                                       again)                      again)
=====================================  ==========================  ==========================
before the repair                      setup -42.7 ps (TNS -0.57   same database and figures
                                       ns), hold -42.3 ps, 121
                                       slew pins
wire repair                            2,384 buffers in 2,347      295 buffers in 289 nets
                                       nets (length and slew)      (slew and load)
setup repair                           22 buffers, 149 resized,    9 buffers, 76 resized, 28
                                       41 removed                  removed
hold step                              669 swaps                   657 swaps, 9 buffers
new or resized cells                   3,586                       1,456
nets routed again                      79,112 (all)                908
detailed routing                       22,743 violations after     11,465 after the first
                                       the first pass              pass, 0 after the fifth
stage time                             42 minutes                  21 minutes
after, extracted                       setup -73.3 ps (TNS -3.89   setup -19.5 ps (TNS -0.08
                                       ns), hold -12.7 ps, 14      ns), hold -0.6 ps, 13
                                       slew pins                   slew pins
=====================================  ==========================  ==========================

R25's extraction after its repair equalled sign-off's setup figure to the
picosecond (R25 record, section 3).

4 A second round
================

The same script was run again on the adopted trial's result, in the same
folder:

- With the fillers removed after the placement estimate and the SPEF,
  ``repair_design`` stopped with EST-0104 (inconsistent parasitics state).
  Probes on that database repeated the stop with the estimate, the SPEF
  and the removal, and saw the repair run without the estimate or
  without the removal. The script
  now removes the fillers first when it keeps wires.
- The round then repaired 108 cells (36 slew buffers, 25 swaps, 5 hold
  buffers) and took up 96 nets' wires, and detailed routing stopped in
  its first pass on a pin without an access point (DRT-1231,
  ``u_center/u_check_sum/u_level2/_101_/A``), a cell the round had left
  alone. The script's fallback, every wire taken up and routed again, was
  stopped.
- A trial copy of the script then took up the wires of every net on the
  named pin's cell (three nets), as ``signoff help closing`` advises, and
  routed again in the same session. That route started at 3,785
  violations and stayed at 1,699 from its fifth pass on, with no work
  done in each pass; it was stopped. The retry is not in the script.

The engine therefore repairs in one round (``ECO_ROUNDS`` unset).

5 R28: the build
================

``make tile NUM_CORES=6`` ran the tile's repair stage again under the new
script, as its inputs had changed, and then the final stage and the
views: ``5_route.odb``, ``6_final.odb``, the LEF and the three Liberty
views came out with the same MD5 sums as before. The GDS has a new MD5
sum; its header holds the time it was written, and the earlier file was
not kept to compare the rest. The tile's sign-off was run again on it,
since the engine's level check wants the tile's run on the same GDS
(``signoff run signoff/gemm_tile.toml -j 4 --record --out
build/signoff/gemm_tile_r28``): SIGNOFF PASS, with R22's figures (setup
+1.2 ps, hold +3.3 ps).

``make engine NUM_CORES=8`` (commit 0cf978a) then ran the engine's repair
stage in the build, 25 minutes beside other runs, and the final stage
and the views in 12. Its ``5_route.odb`` has the same MD5 sum as the
adopted trial's, and its log the same figures: setup -19.5 ps (TNS -0.08
ns), hold -0.6 ps and 13 slew pins after the route, on the flow's
extraction. The engine has 76,693 standard cells after the repair
against R25's 78,781.

``signoff run signoff/gemm_engine.toml -j 12 --record --out
build/signoff/gemm_engine_r28`` ran every check on R28's databases in 40
minutes: SIGNOFF OPEN, 26 passed, open slack, clocks and electrical.

==================================  ==========================  ==========================
Figure (sign-off)                   R25                         R28
==================================  ==========================  ==========================
setup WNS, func, SS                 -73.3 ps (237 endpoints,    -19.5 ps (12 endpoints,
                                    TNS -4.04 ns)               TNS -0.085 ns)
hold WNS                            -12.7 ps at SS, -9.6 ps at  met at SS and TT; -4.4 ps
                                    TT, -8.0 ps at FF (52       at FF (2 endpoints, func
                                    endpoints)                  and shift)
port skew, SS                       55.0 ps (294 of 1,464 over  55.2 ps (330 of 1,464 over
                                    44.5 ps)                    44.5 ps); TT and FF pass
slew pins                           14 at SS, 3 at TT, 2 at FF  13 at SS, 12 at TT, 10 at
                                                                FF
static IR drop, VDD and VSS         0.88% and 0.88%             0.89% and 0.88%
power, workload at TT               266.4 mW                    265.1 mW
standard cells, wire length         78,781, 1,305,240 um        76,693, 1,284,279 um
levels, DRC, LVS, routing,          passed                      passed (gate-level 24 of
gate-level, mutants, bench,                                     24, DRC 3 of 3)
coverage, equiv, IR, power
==================================  ==========================  ==========================

Worst paths (excerpts of ``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt`` and the electrical check)::

  setup, SS  u_replay_mux/slice_select[7] (clock 772.5 ps) ->
             u_tile_7/act_data[16] (tile clock pin 414.1 ps after the
             edge), -19.5 ps; place27792 takes 209.8 ps behind a long
             wire from wire51093 (0.437 ns of slew at its input)
  setup, SS  u_weight_register/dist_wgt_data[117] -> u_tile_7, -11.4 ps
  setup, SS  u_input/captured_data[433] -> u_tile_3, -11.1 ps
  hold, FF   u_center/column_rows[73] -> u_center/check_shift[23]/SI,
             -4.4 ps (func and shift)
  skew, SS   u_weight_register/dist_wgt_data[174] at 643.8 ps against a
             mean of 699.0 ps
  slew, SS   place27792/A 0.437 ns against 0.32 ns; u_tile_2/act_data[18]
             0.214 ns, u_tile_6/wgt_data[117] 0.189 ns (TT) and
             u_tile_4/scan_in[0] 0.187 ns (FF) against the tile views'
             0.100 ns

The repair's extraction after its route (-19.5 ps) again equals
sign-off's setup figure. Setup improved by 53.8 ps and setup TNS by a
factor of 47; hold is met at SS and TT and misses by 4.4 ps on two
endpoints at FF, the worst a scan input. Port skew is unchanged. One new slew pin, place27792/A, sits
on the worst setup path: its net is a long routed wire that the repair
judges by its placement estimate and, without the length rule, does not
break. The repair's own count after routing gave 13 slew pins, as
sign-off does at SS.

The project's own checks on R28 in the project's build: the scan flush
passed 18 of 18 items (``scripts/scan_flush.py``, 850 s), the reset check
5 of 5 (``scripts/reset_xcheck.py``), the SLVT share is 4.20% (3,222 of
76,693 cells, ``scripts/vt_share.py``) and the IR sum 1.175% on VDD and
1.157% on VSS against 3% (``scripts/ir_budget.py``). Flat timing
(``scripts/flat_timing.py gemm_engine --jobs 4``, on sign-off's
extraction of both levels) passed
32 items and failed 6: setup -1.6 ps at SS (3 endpoints), hold -4.4 ps at
FF (5 endpoints), and register clock skew of 181.0 ps at SS and 147.0 ps
at FF against 40 ps (R25: 148.4 and 114.5 ps). The rise in register skew
was not traced.

.. image:: pictures/engine_routed_r28.png
   :width: 480

The picture is R28's final engine database (``flow/lib/picture.tcl`` on
``6_final.odb``).

6 Open
======

- Setup misses by 19.5 ps on 12 endpoints, nearly all tile inputs fed
  across the die. The worst
  path's long wire wants a buffer part way along it: a length rule for
  the longest wires only, or a repair that judges slew on the extracted
  wires, is the next step for the repair stage.
- A second repair round would take the remaining misses, and needs a way
  past DRT-1231 (section 4). A round of threshold swaps alone changes no
  wire and needs no detailed route; a probe of it outside the flow
  (``repair_timing -setup -sequence vt_swap,sizeup -match_cell_footprint``
  with buffering, cloning and pin swaps off, on R28's ``5_route.odb`` and
  its extraction) crashed OpenROAD at its first swap (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``).
  Two more probes swapped three BUFx2 cells for their RVT twin by
  ``replace_cell`` on the same database, with and without its SPEF read,
  and did not crash, so the crash needs ``repair_timing``. Both this and
  the EST-0104 stop of section 4 came on a database that the repair itself
  wrote, after its global route in the same session.
- A last probe did the threshold swaps by ``replace_cell`` alone, on the
  same database and its extraction: each LVT cell on the 12 failing setup
  paths became its SLVT twin, and a swap that left less than 2 ps of hold
  slack at the cell's output would have gone back (none did). 89 swaps
  left every path of the clk group meeting setup in ``report_checks``
  (worst +0.5 ps, ``u_tile_6/act_data[15]``), and ``report_check_types
  -max_delay -violators`` listed none, but ``report_worst_slack -max``
  then read -1,332.7 ps, which was not explained. The hold swap of BUFx2
  found no such cell on the five paths under 2 ps. No wire changes, so
  such a round needs no route; sign-off has not judged it.
- Hold misses by 4.4 ps on two endpoints at FF, the worst a scan input.
- Port skew at SS (55.2 ps against 44.5 ps) is unchanged since R25.
- The west side's registers feed distant tiles through over 700 ps of
  data path (R25 record).
