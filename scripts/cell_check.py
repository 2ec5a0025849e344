#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_check.py : reports instances of cells off the approved list
# ---------------------------------------------------------------------------
"""Report every instance whose cell is off the restricted view; exit 1 if any.

The list is the set of MACRO names in the restricted view's LEF files. A
Verilog netlist is read as text; a GDS is read with the klayout module
($PYTHON_EXE), taking the top cell's direct children.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "parameter", "localparam", "tri"}


def approved_cells(lef_files):
    names = set()
    for lef in lef_files:
        text = Path(lef).read_text()
        found = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
        if not found:
            raise SystemExit(f"cell_check: no MACRO in {lef}")
        names.update(found)
    return names


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------
def netlist_instances(path):
    """Yield (cell, instance) for each instantiation in a structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    statements = text.split(";")
    for statement in statements:
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                         statement, re.S)
        if not match:
            continue
        cell, instance = match.groups()
        if cell in KEYWORDS or cell in defined:
            continue
        yield cell, instance
    if not defined:
        raise SystemExit(f"cell_check: no module in {path}")


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
def gds_instances(path, top):
    try:
        import klayout.db as db
    except ImportError:
        raise SystemExit("cell_check: the klayout module is missing (run under $PYTHON_EXE)")
    layout = db.Layout()
    layout.read(str(path))
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise SystemExit(f"cell_check: no cell {top} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"cell_check: {path} has {len(tops)} top cells; name one with --top")
        cell = tops[0]
    interconnect = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.cell_index() not in interconnect:
            interconnect[child.cell_index()] = is_interconnect(layout, child)
        if interconnect[child.cell_index()]:
            SKIPPED_VIAS[0] += 1
            continue
        count = instance.size() if instance.is_regular_array() else 1
        origin = instance.dcplx_trans.disp
        for _ in range(count):
            yield child.name, f"{cell.name}/{child.name} at ({origin.x:.3f}, {origin.y:.3f})"


# The DEF reader writes each via of the routing as a cell of its own, named
# VIA_*. Such a cell is not counted if it has no subcell and no shape below
# li1 (diffusion, poly, wells, implants); any other cell is.
INTERCONNECT_LAYERS = {67, 68, 69, 70, 71, 72}
SKIPPED_VIAS = [0]


def is_interconnect(layout, cell):
    if not cell.name.startswith("VIA_") or cell.child_cells() > 0:
        return False
    for layer_index in layout.layer_indexes():
        if cell.shapes(layer_index).is_empty():
            continue
        if layout.get_info(layer_index).layer not in INTERCONNECT_LAYERS:
            return False
    return True


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or layout (.gds)")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of the restricted view or of a macro; repeat for each")
    parser.add_argument("--top", help="top cell of a GDS (default: its only top cell)")
    args = parser.parse_args()

    if not args.design.exists():
        raise SystemExit(f"cell_check: {args.design} does not exist")
    approved = approved_cells(args.lef)

    if args.design.suffix in (".gds", ".gds2", ".gz") or ".gds" in args.design.name:
        instances = list(gds_instances(args.design, args.top))
        kind = "layout"
    else:
        instances = list(netlist_instances(args.design))
        kind = "netlist"
    if not instances:
        raise SystemExit(f"cell_check: no instance found in {args.design}")

    off_list = collections.defaultdict(list)
    for cell, instance in instances:
        if cell not in approved:
            off_list[cell].append(instance)

    for cell in sorted(off_list):
        for instance in off_list[cell]:
            print(f"OFF-LIST {cell:45s} {instance}")
    total = sum(len(names) for names in off_list.values())
    print(f"cell_check: {args.design} ({kind}): {len(instances)} instances, "
          f"{len(approved)} approved cells, {total} off the list"
          + (f", {SKIPPED_VIAS[0]} via cells not counted" if kind == "layout" else ""))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
