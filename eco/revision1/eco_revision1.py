#!/usr/bin/env python3
"""Metal revision 1: find the change's connections on a routed block and write them as edits.

Reads the routed DEF of a block level and the kit's Liberty files, and plans the two changes of
metal revision 1 on the spare cells of the base layers:

1. the lost-window count (u_snapshot_sync.lost_count) restarts when the core applies a commit:
   each pin of the count's own next-state logic that takes the synchronized core reset takes
   instead the reset and-ed with the inverse of the commit's apply, in the same polarity;
2. REVISION at 0x21 reads 0x01: the read's address decoded as 0x21 and gated by the read replace
   is or-ed into the next state of bit 0 of the byte that the ring node loads.

Nets are found by function, not by name: a bit-parallel simulation of the netlist from random
register states (biased so that the ring node's read addresses fall near 0x21 and reads replace
often) gives each net a signature, which is matched against the wanted functions of the registers.
The edits name only spare cells, which are taken nearest first by function. The equivalence proof
of the patched netlist against the patched RTL is the check; the plan is also simulated here
before it is written.

Writes a Tcl file of edits for the layout session and a plan record. Exits non-zero when a wanted
net is missing or the spare groups in reach cannot hold the change.
"""

import argparse
import collections
import gzip
import math
import random
import re
import sys

LANES = 2048
REACH_UM = 40.0


# Reading the layout
def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    comps = {}
    nets = {}
    units = 1000
    section = None
    current = None
    in_conn = False
    with open(path) as f:
        for line in f:
            s = line.strip()
            if s.startswith('UNITS DISTANCE MICRONS'):
                units = int(s.split()[3])
            if s.startswith('COMPONENTS '):
                section = 'comp'
                continue
            if s.startswith('NETS '):
                section = 'nets'
                continue
            if s.startswith('END '):
                section = None
                continue
            if section == 'comp' and s.startswith('- '):
                m = re.match(r'- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', s)
                if m:
                    comps[unescape(m.group(1))] = (m.group(2), int(m.group(3)), int(m.group(4)))
            elif section == 'nets':
                if s.startswith('- '):
                    current = unescape(s.split()[1])
                    nets[current] = []
                    in_conn = True
                    s = s[2 + len(s.split()[1]):]
                if in_conn and current is not None:
                    head = s.split('+', 1)[0]
                    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head):
                        nets[current].append((unescape(inst), pin))
                    if '+' in s or s.endswith(';'):
                        in_conn = False
    return comps, nets, units


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            text = f.read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = block(text, m.end())
            sequential = re.search(r'\n\s*(ff|latch|statetable)\s*\(', body) is not None
            pins = {}
            for pm in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pb = block(body, pm.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)', pb)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pb)
                pins[pm.group(1)] = (direction.group(1) if direction else None,
                                     function.group(1) if function else None)
            cells[m.group(1)] = (sequential, pins)
    return cells


def block(text, start):
    depth = 1
    i = start
    while depth:
        c = text[i]
        if c == '{':
            depth += 1
        elif c == '}':
            depth -= 1
        i += 1
    return text[start:i]


def compile_function(expr):
    body = expr.replace('!', '~').replace('*', '&').replace('+', '|')
    body = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', body)
    return eval('lambda v, M: (' + body + ') & M')


