#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef_classes(paths):
    """Class and output pins of every macro of the LEF files."""
    classes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and words[0] == 'CLASS' and macro not in classes:
                    classes[macro] = ' '.join(word for word in words[1:] if word != ';')
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes, outputs


def statements(lines):
    """The statements of one DEF section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('- '):
            if current:
                yield current
            current = [stripped]
        elif current:
            current.append(stripped)
        if stripped.endswith(';') and current:
            yield current
            current = []
    if current:
        yield current


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}     # name -> (master, status, x, y, orient)
        self.pins = {}           # name -> text
        self.special = {}        # net -> sorted shapes
        self.clock_nets = {}     # net -> [(instance, pin)]
        sections = {}
        section = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r'(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;', line)
                if match:
                    section = match.group(1)
                    sections[section] = []
                    continue
                if section and line.startswith('END ' + section):
                    section = None
                    continue
                if section:
                    sections[section].append(line)
        for section in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            if section not in sections:
                raise SystemExit(f'{path}: no {section} section')

        for statement in statements(sections['COMPONENTS']):
            text = ' '.join(statement)
            match = re.match(r'-\s+(\S+)\s+(\S+)', text)
            place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text)
            if not match:
                raise SystemExit(f'{path}: cannot read component {text[:80]}')
            status, x, y, orient = place.groups() if place else ('UNPLACED', 0, 0, '')
            self.components[match.group(1)] = (match.group(2), status, int(x), int(y), orient)

        for statement in statements(sections['PINS']):
            name = statement[0].split()[1]
            self.pins[name] = ' '.join(' '.join(statement).split())

        for statement in statements(sections['SPECIALNETS']):
            name = statement[0].split()[1]
            shapes = []
            for line in statement:
                for part in re.split(r'(?=\+ ROUTED|\bNEW\b|\+ RECT|\+ POLYGON|\+ FIXED|\+ COVER)', line):
                    part = ' '.join(part.split())
                    if re.match(r'(\+ ROUTED|NEW|\+ RECT|\+ POLYGON|\+ FIXED|\+ COVER)', part):
                        shapes.append(re.sub(r'^\+ (ROUTED|FIXED|COVER)|^NEW', '', part).strip(' ;'))
            self.special[name] = sorted(shapes)

        for statement in statements(sections['NETS']):
            header = []
            for line in statement:
                if re.search(r'\+\s+(ROUTED|FIXED|COVER|NOSHIELD)', line):
                    header.append(re.split(r'\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)', line)[0])
                    break
                header.append(line)
            text = ' '.join(header)
            if re.search(r'\+\s+USE\s+CLOCK', ' '.join(statement)):
                name = text.split()[1]
                self.clock_nets[name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text)


def main():
    parser = argparse.ArgumentParser(description='Cells added, removed, moved and resized between two layouts, and '
                                                 'what must stay frozen')
    parser.add_argument('--start', required=True, help='DEF of the layout before the change')
    parser.add_argument('--final', required=True, help='DEF of the layout after it')
    parser.add_argument('--lef', action='append', required=True, help='LEF files of every master')
    parser.add_argument('--limit', type=int, default=400, help='cells added, moved and resized at most')
    parser.add_argument('--report', help='file for the lists of changed cells')
    arguments = parser.parse_args()

    classes, outputs = read_lef_classes(arguments.lef)
    start = Layout(arguments.start)
    final = Layout(arguments.final)
    failures = []

    def plain(name):
        return name.replace('\\', '')

    def kind(master):
        if master not in classes:
            raise SystemExit(f'no LEF macro {master}')
        return classes[master]

    # CELLS
    # Fill is left out: it is taken away and placed again round every change
    def cells(layout):
        return {name: value for name, value in layout.components.items() if kind(value[0]) != 'CORE SPACER'}

    start_cells = cells(start)
    final_cells = cells(final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = []
    resized = []
    for name in sorted(set(start_cells) & set(final_cells)):
        before = start_cells[name]
        after = final_cells[name]
        if before[2:] != after[2:]:
            moved.append(name)
        elif before[0] != after[0]:
            resized.append(name)
    disturbed = len(added) + len(moved) + len(resized)
    print(f'cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}')
    print(f'cells added, moved or resized: {disturbed} against at most {arguments.limit}')
    if disturbed > arguments.limit:
        failures.append(f'{disturbed} cells added, moved or resized, over {arguments.limit}')

    # MACROS
    for name, value in sorted(start.components.items()):
        if kind(value[0]) != 'BLOCK':
            continue
        if name not in final.components:
            failures.append(f'macro {plain(name)} is gone')
        elif final.components[name][:1] + final.components[name][2:] != value[:1] + value[2:]:
            failures.append(f'macro {plain(name)} moved from {value[2:]} to {final.components[name][2:]}')

    # PINS
    for name in sorted(set(start.pins) | set(final.pins)):
        if start.pins.get(name) != final.pins.get(name):
            failures.append(f'pin {plain(name)} changed')

    # CLOCK TREE
    # Its cells are those that drive a clock net: buffers, inverters, delay cells and clock gates
    def tree_cells(layout):
        tree = {}
        for net, connections in layout.clock_nets.items():
            for instance, pin in connections:
                if instance == 'PIN' or instance not in layout.components:
                    continue
                if pin in outputs.get(layout.components[instance][0], ()):
                    tree[instance] = layout.components[instance]
        return tree

    start_tree = tree_cells(start)
    final_tree = tree_cells(final)
    for name in sorted(set(start_tree) | set(final_tree)):
        if name not in final_tree:
            failures.append(f'clock tree cell {plain(name)} is gone')
        elif name not in start_tree:
            failures.append(f'clock tree cell {plain(name)} was added')
        elif start_tree[name] != final_tree[name]:
            failures.append(f'clock tree cell {plain(name)} moved or changed from {start_tree[name]} to {final_tree[name]}')
    print(f'clock tree cells: {len(start_tree)} before, {len(final_tree)} after')

    # GRID
    for name in sorted(set(start.special) | set(final.special)):
        if name not in final.special or name not in start.special:
            failures.append(f'special net {name} is only in one layout')
            continue
        before = start.special[name]
        after = final.special[name]
        if before != after:
            lost = len(set(before) - set(after))
            gained = len(set(after) - set(before))
            failures.append(f'special net {name} changed: {lost} shapes gone, {gained} new')
    print(f'special nets: ' + ', '.join(f'{name} {len(shapes)} shapes' for name, shapes in sorted(start.special.items())))

    if arguments.report:
        with open(arguments.report, 'w') as channel:
            for title, names in (('added', added), ('removed', removed), ('moved', moved), ('resized', resized)):
                channel.write(f'{title} {len(names)}\n')
                for name in names:
                    channel.write(f'  {plain(name)}\n')

    for failure in failures:
        print('FAIL ' + failure)
    if failures:
        print(f'change count fails: {len(failures)} faults')
        sys.exit(1)
    print('change count passes')


if __name__ == '__main__':
    main()
