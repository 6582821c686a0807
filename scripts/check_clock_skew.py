#!/usr/bin/env python3
"""Hold the clock skew of every clock in the layout's latency report to its limit."""

import argparse
import re
import sys


def read_latencies(path):
    """Rising-edge latency range per scene and clock, from report_clock_latency blocks."""
    clocks = {}
    scene = clock = None
    rising = False
    for line in open(path):
        header = re.match(r"scene (\S+) clock (\S+)", line)
        if header:
            scene, clock = header.groups()
            continue
        if line.strip() == "rise -> rise":
            rising = True
        elif "->" in line:
            rising = False
        total = re.match(r"\s*([-\d.]+)\s+([-\d.]+) latency$", line)
        if total and rising and scene:
            clocks[(scene, clock)] = (float(total.group(1)), float(total.group(2)))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", required=True)
    parser.add_argument("--limit", type=float, default=0.6)
    args = parser.parse_args()

    clocks = read_latencies(args.latency)
    if not clocks:
        print(f"FAIL skew: no clock latency in {args.latency}")
        return 1
    failures = 0
    worst = 0.0
    for (scene, clock), (early, late) in sorted(clocks.items()):
        skew = late - early
        worst = max(worst, skew)
        print(f"FIGURE clock_skew_{scene}_{clock}_ns {skew:.3f}")
        if skew > args.limit:
            print(f"FAIL skew: {clock} in {scene} spreads {skew:.3f} ns, over {args.limit} ns")
            failures += 1
    print(f"FIGURE clock_skew_ns {worst:.3f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
