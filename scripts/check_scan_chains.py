#!/usr/bin/env python3
"""Trace the scan chains of a netlist and hold their lengths and ends to the targets."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Q", "X", "Y")
REPEATER = re.compile(r"sg13g2_(buf|inv|dly)")
SYNC_FIRST = re.compile(r"sync.*\.stage1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    driver = {}
    repeater_input = {}
    scan_data = {}
    for master, name, pins in INSTANCE.findall(open(args.netlist).read()):
        name = name.lstrip("\\")
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        for pin in OUTPUTS:
            if pin in connections:
                driver[connections[pin]] = name
        if REPEATER.match(master) and "A" in connections:
            repeater_input[name] = connections["A"]
        if master.startswith("sg13g2_sdf") and "SCD" in connections:
            scan_data[name] = connections["SCD"]

    # a flop's predecessor is the flop whose Q reaches its SCD through buffers and inverters
    following = {}
    heads = []
    for flop, net in scan_data.items():
        source = None
        while net in driver:
            name = driver[net]
            if name in scan_data:
                source = name
                break
            if name not in repeater_input:
                break
            net = repeater_input[name]
        if source is None:
            heads.append(flop)
        elif source in following:
            print(f"FAIL chains: {source} feeds both {following[source]} and {flop}")
            return 1
        else:
            following[source] = flop

    failures = []
    lengths = []
    for head in sorted(heads):
        flop, length = head, 1
        while flop in following:
            flop = following[flop]
            length += 1
        lengths.append(length)
        print(f"chain from {head}: {length} flops, last {flop}")
        if SYNC_FIRST.search(flop):
            failures.append(f"ends: the chain from {head} ends on the synchronizer stage {flop}")
    if sum(lengths) != len(scan_data):
        failures.append(f"loops: {len(scan_data) - sum(lengths)} scan flops lie on no chain from a head")
    if len(lengths) != args.chains:
        failures.append(f"count: {len(lengths)} chains, expected {args.chains}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"FIGURE scan_chain_length_min {min(lengths)}")
        print(f"FIGURE scan_chain_length_max {max(lengths)}")
        print(f"FIGURE scan_chain_length_spread_pct {100.0 * spread:.2f}")
        if spread > args.tolerance:
            failures.append(f"lengths: chains of {min(lengths)} to {max(lengths)} flops differ by "
                            f"{100.0 * spread:.1f}%, over {100.0 * args.tolerance:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
