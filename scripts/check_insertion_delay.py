#!/usr/bin/env python3
"""Hold the insertion delay from each clock pad to its registers to its limit."""

import argparse
import re
import sys

from check_clock_skew import read_latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", required=True)
    parser.add_argument("--limit", type=float, default=3.5)
    args = parser.parse_args()

    clocks = read_latencies(args.latency)
    references = {}
    for line in open(args.latency):
        match = re.match(r"reference (\S+) pad (\S+) arrival ([-\d.]+)", line)
        if match:
            references[match.group(1)] = (match.group(2), float(match.group(3)))
    if not clocks or not references:
        print(f"FAIL insertion: no clock latency or pad arrival in {args.latency}")
        return 1
    failures = 0
    worst = 0.0
    for (scene, clock), (early, late) in sorted(clocks.items()):
        if clock not in references:
            print(f"FAIL insertion: {clock} has no pad arrival")
            failures += 1
            continue
        pad, arrival = references[clock]
        insertion = late - arrival
        worst = max(worst, insertion)
        print(f"FIGURE insertion_delay_{scene}_{clock}_ns {insertion:.3f}")
        if insertion > args.limit:
            print(f"FAIL insertion: {clock} in {scene} reaches its registers {insertion:.3f} ns after {pad}, "
                  f"over {args.limit} ns")
            failures += 1
    print(f"FIGURE insertion_delay_ns {worst:.3f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
