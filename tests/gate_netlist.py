#!/usr/bin/env python3
"""Cell models, scan chain maps and fault copies for the gate-level simulations."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT"}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate|dly)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")


def read_netlist(path):
    """Instances as (master, name, pins) with each pin's net."""
    text = Path(path).read_text()
    body = text[text.index(");") :]
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net for pin, net in PIN.findall(pins)}
        cells.append((master, name, connections))
    return text, cells


def escaped(name):
    """A netlist name as it is written in a hierarchical reference."""
    return name + " " if name.startswith("\\") else name


def trace_chains(cells):
    drivers = {}
    loads = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin.startswith("A_DOUT") or pin in OUTPUT_PINS:
                drivers[net] = index
            else:
                loads.setdefault(net, []).append(index)
    flops = {index for index, cell in enumerate(cells) if SCAN_FLOP.match(cell[0])}

    # a flop's predecessor is the flop whose Q reaches its SCD through repeaters
    following = {}
    inverted = {}
    heads = []
    for flop in flops:
        net = cells[flop][2].get("SCD", "")
        parity = 0
        source = None
        while net in drivers:
            index = drivers[net]
            master = cells[index][0]
            if index in flops:
                source = index
                break
            if not REPEATER.match(master):
                break
            parity ^= master.startswith("sg13g2_inv")
            net = cells[index][2]["A"]
        inverted[flop] = parity
        if source is None:
            heads.append((flop, net))
        else:
            following.setdefault(source, []).append(flop)

    def pad_port(net, forward):
        # the scan pad reached from a chain end through the gating logic
        wanted = "scan_out[" if forward else "scan_in["
        seen = {net}
        frontier = [net]
        while frontier:
            reached = []
            for current in frontier:
                steps = loads.get(current, []) if forward else [drivers[current]] if current in drivers else []
                for index in steps:
                    master, _, pins = cells[index]
                    if master.startswith("sg13g2_IOPad"):
                        if pins.get("pad", "").startswith(wanted):
                            return pins["pad"]
                        continue
                    if index in flops:
                        continue
                    if forward:
                        nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
                    else:
                        nets = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
                    for next_net in nets:
                        if next_net not in seen:
                            seen.add(next_net)
                            reached.append(next_net)
            frontier = reached
        return None

    chains = {}
    problems = []
    for head, head_net in heads:
        port = pad_port(head_net, forward=False)
        order = [head]
        while order[-1] in following:
            successors = following[order[-1]]
            if len(successors) > 1:
                problems.append(f"{cells[order[-1]][1]} feeds {len(successors)} scan inputs")
            order.append(successors[0])
            if len(order) > len(flops):
                problems.append(f"the chain from {cells[head][1]} loops")
                break
        tail_port = pad_port(cells[order[-1]][2]["Q"], forward=True)
        match = re.match(r"scan_in\[(\d+)\]", port or "")
        if not match:
            problems.append(f"the chain from {cells[head][1]} starts at no scan input ({port})")
            continue
        chain = int(match.group(1))
        if tail_port != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {tail_port}, not at scan_out[{chain}]")
        if chain in chains:
            problems.append(f"scan_in[{chain}] feeds two chains")
        chains[chain] = order
    placed = sum(len(order) for order in chains.values())
    if placed != len(flops):
        problems.append(f"{len(flops) - placed} scan flops lie on no chain from a scan input")
    return chains, inverted, problems


