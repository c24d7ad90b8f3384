#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : slice pins along the spine edge, with budgets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys
import textwrap
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ('func', 'shift')


class ParseError(Exception):
    pass


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    """Outline and signal pins of the one macro in an abstract."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    macros = re.findall(r'^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.M | re.S)
    if len(macros) != 1:
        raise ParseError(f'{path}: {len(macros)} macros, where one is expected')
    name, body = macros[0]
    size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body)
    if not size:
        raise ParseError(f'{path}: {name} has no SIZE')
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin, pin_body in re.findall(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(?:\1)\s*$', body, re.M | re.S):
        use = re.search(r'\bUSE\s+(\w+)', pin_body)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        direction = re.search(r'\bDIRECTION\s+(\w+)', pin_body)
        if not direction:
            raise ParseError(f'{path}: pin {pin} has no DIRECTION')
        layers = set()
        boxes = []
        layer = None
        for keyword, values in re.findall(r'^\s*(LAYER|RECT)\s+([^;]*);', pin_body, re.M):
            if keyword == 'LAYER':
                layer = values.split()[0]
                layers.add(layer)
            else:
                numbers = values.split()
                try:
                    boxes.append(tuple(float(value) for value in numbers[-4:]))
                except ValueError:
                    raise ParseError(f'{path}: pin {pin} has a RECT that is no box: {values.strip()}')
                if layer is None or len(numbers) < 4:
                    raise ParseError(f'{path}: pin {pin} has a RECT without its layer or corners')
        if not boxes:
            raise ParseError(f'{path}: pin {pin} has no shape')
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        pins.append({'name': pin, 'direction': direction.group(1).lower(),
                     'layers': sorted(layers), 'box': box})
    if not pins:
        raise ParseError(f'{path}: {name} has no signal pins')
    return {'name': name, 'width': width, 'height': height, 'pins': pins}


def edge_misses(macro):
    """Pins that are not on the east edge, or that overlap along it."""
    misses = []
    width, height = macro['width'], macro['height']
    tolerance = 0.0005
    for pin in macro['pins']:
        x0, y0, x1, y1 = pin['box']
        if len(pin['layers']) != 1:
            misses.append(f"{pin['name']} has shapes on {', '.join(pin['layers'])}, not on one layer")
        if abs(x1 - width) > tolerance or x0 < 0 or y0 < 0 or y1 > height:
            side = 'west' if x0 <= tolerance else 'south' if y0 <= tolerance else \
                   'north' if y1 >= height - tolerance else 'inside'
            misses.append(f"{pin['name']} is not on the east edge but {side}, "
                          f"at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    along = sorted(macro['pins'], key=lambda pin: pin['box'][1])
    for lower, upper in zip(along, along[1:]):
        if upper['box'][1] < lower['box'][3]:
            misses.append(f"{upper['name']} overlaps {lower['name']} along the edge")
    return misses


# ============================================================================
# Constraints
# ============================================================================

# The constraints run in a Tcl interpreter of their own, in which the SDC
# commands only record what they set. The sign-off helper is not sourced, and
# its at_mean_arrival stands for the clock alone, as it does before the clock
# tree. Any other file from outside the project is refused.
STUBS = r'''
rename source tcl_source
proc source {file} {
  set file [file normalize $file]
  if {[string match $::root/* $file]} {
    uplevel #0 [list tcl_source $file]
  } elseif {[file tail $file] ne "sdc.tcl"} {
    error "sources $file, which is not read here"
  }
}
proc at_mean_arrival {clock} { list -clock $clock }
proc get_ports {patterns} { lmap pattern $patterns { list port $pattern } }
proc get_clocks {patterns} { lmap pattern $patterns { list clock $pattern } }
proc all_clocks {} { list [list clock *] }
proc all_inputs {} { list [list port *] }
proc all_outputs {} { list [list port *] }
proc get_lib_cells {args} { list }
foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate
                 set_driving_cell set_load set_max_transition set_max_fanout
                 set_max_capacitance set_clock_latency set_clock_transition} {
  proc $command {args} {}
}
foreach command {create_clock set_input_delay set_output_delay set_case_analysis
                 set_false_path set_max_delay set_min_delay set_multicycle_path} {
  proc $command {args} "record $command \$args"
}
'''


class Constraints:
    """Clock sources, budgets, constants and exceptions of one mode's SDC."""

    def __init__(self, path):
        self.path = path
        self.clocks = {}        # port pattern -> clock name
        self.delays = []        # (kind, min or max, value, clock, port patterns)
        self.constants = []     # (value, port patterns)
        self.exceptions = []    # (command, port patterns)
        interpreter = tkinter.Tcl()
        interpreter.setvar('root', ROOT)
        interpreter.createcommand('record', self.record)
        self.split = interpreter.splitlist
        interpreter.eval(STUBS)
        try:
            interpreter.eval(f'tcl_source {{{os.path.abspath(path)}}}')
        except tkinter.TclError as error:
            raise ParseError(f'{path}: {error}')

    def ports(self, objects):
        found = []
        for item in self.split(objects):
            kind, pattern = self.split(item)
            if kind == 'port':
                found.append(pattern)
        return found

    def record(self, command, arguments):
        words = list(self.split(arguments))
        if command == 'create_clock':
            name = words[words.index('-name') + 1] if '-name' in words else None
            for pattern in self.ports(words[-1]):
                self.clocks[pattern] = name or pattern
        elif command in ('set_input_delay', 'set_output_delay'):
            clock, limits, rest = None, [], []
            index = 0
            while index < len(words):
                word = words[index]
                if word in ('-clock', '-reference_pin'):
                    if word == '-clock':
                        clock = words[index + 1]
                    index += 2
                    continue
                if word in ('-min', '-max'):
                    limits.append(word[1:])
                elif word.startswith('-'):
                    raise ParseError(f'{self.path}: {command} {word} is not read here')
                else:
                    rest.append(word)
                index += 1
            if len(rest) != 2 or clock is None:
                raise ParseError(f'{self.path}: {command} {arguments} has no clock, value and ports')
            kind = 'input' if command == 'set_input_delay' else 'output'
            for limit in limits or ['min', 'max']:
                self.delays.append((kind, limit, rest[0], clock, self.ports(rest[1])))
        elif command == 'set_case_analysis':
            self.constants.append((words[0], self.ports(words[1])))
        else:
            for option in ('-from', '-to', '-through'):
                if option in words:
                    self.exceptions.append((command, self.ports(words[words.index(option) + 1])))

    @staticmethod
    def matches(patterns, pin):
        bus = pin.split('[')[0]
        return any(fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(bus, pattern)
                   for pattern in patterns)

    def budget(self, pin, direction):
        """Clock and budget of one pin, or a miss."""
        for pattern, clock in self.clocks.items():
            if self.matches([pattern], pin):
                return clock, 'clock', None
        constant = None
        for value, patterns in self.constants:
            if self.matches(patterns, pin):
                constant = value
        if constant is not None:
            return None, f'case {constant}', None
        found = {}
        for kind, limit, value, clock, patterns in self.delays:
            if self.matches(patterns, pin):
                if kind != direction:
                    return None, None, f'has an {kind} delay but is an {direction}'
                found[limit] = (value, clock)
        missing = [limit for limit in ('max', 'min') if limit not in found]
        if missing:
            return None, None, f"has no {' or '.join(missing)} {direction} delay"
        if found['max'][1] != found['min'][1]:
            return None, None, f"has its max and min delays on {found['max'][1]} and {found['min'][1]}"
        cut = [command for command, patterns in self.exceptions if self.matches(patterns, pin)]
        text = f"{found['max'][0]} / {found['min'][0]}"
        if cut:
            text += ' (' + ', '.join(sorted(set(cut))) + ')'
        return found['max'][1], text, None


