# ==============================================================================
# guard_cases.py : bad inputs for the proof scripts' guards
# ==============================================================================

import os
import shutil
import tempfile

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
