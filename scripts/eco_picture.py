#!/usr/bin/env python3
"""Draw the cells of an ECO over its start layout, as a PNG: start cells grey, macros and pads dark, new cells red."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
FILL = re.compile(r"sg13g2_(fill|decap|Filler)")


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return units, die, {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(section)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--size", type=int, default=1200)
    parser.add_argument("--region", help="writes the new cells' bounding box in um to this file")
    args = parser.parse_args()

    _, _, start = components(args.start)
    units, die, final = components(args.final)
    if not start or not final:
        print("FAIL eco_picture: no placed components read")
        return 1
    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    image = np.full((args.size, args.size, 3), 255, dtype=np.uint8)

    def dot(x, y, colour, radius):
        col = int((x - die[0]) * scale)
        row = args.size - 1 - int((y - die[1]) * scale)
        image[max(row - radius, 0):row + radius + 1, max(col - radius, 0):col + radius + 1] = colour

    added = 0
    for name, (master, x, y) in final.items():
        if FILL.match(master):
            continue
        if name in start:
            big = master.startswith(("RM_", "sg13g2_IOPad", "bondpad", "sg13g2_Corner"))
            dot(x, y, (60, 60, 60) if big else (190, 190, 190), 3 if big else 0)
    for name, (master, x, y) in final.items():
        if name not in start and not FILL.match(master):
            dot(x, y, (220, 0, 0), 1)
            added += 1
    write_png(args.output, image)
    if args.region:
        places = [(x, y) for name, (master, x, y) in final.items() if name not in start and not FILL.match(master)]
        margin = 20 * units
        box = (min(p[0] for p in places) - margin, min(p[1] for p in places) - margin,
               max(p[0] for p in places) + margin, max(p[1] for p in places) + margin)
        with open(args.region, "w") as out:
            out.write(" ".join(f"{value / units:.3f}" for value in box) + "\n")
    print(f"{added} new cells drawn in red over {len(start)} start components, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
