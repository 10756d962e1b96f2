# Wineberry-GEMM

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator, hardened in the ASAP7 kit at 1.125 GHz. Eight copies of a
hardened tile (`gemm_tile`, one 32-element K block each) sit under a top
(`gemm_engine`) that holds the input stage and replay buffer (nine SRAMs), the
center reduction, the checker, the output queue and a register ring node. A
256-element activation row meets a stationary 256-by-2 weight panel every two
cycles. A check column carried through the same datapath catches arithmetic
faults, and a failed 64-row block is replayed from the buffer.

![Engine with its eight tiles, final database of run R33](runs/pictures/engine_routed_r33.png)

Both levels are laid out to GDS and have passed sign-off: the tile in R22
(and again in R28, and from clean builds in R35 and R37, byte for byte),
the engine in R34, on R33's layout. `make signoff` from a clean checkout
of commit 3ce86e2 (R37) built both levels to GDS and views and ran the
sign-off command and the own checks on each. The tile passed. The engine,
whose clean build gave R36's layout byte for byte, failed three sign-off
checks: hold at FF (-1.8 ps on one input port path), slew at seven tile
inputs (up to 111.7 ps against 100 ps) and clock slew at one ring register
(257.0 ps at TT against 60 ps). The flow now holds a fix for each
(commits 9811ec9 and e410b50). On R36's layout the new swap stage passed
slack and electrical at sign-off (R38), and the clock tree stage with the
new grouping gives that register 11.9 ps of clock slew in a placement
estimate (R39). No clean build at HEAD has run yet.
The RTL is frozen (specification, section 10).

## Targets

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in `runs/`). Figures come
from commit 1948432 (tile layout, R18) with the sign-off constraints of
commit f7e71fe (tile sign-off, R22), commit bf0a319 (engine, R33 and
R34, its clock tree and routing from commit b663890 as in R25, built and
signed off on R18's tile) and the commits that runs R11 to R16 name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, tile | 889 ps at SS, 5% OCV | +1.2 ps setup WNS at SS, +3.3 ps hold WNS at FF, with the clock port driven by BUFx8_ASAP7_75t_L (sign-off passed) | R22 |
| Main clock, engine | 889 ps at SS, 5% OCV | +2.9 ps setup WNS at SS, +5.3 ps hold WNS at FF, port registers within 39.5 ps of the mean clock arrival against 44.5 ps (sign-off passed); R31 had -0.5 ps and 55.2 ps, R28 -19.5 ps and -4.4 ps | R33, R34 |
| Placement timing, engine | -45 ps at most | -8.0 ps, scan-enable pins only (all functional paths met) | R12 |
| Outline | 1.6:1, channels at most 12 um | 582.336 x 365.040 um (1.595:1), 10.4 um tile channels | R13 |
| Throughput | 2.0 cycles per row at most | 2.000 | R13 |
| Latency | 17 edges at most | 15, fresh and replayed rows | R14 |
| Tile size | 27,000 cells planned | 48,051 at 2 columns | R11 |
| Engine own size | 20,000 cells planned, 40,000 at most | 50,659 at synthesis (over the ceiling), 76,723 placed and routed | R33 |
| Tile utilization | 58% | 57.3% placed, 61.1% routed | R11 |
| SLVT share | 25% of cells at most | tile 0.56%, engine 5.15% | R18, R33 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% engine) | tile 0.284% VDD and 0.276% VSS, engine 0.893% and 0.880%, 1.177% and 1.156% in sum | R18, R33 |
| Layers | tile M1 to M6, engine M1 to M7 | as specified | R11, R13 |
| Power, workload at TT | none given | tile 21.5 mW, engine 265.2 mW | R18, R33 |
| DRC | none | tile 0, engine 0 (routing check, LVS and the deck pass) | R18, R33 |

## Use

