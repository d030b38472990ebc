#!/usr/bin/env python3
"""Splice the next-state cones of chosen registers from one gate-level netlist into another.

A functional change made in metal keeps almost all of the base layout's logic. Its reference
netlist is the base synthesis with the changed registers' fan-in cones taken from a synthesis of
the changed RTL: every register whose instance name matches an --register pattern gets, on each
input pin but its clock, the cone that drives that pin in the changed netlist. A cone runs back
through combinational cells and ends at input ports, register and macro outputs and clock-gate
outputs, which are matched to the base netlist by name. Cells of the base netlist that then drive
nothing are removed. Both netlists must be flat, hold the same registers and macros, and give the
spliced registers the same clock.

    splice_cones.py --lib A.lib [--lib B.lib.gz ...] --register 'u_regs.*' \
        BASE.v CHANGED.v OUT.v

Stops with an error, and writes nothing, when a pattern matches no register, when the registers or
macros of the two netlists differ, when a clock differs, or when a cone reaches a net that has no
counterpart in the base netlist.
"""
import argparse
import fnmatch
import gzip
import re
import sys

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
STATE_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*"?true"?')


class SpliceError(Exception):
    pass


def read_liberty(paths):
    """Returns {cell: {"pins": {pin: direction}, "state": bool, "clocks": set}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                m = CELL_RE.match(line)
                if m:
                    cell = cells.setdefault(m.group(1), {'pins': {}, 'state': False, 'clocks': set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                m = PIN_RE.match(line)
                if m:
                    pin = m.group(2)
                    continue
                m = DIRECTION_RE.match(line)
                if m and pin is not None:
                    cell['pins'][pin] = m.group(1)
                    continue
                if CLOCK_RE.match(line) and pin is not None:
                    cell['clocks'].add(pin)
                    continue
                if STATE_RE.search(line):
                    cell['state'] = True
    return cells


TOKEN_RE = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    return TOKEN_RE.findall(text)


class Netlist:
    """A flat structural Verilog module: declarations kept as text, instances parsed."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        starts = [m.start() for m in re.finditer(r'^\s*module\b', text, flags=re.M)]
        if len(starts) != 1:
            raise SpliceError(f'{path}: expected one module, found {len(starts)}')
        self.declarations = []   # (kind, text, names)
        self.instances = {}      # name -> {"cell": str, "pins": {pin: [net, ...]}}
        self.order = []
        body = text[starts[0]:]
        statements = self._statements(tokens(body))
        header = statements.pop(0)
        if header[0] != 'module':
            raise SpliceError(f'{path}: no module header')
        self.header = header
        for statement in statements:
            head = statement[0]
            if head == 'endmodule':
                continue
            if head in ('input', 'output', 'inout', 'wire'):
                names = self._strip_range(statement[1:])
                self.declarations.append((head, statement, names))
            elif head == 'assign':
                raise SpliceError(f'{path}: assign statements are not handled')
            else:
                self._instance(statement)

    @staticmethod
    def _strip_range(items):
        names, depth = [], 0
        for t in items:
            if t == '[':
                depth += 1
            elif t == ']':
                depth -= 1
            elif depth == 0 and t not in (',', ';'):
                names.append(t)
        return names

    @staticmethod
    def _statements(toks):
        out, current = [], []
        for t in toks:
            if t == 'endmodule':
                if current:
                    raise SpliceError('unterminated statement before endmodule')
                out.append(['endmodule'])
                continue
            current.append(t)
            if t == ';':
                out.append(current)
                current = []
        if current:
            raise SpliceError('unterminated statement at end of file')
        return out

    @staticmethod
    def _net_list(toks):
        """Net references of one connection: a net, a bit, or a concatenation."""
        nets, i = [], 0
        items = toks[1:-1] if toks and toks[0] == '{' else toks
        if toks and toks[0] == '{' and toks[-1] != '}':
            raise SpliceError(f'bad concatenation: {" ".join(toks)}')
        while i < len(items):
            t = items[i]
            if t == ',':
                i += 1
                continue
            if i + 1 < len(items) and items[i + 1] == '[':
                if i + 3 >= len(items) or items[i + 3] != ']':
                    raise SpliceError(f'part selects are not handled: {" ".join(items)}')
                nets.append(f'{t} [{items[i + 2]}]' if t.startswith('\\') else f'{t}[{items[i + 2]}]')
                i += 4
                continue
            if "'" in t:
                raise SpliceError(f'constants are not handled: {t}')
            nets.append(t)
            i += 1
        return nets

    def _instance(self, st):
        cell, name = st[0], st[1]
        if st[2] != '(' or st[-2] != ')' or st[-1] != ';':
            raise SpliceError(f'{self.path}: cannot read instance {name}')
        pins, inner, i = {}, st[3:-2], 0
        while i < len(inner):
            if inner[i] == ',':
                i += 1
                continue
            if inner[i] != '.':
                raise SpliceError(f'{self.path}: {name}: only named connections are handled')
            pin = inner[i + 1]
            if inner[i + 2] != '(':
                raise SpliceError(f'{self.path}: {name}.{pin}: cannot read connection')
            depth, j = 1, i + 3
            while depth:
                if inner[j] == '(':
                    depth += 1
                elif inner[j] == ')':
                    depth -= 1
                j += 1
            pins[pin] = self._net_list(inner[i + 3:j - 1])
            i = j
        key = self.plain(name)
        if key in self.instances:
            raise SpliceError(f'{self.path}: instance {key} appears twice')
        self.instances[key] = {'cell': cell, 'pins': pins, 'token': name}
        self.order.append(key)

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith('\\') else name

    def ports(self, kind):
        return {n for k, _, names in self.declarations if k == kind for n in names}