# ============================================================================
# Table
# ============================================================================

def rows(macro, constraints):
    misses = edge_misses(macro)
    table = []
    width = macro['width']
    for pin in sorted(macro['pins'], key=lambda pin: (pin['box'][1], pin['name'])):
        x0, y0, x1, y1 = pin['box']
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        clocks, budgets = [], []
        for mode in MODES:
            clock, budget, miss = constraints[mode].budget(pin['name'], pin['direction'])
            if miss:
                misses.append(f"{pin['name']} {miss} in {mode} ({constraints[mode].path})")
            clocks.append(clock)
            budgets.append(budget or '')
        named = sorted(set(clock for clock in clocks if clock))
        table.append([str(len(table) + 1), f"``{pin['name']}``", pin['direction'],
                      ', '.join(pin['layers']), f'{x:.3f}, {y:.3f}', f'{width - x:.3f}, {y:.3f}',
                      ' / '.join(named) or 'none'] + budgets)
    return table, misses


def render(macro, table):
    heads = ['No.', 'Pin', 'Dir', 'Layer', 'R0 x, y (um)', 'MY x, y (um)', 'Clock',
             'Func max / min (ps)', 'Shift max / min (ps)']
    sizes = [max(len(row[column]) for row in table + [heads]) for column in range(len(heads))]
    rule = '   ' + '  '.join('=' * size for size in sizes)

    def line(cells):
        return ('   ' + '  '.join(cell.ljust(size) for cell, size in zip(cells, sizes))).rstrip()

    edge = [pin['box'][2] - pin['box'][0] for pin in macro['pins']]
    text = [
        '.. ' + '-' * 76,
        '.. slice_pins.rst : generated by scripts/pin_table.py, not edited',
        '.. ' + '-' * 76,
        '',
        '.. table:: Slice pins from south to north along the spine edge',
        '',
        rule, line(heads), rule,
    ]
    text += [line(row) for row in table]
    note = (f"The positions are pin centres from the south-west corner of the placed "
            f"{macro['width']:.3f} x {macro['height']:.3f} um slice. In R0 the pins lie on "
            f"the east edge, {max(edge):.3f} um deep. MY mirrors the slice about its y axis, "
            f"which puts them on the west edge, each at x = {macro['width']:.3f} um less its "
            f"R0 x, with the same y and the same order from south to north. A budget is the "
            f"input or output delay of the mode from the mean clock arrival, and a port held "
            f"by case analysis shows its value.")
    text += [rule, ''] + textwrap.wrap(note, 78) + ['']
    return '\n'.join(text)


def main():
    parser = argparse.ArgumentParser(description='Slice pin table from its abstract and constraints')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--func-sdc', required=True)
    parser.add_argument('--shift-sdc', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        constraints = {'func': Constraints(args.func_sdc), 'shift': Constraints(args.shift_sdc)}
    except ParseError as error:
        print(f'pin_table: FAIL  {error}')
        return 1

    table, misses = rows(macro, constraints)
    for miss in misses:
        print(f'pin_table: FAIL  {miss}')
    if misses:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as out:
        out.write(render(macro, table))
    print(f"pin_table: {len(table)} pins of {macro['name']} in {args.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
