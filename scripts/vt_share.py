# ==============================================================================
# vt_share.py : SLVT share of the standard cells of each level
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
SELF_TEST_DIR = os.path.join(BUILD, "phys_checks", "vt_share_self_test")

LIMIT_PCT = 25.0
DEFAULT_INPUTS = ["gemm_tile=build/gemm_tile/results/6_final.odb",
                  "gemm_engine=build/gemm_engine/results/6_final.odb"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")

# Taps, fill and decap are placed for the layout, not by the logic, and are
# left out so that fill cannot dilute the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "initial", "always"}


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------
def tally(masters):
    counts = Counter()
    for name, number in masters.items():
        if STANDARD_CELL.search(name):
            kind = "physical" if PHYSICAL_ONLY.match(name) else "slvt" if SLVT_CELL.search(name) else "other_vt"
        else:
            kind = "macro"
        counts[kind] += number
    return counts


def netlist_masters(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match[1].lstrip("\\"), match[2]
        instances = Counter()
        statements = body.split(";")[1:]
        for statement in statements:
            words = statement.split()
            if not words or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            found = re.match(r"\s*(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$\[\]]+)\s*\(", statement, flags=re.S)
            if not found:
                raise ValueError(f"{path}: module {name}: unparsed statement '{' '.join(words)[:80]}'")
            instances[found[1].lstrip("\\")] += 1
        modules[name] = instances

    if top not in modules:
        raise ValueError(f"{path}: no module {top}")

    flat = {}

    def expand(name, trail):
        if name in trail:
            raise ValueError(f"{path}: module {name} instantiates itself")
        if name not in flat:
            total = Counter()
            for child, number in modules[name].items():
                if child in modules:
                    for leaf, count in expand(child, trail | {name}).items():
                        total[leaf] += count * number
                else:
                    total[child] += number
            flat[name] = total
        return flat[name]

    return expand(top, frozenset())


def block_masters(block):
    masters = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            masters[master.getName() + " (block)"] += 1
        else:
            masters[master.getName()] += 1
    return masters


def database_masters(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path}: no block in the database")
    return block_masters(db.getChip().getBlock())


def judge(level, path, limit):
    """One result row: (level, verdict, text)."""
    if not os.path.isfile(path):
        return level, "FAIL", f"{os.path.relpath(path, ROOT)} does not exist"
    try:
        masters = database_masters(path) if path.endswith(".odb") else netlist_masters(path, level)
    except (ValueError, OSError, UnicodeDecodeError) as error:
        return level, "FAIL", f"could not be read: {error}"
    return level, *judge_counts(tally(masters), limit, os.path.relpath(path, ROOT))


def judge_counts(counts, limit, source):
    cells = counts["slvt"] + counts["other_vt"]
    if cells == 0:
        return "FAIL", f"{source}: no standard cell found"
    share = 100.0 * counts["slvt"] / cells
    text = (f"{source}: {counts['slvt']:,} SLVT of {cells:,} standard cells, {share:.2f}% "
            f"(limit {limit:g}%; {counts['physical']:,} tap, fill and decap cells and "
            f"{counts['macro']:,} macros not counted)")
    return ("PASS" if share <= limit else "FAIL"), text


def print_rows(rows, title):
    width = max(len(level) for level, _, _ in rows)
    for level, verdict, text in rows:
        print(f"{verdict:5} {level:{width}}  {text}")
    failed = sum(verdict == "FAIL" for _, verdict, _ in rows)
    print(f"{title}: {len(rows) - failed} passed, {failed} failed")
    return failed


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
SUB_MODULE = """
module lane (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp33_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  {cell} u_inv (.A(n1), .Y(y));
endmodule
"""

TOP_MODULE = """
module gemm_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire y0, y1, q;
  // two lanes, one flop and a macro, the latter not counted
  lane u_lane_0 (.a(a), .b(b), .y(y0));
  lane u_lane_1 (.a(a), .b(y0), .y(y1));
  DFFHQNx1_ASAP7_75t_L \\u_reg.q$_DFF_P_  (.CLK(clk), .D(y1), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  fakeram_256x128 u_ram (.clk(clk));
endmodule
"""


def self_test():
    os.makedirs(SELF_TEST_DIR, exist_ok=True)
    cases = []

    # 6 standard cells; 2 SLVT is 33%, 1 SLVT is 17%
    for name, lane_cell, top_extra, expected in (
            ("within", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL u_slvt (.A(a), .Y());", "PASS"),
            ("over", "INVx1_ASAP7_75t_SL", "", "FAIL")):
        path = os.path.join(SELF_TEST_DIR, f"{name}.v")
        with open(path, "w") as netlist:
            netlist.write(SUB_MODULE.replace("{cell}", lane_cell))
            netlist.write(TOP_MODULE.replace("endmodule", f"  {top_extra}\nendmodule"))
        cases.append((f"netlist, {name}", path, expected))

    empty = os.path.join(SELF_TEST_DIR, "empty.v")
    with open(empty, "w") as netlist:
        netlist.write("module gemm_tile (a);\n  input a;\n  fakeram_256x128 u_ram (.clk(a));\nendmodule\n")
    cases.append(("netlist without cells", empty, "FAIL"))

    broken = os.path.join(SELF_TEST_DIR, "broken.v")
    with open(broken, "w") as netlist:
        netlist.write("module gemm_tile (a);\n  input a;\n  INVx1_ASAP7_75t_L = a;\nendmodule\n")
    cases.append(("unparsed netlist", broken, "FAIL"))
    cases.append(("missing file", os.path.join(SELF_TEST_DIR, "missing.odb"), "FAIL"))

    rows, missed = [], []
    for name, path, expected in cases:
        level, verdict, text = judge("gemm_tile", path, LIMIT_PCT)
        rows.append((name, verdict, text))
        if verdict != expected:
            missed.append(name)

    # The database path is exercised on the tile's own placed database, with
    # enough of its cells swapped to SLVT in memory to cross the limit.
    database = latest_tile_database()
    if database is None:
        rows.append(("tile database", "FAIL", "no tile database under build/gemm_tile/results to swap cells in"))
        missed.append("tile database")
    else:
        import odb

        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        verdict, text = judge_counts(tally(block_masters(block)), LIMIT_PCT, os.path.relpath(database, ROOT))
        rows.append(("tile database as built", verdict, text))
        swapped = swap_to_slvt(db, block, 0.30)
        verdict, text = judge_counts(tally(block_masters(block)), LIMIT_PCT, f"{swapped:,} cells swapped to SLVT")
        rows.append(("tile database, 30% swapped", verdict, text))
        if verdict != "FAIL":
            missed.append("tile database, 30% swapped")

    print_rows(rows, "vt_share self-test cases")
    print(f"self-test: {'every bad input rejected' if not missed else 'wrong verdict on ' + ', '.join(missed)}")
    return 1 if missed else 0


def latest_tile_database():
    results = os.path.join(BUILD, "gemm_tile", "results")
    for name in ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb", "2_floorplan.odb", "1_synth.odb"):
        if os.path.isfile(os.path.join(results, name)):
            return os.path.join(results, name)
    return None


def swap_to_slvt(db, block, fraction):
    if db.findMaster("INVx1_ASAP7_75t_SL") is None:
        import odb

        odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"))
    cells = [inst for inst in block.getInsts() if STANDARD_CELL.search(inst.getMaster().getName())
             and not PHYSICAL_ONLY.match(inst.getMaster().getName())]
    swapped = 0
    for inst in cells[: int(len(cells) * fraction) + 1]:
        twin = db.findMaster(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return swapped


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level.")
    parser.add_argument("inputs", nargs="*", metavar="LEVEL=FILE",
                        help="a level (the top module of a netlist) and its .odb or Verilog netlist; "
                             "default: the 6_final.odb of tile and engine")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share in percent")
    parser.add_argument("--self-test", action="store_true", help="show that bad inputs are rejected")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()

    rows = []
    for item in arguments.inputs or DEFAULT_INPUTS:
        level, _, path = item.partition("=")
        if not path:
            parser.error(f"{item}: expected LEVEL=FILE")
        rows.append(judge(level, os.path.join(ROOT, path), arguments.limit))
    return 1 if print_rows(rows, "vt_share") else 0


def in_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


if __name__ == "__main__":
    # odb exists only inside OpenROAD's Python, so the script reruns itself
    # there when a database is to be read.
    files = [arg for arg in sys.argv[1:] if not arg.startswith("-") and "=" in arg]
    netlists_only = files and all(arg.endswith(".v") for arg in files)
    if "--help" not in sys.argv and not netlists_only and not in_openroad():
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
    code = main()
    sys.stdout.flush()
    os._exit(code)
