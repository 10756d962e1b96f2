# ==============================================================================
# sby_task.py : one SymbiYosys task run for the mutant proofs
# ==============================================================================

import os
import re
import signal
import subprocess
import time

FORMAL = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(os.path.dirname(FORMAL), "build", "formal")


class CheckError(Exception):
    pass


def run_task(sby_file, task, name, limit_s):
    """Run one sby task into build/formal/NAME and return its status word and log text."""
    workdir = os.path.join(BUILD, name)
    command = ["sby", "-f", "-j", "2", "-d", os.path.relpath(workdir, FORMAL), sby_file, task]
    environment = dict(os.environ, TMPDIR="/tmp")
    print(f"run: (cd formal && {' '.join(command)})")

    start = time.monotonic()
    process = subprocess.Popen(command, cwd=FORMAL, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit_s)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        raise CheckError(f"{name}: no result within {limit_s} s")
    elapsed = time.monotonic() - start

    with open(os.path.join(BUILD, f"{name}.log"), "w") as handle:
        handle.write(output)

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
    if not done:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"{name}: sby gave no result (exit {process.returncode})\n{tail}")
    status = done[-1][0]

    for line in output.splitlines():
        if "summary:" in line or "DONE" in line:
            print("  " + line.split("] ", 1)[-1])
    print(f"  {name}: {status} in {elapsed:.0f} s")
    return status, output
