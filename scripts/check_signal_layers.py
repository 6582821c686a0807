#!/usr/bin/env python3
"""Signal wiring stays on Metal1 to Metal5; above it only the bond pads stand."""
import argparse
import re
import sys

TOP_LAYERS = {"TopMetal1", "TopMetal2"}


def read_def(path):
    units = None
    bondpads = {}
    pins = []
    routes = []
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "bondpad" in words[2]:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not place:
                    raise SystemExit(f"unparsed component line: {line.strip()}")
                bondpads[(int(place.group(1)), int(place.group(2)))] = words[1]
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "signal": "USE SIGNAL" in line or "USE CLOCK" in line, "ports": []}
                    pins.append(pin)
                    if "USE" not in line:
                        pin["signal"] = True
                elif words[0] == "+" and len(words) > 1 and words[1] == "USE":
                    pin["signal"] = words[2] in ("SIGNAL", "CLOCK")
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    box = [int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])[:4]]
                    pin["ports"].append({"layer": layer, "box": box})
                if "FIXED" in words or "PLACED" in words:
                    place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    pin["ports"][-1]["at"] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", line):
                    routes.append((net, match.group(1)))
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return units, bondpads, pins, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bondpad-um", type=float, default=70.0)
    args = parser.parse_args()
    units, bondpads, pins, routes = read_def(args.def_file)

    failures = []
    high_routes = sorted({(net, layer) for net, layer in routes if layer in TOP_LAYERS})
    for net, layer in high_routes[:10]:
        failures.append(f"signal net {net} is routed on {layer}")
    if len(high_routes) > 10:
        failures.append(f"and {len(high_routes) - 10} more signal nets above Metal5")

    size = round(args.bondpad_um * units)
    on_pads = 0
    for pin in pins:
        if not pin["signal"]:
            continue
        for port in pin["ports"]:
            if port["layer"] not in TOP_LAYERS:
                continue
            x0, y0, x1, y1 = port["box"]
            centre = port.get("at")
            if (x1 - x0, y1 - y0) != (size, size) or centre is None:
                failures.append(f"port {pin['name']} has a {port['layer']} shape that is not a bond pad")
            elif not any(abs(centre[0] - x) <= size and abs(centre[1] - y) <= size for x, y in bondpads):
                failures.append(f"port {pin['name']} on {port['layer']} is on no bond pad")
            else:
                on_pads += 1

    print(f"FIGURE signal_routes_above_metal5 {len(high_routes)}")
    print(f"FIGURE signal_ports_on_bond_pads {on_pads}")
    if not routes:
        failures.append("no routed signal net found")
    for failure in failures:
        print(f"FAIL signal_layers: {failure}")
    if failures:
        sys.exit(1)
    print("PASS signal_layers")


if __name__ == "__main__":
    main()
