# ==============================================================================
# channels.py : macro channels and core utilization of each level
# ==============================================================================

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SELF_TEST_DIR = os.path.join(ROOT, "build", "phys_checks", "channels_self_test")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

DEFAULT_ENGINE = "build/gemm_engine/results/6_final.odb"
# The tile's 58% is the placed utilization. The tree, repair and hold
# buffers add several points after it, which the final database reports.
DEFAULT_TILE = "build/gemm_tile/results/3_place.odb"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
CHANNEL_MAX_UM = 12.0

# The channel in front of SRAM pins ends at the core boundary, because the
# buffers that those pins need can stand only inside the core.
PIN_CHANNEL_MIN_UM = 10.0
TILE_UTILIZATION_PCT = 58.0
UTILIZATION_MARGIN = 2.0

STANDARD_CELL_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, text):
        self.results.append((name, "PASS" if passed else "FAIL", text))

    def failed(self):
        return {name for name, verdict, _ in self.results if verdict == "FAIL"}

    def passed(self):
        return {name for name, verdict, _ in self.results if verdict == "PASS"}

    def print(self, title):
        width = max([len(name) for name, _, _ in self.results] + [10])
        for name, verdict, text in self.results:
            print(f"{verdict:5} {name:{width}}  {text}")
        print(f"{title}: {len(self.passed())} passed, {len(self.failed())} failed")


def read_block(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"no block in {path}")
    return db, db.getChip().getBlock()


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def neighbour_gaps(macros):
    """(first, second, direction, gap) for each macro and its nearest neighbour east and north."""
    boxes = [(inst, inst.getBBox()) for inst in macros]
    found = []
    for first, a in boxes:
        east, north = [], []
        for second, b in boxes:
            if second is first:
                continue
            if overlap(a.yMin(), a.yMax(), b.yMin(), b.yMax()) > 0 and b.xMin() + b.xMax() > a.xMin() + a.xMax():
                east.append((b.xMin() - a.xMax(), second))
            if overlap(a.xMin(), a.xMax(), b.xMin(), b.xMax()) > 0 and b.yMin() + b.yMax() > a.yMin() + a.yMax():
                north.append((b.yMin() - a.yMax(), second))
        for direction, candidates in (("east", east), ("north", north)):
            if candidates:
                gap, second = min(candidates, key=lambda candidate: candidate[0])
                found.append((first, second, direction, gap))
    return found


def pin_side(inst):
    """The edge of the macro that holds most of its signal pins."""
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = iterm.getBBox()
        distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                     "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if any(counts.values()) else None


def pin_channel(inst, side, macros, core):
    """Free width in front of a pin edge, to the next macro or the core boundary, and what bounds it."""
    box = inst.getBBox()
    if side in ("west", "east"):
        facing = [other for other in macros if other is not inst
                  and overlap(box.yMin(), box.yMax(), other.getBBox().yMin(), other.getBBox().yMax()) > 0]
    else:
        facing = [other for other in macros if other is not inst
                  and overlap(box.xMin(), box.xMax(), other.getBBox().xMin(), other.getBBox().xMax()) > 0]
    if side == "west":
        options = [(box.xMin() - core.xMin(), "core edge")] + \
                  [(box.xMin() - other.getBBox().xMax(), label(other)) for other in facing if other.getBBox().xMax() <= box.xMin()]
    elif side == "east":
        options = [(core.xMax() - box.xMax(), "core edge")] + \
                  [(other.getBBox().xMin() - box.xMax(), label(other)) for other in facing if other.getBBox().xMin() >= box.xMax()]
    elif side == "south":
        options = [(box.yMin() - core.yMin(), "core edge")] + \
                  [(box.yMin() - other.getBBox().yMax(), label(other)) for other in facing if other.getBBox().yMax() <= box.yMin()]
    else:
        options = [(core.yMax() - box.yMax(), "core edge")] + \
                  [(other.getBBox().yMin() - box.yMax(), label(other)) for other in facing if other.getBBox().yMin() >= box.yMax()]
    return min(options, key=lambda option: option[0])


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def label(inst):
    return inst.getName().replace("\\", "")


def kind(inst):
    name = inst.getMaster().getName()
    return "tile" if name == "gemm_tile" else "sram" if name.startswith("fakeram") else "macro"


