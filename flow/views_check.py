#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py : checks of the hand-off views
# ---------------------------------------------------------------------------
"""Check the hand-off views: abstract, GDS, stand-alone SDC, timing figures."""

import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = 1000
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"

# Sides and layers of the pins, from the interface specification
WEST = re.compile(r"^(ts_time\[\d+\]|ts_build|ts_clk|ts_rst_n)$")
EAST = re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
SIDE_LAYER = {"south": "met2", "west": "met3", "east": "met3"}

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_driving_cell", "set_load",
    "set_disable_timing", "set_clock_sense", "set_input_transition",
}


class Failures:
    def __init__(self, name):
        self.name = name
        self.count = 0

    def __call__(self, message):
        print(f"FAIL {message}")
        self.count += 1

    def finish(self, passed):
        if self.count:
            print(f"views_check {self.name}: {self.count} failed")
            return 1
        print(f"views_check {self.name}: {passed}")
        return 0


def klayout():
    try:
        import klayout.db as db
    except ImportError:
        sys.exit("views_check: the klayout module is missing (run under $PYTHON_EXE)")
    return db


# ===========================================================================
# Abstract
# ===========================================================================
def read_lef(path):
    macro = {"pins": {}, "obs": collections.defaultdict(list), "size": None, "class": None}
    pin = layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if in_obs:
            if key == "END":
                in_obs = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                macro["obs"][layer].append([float(word) for word in words[1:5]])
            else:
                raise SystemExit(f"views_check: unread line in OBS: {line}")
            continue
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "OBS":
            in_obs = True
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"name": words[1], "shapes": []})
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
        elif pin is not None and key == "END" and words[1:] == [pin["name"]]:
            pin = None
    return macro


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|sky130_)", line):
                break
    if not ports:
        raise SystemExit(f"views_check: no port in {path}")
    return ports


def die_from_def(path):
    with open(path) as design:
        for line in design:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x1, y1, x2, y2 = (int(value) / scale for value in match.groups())
                return (x2 - x1, y2 - y1)
    raise SystemExit(f"views_check: no DIEAREA in {path}")


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = [side for side, touch in (("west", x1 == 0), ("east", x2 == width),
                                      ("south", y1 == 0), ("north", y2 == height)) if touch]
    return sides[0] if len(sides) == 1 else None


