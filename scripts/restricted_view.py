#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# restricted_view.py : builds the yield-approved sky130hd cell view
# ---------------------------------------------------------------------------
"""Write the restricted cell view and the SRAM run-time views under OUT.

The view is cut from the installed kit and only ever removes cells, so the
kit's decks and models still apply to what is left.
"""

import argparse
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

CELL_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros"
SRAM_LIB = SRAM_DIR / f"lib/{SRAM}_TT_1p8V_25C.lib"
SRAM_LEF = SRAM_DIR / f"lef/{SRAM}.lef"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Probe cells carry shapes on every layer; the stock platform keeps them out too.
KIT_DONT_USE = ["sky130_fd_sc_hd__probe_p_8", "sky130_fd_sc_hd__probec_p_8"]

# ---------------------------------------------------------------------------
# Removal rules
# ---------------------------------------------------------------------------
# Decap and fill names end in a width, not a drive strength, so they stay.
CLOCK_GATES = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")

RULES = [
    ("lpflow",
     re.compile(r"^sky130_fd_sc_hd__lpflow_\w+$")),
    ("drive strength 12 or 16",
     re.compile(r"^sky130_fd_sc_hd__(?!decap_|fill_)\w+_(12|16)$")),
    ("a2111, o2111, a311 or o311 family",
     re.compile(r"^sky130_fd_sc_hd__(a2111|o2111|a311|o311)[a-z]*_\d+$")),
    ("xor3 or xnor3",
     re.compile(r"^sky130_fd_sc_hd__x(n)?or3_\d+$")),
    ("adder",
     re.compile(r"^sky130_fd_sc_hd__(fa|fah|fahcin|fahcon|ha)_\d+$")),
    ("latch",
     re.compile(r"^sky130_fd_sc_hd__(dlx|dlr)\w*_\d+$")),
]


def removal_reason(name):
    for reason, pattern in RULES:
        if pattern.match(name):
            return reason
    return None


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
CELL_START = re.compile(r'^(\s*)cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


def cell_blocks(lines):
    """Yield (name, first, last, text) for each top-level cell group."""
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        first = index
        while True:
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
            if index >= len(lines):
                raise SystemExit(f"unbalanced braces in cell {match.group(2)}")
        yield match.group(2), first, index, "".join(lines[first:index])


def restrict_liberty(source, target):
    lines = source.read_text().splitlines(keepends=True)
    keep = []
    removed = {}
    cursor = 0
    latches = set()
    for name, first, last, text in cell_blocks(lines):
        keep.extend(lines[cursor:first])
        cursor = last
        if re.search(r"^\s*latch\s*\(", text, re.M) and not CLOCK_GATES.match(name):
            latches.add(name)
        reason = removal_reason(name)
        if reason:
            removed[name] = reason
        else:
            keep.extend(lines[first:last])
    keep.extend(lines[cursor:])

    # The name rules must catch every latch that the Liberty itself declares.
    missed = sorted(latches - set(removed))
    if missed:
        raise SystemExit(f"{source.name}: latches not caught by the rules: {' '.join(missed)}")
    target.write_text("".join(keep))
    return removed


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def restrict_lef(source, target):
    removed = {}
    out = []
    skipping = None
    for line in source.read_text().splitlines(keepends=True):
        match = re.match(r"^MACRO\s+(\S+)", line)
        if match and skipping is None:
            reason = removal_reason(match.group(1))
            if reason:
                skipping = match.group(1)
                removed[skipping] = reason
                continue
        if skipping:
            if re.match(rf"^END\s+{re.escape(skipping)}\s*$", line):
                skipping = None
            continue
        out.append(line)
    if skipping:
        raise SystemExit(f"{source.name}: no END for MACRO {skipping}")
    target.write_text("".join(out))
    return removed


# ---------------------------------------------------------------------------
# SRAM run-time views
# ---------------------------------------------------------------------------
def sram_liberty(source, target):
    """Drop the 0.04 ns max_transition of the input buses; the SDC holds them instead."""
    text = source.read_text()
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    count = len(pattern.findall(text))
    if count == 0:
        raise SystemExit(f"{source.name}: no 0.04 ns max_transition found")
    target.write_text(pattern.sub("", text))
    return count


def sram_lef(source, target):
    """Give each input pin a gate area, so that the router's antenna repair sees it."""
    out = []
    count = 0
    for line in source.read_text().splitlines(keepends=True):
        out.append(line)
        match = re.match(r"^(\s*)DIRECTION\s+INPUT\s*;", line)
        if match:
            out.append(f"{match.group(1)}ANTENNAGATEAREA 0.06 ;\n")
            count += 1
    if count == 0:
        raise SystemExit(f"{source.name}: no input pins found")
    target.write_text("".join(out))
    return count


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="output folder, e.g. build/kit")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    removed = {}
    for corner in CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        cut = restrict_liberty(CELL_LIB / name, args.out / name)
        print(f"{name:40s} {len(cut):4d} cells removed")
        removed.update(cut)

    cut = restrict_lef(CELL_LEF, args.out / CELL_LEF.name)
    print(f"{CELL_LEF.name:40s} {len(cut):4d} macros removed")
    removed.update(cut)

    names = sorted(removed)
    (args.out / "dont_use.txt").write_text("\n".join(names + KIT_DONT_USE) + "\n")
    with open(args.out / "removed_cells.txt", "w") as report:
        for name in names:
            report.write(f"{name:50s} {removed[name]}\n")

    count = sram_liberty(SRAM_LIB, args.out / SRAM_LIB.name)
    print(f"{SRAM_LIB.name:40s} {count:4d} max_transition limits dropped")
    count = sram_lef(SRAM_LEF, args.out / SRAM_LEF.name)
    print(f"{SRAM_LEF.name:40s} {count:4d} input pins given a gate area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
