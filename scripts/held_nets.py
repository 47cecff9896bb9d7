#!/usr/bin/env python3
import argparse
import re
import sys


class DefError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def statements(lines, path, section):
    """Name -> text of each statement of a DEF section, from its '-' to its ';'."""
    result = {}
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('- '):
            if current:
                raise DefError(f'{path}: {section} statement {current[0].split()[1]} has no end')
            current = [stripped]
        elif current:
            current.append(stripped)
        elif stripped:
            raise DefError(f'{path}: cannot read {stripped[:80]}')
        if current and stripped.endswith(';'):
            result[current[0].split()[1]] = ' '.join(current)
            current = []
    if current:
        raise DefError(f'{path}: {section} ends inside {current[0].split()[1]}')
    return result


def wiring(text, name, path):
    """Connections, use and the routing of one net: every segment, via and patch as (layer, kind, points, name)."""
    tokens = text.split()
    if tokens[-1] != ';':
        raise DefError(f'{path}: net {name} does not end with ;')
    position = 2
    connections = []
    while tokens[position] == '(':
        end = tokens.index(')', position)
        connections.append(' '.join(tokens[position + 1:end]))
        position = end + 1
    use = 'SIGNAL'
    shapes = []
    while position < len(tokens) - 1:
        if tokens[position] != '+':
            raise DefError(f'{path}: net {name}: cannot read {" ".join(tokens[position:position + 6])}')
        keyword = tokens[position + 1]
        end = position + 2
        while end < len(tokens) - 1 and tokens[end] != '+':
            end += 1
        if keyword == 'USE':
            use = tokens[position + 2]
        elif keyword in ('ROUTED', 'FIXED', 'COVER'):
            shapes.extend(routing(tokens[position + 2:end], name, path))
        elif keyword not in ('SOURCE', 'WEIGHT', 'NONDEFAULTRULE'):
            raise DefError(f'{path}: net {name}: property + {keyword} is not handled')
        position = end
    return sorted(connections), use, sorted(shapes)


def routing(tokens, name, path):
    shapes = []
    statement = []
    for token in tokens + ['NEW']:
        if token != 'NEW':
            statement.append(token)
            continue
        if not statement:
            raise DefError(f'{path}: net {name} has an empty routing statement')
        layer = statement[0]
        position = 1
        taper = ''
        if statement[1:2] == ['TAPER']:
            taper = 'TAPER'
            position = 2
        elif statement[1:2] == ['TAPERRULE']:
            taper = 'TAPERRULE ' + statement[2]
            position = 3
        previous = None
        while position < len(statement):
            token = statement[position]
            if token == '(':
                end = statement.index(')', position)
                values = statement[position + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f'{path}: net {name}: cannot read point {" ".join(statement[position:end + 1])}')
                if '*' in values[:2] and previous is None:
                    raise DefError(f'{path}: net {name}: * in the first point of a path')
                point = tuple(previous[axis] if value == '*' else int(value) for axis, value in enumerate(values[:2]))
                point += tuple(int(value) for value in values[2:])
                if previous is not None:
                    shapes.append((layer, 'wire ' + taper, tuple(sorted([previous, point])), ''))
                previous = point
                position = end + 1
            elif token == 'RECT':
                box = tuple(int(value) for value in statement[position + 2:position + 6])
                shapes.append((layer, 'rect', (previous[:2], box), ''))
                position += 7
            elif token in ('VIRTUAL', 'MASK', 'STYLE'):
                raise DefError(f'{path}: net {name}: {token} in wiring is not handled')
            else:
                if previous is None:
                    raise DefError(f'{path}: net {name}: via {token} without a point')
                shapes.append((layer, 'via', (previous[:2],), token))
                position += 1
        statement = []
    return shapes


class Layout:
    def __init__(self, path):
        self.path = path
        sections = {}
        section = None
        try:
            channel = open(path)
        except OSError:
            raise DefError(f'cannot read {path}')
        ended = False
        with channel:
            for line in channel:
                match = re.match(r'(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;', line)
                if match:
                    section = match.group(1)
                    sections[section] = []
                    continue
                if section and line.startswith('END ' + section):
                    section = None
                    continue
                if section:
                    sections[section].append(line)
                ended = ended or line.startswith('END DESIGN')
        if not ended:
            raise DefError(f'{path} ends before END DESIGN')
        for section in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            if section not in sections:
                raise DefError(f'{path}: no {section} section')
        self.components = {}
        for name, text in statements(sections['COMPONENTS'], path, 'COMPONENTS').items():
            words = text.split()
            place = re.search(r'\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?', text)
            if place is None:
                raise DefError(f'{path}: cannot read component {text[:80]}')
            self.components[name] = (words[2],) + place.groups()
        self.vias = statements(sections.get('VIAS', []), path, 'VIAS')
        self.pins = statements(sections['PINS'], path, 'PINS')
        self.special = statements(sections['SPECIALNETS'], path, 'SPECIALNETS')
        self.nets = statements(sections['NETS'], path, 'NETS')

    def net(self, name):
        """Connections, use and shapes of a net, or None where the layout lacks it."""
        if name not in self.nets:
            return None
        return wiring(self.nets[name], name, self.path)


