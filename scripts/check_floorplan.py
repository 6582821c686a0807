#!/usr/bin/env python3
"""Hold a floorplan DEF and a placed DEF to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
KEEPOUT = 400.0
HALO = 20.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_EXCLUDE = re.compile(r"u_test_control.*stagger")

# pad sides by port name, and core and I/O supply pads by side
PORT_SIDES = [
    (r"clk_sample|smp_frame|smp_data", "west"),
    (r"clk_ring|ring_rx_frame|ring_rx_data|ring_tx_frame|ring_tx_data|irq", "east"),
    (r"scan_in|scan_en|test_mode", "north"),
    (r"clk_core|rst_n|scan_out", "south"),
]
SUPPLY_PADS = {
    "west": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "east": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "north": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "south": {"Vdd": 2, "Vss": 2, "IOVdd": 1, "IOVss": 1},
}


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return masters


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"scale": scale}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        component = {"name": fields[1].replace("\\", ""), "master": fields[2], "placed": False}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            component.update(placed=True, x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orient=place.group(4))
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        if halo:
            component["halo"] = [int(value) / scale for value in halo.groups()]
        components.append(component)
    design["components"] = components
    design["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            kind = re.search(r"- (LAYER (\w+)|PLACEMENT)", entry)
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if kind and rect:
                design["blockages"].append((kind.group(2) or "PLACEMENT", [int(v) / scale for v in rect.groups()]))
    design["pins"] = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"- (\S+) \+ NET", entry.replace("\\", ""))
            if not name:
                continue
            for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry):
                design["pins"].append((name.group(1), int(x) / scale, int(y) / scale, "USE POWER" in entry or "USE GROUND" in entry))
    design["wires"] = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+) ((?:\( [^)]*\) ?)+)", section.group(1)):
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points):
                if x != "*" and y != "*":
                    design["wires"].append((layer, int(x) / scale, int(y) / scale))
    return design


def outline(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def core_box(design):
    rows = design["rows"]
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), max(y for _, y, _ in rows))


def check(floorplan, placed, masters, settings):
    failures = []
    heights = sorted({y for _, y, _ in floorplan["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = core_box(floorplan)
    core = (core[0], core[1], core[2], core[3] + row_height)
    keepout = (core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3])

    # starting utilization, at the floorplan after the scan swap
    cell_area = macro_area = 0.0
    for component in floorplan["components"]:
        width, height, kind = masters[component["master"]]
        if kind == "BLOCK":
            macro_area += width * height
        elif kind == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT * KEEPOUT
    utilization = (cell_area + macro_area) / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, starting utilization {100 * utilization:.2f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(("utilization", f"{100 * utilization:.2f}% is outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}"))

    # keep-out: blocked for placement and on every signal layer, and empty
    blocked = {kind for kind, rect in placed["blockages"] if covers(rect, keepout)}
    for kind in ["PLACEMENT"] + SIGNAL_LAYERS:
        if kind not in blocked:
            failures.append(("keepout", f"no {kind} blockage covers {keepout}"))
    for component in placed["components"]:
        if component["placed"] and component["master"] in masters and overlaps(outline(component, masters), keepout):
            failures.append(("keepout", f"{component['name']} ({component['master']}) lies in the keep-out"))
    for name, x, y, supply in placed["pins"]:
        if not supply and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            failures.append(("keepout", f"pin {name} lies in the keep-out"))
    for layer, x, y in placed["wires"]:
        if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            failures.append(("keepout", f"a signal wire on {layer} enters the keep-out at ({x}, {y})"))

    # pads on their sides
    die = placed["die"]

    def side(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    for name, x, y, supply in placed["pins"]:
        if supply:
            continue
        port = name.split("[")[0]
        planned = [planned for pattern, planned in PORT_SIDES if re.fullmatch(pattern, port)]
        if not planned:
            failures.append(("pads", f"port {name} has no planned side"))
        elif side(x, y) != planned[0]:
            failures.append(("pads", f"port {name} is on the {side(x, y)} side, planned {planned[0]}"))
    for pad_side, planned in SUPPLY_PADS.items():
        for kind, count in planned.items():
            found = sum(1 for c in placed["components"] if c["placed"] and c["master"] == f"sg13g2_IOPad{kind}"
                        and side(c["x"] + 40, c["y"] + 40) == pad_side)
            if found != count:
                failures.append(("pads", f"{found} {kind} pads on the {pad_side} side, planned {count}"))

    # macros: R0 or MX, the replica pair mirrored on the south edge, halos and rows clear of them
    for component in placed["components"]:
        if component["master"] not in masters or masters[component["master"]][2] != "BLOCK":
            continue
        name = component["name"]
        box = outline(component, masters)
        if component["orient"] not in ("N", "FS"):
            failures.append(("macros", f"{name} is in orientation {component['orient']}, only R0 and MX are allowed"))
        if "_256x64_" in component["master"] and (component["orient"] != "FS" or abs(box[1] - core[1]) > 1e-3):
            failures.append(("macros", f"replica macro {name} is not mirrored (MX) on the south edge"))
        halo = component.get("halo", [0, 0, 0, 0])
        if min(halo) < HALO - 1e-6:
            failures.append(("halos", f"{name} has a halo of {min(halo)} um"))
        grown = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        for x, y, length in floorplan["rows"]:
            if overlaps(grown, (x, y, x + length, y + row_height)):
                failures.append(("halos", f"a row at ({x}, {y}) lies within {HALO} um of {name}"))
                break

    # routing layers of the flow
    for name, value in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[-1])):
        if settings.get(name) != value:
            failures.append(("layers", f"{name} is {settings.get(name)}, planned {value}"))
    for layer, x, y in placed["wires"]:
        if layer not in SIGNAL_LAYERS and not layer.startswith("Via"):
            failures.append(("layers", f"a signal wire on {layer} at ({x}, {y})"))
            break

    # scan: every flop but the stagger sequencer's
    plain = [c["name"] for c in placed["components"] if c["master"].startswith("sg13g2_df") and not SCAN_EXCLUDE.search(c["name"])]
    scan = [c for c in placed["components"] if c["master"].startswith("sg13g2_sdf")]
    print(f"scan flops {len(scan)}, plain flops outside the stagger sequencer {len(plain)}")
    if plain:
        failures.append(("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}"))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = arguments.lef or (glob.glob(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
                             + glob.glob(os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"))
                             + glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef"))
                             + glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_*.lef")))
    masters = read_lef_sizes(lefs)
    settings = dict(re.findall(r"^setting (\w+) (\S+)", open(arguments.settings).read(), re.M))
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        settings[name] = os.environ.get(name, settings.get(name))

    failures = check(read_def(arguments.floorplan), read_def(arguments.placed), masters, settings)
    for rule, text in failures:
        print(f"FAIL {rule}: {text}")
    print("floorplan check:", "failed" if failures else "passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
