#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py : scan chain trace and shift simulation
# ==============================================================================

import argparse
import math
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush"))
import gate_sim  # noqa: E402
from gate_sim import CheckError  # noqa: E402

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
CHAINS = {"tile": 8, "engine": 16}
BALANCED = {"tile": range(0, 8), "engine": range(0, 15)}
BALANCE_LIMIT = 0.10
SHIFT_PERIOD_NS = 10
SIM_LIMIT_S = 1500
# Hold repair puts chains of a dozen buffers or more between scan flops.
BUFFER_DEPTH = 64
MAX_JOBS = 4

# Shift mode: resets released, functional inputs idle, both clocks together.
SHIFT_INPUTS = {
    "tile": {"rst": "1'b0"},
    "engine": {"rst_n": "1'b1", "ring_rst_n": "1'b1"},
}
CLOCKS = {"tile": ["clk"], "engine": ["clk", "ring_clk"]}
RING_CHAIN = {"tile": None, "engine": 15}
RTL_INPUTS = {
    "tile": ["act_valid", "act_phase", "act_data", "wgt_valid", "wgt_scale", "wgt_column", "wgt_data"],
    "engine": ["act_valid", "act_data", "wgt_valid", "wgt_data", "res_ready", "ring_in"],
}


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = None
        self.inverted = None
        self.clocks = set()
        self.flops = []
        self.problems = []


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def is_scan_flop(cells, cell):
    inputs, outputs, _ = cells.get(cell, ([], [], None))
    return "SI" in inputs and "SE" in inputs and ("QN" in outputs or "Q" in outputs)


