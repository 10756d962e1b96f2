# Wineberry-GEMM

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator, hardened in the ASAP7 kit at 1.125 GHz. Eight copies of a
hardened tile (`gemm_tile`, one 32-element K block each) sit under a top
(`gemm_engine`) that holds the input stage and replay buffer (nine SRAMs), the
center reduction, the checker, the output queue and a register ring node. A
256-element activation row meets a stationary 256-by-2 weight panel every two
cycles. A check column carried through the same datapath catches arithmetic
faults, and a failed 64-row block is replayed from the buffer.

![Tile placed at 889 ps (run R03)](runs/pictures/tile_placed_r03.png)

The design is not signed off. This release is the trial netlist: both levels
are synthesized and placed at full size, the tile meets 889 ps at placement,
the engine misses it by 376 ps, and the bench passes on the RTL with its
mutants caught.

## Targets

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, tile | 889 ps at SS, 5% OCV | +6.5 ps setup WNS at placement, ideal clock | R03 |
| Main clock, engine | 889 ps at SS, 5% OCV | -376.3 ps setup WNS at placement, ideal clock (missed) | R06 |
| Outline | 1.6:1, channels at most 12 um | 582.3 x 365.0 um (1.595:1), 10.4 um channels | R06 |
| Throughput | 2.0 cycles per row at most | 2.000 | R04 |
| Latency | 17 edges at most | 15 (fresh rows) | R04 |
| Tile size | 27,000 cells planned | 48,051 at 2 columns | R01, R03 |
| Engine own size | 20,000 cells planned | 50,222 (synthesis) | R05 |
| Tile utilization | 58% | 57.9% | R03 |
| SLVT share | 25% of cells at most | tile 0.1% | R03 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% engine) | not measured yet | |
| Layers | tile M1 to M6, engine M1 to M7 | tile M1 to M6 | R03 |

## Use

The project needs the `signoff` command (the sign-off tool, installed on the
machine), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator and Python 3. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the RTL and bench with mutants, the flow through the tile's global placement and the engine's synthesis, early sign-off of both levels and the floorplan check |
| `make tile` | the tile from RTL through placement, repair and its abstract |
| `make engine-synth` | the engine's synthesis with the tile as a macro |
| `make model` | the two Murphi models of the replay protocol |
| `python3 model/make_cases.py` | regenerates the case sets in `tests/cases/` |

`build/` holds every result and is not committed.

## Open

Every open sign-off item stands in `signoff/pending` with its figure. The main
ones:

- The tile is 1.8 times its planned size and the engine's own logic 2.5
  times, with `COLUMNS` at 2, the value nearest the plan. The check lane and
  the center's 24 aligners set the size.
- The engine misses 889 ps at placement by 376 ps. Run R06 gives the causes
  (port valids feeding the credit and replay state in one cycle, the replay
  select tree, the injection decode, `scan_en`) and the RTL changes that
  follow.
- No clock tree, routing, GDS or hand-off views yet, and no RTL freeze.
- The latency of replayed rows is not seen at the ports, so the bench times
  fresh rows only.
