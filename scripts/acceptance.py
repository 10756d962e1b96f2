#!/usr/bin/env python3
# ==============================================================================
# acceptance.py : fault-injection acceptance run on RTL and netlists
# ==============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_flush"))
import gate_sim  # noqa: E402

DESIGN = os.path.join(ROOT, "designs", "gemm_engine.json")
LIMITS = os.path.join(ROOT, "signoff", "gemm_engine.limits.toml")
ENGINE_NETLIST = "build/gemm_engine/results/6_final.v"
TILE_NETLIST = "build/gemm_tile/results/6_final.v"
MACRO_MODELS = ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeram7_128x64.sv"]

THREADS = 3
SEED = 13
MISS_LIMIT = 3
PERIOD_NS = 0.889
BUILD_LIMIT_S = {"rtl": 1800, "gate": 5400}
RUN_LIMIT_S = {"rtl": 300, "gate": 3600}

PHASES = ["single", "repeated", "nan_load", "persistent", "backpressure", "persistent_backpressure", "clean"]
STALL_PHASES = {"backpressure", "persistent_backpressure"}
FLAG_PHASES = {"persistent": True, "persistent_backpressure": False}
OUTCOMES = {"pass", "miss", "discarded", "unchecked", "kept_miss"}

ROW_FIELDS = ["phase", "id", "row", "kind", "outcome", "beat1", "last", "latency", "timed", "flag"]
FLAG_FIELDS = ["phase", "rise", "row", "label", "beat1", "expected", "last", "attempts", "set_count", "exact"]
INTEGER_FIELDS = {"id", "beat1", "last", "latency", "timed", "flag", "rise", "expected", "attempts", "set_count",
                  "exact", "latency_limit", "miss_limit", "flag_count", "requested", "last_beat", "replay_last"}


# Verilator runs the kit's sequential primitives in a later pass than the
# clock buffers, so a register behind a clock gate takes the new value of a
# register on the ungated branch. These cells are replaced by models with
# nonblocking updates and a level-sensitive gate latch.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule""",
    "ICG": """module {name} (output GCLK, input ENA, SE, CLK);
  reg enable;
  always_latch if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule""",
    "DFFASRHQN": """module {name} (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule""",
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def latency_limit():
    """The specification's latency bound, from the locked limits."""
    with open(LIMITS, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_latency_cycles":
            return int(goal["max"])
    raise CheckError(f"{LIMITS} has no goal bench_latency_cycles")


def bench_sources(level, engine_netlist, tile_netlist, cells):
    with open(DESIGN) as handle:
        design = json.load(handle)
    if level == "rtl":
        design_files = []
        for pattern in design["files"]:
            found = sorted(glob.glob(os.path.join(ROOT, pattern)))
            if not found:
                raise CheckError(f"{pattern} of {DESIGN} matches no file")
            design_files += found
    else:
        design_files = [os.path.join(ROOT, "rtl", "gemm_pkg.sv"), engine_netlist, tile_netlist]
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    sources = design_files + [os.path.join(ROOT, path) for path in MACRO_MODELS] + [cells] + bench_files
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing: {', '.join(missing)}")
    return sources, design["bench"]["top"]


def cell_models(folder, netlists):
    """Kit cell models for Verilator, with the sequential cells replaced."""
    kit, _ = gate_sim.cell_library(folder)
    with open(kit) as handle:
        text = handle.read()
    models = []
    for name in re.findall(r"^module (\w+)", text, flags=re.M):
        family = re.match(r"(SDFH|ICG|DFFASRHQN)x\w+_ASAP7_75t_(R|L|SL)$", name)
        if family:
            text = gate_sim.drop_module(text, name)
            models.append(SEQUENTIAL_MODELS[family.group(1)].format(name=name))

    # Any other sequential cell would keep the race, so it stops the run.
    primitives = {name for name, body in re.findall(r"^module (\w+)(.*?)endmodule", text, flags=re.M | re.S)
                  if "altos_" in body}
    used = set()
    for path in netlists:
        with open(path) as handle:
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), flags=re.M))
    unmodelled = sorted(used & primitives)
    if unmodelled:
        raise CheckError(f"no Verilator model for the sequential cells {', '.join(unmodelled)}")

    # written only when changed, so that Verilator can skip an unchanged build
    target = os.path.join(folder, "cells", "verilator_cells.v")
    content = text + "\n" + "\n".join(models) + "\n"
    if not os.path.isfile(target) or open(target).read() != content:
        with open(target, "w") as handle:
            handle.write(content)
    return target


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

