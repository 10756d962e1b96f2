# Row checker base exponent mutant

## 1 Design

The sign-off mutant check leaves one surviving mutant in the row checker
(`rtl/center/row_checker.sv`). It sets bit 2 of the base exponent that a
first row starts from:

    assign base_exponent = lane_first ? 9'd4 : running_exponent;   // RTL: 9'd0

The RTL is not changed to remove it. This directory proves formally that the
mutant and the original drive the same values on every output port at every
step, for every input sequence, so no testbench can tell them apart.

The reason is in the bound. It is the larger of E + A - 260 and the floor of
-145, where E is the used exponent and A, the used activation, is at most 15.
For E of 4 or less the raw value is at most -241, so the floor is taken. The
mutant raises a first row's used exponent only where the original is below
4, and then only to 4. The running maximum carries that difference into later
rows through the same maximum, which keeps it of the same kind. The
registered bound, and all that follows from it, is therefore equal.

## 2 Files

The directory contains the files below.

| File                       | Contents                                                   |
|----------------------------|------------------------------------------------------------|
| `base_exponent_mutant.py`  | writes the mutant copy, runs SymbiYosys, judges the result |
| `base_exponent_mutant.sby` | the proof, the self-test and the output self-test tasks    |
| `base_exponent_miter.sv`   | both copies on shared inputs, with the properties          |
| `icg_model.sv`             | model of `ICGx1_ASAP7_75t_L` for the clock gates           |
| `sby_task.py`              | one SymbiYosys task run, shared with the proof of section 9 |
| `guard_cases.py`           | bad inputs and stub `sby` outcomes for the self-tests      |

The mutant copy is written at run time to
`build/formal/row_checker_mutant_prove.sv` (or `_selftest.sv`) by an exact
text substitution. The run fails unless the original line and the
`module row_checker` header each occur exactly once. The module is renamed
`row_checker_mutant`.

## 3 Miter

`base_exponent_miter` instantiates `row_checker` and `row_checker_mutant`
with the same `clk`, `rst`, `scan_en` and lane inputs. Every input, `clk`
included, is free at every solver step. The properties are
`check_valid_equal`, `check_results_equal` and `check_outcome_equal` on the
three output ports (all 128 bits of `check_results`), and `state_related`,
which makes the induction close. It relates the registers of the two copies
as follows.

| Register                                 | Relation                                         |
|------------------------------------------|--------------------------------------------------|
| `used_exponent`, `running_exponent`      | equal, or original below 4 and mutant equal to 4 |
| every other flop of the module (15 more) | equal                                            |

The clock gate latches are left out. They follow ENA | SE in the first step,
because `clk` is then low.

Yosys does not resolve hierarchical references. The miter therefore declares
undriven probe wires, and the sby script connects each one to the register of
the same name in the flattened instance with `connect -set`. `check -assert`
fails the run if a probe is left undriven, and a renamed register stops it at
`connect`.

Both copies are read by the slang frontend, as in synthesis, and the miter by
the Yosys Verilog frontend, which has `$initstate`. The module has no
parameters, and the engine instantiates it (`u_checker` in `gemm_engine.sv`)
without overrides. Its only size is `COLUMNS` from
`gemm_pkg.sv`, which is 2 and is read as it stands at run time.

## 4 Clocks and clock gates

The proof runs in SymbiYosys multiclock mode, so `clk` is a free input and
the gated clocks `window_clk` and `sum_clk` are derived from it through the
`clock_gate` wrappers. The platform's Verilog cell models cover RVT only, so
`icg_model.sv` is transcribed from the statetable of `ICGx1_ASAP7_75t_L` in
the LVT SEQ Liberty. IQ follows ENA | SE while CLK is low and holds while CLK
is high, and GCLK is CLK & IQ.

The script converts the clocks with `clk2fflogic -nopeepopt`. Without the
option Yosys replaces a latch clock gate by a flop, and the proof would then
be of that replacement. With it, the latch itself is in the proof. Flops
take the data of the step before their edge, which is a zero-delay model.

## 5 Assumptions

