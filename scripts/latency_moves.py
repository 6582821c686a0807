#!/usr/bin/env python3
"""Flops whose clock arrival the ECO moved, from the arrivals of the start and final layouts."""

import argparse
import sys


def read(path):
    arrivals = {}
    for line in open(path):
        name, value = line.split()
        arrivals[name] = float(value)
    if not arrivals:
        raise SystemExit(f'FAIL latency_moves: no arrivals in {path}')
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--gated', help='the gated flops, one a line, left out of the comparison')
    parser.add_argument('--limit', type=float, default=0.020)
    parser.add_argument('--corner', default='')
    args = parser.parse_args()
    start = read(args.start)
    final = read(args.final)
    gated = set()
    if args.gated:
        gated = {line.split()[0] + '/CLK' for line in open(args.gated) if line.strip()}
    common = [name for name in final if name in start and name not in gated]
    moves = sorted(((final[name] - start[name], name) for name in common), key=lambda item: -abs(item[0]))
    over = [item for item in moves if abs(item[0]) > args.limit]
    print(f'{args.corner}: flops compared {len(common)}, gated left out {len(gated & set(final))}, '
          f'moved by more than {args.limit * 1000:.0f} ps {len(over)}')
    for delta, name in moves[:10]:
        print(f'  {delta * 1000:+7.1f} ps  {name}')
    later = sum(1 for delta, _ in over if delta > 0)
    print(f'FIGURE latency_moves_{args.corner}_over {len(over)} (later {later}, earlier {len(over) - later})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
