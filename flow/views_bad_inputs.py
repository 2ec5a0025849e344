#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_bad_inputs.py : broken views for the selftests of the checks
# ---------------------------------------------------------------------------
"""Write a broken copy of each checked view into OUT."""

import argparse
import re
import sys
from pathlib import Path


def broken_lef(good, bad):
    text = good.read_text()

    # Two request pins swapped, out of the node top's order
    first = re.search(r"(  PIN req_data\[0\]\n.*?\n\s+RECT)([^;]*;)", text, re.S)
    second = re.search(r"(  PIN req_data\[1\]\n.*?\n\s+RECT)([^;]*;)", text, re.S)
    if not first or not second:
        sys.exit("views_bad_inputs: no req_data[0] or req_data[1] in the abstract")
    swapped = {first.start(2): (first.end(2), second.group(2)),
               second.start(2): (second.end(2), first.group(2))}
    for start in sorted(swapped, reverse=True):
        end, replacement = swapped[start]
        text = text[:start] + replacement + text[end:]

    # met3 left open, and the ground pin moved to met4
    text, count = re.subn(r"    LAYER met3 ;\n(     RECT[^\n]*\n)+", "", text)
    if count != 1:
        sys.exit("views_bad_inputs: no met3 obstruction in the abstract")
    text, count = re.subn(r"(  PIN VSS\n.*?LAYER) met5", r"\1 met4", text, count=1, flags=re.S)
    if count != 1:
        sys.exit("views_bad_inputs: no VSS pin in the abstract")
    bad.write_text(text)


def broken_gds(bad, top, cell, count):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    parent = layout.create_cell(top)
    empty = layout.create_cell(cell)
    for index in range(count):
        parent.insert(db.CellInstArray(empty.cell_index(), db.Trans(db.Point(index * 700000, 0))))
    layout.write(str(bad))


def broken_sdc(good, outside, unmatched):
    text = good.read_text()
    outside.write_text("source /opt/signoff/sdc.tcl\n" + text)
    unmatched.write_text(text + "set_false_path -to [get_pins {no_such_register/D}]\n")


def broken_figures(good, bad):
    rows = []
    for line in good.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["input", "model", "request"]:
            fields[4] = f"{float(fields[4]) + 0.1:.4f}"
        rows.append("\t".join(fields))
    bad.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path, help="views folder")
    parser.add_argument("work", type=Path, help="work folder of the views")
    parser.add_argument("out", type=Path, help="folder for the broken copies")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    broken_lef(args.views / "appleby_maps.lef", args.out / "appleby_maps.lef")
    broken_gds(args.out / "appleby_maps.gds", "appleby_maps", "sky130_sram_2kbyte_1rw1r_32x512_8", 10)
    broken_sdc(args.views / "appleby_maps_func.sdc", args.out / "outside.sdc", args.out / "unmatched.sdc")
    broken_figures(args.work / "figures_model_func_ss_100C_1v60.tsv",
                   args.out / "figures_model_func_ss_100C_1v60.tsv")
    print(f"views_bad_inputs: broken views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