The proof rests on the assumptions below, and on nothing else.

| Assumption                                | Reason                                                                        |
|-------------------------------------------|-------------------------------------------------------------------------------|
| start state free, related as in section 3 | covers every state after reset and every power-up state shared by both        |
| `clk` low in the first step               | the first step would otherwise be taken as a rising edge on unrelated samples |
| `rst`, `scan_en` and lane inputs free     | no reset sequence and no input protocol is assumed                            |

## 6 Running

Both commands are run from the repository root. They use at most two
processes and give each task 900 s.

    formal/base_exponent_mutant.py               # proof, mutant 9'd4
    formal/base_exponent_mutant.py --self-test   # mutant 9'd200, must fail

The proof exits 0 only on PASS with a completed k-induction. The self-test
exits 0 only when both self-test tasks fail with a counterexample and the
output task fails on an output assertion. Every other outcome, including a
missing tool, a changed source line, a time-out or an undecided result,
exits 1. Work directories, logs and traces are written to
`build/formal/TASK/`.

Before its SymbiYosys tasks, the self-test gives each guard of the script one
bad input and requires the guard to stop the run with the expected message.
Apart from the empty search path, each input is a copy of `rtl/` or of this
directory, made in a temporary folder, with the one edit listed below.

| Guard                       | Bad input, one case each                                      |
|-----------------------------|---------------------------------------------------------------|
| tools                       | an empty search path                                          |
| `MUTANT_BASE` of the miter  | set to `9'd200`                                               |
| mutated line, module header | the line duplicated, the line with `9'd1`, the module renamed |

A guard that passes its input, stops with another message or raises another
exception fails the self-test, and so does a case whose edit no longer
matches its source. The cases take under 1 s.

The self-test then feeds each check on a task outcome a bad outcome. For
this, a stub `sby` is placed first on the search path. It prints the
summary and `DONE` lines chosen for its task and exits with the matching
code, and its logs go to a temporary folder. A sequence of good outcomes is
run first and must be accepted, so each case below fails on its one bad
outcome alone. The cases are listed below.

| Check                            | Bad outcome, one case each                                          |
|----------------------------------|---------------------------------------------------------------------|
| `DONE` line (`sby_task.py`)      | no `DONE` line, exit 1                                              |
| time limit (`sby_task.py`)       | no output within a limit of 1 s                                     |
| `prove` status and induction     | FAIL, PASS with the basecase alone                                  |
| `selftest`                       | PASS, FAIL without a counterexample trace                           |
| `selftest_outputs`               | PASS, FAIL without a failed assertion, FAIL on `state_related`      |

Each must stop the run with its expected message, as for the guards. The
outcome cases take about 2 s.

## 7 Results

The tasks were run with Yosys 0.69+post (git sha1 v0.69, with `read_slang`
built in), SBY v0.68, Yices 2.7.0 and Python 3.11.7. The results are listed
below.

| Task               | Mutant   | Mode and engine                                  | Result                                | Wall time  |
|--------------------|----------|--------------------------------------------------|---------------------------------------|------------|
| `prove`            | `9'd4`   | prove, depth 3, smtbmc yices                     | PASS, induction closed at step 2 of 3 | 33 to 39 s |
| `selftest`         | `9'd200` | as `prove`                                       | FAIL, `state_related` at step 1       | 1 s        |
| `selftest_outputs` | `9'd200` | bmc, depth 8, first 5 steps skipped, no relation | FAIL, `check_outcome_equal` at step 5 | 4 s        |

The proof log ends as follows.

    engine_0.induction: ##   0:00:19  Temporal induction successful.
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

In the output self-test counterexample, a first row with `lane_exponent` 198
and `lane_activation` 14 gives a bound of -48 in the original and -46 in the
mutant. The window positions become 57 and 59, and `check_outcome` reads 1
(miss) in the original and 0 (pass) in the mutant two rising edges after the
bound is registered.

