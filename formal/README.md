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