def check_channels(report, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    tiles = [inst for inst in macros if kind(inst) == "tile"]
    srams = [inst for inst in macros if kind(inst) == "sram"]
    report.item("macros", len(tiles) == 8 and len(srams) == 9, f"{len(tiles)} tiles and {len(srams)} SRAMs, expected 8 and 9")
    if not macros:
        return

    # Channels in a tile row and beside the tiles are held to the tile pitch.
    # The gap between the two tile rows is the spine, and SRAM pairs stand
    # back to back, so those are only held to not overlapping.
    print(f"Channels between neighbouring macros, um")
    print(f"{'macro':44} {'neighbour':44} {'side':5} {'gap':>7}  rule")
    for first, second, direction, gap in neighbour_gaps(macros):
        gap /= dbu
        pair = {kind(first), kind(second)}
        name = f"channel/{label(first)}/{direction}"
        if "tile" in pair and direction == "east":
            rule = f"0 to {CHANNEL_MAX_UM:g}"
            report.item(name, 0 <= gap <= CHANNEL_MAX_UM, f"{gap:.3f} um to {label(second)}, limit {CHANNEL_MAX_UM:g} um")
        else:
            rule = "no overlap"
            report.item(name, gap >= 0, f"{gap:.3f} um to {label(second)}, must not overlap")
        print(f"{label(first):44} {label(second):44} {direction:5} {gap:7.3f}  {rule}")
    print()

    print(f"SRAM pin edges and the channels they face, um")
    print(f"{'SRAM':44} {'orient':6} {'pins':5} {'channel':>8}  bounded by")
    for sram in srams:
        side = pin_side(sram)
        if side is None:
            report.item(f"pins/{label(sram)}", False, "no signal pin geometry found")
            continue
        width, bound = pin_channel(sram, side, macros, core)
        width /= dbu
        print(f"{label(sram):44} {sram.getOrient():6} {side:5} {width:8.3f}  {bound}")
        report.item(f"pins/{label(sram)}", width >= PIN_CHANNEL_MIN_UM,
                    f"pins {side}, {width:.3f} um free to {bound}, limit {PIN_CHANNEL_MIN_UM:g} um")
    print()


def check_utilization(report, level, block, target, margin=UTILIZATION_MARGIN):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() in STANDARD_CELL_TYPES) / dbu ** 2
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() == "BLOCK") / dbu ** 2
    if core_area <= 0:
        report.item(f"utilization/{level}", False, "the database has no core area")
        return
    percent = 100.0 * (cells + macros) / core_area
    text = (f"{percent:.1f}% of {core_area:,.0f} um2 of core ({cells:,.0f} um2 of standard cells, "
            f"{macros:,.0f} um2 of macros")
    if macros and core_area > macros:
        text += f"; cells fill {100.0 * cells / (core_area - macros):.1f}% of the core that the macros leave"
    if target is None:
        print(f"note  utilization/{level}: {text}), reported only")
    else:
        report.item(f"utilization/{level}", abs(percent - target) <= margin, f"{text}), target {target:g} +- {margin:g}")


def run(engine, tile, margin=UTILIZATION_MARGIN):
    report = Report()
    for level, path in (("gemm_engine", engine), ("gemm_tile", tile)):
        if not os.path.isfile(path):
            report.item(f"inputs/{level}", False, f"{os.path.relpath(path, ROOT)} does not exist")
    if os.path.isfile(engine):
        _, block = read_block(engine)
        check_channels(report, block)
        check_utilization(report, "gemm_engine", block, None)
    if os.path.isfile(tile):
        _, block = read_block(tile)
        check_utilization(report, "gemm_tile", block, TILE_UTILIZATION_PCT, margin)
    return report


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Without a built engine, a stand-in is placed by the engine's own floorplan
# scripts around a tile of the built tile's size.
STAND_IN_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO gemm_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {width:.3f} BY {height:.3f} ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.000 0.000 1.100 0.100 ;
    END
  END clk
END gemm_tile
END LIBRARY
"""

STAND_IN_VERILOG = """module gemm_engine ();
  gemm_tile u_tile_0 ();
  gemm_tile u_tile_1 ();
  gemm_tile u_tile_2 ();
  gemm_tile u_tile_3 ();
  gemm_tile u_tile_4 ();
  gemm_tile u_tile_5 ();
  gemm_tile u_tile_6 ();
  gemm_tile u_tile_7 ();
  fakeram_256x128 \\u_replay_buffer.g_element[0].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[1].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[2].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[3].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[4].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[5].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[6].u_sram.u_macro  ();
  fakeram_256x128 \\u_replay_buffer.g_element[7].u_sram.u_macro  ();
  fakeram7_128x64 \\u_replay_buffer.u_scale_sram.u_macro  ();
endmodule
"""

STAND_IN_TCL = """read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef {platform}/lef/fakeram_256x128.lef
read_lef {platform}/lef/fakeram7_128x64.lef
read_lef {folder}/gemm_tile.lef
read_verilog {folder}/stand_in.v
link_design gemm_engine
source {root}/flow/gemm_engine/geometry.tcl
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $::die_width $::die_height] \\
  -core_area [list $::core_margin $::core_margin [expr {{$::die_width - $::core_margin}}] [expr {{$::die_height - $::core_margin}}]]
