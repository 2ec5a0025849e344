#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_abstract.py : obstructions of the abstract around its pins
# ---------------------------------------------------------------------------
"""Replace the obstructions of a block abstract with full-block ones.

Each routing layer is obstructed over the whole outline except a notch at
each pin on that layer, which reaches the clearance past the pin along the
edge so that the top can land a wire of the pin's width on it.
"""

import argparse
import re
import sys

import klayout.db as db

UNITS = 1000


def rect(words):
    return db.Box(*[round(float(word) * UNITS) for word in words])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="abstract written by the tool")
    parser.add_argument("out", help="abstract with the new obstructions")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers to obstruct")
    parser.add_argument("--clearance", type=float, default=0.5, help="notch beyond each pin side, um")
    args = parser.parse_args()

    # Pins and outline
    lines = open(args.raw).read().splitlines()
    kept = []
    pins = {}
    size = macro = macro_end = None
    pin = layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if in_obs:
            in_obs = words != ["END"]
            continue
        if words == ["OBS"]:
            in_obs = True
            continue
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"]:
            size = db.Box(0, 0, round(float(words[1]) * UNITS), round(float(words[3]) * UNITS))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            pins.setdefault(layer, []).append((pin, rect(words[1:5])))
        elif words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        elif words[:1] == ["END"] and words[1:] == [macro]:
            macro_end = len(kept)
        kept.append(line)
    if size is None or macro_end is None or not pins:
        sys.exit(f"views_abstract: no SIZE, macro or pins in {args.raw}")

    # Obstructions
    clearance = round(args.clearance * UNITS)
    obstruction = []
    for layer in args.layers:
        region = db.Region(size)
        for name, box in pins.get(layer, []):
            if box.left == size.left or box.right == size.right:
                notch = db.Box(box.left, box.bottom - clearance, box.right, box.top + clearance)
            elif box.bottom == size.bottom or box.top == size.top:
                notch = db.Box(box.left - clearance, box.bottom, box.right + clearance, box.top)
            else:
                sys.exit(f"views_abstract: pin {name} on {layer} does not reach the outline")
            region -= db.Region(notch)
        obstruction.append(f"    LAYER {layer} ;")
        for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = polygon.bbox()
            if polygon.num_points() != 4 or db.Polygon(box) != polygon:
                sys.exit(f"views_abstract: {layer} decomposed into a shape that is not a rectangle")
            obstruction.append("     RECT  " + " ".join(f"{value / UNITS:g}" for value in
                                                         (box.left, box.bottom, box.right, box.top)) + " ;")

    kept[macro_end:macro_end] = ["  OBS"] + obstruction + ["  END"]
    open(args.out, "w").write("\n".join(kept) + "\n")
    print(f"views_abstract: {args.out}: {len(pins)} pin layers, obstructions on {' '.join(args.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
