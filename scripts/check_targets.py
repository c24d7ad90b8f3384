#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py : SLVT share and partial-sum register stages
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

# Targets of the specification
SLVT_SHARE   = 0.35
PSUM_STAGES  = 7
SLICES       = 8
SLICE_MODULE = 'mix_slice'
TOP_MODULE   = 'mix_engine'

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Flavour and kind of the kit cells, by name
FLAVOUR    = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
REGISTER   = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL)')
CLOCK_GATE = re.compile(r'^ICG')
DATA_PINS  = {'D'}
PHYSICAL   = {'SPACER', 'WELLTAP', 'ENDCAP', 'ANTENNACELL'}


class ParseError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Class and pin directions of every macro."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ParseError(f'{path}: {error}')
        for name, body in re.findall(r'^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b', text, re.M | re.S):
            kind = re.search(r'\bCLASS\s+([^;]+);', body)
            pins = dict(re.findall(r'^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END\b).)*?DIRECTION\s+(\w+)', body, re.M | re.S))
            # Bus pins of the memories (rd_out[0] and so on) are also kept as
            # one pin of their width
            buses = defaultdict(int)
            for pin, direction in list(pins.items()):
                bus = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
                if bus:
                    buses[bus.group(1)] += 1
                    pins[bus.group(1)] = direction
            macros[name] = {'class': kind.group(1).split() if kind else [], 'pins': pins, 'widths': dict(buses)}
    if not macros:
        raise ParseError('no cells in the LEF files')
    return macros


# ============================================================================
# DEF
# ============================================================================

