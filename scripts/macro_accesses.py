#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_accesses.py : memory accesses per frame and gated-clock power
# ----------------------------------------------------------------------------
import argparse
import collections
import glob
import gzip
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_breakdown import (InputError, check_sums, clock_frequency, read_activity,  # noqa: E402
                             read_figures, read_instances, read_macro_kinds)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLOCK_PIN = 'clk'
ENABLE_PIN = 'ce_in'
WRITE_PIN = 'we_in'
FRAME_CYCLES = 15625 / 3

# Pins of the kit's clock gate
GATE_CLOCK, GATE_ENABLE, GATE_TEST, GATE_OUTPUT = GATE_PINS = ('CLK', 'ENA', 'SE', 'GCLK')

COUNTER = '''\
`timescale 1ns / 1ps
module access_count (input logic clk, input logic enable, input logic write);
  longint cycles = 0, accesses = 0, writes = 0;
  real from_ns;
  initial
    if (!$value$plusargs("access_from_ns=%f", from_ns))
      from_ns = 0.0;
  always @(posedge clk) if ($realtime >= from_ns) begin
    cycles++;
    if (enable === 1'b1) begin
      accesses++;
      if (write === 1'b1)
        writes++;
    end
  end
  final $display("ACCESS %m %0d %0d %0d", cycles, accesses, writes);
endmodule
'''


def fail(message):
    print(f'macro_accesses: FAIL  {message}')
    sys.exit(1)


def print_table(title, header, rows, widths):
    print()
    print(title)
    print('-' * len(title))
    for row in [header] + rows:
        print(''.join(f'{text:<{widths[0]}}' if index == 0 else f'{text:>{widths[index]}}'
                      for index, text in enumerate(row)))


# ============================================================================
# Accesses seen by the sign-off
# ============================================================================

def signoff_counts(folder):
    """Cycles, accesses and cycles with the write enable high of every macro
    of the sign-off's own workload run, from the time each pin spent high."""
    figures = read_figures(folder)
    rows = read_instances(folder)
    check_sums(figures, rows)
    kinds = read_macro_kinds(folder)
    activity = read_activity(folder)
    frequency = clock_frequency(activity)
    span = figures['workload_ns'] * 1e-9

    macros = []
    for name, cell, *_ in rows:
        if cell not in kinds:
            continue
        pins = {}
        for pin in (CLOCK_PIN, ENABLE_PIN, WRITE_PIN):
            if f'{name}.{pin}' not in activity:
                raise InputError(f'the activity has no pin {name}.{pin}')
            pins[pin] = activity[f'{name}.{pin}']
        macros.append({
            'name': name,
            'kind': cell,
            'cycles': span * frequency,
            'clocked': pins[CLOCK_PIN][0] / 2 * span,
            'accesses': pins[ENABLE_PIN][1] * span * frequency,
            'write_high': pins[WRITE_PIN][1] * span * frequency,
            'enable': pins[ENABLE_PIN],
        })
    if not macros:
        raise InputError(f'{folder} has no macro instance')
    return {'figures': figures, 'rows': rows, 'kinds': kinds, 'activity': activity,
            'frequency': frequency, 'macros': sorted(macros, key=lambda macro: macro['name'])}


def run_name(folder):
    """Plusargs of the workload run that the sign-off's power check names."""
    with open(os.path.join(folder, 'report.json')) as file:
        report = json.load(file)
    for item in report.get('checks', {}).get('power', {}).get('items', []):
        match = re.search(r'on the run (\S+),', item.get('text', ''))
        if match:
            return [f'+{word}' for word in match.group(1).split(',')]
    raise InputError(f'{folder}/report.json names no workload run in its power check')


# ============================================================================
# Simulation of the workload
# ============================================================================

def simulator():
    # SIM from the environment wins, so that a run can add its own options
    command = os.environ.get('SIM')
    if not command:
        result = subprocess.run(['make', '-s', '-C', ROOT, 'print-SIM'], capture_output=True, text=True)
        command = result.stdout.strip()
        if result.returncode != 0 or not command:
            raise InputError('make print-SIM gives no simulator command')
    return shlex.split(command)


