#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by group, macro, unit and cell class
# ----------------------------------------------------------------------------
import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib

FIGURES = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
           'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
           'macro_power_mw', 'pad_power_mw', 'workload_ns', 'workload_energy_nj')
COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

# Top-level instances by name, first match wins
UNIT_RULES = (
    (r'clkbuf_macro_', 'clock tree, macro leaves'),
    (r'clkbuf_|clkload|(reg_)?clk_\w*(buffer|pad)', 'clock tree'),
    (r'hold\d', 'hold buffers'),
    (r'spare_', 'spares'),
    (r'scan_en_buffer|scan_buffer', 'scan enable buffers'),
    (r'(rebuffer|load_slew|split|wire)\d', 'repair buffers'),
    (r'input\d', 'input buffers'),
    (r'output\d', 'output buffers'),
    (r'port_buffer_', 'port buffers'),
    (r'FILLER|TAP_|PHY_|DECAP|WELLTAP', 'fill, decap and taps'),
)

CLASSES = ('macros', 'flip-flops', 'latches', 'clock gates', 'clock buffers', 'logic',
           'delay and hold cells', 'tie cells', 'fill, decap and taps')


class InputError(Exception):
    pass


def fail(message):
    print(f'power_breakdown: FAIL  {message}')
    sys.exit(1)


def close(a, b):
    return math.isclose(a, b, rel_tol=1e-9, abs_tol=1e-9)


# ============================================================================
# Reading a sign-off folder
# ============================================================================

def read_figures(folder):
    path = os.path.join(folder, 'report.json')
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise InputError(f'{path}: {error}')
    figures = report.get('figures')
    if not isinstance(figures, dict):
        raise InputError(f'{path} has no figures')
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f'{path} has no figure {name}')
        values[name] = float(value)
    return values


def read_instances(folder):
    path = os.path.join(folder, 'power', 'instances.tsv')
    rows = []
    try:
        with open(path) as file:
            header = file.readline().rstrip('\n').split('\t')
            if header != COLUMNS:
                raise InputError(f'{path}:1: header is not {" ".join(COLUMNS)}')
            for number, line in enumerate(file, start=2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != len(COLUMNS) or not line.endswith('\n'):
                    raise InputError(f'{path}:{number}: cannot parse "{line.rstrip()}"')
                try:
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                except ValueError:
                    raise InputError(f'{path}:{number}: cannot parse "{line.rstrip()}"')
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) \
                        or not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                    raise InputError(f'{path}:{number}: total is not the sum of its parts')
                rows.append((fields[0], fields[1], internal, switching, leakage, total))
    except OSError as error:
        raise InputError(str(error))
    if not rows:
        raise InputError(f'{path} lists no instance')
    return rows


def read_macro_kinds(folder):
    """Cells of the macro views that the sign-off read beside the kit's."""
    kinds = []
    for path in sorted(glob.glob(os.path.join(folder, 'power', '*.lib'))):
        try:
            with open(path) as file:
                cells = re.findall(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', file.read(), re.M)
        except OSError as error:
            raise InputError(str(error))
        if not cells:
            raise InputError(f'{path} holds no cell')
        kinds.extend(cells)
    return kinds


def read_fixed_shares(paths):
    shares = {}
    for path in paths:
        try:
            with open(path, 'rb') as file:
                table = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f'{path}: {error}')
        macro_mw = table.get('power', {}).get('macro_mw', {})
        for kind, value in macro_mw.items():
            if not isinstance(value, (int, float)):
                raise InputError(f'{path}: power.macro_mw.{kind} is not a number')
            shares[kind] = float(value)
    return shares


def unit_of(name):
    if '.' in name:
        return re.sub(r'\[\d+\]', '[*]', name.split('.')[0])
    for pattern, unit in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    if re.fullmatch(r'_\d+_', name) or '$' in name:
        return 'top-level logic'
    return re.sub(r'\d+$', '*', name)


