#!/usr/bin/env python3
"""Functional ECO netlist of release 1.4: the units under the given prefixes taken out of the start
layout's netlist and put back as synthesis of the patched RTL gives them.

Registers, clock gates, memories and pads are the cut points, and keep their names between the two
netlists. Every register and gate under a prefix is new. Every other cut point whose input cone in
either netlist reaches a cut point under a prefix gets the new netlist's cone, copied cell by cell.
Start cells left without a load are swept, and the scan chains are joined again round the removed
flops. The result is an edit list for the layout's netlist stage.
"""

import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)')
BIT = re.compile(r'\\\S+|[^\s,{}]+')
DECLARATION = ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg')
CONSTANT = re.compile(r"\d*'[bhd]([0-9a-fA-FxXzZ_]+)")
SCAN_PINS = ('SCD', 'SCE')
CLOCK_PINS = ('CLK',)
GROUP_GATE = re.compile(r'u_core\.u_test_control\.u_group_gate(\d+)\.u_cell$')
CUT_MASTER = re.compile(r'sg13g2_(s?df|dl[hl]|s?lgcp|IOPad|Corner)|RM_')
# diodes, corners, supply pads and bond pads have no timing view
PIN_ONLY = re.compile(r'sg13g2_antennanp|sg13g2_Corner|sg13g2_IOPad(IO)?V(dd|ss)|bondpad_')
FILL_MASTER = re.compile(r'sg13g2_(fill|decap|Filler)')
REPEATER = re.compile(r'sg13g2_(buf|dlygate\w*)_\d+$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')


class Fail(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


class Liberty:
    def __init__(self, files):
        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)
        cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
        pin_re = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
        direction_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
        for path in files:
            cell = pin = None
            with open(path, errors='replace') as stream:
                for line in stream:
                    match = cell_re.match(line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = pin_re.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = direction_re.match(line)
                    if match and cell and pin:
                        (self.outputs if match.group(1) == 'output' else self.inputs)[cell].add(pin)


    def is_output(self, master, pin):
        return pin.split('[')[0] in self.outputs[master]


class Netlist:
    """One flat module: instances with their pins, aliases from assign statements merged."""

    def __init__(self, path, liberty):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.instances = {}
        self.ports = {}
        alias = {}

        def find(name):
            while alias.get(name, name) != name:
                name = alias[name]
            return name

        for statement in text.split(';'):
            body = statement.strip()
            match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$', body, re.S)
            if match:
                for part in match.group(5).split(','):
                    name = net_name(part)
                    if not name:
                        continue
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{bit}]'] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            match = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', body, re.S)
            if match:
                left, right = net_name(match.group(1)), net_name(match.group(2))
                if CONSTANT.fullmatch(right):
                    raise Fail(f'{path}: constant assign to {left}')
                a, b = find(left), find(right)
                if a != b:
                    # a port keeps its name
                    if a in self.ports:
                        alias[b] = a
                    else:
                        alias[a] = b
                continue
            match = INSTANCE.match(body)
            if not match or match.group(1) in DECLARATION:
                continue
            master = match.group(1)
            if FILL_MASTER.match(master):
                continue
            name = net_name(match.group(2))
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if net.startswith('{'):
                    bits = BIT.findall(net)
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.instances[name] = {'master': master, 'pins': pins}
        for instance in self.instances.values():
            for pin, net in instance['pins'].items():
                if not CONSTANT.fullmatch(net):
                    instance['pins'][pin] = find(net)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, instance in self.instances.items():
            outputs = liberty.outputs.get(instance['master'])
            if outputs is None and PIN_ONLY.match(instance['master']):
                outputs = liberty.outputs[instance['master']] = set()
            if outputs is None:
                raise Fail(f'{path}: no Liberty for {instance["master"]} ({name})')
            for pin, net in instance['pins'].items():
                if CONSTANT.fullmatch(net):
                    continue
                if pin.split('[')[0] in outputs:
                    if net in self.driver:
                        raise Fail(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('', port)
            else:
                self.loads[port].append(('', port))

    def rename(self, old, name):
        instance = self.instances.pop(old)
        self.instances[name] = instance
        for pin, net in instance['pins'].items():
            if self.driver.get(net) == (old, pin):
                self.driver[net] = (name, pin)
            elif net in self.loads:
                self.loads[net] = [(name if n == old else n, p) for n, p in self.loads[net]]

    def is_cut(self, name):
        return name == '' or CUT_MASTER.match(self.instances[name]['master']) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True, help='the start layout netlist')
    parser.add_argument('--new', required=True, help="synthesis of the patched RTL")
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', action='append', required=True, help='hierarchy taken out and put back')
    parser.add_argument('--output', required=True, help='edit list, one Tcl list a line')
    parser.add_argument('--summary', help='counts as JSON')
    parser.add_argument('--chains', help="the start layout's chain report")
    parser.add_argument('--chains-output', help='the same with the first and last flops that stay')
    args = parser.parse_args()
    try:
        run(args)
    except Fail as error:
        print(f'FAIL eco: {error}')
        return 1
    return 0