The output self-test skips its first five steps because, without the state
relation, Yices had not settled step 3 after 30 minutes, and ABC `bmc3` took
559 s for step 3 and had not settled step 4 at 600 s. The same outputs-only
miter under ABC `pdr` on the 9'd4 mutant was still undecided after 600 s.
With the state relation, ABC `pdr` also proves the `prove` task, in 13 s.
These runs were made by hand and are not part of the script.

## 8 Limitations

The proof is made on the RTL. The synthesized and scan-inserted netlists are
not compared here, and scan shift through the inserted chains is not
modelled. Clock skew, gated clock glitches and setup or hold are left to
timing sign-off. The clock gate model is a transcription of the Liberty
statetable, not a model shipped with the PDK. A change of `COLUMNS` or of
`row_checker.sv` needs a new run. A register added to the module without a
probe starts free in each copy, which can make the proof fail but never pass
wrongly.

## 9 Tile product_valid mutant

### 9.1 Design

The control set of the engine's mutant check leaves `u_tile_4.product_valid`
stuck at 1 (`rtl/tile/gemm_tile.sv`, line 135). The stuck output reaches the
`tree_valid` register and the tree clock gates of the two weight lanes and
the check lane. The mutant tile therefore loads its carry-save tree
registers in every cycle and, one cycle after reset, holds `tree_valid`
high. In a cycle where the original has no beat at the tree stage, the
mutant fires `half_enable` when `tree_phase` is 0 and `block_enable` when it
is 1.

None of these extra loads reaches an engine output. The product registers
load only with `act_valid_q`, so a tree register loaded without a beat takes
the sums of the last beat again. An extra block load after beat 1 repeats
the block sums, and an extra half load is overwritten by the next beat 0
before any block uses it. The center reads `sum_data` and `sum_nan` only at
`stage[5]`, through the clock gates of its aligned registers (section 9.5),
and reads `sum_valid` and `sum_phase` only in its assertions, which are not
built. The
one harmful case is an extra half load between a row's beat 0 and its beat
1, which reloads `half_nan` from the activation register of an idle cycle.
It needs an idle cycle at phase 0 inside a row, which the engine never sends:

* `input_stage` keeps `act_ready` high while `mid_row` is set, so in every
  idle cycle of a row the input register loads `captured_beat <= mid_row`,
  which is 1.
* `replay_control` reads the two beats of a replayed row on consecutive
  edges and starts a replay only with `mid_row` and `captured` low.
* `replay_mux` drives `dist_act_phase` from `read_beat` during a read and
  from `captured_beat` otherwise.
* When `rst_n` falls inside a row, the input register holds a phase of 0
  from the next edge on, but the tiles' `rst` is high from that edge.

The mutant is killable in two cases outside the design as built. With
`COLUMNS` above 2, the center also reads the phase-1 beat at `stage[6]`,
and an extra block load right after beat 1 (input stalled, phase held at 1)
replaces columns 2 and 3 by columns 0 and 1. With `scan_en` high, every
center clock gate is open and the mutant's sums of other cycles enter the
center. `scan_en` high is shift mode, whose function is the scan chains
alone, and the bench holds it low.

### 9.2 Files

The proof adds the files below.

| File                            | Contents                                                             |
|---------------------------------|----------------------------------------------------------------------|
| `product_valid_mutant.py`       | writes the mutant copy and the shared flop list, runs SymbiYosys     |
| `product_valid_mutant.sby`      | the proof, cover and two self-test tasks on the tile                 |
| `product_valid_miter.sv`        | both tile copies on shared inputs, the environment and the relation  |
| `product_valid_environment.sby` | the row order proof on the engine's row control and its self-test    |
| `product_valid_environment.sv`  | the engine units that drive the tiles' `act_valid`, `act_phase`, `rst` |
| `center_sampling.sby`           | the center load proof, its cover and self-test tasks                 |
| `center_sampling.sv`            | the center under the load assertions                                 |

The mutant copy is written to `build/formal/gemm_tile_mutant_prove.sv` (or
`_selftest.sv`) by text substitution. `tree_valid <= product_valid;` must
occur once and `.tree_enable    (product_valid),` twice, and each reader is
tied to the stuck value. This is the mutation as the sign-off netlist
applies it, an OR of the register output with the mutant's select.

