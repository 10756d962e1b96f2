# Wineberry-GEMM

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator, hardened in the ASAP7 kit at 1.125 GHz. Eight copies of a
hardened tile (`gemm_tile`, one 32-element K block each) sit under a top
(`gemm_engine`) that holds the input stage and replay buffer (nine SRAMs), the
center reduction, the checker, the output queue and a register ring node. A
256-element activation row meets a stationary 256-by-2 weight panel every two
cycles. A check column carried through the same datapath catches arithmetic
faults, and a failed 64-row block is replayed from the buffer.

![Engine after the repair round of run R42, the last database of that run](runs/pictures/engine_eco_r42.png)

The center RTL changed after the freeze (specification, section 10): every
single fault injection that waits for a row is now held as a bit mask of
its tile and sum, so that injections that meet at one row all act on it
with their own fields. `make signoff` from a clean checkout in a fresh
folder (R42, commit 6abf8d0) signed off the tile again. The engine's layout
at the new RTL did not finish: the repair round's incremental route stopped
on a pin without an access point (DRT-1231), the full route that followed
ended at 781 violations with setup at -122.8 ps, and the slew stage then
failed to place five buffers. The engine at the current RTL therefore has
no final database and is not signed off. The engine figures below are from
R40, the last full build, which was made from the center RTL before the
change. There, the engine met setup (+3.6 ps at SS), hold (+3.9 ps at FF)
and every electrical limit, and missed the port registers' clock spread
(46.3 ps at SS against 44.45 ps). No release has been made.

The engine's repair stages are steps of its flow (`flow/lib/eco*.tcl`). No
ECO script or metal patch for one particular layout is kept in the tree.

## Targets

The table gives each target of the specification against the figure of
run R40 (`make signoff` from a clean checkout of commit e04184e, the center
RTL before the injection fix), unless another run is named. R42 repeated
every tile figure. Records are in `runs/`, and the run table is
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, tile | 889 ps at SS, 5% OCV | +1.2 ps setup at SS, +3.3 ps hold at FF (sign-off passed) | R40, R42 |
| Main clock, engine | 889 ps at SS, 5% OCV | +3.6 ps setup at SS, +3.9 ps hold at FF (slack passed); port registers within 46.3 ps of the mean clock arrival against 44.45 ps (open) | R40 |
| Outline, tile | 11,557 um2 at most (specification, section 5.3) | 107.503 um square, 11,556.9 um2 | R40 |
| Outline, engine | 212,576 um2 at most, 1.6:1, channels at most 12 um | 582.336 x 365.040 um (1.595:1), 212,575.9 um2, 10.4 um tile channels | R40, R13 |
| Throughput | 2.0 cycles per row at most | 2.000 | R40 |
| Latency | 17 edges at most | 15, fresh and replayed rows, on the RTL and on the final netlists (R40); 15 on the current RTL (R42) | R40, R42 |
| Fault flag | rises at the set count | at the expected edge after 3 failed attempts (and 5 on the RTL) (R40); at the expected edge on the current RTL (R42) | R40, R42 |
| Tile size | 27,000 cells planned, 48,019 after the correction | 48,051 at synthesis, 51,358 placed and routed | R11, R40 |
| Engine own size | 20,000 cells planned, 50,222 after the correction | 50,659 at synthesis, 76,264 placed and routed (R40); 53,268 at synthesis at the current RTL, the flow's count (R42) | R40, R42 |
| Tile utilization | 58% | 57.3% placed, 61.1% routed | R40 |
| SLVT share | 25% of cells at most | tile 0.56%, engine 4.81% | R40 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% engine) | tile 0.284% VDD and 0.276% VSS, engine 0.860% and 0.939%, 1.144% and 1.215% in sum | R40 |
| Layers | tile M1 to M6, engine M1 to M7 | as specified | R11, R13 |
| Power, workload at TT | none given | tile 21.5 mW, engine 264.9 mW | R40 |
| DRC | none | tile 0, engine 0 (routing check, LVS and the deck pass) | R40 |
| Flat timing (own check) | setup and hold met at SS and FF, register clock skew 40 ps | setup +3.5 ps at SS, hold -2.5 ps at FF inside the tiles, register clock skew 105.8 ps at SS (missed) | R40 |

## Build and sign-off

The project needs the `signoff` command (the sign-off tool, installed on the
machine), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices and
Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's checks of the RTL and bench with coverage and mutants, the flow through the tile's global placement and the engine's synthesis, early sign-off of both levels, the floorplan check, the mutant proofs, the own checks' self-tests and the placed tile's scan and reset checks, in three lanes side by side |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on each, the own checks and the acceptance run; the list of next work goes to `build/signoff/next_work.txt`; with `RECORD=1` the sign-off run of each level whose layout passed writes its figures to `runs/signoff.csv`, once after a change that moves them |
| `make acceptance` | the fault-injection workload on the RTL and on the final netlists, with the latency limit and the fault flag's set count |
| `make handoff RUN=Rnn` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`, with a manifest |
| `make tile`, `make engine` | one level from RTL to GDS and its SS, TT and FF views |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-gds` | one level up to a stage (likewise `engine-*`) |
| `make model` | the two Murphi models of the replay protocol |
| `make formal` | the proofs that the engine's two surviving mutants are equivalent, and their self-tests |

