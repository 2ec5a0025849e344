#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py : cells and area per unit from the synthesis statistics
# ---------------------------------------------------------------------------
"""Sum the 'design hierarchy' table of Yosys stat over each unit's copies.

A unit is a module instantiated by the top; its count includes the wrappers
inside it (SRAM, clock gate, synchroniser). SRAM macros count as one cell
each and their area is listed apart.
"""

import re
import sys
from collections import defaultdict

SRAM_AREA = 683.1 * 416.54


def main(path):
    text = open(path).read()
    match = re.search(r"^=== design hierarchy ===$(.*?)(?:^===|\Z)", text, re.M | re.S)
    if not match:
        raise SystemExit(f"unit_cells: no design hierarchy table in {path}")
    rows = re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s(\s*)(\S+)$", match.group(1), re.M)
    if not rows:
        raise SystemExit(f"unit_cells: empty design hierarchy table in {path}")

    # The first row of each module gives its count including submodules. The
    # top's own children follow the last "submodules" row of the table.
    totals = {}
    for cells, area, indent, name in rows:
        totals.setdefault(name, (int(cells), float(area)))
    top = rows[0][3]
    top_cells, top_area = totals[top]
    tail = match.group(1).rsplit(" submodules\n", 1)
    if len(tail) != 2:
        raise SystemExit(f"unit_cells: no list of the top's submodules in {path}")
    # (name, area including submodules)
    top_children = re.findall(r"^\s+\d+\s+([\d.E+]+)\s{3}(\S+)$", tail[1], re.M)

    srams = [name.split("$", 1)[1] for name in totals if name.startswith("maps_sram_512x32$")]
    units = defaultdict(lambda: [0, 0, 0.0, 0])
    for area, name in top_children:
        if name not in totals:
            # A library cell or macro instantiated at the top itself
            continue
        cells = totals[name][0]
        area = float(area)
        path = name.split("$", 1)[1] + "."
        macros = sum(1 for other in srams if other.startswith(path))
        entry = units[name.split("$")[0]]
        entry[0] += 1
        entry[1] += cells
        entry[2] += area - macros * SRAM_AREA
        entry[3] += macros

    listed = sum(entry[1] for entry in units.values())
    print(f"{'unit':18s} {'copies':>6s} {'cells':>7s} {'area_um2':>10s} {'macros':>6s}")
    for unit in sorted(units, key=lambda key: -units[key][1]):
        copies, cells, area, macros = units[unit]
        print(f"{unit:18s} {copies:6d} {cells:7d} {area:10.0f} {macros:6d}")
    print(f"{'top level':18s} {1:6d} {top_cells - listed:7d}")
    print(f"{'total':18s} {'':6s} {top_cells:7d} {top_area - len(srams) * SRAM_AREA:10.0f} {len(srams):6d}")
    print("cells include each SRAM macro as one; area is standard cells only")


if __name__ == "__main__":
    main(sys.argv[1])
