# ==============================================================================
# ir_budget.py : static IR drop of tile and engine added per rail
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SELF_TEST_DIR = os.path.join(ROOT, "build", "phys_checks", "ir_budget_self_test")

SUPPLY_MV = 700.0
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# The specification's split of the 3%. Each level's own share is judged by
# sign-off itself, so it is only reported here.
SHARES_PCT = {"gemm_tile": 1.0, "gemm_engine": 2.0}

DEFAULT_REPORTS = {"gemm_tile": "build/signoff/gemm_tile/report.json",
                   "gemm_engine": "build/signoff/gemm_engine/report.json"}

# Item text of sign-off's ir check, for example
# "0.46329 % (at most 1), 3.24 mV at clkbuf_2_1__f_clk (2.943, 5.13)"
DROP_TEXT = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?) % .*?([0-9.]+(?:[eE][-+]?\d+)?) mV(?: at (.*))?$")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_drops(level, path):
    """{rail: (percent, millivolts, place)} from a level's sign-off report, or an error text."""
    if not os.path.isfile(path):
        return f"{os.path.relpath(path, ROOT)} does not exist"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return f"{os.path.relpath(path, ROOT)} is no JSON report: {error}"

    if report.get("name") != level:
        return f"{os.path.relpath(path, ROOT)} is the report of '{report.get('name')}', not of {level}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return f"{os.path.relpath(path, ROOT)} holds no ir check (was it run with --only other checks?)"

    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            errors = [f"{name}: {item.get('text')}" for name, item in items.items() if item.get("status") == "error"]
            return f"no drop/{rail} item in the ir check" + (f" ({errors[0]})" if errors else "")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            return f"drop/{rail} could not be read: '{item.get('text')}'"
        percent, millivolts = float(match[1]), float(match[2])

        # The percentage must be of the 0.7 V supply, or the sum below is wrong.
        if abs(100.0 * millivolts / SUPPLY_MV - percent) > 0.01 + 0.01 * percent:
            return f"drop/{rail}: {percent:g}% and {millivolts:g} mV do not agree on a {SUPPLY_MV:g} mV supply"
        drops[rail] = (percent, millivolts, match[3] or "")
    return drops


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------
def judge(reports, limit):
    rows = []
    drops = {level: read_drops(level, path) for level, path in reports.items()}
    for level, found in drops.items():
        if isinstance(found, str):
            rows.append((level, "FAIL", found))

    readable = {level: found for level, found in drops.items() if not isinstance(found, str)}
    if readable:
        print(f"Worst static IR drop, % of the {SUPPLY_MV / 1000:g} V supply")
        print(f"{'rail':5} {'level':12} {'drop %':>8} {'mV':>8} {'share %':>8}  where")
        for rail in RAILS:
            for level, found in readable.items():
                percent, millivolts, place = found[rail]
                note = "within" if percent <= SHARES_PCT[level] else "over"
                print(f"{rail:5} {level:12} {percent:8.3f} {millivolts:8.2f} {SHARES_PCT[level]:8.1f}  {note} the share; {place}")
        print()

    if len(readable) == len(reports):
        for rail in RAILS:
            total = sum(found[rail][0] for found in readable.values())
            parts = " + ".join(f"{found[rail][0]:.3f} ({level})" for level, found in readable.items())
            rows.append((rail, "PASS" if total <= limit else "FAIL",
                         f"{parts} = {total:.3f}% of {SUPPLY_MV / 1000:g} V, limit {limit:g}%"))
    return rows