source {platform}/openRoad/make_tracks.tcl
source {root}/flow/gemm_engine/macros.tcl
write_db {folder}/stand_in.odb
"""


def stand_in_engine():
    tile_size = (95.0, 95.0)
    results = os.path.join(ROOT, "build", "gemm_tile", "results")
    for name in ("6_final.odb", "3_place.odb", "3_3_place_gp.odb", "2_floorplan.odb"):
        if os.path.isfile(os.path.join(results, name)):
            _, block = read_block(os.path.join(results, name))
            die, dbu = block.getDieArea(), block.getDbUnitsPerMicron()
            tile_size = (die.dx() / dbu, die.dy() / dbu)
            break
    with open(os.path.join(SELF_TEST_DIR, "gemm_tile.lef"), "w") as lef:
        lef.write(STAND_IN_LEF.format(width=tile_size[0], height=tile_size[1]))
    with open(os.path.join(SELF_TEST_DIR, "stand_in.v"), "w") as netlist:
        netlist.write(STAND_IN_VERILOG)
    script = os.path.join(SELF_TEST_DIR, "stand_in.tcl")
    with open(script, "w") as tcl:
        tcl.write(STAND_IN_TCL.format(platform=PLATFORM, folder=SELF_TEST_DIR, root=ROOT))
    with open(os.path.join(SELF_TEST_DIR, "stand_in.log"), "w") as log:
        subprocess.run(["openroad", "-no_splash", "-exit", script], cwd=SELF_TEST_DIR, stdout=log, stderr=subprocess.STDOUT)
    path = os.path.join(SELF_TEST_DIR, "stand_in.odb")
    if not os.path.isfile(path):
        raise SystemExit(f"the stand-in engine was not built, see {os.path.relpath(SELF_TEST_DIR, ROOT)}/stand_in.log")
    return path, tile_size


def moved_copy(source, path):
    """The source database with tile 1 moved 4 um east and the westmost SRAM 2 um west."""
    import odb

    db, block = read_block(source)
    dbu = block.getDbUnitsPerMicron()
    tile = block.findInst("u_tile_1")
    srams = sorted((inst for inst in block.getInsts() if kind(inst) == "sram"), key=lambda inst: inst.getBBox().xMin())
    moved = {"tile": label(tile), "sram": label(srams[0])}
    for inst, step in ((tile, 4 * dbu), (srams[0], -2 * dbu)):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + step, y)
    odb.write_db(db, path)
    return moved


def self_test():
    shutil.rmtree(SELF_TEST_DIR, ignore_errors=True)
    os.makedirs(SELF_TEST_DIR)
    engine = os.path.join(ROOT, DEFAULT_ENGINE)
    if os.path.isfile(engine):
        print(f"source: {DEFAULT_ENGINE}")
    else:
        engine, tile_size = stand_in_engine()
        print(f"source: stand-in engine placed by flow/gemm_engine/macros.tcl around a "
              f"{tile_size[0]:.3f} x {tile_size[1]:.3f} um tile, because {DEFAULT_ENGINE} does not exist")

    moved_path = os.path.join(SELF_TEST_DIR, "moved.odb")
    moved = moved_copy(engine, moved_path)
    tile_channel = f"channel/u_tile_0/east"
    sram_pins = f"pins/{moved['sram']}"
    missed = []

    print("\n==== as placed ====")
    report = Report()
    _, block = read_block(engine)
    check_channels(report, block)
    report.print("as placed")
    missed += [f"as placed {name}" for name in (tile_channel, sram_pins) if name not in report.passed()]

    print(f"\n==== {moved['tile']} 4 um east, {moved['sram']} 2 um west ====")
    report = Report()
    _, block = read_block(moved_path)
    check_channels(report, block)
    report.print("moved")
    missed += [f"moved {name}" for name in (tile_channel, sram_pins) if name not in report.failed()]

    print("\n==== missing databases ====")
    report = run(os.path.join(SELF_TEST_DIR, "missing_engine.odb"), os.path.join(SELF_TEST_DIR, "missing_tile.odb"))
    report.print("missing")
    missed += [f"missing {name}" for name in ("inputs/gemm_engine", "inputs/gemm_tile") if name not in report.failed()]

    print(f"\nself-test: {'moved macros and missing inputs rejected' if not missed else 'wrong verdict on ' + ', '.join(missed)}")
    return 1 if missed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Measures the channels between the engine's macros, "
                                                 "the channels that SRAM pins face, and each level's utilization.")
    parser.add_argument("--engine-odb", default=DEFAULT_ENGINE)
    parser.add_argument("--tile-odb", default=DEFAULT_TILE)
    parser.add_argument("--utilization-margin", type=float, default=UTILIZATION_MARGIN,
                        help="points that the tile's utilization may differ from its target")
    parser.add_argument("--self-test", action="store_true", help="show that a moved-macro copy is rejected")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    report = run(os.path.join(ROOT, arguments.engine_odb), os.path.join(ROOT, arguments.tile_odb), arguments.utilization_margin)
    report.print("channels")
    return 1 if report.failed() else 0


def in_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


if __name__ == "__main__":
    # odb exists only inside OpenROAD's Python, so the script reruns itself there.
    if "--help" not in sys.argv and "-h" not in sys.argv and not in_openroad():
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
    code = main()
    sys.stdout.flush()
    os._exit(code)
