#!/usr/bin/env python3
"""Compare one bench run's log with the project's SRAM models against its log with the kit's."""
import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL.*)$")
PLANTED_FOUND = re.compile(r"^NOTE (\d+): (.*): MBIST fail set$")
PLANTED_MISSED = re.compile(r"^ERROR (\d+): (.*): MBIST passed$")


def bench_lines(path):
    # the bench's own output starts with its "test" line; the simulator's notes before it are left out
    lines = Path(path).read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        if line.startswith("test "):
            return lines[index:]
    return None


def verdict(lines):
    found = [line for line in lines if VERDICT.match(line)]
    return found[-1] if found else "no verdict"


def first_error(lines):
    return next((line for line in lines if line.startswith("ERROR")), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--own", required=True, help="log with the project's models")
    parser.add_argument("--kit", required=True, help="log with the kit's models")
    parser.add_argument("--planted-faults", action="store_true",
                        help="the run plants faults in the project's models, which the kit's cannot carry")
    args = parser.parse_args()

    own = bench_lines(args.own)
    kit = bench_lines(args.kit)
    for name, lines, path in (("project's", own, args.own), ("kit's", kit, args.kit)):
        if lines is None:
            tail = Path(path).read_text(errors="replace").splitlines()[-3:]
            print(f"FAIL kit_models: {args.run}: no bench output with the {name} models, see {path}")
            for line in tail:
                print(f"  {line}")
            return 1

    # a planted fault that the project's models show and the kit's cannot is not judged
    not_judged = []
    if args.planted_faults:
        found = {(m.group(1), m.group(2)): i for i, line in enumerate(own) if (m := PLANTED_FOUND.match(line))}
        for i, line in enumerate(kit):
            missed = PLANTED_MISSED.match(line)
            if missed and i < len(own) and found.get((missed.group(1), missed.group(2))) == i:
                not_judged.append(i)
                kit[i] = own[i]
        if not_judged and kit and own and VERDICT.match(kit[-1]) and kit[-1] == f"BENCH FAIL ({len(not_judged)} errors)":
            kit[-1] = own[-1]

    own_verdict = verdict(own)
    kit_verdict = verdict(bench_lines(args.kit))
    summary = f"{args.run}: project's models {own_verdict}, kit's models {kit_verdict}"
    status = 0
    difference = next((i for i in range(max(len(own), len(kit)))
                       if i >= len(own) or i >= len(kit) or own[i] != kit[i]), None)
    if difference is None and not_judged:
        print(f"{summary}, same log ({len(own)} lines) but for {len(not_judged)} planted-fault results")
    elif difference is None:
        print(f"{summary}, same log ({len(own)} lines)")
    else:
        own_line = own[difference] if difference < len(own) else "(log ends)"
        kit_line = kit[difference] if difference < len(kit) else "(log ends)"
        print(f"FAIL kit_models: {summary}, first difference at line {difference + 1} of the bench output")
        print(f"  project's: {own_line}")
        print(f"  kit's:     {kit_line}")
        status = 1
    for i in not_judged:
        print(f"  not judged, planted fault: {own[i]}")
    if own_verdict != "BENCH PASS":
        print(f"FAIL kit_models: {args.run} fails with the project's models as well: {first_error(own) or own_verdict}")
        status = 1
    elif difference is None and verdict(kit) != "BENCH PASS":
        print(f"FAIL kit_models: {args.run}: {first_error(kit) or verdict(kit)}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