def simulate(tree, folder, signoff, work, start):
    """Counts of every macro instance of every slice in an RTL run of the
    sign-off's workload, with a counter bound into each macro model."""
    with open(os.path.join(folder, 'report.json')) as file:
        design_name = json.load(file).get('name')
    description = os.path.join(tree, 'designs', f'{design_name}.json')
    try:
        with open(description) as file:
            design = json.load(file)
        bench = design['bench']
        sources = design['files'] + bench['files']
        bench_top = bench['top']
        scope = f'{bench_top}.{bench["instance"]}'
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f'{description}: {error}')
    models = sorted(os.path.relpath(path, tree) for path in glob.glob(os.path.join(tree, 'tb', 'models', '*.sv')))
    for path in sources + models:
        if not os.path.isfile(os.path.join(tree, path)):
            raise InputError(f'{tree} has no {path}')

    os.makedirs(work, exist_ok=True)
    counter = os.path.join(work, 'access_count.sv')
    with open(counter, 'w') as file:
        file.write(COUNTER)
        for kind in sorted({macro['kind'] for macro in signoff['macros']}):
            file.write(f'bind {kind} access_count u_access_count (.clk({CLOCK_PIN}), '
                       f'.enable({ENABLE_PIN}), .write({WRITE_PIN}));\n')
    file_list = os.path.join(work, 'files.f')
    with open(file_list, 'w') as file:
        file.write('\n'.join(models + sources + [counter]) + '\n')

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

    names = {macro['name'] for macro in signoff['macros']}
    slices = collections.defaultdict(dict)
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.startswith('ACCESS '):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[2:]):
            raise InputError(f'{log}:{number}: cannot parse "{line}"')
        path = fields[1].removesuffix('.u_access_count')
        name = next((name for name in names if path.endswith('.' + name)), None)
        if name is None:
            raise InputError(f'{log}:{number}: {path} is none of the sign-off\'s macros')
        cycles, accesses, writes = (int(field) for field in fields[2:])
        slices[path[:-len(name) - 1]][name] = {'cycles': cycles, 'accesses': accesses, 'writes': writes}
    if scope not in slices:
        raise InputError(f'the workload run counted nothing in {scope} (log {log})')
    for path, counts in slices.items():
        if set(counts) != names:
            raise InputError(f'{path} lacks the counts of {", ".join(sorted(names - set(counts)))}')
    return scope, dict(sorted(slices.items(), key=lambda item: [(0, int(part)) if part.isdigit() else (1, part)
                                                                 for part in re.split(r'(\d+)', item[0])]))


def print_counts(signoff, simulated, scope, frame, start):
    rows = []
    for macro in signoff['macros']:
        frames = macro['cycles'] / frame
        rows.append([macro['name'], macro['kind'], f'{macro["cycles"]:.0f}', f'{macro["clocked"]:.0f}',
                     f'{macro["accesses"]:.1f}', f'{macro["write_high"]:.1f}', f'{macro["accesses"] / frames:.1f}',
                     f'{macro["accesses"] / macro["cycles"]:.4f}'])
    print_table('Sign-off run: engine cycles, rising edges at the macro clock pin, and cycles with each pin high'
                ' (we_in may be high without ce_in)',
                ['instance', 'kind', 'cycles', 'clocked', 'accesses', 'we_in high', 'per frame', 'fraction'],
                rows, [28, 18, 9, 9, 10, 11, 11, 10])

    if simulated is None:
        return
    kinds = {macro['name']: macro['kind'] for macro in signoff['macros']}
    reference = {macro['name']: macro['accesses'] for macro in signoff['macros']}
    totals = collections.defaultdict(lambda: [0, 0, 0])
    for path, counts in simulated.items():
        rows = []
        for name in sorted(counts):
            count = counts[name]
            frames = count['cycles'] / frame
            row = [name, kinds[name], str(count['cycles']), str(count['accesses']), str(count['writes']),
                   f'{count["accesses"] / frames:.1f}', f'{count["writes"] / frames:.1f}',
                   f'{count["accesses"] / count["cycles"]:.4f}']
            if path == scope and not start:
                row.append(f'{round(reference[name] - count["accesses"], 1) + 0.0:+.1f}')
            rows.append(row)
            total = totals[name]
            total[0] += count['cycles']
            total[1] += count['accesses']
            total[2] += count['writes']
        header = ['instance', 'kind', 'cycles', 'accesses', 'writes', 'acc/frame', 'wr/frame', 'fraction']
        note = f' from {start:g} ns' if start else ''
        if path == scope:
            note += ' (the sign-off\'s slice'
            if not start:
                header.append('sign-off')
                note += '; last column: sign-off less simulated accesses'
            note += ')'
        print_table(f'Simulated workload, {path}{note}', header, rows, [28, 18, 9, 10, 8, 11, 10, 10, 10])

    rows = []
    for name, (cycles, accesses, writes) in sorted(totals.items()):
        frames = cycles / frame
        rows.append([name, kinds[name], f'{accesses / frames:.1f}', f'{writes / frames:.1f}',
                     f'{accesses / cycles:.4f}'])
    title = f'Mean over {len(simulated)} slices' + (f' from {start:g} ns' if start else '')
    print_table(title, ['instance', 'kind', 'acc/frame', 'wr/frame', 'fraction'], rows, [28, 18, 11, 10, 10])


