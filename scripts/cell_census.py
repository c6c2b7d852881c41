#!/usr/bin/env python3
"""Census of a placed layout: cells, area and power by kind, hold cells by the class of path they fix."""

import argparse
import collections
import glob
import gzip
import re
import sys


def read_lef(paths):
    area = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = words[1]
            elif words[0] == 'SIZE' and cell:
                area[cell] = float(words[1]) * float(words[3])
            elif words[0] == 'PIN' and cell:
                pin = words[1]
            elif words[0] == 'DIRECTION' and cell and pin:
                directions[cell][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return area, directions


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    cells = {}
    nets = {}
    ports = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('PINS'):
                section = 'pins'
                continue
            if line.startswith('NETS') or line.startswith('SPECIALNETS'):
                section = 'nets' if line.startswith('NETS') else None
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    cells[unescape(match.group(1))] = match.group(2)
            elif section == 'pins':
                match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)', line)
                if match:
                    current = unescape(match.group(1))
                direction = re.search(r'\+\s+DIRECTION\s+(\w+)', line)
                if direction and current:
                    ports[current] = direction.group(1)
            elif section == 'nets':
                match = re.match(r'\s*-\s+(\S+)(.*)', line)
                if match:
                    current = unescape(match.group(1))
                    nets[current] = []
                    line = match.group(2)
                if current is None:
                    continue
                text = re.split(r'[+;]', line)[0]
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                    nets[current].append((unescape(inst), unescape(pin)))
                if '+' in line or ';' in line:
                    current = None
    return cells, nets, ports


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
            cells[unescape(match.group(2))] = match.group(1)
    return cells


def physical(cell):
    return re.match(r'(TAPCELL|FILLER|DECAP)', cell) is not None


def threshold(cell):
    match = re.search(r'_ASAP7_75t_(\w+)$', cell)
    return match.group(1) if match else 'macro'


def kind_of(name, cell):
    if cell.startswith('fakeram'):
        return 'macro'
    if physical(cell):
        return 'tap, fill and decap'
    if cell.startswith('TIE'):
        return 'tie'
    if cell.startswith('SDF') or cell.startswith('DFF'):
        return 'register'
    if cell.startswith('ICG'):
        return 'clock gate'
    if cell.startswith('DLL') or cell.startswith('DHL'):
        return 'lockup latch'
    prefixes = [
        ('clkbuf', 'clock tree buffer'), ('hold', 'hold cell'), ('rebuffer', 'setup repair buffer'),
        ('split', 'setup repair buffer'), ('remap', 'setup repair remap'), ('input', 'port buffer'),
        ('output', 'port buffer'), ('load_slew', 'slew and load repair'), ('wire', 'slew and load repair'),
        ('max_cap', 'slew and load repair'), ('max_length', 'slew and load repair'), ('eco_', 'revision'),
    ]
    for prefix, kind in prefixes:
        if name.startswith(prefix):
            return kind
    return 'logic'