def scan_loads(graph, cells, net):
    """Scan inputs and scan_out ports reached through buffers and inverters."""
    found, frontier, seen = [], [(net, 0, 0)], set()
    while frontier:
        net, inverted, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance == "":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            cell, pins = graph.pins[instance]
            if is_scan_flop(cells, cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif cell not in cells and pin.startswith("scan_in["):
                found.append(("block", (instance, int(pin[8:-1])), inverted))
            elif cell in cells and cells[cell][2] and depth < BUFFER_DEPTH:
                output = pins.get(cells[cell][1][0])
                if output:
                    frontier.append((output, inverted ^ (cells[cell][2] == "not"), depth + 1))
    return found


def clock_root(graph, cells, net, memo):
    """Port behind a clock pin, through buffers, inverters and clock gates."""
    path = []
    root = "?"
    for _ in range(4 * BUFFER_DEPTH):
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, pin = drivers[0]
        if instance == "":
            root = pin
            break
        cell, pins = graph.pins[instance]
        inputs, outputs, kind = cells.get(cell, ([], [], None))
        if kind:
            net = pins.get(inputs[0])
        elif "GCLK" in outputs:
            net = pins.get("CLK")
        else:
            break
    for net in path:
        memo[net] = root
    return root


def trace(graph, cells, level, blocks=None):
    """Chains from scan_in to scan_out, and the scan flops on none."""
    chains = []
    chained = set()
    memo = {}
    scan_in = graph.port_bits("scan_in")
    for index in range(CHAINS[level]):
        chain = Chain(index)
        chains.append(chain)
        net, length, inverted = scan_in[index], 0, 0
        while True:
            drivers = graph.drivers.get(net, [])
            if len(drivers) > 1:
                names = ", ".join(f"{instance or 'port'} {pin}" for instance, pin in drivers)
                chain.problems.append(f"net {net} has {len(drivers)} drivers ({names})")
            loads = scan_loads(graph, cells, net)
            if not loads:
                chain.problems.append(f"trace stops after {length} flops: net {net} reaches no scan input")
                break
            if len(loads) > 1:
                chain.problems.append(f"net {net} after {length} flops reaches {len(loads)} scan inputs")
                break
            kind, target, parity = loads[0]
            inverted ^= parity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.problems.append(f"chain ends on {target}")
                    break
                chain.length, chain.inverted = length, inverted
                break
            if kind == "flop":
                if target in chained:
                    chain.problems.append(f"flop {target} is reached twice")
                    break
                chained.add(target)
                chain.flops.append(target)
                _, pins = graph.pins[target]
                chain.clocks.add(clock_root(graph, cells, pins.get("CLK"), memo))
                inverted ^= "QN" in pins
                length += 1
                net = pins.get("QN", pins.get("Q"))
                continue
            instance, block_chain = target
            segment = (blocks or {}).get(block_chain)
            if segment is None or segment.length is None:
                chain.problems.append(f"block {instance} chain {block_chain} has no traced length")
                break
            length += segment.length
            inverted ^= segment.inverted
            chain.clocks.add(clock_root(graph, cells, graph.pins[instance][1].get("clk"), memo))
            net = graph.pins[instance][1].get(f"scan_out[{block_chain}]")

    unchained = sorted(name for name, (cell, _) in graph.pins.items()
                       if is_scan_flop(cells, cell) and name not in chained)
    return chains, unchained


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def sequence(length):
    """Walking 1 then 0011, each twice the chain length."""
    span = 2 * max(length, 1)
    return [1] + [0] * (span - 1) + [(bit // 2) % 2 for bit in range(span)]


def write_bench(folder, level, inputs, count, depth):
    shift = dict(SHIFT_INPUTS[level], scan_en="1'b1", scan_in="scan_in")
    shift.update({clock: "clock" for clock in CLOCKS[level]})
    connections = [f".{port}({value})" for port, value in shift.items()]
    connections += [f".{port}('0)" for port in inputs if port not in shift]
    connections.append(".scan_out(scan_out)")
    half = SHIFT_PERIOD_NS / 2
    text = f"""`timescale 1ns/1ps
module scan_flush_bench;
  reg              clock = 1'b0;
  reg  [{count - 1}:0]      scan_in = '0;
  wire [{count - 1}:0]      scan_out;
  reg  [{count - 1}:0]      stimulus [0:{depth - 1}];
  reg  [8*256-1:0] stimulus_file;
  reg  [8*256-1:0] log_file;
  integer          cycles;
  integer          cycle;
  integer          log;

  {gate_sim.DESIGNS[level]} u_dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // scan_out is sampled before each rising edge, after scan_in has settled
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL  missing plusargs");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    log = $fopen(log_file, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half - 1} $fdisplay(log, "%b", scan_out);
      #1 clock = 1'b1;
      #{half} clock = 1'b0;
    end
    $fclose(log);
    $finish;
  end
endmodule
"""
    path = os.path.join(folder, "scan_flush_bench.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def window_faults(stream, pattern, first, last, delay, inverted):
    """First position in [first, last) where the output is unknown or wrong."""
    for position in range(first, min(last, len(pattern))):
        seen = stream[position - first + delay]
        if seen != str(pattern[position] ^ inverted):
            return position, seen
    return None


def compare(chain, streams, segments, applied, longest):
    pattern = sequence(applied)
    if chain.length is not None:
        for stream, (first, last) in zip(streams, segments):
            fault = window_faults(stream, pattern, first, last, chain.length, chain.inverted)
            if fault:
                position, seen = fault
                reason = "unknown" if seen not in "01" else "wrong"
                chain.problems.append(f"scan_out {reason} ({seen}) for pattern bit {position}, after the chain has filled")
                break
        else:
            return

    # The flush alone may still show a length.
    for delay in range(longest + 3):
        for inverted in (0, 1):
            if all(window_faults(stream, pattern, first, last, delay, inverted) is None
                   for stream, (first, last) in zip(streams, segments)):
                chain.problems.append(f"flush shows length {delay}, {'inverted' if inverted else 'true'}")
                return
    chain.problems.append("flush shows no chain length")


def balance_line(level, chains):
    members = [chain for chain in chains if chain.index in BALANCED[level]]
    lengths = [chain.length for chain in members if chain.length is not None]
    first, last = BALANCED[level][0], BALANCED[level][-1]
    if len(lengths) != len(members) or not lengths:
        return False, f"chains {first}-{last}: not every length is known"
    mean = sum(lengths) / len(lengths)
    worst = max(members, key=lambda chain: abs(chain.length - mean))
    deviation = abs(worst.length - mean) / mean if mean else 1.0
    text = (f"chains {first}-{last}: mean {mean:.1f}, largest deviation {100 * deviation:.1f}% "
            f"(chain {worst.index}, {worst.length}), limit {100 * BALANCE_LIMIT:.0f}%")
    return deviation <= BALANCE_LIMIT, text


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def level_netlist(level, arguments, build):
    """Netlist of the level (None for RTL) and a line naming its origin."""
    if arguments.netlist:
        return arguments.netlist, arguments.netlist
    odb = arguments.odb or gate_sim.scan_database(level)
    if not odb:
        return None, f"RTL of {gate_sim.DESIGNS[level]} (no placed database in {gate_sim.results_dir(level)})"
    netlist = gate_sim.export_netlist(odb, build)
    return netlist, f"{netlist} (from {odb})"


def run(level, arguments, build, folder, netlist=None, origin=None):
    """Report lines, chains, passes and failures."""
    start = time.monotonic()
    library, cells = gate_sim.cell_library(build)
    if netlist is None:
        netlist, origin = level_netlist(level, arguments, build)
    os.makedirs(folder, exist_ok=True)
    lines = [f"source  {origin}"]
    design = gate_sim.DESIGNS[level]
    scan_paths_only = arguments.scan_paths_only if arguments.scan_paths_only is not None else level == "engine"

    if netlist is None:
        lines.append("note    ran on RTL, which holds no scan chains: they are stitched by the physical flow")
        chains = [Chain(index) for index in range(CHAINS[level])]
        for chain in chains:
            chain.problems.append("no netlist to trace")
        unchained = None
        inputs = RTL_INPUTS[level]
        sources = gate_sim.rtl_files(level) + [library]
    else:
        macros = dict(gate_sim.sv_macro_pins(model) for model in gate_sim.MACRO_MODELS)
        module = gate_sim.read_modules(netlist).get(design)
        if module is None:
            raise CheckError(f"{netlist} holds no module {design}")
        blocks, netlists = None, [(netlist, module)]
        if level == "engine":
            tile_netlist = arguments.tile_netlist
            if not tile_netlist:
                tile_odb = gate_sim.scan_database("tile")
                if not tile_odb:
                    raise CheckError("a flat engine needs the tile netlist, and the tile has no placed database")
                tile_netlist = gate_sim.export_netlist(tile_odb, build)
            lines.append(f"tile    {tile_netlist}")
            tile_module = gate_sim.read_modules(tile_netlist).get("gemm_tile")
            if tile_module is None:
                raise CheckError(f"{tile_netlist} holds no module gemm_tile")
            macros["gemm_tile"] = gate_sim.macro_pins(tile_module)
            tile_chains, _ = trace(gate_sim.Graph(tile_module, cells, {}), cells, "tile")
            blocks = {chain.index: chain for chain in tile_chains}
            netlists.append((tile_netlist, tile_module))
        graph = gate_sim.Graph(module, cells, macros)
        if graph.unknown:
            raise CheckError(f"no model for {', '.join(sorted(graph.unknown))}")
        chains, unchained = trace(graph, cells, level, blocks)
        inputs = [port for port in module.ports if module.direction.get(port) == "input"]

        sources = []
        for path, part in netlists:
            if scan_paths_only:
                copy = os.path.join(folder, f"{part.name}_scan_paths.v")
                kept, total = gate_sim.scan_paths_only(path, part, cells, macros, copy)
                lines.append(f"note    {part.name}: {kept} of {total} cells kept on the clock, scan enable and scan paths")
                path = copy
            sources.append(path)
        if level == "engine":
            sources[0] = drop_tile(sources[0], folder)
        stubs = os.path.join(folder, "physical_cells.v")
        gate_sim.empty_cells("".join(open(path).read() for path in sources), cells, stubs)
        sources += gate_sim.MACRO_MODELS + [library, stubs]

    # A chain that can't be traced is flushed with the longest pattern found.
    known = [chain.length for chain in chains if chain.length is not None]
    longest = max(known) if known else arguments.max_length
    applied = [longest if chain.length is None else chain.length for chain in chains]
    patterns = [sequence(length) for length in applied]
    positions = max(len(pattern) for pattern in patterns)

    # The patterns are cut into segments that run side by side; each segment
    # starts on an unknown chain and is checked once the chain has filled.
    jobs = max(1, min(MAX_JOBS, arguments.jobs))
    size = math.ceil(positions / jobs)
    segments = [(first, min(first + size, positions)) for first in range(0, positions, size)]
    runs = []
    for index, (first, last) in enumerate(segments):
        cycles = last - first + longest + 2
        rows = ["".join(str(pattern[position]) if position < len(pattern) else "0"
                        for pattern in reversed(patterns))
                for position in range(first, first + cycles)]
        stimulus = os.path.join(folder, f"stimulus_{index}.mem")
        with open(stimulus, "w") as handle:
            handle.write("\n".join(rows) + "\n")
        runs.append((cycles, [f"+stimulus={stimulus}", f"+log={folder}/scan_out_{index}.txt", f"+cycles={cycles}"]))

    bench = write_bench(folder, level, inputs, len(chains), max(cycles for cycles, _ in runs))
    simulation_start = time.monotonic()
    image = gate_sim.compile_bench(sources + [bench], "scan_flush_bench", folder, arguments.timeout)
    gate_sim.simulate(image, folder, [plusargs for _, plusargs in runs], arguments.timeout)
    seconds = time.monotonic() - simulation_start

    samples = []
    for index, (cycles, _) in enumerate(runs):
        observed = [line.strip() for line in open(os.path.join(folder, f"scan_out_{index}.txt")) if line.strip()]
        if len(observed) != cycles or any(len(line) != len(chains) for line in observed):
            raise CheckError(f"scan_out_{index}.txt holds {len(observed)} of {cycles} samples")
        samples.append(observed)

    passed = failed = 0
    lines.append(f"shift   {positions} pattern bits a chain in {len(segments)} runs of up to "
                 f"{max(cycles for cycles, _ in runs)} cycles at {SHIFT_PERIOD_NS} ns, {seconds:.0f} s")
    lines.append(f"{'chain':<6} {'clock':<9} {'length':>6}  {'inversion':<9}  result")
    for chain in chains:
        streams = ["".join(line[len(chains) - 1 - chain.index] for line in observed) for observed in samples]
        compare(chain, streams, segments, applied[chain.index], longest)
        clocks = sorted(chain.clocks)
        expected = "ring_clk" if chain.index == RING_CHAIN[level] else "clk"
        if chain.clocks and chain.clocks != {expected}:
            chain.problems.append(f"flops on {', '.join(clocks)}, where only {expected} belongs")
        length = chain.length if chain.length is not None else "-"
        inversion = "-" if chain.inverted is None else ("inverted" if chain.inverted else "true")
        verdict = "FAIL" if chain.problems else "PASS"
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
        lines.append(f"{chain.index:<6} {'+'.join(clocks) or '-':<9} {length:>6}  {inversion:<9}  {verdict}"
                     + (f"  {'; '.join(chain.problems)}" if chain.problems else ""))

    ok, text = balance_line(level, chains)
    passed += ok
    failed += not ok
    lines.append(f"balance {text}  {'PASS' if ok else 'FAIL'}")
    if unchained is not None:
        ok = not unchained
        passed += ok
        failed += not ok
        examples = f" ({', '.join(unchained[:3])})" if unchained else ""
        lines.append(f"unchained scan flops: {len(unchained)}{examples}  {'PASS' if ok else 'FAIL'}")
    lines.append(f"time    {time.monotonic() - start:.0f} s")
    return lines, chains, passed, failed


def drop_tile(path, folder):
    """Engine netlist without an empty gemm_tile of its own."""
    text = open(path).read()
    stripped = gate_sim.drop_module(text, "gemm_tile")
    if stripped == text:
        return path
    copy = os.path.join(folder, "engine_without_tile.v")
    with open(copy, "w") as handle:
        handle.write(stripped)
    return copy


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(level, arguments, build):
    design = gate_sim.DESIGNS[level]
    netlist, origin = level_netlist(level, arguments, build)
    if netlist is None:
        print(f"FAIL  no netlist of {design} to break: {origin}")
        print("self-test: 0 passed, 1 failed")
        return 1
    _, cells = gate_sim.cell_library(build)
    module = gate_sim.read_modules(netlist)[design]
    chains, _ = trace(gate_sim.Graph(module, cells, {}), cells, level)
    whole = [chain for chain in chains if chain.length and len(chain.flops) > 4]
    if len(whole) < 2:
        print(f"FAIL  fewer than two chains of the level's own flops in {netlist}")
        print("self-test: 0 passed, 1 failed")
        return 1

    # One chain loses a scan input midway. Another loses a scan enable, which
    # the trace can't see and only the flush shows.
    tied, disabled = whole[0], whole[1]
    tied_flop = tied.flops[len(tied.flops) // 2]
    disabled_flop = disabled.flops[len(disabled.flops) // 2]
    folder = os.path.join(build, design, "scan_flush_self_test")
    os.makedirs(folder, exist_ok=True)
    broken = os.path.join(folder, "broken.v")
    gate_sim.edit_netlist(netlist, broken, [(tied_flop, "SI", "1'b0"), (disabled_flop, "SE", "1'b0")])
    print(f"broken  chain {tied.index}: SI of {tied_flop} tied low")
    print(f"broken  chain {disabled.index}: SE of {disabled_flop} tied low")

    lines, results, _, _ = run(level, arguments, build, folder, broken, f"{broken} (copy of {origin})")
    for line in lines:
        print(line)
    missed = []
    if not results[tied.index].problems:
        missed.append(f"chain {tied.index} (tied scan input)")
    if results[disabled.index].length is None or not results[disabled.index].problems:
        missed.append(f"chain {disabled.index} (scan enable low, seen by the flush only)")
    print(f"self-test: {'both broken chains rejected' if not missed else 'not rejected: ' + ', '.join(missed)}")
    print(f"self-test: {2 - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a level and flushes patterns through it.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--odb", help="database to write the netlist from (default: the level's latest placed one)")
    parser.add_argument("--netlist", help="Verilog netlist with the scan chains stitched")
    parser.add_argument("--tile-netlist", help="tile netlist for a flat engine simulation")
    parser.add_argument("--build", default=gate_sim.BUILD, help="folder for benches, logs and netlists")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help="simulations run side by side (at most 4)")
    parser.add_argument("--scan-paths-only", dest="scan_paths_only", action="store_true", default=None,
                        help="leave out the functional logic (default for the engine)")
    parser.add_argument("--whole-netlist", dest="scan_paths_only", action="store_false",
                        help="simulate every cell (default for the tile)")
    parser.add_argument("--max-length", type=int, default=600, help="longest chain sought when none can be traced")
    parser.add_argument("--timeout", type=int, default=SIM_LIMIT_S, help="limit of the simulation in seconds")
    parser.add_argument("--self-test", action="store_true", help="show that broken chains in a netlist copy fail")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)

    try:
        if arguments.self_test:
            return self_test(arguments.level, arguments, build)
        folder = os.path.join(build, gate_sim.DESIGNS[arguments.level], "scan_flush")
        lines, _, passed, failed = run(arguments.level, arguments, build, folder)
    except Exception as error:
        label = "" if isinstance(error, CheckError) else f"{type(error).__name__}: "
        print(f"FAIL  {label}{error}")
        print("scan_flush: 0 passed, 1 failed")
        return 1
    for line in lines:
        print(line)
    print(f"scan_flush: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
