# ==============================================================================
# flat_timing.py : flat timing and clock tree of a level in OpenSTA
# ==============================================================================

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
BUILD = os.path.join(ROOT, "build")
SELF_TEST_DIR = os.path.join(BUILD, "phys_checks", "flat_timing_self_test")
KIT_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# Netlists and SPEF are those that sign-off writes for each level, so the flat
# run times exactly what each level was signed off on.
SIGNOFF_DIR = "build/signoff"

LEVELS = {
    "gemm_engine": {
        "top": "gemm_engine",
        "netlist": "{signoff}/gemm_engine/layout/final.v",
        "spef": "{signoff}/gemm_engine/parasitics/{corner}.spef",
        "block": "gemm_tile",
        "block_netlist": "{signoff}/gemm_tile/layout/final.v",
        "block_spef": "{signoff}/gemm_tile/parasitics/{corner}.spef",
        "copies": 8,
        "sdc": "constraints/gemm_engine_{mode}.sdc",
        "sram_libs": [os.path.join(KIT_LIBS, "fakeram_256x128.lib"), os.path.join(KIT_LIBS, "fakeram7_128x64.lib")],
        "limits": "signoff/gemm_engine.limits.toml",
        "scan_budgets": {"clk": "clk_scan_budget", "ring_clk": "ring_scan_budget"},
    },
    "gemm_tile": {
        "top": "gemm_tile",
        "netlist": "{signoff}/gemm_tile/layout/final.v",
        "spef": "{signoff}/gemm_tile/parasitics/{corner}.spef",
        "block": "",
        "block_netlist": None,
        "block_spef": None,
        "copies": 0,
        "sdc": "constraints/gemm_tile_{mode}.sdc",
        "sram_libs": [],
        "limits": "signoff/gemm_tile.limits.toml",
        "scan_budgets": {"clk": "scan_budget"},
    },
}

CORNERS = ["SS", "FF"]

# Liberty of SS is the kit's WC set and of FF its BC set, in the flavours that
# both levels' flows use (LVT, RVT, SLVT, by their tags).
CORNER_LIBRARY_LISTS = {"SS": "WC_NLDM_LIB_FILES_T", "FF": "BC_NLDM_LIB_FILES_T"}
FLAVOURS = ["L", "R", "SL"]
MODES = ["func", "shift"]
CHECKS = ["timing", "clocks", "scan_enable"]

# Scan enable is timed in one session only.
SCAN_ENABLE_SESSION = ("shift", "SS")

# A handful of loaded drivers without parasitics is tolerated; a block copy
# whose SPEF did not annotate leaves thousands.
UNANNOTATED_LIMIT = 5

# The tile's input and output budgets allow 40 ps of skew between an engine
# register and a tile register.
SKEW_LIMIT_PS = 40.0


def shown(path):
    """A path as seen from the project's root, through the build link."""
    real_build = os.path.realpath(BUILD)
    if path.startswith(real_build + os.sep):
        return "build" + path[len(real_build):]
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, text):
        self.results.append((name, "PASS" if passed else "FAIL", text))

    def failed(self):
        return [name for name, verdict, _ in self.results if verdict == "FAIL"]

    def print(self, title):
        width = max([len(name) for name, _, _ in self.results] + [10])
        for name, verdict, text in self.results:
            print(f"{verdict:5} {name:{width}}  {text}")
        failed = len(self.failed())
        print(f"{title}: {len(self.results) - failed} passed, {failed} failed")


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def cell_libraries(corner):
    """The kit's Liberty list of a corner, as the platform's config.mk gives it, in every flavour."""
    platform = os.path.dirname(os.path.dirname(KIT_LIBS))
    text = open(os.path.join(platform, "config.mk")).read().replace("\\\n", " ")
    variable = CORNER_LIBRARY_LISTS[corner]
    found = re.search(rf"^export\s+{variable}\s*[:?]?=(.*)$", text, flags=re.M)
    if not found or not found[1].split():
        raise ValueError(f"{variable} is not set in {platform}/config.mk")
    templates = [word.replace("$(LIB_DIR)", KIT_LIBS) for word in found[1].split()]
    return [template.replace("PLACEHOLDER", flavour) for flavour in FLAVOURS for template in templates]


