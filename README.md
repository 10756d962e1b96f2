# Wineberry-GEMM

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator, hardened in the ASAP7 kit at 1.125 GHz. Eight copies of a
hardened tile (`gemm_tile`, one 32-element K block each) sit under a top
(`gemm_engine`) that holds the input stage and replay buffer (nine SRAMs), the
center reduction, the checker, the output queue and a register ring node. A
256-element activation row meets a stationary 256-by-2 weight panel every two
cycles. A check column carried through the same datapath catches arithmetic
faults, and a failed 64-row block is replayed from the buffer.

![Engine routed with its eight tiles (run R14)](runs/pictures/engine_routed_r14.png)

The design is not signed off. This release is the first full pass: both
levels are laid out to GDS and the sign-off command has been run on each.
The RTL is frozen (specification, section 10).

## Targets

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in `runs/`). Figures come
from commit 1948432 (tile, R18), commit 086a538 (engine, R16, a clean
rebuild that reproduced R14) and the commits that run R11 names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, tile | 889 ps at SS, 5% OCV | -3.5 ps setup WNS at SS (1 input-port path, missed), +0.2 ps hold WNS at FF (sign-off); R11 had +7.9 ps before the repair stage | R18 |
| Main clock, engine | 889 ps at SS, 5% OCV | -37.8 ps setup WNS at SS, -1.8 ps hold WNS at FF (sign-off, missed) | R14, R16 |
| Placement timing, engine | -45 ps at most | -8.0 ps, scan-enable pins only (all functional paths met) | R12 |
| Outline | 1.6:1, channels at most 12 um | 582.336 x 365.040 um (1.595:1), 10.4 um tile channels | R13 |
| Throughput | 2.0 cycles per row at most | 2.000 | R13 |
| Latency | 17 edges at most | 15, fresh and replayed rows | R14 |
| Tile size | 27,000 cells planned | 48,051 at 2 columns | R11 |
| Engine own size | 20,000 cells planned, 40,000 at most | 50,537 at synthesis (over the ceiling), 67,572 placed and routed | R13 |
| Tile utilization | 58% | 57.3% placed, 61.1% routed | R11 |
| SLVT share | 25% of cells at most | tile 0.55%, engine 3.09% | R16 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% engine) | tile 0.28%, engine 2.72% (missed), 3.00% in sum | R11, R14 |
| Layers | tile M1 to M6, engine M1 to M7 | as specified | R11, R13 |
| Power, workload at TT | none given | tile 21.5 mW, engine 260.1 mW | R11, R13 |
| DRC | none | tile 0, engine 0 (routing check, LVS and the deck on 437 of 2,183 windows pass) | R17, R16 |

## Use

The project needs the `signoff` command (the sign-off tool, installed on the
machine), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the RTL and bench with coverage and mutants, the flow through the tile's global placement and the engine's synthesis, early sign-off of both levels, the floorplan check, the own checks' self-tests and the placed tile's scan and reset checks |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on each, and the own checks; the list of next work goes to `build/signoff/next_work.txt` |
| `make tile`, `make engine` | one level from RTL to GDS and its SS, TT and FF views |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-gds` | one level up to a stage (likewise `engine-*`) |
| `make model` | the two Murphi models of the replay protocol |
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

Every open sign-off item stands in `signoff/pending` with its figure and
cause. The main ones:

- The engine misses the main clock by 37.8 ps at SS and hold by 1.8 ps at FF
  (R14, reproduced by R16). The causes are the `act_valid` path into the
  replay control, slow input edges into tiles 7 and 3, and one output path.
  Flat timing reads -199.2 ps into tile 7, because the tile's view priced no
  input edge.
- The engine's static drop is 2.72% against its 2.0% share (R14), and 28
  pins miss the slew limit (`ring_clk` root and 25 long wires). On R19's
  routed database the new grid's drop is estimated at 0.85%, outside
  sign-off.
- Commits 0e4c267 to 690d2b4 change the engine's grid, the replay control's
  RTL, the tile's views, the `ring_clk` root and the repair stage for these
  misses. The engine was rebuilt with them in R19 (placement +5.0 ps,
  -84.0 ps after global routing at `wgt_ready`). Its repair stage stopped
  once on routing overflow in the input register's corner at the west pins,
  and its second try was stopped at 5,296 detailed-routing violations
  after eight passes, so the engine's sign-off figures are still R16's.
- The tile misses setup by 3.5 ps on one input-port path and meets hold by
  0.2 ps at FF (R18). The input window is narrowed at both ends by the
  early and late spread of the clock paths, part of which is the driving
  cell that the constraints put on the clock port.
- The tile is 1.8 times its planned size and the engine's own logic about
  2.5 times, with `COLUMNS` at 2, the value nearest the plan.