### 9.3 Tile miter

`product_valid_miter` instantiates `gemm_tile` and `gemm_tile_mutant` on the
same inputs, `scan_en` included. Before the run, the script flattens the
original tile and traces the fan-out of `product_valid` through logic and
flops. It fails unless the fan-out is exactly the 32 flops that the miter
relates below. The other flops (3,550 bits) read nothing in the fan-out, so
from a common start each holds the same value in both copies. The mutant is
given the original's copy of each of them (`connect -nomap -set`), and the
solver sees that logic once. The relation for the rest is listed below.

| Register                                            | Relation                                           |
|-----------------------------------------------------|----------------------------------------------------|
| `tree_valid`                                        | mutant high wherever the original is high          |
| tree `sum` and `carry` of the three lanes           | equal while the original's tree stage is valid     |
| `half_sum`, `half_carry` of each lane, `half_nan`   | equal while a row is open at the tree stage        |
| `block_valid`                                       | mutant high wherever the original is high          |
| block registers of each lane, `block_nan`           | equal while the original's `block_valid` is high   |
| harness row state and `stage[4:1]`                  | consistent with the original's pipeline registers  |

The properties are `sum_data_equal` and `sum_nan_equal` at `stage[5]`, which
repeats the center's schedule from the tile's `act_valid` and `act_phase`,
`scan_out_equal`, and `state_related` for the table above. They are checked
from the first rising edge with `rst` high until an edge with `scan_en`
high. The tile's own `phase_predicted` assertion is removed from both copies.
An out-of-range column select gives X in the RTL, and `setundef -zero` gives
both copies 0, as one netlist would give both the same value. Clocks and
clock gates are modelled as in section 4.

### 9.4 Row order at the tile inputs

The tile miter assumes two rules of the row order, `beat_order` and
`gap_phase`. `product_valid_environment` proves both, as assertions, on the
engine RTL that drives every tile's `act_valid` (`dist_act_valid`),
`act_phase` (`dist_act_phase`) and `rst`: `reset_distribution`,
`input_stage`, `replay_mux` and `replay_control`, connected as in
`gemm_engine.sv`. The inputs from the units left out (output queue credits,
weight control, ring configuration, checker results, replay buffer data)
and `rst_n` are free, which covers every sequence that those units can give.
The reset synchronizer keeps its asynchronous assertion. Four further
assertions make the induction close: the harness row agrees with `mid_row`
and a pending replay read, `ready_q` follows `mid_row`, `ready_q` is low
while a replay is pending outside a row, and the input register and a
replay read never drive the bus in the same cycle.

### 9.5 Center loads of the tile sums

`center_sampling` proves that each register of `center_reduction` that
reads the tile sums keeps its value, except at a rising edge of `clk` that
ends a cycle with `stage[5]` high. The harness keeps each register's value
from the previous solver step, and the assertions `column_rows_held`,
`column_sum_nan_held` and `check_rows_held` allow a change only in a step in
which `clk` rises and `stage[5]` was high in the step before. The sums are
free in every step, so a register that loaded them at any other edge could
be given a new value there.

Before the run, the script flattens the center without its assertions and
traces `sum_data` and `sum_nan` through logic. It fails unless they reach
exactly the registers below, and no output port, latch or clock pin, and
unless `sum_valid` and `sum_phase` have no reader at all.

| Register         | Bits | Contents                                       |
|------------------|------|------------------------------------------------|
| `column_rows`    | 612  | first carry-save level of both column lanes    |
| `column_sum_nan` | 2    | NaN flag of each column lane                   |
| `check_rows`     | 306  | first carry-save level of the check lane       |

Every other register and every output of the center therefore depends on
`sum_data` and `sum_nan` only through their values in cycles with
`stage[5]` high, and never on `sum_valid` or `sum_phase`. This is what the
tile miter compares. The proof holds under the conditions below.