# Netlist simulation
class Netlist:
    def __init__(self, comps, nets, lib, lanes, seed):
        self.comps = comps
        self.nets = nets
        self.lib = lib
        self.mask = (1 << lanes) - 1
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, conns in nets.items():
            for inst, pin in conns:
                if inst == 'PIN':
                    continue
                self.pins[inst][pin] = net
                master = comps[inst][0] if inst in comps else None
                direction = self.lib.get(master, (True, {}))[1].get(pin, (None, None))[0]
                if direction == 'output':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.state = {}
        self.values = {}
        self.functions = {}

    def master(self, inst):
        return self.comps[inst][0]

    def register(self, prefix, width=None):
        names = [prefix + '$'] if width is None else [f'{prefix}[{b}]$' for b in range(width)]
        found = []
        for name in names:
            insts = [i for i in self.comps if i.startswith(name)]
            if len(insts) != 1:
                sys.exit(f'eco: register {name} matches {len(insts)} instances')
            found.append(insts[0])
        return found

    def set_register(self, insts, values):
        for b, inst in enumerate(insts):
            self.state[inst] = pack([(v >> b) & 1 for v in values])

    def get_register(self, insts):
        for inst in insts:
            self.state.setdefault(inst, self.rng.getrandbits(self.lanes))
        return [sum(((self.state[inst] >> lane) & 1) << b for b, inst in enumerate(insts))
                for lane in range(self.lanes)]

    def value(self, net):
        stack = [net]
        while stack:
            x = stack[-1]
            if x in self.values:
                stack.pop()
                continue
            if x not in self.driver:
                self.values[x] = self.rng.getrandbits(self.lanes)
                stack.pop()
                continue
            inst, pin = self.driver[x]
            master = self.master(inst)
            sequential, pins = self.lib.get(master, (True, {}))
            function = pins.get(pin, (None, None))[1]
            if master not in self.lib or function is None:
                self.values[x] = self.rng.getrandbits(self.lanes)
            elif sequential:
                state = self.state.setdefault(inst, self.rng.getrandbits(self.lanes))
                self.values[x] = (~state & self.mask) if function == 'IQN' else \
                    state if function == 'IQ' else self.rng.getrandbits(self.lanes)
            else:
                inputs = [p for p, (d, _) in pins.items() if d == 'input']
                conn = self.pins[inst]
                need = [conn[p] for p in inputs if p in conn and conn[p] not in self.values]
                if need:
                    stack.extend(need)
                    continue
                v = {p: self.values[conn[p]] if p in conn else 0 for p in inputs}
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function)
                self.values[x] = self.functions[key](v, self.mask)
            stack.pop()
        return self.values[net]

    def simulate(self):
        for net in self.driver:
            self.value(net)
        by_signature = collections.defaultdict(list)
        for net, v in self.values.items():
            if net in self.driver:
                by_signature[v].append(net)
        return by_signature


def pack(bits):
    return sum((b & 1) << lane for lane, b in enumerate(bits))


# Spare cells
class Spares:
    def __init__(self, comps, nets, netlist, units):
        self.units = units
        self.free = collections.defaultdict(list)
        self.ties = {}
        for net, conns in nets.items():
            if re.match(r'spare_\d+_tie_\d+$', net):
                for inst, pin in conns:
                    self.ties[(inst, pin)] = net
        for inst, (master, x, y) in comps.items():
            m = re.match(r'spare_(\d+)_(\d+)_(\w+)$', inst)
            if not m or master.startswith(('TIE', 'SDF')):
                continue
            pins = netlist.pins[inst]
            inputs = [p for p, (d, _) in netlist.lib[master][1].items() if d == 'input']
            outputs = [p for p, (d, _) in netlist.lib[master][1].items() if d == 'output']
            if any(pins.get(p) not in self.tie_nets(inst) for p in inputs) or \
                    any(p in pins for p in outputs):
                continue
            function = re.sub(r'x[\dp]+$', '', m.group(3))
            self.free[function].append((inst, master, x, y, int(m.group(1))))
        self.used = []

    def tie_nets(self, inst):
        return {net for (i, _), net in self.ties.items() if i == inst}

    def take(self, function, at, purpose):
        pool = self.free.get(function, [])
        if not pool:
            return None
        pool.sort(key=lambda s: abs(s[2] - at[0]) + abs(s[3] - at[1]))
        if (abs(pool[0][2] - at[0]) + abs(pool[0][3] - at[1])) / self.units > REACH_UM:
            return None
        inst, master, x, y, group = pool.pop(0)
        distance = (abs(x - at[0]) + abs(y - at[1])) / self.units
        self.used.append((inst, master, group, distance, purpose))
        return inst, master

    def nearest(self, function, at):
        pool = self.free.get(function, [])
        if not pool:
            return math.inf
        return min(abs(s[2] - at[0]) + abs(s[3] - at[1]) for s in pool) / self.units


