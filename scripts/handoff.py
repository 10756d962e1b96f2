# ==============================================================================
# handoff.py : hand-off views of tile and engine
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ("gemm_tile", "gemm_engine")
MODES = ("func", "shift")
SESSION_TIMEOUT_S = 3 * 3600

# Slack from the writing session and from the read-back may differ by the
# rounding of the written SDC (four digits in ps) and no more.
SLACK_TOLERANCE_PS = 0.05

# OpenSTA's warnings for SPEF names that match no net, pin or instance.
SPEF_MISMATCH = re.compile(r"\[WARNING (STA-16\d\d)\] (\S+\.spef) line \d+, (.*)")
SLACK_LINE = re.compile(r"^handoff: (max|min) (slow|fast) (-?[0-9.]+)$", re.M)


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def views(level):
    """(hand-off name, file under the level's build folder, description, required)."""
    engine_estimate = ("; estimate: SRAM arcs from their typical-only views, tiles by their Liberty views"
                       if level == "gemm_engine" else "")
    return [
        (f"{level}.gds", "results/6_final.gds", "layout" + (
            ", tile layout merged, SRAMs as abstracts without layout" if level == "gemm_engine" else ""), True),
        (f"{level}.lef", f"views/{level}.lef", "abstract", True),
        (f"{level}_slow.lib", f"views/{level}_slow.lib", "Liberty, SS 0.63 V 100 C" + engine_estimate, True),
        (f"{level}_typical.lib", f"views/{level}_typical.lib", "Liberty, TT 0.70 V 25 C" + engine_estimate, False),
        (f"{level}_fast.lib", f"views/{level}_fast.lib", "Liberty, FF 0.77 V 0 C" + engine_estimate, True),
        (f"{level}.v", "results/6_final.v", "final netlist", True),
    ]


def repository_of(build):
    """The work tree that holds the build folder, or this script's own."""
    found = subprocess.run(["git", "-C", build, "rev-parse", "--show-toplevel"],
                           capture_output=True, text=True) if os.path.isdir(build) else None
    return found.stdout.strip() if found and found.returncode == 0 else ROOT


def commit_of(repository):
    """(full hash, text on local changes); a repository without git fails."""
    head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f"git rev-parse HEAD failed in {repository}: {head.stderr.strip()}")
    # --no-optional-locks keeps git from refreshing the index of a read-only checkout
    status = subprocess.run(["git", "--no-optional-locks", "-C", repository, "status", "--porcelain",
                             "--untracked-files=no"], capture_output=True, text=True)
    if status.returncode != 0:
        raise RuntimeError(f"git status failed in {repository}: {status.stderr.strip()}")
    changed = len(status.stdout.splitlines())
    return head.stdout.strip(), (f"{changed} tracked files changed" if changed else "no local changes")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_sources(level, build, repository):
    """Problems with the sources of one level; empty if all exist and match sign-off's report."""
    problems = []
    level_dir = os.path.join(build, level)
    needed = [os.path.join(level_dir, source) for _, source, _, required in views(level) if required]
    needed.append(os.path.join(level_dir, "results", "6_final.odb"))
    needed += [os.path.join(repository, "constraints", f"{level}_{name}.sdc") for name in MODES + ("common",)]
    needed.append(os.path.join(repository, "flow", level, "config.mk"))
    if level == "gemm_engine":
        needed += [os.path.join(build, "gemm_tile", "views", f"gemm_tile{suffix}")
                   for suffix in (".lef", "_slow.lib", "_fast.lib")]
    report_path = os.path.join(build, "signoff", level, "report.json")
    needed.append(report_path)
    problems += [f"{path} is missing" for path in needed if not os.path.isfile(path)]
    if problems:
        return problems

    # The files that sign-off judged carry their SHA-256 in its report.
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        return [f"{report_path} cannot be read: {error}"]
    if report.get("name") != level or not isinstance(report.get("inputs"), dict):
        return [f"{report_path} is not a sign-off report of {level} with its inputs"]
    judged = report["inputs"]
    required = (f"build/{level}/results/6_final.odb", f"build/{level}/results/6_final.gds",
                f"constraints/{level}_func.sdc", f"constraints/{level}_shift.sdc")
    problems += [f"{report_path} lists no {key}" for key in required if key not in judged]
    for key, digest in judged.items():
        if key.startswith("build/"):
            path = os.path.join(build, key[len("build/"):])
        elif key.startswith("constraints/"):
            path = os.path.join(repository, key)
        else:
            continue
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
        elif sha256(path) != digest:
            problems.append(f"{path} differs from the file that sign-off judged ({report_path})")
    return problems