# ============================================================================
# Liberty
# ============================================================================

def liberty_text(path):
    try:
        if path.endswith('.gz'):
            with gzip.open(path, 'rt') as file:
                return file.read()
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(str(error))


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_groups(text, path):
    """Nested groups of Liberty text: (name, arguments, attributes, groups)."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f'{path}: Liberty text ends early')
        token = tokens[position]
        if expected and token != expected:
            raise InputError(f'{path}: "{expected}" expected, "{token}" found')
        position += 1
        return token

    def body(closing):
        attributes = collections.defaultdict(list)
        groups = []
        while position < len(tokens) and tokens[position] != closing:
            name = take()
            if tokens[position] == ':':
                take(':')
                attributes[name].append(take().strip('"'))
            elif tokens[position] == '(':
                take('(')
                arguments = []
                while tokens[position] != ')':
                    token = take()
                    if token != ',':
                        arguments.append(token.strip('"'))
                take(')')
                if position < len(tokens) and tokens[position] == '{':
                    take('{')
                    inner_attributes, inner_groups = body('}')
                    take('}')
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes[name].append(arguments)
            else:
                raise InputError(f'{path}: cannot parse near "{name} {tokens[position]}"')
            if position < len(tokens) and tokens[position] == ';':
                take(';')
        return attributes, groups

    attributes, groups = body(None)
    return attributes, groups


def find_cell(path, cell):
    """Header attributes, templates and the cell group of one library."""
    text = liberty_text(path)
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        return None
    first = re.search(r'\bcell\s*\(', text)
    header_attributes, header_groups = parse_groups(text[text.index('{') + 1:first.start()], path)
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        if depth == 0:
            break
    else:
        raise InputError(f'{path}: cell {cell} is not closed')
    _, groups = parse_groups(text[start.start():end + 1], path)

    units = {'capacitance': 1e-12, 'voltage': 1.0, 'time': 1e-9}
    load_unit = header_attributes.get('capacitive_load_unit')
    if load_unit:
        value, unit = (load_unit[0] + ['', ''])[:2]
        if unit.lower() not in ('ff', 'pf'):
            raise InputError(f'{path}: cannot read capacitive_load_unit')
        units['capacitance'] = float(value) * {'ff': 1e-15, 'pf': 1e-12}[unit.lower()]
    scale = {'V': 1.0, 'mV': 1e-3, 'ns': 1e-9, 'ps': 1e-12}
    for name, key in (('voltage_unit', 'voltage'), ('time_unit', 'time')):
        if name in header_attributes:
            match = re.fullmatch(r'([\d.]+)\s*([a-zA-Z]+)', header_attributes[name][0])
            if not match or match.group(2) not in scale:
                raise InputError(f'{path}: cannot read {name}')
            units[key] = float(match.group(1)) * scale[match.group(2)]
    voltage = float(header_attributes['nom_voltage'][0]) if 'nom_voltage' in header_attributes else None
    templates = {}
    for name, arguments, attributes, _ in header_groups:
        if name in ('lu_table_template', 'power_lut_template') and arguments:
            templates[arguments[0]] = attributes
    return {'path': path, 'cell': groups[0], 'units': units, 'voltage': voltage, 'templates': templates}


def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if point < axis[i + 1]),
                                           len(axis) - 2)))
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def table_value(library, group, slew, load):
    """Value of a power table at an input slew (s) and a load (F), in the
    library's units, extrapolated linearly beyond its indices."""
    name, arguments, attributes, _ = group
    rows = [numbers(row) for row in (attributes['values'][0] if attributes.get('values') else [])]
    if not rows:
        raise InputError(f'{library["path"]}: a {name} table has no values')
    template = library['templates'].get(arguments[0] if arguments else 'scalar', {})
    variables = [template.get(f'variable_{n}', [None])[0] for n in (1, 2)]
    indices = [numbers(attributes.get(f'index_{n}', template.get(f'index_{n}', [['0']]))[0][0]) for n in (1, 2)]
    units = library['units']
    points = {'input_transition_time': slew / units['time'],
              'total_output_net_capacitance': load / units['capacitance']}
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if variables[0] not in points or (len(rows) > 1 and variables[1] not in points):
        raise InputError(f'{library["path"]}: table template {arguments} has variables {variables}')
    if len(rows) == 1:
        return interpolate(indices[0], rows[0], points[variables[0]])
    column = [interpolate(indices[1], row, points[variables[1]]) for row in rows]
    return interpolate(indices[0], column, points[variables[0]])