# Edits
class Edits:
    def __init__(self, netlist, spares, prefix):
        self.netlist = netlist
        self.spares = spares
        self.prefix = prefix
        self.lines = []
        self.new_nets = []
        self.changed = set()
        self.count = 0
        self.model = {}

    def net(self, purpose):
        self.count += 1
        name = f'{self.prefix}_{purpose}_{self.count}'
        self.new_nets.append(name)
        self.lines.append(f'eco_net {name}')
        self.changed.add(name)
        return name

    def connect(self, inst, pin, net):
        old = self.netlist.pins[inst].get(pin)
        if old:
            self.changed.add(old)
        self.changed.add(net)
        self.lines.append(f'eco_connect {{{inst}}} {pin} {{{net}}}')

    def gate(self, function, inputs, at, purpose):
        """One spare gate of FUNCTION on INPUTS (pin: net or None to leave tied); returns its output net."""
        taken = self.spares.take(function, at, purpose)
        if taken is None:
            sys.exit(f'eco: no free spare {function} within {REACH_UM:.0f} um for {purpose}, after '
                     f'{len(self.spares.used)} spare cells planned: the groups in reach cannot hold the change')
        inst, master = taken
        out = self.net(purpose)
        pins = self.netlist.lib[master][1]
        output = [p for p, (d, _) in pins.items() if d == 'output'][0]
        for pin, net in inputs.items():
            if net is not None:
                self.connect(inst, pin, net)
        self.connect(inst, output, out)
        # Model of the new net, for the plan's own simulation
        v = {p: (self.netlist.values[n] if n is not None else 0) for p, n in inputs.items()}
        for p, (d, _) in pins.items():
            v.setdefault(p, 0)
        self.netlist.values[out] = compile_function(pins[output][1])(v, self.netlist.mask)
        return out


# AND of literals on spare gates
# A literal is (net, polarity): the net carries the literal when the polarity is true, and its
# inverse otherwise. Two literals of the same polarity are joined by one gate, cheapest first.
JOINS = [
    (False, 'NOR2', ('A', 'B'), True),
    (True, 'AND2', ('A', 'B'), True),
    (True, 'AO22', ('A1', 'A2'), True),
    (True, 'NAND2', ('A', 'B'), False),
    (True, 'AOI21', ('A1', 'A2'), False),
    (False, 'OR2', ('A', 'B'), False),
]


def and_tree(literals, edits, at, purpose):
    items = list(literals)
    while len(items) > 1:
        # The nearest gate that joins two literals of one polarity
        joins = []
        for polarity, function, pins, result in JOINS:
            same = [i for i in items if i[1] == polarity]
            if len(same) >= 2:
                joins.append((edits.spares.nearest(function, at), function, pins, result, same[0], same[1]))
        joins.sort(key=lambda j: j[0])
        if joins and joins[0][0] <= REACH_UM:
            _, function, pins, result, a, b = joins[0]
            out = edits.gate(function, {pins[0]: a[0], pins[1]: b[0]}, at, purpose)
            items.remove(a)
            items.remove(b)
            items.append((out, result))
            continue
        odd = [i for i in items if not i[1]] or items
        a = odd[0]
        out = edits.gate('INV', {'A': a[0]}, at, purpose)
        items.remove(a)
        items.append((out, not a[1]))
    net, polarity = items[0]
    if not polarity:
        net = edits.gate('INV', {'A': net}, at, purpose)
    return net


