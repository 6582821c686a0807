#!/usr/bin/env python3
"""Hold the pad-order and pinout file of the final layout to the pad plan of the floorplan."""

import argparse
import csv
import re
import sys

# the pad plan: signal ports by side, core and I/O supply pads by side
PORT_SIDES = {
    "west": ["clk_sample", "smp_frame"] + [f"smp_data[{bit}]" for bit in range(8)],
    "east": ["clk_ring", "ring_rx_frame", "ring_rx_data", "ring_tx_frame", "ring_tx_data", "irq"],
    "north": [f"scan_in[{bit}]" for bit in range(8)] + ["scan_en", "test_mode[0]", "test_mode[1]"],
    "south": ["clk_core", "rst_n"] + [f"scan_out[{bit}]" for bit in range(8)],
}
OUTPUTS = re.compile(r"ring_tx_frame|ring_tx_data|irq|scan_out\[\d\]")
SUPPLY_PADS = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
}
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
INPUT_CELL = "sg13g2_IOPadIn"
OUTPUT_CELL = "sg13g2_IOPadOut16mA"
CORNER_CELL = "sg13g2_Corner"
CORNERS = ["north-east", "north-west", "south-east", "south-west"]
COUNTS = {"signal": 37, "VDD": 5, "VSS": 5, "IOVDD": 4, "IOVSS": 4, "corner": 4}
PAD_WIDTH = 80.0
BOND_ALIGNMENT = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pinout", required=True)
    args = parser.parse_args()

    with open(args.pinout) as file:
        rows = list(csv.DictReader(line for line in file if not line.startswith("#")))

    failures = []
    kinds = {kind: 0 for kind in COUNTS}
    ports = {}
    supplies = {side: {net: 0 for net in SUPPLY_CELLS} for side in SUPPLY_PADS}
    along = {side: [] for side in PORT_SIDES}
    for row in rows:
        side, cell, port, pad = row["side"], row["cell"], row["port"], row["pad"]
        if cell == CORNER_CELL:
            kinds["corner"] += 1
            if side not in CORNERS:
                failures.append(("corners", f"corner cell {pad} on side {side}"))
            continue
        if side not in PORT_SIDES:
            failures.append(("sides", f"pad {pad} ({cell}) on side {side}"))
            continue

        # order and spacing along the side, with the bond pad outside its pad cell
        position = float(row["pad_y_um"] if side in ("west", "east") else row["pad_x_um"])
        along[side].append((int(row["order"]), position, pad))
        if not row["bond_x_um"] or not row["bond_y_um"]:
            failures.append(("bond", f"pad {pad} has no bond pad"))
        else:
            bond = float(row["bond_y_um"] if side in ("west", "east") else row["bond_x_um"])
            if abs(bond - position) > BOND_ALIGNMENT:
                failures.append(("bond", f"bond pad of {pad} is {bond - position:+.2f} um off its pad cell along the {side} side"))

        if port in SUPPLY_CELLS:
            kinds[port] += 1
            supplies[side][port] += 1
            if cell != SUPPLY_CELLS[port]:
                failures.append(("cells", f"supply {port} at {pad} uses {cell}, expected {SUPPLY_CELLS[port]}"))
            continue
        kinds["signal"] += 1
        if port in ports:
            failures.append(("ports", f"port {port} on both {ports[port][1]} and {pad}"))
        ports[port] = (side, pad)
        expected_cell = OUTPUT_CELL if OUTPUTS.fullmatch(port) else INPUT_CELL
        if cell != expected_cell:
            failures.append(("cells", f"port {port} uses {cell}, expected {expected_cell}"))

    for kind, count in COUNTS.items():
        print(f"{kind} pads: {kinds[kind]}")
        if kinds[kind] != count:
            failures.append(("count", f"{kinds[kind]} {kind} pads, the plan has {count}"))

    for side, names in PORT_SIDES.items():
        for name in names:
            if name not in ports:
                failures.append(("ports", f"port {name} has no pad"))
            elif ports[name][0] != side:
                failures.append(("sides", f"port {name} is on the {ports[name][0]} side, the plan puts it {side}"))
    planned = {name for names in PORT_SIDES.values() for name in names}
    for name in sorted(set(ports) - planned):
        failures.append(("ports", f"port {name} is not in the pad plan"))

    for side, counts in SUPPLY_PADS.items():
        for net, count in counts.items():
            if supplies[side][net] != count:
                failures.append(("supplies", f"{supplies[side][net]} {net} pads on the {side} side, the plan has {count}"))

    for side, pads in along.items():
        pads.sort()
        if [order for order, _, _ in pads] != list(range(1, len(pads) + 1)):
            failures.append(("order", f"the {side} side is not numbered 1 to {len(pads)}"))
        for (_, first, first_pad), (_, second, second_pad) in zip(pads, pads[1:]):
            if second - first < PAD_WIDTH - 1e-6:
                failures.append(("order", f"{first_pad} and {second_pad} on the {side} side are {second - first:.2f} um apart"))
        gaps = [second - first for (_, first, _), (_, second, _) in zip(pads, pads[1:])]
        if gaps:
            print(f"{side}: {len(pads)} pads, pitch {min(gaps):.2f} to {max(gaps):.2f} um")

    for rule, text in failures:
        print(f"FAIL {rule}: {text}")
    if not failures:
        print(f"pinout: {len(rows)} pads and corners as planned")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