def build(level, sources, top, folder):
    """Verilator build of the bench; returns the binary and the seconds taken."""
    if not shutil.which("verilator"):
        raise CheckError("verilator is not on PATH")
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--timescale-override", "1ns/1ps", "--Mdir", os.path.join(folder, "obj"),
               "--top-module", top, "-o", "bench"]

    # The tile netlist is built once as a library of its own. Flattened,
    # its code would be written out for each of the eight copies.
    if level == "gate":
        config = os.path.join(folder, "tile_block.vlt")
        with open(config, "w") as handle:
            handle.write('`verilator_config\nhier_block -module "gemm_tile"\n')
        command += ["--hierarchical", config]
    command += sources
    log = os.path.join(folder, "build.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_LIMIT_S[level]).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{level} build passed its limit of {BUILD_LIMIT_S[level]} s (see {log})")
    if status or not os.path.isfile(binary):
        raise CheckError(f"{level} build failed with status {status} (see {log})")
    return binary, time.monotonic() - start


def run(level, binary, folder, name, plusargs):
    """One bench run from the repository root; returns the log and the seconds taken."""
    log = os.path.join(folder, f"{name}.log")
    command = [binary, "+test=acceptance"] + plusargs + [f"+period_ns={PERIOD_NS}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S[level])
        except subprocess.TimeoutExpired:
            handle.write(f"TIMEOUT after {RUN_LIMIT_S[level]} s\n")
    return log, time.monotonic() - start


def plusargs_of(seed, limit, miss_limit, flag_count):
    return [f"+seed={seed}", f"+latency_limit={limit}", f"+miss_limit={miss_limit}", f"+flag_count={flag_count}"]


# ------------------------------------------------------------------------------
# Log reading
# ------------------------------------------------------------------------------

def fields(line, names):
    values = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    if any(name not in values for name in names):
        raise CheckError(f"unparsed line: {line}")
    for name in names:
        if name in INTEGER_FIELDS:
            try:
                values[name] = int(values[name])
            except ValueError:
                raise CheckError(f"unparsed line: {line}")
    return values


def read_log(path):
    result = {"rows": [], "phases": {}, "flags": {}, "loads": [], "settings": None, "fails": [], "verdict": None}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        if line.startswith("ROW "):
            result["rows"].append(fields(line, ROW_FIELDS))
        elif line.startswith("PHASE "):
            phase = fields(line, ["name", "rows"])
            result["phases"][phase["name"]] = phase
        elif line.startswith("FLAG "):
            if " rise=none " in line:
                flag = {"phase": fields(line, ["phase"])["phase"], "rise": "none"}
            else:
                flag = fields(line, FLAG_FIELDS)
            result["flags"][flag["phase"]] = flag
        elif line.startswith("LOAD "):
            result["loads"].append(fields(line, ["phase", "requested", "last_beat", "replay_last"]))
        elif line.startswith("SETTINGS "):
            result["settings"] = fields(line, ["latency_limit", "miss_limit", "flag_count"])
        elif line.startswith(("FAIL ", "TIMEOUT", "%Error")) or "Assertion failed" in line:
            result["fails"].append(line)
        elif line.startswith("BENCH "):
            result["verdict"] = line
    return result


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def judge(result, limit, miss_limit, flag_count):
    """Problems found in one run's log, and its figures."""
    problems = []
    if result["settings"] != {"latency_limit": limit, "miss_limit": miss_limit, "flag_count": flag_count}:
        problems.append(f"settings line {result['settings']}, expected limit {limit}, miss limit {miss_limit}, "
                        f"flag count {flag_count}")
    if result["verdict"] != "BENCH PASS":
        problems.append(f"bench verdict: {result['verdict'] or 'none (run did not finish)'}")
    problems += [f"bench: {line}" for line in result["fails"][:10]]
    missing = [phase for phase in PHASES if phase not in result["phases"]]
    if missing:
        problems.append(f"phases missing: {', '.join(missing)}")

    rows = result["rows"]
    figures = {"rows": len(rows), "fresh": 0, "replayed": 0, "untimed": 0, "fresh_max": 0, "replayed_max": 0}
    for row in rows:
        if row["outcome"] not in OUTCOMES or row["kind"] not in ("fresh", "replayed"):
            problems.append(f"row {row['id']} of {row['phase']}: outcome {row['outcome']}, kind {row['kind']}")
            continue
        if not row["timed"]:
            figures["untimed"] += 1
            if row["phase"] not in STALL_PHASES:
                problems.append(f"row {row['id']} of {row['phase']} not timed with res_ready high")
            continue
        kind = row["kind"]
        figures[kind] += 1
        figures[f"{kind}_max"] = max(figures[f"{kind}_max"], row["latency"])
        if row["latency"] > limit:
            problems.append(f"row {row['id']} ({row['row']}, {kind}) of {row['phase']}: latency {row['latency']}, "
                            f"limit {limit}")
    if not rows:
        problems.append("no row reported")
    if figures["replayed"] == 0:
        problems.append("no replayed row was timed")

    for phase, exact in FLAG_PHASES.items():
        flag = result["flags"].get(phase)
        if flag is None:
            problems.append(f"{phase}: no flag line")
            continue
        if flag["rise"] == "none":
            problems.append(f"{phase}: fault_flag did not rise")
            continue
        if flag["attempts"] != flag_count:
            when = "early" if flag["attempts"] < flag_count else "late"
            problems.append(f"{phase}: fault_flag rose at failed attempt {flag['attempts']}, set count {flag_count} "
                            f"({when})")
        if exact and flag["rise"] != flag["expected"]:
            problems.append(f"{phase}: fault_flag rose at edge {flag['rise']}, {flag['expected']} expected")
        if not exact and not flag["expected"] <= flag["rise"] <= flag["last"] - 2:
            problems.append(f"{phase}: fault_flag rose at edge {flag['rise']}, outside {flag['expected']} to "
                            f"{flag['last'] - 2}")

    # every miss is followed by exactly one replay
    for phase in PHASES:
        misses = sum(row["phase"] == phase and row["outcome"] == "miss" for row in rows)
        replays = len(replay_groups(result, phase))
        if misses != replays:
            problems.append(f"{phase}: {misses} misses and {replays} replays")
    for phase in ("single", "repeated", "nan_load", "persistent"):
        if phase in result["phases"] and not any(row["phase"] == phase and row["kind"] == "replayed" for row in rows):
            problems.append(f"{phase}: no replayed row")
    return problems, figures


def ranges(numbers):
    numbers = sorted(set(numbers))
    spans, start = [], None
    for index, number in enumerate(numbers):
        if start is None:
            start = number
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            spans.append(f"{start}" if start == number else f"{start}-{number}")
            start = None
    return ", ".join(spans)


def replay_groups(result, phase):
    """Replayed rows of one phase, one group of set indices for each replay.
    A replay ends at a fresh row, and a miss during a replay starts the
    next one at a lower index."""
    groups, current, last = [], None, None
    for row in result["rows"]:
        if row["phase"] != phase:
            continue
        if row["kind"] == "fresh":
            current = None
            continue
        set_name, index = row["row"].rsplit(":", 1)
        order = (set_name, int(index))
        if current is None or order <= last:
            current = {}
            groups.append(current)
        current.setdefault(set_name, []).append(int(index))
        last = order
    return groups


def replayed_rows(result):
    lines = []
    for phase in PHASES:
        groups = replay_groups(result, phase)
        if groups:
            text = "; ".join(", ".join(f"{name} {ranges(indices)}" for name, indices in group.items())
                             for group in groups)
            lines.append(f"  {phase:<24} {len(groups)} replay(s): {text}")
    return lines


def report(level, result, figures, problems, times, limit):
    lines = [f"{level}: {times}"]
    lines.append(f"  rows {figures['rows']}, timed fresh {figures['fresh']} (largest {figures['fresh_max']}), "
                 f"timed replayed {figures['replayed']} (largest {figures['replayed_max']}), "
                 f"not timed behind res_ready stalls {figures['untimed']}, limit {limit}")
    lines.append("  phase                     rows  fresh  replayed  untimed  fresh max  replayed max")
    for phase in PHASES:
        data = result["phases"].get(phase)
        if data:
            lines.append(f"  {phase:<24} {data['rows']:>5}  {data['fresh']:>5}  {data['replayed']:>8}  "
                         f"{data['untimed']:>7}  {data['fresh_max']:>9}  {data['replayed_max']:>12}")
    lines.append("  replayed rows:")
    lines += replayed_rows(result)
    for phase in FLAG_PHASES:
        flag = result["flags"].get(phase)
        if flag and flag["rise"] != "none":
            lines.append(f"  fault_flag {phase}: rose at edge {flag['rise']}, row {flag['label']} (beat 1 at "
                         f"{flag['beat1']}, expected rise {flag['expected']}), failed attempt {flag['attempts']} "
                         f"of set count {flag['set_count']}")
    for load in result["loads"]:
        lines.append(f"  weight load in {load['phase']}: requested at edge {load['requested']}, last beat at "
                     f"{load['last_beat']}, last replayed row left at {load['replay_last']}")
    lines += [f"  FAIL {problem}" for problem in problems]
    lines.append(f"  {level}: {'PASS' if not problems else 'FAIL'}")
    return lines


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def run_level(level, arguments, limit):
    folder = os.path.join(arguments.out, level)
    netlists = [arguments.engine_netlist, arguments.tile_netlist] if level == "gate" else []
    missing = [path for path in netlists if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"no netlist at {', '.join(missing)}")
    cells = cell_models(folder, netlists)
    sources, top = bench_sources(level, arguments.engine_netlist, arguments.tile_netlist, cells)
    binary, build_seconds = build(level, sources, top, folder)
    results = []
    limits = [arguments.miss_limit] + ([5] if level == "rtl" and arguments.miss_limit != 5 else [])
    for miss_limit in limits:
        flag_count = arguments.flag_count if arguments.flag_count is not None else miss_limit
        log, seconds = run(level, binary, folder, f"acceptance_limit{miss_limit}",
                           plusargs_of(arguments.seed, limit, miss_limit, flag_count))
        result = read_log(log)
        problems, figures = judge(result, limit, miss_limit, flag_count)
        times = f"miss limit {miss_limit}, build {build_seconds:.0f} s, run {seconds:.1f} s, log {log}"
        results.append(report(level, result, figures, problems, times, limit))
        if problems:
            return False, results
    return True, results


def main_run(arguments):
    limit = arguments.latency_limit if arguments.latency_limit is not None else latency_limit()
    os.makedirs(arguments.out, exist_ok=True)
    levels = ["rtl", "gate"] if arguments.level == "both" else [arguments.level]
    passed = True
    lines = [f"acceptance: latency limit {limit} edges, seed {arguments.seed}, clk {PERIOD_NS} ns, "
             f"zero-delay gate simulation"]
    for level in levels:
        try:
            ok, results = run_level(level, arguments, limit)
            for block in results:
                lines += block
        except CheckError as error:
            ok = False
            lines.append(f"{level}: FAIL {error}")
        passed = passed and ok

    # Both levels run the same bench with the same seed, so a netlist that
    # matches its RTL cycle by cycle gives the same row lines.
    logs = [os.path.join(arguments.out, level, f"acceptance_limit{arguments.miss_limit}.log") for level in levels]
    if len(levels) == 2 and all(os.path.isfile(log) for log in logs):
        traces = []
        for log in logs:
            with open(log) as handle:
                traces.append([line for line in handle if line.startswith(("ROW ", "FLAG ", "LOAD "))])
        differing = sum(a != b for a, b in zip(*traces)) + abs(len(traces[0]) - len(traces[1]))
        lines.append(f"row trace, gate level against RTL: {len(traces[1])} lines, {differing} differ (for information)")
    lines.append(f"ACCEPTANCE {'PASS' if passed else 'FAIL'}")
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def doctored(source, target, edit):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        handle.writelines(edit(lines))
    return target


def self_test(arguments):
    """Runs on RTL that must fail: a latency limit of 14, set counts off by
    one, and copies of a passing log with a bad line in each."""
    limit = latency_limit()
    folder = os.path.join(arguments.out, "self_test")
    os.makedirs(folder, exist_ok=True)
    rtl_folder = os.path.join(arguments.out, "rtl")
    sources, top = bench_sources("rtl", None, None, cell_models(rtl_folder, []))
    binary, _ = build("rtl", sources, top, rtl_folder)
    miss_limit = arguments.miss_limit
    outcomes = []

    def attempt(name, log, latency, flag_count, must_pass=False):
        problems, _ = judge(read_log(log), latency, miss_limit, flag_count)
        good = not problems if must_pass else bool(problems)
        outcomes.append(good)
        verdict = "passes" if not problems else f"fails ({problems[0]})"
        print(f"self-test: {name:<34} {verdict}: {'as expected' if good else 'WRONG'}")

    cases = [("good run", limit, miss_limit, True), ("latency limit 14", 14, miss_limit, False),
             ("flag count one above", limit, miss_limit + 1, False),
             ("flag count one below", limit, miss_limit - 1, False)]
    good_log = None
    for name, latency, flag_count, must_pass in cases:
        log, _ = run("rtl", binary, folder, name.replace(" ", "_"),
                     plusargs_of(arguments.seed, latency, miss_limit, flag_count))
        attempt(name, log, latency, flag_count, must_pass)
        good_log = good_log or log

    def slow_row(lines):
        edited, done = [], False
        for line in lines:
            if not done and line.startswith("ROW ") and "kind=replayed" in line:
                line = re.sub(r"latency=\d+", f"latency={limit + 1}", line)
                done = True
            edited.append(line)
        return edited

    edits = [("replayed row over the limit", slow_row),
             ("flag line missing", lambda lines: [line for line in lines if not line.startswith("FLAG phase=persistent ")]),
             ("flag one edge late", lambda lines: [re.sub(r"rise=(\d+)", lambda m: f"rise={int(m.group(1)) + 1}", line)
                                                   if line.startswith("FLAG phase=persistent ") else line
                                                   for line in lines]),
             ("run cut short", lambda lines: lines[:len(lines) // 2]),
             ("row line garbled", lambda lines: [line.replace("latency=", "latency:", 1) if line.startswith("ROW ")
                                                 else line for line in lines])]
    for name, edit in edits:
        log = doctored(good_log, os.path.join(folder, name.replace(" ", "_") + ".log"), edit)
        try:
            attempt(name, log, limit, miss_limit)
        except CheckError as error:
            outcomes.append(True)
            print(f"self-test: {name:<34} fails ({error}): as expected")

    passed = all(outcomes)
    print(f"self-test: {'PASS' if passed else 'FAIL'} ({sum(outcomes)} of {len(outcomes)} cases as expected)")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Fault-injection acceptance run with the latency limit")
    parser.add_argument("--engine-netlist", default=ENGINE_NETLIST)
    parser.add_argument("--tile-netlist", default=TILE_NETLIST)
    parser.add_argument("--out", default=os.path.join("build", "acceptance"))
    parser.add_argument("--level", choices=["rtl", "gate", "both"], default="both")
    parser.add_argument("--latency-limit", type=int, help="default: bench_latency_cycles of the limits")
    parser.add_argument("--miss-limit", type=int, default=MISS_LIMIT)
    parser.add_argument("--flag-count", type=int, help="failed attempts at which the flag is expected")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(os.path.join(ROOT, arguments.out))
    arguments.engine_netlist = os.path.abspath(os.path.join(ROOT, arguments.engine_netlist))
    arguments.tile_netlist = os.path.abspath(os.path.join(ROOT, arguments.tile_netlist))
    try:
        return self_test(arguments) if arguments.self_test else main_run(arguments)
    except CheckError as error:
        print(f"acceptance: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
