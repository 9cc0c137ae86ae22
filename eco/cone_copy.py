#!/usr/bin/env python3
# Functional ECO patch: the changed registers of one instance and their
# fan-in cones, from the synthesized netlists of the frozen and the patched
# RTL, written as a table that eco/eco1.tcl applies to the routed database.

import argparse
import glob
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
VECTORS = 3 * 4096


def lef_directions(patterns):
    directions = defaultdict(dict)
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith('.gz') else open
            macro = pin = None
            with opener(path, 'rt') as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == 'MACRO':
                        macro = words[1]
                    elif words[0] == 'PIN' and macro:
                        pin = words[1]
                    elif words[0] == 'DIRECTION' and macro and pin:
                        directions[macro][pin] = words[1]
    return directions


def liberty_functions(patterns):
    functions = defaultdict(dict)
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith('.gz') else open
            cell = pin = None
            with opener(path, 'rt') as lib:
                for line in lib:
                    match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        functions[cell][pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function, evaluated on integers as bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise ValueError('unparsed function: ' + text)

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def _or(self):
        node = self._and()
        while self._peek() in ('+', '|'):
            self._take()
            node = ('or', node, self._and())
        return node

    def _and(self):
        node = self._xor()
        while self._peek() is not None and self._peek() not in ('+', '|', ')'):
            if self._peek() in ('*', '&'):
                self._take()
            node = ('and', node, self._xor())
        return node

    def _xor(self):
        node = self._not()
        while self._peek() == '^':
            self._take()
            node = ('xor', node, self._not())
        return node

    def _not(self):
        if self._peek() == '!':
            self._take()
            return ('not', self._not())
        token = self._take()
        if token == '(':
            node = self._or()
            self._take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while self._peek() == "'":
            self._take()
            node = ('not', node)
        return node

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return mask if node[1] else 0
        if kind == 'not':
            return self.evaluate(values, mask, node[1]) ^ mask
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right


def leaf_name(name):
    return name[1:] if name.startswith('\\') else name


def register_key(path, name):
    # The register's RTL name: the mapped suffix ($_SDFF_PP0_ and the like)
    # follows the reset and enable style, which the patch may change.
    return path + leaf_name(name).split('$')[0]


class Netlist:
    """One instance's subtree of a hierarchical netlist, flattened."""

    def __init__(self, path, top, instance, directions):
        with open(path) as source:
            self.modules = json.load(source)['modules']
        self.directions = directions
        self.top = self.modules[top]
        self.cells = {}                     # flat name -> (type, {pin: net})
        self.scopes = {}                    # instance path below the instance -> module
        self.parent = {}
        self.boundary = {}                  # net -> (port, bit) of the instance
        self.boundary_names = {}            # net -> top-level names
        self.boundary_constant = {}         # net -> '0' or '1' tied in another instance
        cell = self.top['cells'][instance]
        module = self.modules[cell['type']]
        ports = {}
        for port, bits in cell['connections'].items():
            for index, bit in enumerate(bits):
                ports[(port, index)] = ('top', bit)
        self._flatten(module, instance + '/', ports)
        top_names = defaultdict(list)
        for name, info in self.top['netnames'].items():
            if info.get('hide_name'):
                continue
            width = len(info['bits'])
            for index, bit in enumerate(info['bits']):
                if width == 1:
                    top_names[bit].append(name)
                else:
                    top_names[bit].append('%s[%d]' % (name, index + info.get('offset', 0)))
        # A top-level bit that a child instance ties inside (a constant part
        # of an output) keeps no net of its own name in the flat database.
        self.constant_bits = {}
        for cell_name, top_cell in self.top['cells'].items():
            child = self.modules.get(top_cell['type'])
            if child is None:
                continue
            for port, bits in top_cell['connections'].items():
                info = child['ports'].get(port)
                if info is None or info['direction'] != 'output':
                    continue
                drivers = {}
                for name, inner_cell in child['cells'].items():
                    for pin, pin_bits in inner_cell['connections'].items():
                        if len(pin_bits) == 1 and pin in ('Y', 'H', 'L'):
                            drivers[pin_bits[0]] = inner_cell
                for outer, inner in zip(bits, info['bits']):
                    value = None
                    for _ in range(4):
                        if isinstance(inner, str):
                            value = inner
                            break
                        source = drivers.get(inner)
                        if source is None:
                            break
                        if source['type'].startswith('TIELO'):
                            value = '0'
                        elif source['type'].startswith('TIEHI'):
                            value = '1'
                        elif source['type'].startswith('BUF'):
                            inner = source['connections']['A'][0]
                            continue
                        break
                    if value is not None and not isinstance(outer, str):
                        self.constant_bits[outer] = value
        for (port, index), (scope, bit) in ports.items():
            net = self.find(('top', bit)) if scope == 'top' else None
            if net is not None:
                self.boundary.setdefault(net, (port, index))
                self.boundary_names[net] = top_names.get(bit, [])
                if bit in self.constant_bits:
                    self.boundary_constant[net] = self.constant_bits[bit]
        self._index()

    def find(self, net):
        if isinstance(net, str):
            return net
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if isinstance(a, str):
                a, b = b, a
            self.parent[a] = b

    def _net(self, prefix, bit, ports_in):
        if isinstance(bit, str):
            return 'const' + bit
        return (prefix, bit)

    def _flatten(self, module, prefix, port_nets):
        for port, info in module['ports'].items():
            for index, bit in enumerate(info['bits']):
                outer = port_nets.get((port, index))
                if outer is not None and not isinstance(bit, str):
                    self.union((prefix, bit), outer)
        for name, cell in module['cells'].items():
            if cell['type'] in self.modules:
                self.scopes[prefix + leaf_name(name)] = cell['type']
                child = self.modules[cell['type']]
                child_ports = {}
                for port, bits in cell['connections'].items():
                    for index, bit in enumerate(bits):
                        child_ports[(port, index)] = 'const' + bit if isinstance(bit, str) else (prefix, bit)
                self._flatten(child, prefix + leaf_name(name) + '/', child_ports)
                continue
            pins = {}
            for pin, bits in cell['connections'].items():
                if len(bits) != 1:
                    sys.exit('cone_copy: %s%s pin %s is %d bits wide' % (prefix, name, pin, len(bits)))
                bit = bits[0]
                pins[pin] = 'const' + bit if isinstance(bit, str) else (prefix, bit)
            self.cells[prefix + leaf_name(name)] = [cell['type'], pins]

    def _index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            directions = self.directions.get(kind)
            if directions is None:
                sys.exit('cone_copy: no LEF direction for %s (%s)' % (kind, name))
            for pin in list(pins):
                net = self.find(pins[pin])
                pins[pin] = net
                if directions.get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (kind, pins) in self.cells.items():
            if SEQUENTIAL.match(kind):
                self.registers[register_key('', name)] = name
        self.boundary = {self.find(net): value for net, value in self.boundary.items()}
        self.boundary_names = {self.find(net): value for net, value in self.boundary_names.items()}
        self.boundary_constant = {self.find(net): value for net, value in self.boundary_constant.items()}

    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if isinstance(current, str):
                memo[current] = current
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                port = self.boundary.get(current)
                memo[current] = 'in:%s[%d]' % port if port else 'open'
                stack.pop()
                continue
            cell, pin = source
            kind, pins = self.cells[cell]
            if SEQUENTIAL.match(kind):
                memo[current] = 'reg:%s:%s' % (register_key('', cell), pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p != pin)
            pending = [n for p, n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            text = kind + '|' + pin + '|' + '|'.join('%s=%s' % (p, memo[n]) for p, n in inputs)
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def simulate(self, net, memo, functions, leaf_value):
        """The net's value for random leaf values, one bit per vector."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if isinstance(current, str) or source is None or SEQUENTIAL.match(self.cells[source[0]][0]):
                if isinstance(current, str):
                    key = current
                elif source is None:
                    port = self.boundary.get(current)
                    key = 'in:%s[%d]' % port if port else 'open'
                else:
                    key = 'reg:%s:%s' % (register_key('', source[0]), source[1])
                memo[current] = leaf_value(key)
                stack.pop()
                continue
            cell, pin = source
            kind, pins = self.cells[cell]
            pending = [n for p, n in pins.items() if p != pin and n not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: memo[n] for p, n in pins.items() if p != pin}
            memo[current] = functions[kind][pin].evaluate(values, leaf_value.mask)
            stack.pop()
        return memo[net]

    def register_signature(self, name, memo):
        kind, pins = self.cells[name]
        return '|'.join('%s=%s' % (pin, self.signature(net, memo)) for pin, net in sorted(pins.items())
                        if self.directions[kind].get(pin) != 'OUTPUT')

    def cone(self, name):
        """Gates between the register's inputs and registers or the boundary."""
        kind, pins = self.cells[name]
        gates = set()
        leaves = set()
        stack = [net for pin, net in pins.items() if self.directions[kind].get(pin) != 'OUTPUT' and pin != 'CLK']
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None or SEQUENTIAL.match(self.cells[source[0]][0]):
                leaves.add(net)
                continue
            if source[0] in gates:
                continue
            gates.add(source[0])
            gate_kind, gate_pins = self.cells[source[0]]
            for pin, input_net in gate_pins.items():
                if pin != source[1]:
                    stack.append(input_net)
        return gates, leaves


def safe(text):
    return re.sub(r'[^A-Za-z0-9_]', '_', text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--instance', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, 'toyon_tld', args.instance, directions)
    new = Netlist(args.new, 'toyon_tld', args.instance, directions)

    # CHANGED REGISTERS
    # Synthesis restructures the whole instance after a small change, so
    # registers are compared by function: both netlists are simulated with
    # the same random values on every register output and input, a third
    # of the vectors uniform, a third mostly 0 and a third mostly 1. A
    # register counts as changed when any input pin but the clock differs.
    # A register that reads a new register counts as changed too, because
    # random values rarely reach a deep decode. The equivalence check of
    # sign-off proves the result.
    expressions = {}
    for cell, pins in liberty_functions(args.lib).items():
        expressions[cell] = {pin: Expression(text) for pin, text in pins.items()}

    def leaf_value(key, cache={}):
        if key not in cache:
            if key.startswith('const'):
                cache[key] = leaf_value.mask if key == 'const1' else 0
            else:
                generator = random.Random(key)
                third = VECTORS // 3
                uniform = generator.getrandbits(third)
                low = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
                high = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
                cache[key] = uniform | (low << third) | (high << (2 * third))
        return cache[key]
    leaf_value.mask = (1 << (3 * (VECTORS // 3))) - 1

    for netlist in (old, new):
        for kind, _ in netlist.cells.values():
            if kind not in expressions and not SEQUENTIAL.match(kind):
                sys.exit('cone_copy: no Liberty function for %s' % kind)
    old_memo, new_memo = {}, {}
    changed, added = [], []
    reclocked = {}
    new_registers = {name for key, name in new.registers.items() if key not in old.registers}
    for key, name in sorted(new.registers.items()):
        if key not in old.registers:
            added.append(name)
            continue
        old_name = old.registers[key]
        new_pins = new.cells[name][1]
        old_pins = old.cells[old_name][1]
        new_clock = new.boundary.get(new_pins.get('CLK'))
        if new_clock != old.boundary.get(old_pins.get('CLK')):
            if new_clock is None:
                sys.exit('cone_copy: %s is not clocked from an input of %s' % (name, args.instance))
            reclocked[name] = new_clock[0]
        reads_new = any(new.driver.get(net, ('',))[0] in new_registers for net in new.cone(name)[1])
        if reads_new:
            changed.append(name)
            continue
        for pin in sorted(new_pins):
            if pin == 'CLK' or directions[new.cells[name][0]].get(pin) == 'OUTPUT':
                continue
            if pin not in old_pins or (new.simulate(new_pins[pin], new_memo, expressions, leaf_value)
                                       != old.simulate(old_pins[pin], old_memo, expressions, leaf_value)):
                changed.append(name)
                break
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit('cone_copy: registers removed by the patch: %s' % ' '.join(removed))
    if not changed and not added:
        sys.exit('cone_copy: the patch changes no register')

    # CONES
    gates = set()
    leaves = set()
    fed = defaultdict(set)                  # copied gate -> registers it feeds
    for name in changed + added:
        cone_gates, cone_leaves = new.cone(name)
        gates |= cone_gates
        leaves |= cone_leaves
        for gate in cone_gates:
            fed[gate].add(name)
    copied = gates | set(added)

    # NETS
    # A leaf is the output of a register that stays, an input of the
    # instance, or a constant. Nets that copied cells drive are new.
    net_names = {}
    lines = []
    for net in sorted(leaves, key=str):
        source = new.driver.get(net)
        if isinstance(net, str):
            sys.exit('cone_copy: constant %s in a copied cone; the table has no tie cells' % net)
        if source is not None and source[0] not in copied:
            register = register_key('', source[0])
            net_names[net] = 'old:' + register + ':' + source[1]
            lines.append(['leaf_register', net_names[net], register, source[1]])
        elif source is None:
            # The flat database names a net after one of its aliases, which
            # need not be this top-level name, so the pins that read the same
            # input of the instance in the frozen netlist are given as well.
            # A constant that another instance ties is found through them
            # too, on the tie cell that the frozen cone used, and only
            # without such a pin does the copy get a tie cell of its own.
            names = new.boundary_names.get(net)
            port = new.boundary.get(net)
            if not names or port is None:
                sys.exit('cone_copy: leaf net %s has no driver and no top-level name' % (net,))
            readers = []
            for old_net, old_port in old.boundary.items():
                if old_port == port:
                    readers = ['pin:%s:%s' % (cell, pin) for cell, pin in sorted(old.loads.get(old_net, []))]
            if net in new.boundary_constant and not readers:
                net_names[net] = 'tie:%s:%s' % (new.boundary_constant[net], port[0])
                lines.append(['leaf_constant', net_names[net], new.boundary_constant[net]])
                continue
            net_names[net] = 'top:' + names[0]
            lines.append(['leaf_net', net_names[net]] + names + readers[:4])
    serial = 0
    for cell in sorted(copied):
        kind, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if directions[kind].get(pin) == 'OUTPUT':
                serial += 1
                net_names[net] = 'new:%s/%snet%d' % (args.instance, args.prefix, serial)
                lines.append(['net', net_names[net]])

    # ANCHORS
    # The registers that place a copied cell: those whose cone it is in, or,
    # for a cell that feeds only new registers, the registers that it reads.
    # A cell with neither takes the anchors of the copied cells beside it.
    anchors = {}
    for cell in copied:
        kind, pins = new.cells[cell]
        names = {register_key('', r) for r in fed.get(cell, ()) if r not in added}
        if not names:
            inputs = [net for pin, net in pins.items()
                      if directions[kind].get(pin) != 'OUTPUT' and pin != 'CLK']
            names = {net_names[n].split(':')[1] for n in inputs if net_names.get(n, '').startswith('old:')}
        anchors[cell] = names
    neighbours = defaultdict(set)
    for cell in copied:
        for net in new.cells[cell][1].values():
            source = new.driver.get(net)
            if source and source[0] in copied and source[0] != cell:
                neighbours[cell].add(source[0])
                neighbours[source[0]].add(cell)
    while any(not names for names in anchors.values()):
        progress = False
        for cell in sorted(copied):
            if not anchors[cell]:
                names = set().union(*(anchors[n] for n in neighbours[cell]))
                if names:
                    anchors[cell] = names
                    progress = True
        if not progress:
            sys.exit('cone_copy: no register places ' + ' '.join(c for c in copied if not anchors[c]))

    # CELLS
    for cell in sorted(copied):
        kind, pins = new.cells[cell]
        if cell in added:
            clock = new.boundary.get(pins['CLK'])
            if clock is None:
                sys.exit('cone_copy: new register %s is not clocked from an input of %s' % (cell, args.instance))
            lines.append(['register', cell, kind, clock[0]])
        else:
            lines.append(['cell', '%s/%s%s' % (args.instance, args.prefix, safe(cell[len(args.instance) + 1:])), kind])
        name = lines[-1][1]
        for pin, net in sorted(pins.items()):
            if pin == 'CLK' and cell in added:
                continue
            if net not in net_names:
                sys.exit('cone_copy: %s pin %s is on net %s, which is neither copied nor a leaf' % (cell, pin, net))
            lines.append(['pin', name, pin, net_names[net]])
        lines.append(['anchor', name] + sorted(anchors[cell]))
    for name in changed:
        kind, pins = new.cells[name]
        lines.append(['drive', register_key('', name), net_names[pins['D']]])

    for name, clock in sorted(reclocked.items()):
        lines.append(['clock', register_key('', name), clock])

    # MODULE INSTANCES
    # First in the table, because a new register may need one
    lines[0:0] = [['scope', path, module] for path, module in sorted(new.scopes.items())]

    # CLOCK PEERS
    # The registers that stay, by the input of the instance that clocks them
    for key, name in sorted(new.registers.items()):
        if name in added or name in reclocked:
            continue
        clock = new.boundary.get(new.cells[name][1].get('CLK'))
        if clock is not None:
            lines.append(['peer', clock[0], key])

    with open(args.out, 'w') as table:
        for line in lines:
            table.write(' '.join(line) + '\n')
    print('cone_copy: %d registers changed, %d added, %d gates copied, %d leaf nets'
          % (len(changed), len(added), len(gates), len(leaves)))
    print('cone_copy: changed ' + ' '.join(register_key('', n) for n in changed))
    print('cone_copy: added ' + ' '.join(register_key('', n) for n in added))
    print('cone_copy: clock changed ' + ' '.join('%s (%s)' % (register_key('', n), c) for n, c in sorted(reclocked.items())))


if __name__ == '__main__':
    main()
