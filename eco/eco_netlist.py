import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

BLOCK = 128
BIASES = [(1, True), (1, True), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True)] * 3
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        position = 0
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
            if match.start() < position:
                continue
            depth = 0
            end = match.end() - 1
            while True:
                character = text[end]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            body = text[match.end():end]
            position = end
            name = match.group(1)
            sequential = bool(re.search(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body, re.M))
            outputs = {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body, re.M):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?\s*;', rest)
                function = re.search(r'function\s*:\s*"([^"]*)"\s*;', rest.split('pin (')[0] if 'pin (' in rest else rest)
                if direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, {'sequential': sequential, 'outputs': outputs})
    return cells


def compile_function(expression, inputs):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    for token in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text):
        if token not in inputs:
            raise ValueError(f'function {expression!r} reads {token}, not an input')
    if text.strip() == '0':
        return lambda values: 0
    if text.strip() == '1':
        return lambda values: MASK
    code = compile(text, expression, 'eval')
    return lambda values: eval(code, {}, values) & MASK


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}      # name -> [master, status, location, orient]
        self.pins = {}       # (cell, pin) -> [direction, net]
        self.cell_pins = defaultdict(list)
        self.ports = {}      # name -> [direction, net]
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'C':
                    location = tuple(int(value) for value in fields[4].split(','))
                    self.cells[fields[1]] = [fields[2], fields[3], location, fields[5]]
                elif fields[0] == 'P':
                    self.pins[(fields[1], fields[2])] = [fields[3], None if fields[4] == '-' else fields[4]]
                    self.cell_pins[fields[1]].append(fields[2])
                elif fields[0] == 'T':
                    self.ports[fields[1]] = [fields[2], None if fields[3] == '-' else fields[3]]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for (cell, pin), (direction, net) in self.pins.items():
            if net is None:
                continue
            if direction == 'OUTPUT':
                self.driver[net] = ('cell', cell, pin)
            else:
                self.loads[net].append((cell, pin))
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == 'INPUT':
                self.driver[net] = ('port', port, None)
            else:
                self.loads[net].append(('<port>', port))

    def net_of(self, cell, pin):
        return self.pins[(cell, pin)][1]

    def key(self, cell):
        # Yosys leaves a few registers unnamed; their output net keeps the name.
        if re.fullmatch(r'_\d+_', cell):
            for pin in self.cell_pins[cell]:
                direction, net = self.pins[(cell, pin)]
                if direction == 'OUTPUT' and net and not re.fullmatch(r'_\d+_', net):
                    return 'output:' + net
        return register_key(cell)


def register_key(name):
    return re.sub(r'\$_[A-Za-z0-9_]+_$', '', name)


