#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAINS = 16


def fail(text):
    print(f"scan_shift_sim: FAIL {text}", flush=True)
    sys.exit(1)


def note(text):
    print(f"scan_shift_sim: {text}", flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\[]*\[[^\]]*\]|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    root = {'type': 'root', 'args': [], 'attributes': {}, 'groups': []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ':':
            stack[-1]['attributes'][name] = unquote(tokens[position + 2])
            position += 3
            if tokens[position] == ';':
                position += 1
            continue
        if following != '(':
            raise ValueError(f"{path}: unexpected '{following}' after '{name}'")
        end = position + 2
        args = []
        while tokens[end] != ')':
            if tokens[end] != ',':
                args.append(unquote(tokens[end]))
            end += 1
        end += 1
        if tokens[end] == '{':
            group = {'type': name, 'args': args, 'attributes': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
            position = end + 1
        else:
            stack[-1]['attributes'].setdefault(name, args)
            position = end + (1 if tokens[end] == ';' else 0)
    return root


def children(group, kind):
    return [child for child in group['groups'] if child['type'] == kind]


def library_cells(path):
    library = parse_liberty(path)['groups'][0]
    widths = {}
    for bus_type in children(library, 'type'):
        widths[bus_type['args'][0]] = (int(bus_type['attributes']['bit_from']), int(bus_type['attributes']['bit_to']))
    cells = {}
    for cell in children(library, 'cell'):
        pins = {}
        for pin in children(cell, 'pin'):
            for name in pin['args']:
                pins[name] = {'direction': pin['attributes'].get('direction', ''), 'attributes': pin['attributes'], 'range': None}
        for bus in children(cell, 'bus'):
            pins[bus['args'][0]] = {'direction': bus['attributes'].get('direction', ''), 'attributes': bus['attributes'],
                                    'range': widths[bus['attributes']['bus_type']]}
        scan_in = scan_out = None
        for test in children(cell, 'test_cell'):
            for pin in children(test, 'pin'):
                kind = pin['attributes'].get('signal_type')
                if kind == 'test_scan_in':
                    scan_in = pin['args'][0]
                elif kind == 'test_scan_out':
                    scan_out = (pin['args'][0], False)
                elif kind == 'test_scan_out_inverted' and scan_out is None:
                    scan_out = (pin['args'][0], True)
        flop = any(group['type'] in ('ff', 'ff_bank') for group in cell['groups'])
        cells[cell['args'][0]] = {'pins': pins, 'cell': cell, 'scan_in': scan_in, 'scan_out': scan_out, 'flop': flop}
    return cells


# Boolean expressions of Liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^])")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def to_verilog(text):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            result = f"~{primary()}"
        elif token == '(':
            result = f"({either()})"
            if take() != ')':
                raise ValueError(f"unbalanced '{text}'")
        elif token in ('0', '1'):
            result = f"1'b{token}"
        elif re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                terms.append(primary())
            elif token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token)):
                terms.append(primary())
            else:
                return ' & '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return ' ^ '.join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return result


# Cell models

def port_declaration(name, pin):
    direction = {'input': 'input', 'output': 'output', 'inout': 'inout'}.get(pin['direction'])
    if direction is None:
        return None
    width = f"[{pin['range'][0]}:{pin['range'][1]}] " if pin['range'] else ''
    return f"{direction} wire {width}{name}"


def state_expression(row_inputs, values):
    terms = []
    for name, value in zip(row_inputs, values):
        if value == 'L':
            terms.append(f"~{name}")
        elif value == 'H':
            terms.append(name)
        elif value != '-':
            raise ValueError(f"state table value '{value}'")
    return ' & '.join(terms) if terms else "1'b1"


