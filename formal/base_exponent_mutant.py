#!/usr/bin/env python3
# ==============================================================================
# base_exponent_mutant.py : base exponent mutant equivalence proof
# ==============================================================================

import argparse
import os
import re
import shutil
import sys
import tempfile

from guard_cases import (BASECASE_ONLY, INDUCTION, counterexample, edited_copy, expect_failure,
                         expect_outcome_failure, expect_outcome_success, sby_outcome)
from sby_task import CheckError, run_task as run_sby

FORMAL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FORMAL)
BUILD = os.path.join(ROOT, "build", "formal")
RTL = os.path.join(ROOT, "rtl")
SOURCE = os.path.join("center", "row_checker.sv")
HARNESS = os.path.join(FORMAL, "base_exponent_miter.sv")
SBY_FILE = "base_exponent_mutant.sby"
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")
TASK_LIMIT_S = 900

ORIGINAL_LINE = "assign base_exponent = lane_first ? 9'd0 : running_exponent;"
ORIGINAL_HEADER = "module row_checker\n"
MUTANT_HEADER = "module row_checker_mutant\n"

# The survivor sets bit 2 of the constant. The self-test constant lifts the
# bound of a first row with a small exponent off the floor.
PROOF_BASE = 4
SELF_TEST_BASE = 200
OUTPUT_ASSERTIONS = ("check_valid_equal", "check_results_equal", "check_outcome_equal")


# ------------------------------------------------------------------------------
# Mutant source
# ------------------------------------------------------------------------------

def check_tools(path=None):
    missing = [tool for tool in TOOLS if shutil.which(tool, path=path) is None]
    if missing:
        raise CheckError(f"missing tools: {' '.join(missing)}")


def check_harness(harness=HARNESS):
    with open(harness) as handle:
        found = re.findall(r"MUTANT_BASE = 9'd(\d+);", handle.read())
    if found != [str(PROOF_BASE)]:
        raise CheckError(f"{harness}: MUTANT_BASE is {found}, expected 9'd{PROOF_BASE}")