def read_changed(path):
    try:
        with open(path) as channel:
            lines = channel.readlines()
    except OSError:
        raise DefError(f'cannot read {path}')
    names = {plain(line.split('#', 1)[0].split()[0]) for line in lines if line.split('#', 1)[0].split()}
    if not names:
        raise DefError(f'{path} names no net')
    return names


def main():
    parser = argparse.ArgumentParser(description='Fail where a net outside the changed nets, or a cell, differs '
                                                 'between two layouts')
    parser.add_argument('--before', required=True, help='DEF of the layout before the metal change')
    parser.add_argument('--after', required=True, help='DEF of the layout after it')
    parser.add_argument('--changed', required=True, help='changed nets, one a line')
    parser.add_argument('--report', help='file for the rerouted nets')
    arguments = parser.parse_args()
    try:
        changed = read_changed(arguments.changed)
        before = Layout(arguments.before)
        after = Layout(arguments.after)
    except DefError as error:
        print(f'FAIL {error}')
        sys.exit(1)
    failures = []

    # CELLS AND FILL
    for name in sorted(set(before.components) | set(after.components)):
        old = before.components.get(name)
        new = after.components.get(name)
        if old == new:
            continue
        if old is None:
            failures.append(f'cell {plain(name)} ({new[0]}) was added')
        elif new is None:
            failures.append(f'cell {plain(name)} ({old[0]}) was removed')
        elif old[0] != new[0]:
            failures.append(f'cell {plain(name)} changed from {old[0]} to {new[0]}')
        else:
            failures.append(f'cell {plain(name)} moved from {" ".join(map(str, old[1:]))} to {" ".join(map(str, new[1:]))}')

    # VIAS, PINS AND GRID
    for name, text in sorted(before.vias.items()):
        if ' '.join(text.split()) != ' '.join(after.vias.get(name, '').split()):
            failures.append(f'via {name} changed or gone')
    for label, old_items, new_items in (('pin', before.pins, after.pins), ('special net', before.special, after.special)):
        for name in sorted(set(old_items) | set(new_items)):
            if ' '.join(old_items.get(name, '').split()) != ' '.join(new_items.get(name, '').split()):
                failures.append(f'{label} {plain(name)} changed')

    # NETS
    rerouted = []
    repinned = []
    listed = set()
    for name in sorted(set(before.nets) | set(after.nets)):
        # Equal text is equal wiring; only nets whose text differs are read shape by shape
        if name in before.nets and name in after.nets and before.nets[name] == after.nets[name]:
            if plain(name) in changed:
                listed.add(plain(name))
            continue
        old = before.net(name)
        new = after.net(name)
        if plain(name) in changed:
            listed.add(plain(name))
            if old != new:
                rerouted.append(plain(name))
                if old is None or new is None or old[0] != new[0]:
                    repinned.append(plain(name))
            continue
        if old == new:
            continue
        kind = 'clock net' if 'CLOCK' in (old[1] if old else '', new[1] if new else '') else 'net'
        if old is None or new is None:
            failures.append(f'{kind} {plain(name)} outside the changed nets was {"added" if old is None else "removed"}')
        elif old[0] != new[0]:
            failures.append(f'{kind} {plain(name)} outside the changed nets has other pins')
        else:
            only_before = len([shape for shape in old[2] if shape not in new[2]])
            only_after = len([shape for shape in new[2] if shape not in old[2]])
            failures.append(f'{kind} {plain(name)} outside the changed nets has other wiring: '
                            f'{only_before} shapes gone, {only_after} new')
    missing = sorted(changed - listed)
    for name in missing:
        failures.append(f'changed net {name} is in neither layout')

    print(f'held nets: {len(before.nets) - len(listed)} nets outside the {len(changed)} changed nets compared, '
          f'{len(before.components)} cells, {len(before.pins)} pins, {len(before.special)} special nets')
    print(f'nets rerouted: {len(rerouted)} of {len(changed)} changed nets, {len(repinned)} of them with other pins')
    if arguments.report:
        with open(arguments.report, 'w') as channel:
            channel.write(f'nets rerouted: {len(rerouted)} of {len(changed)} changed nets\n')
            channel.write(''.join(f'{name}\n' for name in rerouted))
    for failure in failures[:50]:
        print(f'FAIL {failure}')
    if len(failures) > 50:
        print(f'FAIL and {len(failures) - 50} more')
    if failures:
        sys.exit(1)
    print('HELD NETS PASS')


if __name__ == '__main__':
    main()