def classify(netlist, lib):
    """Per instance: "state" (register, macro or clock gate) or "logic"; and the drivers of nets."""
    drivers, kinds = {}, {}
    for name in netlist.order:
        inst = netlist.instances[name]
        cell = lib.get(inst['cell'])
        if cell is None:
            raise SpliceError(f'{netlist.path}: cell {inst["cell"]} of {name} is in no Liberty file')
        kinds[name] = 'state' if cell['state'] or inst['cell'].startswith('fakeram') else 'logic'
        for pin, nets in inst['pins'].items():
            direction = cell['pins'].get(pin)
            if direction is None:
                raise SpliceError(f'{netlist.path}: {name}: pin {pin} is not in {inst["cell"]}')
            if direction == 'output':
                for bit, net in enumerate(reversed(nets)):
                    if net in drivers:
                        raise SpliceError(f'{netlist.path}: net {net} has two drivers')
                    drivers[net] = (name, pin, bit)
    return drivers, kinds


def port_bits(netlist, kind):
    """Names of every bit of the ports of one direction, as connections write them."""
    bits = set()
    for k, st, _ in netlist.declarations:
        if k != kind:
            continue
        items = st[1:-1]
        if items and items[0] == '[':
            hi, lo = int(items[1]), int(items[3])
            for n in Netlist._strip_range(items):
                for b in range(min(hi, lo), max(hi, lo) + 1):
                    bits.add(f'{n} [{b}]' if n.startswith('\\') else f'{n}[{b}]')
        else:
            bits.update(Netlist._strip_range(items))
    return bits


def splice(base, changed, lib, patterns):
    base_drivers, base_kinds = classify(base, lib)
    new_drivers, new_kinds = classify(changed, lib)
    base_state = {n for n, k in base_kinds.items() if k == 'state'}
    new_state = {n for n, k in new_kinds.items() if k == 'state'}
    registers = {n for n in base_state if lib[base.instances[n]['cell']]['state']
                 and not base.instances[n]['cell'].startswith('fakeram')}
    # Clock gates may be numbered differently; registers and macros must match by name.
    gate_cells = {n for n in base_state | new_state
                  if 'ICG' in (base.instances.get(n) or changed.instances.get(n))['cell']}
    only_base = sorted((base_state - new_state) - gate_cells)
    only_new = sorted((new_state - base_state) - gate_cells)
    if only_base or only_new:
        raise SpliceError('registers or macros differ: only in the base ' + ', '.join(only_base[:8])
                          + '; only in the changed netlist ' + ', '.join(only_new[:8]))
    chosen = sorted(n for n in registers if any(fnmatch.fnmatchcase(n, p) for p in patterns))
    for p in patterns:
        if not any(fnmatch.fnmatchcase(n, p) for n in registers):
            raise SpliceError(f'pattern {p} matches no register')
    inputs = port_bits(base, 'input')
    if inputs != port_bits(changed, 'input'):
        raise SpliceError('the input ports differ')

    def base_net_for(net):
        """The base netlist's net for a cone boundary of the changed netlist."""
        if net in inputs:
            return net
        inst, pin, bit = new_drivers[net]
        if inst in gate_cells:
            raise SpliceError(f'a cone reaches the clock gate {inst}')
        nets = base.instances[inst]['pins'].get(pin)
        if nets is None or len(nets) != len(changed.instances[inst]['pins'][pin]):
            raise SpliceError(f'{inst}.{pin} differs between the netlists')
        return list(reversed(nets))[bit]

    copied, net_map = [], {}
    prefix = 'splice_'

    def rename(net):
        if net not in net_map:
            if net in inputs or net not in new_drivers or new_kinds[new_drivers[net][0]] == 'state':
                net_map[net] = base_net_for(net)
            else:
                plain = prefix + Netlist.plain(net).replace(' ', '')
                net_map[net] = plain if re.fullmatch(r'[A-Za-z_][\w$]*', plain) else '\\' + plain
        return net_map[net]

    seen = set()
    rewired = []
    for reg in chosen:
        cell = lib[base.instances[reg]['cell']]
        for pin, nets in changed.instances[reg]['pins'].items():
            if cell['pins'].get(pin) != 'input':
                continue
            if pin in cell['clocks']:
                old = base.instances[reg]['pins'][pin]
                if [base_net_for(n) if n not in inputs else n for n in nets] != old:
                    raise SpliceError(f'{reg}: its clock differs between the netlists')
                continue
            stack = [n for n in nets if n not in inputs and new_kinds.get(new_drivers[n][0]) == 'logic']
            while stack:
                net = stack.pop()
                inst = new_drivers[net][0]
                if inst in seen:
                    continue
                seen.add(inst)
                copied.append(inst)
                for p, ns in changed.instances[inst]['pins'].items():
                    if lib[changed.instances[inst]['cell']]['pins'][p] == 'input':
                        stack.extend(n for n in ns if n not in inputs and n in new_drivers
                                     and new_kinds[new_drivers[n][0]] == 'logic')
                        for n in ns:
                            if n not in inputs and n not in new_drivers:
                                raise SpliceError(f'{inst}.{p}: net {n} has no driver in the changed netlist')
            rewired.append((reg, pin, [rename(n) for n in nets]))

    for inst in copied:
        source = changed.instances[inst]
        name = prefix + inst
        if name in base.instances:
            raise SpliceError(f'instance {name} exists already')
        base.instances[name] = {'cell': source['cell'], 'token': '\\' + name,
                                'pins': {p: [rename(n) for n in ns] for p, ns in source['pins'].items()}}
        base.order.append(name)
    for reg, pin, nets in rewired:
        base.instances[reg]['pins'][pin] = nets

    # Sweep the base's logic that now drives nothing.
    outputs = port_bits(base, 'output')
    removed = 0
    while True:
        loads = {}
        for name in base.order:
            inst = base.instances[name]
            pins = lib[inst['cell']]['pins']
            for p, ns in inst['pins'].items():
                if pins[p] == 'input':
                    for n in ns:
                        loads[n] = loads.get(n, 0) + 1
        dead = []
        for name in base.order:
            inst = base.instances[name]
            if base_kinds.get(name, 'logic') != 'logic':
                continue
            pins = lib[inst['cell']]['pins']
            outs = [n for p, ns in inst['pins'].items() if pins[p] == 'output' for n in ns]
            if outs and not any(loads.get(n) or n in outputs for n in outs):
                dead.append(name)
        if not dead:
            break
        dead_set = set(dead)
        base.order = [n for n in base.order if n not in dead_set]
        for n in dead:
            del base.instances[n]
        removed += len(dead)
    return chosen, copied, removed, rewired