def probability(when, duties, path):
    """Probability that a when condition holds, with every pin high for its
    duty and independent of the others."""
    if re.search(r"[\^']", when):
        raise InputError(f'{path}: the condition "{when}" is not read here')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', when)))
    for name in names:
        if name not in duties:
            raise InputError(f'{path}: the condition "{when}" names {name}, which has no activity')
    python = re.sub(r'[*&]', ' and ', re.sub(r'[+|]', ' or ', re.sub(r'!', ' not ', when)))
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(python, {'__builtins__': {}}, state):
            weight = 1.0
            for name, value in state.items():
                weight *= duties[name] if value else 1 - duties[name]
            total += weight
    return total


def pin_group(library, pin):
    for name, arguments, attributes, groups in library['cell'][3]:
        if name == 'pin' and arguments and arguments[0] == pin:
            return attributes, groups
    raise InputError(f'{library["path"]}: {library["cell"][1][0]} has no pin {pin}')


def pin_power(library, pin, activity, slew, load=0.0):
    """Internal power (W) of one pin, as the sign-off's analysis takes it:
    each internal_power group's mean of rise and fall energy, weighted by
    its condition, times the pin's transitions a second."""
    _, groups = pin_group(library, pin)
    duties = {name: duty for name, (density, duty) in activity.items()}
    density = activity[pin][0]
    units = library['units']
    energy = 0.0
    for name, _, attributes, tables in groups:
        if name != 'internal_power':
            continue
        weight = probability(attributes['when'][0], duties, library['path']) if 'when' in attributes else 1.0
        edges = {table[0]: table_value(library, table, slew, load) for table in tables
                 if table[0] in ('rise_power', 'fall_power')}
        energy += weight * (edges.get('rise_power', 0.0) + edges.get('fall_power', 0.0)) / 2
    return energy * units['capacitance'] * units['voltage'] ** 2 * density


def pin_capacitance(library, pin):
    attributes, _ = pin_group(library, pin)
    if 'capacitance' not in attributes:
        raise InputError(f'{library["path"]}: pin {pin} has no capacitance')
    return float(attributes['capacitance'][0]) * library['units']['capacitance']


# ============================================================================
# Gated-clock estimate
# ============================================================================

def signoff_libraries(folder):
    path = os.path.join(folder, 'power', 'power.tcl')
    try:
        with open(path) as file:
            match = re.search(r'set ::so::libs \[list ([^\]]*)\]', file.read())
    except OSError as error:
        raise InputError(str(error))
    if not match:
        raise InputError(f'{path} lists no library')
    return re.findall(r'"([^"]+)"', match.group(1))


def clock_drivers(folder, macros):
    """Clock net of each macro and the instance that drives it, from the
    routed netlist."""
    path = os.path.join(folder, 'layout', 'final.v')
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise InputError(str(error))
    drivers = {}
    for macro in macros:
        escaped = re.escape('\\' + macro['name'] if re.search(r'[\[\].]', macro['name']) else macro['name'])
        match = re.search(escaped + r'\s*\((.*?)\);', text, re.S)
        pin = match and re.search(r'\.' + CLOCK_PIN + r'\(([^)\s]+)\s*\)', match.group(1))
        if not pin:
            raise InputError(f'{path} has no clock net of {macro["name"]}')
        net = pin.group(1)
        loads = re.findall(r'\.(\w+)\(' + re.escape(net) + r'\)', text)
        driver = re.search(r'\n\s*\S+\s+(\S+)\s*\([^;]*?\.Y\(' + re.escape(net) + r'\)', text)
        if not driver or len(loads) != 2:
            raise InputError(f'{path}: the clock net {net} of {macro["name"]} is not a buffer driving it alone')
        drivers[macro['name']] = (net, driver.group(1).lstrip('\\'))
    return drivers