def unit_of(name):
    parts = name.split('.')
    if len(parts) < 2:
        return None
    unit = parts[0]
    if unit == 'u_lanes' and len(parts) > 2:
        unit += '.' + re.sub(r'\[\d+\]', '[*]', parts[1])
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--netlist', help='synthesized netlist, for the cells that layout resized')
    parser.add_argument('--power', help="sign-off's per-instance power table")
    parser.add_argument('--stage', nargs=2, action='append', default=[], metavar=('NAME', 'DEF'),
                        help='earlier stage, for the stage that added each hold cell')
    arguments = parser.parse_args()

    lef_files = []
    for pattern in arguments.lef:
        lef_files += glob.glob(pattern)
    area, directions = read_lef(lef_files)
    cells, nets, ports = read_def(arguments.def_file)
    for name, cell in cells.items():
        if cell not in area:
            sys.exit(f'no LEF view of {cell} ({name})')

    # Connectivity
    pin_net = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                if ports.get(pin) == 'INPUT':
                    drivers[net] = ('port', pin)
                else:
                    loads[net].append(('port', pin))
                continue
            pin_net[(inst, pin)] = net
            direction = directions[cells[inst]].get(pin)
            if direction == 'OUTPUT':
                drivers[net] = (inst, pin)
            elif direction == 'INPUT':
                loads[net].append((inst, pin))

    kinds = {name: kind_of(name, cell) for name, cell in cells.items()}

    # Hold cells by class
    def hold_chain_ends(inst):
        ends = []
        todo = [inst]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            net = pin_net.get((current, 'Y'))
            for load in loads.get(net, []):
                if load[0] != 'port' and kinds[load[0]] == 'hold cell':
                    todo.append(load[0])
                else:
                    ends.append(load)
        return ends

    def hold_chain_source(inst):
        current = inst
        for _ in range(200):
            net = pin_net.get((current, 'A'))
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == 'port' or kinds[driver[0]] != 'hold cell':
                return driver
            current = driver[0]
        return None

    hold_class = {}
    for name, kind in kinds.items():
        if kind != 'hold cell':
            continue
        ends = hold_chain_ends(name)
        source = hold_chain_source(name)
        if any(end[0] == 'port' for end in ends) or (source and source[0] == 'port'):
            label = 'port'
        elif any(cells[end[0]].startswith('fakeram') for end in ends):
            label = 'macro data input'
        elif ends and all(end[1] == 'SI' for end in ends):
            label = 'scan Q to SI (shift)'
        else:
            label = 'register to register (func)'
        hold_class[name] = label

    # Stage that added each hold cell
    added_by = {}
    earlier = set()
    for stage, path in arguments.stage:
        stage_cells, _, _ = read_def(path)
        for name in stage_cells:
            if kinds.get(name) == 'hold cell' and name not in earlier and name not in added_by:
                added_by[name] = stage
        earlier |= set(stage_cells)
    for name, kind in kinds.items():
        if kind == 'hold cell' and name not in added_by:
            added_by[name] = 'last' if arguments.stage else 'all'

    # Resized cells
    synthesized = read_netlist_cells(arguments.netlist) if arguments.netlist else {}
    resized_area = 0.0
    resized = 0
    for name, cell in cells.items():
        base = synthesized.get(name)
        if base and base != cell and not (base.startswith('DFFHQN') and cell.startswith('SDFH')):
            resized += 1
            resized_area += area[cell] - area.get(base, 0.0)

    # Power
    power = {}
    if arguments.power:
        with open(arguments.power) as stream:
            header = stream.readline().split()
            for line in stream:
                fields = line.rstrip('\n').split('\t')
                row = dict(zip(header, fields))
                power[unescape(row['instance'])] = (float(row['internal_w']) * 1e3, float(row['switching_w']) * 1e3,
                                                    float(row['leakage_w']) * 1e3)
        missing = [name for name, cell in cells.items() if not physical(cell) and name not in power]
        if missing:
            sys.exit(f'{len(missing)} cells have no power figure, such as {missing[0]}')

    # Unit of a cell: its own name's, else the unit of the first register or macro that its output reaches
    unit = {name: unit_of(name) for name in cells}
    frontier = [name for name in cells if unit[name]]
    while frontier:
        following = []
        for name in frontier:
            for pin, direction in directions[cells[name]].items():
                if direction != 'INPUT':
                    continue
                driver = drivers.get(pin_net.get((name, pin)))
                if driver and driver[0] != 'port' and unit[driver[0]] is None:
                    unit[driver[0]] = unit[name]
                    following.append(driver[0])
        frontier = following
    for name in cells:
        if unit[name] is None and not physical(cells[name]):
            unit[name] = 'ports and clock'

    # Tables
    placed = [name for name, cell in cells.items() if not physical(cell) and not cell.startswith('fakeram')]
    total_area = sum(area[cells[name]] for name in placed)
    print(f'placed cells {len(placed)}, standard-cell area {total_area:.1f} um2')
    print()
    print(f"{'kind':32s} {'cells':>7s} {'area um2':>9s} {'share':>6s} {'power mW':>9s} {'leak mW':>8s}")
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in placed + [name for name in cells if cells[name].startswith('fakeram')]:
        key = kinds[name]
        entry = by_kind[key]
        entry[0] += 1
        entry[1] += area[cells[name]] if key != 'macro' else 0.0
        if power:
            entry[2] += sum(power[name])
            entry[3] += power[name][2]
    for key, (count, cell_area, total, leakage) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f'{key:32s} {count:7d} {cell_area:9.1f} {100 * cell_area / total_area:5.1f}% {total:9.2f} {leakage:8.3f}')
    print(f"{'resized by layout (net area)':32s} {resized:7d} {resized_area:9.1f}")
    print()

    print('hold cells by class and stage')
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, label in hold_class.items():
        for key in ((label, added_by[name]), (label, 'every stage'), ('all classes', added_by[name]),
                    ('all classes', 'every stage')):
            entry = by_class[key]
            entry[0] += 1
            entry[1] += area[cells[name]]
            if power:
                entry[2] += sum(power[name])
    for (label, stage), (count, cell_area, total) in sorted(by_class.items()):
        print(f'{label:32s} {stage:12s} {count:7d} {cell_area:9.1f} {total:9.2f}')
    masters = collections.Counter(cells[name] for name in hold_class)
    print('hold cell masters: ' + ', '.join(f'{cell} {count}' for cell, count in masters.most_common()))
    print()

    print('threshold voltage of placed cells')
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in placed:
        entry = by_vt[threshold(cells[name])]
        entry[0] += 1
        entry[1] += area[cells[name]]
        if power:
            entry[2] += power[name][2]
    for vt, (count, cell_area, leakage) in sorted(by_vt.items()):
        print(f'{vt:6s} {count:7d} {100 * count / len(placed):5.1f}% {cell_area:9.1f} leakage {leakage:7.3f} mW')
    print()

    if power:
        print('power by unit (mW; cells without a unit name go to the unit of the first register or macro they feed)')
        by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, cell in cells.items():
            if physical(cell):
                continue
            entry = by_unit[unit[name]]
            entry[0] += 1
            entry[1] += area[cell] if not cell.startswith('fakeram') else 0.0
            entry[2] += sum(power[name])
            entry[3] += sum(power[name]) if cell.startswith('fakeram') else 0.0
            entry[4] += power[name][2]
        for key, (count, cell_area, total, macro, leakage) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
            print(f'{key:28s} {count:7d} {cell_area:9.1f} um2 {total:8.2f} (macros {macro:6.2f}) leak {leakage:6.3f}')


if __name__ == '__main__':
    main()