def cell_model(name, cell):
    pins = cell['pins']
    ports = []
    for pin_name, pin in pins.items():
        declaration = port_declaration(pin_name, pin)
        if declaration:
            ports.append(declaration)
    lines = [f"module {name} ("]
    lines.append(',\n'.join(f"    {port}" for port in ports))
    lines.append(');')
    group = cell['cell']

    for ff in children(group, 'ff'):
        state, inverse = ff['args']
        attributes = ff['attributes']
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        events = [f"posedge {to_verilog(attributes['clocked_on'])}"]
        body = []
        if 'clear' in attributes:
            lines.append(f"    wire clear_event = {to_verilog(attributes['clear'])};")
            events.append("posedge clear_event")
            body.append(f"if (clear_event) {state} <= 1'b0;")
        if 'preset' in attributes:
            lines.append(f"    wire preset_event = {to_verilog(attributes['preset'])};")
            events.append("posedge preset_event")
            body.append(f"{'else ' if body else ''}if (preset_event) {state} <= 1'b1;")
        body.append(f"{'else ' if body else ''}{state} <= {to_verilog(attributes['next_state'])};")
        lines.append(f"    always @({' or '.join(events)})")
        lines.append('        ' + '\n        '.join(body))

    for latch in children(group, 'latch'):
        state, inverse = latch['args']
        attributes = latch['attributes']
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append("    always @*")
        if 'clear' in attributes:
            lines.append(f"        if ({to_verilog(attributes['clear'])}) {state} = 1'b0;")
            lines.append(f"        else if ({to_verilog(attributes['enable'])}) {state} = {to_verilog(attributes['data_in'])};")
        else:
            lines.append(f"        if ({to_verilog(attributes['enable'])}) {state} = {to_verilog(attributes['data_in'])};")

    # Read a one-node state table, such as the clock gate's latch
    for table in children(group, 'statetable'):
        inputs = table['args'][0].split()
        nodes = table['args'][1].split()
        if len(nodes) != 1:
            raise ValueError(f"{name}: state table with {len(nodes)} nodes")
        rows = [row.strip() for row in table['attributes']['table'].replace('\\', '').split(',') if row.strip()]
        hold_terms = []
        high_terms = []
        for row in rows:
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise ValueError(f"{name}: state table row '{row}'")
            condition = state_expression(inputs, fields[0])
            if fields[2] == ['N']:
                hold_terms.append(f"({condition})")
            elif fields[2] == ['H']:
                high_terms.append(f"({condition})")
            elif fields[2] != ['L']:
                raise ValueError(f"{name}: state table output '{fields[2]}'")
        node = nodes[0]
        lines.append(f"    reg {node};")
        lines.append("    always @*")
        hold = ' | '.join(hold_terms) if hold_terms else "1'b0"
        high = ' | '.join(high_terms) if high_terms else "1'b0"
        lines.append(f"        if (!({hold})) {node} = {high};")

    for pin_name, pin in pins.items():
        if pin['direction'] != 'output':
            continue
        function = pin['attributes'].get('function') or pin['attributes'].get('state_function')
        if 'three_state' in pin['attributes']:
            raise ValueError(f"{name}: three-state output {pin_name}")
        if function is None:
            if pin['range']:
                lines.append(f"    assign {pin_name} = '0;")
            else:
                lines.append(f"    assign {pin_name} = 1'b0;")
            continue
        lines.append(f"    assign {pin_name} = {to_verilog(function)};")
    lines.append('endmodule\n')
    return '\n'.join(lines)


# Netlist reader

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+\s|\d+'[bhd][0-9a-fA-FxzXZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|.", re.S)


def netlist_tokens(text):
    for match in NETLIST_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('//') or token.startswith('/*'):
            continue
        if token.startswith('\\'):
            token = token[1:].rstrip()
        yield token


