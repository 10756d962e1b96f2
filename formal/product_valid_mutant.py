#!/usr/bin/env python3
# ==============================================================================
# product_valid_mutant.py : tile product_valid mutant equivalence proof
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from copy import deepcopy

from guard_cases import (BASECASE_ONLY, INDUCTION, counterexample, covers_reached, edited_copy, expect_failure,
                         expect_outcome_failure, expect_outcome_success, sby_outcome)
from sby_task import CheckError, run_task as run_sby

FORMAL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FORMAL)
BUILD = os.path.join(ROOT, "build", "formal")
RTL = os.path.join(ROOT, "rtl")
SOURCE = os.path.join("tile", "gemm_tile.sv")
PACKAGE = "gemm_pkg.sv"
ENGINE = os.path.join("engine", "gemm_engine.sv")
CENTER = os.path.join("center", "center_reduction.sv")
SBY_FILE = "product_valid_mutant.sby"
ENVIRONMENT_SBY_FILE = "product_valid_environment.sby"
CENTER_SBY_FILE = "center_sampling.sby"
SHARED_FILE = os.path.join(BUILD, "product_valid_shared.ys")
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")
TASK_LIMIT_S = 1200

TILE_FILES = ("block_accumulator", "carry_save_tree", "check_product", "compressor_4to2", "e4m3_product",
              "gemm_tile", "tile_beat_select", "tile_check_builder", "tile_check_lane", "tile_column_lane",
              "tile_weight_store")

# Every reader of product_valid is tied to the mutant's value, which is what a
# stuck register output does. The original header and lines must each occur
# the stated number of times.
SUBSTITUTIONS = (
    ("tree_valid <= product_valid;", "tree_valid <= 1'b{value};", 1),
    (".tree_enable    (product_valid),", ".tree_enable    (1'b{value}),", 2),
    ("module gemm_tile\n", "module gemm_tile_mutant\n", 1),
)
PROOF_VALUE = 1
SELF_TEST_VALUE = 0
OUTPUT_ASSERTIONS = ("sum_data_equal", "sum_nan_equal", "scan_out_equal")
COVERS = ("sample_reached", "stall_reached")

# Registers in the fan-out of product_valid. The miter relates each of them
# by its own rule, and every other register is shared.
LANES = ("g_lane[0].g_used.u_lane.", "g_lane[1].g_used.u_lane.", "u_check_lane.")
LANE_REGISTERS = ("tree_sum", "tree_carry", "u_accumulator.half_sum", "u_accumulator.half_carry",
                  "u_accumulator.block_low", "u_accumulator.block_low_carry", "u_accumulator.block_high_sum",
                  "u_accumulator.block_high_carry")
AFFECTED = ("tree_valid", "block_valid", "half_nan", "block_nan", "sum_valid", "sum_phase", "sum_data",
            "sum_nan") + tuple(lane + name for lane in LANES for name in LANE_REGISTERS)
MUTATED = "product_valid"

CENTER_FILES = ("alignment_shifts", "block_aligner", "carry_save_adder", "center_reduction", "check_normalizer",
                "column_rounder", "eight_to_six", "exponent_max", "four_way_max", "leading_zeros", "six_row_sum")

# The tile sums reach these registers of the center through logic alone,
# and the center proof watches them.
SAMPLED = ("column_rows", "column_sum_nan", "check_rows")
CENTER_COVERS = ("column_rows_loaded", "column_sum_nan_loaded", "check_rows_loaded")

# The center's self-test copy also loads the check aligners at stage[4].
CHECK_GATE = "u_check_aligned_gate (\n    .clk         (clk),\n    .enable      (stage[5]),"
EARLY_CHECK_GATE = "u_check_aligned_gate (\n    .clk         (clk),\n    .enable      (stage[5] | stage[4]),"


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def check_tools(path=None):
    missing = [tool for tool in TOOLS if shutil.which(tool, path=path) is None]
    if missing:
        raise CheckError(f"missing tools: {' '.join(missing)}")