| Condition                | Value in the proof                                              |
|--------------------------|-----------------------------------------------------------------|
| `COLUMNS`                | 2, read from `gemm_pkg.sv` at run time                          |
| `scan_en`                | tied low                                                        |
| `rst`, `clk`, all inputs | free in every step, with no reset sequence                      |
| start state              | free, every register and clock gate latch                       |
| center assertions        | removed, as in synthesis                                        |

The cover task shows that each of the three registers does change. The
self-test copy enables the check aligners' clock gate with
`stage[5] | stage[4]` and must fail on `check_rows_held`.

The tile miter repeats the center's `stage[5:1]` from the same `act_valid`,
`act_phase` and `rst`. That the two registers agree from the first reset
edge on is read from the RTL, not proved.

### 9.6 Assumptions

The result rests on the assumptions below, and on nothing else.

| Assumption                                                   | Reason                                                    |
|--------------------------------------------------------------|-----------------------------------------------------------|
| flops outside the fan-out start equal in both tile copies    | the two copies are one design powered up alike            |
| `beat_order`: a phase-1 beat only while a row is open        | proved on the engine row control (section 9.4)            |
| `gap_phase`: an idle cycle of an open row has phase 1, unless `rst` is high | proved on the engine row control (section 9.4) |
| `clk` low in the first step                                  | as in section 5                                           |
| `scan_en` low from a reset on                                | checks stop at an edge with `scan_en` high; section 9.1   |
| the center reads the sums at `stage[5]` alone                | proved on the center with `scan_en` low (section 9.5)     |

`rst`, `scan_en` and the data and weight inputs of the tile are free.

### 9.7 Running

Both commands are run from the repository root. The `formal` target in the
Makefile gets these two lines:

    python3 formal/product_valid_mutant.py
    python3 formal/product_valid_mutant.py --self-test

The first runs the tile proof, the cover task, the row order proof and the
center proof with its cover task. It exits 0 only if the three proofs end
in a completed k-induction and every cover statement is reached. The
self-test exits 0 only when the stuck-at-0 mutant fails, the real mutant
without `gap_phase` fails on an output assertion, the row order without its
reset exception fails on `gap_phase`, and the center copy that loads at
`stage[4]` fails on `check_rows_held`. A missing tool, a changed source
line, a fan-out that differs from the miter's relation, a center register
outside section 9.5 that reads the sums, a read of `sum_valid` or
`sum_phase` outside an assertion, `COLUMNS` other than 2, a time-out of
1,200 s or an undecided result exits 1. Work directories and logs are
written to `build/formal/product_valid_*` and `build/formal/center_sampling_*`.

The self-test first feeds each guard of the script bad inputs, as in
section 6. The cases are listed below. All but the last two are copies of
`rtl/` with one change, and the netlist cases go through the same Yosys read
as the proof. The last two edit the wire names of the flattened tile,
because the shared-wire checks depend on how Yosys names the flops.

| Guard                             | Bad inputs, one case each                                                                                                       |
|-----------------------------------|---------------------------------------------------------------------------------------------------------------------------------|
| tools                             | an empty search path                                                                                                            |
| `COLUMNS`                         | set to 4 in `gemm_pkg.sv`                                                                                                       |
| reads of `sum_valid`, `sum_phase` | an added read in `center_reduction.sv`, and one in `gemm_engine.sv`                                                             |
| mutant substitutions              | `tree_valid <= product_valid;` duplicated or reworded, the check lane's `tree_enable` tied to `act_valid_q`, the module renamed |
| tile read                         | text after `endmodule`                                                                                                          |
| flop kinds                        | an asynchronous reset on the input registers (`$aldff`)                                                                         |
| mutated flop                      | `product_valid` renamed, or made combinational                                                                                  |
| related registers                 | `half_nan` renamed                                                                                                              |
| fan-out of `product_valid`        | an added load on `tree_phase`, the check lane's `tree_enable` tied to `act_valid_q`                                             |
| shared wires                      | the `tree_phase` flop without a named wire, or named only by a wire that also holds `product_phase`                             |
| center registers that read sums   | `row_first` loaded with `sum_nan`, `lane_top_valid` gated by `sum_valid` or by `sum_nan`, the check gate enabled by `sum_nan`, `check_rows` renamed |
| center self-test copy             | the check aligners' gate enable reworded                                                                                        |