def expand(pattern, corner="", mode="", signoff=SIGNOFF_DIR):
    if pattern is None:
        return None
    path = pattern.format(signoff=signoff, corner=corner, mode=mode)
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def session_inputs(level, corner, mode, options):
    netlists = [expand(level["netlist"], corner, mode, options.signoff)]
    if level["block"]:
        netlists.append(expand(level["block_netlist"], corner, mode, options.signoff))
    return {
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_TOP": level["top"],
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_SPEF": expand(level["spef"], corner, mode, options.signoff),
        "FLAT_BLOCK": level["block"],
        "FLAT_BLOCK_SPEF": expand(level["block_spef"], corner, mode, options.signoff) or "",
        "FLAT_COPIES": str(level["copies"]),
        "FLAT_SDC": expand(level["sdc"], corner, mode, options.signoff),
        "FLAT_CELL_LIBS": " ".join(cell_libraries(corner)),
        "FLAT_SRAM_LIBS": " ".join(level["sram_libs"]),
        "FLAT_UNANNOTATED_LIMIT": str(options.unannotated_limit),
        "FLAT_SCAN_BUDGETS": " ".join(f"{clock} {name}" for clock, name in level["scan_budgets"].items()),
    }


def run_session(inputs, out, threads, timeout, timing, clocks, scan_enable):
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    environment = dict(os.environ, **inputs, FLAT_OUT=out, FLAT_TIMING=str(int(timing)), FLAT_CLOCKS=str(int(clocks)),
                       FLAT_SCAN_ENABLE=str(int(scan_enable)))
    command = ["sta", "-no_splash", "-threads", str(threads), "-exit", os.path.join(SCRIPTS, "flat_timing.tcl")]
    start = time.time()
    with open(os.path.join(out, "sta.log"), "w") as log:
        try:
            process = subprocess.run(command, cwd=out, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = f"could not start sta: {error}"
    return code, time.time() - start


def read_table(path):
    if not os.path.isfile(path):
        return None
    with open(path) as table:
        return [row for row in csv.reader(table, delimiter="\t") if row]


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------
def judge_session(report, name, out, code, seconds):
    status = read_table(os.path.join(out, "status.tsv")) or []
    errors = [row[1] for row in status if row[0] == "error"]
    done = any(row[0] == "done" for row in status)
    log = shown(os.path.join(out, "sta.log"))
    if errors:
        report.item(name, False, f"{errors[0]} ({seconds:.0f} s, {log})")
    elif code != 0 or not done:
        errors = [line.strip() for line in open(os.path.join(out, "sta.log"), errors="replace") if line.startswith("Error")]
        report.item(name, False, f"sta ended with {code} before the end of the script"
                                 f"{': ' + errors[-1] if errors else ''} ({seconds:.0f} s, {log})")
    else:
        unannotated = sum(int(row[2]) for row in status if row[0] == "unannotated")
        report.item(name, True, f"ran in {seconds:.0f} s, {unannotated} loaded drivers without parasitics")
    return not errors and code == 0 and done


def timing_rows(out, mode, corner):
    rows = read_table(os.path.join(out, "timing.tsv"))
    if rows is None:
        return None
    parsed = []
    for row in rows:
        try:
            check, group, wns, tns, failing = row
            parsed.append({"mode": mode, "corner": corner, "check": check, "group": group,
                           "wns": float(wns), "tns": float(tns), "failing": int(failing)})
        except ValueError:
            return None
    return parsed


def clock_rows(out):
    rows = read_table(os.path.join(out, "clock_tree.tsv"))
    if not rows:
        return None
    parsed = []
    for row in rows:
        try:
            clock, group, pins, unclocked, least, most, mean = row
            parsed.append((clock, group, int(pins), int(unclocked), float(least), float(most), float(mean)))
        except ValueError:
            return None
    return parsed


def judge_timing(report, rows, sessions, min_slack):
    print(f"\nSlack by capture clock, ps (worst paths of each in MODE_CORNER/setup.rpt and hold.rpt)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'clock':12} {'WNS':>10} {'TNS':>14} {'failing':>8}")
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {row['group']:12} "
              f"{row['wns']:10.1f} {row['tns']:14.1f} {row['failing']:8d}")

    for mode, corner in sessions:
        for check in ("setup", "hold"):
            chosen = [row for row in rows if (row["mode"], row["corner"], row["check"]) == (mode, corner, check)]
            name = f"{check}/{mode}/{corner}"
            if not chosen:
                report.item(name, False, "no path group was timed")
                continue
            worst = min(chosen, key=lambda row: row["wns"])
            tns = sum(row["tns"] for row in chosen)
            failing = sum(row["failing"] for row in chosen)
            report.item(name, worst["wns"] >= min_slack, f"WNS {worst['wns']:.1f} ps ({worst['group']}), TNS {tns:.1f} ps, "
                                                          f"{failing} failing endpoints, limit {min_slack:g} ps")

    for check in ("setup", "hold"):
        chosen = [row for row in rows if row["check"] == check]
        if chosen:
            worst = min(chosen, key=lambda row: row["wns"])
            print(f"total  {check:6} WNS {worst['wns']:.1f} ps ({worst['group']}, {worst['mode']} at {worst['corner']}), "
                  f"TNS {sum(row['tns'] for row in chosen):.1f} ps, {sum(row['failing'] for row in chosen)} failing endpoints")