def find(by_signature, signature, mask, name):
    positive = by_signature.get(signature, [])
    negative = by_signature.get(~signature & mask, [])
    if not positive and not negative:
        return None
    return positive, negative


def main():
    global REACH_UM
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--reach', type=float, default=40.0, help='farthest spare cell taken, in um')
    args = parser.parse_args()
    REACH_UM = args.reach

    comps, nets, units = read_def(args.def_file)
    lib = read_liberty(args.liberty)
    netlist = Netlist(comps, nets, lib, LANES, args.seed)
    rng = random.Random(args.seed + 1)
    record = []

    # Ring node state, biased so that reads replace often and address 0x1e to 0x23
    write_start = netlist.register('u_ring_node.write_start', 8)
    byte_index = netlist.register('u_ring_node.byte_index', 4)
    frame_last = netlist.register('u_ring_node.frame_last', 3)
    flags = {name: netlist.register(f'u_ring_node.{name}') for name in
             ('receive_valid', 'in_frame', 'frame_match', 'frame_write')}
    addresses = [rng.choice([0x1e, 0x1f, 0x20, 0x21, 0x21, 0x22, 0x23, 0xa1, 0x61, 0x31, 0x29, 0x25, 0x01])
                 if rng.random() < 0.7 else rng.randrange(256) for _ in range(LANES)]
    index = [rng.randrange(8) for _ in range(LANES)]
    netlist.set_register(byte_index, [(d + 2 + (8 if rng.random() < 0.1 else 0)) & 15 for d in index])
    netlist.set_register(write_start, [(a - d) & 255 for a, d in zip(addresses, index)])
    netlist.set_register(frame_last, [rng.randrange(8) if rng.random() < 0.3 else 7 for _ in range(LANES)])
    for name, insts in flags.items():
        netlist.set_register(insts, [int(rng.random() < (0.2 if name == 'frame_write' else 0.85))
                                     for _ in range(LANES)])

    by_signature = netlist.simulate()
    mask = netlist.mask

    ws = netlist.get_register(write_start)
    bi = netlist.get_register(byte_index)
    fl = netlist.get_register(frame_last)
    f = {name: netlist.get_register(insts) for name, insts in flags.items()}
    data_index = [(b - 2) & 15 for b in bi]
    address = [(w + (d & 7)) & 255 for w, d in zip(ws, data_index)]
    replace = [int(f['receive_valid'][i] and f['in_frame'][i] and bi[i] >= 2 and data_index[i] <= fl[i]
                   and f['frame_match'][i] and not f['frame_write'][i]) for i in range(LANES)]
    revision = pack([int(a == 0x21 and r) for a, r in zip(address, replace)])

    edits = Edits(netlist, Spares(comps, nets, netlist, units), 'eco1')

    # Change 1: the lost count's clear
    reset = netlist.register('u_core_reset_sync.rst_n')[0]
    family = {netlist.pins[reset]['QN']: False}
    todo = list(family)
    while todo:
        net = todo.pop()
        for inst, pin in netlist.loads[net]:
            master = netlist.master(inst)
            if pin == 'A' and master.startswith(('INV', 'BUF')):
                out = netlist.pins[inst]['Y']
                family[out] = family[net] ^ master.startswith('INV')
                todo.append(out)
    counts = netlist.register('u_snapshot_sync.lost_count', 8)
    count_set = set(counts)
    cone = set()
    stack = [netlist.pins[r]['D'] for r in counts]
    while stack:
        net = stack.pop()
        if net in family or net not in netlist.driver:
            continue
        inst, _ = netlist.driver[net]
        master = netlist.master(inst)
        if inst in cone or lib.get(master, (True, {}))[0] or master not in lib:
            continue
        cone.add(inst)
        for pin, (d, _) in lib[master][1].items():
            if d == 'input' and pin in netlist.pins[inst]:
                stack.append(netlist.pins[inst][pin])
    reset_pins = [(inst, pin, net, family[net]) for inst in sorted(cone)
                  for pin, net in netlist.pins[inst].items()
                  if net in family and lib[netlist.master(inst)][1][pin][0] == 'input']
    if not reset_pins:
        sys.exit('eco: the lost count takes no reset pin')
    for inst, pin, net, _ in reset_pins:
        for out_pin, (d, _) in lib[netlist.master(inst)][1].items():
            if d != 'output':
                continue
            reach = [netlist.pins[inst][out_pin]]
            seen = set()
            while reach:
                n = reach.pop()
                for load, load_pin in netlist.loads[n]:
                    if load in count_set and load_pin == 'D':
                        continue
                    if load not in cone:
                        sys.exit(f'eco: {inst} takes the reset and also feeds {load}, outside the lost count')
                    if load not in seen:
                        seen.add(load)
                        reach.extend(netlist.pins[load][p] for p, (dd, _) in lib[netlist.master(load)][1].items()
                                     if dd == 'output')
    rst_n = netlist.get_register([reset])
    request = netlist.get_register(netlist.register('u_commit_sync.u_request_sync.q'))
    acknowledge = netlist.get_register(netlist.register('u_commit_sync.commit_acknowledge'))
    travel = netlist.get_register(netlist.register('u_commit_sync.travel_active'))
    apply_sig = pack([int(r and q != a and not t) for r, q, a, t in zip(rst_n, request, acknowledge, travel)])
    hit = find(by_signature, apply_sig, mask, 'apply')
    if hit is None:
        sys.exit('eco: no net carries the commit apply')
    xs = [c[1] for c in (comps[i] for i, *_ in reset_pins)]
    ys = [c[2] for c in (comps[i] for i, *_ in reset_pins)]
    centre = (sum(xs) // len(xs), sum(ys) // len(ys))

    def nearest_net(candidates):
        def distance(net):
            inst = netlist.driver[net][0]
            return abs(comps[inst][1] - centre[0]) + abs(comps[inst][2] - centre[1])
        return min(candidates, key=distance)
    positive_pins = [p for p in reset_pins if p[3]]
    negative_pins = [p for p in reset_pins if not p[3]]
    reset_positive = collections.Counter(p[2] for p in positive_pins).most_common(1)[0][0] if positive_pins else \
        nearest_net([n for n, pol in family.items() if pol])
    reset_negative = collections.Counter(p[2] for p in negative_pins).most_common(1)[0][0] if negative_pins else \
        nearest_net([n for n, pol in family.items() if not pol])
    record.append(f'lost count: {len(cone)} gates in its next state, {len(reset_pins)} reset pins: ' +
                  ', '.join(f'{i}/{p} on {n}' for i, p, n, _ in reset_pins))
    record.append(f'apply: {hit[0][:4]} and inverted {hit[1][:4]}')
    # Clear inactive: reset high and no apply; clear active: its inverse
    # The apply is taken where the logic drives it, ahead of its buffers, since its loads are timed
    # at the core clock.
    def earliest(candidates):
        logic = [n for n in candidates if not netlist.master(netlist.driver[n][0]).startswith(('BUF', 'INV'))]
        return nearest_net(logic or candidates)
    apply_net = earliest(hit[0] + hit[1])
    root = netlist.driver[apply_net][0]
    record.append(f'apply taken from {apply_net}, driven by {root}')
    # A spare buffer beside the apply's driver takes the wire to the gates, whose load would
    # otherwise slow the apply on its own critical paths
    apply_buffered = edits.gate('BUF', {'A': apply_net}, comps[root][1:], 'apply')
    if apply_net in hit[1]:
        hit[1].append(apply_buffered)
    else:
        hit[0].append(apply_buffered)
    apply_net = apply_buffered
    if apply_net in hit[1]:
        keep = edits.gate('AND2', {'A': reset_positive, 'B': apply_net}, centre, 'lost_clear_n')
        if negative_pins:
            clear = edits.gate('NAND2', {'A': reset_positive, 'B': apply_net}, centre, 'lost_clear')
    else:
        keep = edits.gate('NOR2', {'A': reset_negative, 'B': apply_net}, centre, 'lost_clear_n')
        if negative_pins:
            clear = edits.gate('OR2', {'A': reset_negative, 'B': apply_net}, centre, 'lost_clear')
    expect_keep = pack([int(r and not (q != a and not t)) for r, q, a, t in zip(rst_n, request, acknowledge, travel)])
    if netlist.values[keep] != expect_keep:
        sys.exit('eco: the planned clear does not match reset and apply')
    for inst, pin, net, polarity in reset_pins:
        edits.connect(inst, pin, keep if polarity else clear)

    # Change 2: REVISION
    forward = netlist.register('u_ring_node.forward_data', 1)[0]
    at = comps[forward][1:]
    old_next = netlist.pins[forward]['D']
    literals = []
    found = find(by_signature, pack(replace), mask, 'replace')
    if found is None:
        sys.exit('eco: no net carries the read replace')
    literals.append((found[0][0], True) if found[0] else (found[1][0], False))
    record.append(f'replace: {literals[-1]}')
    # The longest run of high address bits that one net decodes, then single bits
    low = 8
    for lo in range(1, 8):
        sig = pack([int((a >> lo) == (0x21 >> lo)) for a in address])
        hit = find(by_signature, sig, mask, f'address[7:{lo}]')
        if hit:
            literals.append((hit[0][0], True) if hit[0] else (hit[1][0], False))
            record.append(f'address[7:{lo}] == {0x21 >> lo:#x}: {literals[-1]}')
            low = lo
            break
    for k in range(low):
        bit = (0x21 >> k) & 1
        sig = pack([int(((a >> k) & 1) == bit) for a in address])
        hit = find(by_signature, sig, mask, f'address[{k}]')
        if hit is None:
            sys.exit(f'eco: no net carries read address bit {k}: the decode needs more spare gates than the plan allows')
        literals.append((hit[0][0], True) if hit[0] else (hit[1][0], False))
        record.append(f'address[{k}] == {bit}: {literals[-1]}')
    decode = and_tree(literals, edits, at, 'revision')
    if netlist.values[decode] != revision:
        sys.exit('eco: the planned decode of 0x21 does not match the read of REVISION')
    new_next = edits.gate('OR2', {'A': old_next, 'B': decode}, at, 'revision')
    edits.connect(forward, 'D', new_next)
    record.append(f'forward_data[0]: next state {old_next} or-ed with the decode into {new_next}')

    # Write the edits and the plan
    changed = sorted(edits.changed)
    with open(args.tcl, 'w') as out:
        out.write('# Metal revision 1: edits planned by flow/scripts/eco_revision1.py from the base layout\n')
        out.write('\n'.join(edits.lines) + '\n')
        out.write('set eco_changed_nets {\n' + ''.join(f'    {{{n}}}\n' for n in changed) + '}\n')
    with open(args.record, 'w') as out:
        out.write('# Metal revision 1 plan\n')
        out.write('\n'.join(record) + '\n')
        out.write('# spare cells used: instance, cell, group, distance from the change (um), purpose\n')
        for inst, master, group, distance, purpose in edits.spares.used:
            out.write(f'spare {inst} {master} group {group} {distance:.1f} um {purpose}\n')
        out.write(f'# nets changed: {len(changed)}\n')
        for n in changed:
            out.write(f'net {n} {len(nets.get(n, []))} pins before\n')
    print(f'eco plan: {len(edits.spares.used)} spare cells, {len(changed)} nets changed, '
          f'farthest spare {max(u[3] for u in edits.spares.used):.1f} um')


if __name__ == '__main__':
    main()
