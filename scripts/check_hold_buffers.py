#!/usr/bin/env python3
"""Hold the hold buffers' share of the standard-cell area to its limit."""

import argparse
import re
import sys

# not counted as logic: fill, antenna diodes and tie cells' neighbours stay in
NOT_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)")


def read_sizes(path):
    sizes = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body)
        if size and kind and kind.group(1) == "CORE":
            sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--limit", type=float, default=8.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    hold_names = {line.strip() for line in open(args.hold) if line.strip()}
    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print(f"FAIL hold_buffers: no components in {args.def_file}")
        return 1
    cell_area = hold_area = 0.0
    hold_count = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if master not in sizes or NOT_CELLS.match(master):
            continue
        cell_area += sizes[master]
        if name.replace("\\", "") in hold_names or name in hold_names:
            hold_area += sizes[master]
            hold_count += 1
    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    print(f"hold buffers {hold_count}, {hold_area:.0f} of {cell_area:.0f} um2 of standard cells")
    print(f"FIGURE hold_buffer_area_pct {share:.2f}")
    if share >= args.limit:
        print(f"FAIL hold_buffers: {share:.2f}% of the cell area, limit under {args.limit}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