def run(args):
    liberty = Liberty(args.liberty)
    base = Netlist(args.base, liberty)
    new = Netlist(args.new, liberty)
    prefixes = tuple(args.prefix)
    inside = lambda name: name.startswith(prefixes)
    print(f'start netlist {len(base.instances)} cells, new netlist {len(new.instances)} cells')

    # a register of the start netlist under another type suffix, where a release changed its enable,
    # takes the start netlist's name in the new one
    register_name = lambda name: re.sub(r'\$_[A-Z0-9_]+$', '', name)
    base_names = collections.defaultdict(list)
    for name in base.instances:
        if base.is_cut(name) and not inside(name):
            base_names[register_name(name)].append(name)
    renamed = 0
    for name in list(new.instances):
        if inside(name) or name in base.instances or not new.is_cut(name):
            continue
        match = base_names.get(register_name(name), [])
        if len(match) == 1 and match[0] not in new.instances:
            new.rename(name, match[0])
            renamed += 1
    print(f'registers renamed to their start names: {renamed}')

    # anchors: named cells of the new netlist outside the prefixes that the start netlist has too
    def anchor(name):
        if name == '' or name.startswith('_') or inside(name) or name not in base.instances:
            return False
        return set(new.instances[name]['pins']) <= set(base.instances[name]['pins']) or new.is_cut(name)

    def stops(netlist, name):
        return netlist.is_cut(name) or (netlist is new and anchor(name))

    # the input cone of a net: comb cells up to cut points, and the cut points reached
    def cone(netlist, net, cells, reached, seen):
        if net in seen or CONSTANT.fullmatch(net):
            return
        seen.add(net)
        if net not in netlist.driver:
            if netlist is new:
                raise Fail(f'net {net} has no driver')
            return
        name, pin = netlist.driver[net]
        if stops(netlist, name):
            reached.add(name)
            return
        cells.add(name)
        for input_pin, input_net in netlist.instances[name]['pins'].items():
            if not liberty.is_output(netlist.instances[name]['master'], input_pin):
                cone(netlist, input_net, cells, reached, seen)

    def endpoints(netlist):
        for name, instance in netlist.instances.items():
            if not netlist.is_cut(name) and not (netlist is new and anchor(name)):
                continue
            for pin, net in instance['pins'].items():
                if liberty.is_output(instance['master'], pin) or pin in CLOCK_PINS or (
                        pin in SCAN_PINS and instance['master'].startswith('sg13g2_sdf')):
                    continue
                yield name, pin, net
        for port, direction in netlist.ports.items():
            if direction != 'input':
                yield '', port, port

    # cut points under the prefixes
    # with registers that the start netlist lacks, such as bits that its RTL left unread
    new_cuts = sorted(name for name in new.instances if new.is_cut(name) and (inside(name) or name not in base.instances))
    print('new registers outside the prefixes: ' + ', '.join(name for name in new_cuts if not inside(name)))
    base_cuts = sorted(name for name in base.instances if inside(name) and base.is_cut(name))
    new_cut_set = set(new_cuts)
    base_cut_set = set(base_cuts)
    for name in new_cuts:
        if not re.match(r'sg13g2_(df|slgcp)', new.instances[name]['master']):
            raise Fail(f'{name}: a new {new.instances[name]["master"]}')
    print(f'cut points under the prefixes: {len(base_cuts)} in the start netlist, {len(new_cuts)} new')

    # endpoints to rebuild: those of the new cut points, and every other endpoint whose cone reaches one
    rebuild = []
    outside_new = set()
    for name, pin, net in endpoints(new):
        cells, reached = set(), set()
        cone(new, net, cells, reached, set())
        if name in new_cut_set or reached & new_cut_set:
            rebuild.append((name, pin))
            if name not in new_cut_set:
                outside_new.add((name, pin))
    outside_base = set()
    for name, pin, net in endpoints(base):
        if inside(name):
            continue
        cells, reached = set(), set()
        cone(base, net, cells, reached, set())
        if reached & base_cut_set:
            outside_base.add((name, pin))
    # the others read a removed flop only as a chain's end, and join the chain again below
    chain_ends = sorted(outside_base - outside_new)
    print(f'endpoints rebuilt: {len(rebuild)}, of them outside the prefixes {len(outside_new)}, '
          f'chain ends on removed flops {len(chain_ends)}')

    # cells of the new netlist to copy
    copy_cells = set()
    starts = set()
    for name, pin in rebuild:
        net = new.instances[name]['pins'].get(pin) if name else pin
        if net is None:
            continue
        cone(new, net, copy_cells, starts, set())
    ties = {name for name in copy_cells if new.instances[name]['master'].startswith('sg13g2_tie')}
    copy_cells -= ties

    # start nets: cut points outside the prefixes and anchors map to the start netlist by name
    edits = []
    net_map = {}
    created_nets = set()

    def new_net(net):
        return 'r14_' + net

    def base_pin_net(name, pin):
        if name == '':
            return pin
        instance = base.instances.get(name)
        if instance is None:
            raise Fail(f'cut point {name} of the new netlist is not in the start netlist')
        net = instance['pins'].get(pin)
        if net is None:
            net = f'r14_{name}_{pin}'
            edits.append(['connect', name, pin, net])
            instance['pins'][pin] = net
            base.driver[net] = (name, pin)
            created_nets.add(net)
        return net

    def mapped(net):
        if net in net_map:
            return net_map[net]
        name, pin = new.driver[net]
        if name == '' or (name not in new_cut_set and (new.is_cut(name) or anchor(name))):
            result = base_pin_net(name, pin)
        else:
            result = new_net(net)
            created_nets.add(result)
        net_map[net] = result
        return result

    # constants: one tie cell of the start layout's kind for each load
    tie_count = 0

    def constant_net(net):
        nonlocal tie_count
        if CONSTANT.fullmatch(net):
            value = int(CONSTANT.fullmatch(net).group(1).replace('_', ''), 16 if "'h" in net else 2) & 1
            master = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
        else:
            master = new.instances[new.driver[net][0]]['master']
        tie_count += 1
        name = f'r14_tie_{tie_count}'
        pin = 'L_HI' if master == 'sg13g2_tiehi' else 'L_LO'
        created_nets.add(name + '_net')
        new_instances.append([name, master, {pin: name + '_net'}])
        return name + '_net'

    def pin_net(net):
        if CONSTANT.fullmatch(net) or (net in new.driver and new.driver[net][0] in ties):
            return constant_net(net)
        return mapped(net)

    new_instances = []
    flops = []
    gates = []

    def clock_source(net):
        name, pin = new.driver[net]
        while name and REPEATER.match(new.instances[name]['master']):
            net = new.instances[name]['pins']['A']
            name, pin = new.driver[net]
        return name, pin, net

    def group_of(name):
        match = GROUP_GATE.search(name)
        if match:
            return int(match.group(1))
        source = clock_source(new.instances[name]['pins']['CLK'])[0]
        if source == name or not source:
            raise Fail(f'clock of {name} comes from no group gate')
        return group_of(source)

    # new cut points: flops and gates, clocked from their group's root or from a new gate
    for name in new_cuts:
        instance = new.instances[name]
        pins = {}
        clock_net = None
        for pin, net in instance['pins'].items():
            if pin in CLOCK_PINS:
                source, source_pin, source_net = clock_source(net)
                if source in new_cut_set:
                    pins[pin] = mapped(source_net)
                    clock_net = pins[pin]
                elif GROUP_GATE.search(source or ''):
                    pins[pin] = base_pin_net(source, source_pin)
                    clock_net = None
                else:
                    raise Fail(f'{name}: clock from {source or "a port"}, not from a group gate or a new gate')
                continue
            pins[pin] = pin_net(net)
        new_instances.append([name, instance['master'], pins])
        group = group_of(name)
        root = base_pin_net(f'u_core.u_test_control.u_group_gate{group}.u_cell', 'GCLK')
        if instance['master'].startswith('sg13g2_slgcp'):
            gates.append([name, group, root])
        else:
            flops.append([name, group, 'CLK', root, clock_net or root])

    # copied cells, under new names
    for name in sorted(copy_cells):
        instance = new.instances[name]
        pins = {pin: pin_net(net) for pin, net in instance['pins'].items()}
        new_instances.append(['r14_' + name.replace('.', '_'), instance['master'], pins])

    # endpoints outside the prefixes move to the copied nets
    moves = []
    for name, pin in rebuild:
        if name in new_cut_set:
            continue
        net = new.instances[name]['pins'].get(pin) if name else pin
        target = pin_net(net)
        current = base.instances[name]['pins'].get(pin) if name else pin
        if current == target:
            continue
        if name == '':
            raise Fail(f'output port {pin} would need a new driver')
        moves.append([name, pin, current or '', target])

    # kept registers whose RTL moved them to another gate, such as correlator lanes of another shift
    # group: the clock pin moves to that gate's net, and the flop leaves its chain for one of its new group
    def gate_of(netlist, net):
        name = netlist.driver.get(net, ('', ''))[0]
        while name and (REPEATER.match(netlist.instances[name]['master'])
                        or INVERTER.match(netlist.instances[name]['master'])):
            name = netlist.driver.get(netlist.instances[name]['pins']['A'], ('', ''))[0]
        return name

    regrouped = []
    for name, instance in new.instances.items():
        if name in new_cut_set or 'CLK' not in instance['pins'] or not new.is_cut(name):
            continue
        if not instance['master'].startswith('sg13g2_df'):
            continue
        new_gate = gate_of(new, instance['pins']['CLK'])
        old_gate = gate_of(base, base.instances[name]['pins']['CLK'])
        if new_gate == old_gate:
            continue
        if not new_gate or new_gate not in base.instances or not old_gate:
            raise Fail(f'{name}: clock from {new_gate or "no gate"}, was {old_gate or "no gate"}')
        root = base_pin_net(new_gate, 'GCLK')
        moves.append([name, 'CLK', base.instances[name]['pins']['CLK'], root])
        regrouped.append([name, group_of(name), root])
    print(f'flops moved to another gate: {len(regrouped)}')

    # scan chains: a scan input fed by a removed or moved flop takes the scan input of the first flop
    # kept before it
    removed = set(base_cuts)
    unchained = removed | {item[0] for item in regrouped}

    def scan_source(net, inverted=False):
        name, pin = base.driver.get(net, ('', net))
        master = base.instances[name]['master'] if name else ''
        if REPEATER.match(master) or INVERTER.match(master):
            return scan_source(base.instances[name]['pins']['A'], inverted != bool(INVERTER.match(master)))
        return name, inverted

    def kept_chain_net(flop, inverted=False):
        while True:
            net = base.instances[flop]['pins']['SCD']
            source, parity = scan_source(net)
            if source not in unchained:
                break
            if not base.instances[source]['master'].startswith('sg13g2_sdf'):
                raise Fail(f'scan input of {flop} comes from removed {source}, not a flop')
            flop, inverted = source, inverted != parity
        if inverted:
            raise Fail(f'the chain into {flop} inverts across the removed flops')
        return net

    chain_moves = []
    for name, instance in base.instances.items():
        if name in removed or 'SCD' not in instance['pins']:
            continue
        if name in unchained:
            # a moved flop waits on its own output until the place stage splices it into its new chain
            chain_moves.append([name, 'SCD', instance['pins']['SCD'], instance['pins']['Q']])
            continue
        source, parity = scan_source(instance['pins']['SCD'])
        if source in unchained:
            chain_moves.append([name, 'SCD', instance['pins']['SCD'], kept_chain_net(source, parity)])
    # a chain that ends on a removed flop ends on the flop kept before it, through the scan-out logic
    def join_end(name, pin, seen):
        net = base.instances[name]['pins'][pin]
        source, parity = scan_source(net)
        if source in unchained:
            if not base.instances[source]['master'].startswith('sg13g2_sdf'):
                raise Fail(f'{name}/{pin} reads the removed {source}')
            chain_moves.append([name, pin, net, kept_chain_net(source, parity)])
            return
        driver = base.driver.get(net, ('', ''))[0]
        if not driver or base.is_cut(driver) or driver in seen:
            return
        seen.add(driver)
        instance = base.instances[driver]
        for input_pin in instance['pins']:
            if not liberty.is_output(instance['master'], input_pin):
                join_end(driver, input_pin, seen)

    for name, pin in chain_ends:
        before = len(chain_moves)
        join_end(name, pin, set())
        if len(chain_moves) == before:
            raise Fail(f'{name}/{pin} reads the old units, but not as the end of a chain')
    print(f'chain joins: {len(chain_moves)}')

    # each chain's first and last flops among those kept, for the stages that trace the chains
    def scan_next(flop):
        found = []
        nets = [base.instances[flop]['pins'].get('Q')]
        while nets:
            net = nets.pop()
            for load, load_pin in base.loads.get(net, []):
                master = base.instances[load]['master'] if load else ''
                if load_pin == 'SCD':
                    found.append(load)
                elif REPEATER.match(master) or INVERTER.match(master):
                    nets.append(next(n for p, n in base.instances[load]['pins'].items() if liberty.is_output(master, p)))
        return found

    chain_lines = []
    if args.chains:
        for line in open(args.chains):
            fields = line.split()
            if len(fields) != 6 or fields[0] != 'chain':
                chain_lines.append(line.rstrip('\n'))
                continue
            first = fields[4].replace('\\', '')
            members = [first]
            while True:
                following = scan_next(members[-1])
                if len(following) != 1:
                    break
                members.append(following[0])
            if members[-1] != fields[5].replace('\\', ''):
                raise Fail(f'chain {fields[1]} of the start layout ends on {members[-1]}, not on {fields[5]}')
            kept = [flop for flop in members if flop not in unchained]
            if kept:
                chain_lines.append(' '.join(fields[:3] + [str(len(kept)), kept[0], kept[-1]]))
                continue
            # an emptied chain: its scan input net and the scan-out pin that now reads it
            head = kept_chain_net(members[-1])
            sinks = [move for move in chain_moves if move[3] == head and move[1] != 'SCD']
            if len(sinks) != 1:
                raise Fail(f'chain {fields[1]} loses every flop and has {len(sinks)} scan-out pins on {head}')
            chain_lines.append(' '.join(fields[:3] + ['0', head, sinks[0][0], sinks[0][1]]))

    # the sweep: the start cells under the prefixes go, then every cell whose loads all went
    moved_pins = {(name, pin) for name, pin, _, _ in moves + chain_moves}
    load_count = collections.Counter()
    for net, loads in base.loads.items():
        load_count[net] = len(loads)
    for _, _, _, target in chain_moves:
        load_count[target] += 1
    queue = []

    def release(net):
        load_count[net] -= 1
        if load_count[net] == 0 and net in base.driver:
            driver = base.driver[net][0]
            # clock buffers stay for the new flops to use, and the clock stage removes those left idle
            if driver and driver not in removed and not base.is_cut(driver) and not driver.startswith('clkbuf_'):
                instance = base.instances[driver]
                outputs = [n for p, n in instance['pins'].items() if liberty.is_output(instance['master'], p)]
                if all(load_count[n] <= 0 for n in outputs):
                    removed.add(driver)
                    queue.append(driver)

    for name, pin, old, _ in moves + chain_moves:
        if old:
            release(old)
    queue.extend(removed - set(queue))
    done = set()
    while queue:
        name = queue.pop()
        if name in done:
            continue
        done.add(name)
        instance = base.instances[name]
        for pin, net in instance['pins'].items():
            if liberty.is_output(instance['master'], pin) or CONSTANT.fullmatch(net) or (name, pin) in moved_pins:
                continue
            release(net)

    # cells without outputs (antenna diodes) on nets that lost their driver, and the clock buffers below
    # a removed gate
    dead_nets = set()
    for name in removed:
        instance = base.instances[name]
        for pin, net in instance['pins'].items():
            if liberty.is_output(instance['master'], pin):
                dead_nets.add(net)
    below = list(dead_nets)
    while below:
        net = below.pop()
        for name, pin in base.loads.get(net, []):
            if name.startswith('clkbuf_') and name not in removed and REPEATER.match(base.instances[name]['master']):
                removed.add(name)
                output = base.instances[name]['pins']['X']
                dead_nets.add(output)
                below.append(output)
    for name, instance in base.instances.items():
        if name in removed or liberty.outputs[instance['master']]:
            continue
        if instance['pins'] and all(net in dead_nets for net in instance['pins'].values()):
            removed.add(name)

    # no kept pin may be left on a net whose driver went
    floating = []
    for net in dead_nets:
        for name, pin in base.loads.get(net, []):
            if name not in removed and (name, pin) not in moved_pins:
                floating.append(f'{name or "port"}/{pin} on {net}')
    if floating:
        raise Fail(f'{len(floating)} kept pins lose their driver, such as ' + ', '.join(sorted(floating)[:5]))
    kinds = collections.Counter(base.instances[name]['master'] for name in removed)

    # the edit list
    with open(args.output, 'w') as stream:
        brace = lambda text: '{' + str(text) + '}'
        for name in sorted(removed):
            stream.write(f'remove {brace(name)}\n')
        for name, pin, net in [edit[1:] for edit in edits]:
            stream.write(f'connect {brace(name)} {brace(pin)} {brace(net)}\n')
        for name, master, pins in new_instances:
            pin_text = ' '.join(f'{brace(pin)} {brace(net)}' for pin, net in sorted(pins.items()))
            stream.write(f'instance {brace(name)} {brace(master)} {{{pin_text}}}\n')
        for name, pin, old, net in moves + chain_moves:
            stream.write(f'move {brace(name)} {brace(pin)} {brace(old)} {brace(net)}\n')
        for name, group, pin, root, clock in flops:
            stream.write(f'flop {brace(name)} {group} {pin} {brace(root)} {brace(clock)}\n')
        for name, group, root in regrouped:
            stream.write(f'regroup {brace(name)} {group} CLK {brace(root)} {brace(root)}\n')
        for name, group, root in gates:
            stream.write(f'gate {brace(name)} {group} {brace(root)}\n')

    if args.chains_output:
        with open(args.chains_output, 'w') as stream:
            stream.write('\n'.join(chain_lines) + '\n')

    summary = {
        'removed': len(removed), 'removed_flops': sum(v for k, v in kinds.items() if k.startswith('sg13g2_sdf')),
        'added': len(new_instances), 'copied_cells': len(copy_cells), 'ties': tie_count,
        'flops': len(flops), 'gated_flops': sum(1 for f in flops if f[4] != f[3]), 'gates': len(gates),
        'moves': len(moves), 'regrouped': len(regrouped), 'chain_joins': len(chain_moves), 'connects': len(edits),
    }
    print('summary ' + json.dumps(summary))
    print('removed by master: ' + ', '.join(f'{k} {v}' for k, v in kinds.most_common(12)))
    if args.summary:
        with open(args.summary, 'w') as stream:
            json.dump(summary, stream, indent=1)


if __name__ == '__main__':
    sys.exit(main())