`build/` holds every result and is not committed. A stage is run again when
the content of its inputs changes. The specification is
`doc/specification.rst`, the interface `doc/interface.rst`, the integration
notes `doc/integration.rst` and the verification plan
`doc/verification.rst`.

## Own checks

The sign-off command judges each level alone. The project's own scripts
cover the rest: a scan flush of every chain (`scripts/scan_flush.py`), a
four-state reset simulation (`scripts/reset_xcheck.py`), flat timing, clock
arrival and scan enable across both levels (`scripts/flat_timing.py`), the
SLVT share (`scripts/vt_share.py`), the summed IR drop
(`scripts/ir_budget.py`), the channels and utilization
(`scripts/channels.py`) and the acceptance run (`scripts/acceptance.py`).
Each is seen to fail on a bad input by its `--self-test`. They are not
sign-off, and no `tool:` row stands in `signoff/pending`.

## Open

- The engine is not signed off at the current RTL. R42's layout stopped
  in the slew stage (DPL-0036, five slew buffers not placed), after the
  repair round's incremental route had stopped on DRT-1231 at
  `u_center/g_column_first[0].u_first/u_low/_173_/A`, and the full route
  that followed had ended at 781 violations. Extraction put setup at -121.7 ps before the round, against
  -34.2 ps after global routing, on the replay paths from the west SRAMs
  to the activation inputs of tiles 2 and 3. One 93 um M4 net of the worst
  path steps down to M3 and back 33 times, and its 66 vias add about
  1.1 kohm to its resistance. The jogs stand next to the via stacks that
  join the M5 supply straps to the M2 rails every 5.4 um (R42 record,
  section 3).
- In R40, the last full build (center RTL before the injection fix), the
  engine missed the port register clock skew at SS (46.3 ps against
  44.45 ps, 28 of 1,464 registers), because the input register's gated
  leaves stand early (`signoff/pending`).
- The integration notes still give R37's figures. R40 is later, and R42
  has no engine figures, so they were not taken again.
- The scan chains are put in the order of the clock tree since commit
  cdb9d47. R42 is the first clean build with it: 3,837 chain links between
  leaf buffers became 1,287, with 10,595 hold buffers at the tree stage
  (R40, without it, 12,269).
- Flat timing (`scripts/flat_timing.py`) meets setup in R40 (+3.5 ps at SS) but misses hold by 2.5 ps at FF on 5 endpoints inside the tiles, which the tile's own sign-off reads as met. The tile's views take
  their clock-to-output arcs with an ideal edge at the clock pin, which
  hides about 18 ps on the traced setup path, and the tile's constraints
  drive its clock port with a BUFx8, which hides the hold miss inside the
  tiles (R40 record, section 5). A fix of the views and the tile's
  constraints is described there. It needs a tile rebuild, was not built,
  and its patch is not in the repository.
- The engine's register clock skew is 105.8 ps at SS in R40 (184.0 ps in
  R37) against the flat script's 40 ps: the far leaf buffers on the north edge end late and the
  gated leaves of the input and weight registers on the west edge early.
  The tree has no designed trunk to both yet.
- 9,303 of the clock tree stage's 10,016 hold buffers stand behind the
  west input ports (R41). Their hold counts from the reference register's
  early clock arrival to the capture register's late one, with a minimum
  input delay of 0, and the specification gives no minimum delay from the
  activation buffer's launch.
- The tile's repair round still reads the routing stage's written
  constraints. The engine's reads them afresh since commit e04184e.
- The repair round's incremental route stopped on a pin without an access
  point (DRT-1231) in R37 and R42 and not in R40. The cause was not traced.
- Two names at the engine top contain `/` (a clone of the input register's
  clock gate and its net), and a SPEF read on the database does not match
  them, so the engine's Liberty views were written with those two nets
  unannotated.
- The acceptance run simulates the netlists without delays, with the scan
  flops, clock gates and reset synchronizer flops replaced by simple
  models (`doc/verification.rst`, section 9).
- The limit that adds 3.0 mW to each SRAM's own Liberty power overstates
  the specification's 3 mW per SRAM. The engine's IR check passes with it.
- The engine's mutant check passes with one survivor in CI at commit
  ae01102 (29 of 30 and 20 of 20 caught), the first-row base of the
  running exponent in `row_checker`, which is proved equivalent on the RTL
  (`make formal`).
- CI passed 21 steps in 14 minutes on a clean clone of commit 17b111d with
  `CI_CORES=6`, beside a tile sign-off run; it was not timed on a free
  machine.

The account of the closure up to R37 is in `runs/closure.rst`, and the
findings of the later review in `doc/design_review.rst`, section 2.