def check_lef(args):
    db = klayout()
    fail = Failures("lef")
    macro = read_lef(args.lef)
    ports = netlist_ports(args.netlist)
    south_order = args.south.split()

    # Outline
    width, height = die_from_def(args.die_def)
    if macro.get("name") != args.top or macro["class"] != "BLOCK":
        fail(f"macro {macro.get('name')} of class {macro['class']}, not BLOCK {args.top}")
    if macro["size"] != (width, height):
        fail(f"SIZE {macro['size']} differs from the die {width} x {height}")

    # Signal pins
    signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use") == "SIGNAL"}
    for name in sorted(set(ports) - set(signals)):
        fail(f"port {name} has no signal pin")
    for name in sorted(set(signals) - set(ports)):
        fail(f"pin {name} is no port of the netlist")
    south = []
    for name, pin in sorted(signals.items()):
        if name not in ports:
            continue
        if pin.get("direction", "").lower() != ports[name]:
            fail(f"pin {name} is {pin.get('direction')}, the netlist's port is {ports[name]}")
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "south"
        layers = {layer for layer, _ in pin["shapes"]}
        sides = {side_of(box, width, height) for _, box in pin["shapes"]}
        if sides != {expected}:
            fail(f"pin {name} lies on {sorted(map(str, sides))}, not on the {expected} edge")
        if layers != {SIDE_LAYER[expected]}:
            fail(f"pin {name} is on {sorted(layers)}, not on {SIDE_LAYER[expected]}")
        if expected == "south":
            south.append((min(box[0] for _, box in pin["shapes"]), name))
    placed = [name for _, name in sorted(south)]
    if placed != south_order:
        first = next((index for index, (a, b) in enumerate(zip(placed, south_order)) if a != b),
                     min(len(placed), len(south_order)))
        fail(f"south pins leave the node top's order at position {first}: "
             f"{placed[first:first + 3]} where {south_order[first:first + 3]} is expected")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin.get("use") != use:
            fail(f"no supply pin {name} of use {use}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        sides = {side_of(box, width, height) for _, box in pin["shapes"]} | \
                {"west" for _, box in pin["shapes"] if box[0] == 0} | \
                {"east" for _, box in pin["shapes"] if box[2] == width}
        if not {"west", "east"} <= sides:
            fail(f"supply pin {name} does not reach both the west and the east edge")

    # Obstructions
    outline = db.Region(db.Box(0, 0, round(width * UNITS), round(height * UNITS)))
    for layer in sorted(macro["obs"]):
        if layer not in SIGNAL_LAYERS + ["li1", "nwell", "pwell"]:
            fail(f"obstruction on {layer}, which only the supply pins may use")
    clearance = round(args.clearance * UNITS) + 1
    for layer in SIGNAL_LAYERS:
        boxes = macro["obs"].get(layer, [])
        if not boxes:
            fail(f"no obstruction on {layer}")
            continue
        obstruction = db.Region()
        for box in boxes:
            obstruction.insert(db.Box(*[round(value * UNITS) for value in box]))
        pins = db.Region()
        for pin in macro["pins"].values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    pins.insert(db.Box(*[round(value * UNITS) for value in box]))
        open_area = (outline - obstruction) - pins.sized(clearance)
        if not open_area.is_empty():
            box = open_area.bbox()
            fail(f"{layer} is open away from any pin, {open_area.area() / UNITS ** 2:.3f} um2 "
                 f"within ({box.left / UNITS}, {box.bottom / UNITS}) to ({box.right / UNITS}, {box.top / UNITS})")
        if not (obstruction & pins).is_empty():
            fail(f"the {layer} obstruction covers a pin")
    return fail.finish(f"{len(signals)} signal pins on their edges in order, supply on {SUPPLY_LAYER}, "
                       f"obstructions on {' '.join(SIGNAL_LAYERS)}")


# ===========================================================================
# GDS
# ===========================================================================
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(args):
    db = klayout()
    fail = Failures("gds")
    kit = db.Layout()
    kit.read(args.kit_gds)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        raise SystemExit(f"views_check: {args.gds} has top cells {[cell.name for cell in tops]}, not {args.top} alone")
    reference = kit.cell(args.cell)
    merged = layout.cell(args.cell)
    if reference is None:
        raise SystemExit(f"views_check: no cell {args.cell} in {args.kit_gds}")
    if merged is None:
        fail(f"no cell {args.cell} in {args.gds}")
        return fail.finish("")
    placed = sum(instance.size() for instance in tops[0].each_inst()
                 if instance.cell_index == merged.cell_index())
    if placed != args.count:
        fail(f"{placed} instances of {args.cell} in {args.top}, not {args.count}")
    if merged.dbbox() != reference.dbbox():
        fail(f"{args.cell} spans {merged.dbbox()}, the kit's {reference.dbbox()}")
    want = shape_counts(kit, reference)
    have = shape_counts(layout, merged)
    if not have:
        fail(f"{args.cell} holds no layout, only an empty reference")
    for key in sorted(set(want) | set(have)):
        if want.get(key, 0) != have.get(key, 0):
            fail(f"{args.cell} layer {key[0]}/{key[1]}: {have.get(key, 0)} shapes, the kit's cell {want.get(key, 0)}")
    return fail.finish(f"{placed} instances of {args.cell}, {sum(have.values())} shapes as in the kit's GDS")


# ===========================================================================
# Stand-alone SDC
# ===========================================================================
def check_sdc(args):
    fail = Failures("sdc")
    for path in args.sdc:
        text = Path(path).read_text()
        commands = 0
        for number, statement in enumerate(re.sub(r"\\\n", " ", text).splitlines(), 1):
            statement = statement.strip()
            if not statement or statement.startswith("#"):
                continue
            command = statement.split()[0]
            commands += 1
            if command not in SDC_COMMANDS:
                fail(f"{path}: statement {number} runs '{command}', which is no plain constraint")
            if re.search(r"\[\s*(exec|open|source|file|glob|pwd)\b|\$::env|\$env\(|/opt/|\.(tcl|sdc|lib)\b", statement):
                fail(f"{path}: statement {number} refers outside the constraints: {statement[:80]}")
        if not commands:
            fail(f"{path}: no constraint")
    return fail.finish(f"{len(args.sdc)} files of plain constraints, no reference outside them")


def check_sdc_slack(args):
    fail = Failures("sdc-slack")
    pattern = re.compile(r"^views_sdc: (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)
    evaluated = {(mode, corner): (float(setup), float(hold))
                 for mode, corner, setup, hold in pattern.findall(Path(args.evaluated).read_text())}
    reread = {(mode, corner): (float(setup), float(hold))
              for mode, corner, setup, hold in pattern.findall(Path(args.reread).read_text())}
    if not evaluated or set(evaluated) != set(reread):
        fail(f"slack lines differ: {sorted(evaluated)} against {sorted(reread)}")
    for key in sorted(set(evaluated) & set(reread)):
        for check, first, second in zip(("setup", "hold"), evaluated[key], reread[key]):
            if abs(first - second) > args.tolerance:
                fail(f"{' '.join(key)} {check}: {second:.4f} ns read back, {first:.4f} ns as evaluated")
    return fail.finish(f"the hand-off alone gives the evaluated slack at {len(reread)} corners")


# ===========================================================================
# Timing model against the block
# ===========================================================================
def read_figures(paths):
    figures = {}
    for path in paths:
        match = re.search(r"figures_(block|model)_(\w+?)_(\w+_\w+_\w+)\.tsv$", str(path))
        if not match:
            raise SystemExit(f"views_check: cannot tell mode and corner from {path}")
        _, mode, corner = match.groups()
        rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
        if not rows:
            raise SystemExit(f"views_check: {path} is empty")
        for row in rows:
            kind, variant = row[0], row[1]
            figures[(mode, corner, kind, variant, row[2])] = row[3:]
    return figures


def check_model(args):
    fail = Failures("model")
    figures = read_figures(args.figures)
    checked = 0
    for (mode, corner, kind, variant, group), values in sorted(figures.items()):
        if variant != "model" or kind not in ("input", "output"):
            continue
        bare = figures.get((mode, corner, kind, "bare", group))
        if bare is None:
            fail(f"{mode} {corner} {group}: no block figure")
            continue
        names = ("setup", "hold") if kind == "input" else ("clock-to-output max", "clock-to-output min")
        tolerance = args.check_tolerance if kind == "input" else args.delay_tolerance
        for name, model, block in zip(names, values[1:], bare[1:]):
            checked += 1
            if abs(float(model) - float(block)) > tolerance:
                fail(f"{mode} {corner} {group} {name}: model {float(model):.4f} ns, block {float(block):.4f} ns "
                     f"without derates and drivers")
    if not checked:
        fail("no model figure")

    # Table of the model against the block's sign-off timing
    lines = []
    for (mode, corner, kind, variant, group), values in sorted(figures.items()):
        if variant != "model" or kind not in ("input", "output"):
            continue
        signoff = figures.get((mode, corner, kind, "signoff", group))
        derated = figures.get((mode, corner, kind, "derated", group))
        if signoff is None or derated is None:
            fail(f"{mode} {corner} {group}: no sign-off figure")
            continue
        names = ("setup", "hold") if kind == "input" else ("clk-to-out max", "clk-to-out min")
        for position, name in enumerate(names, 1):
            model, drivers, block = (float(row[position]) for row in (values, derated, signoff))
            lines.append(f"{mode:6s} {corner:13s} {group:10s} {name:15s} {model:9.3f} {block:9.3f} "
                         f"{block - model:+7.3f} {drivers - model:+7.3f} {block - drivers:+7.3f}")
    for (mode, corner, kind, variant, clock), values in sorted(figures.items()):
        if kind == "insertion" and variant in ("bare", "signoff"):
            lines.append(f"{mode:6s} {corner:13s} {clock:10s} insertion {variant:7s} "
                         f"{float(values[0]):9.3f} {float(values[1]):9.3f}")
    header = (f"{'mode':6s} {'corner':13s} {'group':10s} {'figure':15s} {'model':>9s} {'block':>9s} "
              f"{'diff':>7s} {'derate':>7s} {'driver':>7s}")
    Path(args.table).write_text("\n".join([header] + lines) + "\n")
    return fail.finish(f"{checked} model figures within {args.check_tolerance * 1000:.0f} ps (checks) and "
                       f"{args.delay_tolerance * 1000:.0f} ps (delays) of the block; table in {args.table}")


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--die-def", required=True)
    lef.add_argument("--south", required=True, help="south pins, west to east")
    lef.add_argument("--top", default="appleby_maps")
    lef.add_argument("--clearance", type=float, default=0.5)

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--kit-gds", required=True)
    gds.add_argument("--cell", required=True)
    gds.add_argument("--count", type=int, required=True)
    gds.add_argument("--top", default="appleby_maps")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", nargs="+")

    slack = commands.add_parser("sdc-slack")
    slack.add_argument("evaluated")
    slack.add_argument("reread")
    slack.add_argument("--tolerance", type=float, default=0.0005)

    model = commands.add_parser("model")
    model.add_argument("figures", nargs="+")
    model.add_argument("--table", required=True)
    model.add_argument("--check-tolerance", type=float, default=0.002)
    model.add_argument("--delay-tolerance", type=float, default=0.010)

    args = parser.parse_args()
    return {"lef": check_lef, "gds": check_gds, "sdc": check_sdc,
            "sdc-slack": check_sdc_slack, "model": check_model}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
