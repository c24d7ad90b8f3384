#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_estimate.py : register clock gate savings before layout
# ----------------------------------------------------------------------------
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_breakdown import (InputError, bank_of, check_sums, class_of, clock_frequency,  # noqa: E402
                             read_activity, read_figures, read_instances, read_macro_kinds)
from macro_accesses import (CLOCK_PIN, GATE_CLOCK, GATE_OUTPUT, print_table, run_name,  # noqa: E402
                            simulator)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GATE_MODULE = 'clock_gate'
FLOP_CLOCK = 'CLK'
BUFFER_PINS = ('A', 'Y')
ESTIMATE = '*'

# Enable toggles are counted over the whole run and cycles only after the
# start, so that a gate that opens only at reset is still seen to work
COUNTER = '''\
`timescale 1ns / 1ps
module gate_count (input logic clk, input logic enable, input logic test_enable);
  longint cycles = 0, enabled = 0, toggles = 0;
  logic last = 1'bx;
  real from_ns;
  initial
    if (!$value$plusargs("access_from_ns=%f", from_ns))
      from_ns = 0.0;
  always @(posedge clk) begin
    if (last !== 1'bx && (enable === 1'b1 || test_enable === 1'b1) !== last)
      toggles++;
    last = enable === 1'b1 || test_enable === 1'b1;
    if ($realtime >= from_ns) begin
      cycles++;
      if (last)
        enabled++;
    end
  end
  final $display("GATE %m %0d %0d %0d", cycles, enabled, toggles);
endmodule
'''


def fail(message):
    print(f'gate_estimate: FAIL  {message}')
    sys.exit(1)


# ============================================================================
# Gate-level netlists
# ============================================================================

TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=#])
  | (?P<bad>.)
