# ==============================================================================
# guard_cases.py : bad inputs and stub sby outcomes for self-tests
# ==============================================================================

import contextlib
import io
import json
import os
import shutil
import sys
import tempfile

import sby_task
from sby_task import CheckError


def edited_copy(root, relative, edits, scratch):
    """Copy the folder root under scratch, apply edits to one file of it, and return the copy.

    Each edit is (old, new, count). The old text must occur exactly count
    times, or at least once when count is None, so that a case which no
    longer matches its source stops the self-test instead of testing nothing.
    """
    copy = os.path.join(tempfile.mkdtemp(dir=scratch), os.path.basename(root))
    shutil.copytree(root, copy, ignore=shutil.ignore_patterns("__pycache__"))
    path = os.path.join(copy, relative)
    with open(path) as handle:
        text = handle.read()

    for old, new, count in edits:
        found = text.count(old)
        if found == 0 or (count is not None and found != count):
            raise CheckError(f"guard case: {relative} holds {found} of {old!r}, the edit expects {count or 'some'}")
        text = text.replace(old, new)

    with open(path, "w") as handle:
        handle.write(text)
    return copy


def expect_failure(case, expected, check, *arguments):
    """Run check on a bad input and fail unless it raises CheckError with expected in its message."""
    try:
        check(*arguments)
    except CheckError as error:
        if expected not in str(error):
            raise CheckError(f"guard case '{case}': raised {error!r}, expected a message with {expected!r}")
        print(f"  {case}: rejected, {expected}")
        return
    except Exception as error:
        raise CheckError(f"guard case '{case}': raised {error!r} instead of CheckError")
    raise CheckError(f"guard case '{case}': the guard passed a bad input, expected {expected!r}")


# ------------------------------------------------------------------------------
# Stub sby
# ------------------------------------------------------------------------------

# The stub finds its outcome in a plan keyed by the name of its work folder,
# which each task run has to itself.
STUB_SCRIPT = """#!{python}
import json
import os
import sys
import time

with open(os.environ["SBY_STUB_PLAN"]) as handle:
    plan = json.load(handle)
name = os.path.basename(os.path.normpath(sys.argv[sys.argv.index("-d") + 1]))
if name not in plan:
    sys.exit(f"sby stub: no outcome for {{name}}")

outcome = plan[name]
time.sleep(outcome["delay"])
for line in outcome["lines"]:
    print(f"SBY 00:00:00 [{{name}}] {{line}}", flush=True)
sys.exit(outcome["exit"])
"""

RETURN_CODES = {"PASS": 0, "FAIL": 2, "UNKNOWN": 4, "TIMEOUT": 8, "ERROR": 16}
INDUCTION = ("engine_0 (smtbmc yices) returned pass for basecase",
             "engine_0 (smtbmc yices) returned pass for induction",
             "successful proof by k-induction.")
BASECASE_ONLY = ("engine_0 (smtbmc yices) returned pass for basecase",)


def sby_outcome(status, *summary, delay=0):
    """Return what the stub prints for one task: summary lines, then DONE unless status is None."""
    lines = [f"summary: {line}" for line in summary]
    if status is None:
        return {"lines": lines, "exit": 1, "delay": delay}
    lines.append(f"DONE ({status}, rc={RETURN_CODES[status]})")
    return {"lines": lines, "exit": RETURN_CODES[status], "delay": delay}


def counterexample(top, *assertions):
    lines = ["engine_0 (smtbmc yices) returned FAIL", "counterexample trace: engine_0/trace.vcd"]
    return tuple(lines + [f"  failed assertion {top}.{name} at {top}.sv:1.1-1.9 step 5" for name in assertions])


def covers_reached(top, *points):
    lines = ["engine_0 (smtbmc yices) returned pass"]
    return tuple(lines + [f"  reached cover statement {top}.{name} at {top}.sv:1.1-1.9 step 7" for name in points])


@contextlib.contextmanager
def stub_sby(plan):
    """Put a stub sby first on PATH that gives each task of plan its outcome, and log to a scratch folder."""
    with tempfile.TemporaryDirectory(prefix="sby_stub_") as scratch:
        folder = os.path.join(scratch, "bin")
        os.mkdir(folder)
        stub = os.path.join(folder, "sby")
        with open(stub, "w") as handle:
            handle.write(STUB_SCRIPT.format(python=sys.executable))
        os.chmod(stub, 0o755)
        plan_file = os.path.join(scratch, "plan.json")
        with open(plan_file, "w") as handle:
            json.dump(plan, handle)

        saved = dict(os.environ)
        build = sby_task.BUILD
        os.environ["PATH"] = folder + os.pathsep + os.environ.get("PATH", "")
        os.environ["SBY_STUB_PLAN"] = plan_file
        sby_task.BUILD = scratch
        try:
            yield
        finally:
            os.environ.clear()
            os.environ.update(saved)
            sby_task.BUILD = build


def expect_outcome_failure(case, expected, plan, check, *arguments):
    """Run check against the stub sby of plan, without its printout, and require CheckError with expected."""
    def quiet_check(*values):
        with contextlib.redirect_stdout(io.StringIO()):
            check(*values)

    with stub_sby(plan):
        expect_failure(case, expected, quiet_check, *arguments)


def expect_outcome_success(case, plan, check, *arguments):
    """Run check against the stub sby of plan, in which every outcome is good, and require it to pass."""
    with stub_sby(plan), contextlib.redirect_stdout(io.StringIO()):
        try:
            check(*arguments)
        except CheckError as error:
            raise CheckError(f"outcome case '{case}': good stub outcomes were rejected: {error}")
    print(f"  {case}: accepted")