def judge_clocks(report, tables, max_skew):
    print(f"\nClock arrival at register clock pins, ps (pins listed in MODE_CORNER/clock_tree.rpt)")
    print(f"{'corner':6} {'clock':10} {'group':14} {'pins':>7} {'min':>8} {'max':>8} {'mean':>8} {'skew':>7} {'unclocked':>9}")
    for corner, rows in tables:
        clocks = {}
        for clock, *group in rows:
            clocks.setdefault(clock, []).append(group)
        for clock, groups in clocks.items():
            registers = [group for group in groups if group[0] != "macros" and group[1]]
            for group, pins, unclocked, least, most, mean in groups:
                print(f"{corner:6} {clock:10} {group:14} {pins:7d} {least:8.1f} {most:8.1f} {mean:8.1f} "
                      f"{most - least:7.1f} {unclocked:9d}")
                name = f"clocks/{corner}/{clock}/{group}"
                if unclocked or not pins:
                    report.item(name, False, f"{unclocked} register clock pins without a clock arrival")
                else:
                    report.item(name, most - least <= max_skew, f"skew {most - least:.1f} ps, limit {max_skew:g} ps")
            if registers:
                least = min(group[3] for group in registers)
                most = max(group[4] for group in registers)
                pins = sum(group[1] for group in registers)
                mean = sum(group[1] * group[5] for group in registers) / pins
                print(f"{corner:6} {clock:10} {'registers':14} {pins:7d} {least:8.1f} {most:8.1f} {mean:8.1f} {most - least:7.1f}")
                report.item(f"clocks/{corner}/{clock}/registers", most - least <= max_skew,
                            f"skew {most - least:.1f} ps over every register of the clock, macros aside, limit {max_skew:g} ps")


def shift_periods(path):
    """The shift mode's period of each clock in a limits file, ps."""
    with open(path, "rb") as limits:
        clocks = tomllib.load(limits).get("timing", {}).get("clock", [])
    return {clock["name"]: 1000.0 * float(clock["period_ns"]) for clock in clocks if "shift" in clock.get("modes", [])}


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def scan_enable_rows(path):
    """Clock and group rows of scan_enable.tsv, and the first problem in reading them."""
    rows = read_table(path)
    if rows is None:
        return None, f"{shown(path)} is missing"
    clocks, groups, errors = {}, {}, []
    for number, row in enumerate(rows, start=1):
        try:
            if row[0] == "clock" and len(row) == 5:
                _, clock, period, budget_name, budget = row
                clocks[clock] = (None if period == "missing" else finite(period), budget_name,
                                 None if budget == "missing" else finite(budget))
            elif row[0] == "group" and len(row) == 6:
                _, group, pins, unreached, worst, pin = row
                groups[group] = (int(pins), int(unreached), None if worst == "none" else finite(worst), pin)
            elif row[0] == "error" and len(row) == 2:
                errors.append(row[1])
            else:
                raise ValueError(row[0])
        except ValueError:
            return None, f"line {number} of {shown(path)} could not be read: {' '.join(row)}"
    if not clocks and not groups and not errors:
        return None, f"{shown(path)} is empty"
    return (clocks, groups, errors), None


