#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of a placed DEF
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys
import tomllib

# Targets of the specification
SLICE_UTILIZATION = 0.52
CHAIN_LENGTH      = 300
SLICE_CHANNEL     = 12.0
PLL_KEEPOUT       = 60.0
SLICES_PER_COLUMN = 4

# Spare groups of the specification: the cells of one group, the share of
# the logic cells, the largest and 99th-percentile distance from a logic
# cell to a group's centre, and the control units that have their own group
SPARE_MIX   = {'INVx2_ASAP7_75t_R': 2, 'BUFx4_ASAP7_75t_R': 1, 'NAND2x1_ASAP7_75t_R': 2,
               'NOR2x1_ASAP7_75t_R': 2, 'AOI21x1_ASAP7_75t_R': 1, 'OAI21x1_ASAP7_75t_R': 1,
               'XOR2x1_ASAP7_75t_R': 1, 'AND2x2_ASAP7_75t_R': 1, 'SDFHx1_ASAP7_75t_R': 1,
               'TIELOx1_ASAP7_75t_R': 1}
SPARE_SHARE = (0.01, 0.02)
SPARE_REACH = {'slice': (60.0, 20.0), 'top': (80.0, 45.0)}
SPARE_UNITS = {'slice': ['u_scheduler.', 'u_frame.', 'u_regs.', 'u_servo.'],
               'top': ['u_spine.u_reg_bridge.', 'u_spine.u_bus_adder.', 'u_spine.u_peak_meter.',
                       'u_spine.u_frame_timer.', 'u_spine.u_input_port.']}
SPARE_UNIT_GAP = 5.0
SPARE_PITCH = {'slice': 30.0, 'top': 60.0}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# DEF orientation to the names that the flow uses, and its transform
ORIENTS = {'N': 'R0', 'S': 'R180', 'W': 'R90', 'E': 'R270',
           'FN': 'MY', 'FS': 'MX', 'FW': 'MX90', 'FE': 'MY90'}
TRANSFORMS = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
              'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, -1, -1, 0), 'FE': (0, 1, 1, 0)}