The cases take about 8 s.

The outcome checks are then fed bad outcomes from the stub `sby` of
section 6. The cases are listed below.

| Check                                   | Bad outcome, one case each                                        |
|-----------------------------------------|-------------------------------------------------------------------|
| `DONE` line, time limit                 | as in section 6                                                   |
| tile `prove`                            | FAIL, PASS with the basecase alone                                |
| tile `cover`                            | PASS without `stall_reached`, FAIL with both reached              |
| row order `prove`                       | FAIL, PASS with the basecase alone                                |
| center `prove`                          | FAIL, PASS with the basecase alone                                |
| center `cover`                          | PASS without `column_sum_nan_loaded`                              |
| tile `selftest`                         | PASS                                                              |
| tile `selftest_gap`                     | PASS, FAIL on `state_related`                                     |
| row order `selftest`                    | PASS, FAIL on `beat_order`                                        |
| center `selftest`                       | PASS, FAIL on `column_rows_held`                                  |

The outcome cases take about 4 s.

### 9.8 Results

The tasks were run with the tools of section 7. The results are listed
below.

| Task                                | Case                       | Mode                           | Result                                  | Wall time |
|-------------------------------------|----------------------------|--------------------------------|-----------------------------------------|-----------|
| `product_valid_mutant` `prove`      | stuck at 1                 | prove, depth 3                 | PASS, induction closed at step 2 of 3   | 7 to 9 s  |
| `product_valid_mutant` `cover`      | stuck at 1                 | cover, depth 18                | PASS, stall at step 7, sample at step 13| 9 to 10 s |
| `product_valid_environment` `prove` | engine row control         | prove, depth 8                 | PASS                                    | 1 s       |
| `center_sampling` `prove`           | center as built            | prove, depth 3                 | PASS, induction closed at step 2 of 3   | 3 s       |
| `center_sampling` `cover`           | center as built            | cover, depth 4                 | PASS, each register changes at step 1   | 3 s       |
| `product_valid_mutant` `selftest`   | stuck at 0                 | bmc, depth 12                  | FAIL, `state_related` at step 7         | 15 to 19 s|
| `product_valid_mutant` `selftest_gap` | stuck at 1, no `gap_phase`, no relation | bmc, depth 18, first 15 steps skipped | FAIL, `sum_nan_equal` at step 15 | 10 to 12 s |
| `product_valid_environment` `selftest` | no reset exception      | bmc, depth 14                  | FAIL, `gap_phase` at step 7             | 1 s       |
| `center_sampling` `selftest`        | gate also at `stage[4]`    | bmc, depth 3                   | FAIL, `check_rows_held` at step 1       | 3 s       |

Every task uses smtbmc with Yices. The tile proof log ends as follows.

    engine_0.induction: ##   0:00:02  Temporal induction successful.
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The `selftest_gap` counterexample is the case of section 9.1. After a reset,
beat 0 is followed by one idle cycle at phase 0 whose activation data
carries a NaN element, then beat 1. The mutant reloads `half_nan` at that
cycle's tree stage, and at `stage[5]` its `sum_nan` reads 111 against 110 in
the original. The first 15 steps are skipped because, without the relation,
the solver had not cleared step 14 after 15 minutes. The environment
self-test shows `rst_n` falling one cycle after beat 0, with the held phase
0 on the bus while `rst` is high.

### 9.9 Limitations

The proofs are made on the RTL with zero-delay clocks, at `COLUMNS` = 2.
The center proof of section 9.5 covers `scan_en` low only. The script also
fails if `sum_valid` or `sum_phase` appears outside an assertion in
`center_reduction.sv` or `gemm_engine.sv`. The outcome cases check how the
scripts judge a log, with logs written to the pattern of real SBY v0.68
runs. A change in the wording of SBY's summary lines is not covered by
them, but makes the real runs fail rather than pass. The proof is for
tile 4 as for any tile, since all eight receive the same control inputs.
