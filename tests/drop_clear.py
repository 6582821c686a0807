#!/usr/bin/env python3
"""Ties one input of the cell that drives a flop's D pin low, in a copy of a netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--case', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    lines = [line.split() for line in open(args.case) if line.strip() and not line.startswith('#')]
    if len(lines) != 1 or len(lines[0]) != 2:
        print(f'FAIL drop_clear: {args.case} names no flop and pin')
        return 1
    flop, pin = lines[0]
    text = open(args.netlist).read()
    escaped = re.escape('\\' + flop)
    match = re.search(escaped + r'\s*\((.*?)\);', text, re.S)
    if not match:
        print(f'FAIL drop_clear: no flop {flop}')
        return 1
    data = re.search(r'\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(1))
    net = data.group(1).strip()
    driver = None
    for cell in re.finditer(r'\n\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
        if re.search(r'\.[XY]\(\s*' + re.escape(net) + r'\s*\)', cell.group(3)):
            driver = cell
            break
    if driver is None or not re.search(r'\.' + pin + r'\(', driver.group(3)):
        print(f'FAIL drop_clear: the driver of {flop}/D has no pin {pin}')
        return 1
    connections = re.sub(r'\.' + pin + r'\(\s*(\\\S+\s|[^()\s]+)\s*\)', f".{pin}(1'b0)", driver.group(3), count=1)
    text = text[:driver.start(3)] + connections + text[driver.end(3):]
    open(args.output, 'w').write(text)
    print(f'{driver.group(1)} {driver.group(2)} drives {flop}/D; its pin {pin} is tied low')
    return 0


if __name__ == '__main__':
    sys.exit(main())