The project needs the `signoff` command (the sign-off tool, installed on the
machine), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices and
Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the RTL and bench with coverage and mutants, the flow through the tile's global placement and the engine's synthesis, early sign-off of both levels, the floorplan check, the mutant proof, the own checks' self-tests and the placed tile's scan and reset checks |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on each, and the own checks; the list of next work goes to `build/signoff/next_work.txt`. The tile's sign-off (`SIDE_CORES` threads, default 6) runs beside the engine's layout (`NUM_CORES` threads), and the engine's own checks beside its sign-off |
| `make tile`, `make engine` | one level from RTL to GDS and its SS, TT and FF views |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-gds` | one level up to a stage (likewise `engine-*`) |
| `make model` | the two Murphi models of the replay protocol |
| `make formal` | the proofs that the engine's two surviving mutants are equivalent, and their self-tests |
| `python3 model/make_cases.py` | regenerates the case sets in `tests/cases/` |

`build/` holds every result and is not committed. A stage is run again when
the content of its inputs changes.

## Own checks

The sign-off command judges each level alone. The project's own scripts
cover the rest: a scan flush of every chain (`scripts/scan_flush.py`), a
four-state reset simulation (`scripts/reset_xcheck.py`), flat timing and
clock arrival across both levels (`scripts/flat_timing.py`), the SLVT share
(`scripts/vt_share.py`), the summed IR drop (`scripts/ir_budget.py`) and the
channels and utilization (`scripts/channels.py`). Each is seen to fail on a
bad input by its `--self-test`. They are not sign-off, and no `tool:` row
stands in `signoff/pending`.

## Open

The engine's sign-off misses of R37, the own targets that are missed, and
the weaknesses known stand below and in `signoff/pending`.

- The engine has no sign-off pass from a clean build. R37's three misses
  and their fixes stand in `signoff/pending`. The fixes were run on R36's
  layout (R38: the swap stage, signed off; only the clock slew, which R38
  keeps from R36's tree, failed, once the tile's run stood in its folder)
  and to global routing (R39: the clock tree stage), not in a clean
  build. The slew stage's fix (tile bus pins found by
  exact name) has not been run. The next step is `make signoff` at HEAD.
- A clean build of the engine gives the same databases in the same
  folder (R35 and R37, up to the repair round) but another global
  placement than the project's build (R35 record), so R33's closure did
  not carry over; the cause was not traced. Its repair round's
  incremental route stops on a pin without an access point (DRT-1231 at
  `u_checker/kept_results[30]/D`), and the full route that follows stays
  at 389 violations until the slew stage's full route clears them (R36,
  R37). The pin's cell and its neighbours keep their places through the
  round; how the incremental route treats the kept wires there was not
  traced.
- The engine closed on stages after routing (R32, R33). A slew stage
  (`flow/lib/eco_slew.tcl`) buffers the one long wire left over the limit
  and routes every net again in its guides, since routing the split net
  alone stopped on a pin without an access point (DRT-1231). Threshold
  swaps (`flow/lib/eco_swap.tcl`) then take early clock leaves and one
  tile clock buffer to RVT and fix setup and hold with data cells; they
  move no cell and no wire. A swap's guard reads every pin of the cell,
  and the drivers of loads over their slew limit take faster twins last
  (commit 9811ec9, R38). The repair round before them still reads the
  routing stage's written constraints, whose port delays count from a
  register some 50 ps before the routed mean clock arrival at SS, so it
  sees input paths about 50 ps better than sign-off does (R31 record);
  the swaps read the constraints afresh. `flow/lib/eco_slew.tcl` repeats
  the repair round's routing steps from `flow/lib/eco.tcl`, which was not
  changed because the tile's repair stage hashes it, and the swaps'
  loading steps from `flow/lib/eco_swap.tcl`.
- The clock tree stage balances the gated trees' leaves on the mean of
  both corners, which left them 45 to 55 ps early at SS (R31); the fix is
  the swap stage's, not the tree's. R26's trial that moves the clock
  gates to their registers (branch `r26-clock-gate-place`) was not routed.
- Flat timing across both levels (`scripts/flat_timing.py`, R37) misses
  setup by 8.4 ps at SS on 3 paths from tile outputs into the center
  (`u_tile_0/sum_data[83]` to `u_center/column_rows[308]`), which the
  engine's sign-off on the tile's Liberty view reads at +5.5 ps or better
  (not traced), and hold by 2.6 ps at FF on 4 endpoints inside tiles 6,
  7, 3 and 2 (`u_beat_select/beat_weights[48]` to `wgt_data_q[105]`),
  where the tile's own sign-off reads +3.3 ps. It reads the register
  clock skew of the whole clock at 184.0 ps at SS against its 40 ps; in
  R31's layout the engine's far leaf buffers set most of it (R32 probe),
  and R37's spread was not read. R33's flat run had setup met (+7.5 ps)
  and hold -2.5 ps.
- The limit that adds 3.0 mW to each SRAM's own Liberty power overstates
  the specification's 3 mW per SRAM. The engine's IR check passes with it
  (R20, R25, R28), so no pending row carries it.
- The engine's mutant check passes with two survivors (R20, R25, R28,
  R30 to R32). No test can kill either, and each is proved equivalent by
  k-induction on the RTL with zero-delay clocks (`formal/`, `make
  formal`). One is a constant bit in the row checker's `base_exponent`.
  The other, in the control set, is `u_tile_4.product_valid` stuck at 1
  (`rtl/tile/gemm_tile.sv`, line 135): its extra tree loads reach no
  output because the engine never sends an idle cycle at phase 0 inside
  a row, which a second proof shows on the units that drive the tiles'
  inputs. That proof holds at `COLUMNS` = 2 with `scan_en` low. A third
  proof shows that the center's registers fed by the tile sums load only
  at the end of a `stage[5]` cycle; that the tile miter's `stage` matches
  the center's from the first reset edge is read from the RTL, not
  proved. The self-test of each proof script feeds every guard before
  the proof, and every check of a SymbiYosys task's outcome (through a
  stub `sby`), a bad input and fails unless it is rejected.
- The tile is 1.8 times its planned size and the engine's own logic about
  2.5 times, with `COLUMNS` at 2, the value nearest the plan.