def estimate(folder, signoff, gate_cell, slew):
    libraries = signoff_libraries(folder)
    gate = next((found for found in (find_cell(path, gate_cell) for path in libraries) if found), None)
    if gate is None:
        raise InputError(f'no library of the sign-off holds {gate_cell}')
    voltage = gate['voltage']
    if not voltage:
        raise InputError(f'{gate["path"]} has no nom_voltage')
    frequency = signoff['frequency']
    activity = signoff['activity']
    instances = {row[0]: row for row in signoff['rows']}

    # The gate model against the sign-off's own gates of that cell
    model_total = signoff_total = 0.0
    worst = 0.0
    gates = [row for row in signoff['rows'] if row[1] == gate_cell]
    for name, cell, internal, switching, leakage, total in gates:
        pins = {pin: activity.get(f'{name}.{pin}') for pin in GATE_PINS}
        if None in pins.values():
            raise InputError(f'the activity lacks a pin of {name}')
        output = pins[GATE_OUTPUT][0]
        load = 2 * switching / (voltage ** 2 * output) if output else 0.0
        model = sum(pin_power(gate, pin, pins, slew, load) for pin in pins)
        model_total += model
        signoff_total += internal
        if internal:
            worst = max(worst, abs(model - internal) / internal)
    leakage = sum(row[4] for row in gates) / len(gates) if gates else 0.0
    print()
    print(f'Gate model: {gate_cell} from {gate["path"]}, {voltage} V, input slew {slew * 1e12:.0f} ps')
    if gates:
        print(f'  its {len(gates)} gates in the sign-off: internal {signoff_total * 1e6:.3f} uW, '
              f'model {model_total * 1e6:.3f} uW, worst gate {100 * worst:.1f} % apart, '
              f'leakage {leakage * 1e9:.3f} nW each')
    else:
        print('  no gate of this cell in the sign-off to check the model against, and no leakage taken')

    macro_libraries = {}
    for path in sorted(glob.glob(os.path.join(folder, 'power', '*.lib'))):
        for kind in signoff['kinds']:
            found = find_cell(path, kind)
            if found:
                macro_libraries[kind] = found
    drivers = clock_drivers(folder, signoff['macros'])
    gate_clock_pin = pin_capacitance(gate, GATE_CLOCK)
    gate_enable_pin = pin_capacitance(gate, GATE_ENABLE)

    results = []
    for macro in signoff['macros']:
        library = macro_libraries.get(macro['kind'])
        if library is None:
            raise InputError(f'no macro library of the sign-off holds {macro["kind"]}')
        rate = macro['accesses'] / macro['cycles']
        net, driver = drivers[macro['name']]
        if driver not in instances:
            raise InputError(f'instances.tsv has no driver {driver}')
        clock = activity[f'{macro["name"]}.{CLOCK_PIN}']
        macro_pin = pin_capacitance(library, CLOCK_PIN)
        net_load = 2 * instances[driver][3] / (voltage ** 2 * clock[0])
        wire = net_load - macro_pin

        before = pin_power(library, CLOCK_PIN, {CLOCK_PIN: clock}, slew) + instances[driver][3]

        gated = (2 * rate * frequency, rate / 2)
        macro_clock = pin_power(library, CLOCK_PIN, {CLOCK_PIN: gated}, slew)
        pins = {GATE_CLOCK: clock, GATE_ENABLE: macro['enable'], GATE_TEST: (0.0, 0.0), GATE_OUTPUT: gated}
        gate_internal = sum(pin_power(gate, pin, pins, slew, wire + macro_pin) for pin in pins)
        gated_net = (wire + macro_pin) * voltage ** 2 * gated[0] / 2
        feed_net = (wire + gate_clock_pin) * voltage ** 2 * clock[0] / 2
        enable_net = gate_enable_pin * voltage ** 2 * macro['enable'][0] / 2
        after = macro_clock + gate_internal + leakage + gated_net + feed_net + enable_net
        results.append((macro, driver, before, macro_clock, gate_internal + leakage,
                        gated_net + feed_net + enable_net, after))

    rows = []
    for macro, driver, before, macro_clock, own, nets, after in results:
        rows.append([macro['name'], f'{macro["accesses"] / macro["cycles"]:.4f}', f'{before * 1e3:.4f}',
                     f'{macro_clock * 1e3:.4f}', f'{own * 1e3:.4f}', f'{nets * 1e3:.4f}', f'{after * 1e3:.4f}',
                     f'{(after - before) * 1e3:+.4f}'])
    print_table('Clock power of each macro, ungated and gated by its chip enable (mW)',
                ['instance', 'fraction', 'ungated', 'macro clk', 'gate', 'nets', 'gated', 'change'],
                rows, [28, 10, 10, 11, 9, 9, 9, 10])
    change = sum(result[6] - result[2] for result in results) * 1e3
    print(f'\nungated: the macro clock pin at every edge and its tree buffer\'s net '
          f'({", ".join(sorted({result[1] for result in results}))})')
    print('gated: the macro clock pin at accessed cycles, the gate, the gated net to the macro, the tree net '
          'now ending at the gate\'s clock pin, and the gate\'s enable pin on the chip enable net')
    return change


