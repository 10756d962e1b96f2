# ==============================================================================
# gate_sim.py : netlist reading, cell models and Icarus runs
# ==============================================================================

import glob
import os
import re
import shutil
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "sim_checks")

DESIGNS = {"tile": "gemm_tile", "engine": "gemm_engine"}
SCAN_STAGES = ("6_final.odb", "3_place.odb", "3_3_place_gp.odb")
MACRO_MODELS = [os.path.join(ROOT, "rtl", "macros", name) for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv")]

RTL_FOLDERS = {
    "tile": ["lib", "tile"],
    "engine": ["lib", "macros", "tile", "center", "ring", "engine"],
}

KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")


class CheckError(Exception):
    pass


def results_dir(level):
    return os.path.join(ROOT, "build", DESIGNS[level], "results")


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(folder):
        raise CheckError(f"no ASAP7 cell models at {folder}")
    return folder


def cell_library(build):
    """Kit models for every Vt, written to the build folder once."""
    folder = kit_model_dir()
    sources = []
    for kind in KIT_FILES:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{kind}_RVT_*.v")))
        if not found:
            raise CheckError(f"no {kind} cell models in {folder}")
        sources.append(found[-1])

    target = os.path.join(build, "cells", "asap7_cells.v")
    newest = max(os.path.getmtime(path) for path in sources + [__file__])
    if not os.path.isfile(target) or os.path.getmtime(target) < newest:
        text = "\n".join(open(path).read() for path in sources)
        text = re.sub(r"module \w+.*?endmodule", strip_timing, text, flags=re.S)
        copies = [re.sub(r"(module \w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", text) for vt in VT_SUFFIXES]
        os.makedirs(os.path.dirname(target), exist_ok=True)
        partial = f"{target}.{os.getpid()}"
        with open(partial, "w") as handle:
            handle.write("\n".join(copies))
        os.replace(partial, target)
    return target, read_cell_pins(target)


def strip_timing(match):
    # The models sample delayed copies of their inputs, which only the specify
    # block drives. The block is dropped and the copies are tied to the pins.
    module = match.group(0)
    module = re.sub(r"specify.*?endspecify", "", module, flags=re.S)
    ports = set(re.findall(r"\w+", module.split(";")[0])[2:])

    # Gates that fed only the timing checks cost events on every edge.
    gate = re.compile(r"^\s*(?:and|or|not|buf|nand|nor|xor|xnor) \((\w+),[^;]*;\n", flags=re.M)
    while True:
        unused = [found for found in gate.finditer(module)
                  if found.group(1) not in ports and len(re.findall(rf"\b{found.group(1)}\b", module)) == 2]
        if not unused:
            break
        for found in reversed(unused):
            module = module[:found.start()] + module[found.end():]

    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", module)))
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed if not name.endswith("__bar"))
    return module.replace("endmodule", ties + "endmodule")


def read_cell_pins(path):
    """Cell name to (inputs, outputs, kind); kind is buf, not or None."""
    cells = {}
    for match in re.finditer(r"module (\w+) \(([^)]*)\);(.*?)endmodule", open(path).read(), flags=re.S):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input ([^;]+);", body, flags=re.M)
        outputs = re.findall(r"^\s*output ([^;]+);", body, flags=re.M)
        inputs = [pin.strip() for line in inputs for pin in line.split(",")]
        outputs = [pin.strip() for line in outputs for pin in line.split(",")]
        kind = None
        if len(inputs) == 1 and len(outputs) == 1:
            gates = re.findall(r"^\s*(buf|not) \((\w+), (\w+)\);", body, flags=re.M)
            if gates == [("buf", outputs[0], inputs[0])]:
                kind = "buf"
            elif gates == [("not", outputs[0], inputs[0])]:
                kind = "not"
        cells[name] = (inputs, outputs, kind)
    return cells


def empty_cells(netlist_text, known, path):
    """Stub modules for physical-only cells (taps, fillers, decaps)."""
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", netlist_text, flags=re.M))
    stubs = sorted(used - set(known))
    with open(path, "w") as handle:
        for name in stubs:
            handle.write(f"module {name};\nendmodule\n")
    return stubs


# ------------------------------------------------------------------------------
# Netlist sources
# ------------------------------------------------------------------------------

def scan_database(level):
    for stage in SCAN_STAGES:
        path = os.path.join(results_dir(level), stage)
        if os.path.isfile(path):
            return path
    return None


def export_netlist(odb, build, timeout=600):
    """Verilog of a database, written by OpenROAD and kept while current."""
    odb = os.path.abspath(odb)
    design = os.path.basename(os.path.dirname(os.path.dirname(odb)))
    stem = os.path.join(build, design, os.path.splitext(os.path.basename(odb))[0])
    target = stem + ".v"
    if os.path.isfile(target) and os.path.getmtime(target) >= os.path.getmtime(odb):
        return target
    if not shutil.which("openroad"):
        raise CheckError("openroad is not on PATH, so the database can't be written as Verilog")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    partial = f"{target}.{os.getpid()}"
    script = f"{partial}.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {partial}\n")
    log = stem + "_write.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    os.remove(script)
    if status or not os.path.isfile(partial):
        raise CheckError(f"openroad could not write {odb} as Verilog (see {log})")
    os.replace(partial, target)
    return target