def read_report(path):
    """Length and the groups of head and tail of each chain in the scan report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "chain":
            groups = [int(group) for group in fields[2].split(",")]
            chains[int(fields[1])] = (int(fields[3]), groups[0], groups[-1])
    return chains


def write_chain_map(args):
    _, cells = read_netlist(args.netlist)
    chains, inverted, problems = trace_chains(cells)
    report = read_report(args.report)
    reported = {chain: length for chain, (length, _, _) in report.items()}
    count = max(report) + 1
    traced = [len(chains.get(chain, [])) for chain in range(count)]
    for chain in range(count):
        print(f"chain {chain}: {traced[chain]} flops traced, {reported.get(chain, 0)} reported")
    for problem in problems:
        print(f"trace: {problem}")

    # the testbench reads every flop's pins in chain order, head first
    flops = [flop for chain in range(count) for flop in chains.get(chain, [])]
    total = len(flops)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int FLOPS = {max(total, 1)};",
        "localparam int REPORTED_LENGTH [CHAINS] = '{" + ", ".join(str(reported.get(c, 0)) for c in range(count)) + "};",
        "localparam int TRACED_LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in traced) + "};",
        "localparam int HEAD_GROUP [CHAINS] = '{" + ", ".join(str(report[c][1]) for c in range(count)) + "};",
        "localparam int TAIL_GROUP [CHAINS] = '{" + ", ".join(str(report[c][2]) for c in range(count)) + "};",
        f"localparam int TRACE_PROBLEMS = {len(problems)};",
        "logic [FLOPS-1:0] flop_inverted;",
    ]
    # the pins are read on request, so that no continuous assignment follows every toggle
    references = ["dut." + escaped(cells[flop][1]) for flop in flops]
    for pin in ("Q", "D", "CLK"):
        lines.append(f"function automatic logic [FLOPS-1:0] read_{pin.lower()}();")
        lines += [f"  read_{pin.lower()}[{position}] = {reference}.{pin};" for position, reference in enumerate(references)]
        lines.append("endfunction")
    # inversions between scan_in and each flop, counted along its chain
    position = 0
    for chain in range(count):
        parity = 0
        for flop in chains.get(chain, []):
            parity ^= inverted[flop]
            lines.append(f"assign flop_inverted[{position}] = 1'b{parity};")
            position += 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    names = [f"{chain} {position} {cells[flop][1].lstrip(chr(92))}"
             for chain in range(count) for position, flop in enumerate(chains.get(chain, []))]
    Path(args.output).with_suffix(".txt").write_text("\n".join(names) + "\n")
    return 0


def write_models(args):
    # flops get 0.1 ns on Q, so that a flop behind a deeper branch of a zero-delay clock
    # tree still takes the old value of a flop on a shallower branch
    text = Path(args.cells).read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        if re.search(r"^\s*ihp_dff", module, re.M):
            modules[index] = re.sub(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", module, flags=re.M)
    Path(args.output).write_text("".join(modules))
    return 0


def write_fault(args):
    text, cells = read_netlist(args.netlist)
    if args.cut_chain:
        # the scan input of one flop is tied low, as if its chain link were open
        chain, position = (int(field) for field in args.cut_chain.split(":"))
        chains, _, _ = trace_chains(cells)
        name = cells[chains[chain][position]][1]
        pin, value = "SCD", "1'b0"
    else:
        matches = [cell[1] for cell in cells if re.search(args.drop_reset, cell[1]) and "RESET_B" in cell[2]]
        if not matches:
            print(f"no flop with a reset matches {args.drop_reset}")
            return 1
        name = sorted(matches)[0]
        pin, value = "RESET_B", "1'b1"
    start = text.index(f" {name} ") if name.startswith("\\") else re.search(rf"\s{re.escape(name)}\s*\(", text).start()
    end = text.index(";", start)
    instance = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end], count=1)
    Path(args.output).write_text(text[:start] + instance + text[end:])
    print(f"{name.lstrip(chr(92))}: {pin} tied to {value}")
    return 0


def write_stuck_macro(args):
    # one output bit of every macro of this type reads 1
    text = Path(args.model).read_text()
    module = re.search(r"^module (\w+)", text, re.M).group(1)
    text = text.replace(".A_DOUT(A_DOUT)", ".A_DOUT(A_DOUT_CORE)")
    text = re.sub(r"(`ifdef FUNCTIONAL[^\n]*\n)",
                  rf"\1    wire [$bits(A_DOUT)-1:0] A_DOUT_CORE;\n"
                  rf"    assign A_DOUT = A_DOUT_CORE | ({{{{($bits(A_DOUT)-1){{1'b0}}}}, 1'b1}} << {args.bit});\n",
                  text, count=1)
    Path(args.output).write_text(text)
    print(f"{module}: A_DOUT[{args.bit}] stuck at 1")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--output", required=True)
    models = commands.add_parser("models")
    models.add_argument("--cells", required=True)
    models.add_argument("--output", required=True)
    fault = commands.add_parser("fault")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--output", required=True)
    kind = fault.add_mutually_exclusive_group(required=True)
    kind.add_argument("--cut-chain", metavar="CHAIN:POSITION")
    kind.add_argument("--drop-reset", metavar="PATTERN")
    stuck = commands.add_parser("stuck")
    stuck.add_argument("--model", required=True)
    stuck.add_argument("--bit", type=int, required=True)
    stuck.add_argument("--output", required=True)
    args = parser.parse_args()
    action = {"chains": write_chain_map, "models": write_models, "fault": write_fault, "stuck": write_stuck_macro}
    return action[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
