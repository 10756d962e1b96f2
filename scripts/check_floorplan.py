# ==============================================================================
# check_floorplan.py : placed design and flow settings against floorplan targets
# ==============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
TILE_PINS = {"south": ["*"]}
ENGINE_PINS = {"west": ["act_", "wgt_"], "east": ["res_"], "north": ["*"]}

LEVELS = {
    "gemm_tile": {"utilization": 58.0, "aspect": 1.0, "top_layer": 6, "chains": 8, "pins": TILE_PINS},
    "gemm_engine": {"utilization": None, "aspect": 1.6, "top_layer": 7, "chains": 16, "pins": ENGINE_PINS},
}

# Scan swapping precedes core sizing, so a placed tile sits within two points
# of its set utilization until repair adds buffers.
UTILIZATION_MARGIN = 2.0
ASPECT_MARGIN = 0.01
CHANNEL_MAX_UM = 12.0
SRAM_CHANNEL_MIN_UM = 10.0
SRAM_ORIENTATIONS = ("R0", "MY")

BAD_CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")
BAD_CASE_FAILS = {
    "gemm_tile": {"settings/utilization", "settings/top_layer", "outline", "utilization", "pins", "scan_chains"},
    "gemm_engine": {"settings/outline", "outline", "pins", "macro_orientation", "keep_outs", "channels"},
}


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, text):
        self.results.append((name, "PASS" if passed else "FAIL", text))

    def skip(self, name, text):
        self.results.append((name, "SKIP", text))

    def failed(self):
        return {name for name, verdict, _ in self.results if verdict == "FAIL"}

    def print(self, title):
        for name, verdict, text in self.results:
            print(f"{verdict:5} {name:22} {text}")
        counts = [sum(verdict == kind for _, verdict, _ in self.results) for kind in ("PASS", "FAIL", "SKIP")]
        print(f"{title}: {counts[0]} passed, {counts[1]} failed, {counts[2]} skipped")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def layer_number(value):
    match = re.fullmatch(r"M(\d)", value or "")
    return int(match[1]) if match else None