def drop_module(text, name):
    pattern = rf"(\(\*[^*]*\*\)\s*)*\bmodule\s+\\?{re.escape(name)}\b.*?\bendmodule\b"
    return re.sub(pattern, "", text, flags=re.S)


def rtl_files(level):
    files = [os.path.join(ROOT, "rtl", "gemm_pkg.sv")]
    for folder in RTL_FOLDERS[level]:
        files += sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.sv")))
    return files


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def read_modules(path):
    """Structural modules of a netlist written by OpenROAD or Yosys."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1).lstrip("\\"))
        header, _, body = match.group(2).partition(";")
        module.ports = [name.lstrip("\\") for name in re.findall(r"\\\S+|[\w$]+", header)]
        for statement in split_statements(body):
            read_statement(module, statement)
        modules[module.name] = module
    return modules


def split_statements(body):
    statements, start, index = [], 0, 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if character == ";":
            statements.append(body[start:index])
            start = index + 1
        index += 1
    return [statement.strip() for statement in statements if statement.strip()]


def read_statement(module, statement):
    tokens = TOKEN.findall(statement)
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        position, width = 1, 1
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            width = abs(msb - lsb) + 1
            position += 5
        for token in tokens[position:]:
            if token != ",":
                name = token.lstrip("\\")
                module.width[name] = width
                if keyword in ("input", "output", "inout"):
                    module.direction[name] = keyword
        return
    if keyword == "assign":
        equal = tokens.index("=")
        module.assigns.append((tokens[1:equal], tokens[equal + 1:]))
        return
    if keyword in ("module", "endmodule", "timescale", "`timescale"):
        return
    # instance: type name ( .pin(net), ... )
    cell, name = keyword.lstrip("\\"), tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1].lstrip("\\")
            depth, end = 0, position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = tokens[position + 3:end]
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, pins))


def expand(module, tokens):
    """Bits of a connection, most significant first, as net names."""
    bits, position = [], 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()]
            size, digits = int(token.split("'")[0]), token.split("'")[1][1:].replace("_", "")
            value = format(int(digits, base), f"0{size}b") if not re.search("[xXzZ]", digits) else "x" * size
            bits += [f"1'b{bit}" for bit in value[-size:]]
            position += 1
            continue
        name = token.lstrip("\\")
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            continue
        width = module.width.get(name, 1)
        bits += [f"{name}[{index}]" for index in range(width - 1, -1, -1)] if width > 1 else [name]
        position += 1
    return bits


class Graph:
    """Drivers and loads of every net of one flat module."""

    def __init__(self, module, cells, macros):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.join(a, b)

        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.unknown = set()
        for cell, name, connections in module.instances:
            if cell in cells:
                inputs, outputs, _ = cells[cell]
            elif cell in macros:
                inputs, outputs = macros[cell]
            else:
                if connections:
                    self.unknown.add(cell)
                continue
            pin_nets = {}
            for pin, tokens in connections.items():
                nets = [self.find(net) for net in expand(module, tokens)]
                if len(nets) == 1:
                    pin_nets[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pin_nets[f"{pin}[{index}]"] = net
            self.pins[name] = (cell, pin_nets)
            for pin, net in pin_nets.items():
                base = pin.split("[")[0]
                if base in outputs:
                    self.drivers.setdefault(net, []).append((name, pin))
                elif base in inputs:
                    self.loads.setdefault(net, []).append((name, pin))

        for port in module.ports:
            for net in expand(module, [port]):
                if module.direction.get(port) == "input":
                    self.drivers.setdefault(self.find(net), []).append(("", net))
                elif module.direction.get(port) == "output":
                    self.loads.setdefault(self.find(net), []).append(("", net))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[b] = a

    def port_bits(self, port):
        return [self.find(net) for net in reversed(expand(self.module, [port]))]


def module_inputs(path, name):
    """Input ports of one module, read from its declarations."""
    text = open(path).read()
    found = re.search(rf"\bmodule\s+\\?{re.escape(name)}\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise CheckError(f"{path} holds no module {name}")
    return [port.lstrip("\\") for port in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", found.group(1), flags=re.M)]


def macro_pins(module):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    outputs = [port for port in module.ports if module.direction.get(port) == "output"]
    return inputs, outputs


def sv_macro_pins(path):
    text = open(path).read()
    inputs = re.findall(r"input\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)
    outputs = re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)
    name = re.search(r"module\s+(\w+)", text).group(1)
    return name, (inputs, outputs)


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def statement_spans(text):
    """Start, end and instance name (or None) of every statement."""
    spans, start, index = [], 0, 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            tokens = text[start:index].split(None, 2)
            name = None
            if len(tokens) > 1 and tokens[0] not in KEYWORDS and not tokens[0].startswith(("`", "(*")):
                name = tokens[1].lstrip("\\")
            spans.append((start, index + 1, name))
            start = index + 1
        elif text.startswith("endmodule", index) and text[start:index].strip() == "":
            start = index + len("endmodule")
            index = start
            continue
        index += 1
    return spans


def scan_paths_only(netlist, module, cells, macros, target):
    """Copy of a flat netlist that keeps only the cells behind clock, scan
    enable, scan input and asynchronous reset pins and behind scan_out.

    The shift then sees every cell that can change it, while the functional
    logic, whose flop inputs are ignored with scan_en high, is left out."""
    graph = Graph(module, cells, macros)
    frontier = list(graph.port_bits("scan_out"))
    for instance, (cell, pins) in graph.pins.items():
        inputs = cells[cell][0] if cell in cells else macros[cell][0]
        if "GCLK" in (cells.get(cell) or ([], [], None))[1]:
            wanted = ["CLK", "SE"]
        elif "SI" in inputs and cell in cells:
            wanted = [pin for pin in inputs if pin != "D"]
        elif "CLK" in inputs and cell in cells:
            wanted = inputs
        elif cell in macros:
            wanted = [pin for pin in pins if pin.split("[")[0] in ("clk", "ring_clk", "scan_en", "scan_in")]
        else:
            continue
        frontier += [pins[pin] for pin in wanted if pin in pins]

    kept, seen = set(), set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in graph.drivers.get(net, []):
            if instance == "" or instance in kept:
                continue
            kept.add(instance)
            cell, pins = graph.pins[instance]
            inputs = cells[cell][0] if cell in cells else macros[cell][0]
            if "GCLK" in (cells.get(cell) or ([], [], None))[1]:
                inputs = ["CLK", "SE"]
            elif "SI" in inputs and cell in cells:
                inputs = [pin for pin in inputs if pin != "D"]
            frontier += [net for pin, net in pins.items() if pin.split("[")[0] in inputs]

    text = open(netlist).read()
    pieces, last = [], 0
    for start, end, name in statement_spans(text):
        if name is not None and name in graph.pins and name not in kept and graph.pins[name][0] in cells:
            pieces.append(text[last:start])
            last = end
    pieces.append(text[last:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return len(kept), len(graph.pins)


def edit_netlist(netlist, target, edits):
    """Copy of a netlist with instance pins reconnected.

    Each edit is (instance, pin, value). A value such as ".QN" takes the net
    on that pin of the same instance."""
    text = open(netlist).read()
    connection = r"\.{}\(((?:\\\S+ |[^()])*?)\)"
    for instance, pin, value in edits:
        plain = re.fullmatch(r"[A-Za-z_]\w*", instance)
        name = re.escape(instance) if plain else re.escape("\\" + instance + " ")
        statement = re.search(rf"^\s*\w+\s+{name}\s*\(.*?\);", text, flags=re.M | re.S)
        if not statement:
            raise CheckError(f"instance {instance} not found in {netlist}")
        body = statement.group(0)
        if value.startswith("."):
            source = re.search(connection.format(value[1:]), body)
            if not source:
                raise CheckError(f"pin {value[1:]} of {instance} not found in {netlist}")
            value = source.group(1)
        edited, count = re.subn(connection.format(pin), lambda _: f".{pin}({value})", body, count=1)
        if count != 1:
            raise CheckError(f"pin {pin} of {instance} not found in {netlist}")
        text = text[:statement.start()] + edited + text[statement.end():]
    with open(target, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Icarus
# ------------------------------------------------------------------------------

def compile_bench(sources, top, folder, timeout):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    os.makedirs(folder, exist_ok=True)
    image = os.path.join(folder, "bench.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", top]
    command += [os.path.abspath(path) for path in sources]
    compiled = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode:
        lines = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {'; '.join(lines[:3]) or 'see ' + folder + '/compile.log'}")
    return image


def simulate(image, folder, runs, timeout):
    """Runs of one compiled bench side by side, each with its plusargs."""
    processes = []
    for index, plusargs in enumerate(runs):
        log = open(os.path.join(folder, f"run_{index}.log"), "w")
        processes.append((subprocess.Popen(["vvp", "-n", image] + list(plusargs), cwd=folder,
                                           stdout=log, stderr=subprocess.STDOUT), log))
    deadline = time.monotonic() + timeout
    failures = []
    for index, (process, log) in enumerate(processes):
        try:
            status = process.wait(timeout=max(1, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            for other, _ in processes:
                other.kill()
            raise CheckError(f"simulation passed its limit of {timeout} s")
        finally:
            log.close()
        if status:
            failures.append(f"run {index} exited with {status} (see {folder}/run_{index}.log)")
    if failures:
        raise CheckError("; ".join(failures))


def run_icarus(sources, top, folder, timeout):
    """Compiles and runs one bench; returns the seconds taken."""
    start = time.monotonic()
    image = compile_bench(sources, top, folder, timeout)
    simulate(image, folder, [[]], max(1, timeout - (time.monotonic() - start)))
    return time.monotonic() - start