def class_of(name, cell, kinds):
    if cell in kinds:
        return 'macros'
    if re.match(r'(FILLER|DECAP|TAPCELL|FILLCELL)', cell):
        return 'fill, decap and taps'
    if cell.startswith('TIE'):
        return 'tie cells'
    if cell.startswith('ICG'):
        return 'clock gates'
    if re.match(r'(ASYNC_)?S?DF[FHL]', cell):
        return 'flip-flops'
    if re.match(r'D[HL]L', cell):
        return 'latches'
    if re.match(r'clkbuf|clkload|(reg_)?clk_\w*(buffer|pad)', name) or cell.startswith('CK'):
        return 'clock buffers'
    if name.startswith('hold') or re.match(r'HB\d', cell):
        return 'delay and hold cells'
    return 'logic'


def check_sums(figures, rows):
    for column, figure in ((2, 'internal_power_mw'), (3, 'switching_power_mw'), (4, 'leakage_power_mw')):
        total = sum(row[column] for row in rows) * 1e3
        if not close(total, figures[figure]):
            raise InputError(f'instances.tsv gives {total:.6f} mW of {figure}, the report {figures[figure]:.6f}')


def load(folder, limits):
    """Figures and instances of one sign-off folder, checked against each
    other, with the fixed macro share spread over the macro instances."""
    figures = read_figures(folder)
    rows = read_instances(folder)
    kinds = read_macro_kinds(folder)

    check_sums(figures, rows)
    groups = sum(figures[name] for name in ('clock_power_mw', 'sequential_power_mw',
                                             'combinational_power_mw', 'macro_power_mw', 'pad_power_mw'))
    if not close(groups, figures['power_mw']):
        raise InputError(f'the report\'s groups add up to {groups:.6f} mW, not {figures["power_mw"]:.6f}')

    # Fixed macro share
    macros = [row for row in rows if row[1] in kinds]
    liberty_total = sum(row[5] for row in rows) * 1e3
    fixed_total = figures['power_mw'] - liberty_total
    if not close(fixed_total, figures['macro_power_mw'] - sum(row[5] for row in macros) * 1e3):
        raise InputError('the macro power less the macros\' own does not equal the power less all instances')
    count = collections.Counter(row[1] for row in macros)
    shares = {kind: value for kind, value in read_fixed_shares(limits).items() if kind in count}
    rest = fixed_total - sum(shares[kind] * count[kind] for kind in shares)
    open_kinds = [kind for kind in count if kind not in shares]
    if len(open_kinds) == 1:
        shares[open_kinds[0]] = rest / count[open_kinds[0]]
    elif abs(rest) > 1e-6:
        raise InputError(f'{rest:.4f} mW of fixed macro power is not placed among {", ".join(open_kinds)}; '
                         'give the limits file with power.macro_mw')
    else:
        shares.update({kind: 0.0 for kind in open_kinds})

    return {'folder': folder, 'figures': figures, 'rows': rows, 'kinds': kinds,
            'shares': shares, 'fixed_total': fixed_total}


# ============================================================================
# Tables
# ============================================================================

def tabulate(design, key):
    """Sums by key(name, cell): cells, internal, switching, leakage and
    fixed in mW, and the total."""
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in design['rows']:
        entry = table[key(name, cell)]
        fixed = design['shares'].get(cell, 0.0)
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += fixed
        entry[5] += total * 1e3 + fixed
    return dict(table)


def print_table(title, header, rows, widths):
    print()
    print(title)
    print('-' * len(title))
    line = ''.join(f'{text:<{widths[0]}}' if index == 0 else f'{text:>{widths[index]}}'
                   for index, text in enumerate(header))
    print(line)
    for row in rows:
        print(''.join(f'{text:<{widths[0]}}' if index == 0 else f'{text:>{widths[index]}}'
                      for index, text in enumerate(row)))


def mw(value):
    return f'{value:.4f}'


