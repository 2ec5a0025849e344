#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement_picture.py : PNG of the placement, coloured by unit
# ---------------------------------------------------------------------------
"""Usage: placement_picture.py BOXES PNG [WIDTH]"""
import struct
import sys
import zlib

import numpy

COLOURS = {
    "macro":       (150, 150, 150),
    "gen_slice":   (40, 110, 220),
    "gen_writer":  (0, 170, 170),
    "u_emitter":   (220, 60, 60),
    "u_ingress":   (230, 150, 0),
    "u_flow_table": (140, 60, 180),
    "u_pass_seq":  (120, 180, 40),
    "u_token":     (200, 90, 160),
    "u_build_ctrl": (110, 70, 30),
    "u_ts_sync":   (0, 0, 0),
}
OTHER = (90, 90, 90)
BACKGROUND = (255, 255, 255)


def colour(kind, unit):
    if kind == "macro":
        return COLOURS["macro"]
    for prefix, value in COLOURS.items():
        if unit.startswith(prefix):
            return value
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    with open(boxes_path) as handle:
        lines = handle.read().split("\n")
    die = [float(value) for value in lines[0].split()[1:5]]
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    # Macros first, so that cells beside them stay visible
    records = [line.split() for line in lines[1:] if line.strip()]
    if not records:
        sys.exit("placement_picture: no instances in " + boxes_path)
    records.sort(key=lambda fields: fields[4] != "macro")
    for fields in records:
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = height - max(1, int((y1 - die[1]) * scale))
        bottom = max(top + 1, height - int((y0 - die[1]) * scale))
        image[top:bottom, left:right] = colour(fields[4], fields[5])
    write_png(png_path, image)
    print(f"placement_picture: {len(records)} instances, {width} x {height} px, {png_path}")


if __name__ == "__main__":
    main()