# The figure is the delay from the scan_en port to the latest SE pin. Its
# limit is the shift period less the scan budget, the smallest over the scan
# clocks. The period is the create_clock of the level's shift constraints
# (gemm_engine_shift.sdc), which must equal the clock's shift entry in the
# limits file, and the budget is clk_scan_budget or ring_scan_budget of
# gemm_engine_common.sdc (scan_budget of gemm_tile_common.sdc). The capture
# clock's insertion delay is not credited, and the SE setup time and the
# setup uncertainty are not charged. On R37's latest pin the first was seven
# times the sum of the other two.
def judge_scan_enable(report, level, out, limits_path):
    name = "scan_enable/{}/{}".format(*SCAN_ENABLE_SESSION)
    parsed, problem = scan_enable_rows(os.path.join(out, "scan_enable.tsv"))
    if problem:
        report.item(name, False, problem)
        return
    clocks, groups, problems = parsed

    try:
        periods = shift_periods(limits_path)
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        periods = {}
        problems.append(f"{shown(limits_path)} could not be read: {error!r}")
    limits = []
    for clock in level["scan_budgets"]:
        if clock not in clocks:
            problems.append(f"no period or scan budget of {clock} was read from the constraints")
            continue
        period, budget_name, budget = clocks[clock]
        if period is None:
            problems.append(f"the constraints create no clock {clock}")
        elif budget is None:
            problems.append(f"the constraints set no {budget_name}")
        elif clock not in periods:
            problems.append(f"{shown(limits_path)} gives {clock} no period in the shift mode")
        elif abs(periods[clock] - period) > 0.5:
            problems.append(f"{clock} has a shift period of {period:g} ps in the constraints "
                            f"and {periods[clock]:g} ps in {shown(limits_path)}")
        else:
            limits.append((period - budget, f"{clock} period {period:g} ps less {budget_name} {budget:g} ps"))

    print(f"\nScan enable arrival at scan flop SE pins, ps, {SCAN_ENABLE_SESSION[0]} at {SCAN_ENABLE_SESSION[1]} "
          f"(latest path in {SCAN_ENABLE_SESSION[0]}_{SCAN_ENABLE_SESSION[1]}/scan_enable.rpt)")
    print(f"{'group':14} {'pins':>7} {'unreached':>9} {'latest':>8}  pin")
    for group, (pins, unreached, worst, pin) in groups.items():
        print(f"{group:14} {pins:7d} {unreached:9d} {'none' if worst is None else f'{worst:.1f}':>8}  {pin}")

    if level["top"] not in groups or len(groups) != 1 + level["copies"]:
        problems.append(f"{len(groups)} pin groups, expected {level['top']} and {level['copies']} block copies")
    for group, (pins, unreached, worst, pin) in groups.items():
        if not pins:
            problems.append(f"no scan flop SE pin in {group}")
        elif unreached:
            problems.append(f"{unreached} of {pins} SE pins in {group} not reached from scan_en")
    if problems:
        report.item(name, False, "; ".join(problems))
        return

    limit, source = min(limits)
    worst, pin = max((worst, pin) for _, _, worst, pin in groups.values())
    pins = sum(pins for pins, _, _, _ in groups.values())
    verdict = "within" if worst <= limit else "over"
    report.item(name, worst <= limit, f"latest arrival {worst:.1f} ps at {pin}, {verdict} the limit {limit:g} ps "
                                      f"({source}), {pins} SE pins in {len(groups)} groups")


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def run(level, options):
    report = Report()
    sessions = [(mode, corner) for corner in options.corners for mode in options.modes]
    scan_enable = "scan_enable" in options.checks
    if scan_enable and SCAN_ENABLE_SESSION not in sessions:
        report.item("scan_enable/{}/{}".format(*SCAN_ENABLE_SESSION), False,
                    "not run, because the sessions leave out the {} mode at {}".format(*SCAN_ENABLE_SESSION))

    # every input first, so that a missing file is named before any session
    missing = set()
    for mode, corner in sessions:
        try:
            inputs = session_inputs(level, corner, mode, options)
        except (OSError, ValueError) as error:
            report.item("inputs", False, f"the kit's Liberty list could not be read: {error}")
            return report
        files = (inputs["FLAT_NETLISTS"].split() + [inputs["FLAT_SPEF"], inputs["FLAT_BLOCK_SPEF"], inputs["FLAT_SDC"]]
                 + inputs["FLAT_CELL_LIBS"].split() + level["sram_libs"])
        missing |= {path for path in files if path and not os.path.isfile(path)}
    limits_path = expand(level["limits"])
    if scan_enable and not os.path.isfile(limits_path):
        missing.add(limits_path)
    if missing:
        for path in sorted(missing):
            report.item("inputs", False, f"missing file {shown(path)}")
        return report

    threads = max(1, options.threads // options.jobs)
    timing = "timing" in options.checks
    jobs = []
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for mode, corner in sessions:
            out = os.path.join(options.out, f"{mode}_{corner}")
            clocks = "clocks" in options.checks and mode == options.modes[0]
            scan = scan_enable and (mode, corner) == SCAN_ENABLE_SESSION
            if not timing and not clocks and not scan:
                continue
            future = pool.submit(run_session, session_inputs(level, corner, mode, options), out, threads,
                                 options.timeout * 60, timing, clocks, scan)
            jobs.append((mode, corner, out, clocks, scan, future))

    timing_table, clock_tables, timed, scan_out = [], [], [], None
    for mode, corner, out, clocks, scan, future in jobs:
        code, seconds = future.result()
        if not judge_session(report, f"session/{mode}/{corner}", out, code, seconds):
            if scan:
                report.item(f"scan_enable/{mode}/{corner}", False, "not judged, because its session failed")
            continue
        if scan:
            scan_out = out
        if timing:
            rows = timing_rows(out, mode, corner)
            if rows is None:
                report.item(f"timing/{mode}/{corner}", False, "timing.tsv is missing or could not be read")
            else:
                timing_table += rows
                timed.append((mode, corner))
        if clocks:
            rows = clock_rows(out)
            if rows is None:
                report.item(f"clocks/{corner}", False, "clock_tree.tsv is missing, empty or could not be read")
            else:
                clock_tables.append((corner, rows))

    if timed:
        judge_timing(report, timing_table, timed, options.min_slack)
    if clock_tables:
        judge_clocks(report, clock_tables, options.max_skew)
    if scan_out:
        judge_scan_enable(report, level, scan_out, limits_path)
    return report


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# A small engine with two tile copies, an SRAM and a ring register, each
# written as netlist and SPEF. Every register is a scan flop on one scan
# enable tree.
PIN_DIRECTIONS = {
    "SDFHx1_ASAP7_75t_L": {"CLK": "I", "D": "I", "SE": "I", "SI": "I", "QN": "O"},
    "DFFHQNx1_ASAP7_75t_L": {"CLK": "I", "D": "I", "QN": "O"},
    "BUFx4_ASAP7_75t_L": {"A": "I", "Y": "O"},
    "INVx1_ASAP7_75t_L": {"A": "I", "Y": "O"},
    "AND2x2_ASAP7_75t_L": {"A": "I", "B": "I", "Y": "O"},
    "fakeram7_128x64": {"clk": "I"},
    "gemm_tile": {"clk": "I", "act_valid": "I", "scan_en": "I", "sum_valid": "O"},
}

# inverters between a late tile's scan enable port and its flops
LATE_SCAN_ENABLE_STAGES = 40


def fixture_register(name, clock, data, scan_in, output, scan_enable):
    if scan_enable is None:
        return (name, "DFFHQNx1_ASAP7_75t_L", {"CLK": clock, "D": data, "QN": output})
    return (name, "SDFHx1_ASAP7_75t_L", {"CLK": clock, "D": data, "SE": scan_enable, "SI": scan_in, "QN": output})


def fixture_tile(bypass=False, unclocked=False, scan="buffered"):
    if scan == "late":
        nets = ["scan_en"] + [f"scan_stage_{index}" for index in range(1, LATE_SCAN_ENABLE_STAGES)] + ["tile_scan_enable"]
        scan_cells = [(f"scan_delay_{index}", "INVx1_ASAP7_75t_L", {"A": nets[index], "Y": nets[index + 1]})
                      for index in range(LATE_SCAN_ENABLE_STAGES)]
    else:
        scan_cells = [("scan_leaf", "BUFx4_ASAP7_75t_L", {"A": "scan_en", "Y": "tile_scan_enable"})]
    scan_enable = None if scan == "none" else "tile_scan_enable"
    cells = [
        ("clock_leaf", "BUFx4_ASAP7_75t_L", {"A": "clk", "Y": "tile_clock"}),
        fixture_register("input_reg", "act_valid" if unclocked else "tile_clock", "act_valid", "act_valid", "input_n",
                         scan_enable),
        ("middle", "INVx1_ASAP7_75t_L", {"A": "input_n", "Y": "middle_net"}),
        fixture_register("output_reg", "clk" if bypass else "tile_clock", "middle_net", "input_n", "output_n", scan_enable),
        ("output_driver", "INVx1_ASAP7_75t_L", {"A": "output_n", "Y": "sum_valid"}),
    ]
    if scan_enable:
        cells += scan_cells
    return "gemm_tile", [("clk", "I"), ("act_valid", "I"), ("scan_en", "I"), ("sum_valid", "O")], cells


def fixture_engine():
    cells = [
        ("clock_root", "BUFx4_ASAP7_75t_L", {"A": "clk", "Y": "clk_root"}),
        ("clock_leaf", "BUFx4_ASAP7_75t_L", {"A": "clk_root", "Y": "engine_clock"}),
        ("scan_root", "BUFx4_ASAP7_75t_L", {"A": "scan_en", "Y": "scan_enable"}),
        fixture_register("act_reg", "engine_clock", "act_in", "act_in", "act_n", "scan_enable"),
        ("act_driver", "INVx1_ASAP7_75t_L", {"A": "act_n", "Y": "act_valid"}),
        ("u_tile_0", "gemm_tile", {"clk": "clk_root", "act_valid": "act_valid", "scan_en": "scan_enable", "sum_valid": "sum_0"}),
        ("u_tile_1", "gemm_tile", {"clk": "clk_root", "act_valid": "act_valid", "scan_en": "scan_enable", "sum_valid": "sum_1"}),
        ("sum_and", "AND2x2_ASAP7_75t_L", {"A": "sum_0", "B": "sum_1", "Y": "sums"}),
        fixture_register("result_reg", "engine_clock", "sums", "act_n", "result_n", "scan_enable"),
        ("result_driver", "INVx1_ASAP7_75t_L", {"A": "result_n", "Y": "result"}),
        ("u_scale_ram", "fakeram7_128x64", {"clk": "clk_root"}),
        ("ring_leaf", "BUFx4_ASAP7_75t_L", {"A": "ring_clk", "Y": "ring_clock"}),
        fixture_register("ring_reg", "ring_clock", "ring_in", "ring_in", "ring_n", "scan_enable"),
        ("ring_driver", "INVx1_ASAP7_75t_L", {"A": "ring_n", "Y": "ring_out"}),
    ]
    ports = [("clk", "I"), ("ring_clk", "I"), ("act_in", "I"), ("ring_in", "I"), ("scan_en", "I"), ("result", "O"),
             ("ring_out", "O")]
    return "gemm_engine", ports, cells


def write_verilog(path, module):
    name, ports, cells = module
    nets = sorted({net for _, _, pins in cells for net in pins.values()} - {port for port, _ in ports})
    with open(path, "w") as netlist:
        netlist.write(f"module {name} ({', '.join(port for port, _ in ports)});\n")
        for port, direction in ports:
            netlist.write(f"  {'input' if direction == 'I' else 'output'} {port};\n")
        for net in nets:
            netlist.write(f"  wire {net};\n")
        for instance, cell, pins in cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            netlist.write(f"  {cell} {instance} ({connections});\n")
        netlist.write("endmodule\n")


def write_spef(path, module, matching=True):
    name, ports, cells = module
    nets = {}
    for port, direction in ports:
        nets.setdefault(port, []).append(("*P", port, direction))
    for instance, cell, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(("*I", f"{instance}:{pin}", PIN_DIRECTIONS[cell][pin]))
    with open(path, "w") as spef:
        spef.write(f'*SPEF "IEEE 1481-1998"\n*DESIGN "{name}"\n*DATE "0"\n*VENDOR "fixture"\n*PROGRAM "flat_timing.py"\n'
                   '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                   '*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n')
        for port, direction in ports:
            spef.write(f"{port} {direction}\n")
        if not matching:
            nets = {"unknown_net": [("*I", "unknown_cell:A", "I")]}
        for net, connections in nets.items():
            spef.write(f"\n*D_NET {net} {0.5 + 0.2 * len(connections):.2f}\n*CONN\n")
            for kind, node, direction in connections:
                spef.write(f"{kind} {node} {direction}\n")
            spef.write(f"*CAP\n1 {net}:1 0.5\n")
            for index, (_, node, _) in enumerate(connections, start=2):
                spef.write(f"{index} {node} 0.2\n")
            spef.write("*RES\n")
            for index, (_, node, _) in enumerate(connections, start=1):
                spef.write(f"{index} {node} {net}:1 20\n")
            spef.write("*END\n")


FIXTURE_SDC = """create_clock -name clk -period {clk_period} [get_ports clk]
create_clock -name ring_clk -period {ring_period} [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis {scan_enable} [get_ports scan_en]
set_input_delay 250 -clock clk [get_ports act_in]
set_output_delay 100 -clock clk [get_ports result]
set_input_delay 250 -clock ring_clk [get_ports ring_in]
set_output_delay 100 -clock ring_clk [get_ports ring_out]
set clk_scan_budget [expr {{0.5 * [get_property [get_clocks clk] period]}}]
set ring_scan_budget [expr {{0.5 * [get_property [get_clocks ring_clk] period]}}]
"""

# The fixture's shift clocks run at 600 ps, so that a scan enable 40
# inverters deep misses its 300 ps.
FIXTURE_LIMITS = """[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = {shift_period_ns}

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 0.6
"""


def self_test(options):
    folder = os.path.abspath(options.out) if options.out else SELF_TEST_DIR
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    fixture = lambda name: os.path.join(folder, name)
    write_verilog(fixture("engine.v"), fixture_engine())
    write_spef(fixture("engine.spef"), fixture_engine())
    write_verilog(fixture("tile.v"), fixture_tile())
    write_spef(fixture("tile.spef"), fixture_tile())
    write_verilog(fixture("tile_bypass.v"), fixture_tile(bypass=True))
    write_spef(fixture("tile_bypass.spef"), fixture_tile(bypass=True))
    write_verilog(fixture("tile_unclocked.v"), fixture_tile(unclocked=True))
    write_spef(fixture("tile_unclocked.spef"), fixture_tile(unclocked=True))
    write_spef(fixture("tile_empty.spef"), fixture_tile(), matching=False)
    for scan in ("late", "none"):
        write_verilog(fixture(f"tile_scan_{scan}.v"), fixture_tile(scan=scan))
        write_spef(fixture(f"tile_scan_{scan}.spef"), fixture_tile(scan=scan))
    with open(fixture("tile_none.v"), "w") as netlist:
        netlist.write("module spare_cells (a);\n  input a;\nendmodule\n")
    with open(fixture("func.sdc"), "w") as sdc:
        sdc.write(FIXTURE_SDC.format(clk_period=889, ring_period=10000, scan_enable=0))
    with open(fixture("shift.sdc"), "w") as sdc:
        sdc.write(FIXTURE_SDC.format(clk_period=600, ring_period=600, scan_enable=1))
    with open(fixture("limits.toml"), "w") as limits:
        limits.write(FIXTURE_LIMITS.format(shift_period_ns=0.6))
    with open(fixture("limits_unlike.toml"), "w") as limits:
        limits.write(FIXTURE_LIMITS.format(shift_period_ns=0.5))

    level = {"top": "gemm_engine", "netlist": fixture("engine.v"), "spef": fixture("engine.spef"),
             "block": "gemm_tile", "block_netlist": fixture("tile.v"), "block_spef": fixture("tile.spef"),
             "copies": 2, "sdc": fixture("{mode}.sdc"), "sram_libs": [os.path.join(KIT_LIBS, "fakeram7_128x64.lib")],
             "limits": fixture("limits.toml"), "scan_budgets": {"clk": "clk_scan_budget", "ring_clk": "ring_scan_budget"}}
    scan_only = {"modes": ["shift"], "checks": ["scan_enable"]}

    # name, changes to the level, changes to the options, the failing item
    # that must appear and a phrase of its text
    cases = [
        ("clean fixture", {}, {"corners": ["SS", "FF"], "modes": MODES, "checks": CHECKS}, None, None),
        ("missing tile SPEF", {"block_spef": fixture("tile_missing.spef")}, {}, "inputs", "tile_missing.spef"),
        ("tile netlist without the tile", {"block_netlist": fixture("tile_none.v")}, {},
         "session/func/SS", "did not link"),
        ("tile SPEF without nets", {"block_spef": fixture("tile_empty.spef")}, {},
         "session/func/SS", "loaded drivers without parasitics"),
        ("slack under the limit", {}, {"min_slack": 2000.0}, "setup/func/SS", "limit 2000 ps"),
        ("clock pin without a tree", {"block_netlist": fixture("tile_bypass.v"), "block_spef": fixture("tile_bypass.spef")},
         {}, "clocks/SS/clk/u_tile_0", "limit 10 ps"),
        ("register without a clock", {"block_netlist": fixture("tile_unclocked.v"), "block_spef": fixture("tile_unclocked.spef")},
         {}, "clocks/SS/none/u_tile_0", "without a clock arrival"),
        ("late scan enable", {"block_netlist": fixture("tile_scan_late.v"), "block_spef": fixture("tile_scan_late.spef")},
         scan_only, "scan_enable/shift/SS", "over the limit 300 ps"),
        ("tile without scan flops", {"block_netlist": fixture("tile_scan_none.v"), "block_spef": fixture("tile_scan_none.spef")},
         scan_only, "scan_enable/shift/SS", "no scan flop SE pin in u_tile_0"),
        ("shift period unlike the limits", {"limits": fixture("limits_unlike.toml")}, scan_only,
         "scan_enable/shift/SS", "500 ps in"),
        ("scan enable without the shift mode", {}, {"checks": ["scan_enable"]}, "scan_enable/shift/SS", "not run"),
    ]
    missed = []
    for name, level_changes, option_changes, item, phrase in cases:
        settings = dict(vars(options), corners=["SS"], modes=["func"], checks=["timing", "clocks"], max_skew=10.0,
                        out=fixture(name.replace(" ", "_")))
        case_options = argparse.Namespace(**dict(settings, **option_changes))
        print(f"\n==== {name} ====")
        report = run(dict(level, **level_changes), case_options)
        report.print(name)
        failures = [(failed, text) for failed, verdict, text in report.results if verdict == "FAIL"]
        if item is None and failures:
            missed.append(name)
        if item is not None and not any(failed == item and phrase in text for failed, text in failures):
            missed.append(name)

    # the clean fixture's scan enable table with one line cut short
    name = "scan enable table with an unparsed line"
    print(f"\n==== {name} ====")
    clean_table = fixture(os.path.join("clean_fixture", "shift_SS", "scan_enable.tsv"))
    lines = open(clean_table).read().splitlines() if os.path.isfile(clean_table) else []
    damaged = fixture("unparsed_scan_enable")
    os.makedirs(damaged)
    with open(os.path.join(damaged, "scan_enable.tsv"), "w") as table:
        table.write("\n".join(lines + ["group\tu_tile_1\t2\t0"]) + "\n")
    report = Report()
    judge_scan_enable(report, level, damaged, level["limits"])
    report.print(name)
    if not lines or not any(verdict == "FAIL" and "could not be read" in text for _, verdict, text in report.results):
        missed.append(name)

    verdict = "every bad input rejected and the clean fixture passed" if not missed else "wrong verdict on " + ", ".join(missed)
    print(f"\nself-test: {verdict}")
    return 1 if missed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Times a level flat, with every block copy's netlist and SPEF, "
                                                 "and reports clock arrival at every register clock pin.")
    parser.add_argument("level", nargs="?", default="gemm_engine", choices=sorted(LEVELS))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES,
                        help="the clock tree is reported in the first mode only")
    parser.add_argument("--checks", default=",".join(CHECKS), help="a comma-separated list of " + ", ".join(CHECKS))
    parser.add_argument("--min-slack", type=float, default=0.0, help="lowest setup and hold WNS in ps")
    parser.add_argument("--max-skew", type=float, default=SKEW_LIMIT_PS, help="largest clock skew in a register group, ps")
    parser.add_argument("--unannotated-limit", type=int, default=UNANNOTATED_LIMIT,
                        help="loaded drivers without parasitics that are tolerated")
    parser.add_argument("--signoff", default=SIGNOFF_DIR, help="folder of the levels' sign-off runs")
    parser.add_argument("--netlist", help="top netlist in place of sign-off's")
    parser.add_argument("--spef", help="top SPEF in place of sign-off's; {corner} is replaced")
    parser.add_argument("--block-netlist", help="block netlist in place of sign-off's")
    parser.add_argument("--block-spef", help="block SPEF in place of sign-off's; {corner} is replaced")
    parser.add_argument("--sdc", help="constraints in place of the level's; {mode} is replaced")
    parser.add_argument("--out", help="results folder, default build/phys_checks/flat_timing/LEVEL")
    parser.add_argument("--limits", help="limits file in place of the level's, for the shift periods")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 4], help="sessions at once")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the sessions at once")
    parser.add_argument("--timeout", type=float, default=60, help="minutes a session may take")
    parser.add_argument("--self-test", action="store_true", help="show on a small fixture that bad inputs fail")
    options = parser.parse_args()
    options.checks = options.checks.split(",")
    if not options.checks or set(options.checks) - set(CHECKS):
        parser.error("--checks takes a comma-separated list of " + ", ".join(CHECKS))

    if options.self_test:
        return self_test(options)

    level = dict(LEVELS[options.level])
    for key in ("netlist", "spef", "block_netlist", "block_spef", "sdc", "limits"):
        if getattr(options, key):
            level[key] = os.path.abspath(getattr(options, key))
    options.out = os.path.abspath(options.out or os.path.join(BUILD, "phys_checks", "flat_timing", options.level))

    report = run(level, options)
    print()
    report.print("flat_timing")
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