def parts(entry):
    return [str(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(entry[5])]


def group_rows(design):
    figures = design['figures']
    return [
        ('power', figures['power_mw']),
        ('  internal', figures['internal_power_mw']),
        ('  switching', figures['switching_power_mw']),
        ('  leakage', figures['leakage_power_mw']),
        ('  fixed macro share', design['fixed_total']),
        ('  clock', figures['clock_power_mw']),
        ('  sequential', figures['sequential_power_mw']),
        ('  combinational', figures['combinational_power_mw']),
        ('  macro', figures['macro_power_mw']),
        ('  pad', figures['pad_power_mw']),
    ]


def macro_tables(design):
    kinds = design['kinds']
    by_kind = tabulate(design, lambda name, cell: cell if cell in kinds else None)
    by_kind.pop(None, None)
    by_instance = tabulate(design, lambda name, cell: (name, cell) if cell in kinds else None)
    by_instance.pop(None, None)
    return by_kind, by_instance


def print_breakdown(design, top):
    figures = design['figures']
    widths = [34, 8, 11, 11, 11, 11, 11]
    header = ['', 'cells', 'internal', 'switching', 'leakage', 'fixed', 'total']

    print(f'Sign-off power of {design["folder"]}')
    print(f'workload {figures["workload_ns"]:.0f} ns, energy {figures["workload_energy_nj"]:.1f} nJ, '
          f'{len(design["rows"])} instances')

    print_table('Power by group (mW)', ['', 'mW', 'share'],
                [(label, mw(value), f'{100 * value / figures["power_mw"]:.1f} %')
                 for label, value in group_rows(design)], [34, 11, 9])

    # Macros
    by_kind, by_instance = macro_tables(design)
    shares = ', '.join(f'{kind} {value:.4f}' for kind, value in design['shares'].items())
    print_table(f'Macros by kind (mW; fixed share per instance: {shares or "none"})', ['kind'] + header[1:],
                [[kind] + parts(entry) for kind, entry in sorted(by_kind.items(), key=lambda item: -item[1][5])],
                widths)
    print_table('Macros by instance (mW)', ['instance', 'kind'] + header[2:],
                [[name, cell] + parts(entry)[1:]
                 for (name, cell), entry in sorted(by_instance.items())],
                [34, 18, 11, 11, 11, 11, 11])

    # Units and classes
    kinds = design['kinds']
    by_unit = tabulate(design, lambda name, cell: unit_of(name))
    print_table('Power by unit (mW)', ['unit'] + header[1:],
                [[unit] + parts(entry) for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][5])],
                widths)
    by_class = tabulate(design, lambda name, cell: class_of(name, cell, kinds))
    print_table('Power by cell class (mW)', ['class'] + header[1:],
                [[name] + parts(by_class[name]) for name in CLASSES if name in by_class], widths)

    matrix = tabulate(design, lambda name, cell: (unit_of(name), class_of(name, cell, kinds)))
    shown = [name for name in CLASSES[:-2] if name in by_class]
    units = [unit for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][5]) if entry[5] >= 0.001]
    print_table('Unit by cell class (total mW; units of 1 uW or more)', ['unit'] + shown,
                [[unit] + [mw(matrix.get((unit, name), [0] * 6)[5]) for name in shown] for unit in units],
                [34] + [max(len(name) + 2, 11) for name in shown])

    # Largest instances
    cells = sorted((row for row in design['rows'] if row[1] not in kinds), key=lambda row: -row[5])[:top]
    print_table(f'Largest {top} instances other than macros (uW)',
                ['instance', 'cell', 'internal', 'switching', 'total'],
                [[row[0], row[1], f'{row[2] * 1e6:.3f}', f'{row[3] * 1e6:.3f}', f'{row[5] * 1e6:.3f}']
                 for row in cells], [44, 22, 11, 11, 11])


# ============================================================================
# Flip-flop clocking
# ============================================================================

