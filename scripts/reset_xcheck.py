#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py : no unknown control output after reset
# ==============================================================================

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush"))
import gate_sim  # noqa: E402
from gate_sim import CheckError  # noqa: E402

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
CLK_PS = 889
RING_CLK_PS = 10000
RING_PHASE_PS = 3137
SIM_LIMIT_S = 1500

# Minimum reset lengths from the interface specification, section 8: rst_n
# 4 clk cycles, ring_rst_n one ring_clk cycle plus 4 clk cycles, and both
# together at power-up for the longer of the two. The tile's rst comes from
# the engine's distribution register and is held for the same 4 cycles.
LEVELS = {
    "tile": {
        "controls": {"sum_valid": 1, "sum_phase": 1},
        "resets": {"rst": ("1'b1", "1'b0")},
        "reset_ps": 4 * CLK_PS,
        "run_ps": 40 * CLK_PS,
        "idle": {"act_valid": "1'b0", "act_phase": "1'b0", "act_data": "'0", "wgt_valid": "1'b0",
                 "wgt_scale": "1'b0", "wgt_column": "'0", "wgt_data": "'0", "scan_en": "1'b0", "scan_in": "'0"},
    },
    "engine": {
        "controls": {"act_ready": 1, "wgt_ready": 1, "res_valid": 1, "fault_flag": 1, "ring_out": 32},
        "resets": {"rst_n": ("1'b0", "1'b1"), "ring_rst_n": ("1'b0", "1'b1")},
        "reset_ps": RING_CLK_PS + 4 * CLK_PS,
        "run_ps": 100000,
        "idle": {"act_valid": "1'b0", "act_data": "'0", "wgt_valid": "1'b0", "wgt_data": "'0",
                 "res_ready": "1'b1", "ring_in": "'0", "scan_en": "1'b0", "scan_in": "'0"},
    },
}
NETLIST_STAGES = gate_sim.SCAN_STAGES + ("1_2_yosys.v",)


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def latest_netlist(level, build):
    """Netlist of the level's latest stage and a line naming it, or None."""
    for stage in NETLIST_STAGES:
        path = os.path.join(gate_sim.results_dir(level), stage)
        if os.path.isfile(path):
            if path.endswith(".odb"):
                netlist = gate_sim.export_netlist(path, build)
                return netlist, f"{netlist} (from {path})"
            return path, path
    return None, None


