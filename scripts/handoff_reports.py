#!/usr/bin/env python3
"""Hand-off reports that come from a sign-off run of the final layout, and their short excerpts for runs/."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

POWER_FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
SUPPLY_VOLTS = {"VDD": 1.2, "VSS": 0.0}
WORST_TILES = 10
TILE_UM = 100.0
MODES = ["func", "shift", "capture", "mbist"]
REPORT_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder):
    with open(os.path.join(folder, "report.json")) as file:
        return json.load(file)


def judged_def(run, def_path):
    """The DEF input of a sign-off run whose content equals the given final DEF, if any."""
    digest = sha256(def_path)
    for name, value in run.get("inputs", {}).items():
        if name.endswith(".def") and value == digest:
            return name
    return None


def parasitics(args):
    spef = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
    try:
        same = os.path.exists(spef) and judged_def(read_run(args.signoff), args.def_path)
    except (OSError, ValueError):
        same = False
    print(spef if same else args.fallback)
    return 0


def ir(args):
    run = read_run(args.signoff)
    if not judged_def(run, args.def_path):
        print(f"FAIL same_layout: {args.signoff} did not judge {args.def_path} as it is now")
        return 1
    checks = run["checks"]
    if "power" not in checks or "ir" not in checks:
        print(f"FAIL missing: {args.signoff} has no power or no ir check")
        return 1

    lines = [f"workload {args.workload}", f"sign-off run {run['name']}, {args.signoff}",
             f"layout {args.def_path}, sha256 {sha256(args.def_path)}", ""]
    figures = run["figures"]
    lines.append("power (mW)")
    for name in POWER_FIGURES:
        if name in figures:
            lines.append(f"  {name[:-3]:<24} {figures[name]:9.3f}")
    for check in ("power", "ir"):
        lines.append("")
        lines.append(f"{check} check items")
        for item in checks[check]["items"]:
            if not item["name"].startswith("pending/"):
                lines.append(f"  {item['status']:<5} {item['name']}: {item['text']}")
        for note in checks[check]["notes"]:
            lines.append(f"  note: {note}")

    # each rail's solver summary and its worst nodes
    for net, volts in SUPPLY_VOLTS.items():
        log = os.path.join(args.signoff, "ir", f"{net}.log")
        voltages = os.path.join(args.signoff, "ir", f"{net}.voltage.csv")
        lines.append("")
        lines.append(f"rail {net}")
        with open(log) as file:
            lines += ["  " + line.rstrip() for line in file if ":" in line and not line.startswith("[")]
        tiles = {}
        with open(voltages) as file:
            for row in csv.DictReader(file):
                if row["Instance"].startswith("FILLER"):
                    continue
                x, y = float(row["X location"]), float(row["Y location"])
                tile = (int(x // TILE_UM), int(y // TILE_UM))
                drop = abs(float(row["Voltage"]) - volts)
                if tile not in tiles or drop > tiles[tile][0]:
                    tiles[tile] = (drop, row["Instance"], x, y)
        lines.append(f"  worst {WORST_TILES} tiles of {TILE_UM:.0f} um: drop mV, x um, y um, cell")
        for drop, instance, x, y in sorted(tiles.values(), reverse=True)[:WORST_TILES]:
            lines.append(f"  {1000.0 * drop:7.3f} {x:9.2f} {y:9.2f}  {instance}")

    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"wrote {args.output}")
    return 0


def read_table(path):
    with open(path) as file:
        rows = [line.split() for line in file if line.strip()]
    return rows


def excerpts(args):
    reports = args.reports
    failures = []

    # timing: the summaries, then the tightest port of each mode and corner
    timing = [f"Timing of run {args.run}: hand-off reports of every mode, one corner a session, slack in ns.",
              "Written by make handoff-record (scripts/handoff_reports.py excerpts)."]
    for corner in REPORT_CORNERS:
        summary = os.path.join(reports, f"timing_{corner}_summary.rpt")
        if not os.path.exists(summary):
            failures.append(f"no timing summary {summary}")
            continue
        with open(summary) as file:
            text = file.read().splitlines()
        timing.append("")
        timing += text
    timing.append("")
    timing.append("tightest port of each mode (setup, hold)")
    for corner in REPORT_CORNERS:
        for mode in MODES:
            path = os.path.join(reports, f"timing_{mode}_{corner}_ports.rpt")
            if not os.path.exists(path):
                failures.append(f"no port report {path}")
                continue
            rows = [row for row in read_table(path)[1:] if row[2] != "--" and "--" not in row[5:7]]
            if not rows:
                continue
            setup = min(rows, key=lambda row: float(row[5]))
            hold = min(rows, key=lambda row: float(row[6]))
            timing.append(f"{mode:<8} {corner:<16} setup {float(setup[5]):8.3f} {setup[0]:<14} "
                          f"hold {float(hold[6]):7.3f} {hold[0]}")
    timing.append("")
    timing.append(f"outputs after their launching edge, latest at {REPORT_CORNERS[0]}, earliest at {REPORT_CORNERS[1]}")
    for mode in MODES:
        slow, fast = (os.path.join(reports, f"timing_{mode}_{corner}_ports.rpt") for corner in REPORT_CORNERS)
        if not os.path.exists(slow) or not os.path.exists(fast):
            continue
        latest = [row for row in read_table(slow)[1:] if row[1] == "output" and row[7] != "--"]
        earliest = [row for row in read_table(fast)[1:] if row[1] == "output" and row[8] != "--"]
        if latest and earliest:
            late = max(latest, key=lambda row: float(row[7]))
            early = min(earliest, key=lambda row: float(row[8]))
            timing.append(f"{mode:<8} latest {float(late[7]):7.3f} {late[0]:<14} earliest {float(early[8]):7.3f} {early[0]}")
    settle = os.path.join(reports, f"timing_{REPORT_CORNERS[0]}_mode_pins.rpt")
    if os.path.exists(settle):
        timing.append("")
        timing.append(f"mode pins to their last load, {REPORT_CORNERS[0]}")
        with open(settle) as file:
            timing += [line.rstrip() for line in file]

    # ir: each workload's power and worst drop per rail
    ir_lines = [f"Static IR drop of run {args.run}, from the sign-off power and IR runs.",
                "Written by make handoff-record (scripts/handoff_reports.py excerpts)."]
    for workload in ("functional", "shift"):
        path = os.path.join(reports, f"ir_{workload}.rpt")
        if not os.path.exists(path):
            failures.append(f"no IR report {path}")
            continue
        with open(path) as file:
            text = file.read().splitlines()
        ir_lines.append("")
        ir_lines += text[:3]
        for line in text:
            if re.match(r"\s+(power|clock_power|macro_power|pad_power) ", line):
                ir_lines.append(line)
            if re.match(r"\s+\w+\s+drop/", line) or re.match(r"\s+\w+\s+total:", line):
                ir_lines.append(line)

    if failures:
        for failure in failures:
            print(f"FAIL reports: {failure}")
        return 1
    for name, lines in (("timing", timing), ("ir", ir_lines)):
        path = os.path.join(args.output_dir, f"{args.run}_{name}.txt")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"wrote {path}, {len(lines)} lines")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("parasitics", help="the sign-off run's SPEF of a corner if it judged this DEF")
    command.add_argument("--signoff", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--fallback", required=True)
    command.set_defaults(handler=parasitics)

    command = commands.add_parser("ir", help="power and IR drop of one workload")
    command.add_argument("--signoff", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--workload", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(handler=ir)

    command = commands.add_parser("excerpts", help="short excerpts of the reports for runs/")
    command.add_argument("--run", required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--output-dir", required=True)
    command.set_defaults(handler=excerpts)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