def read_activity(folder):
    path = os.path.join(folder, 'activity', 'activity.tcl')
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = pattern.match(line.rstrip('\n'))
                if not match:
                    raise InputError(f'{path}:{number}: cannot parse "{line.rstrip()}"')
                try:
                    activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f'{path}:{number}: cannot parse "{line.rstrip()}"')
    except OSError as error:
        raise InputError(str(error))
    if not activity:
        raise InputError(f'{path} sets no activity')
    return activity


def clock_frequency(activity, port='clk'):
    if port not in activity:
        raise InputError(f'the activity has no port {port}')
    return activity[port][0] / 2


def bank_of(name):
    return re.sub(r'\[\d+\]$', '', re.sub(r'\$.*', '', name))


def print_clocking(design, activity, top):
    """Flip-flops by unit and register bank, with their clock rate and how
    often their outputs change, from the workload's activity."""
    frequency = clock_frequency(activity)
    flops = []
    for name, cell, internal, switching, leakage, total in design['rows']:
        if class_of(name, cell, design['kinds']) != 'flip-flops' or name.startswith('spare_'):
            continue
        clock = activity.get(f'{name}.CLK')
        output = activity.get(f'{name}.QN', activity.get(f'{name}.Q'))
        if clock is None or output is None:
            raise InputError(f'the activity has no clock or output of {name}')
        flops.append((name, cell, total * 1e3, clock[0] / 2 / frequency, output[0] / frequency))

    # Clock-pin power of a flip-flop whose output never changes
    idle = collections.defaultdict(list)
    for name, cell, total, rate, change in flops:
        if rate > 0.999 and change == 0:
            idle[cell].append(total)
    print_table('Idle flip-flops at full clock rate (internal power is the clock pin\'s)',
                ['cell', 'flops', 'uW each'],
                [[cell, str(len(values)), f'{1e3 * sum(values) / len(values):.3f}']
                 for cell, values in sorted(idle.items())], [34, 8, 11])

    # Leaf buffers of the ungated tree, shared over its sinks
    leaves = sum(row[5] for row in design['rows'] if re.match(r'clkbuf_leaf_\d+_clk$', row[0])) * 1e3
    sinks = sum(1 for flop in flops if flop[3] > 0.999)
    sinks += sum(1 for row in design['rows'] if class_of(row[0], row[1], design['kinds']) == 'clock gates')
    leaf_share = leaves / sinks if leaves and sinks else 0.0
    if leaf_share:
        print(f'\nLeaf buffers of the ungated clock tree: {leaves:.4f} mW over {sinks} sinks, '
              f'{1e3 * leaf_share:.3f} uW a sink')
    else:
        print('\nNo leaf buffer of an ungated clock tree is named clkbuf_leaf_N_clk; the bound below leaves '
              'the tree out')

    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, cell, total, rate, change in flops:
        entry = units[unit_of(name)]
        entry[0] += 1
        entry[2] += total
        if rate > 0.999:
            entry[1] += 1
            entry[3] += total
    print_table('Flip-flops by unit (mW)', ['unit', 'flops', 'full rate', 'power', 'at full rate'],
                [[unit, str(entry[0]), str(entry[1]), mw(entry[2]), mw(entry[3])]
                 for unit, entry in sorted(units.items(), key=lambda item: -item[1][2])], [34, 8, 11, 11, 13])

    # A bank can be gated off at most in the cycles where none of its bits
    # changes, so the busiest bit bounds what a gate can save.
    idle_power = {cell: sum(values) / len(values) for cell, values in idle.items()}
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, False])
    for name, cell, total, rate, change in flops:
        if rate > 0.999:
            entry = banks[bank_of(name)]
            entry[0] += 1
            entry[1] += total
            entry[2] = max(entry[2], change)
            entry[3] += change
            entry[4] += idle_power.get(cell, total) + leaf_share
            entry[5] |= 'DFFE' in name
    for entry in banks.values():
        entry[4] *= 1 - min(1.0, entry[2])
    print_table(f'Largest {top} register banks at full clock rate (output changes a cycle: busiest bit, '
                'sum of bits; bound: clock power in cycles where the busiest bit holds)',
                ['bank', 'flops', 'mW', 'busiest', 'sum', 'bound'],
                [[bank, str(entry[0]), mw(entry[1]), f'{entry[2]:.4f}', f'{entry[3]:.3f}', mw(entry[4])]
                 for bank, entry in sorted(banks.items(), key=lambda item: -item[1][1])[:top]],
                [46, 7, 10, 10, 10, 10])

    kinds = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for bank, entry in banks.items():
        kind = 'load enable' if entry[5] else 'free-running'
        kind += ', busiest bit under 5 %' if entry[2] < 0.05 else ', busier'
        summary = kinds[kind]
        summary[0] += 1
        summary[1] += entry[0]
        summary[2] += entry[1]
        summary[3] += entry[4]
    print_table('Register banks at full clock rate by kind (mW)', ['kind', 'banks', 'flops', 'power', 'bound'],
                [[kind, str(entry[0]), str(entry[1]), mw(entry[2]), mw(entry[3])]
                 for kind, entry in sorted(kinds.items())], [40, 8, 8, 10, 10])


