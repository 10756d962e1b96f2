# Wineberry-GEMM

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator, hardened in the ASAP7 kit at 1.125 GHz. Eight copies of a
hardened tile (`gemm_tile`, one 32-element K block each) sit under a top
(`gemm_engine`) that holds the input stage and replay buffer (nine SRAMs), the
center reduction, the checker, the output queue and a register ring node. A
256-element activation row meets a stationary 256-by-2 weight panel every two
cycles. A check column carried through the same datapath catches arithmetic
faults, and a failed 64-row block is replayed from the buffer.

![Tile routed (run R11)](runs/pictures/tile_routed_r09.png)

The design is not signed off. This release is the first full pass: both
levels are laid out to GDS and the sign-off command has been run on each.
The RTL is frozen (specification, section 10).

## Targets

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in `runs/`). Figures come
from commit ENGINE_COMMIT unless the run record names another.

ENGINE_TABLE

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

OPEN_LIST
