#!/usr/bin/env python3
"""Netlist edits of release 1.3: each gated set's hold logic taken off its flops' D pins.

For every flop of a set, the logic between its Q and D (at most two cells, buffers and inverters
passed through) is read as a truth table over the nets that feed it. The hold condition, where D
equals Q, gives the load enable; on the cycles with the enable true the next value must not depend
on Q, and it becomes either an existing net, an inverter, or one new cell. The enable is the same
function of the same nets for every flop of a set, or the set stops the script.
"""

import argparse
import collections
import itertools
import re
import sys

INSTANCE = re.compile(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
SEQUENTIAL = ('sg13g2_sdf', 'sg13g2_df', 'sg13g2_dl', 'sg13g2_slgcp', 'sg13g2_lgcp', 'sg13g2_tie',
              'sg13g2_IOPad', 'RM_')
FUNCTION_CELLS = ('sg13g2_and2_1', 'sg13g2_or2_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_nand2b_1',
                  'sg13g2_nor2b_1', 'sg13g2_xor2_1', 'sg13g2_xnor2_1', 'sg13g2_a21oi_1', 'sg13g2_o21ai_1',
                  'sg13g2_a21o_1', 'sg13g2_mux2_1', 'sg13g2_and3_1', 'sg13g2_or3_1', 'sg13g2_nand3_1',
                  'sg13g2_nor3_1', 'sg13g2_a22oi_1')
INVERTER = 'sg13g2_inv_1'


class Fail(Exception):
    pass


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def block(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def python_function(function):
    tokens = re.findall(r"\w+|[!&|^()'+*]", function)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r'\w', token) or token in '(!'
        if previous is not None and (re.match(r'\w', previous) or previous in ")'") and operand:
            out.append('&')
        out.append(token)
        previous = token
    text = ''
    for token in out:
        if token == "'":
            raise Fail(f'postfix negation in {function}')
        elif token == '!':
            text += '~'
        elif token in ('&', '*'):
            text += '&'
        elif token in ('|', '+'):
            text += '|'
        elif token == '^':
            text += '^'
        elif re.match(r'\w', token):
            text += f'v["{token}"]'
        else:
            text += token
    return compile(text, function, 'eval')


class Netlist:
    def __init__(self, path, liberty):
        text = open(path).read()
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        for master, name, connections in INSTANCE.findall(text):
            if master.startswith(('sg13g2_fill', 'sg13g2_decap')):
                continue
            pins = {}
            for pin, net in PIN.findall(connections):
                if net:
                    pins[pin] = net.strip().lstrip('\\')
            name = name.lstrip('\\')
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if liberty.get(master, {}).get(pin, (None,))[0] == 'output':
                    self.driver[net] = (name, pin)
        self.compiled = {}

    def output(self, master):
        if master not in self.compiled:
            for pin, (direction, function) in self.liberty[master].items():
                if direction == 'output':
                    self.compiled[master] = (pin, python_function(function))
        return self.compiled[master]

    def inputs(self, master):
        return [pin for pin, (direction, _) in self.liberty[master].items() if direction == 'input']

    def root(self, net):
        """the net behind buffers and inverters, and the parity between them"""
        parity = 0
        for _ in range(64):
            if net not in self.driver:
                break
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if master.startswith('sg13g2_buf_'):
                net = pins['A']
            elif master.startswith('sg13g2_inv_'):
                net = pins['A']
                parity ^= 1
            else:
                break
        return net, parity


class Cone:
    """the logic from Q to D of one flop, at most `depth` cells deep"""

    def __init__(self, netlist, flop, depth):
        self.netlist = netlist
        master, pins = netlist.cells[flop]
        self.q_root = netlist.root(pins['Q'])[0]
        self.nets = {}
        self.cells = []
        self.tree, self.has_q = self.build(pins['D'], depth)
        self.leaves = sorted({root for root, _ in self.nets} - {self.q_root})

    def build(self, net, depth):
        root, parity = self.netlist.root(net)
        if root == self.q_root:
            return ('leaf', root, parity), True
        if depth and root in self.netlist.driver:
            name, _ = self.netlist.driver[root]
            master, pins = self.netlist.cells[name]
            if not master.startswith(SEQUENTIAL):
                children = {}
                found = False
                for pin in self.netlist.inputs(master):
                    child, has_q = self.build(pins[pin], depth - 1)
                    children[pin] = child
                    found |= has_q
                if found:
                    self.cells.append(name)
                    return ('cell', master, children, parity), True
        self.nets.setdefault((root, parity), net)
        return ('leaf', root, parity), False

    def value(self, node, values):
        if node[0] == 'leaf':
            return values[node[1]] ^ node[2]
        _, master, children, parity = node
        _, code = self.netlist.output(master)
        v = {pin: self.value(child, values) for pin, child in children.items()}
        return (eval(code) & 1) ^ parity

    def table(self):
        rows = {}
        for bits in itertools.product((0, 1), repeat=len(self.leaves)):
            values = dict(zip(self.leaves, bits))
            values[self.q_root] = 0
            low = self.value(self.tree, values)
            values[self.q_root] = 1
            rows[bits] = (low, self.value(self.tree, values))
        return rows


def support(function, names):
    """the names a truth table {bits: value} depends on"""
    used = []
    for index, name in enumerate(names):
        for bits, value in function.items():
            flipped = bits[:index] + (1 - bits[index],) + bits[index + 1:]
            if flipped in function and function[flipped] != value:
                used.append(name)
                break
    return used


def project(function, names, keep):
    positions = [names.index(name) for name in keep]
    out = {}
    for bits, value in function.items():
        key = tuple(bits[p] for p in positions)
        if out.setdefault(key, value) != value:
            raise Fail('projection is not a function')
    return out


def match_cell(netlist, function, names, care=None):
    """one cell whose output equals `function` over `names` where `care` holds, inputs from the names"""
    for master in FUNCTION_CELLS:
        pins = netlist.inputs(master)
        _, code = netlist.output(master)
        for chosen in itertools.permutations(range(len(names)), len(pins)):
            good = True
            for bits, value in function.items():
                if care is not None and not care[bits]:
                    continue
                v = {pin: bits[index] for pin, index in zip(pins, chosen)}
                if (eval(code) & 1) != value:
                    good = False
                    break
            if good:
                return master, {pin: names[index] for pin, index in zip(pins, chosen)}
    return None


def analyse_flop(netlist, flop, depth):
    cone = Cone(netlist, flop, depth)
    if not cone.has_q:
        raise Fail(f'{flop}: D does not read Q within {depth} cells')
    if len(cone.leaves) > 10:
        raise Fail(f'{flop}: {len(cone.leaves)} nets feed the hold logic')
    rows = cone.table()
    if any(low != high and (low, high) != (0, 1) for low, high in rows.values()):
        raise Fail(f'{flop}: D inverts Q on some input')
    hold = {bits: (low, high) == (0, 1) for bits, (low, high) in rows.items()}
    if any(low != high and not hold[bits] for bits, (low, high) in rows.items()):
        raise Fail(f'{flop}: D reads Q outside the hold condition')
    enable = {bits: int(not value) for bits, value in hold.items()}
    enable_names = support(enable, cone.leaves)
    if not enable_names or not any(enable.values()):
        raise Fail(f'{flop}: no load enable')
    enable_table = project(enable, cone.leaves, enable_names)
    next_value = {bits: low for bits, (low, high) in rows.items()}
    return cone, enable_names, enable_table, next_value, enable


WIDTH = 16384
QUARTER = WIDTH // 8
MASK = (1 << WIDTH) - 1


class Signatures:
    """values of nets under random register, memory and port values, many patterns at once"""

    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.leaves = leaves
        self.values = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ('port', net)
        name, pin = driver
        master, _ = self.netlist.cells[name]
        if master.startswith(('sg13g2_sdf', 'sg13g2_df')):
            return ('flop', re.sub(r'\$_.*', '', name), pin)
        if master.startswith(SEQUENTIAL):
            return ('cell', name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key not in self.leaves:
                    self.leaves[key] = random_word(key)
                self.values[current] = self.leaves[key]
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            missing = [pins[pin] for pin in self.netlist.inputs(master) if pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            _, code = self.netlist.output(master)
            v = {pin: self.values[pins[pin]] for pin in self.netlist.inputs(master)}
            self.values[current] = eval(code) & MASK
            stack.pop()
        return self.values[net]


def cone_nets(netlist, net, depth):
    """the nets of the logic ahead of a net, nearest first"""
    found = [net]
    seen = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            master, pins = netlist.cells[driver[0]]
            if master.startswith(SEQUENTIAL):
                continue
            for pin in netlist.inputs(master):
                if pins[pin] not in seen:
                    seen.add(pins[pin])
                    found.append(pins[pin])
                    following.append(pins[pin])
        frontier = following
    return found


def smt_function(function):
    """a Liberty function as an SMT-LIB term over its pins, in the usual precedence: ! then * then ^ then +"""
    tokens = re.findall(r"\w+|[!&|^()*+]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == '!':
            return f'(not {atom()})'
        if token == '(':
            term = either()
            take()
            return term
        if token in ('0', '1'):
            return 'true' if token == '1' else 'false'
        return '{' + token + '}'

    def both():
        terms = [atom()]
        while peek() in ('*', '&') or (peek() is not None and (re.match(r'\w', peek()) or peek() in '(!')):
            if peek() in ('*', '&'):
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def differ():
        terms = [both()]
        while peek() == '^':
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f'(xor {term} {other})'
        return term

    def either():
        terms = [differ()]
        while peek() in ('+', '|'):
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    return either()


class Prover:
    """exact checks of a net of the start netlist against one of the patched RTL, with Z3"""

    def __init__(self, start, reference):
        self.sides = {'s': start, 'r': reference}
        self.terms = {}
        self.checks = 0

    def define(self, side, signatures, net, lines, leaves, done):
        netlist = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            name = f'{side}{id(netlist)}_{current}'
            if name in done:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                done[name] = 'true' if current == "1'b1" else 'false'
                stack.pop()
                continue
            key = signatures.leaf_key(current)
            if key is not None:
                if key not in leaves:
                    leaves[key] = f'l{len(leaves)}'
                done[name] = leaves[key]
                stack.pop()
                continue
            cell, _ = netlist.driver[current]
            master, pins = netlist.cells[cell]
            missing = [pins[pin] for pin in netlist.inputs(master)
                       if f'{side}{id(netlist)}_{pins[pin]}' not in done]
            if missing:
                stack.extend(missing)
                continue
            if master not in self.terms:
                for pin, (direction, function) in netlist.liberty[master].items():
                    if direction == 'output':
                        self.terms[master] = smt_function(function)
            term = self.terms[master]
            for pin in netlist.inputs(master):
                term = term.replace('{' + pin + '}', done[f'{side}{id(netlist)}_{pins[pin]}'])
            symbol = f'n{len(lines)}'
            lines.append(f'(define-fun {symbol} () Bool {term})')
            done[name] = symbol
            stack.pop()
        return done[f'{side}{id(self.sides[side])}_{net}']

    def equal(self, start_values, reference_values, start_net, reference_net, inverted=False):
        import subprocess
        lines = []
        leaves = {}
        done = {}
        left = self.define('s', start_values, start_net, lines, leaves, done)
        right = self.define('r', reference_values, reference_net, lines, leaves, done)
        if inverted:
            left = f'(not {left})'
        text = ''.join(f'(declare-const {symbol} Bool)\n' for symbol in leaves.values())
        text += '\n'.join(lines) + f'\n(assert (not (= {left} {right})))\n(check-sat)\n'
        self.checks += 1
        result = subprocess.run(['z3', '-in', '-T:60'], input=text, capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer not in ('sat', 'unsat'):
            raise Fail(f'the solver gave no answer ({answer or result.stderr.strip()}) on {start_net}')
        return answer == 'unsat'


def random_word(key):
    """patterns in eight parts: even odds, then mostly ones and mostly zeros at several strengths, so that
    wide AND and OR terms such as a counter's carry are reached too"""
    import hashlib
    seed = hashlib.sha256(repr(key).encode()).digest()

    def uniform():
        nonlocal seed
        word = 0
        while word.bit_length() < QUARTER - 64:
            seed = hashlib.sha256(seed).digest()
            word = (word << 256) | int.from_bytes(seed, 'big')
        return word & ((1 << QUARTER) - 1)

    def any_of(count):
        word = 0
        for _ in range(count):
            word |= uniform()
        return word

    def all_of(count):
        word = (1 << QUARTER) - 1
        for _ in range(count):
            word &= uniform()
        return word

    parts = [uniform(), any_of(2), any_of(4), any_of(8), any_of(16), all_of(2), all_of(4), all_of(8)]
    return sum(word << (QUARTER * index) for index, word in enumerate(parts)) & MASK


class Reference:
    """the gates' enables as synthesis of the patched RTL builds them, copied cell for cell"""

    def __init__(self, path, liberty, netlist, limit=600):
        self.netlist = Netlist(path, liberty)
        self.start_netlist = netlist
        leaves = {}
        self.reference_values = Signatures(self.netlist, leaves)
        self.start_values = Signatures(netlist, leaves)
        self.prover = Prover(netlist, self.netlist)
        self.limit = limit
        self.q_net = {}
        for name, (master, pins) in netlist.cells.items():
            if master.startswith(('sg13g2_sdf', 'sg13g2_df')) and 'Q' in pins:
                self.q_net[re.sub(r'\$_.*', '', name)] = pins['Q']

    def begin(self, gate, limit):
        self.gate = gate
        self.limit = limit
        self.cells = []
        self.made = {}

    def enable(self, gate, candidates=()):
        """a net of the start netlist equal to the gate's enable under every pattern, or a copy of its cone"""
        cell = self.netlist.cells.get(gate + '.u_cell')
        if cell is None:
            raise Fail(f'the patched RTL has no gate {gate}')
        wanted = self.reference_values.value(cell[1]['GATE'])
        for net in candidates:
            have = self.start_values.value(net)
            for inverted in (False, True):
                if have == wanted ^ (MASK if inverted else 0) and self.prover.equal(
                        self.start_values, self.reference_values, net, cell[1]['GATE'], inverted):
                    return {'invert': net} if inverted else {'net': net}
        return self.copy(cell[1]['GATE'])

    def reference_flop(self, flop):
        base = re.sub(r'\$_.*', '', flop)
        if not hasattr(self, 'flops_by_base'):
            self.flops_by_base = {re.sub(r'\$_.*', '', name): name for name, (master, _) in self.netlist.cells.items()
                                  if master.startswith(('sg13g2_sdf', 'sg13g2_df'))}
        if base not in self.flops_by_base:
            raise Fail(f'the patched RTL has no flop {base}')
        return self.netlist.cells[self.flops_by_base[base]][1]

    def enable_word(self, gate):
        cell = self.netlist.cells.get(gate + '.u_cell')
        if cell is None:
            raise Fail(f'the patched RTL has no gate {gate}')
        return self.reference_values.value(cell[1]['GATE'])

    def spec_word(self, spec):
        """the value of a connection of the edit list under the patterns"""
        if spec[0] == 'net':
            return self.start_values.value(spec[1]) ^ (MASK if spec[2] else 0)
        master, pins = spec[1], spec[2]
        _, code = self.start_netlist.output(master)
        v = {pin: self.start_values.value(root) for pin, root in pins.items()}
        return eval(code) & MASK

    def agrees(self, flop, spec, enable):
        """the start netlist's next value equals that of the patched RTL wherever the gate opens, proved
        where it is a net of the start netlist"""
        reference_d = self.reference_flop(flop)['D']
        wanted = self.reference_values.value(reference_d)
        if (self.spec_word(spec) ^ wanted) & enable:
            return False
        if spec[0] != 'net' or enable != MASK:
            return False
        return self.prover.equal(self.start_values, self.reference_values, spec[1], reference_d, bool(spec[2]))

    def next_value(self, flop, enable=MASK):
        """a flop's D as the patched RTL builds it: a net of the start netlist's logic ahead of the flop that
        equals it under every pattern, or else a copy of its cone"""
        base = re.sub(r'\$_.*', '', flop)
        for name, (master, pins) in self.netlist.cells.items():
            if re.sub(r'\$_.*', '', name) == base and master.startswith(('sg13g2_sdf', 'sg13g2_df')):
                wanted = self.reference_values.value(pins['D'])
                for net in cone_nets(self.start_netlist, self.start_netlist.cells[flop][1]['D'], 6):
                    have = self.start_values.value(net)
                    for inverted in (False, True):
                        if have == wanted ^ (MASK if inverted else 0) and self.prover.equal(
                                self.start_values, self.reference_values, net, pins['D'], inverted):
                            return {'invert': net} if inverted else {'net': net}
                return self.copy(pins['D'])
        raise Fail(f'the patched RTL has no flop {base}')

    def copy(self, net):
        gate = self.gate
        if net in self.made:
            return self.made[net]
        if net in ("1'b0", "1'b1"):
            raise Fail(f'{gate}: a copied cone reaches the constant {net}')
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise Fail(f'{gate}: a copied cone reaches the undriven net {net}')
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if master.startswith(('sg13g2_sdf', 'sg13g2_df')):
            base = re.sub(r'\$_.*', '', name)
            if base not in self.q_net or pin != 'Q':
                raise Fail(f'{gate}: a copied cone reaches {name}/{pin}, which the start netlist lacks')
            spec = {'net': self.q_net[base]}
        elif master.startswith('RM_') and name in self.start_netlist.cells and pin in self.start_netlist.cells[name][1]:
            spec = {"net": self.start_netlist.cells[name][1][pin]}
        elif master.startswith('sg13g2_buf_'):
            spec = self.copy(pins['A'])
        elif master.startswith(SEQUENTIAL):
            raise Fail(f'{gate}: a copied cone reaches {master} {name}')
        else:
            if len(self.cells) >= self.limit:
                raise Fail(f'{gate}: the copied cones have more than {self.limit} cells')
            index = len(self.cells)
            out_name = f'{gate}.copy_{index}'
            self.made[net] = {'local': out_name}
            self.cells.append(None)
            inputs = {}
            for input_pin in self.netlist.inputs(master):
                inputs[input_pin] = self.copy(pins[input_pin])
            out_pin = self.netlist.output(master)[0]
            self.cells[index] = {'name': out_name, 'cell': master, 'output': out_pin, 'pins': inputs}
            return self.made[net]
        self.made[net] = spec
        return spec


def net_of(cone, root, parity):
    return cone.nets.get((root, parity))


def reference_sets(netlist, reference):
    """the gates that the patched RTL adds, each with the start netlist's flops that it clocks there"""
    start_gates = {name for name, (master, _) in netlist.cells.items() if master == 'sg13g2_slgcp_1'}
    by_base = {re.sub(r'\$_.*', '', name): name for name, (master, _) in netlist.cells.items()
               if master.startswith(('sg13g2_sdf', 'sg13g2_df'))}
    loads = collections.defaultdict(list)
    for name, (master, pins) in reference.netlist.cells.items():
        if master.startswith(('sg13g2_sdf', 'sg13g2_df')) and 'CLK' in pins:
            loads[pins['CLK']].append(name)
    sets = []
    for name, (master, pins) in sorted(reference.netlist.cells.items()):
        if master != 'sg13g2_slgcp_1' or name in start_gates:
            continue
        gate = name[:-len('.u_cell')] if name.endswith('.u_cell') else name
        flops = []
        for flop in loads.get(pins['GCLK'], []):
            base = re.sub(r'\$_.*', '', flop)
            if base not in by_base:
                raise Fail(f'{gate} clocks {flop}, which the start netlist lacks')
            flops.append(by_base[base])
        if not flops:
            raise Fail(f'{gate} clocks no flop')
        sets.append((gate, sorted(flops)))
    return sets


def plan(netlist, sets, depth, reference=None):
    edits = {'sets': [], 'failed': []}
    for name, patterns in sets:
        if patterns and not isinstance(patterns[0], str) or (patterns and patterns[0] in netlist.cells):
            flops = list(patterns)
        else:
            expression = re.compile('|'.join(patterns))
            flops = sorted(cell for cell, (master, _) in netlist.cells.items()
                           if master.startswith('sg13g2_sdf') and expression.fullmatch(re.sub(r'\$_.*', '', cell)))
        if not flops:
            raise Fail(f'set {name}: no flop matches {" ".join(patterns)}')
        enable_word = MASK
        if reference is not None:
            reference.begin(name, reference.limit)
            try:
                enable_word = reference.enable_word(name)
            except Fail as error:
                edits['failed'].append({'set': name, 'flops': len(flops), 'problems': [str(error)]})
                continue
        signatures = collections.Counter()
        disagreed = 0
        entries = []
        nets = {}
        problems = []
        for flop in flops:
            # the shallowest cone that shows a hold condition, so that data paths which read Q stay leaves
            errors = []
            for level in range(1, depth + 1):
                try:
                    cone, enable_names, enable_table, next_value, enable = analyse_flop(netlist, flop, level)
                    break
                except Fail as error:
                    errors.append(str(error))
            else:
                if reference is None:
                    problems.append(errors[-1])
                    continue
                try:
                    entries.append({'flop': flop, 'data': ('copy', reference.next_value(flop)), 'cells': []})
                except Fail as error:
                    problems.append(str(error))
                continue
            signatures[(tuple(enable_names), tuple(sorted(enable_table.items())))] += 1
            for key, net in cone.nets.items():
                nets.setdefault(key, net)
            # the next value on the cycles with the enable true, as a net, its inverse or one cell
            care = enable
            data = None
            for index, leaf in enumerate(cone.leaves):
                for parity in (0, 1):
                    if all(next_value[bits] == bits[index] ^ parity for bits in next_value if care[bits]):
                        data = data or ('net', leaf, parity)
            if data is None:
                cared = {bits: value for bits, value in next_value.items() if care[bits]}
                used = [leaf for leaf in cone.leaves if leaf in support(cared, cone.leaves)] or cone.leaves
                if len(used) <= 3:
                    try:
                        reduced = project(cared, cone.leaves, used)
                    except Fail:
                        reduced = None
                    found = reduced and match_cell(netlist, reduced, used)
                    if found:
                        data = ('cell', found[0], found[1])
            # the proof compares D pins as they are, so the next value has to equal the patched RTL's on every cycle
            if data is not None and reference is not None and not reference.agrees(flop, data, MASK):
                disagreed += 1
                data = None
            if data is None and reference is not None:
                try:
                    data = ('copy', reference.next_value(flop))
                except Fail as error:
                    problems.append(str(error))
                    continue
            if data is None:
                problems.append(f'{flop}: the next value needs more than one cell')
                continue
            entries.append({'flop': flop, 'data': data, 'cells': cone.cells,
                            'enable': [list(enable_names), sorted(enable_table.items())]})
        if disagreed:
            print(f'set {name}: the start netlist\'s own next value of {disagreed} flops differs from the patched RTL\'s '
                  f'on some cycle, so it comes from the patched RTL')
        signature = signatures.most_common(1)[0][0] if signatures else None
        others = sum(signatures.values()) - (signatures[signature] if signature else 0)
        if others:
            print(f'set {name}: {others} flops of {len(flops)} read another local enable than the gate\'s; '
                  f'the equivalence proof decides')
        if problems:
            edits['failed'].append({'set': name, 'flops': len(flops), 'problems': problems})
            continue
        if reference is not None:
            try:
                candidates = sorted({net for (root, parity), net in nets.items()} | {root for root, parity in nets})
                for flop in flops:
                    candidates += cone_nets(netlist, netlist.cells[flop][1]['D'], 4)
                gate_enable = reference.enable(name, candidates)
                cone_cells = reference.cells
            except Fail as error:
                edits['failed'].append({'set': name, 'flops': len(flops), 'problems': [str(error)]})
                continue
            edits['sets'].append({'set': name, 'enable': ('copy', gate_enable), 'cone': cone_cells,
                                  'enable_nets': [], 'flops': entries, 'nets': {f'{root} {parity}': net for (root, parity), net in nets.items()}})
            continue
        enable_names, enable_rows = signature
        enable_table = dict(enable_rows)
        if len(enable_names) == 1:
            parity = 0 if enable_table[(1,)] else 1
            gate_enable = ('net', enable_names[0], parity)
        else:
            found = match_cell(netlist, enable_table, list(enable_names))
            if not found:
                edits['failed'].append({'set': name, 'flops': len(flops),
                                        'problems': [f'enable over {enable_names} needs more than one cell']})
                continue
            gate_enable = ('cell', found[0], found[1])
        edits['sets'].append({'set': name, 'enable': gate_enable, 'enable_nets': list(enable_names), 'cone': [],
                              'flops': entries, 'nets': {f'{root} {parity}': net for (root, parity), net in nets.items()}})
    return edits


def connection(root, parity, nets, roots):
    """an existing net of the wanted polarity, or the inverter that makes it"""
    if (root, parity) in nets:
        return {'net': nets[(root, parity)]}
    if (root, 1 - parity) in nets:
        return {'invert': nets[(root, 1 - parity)]}
    if parity == 0:
        return {'net': root}
    return {'invert': root}


def resolve(edits):
    """every edit in terms of nets of the netlist: connect, invert or a new cell"""
    out = []
    for entry in edits['sets']:
        nets = {tuple(key.rsplit(' ', 1)[:1]) + (int(key.rsplit(' ', 1)[1]),): net
                for key, net in entry['nets'].items()}
        kind = entry['enable'][0]
        if kind == 'copy':
            enable = entry['enable'][1]
        elif kind == 'net':
            enable = connection(entry['enable'][1], entry['enable'][2], nets, None)
        else:
            enable = {'cell': entry['enable'][1],
                      'pins': {pin: connection(root, 0, nets, None) for pin, root in entry['enable'][2].items()}}
        flops = []
        for item in entry['flops']:
            data = item['data']
            if data[0] == 'copy':
                d = data[1]
            elif data[0] == 'net':
                d = connection(data[1], data[2], nets, None)
            else:
                d = {'cell': data[1], 'pins': {pin: connection(root, 0, nets, None) for pin, root in data[2].items()}}
            flops.append({'flop': item['flop'], 'd': d})
        out.append({'set': entry['set'], 'gate': entry['set'], 'enable': enable, 'cone': entry['cone'], 'flops': flops})
    return out


def spec_words(spec):
    if 'cell' in spec:
        words = ['cell', spec['cell']]
        for pin, source in spec['pins'].items():
            words += [pin] + spec_words(source)
        return words
    if 'invert' in spec:
        return ['invert', spec['invert']]
    if 'local' in spec:
        return ['local', spec['local']]
    return ['net', spec['net']]


def write_edits(sets, failed, path):
    """one line a set, an enable or a flop, in words that the netlist stage splits on white space"""
    with open(path, 'w') as out:
        for entry in failed:
            out.write(f"failed {entry['set']}\n")
        for entry in sets:
            out.write(f"set {entry['gate']}\n")
            for cell in entry['cone']:
                words = ['cone', cell['name'], cell['cell'], cell['output']]
                for pin, source in cell['pins'].items():
                    words += [pin] + spec_words(source)
                out.write(' '.join(words) + '\n')
            out.write(' '.join(['enable'] + spec_words(entry['enable'])) + '\n')
            for item in entry['flops']:
                out.write(' '.join(['flop', item['flop']] + spec_words(item['d'])) + '\n')


def read_sets(path):
    sets = []
    for line in open(path):
        line = line.split('#', 1)[0].split()
        if line:
            sets.append((line[0], line[1:]))
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--sets', help='gates and their flops; without it, the gates that the reference adds')
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--output', required=True)
    parser.add_argument('--activity', help='net activity of the workload, for the enables\' duty')
    parser.add_argument('--reference', help='synthesis of the patched RTL, whose gates\' enable cones are copied')
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist, read_liberty(args.liberty))
        liberty = netlist.liberty
        reference = Reference(args.reference, liberty, netlist) if args.reference else None
        if args.sets:
            sets = read_sets(args.sets)
        elif reference:
            sets = reference_sets(netlist, reference)
        else:
            raise Fail('neither --sets nor --reference')
        edits = plan(netlist, sets, args.depth, reference)
        if reference:
            print(f'solver checks {reference.prover.checks}')
        duty = {}
        if args.activity:
            for line in open(args.activity):
                match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
                if match:
                    duty[match.group(1).replace('\\[', '[').replace('\\]', ']')] = float(match.group(3))
        for entry in edits['sets']:
            gate = entry['enable']
            names = entry['enable_nets']
            if gate[0] == 'copy':
                cells = collections.Counter(item['data'][1] for item in entry['flops'] if item['data'][0] == 'cell')
                copied = sum(1 for item in entry['flops'] if item['data'][0] == 'copy')
                print(f"set {entry['set']}: {len(entry['flops'])} flops, {len(entry['cone'])} cells copied from the patched RTL "
                      f"for the enable and {copied} next values, new data cells {dict(cells)}")
                continue
            text = gate[1] + ("'" if gate[0] == 'net' and gate[2] else '') if gate[0] == 'net' else \
                f"{gate[1]}({', '.join(f'{pin}={root}' for pin, root in gate[2].items())})"
            share = []
            for name in names:
                driver = netlist.driver.get(name)
                share.append(duty.get(f'{driver[0]}.{driver[1]}') if driver else duty.get(name))
            if gate[0] == 'net' and share[0] is not None:
                entry['duty'] = 1 - share[0] if gate[2] else share[0]
                share = round(entry['duty'], 5)
            cells = collections.Counter(item['data'][1] for item in entry['flops'] if item['data'][0] == 'cell')
            inverted = sum(1 for item in entry['flops'] if item['data'][0] == 'net' and item['data'][2])
            print(f"set {entry['set']}: {len(entry['flops'])} flops, enable {text}, duty {share}, "
                  f"new data cells {dict(cells)}, inverted data {inverted}")
        for entry in edits['failed']:
            print(f"FAIL set {entry['set']} ({entry['flops']} flops): {len(entry['problems'])} problems, such as {entry['problems'][0]}")
        write_edits(resolve(edits), edits['failed'], args.output)
        if edits['failed']:
            return 1
    except Fail as error:
        print(f'FAIL register_gates: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