def engine_estimate(top_folder, slice_figures, slice_change):
    figures = read_figures(top_folder)
    rows = read_instances(top_folder)
    check_sums(figures, rows)
    kinds = read_macro_kinds(top_folder)
    fixed = figures['power_mw'] - sum(row[5] for row in rows) * 1e3
    slices = [row for row in rows if row[1] in kinds and sum(row[2:5]) == 0]
    if not slices or abs(fixed / len(slices) - slice_figures['power_mw']) > 1e-6 * slice_figures['power_mw']:
        raise InputError(f'{top_folder} does not carry the slice\'s run power for each of its hardened blocks')
    own = figures['power_mw'] - fixed
    gated = figures['power_mw'] + len(slices) * slice_change
    print_table('Engine power (mW)', ['', 'release', 'gated'],
                [['top level, own cells', f'{own:.3f}', f'{own:.3f}'],
                 [f'{len(slices)} slices at the slice\'s run power', f'{fixed:.3f}',
                  f'{fixed + len(slices) * slice_change:.3f}'],
                 ['engine', f'{figures["power_mw"]:.3f}', f'{gated:.3f}']], [36, 12, 12])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='sign-off folder of the slice')
    parser.add_argument('--simulate', metavar='TREE',
                        help='source tree of the signed-off release, whose workload is simulated for all slices')
    parser.add_argument('--work', help='folder of the simulation (default: a new temporary one)')
    parser.add_argument('--from-ns', type=float, default=0.0,
                        help='count the simulated accesses from this time on, to leave out the start-up')
    parser.add_argument('--frame-cycles', type=float, default=FRAME_CYCLES)
    parser.add_argument('--estimate', metavar='GATE_CELL', help='estimate the power with each macro clock gated')
    parser.add_argument('--slew-ps', type=float, default=20.0, help='clock and enable slew at the gate')
    parser.add_argument('--top', metavar='TOP_FOLDER', help='sign-off folder of the top, for the engine')
    arguments = parser.parse_args()

    try:
        signoff = signoff_counts(arguments.folder)
        print(f'Macro accesses in the sign-off workload of {arguments.folder}')
        print(f'{signoff["figures"]["workload_ns"]:.0f} ns at {signoff["frequency"] / 1e6:.1f} MHz, '
              f'frame {arguments.frame_cycles:.3f} cycles')
        simulated = scope = None
        if arguments.simulate:
            work = arguments.work or tempfile.mkdtemp(prefix='macro_accesses.')
            scope, simulated = simulate(arguments.simulate, arguments.folder, signoff, work, arguments.from_ns)
            print(f'simulated in {work}')
        print_counts(signoff, simulated, scope, arguments.frame_cycles, arguments.from_ns)

        if arguments.estimate:
            change = estimate(arguments.folder, signoff, arguments.estimate, arguments.slew_ps * 1e-12)
            power = signoff['figures']['power_mw']
            print_table('Slice power (mW)', ['', 'release', 'gated'],
                        [['slice', f'{power:.3f}', f'{power + change:.3f}']], [36, 12, 12])
            if arguments.top:
                engine_estimate(arguments.top, signoff['figures'], change)
    except InputError as error:
        fail(str(error))


if __name__ == '__main__':
    main()