def read_netlist(path):
    with open(path) as handle:
        tokens = list(netlist_tokens(handle.read()))
    position = 0
    instances = []
    aliases = []
    ports = {}
    keywords = {'input', 'output', 'inout', 'wire'}

    def signal():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '{':
            items = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                items.append(signal())
            position += 1
            return ('concat', items)
        if "'" in token:
            return ('const', token)
        if position < len(tokens) and tokens[position] == '[':
            index = tokens[position + 1]
            if tokens[position + 2] != ']':
                raise ValueError(f"{path}: part select on {token}")
            position += 3
            return ('net', f"{token}[{index}]")
        return ('net', token)

    while position < len(tokens):
        token = tokens[position]
        if token in ('module', 'endmodule'):
            position += 1
            if token == 'module':
                while tokens[position] != ';':
                    position += 1
                position += 1
            continue
        if token in keywords:
            direction = token
            position += 1
            width = None
            if tokens[position] == '[':
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    if direction != 'wire':
                        ports[tokens[position]] = (direction, width)
                position += 1
            position += 1
            continue
        if token == 'assign':
            position += 1
            left = signal()
            if tokens[position] != '=':
                raise ValueError(f"{path}: assign without '='")
            position += 1
            right = signal()
            position += 1
            aliases.append((left, right))
            continue
        master = token
        name = tokens[position + 1]
        if tokens[position + 2] != '(':
            raise ValueError(f"{path}: cannot read the statement at '{master} {name}'")
        position += 3
        connections = {}
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            if tokens[position] != '.':
                raise ValueError(f"{path}: positional connection on {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ')':
                connections[pin] = None
            else:
                connections[pin] = signal()
            position += 1
        position += 2
        instances.append((master, name, connections))
    return ports, instances, aliases


def bits(item):
    if item is None:
        return []
    if item[0] == 'concat':
        result = []
        for part in item[1]:
            result.extend(bits(part))
        return result
    return [item]


# Chain tracing

class Chains:
    def __init__(self, ports, instances, aliases, cells):
        self.cells = cells
        self.instances = {name: (master, connections) for master, name, connections in instances}
        self.parent = {}
        for left, right in aliases:
            for a, b in zip(bits(left), bits(right)):
                if a[0] == 'net' and b[0] == 'net':
                    self.union(a[1], b[1])
        self.loads = defaultdict(list)
        self.kind = {}
        for master, name, connections in instances:
            if master not in cells:
                raise ValueError(f"no Liberty view for {master} ({name})")
            pins = cells[master]['pins']
            for pin, item in connections.items():
                for bit in bits(item):
                    if bit[0] == 'net' and pins.get(pin, {}).get('direction') == 'input':
                        self.loads[self.find(bit[1])].append((name, pin))
            self.kind[master] = self.classify(master)
        self.scan_outputs = {}
        for chain in range(CHAINS):
            self.scan_outputs[self.find(f"scan_out[{chain}]")] = chain

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def classify(self, master):
        cell = self.cells[master]
        inputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'input']
        outputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'output']
        if cell['scan_in']:
            return 'scan'
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell['pins'][outputs[0]]['attributes'].get('function', '').replace(' ', '')
            if function in (inputs[0], f"({inputs[0]})"):
                return ('buffer', outputs[0], False)
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                return ('buffer', outputs[0], True)
        return 'logic'

    def output_net(self, instance, pin):
        item = self.instances[instance][1].get(pin)
        bit = bits(item)
        return self.find(bit[0][1]) if bit and bit[0][0] == 'net' else None

    def next_stops(self, net, inverted):
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                stops.append(('port', self.scan_outputs[net], inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.instances[instance][0]
                kind = self.kind[master]
                if kind == 'scan' and pin == self.cells[master]['scan_in']:
                    stops.append(('flop', instance, inverted))
                elif isinstance(kind, tuple):
                    output = self.output_net(instance, kind[1])
                    if output:
                        pending.append((output, inverted ^ kind[2]))
        return stops

    def trace(self, chain):
        net = self.find(f"scan_in[{chain}]")
        inverted = False
        members = []
        visited = set()
        while True:
            stops = self.next_stops(net, inverted)
            where = members[-1] if members else f"scan_in[{chain}]"
            if len(stops) != 1:
                found = ', '.join(str(stop[1]) for stop in stops) or 'nothing'
                raise ValueError(f"chain {chain}: after {where} the scan path reaches {found}")
            kind, target, inverted = stops[0]
            if kind == 'port':
                if target != chain:
                    raise ValueError(f"chain {chain}: ends on scan_out[{target}]")
                return members, inverted
            if target in visited:
                raise ValueError(f"chain {chain}: loops at {target}")
            visited.add(target)
            members.append(target)
            master = self.instances[target][0]
            pin, pin_inverted = self.cells[master]['scan_out']
            net = self.output_net(target, pin)
            inverted ^= pin_inverted
            if net is None:
                raise ValueError(f"chain {chain}: {target}/{pin} is not connected")

    # Every instance whose Liberty cell holds an ff group, scan or plain
    # The SRAM views model their storage as a memory group, and clock gates as a statetable, so
    # neither is listed.
    def flops(self):
        return [(name, master) for name, (master, _) in self.instances.items()
                if self.cells[master].get('flop') or self.kind[master] == 'scan']


# Simulation

def run(command, log_path):
    note(' '.join(command[:3]) + ' ...')
    with open(log_path, 'w') as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--out', required=True)
    parser.add_argument('--liberty', required=True, help='standard cell Liberty')
    parser.add_argument('--macro-liberty', nargs='*', default=[], help='Liberty of macros to leave as black boxes')
    parser.add_argument('--testbench', default=os.path.join(os.path.dirname(__file__), 'scan_shift_sim.sv'))
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    for tool in ('verilator',):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    os.makedirs(args.out, exist_ok=True)

    # Read the libraries
    note(f"reading {args.liberty}")
    try:
        cells = library_cells(args.liberty)
        macros = {}
        for path in args.macro_liberty:
            macros.update(library_cells(path))
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the Liberty: {error}")
    cells.update(macros)

    # Read the netlist
    note(f"reading {args.netlist}")
    try:
        ports, instances, aliases = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the netlist: {error}")
    masters = sorted({master for master, _, _ in instances})
    note(f"{len(instances)} instances of {len(masters)} masters")
    try:
        chains = Chains(ports, instances, aliases, cells)
    except ValueError as error:
        fail(str(error))

    # Trace every chain from scan_in to scan_out
    lengths = []
    chained = set()
    failures = 0
    with open(os.path.join(args.out, 'chains.txt'), 'w') as listing:
        for chain in range(CHAINS):
            try:
                members, inverted = chains.trace(chain)
            except ValueError as error:
                print(f"scan_shift_sim: FAIL {error}", flush=True)
                failures += 1
                lengths.append((0, False))
                continue
            if not members:
                print(f"scan_shift_sim: FAIL chain {chain}: no flop between scan_in and scan_out", flush=True)
                failures += 1
            chained.update(members)
            lengths.append((len(members), inverted))
            note(f"chain {chain:2d} traced: {len(members)} flops{', inverted' if inverted else ''}")
            listing.write(f"chain {chain} {len(members)} {int(inverted)} {' '.join(members)}\n")
    flops = chains.flops()
    unchained = [(name, master) for name, master in flops if name not in chained]
    for name, master in unchained[:50]:
        print(f"scan_shift_sim: FAIL {name} ({master}) is a flip-flop on no chain", flush=True)
    if len(unchained) > 50:
        print(f"scan_shift_sim: FAIL {len(unchained) - 50} more flip-flops on no chain", flush=True)
    failures += len(unchained)
    note(f"{len(chained)} of {len(flops)} flip-flops on the {CHAINS} chains")
    if failures:
        fail(f"{failures} tracing faults")
    with open(os.path.join(args.out, 'lengths.txt'), 'w') as handle:
        for length, inverted in lengths:
            handle.write(f"{length} {int(inverted)}\n")

    # Write a functional model of each master from its Liberty view
    models_path = os.path.join(args.out, 'cells.v')
    with open(models_path, 'w') as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py from Liberty; do not edit\n")
        for master in masters:
            try:
                if master in macros:
                    pins = {pin: dict(data, attributes={}) for pin, data in macros[master]['pins'].items()}
                    handle.write(cell_model(master, {'pins': pins, 'cell': {'groups': []}}) + '\n')
                else:
                    handle.write(cell_model(master, cells[master]) + '\n')
            except (ValueError, KeyError) as error:
                fail(f"no model for {master}: {error}")
    black_boxes = [master for master in masters if master in macros]
    if black_boxes:
        note(f"black boxes with outputs held low: {', '.join(black_boxes)}")

    # Build and run the testbench
    build = os.path.join(args.out, 'obj')
    shutil.rmtree(build, ignore_errors=True)
    command = ['verilator', '--binary', '--timing', '-j', str(args.threads), '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-MULTIDRIVEN', '--x-assign', 'fast', '-CFLAGS', '-O1',
               '--top-module', 'scan_shift_tb', '-Mdir', build, '-o', 'scan_shift_tb',
               models_path, args.netlist, args.testbench]
    if run(command, os.path.join(args.out, 'build.log')) != 0:
        fail(f"verilator could not build the netlist, see {args.out}/build.log")
    simulation_log = os.path.join(args.out, 'simulation.log')
    note("shifting the flush and random patterns")
    status = run([os.path.join(build, 'scan_shift_tb'), f"+lengths={os.path.join(args.out, 'lengths.txt')}"],
                 simulation_log)

    # Read the testbench's verdict per chain and pattern
    passed = set()
    verdict = None
    with open(simulation_log) as handle:
        for line in handle:
            line = line.rstrip()
            print(line, flush=True)
            match = re.match(r'scan_shift_tb: chain +(\d+) +(\w+) +(pass|FAIL)', line)
            if match and match.group(3) == 'pass':
                passed.add((int(match.group(1)), match.group(2)))
            if line.startswith('scan_shift_tb: SCAN SHIFT'):
                verdict = line.split()[-1]
    expected = {(chain, pattern) for chain in range(CHAINS) for pattern in ('flush', 'random')}
    if status != 0 or verdict != 'PASS' or passed != expected:
        missing = len(expected - passed)
        fail(f"simulation exit {status}, verdict {verdict}, {missing} chain patterns not passed")
    longest = max(length for length, _ in lengths)
    note(f"PASS: {CHAINS} chains, longest {longest} flops, flush and random patterns")


if __name__ == '__main__':
    main()