def read_components(path):
    """Master of every component of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    match = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS\b', text, re.M | re.S)
    if not match:
        raise ParseError(f'{path}: no COMPONENTS section')
    components = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', match.group(2), re.M)
    if len(components) != int(match.group(1)):
        raise ParseError(f'{path}: {len(components)} components where {match.group(1)} are declared')
    return components


def flavour_counts(components, lef):
    """Logic cells of each flavour, and the hardened blocks by master."""
    counts = defaultdict(int)
    blocks = defaultdict(int)
    for _, master in components:
        flavour = FLAVOUR.search(master)
        if not flavour:
            blocks[master] += 1
            continue
        if master not in lef:
            raise ParseError(f'{master} is in no LEF')
        kind = lef[master]['class']
        if kind[:1] != ['CORE'] or PHYSICAL & set(kind[1:]):
            continue
        counts[flavour.group(1)] += 1
    return counts, blocks


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f'{path}: cannot read "{text[position:position + 40]}"')
        position = match.end()
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        result.append((kind, match.group(kind)))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> direction
        self.widths = {}        # name -> (msb, lsb)
        self.instances = []     # (master, name, {pin: [bits]})
        self.assigns = []       # (bits, bits)

    def bits(self, name, select=None):
        if select is not None:
            return [f'{name}[{index}]' for index in select]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position][1] if position < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ParseError(f'{self.path}: unexpected end of file')
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise ParseError(f'{self.path}: "{expected}" expected, "{value}" found')
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise ParseError(f'{self.path}: number expected, "{value}" found')
        return int(value)

    def range(self):
        self.take('[')
        msb = self.integer()
        self.take(':')
        lsb = self.integer()
        self.take(']')
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == '{':
            self.take()
            bits = []
            while True:
                if self.peek(1) == '{' and self.peek().isdigit():
                    count = self.integer()
                    self.take('{')
                    inner = self.expression(module)
                    self.take('}')
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == '}':
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            return ['constant'] * int(width or 32)
        name = self.take()
        if self.peek() == '[':
            self.take()
            first = self.integer()
            if self.peek() == ':':
                self.take()
                last = self.integer()
                self.take(']')
                step = -1 if first >= last else 1
                return module.bits(name, range(first, last + step, step))
            self.take(']')
            return module.bits(name, [first])
        return module.bits(name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    reader = Reader(tokens(text, path), path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != 'module':
            continue
        module = Module(reader.take())
        reader.skip_to(';')
        while True:
            word = reader.take()
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                width = reader.range() if reader.peek() == '[' else None
                while True:
                    name = reader.take()
                    if width:
                        module.widths[name] = width
                    if word in ('input', 'output', 'inout'):
                        module.ports[name] = word
                    if reader.take() == ';':
                        break
            elif word == 'assign':
                left = reader.expression(module)
                reader.take('=')
                right = reader.expression(module)
                reader.take(';')
                if len(left) != len(right):
                    raise ParseError(f'{path}: assignment of {len(right)} bits to {len(left)}')
                module.assigns.append((left, right))
            elif word in ('parameter', 'localparam', 'defparam'):
                reader.skip_to(';')
            else:
                master = word
                if reader.peek() == '#':
                    reader.take()
                    reader.take('(')
                    depth = 1
                    while depth:
                        symbol = reader.take()
                        depth += {'(': 1, ')': -1}.get(symbol, 0)
                name = reader.take()
                reader.take('(')
                pins = {}
                while reader.peek() != ')':
                    reader.take('.')
                    pin = reader.take()
                    reader.take('(')
                    pins[pin] = reader.expression(module) if reader.peek() != ')' else []
                    reader.take(')')
                    if reader.peek() == ',':
                        reader.take()
                reader.take(')')
                reader.take(';')
                module.instances.append((master, name, pins))
        modules[module.name] = module
    if not modules:
        raise ParseError(f'{path}: no module')
    return modules


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    """Nets joined through assignments, with the pins that load and drive them."""

    def __init__(self, module, lef, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if 'constant' not in (a, b):
                    self.join(a, b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = []
        for index, (master, name, pins) in enumerate(module.instances):
            if master in blocks:
                directions = blocks[master].ports
                width = lambda pin: len(blocks[master].bits(pin))
            elif master in lef:
                directions = {pin: direction.lower() for pin, direction in lef[master]['pins'].items()}
                width = lambda pin: lef[master]['widths'].get(pin, 1)
            else:
                raise ParseError(f'{master} (instance {name}) is in no LEF and no netlist')
            pin_bits = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise ParseError(f'{master} has no pin {pin} (instance {name})')
                if len(bits) != width(pin):
                    raise ParseError(f'pin {pin} of {name} takes {width(pin)} bits, {len(bits)} connected')
                pin_bits[pin] = [self.find(bit) if bit != 'constant' else None for bit in bits]
                for position, bit in enumerate(pin_bits[pin]):
                    if bit is None:
                        continue
                    if directions[pin] == 'output':
                        self.drivers[bit].append((index, pin, position))
                    else:
                        self.loads[bit].append((index, pin, position))
            self.pins.append(pin_bits)
        self.port_bits = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_bits[self.find(bit)] = (port, direction)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def master(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def outputs(self, index, lef):
        master = self.master(index)
        return [bit for pin, bits in self.pins[index].items()
                if lef[master]['pins'].get(pin) == 'OUTPUT' for bit in bits if bit is not None]

    def inputs(self, index, lef):
        master = self.master(index)
        return [bit for pin, bits in self.pins[index].items()
                if lef[master]['pins'].get(pin) != 'OUTPUT' for bit in bits if bit is not None]


def kind_of(master, lef):
    if master not in lef:
        return 'block'
    if REGISTER.match(master):
        return 'register'
    if CLOCK_GATE.match(master):
        return 'clock gate'
    if 'BLOCK' in lef[master]['class']:
        return 'block'
    if 'CLK' in lef[master]['pins']:
        raise ParseError(f'{master} has a clock pin but is neither a register nor a clock gate')
    return 'logic'


def forward(graph, lef, start, port):
    """Registers whose data inputs the nets reach through logic, and whether
    they reach the output port."""
    registers = set()
    reaches_port = False
    seen = set(start)
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        if graph.port_bits.get(bit, ('', ''))[0] == port:
            reaches_port = True
        for index, pin, _ in graph.loads.get(bit, []):
            kind = kind_of(graph.master(index), lef)
            if kind == 'register':
                if pin in DATA_PINS:
                    registers.add(index)
            elif kind == 'logic':
                for output in graph.outputs(index, lef):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return registers, reaches_port


def backward(graph, lef, start):
    """Registers, blocks and input ports that drive the nets through logic."""
    sources = defaultdict(set)
    seen = set(start)
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        port = graph.port_bits.get(bit)
        if port and port[1] == 'input':
            sources['input ports'].add(port[0])
        for index, pin, _ in graph.drivers.get(bit, []):
            kind = kind_of(graph.master(index), lef)
            if kind == 'logic':
                for net in graph.inputs(index, lef):
                    if net not in seen:
                        seen.add(net)
                        queue.append(net)
            else:
                sources[kind].add(graph.name(index))
    return sources


# ============================================================================
# Register stages
# ============================================================================

def stage_counts(graph, lef, start, port):
    """Shortest and longest count of register stages from the nets to the
    registers that drive the port, the register itself included."""
    first, direct = forward(graph, lef, start, port)
    if direct:
        return 0, 0, 'the port is reached without a register'
    if not first:
        return None, None, 'no register is reached'

    successors = {}
    ends = set()
    queue = deque(first)
    while queue:
        register = queue.popleft()
        if register in successors:
            continue
        following, reaches = forward(graph, lef, graph.outputs(register, lef), port)
        following.discard(register)
        successors[register] = following
        if reaches:
            ends.add(register)
        queue.extend(following - successors.keys())
    if not ends:
        return None, None, f'the port is never reached ({len(successors)} registers traced)'

    # Only registers between the start and the port count
    predecessors = defaultdict(set)
    for register, following in successors.items():
        for other in following:
            predecessors[other].add(register)
    useful = set()
    queue = deque(ends)
    while queue:
        register = queue.popleft()
        if register in useful:
            continue
        useful.add(register)
        queue.extend(predecessors[register] - useful)

    shortest = {register: 1 for register in first}
    queue = deque(first)
    while queue:
        register = queue.popleft()
        for other in successors[register]:
            if other not in shortest:
                shortest[other] = shortest[register] + 1
                queue.append(other)

    # Longest path over the registers in between, which must form no loop
    pending = {register: len(predecessors[register] & useful) for register in useful}
    longest = {register: 1 for register in useful if register in first}
    order = deque(register for register, count in pending.items() if count == 0)
    done = 0
    while order:
        register = order.popleft()
        done += 1
        for other in successors[register] & useful:
            if register in longest:
                longest[other] = max(longest.get(other, 0), longest[register] + 1)
            pending[other] -= 1
            if pending[other] == 0:
                order.append(other)
    if done != len(useful):
        loop = sorted(graph.name(register) for register, count in pending.items() if count > 0)[:3]
        return min(shortest[end] for end in ends), None, f'registers in a loop, such as {", ".join(loop)}'
    return min(shortest[end] for end in ends), max(longest[end] for end in ends if end in longest), ''


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, target, text):
        print(f'check_targets: {"PASS" if passed else "FAIL"}  {target:<28} {text}')
        if not passed:
            self.failed += 1


def share_text(counts):
    total = sum(counts.values())
    share = counts['SL'] / total if total else 0.0
    return share, (f'{100 * share:.1f}% SLVT of {total:,} cells '
                   f'({counts["SL"]:,} SLVT, {counts["L"]:,} LVT, {counts["R"]:,} RVT; limit {100 * SLVT_SHARE:.0f}%)')


def check_share(report, slice_components, top_components, lef):
    slice_counts, slice_blocks = flavour_counts(slice_components, lef)
    top_counts, top_blocks = flavour_counts(top_components, lef)
    if sum(slice_counts.values()) == 0 or sum(top_counts.values()) == 0:
        raise ParseError('a DEF holds no logic cells')

    for level, counts in (('slice', slice_counts), ('top', top_counts)):
        share, text = share_text(counts)
        report.result(share <= SLVT_SHARE, f'SLVT share, {level}', text)

    copies = top_blocks.get(SLICE_MODULE, 0)
    engine = defaultdict(int)
    for flavour in set(slice_counts) | set(top_counts):
        engine[flavour] = top_counts[flavour] + copies * slice_counts[flavour]
    share, text = share_text(engine)
    report.result(share <= SLVT_SHARE and copies == SLICES, 'SLVT share, engine',
                  text + ('' if copies == SLICES else f'; the top DEF places {copies} slices, not {SLICES}'))


def check_stages(report, slice_module, top_module, lef):
    blocks = {SLICE_MODULE: slice_module}

    # Stage 0: the slice registers that drive psum_data
    graph = Graph(slice_module, lef, {})
    if 'psum_data' not in slice_module.ports:
        raise ParseError(f'{SLICE_MODULE} has no port psum_data')
    start = [graph.find(bit) for bit in slice_module.bits('psum_data')]
    sources = backward(graph, lef, start)
    unregistered = sorted(sources['input ports'] | sources['block'] | sources['clock gate'])
    report.result(sources['register'] and not unregistered, 'psum_data registered',
                  f'{len(start)} bits from {len(sources["register"])} registers in the slice'
                  + (f'; also driven from {", ".join(unregistered[:4])}' if unregistered else ''))

    # Stages 1 onwards, through the top
    graph = Graph(top_module, lef, blocks)
    slices = {graph.name(index): index for index in range(len(top_module.instances))
              if graph.master(index) == SLICE_MODULE}
    if len(slices) != SLICES:
        raise ParseError(f'the top netlist holds {len(slices)} instances of {SLICE_MODULE}, not {SLICES}')
    for name in sorted(slices):
        start = [bit for bit in graph.pins[slices[name]].get('psum_data', []) if bit is not None]
        if not start:
            report.result(False, f'register stages, {name}', 'psum_data is not connected')
            continue
        shortest, longest, problem = stage_counts(graph, lef, start, 'out_data')
        passed = not problem and longest <= PSUM_STAGES
        figure = f'{longest} from psum_data to out_data' if longest is not None else 'unknown'
        if shortest is not None and shortest != longest:
            figure += f' (shortest {shortest})'
        report.result(passed, f'register stages, {name}',
                      f'{figure}, limit {PSUM_STAGES}' + (f'; {problem}' if problem else ''))


def level_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise ParseError(f'{path}: no module {name}')
    return modules[name]


def main():
    parser = argparse.ArgumentParser(description='Holds the final layouts to the SLVT share and the partial-sum stage count.')
    parser.add_argument('--slice-netlist', default='build/mix_slice/pnr/6_final.v')
    parser.add_argument('--slice-def', default='build/mix_slice/pnr/6_final.def')
    parser.add_argument('--top-netlist', default='build/mix_engine/pnr/6_final.v')
    parser.add_argument('--top-def', default='build/mix_engine/pnr/6_final.def')
    parser.add_argument('--lef', action='append', default=[],
                        help='more LEF files; the kit cells and memories are read from the platform')
    arguments = parser.parse_args()
    os.chdir(ROOT)

    report = Report()
    try:
        flow_home = os.environ.get('FLOW_HOME')
        if not flow_home:
            raise ParseError('FLOW_HOME is not set')
        lef_files = sorted(glob.glob(os.path.join(flow_home, 'platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef')))
        lef_files += sorted(glob.glob(os.path.join(flow_home, 'platforms/asap7/lef/fakeram*.lef')))
        lef = read_lef(lef_files + arguments.lef)

        for path in (arguments.slice_netlist, arguments.slice_def, arguments.top_netlist, arguments.top_def):
            if not os.path.isfile(path):
                raise ParseError(f'{path} does not exist')
            print(f'check_targets: reading {path}')

        check_share(report, read_components(arguments.slice_def), read_components(arguments.top_def), lef)
        check_stages(report, level_module(arguments.slice_netlist, SLICE_MODULE),
                     level_module(arguments.top_netlist, TOP_MODULE), lef)
    except ParseError as error:
        print(f'check_targets: FAIL  {error}')
        return 1

    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