''', re.S | re.X)

DECLARATIONS = ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri')


class Netlist:
    """Cells of a flat netlist, their pin nets and each net's loads."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.module = None
        self.ports = set()
        self.alias = {}
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise InputError(str(error))
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == 'bad':
                raise InputError(f'{path}:{line}: cannot parse "{text.splitlines()[line - 1].strip()}"')
            if kind != 'space':
                self.tokens.append((kind, match.group(kind), line))
            line += match.group(0).count('\n')
        self.position = 0
        self.parse()
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.loads[self.net(net)].append((name, pin))

    def error(self, message=None):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 1
        raise InputError(f'{self.path}:{line}: {message or "cannot parse"}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def take(self, text=None, kinds=None):
        kind, value, _ = self.peek()
        if kind is None or (text and value != text) or (kinds and kind not in kinds):
            self.error(f'"{text or " or ".join(kinds)}" expected, "{value}" found')
        self.position += 1
        return value

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            word = self.take(kinds=('name', 'escaped'))
            if word == 'module':
                modules += 1
                if modules > 1:
                    self.error('more than one module; the netlist must be flat')
                self.module = self.take(kinds=('name', 'escaped'))
                if self.peek()[1] == '(':
                    self.take('(')
                    while self.peek()[1] != ')':
                        self.ports.add(self.take(kinds=('name', 'escaped')))
                        if self.peek()[1] == ',':
                            self.take(',')
                    self.take(')')
                self.take(';')
            elif word == 'endmodule':
                continue
            elif word in DECLARATIONS:
                if self.peek()[1] == '[':
                    self.take('[')
                    self.take(kinds=('number',))
                    self.take(':')
                    self.take(kinds=('number',))
                    self.take(']')
                while True:
                    self.take(kinds=('name', 'escaped'))
                    if self.peek()[1] != ',':
                        break
                    self.take(',')
                self.take(';')
            elif word == 'assign':
                left = self.expression()
                self.take('=')
                right = self.expression()
                self.take(';')
                if len(left) != len(right):
                    self.error('an assignment of unequal widths')
                for target, source in zip(left, right):
                    self.join(target, source)
            else:
                self.instance(word)
        if not modules:
            raise InputError(f'{self.path} holds no module')

    def instance(self, cell):
        name = self.take(kinds=('name', 'escaped'))
        if name in self.cells:
            self.error(f'instance {name} appears twice')
        pins = {}
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take(kinds=('name', 'escaped'))
            self.take('(')
            pins[pin] = self.expression() if self.peek()[1] != ')' else []
            self.take(')')
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        self.cells[name] = (cell, pins)

    def expression(self):
        """Bits of a net, bit select, constant or concatenation."""
        kind, value, _ = self.peek()
        if value == '{':
            self.take('{')
            bits = self.expression()
            while self.peek()[1] == ',':
                self.take(',')
                bits += self.expression()
            self.take('}')
            return bits
        if kind == 'number':
            self.take()
            return [f"'{value}"]
        name = self.take(kinds=('name', 'escaped'))
        if self.peek()[1] != '[':
            return [name]
        self.take('[')
        high = self.take(kinds=('number',))
        if self.peek()[1] == ':':
            self.take(':')
            low = self.take(kinds=('number',))
            self.take(']')
            step = -1 if int(high) >= int(low) else 1
            return [f'{name}[{bit}]' for bit in range(int(high), int(low) + step, step)]
        self.take(']')
        return [f'{name}[{high}]']

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.alias[second] = first

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return self.net(nets[0]) if len(nets) == 1 else None


def is_flop(name, cell):
    return class_of(name, cell, ()) == 'flip-flops'


def is_gate(cell):
    return cell.startswith('ICG')


def is_buffer(cell, pins):
    return cell.startswith('BUF') and set(pins) == set(BUFFER_PINS)


def fan_out(netlist, net, kinds):
    """Flip-flops, macros, buffers and other loads that a clock net reaches
    through buffers, with the buffers themselves."""
    found = {'flops': [], 'macros': [], 'gates': [], 'buffers': [], 'other': []}
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            cell, pins = netlist.cells[name]
            if is_buffer(cell, pins) and pin == 'A':
                found['buffers'].append(name)
                output = netlist.pin(name, 'Y')
                if output:
                    pending.append(output)
            elif is_flop(name, cell) and pin == FLOP_CLOCK:
                found['flops'].append(name)
            elif cell in kinds and pin == CLOCK_PIN:
                found['macros'].append(name)
            elif is_gate(cell) and pin == GATE_CLOCK:
                found['gates'].append(name)
            elif not (is_gate(cell) and pin == GATE_OUTPUT) and not (is_buffer(cell, pins) and pin == 'Y'):
                found['other'].append(f'{name}.{pin}')
    return found


def natural(text):
    return [(0, int(part), '') if part.isdigit() else (1, 0, part) for part in re.split(r'(\d+)', text)]


def gate_wrapper(name):
    """The clock_gate instance that holds an ICG cell."""
    return name.rsplit('.', 1)[0] if '.' in name else name


def read_gates(netlist, level):
    """Clock gates of a synthesized netlist, the flip-flops behind each and
    the flip-flops clocked straight from a port."""
    if netlist.module != level['name']:
        raise InputError(f'{netlist.path} holds {netlist.module}, but {level["folder"]} signs off {level["name"]}')
    kinds = level['kinds']
    gates = {}
    clocked = set()
    for name, (cell, pins) in sorted(netlist.cells.items()):
        if not is_gate(cell):
            continue
        output = netlist.pin(name, GATE_OUTPUT)
        clock = netlist.pin(name, GATE_CLOCK)
        if output is None:
            raise InputError(f'{netlist.path}: the clock gate {name} has no output net')
        if clock is None:
            raise InputError(f'{netlist.path}: the clock gate {name} has no clock net')
        found = fan_out(netlist, output, kinds)
        if found['gates']:
            raise InputError(f'{netlist.path}: the clock gate {name} drives another gate '
                             f'({found["gates"][0]}), which is not estimated here')
        if not found['flops'] and not found['macros']:
            raise InputError(f'{netlist.path}: the output net {output} of the clock gate {name} '
                             'reaches no flip-flop')
        if found['flops'] and found['macros']:
            raise InputError(f'{netlist.path}: the clock gate {name} drives both flip-flops and a macro')
        clocked.update(found['flops'])
        gates[name] = {'name': name, 'cell': cell, 'clock': clock, 'flops': sorted(found['flops']),
                       'macros': found['macros'], 'buffers': found['buffers'], 'other': found['other']}

    free = collections.defaultdict(list)
    stray = []
    for name, (cell, pins) in netlist.cells.items():
        if not is_flop(name, cell) or name in clocked:
            continue
        clock = netlist.pin(name, FLOP_CLOCK)
        if clock in netlist.ports:
            free[clock].append(name)
        else:
            stray.append(name)
    return gates, dict(free), stray


# ============================================================================
# Figures of a sign-off folder
# ============================================================================

def register(name):
    """Register bit of a flip-flop, without the suffix that synthesis gives
    its kind of load, which changes where a gate replaces a load enable."""
    return re.sub(r'\$.*', '', name)


def read_folder(folder):
    try:
        with open(os.path.join(folder, 'report.json')) as file:
            name = json.load(file).get('name')
    except (OSError, ValueError, AttributeError) as error:
        raise InputError(f'{folder}/report.json: {error}')
    figures = read_figures(folder)
    rows = read_instances(folder)
    check_sums(figures, rows)
    kinds = read_macro_kinds(folder)
    activity = read_activity(folder)
    registers = {register(row[0]): row for row in rows if class_of(row[0], row[1], kinds) == 'flip-flops'}
    return {'folder': folder, 'name': name, 'figures': figures, 'rows': {row[0]: row for row in rows},
            'registers': registers, 'kinds': kinds, 'activity': activity, 'frequency': clock_frequency(activity)}


def rate(activity, pin, frequency):
    if pin not in activity:
        raise InputError(f'the activity has no pin {pin}')
    return activity[pin][0] / 2 / frequency


def clock_costs(level):
    """Clock-pin power of a flip-flop clocked in every cycle and the share
    of the ungated tree's leaf buffers that each of its sinks draws, both
    per cycle of the engine clock, found as the sign-off breakdown does."""
    activity, frequency, kinds = level['activity'], level['frequency'], level['kinds']
    idle = []
    sinks = 0
    for name, cell, internal, switching, leakage, total in level['rows'].values():
        if is_gate(cell):
            sinks += 1
        if class_of(name, cell, kinds) != 'flip-flops' or name.startswith('spare_'):
            continue
        clock = rate(activity, f'{name}.{FLOP_CLOCK}', frequency)
        output = activity.get(f'{name}.QN', activity.get(f'{name}.Q'))
        if output is None:
            raise InputError(f'the activity has no output of {name}')
        if clock > 0.999:
            sinks += 1
            if output[0] == 0:
                idle.append(total)
    if not idle:
        raise InputError(f'{level["folder"]} has no idle flip-flop at full clock rate')

    leaves = [row for name, row in level['rows'].items() if re.match(r'clkbuf_leaf_\d+_', name)
              and rate(activity, f'{name}.A', frequency) > 0.999]
    if not leaves:
        raise InputError(f'{level["folder"]} has no leaf buffer of an ungated clock tree')
    leaf_power = sum(row[5] for row in leaves)
    return {'pin': sum(idle) / len(idle) / frequency, 'leaf': leaf_power / sinks / frequency,
            'idle': len(idle), 'leaves': len(leaves), 'leaf_power': leaf_power, 'sinks': sinks}


def signoff_gates(level):
    """The folder's own clock gates, traced through its routed netlist, with
    the share of clock edges that each passed in the sign-off's run."""
    netlist = Netlist(os.path.join(level['folder'], 'layout', 'final.v'))
    activity = level['activity']
    gates = {}
    for name, (cell, pins) in netlist.cells.items():
        if not is_gate(cell):
            continue
        if name not in level['rows']:
            raise InputError(f'instances.tsv has no clock gate {name}')
        output = netlist.pin(name, GATE_OUTPUT)
        found = fan_out(netlist, output, level['kinds']) if output else None
        if not found or not found['flops'] and not found['macros']:
            raise InputError(f'{netlist.path}: the clock gate {name} reaches no flip-flop or macro')
        for pin in (GATE_CLOCK, GATE_OUTPUT):
            if f'{name}.{pin}' not in activity:
                raise InputError(f'the activity has no pin {name}.{pin}')
        clock = activity[f'{name}.{GATE_CLOCK}'][0]
        if not clock:
            raise InputError(f'the clock pin of {name} never toggled in the sign-off\'s run')
        gates[name] = {'cell': cell, 'flops': found['flops'], 'macros': found['macros'],
                       'buffers': found['buffers'], 'share': activity[f'{name}.{GATE_OUTPUT}'][0] / clock}
    return gates


def fit_gate(levels, cell):
    """Internal and leakage power of a register gate as a + b * share, by
    least squares over the folders' gates of that cell."""
    points = []
    for level in levels:
        for name, gate in level['gates'].items():
            if gate['cell'] == cell and gate['flops']:
                row = level['rows'][name]
                points.append((gate['share'], row[2] + row[4]))
    if len(points) < 2 or len({share for share, _ in points}) < 2:
        raise InputError(f'the folders hold too few register gates of {cell} to fit its power')
    count = len(points)
    mean_share = sum(share for share, _ in points) / count
    mean_power = sum(power for _, power in points) / count
    spread = sum((share - mean_share) ** 2 for share, _ in points)
    slope = sum((share - mean_share) * (power - mean_power) for share, power in points) / spread
    worst = max(abs(mean_power + slope * (share - mean_share) - power) for share, power in points)
    return {'idle': mean_power - slope * mean_share, 'slope': slope, 'points': count, 'worst': worst}


# ============================================================================
# Workload simulation
# ============================================================================

def simulate(tree, folder, work, start):
    """Cycles, enabled cycles and enable toggles of every clock gate in an
    RTL run of the sign-off's workload, with a counter bound into each."""
    with open(os.path.join(folder, 'report.json')) as file:
        design_name = json.load(file).get('name')
    description = os.path.join(tree, 'designs', f'{design_name}.json')
    try:
        with open(description) as file:
            design = json.load(file)
        bench = design['bench']
        sources = design['files'] + bench['files']
        bench_top = bench['top']
        slice_path = f'{bench_top}.{bench["instance"]}'
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f'{description}: {error}')
    models = sorted(os.path.relpath(path, tree) for path in glob.glob(os.path.join(tree, 'tb', 'models', '*.sv')))
    for path in sources + models:
        if not os.path.isfile(os.path.join(tree, path)):
            raise InputError(f'{tree} has no {path}')

    os.makedirs(work, exist_ok=True)
    counter = os.path.join(work, 'gate_count.sv')
    with open(counter, 'w') as file:
        file.write(COUNTER)
        file.write(f'bind {GATE_MODULE} gate_count u_gate_count (.clk(clk), .enable(enable), '
                   '.test_enable(test_enable));\n')
    file_list = os.path.join(work, 'files.f')
    with open(file_list, 'w') as file:
        file.write('\n'.join(models + sources + [counter]) + '\n')

    signoff = read_folder(folder)
    period = 1e9 / signoff['frequency']
    command = simulator() + ['-f', file_list, '--top', bench_top] + run_name(folder)
    command += [f'+period_ns={period:g}', f'+access_from_ns={start:g}']
    log = os.path.join(work, 'sim.log')
    with open(log, 'w') as output:
        status = subprocess.run(command, cwd=tree, stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    if status != 0 or 'BENCH PASS' not in text:
        tail = '\n'.join(text.splitlines()[-15:])
        raise InputError(f'the workload run failed (exit {status}, log {log}):\n{tail}')

    counts = {}
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.startswith('GATE '):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[2:]) \
                or not fields[1].endswith('.u_gate_count'):
            raise InputError(f'{log}:{number}: cannot parse "{line}"')
        cycles, enabled, toggles = (int(field) for field in fields[2:])
        counts[fields[1].removesuffix('.u_gate_count')] = {'cycles': cycles, 'enabled': enabled, 'toggles': toggles}
    if not any(path.startswith(slice_path + '.') for path in counts):
        raise InputError(f'the workload run counted no gate in {slice_path} (log {log})')
    return slice_path, counts


# ============================================================================
# Estimate
# ============================================================================

def rtl_modules(tree):
    """Child instances and clock gate enables of each module of the RTL."""
    texts = {}
    for path in sorted(glob.glob(os.path.join(tree, 'rtl', '**', '*.sv'), recursive=True)):
        with open(path) as file:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', '', file.read(), flags=re.S)
        for name, body in re.findall(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            texts[name] = body
    modules = {}
    for name, body in texts.items():
        children = {instance: kind for kind, instance in
                    re.findall(r'\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(', body)
                    if kind in texts}
        gates = {}
        for instance, ports in re.findall(GATE_MODULE + r'\s+(\w+)\s*\((.*?)\);', body, re.S):
            match = re.search(r'\.enable\s*\((.*?)\)\s*(,|$)', ports, re.S)
            if match:
                gates[instance] = ' '.join(match.group(1).split())
        modules[name] = {'children': children, 'gates': gates}
    return modules


def enable_of(modules, top, wrapper):
    """Enable expression of a clock gate, found by walking its path down
    from the top module; generate blocks leave the module as it is."""
    module = modules.get(top)
    parts = wrapper.split('.')
    for part in parts[:-1]:
        if module is None:
            return '?'
        kind = module['children'].get(re.sub(r'\[\d+\]$', '', part))
        if kind:
            module = modules.get(kind)
    return module['gates'].get(parts[-1], '?') if module else '?'


def flop_power(flops, costs, share, frequency):
    return len(flops) * (costs['pin'] + costs['leaf']) * frequency * share


def gate_saving(flops, share, costs, model, frequency):
    before = flop_power(flops, costs, 1.0, frequency)
    own = model['idle'] + model['slope'] * share + costs['leaf'] * frequency
    after = flop_power(flops, costs, share, frequency) + own
    return before, after, before - after


def inner(path, scope):
    return path[len(scope):] if scope and path.startswith(scope) else path


def unit_name(path, scope):
    return re.sub(r'\[\d+\]', '[*]', inner(path, scope).split('.')[0])


def estimate_level(level, gates, count_of, spread_of, scope, costs, models, modules, top):
    """Rows of each gate, with its saving against the folder's design."""
    activity = level['activity']
    rows = []
    for name, gate in gates.items():
        wrapper = gate_wrapper(name)
        count = count_of(wrapper)
        if count is None:
            raise InputError(f'the workload run has no count of the clock gate {wrapper}')
        if count['toggles'] == 0:
            raise InputError(f'the enable of the clock gate {wrapper} never toggled in the workload run')
        if not count['cycles']:
            raise InputError(f'the workload run counted no cycle of the clock gate {wrapper}')
        if gate['clock'] not in activity:
            raise InputError(f'the clock net {gate["clock"]} of {name} is not a port with activity')
        frequency = activity[gate['clock']][0] / 2
        share = count['enabled'] / count['cycles']
        spread = spread_of(wrapper)
        existing = level['gates'].get(name)
        row = {'name': name, 'wrapper': wrapper, 'flops': gate['flops'], 'macros': gate['macros'],
               'share': share, 'spread': (min(spread), max(spread)) if spread else None,
               'signoff_share': existing['share'] if existing else None,
               'enable': enable_of(modules, top, wrapper), 'unit': unit_name(name, scope),
               'status': 'new' if existing is None else 'signed off', 'new_saving': 0.0,
               'signoff_power': sum(level['registers'][register(flop)][5] for flop in gate['flops']
                                    if register(flop) in level['registers']),
               'found': sum(1 for flop in gate['flops'] if register(flop) in level['registers'])}
        if gate['flops']:
            model = models[gate['cell']]
            row['before'], row['after'], row['saving'] = gate_saving(gate['flops'], share, costs, model, frequency)
            if existing is None:
                row['new_saving'] = row['saving']
            elif len(existing['flops']) != len(gate['flops']):
                row['status'] = f'{len(existing["flops"])} before'
                row['new_saving'] = row['saving'] - gate_saving(existing['flops'], share, costs, model,
                                                                frequency)[2]
        elif existing is None:
            raise InputError(f'the clock gate {name} of a macro is new; its saving is the memory estimate\'s')
        rows.append(row)

    # Gates of the folder that the tree no longer has lose their saving
    for name, gate in level['gates'].items():
        if name in gates or not name.startswith(scope) or not gate['flops']:
            continue
        model = models.get(gate['cell'])
        if model is None:
            raise InputError(f'the tree has no gate of {gate["cell"]}, the cell of the removed gate {name}')
        saving = gate_saving(gate['flops'], gate['share'], costs, model, level['frequency'])[2]
        rows.append({'name': name, 'wrapper': gate_wrapper(name), 'flops': gate['flops'], 'macros': [],
                     'share': gate['share'], 'spread': None, 'signoff_share': gate['share'],
                     'enable': '(removed)', 'unit': unit_name(name, scope), 'status': 'removed',
                     'before': 0.0, 'after': 0.0, 'saving': 0.0, 'new_saving': -saving,
                     'signoff_power': 0.0, 'found': 0})
    return rows


def print_level(title, rows, free, stray, scope):
    register_rows = [row for row in rows if row['flops']]
    table = []
    for row in sorted(register_rows, key=lambda row: natural(row['name'])):
        spread = f'{row["spread"][0]:.4f}-{row["spread"][1]:.4f}' if row['spread'] else '-'
        signoff = f'{row["signoff_share"]:.4f}' if row['signoff_share'] is not None else '-'
        table.append([inner(row['wrapper'], scope), str(len(row['flops'])), f'{row["share"]:.4f}', signoff,
                      spread, f'{row["signoff_power"] * 1e6:.2f} ({row["found"]})', f'{row["before"] * 1e6:.2f}',
                      f'{row["after"] * 1e6:.2f}', f'{row["saving"] * 1e6:.2f}', f'{row["new_saving"] * 1e6:+.2f}',
                      row['status']])
    print_table(f'{title}: register clock gates (uW; enabled share in the workload run, in the sign-off\'s run '
                'and over all slices; sign-off power of the flip-flops that the folder has, and their count)',
                ['gate', 'flops', 'share', 'sign-off', 'slices', 'flops now', 'before', 'after', 'saving', 'new',
                 'status'], table, [44, 6, 8, 9, 15, 16, 9, 9, 9, 9, 12])

    macro_rows = [row for row in rows if row['macros']]
    if macro_rows:
        print_table(f'{title}: memory clock gates (their saving is in the folder\'s power already)',
                    ['gate', 'macro', 'share', 'sign-off'],
                    [[inner(row['wrapper'], scope), inner(row['macros'][0], scope), f'{row["share"]:.4f}',
                      f'{row["signoff_share"]:.4f}' if row['signoff_share'] is not None else '-']
                     for row in sorted(macro_rows, key=lambda row: natural(row['name']))], [46, 28, 8, 9])

    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for row in register_rows:
        entry = units[row['unit']]
        entry[0] += 1
        entry[1] += len(row['flops'])
        entry[2] += row['before']
        entry[3] += row['after']
        entry[4] += row['saving']
        entry[5] += row['new_saving']
    totals = [sum(entry[index] for entry in units.values()) for index in range(6)]
    print_table(f'{title}: register clock gates by unit (mW)',
                ['unit', 'gates', 'flops', 'before', 'after', 'saving', 'new'],
                [[unit, str(entry[0]), str(entry[1]), f'{entry[2] * 1e3:.4f}', f'{entry[3] * 1e3:.4f}',
                  f'{entry[4] * 1e3:.4f}', f'{entry[5] * 1e3:+.4f}'] for unit, entry in sorted(units.items())]
                + [['total', str(totals[0]), str(totals[1]), f'{totals[2] * 1e3:.4f}', f'{totals[3] * 1e3:.4f}',
                    f'{totals[4] * 1e3:.4f}', f'{totals[5] * 1e3:+.4f}']],
                [36, 7, 7, 10, 10, 10, 10])
    counts = ', '.join(f'{len(flops)} on {clock}' for clock, flops in sorted(free.items()))
    print(f'free-running flip-flops: {counts or "none"}; behind register gates: '
          f'{sum(len(row["flops"]) for row in register_rows if row["status"] != "removed")}; '
          f'on other nets: {len(stray)}')
    return totals[5]


def print_banks(title, rows, free, level, scope):
    banks = collections.defaultdict(lambda: [0, 0.0, 0, '', '', None])
    for row in rows:
        if row['status'] == 'removed':
            continue
        for flop in row['flops']:
            entry = banks[(bank_of(flop), row['wrapper'])]
            entry[0] += 1
            entry[3] = inner(row['wrapper'], scope)
            entry[4] = row['enable']
            entry[5] = row['share']
            if register(flop) in level['registers']:
                entry[1] += level['registers'][register(flop)][5]
                entry[2] += 1
    for clock, flops in free.items():
        for flop in flops:
            entry = banks[(bank_of(flop), clock)]
            entry[0] += 1
            entry[3] = f'free-running ({clock})'
            entry[4] = '-'
            entry[5] = 1.0
            if register(flop) in level['registers']:
                entry[1] += level['registers'][register(flop)][5]
                entry[2] += 1
    table = [[inner(bank, scope), str(entry[0]), entry[3], f'{entry[5]:.4f}',
              f'{entry[1] * 1e6:.2f}' if entry[2] else '-', f'{entry[2]}', '  ' + entry[4]]
             for (bank, _), entry in sorted(banks.items(), key=lambda item: (item[1][3].startswith('free'),
                                                                            natural(item[0][0])))]
    print_table(f'{title}: register banks (sign-off power of the bank\'s flip-flops that the folder has, uW)',
                ['bank', 'flops', 'clock gate', 'share', 'sign-off', 'found', '  enable'], table,
                [48, 6, 44, 8, 10, 7, 0])


def print_model(title, level, models):
    """Clock costs of a folder, and the model against its own register
    gates with their gated trees."""
    costs, frequency = level['costs'], level['frequency']
    measured = modelled = 0.0
    worst = (0.0, '')
    count = 0
    for name, gate in level['gates'].items():
        model = models.get(gate['cell'])
        if not gate['flops'] or model is None:
            continue
        tree = level['rows'][name][5] + sum(level['rows'][buffer][5] for buffer in gate['buffers'])
        estimate = (model['idle'] + model['slope'] * gate['share']
                    + len(gate['flops']) * costs['leaf'] * frequency * gate['share'])
        measured += tree
        modelled += estimate
        count += 1
        if abs(estimate - tree) > worst[0]:
            worst = (abs(estimate - tree), name)
    print(f'\n{title}: {level["folder"]}')
    print(f'  clock pin of a flip-flop clocked in every cycle: {costs["pin"] * frequency * 1e6:.3f} uW '
          f'(mean of {costs["idle"]} idle flip-flops at full clock rate)')
    print(f'  leaf buffers of the ungated tree: {costs["leaf_power"] * 1e3:.4f} mW in {costs["leaves"]} buffers '
          f'over {costs["sinks"]} sinks, {costs["leaf"] * frequency * 1e6:.3f} uW a sink')
    if count:
        print(f'  its {count} register gates with their gated trees: {measured * 1e3:.4f} mW signed off, '
              f'{modelled * 1e3:.4f} mW by the model, worst gate {worst[0] * 1e6:.3f} uW apart ({worst[1]})')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='sign-off folder of the slice of the last release')
    parser.add_argument('--top', metavar='TOP_FOLDER', help='sign-off folder of the top of the last release')
    parser.add_argument('--tree', default=ROOT, help='source tree whose gates are estimated')
    parser.add_argument('--slice-netlist', help='synthesized slice netlist of the tree '
                                                '(default: its build/mix_slice/synth/mix_slice.v)')
    parser.add_argument('--top-netlist', help='synthesized top netlist of the tree, for the spine\'s gates')
    parser.add_argument('--work', help='folder of the simulation (default: a new temporary one)')
    parser.add_argument('--from-ns', type=float, default=0.0,
                        help='count the enabled cycles from this time on, to leave out the start-up')
    parser.add_argument('--no-banks', action='store_true', help='leave out the register bank tables')
    arguments = parser.parse_args()
    if arguments.top_netlist and not arguments.top:
        parser.error('--top-netlist needs --top')

    try:
        tree = os.path.abspath(arguments.tree)
        slice_netlist = arguments.slice_netlist or os.path.join(tree, 'build', 'mix_slice', 'synth', 'mix_slice.v')

        # Sign-off folders
        slice_level = read_folder(arguments.folder)
        slice_level['gates'] = signoff_gates(slice_level)
        slice_level['costs'] = clock_costs(slice_level)
        levels = [slice_level]
        top_level = None
        if arguments.top:
            top_level = read_folder(arguments.top)
            top_level['gates'] = signoff_gates(top_level)
            top_level['costs'] = clock_costs(top_level)
            levels.append(top_level)

        # Gates of the tree, checked before the long run
        slice_gates, slice_free, slice_stray = read_gates(Netlist(slice_netlist), slice_level)
        top_gates = {}
        if arguments.top_netlist:
            top_gates, top_free, top_stray = read_gates(Netlist(arguments.top_netlist), top_level)
        cells = sorted({gate['cell'] for gate in list(slice_gates.values()) + list(top_gates.values())
                        if gate['flops']})
        models = {cell: fit_gate(levels, cell) for cell in cells}

        # Workload
        work = arguments.work or tempfile.mkdtemp(prefix='gate_estimate.')
        slice_path, counts = simulate(tree, arguments.folder, work, arguments.from_ns)
        engine_path, slice_instance = slice_path.rsplit('.', 1)
        slice_pattern = re.escape(slice_instance.rstrip('0123456789')) + r'\d+'
        slice_paths = sorted({f'{engine_path}.{path[len(engine_path) + 1:].split(".")[0]}' for path in counts
                              if path.startswith(engine_path + '.')
                              and re.fullmatch(slice_pattern, path[len(engine_path) + 1:].split('.')[0])})

        def share(path):
            return counts[path]['enabled'] / counts[path]['cycles'] if counts[path]['cycles'] else 0.0

        print(f'Clock gate estimate of {tree}')
        print(f'slice netlist {slice_netlist}'
              + (f', top netlist {arguments.top_netlist}' if arguments.top_netlist else ''))
        print(f'workload run in {work}: {len(counts)} gates, {len(slice_paths)} slices, '
              f'cycles counted from {arguments.from_ns:g} ns')

        # Figures of the folders
        print_model('Slice sign-off', slice_level, models)
        if top_level:
            print_model('Top sign-off', top_level, models)
        for cell, model in models.items():
            print(f'\nGate {cell}: internal and leakage {model["idle"] * 1e6:.3f} uW + {model["slope"] * 1e6:.3f} uW '
                  f'x share, fitted over {model["points"]} register gates of the folders '
                  f'(worst {model["worst"] * 1e6:.3f} uW apart), and one leaf sink of the ungated tree')

        modules = rtl_modules(tree)
        slice_rows = estimate_level(
            slice_level, slice_gates, lambda wrapper: counts.get(f'{slice_path}.{wrapper}'),
            lambda wrapper: [share(f'{path}.{wrapper}') for path in slice_paths if f'{path}.{wrapper}' in counts],
            '', slice_level['costs'], models, modules, slice_level['name'])
        slice_saving = print_level('Slice', slice_rows, slice_free, slice_stray, '')

        spine_saving = 0.0
        spine_rows = None
        spine_scope = ''
        if top_gates:
            firsts = {name.split('.')[0] for name in top_gates}
            spine_scope = firsts.pop() + '.' if len(firsts) == 1 else ''
            spine_rows = estimate_level(
                top_level, top_gates, lambda wrapper: counts.get(f'{engine_path}.{wrapper}'), lambda wrapper: [],
                spine_scope, top_level['costs'], models, modules, top_level['name'])
            spine_saving = print_level('Spine', spine_rows, top_free, top_stray, spine_scope)

        # Totals
        slice_power = slice_level['figures']['power_mw']
        table = [['slice, saving of gates new against the folder', '', f'{slice_saving * 1e3:.4f}'],
                 [f'slice {ESTIMATE}', f'{slice_power:.3f}', f'{slice_power - slice_saving * 1e3:.3f}']]
        if top_level:
            rows = list(top_level['rows'].values())
            fixed = top_level['figures']['power_mw'] - sum(row[5] for row in rows) * 1e3
            slices = [row for row in rows if row[1] in top_level['kinds'] and sum(row[2:5]) == 0]
            if not slices or abs(fixed / len(slices) - slice_power) > 1e-6 * slice_power:
                raise InputError(f'{arguments.top} does not carry the slice\'s run power for each of its '
                                 'hardened blocks')
            engine_power = top_level['figures']['power_mw']
            engine_saving = len(slices) * slice_saving + spine_saving
            table.append(['spine, saving of gates new against the folder', '',
                          f'{spine_saving * 1e3:.4f}' if top_gates else 'not estimated'])
            table.append([f'engine, {len(slices)} slices and the top {ESTIMATE}', f'{engine_power:.3f}',
                          f'{engine_power - engine_saving * 1e3:.3f}'])
        print_table('Power (mW): sign-off of the last release and estimate for the tree',
                    ['', 'release', 'estimate'], table, [50, 10, 10])
        print(f'{ESTIMATE} rests on the kit\'s typical-only memory view, as does the sign-off figure')

        if not arguments.no_banks:
            print_banks('Slice', slice_rows, slice_free, slice_level, '')
            if spine_rows is not None:
                print_banks('Spine', spine_rows, top_free, top_level, spine_scope)
    except InputError as error:
        fail(str(error))


if __name__ == '__main__':
    main()