def sources_for(level, arguments, build, folder, override=None):
    """Files for Icarus, the netlist (None on RTL) and a line naming them."""
    library, cells = gate_sim.cell_library(build)
    netlist, origin = override or arguments.netlist, override or arguments.netlist
    if not netlist and arguments.odb:
        netlist = gate_sim.export_netlist(arguments.odb, build)
        origin = f"{netlist} (from {arguments.odb})"
    if not netlist:
        netlist, origin = latest_netlist(level, build)
    if not netlist:
        origin = f"RTL of {gate_sim.DESIGNS[level]}, since {gate_sim.results_dir(level)} holds no netlist"
        return gate_sim.rtl_files(level) + [library], None, origin

    design = gate_sim.DESIGNS[level]
    driven = set(LEVELS[level]["resets"]) | set(LEVELS[level]["idle"]) | {"clk", "ring_clk"}
    floating = sorted(set(gate_sim.module_inputs(netlist, design)) - driven)
    if floating:
        raise CheckError(f"the bench has no idle value for {', '.join(floating)}")

    files = [netlist]
    if level == "engine":
        tile, tile_origin = (arguments.tile_netlist, arguments.tile_netlist) if arguments.tile_netlist \
            else latest_netlist("tile", build)
        if not tile:
            raise CheckError("the engine netlist needs a tile netlist, and the tile has none")
        origin += f", tile {tile_origin}"

        # The engine netlist may carry an empty gemm_tile of its own.
        engine_copy = os.path.join(folder, "engine_netlist.v")
        os.makedirs(folder, exist_ok=True)
        text = open(netlist).read()
        text = gate_sim.drop_module(text, "gemm_tile")
        with open(engine_copy, "w") as handle:
            handle.write(text)
        files = [engine_copy, tile] + gate_sim.MACRO_MODELS
    stubs = os.path.join(folder, "physical_cells.v")
    os.makedirs(folder, exist_ok=True)
    gate_sim.empty_cells("".join(open(path).read() for path in files), cells, stubs)
    return files + [library, stubs], netlist, origin


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def write_bench(folder, level):
    setting = LEVELS[level]
    controls = setting["controls"]
    declarations = [f"  reg              {name};" for name in setting["resets"]]
    declarations += [f"  wire {f'[{width - 1}:0]' if width > 1 else '':<11} {name};" for name, width in controls.items()]
    connections = [".clk(clk)"] + ([".ring_clk(ring_clk)"] if level == "engine" else [])
    connections += [f".{name}({name})" for name in setting["resets"]]
    connections += [f".{name}({value})" for name, value in setting["idle"].items()]
    connections += [f".{name}({name})" for name in controls]
    assert_reset = " ".join(f"{name} = {values[0]};" for name, values in setting["resets"].items())
    release = " ".join(f"{name} = {values[1]};" for name, values in setting["resets"].items())
    sample = " ".join("%b" for _ in controls)
    ring_clock = ""
    if level == "engine":
        ring_clock = f"""
  reg              ring_clk = 1'b0;

  initial begin
    #{RING_PHASE_PS};
    forever #{RING_CLK_PS // 2} ring_clk = ~ring_clk;
  end
"""
    text = f"""`timescale 1ps/1ps
module reset_xcheck_bench;
  reg              clk = 1'b0;
{chr(10).join(declarations)}
  integer          log;

  always begin
    #{CLK_PS // 2} clk = 1'b1;
    #{CLK_PS - CLK_PS // 2} clk = 1'b0;
  end
{ring_clock}
  {gate_sim.DESIGNS[level]} u_dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Reset is asserted after time 0, so that its edge is seen.
  initial begin
    log = $fopen("outputs.txt", "w");
    {release}
    #1 {assert_reset}
    #{setting["reset_ps"]} {release}
    $fdisplay(log, "release %0d", $time);
    #{setting["run_ps"]} $fclose(log);
    $finish;
  end

  always @(negedge clk) begin
    $fdisplay(log, "%0d {sample}", $time, {", ".join(controls)});
  end
endmodule
"""
    path = os.path.join(folder, "reset_xcheck_bench.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def run(level, arguments, build, folder, override=None):
    start = time.monotonic()
    setting = LEVELS[level]
    sources, netlist, origin = sources_for(level, arguments, build, folder, override)
    os.makedirs(folder, exist_ok=True)
    bench = write_bench(folder, level)
    seconds = gate_sim.run_icarus(sources + [bench], "reset_xcheck_bench", folder, arguments.timeout)

    release = None
    samples = []
    for line in open(os.path.join(folder, "outputs.txt")):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "release":
            release = int(fields[1])
        elif release is not None:
            widths = [len(value) for value in fields[1:]]
            if widths != list(setting["controls"].values()) or not fields[0].isdigit():
                raise CheckError(f"unparsed line in {folder}/outputs.txt: {line.strip()[:80]}")
            samples.append((int(fields[0]) - release, fields[1:]))
    if release is None or len(samples) < 10:
        raise CheckError(f"the bench wrote {len(samples)} samples after reset (see {folder}/outputs.txt)")

    resets = " and ".join(setting["resets"])
    lines = [f"source  {origin}"]
    if netlist is None:
        lines.append("note    ran on RTL, not on a netlist")
    lines += [f"reset   {resets} asserted for {setting['reset_ps']} ps with the clocks running, inputs idle",
              f"run     {len(samples)} clk cycles ({setting['run_ps']} ps) after release, simulated in {seconds:.0f} s",
              f"{'output':<12} {'width':>5}  result"]
    passed = failed = 0
    for position, (name, width) in enumerate(setting["controls"].items()):
        unknown = [(delay, values[position]) for delay, values in samples
                   if any(bit not in "01" for bit in values[position])]
        if unknown:
            delay, value = unknown[0]
            bits = [str(width - 1 - index) for index, bit in enumerate(value) if bit not in "01"]
            where = f" (bits {', '.join(bits[:4])}{', ...' if len(bits) > 4 else ''})" if width > 1 else ""
            lines.append(f"{name:<12} {width:>5}  FAIL  {value[:32]}{where} at {delay} ps after release, "
                         f"unknown in {len(unknown)} of {len(samples)} samples")
            failed += 1
        else:
            lines.append(f"{name:<12} {width:>5}  PASS  known at every sample")
            passed += 1
    return lines, passed, failed, netlist, time.monotonic() - start


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def driving_flop(graph, cells, net):
    """Nearest scan flop behind a net, searched back through the logic."""
    frontier, seen = [net], set()
    while frontier:
        net = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in graph.drivers.get(net, []):
            if instance == "":
                continue
            cell, pins = graph.pins[instance]
            inputs, outputs, _ = cells.get(cell, ([], [], None))
            if "CLK" in inputs:
                if "SI" in inputs:
                    return instance, pins
                continue
            frontier += [pins[name] for name in inputs if name in pins]
    return None, None


def self_test(level, arguments, build):
    design = gate_sim.DESIGNS[level]
    odb = arguments.odb or gate_sim.scan_database(level)
    netlist = arguments.netlist or (gate_sim.export_netlist(odb, build) if odb else None)
    if not netlist:
        print(f"FAIL  no placed netlist of {design} to break")
        print("self-test: 0 passed, 1 failed")
        return 1
    _, cells = gate_sim.cell_library(build)
    module = gate_sim.read_modules(netlist).get(design)
    if module is None:
        raise CheckError(f"{netlist} holds no module {design}")
    graph = gate_sim.Graph(module, cells, {})
    folder = os.path.join(build, design, "reset_xcheck_self_test")
    os.makedirs(folder, exist_ok=True)

    # The flop behind a control output takes its own output as its next
    # state, so it never leaves X. Another output is tried when logic after
    # the flop masks it.
    for output in LEVELS[level]["controls"]:
        flop, pins = driving_flop(graph, cells, graph.port_bits(output)[0])
        if flop is None:
            print(f"skip    {output}: no scan flop behind it")
            continue
        broken = os.path.join(folder, "broken.v")
        gate_sim.edit_netlist(netlist, broken, [(flop, "D", ".QN" if "QN" in pins else ".Q")])
        print(f"broken  {output}: flop {flop} loses its reset, its D tied to its own output")
        lines, _, _, _, _ = run(level, arguments, build, folder, override=broken)
        for line in lines:
            print(line)
        if any(line.startswith(f"{output} ") and " FAIL " in line for line in lines):
            print(f"self-test: {output} rejected")
            print("self-test: 1 passed, 0 failed")
            return 0
        print(f"note    {output} stayed known, so the mutation was masked")
    print("self-test: no broken control flop was rejected")
    print("self-test: 0 passed, 1 failed")
    return 1


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a level's reset; no control output may stay unknown.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="database to write the netlist from (default: the level's latest)")
    parser.add_argument("--netlist", help="Verilog netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist for an engine netlist")
    parser.add_argument("--build", default=gate_sim.BUILD, help="folder for benches, logs and netlists")
    parser.add_argument("--timeout", type=int, default=SIM_LIMIT_S, help="limit of the simulation in seconds")
    parser.add_argument("--self-test", action="store_true", help="show that a control flop without reset fails")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)

    try:
        if arguments.self_test:
            return self_test(arguments.level, arguments, build)
        folder = os.path.join(build, gate_sim.DESIGNS[arguments.level], "reset_xcheck")
        lines, passed, failed, _, seconds = run(arguments.level, arguments, build, folder)
    except Exception as error:
        print(f"FAIL  {type(error).__name__ if not isinstance(error, CheckError) else 'check'}: {error}")
        print("reset_xcheck: 0 passed, 1 failed")
        return 1
    for line in lines:
        print(line)
    print(f"time    {seconds:.0f} s")
    print(f"reset_xcheck: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