def signoff_state(build, level):
    report = json.load(open(os.path.join(build, "signoff", level, "report.json")))
    failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
    if report.get("verdict") == "PASS":
        return "PASS (signed off)"
    return f"{report.get('verdict')} (not signed off), failed checks: {', '.join(failed) or 'none listed'}"


# ------------------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------------------
def session(level, script, name, variables, options, repository):
    """Runs flow/lib/SCRIPT through the flow's run target; returns its log text."""
    work = os.path.join(options.out, "work", level)
    log_dir = os.path.join(options.out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    # The results folder is the hand-off's own, so that no session writes into
    # the build that it reads.
    command = ["make", "-j1", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={os.path.join(repository, 'flow', level, 'config.mk')}",
               f"WORK_HOME={work}", f"RESULTS_DIR={work}/results", f"LOG_DIR={work}/logs",
               f"REPORTS_DIR={work}/reports", f"OBJECTS_DIR={work}/objects",
               f"NUM_CORES={options.threads}", "run",
               f"RUN_SCRIPT={os.path.join(ROOT, 'flow', 'lib', script)}", f"RUN_LOG_NAME_STEM={name}"]
    command += [f"{key}={value}" for key, value in variables.items()]
    log_path = os.path.join(log_dir, f"{level}_{name}.log")
    print(f"handoff: {level} {name} (log {log_path})", flush=True)
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{level} {name}: no result after {SESSION_TIMEOUT_S} s (log {log_path})")
    text = open(log_path).read()
    if done.returncode != 0 or re.search(r"^\[ERROR ", text, re.M):
        raise RuntimeError(f"{level} {name}: OpenROAD failed with exit code {done.returncode} (log {log_path})")
    return text


def slacks(text, where):
    found = {(kind, corner): float(value) for kind, corner, value in SLACK_LINE.findall(text)}
    if set(found) != {("max", "slow"), ("min", "fast")}:
        raise RuntimeError(f"{where}: the session printed no worst setup and hold slack")
    return found


def spef_mismatches(text):
    return sorted({f"{code} {detail}" for code, _, detail in SPEF_MISMATCH.findall(text)})


def check_setup_lines(text, where):
    found = re.search(r"^handoff: check_setup begin\n(.*?)^handoff: check_setup end$", text, re.M | re.S)
    if not found:
        raise RuntimeError(f"{where}: the session printed no check_setup report")
    return found[1].splitlines()


def compare(where, sdc_text, written, read_back):
    """Problems of a written SDC against the session that read the mode's own constraints."""
    problems = []
    helpers = [line for line in sdc_text.splitlines() if re.match(r"\s*(source|proc)\b", line)]
    if helpers:
        problems.append(f"the written SDC still sources or defines Tcl: {helpers[0].strip()}")
    before = slacks(written, f"{where}, writing session")
    after = slacks(read_back, f"{where}, read-back")
    for key, value in before.items():
        if abs(value - after[key]) > SLACK_TOLERANCE_PS:
            problems.append(f"worst {key[0]} slack at {key[1]} is {after[key]:.4f} ps read back "
                            f"against {value:.4f} ps with the mode's own constraints")
    if check_setup_lines(written, f"{where}, writing session") != check_setup_lines(read_back, f"{where}, read-back"):
        problems.append("check_setup reports otherwise on the written SDC than on the mode's own")
    for text in (written, read_back):
        unmatched = spef_mismatches(text)
        if unmatched:
            problems.append(f"{len(unmatched)} SPEF names match nothing in the netlist, first {unmatched[0]}")
            break
    return problems


def write_level(level, options, repository, tile_views):
    """Copies, extracts and writes one level into OUT/LEVEL.partial; returns its notes."""
    level_dir = os.path.join(options.build, level)
    target = os.path.join(options.out, level + ".partial")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)

    for name, source, _, _ in views(level):
        path = os.path.join(level_dir, source)
        if os.path.isfile(path):
            shutil.copyfile(path, os.path.join(target, name))

    spef = os.path.join(target, f"{level}.spef")
    session(level, "handoff_extract.tcl", "extract", {
        "HANDOFF_ODB": os.path.join(level_dir, "results", "6_final.odb"), "HANDOFF_SPEF": spef},
        options, repository)
    with open(spef) as extraction:
        head = extraction.read(4096)
    if f'*DESIGN "{level}"' not in head:
        raise RuntimeError(f"{spef} holds no extraction of {level}")

    # Both sessions of a mode take the tile from its hand-off folder.
    common = {"TILE_VIEWS": tile_views, "HANDOFF_SPEF": spef,
              "HANDOFF_NETLIST": os.path.join(target, f"{level}.v")}
    notes, problems = [], []
    for mode in MODES:
        sdc = os.path.join(target, f"{level}_{mode}.sdc")
        written = session(level, "handoff_sdc.tcl", f"write_{mode}", {
            **common, "HANDOFF_SDC": sdc,
            "HANDOFF_MODE_SDC": os.path.join(repository, "constraints", f"{level}_{mode}.sdc")},
            options, repository)
        read_back = session(level, "handoff_sdc.tcl", f"check_{mode}", {**common, "HANDOFF_SDC": sdc},
                            options, repository)
        sdc_text = open(sdc).read()
        problems += [f"{mode}: {problem}" for problem in compare(f"{level} {mode}", sdc_text, written, read_back)]

        after = slacks(read_back, f"{level} check_{mode}")
        references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", sdc_text)))
        notes.append(f"{mode}: setup {after[('max', 'slow')]:+.2f} ps at SS, hold {after[('min', 'fast')]:+.2f} ps "
                     f"at FF on this folder's netlist, SPEF and SDC, as with the mode's own constraints")
        notes += [f"{mode}: port delays count from {pin}" for pin in references]
    if problems:
        raise RuntimeError(f"{level}: " + "; ".join(problems))
    return notes


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
def write_manifest(level, options, repository, commit, changes, notes):
    target = os.path.join(options.out, level + ".partial")
    rows = []
    for name, _, description, _ in views(level):
        if os.path.isfile(os.path.join(target, name)):
            rows.append((name, description))
    rows.append((f"{level}.spef", "SPEF of the final database for SS, TT and FF (one extraction: "
                                  "the kit has one set of RC rules)"))
    rows += [(f"{level}_{mode}.sdc", f"SDC of mode {mode}, standalone, clocks propagated") for mode in MODES]

    script_commit, script_changes = commit_of(ROOT)
    width = max(len(name) for name, _ in rows)
    sizes = {name: os.path.getsize(os.path.join(target, name)) for name, _ in rows}
    size_width = max(len(f"{size:,}") for size in sizes.values())
    lines = [
        "# " + "=" * 78,
        f"# manifest.txt : hand-off views of {level}",
        "# " + "=" * 78,
        "",
        f"level      {level}",
        f"run        {options.run}",
        f"commit     {commit} ({repository}, {changes})",
        f"source     {os.path.join(options.build, level)}",
        f"sign-off   {signoff_state(options.build, level)}",
        f"written    {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')} by scripts/handoff.py at commit "
        f"{script_commit} ({script_changes})",
        "",
        f"{'file':{width}}  {'bytes':>{size_width}}  {'md5':32}  {'run':{len(options.run)}}  {'commit':12}  view",
    ]
    for name, description in rows:
        lines.append(f"{name:{width}}  {sizes[name]:>{size_width},}  {md5(os.path.join(target, name))}  "
                     f"{options.run}  {commit[:12]}  {description}")
    lines += ["",
              "The SPEF was extracted from the run's final database (6_final.odb) with the platform's via",
              "resistance. Each SDC was written from the mode's own constraints, read on this folder's",
              "netlist and SPEF with the clocks propagated. Every other file is the run's own, copied",
              "unchanged.",
              "",
              "One SPEF is handed over. The kit has one set of extraction rules, so this one extraction",
              "serves the slow, typical and fast corner alike, and no extraction per corner exists."]
    if not os.path.isfile(os.path.join(target, f"{level}_typical.lib")):
        lines += ["", "The run built no typical Liberty view."]
    lines += ["", "Read back. These figures come from one session with both corners on this folder's files,",
              "and are not sign-off's, whose report holds its own."]
    if level == "gemm_engine":
        lines.append("They are estimates: SRAM arcs from their typical-only views, tiles by their Liberty views.")
    lines += [""] + [f"  {note}" for note in notes]
    with open(os.path.join(target, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")


def hand_off(options):
    repository = repository_of(options.build)
    problems = list(dict.fromkeys(problem for level in LEVELS
                                  for problem in check_sources(level, options.build, repository)))
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        print(f"handoff: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} with the sources; "
              f"nothing was written")
        return 1
    commit, changes = commit_of(repository)

    tile_views = os.path.join(options.out, "gemm_tile")
    for level in LEVELS:
        notes = write_level(level, options, repository, tile_views)
        write_manifest(level, options, repository, commit, changes, notes)
        final = os.path.join(options.out, level)
        shutil.rmtree(final, ignore_errors=True)
        os.rename(final + ".partial", final)
        print(f"handoff: {level} written to {final}")
    print("handoff: PASS")
    return 0


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
def self_test(options):
    """Small source trees and session logs, each bad one of which must be named and fail."""
    base = os.path.join(options.out, "self_test")
    shutil.rmtree(base, ignore_errors=True)
    build = os.path.join(base, "build")

    def make_tree():
        shutil.rmtree(build, ignore_errors=True)
        for level in LEVELS:
            files = [source for _, source, _, _ in views(level)] + ["results/6_final.odb"]
            for source in files:
                path = os.path.join(build, level, source)
                os.makedirs(os.path.dirname(path), exist_ok=True)
                with open(path, "w") as made:
                    made.write(f"{level} {source}\n")
            inputs = {f"build/{level}/results/{name}": sha256(os.path.join(build, level, "results", name))
                      for name in ("6_final.odb", "6_final.gds")}
            inputs.update({f"constraints/{level}_{mode}.sdc": sha256(os.path.join(ROOT, "constraints",
                                                                                  f"{level}_{mode}.sdc"))
                           for mode in MODES})
            os.makedirs(os.path.join(build, "signoff", level))
            with open(os.path.join(build, "signoff", level, "report.json"), "w") as report:
                json.dump({"name": level, "verdict": "PASS", "inputs": inputs, "checks": {}}, report)

    def problems():
        return list(dict.fromkeys(problem for level in LEVELS for problem in check_sources(level, build, ROOT)))

    cases, missed = [], []
    make_tree()
    cases.append(("complete tree", problems(), None))

    make_tree()
    os.remove(os.path.join(build, "gemm_engine", "results", "6_final.odb"))
    cases.append(("engine database missing", problems(), "gemm_engine/results/6_final.odb is missing"))

    make_tree()
    os.remove(os.path.join(build, "gemm_tile", "views", "gemm_tile_fast.lib"))
    cases.append(("tile fast Liberty missing", problems(), "gemm_tile/views/gemm_tile_fast.lib is missing"))

    make_tree()
    with open(os.path.join(build, "gemm_tile", "results", "6_final.gds"), "a") as changed:
        changed.write("changed after sign-off\n")
    cases.append(("tile GDS changed after sign-off", problems(), "6_final.gds differs from the file that sign-off"))

    make_tree()
    os.remove(os.path.join(build, "signoff", "gemm_engine", "report.json"))
    cases.append(("engine sign-off report missing", problems(), "gemm_engine/report.json is missing"))

    # Session logs as flow/lib/handoff_sdc.tcl prints them.
    def session_log(setup, hold, setup_report="", spef=""):
        return (f"{spef}handoff: check_setup begin\n{setup_report}handoff: check_setup end\n"
                f"handoff: max slow {setup}\nhandoff: min fast {hold}\n")

    sdc = "create_clock -name clk -period 889.0000 [get_ports {clk}]\n"
    log = session_log("5.5161", "-2.5629")
    unmatched = "[WARNING STA-1650] gemm_engine.spef line 7, net clone_1_u_input/u_input_gate/u_icg not found.\n"
    for name, sdc_text, written, read_back, expected in (
            ("read-back as written", sdc, log, log, None),
            ("written SDC sources a helper", "source /opt/signoff/sdc.tcl\n" + sdc, log, log, "still sources"),
            ("slack differs on read-back", sdc, log, session_log("5.5161", "-9.1000"), "read back against"),
            ("check_setup differs", sdc, log,
             session_log("5.5161", "-2.5629", "Warning: There are 2 unconstrained endpoints.\n"), "check_setup"),
            ("SPEF name unmatched", sdc, log, session_log("5.5161", "-2.5629", spef=unmatched), "SPEF names"),
            ("read-back without slack", sdc, log, "handoff: check_setup begin\nhandoff: check_setup end\n",
             "printed no worst")):
        try:
            found = compare("self-test", sdc_text, written, read_back)
        except RuntimeError as error:
            found = [str(error)]
        cases.append((name, found, expected))

    for name, found, expected in cases:
        good = not found if expected is None else any(expected in problem for problem in found)
        print(f"{'PASS' if good else 'FAIL'}  {name}: {'; '.join(found) if found else 'no problem found'}")
        if not good:
            missed.append(name)

    # The whole command on a build folder that does not exist must stop with
    # a nonzero exit code before any session starts.
    command = [sys.executable, os.path.abspath(__file__), "--run", "SELFTEST",
               "--build", os.path.join(base, "no_build"), "--out", os.path.join(base, "out")]
    done = subprocess.run(command, capture_output=True, text=True)
    last = done.stdout.strip().splitlines()[-1] if done.stdout.strip() else ""
    good = done.returncode != 0 and "FAIL" in last and not os.path.isdir(os.path.join(base, "out", "gemm_tile"))
    print(f"{'PASS' if good else 'FAIL'}  missing build folder: exit code {done.returncode}, '{last}'")
    if not good:
        missed.append("missing build folder")

    print(f"self-test: {'every bad input rejected' if not missed else 'wrong verdict on ' + ', '.join(missed)}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Collect and write the hand-off views of tile and engine.")
    parser.add_argument("--run", help="name of the run that built the databases, for example R40")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder to read (default build/)")
    parser.add_argument("--out", help="folder to write (default build/handoff)")
    parser.add_argument("--threads", type=int, default=2, help="threads of each OpenROAD session")
    parser.add_argument("--self-test", action="store_true", help="show that missing or changed sources and bad read-backs are rejected")
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)
    options.out = os.path.abspath(options.out or os.path.join(ROOT, "build", "handoff"))
    if options.self_test:
        return self_test(options)
    if not options.run or not re.fullmatch(r"[A-Za-z0-9_.-]+", options.run):
        parser.error("--run NAME is needed, for example --run R40")
    try:
        return hand_off(options)
    except (RuntimeError, OSError) as error:
        print(f"handoff: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