def print_rows(rows, title):
    width = max(len(name) for name, _, _ in rows)
    for name, verdict, text in rows:
        print(f"{verdict:5} {name:{width}}  {text}")
    failed = sum(verdict == "FAIL" for _, verdict, _ in rows)
    print(f"{title}: {len(rows) - failed} passed, {failed} failed")
    return failed


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
def made_up_report(level, drops, status="pass"):
    items = [{"name": f"drop/{rail}", "status": status,
              "text": f"{percent:.5f} % (at most {SHARES_PCT[level]:g}), "
                      f"{percent * SUPPLY_MV / 100:.2f} mV at u_cell ({index}.0, 1.0)"}
             for index, (rail, percent) in enumerate(drops.items())]
    return {"name": level, "verdict": "PARTIAL", "checks": {"ir": {"status": status, "items": items}}}


def self_test():
    shutil.rmtree(SELF_TEST_DIR, ignore_errors=True)
    os.makedirs(SELF_TEST_DIR)

    def write(name, report):
        path = os.path.join(SELF_TEST_DIR, name)
        with open(path, "w") as file:
            json.dump(report, file, indent=1)
        return path

    tile = write("tile.json", made_up_report("gemm_tile", {"VDD": 0.8, "VSS": 0.7}))
    engine = write("engine.json", made_up_report("gemm_engine", {"VDD": 1.9, "VSS": 1.8}))
    engine_over = write("engine_over.json", made_up_report("gemm_engine", {"VDD": 1.9, "VSS": 2.4}, status="fail"))
    engine_one_rail = write("engine_one_rail.json", made_up_report("gemm_engine", {"VDD": 1.9}))
    unparsed = made_up_report("gemm_engine", {"VDD": 1.9, "VSS": 1.8})
    unparsed["checks"]["ir"]["items"][1]["text"] = "n/a"
    engine_unparsed = write("engine_unparsed.json", unparsed)
    engine_error = write("engine_error.json", {"name": "gemm_engine", "checks": {"ir": {"status": "error", "items": [
        {"name": "run", "status": "error", "text": "files.odb: there is no file build/gemm_engine/results/6_final.odb"}]}}})
    supply = made_up_report("gemm_engine", {"VDD": 1.9, "VSS": 1.8})
    supply["checks"]["ir"]["items"][0]["text"] = "1.90000 % (at most 2), 17.10 mV at u_cell (0.0, 1.0)"
    engine_supply = write("engine_supply.json", supply)
    tile_as_engine = write("tile_as_engine.json", made_up_report("gemm_tile", {"VDD": 0.8, "VSS": 0.7}))

    # name, engine report, whether it must pass
    cases = [
        ("within the limit", engine, True),
        ("VSS over 3%", engine_over, False),
        ("missing report", os.path.join(SELF_TEST_DIR, "missing.json"), False),
        ("no VSS item", engine_one_rail, False),
        ("unparsed figure", engine_unparsed, False),
        ("ir check not run", engine_error, False),
        ("drop not of 0.7 V", engine_supply, False),
        ("report of another level", tile_as_engine, False),
    ]
    missed = []
    for name, engine_report, passes in cases:
        print(f"==== {name} ====")
        failed = print_rows(judge({"gemm_tile": tile, "gemm_engine": engine_report}, LIMIT_PCT), name)
        print()
        if bool(failed) == passes:
            missed.append(name)
    print(f"self-test: {'every bad report rejected' if not missed else 'wrong verdict on ' + ', '.join(missed)}")
    return 1 if missed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Adds the worst static IR drop of tile and engine per rail, "
                                                 "from their sign-off reports, against the 3% limit.")
    parser.add_argument("--tile", default=DEFAULT_REPORTS["gemm_tile"], help="the tile's sign-off report.json")
    parser.add_argument("--engine", default=DEFAULT_REPORTS["gemm_engine"], help="the engine's sign-off report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest total drop per rail, percent of the supply")
    parser.add_argument("--self-test", action="store_true", help="show that made-up bad reports are rejected")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    reports = {"gemm_tile": os.path.join(ROOT, arguments.tile), "gemm_engine": os.path.join(ROOT, arguments.engine)}
    return 1 if print_rows(judge(reports, arguments.limit), "ir_budget") else 0


if __name__ == "__main__":
    sys.exit(main())
