#!/usr/bin/env python3
"""Draw release 1.2's clock gates and their branches over the layout, as a PNG."""

import argparse
import re
import sys

import numpy as np

from eco_picture import FILL, components, write_png

NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
GATE = re.compile(r"u_core\.u_report_filter\.gen_place\\?\[(\d)\\?\]\.u_gate\.u_cell$")


def clock_nets(path):
    """Pins of the nets that the new clock cells drive or take."""
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for name, pins in NET.findall(section):
        if name.startswith(("clknet_gate_", "clknet_feed_")) or name.endswith(".gclk"):
            nets[name] = PIN.findall(pins)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--size", type=int, default=1200)
    args = parser.parse_args()

    units, die, cells = components(args.final)
    nets = clock_nets(args.final)
    gates = [name for name in cells if GATE.search(name)]
    if len(gates) != 8 or not nets:
        print(f"FAIL gate_picture: {len(gates)} gates and {len(nets)} branch nets read from {args.final}")
        return 1
    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    image = np.full((args.size, args.size, 3), 255, dtype=np.uint8)

    def place(x, y):
        return args.size - 1 - int((y - die[1]) * scale), int((x - die[0]) * scale)

    def dot(x, y, colour, radius):
        row, col = place(x, y)
        image[max(row - radius, 0):row + radius + 1, max(col - radius, 0):col + radius + 1] = colour

    def line(a, b, colour):
        (r0, c0), (r1, c1) = place(*a), place(*b)
        steps = max(abs(r1 - r0), abs(c1 - c0), 1)
        for step in range(steps + 1):
            row = r0 + (r1 - r0) * step // steps
            col = c0 + (c1 - c0) * step // steps
            image[max(row - 1, 0):row + 2, max(col - 1, 0):col + 2] = colour

    for name, (master, x, y) in cells.items():
        if FILL.match(master):
            continue
        big = master.startswith(("RM_", "sg13g2_IOPad", "bondpad", "sg13g2_Corner"))
        if big:
            dot(x, y, (60, 60, 60), 3)
        elif name.startswith("u_core.u_report_filter"):
            dot(x, y, (255, 215, 160), 0)
        else:
            dot(x, y, (225, 225, 225), 0)

    # each place in a colour of its own: its flops as dots, its gate's branch as lines from each driver to
    # the buffers it drives, and the feeders' wires in black
    colours = [(220, 0, 0), (0, 150, 0), (0, 0, 220), (200, 0, 200), (0, 170, 190), (230, 120, 0), (120, 70, 0), (90, 0, 160)]
    place_of = {}
    for name in gates:
        place_of[name] = int(GATE.search(name).group(1))
    changed = True
    while changed:
        changed = False
        for name, pins in nets.items():
            driver = [cell for cell, pin in pins if pin in ("X", "GCLK")]
            if len(driver) == 1 and driver[0] in place_of:
                for cell, pin in pins:
                    if cell not in place_of and cell in cells and pin not in ("X", "GCLK"):
                        place_of[cell] = place_of[driver[0]]
                        changed = True
    drawn = 0
    for name, pins in nets.items():
        driver = [cell for cell, pin in pins if pin in ("X", "GCLK")]
        if len(driver) != 1 or driver[0] not in cells:
            print(f"FAIL gate_picture: net {name} has no placed driver")
            return 1
        source = cells[driver[0]][1:]
        for cell, pin in pins:
            if cell == driver[0] or cell not in cells:
                continue
            if cells[cell][0].startswith("sg13g2_sdf"):
                dot(*cells[cell][1:], colours[place_of.get(cell, 0) % 8], 1)
                continue
            colour = (0, 0, 0) if name.startswith("clknet_feed_") else colours[place_of.get(cell, 0) % 8]
            line(source, cells[cell][1:], colour)
            drawn += 1
    for name in gates:
        dot(*cells[name][1:], (0, 0, 0), 5)
        dot(*cells[name][1:], colours[place_of[name]], 3)
    write_png(args.output, image)
    print(f"8 gates and {drawn} branch connections drawn, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
