#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}


class DefError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def read_changed_nets(path):
    """Net names, one a line, escaped or not; blank lines and '#' comments are skipped."""
    try:
        with open(path) as channel:
            lines = channel.readlines()
    except OSError:
        raise DefError(f'cannot read {path}')
    names = []
    for line in lines:
        words = line.split('#', 1)[0].split()
        if words:
            names.append(plain(words[0]))
    if not names:
        raise DefError(f'{path} names no net')
    return names


def read_lef_widths(path):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    layer = None
    routing = False
    try:
        channel = open(path)
    except OSError:
        raise DefError(f'cannot read {path}')
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
                routing = False
            elif layer and words[0] == 'TYPE':
                routing = words[1] == 'ROUTING'
            elif layer and routing and words[0] == 'WIDTH' and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == 'END' and len(words) > 1 and words[1] == layer:
                layer = None
    if not widths:
        raise DefError(f'{path} has no routing layer width')
    return widths


class Def:
    """A DEF file as its lines, with the statements of NETS and the place of each section."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as channel:
                self.lines = channel.readlines()
        except OSError:
            raise DefError(f'cannot read {path}')
        self.sections = {}
        for index, line in enumerate(self.lines):
            match = re.match(r'(COMPONENTS|PINS|SPECIALNETS|NETS|NONDEFAULTRULES)\s+\d+\s*;', line)
            if match:
                self.sections[match.group(1)] = [index, None]
            match = re.match(r'END (COMPONENTS|PINS|SPECIALNETS|NETS|NONDEFAULTRULES)\b', line)
            if match and match.group(1) in self.sections:
                self.sections[match.group(1)][1] = index
        for section in ('COMPONENTS', 'SPECIALNETS', 'NETS'):
            if section not in self.sections or self.sections[section][1] is None:
                raise DefError(f'{path}: no complete {section} section')
        if not any(line.startswith('END DESIGN') for line in self.lines[-3:]):
            raise DefError(f'{path} ends before END DESIGN')
        self.nets = self.statements('NETS')

    def statements(self, section):
        """Name -> lines of each statement of a section, from its '-' to its ';'."""
        start, end = self.sections[section]
        result = {}
        current = []
        for line in self.lines[start + 1:end]:
            stripped = line.strip()
            if stripped.startswith('- '):
                if current:
                    raise DefError(f'{self.path}: statement {current[0].split()[1]} has no end')
                current = [line]
            elif current:
                current.append(line)
            elif stripped:
                raise DefError(f'{self.path}: cannot read {stripped[:80]}')
            if current and stripped.endswith(';'):
                name = current[0].split()[1]
                if name in result:
                    raise DefError(f'{self.path}: {section} has {name} twice')
                result[name] = current
                current = []
        if current:
            raise DefError(f'{self.path}: {section} ends inside {current[0].split()[1]}')
        return result

    def components(self):
        places = {}
        for name, lines in self.statements('COMPONENTS').items():
            text = ' '.join(' '.join(lines).split())
            places[name] = text
        return places

    def rule_widths(self):
        """Width of each layer in each non-default rule, in database units."""
        rules = {}
        if 'NONDEFAULTRULES' not in self.sections:
            return rules
        rule = None
        start, end = self.sections['NONDEFAULTRULES']
        for line in self.lines[start + 1:end]:
            words = line.split()
            if words[:1] == ['-']:
                rule = words[1]
                rules[rule] = {}
            elif rule and words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
                rules[rule][words[2]] = int(words[words.index('WIDTH') + 1])
        return rules

    def units(self):
        for line in self.lines[:20]:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                return int(match.group(1))
        raise DefError(f'{self.path} has no UNITS line')


# NET STATEMENTS
def parse_net(lines, path):
    """Connections, properties and wiring of one NETS statement."""
    tokens = ' '.join(lines).split()
    name = tokens[1]
    if tokens[-1] != ';':
        raise DefError(f'{path}: net {name} does not end with ;')
    position = 2
    connections = []
    while tokens[position] == '(':
        end = tokens.index(')', position)
        if end - position != 3:
            raise DefError(f'{path}: net {name}: cannot read connection {" ".join(tokens[position:end + 1])}')
        connections.append((tokens[position + 1], tokens[position + 2]))
        position = end + 1
    properties = []
    wiring = []
    rule = None
    while position < len(tokens) - 1:
        if tokens[position] != '+':
            raise DefError(f'{path}: net {name}: cannot read {" ".join(tokens[position:position + 6])}')
        keyword = tokens[position + 1]
        if keyword in ('ROUTED', 'FIXED', 'COVER'):
            end = position + 2
            while end < len(tokens) - 1 and tokens[end] != '+':
                end += 1
            wiring.append((keyword, tokens[position + 2:end]))
            position = end
        elif keyword in ('USE', 'SOURCE', 'WEIGHT'):
            properties.append(tokens[position:position + 3])
            position += 3
        elif keyword == 'NONDEFAULTRULE':
            rule = tokens[position + 2]
            position += 3
        else:
            raise DefError(f'{path}: net {name}: property + {keyword} is not handled')
    return name, connections, properties, rule, wiring


def wire_statements(tokens, name, path):
    """The routing statements of one wiring block, split at NEW."""
    statements = []
    current = []
    for token in tokens:
        if token == 'NEW':
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)
    for statement in statements:
        if not statement:
            raise DefError(f'{path}: net {name} has an empty routing statement')
    return statements


def point(tokens, position, previous, name, path):
    """One ( x y [ext] ) point from position, with '*' taken from the previous point."""
    end = tokens.index(')', position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f'{path}: net {name}: cannot read point {" ".join(tokens[position:end + 1])}')
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == '*':
            if previous is None:
                raise DefError(f'{path}: net {name}: * in the first point of a path')
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), end + 1


def special_shapes(name, rule, wiring, widths, rules, path):
    """The special wiring that draws exactly the shapes of a regular net's wiring.

    A regular path ends half its width beyond each point unless the point gives its own extension, while a special
    path ends flush, so every segment is written with its extensions spelled out. A patch rectangle whose sides are
    both odd cannot be held as a special box, and is written as two overlapping rectangles of even width."""
    paths = []
    rectangles = []
    for keyword, tokens in wiring:
        for statement in wire_statements(tokens, name, path):
            layer = statement[0]
            position = 1
            width = rules.get(rule, {}).get(layer) if rule else None
            if statement[position:position + 1] == ['TAPER']:
                width = None
                position += 1
            elif statement[position:position + 1] == ['TAPERRULE']:
                width = rules.get(statement[position + 1], {}).get(layer)
                position += 2
            if width is None:
                if layer not in widths:
                    raise DefError(f'{path}: net {name}: no width for layer {layer}')
                width = widths[layer]
            half = width // 2
            previous = None
            after_via = False
            while position < len(statement):
                token = statement[position]
                if token == '(':
                    current, position = point(statement, position, previous, name, path)
                    if after_via:
                        raise DefError(f'{path}: net {name}: a path that goes on past a via is not handled')
                    if previous is not None:
                        x1, y1, e1 = previous
                        x2, y2, e2 = current
                        if x1 != x2 and y1 != y2:
                            raise DefError(f'{path}: net {name}: diagonal segment on {layer}')
                        e1 = half if e1 is None else e1
                        e2 = half if e2 is None else e2
                        if (x1, y1) == (x2, y2):
                            rectangles.append((layer, x1 - half, y1 - half, x1 + half, y1 + half))
                        else:
                            paths.append(f'{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )')
                    previous = current
                elif token == 'RECT':
                    if previous is None or statement[position + 1] != '(' or statement[position + 6] != ')':
                        raise DefError(f'{path}: net {name}: cannot read RECT on {layer}')
                    dx1, dy1, dx2, dy2 = (int(value) for value in statement[position + 2:position + 6])
                    x, y = previous[:2]
                    rectangles.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    position += 7
                elif token in ('VIRTUAL', 'MASK', 'STYLE', '+'):
                    raise DefError(f'{path}: net {name}: {token} in wiring is not handled')
                else:
                    if previous is None:
                        raise DefError(f'{path}: net {name}: via {token} without a point')
                    text = f'{layer} 0 ( {previous[0]} {previous[1]} ) {token}'
                    position += 1
                    if position < len(statement) and statement[position] in ORIENTATIONS:
                        text += ' ' + statement[position]
                        position += 1
                    paths.append(text)
                    after_via = True
    lines = []
    for index, text in enumerate(paths):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + text)
    for layer, x1, y1, x2, y2 in rectangles:
        x1, x2 = min(x1, x2), max(x1, x2)
        y1, y2 = min(y1, y2), max(y1, y2)
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )')
            lines.append(f'      + RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )')
        else:
            lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
    return lines


def changed_statements(layout, changed):
    """Changed net name in the DEF -> its name as written, for every name of the list; a missing one fails."""
    written = {plain(name): name for name in layout.nets}
    missing = [name for name in changed if name not in written]
    if missing:
        raise DefError(f'{layout.path} has no net ' + ', '.join(missing[:10]))
    return {written[name] for name in changed}


# SCRATCH DEF
def write_scratch(arguments):
    layout = Def(arguments.def_file)
    changed = changed_statements(layout, read_changed_nets(arguments.changed))
    units = layout.units()
    widths = {layer: int(round(width * units)) for layer, width in read_lef_widths(arguments.lef).items()}
    rules = layout.rule_widths()

    held = []
    regular = []
    ruled = 0
    stripped = 0
    for written, lines in layout.nets.items():
        name, connections, properties, rule, wiring = parse_net(lines, layout.path)
        header = f'    - {name} ' + ' '.join(f'( {instance} {pin} )' for instance, pin in connections)
        settings = ' '.join(' '.join(item) for item in properties)
        if written in changed:
            if wiring:
                stripped += 1
            text = header + (' ' + settings if settings else '')
            if rule:
                text += f' + NONDEFAULTRULE {rule}'
            regular.append(text + ' ;\n')
            continue
        # Special wiring carries no rule, so a held net with a non-default rule stays a regular net with its wires
        if rule:
            regular.extend(lines)
            ruled += 1
            continue
        shapes = special_shapes(name, rule, wiring, widths, rules, layout.path)
        held.append(header + (' ' + settings if settings else '') + '\n')
        held.extend(line + '\n' for line in shapes)
        held[-1] = held[-1].rstrip('\n') + ' ;\n'

    special_start, special_end = layout.sections['SPECIALNETS']
    nets_start, nets_end = layout.sections['NETS']
    special_count = len(layout.statements('SPECIALNETS'))
    output = layout.lines[:special_start]
    output.append(f'SPECIALNETS {special_count + len(layout.nets) - len(changed) - ruled} ;\n')
    output.extend(layout.lines[special_start + 1:special_end])
    output.extend(held)
    output.extend(layout.lines[special_end:nets_start])
    output.append(f'NETS {len(changed) + ruled} ;\n')
    output.extend(regular)
    output.extend(layout.lines[nets_end:])
    with open(arguments.out, 'w') as channel:
        channel.writelines(output)
    print(f'SCRATCH {len(layout.nets) - len(changed) - ruled} nets held as special wiring, {ruled} held with their '
          f'non-default rule, {len(changed)} changed nets to route'
          + (f', wiring taken off {stripped} of them' if stripped else ''))


# SPLICE
def connections_of(lines, path):
    return sorted(parse_net(lines, path)[1])


def wire_set(lines, path):
    """The routing statements of a net, in any order."""
    name, connections, properties, rule, wiring = parse_net(lines, path)
    return sorted(' '.join(statement) for keyword, tokens in wiring for statement in wire_statements(tokens, name, path))


def splice(arguments):
    patched = Def(arguments.def_file)
    routed = Def(arguments.routed)
    changed = changed_statements(patched, read_changed_nets(arguments.changed))

    # The router must have added no cell and moved none
    before = patched.components()
    after = routed.components()
    if before != after:
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        raise DefError(f'the scratch route changed {len(differ)} cells, first {plain(differ[0])}')

    unrouted = []
    routes = {}
    for name in sorted(changed):
        if name not in routed.nets:
            raise DefError(f'{routed.path} has no net {plain(name)}')
        if connections_of(routed.nets[name], routed.path) != connections_of(patched.nets[name], patched.path):
            raise DefError(f'net {plain(name)} has other pins in {routed.path} than in {patched.path}')
        wiring = parse_net(routed.nets[name], routed.path)[4]
        if not wiring and len(connections_of(patched.nets[name], patched.path)) > 1:
            unrouted.append(plain(name))
        routes[name] = routed.nets[name]
    if unrouted:
        raise DefError(f'{len(unrouted)} changed nets have no wiring: ' + ', '.join(unrouted[:10]))

    # The held nets that kept their rule were regular nets in the scratch route, which must have left their wires
    moved = []
    for name in sorted(set(routed.nets) - changed):
        if name not in patched.nets:
            raise DefError(f'{routed.path} has net {plain(name)}, which {patched.path} lacks')
        if wire_set(routed.nets[name], routed.path) != wire_set(patched.nets[name], patched.path):
            moved.append(plain(name))
    if moved:
        raise DefError(f'the scratch route moved the wires of {len(moved)} held nets: ' + ', '.join(moved[:10]))

    nets_start, nets_end = patched.sections['NETS']
    output = patched.lines[:nets_start + 1]
    for name, lines in patched.nets.items():
        output.extend(routes.get(name, lines))
    output.extend(patched.lines[nets_end:])
    with open(arguments.out, 'w') as channel:
        channel.writelines(output)
    print(f'SPLICE {len(routes)} routed nets put into {arguments.out}, {len(patched.nets) - len(routes)} held as they were')


# NEIGHBOURS
def neighbours(arguments):
    """Held signal nets that a violation of the route names, added to the nets to route. A clock net is never taken."""
    layout = Def(arguments.def_file)
    routed = read_changed_nets(arguments.changed)
    try:
        with open(arguments.drc) as channel:
            report = channel.read()
    except OSError:
        raise DefError(f'cannot read {arguments.drc}')
    written = {plain(name): name for name in layout.nets}
    specials = {plain(name) for name in layout.statements('SPECIALNETS')}
    taken = []
    clocks = []
    boxes = []
    units = layout.units()
    margin = int(arguments.inst_margin * units)
    for sources, x0, y0, x1, y1 in re.findall(r'^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)',
                                             report, re.M):
        if margin and any(source.startswith('inst:') for source in sources.split()):
            boxes.append((int(float(x0) * units) - margin, int(float(y0) * units) - margin,
                          int(float(x1) * units) + margin, int(float(y1) * units) + margin))
    for sources in re.findall(r'^\s*srcs: (.*)$', report, re.M):
        for source in sources.split():
            kind, _, name = source.partition(':')
            name = plain(name)
            if kind != 'net' or name in routed or name in taken or name in specials:
                continue
            if name not in written:
                raise DefError(f'{arguments.drc} names net {name}, which {layout.path} lacks')
            if '+ USE CLOCK' in ' '.join(layout.nets[written[name]]):
                clocks.append(name)
                continue
            taken.append(name)
    if clocks:
        raise DefError('a violation needs clock nets moved: ' + ', '.join(sorted(set(clocks))))
    # An antenna that the route could not cure: the held nets round the gates on its net are taken, so that the
    # next round has room for a bridge, and the net itself if it was held
    if arguments.antenna and margin:
        try:
            with open(arguments.antenna) as channel:
                antenna_report = channel.read()
        except OSError:
            raise DefError(f'cannot read {arguments.antenna}')
        places = {plain(name): text for name, text in layout.components().items()}
        for block in re.split(r'^Net: ', antenna_report, flags=re.M)[1:]:
            net = plain(block.split()[0])
            if 'VIOLATED' not in block:
                continue
            if net not in routed and net not in taken and net in written and net not in specials:
                taken.append(net)
            for instance in re.findall(r'^\s*Pin:\s+(\S+)/\S+', block, re.M):
                match = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', places.get(plain(instance), ''))
                if not match:
                    raise DefError(f'{layout.path}: cannot place {plain(instance)} of antenna net {net}')
                x, y = int(match.group(1)), int(match.group(2))
                boxes.append((x - margin, y - margin, x + margin + 5 * units, y + margin + 4 * units))
    # A wire too near a cell's own shapes names no other net; the held nets over the place are taken instead
    near = []
    if boxes:
        near, _ = held_nets_over(layout, routed + taken, boxes)
    with open(arguments.out, 'w') as channel:
        channel.writelines(name + '\n' for name in routed + taken + near)
    print(f'NEIGHBOURS {len(taken)} held nets taken into the route: ' + ', '.join(taken)
          + (f'; {len(near)} held nets over {len(boxes)} places by a cell: ' + ', '.join(near) if boxes else ''))


def held_nets_over(layout, routed, boxes):
    """Held nets whose Metal1 or Metal2 wiring passes over one of the boxes, as (signal nets, clock nets)."""
    taken = []
    clocks = []
    for written, lines in layout.nets.items():
        name, connections, properties, rule, wiring = parse_net(lines, layout.path)
        plain_name = plain(written)
        if plain_name in routed or not wiring:
            continue
        over = False
        for keyword, tokens in wiring:
            for statement in wire_statements(tokens, name, layout.path):
                if statement[0] not in ('Metal1', 'Metal2'):
                    continue
                points = []
                previous = None
                position = 1
                while position < len(statement):
                    if statement[position] == 'RECT':
                        position = statement.index(')', position) + 1
                    elif statement[position] == '(':
                        previous, position = point(statement, position, previous, name, layout.path)
                        points.append(previous)
                    else:
                        position += 1
                if not points:
                    continue
                xs = [item[0] for item in points]
                ys = [item[1] for item in points]
                for box in boxes:
                    if min(xs) <= box[2] and max(xs) >= box[0] and min(ys) <= box[3] and max(ys) >= box[1]:
                        over = True
                        break
                if over:
                    break
            if over:
                break
        if not over:
            continue
        if any(item == ['+', 'USE', 'CLOCK'] for item in properties):
            clocks.append(plain_name)
        else:
            taken.append(plain_name)
    return taken, clocks


# COVERING NETS
def covering(arguments):
    """Held signal nets whose Metal1 or Metal2 wiring passes over a used spare, taken into the route with their wires.

    The base route did not reach the spares' open outputs, so its wires may lie over the only ways in. A clock net is
    never taken; one that lies over a used spare is named."""
    layout = Def(arguments.def_file)
    routed = read_changed_nets(arguments.changed)
    used = set(read_changed_nets(arguments.used))
    sizes = {}
    for lef in arguments.cell_lef:
        macro = None
        with open(lef) as channel:
            for line in channel:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif macro and words[:1] == ['SIZE']:
                    sizes[macro] = (float(words[1]), float(words[3]))
    units = layout.units()
    margin = int(arguments.margin * units)
    boxes = []
    for name, text in layout.components().items():
        if plain(name) not in used:
            continue
        match = re.search(r'- \S+ (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', text)
        if not match or match.group(1) not in sizes:
            raise DefError(f'{layout.path}: cannot place used spare {plain(name)}')
        width, height = sizes[match.group(1)]
        x, y = int(match.group(2)), int(match.group(3))
        boxes.append((x - margin, y - margin, x + int(width * units) + margin, y + int(height * units) + margin))
    if len(boxes) != len(used):
        raise DefError(f'{layout.path} places {len(boxes)} of the {len(used)} used spares')
    taken, clocks = held_nets_over(layout, routed, boxes)
    with open(arguments.out, 'w') as channel:
        channel.writelines(item + '\n' for item in routed + taken)
    print(f'COVERING {len(taken)} held nets over the {len(used)} used spares taken into the route'
          + (f'; {len(clocks)} clock nets over them stay: ' + ', '.join(clocks) if clocks else ''))


def main():
    parser = argparse.ArgumentParser(description='Hold every net but the changed ones as special wiring for a '
                                                 'scratch route, and splice the routed nets back')
    commands = parser.add_subparsers(dest='command', required=True)
    scratch = commands.add_parser('scratch', help='write the scratch DEF')
    scratch.add_argument('--def', dest='def_file', required=True, help='patched DEF, with the changed nets unrouted')
    scratch.add_argument('--changed', required=True, help='changed nets, one a line')
    scratch.add_argument('--lef', required=True, help='technology LEF, for the layers\' wire widths')
    scratch.add_argument('--out', required=True, help='scratch DEF to write')
    join = commands.add_parser('splice', help='put the routed changed nets into the patched DEF')
    join.add_argument('--def', dest='def_file', required=True, help='patched DEF')
    join.add_argument('--routed', required=True, help='DEF written by the scratch route')
    join.add_argument('--changed', required=True, help='changed nets, one a line')
    join.add_argument('--out', required=True, help='DEF to write')
    taking = commands.add_parser('neighbours', help='add the held nets that the route\'s violations name')
    taking.add_argument('--def', dest='def_file', required=True, help='patched DEF')
    taking.add_argument('--antenna', help='antenna report of the last round, whose violations take nets too')
    taking.add_argument('--inst-margin', type=float, default=0.0,
                        help='um round a violation against a cell in which held nets are taken too; 0 takes none')
    taking.add_argument('--changed', required=True, help='nets routed so far, one a line')
    taking.add_argument('--drc', required=True, help='the route\'s violation report')
    taking.add_argument('--out', required=True, help='list of the nets to route next')
    cover = commands.add_parser('covering', help='add the held nets that pass over the used spares')
    cover.add_argument('--def', dest='def_file', required=True, help='patched DEF')
    cover.add_argument('--changed', required=True, help='changed nets, one a line')
    cover.add_argument('--used', required=True, help='used spares, one a line')
    cover.add_argument('--cell-lef', action='append', required=True, help='cell LEF, for the spares\' sizes')
    cover.add_argument('--margin', type=float, default=0.0, help='um round each used spare')
    cover.add_argument('--out', required=True, help='list of the nets to route')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'covering':
            covering(arguments)
        elif arguments.command == 'scratch':
            write_scratch(arguments)
        elif arguments.command == 'neighbours':
            neighbours(arguments)
        else:
            splice(arguments)
    except DefError as error:
        print(f'ERROR {error}')
        sys.exit(1)


if __name__ == '__main__':
    main()