def check_sources(rtl=RTL):
    """Fail when the sources no longer match what the miter and its argument take."""
    package = os.path.join(rtl, PACKAGE)
    with open(package) as handle:
        columns = re.findall(r"localparam int COLUMNS\s*=\s*(\d+);", handle.read())
    if columns != ["2"]:
        raise CheckError(f"{package}: COLUMNS is {columns}, the miter's probes are written for 2")

    # The center must read the tile's valid and phase in its assertions alone.
    for source, allowed in ((CENTER, ("input", "assert property")), (ENGINE, ("logic", ".sum_valid", ".sum_phase"))):
        path = os.path.join(rtl, source)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r"\bsum_(valid|phase)\b", line) and not any(word in line for word in allowed):
                    raise CheckError(f"{path}:{number}: sum_valid or sum_phase is read: {line.strip()}")


def write_mutant(value, name, rtl=RTL, build=BUILD):
    """Write the mutant copy that the sby tasks read as gemm_tile_mutant.sv."""
    source = os.path.join(rtl, SOURCE)
    with open(source) as handle:
        text = handle.read()

    for original, mutant, expected in SUBSTITUTIONS:
        count = text.count(original)
        if count != expected:
            raise CheckError(f"{source}: expected {expected} of {original.strip()!r}, found {count}")
        text = text.replace(original, mutant.format(value=value))

    path = os.path.join(build, f"gemm_tile_mutant_{name}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"mutant: {os.path.relpath(path, ROOT)} (product_valid stuck at {value})")


# ------------------------------------------------------------------------------
# Shared registers
# ------------------------------------------------------------------------------

def read_netlist(unit, top, folder, files, rtl, build):
    """Flatten one unit with Yosys, without its assertions, and return its module from the JSON netlist."""
    netlist = os.path.join(build, f"product_valid_{unit}.json")
    sources = [os.path.join(rtl, "gemm_pkg.sv"), os.path.join(rtl, "lib", "clock_gate.sv"),
               os.path.join(FORMAL, "icg_model.sv")]
    sources += [os.path.join(rtl, folder, f"{name}.sv") for name in files]
    script = "; ".join((f"read_slang --top {top} {' '.join(sources)}", f"hierarchy -top {top}", "proc",
                        "flatten", "chformal -remove", "opt_clean", f"write_json {netlist}"))
    log = os.path.join(build, f"product_valid_{unit}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], env=dict(os.environ, TMPDIR="/tmp"),
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read the {unit} (exit {result.returncode}), see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


def read_tile(rtl=RTL, build=BUILD):
    return read_netlist("tile", "gemm_tile", "tile", TILE_FILES, rtl, build)


def read_center(rtl=RTL, build=BUILD):
    return read_netlist("center", "center_reduction", "center", CENTER_FILES, rtl, build)


def fan_out(module, start):
    """Return the flop cells reached from the bits in start, through flops too."""
    readers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append(name)

    seen = set()
    pending = list(start)
    while pending:
        bit = pending.pop()
        for name in readers.get(bit, ()):
            if name in seen:
                continue
            seen.add(name)
            cell = module["cells"][name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    pending.extend(bits)
    return {name for name in seen if module["cells"][name]["type"] == "$dff"}


def check_flop_kinds(unit, cells):
    kinds = {cell["type"] for cell in cells.values()} & {"$adff", "$sdff", "$dffe", "$aldff", "$dffsr", "$ff",
                                                         "$adlatch", "$dlatchsr", "$sr", "$mem_v2"}
    if kinds:
        raise CheckError(f"{unit}: flop kinds {sorted(kinds)} are not handled")


def check_reached(unit, reached_bits, names, nets, mismatch, extra_label):
    """Fail unless reached_bits are exactly the bits of the registers names."""
    expected_bits = set()
    for name in names:
        if name not in nets:
            raise CheckError(f"{unit}: no register {name}")
        expected_bits.update(nets[name])
    if reached_bits != expected_bits:
        extra = sorted(name for name in nets if set(nets[name]) & (reached_bits - expected_bits))
        missing = sorted(name for name in names if not set(nets[name]) <= reached_bits)
        raise CheckError(f"{unit}: {mismatch} ({extra_label}: {extra[:5]}, not reached: {missing[:5]})")


def write_shared(module, path=SHARED_FILE):
    """Write the commands that give the mutant the original's flops outside the fan-out."""
    cells = module["cells"]
    nets = {name: net["bits"] for name, net in module["netnames"].items() if not net.get("hide_name")}
    check_flop_kinds("tile", cells)

    if MUTATED not in nets:
        raise CheckError(f"tile: no register {MUTATED}")

    flops = {name for name, cell in cells.items() if cell["type"] == "$dff"}
    q_bits = {name: cells[name]["connections"]["Q"] for name in flops}
    mutated = {name for name in flops if set(q_bits[name]) <= set(nets[MUTATED])}
    if len(mutated) != 1:
        raise CheckError(f"tile: expected one flop for {MUTATED}, found {len(mutated)}")

    # The fan-out must be exactly the registers that the miter relates.
    affected = fan_out(module, nets[MUTATED])
    affected_bits = {bit for name in affected for bit in q_bits[name]}
    check_reached("tile", affected_bits, AFFECTED, nets,
                  f"fan-out of {MUTATED} differs from the miter's relations", "unrelated")

    # Each shared flop is named by the shortest wire made of shared flop bits alone.
    shared = flops - affected - mutated
    shared_bits = {bit for name in shared for bit in q_bits[name]}
    wires = set()
    for name in sorted(shared):
        choices = [net for net, bits in nets.items() if set(q_bits[name]) <= set(bits) and set(bits) <= shared_bits]
        if not choices:
            raise CheckError(f"tile: no wire holds flop {name} alone")
        wires.add(min(choices, key=lambda net: (net.count("."), len(net), net)))

    covered = [bit for wire in sorted(wires) for bit in nets[wire]]
    if len(covered) != len(set(covered)) or set(covered) != shared_bits:
        raise CheckError("tile: the shared wires do not cover the shared flops exactly once")

    ordered = sorted(wires)
    with open(path, "w") as handle:
        handle.write("# Written by product_valid_mutant.py from the flattened tile.\n")
        for wire in ordered:
            handle.write(f"connect -nomap -set mutant.{wire} original.{wire}\n")
    print(f"shared: {len(ordered)} wires, {len(covered)} register bits; "
          f"related by rule: {len(affected)} flops, {len(affected_bits)} bits")


# ------------------------------------------------------------------------------
# Center sampling
# ------------------------------------------------------------------------------

def check_center_loads(module):
    """Fail unless the tile sums reach, through logic alone, exactly the registers that the center proof watches."""
    cells = module["cells"]
    nets = {name: net["bits"] for name, net in module["netnames"].items() if not net.get("hide_name")}
    check_flop_kinds("center", cells)

    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, port))

    # sum_valid and sum_phase feed the assertions alone, which are not read.
    for port in ("sum_valid", "sum_phase"):
        if any(bit in readers for bit in module["ports"][port]["bits"]):
            raise CheckError(f"center: {port} is read by logic that is built")

    # Follow the sums through logic and stop at the first flops.
    reached = set()
    loads = set()
    pending = [bit for port in ("sum_data", "sum_nan") for bit in module["ports"][port]["bits"]]
    while pending:
        bit = pending.pop()
        for name, port in readers.get(bit, ()):
            cell = cells[name]
            if cell["type"] == "$dff" and port == "D":
                loads.add(name)
                continue
            if cell["type"] in ("$dff", "$dlatch"):
                raise CheckError(f"center: the tile sums reach the {port} input of a {cell['type']} cell")
            for out, bits in cell["connections"].items():
                if cell["port_directions"][out] == "output":
                    pending.extend(bit for bit in bits if bit not in reached)
                    reached.update(bits)

    outputs = sorted(name for name, port in module["ports"].items()
                     if port["direction"] == "output" and set(port["bits"]) & reached)
    if outputs:
        raise CheckError(f"center: the tile sums reach outputs {outputs} through logic alone")

    loaded_bits = {bit for name in loads for bit in cells[name]["connections"]["Q"]}
    check_reached("center", loaded_bits, SAMPLED, nets,
                  "the registers that read the tile sums differ from the proof's", "unwatched")
    print(f"center: the tile sums reach {len(loads)} flops, {len(loaded_bits)} bits, all watched")


def write_center_variant(rtl=RTL, build=BUILD):
    """Write the self-test copy of the center, which loads its check aligners at stage[4] as well."""
    source = os.path.join(rtl, CENTER)
    with open(source) as handle:
        text = handle.read()

    count = text.count(CHECK_GATE)
    if count != 1:
        raise CheckError(f"{source}: expected 1 of the check aligner gate enable, found {count}")

    path = os.path.join(build, "center_reduction_selftest.sv")
    with open(path, "w") as handle:
        handle.write(text.replace(CHECK_GATE, EARLY_CHECK_GATE))
    print(f"center variant: {os.path.relpath(path, ROOT)} (check aligners loaded at stage[4] and stage[5])")


# ------------------------------------------------------------------------------
# SymbiYosys run
# ------------------------------------------------------------------------------

def run_task(task, sby_file=SBY_FILE, name=None):
    """Run one task of a proof file, by default the tile's."""
    return run_sby(sby_file, task, name or f"product_valid_{task}", TASK_LIMIT_S)

# ------------------------------------------------------------------------------
# Guard cases
# ------------------------------------------------------------------------------

# Each case is one bad copy of a source, and the message its guard must give.
# The check lane's tree_enable is the only one indented by four spaces.
CHECK_LANE_EDIT = ("\n    .tree_enable    (product_valid),", "\n    .tree_enable    (act_valid_q),", 1)

SOURCE_CASES = (
    ("COLUMNS set to 4", PACKAGE,
     (("COLUMNS       = 2;", "COLUMNS       = 4;", 1),),
     "COLUMNS is ['4'], the miter's probes are written for 2"),
    ("center reads sum_valid", CENTER,
     (("endmodule", "  assign sampled_valid = sum_valid[0];\n\nendmodule", 1),),
     "sum_valid or sum_phase is read: assign sampled_valid = sum_valid[0];"),
    ("engine reads sum_phase", ENGINE,
     (("endmodule", "  assign sampled_phase = sum_phase[4];\n\nendmodule", 1),),
     "sum_valid or sum_phase is read: assign sampled_phase = sum_phase[4];"),
)

MUTANT_CASES = (
    ("tree_valid line duplicated",
     (("tree_valid <= product_valid;", "tree_valid <= product_valid;\n      tree_valid <= product_valid;", 1),),
     "expected 1 of 'tree_valid <= product_valid;', found 2"),
    ("tree_valid line reworded",
     (("tree_valid <= product_valid;", "tree_valid <= product_valid & ~rst;", 1),),
     "expected 1 of 'tree_valid <= product_valid;', found 0"),
    ("check lane tree_enable reworded",
     (CHECK_LANE_EDIT,),
     "expected 2 of '.tree_enable    (product_valid),', found 1"),
    ("module renamed",
     (("module gemm_tile\n", "module gemm_tile_core\n", 1),),
     "expected 1 of 'module gemm_tile', found 0"),
)

NETLIST_CASES = (
    ("tile does not elaborate",
     (("endmodule", "endmodule\n\nnot a module\n", 1),),
     "yosys could not read the tile (exit 1)"),
    ("asynchronous reset",
     (("always_ff @(posedge clk) begin\n    if (rst) begin\n      act_valid_q",
       "always_ff @(posedge clk or posedge rst) begin\n    if (rst) begin\n      act_valid_q", 1),),
     "tile: flop kinds ['$aldff'] are not handled"),
    ("product_valid renamed",
     (("product_valid", "product_ready", None),),
     f"tile: no register {MUTATED}"),
    ("product_valid not a flop",
     (("      product_valid <= 1'b0;\n", "", 1),
      ("      product_valid <= act_valid_q;\n", "", 1),
      ("  assign half_enable", "  assign product_valid = act_valid_q & ~rst;\n  assign half_enable", 1)),
     f"tile: expected one flop for {MUTATED}, found 0"),
    ("half_nan renamed",
     (("half_nan", "half_held_nan", None),),
     "tile: no register half_nan"),
    ("extra load on product_valid",
     (("tree_phase <= product_phase;", "tree_phase <= product_phase & product_valid;", 1),),
     f"tile: fan-out of {MUTATED} differs from the miter's relations (unrelated: ['tree_phase'], not reached: [])"),
    ("check lane tree loaded without product_valid",
     (CHECK_LANE_EDIT,),
     "(unrelated: [], not reached: ['u_check_lane.tree_carry', 'u_check_lane.tree_sum'])"),
)

CENTER_CASES = (
    ("row_first reads sum_nan",
     (("row_first <= dist_act_first;", "row_first <= dist_act_first ^ sum_nan[0];", 1),),
     "center: the registers that read the tile sums differ from the proof's (unwatched: ['row_first'], "
     "not reached: [])"),
    ("lane_top_valid reads sum_valid",
     (("assign lane_top_valid = stage[9];", "assign lane_top_valid = stage[9] & sum_valid[0];", 1),),
     "center: sum_valid is read by logic that is built"),
    ("lane_top_valid reads sum_nan",
     (("assign lane_top_valid = stage[9];", "assign lane_top_valid = stage[9] & sum_nan[0];", 1),),
     "center: the tile sums reach outputs ['lane_top_valid'] through logic alone"),
    ("check aligner gate enabled by sum_nan",
     ((CHECK_GATE, CHECK_GATE.replace("(stage[5])", "(stage[5] | sum_nan[0])"), 1),),
     "center: the tile sums reach the D input of a $dlatch cell"),
    ("check_rows renamed",
     (("check_rows", "check_stage_rows", None),),
     "center: no register check_rows"),
)


def hide_register(module, name):
    """Mark every wire that holds a bit of register name as unnamed, and return its bits."""
    bits = module["netnames"][name]["bits"]
    for net in module["netnames"].values():
        if set(bits) & set(net["bits"]):
            net["hide_name"] = 1
    return bits


def share_copy(rtl, shared):
    write_shared(read_tile(rtl, os.path.dirname(rtl)), shared)


def center_copy(rtl):
    check_center_loads(read_center(rtl, os.path.dirname(rtl)))


def check_guards(tile):
    """Give every source and netlist guard one bad input and require it to raise CheckError."""
    print("guards:")
    with tempfile.TemporaryDirectory(prefix="product_valid_guards_") as scratch:
        shared = os.path.join(scratch, "product_valid_shared.ys")
        empty = os.path.join(scratch, "empty")
        os.mkdir(empty)
        expect_failure("no tools on PATH", f"missing tools: {' '.join(TOOLS)}", check_tools, empty)

        for case, source, edits, expected in SOURCE_CASES:
            rtl = edited_copy(RTL, source, edits, scratch)
            expect_failure(case, expected, check_sources, rtl)

        for case, edits, expected in MUTANT_CASES:
            rtl = edited_copy(RTL, SOURCE, edits, scratch)
            expect_failure(case, expected, write_mutant, PROOF_VALUE, "guard", rtl, scratch)

        for case, edits, expected in NETLIST_CASES:
            rtl = edited_copy(RTL, SOURCE, edits, scratch)
            expect_failure(case, expected, share_copy, rtl, shared)

        for case, edits, expected in CENTER_CASES:
            rtl = edited_copy(RTL, CENTER, edits, scratch)
            expect_failure(case, expected, center_copy, rtl)

        edit = (CHECK_GATE, CHECK_GATE.replace("(stage[5])", "(stage[5] & ~scan_en)"), 1)
        rtl = edited_copy(RTL, CENTER, (edit,), scratch)
        expect_failure("check aligner gate reworded", "expected 1 of the check aligner gate enable, found 0",
                       write_center_variant, rtl, scratch)

        # These two cases edit the wire names of the flattened tile, because
        # the shared-wire checks depend on how Yosys names the flops.
        unnamed = deepcopy(tile)
        hide_register(unnamed, "tree_phase")
        expect_failure("tree_phase flop without a name", "tile: no wire holds flop", write_shared, unnamed, shared)

        # tree_phase named only by a wire that also holds product_phase
        overlapping = deepcopy(tile)
        bits = hide_register(overlapping, "tree_phase") + overlapping["netnames"]["product_phase"]["bits"]
        overlapping["netnames"]["u_guard.u_pair.phases"] = {"hide_name": 0, "bits": bits, "attributes": {}}
        expected = "tile: the shared wires do not cover the shared flops exactly once"
        expect_failure("product_phase in two shared wires", expected, write_shared, overlapping, shared)

# ------------------------------------------------------------------------------
# Proof and self-test tasks
# ------------------------------------------------------------------------------

def prove():
    write_mutant(PROOF_VALUE, "prove")
    status, output = run_task("prove")
    if status != "PASS":
        raise CheckError(f"prove: {status}, the mutant is not proved equivalent")
    if "successful proof by k-induction" not in output:
        raise CheckError("prove: PASS without a completed induction")

    # The assumptions must leave a sampled row and a row with a stall.
    status, output = run_task("cover")
    reached = set(re.findall(r"reached cover statement product_valid_miter\.(\w+)", output))
    if status != "PASS" or reached != set(COVERS):
        raise CheckError(f"cover: {status}, reached {sorted(reached)}, expected {list(COVERS)}")

    # The engine's row control must give the tiles what the miter assumes.
    status, output = run_task("prove", ENVIRONMENT_SBY_FILE, "product_valid_environment_prove")
    if status != "PASS" or "successful proof by k-induction" not in output:
        raise CheckError(f"environment_prove: {status}, the tile inputs' row order is not proved")

    # The center must load the tile sums at stage[5] alone, and must load them.
    status, output = run_task("prove", CENTER_SBY_FILE, "center_sampling_prove")
    if status != "PASS" or "successful proof by k-induction" not in output:
        raise CheckError(f"center_prove: {status}, the center's loads at stage[5] are not proved")
    status, output = run_task("cover", CENTER_SBY_FILE, "center_sampling_cover")
    reached = set(re.findall(r"reached cover statement center_sampling\.(\w+)", output))
    if status != "PASS" or reached != set(CENTER_COVERS):
        raise CheckError(f"center_cover: {status}, reached {sorted(reached)}, expected {list(CENTER_COVERS)}")


def self_test_tasks():
    write_mutant(SELF_TEST_VALUE, "selftest")
    status, output = run_task("selftest")
    if status != "FAIL" or "counterexample trace" not in output:
        raise CheckError(f"selftest: {status}, expected FAIL with a counterexample")

    # The real mutant, with an idle cycle at phase 0 allowed inside a row.
    write_mutant(PROOF_VALUE, "prove")
    status, output = run_task("selftest_gap")
    failed = re.findall(r"failed assertion product_valid_miter\.(\w+)", output)
    if status != "FAIL" or not failed:
        raise CheckError(f"selftest_gap: {status}, expected FAIL with a counterexample")
    if not set(failed) <= set(OUTPUT_ASSERTIONS):
        raise CheckError(f"selftest_gap: failed on {failed}, expected an output assertion")

    # The row order without its reset exception, which a reset inside a row breaks.
    status, output = run_task("selftest", ENVIRONMENT_SBY_FILE, "product_valid_environment_selftest")
    failed = re.findall(r"failed assertion product_valid_environment\.(\w+)", output)
    if status != "FAIL" or failed != ["gap_phase"]:
        raise CheckError(f"environment_selftest: {status} on {failed}, expected FAIL on gap_phase")

    # A center that also loads its check aligners at stage[4].
    write_center_variant()
    status, output = run_task("selftest", CENTER_SBY_FILE, "center_sampling_selftest")
    failed = re.findall(r"failed assertion center_sampling\.(\w+)", output)
    if status != "FAIL" or failed != ["check_rows_held"]:
        raise CheckError(f"center_selftest: {status} on {failed}, expected FAIL on check_rows_held")

# ------------------------------------------------------------------------------
# Outcome cases
# ------------------------------------------------------------------------------

# Each case gives the named task runs a stub outcome, and the check that
# must reject it with the message shown. The other runs keep the good
# outcomes below, which both sequences must accept.
MITER = "product_valid_miter"
ENVIRONMENT = "product_valid_environment"
CENTER_TOP = "center_sampling"
PROVED = sby_outcome("PASS", *INDUCTION)
BASECASE_PASS = sby_outcome("PASS", *BASECASE_ONLY)
RELATION_FAILED = sby_outcome("FAIL", *counterexample(MITER, "state_related"))

PROOF_RUNS = {
    "product_valid_prove":             PROVED,
    "product_valid_cover":             sby_outcome("PASS", *covers_reached(MITER, *COVERS)),
    "product_valid_environment_prove": PROVED,
    "center_sampling_prove":           PROVED,
    "center_sampling_cover":           sby_outcome("PASS", *covers_reached(CENTER_TOP, *CENTER_COVERS)),
}
SELF_TEST_RUNS = {
    "product_valid_selftest":             RELATION_FAILED,
    "product_valid_selftest_gap":         sby_outcome("FAIL", *counterexample(MITER, "sum_nan_equal")),
    "product_valid_environment_selftest": sby_outcome("FAIL", *counterexample(ENVIRONMENT, "gap_phase")),
    "center_sampling_selftest":           sby_outcome("FAIL", *counterexample(CENTER_TOP, "check_rows_held")),
}

OUTCOME_CASES = (
    ("sby without a DONE line", prove, {"product_valid_prove": sby_outcome(None, *INDUCTION)},
     "product_valid_prove: sby gave no result (exit 1)"),
    ("proof FAIL", prove, {"product_valid_prove": RELATION_FAILED},
     "prove: FAIL, the mutant is not proved equivalent"),
    ("proof PASS on the basecase alone", prove, {"product_valid_prove": BASECASE_PASS},
     "prove: PASS without a completed induction"),
    ("cover without stall_reached", prove,
     {**PROOF_RUNS, "product_valid_cover": sby_outcome("PASS", *covers_reached(MITER, "sample_reached"))},
     "cover: PASS, reached ['sample_reached'], expected ['sample_reached', 'stall_reached']"),
    ("cover FAIL", prove,
     {**PROOF_RUNS, "product_valid_cover": sby_outcome("FAIL", *covers_reached(MITER, *COVERS))},
     "cover: FAIL, reached ['sample_reached', 'stall_reached'], expected ['sample_reached', 'stall_reached']"),
    ("row order PASS on the basecase alone", prove,
     {**PROOF_RUNS, "product_valid_environment_prove": BASECASE_PASS},
     "environment_prove: PASS, the tile inputs' row order is not proved"),
    ("row order FAIL", prove,
     {**PROOF_RUNS,
      "product_valid_environment_prove": sby_outcome("FAIL", *counterexample(ENVIRONMENT, "row_state"))},
     "environment_prove: FAIL, the tile inputs' row order is not proved"),
    ("center loads PASS on the basecase alone", prove,
     {**PROOF_RUNS, "center_sampling_prove": BASECASE_PASS},
     "center_prove: PASS, the center's loads at stage[5] are not proved"),
    ("center loads FAIL", prove,
     {**PROOF_RUNS, "center_sampling_prove": sby_outcome("FAIL", *counterexample(CENTER_TOP, "check_rows_held"))},
     "center_prove: FAIL, the center's loads at stage[5] are not proved"),
    ("center cover without column_sum_nan_loaded", prove,
     {**PROOF_RUNS,
      "center_sampling_cover": sby_outcome("PASS", *covers_reached(CENTER_TOP, "column_rows_loaded",
                                                                   "check_rows_loaded"))},
     "center_cover: PASS, reached ['check_rows_loaded', 'column_rows_loaded'], expected "
     "['column_rows_loaded', 'column_sum_nan_loaded', 'check_rows_loaded']"),
    ("selftest PASS", self_test_tasks, {**SELF_TEST_RUNS, "product_valid_selftest": PROVED},
     "selftest: PASS, expected FAIL with a counterexample"),
    ("selftest_gap PASS", self_test_tasks, {**SELF_TEST_RUNS, "product_valid_selftest_gap": sby_outcome("PASS")},
     "selftest_gap: PASS, expected FAIL with a counterexample"),
    ("selftest_gap FAIL on the state relation", self_test_tasks,
     {**SELF_TEST_RUNS, "product_valid_selftest_gap": RELATION_FAILED},
     "selftest_gap: failed on ['state_related'], expected an output assertion"),
    ("row order selftest PASS", self_test_tasks,
     {**SELF_TEST_RUNS, "product_valid_environment_selftest": sby_outcome("PASS")},
     "environment_selftest: PASS on [], expected FAIL on gap_phase"),
    ("row order selftest FAIL on beat_order", self_test_tasks,
     {**SELF_TEST_RUNS,
      "product_valid_environment_selftest": sby_outcome("FAIL", *counterexample(ENVIRONMENT, "beat_order"))},
     "environment_selftest: FAIL on ['beat_order'], expected FAIL on gap_phase"),
    ("center selftest PASS", self_test_tasks, {**SELF_TEST_RUNS, "center_sampling_selftest": PROVED},
     "center_selftest: PASS on [], expected FAIL on check_rows_held"),
    ("center selftest FAIL on column_rows_held", self_test_tasks,
     {**SELF_TEST_RUNS,
      "center_sampling_selftest": sby_outcome("FAIL", *counterexample(CENTER_TOP, "column_rows_held"))},
     "center_selftest: FAIL on ['column_rows_held'], expected FAIL on check_rows_held"),
)


def check_outcomes():
    """Give every check on a task outcome one bad outcome from a stub sby and require it to raise CheckError."""
    print("outcomes (stub sby):")
    expect_outcome_success("proof outcomes all good", PROOF_RUNS, prove)
    expect_outcome_success("self-test outcomes all good", SELF_TEST_RUNS, self_test_tasks)
    for case, check, plan, expected in OUTCOME_CASES:
        expect_outcome_failure(case, expected, plan, check)

    # a stub that outlasts a 1 s limit
    plan = {"product_valid_prove": sby_outcome("PASS", *INDUCTION, delay=60)}
    expect_outcome_failure("sby past its time limit", "product_valid_prove: no result within 1 s", plan, run_sby,
                           SBY_FILE, "prove", "product_valid_prove", 1)


def self_test(tile):
    check_guards(tile)
    check_outcomes()
    self_test_tasks()


def main():
    parser = argparse.ArgumentParser(description="Prove the tile's product_valid stuck-at-1 mutant equivalent.")
    parser.add_argument("--self-test", action="store_true",
                        help="expect every source and netlist guard to reject a bad input, every outcome check to "
                             "reject a bad stub outcome, and the stuck-at-0 mutant, the real one without the idle "
                             "phase rule, the row order without its reset exception and a center that loads its "
                             "check aligners at stage[4] to fail")
    arguments = parser.parse_args()

    try:
        check_tools()
        check_sources()
        os.makedirs(BUILD, exist_ok=True)
        tile = read_tile()
        write_shared(tile)
        check_center_loads(read_center())

        if arguments.self_test:
            self_test(tile)
            print("product_valid_mutant self-test: PASS (the guards and the non-equivalent cases fail)")
        else:
            prove()
            print("product_valid_mutant: PASS (equivalent, unbounded proof)")
        return 0
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"product_valid_mutant: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