def write_mutant(base, name, rtl=RTL, build=BUILD):
    """Write the mutant copy that the sby tasks read as row_checker_mutant_NAME.sv."""
    source = os.path.join(rtl, SOURCE)
    with open(source) as handle:
        text = handle.read()

    for needle in (ORIGINAL_LINE, ORIGINAL_HEADER):
        count = text.count(needle)
        if count != 1:
            raise CheckError(f"{source}: expected exactly one {needle.strip()!r}, found {count}")

    mutant_line = ORIGINAL_LINE.replace("9'd0", f"9'd{base}")
    text = text.replace(ORIGINAL_LINE, mutant_line).replace(ORIGINAL_HEADER, MUTANT_HEADER)

    path = os.path.join(build, f"row_checker_mutant_{name}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"mutant: {os.path.relpath(path, ROOT)} ({mutant_line})")


# ------------------------------------------------------------------------------
# SymbiYosys run
# ------------------------------------------------------------------------------

def run_task(task):
    """Run one task of the proof file."""
    return run_sby(SBY_FILE, task, task, TASK_LIMIT_S)

# ------------------------------------------------------------------------------
# Guard cases
# ------------------------------------------------------------------------------

# Each case is one bad copy of a source, and the message its guard must give.
MUTANT_CASES = (
    ("mutated line duplicated", ((ORIGINAL_LINE, f"{ORIGINAL_LINE}\n  {ORIGINAL_LINE}", 1),),
     f"expected exactly one {ORIGINAL_LINE!r}, found 2"),
    ("mutated line reworded", ((ORIGINAL_LINE, ORIGINAL_LINE.replace("9'd0", "9'd1"), 1),),
     f"expected exactly one {ORIGINAL_LINE!r}, found 0"),
    ("module renamed", ((ORIGINAL_HEADER, "module row_checker_core\n", 1),),
     f"expected exactly one {ORIGINAL_HEADER.strip()!r}, found 0"),
)


def check_guards():
    """Give every source guard one bad input and require it to raise CheckError."""
    print("guards:")
    with tempfile.TemporaryDirectory(prefix="base_exponent_guards_") as scratch:
        empty = os.path.join(scratch, "empty")
        os.mkdir(empty)
        expect_failure("no tools on PATH", f"missing tools: {' '.join(TOOLS)}", check_tools, empty)

        harness = os.path.basename(HARNESS)
        edit = (f"MUTANT_BASE = 9'd{PROOF_BASE};", f"MUTANT_BASE = 9'd{SELF_TEST_BASE};", 1)
        copy = edited_copy(FORMAL, harness, (edit,), scratch)
        expect_failure(f"harness MUTANT_BASE {SELF_TEST_BASE}", f"MUTANT_BASE is ['{SELF_TEST_BASE}']", check_harness,
                       os.path.join(copy, harness))

        for case, edits, expected in MUTANT_CASES:
            copy = edited_copy(RTL, SOURCE, edits, scratch)
            expect_failure(case, expected, write_mutant, PROOF_BASE, "guard", copy, scratch)

# ------------------------------------------------------------------------------
# Proof and self-test tasks
# ------------------------------------------------------------------------------

def prove():
    write_mutant(PROOF_BASE, "prove")
    status, output = run_task("prove")
    if status != "PASS":
        raise CheckError(f"prove: {status}, the mutant is not proved equivalent")
    if "successful proof by k-induction" not in output:
        raise CheckError("prove: PASS without a completed induction")


def self_test_tasks():
    write_mutant(SELF_TEST_BASE, "selftest")

    status, output = run_task("selftest")
    if status != "FAIL" or "counterexample trace" not in output:
        raise CheckError(f"selftest: {status}, expected FAIL with a counterexample")

    status, output = run_task("selftest_outputs")
    failed = re.findall(r"failed assertion base_exponent_miter\.(\w+)", output)
    if status != "FAIL" or not failed:
        raise CheckError(f"selftest_outputs: {status}, expected FAIL with a counterexample")
    if not set(failed) <= set(OUTPUT_ASSERTIONS):
        raise CheckError(f"selftest_outputs: failed on {failed}, expected an output assertion")

# ------------------------------------------------------------------------------
# Outcome cases
# ------------------------------------------------------------------------------

# Each case gives the named task runs a stub outcome, and the check that
# must reject it with the message shown.
MITER = "base_exponent_miter"
RELATION_FAILED = sby_outcome("FAIL", *counterexample(MITER, "state_related"))

OUTCOME_CASES = (
    ("sby without a DONE line", prove, {"prove": sby_outcome(None, *INDUCTION)},
     "prove: sby gave no result (exit 1)"),
    ("proof FAIL", prove, {"prove": RELATION_FAILED},
     "prove: FAIL, the mutant is not proved equivalent"),
    ("proof PASS on the basecase alone", prove, {"prove": sby_outcome("PASS", *BASECASE_ONLY)},
     "prove: PASS without a completed induction"),
    ("selftest PASS", self_test_tasks, {"selftest": sby_outcome("PASS", *INDUCTION)},
     "selftest: PASS, expected FAIL with a counterexample"),
    ("selftest FAIL without a trace", self_test_tasks,
     {"selftest": sby_outcome("FAIL", "engine_0 (smtbmc yices) returned FAIL")},
     "selftest: FAIL, expected FAIL with a counterexample"),
    ("selftest_outputs PASS", self_test_tasks,
     {"selftest": RELATION_FAILED, "selftest_outputs": sby_outcome("PASS", "engine_0 (smtbmc yices) returned pass")},
     "selftest_outputs: PASS, expected FAIL with a counterexample"),
    ("selftest_outputs FAIL without a failed assertion", self_test_tasks,
     {"selftest": RELATION_FAILED, "selftest_outputs": sby_outcome("FAIL", "engine_0 (smtbmc yices) returned FAIL")},
     "selftest_outputs: FAIL, expected FAIL with a counterexample"),
    ("selftest_outputs FAIL on the state relation", self_test_tasks,
     {"selftest": RELATION_FAILED, "selftest_outputs": RELATION_FAILED},
     "selftest_outputs: failed on ['state_related'], expected an output assertion"),
)


def check_outcomes():
    """Give every check on a task outcome one bad outcome from a stub sby and require it to raise CheckError."""
    print("outcomes (stub sby):")
    expect_outcome_success("proof outcome good", {"prove": sby_outcome("PASS", *INDUCTION)}, prove)
    plan = {"selftest": RELATION_FAILED,
            "selftest_outputs": sby_outcome("FAIL", *counterexample(MITER, "check_outcome_equal"))}
    expect_outcome_success("self-test outcomes good", plan, self_test_tasks)
    for case, check, plan, expected in OUTCOME_CASES:
        expect_outcome_failure(case, expected, plan, check)

    # a stub that outlasts a 1 s limit
    plan = {"prove": sby_outcome("PASS", *INDUCTION, delay=60)}
    expect_outcome_failure("sby past its time limit", "prove: no result within 1 s", plan, run_sby, SBY_FILE,
                           "prove", "prove", 1)


def self_test():
    check_guards()
    check_outcomes()
    self_test_tasks()


def main():
    parser = argparse.ArgumentParser(description="Prove the row checker base exponent mutant equivalent.")
    parser.add_argument("--self-test", action="store_true",
                        help=f"expect every source guard to reject a bad copy, every outcome check to reject a "
                             f"bad stub outcome, and the non-equivalent 9'd{SELF_TEST_BASE} mutant to fail")
    arguments = parser.parse_args()

    try:
        check_tools()
        check_harness()
        os.makedirs(BUILD, exist_ok=True)

        if arguments.self_test:
            self_test()
            print("base_exponent_mutant self-test: PASS (the guards and the non-equivalent mutant fail)")
        else:
            prove()
            print("base_exponent_mutant: PASS (equivalent, unbounded proof)")
        return 0
    except CheckError as error:
        print(f"base_exponent_mutant: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
