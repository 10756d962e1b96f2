# Wineberry-GEMM

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator, hardened in the ASAP7 kit at 1.125 GHz. Eight copies of a
hardened tile (`gemm_tile`, one 32-element K block each) sit under a top
(`gemm_engine`) that holds the input stage and replay buffer (nine SRAMs), the
center reduction, the checker, the output queue and a register ring node. A
256-element activation row meets a stationary 256-by-2 weight panel every two
cycles. A check column carried through the same datapath catches arithmetic
faults, and a failed 64-row block is replayed from the buffer.

![Engine with its eight tiles, final database of run R28](runs/pictures/engine_routed_r28.png)

The design is not signed off. This release is the first full pass: both
levels are laid out to GDS and the sign-off command has been run on each.
The tile passes sign-off (R22, and again as R28 after its repair stage
was rerun with the same result); the engine does not (R28).
The RTL is frozen (specification, section 10).

## Targets

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in `runs/`). Figures come
from commit 1948432 (tile layout, R18) with the sign-off constraints of
commit f7e71fe (tile sign-off, R22), commit 0cf978a (engine, R28, its
clock tree and routing from commit b663890 as in R25, built and signed
off on R18's tile) and the commits that runs R11 to R16 name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, tile | 889 ps at SS, 5% OCV | +1.2 ps setup WNS at SS, +3.3 ps hold WNS at FF, with the clock port driven by BUFx8_ASAP7_75t_L (sign-off passed) | R22 |
| Main clock, engine | 889 ps at SS, 5% OCV | -19.5 ps setup WNS at SS (12 endpoints), hold met at SS and TT and -4.4 ps at FF (2 endpoints) (sign-off, missed); R25 had -73.3 ps and -12.7 ps, R20 -65.9 ps and -30.7 ps | R28, R25 |
| Placement timing, engine | -45 ps at most | -8.0 ps, scan-enable pins only (all functional paths met) | R12 |
| Outline | 1.6:1, channels at most 12 um | 582.336 x 365.040 um (1.595:1), 10.4 um tile channels | R13 |
| Throughput | 2.0 cycles per row at most | 2.000 | R13 |
| Latency | 17 edges at most | 15, fresh and replayed rows | R14 |
| Tile size | 27,000 cells planned | 48,051 at 2 columns | R11 |
| Engine own size | 20,000 cells planned, 40,000 at most | 50,659 at synthesis (over the ceiling), 76,693 placed and routed | R28 |
| Tile utilization | 58% | 57.3% placed, 61.1% routed | R11 |
| SLVT share | 25% of cells at most | tile 0.56%, engine 4.20% | R18, R28 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% engine) | tile 0.284% VDD and 0.276% VSS, engine 0.891% and 0.881%, 1.175% and 1.157% in sum | R18, R28 |
| Layers | tile M1 to M6, engine M1 to M7 | as specified | R11, R13 |
| Power, workload at TT | none given | tile 21.5 mW, engine 265.1 mW | R18, R28 |
| DRC | none | tile 0, engine 0 (routing check, LVS and the deck pass) | R18, R28 |

## Use

The project needs the `signoff` command (the sign-off tool, installed on the
machine), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices and
Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the RTL and bench with coverage and mutants, the flow through the tile's global placement and the engine's synthesis, early sign-off of both levels, the floorplan check, the mutant proof, the own checks' self-tests and the placed tile's scan and reset checks |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on each, and the own checks; the list of next work goes to `build/signoff/next_work.txt` |
| `make tile`, `make engine` | one level from RTL to GDS and its SS, TT and FF views |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-gds` | one level up to a stage (likewise `engine-*`) |
| `make model` | the two Murphi models of the replay protocol |
| `make formal` | the proof that the row checker's surviving mutant is equivalent, and its self-test |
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

- The engine misses the main clock (R28): setup by 19.5 ps at SS on 12
  endpoints, nearly all tile inputs of tiles 3, 6 and 7 fed across the
  die from the west side's registers (`u_replay_mux`,
  `u_weight_register`, `u_input`), and hold by 4.4 ps on two endpoints
  at FF; 330 of its 1,464 port registers lie up to 55.2 ps from the mean
  at SS against 44.5 ps. The
  repair on the routed database now routes again only the nets whose pins
  it changes or moves and breaks no wire by length (R27), which took setup
  from -73.3 ps (R25) to -19.5 ps and hold at SS from -12.7 ps to met. A
  second round of it stopped in detailed routing on a pin without an
  access point (DRT-1231) and is not run. R26's trial that moves the clock
  gates to their registers (branch `r26-clock-gate-place`) was not
  routed.
- Thirteen pins miss the slew limit at the engine at SS: one at the end
  of a long routed wire on the worst setup path (`place27792/A`, 0.437 ns
  against 0.32 ns), the rest tile inputs (worst `u_tile_2/act_data[18]`
  at 0.214 ns against 0.100 ns).
- The limit that adds 3.0 mW to each SRAM's own Liberty power overstates
  the specification's 3 mW per SRAM. The engine's IR check passes with it
  (R20, R25, R28), so no pending row carries it.
- The engine's mutant check passes with one survivor, a constant bit in
  the row checker's `base_exponent` (R20, R25, R28). No test can kill it: it is
  proved equivalent to the RTL by k-induction (`formal/`, `make formal`),
  on the RTL with zero-delay clocks.
- The tile is 1.8 times its planned size and the engine's own logic about
  2.5 times, with `COLUMNS` at 2, the value nearest the plan.