def stem(net):
    """The declared name of a net reference: a bit select's vector, without the escape."""
    if net.startswith('\\'):
        return net[1:].split(' [')[0]
    return net.split('[')[0]


def emit(net):
    """A net reference as Verilog text: an escaped scalar ends with a space."""
    return net + ' ' if net.startswith('\\') and ' [' not in net else net


def write(base, path, note):
    used = {stem(n) for name in base.order for ns in base.instances[name]['pins'].values() for n in ns}
    lines = [f'// {line}' for line in note]
    lines.append(' '.join(emit(t) if t.startswith('\\') else t for t in base.header))
    declared = set()
    for kind, st, names in base.declarations:
        plain = [Netlist.plain(n) for n in names]
        declared.update(plain)
        if kind == 'wire' and not any(n in used for n in plain):
            continue
        lines.append('  ' + ' '.join(emit(t) if t.startswith('\\') else t for t in st))
    for name in base.order:
        for ns in base.instances[name]['pins'].values():
            for n in ns:
                if stem(n) not in declared:
                    if n.startswith('\\') and ' [' in n or not n.startswith('\\') and '[' in n:
                        raise SpliceError(f'new net {n} is a bit of an undeclared vector')
                    declared.add(stem(n))
                    lines.append(f'  wire {emit(n)};')
    for name in base.order:
        inst = base.instances[name]
        conns = []
        for p, ns in inst['pins'].items():
            value = emit(ns[0]) if len(ns) == 1 else '{ ' + ', '.join(emit(n) for n in ns) + ' }'
            conns.append(f'    .{p}({value})')
        lines.append(f'  {inst["cell"]} {emit(inst["token"])} (\n' + ',\n'.join(conns) + '\n  );')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--register', action='append', required=True)
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('out')
    args = parser.parse_args()
    try:
        lib = read_liberty(args.lib)
        base = Netlist(args.base)
        changed = Netlist(args.changed)
        chosen, copied, removed, rewired = splice(base, changed, lib, args.register)
        note = [f'Generated by scripts/splice_cones.py: {args.base} with the next-state cones of',
                f'{len(chosen)} registers ({", ".join(args.register)}) taken from {args.changed}.',
                f'{len(copied)} cells copied, {removed} '
                'cells of the base removed as unloaded.']
        write(base, args.out, note)
    except SpliceError as error:
        print(f'splice_cones: {error}', file=sys.stderr)
        return 1
    print('\n'.join(note))
    return 0


if __name__ == '__main__':
    sys.exit(main())
