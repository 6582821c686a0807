#!/usr/bin/env python3
"""Functional ECO netlist of release 1.1: the release 1.0 final netlist with the report filter added."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
PLAIN = re.compile(r'[A-Za-z_][\w$]*')
DECLARATION = ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule')

FILTER = 'u_core.u_report_filter.'
CONTROL = 'u_core.u_control.'
SCAN_PINS = {'SCD', 'SCE'}

# report fields as rpt_data carries them, and the refinement registers behind each
REPORT_FIELDS = [
    (126, 2, 'u_core.u_refinement.channel[{}]'),
    (124, 2, 'u_core.u_refinement.code[{}]'),
    (119, 5, 'u_core.u_refinement.dilation[{}]'),
    (96, 18, 'u_core.u_refinement.magnitude[{}]'),
    (64, 17, 'u_core.u_refinement.u_loop_filter.rate_fine[{}]', 8),
    (48, 16, 'u_core.u_refinement.u_loop_filter.position[{}]'),
    (0, 16, 'u_core.u_refinement.start_low[{}]'),
    (16, 16, 'u_core.u_refinement.start_high[{}]'),
]


class Fail(Exception):
    pass


def default_taps():
    taps = {}
    for group in range(4):
        taps[f'clk_group[{group}]'] = f'pin:u_core.u_test_control.u_group_gate{group}.u_cell/GCLK'
    taps['rst_n'] = 'pin:u_core.u_test_control.u_core_reset_mux.u_cell/X'
    taps['search_en'] = 'net:u_core.u_control.u_core_registers.search_en'
    taps['in_valid'] = 'net:u_core.u_refinement.rpt_valid'
    for field in REPORT_FIELDS:
        low, width, pattern = field[:3]
        offset = field[3] if len(field) > 3 else 0
        for bit in range(width):
            taps[f'in_data[{low + bit}]'] = 'net:' + pattern.format(bit + offset)
    for name in ('active', 'due', 'pass'):
        taps[f'release_{name}'] = f'net:u_core.u_peak_detector.release_{name}'
    for bit in range(2):
        taps[f'release_channel[{bit}]'] = f'net:u_core.u_peak_detector.hypothesis_channel[{bit}]'
        taps[f'res_channel[{bit}]'] = f'net:u_core.u_correlator.res_channel[{bit}]'
    for bit in range(32):
        taps[f'release_start[{bit}]'] = f'net:u_core.u_peak_detector.release_start[{bit}]'
        taps[f'res_start[{bit}]'] = f'net:u_core.u_correlator.res_start[{bit}]'
    for bit in range(18):
        taps[f'release_magnitude[{bit}]'] = f'net:u_core.u_peak_detector.release_magnitude[{bit}]'
    taps['res_first'] = 'net:u_core.u_correlator.res_first'
    return taps


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def net_list(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        return [net_name(part) for part in text[1:-1].split(',') if part.strip()]
    return [net_name(text)] if text else []


def constant(name):
    return re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", name) is not None


class Liberty:
    """Pin directions and sequential cells, read from the Liberty files."""

    def __init__(self, files):
        self.outputs = {}
        self.sequential = set()
        cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
        pin_re = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
        bus_re = re.compile(r'^\s*bus\s*\(\s*"?([\w$]+)"?\s*\)')
        direction_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
        state_re = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b')
        for path in files:
            cell = pin = None
            with open(path, errors='replace') as stream:
                for line in stream:
                    match = cell_re.match(line)
                    if match:
                        cell, pin = match.group(1), None
                        self.outputs.setdefault(cell, set())
                        continue
                    match = pin_re.match(line) or bus_re.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = direction_re.match(line)
                    if match and cell and pin and match.group(1) == 'output':
                        self.outputs[cell].add(pin)
                        continue
                    if cell and state_re.match(line):
                        self.sequential.add(cell)

    def known(self, master):
        return master in self.outputs


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        self.statements = self.text.split(';')
        self.instances = {}
        self.wires = set()
        self.ports = set()
        self.buses = set()
        for index, statement in enumerate(self.statements):
            body = re.sub(r'/\*.*?\*/', '', statement, flags=re.S).strip()
            match = re.match(r'(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*)$', body, re.S)
            if match:
                names = [net_name(part) for part in match.group(3).split(',') if part.strip()]
                if match.group(1) != 'wire':
                    self.ports.update(names)
                    if match.group(2):
                        self.buses.update(names)
                else:
                    self.wires.update(names)
                continue
            match = INSTANCE.match(body)
            if not match or match.group(1) in DECLARATION:
                continue
            name = net_name(match.group(2))
            pins = {pin: net_list(nets) for pin, nets in PIN.findall(match.group(3))}
            self.instances[name] = {'master': match.group(1), 'pins': pins, 'statement': index}

    def has_net(self, name):
        if name in self.wires or name in self.ports:
            return True
        bus = re.fullmatch(r'(\w+)\[\d+\]', name)
        return bool(bus and bus.group(1) in self.buses)

    def connect(self, liberty):
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            outputs = liberty.outputs.get(instance['master'], set())
            for pin, nets in instance['pins'].items():
                for net in nets:
                    if not net or constant(net):
                        continue
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))


def escape(name, buses=()):
    if PLAIN.fullmatch(name):
        return name
    bus = re.fullmatch(r'(\w+)\[\d+\]', name)
    if bus and bus.group(1) in buses:
        return name
    return '\\' + name + ' '


def resolve_tap(base, spec):
    kind, _, target = spec.partition(':')
    if kind == 'net':
        if not base.has_net(target) or (target not in base.driver and target not in base.ports):
            raise Fail(f'tap net {target} is not in the netlist or has no driver')
        return target
    if kind == 'pin':
        instance, _, pin = target.rpartition('/')
        if instance not in base.instances or pin not in base.instances[instance]['pins']:
            raise Fail(f'tap pin {target} is not in the netlist')
        nets = base.instances[instance]['pins'][pin]
        if len(nets) != 1 or not nets[0]:
            raise Fail(f'tap pin {target} drives no single net')
        return nets[0]
    raise Fail(f'tap {spec}: give net:NAME or pin:INSTANCE/PIN')


class Cut:
    """Finds the loads of a report net that belong to u_control, through repair buffers and inverters."""

    def __init__(self, base, liberty):
        self.base = base
        self.liberty = liberty
        self.memo = {}

    def repeater(self, name):
        master = self.base.instances[name]['master']
        if re.match(r'sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$', master):
            return False
        if re.match(r'sg13g2_inv_\d+$', master):
            return True
        return None

    def endpoint(self, name, pin):
        instance = self.base.instances[name]
        master = instance['master']
        if not self.liberty.known(master) or master in self.liberty.sequential or master.startswith('RM_'):
            if name.startswith(CONTROL) and pin not in SCAN_PINS:
                return {'control'}
            return {'other'}
        return None

    def pin_kinds(self, name, pin, stack=()):
        kinds = self.endpoint(name, pin)
        if kinds is not None:
            return kinds
        kinds = set()
        outputs = self.liberty.outputs[self.base.instances[name]['master']]
        for out_pin, nets in self.base.instances[name]['pins'].items():
            if out_pin in outputs:
                for net in nets:
                    kinds |= self.net_kinds(net, stack)
        return kinds or {'other'}

    def net_kinds(self, net, stack=()):
        if net in self.memo:
            return self.memo[net]
        if net in stack:
            return set()
        kinds = set()
        if net in self.base.ports:
            kinds.add('other')
        for name, pin in self.base.loads.get(net, []):
            kinds |= self.pin_kinds(name, pin, stack + (net,))
        self.memo[net] = kinds
        return kinds

    def moves(self, net, inverted=False, found=None):
        """Yields (instance, pin, net, inverted) for each u_control load to move, and notes split repeaters."""
        for name, pin in self.base.loads.get(net, []):
            kinds = self.pin_kinds(name, pin)
            if kinds == {'other'}:
                continue
            invert = self.repeater(name)
            if kinds == {'control'} and not (inverted and invert is True):
                yield name, pin, net, inverted
                continue
            if invert is None:
                raise Fail(f'{name} ({self.base.instances[name]["master"]}) on {net} feeds u_control and other '
                           'logic alike, so the report net cannot be cut there')
            if kinds != {'control'} and found is not None:
                found.append(name)
            out_pin = next(p for p in self.base.instances[name]['pins'] if p in self.liberty.outputs[
                self.base.instances[name]['master']])
            yield from self.moves(self.base.instances[name]['pins'][out_pin][0], inverted != invert, found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True, help='release 1.0 final netlist')
    parser.add_argument('--filter', required=True, help='netlist of report_filter alone')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--taps', help='JSON with "taps", filter input to net:NAME or pin:INSTANCE/PIN, '
                        'over the defaults')
    parser.add_argument('--output', required=True)
    parser.add_argument('--changes', required=True)
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    base = Netlist(args.base)
    base.connect(liberty)
    block = Netlist(args.filter)
    block.connect(liberty)

    taps = default_taps()
    if args.taps:
        with open(args.taps) as stream:
            taps.update(json.load(stream)['taps'])

    for name, instance in block.instances.items():
        if not liberty.known(instance['master']):
            raise Fail(f'filter cell {name} has master {instance["master"]}, which no Liberty file gives')

    # filter ports: inputs tap release 1.0 nets, outputs become the filtered report
    used_inputs = sorted(net for net in block.loads if net in block.ports or
                         (re.fullmatch(r'(\w+)\[\d+\]', net) and net.split('[')[0] in block.ports)
                         if net not in block.driver)
    tapped = {}
    for port in used_inputs:
        if port not in taps:
            raise Fail(f'filter input {port} has no tap')
        tapped[port] = resolve_tap(base, taps[port])

    data_bits = sorted(int(re.search(r'\[(\d+)\]', port).group(1)) for port in tapped if port.startswith('in_data['))
    outputs = {'out_valid': 'u_core.filtered_valid'}
    for bit in data_bits:
        outputs[f'out_data[{bit}]'] = f'u_core.filtered_data[{bit}]'
    for bit in range(128):
        port = f'out_data[{bit}]'
        if port in outputs:
            if port not in block.driver:
                raise Fail(f'filter output {port} has no driver')
            continue
        if port in block.driver:
            cone = [port]
            seen = set()
            while cone:
                net = cone.pop()
                if net in seen:
                    continue
                seen.add(net)
                name, _ = block.driver.get(net, (None, None))
                if name is None or block.instances[name]['master'] in liberty.sequential:
                    raise Fail(f'filter output {port} is not constant, but rpt_data[{bit}] has no tap')
                for pin, nets in block.instances[name]['pins'].items():
                    if pin not in liberty.outputs[block.instances[name]['master']]:
                        cone.extend(n for n in nets if n and not constant(n))

    # nets of the filter under its own prefix, cells that drive nothing wanted are swept
    def map_net(net):
        if not net or constant(net):
            return net
        if net in tapped:
            return tapped[net]
        if net in outputs:
            return outputs[net]
        if net in block.ports or (re.fullmatch(r'(\w+)\[\d+\]', net) and net.split('[')[0] in block.ports):
            return None
        return FILTER + net

    live = set(block.instances)
    while True:
        loads = set()
        for name in live:
            instance = block.instances[name]
            for pin, nets in instance['pins'].items():
                if pin not in liberty.outputs[instance['master']]:
                    loads.update(nets)
        dead = set()
        for name in live:
            instance = block.instances[name]
            driven = [n for pin, nets in instance['pins'].items() if pin in liberty.outputs[instance['master']]
                      for n in nets if n]
            if not any(n in loads or n in outputs for n in driven):
                dead.add(name)
        if not dead:
            break
        live -= dead

    new_instances = []
    new_nets = set()
    for name in sorted(live, key=lambda n: block.instances[n]['statement']):
        instance = block.instances[name]
        pins = {}
        for pin, nets in instance['pins'].items():
            if len(nets) != 1:
                raise Fail(f'filter cell {name} pin {pin} has {len(nets)} nets')
            mapped = map_net(nets[0])
            if mapped is None:
                continue
            pins[pin] = mapped
            if mapped.startswith(FILTER) or mapped in outputs.values():
                new_nets.add(mapped)
        new_instances.append({'name': FILTER + name, 'master': instance['master'], 'pins': pins})

    for instance in new_instances:
        if instance['name'] in base.instances:
            raise Fail(f'new cell {instance["name"]} is already a release 1.0 cell')
    for net in new_nets:
        if base.has_net(net) or net in base.driver or net in base.loads:
            raise Fail(f'new net {net} is already a release 1.0 net')

    # report nets cut at their u_control loads
    cut = Cut(base, liberty)
    moves = []
    split = []
    inverters = []
    sources = {'in_valid': 'out_valid'}
    sources.update({f'in_data[{bit}]': f'out_data[{bit}]' for bit in data_bits})
    for port, out_port in sources.items():
        source = tapped[port]
        target = outputs[out_port]
        found = list(cut.moves(source, False, split))
        if not found:
            raise Fail(f'{source} ({port}) has no load in u_control')
        for name, pin, net, inverted in found:
            destination = target
            if inverted:
                destination = target + '_n'
                if destination not in new_nets:
                    inverter = FILTER + 'eco_inv_' + re.sub(r'\W', '_', out_port)
                    new_instances.append({'name': inverter, 'master': 'sg13g2_inv_1',
                                          'pins': {'A': target, 'Y': destination}})
                    new_nets.add(destination)
                    inverters.append(inverter)
            moves.append({'instance': name, 'pin': pin, 'from': net, 'to': destination})

    seen_pins = set()
    for move in moves:
        key = (move['instance'], move['pin'])
        if key in seen_pins:
            raise Fail(f'{key[0]}/{key[1]} would move twice')
        seen_pins.add(key)
        if move['instance'].startswith(FILTER) or move['instance'] not in base.instances:
            raise Fail(f'move of {move["instance"]}, which is no release 1.0 cell')
        if base.instances[move['instance']]['pins'].get(move['pin']) != [move['from']]:
            raise Fail(f'{move["instance"]}/{move["pin"]} is not on {move["from"]}')

    # new flops on their group clock
    clocks = {tapped[f'clk_group[{g}]']: g for g in range(4) if f'clk_group[{g}]' in tapped}
    flops = []
    for instance in new_instances:
        if instance['master'] in liberty.sequential:
            clock_pin = next(p for p in ('CLK', 'CK', 'GATE_N') if p in instance['pins'])
            clock_net = instance['pins'][clock_pin]
            if clock_net not in clocks:
                raise Fail(f'{instance["name"]} is clocked by {clock_net}, no group clock')
            flops.append({'name': instance['name'], 'group': clocks[clock_net], 'clock_pin': clock_pin,
                          'clock_net': clock_net})

    write_netlist(args, base, new_instances, sorted(new_nets), moves)
    with open(args.changes, 'w') as stream:
        json.dump({'instances': new_instances, 'nets': sorted(new_nets), 'moves': moves, 'flops': flops},
                  stream, indent=1)
        stream.write('\n')

    cut_nets = sorted({move['from'] for move in moves})
    moved = {}
    for move in moves:
        moved[move['from']] = moved.get(move['from'], 0) + 1
    unloaded = sorted(base.driver[net][0] for net, count in moved.items()
                      if count == len(base.loads.get(net, [])) and net in base.driver)
    tap_nets = sorted(set(tapped.values()))
    print(f'cells added: {len(new_instances)} ({len(flops)} flops, {len(inverters)} inverters for '
          f'inverted loads)')
    print(f'nets cut: {len(cut_nets)} nets, {len(moves)} pins moved, from {len(sources)} report nets')
    print(f'nets tapped: {len(tap_nets)} nets for {len(tapped)} filter inputs')
    print(f'new nets: {len(new_nets)}')
    print(f'repeaters split: {len(set(split))}' + (f' ({", ".join(sorted(set(split)))})' if split else ''))
    print(f'release 1.0 cells left without loads: {len(unloaded)}' + (f' ({", ".join(unloaded)})' if unloaded else ''))
    by_group = {}
    for flop in flops:
        by_group[flop['group']] = by_group.get(flop['group'], 0) + 1
    print('new flops by group: ' + ', '.join(f'{g}: {n}' for g, n in sorted(by_group.items())))


def write_netlist(args, base, new_instances, new_nets, moves):
    statements = list(base.statements)
    by_statement = {}
    for move in moves:
        by_statement.setdefault(base.instances[move['instance']]['statement'], []).append(move)
    for index, group in by_statement.items():
        text = statements[index]
        for move in group:
            pattern = re.compile(r'(\.' + re.escape(move['pin']) + r'\s*\()\s*' +
                                 re.escape(escape(move['from'], base.buses).strip()) + r'\s*(\))')
            text, count = pattern.subn(lambda m: m.group(1) + escape(move['to'], base.buses) + m.group(2), text)
            if count != 1:
                raise Fail(f'{move["instance"]}/{move["pin"]}: connection to {move["from"]} not found')
        statements[index] = text

    first_instance = min(base.instances[n]['statement'] for n in base.instances)
    end = max(i for i, s in enumerate(statements) if re.search(r'\bendmodule\b', s))
    wires = ''.join(f'\n wire {escape(net)};' for net in new_nets)
    cells = ''
    for instance in new_instances:
        pins = ',\n    '.join(f'.{pin}({escape(net, base.buses)})' for pin, net in instance['pins'].items())
        cells += f'\n {instance["master"]} {escape(instance["name"])} ({pins});'
    statements[end] = cells + statements[end]
    statements[first_instance] = wires + statements[first_instance]
    with open(args.output, 'w') as stream:
        stream.write(f'// generated by scripts/eco_netlist.py from {args.base} and {args.filter}\n')
        stream.write(';'.join(statements))


if __name__ == '__main__':
    try:
        main()
    except Fail as error:
        print(f'FAIL eco: {error}', file=sys.stderr)
        sys.exit(1)