class Model:
    """Signatures of every net of one netlist."""

    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.functions = {}
        self.signature = {}

    def state(self, key):
        # Blocks of patterns with a bias each, so that wide decodes and
        # priority chains are exercised too.
        generator = random.Random(f'{self.seed}:{key}')
        value = 0
        for block, (depth, ones) in enumerate(BIASES):
            word = generator.getrandbits(BLOCK)
            for _ in range(depth - 1):
                word = (word | generator.getrandbits(BLOCK)) if ones else (word & generator.getrandbits(BLOCK))
            value |= word << (block * BLOCK)
        if key.startswith('register:'):
            value = directed_state(self, key[len('register:'):], value)
        return value

    def kind(self, cell):
        master = self.netlist.cells[cell][0]
        entry = self.library.get(master)
        if entry is None:
            return 'block'
        return 'sequential' if entry['sequential'] else 'logic'

    def function(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.functions:
            expression = self.library[master]['outputs'].get(pin)
            if expression is None:
                raise ValueError(f'{master}/{pin} has no function')
            self.functions[key] = compile_function(expression, inputs)
        return self.functions[key]

    def evaluate(self, net):
        stack = [net]
        expanded = set()
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                self.signature[current] = self.state(f'undriven:{current}')
                stack.pop()
                continue
            kind, name, pin = source
            if kind == 'port':
                # Functional mode: the scan enable is held at 0.
                self.signature[current] = 0 if name == 'scan_en' else self.state(f'port:{name}')
                stack.pop()
                continue
            cell_kind = self.kind(name)
            if cell_kind == 'block':
                self.signature[current] = self.state(f'block:{name}:{pin}')
                stack.pop()
                continue
            if cell_kind == 'sequential':
                value = self.state(f'register:{netlist.key(name)}')
                if pin in ('QN',):
                    value ^= MASK
                elif pin not in ('Q',):
                    value = self.state(f'sequential:{name}:{pin}')
                self.signature[current] = value
                stack.pop()
                continue
            inputs = [p for p in netlist.cell_pins[name] if netlist.pins[(name, p)][0] == 'INPUT']
            missing = [netlist.pins[(name, p)][1] for p in inputs
                       if netlist.pins[(name, p)][1] is not None and netlist.pins[(name, p)][1] not in self.signature]
            if missing:
                if current in expanded:
                    raise ValueError(f'combinational loop through {current} at cell {name}')
                expanded.add(current)
                stack.extend(missing)
                continue
            values = {}
            for p in inputs:
                input_net = netlist.pins[(name, p)][1]
                values[p] = self.signature[input_net] if input_net is not None else 0
            master = netlist.cells[name][0]
            for output in [p for p in netlist.cell_pins[name] if netlist.pins[(name, p)][0] == 'OUTPUT']:
                output_net = netlist.pins[(name, output)][1]
                if output_net is not None:
                    self.signature[output_net] = self.function(master, output, set(inputs))(values)
            if current not in self.signature:
                raise ValueError(f'net {current} not set by its driver {name}')
            stack.pop()
        return self.signature[net]

    def run(self):
        self.signature = {}
        for net in list(self.netlist.driver):
            self.evaluate(net)
        return self.signature


# DIRECTED PATTERNS
# Decodes that random states rarely hit get patterns of their own, named in
# the points file: an "address" rule holds a register bus at each listed
# value in turn over the last DIRECTED_BLOCKS blocks of patterns, and an
# "equal" rule makes one register bus equal to another in every other run
# of 64 patterns. Without them a register read at one address, or a compare
# of two counters, reads the same as a frozen net on every random pattern,
# and its cone is copied only down to that net.
DIRECTED = []
DIRECTED_BLOCKS = 8
DIRECTED_WORDS = {}
DIRECTED_MATCHED = set()
EQUAL_MASK = sum(1 << index for index in range(WIDTH) if (index // 64) % 2 == 1)


def directed_state(model, name, value):
    for number, rule in enumerate(DIRECTED):
        match = re.fullmatch(rule['regex'], name)
        if not match:
            continue
        DIRECTED_MATCHED.add(number)
        if rule['old_kind'] == 'address':
            bit = int(match.group(1))
            key = (number, bit)
            if key not in DIRECTED_WORDS:
                count = DIRECTED_BLOCKS * BLOCK
                word = 0
                for index in range(count):
                    if (rule['values'][index % len(rule['values'])] >> bit) & 1:
                        word |= 1 << index
                DIRECTED_WORDS[key] = word << (WIDTH - count)
            low = (1 << (WIDTH - DIRECTED_BLOCKS * BLOCK)) - 1
            value = (value & low) | DIRECTED_WORDS[key]
        elif rule['old_kind'] == 'equal':
            other = model.state('register:' + rule['other'] + match.group(1))
            value = (value & ~EQUAL_MASK & MASK) | (other & EQUAL_MASK)
    return value


def buffer_like(library, master):
    """'buffer', 'inverter' or None, from the cell's function."""
    entry = library.get(master)
    if entry is None or entry['sequential'] or len(entry['outputs']) != 1:
        return None
    expression = list(entry['outputs'].values())[0]
    if expression is None:
        return None
    text = expression.replace(' ', '')
    if re.fullmatch(r'\(?[A-Z]\)?', text):
        return 'buffer'
    if re.fullmatch(r'\(?!\(?[A-Z]\)?\)?', text):
        return 'inverter'
    return None


# EDITS
class Editor:
    def __init__(self, frozen, patched, library, mode, prefix):
        self.frozen = frozen
        self.patched = patched
        self.library = library
        self.mode = mode
        self.prefix = prefix
        self.counter = 0
        self.new_cells = {}       # name -> master
        self.new_nets = []
        self.connections = []     # (cell, pin, net) for new and existing cells
        self.removed = []
        self.memo = {}            # patched net -> frozen net
        self.new_flops = {}       # name -> (patched flop, sibling)
        self.pending_flops = []
        self.reasons = defaultdict(int)
        self.old_nets_of_touched_pins = set()
        self.baseline_dead = set()
        self.removed = []

    def touched_cells(self):
        cells = set()
        for net in self.old_nets_of_touched_pins:
            source = self.frozen.driver.get(net)
            if source and source[0] == 'cell':
                cells.add(source[1])
        return cells

    def fresh(self, kind):
        self.counter += 1
        return f'{self.prefix}_{kind}_{self.counter}'

    def add_net(self):
        name = self.fresh('net')
        self.new_nets.append(name)
        return name

    def connect(self, cell, pin, net):
        self.connections.append((cell, pin, net))
        frozen = self.frozen
        old = frozen.pins.get((cell, pin))
        if old is not None and old[1] is not None:
            self.old_nets_of_touched_pins.add(old[1])
            loads = frozen.loads[old[1]]
            if (cell, pin) in loads:
                loads.remove((cell, pin))
            if frozen.driver.get(old[1]) == ('cell', cell, pin):
                del frozen.driver[old[1]]
        direction = old[0] if old is not None else self.direction(cell, pin)
        frozen.pins[(cell, pin)] = [direction, net]
        if pin not in frozen.cell_pins[cell]:
            frozen.cell_pins[cell].append(pin)
        if net is not None:
            if direction == 'OUTPUT':
                frozen.driver[net] = ('cell', cell, pin)
            else:
                frozen.loads[net].append((cell, pin))

    def direction(self, cell, pin):
        master = self.frozen.cells[cell][0]
        entry = self.library.get(master)
        if entry and pin in entry['outputs']:
            return 'OUTPUT'
        return 'INPUT'

    def add_cell(self, master, template=None, location=None):
        name = self.fresh('cell')
        self.new_cells[name] = master
        self.frozen.cells[name] = [master, 'NEW', location or (0, 0), 'R0']
        return name


def load_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#')[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) == 2 and fields[0] == 'changed':
                points.append({'old_kind': 'changed', 'old': fields[1]})
                continue
            if len(fields) >= 3 and fields[0] == 'address':
                points.append({'old_kind': 'address', 'regex': fields[1],
                               'values': [int(value, 0) for value in fields[2:]]})
                continue
            if len(fields) == 3 and fields[0] == 'equal':
                points.append({'old_kind': 'equal', 'regex': fields[1], 'other': fields[2]})
                continue
            if len(fields) != 7 or fields[2] != 'to':
                raise ValueError(f'{path}: cannot read {line!r}')
            points.append({'old_kind': fields[0], 'old': fields[1], 'new_kind': fields[3], 'new': fields[4],
                           'filter': fields[5], 'pattern': fields[6]})
    return points


def expand(pattern, names):
    regex = re.compile('^' + re.escape(pattern).replace(r'\*', r'([0-9]+)') + '$')
    found = {}
    for name in names:
        match = regex.match(name)
        if match:
            found[match.group(1)] = name
    return found


def main():
    parser = argparse.ArgumentParser(description='Copy the changed registers\' cones of a patched netlist into a frozen one.')
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--points', required=True)
    parser.add_argument('--mode', choices=['layout', 'synthesis'], required=True)
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--chains', help='scan chain list of the frozen layout (layout mode)')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--chains-out')
    arguments = parser.parse_args()

    lib_dir = os.path.join(arguments.flow_home, 'platforms/asap7/lib/NLDM')
    paths = sorted(glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_SS_nldm_2*.lib*')))
    if not paths:
        sys.exit(f'no Liberty in {lib_dir}')
    library = read_liberty(paths)

    # An anchor that the check finds wrong is barred, and the edit runs again.
    banned = set()
    for attempt in range(1, 13):
        frozen = Netlist(arguments.frozen)
        patched = Netlist(arguments.patched)
        report = [f'attempt {attempt}, {len(banned)} anchors barred']
        edit = run_edits(frozen, patched, library, load_points(arguments.points), arguments.mode, report, banned)
        print(f'attempt {attempt}: {"failed" if edit.failed else "passed"}, wrong anchors {len(edit.bad_anchors)}')
        if not edit.failed or not edit.bad_anchors:
            break
        banned |= edit.bad_anchors
    write_tcl(edit, arguments.tcl, arguments.mode)
    if arguments.mode == 'layout':
        write_chains(edit, arguments.chains, arguments.chains_out, report)
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    if edit.failed:
        sys.exit(1)


# Every net of both netlists is simulated on the same random register
# states, ports and memory outputs. A patched net then stands on a frozen net
# with the same signature, so a changed register's cone is copied only down
# to logic that the frozen netlist already has.
def run_edits(frozen, patched, library, points, mode, report, banned):
    sys.setrecursionlimit(200000)
    DIRECTED[:] = [point for point in points if point['old_kind'] in ('address', 'equal')]
    DIRECTED_WORDS.clear()
    DIRECTED_MATCHED.clear()
    report.append(f'directed pattern rules: {len(DIRECTED)}')
    edit = Editor(frozen, patched, library, mode, 'eco')
    edit.failed = False
    edit.anchored = {}
    edit.bad_anchors = set()
    for cell in frozen.cells:
        outputs = [frozen.pins[(cell, p)][1] for p in frozen.cell_pins[cell] if frozen.pins[(cell, p)][0] == 'OUTPUT']
        if outputs and all(net is None or not frozen.loads.get(net) for net in outputs):
            edit.baseline_dead.add(cell)

    patched_model = Model(patched, library, 1)
    patched_model.run()
    # A directed rule that matches no register would leave its decode to
    # chance without a word: it fails the edit.
    for number, rule in enumerate(DIRECTED):
        if number not in DIRECTED_MATCHED:
            edit.failed = True
            report.append(f'FAIL: directed rule {rule["old_kind"]} {rule["regex"]} matches no register')
    frozen_model = Model(frozen, library, 1)
    frozen_model.run()

    # REGISTERS
    patched_registers = {patched.key(c): c for c in patched.cells if patched_model.kind(c) == 'sequential'
                         and any(p == 'D' for p in patched.cell_pins[c])}
    frozen_registers = {frozen.key(c): c for c in frozen.cells if frozen_model.kind(c) == 'sequential'
                        and any(p == 'D' for p in frozen.cell_pins[c])}
    missing = sorted(set(frozen_registers) - set(patched_registers))
    report.append(f'registers: frozen {len(frozen_registers)}, patched {len(patched_registers)}, '
                  f'new {len(set(patched_registers) - set(frozen_registers))}, gone {len(missing)}')
    for key in missing:
        report.append(f'  gone from the patched netlist: {key}')

    # ANCHORS
    # A retarget's new cone may read the old value only at a root of its
    # buffer tree, since the tree itself moves to the new value.
    anchors = {}
    root_anchors = {}

    def find_anchors(model):
        anchors.clear()
        for net, value in model.signature.items():
            ones = bin(value).count('1')
            if ones < 8 or ones > WIDTH - 8:
                continue
            anchors.setdefault(value, []).append(net)

    find_anchors(frozen_model)

    def location_of(net):
        source = frozen.driver.get(net)
        if source and source[0] == 'cell':
            return frozen.cells[source[1]][2]
        return None

    def choose(candidates, near):
        if len(candidates) == 1 or near is None:
            roots = [n for n in candidates if not is_buffered(n)]
            return (roots or candidates)[0]
        def distance(net):
            where = location_of(net)
            if where is None:
                return 10 ** 12
            return abs(where[0] - near[0]) + abs(where[1] - near[1])
        return min(candidates, key=distance)

    def is_buffered(net):
        source = frozen.driver.get(net)
        return source is not None and source[0] == 'cell' and \
            buffer_like(library, frozen.cells[source[1]][0]) is not None

    # COPY
    def copy_net(net, near, allow_anchor=True):
        if net in edit.memo:
            return edit.memo[net]
        source = patched.driver.get(net)
        if source is None:
            raise ValueError(f'patched net {net} has no driver')
        kind, name, pin = source
        if kind == 'port':
            result = frozen.ports[name][1]
            if result is None:
                raise ValueError(f'port {name} has no net in the frozen netlist')
            edit.memo[net] = result
            return result
        cell_kind = patched_model.kind(name)
        if cell_kind == 'block':
            result = frozen.net_of(name, pin)
            edit.memo[net] = result
            return result
        if cell_kind == 'sequential':
            key = patched.key(name)
            if key in frozen_registers and frozen.net_of(frozen_registers[key], pin) is not None:
                result = frozen.net_of(frozen_registers[key], pin)
            else:
                result = new_flop(name, pin)
            edit.memo[net] = result
            return result
        value = patched_model.signature[net]
        allow_anchor = allow_anchor and net not in banned
        usable = root_anchors.get(value, anchors.get(value, [])) if allow_anchor else []
        if usable:
            result = choose(usable, near)
            edit.memo[net] = result
            edit.anchored[net] = result
            edit.reasons['anchored'] += 1
            return result
        opposite = root_anchors.get(value ^ MASK, anchors.get(value ^ MASK, [])) if allow_anchor else []
        if opposite:
            source = choose(opposite, near)
            cell = edit.add_cell('INVx1_ASAP7_75t_R', location=near)
            edit.connect(cell, 'A', source)
            result = edit.add_net()
            edit.connect(cell, 'Y', result)
            edit.memo[net] = result
            edit.anchored[net] = result
            edit.reasons['anchored inverted'] += 1
            return result
        master = patched.cells[name][0]
        cell = edit.add_cell(master, location=near)
        outputs = [p for p in patched.cell_pins[name] if patched.pins[(name, p)][0] == 'OUTPUT']
        for output in outputs:
            output_net = patched.pins[(name, output)][1]
            if output_net is None:
                continue
            new_net = edit.add_net()
            edit.memo[output_net] = new_net
            edit.connect(cell, output, new_net)
        for input_pin in [p for p in patched.cell_pins[name] if patched.pins[(name, p)][0] != 'OUTPUT']:
            input_net = patched.pins[(name, input_pin)][1]
            if input_net is None:
                continue
            edit.connect(cell, input_pin, copy_net(input_net, near))
        edit.reasons['copied'] += 1
        return edit.memo[net]

    def sibling_of(patched_flop):
        clock = patched.net_of(patched_flop, 'CLK')
        candidates = []
        for other, _ in patched.loads.get(clock, []):
            key = patched.key(other)
            if other != patched_flop and key in frozen_registers:
                if mode == 'layout' and not frozen.cells[frozen_registers[key]][0].startswith('SDFH'):
                    continue
                candidates.append(frozen_registers[key])
        if not candidates:
            raise ValueError(f'no register of the frozen netlist shares the clock of {patched_flop}')
        stem = register_key(patched_flop)
        def common(name):
            length = 0
            for first, second in zip(name, stem):
                if first != second:
                    break
                length += 1
            return length
        # Among the registers with the longest common name, the one whose
        # clock net has the fewest loads, new registers included, so that
        # new registers spread over the leaf nets of their clock tree rather
        # than load one leaf (in run r15, six new registers on one leaf net
        # took its clock slew over the limit).
        # The loads of a net include the new registers already connected.
        def clock_load(name):
            return len(frozen.loads.get(frozen.net_of(name, 'CLK'), []))
        return max(sorted(candidates), key=lambda name: (common(name), -clock_load(name)))

    def new_flop(patched_flop, pin):
        key = patched.key(patched_flop)
        if key in edit.new_flops:
            return frozen.net_of(edit.new_flops[key][0], pin)
        sibling = sibling_of(patched_flop)
        master = patched.cells[patched_flop][0]
        if mode == 'layout':
            match = re.match(r'DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$', master)
            if not match:
                raise ValueError(f'{patched_flop}: no scan twin for {master}')
            master = f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}'
        near = frozen.cells[sibling][2]
        edit.counter += 1
        name = patched_flop
        edit.new_cells[name] = master
        frozen.cells[name] = [master, 'NEW', near, 'R0']
        edit.new_flops[key] = (name, sibling)
        output_net = edit.add_net()
        edit.connect(name, pin, output_net)
        edit.connect(name, 'CLK', frozen.net_of(sibling, 'CLK'))
        if mode == 'layout':
            edit.connect(name, 'SE', frozen.net_of(sibling, 'SE'))
        edit.pending_flops.append((name, patched_flop, near))
        return output_net

    def finish_flops():
        while edit.pending_flops:
            name, patched_flop, near = edit.pending_flops.pop()
            edit.connect(name, 'D', copy_net(patched.net_of(patched_flop, 'D'), near))

    # RETARGETS
    frozen_by_signature = defaultdict(list)
    for net, value in frozen_model.signature.items():
        frozen_by_signature[value].append(net)
    patched_by_signature = {}
    for net, value in patched_model.signature.items():
        patched_by_signature.setdefault(value, net)

    def cone_cells(pattern):
        targets = [c for c in frozen.cells if re.match(pattern, register_key(c)) and frozen_model.kind(c) == 'sequential']
        seen = set()
        stack = [frozen.net_of(c, 'D') for c in targets if frozen.net_of(c, 'D')]
        while stack:
            net = stack.pop()
            source = frozen.driver.get(net)
            if not source or source[0] != 'cell' or source[1] in seen or frozen_model.kind(source[1]) != 'logic':
                continue
            seen.add(source[1])
            for pin in frozen.cell_pins[source[1]]:
                if frozen.pins[(source[1], pin)][0] == 'INPUT' and frozen.pins[(source[1], pin)][1]:
                    stack.append(frozen.pins[(source[1], pin)][1])
        return targets, seen

    def value_net(value, near):
        # A net of the patched netlist with this signature, copied, or an
        # inverter on one with the opposite signature.
        if value in patched_by_signature:
            return copy_net(patched_by_signature[value], near)
        opposite = value ^ MASK
        if opposite not in patched_by_signature:
            raise ValueError('no patched net carries the new value')
        key = ('inverted', patched_by_signature[opposite])
        if key not in edit.memo:
            cell = edit.add_cell('INVx1_ASAP7_75t_R', location=near)
            edit.connect(cell, 'A', copy_net(patched_by_signature[opposite], near))
            output = edit.add_net()
            edit.connect(cell, 'Y', output)
            edit.memo[key] = output
        return edit.memo[key]

    def retarget(old_value, new_value, point, bit):
        cone = None
        if point['filter'] == 'reaching':
            if point['pattern'] not in edit.memo:
                edit.memo[point['pattern']] = cone_cells(point['pattern'])
            targets, cone = edit.memo[point['pattern']]
            if not targets:
                raise ValueError(f'no register matches {point["pattern"]}')
        elif point['filter'] != 'all':
            raise ValueError(f'filter {point["filter"]}')
        # With every load moving, a buffer tree behind the old value moves
        # whole with its root, so that the new value drives it. With a
        # filter, only the loads past the buffers can be told apart.
        moved = 0
        matched = set(frozen_by_signature.get(old_value, [])) | set(frozen_by_signature.get(old_value ^ MASK, []))

        def fed_by_match(net):
            source = frozen.driver.get(net)
            if not source or source[0] != 'cell' or buffer_like(library, frozen.cells[source[1]][0]) is None:
                return False
            inputs = [frozen.pins[(source[1], p)][1] for p in frozen.cell_pins[source[1]]
                      if frozen.pins[(source[1], p)][0] == 'INPUT']
            return any(net_in in matched for net_in in inputs)

        if cone is None:
            for value in (old_value, old_value ^ MASK):
                roots = [n for n in frozen_by_signature.get(value, []) if not fed_by_match(n)]
                if roots:
                    root_anchors[value] = roots
        for polarity, value in ((True, old_value), (False, old_value ^ MASK)):
            for net in list(frozen_by_signature.get(value, [])):
                if cone is None and fed_by_match(net):
                    continue
                for cell, pin in list(frozen.loads.get(net, [])):
                    if cell == '<port>' or cell in edit.new_cells or pin == 'SI':
                        continue
                    if cone is not None and buffer_like(library, frozen.cells[cell][0]) is not None:
                        continue
                    if cone is not None and cell not in cone:
                        continue
                    near = frozen.cells[cell][2]
                    target = value_net(new_value if polarity else new_value ^ MASK, near)
                    edit.connect(cell, pin, target)
                    moved += 1
        return moved

    for point in points:
        if point['old_kind'] in ('changed', 'address', 'equal'):
            continue
        if point['old_kind'] == 'register':
            olds = {}
            for bit, key in expand(point['old'], list(frozen_registers)).items():
                olds[bit] = frozen_model.state(f'register:{key}')
        elif point['old_kind'] == 'net':
            olds = {bit: patched_model.signature[net] for bit, net in expand(point['old'], patched.driver).items()}
        else:
            raise ValueError(f'point kind {point["old_kind"]}')
        if point['new_kind'] == 'register':
            news = {}
            for bit, key in expand(point['new'], list(patched_registers)).items():
                news[bit] = patched_model.state(f'register:{key}')
        elif point['new_kind'] == 'net':
            news = {bit: patched_model.signature[net] for bit, net in expand(point['new'], patched.driver).items()}
        else:
            raise ValueError(f'point kind {point["new_kind"]}')
        if not olds or not set(olds) <= set(news):
            edit.failed = True
            report.append(f'FAIL: point {point["old"]} -> {point["new"]}: bits {sorted(olds)} against {sorted(news)}')
            continue
        moved = 0
        constant = []
        for bit in sorted(olds, key=int):
            ones = bin(olds[bit]).count('1')
            if ones < 8 or ones > WIDTH - 8:
                constant.append(bit)
                continue
            moved += retarget(olds[bit], news[bit], point, bit)
        if constant:
            report.append(f'  bits {",".join(constant)} of {point["old"]} are constant in the frozen netlist: '
                          f'their new values reach their loads as changed registers')
        report.append(f'point {point["old"]} -> {point["new"]} ({point["filter"]} {point["pattern"]}): '
                      f'{len(olds)} bits, {moved} load pins moved')
        if moved == 0:
            edit.failed = True
            report.append('FAIL: the point moved no load')

    finish_flops()

    # CHANGED REGISTERS
    # A register changes when its next state differs on the random states, or
    # when the points file names it: a change behind a wide decode (an
    # address) is rarely hit at random.
    forced_patterns = [p['old'] for p in points if p['old_kind'] == 'changed']

    frozen.index()
    frozen_model = Model(frozen, library, 1)
    frozen_model.run()
    find_anchors(frozen_model)
    changed = []
    for key, patched_flop in sorted(patched_registers.items()):
        if key not in frozen_registers:
            if key not in edit.new_flops:
                copy_net(patched.net_of(patched_flop, [p for p in patched.cell_pins[patched_flop]
                                                       if patched.pins[(patched_flop, p)][0] == 'OUTPUT'][0]), None)
            continue
        frozen_flop = frozen_registers[key]
        patched_d = patched_model.signature.get(patched.net_of(patched_flop, 'D'))
        frozen_net = frozen.net_of(frozen_flop, 'D')
        frozen_d = frozen_model.evaluate(frozen_net) if frozen_net else None
        forced = any(re.fullmatch(pattern, key) for pattern in forced_patterns)
        if patched_d != frozen_d or forced:
            changed.append((frozen_flop, patched_flop))
    finish_flops()
    for frozen_flop, patched_flop in changed:
        near = frozen.cells[frozen_flop][2]
        edit.connect(frozen_flop, 'D', copy_net(patched.net_of(patched_flop, 'D'), near))
        finish_flops()
    report.append(f'registers with a new next state: {len(changed)}')
    groups = defaultdict(int)
    for frozen_flop, _ in changed:
        groups[re.sub(r'\\\[\d+\\\]', '[*]', register_key(frozen_flop))] += 1
    for group, count in sorted(groups.items()):
        report.append(f'  {count:5d} {group}')
    report.append(f'new registers: {len(edit.new_flops)}')
    groups = defaultdict(int)
    for key in edit.new_flops:
        groups[re.sub(r'\\\[\d+\\\]', '[*]', key)] += 1
    for group, count in sorted(groups.items()):
        report.append(f'  {count:5d} {group}')

    # OUTPUTS AND MEMORY INPUTS
    for port, (direction, net) in sorted(patched.ports.items()):
        if direction != 'OUTPUT' or net is None or port.startswith('scan_out'):
            continue
        frozen_net = frozen.ports[port][1]
        if patched_model.signature.get(net) != frozen_model.evaluate(frozen_net):
            edit.failed = True
            report.append(f'FAIL: output {port} differs, and the edit does not change outputs')

    # SCAN
    # Each new register follows its sibling in the sibling's chain.
    if mode == 'layout':
        def next_scan_input(net):
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for cell, pin in frozen.loads.get(current, []):
                    if cell == '<port>':
                        continue
                    if pin == 'SI':
                        return cell
                    if buffer_like(library, frozen.cells[cell][0]) == 'buffer':
                        stack.append(frozen.net_of(cell, [p for p in frozen.cell_pins[cell]
                                                          if frozen.pins[(cell, p)][0] == 'OUTPUT'][0]))
            return None

        tail = {}
        for key, (name, sibling) in sorted(edit.new_flops.items()):
            previous = tail.get(sibling, sibling)
            previous_net = frozen.net_of(previous, 'QN')
            follower = next_scan_input(previous_net)
            if follower is None:
                edit.failed = True
                report.append(f'FAIL: {previous} feeds no scan input, so {name} cannot follow it')
                continue
            edit.connect(name, 'SI', previous_net)
            edit.connect(follower, 'SI', frozen.net_of(name, 'QN'))
            tail[sibling] = name

    # SWEEP
    frozen.index()
    removed = sweep(frozen, library, edit)
    report.append(f'cells added {len(edit.new_cells)} (of which registers {len(edit.new_flops)}), '
                  f'frozen cells removed {len(removed)}, anchors used {edit.reasons["anchored"]}, '
                  f'inverted {edit.reasons["anchored inverted"]}')

    # CHECK
    for seed in (2, 3, 4, 5):
        check_frozen = Model(frozen, library, seed)
        check_frozen.run()
        check_patched = Model(patched, library, seed)
        check_patched.run()
        mismatches = 0
        for key, patched_flop in patched_registers.items():
            frozen_flop = frozen_registers.get(key) or (edit.new_flops.get(key) or (None,))[0]
            if frozen_flop is None:
                mismatches += 1
                report.append(f'FAIL: register {key} is not in the edited netlist')
                continue
            if check_patched.signature.get(patched.net_of(patched_flop, 'D')) != \
                    check_frozen.evaluate(frozen.net_of(frozen_flop, 'D')):
                mismatches += 1
                if mismatches <= 20:
                    report.append(f'FAIL: next state of {key} differs after the edit (seed {seed})')
        for port, (direction, net) in patched.ports.items():
            if direction == 'OUTPUT' and net is not None and not port.startswith('scan_out') and \
                    check_patched.signature.get(net) != check_frozen.evaluate(frozen.ports[port][1]):
                mismatches += 1
                report.append(f'FAIL: output {port} differs after the edit (seed {seed})')
        for (cell, pin), (direction, net) in patched.pins.items():
            if direction == 'INPUT' and net is not None and check_patched.kind(cell) == 'block':
                if check_patched.signature.get(net) != check_frozen.evaluate(frozen.net_of(cell, pin)):
                    mismatches += 1
                    report.append(f'FAIL: memory input {cell}/{pin} differs after the edit (seed {seed})')
        if mismatches:
            for patched_net, frozen_net in edit.anchored.items():
                if check_patched.signature.get(patched_net) != check_frozen.evaluate(frozen_net):
                    edit.bad_anchors.add(patched_net)
            first = []
            for patched_net, frozen_net in edit.memo.items():
                if not isinstance(patched_net, str) or not isinstance(frozen_net, str):
                    continue
                if check_patched.signature.get(patched_net) != check_frozen.evaluate(frozen_net):
                    source = frozen.driver.get(frozen_net)
                    first.append(f'  differs: patched {patched_net} as frozen {frozen_net} '
                                 f'(driver {source[1] if source else None} '
                                 f'{frozen.cells[source[1]][0] if source and source[0] == "cell" else ""})')
            report.append(f'{len(first)} copied or anchored nets differ, first ones:')
            report += first[:15]
        report.append(f'check with random seed {seed}: {len(patched_registers)} registers, outputs and memory '
                      f'inputs compared, {mismatches} differ')
        if mismatches:
            edit.failed = True
    return edit


def sweep(frozen, library, edit):
    def dead(cell):
        outputs = [p for p in frozen.cell_pins[cell] if frozen.pins[(cell, p)][0] == 'OUTPUT']
        if not outputs:
            return False
        for pin in outputs:
            net = frozen.pins[(cell, pin)][1]
            if net is not None and frozen.loads.get(net):
                return False
        return True

    def removable(cell):
        master = frozen.cells[cell][0]
        entry = library.get(master)
        return entry is not None and not entry['sequential'] and cell not in edit.new_cells

    removed = []
    candidates = set()
    for cell in edit.touched_cells():
        candidates.add(cell)
    while candidates:
        next_round = set()
        for cell in candidates:
            if cell not in frozen.cells or not removable(cell) or cell in edit.baseline_dead or not dead(cell):
                continue
            inputs = []
            for pin in list(frozen.cell_pins[cell]):
                net = frozen.pins[(cell, pin)][1]
                if net is None:
                    continue
                if frozen.pins[(cell, pin)][0] != 'OUTPUT':
                    inputs.append(net)
                edit.connect(cell, pin, None)
            del frozen.cells[cell]
            removed.append(cell)
            for net in inputs:
                source = frozen.driver.get(net)
                if source and source[0] == 'cell':
                    next_round.add(source[1])
        candidates = next_round
    edit.removed = removed
    return removed


def place_new_cells(frozen, edit, rounds=30):
    """Each new cell at the mean place of the cells it shares nets with."""
    nets_of = defaultdict(list)
    for (cell, pin), (direction, net) in frozen.pins.items():
        if net is not None:
            nets_of[cell].append(net)
    members = defaultdict(list)
    for (cell, pin), (direction, net) in frozen.pins.items():
        if net is not None:
            members[net].append(cell)
    where = {cell: frozen.cells[cell][2] for cell in edit.new_cells}
    for _ in range(rounds):
        for cell in edit.new_cells:
            xs, ys = [], []
            for net in nets_of[cell]:
                if len(members[net]) > 24:
                    continue
                for other in members[net]:
                    if other == cell or other not in frozen.cells:
                        continue
                    x, y = where.get(other, frozen.cells[other][2])
                    xs.append(x)
                    ys.append(y)
            if xs:
                where[cell] = (sum(xs) // len(xs), sum(ys) // len(ys))
    return where


def write_tcl(edit, path, mode):
    final = {}
    for cell, pin, net in edit.connections:
        final[(cell, pin)] = net
    removed = set(edit.removed)
    lines = ['set block [ord::get_db_block]', 'set db [ord::get_db]', '', '# NEW NETS']
    for net in edit.new_nets:
        lines.append(f'odb::dbNet_create $block {{{net}}}')
    lines += ['', '# NEW CELLS']
    for cell, master in edit.new_cells.items():
        lines.append(f'odb::dbInst_create $block [$db findMaster {master}] {{{cell}}}')
    lines += ['', '# CONNECTIONS']
    for (cell, pin), net in final.items():
        if cell in removed:
            continue
        iterm = f'[[$block findInst {{{cell}}}] findITerm {pin}]'
        if net is None:
            lines.append(f'{iterm} disconnect')
        else:
            lines.append(f'{iterm} connect [$block findNet {{{net}}}]')
    lines += ['', '# REMOVED CELLS']
    for cell in edit.removed:
        lines.append(f'odb::dbInst_destroy [$block findInst {{{cell}}}]')
    if mode == 'layout':
        where = place_new_cells(edit.frozen, edit)
        lines += ['', '# PLACE HINTS', 'set eco_hints [dict create]']
        for cell in edit.new_cells:
            x, y = where[cell]
            lines.append(f'dict set eco_hints {{{cell}}} {{{x} {y}}}')
    touched = sorted({net for net in final.values() if net is not None} |
                     {n for n in edit.old_nets_of_touched_pins if n is not None})
    lines += ['', '# NETS TOUCHED', 'set eco_nets {}']
    for net in touched:
        lines.append(f'lappend eco_nets {{{net}}}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_chains(edit, path, out, report):
    if not path or not out:
        raise ValueError('layout mode needs --chains and --chains-out')
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('chain '):
                chains.append([line.split(), []])
            elif line.strip():
                chains[-1][1].append(line.strip())
    after = defaultdict(list)
    for key, (name, sibling) in sorted(edit.new_flops.items()):
        after[sibling].append(name)
    placed = 0
    lines = []
    for header, flops in chains:
        order = []
        for flop in flops:
            order.append(flop)
            for new in after.get(flop, []):
                order.append(new)
                placed += 1
        header[header.index('length') + 1] = str(len(order))
        lines.append(' '.join(header))
        lines += ['  ' + flop for flop in order]
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    report.append(f'scan: {placed} new registers stitched after their siblings')
    if placed != len(edit.new_flops):
        edit.failed = True
        report.append(f'FAIL: {len(edit.new_flops) - placed} new registers have no sibling in a chain')


if __name__ == '__main__':
    main()