def check_settings(report, level, path):
    target = LEVELS[level]
    settings = read_settings(path)

    top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    bottom = layer_number(settings.get("MIN_ROUTING_LAYER"))
    report.item("settings/top_layer", top == target["top_layer"],
                f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, target M{target['top_layer']}")
    report.item("settings/bottom_layer", bottom is not None and top is not None and 1 <= bottom <= top,
                f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, from M1 up to the top layer")

    if target["utilization"] is not None:
        value = settings.get("CORE_UTILIZATION", "")
        passed = re.fullmatch(r"[\d.]+", value) is not None and float(value) == target["utilization"]
        report.item("settings/utilization", passed, f"CORE_UTILIZATION {value or 'unset'}, target {target['utilization']:g}")

    # ORFS gives the aspect ratio as height over width.
    if "CORE_ASPECT_RATIO" in settings:
        value = settings["CORE_ASPECT_RATIO"]
        passed = re.fullmatch(r"[\d.]+", value) is not None and float(value) > 0 and \
            abs(1 / float(value) / target["aspect"] - 1) <= ASPECT_MARGIN
        report.item("settings/outline", passed, f"CORE_ASPECT_RATIO {value}, target width {target['aspect']:g} times height")
    elif "DIE_AREA" in settings:
        corners = [float(word) for word in re.findall(r"[\d.]+", settings["DIE_AREA"])]
        passed = len(corners) == 4 and corners[3] > corners[1] and \
            abs((corners[2] - corners[0]) / (corners[3] - corners[1]) / target["aspect"] - 1) <= ASPECT_MARGIN
        report.item("settings/outline", passed, f"DIE_AREA {settings['DIE_AREA']}, target width {target['aspect']:g} times height")
    else:
        report.skip("settings/outline", "neither CORE_ASPECT_RATIO nor DIE_AREA is set yet")


# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------
def read_block(database, def_file):
    import odb

    db = odb.dbDatabase.create()
    if database:
        odb.read_db(db, database)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        for name in ("asap7sc7p5t_28_L_1x_220121a", "fakeram_256x128", "fakeram7_128x64"):
            odb.read_lef(db, os.path.join(platform, name + ".lef"))
        odb.read_def(db.getTech(), def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no block could be read from {database or def_file}")
    return chip.getBlock()


def side_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def wanted_side(name, sides):
    base = name.split("[")[0]
    for side, prefixes in sides.items():
        if any(base.startswith(prefix) for prefix in prefixes if prefix != "*"):
            return side
    return next(side for side, prefixes in sides.items() if "*" in prefixes)


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def output_net(inst):
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return outputs[0] if len(outputs) == 1 else None


def next_stage(net):
    """The scan flop, hardened block or scan output that this net feeds, through buffers and inverters."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("end", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if not iterm.isInputSignal():
                continue
            if pin == "SI":
                found.append(("flop", inst))
            elif is_macro(inst) and pin.startswith("scan_in["):
                found.append(("block", inst.findITerm(pin.replace("scan_in", "scan_out"))))
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                waiting.append(output_net(inst))
    return found


def trace_chain(net):
    """Scan flops and the scan output of the chain that starts on this net."""
    flops, seen = 0, set()
    while len(found := next_stage(net)) == 1:
        kind, thing = found[0]
        if kind == "end":
            return flops, thing
        if kind == "flop":
            if thing.getName() in seen:
                break
            seen.add(thing.getName())
            flops += 1
            net = output_net(thing)
        else:
            net = thing.getNet()
    return flops, None


def check_block(report, level, block):
    target = LEVELS[level]
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if is_macro(inst)]

    # outline
    ratio = die.dx() / die.dy() if die.dy() else 0
    report.item("outline", abs(ratio / target["aspect"] - 1) <= ASPECT_MARGIN,
                f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, width {ratio:.3f} times height, target {target['aspect']:g}")

    # utilization of the core by cells and macros, taps aside
    if target["utilization"] is not None:
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                   if inst.getMaster().getType() in ("CORE", "BLOCK"))
        area = core.dx() * core.dy()
        percent = 100.0 * used / area if area else 0.0
        report.item("utilization", abs(percent - target["utilization"]) <= UTILIZATION_MARGIN,
                    f"{percent:.1f}% of the core, target {target['utilization']:g} +- {UTILIZATION_MARGIN:g}")

    # pin sides and layers
    misplaced, high = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if side_of(box, die) != wanted_side(bterm.getName(), target["pins"]):
                    misplaced.append(bterm.getName())
                if (layer_number(box.getTechLayer().getName()) or 99) > target["top_layer"]:
                    high.append(bterm.getName())
    report.item("pins", bool(block.getBTerms()) and not misplaced,
                f"{len(misplaced)} pins off their edge {sorted(set(misplaced))[:4]}")
    report.item("pin_layers", not high, f"{len(high)} pins above M{target['top_layer']} {sorted(set(high))[:4]}")

    # macros
    if not macros:
        for name in ("macro_orientation", "keep_outs", "channels"):
            report.skip(name, "no macros at this level")
    else:
        check_macros(report, block, macros, dbu)

    # scan chains, once stitched
    starts = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[") and bterm.getNet()]
    chains = {bterm.getName(): trace_chain(bterm.getNet()) for bterm in starts}
    stitched = {name: chain for name, chain in chains.items() if chain[0] > 0}
    if not stitched:
        report.skip("scan_chains", "no chain is stitched yet")
    else:
        broken = [name for name, (_, end) in stitched.items() if end != name.replace("scan_in", "scan_out")]
        lengths = sorted(flops for flops, _ in stitched.values())
        scan_flops = sum(inst.findITerm("SI") is not None for inst in insts)
        report.item("scan_chains", len(stitched) == target["chains"] and not broken and sum(lengths) == scan_flops,
                    f"{len(stitched)} chains of {lengths[0]} to {lengths[-1]} flops, target {target['chains']}; "
                    f"{len(broken)} do not end on their scan_out {sorted(broken)[:4]}; "
                    f"{scan_flops - sum(lengths)} scan flops outside them")


def check_macros(report, block, macros, dbu):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2

    # orientation
    wrong = []
    for macro in macros:
        name, orient, box = macro.getMaster().getName(), macro.getOrient(), macro.getBBox()
        if name == "gemm_tile":
            wanted = ("R0",) if (box.yMin() + box.yMax()) / 2 > middle else ("MX",)
        elif name.startswith("fakeram"):
            wanted = SRAM_ORIENTATIONS
        else:
            wanted = (orient,)
        if orient not in wanted:
            wrong.append(f"{macro.getName()} {orient}")
    report.item("macro_orientation", not wrong, f"{len(wrong)} macros wrongly turned {wrong[:4]}")

    # keep-outs: a halo on every macro and no cell inside one
    bare, crowded = [], 0
    cells = [inst for inst in block.getInsts() if not is_macro(inst) and inst.isPlaced()]
    for macro in macros:
        halo, box = macro.getHalo(), macro.getBBox()
        if halo is None:
            bare.append(macro.getName())
            continue
        left, bottom = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
        right, top = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
        for cell in cells:
            other = cell.getBBox()
            crowded += other.xMin() < right and left < other.xMax() and other.yMin() < top and bottom < other.yMax()
    report.item("keep_outs", not bare and not crowded, f"{len(bare)} macros without a halo, {crowded} cells inside halos")

    # channels between tiles of a row, and in front of the SRAM pins
    wide, narrow = [], []
    tiles = sorted((macro.getBBox() for macro in macros if macro.getMaster().getName() == "gemm_tile"), key=lambda box: box.xMin())
    for first in tiles:
        row = [box for box in tiles if box.xMin() > first.xMin() and box.yMin() < first.yMax() and first.yMin() < box.yMax()]
        if row and (gap := (row[0].xMin() - first.xMax()) / dbu) > CHANNEL_MAX_UM:
            wide.append(round(gap, 2))
    for macro in macros:
        if not macro.getMaster().getName().startswith("fakeram"):
            continue
        box = macro.getBBox()
        beside = [other.getBBox() for other in macros if other is not macro
                  and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        if macro.getOrient() == "R0":
            edges = [box.xMin() - die.xMin()] + [box.xMin() - other.xMax() for other in beside if other.xMax() <= box.xMin()]
        else:
            edges = [die.xMax() - box.xMax()] + [other.xMin() - box.xMax() for other in beside if other.xMin() >= box.xMax()]
        if min(edges) / dbu < SRAM_CHANNEL_MIN_UM:
            narrow.append(macro.getName())
    report.item("channels", not wide and not narrow,
                f"{len(wide)} tile channels over {CHANNEL_MAX_UM:g} um {wide[:4]}, "
                f"{len(narrow)} SRAM pin channels under {SRAM_CHANNEL_MIN_UM:g} um {narrow[:4]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def run(level, config, database=None, def_file=None):
    report = Report()
    check_settings(report, level, config)
    if database or def_file:
        check_block(report, level, read_block(database, def_file))
    return report


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan targets.")
    parser.add_argument("level", nargs="?", choices=sorted(LEVELS))
    parser.add_argument("--config", help="the level's ORFS config.mk")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_file", help="placed DEF, read with the ASAP7 LEFs")
    parser.add_argument("--self-test", action="store_true", help="show that a bad floorplan under tests/cases is rejected")
    arguments = parser.parse_args()

    if arguments.self_test:
        missed = []
        for level, expected in BAD_CASE_FAILS.items():
            report = run(level, os.path.join(BAD_CASE, f"{level}.mk"), def_file=os.path.join(BAD_CASE, f"{level}.def"))
            report.print(f"bad {level}")
            missed += [f"{level} {name}" for name in sorted(expected - report.failed())]
        print(f"self-test: {'every bad floorplan rejected' if not missed else 'not rejected on ' + ', '.join(missed)}")
        return 1 if missed else 0

    if not arguments.level or not arguments.config:
        parser.error("a level and --config are needed")
    for path in (arguments.config, arguments.odb, arguments.def_file):
        if path and not os.path.isfile(path):
            print(f"FAIL  {path} does not exist")
            print("check_floorplan: 0 passed, 1 failed")
            return 1
    report = run(arguments.level, arguments.config, arguments.odb, arguments.def_file)
    report.print("check_floorplan")
    return 1 if report.failed() else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
