#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_table.py : spare cells of a routed layout, as a table
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import ParseError, read_def, read_lef  # noqa: E402

CLOCK_PORTS = ('clk', 'reg_clk')


def fail(message):
    print(f'spare_table: FAIL  {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
    try:
        lef_files = sorted(os.path.join(platform, name) for name in os.listdir(platform) if name.endswith('.lef'))
        lef_files.sort(key=lambda path: 'tech' not in path)
        lef = read_lef(lef_files + arguments.lef)
        design = read_def(arguments.def_file)
    except (ParseError, OSError) as error:
        fail(str(error))
    components = design['components']

    # Drivers and loads of every net
    driver_of = {}
    inputs_of = {}
    net_of = {}
    for net, pairs in design['nets'].items():
        for instance, pin in pairs:
            net_of[(instance, pin)] = net
            if instance == 'PIN':
                if pin in CLOCK_PORTS:
                    driver_of[net] = ('PIN', pin)
                continue
            direction = lef['macros'].get(components[instance]['master'], {}).get('pins', {}).get(pin)
            if direction == 'OUTPUT':
                driver_of[net] = (instance, pin)
            elif direction == 'INPUT':
                inputs_of.setdefault(instance, {})[pin] = net

    def clock_of(net):
        """Clock port behind a net through buffers and inverters alone, or
        None behind a clock gate or the early branch of the bus outputs."""
        for _ in range(40):
            instance, pin = driver_of.get(net, (None, None))
            if instance is None:
                return None
            if instance == 'PIN':
                return pin
            if components[instance]['master'].startswith('ICG') or instance.startswith('clk_early'):
                return None
            net = inputs_of.get(instance, {}).get('A')
        return None

    # Leaf nets: those that reach the clock pin of a flip-flop of the design
    leaves = {}
    for net, pairs in design['nets'].items():
        if any(pin == 'CLK' and not instance.startswith('spare_') and instance in components
               and components[instance]['master'].startswith('SDFH') for instance, pin in pairs):
            driver = driver_of.get(net)
            clock = clock_of(net)
            if driver and driver[0] != 'PIN' and clock:
                x, y, _ = components[driver[0]]['place']
                leaves.setdefault(clock, []).append((net, x, y))
    enable_buffers = [(name, component['place'][0], component['place'][1]) for name, component in components.items()
                      if name.startswith('scan_en_buffer_0_') and component['place']]
    if not leaves or not enable_buffers:
        fail(f'{arguments.def_file}: no clock leaf nets or no scan_en leaf buffers')

    def nearest(points, x, y):
        return min(points, key=lambda point: abs(point[1] - x) + abs(point[2] - y))

    rows = []
    for name in sorted(components, key=lambda name: [int(part) if part.isdigit() else part
                                                       for part in re.split(r'(\d+)', name)]):
        if not name.startswith('spare_'):
            continue
        component = components[name]
        if not component['place']:
            fail(f'{name} is not placed')
        x, y, orient = component['place']
        group = re.match(r'spare_(\d+)_', name).group(1)

        # A spare is free while every input sits on its group's tie net and
        # its output is open
        pins = lef['macros'].get(component['master'], {}).get('pins', {})
        if name.endswith('_tie'):
            state = 'tie'
        else:
            tied = all(net_of.get((name, pin)) == f'spare_{group}_low'
                       for pin, direction in pins.items() if direction == 'INPUT')
            open_outputs = all((name, pin) not in net_of for pin, direction in pins.items() if direction == 'OUTPUT')
            if not pins:
                fail(f'{name}: no pins of {component["master"]} in the LEF')
            state = 'free' if tied and open_outputs else 'used'
        extra = ''
        if component['master'].startswith('SDFH'):
            extra = ' '.join(f'{clock}:{nearest(points, x, y)[0]}' for clock, points in sorted(leaves.items()))
            extra += f' scan_en:{nearest(enable_buffers, x, y)[0]}'
        rows.append((group, name, component['master'], x, y, orient, state, extra))
    if not rows:
        fail(f'{arguments.def_file}: no spare cells')

    remaining = {}
    for row in rows:
        remaining.setdefault(row[0], [0, 0])
        if row[6] != 'tie':
            remaining[row[0]][0 if row[6] == 'free' else 1] += 1

    with open(arguments.out, 'w') as out:
        out.write(f'# generated by scripts/spare_table.py from {arguments.def_file}, do not edit\n')
        out.write('# group, instance, cell, x (um), y (um), orientation, state (free, used or tie); a flip-flop also gets the nearest ungated leaf net of each clock and the nearest scan_en buffer\n')
        for group, name, master, x, y, orient, state, extra in rows:
            out.write(f'{group},{name},{master},{x:.3f},{y:.3f},{orient},{state},{extra}\n')
        out.write('# group, free cells, used cells\n')
        for group in sorted(remaining, key=int):
            out.write(f'# {group},{remaining[group][0]},{remaining[group][1]}\n')
    groups = len(remaining)
    used = sum(counts[1] for counts in remaining.values())
    print(f'spare_table: {len(rows)} spare cells in {groups} groups of {arguments.def_file}, {used} used, in {arguments.out}')


if __name__ == '__main__':
    main()