# ============================================================================
# Comparison
# ============================================================================

def print_comparison(before, after):
    widths = [34, 12, 12, 12]
    header = ['', 'A', 'B', 'B - A']
    print(f'A: {before["folder"]}')
    print(f'B: {after["folder"]}')

    def rows(first, second):
        keys = list(first) + [key for key in second if key not in first]
        return [[str(key), mw(first.get(key, 0.0)), mw(second.get(key, 0.0)),
                 f'{round(second.get(key, 0.0) - first.get(key, 0.0), 4) + 0.0:+.4f}'] for key in keys]

    print_table('Power by group (mW)', header,
                rows(dict(group_rows(before)), dict(group_rows(after))), widths)

    kinds_a, instances_a = macro_tables(before)
    kinds_b, instances_b = macro_tables(after)
    print_table('Macros by kind (mW)', header,
                rows({kind: entry[5] for kind, entry in kinds_a.items()},
                     {kind: entry[5] for kind, entry in kinds_b.items()}), widths)
    print_table('Macros by instance (mW)', header,
                rows({name: entry[5] for (name, cell), entry in sorted(instances_a.items())},
                     {name: entry[5] for (name, cell), entry in sorted(instances_b.items())}), widths)

    units_a = tabulate(before, lambda name, cell: unit_of(name))
    units_b = tabulate(after, lambda name, cell: unit_of(name))
    order = sorted(set(units_a) | set(units_b), key=lambda unit: -max(units_a.get(unit, [0] * 6)[5],
                                                                       units_b.get(unit, [0] * 6)[5]))
    print_table('Power by unit (mW)', header,
                rows({unit: units_a[unit][5] for unit in order if unit in units_a},
                     {unit: units_b[unit][5] for unit in order if unit in units_b}), widths)

    classes_a = tabulate(before, lambda name, cell: class_of(name, cell, before['kinds']))
    classes_b = tabulate(after, lambda name, cell: class_of(name, cell, after['kinds']))
    print_table('Power by cell class (mW)', header,
                rows({name: classes_a[name][5] for name in CLASSES if name in classes_a},
                     {name: classes_b[name][5] for name in CLASSES if name in classes_b}), widths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='sign-off folder of one design')
    parser.add_argument('--compare', metavar='OTHER', help='second sign-off folder, shown beside the first')
    parser.add_argument('--limits', action='append', default=[],
                        help='limits file whose power.macro_mw gives the fixed share of each macro kind')
    parser.add_argument('--top', type=int, default=15, help='rows of the largest-contributor tables')
    arguments = parser.parse_args()

    try:
        design = load(arguments.folder, arguments.limits)
        if arguments.compare:
            print_comparison(design, load(arguments.compare, arguments.limits))
        else:
            activity = read_activity(arguments.folder)
            print_breakdown(design, arguments.top)
            print_clocking(design, activity, arguments.top)
    except InputError as error:
        fail(str(error))


if __name__ == '__main__':
    main()