class ParseError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Routing and cut layers in order, via layers, site heights and the size, class and pin directions of each cell."""
    lef = {'layers': [], 'routing': [], 'vias': {}, 'sites': {}, 'macros': {}}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ParseError(f'{path}: {error}')
        for name, body in re.findall(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            kind = re.search(r'\bTYPE\s+(\w+)', body)
            if kind and kind.group(1) in ('ROUTING', 'CUT'):
                lef['layers'].append(name)
                if kind.group(1) == 'ROUTING':
                    lef['routing'].append(name)
        for name, body in re.findall(r'^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            lef['vias'][name] = set(re.findall(r'\bLAYER\s+(\S+)\s*;', body))
        for name, body in re.findall(r'^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            size = re.search(r'\bSIZE\s+(\S+)\s+BY\s+(\S+)', body)
            lef['sites'][name] = float(size.group(2))
        for name, body in re.findall(r'^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b', text, re.M | re.S):
            size = re.search(r'\bSIZE\s+(\S+)\s+BY\s+(\S+)', body)
            kind = re.search(r'\bCLASS\s+([^;]+);', body)
            if not size or not kind:
                raise ParseError(f'{path}: macro {name} has no SIZE or CLASS')
            pins = {pin: direction for pin, direction in
                    re.findall(r'^\s*PIN\s+(\S+)\s*\n.*?DIRECTION\s+(\w+)', body, re.M | re.S)}
            lef['macros'][name] = {'width': float(size.group(1)), 'height': float(size.group(2)),
                                   'class': kind.group(1).split(), 'pins': pins}
    if not lef['routing'] or not lef['macros']:
        raise ParseError('no technology or cells in the LEF files')
    return lef


# ============================================================================
# DEF
# ============================================================================

def statements(text, section):
    """The statements of a section, which must hold as many as it declares."""
    match = re.search(rf'^{section}\s+(\d+)\s*;(.*?)^END\s+{section}\b', text, re.M | re.S)
    if not match:
        if re.search(rf'^{section}\b', text, re.M):
            raise ParseError(f'section {section} has no end')
        return []
    parts = [part.split() for part in match.group(2).split(';') if part.strip()]
    if len(parts) != int(match.group(1)) or any(part[0] != '-' for part in parts):
        raise ParseError(f'section {section} declares {match.group(1)} statements and holds {len(parts)}')
    return parts


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    if not re.search(r'^END\s+DESIGN\b', text, re.M):
        raise ParseError(f'{path}: no END DESIGN')
    units = re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    die = re.search(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text, re.M)
    if not units or not die:
        raise ParseError(f'{path}: no UNITS or rectangular DIEAREA')
    dbu = float(units.group(1))
    design = {'die': [int(value) / dbu for value in die.groups()], 'rows': [], 'components': {},
              'pins': {}, 'nets': {}, 'wires': [], 'blockages': [], 'vias': {}}

    for row in re.findall(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)'
                          r'\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
        site, x, y, columns, lines, step_x, step_y = row
        design['rows'].append((site, int(x) / dbu, int(y) / dbu,
                               int(columns) * int(step_x) / dbu, int(lines), int(step_y) / dbu))

    for words in statements(text, 'VIAS'):
        design['vias'][words[1]] = {word for index, word in enumerate(words)
                                    if index > 0 and words[index - 1] in ('+', 'RECT', 'POLYGON')} \
            | set(words[words.index('LAYERS') + 1:words.index('LAYERS') + 4] if 'LAYERS' in words else [])

    for words in statements(text, 'COMPONENTS'):
        name, master = words[1], words[2]
        place = None
        for status in ('PLACED', 'FIXED', 'COVER'):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5])
        design['components'][name] = {'master': master, 'place': place}

    for words in statements(text, 'PINS'):
        pin = {'net': None, 'use': 'SIGNAL', 'special': '+ SPECIAL' in ' '.join(words), 'shapes': []}
        if '+ NET' in ' '.join(words):
            pin['net'] = words[words.index('NET') + 1]
        if 'USE' in words:
            pin['use'] = words[words.index('USE') + 1]
        # Each shape is placed by the PLACED or FIXED of its own port, after it or before it
        text_words = ' '.join(words)
        places = [match for match in re.finditer(r'\b(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                                                  text_words)]
        for shape in re.finditer(r'\bLAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*'
                                 r'\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text_words):
            following = [place for place in places if place.start() > shape.start()]
            preceding = [place for place in places if place.start() < shape.start()]
            if not following and not preceding:
                continue
            place = following[0] if following else preceding[-1]
            origin = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
            a, b, c, d = TRANSFORMS[place.group(3)]
            numbers = [int(value) / dbu for value in shape.groups()[1:]]
            corners = [(origin[0] + a * x + b * y, origin[1] + c * x + d * y)
                       for x, y in ((numbers[0], numbers[1]), (numbers[2], numbers[3]))]
            xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
            pin['shapes'].append((shape.group(1), min(xs), min(ys), max(xs), max(ys)))
        design['pins'][words[1]] = pin

    for section in ('SPECIALNETS', 'NETS'):
        for words in statements(text, section):
            start = words.index('+') if '+' in words else len(words)
            head = ' '.join(words[2:start])
            pairs = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            if section == 'NETS':
                design['nets'][words[1]] = pairs
            design['wires'].append((section, words[1], words[start:]))

    for words in statements(text, 'BLOCKAGES'):
        numbers = [int(word) / dbu for word in words if re.fullmatch(r'-?\d+', word)]
        kind = words[1]
        layer = words[words.index('LAYER') + 1] if kind == 'LAYER' else None
        if 'RECT' not in words or len(numbers) < 4:
            raise ParseError(f'{path}: blockage without a rectangle: {" ".join(words)}')
        boxes = [numbers[i:i + 4] for i in range(len(numbers) - len(numbers) % 4 - 4, -1, -4)]
        for box in boxes:
            design['blockages'].append((kind, layer, box))

    if not design['components']:
        raise ParseError(f'{path}: no COMPONENTS')
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, name, text):
        print(f'{"PASS" if passed else "FAIL"}  {name:<13} {text}')
        self.failed += not passed

    def skip(self, name, reason):
        print(f'SKIP  {name:<13} {reason}')


def size(lef, master):
    if master not in lef['macros']:
        raise ParseError(f'cell {master} is in no LEF file')
    return lef['macros'][master]['width'], lef['macros'][master]['height']


def outline(lef, component):
    x, y, orient = component['place']
    width, height = size(lef, component['master'])
    if orient in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return x, y, x + width, y + height


def check_placed(design, report):
    unplaced = [name for name, component in design['components'].items() if component['place'] is None]
    report.result(not unplaced, 'placed',
                  f'{len(design["components"]) - len(unplaced)} of {len(design["components"])} components'
                  + (f', first unplaced {unplaced[0]}' if unplaced else ''))


def check_layers(design, lef, limits, report):
    """Signal wires and pins up to top_layer, supply wires up to top_supply_layer."""
    def allowed(top):
        if top not in lef['routing']:
            raise ParseError(f'layer {top} of the limits is not in the technology LEF')
        return set(lef['layers'][:lef['layers'].index(top) + 1])

    signal, supply = allowed(limits['top_layer']), allowed(limits['top_supply_layer'])
    layers = set(lef['layers'])
    misses = set()
    for section, net, words in design['wires']:
        permitted = supply if section == 'SPECIALNETS' else signal
        for word in words:
            used = {word} if word in layers else design['vias'].get(word, lef['vias'].get(word, set()))
            misses |= {(net, layer) for layer in used if layer in layers and layer not in permitted}
    for name, pin in design['pins'].items():
        permitted = supply if pin['use'] in ('POWER', 'GROUND') else signal
        misses |= {(name, shape[0]) for shape in pin['shapes'] if shape[0] not in permitted}
    first = sorted(misses)[0] if misses else None
    report.result(not misses, 'layers',
                  f'signal up to {limits["top_layer"]}, supply up to {limits["top_supply_layer"]}'
                  + (f'; {len(misses)} misses, first {first[0]} on {first[1]}' if misses else ''))


def core_box(design, lef):
    boxes = []
    for site, x, y, width, lines, step_y in design['rows']:
        height = lef['sites'].get(site)
        if height is None:
            raise ParseError(f'site {site} is in no LEF file')
        boxes.append((x, y, x + width, y + (lines - 1) * step_y + height))
    for component in design['components'].values():
        if 'BLOCK' in lef['macros'].get(component['master'], {}).get('class', []) and component['place']:
            boxes.append(outline(lef, component))
    if not boxes:
        raise ParseError('no rows in the DEF')
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(design, lef, report):
    left, bottom, right, top = core_box(design, lef)
    core = (right - left) * (top - bottom)
    used = 0.0
    for component in design['components'].values():
        # Fill and decap cells are spacers, not used area
        if 'SPACER' in lef['macros'].get(component['master'], {}).get('class', []):
            continue
        width, height = size(lef, component['master'])
        used += width * height
    share = used / core
    report.result(share <= SLICE_UTILIZATION, 'utilization',
                  f'{100 * share:.1f}% of the {core:.0f} um2 core (cells, taps and macros; '
                  f'limit {100 * SLICE_UTILIZATION:.0f}% once routed)')


def check_slice_pins(design, report):
    """Every signal pin on the east edge, the groups in data-flow order."""
    left, bottom, right, top = design['die']
    misplaced = []
    heights = {}
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND') or pin['special']:
            continue
        if not pin['shapes']:
            misplaced.append(f'{name} (not placed)')
            continue
        for layer, x0, y0, x1, y1 in pin['shapes']:
            edges = [edge for edge, touch in (('west', x0 <= left), ('east', x1 >= right),
                                              ('south', y0 <= bottom), ('north', y1 >= top)) if touch]
            if edges != ['east']:
                misplaced.append(f'{name} ({", ".join(edges) or "inside"})')
            heights.setdefault(re.sub(r'_.*', '', name), []).append((y0 + y1) / 2)
    report.result(bool(heights) and not misplaced, 'pins', f'{len(design["pins"])} ports, signal pins on the east edge only'
                  + (f'; {len(misplaced)} elsewhere, first {misplaced[0]}' if misplaced else ''))

    means = {group: sum(values) / len(values) for group, values in heights.items()}
    order = [group for group in ('smp', 'cfg', 'psum') if group in means]
    in_order = len(order) == 3 and means['smp'] < means['cfg'] < means['psum']
    report.result(in_order, 'pin order', 'smp, cfg, psum from south to north: '
                  + ', '.join(f'{group} at {means[group]:.0f} um' for group in order))


def read_plan(path):
    plan = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    for line in lines:
        if re.match(r'\s*(#|$)', line):
            continue
        words = line.split()
        if len(words) != 6:
            raise ParseError(f'{path}: plan line does not have six columns: {line}')
        slot, pattern, master, x, y, orient = words
        plan.append((slot, re.compile(pattern), master, float(x), float(y), orient))
    return plan


def check_macros(design, lef, plan, report):
    """Each macro in its slot of the plan, turned as planned."""
    left, bottom, _, _ = core_box(design, lef)
    macros = {name: component for name, component in design['components'].items()
              if 'BLOCK' in lef['macros'][component['master']]['class']}
    misses = []
    matched = set()
    for slot, pattern, master, x, y, orient in plan:
        names = [name for name, component in macros.items()
                 if component['master'] == master and pattern.search(name.replace('\\', ''))]
        if len(names) != 1:
            misses.append(f'{slot} matches {len(names)} macros')
            continue
        matched.add(names[0])
        placed_x, placed_y, placed_orient = macros[names[0]]['place']
        if ORIENTS[placed_orient] != orient:
            misses.append(f'{slot} is {ORIENTS[placed_orient]}, planned {orient}')
        if abs(placed_x - left - x) > 0.05 or abs(placed_y - bottom - y) > 0.05:
            misses.append(f'{slot} at ({placed_x - left:.3f}, {placed_y - bottom:.3f}), planned ({x}, {y})')
    misses += [f'{name} has no slot' for name in sorted(set(macros) - matched)]
    report.result(not misses, 'macros', f'{len(macros)} macros, {len(plan)} slots'
                  + (f'; {len(misses)} misses, first: {misses[0]}' if misses else ''))


def check_scan(design, lef, report):
    """Only scan flip-flops, and once stitched, chains of at most CHAIN_LENGTH.
    Spare flip-flops stay off the chains."""
    flops = {name: component['master'] for name, component in design['components'].items()
             if re.match(r'(DFF|SDF|DHL|DLL)', component['master']) and not name.startswith('spare_')}
    scan = {name for name, master in flops.items() if 'SI' in lef['macros'][master]['pins']}
    plain = sorted(set(name for name, master in flops.items() if master.startswith('DFF')))
    report.result(not plain, 'scan cells', f'{len(scan)} scan flip-flops'
                  + (f'; {len(plain)} plain, first {plain[0]}' if plain else ''))

    loads = {}
    drivers = {}
    for net, pairs in design['nets'].items():
        for instance, pin in pairs:
            master = design['components'].get(instance, {}).get('master')
            direction = lef['macros'][master]['pins'].get(pin) if master else None
            if instance == 'PIN' or direction == 'INPUT':
                loads.setdefault(net, []).append((instance, pin))
            if direction == 'OUTPUT':
                drivers[(instance, pin)] = net
    stitched = {instance for pairs in loads.values() for instance, pin in pairs if instance in scan and pin == 'SI'}
    if not stitched:
        report.skip('chains', f'not stitched yet: no SI pin of the {len(scan)} scan flip-flops is connected')
        return

    ports = {port: net for net, pairs in design['nets'].items() for instance, port in pairs if instance == 'PIN'}
    outputs = {}
    for (instance, pin), net in drivers.items():
        outputs.setdefault(instance, []).append(net)

    def reached(net, depth=0):
        """Scan inputs and scan_out ports that a net reaches through buffers, inverters and latches."""
        found = set()
        for instance, pin in loads.get(net, []):
            if instance == 'PIN' and pin.startswith('scan_out'):
                found.add(('PIN', pin))
            elif instance in scan and pin == 'SI':
                found.add((instance, pin))
            elif (depth < 20 and instance in design['components'] and instance not in flops
                  and re.match(r'(BUF|INV|HB|DLL)', design['components'][instance]['master'])):
                for output in outputs.get(instance, []):
                    found |= reached(output, depth + 1)
        return found

    lengths = []
    seen = set()
    for name in sorted(port for port in ports if port.startswith('scan_in')):
        net, length, end = ports[name], 0, None
        while end is None:
            found = reached(net)
            if len(found) != 1:
                end = 'broken'
            elif next(iter(found))[0] == 'PIN':
                end = next(iter(found))[1]
            else:
                instance = next(iter(found))[0]
                if instance in seen or not outputs.get(instance):
                    end = 'broken'
                else:
                    seen.add(instance)
                    length += 1
                    net = outputs[instance][0]
        if end != 'broken' and end != name.replace('scan_in', 'scan_out'):
            end = 'broken'
        lengths.append((name, None if end == 'broken' else length))
    broken = [name for name, length in lengths if length is None]
    longest = max((length for _, length in lengths if length is not None), default=0)
    report.result(not broken and longest <= CHAIN_LENGTH and seen == scan, 'chains',
                  f'{len(lengths)} chains, longest {longest} (limit {CHAIN_LENGTH}), '
                  f'{len(seen)} of {len(scan)} scan flip-flops on a chain'
                  + (f'; {len(broken)} broken or misnumbered, first {broken[0]}' if broken else ''))


def check_spares(design, lef, level, report):
    """Spare groups: their cells, tie nets, open outputs, share and reach."""
    groups = {}
    for name, component in design['components'].items():
        match = re.match(r'spare_(\d+)_', name)
        if match:
            groups.setdefault(int(match.group(1)), {})[name] = component
    if not groups:
        # Spares are made with the chains, so a layout before stitching has none
        stitched = any(pin == 'SI' and not instance.startswith('spare_')
                       for pairs in design['nets'].values() for instance, pin in pairs)
        if stitched:
            report.result(False, 'spares', 'no spare cells (spare_N_*) in a stitched layout')
        else:
            report.skip('spares', 'not made yet: the stitch stage makes them with the chains')
        return

    # Cells and ties of each group
    pins_on = {}
    for net, pairs in design['nets'].items():
        for instance, pin in pairs:
            pins_on[(instance, pin)] = net
    faults = []
    centres = []
    used = 0
    for group, members in sorted(groups.items()):
        masters = {}
        for component in members.values():
            masters[component['master']] = masters.get(component['master'], 0) + 1
        if masters != SPARE_MIX:
            faults.append(f'group {group} holds {masters}')
        low = f'spare_{group}_low'
        for name, component in members.items():
            if not component['place']:
                faults.append(f'{name} is not placed')
                continue
            # A spare that an ECO took drives a net, and then every input of
            # it must be driven, by a signal or by its tie cell
            pins = lef['macros'][component['master']]['pins']
            tie = component['master'].startswith('TIELO')
            taken = not tie and any(direction == 'OUTPUT' and pins_on.get((name, pin))
                                    for pin, direction in pins.items())
            if taken:
                used += 1
            for pin, direction in pins.items():
                net = pins_on.get((name, pin))
                if direction == 'INPUT' and taken and not net:
                    faults.append(f'{name}/{pin} is open on a spare in use')
                elif direction == 'INPUT' and not taken and net != low:
                    faults.append(f'{name}/{pin} is on {net}, not {low}')
                elif direction == 'OUTPUT' and tie and net != low:
                    faults.append(f'{name}/{pin} drives {net}, not {low}')
        if any(not instance.startswith(f'spare_{group}_') for instance, _ in design['nets'].get(low, [])):
            faults.append(f'{low} reaches a cell outside its group')
        places = [component['place'] for component in members.values() if component['place']]
        if places:
            centres.append((sum(x for x, _, _ in places) / len(places), sum(y for _, y, _ in places) / len(places)))
    report.result(not faults, 'spare ties', f'{len(groups)} groups of {sum(SPARE_MIX.values())} cells, '
                  'every input of a free spare on its tie cell and its output open'
                  + (f', {used} spares in use with every input driven' if used else '')
                  + (f'; {len(faults)} faults, first: {faults[0]}' if faults else ''))

    # Share of the logic cells, which are the placed core cells other than
    # the spares, taps, ties and physical cells
    logic = [(name, component) for name, component in design['components'].items()
             if not name.startswith('spare_') and component['place']
             and lef['macros'].get(component['master'], {}).get('class') == ['CORE']]
    spares = sum(len(members) for members in groups.values())
    share = spares / len(logic) if logic else 0.0
    report.result(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], 'spare count',
                  f'{spares} spare cells, {100 * share:.2f}% of {len(logic)} logic cells '
                  f'(planned {100 * SPARE_SHARE[0]:.0f}% to {100 * SPARE_SHARE[1]:.0f}%)')

    # Reach from every logic cell, and the control units' own groups
    def nearest(x, y):
        return min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
    distances = sorted(nearest(component['place'][0], component['place'][1]) for _, component in logic)
    largest, percentile = SPARE_REACH[level]
    worst = distances[-1] if distances else 0.0
    p99 = distances[min(len(distances) - 1, int(0.99 * len(distances)))] if distances else 0.0
    misses = []
    # A unit's own group stands at the centre of its cells in the tile that
    # holds most of them
    pitch = SPARE_PITCH[level]
    for unit in SPARE_UNITS[level]:
        tiles = {}
        for name, component in logic:
            if name.startswith(unit):
                x, y, _ = component['place']
                tiles.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y))
        if not tiles:
            misses.append(f'no cell of {unit}')
            continue
        places = max(tiles.values(), key=len)
        gap = nearest(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        if gap > SPARE_UNIT_GAP:
            misses.append(f'{unit} centre {gap:.1f} um from a group')
    report.result(worst <= largest and p99 <= percentile and not misses, 'spare reach',
                  f'logic cell to nearest group at most {worst:.1f} um (limit {largest:.0f}), 99% within '
                  f'{p99:.1f} um (limit {percentile:.0f}); {len(SPARE_UNITS[level]) - len(misses)} of '
                  f'{len(SPARE_UNITS[level])} control units within {SPARE_UNIT_GAP:.0f} um of a group'
                  + (f'; {misses[0]}' if misses else ''))


def check_slices(design, lef, report):
    """Columns of four slices, R0 in the west and MY in the east, with narrow channels."""
    slices = {name: component for name, component in design['components'].items()
              if re.fullmatch(r'u_slice_\d+', name)}
    if len(slices) != 2 * SLICES_PER_COLUMN:
        report.result(False, 'slices', f'{len(slices)} slice instances, {2 * SLICES_PER_COLUMN} expected')
        return
    misses = []
    channels = []
    for first, orient in ((0, 'N'), (SLICES_PER_COLUMN, 'FN')):
        column = [f'u_slice_{index}' for index in range(first, first + SLICES_PER_COLUMN)]
        boxes = [outline(lef, slices[name]) for name in column]
        misses += [f'{name} is {ORIENTS[slices[name]["place"][2]]}' for name in column
                   if slices[name]['place'][2] != orient]
        misses += [f'{column[index]} not at the x of {column[0]}' for index in range(1, len(column))
                   if abs(boxes[index][0] - boxes[0][0]) > 0.001]
        for index in range(1, len(column)):
            gap = boxes[index][1] - boxes[index - 1][3]
            channels.append(gap)
            if not 0 <= gap <= SLICE_CHANNEL:
                misses.append(f'{column[index - 1]} to {column[index]}: {gap:.2f} um')
    report.result(not misses, 'slices', f'channels {min(channels):.2f} to {max(channels):.2f} um '
                  f'(limit {SLICE_CHANNEL:.0f})' + (f'; {len(misses)} misses, first: {misses[0]}' if misses else ''))


def check_keepout(design, lef, limits, report):
    """The south-east PLL corner blocked for cells and on every signal layer."""
    _, bottom, right, _ = design['die']
    keepout = (right - PLL_KEEPOUT, bottom, right, bottom + PLL_KEEPOUT)

    def covers(box):
        return box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]

    def overlaps(box):
        return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]

    signal_layers = lef['routing'][:lef['routing'].index(limits['top_layer']) + 1]
    blocked = {layer for kind, layer, box in design['blockages'] if kind == 'LAYER' and covers(box)}
    misses = [f'no blockage on {layer}' for layer in signal_layers if layer not in blocked]
    if not any(kind == 'PLACEMENT' and covers(box) for kind, _, box in design['blockages']):
        misses.append('no placement blockage')
    misses += [f'{name} inside' for name, component in design['components'].items()
               if component['place'] and overlaps(outline(lef, component))]
    report.result(not misses, 'keep-out', f'{PLL_KEEPOUT:.0f} x {PLL_KEEPOUT:.0f} um at the south-east corner'
                  + (f'; {len(misses)} misses, first: {misses[0]}' if misses else ''))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Holds a placed DEF to the floorplan and scan targets.',
                                     epilog='Exits 1 on any miss and 2 on an input that it cannot read.')
    parser.add_argument('level', choices=('slice', 'top'))
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', default=[], help='LEF beside the platform (hardened blocks)')
    parser.add_argument('--plan', default=os.path.join(ROOT, 'flow/slice/macro_plan.txt'))
    parser.add_argument('--limits', help='default signoff/mix_slice or mix_engine.limits.toml')
    args = parser.parse_args()

    limits_file = args.limits or os.path.join(
        ROOT, 'signoff', 'mix_slice.limits.toml' if args.level == 'slice' else 'mix_engine.limits.toml')
    report = Report()
    try:
        with open(limits_file, 'rb') as file:
            limits = tomllib.load(file)['routing']
        platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
        lef_files = sorted(glob.glob(os.path.join(platform, '*.lef')))
        lef_files.sort(key=lambda path: 'tech' not in path)
        lef = read_lef(lef_files + args.lef)
        design = read_def(args.def_file)
        print(f'{args.def_file}: die {design["die"][2] - design["die"][0]:.2f} x '
              f'{design["die"][3] - design["die"][1]:.2f} um, {len(design["components"])} components')
        check_placed(design, report)
        check_layers(design, lef, limits, report)
        if args.level == 'slice':
            check_utilization(design, lef, report)
            check_slice_pins(design, report)
            check_macros(design, lef, read_plan(args.plan), report)
            check_scan(design, lef, report)
        else:
            check_slices(design, lef, report)
            check_keepout(design, lef, limits, report)
        check_spares(design, lef, args.level, report)
    except (ParseError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f'ERROR {type(error).__name__}: {error}')
        return 2
    print('FAILED' if report.failed else 'PASSED', f'({report.failed} misses)')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
