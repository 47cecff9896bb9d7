#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import itertools
import json
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, group_bodies, parse_modules, read_def_places, read_liberty, unescape  # noqa: E402

# PATCH


class Patch:
    """The patch of a placement ECO, as its Tcl file gives it."""

    def __init__(self, path):
        interpreter = tkinter.Tcl()
        interpreter.eval(f'source {{{path}}}')

        def items(name):
            return [interpreter.splitlist(item) for item in interpreter.splitlist(interpreter.getvar(name))]

        def pins(text):
            words = interpreter.splitlist(text)
            return {pin: tuple(interpreter.splitlist(target)) for pin, target in zip(words[::2], words[1::2])}

        self.flops = []
        for name, master, clock, x, y, flop_pins in items('eco_flops'):
            self.flops.append({'name': name, 'master': master, 'clock': clock, 'place': (int(x), int(y)),
                               'pins': pins(flop_pins)})
        self.cells = []
        for name, master, x, y, cell_pins in items('eco_cells'):
            self.cells.append({'name': name, 'master': master, 'place': (int(x), int(y)), 'pins': pins(cell_pins)})
        self.reconnections = []
        for name, pin, target in items('eco_reconnections'):
            self.reconnections.append({'name': name, 'pin': pin, 'target': tuple(interpreter.splitlist(target))})
        self.removed = [item[0] for item in items('eco_removed')]


def count_by_master(masters):
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return counts


def verilog_expression(function, pins):
    text = function.replace(' ', '')
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(r'\b' + re.escape(pin) + r'\b', lambda match: pins[match.group(0)], text)
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


# PATCH MODULE
# The patch's gates as one combinational module: the old nets and the new registers' outputs come in, the nets that
# moved pins and new registers read go out. Ports get plain names, since the nets' own names need escapes


def write_module(patch, cells, verilog_path, ports_path):
    driven = {}
    for cell in patch.cells:
        library_cell = cells[cell['master']]
        for pin, target in cell['pins'].items():
            if pin in library_cell.outputs:
                driven[target[1]] = (cell, pin)
    flop_outputs = set()
    for flop in patch.flops:
        library_cell = cells[flop['master']]
        for pin, target in flop['pins'].items():
            if pin in library_cell.outputs:
                flop_outputs.add(target[1])

    inputs = []
    for cell in patch.cells:
        library_cell = cells[cell['master']]
        for pin, (side, net) in sorted(cell['pins'].items()):
            if pin in library_cell.outputs:
                continue
            if side == 'old' or net in flop_outputs:
                if net not in inputs:
                    inputs.append(net)
            elif net not in driven:
                raise SystemExit(f'patch net {net} at {cell["name"]}/{pin} has no driver')
    outputs = []
    for item in patch.reconnections:
        side, net = item['target']
        if side == 'new' and net not in outputs:
            if net not in driven:
                raise SystemExit(f'patch net {net} at {item["name"]}/{item["pin"]} has no driver')
            outputs.append(net)
    for flop in patch.flops:
        library_cell = cells[flop['master']]
        for pin, (side, net) in sorted(flop['pins'].items()):
            if pin in library_cell.outputs or side != 'new':
                continue
            if net not in driven:
                raise SystemExit(f'patch net {net} at {flop["name"]}/{pin} has no driver')
            if net not in outputs:
                outputs.append(net)

    names = {}
    for index, net in enumerate(inputs):
        names[net] = f'in_{index}'
    for index, net in enumerate(outputs):
        names[net] = f'out_{index}'
    for index, net in enumerate(sorted(set(driven) - set(outputs))):
        names[net] = f'wire_{index}'

    lines = ['module revc_patch (']
    lines.append(',\n'.join(f'    input {names[net]}' for net in inputs) + ',')
    lines.append(',\n'.join(f'    output {names[net]}' for net in outputs))
    lines.append(');')
    for net in sorted(set(driven) - set(outputs)):
        lines.append(f'wire {names[net]};')
    for cell in patch.cells:
        library_cell = cells[cell['master']]
        pins = {pin: names[target[1]] for pin, target in cell['pins'].items() if pin not in library_cell.outputs}
        for pin, target in cell['pins'].items():
            if pin not in library_cell.outputs:
                continue
            function = library_cell.outputs[pin]
            if function is None:
                raise SystemExit(f'{cell["name"]} ({cell["master"]}) holds state')
            missing = [name for name in library_cell.inputs
                       if name not in pins and re.search(r'\b' + name + r'\b', function)]
            if missing:
                raise SystemExit(f'{cell["name"]} leaves {", ".join(missing)} open')
            lines.append(f'assign {names[target[1]]} = {verilog_expression(function, pins)};')
    lines.append('endmodule')
    with open(verilog_path, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    with open(ports_path, 'w') as channel:
        json.dump({'inputs': {names[net]: net for net in inputs}, 'outputs': {names[net]: net for net in outputs}},
                  channel, indent=1)


# MAPPED NETLIST


def read_mapped(path, cells, ports_path):
    """The mapped patch's gates, with the patch nets at its ports and numbered nets inside."""
    with open(ports_path) as channel:
        ports = json.load(channel)
    modules = parse_modules(path)
    if 'revc_patch' not in modules:
        raise SystemExit(f'{path}: no module revc_patch')
    module = modules['revc_patch']
    alias = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            alias[target] = source

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    gates = []
    for master, name, connections in module.instances:
        if master not in cells:
            raise SystemExit(f'{path}: {name} is a {master}, which the libraries do not hold')
        pins = {pin: resolve(bits[0]) for pin, bits in connections.items() if bits}
        gates.append({'name': name, 'master': master, 'pins': pins})
    outputs = {port: resolve(port) for port in ports['outputs']}
    return gates, outputs, ports


def format_counts(title, counts):
    lines = [f'{title}: {sum(counts.values())} cells']
    for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f'  {master:24s} {count:5d}')
    return lines


# LAYOUT


def read_sizes(paths):
    """Cell sizes from the LEF files, in microns."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_units(path):
    with open(path) as channel:
        for line in channel:
            match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', line)
            if match:
                return int(match.group(1))
            if line.startswith('COMPONENTS'):
                break
    raise SystemExit(f'{path}: no UNITS DISTANCE MICRONS ahead of the components')


def read_pool(path):
    pool = {}
    with open(path) as channel:
        header = channel.readline().rstrip('\n').split('\t')
        if header[:6] != ['name', 'master', 'x_um', 'y_um', 'orient', 'group']:
            raise SystemExit(f'{path}: header is not name master x_um y_um orient group')
        for number, line in enumerate(channel, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 6:
                raise SystemExit(f'{path}:{number}: cannot read {line.strip()!r}')
            pool[fields[0]] = {'master': fields[1], 'group': fields[5]}
    if not pool:
        raise SystemExit(f'{path}: no spare cells')
    return pool


# DRIVE
# Input pin capacitances and each output's transition tables at one input transition, from the slow corner's
# libraries, to judge a net's slew from its half-perimeter before any wire exists


def read_drive(paths, input_transition):
    capacitances = {}
    tables = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        for cell, body in group_bodies(text, 'cell'):
            for pin, pin_body in group_bodies(body, 'pin'):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    capacitance = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', pin_body)
                    if capacitance:
                        capacitances[(cell, pin)] = float(capacitance.group(1))
                    continue
                for table in re.findall(r'\b(?:rise|fall)_transition\s*\([^)]*\)\s*\{([^}]*)\}', pin_body):
                    slews = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
                    loads = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
                    values = re.search(r'values\s*\((.*)\)', table, flags=re.S)
                    if not (slews and loads and values):
                        continue
                    slews = [float(word) for word in slews.group(1).split(',')]
                    loads = [float(word) for word in loads.group(1).split(',')]
                    rows = [[float(word) for word in row.split(',')] for row in re.findall(r'"([^"]*)"', values.group(1))]
                    row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - input_transition))]
                    if len(loads) > 1 and len(row) == len(loads):
                        tables.setdefault((cell, pin), []).append((loads, row))
    return capacitances, tables


def steiner(points):
    """Half-perimeter scaled to the usual length of a Steiner tree over that many pins."""
    return hpwl(points) * (1.0 + 0.08 * min(max(len(points) - 2, 0), 8))


def transition(tables, load):
    """Worst output transition at a load, each table read linearly and extended past its ends."""
    worst = 0.0
    for loads, row in tables:
        index = max(1, min(len(loads) - 1, bisect.bisect(loads, load)))
        x0, x1 = loads[index - 1], loads[index]
        worst = max(worst, row[index - 1] + (row[index] - row[index - 1]) * (load - x0) / (x1 - x0))
    return worst


class Layout:
    """Revision A's netlist with each instance's centre in microns."""

    def __init__(self, netlist_path, def_path, lef_paths, cells, top):
        self.netlist = Netlist(netlist_path, cells, top)
        units = read_units(def_path)
        sizes = read_sizes(lef_paths)
        self.places = {}
        for name, (x, y) in read_def_places(def_path).items():
            if name.startswith('port:'):
                self.places[name] = (x / units, y / units)
                continue
            master = self.netlist.instances.get(name, (None,))[0]
            width, height = sizes.get(master, (0.0, 0.0))
            self.places[name] = (x / units + width / 2, y / units + height / 2)

    def pin_place(self, pin):
        instance, name = pin
        key = 'port:' + name if instance == 'port' else instance
        if key not in self.places:
            raise SystemExit(f'no place for {instance} {name} in the layout')
        return self.places[key]

    def net_pins(self, net):
        pins = list(self.netlist.loads.get(net, []))
        if net in self.netlist.driver:
            pins.append(self.netlist.driver[net])
        return pins

    def equal_nets(self):
        """Nets of one signal: joined by buffers, or by a pair of inverters."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        inverted = {}
        for name, (master, pins) in self.netlist.instances.items():
            if re.match(r'sg13g2_buf_\d+$', master) and pins.get('A') and pins.get('X'):
                parent[find(pins['X'])] = find(pins['A'])
            elif re.match(r'sg13g2_inv_\d+$', master) and pins.get('A') and pins.get('Y'):
                inverted[pins['Y']] = pins['A']
        for output, middle in inverted.items():
            if middle in inverted:
                parent[find(output)] = find(inverted[middle])
        groups = {}
        for net in set(parent) | set(parent.values()):
            groups.setdefault(find(net), []).append(net)
        return {net: group for group in groups.values() for net in group}

    def root(self, net):
        """The port, register or tie cell behind a net through buffers, inverters and delay cells, and whether the
        way there keeps the polarity."""
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ('undriven', net), False
            if driver[0] == 'port':
                return ('port', driver[1]), not inverted
            master, pins = self.netlist.instances[driver[0]]
            if re.match(r'sg13g2_(buf_|inv_|dlygate)', master) and 'A' in pins:
                inverted ^= master.startswith('sg13g2_inv')
                net = pins['A']
                continue
            return (master if master.startswith('sg13g2_tie') else 'cell', driver[0]), not inverted
        return ('loop', net), False


def hpwl(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys) if points else 0.0


def truth_table(cell, inputs, pin_map):
    """A single-output cell's values over the inputs, each of its pins taking the input that pin_map names."""
    function = next(text for text in cell.outputs.values() if text)
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    values = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        value = dict(zip(inputs, bits))
        text = re.sub(r'\b[A-Z][A-Z0-9_]*\b', lambda match: str(value[pin_map[match.group(0)]]), expression)
        values.append(bool(eval(text)))
    return tuple(values)


def joins_crowded_net(pins, pin_map, room):
    """Whether a form puts two spare inputs on one revision A net that has no room for the second."""
    mapped = [pin_map[pin] for pin in pin_map if pin_map[pin] in pins and pins[pin_map[pin]][0] == 'old']
    return any(mapped.count(pin) > 1 and room(pins[pin][1]) < mapped.count(pin) for pin in set(mapped))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def box_distance(place, box):
    x0, x1, y0, y1 = box
    return max(x0 - place[0], 0, place[0] - x1) + max(y0 - place[1], 0, place[1] - y1)


class Stop(Exception):
    pass


# ASSIGNMENT
# Each new register goes to a free spare flop of its clock and reset kind, then each gate of the mapped patch to a
# free spare of its function. Gates go in order from the endpoints: a gate is taken once every gate that it drives
# has its spare, and takes the free spare within reach that adds the least wire, each net counted by its
# half-perimeter with the cells not yet placed at their ideal places. Reach is measured from the box where the gate
# would add least wire (between the medians of its nets' edges), since a gate that joins two far places is as good
# anywhere between them. A gate left without a spare takes one along an augmenting path, and later passes move each
# gate to a free spare that adds less wire


class Assignment:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = read_liberty(arguments.liberty)
        self.capacitances, self.tables = read_drive(arguments.liberty, arguments.input_transition)
        self.base_load = {}
        self.patch = Patch(arguments.patch)
        self.gates, self.outputs, self.ports = read_mapped(arguments.mapped, self.cells, arguments.ports)
        self.layout = Layout(arguments.layout_netlist, arguments.layout_def, arguments.lef, self.cells, arguments.top)
        self.pool = read_pool(arguments.pool)
        self.reach = arguments.reach
        self.notes = []
        self.flop_resets = {}

    # NETS OF THE PATCH
    # A net is ('old', name) in revision A, ('flop', register) at a new register's output, ('mapped', name) inside
    # the mapped patch, or ('constant', value)

    def build(self):
        netlist = self.layout.netlist
        self.flop_of_output = {}
        for flop in self.patch.flops:
            library_cell = self.cells[flop['master']]
            for pin, (side, net) in flop['pins'].items():
                if pin in library_cell.outputs:
                    if pin != 'Q':
                        raise SystemExit(f'new register {flop["name"]} uses {pin}, which the spare flops leave free')
                    self.flop_of_output[net] = flop['name']
                elif pin not in ('D', 'RESET_B'):
                    raise SystemExit(f'new register {flop["name"]} uses {pin}, which a spare flop keeps for scan')
        output_ports = {net: port for port, net in self.ports['outputs'].items()}

        def key(mapped_net):
            if re.match(r"1'b[01]$", mapped_net):
                return ('constant', int(mapped_net[-1]))
            if mapped_net in self.ports['inputs']:
                net = self.ports['inputs'][mapped_net]
                if net in self.flop_of_output:
                    return ('flop', self.flop_of_output[net])
                if net not in netlist.driver and net not in netlist.loads:
                    raise SystemExit(f'the patch reads net {net}, which revision A does not hold')
                return ('old', net)
            return ('mapped', mapped_net)

        def target(item):
            side, net = item
            if side == 'old':
                if net not in netlist.driver and net not in netlist.loads:
                    raise SystemExit(f'the patch names net {net}, which revision A does not hold')
                return ('old', net)
            if net in self.flop_of_output:
                return ('flop', self.flop_of_output[net])
            if net not in output_ports:
                raise SystemExit(f'patch net {net} is not an output of the mapped patch')
            return key(self.outputs[output_ports[net]])

        self.gate_pins = {}
        for gate in self.gates:
            library_cell = self.cells[gate['master']]
            pins = {}
            for pin, net in gate['pins'].items():
                pins[pin] = ('mapped', net) if pin in library_cell.outputs else key(net)
            self.gate_pins[gate['name']] = pins
        self.flop_pins = {}
        for flop in self.patch.flops:
            self.flop_pins[flop['name']] = {pin: target(item) for pin, item in flop['pins'].items()
                                            if pin in ('D', 'RESET_B')}
        self.endpoints = []
        for item in self.patch.reconnections:
            self.endpoints.append(((item['name'], item['pin']), target(item['target'])))
            if item['name'] != 'port' and item['name'] not in netlist.instances:
                raise SystemExit(f'endpoint {item["name"]} is not in revision A')

        # Members of each net: gates, new registers and endpoints
        self.members = {}
        for name, pins in self.gate_pins.items():
            for pin, net in pins.items():
                if net[0] != 'constant':
                    self.members.setdefault(net, []).append(('gate', name))
        for name, pins in self.flop_pins.items():
            if pins['D'][0] != 'constant':
                self.members.setdefault(pins['D'], []).append(('flop', name))
            self.members.setdefault(('flop', name), []).append(('flop', name))
        for pin, net in self.endpoints:
            if net[0] != 'constant':
                self.members.setdefault(net, []).append(('endpoint', pin))
        # Pins that the patch takes off their revision A net no longer count there
        self.leaving = set()
        for pin, key in self.endpoints:
            if pin[0] != 'port' and key != ('old', netlist.instances[pin[0]][1].get(pin[1])):
                self.leaving.add(pin)
        self.fixed = {}
        for net in self.members:
            if net[0] == 'old':
                self.fixed[net] = self.old_points(net[1])
        self.node_nets = {}
        for net, members in self.members.items():
            for member in members:
                if member[0] != 'endpoint':
                    self.node_nets.setdefault(member, set()).add(net)

    def old_points(self, net):
        return [self.layout.pin_place(pin) for pin in self.layout.net_pins(net) if pin not in self.leaving]

    # IDEAL PLACES
    # Each gate and register at the mean of what it joins: an old net's driver, an endpoint, or another patch cell,
    # in a few passes

    def ideal_places(self, placed=None):
        netlist = self.layout.netlist
        placed = placed or {}
        anchors = {}
        for node, nets in self.node_nets.items():
            points = []
            for net in nets:
                if net[0] == 'old':
                    driver = netlist.driver.get(net[1])
                    points.append(self.layout.pin_place(driver) if driver else self.fixed[net][0])
                for member in self.members[net]:
                    if member[0] == 'endpoint':
                        points.append(self.layout.pin_place(member[1]))
            anchors[node] = points
        for flop in self.patch.flops:
            reset = self.flop_pins[flop['name']]['RESET_B']
            if reset[0] == 'old' and reset[1] in netlist.driver:
                anchors[('flop', flop['name'])].append(self.layout.pin_place(netlist.driver[reset[1]]))
        places = {node: item[1] for node, item in placed.items()}
        for round_index in range(40):
            for node, nets in self.node_nets.items():
                if node in placed:
                    continue
                points = list(anchors[node])
                for net in nets:
                    points.extend(places[member] for member in self.members[net]
                                  if member != node and member in places)
                if points:
                    places[node] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))
        missing = [node for node in self.node_nets if node not in places]
        if missing:
            raise SystemExit('no ideal place for ' + ', '.join(name for kind, name in missing[:10]))
        return places

    # FREE SPARES

    def free_spares(self):
        netlist = self.layout.netlist
        tie_nets = {}
        for name, entry in self.pool.items():
            if not entry['master'].startswith('sg13g2_tie'):
                continue
            if name not in netlist.instances:
                raise SystemExit(f'spare tie {name} of the pool is not in the layout')
            master, pins = netlist.instances[name]
            outputs = [net for pin, net in pins.items() if pin in self.cells[master].outputs and net]
            for net in outputs:
                tie_nets[net] = {'value': 1 if master == 'sg13g2_tiehi' else 0, 'place': self.layout.places[name],
                                 'loads': len(netlist.loads.get(net, [])), 'group': entry['group']}
        gates = {}
        flops = {}
        for name, entry in self.pool.items():
            master = entry['master']
            if master.startswith('sg13g2_tie'):
                continue
            if name not in netlist.instances:
                raise SystemExit(f'spare {name} of the pool is not in the layout')
            if netlist.instances[name][0] != master:
                raise SystemExit(f'spare {name} is a {netlist.instances[name][0]} in the layout, {master} in the pool')
            pins = netlist.instances[name][1]
            library_cell = self.cells[master]
            if library_cell.sequential:
                if pins.get('D') in tie_nets:
                    flops[name] = entry
                continue
            loaded = [net for pin, net in pins.items() if pin in library_cell.outputs and net
                      and (netlist.loads.get(net) or net in netlist.ports)]
            if not loaded:
                gates[name] = entry
        return gates, flops, tie_nets

    # SPARE FLOPS
    # A register goes to a spare flop on a free-running leaf of its clock whose reset pin sits on the same reset, or
    # on a spare tie-high where the register has none. Failing that, a flop of the other kind has its reset pin moved

    def flop_candidates(self, flop, spares, tie_nets):
        netlist = self.layout.netlist
        reset = self.flop_pins[flop['name']]['RESET_B']
        if reset[0] != 'old':
            raise SystemExit(f'new register {flop["name"]} has its reset on a patch net')
        reset_root = self.layout.root(reset[1])[0]
        tied = reset_root[0] == 'sg13g2_tiehi'
        candidates = []
        for name in spares:
            pins = netlist.instances[name][1]
            clock_root, ungated = self.layout.root(pins.get('CLK', ''))
            if clock_root != ('port', flop['clock']) or not ungated:
                continue
            spare_root, plain = self.layout.root(pins.get('RESET_B', ''))
            if tied:
                fits = spare_root[0] == 'sg13g2_tiehi'
            else:
                fits = spare_root == reset_root and plain
            candidates.append((name, fits))
        return candidates, tied, reset_root

    def flop_sites(self, flop):
        """The spare flop sites for a new register: the site of its unit, else every site of its clock."""
        register = unescape(flop['name'])
        sites = [site for site, clock, pattern in self.arguments.flop_sites
                 if clock == flop['clock'] and fnmatch.fnmatchcase(register, pattern)]
        return sites or [site for site, clock, pattern in self.arguments.flop_sites if clock == flop['clock']]

    def reset_slot(self, spare, tied, reset_root, tie_nets, place):
        """Net that a spare flop's reset pin moves to when its kind does not fit."""
        netlist = self.layout.netlist
        options = []
        if tied:
            for net, tie in tie_nets.items():
                if tie['value'] == 1 and tie['loads'] < self.arguments.tie_fanout:
                    options.append((distance(tie['place'], place), net))
        else:
            for net in netlist.loads:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == 'port':
                    continue
                if not netlist.instances[driver[0]][0].startswith('sg13g2_buf'):
                    continue
                root, plain = self.layout.root(net)
                if root == reset_root and plain and len(netlist.loads[net]) < self.arguments.tree_fanout:
                    options.append((distance(self.layout.pin_place(driver), place), net))
        options = [option for option in options if option[0] <= self.reach]
        return min(options)[1] if options else None

    # COST

    def net_points(self, net, placed, ideal, skip=None):
        points = list(self.fixed.get(net, []))
        for member in self.members[net]:
            if member == skip:
                continue
            if member[0] == 'endpoint':
                points.append(self.layout.pin_place(member[1]))
            elif member in placed:
                points.append(placed[member][1])
            else:
                points.append(ideal[member])
        if net[0] == 'flop' and ('flop', net[1]) in placed:
            points.extend(placed[('flop', net[1])][2])
        return points

    def region(self, node, placed, ideal):
        """The box where a node adds least wire: between the medians of its nets' box edges, the other cells at their
        spares or ideal places."""
        xs = []
        ys = []
        for net in sorted(self.node_nets[node]):
            points = self.net_points(net, placed, ideal, skip=node)
            if points:
                xs += [min(point[0] for point in points), max(point[0] for point in points)]
                ys += [min(point[1] for point in points), max(point[1] for point in points)]
        if not xs:
            return (ideal[node][0], ideal[node][0], ideal[node][1], ideal[node][1])
        xs.sort()
        ys.sort()
        half = len(xs) // 2
        return (xs[half - 1], xs[half], ys[half - 1], ys[half])

    def cost(self, node, place, placed, ideal, extra=()):
        """Half-perimeters of a node's nets with the node at a place; extra are the pins that a spare flop's output
        already drives."""
        total = 0.0
        for net in sorted(self.node_nets[node]):
            points = self.net_points(net, placed, ideal, skip=node) + [place]
            if net == node:
                points.extend(extra)
            total += hpwl(points)
        return total

    def driver_pin(self, net, placed, node=None, master=None):
        """Master and output pin that drive a net; master stands for the driver where the driver is node."""
        netlist = self.layout.netlist
        if net[0] == 'old':
            driver = netlist.driver.get(net[1])
            if driver is None or driver[0] == 'port':
                return None
            return netlist.instances[driver[0]][0], driver[1]
        source = self.driver_of.get(net)
        if source is None:
            return None
        if source == node and master:
            pass
        elif source in placed:
            master = self.pool[placed[source][0]]['master']
        elif source[0] == 'gate':
            master = self.master_of[source[1]]
        else:
            master = self.arguments.flop_master
        return master, 'Q' if self.cells[master].sequential else next(iter(self.cells[master].outputs))

    def pin_capacitance(self, member):
        if member[0] == 'endpoint':
            instance, pin = member[1]
            if instance == 'port':
                return 0.0
            return self.capacitances.get((self.layout.netlist.instances[instance][0], pin), 0.0)
        master = self.master_of.get(member[1], self.arguments.flop_master)
        return max(self.capacitances.get((master, pin), 0.0) for pin in self.cells[master].inputs)

    def slew(self, net, placed, ideal, node=None, place=None, master=None):
        """Estimated transition of a net at the slow corner, with node at place on a spare of master; None where the
        driver has no table."""
        driver = self.driver_pin(net, placed, node, master)
        if driver is None or driver not in self.tables:
            return None
        points = self.net_points(net, placed, ideal, skip=node if place else None) + ([place] if place else [])
        if net not in self.base_load:
            load = 0.0
            if net[0] == 'old':
                load = sum(self.capacitances.get((self.layout.netlist.instances[instance][0], pin), 0.0)
                           for instance, pin in self.layout.netlist.loads.get(net[1], [])
                           if instance != 'port' and (instance, pin) not in self.leaving)
            self.base_load[net] = load
        load = self.base_load[net] + self.arguments.wire_capacitance * steiner(points)
        source = self.driver_of.get(net)
        load += sum(self.pin_capacitance(member) for member in self.members[net] if member != source)
        return transition(self.tables[driver], load)

    def run(self):
        self.build()
        ideal = self.ideal_places()
        gates, flops, tie_nets = self.free_spares()
        netlist = self.layout.netlist
        placed = {}              # node -> (spare, place, pins that a spare flop's output already drives)
        shortfall = []

        # Registers first, at the flop site of their unit, else of their clock, on a spare of their reset kind; then
        # on a spare of the other kind with its reset pin moved, then on a grid cluster's flop. The register's net
        # decides among those of one rank
        self.flop_ideal = dict(ideal)
        for flop in self.patch.flops:
            node = ('flop', flop['name'])
            candidates, tied, reset_root = self.flop_candidates(flop, flops, tie_nets)
            sites = self.flop_sites(flop)
            options = []
            for name, fits in candidates:
                at_site = any(name.startswith(f'spare_flop_{site}_') for site in sites)
                if not at_site and not re.match(r'spare_g\d+_', name):
                    continue
                place = self.layout.places[name]
                reset_net = None
                if not fits:
                    reset_net = self.reset_slot(name, tied, reset_root, tie_nets, place)
                    if reset_net is None:
                        continue
                q_net = netlist.instances[name][1].get('Q')
                extra = [self.layout.pin_place(pin) for pin in self.layout.net_pins(q_net)
                         if pin != (name, 'Q')] if q_net else []
                rank = (0 if at_site else 2) + (0 if fits else 1)
                options.append((rank, self.cost(node, place, placed, ideal, extra), name, place, extra, reset_net))
            if not options:
                kind = 'tied' if tied else 'reset'
                shortfall.append(f'new register {flop["name"]} ({flop["clock"]}, {kind}): no free spare flop')
                continue
            rank, value, name, place, extra, reset_net = min(options)
            if rank >= 2:
                self.notes.append(f'{flop["name"]} has no free flop at its site {", ".join(sites)} and takes {name}')
            placed[node] = (name, place, extra)
            del flops[name]
            if reset_net:
                self.flop_resets[name] = reset_net
                if reset_net in tie_nets:
                    tie_nets[reset_net]['loads'] += 1
                self.notes.append(f'{name} takes {flop["name"]} with its reset pin moved to {reset_net}')
        ideal = self.ideal_places(placed)

        # Gates from the endpoints back
        master_of = {gate['name']: gate['master'] for gate in self.gates}
        driving = {}
        for name, pins in self.gate_pins.items():
            for pin, net in pins.items():
                if pin in self.cells[master_of[name]].outputs:
                    driving[name] = net
        self.master_of = master_of
        self.driver_of = {net: ('gate', name) for name, net in driving.items()}
        for flop in self.patch.flops:
            self.driver_of[('flop', flop['name'])] = ('flop', flop['name'])
        level = {}

        def gate_level(name):
            if name not in level:
                level[name] = 0
                for member in self.members.get(driving[name], []):
                    if member[0] == 'gate' and member[1] != name:
                        level[name] = max(level[name], gate_level(member[1]) + 1)
            return level[name]

        forms = self.forms()

        def room(net):
            patch = sum(1 for member in self.members.get(('old', net), []) if member[0] == 'gate')
            return self.arguments.fanout - len(netlist.loads.get(net, [])) - patch + 1

        candidates = {}
        regions = {}
        for name in self.gate_pins:
            node = ('gate', name)
            regions[node] = self.region(node, placed, ideal)
            usable = [master for master, (penalty, pin_map) in forms[master_of[name]].items()
                      if not joins_crowded_net(self.gate_pins[name], pin_map, room)]
            candidates[name] = [spare for spare, entry in gates.items() if entry['master'] in usable
                                and box_distance(self.layout.places[spare], regions[node]) <= self.reach]
        free = set(gates)
        order = sorted(self.gate_pins, key=lambda name: (gate_level(name), name))

        # Every spare tie net that loses a pin is rerouted whole, so a spare whose tie nets another used spare has
        # already opened costs less. A net estimated over the slew aim costs wire in proportion, which keeps weak
        # revision A drivers (nor4, nand4) from a far spare and long patch nets off small spares
        spare_ties = {}
        for spare in gates:
            pins = netlist.instances[spare][1]
            spare_ties[spare] = {net for pin, net in pins.items() if net in tie_nets}
        opened = {}

        def occupy(node, spare):
            if node in placed:
                for net in spare_ties.get(placed[node][0], ()):
                    opened[net] -= 1
            placed[node] = (spare, self.layout.places[spare], [])
            for net in spare_ties.get(spare, ()):
                opened[net] = opened.get(net, 0) + 1

        def value(name, spare):
            node = ('gate', name)
            master = self.pool[spare]['master']
            place = self.layout.places[spare]
            total = self.cost(node, place, placed, ideal) + forms[master_of[name]][master][0]
            for net in sorted(self.node_nets[node]):
                slew = self.slew(net, placed, ideal, node, place, master)
                if slew is not None and slew > self.arguments.slew_aim:
                    total += self.arguments.slew_penalty * (slew - self.arguments.slew_aim)
            total += self.arguments.tie_penalty * sum(1 for net in spare_ties[spare] if not opened.get(net))
            return total

        unplaced = []
        for name in order:
            options = [(value(name, spare), spare) for spare in candidates[name] if spare in free]
            if not options:
                unplaced.append(name)
                continue
            cost, spare = min(options)
            occupy(('gate', name), spare)
            free.discard(spare)

        # A gate left over takes a spare from a gate that can move to another free one within its reach, along an
        # augmenting path, so the stop below means that no assignment within reach exists
        holder = {item[0]: node[1] for node, item in placed.items() if node[0] == 'gate'}

        def augment(name, visited):
            for spare in candidates[name]:
                if spare in visited:
                    continue
                visited.add(spare)
                if spare in free or augment(holder[spare], visited):
                    free.discard(spare)
                    holder[spare] = name
                    occupy(('gate', name), spare)
                    return True
            return False

        for name in unplaced:
            if not augment(name, set()):
                x0, x1, y0, y1 = regions[('gate', name)]
                shortfall.append(f'{master_of[name]} {name} for x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um')

        if shortfall:
            needed = count_by_master(master_of.values())
            lacking = count_by_master(line.split()[0] for line in shortfall if line.startswith('sg13g2_'))
            lines = [f'revision C stops: the pool within {self.reach:g} um cannot hold the patch']
            for master, count in sorted(lacking.items()):
                lines.append(f'  {master}: {count} of {needed[master]} gates have no free spare within reach')
            lines += ['  ' + line for line in shortfall if not line.startswith('sg13g2_')]
            lines += ['  ' + line for line in [item for item in shortfall if item.startswith('sg13g2_')][:20]]
            raise Stop('\n'.join(lines))

        # Moves to a free spare that adds less wire, now that every neighbour stands on its spare
        def refine():
            for round_index in range(3):
                moved = 0
                for name in order:
                    node = ('gate', name)
                    spare = placed[node][0]
                    best = (value(name, spare), spare)
                    for other in candidates[name]:
                        if other in free:
                            cost = value(name, other)
                            if cost < best[0] - 0.01:
                                best = (cost, other)
                    if best[1] != spare:
                        free.add(spare)
                        free.discard(best[1])
                        occupy(node, best[1])
                        moved += 1
                if not moved:
                    break

        refine()

        # FANOUT
        # A revision A net that the patch loads past the fanout limit hands spare inputs to another net of the same
        # signal with room, nearest first; what is left over goes behind a spare buffer below
        netlist = self.layout.netlist
        equal = self.layout.equal_nets()
        leaving = {}
        for (instance, pin), key in self.endpoints:
            if instance != 'port':
                current = netlist.instances[instance][1].get(pin)
                if current and key != ('old', current):
                    leaving[current] = leaving.get(current, 0) + 1

        def old_loads(net):
            patch = sum(1 for member in self.members.get(('old', net), []) if member[0] != 'endpoint')
            arriving = sum(1 for member in self.members.get(('old', net), []) if member[0] == 'endpoint')
            return len(netlist.loads.get(net, [])) - leaving.get(net, 0) + patch + arriving

        crowded = []
        for net in sorted(key for key in self.members if key[0] == 'old'):
            if old_loads(net[1]) <= self.arguments.fanout:
                continue
            siblings = [item for item in equal.get(net[1], []) if item != net[1] and item in netlist.driver
                        and netlist.driver[item][0] != "port" and item not in tie_nets]
            source_place = self.layout.pin_place(netlist.driver[net[1]])
            movers = sorted((member for member in self.members[net] if member[0] == 'gate'),
                            key=lambda member: -distance(placed[member][1], source_place))
            for member in movers:
                if old_loads(net[1]) <= self.arguments.fanout:
                    break
                here = placed[member][1]
                roomy = [(distance(self.layout.pin_place(netlist.driver[item]), here), item) for item in siblings
                         if old_loads(item) < self.arguments.fanout]
                if not roomy:
                    break
                other = ('old', min(roomy)[1])
                self.gate_pins[member[1]] = {pin: other if key == net else key
                                             for pin, key in self.gate_pins[member[1]].items()}
                self.members[net].remove(member)
                self.members.setdefault(other, []).append(member)
                if other not in self.fixed:
                    self.fixed[other] = self.old_points(other[1])
                self.node_nets[member] = {other if item == net else item for item in self.node_nets[member]}
                self.notes.append(f'{member[1]} reads {other[1]} for {net[1]}, which is at its fanout limit')
            if old_loads(net[1]) > self.arguments.fanout:
                crowded.append(net)

        # SLOW REVISION A NETS
        # A revision A net that the patch takes over the slew aim hands the spare inputs that it feeds to a spare
        # buffer near its driver, where that shortens the wire that the driver sees
        aim = self.arguments.slew_aim
        slow = [net for net in sorted(key for key in self.members if key[0] == 'old')
                if net not in crowded and (self.slew(net, placed, ideal) or 0.0) > aim]

        # LONG NETS
        # A patch net over the slew aim or longer than the buffer length gets a spare buffer near its driver, which
        # then drives every load of the net: a small spare drives a few hundred microns of wire at over the
        # transition limit, and no spare may be resized. The new register outputs are the longest (cfg_edge_clamp
        # runs from the core access unit to the raw read mux). A crowded revision A net gets one for the spares that
        # it feeds and for as many of its own loads, nearest the buffer first, as take it back to the fanout limit
        self.buffered = []
        self.moved_loads = []
        driver_of = self.driver_of
        buffer_masters = [master for master in forms[self.arguments.buffer]]
        patch_pins = {pin for pin, key in self.endpoints}
        swept = set(self.patch.removed)
        lengths = {net: hpwl(self.net_points(net, placed, ideal)) for net in self.members}
        for net in sorted(self.members, key=lambda net: (net not in crowded, net not in slow, -lengths[net], net)):
            if net in crowded or net in slow:
                source = None
                origin = self.layout.pin_place(netlist.driver[net[1]])
            elif net in driver_of and (lengths[net] > self.arguments.buffer_length
                                       or (self.slew(net, placed, ideal) or 0.0) > aim):
                source = driver_of[net]
                if source not in placed:
                    continue
                origin = placed[source][1]
            else:
                continue
            loads = [member for member in self.members[net] if member != source
                     and not (source is None and member[0] == 'endpoint')]
            if not loads:
                continue
            buffers = [spare for spare in free if gates[spare]['master'] in buffer_masters]
            options = [(distance(self.layout.places[spare], origin), spare) for spare in buffers
                       if distance(self.layout.places[spare], origin) <= self.reach]
            if net in slow:
                # Only a buffer that brings the driver's estimate down helps, under the aim where one can
                before = self.slew(net, placed, ideal)
                kept = [member for member in self.members[net] if member not in loads]
                driver = self.tables[self.driver_pin(net, placed)]
                after = {}
                for length, spare in options:
                    here = self.layout.places[spare]
                    points = self.fixed[net] + [self.layout.pin_place(member[1]) for member in kept] + [here]
                    load = self.base_load[net] + self.arguments.wire_capacitance * steiner(points) \
                        + sum(self.pin_capacitance(member) for member in kept) \
                        + self.capacitances.get((gates[spare]['master'], 'A'), 0.0)
                    after[spare] = transition(driver, load)
                under = [option for option in options if after[option[1]] <= aim]
                options = under or [option for option in options if after[option[1]] < before - 0.02]
            if not options and net not in crowded and net not in slow:
                # A long net whose driver has no free buffer within reach takes one within reach of its loads
                box = [placed[member][1] if member in placed else self.layout.pin_place(member[1])
                       for member in loads if member in placed or member[0] == 'endpoint']
                box = (min(x for x, y in box), max(x for x, y in box), min(y for x, y in box), max(y for x, y in box))
                options = [(distance(self.layout.places[spare], origin), spare) for spare in buffers
                           if box_distance(self.layout.places[spare], box) <= self.reach
                           and distance(self.layout.places[spare], origin) <= 2 * self.reach]
            if not options:
                self.notes.append(f'no free buffer within reach for the net {net[1]}')
                continue
            name = f'revc_buffer_{len(self.buffered)}'
            output = ('mapped', name)
            for member in loads:
                if member[0] == 'gate':
                    self.gate_pins[member[1]] = {pin: output if key == net else key
                                                 for pin, key in self.gate_pins[member[1]].items()}
                elif member[0] == 'flop':
                    self.flop_pins[member[1]]['D'] = output
                else:
                    self.endpoints = [(pin, output if pin == member[1] and key == net else key)
                                      for pin, key in self.endpoints]
                if member in self.node_nets:
                    self.node_nets[member] = {output if item == net else item for item in self.node_nets[member]}
            self.members[net] = [member for member in self.members[net] if member == source or member not in loads]
            self.members[net].append(('gate', name))
            self.members[output] = [('gate', name)] + loads
            cell = self.cells[self.arguments.buffer]
            input_pin = cell.inputs[0]
            output_pin = next(iter(cell.outputs))
            self.gates.append({'name': name, 'master': self.arguments.buffer, 'pins': {}})
            self.gate_pins[name] = {input_pin: net, output_pin: output}
            self.node_nets[('gate', name)] = {net, output}
            master_of[name] = self.arguments.buffer
            driving[name] = output
            driver_of[output] = ('gate', name)
            candidates[name] = [spare for cost, spare in sorted(options)]
            cost, spare = min((value(name, spare), spare) for cost, spare in options)
            occupy(('gate', name), spare)
            regions[('gate', name)] = (origin[0], origin[0], origin[1], origin[1])
            free.discard(spare)
            order.append(name)

            # Revision A loads behind the buffer, nearest first, until the net is back at the fanout limit
            if net in crowded:
                here = self.layout.places[spare]
                own = sorted((distance(self.layout.pin_place(pin), here), pin) for pin in netlist.loads.get(net[1], [])
                             if pin not in patch_pins and pin[0] not in swept and pin[0] in netlist.instances
                             and not pin[0].startswith('spare_')
                             and pin[1] not in self.cells[netlist.instances[pin[0]][0]].clocks)
                for length, pin in own:
                    if old_loads(net[1]) <= self.arguments.fanout:
                        break
                    self.endpoints.append((pin, output))
                    self.members[output].append(('endpoint', pin))
                    leaving[net[1]] = leaving.get(net[1], 0) + 1
                    patch_pins.add(pin)
                    self.moved_loads.append((pin, net[1], name))
                if old_loads(net[1]) > self.arguments.fanout:
                    self.notes.append(f'{net[1]} stays over the fanout limit: no more of its loads can move')
            self.buffered.append((name, net, hpwl(self.net_points(output, placed, ideal))))
        refine()

        self.slow_nets = []
        for net in sorted(self.members):
            slew = self.slew(net, placed, ideal)
            if slew is not None and slew > aim:
                self.slow_nets.append((net, slew))

        by_master = {}
        for spare in free:
            by_master.setdefault(gates[spare]['master'], []).append(spare)
        self.placed = placed
        self.ideal = ideal
        self.regions = regions
        self.gate_forms = {name: forms[master_of[name]][self.pool[placed[('gate', name)][0]]['master']][1]
                           for name in self.gate_pins}
        self.tie_nets = tie_nets
        self.free_after = (by_master, flops)

    # CONNECTIONS
    # Plain names throughout, as the netlist writes them; the new nets are named revc_net_<index>

    def connections(self):
        netlist = self.layout.netlist
        master_of = {gate['name']: gate['master'] for gate in self.gates}
        names = {}
        new_nets = []

        def new_net():
            name = f'revc_net_{len(new_nets)}'
            new_nets.append(name)
            return name

        flop_outputs = {}
        for flop in self.patch.flops:
            spare = self.placed[('flop', flop['name'])][0]
            q_net = netlist.instances[spare][1].get('Q')
            flop_outputs[flop['name']] = q_net
        wanted = []              # (kind, instance, pin, key, place)
        for name, pins in self.gate_pins.items():
            spare, place, extra = self.placed[('gate', name)]
            for pin, mapped_pin in sorted(self.gate_forms[name].items()):
                wanted.append(('spare', spare, pin, pins[mapped_pin], place))
        for flop in self.patch.flops:
            spare, place, extra = self.placed[('flop', flop['name'])]
            wanted.append(('spare', spare, 'D', self.flop_pins[flop['name']]['D'], place))
            if flop_outputs[flop['name']] is None:
                wanted.append(('spare', spare, 'Q', ('flop', flop['name']), place))
        for (instance, pin), key in self.endpoints:
            wanted.append(('port' if instance == 'port' else 'endpoint', instance, pin, key,
                           self.layout.pin_place((instance, pin))))

        def net_name(key):
            if key[0] == 'old':
                return key[1]
            if key[0] == 'flop' and flop_outputs[key[1]]:
                return flop_outputs[key[1]]
            if key not in names:
                names[key] = new_net()
            return names[key]

        # Tie slots: a used spare's input that leaves its tie net frees a slot there
        loads = {net: tie['loads'] for net, tie in self.tie_nets.items()}
        for kind, instance, pin, key, place in wanted:
            current = netlist.instances[instance][1].get(pin) if kind == 'spare' else None
            if current in loads and not (key[0] == 'constant' and self.tie_nets[current]['value'] == key[1]):
                loads[current] -= 1
        result = []
        constants = []
        for kind, instance, pin, key, place in wanted:
            current = netlist.instances[instance][1].get(pin) if instance != 'port' else None
            if key[0] == 'constant':
                if current in self.tie_nets and self.tie_nets[current]['value'] == key[1]:
                    constants.append(f'{instance}/{pin} stays on {current}')
                    continue
                options = [(distance(tie['place'], place), net) for net, tie in self.tie_nets.items()
                           if tie['value'] == key[1] and loads[net] < self.arguments.tie_fanout
                           and distance(tie['place'], place) <= self.reach]
                if not options:
                    raise Stop(f'revision C stops: the pool within {self.reach:g} um cannot hold the patch\n'
                               f'  no spare tie net of value {key[1]} with a free slot for {instance}/{pin}')
                target = min(options)[1]
                loads[target] += 1
                constants.append(f'{instance}/{pin} joins {target}')
            else:
                target = net_name(key)
            if target != current:
                result.append((kind, instance, pin, target))
        for spare, net in self.flop_resets.items():
            result.append(('spare', spare, 'RESET_B', net))
        self.tie_loads = loads
        self.constants = constants
        self.new_nets = new_nets
        self.net_names = names
        return result

    def fanout_warnings(self, result):
        netlist = self.layout.netlist
        change = {}
        for kind, instance, pin, target in result:
            if kind == 'port':
                continue
            current = netlist.instances[instance][1].get(pin)
            library_cell = self.cells[netlist.instances[instance][0]]
            if pin in library_cell.outputs:
                continue
            if current:
                change[current] = change.get(current, 0) - 1
            change[target] = change.get(target, 0) + 1
        warnings = []
        for net, delta in sorted(change.items()):
            if delta <= 0 or net in self.tie_nets:
                continue
            total = len(netlist.loads.get(net, [])) + delta
            if total > self.arguments.fanout:
                warnings.append(f'{net}: {total} loads, over the fanout limit of {self.arguments.fanout}')
        return warnings

    def swept_loads(self, result):
        """Loads left on the outputs of the gates that revision B sweeps, other swept gates aside."""
        netlist = self.layout.netlist
        moved = {(instance, pin) for kind, instance, pin, target in result}
        swept = set(self.patch.removed)
        lines = []
        for name in self.patch.removed:
            if name not in netlist.instances:
                raise SystemExit(f'swept gate {name} is not in revision A')
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if pin not in self.cells[master].outputs or net is None:
                    continue
                left = [load for load in netlist.loads.get(net, []) if load not in moved and load[0] not in swept]
                lines.append(f'{name} ({master}) output {net}: {len(left)} loads left')
        return lines

    def write(self, result, connect_path, report_path):
        netlist = self.layout.netlist
        with open(connect_path + '.part', 'w') as channel:
            channel.write(f'# Generated by flow/revc_patch.py from {self.arguments.patch}, {self.arguments.mapped} and '
                          f'{self.arguments.pool}\n')
            channel.write('set revc_new_nets {\n')
            for name in self.new_nets:
                channel.write(f'    {name}\n')
            channel.write('}\n')
            channel.write('set revc_connections {\n')
            for kind, instance, pin, target in result:
                channel.write(f'    {{{kind} {{{instance}}} {{{pin}}} {{{target}}}}}\n')
            channel.write('}\n')
            channel.write('set revc_registers {\n')
            for flop in self.patch.flops:
                channel.write(f'    {{{{{flop["name"]}}} {self.placed[("flop", flop["name"])][0]}}}\n')
            channel.write('}\n')
            channel.write('set revc_swept {\n')
            for name in self.patch.removed:
                channel.write(f'    {{{name}}}\n')
            channel.write('}\n')

        master_of = {gate['name']: gate['master'] for gate in self.gates}
        lines = [f'Revision C patch from {self.arguments.patch}: {len(self.patch.flops)} new registers, '
                 f'{len(self.patch.reconnections)} pins moved, {len(self.patch.removed)} gates left unloaded in place']
        lines += format_counts('Patch gates before mapping',
                               count_by_master(cell['master'] for cell in self.patch.cells))
        lines += format_counts('Patch gates after mapping onto the pool',
                               count_by_master(gate['master'] for gate in self.gates
                                               if not gate['name'].startswith('revc_buffer_')))
        lines.append(f'{len(self.buffered)} spare buffers added on nets over {self.arguments.buffer_length:g} um, over '
                     f'the slew aim or over the fanout limit')
        lines += [f'  {name} on {net[1]}, {length:.0f} um behind it' for name, net, length in self.buffered]
        used = [spare for spare, place, extra in self.placed.values()]
        lines += format_counts('Spares used', count_by_master(self.pool[spare]['master'] for spare in used))
        groups = count_by_master(re.sub(r'\d+$', '', self.pool[spare]['group']) for spare in used)
        lines.append('Spares used by group kind: '
                     + ', '.join(f'{group} {count}' for group, count in sorted(groups.items())))
        other_drive = 0
        joined = 0
        for node, (spare, place, extra) in self.placed.items():
            if node[0] == 'gate' and self.pool[spare]['master'] != master_of[node[1]]:
                if len(self.cells[self.pool[spare]['master']].inputs) > len(self.cells[master_of[node[1]]].inputs):
                    joined += 1
                else:
                    other_drive += 1
        lines.append(f'{other_drive} gates on a spare of another drive of the same function, {joined} on a spare '
                     f'with two inputs joined')
        lines.append('')
        if self.notes:
            lines.append('Notes')
            lines += ['  ' + note for note in self.notes]
        lines.append('Registers')
        for flop in self.patch.flops:
            spare, place, extra = self.placed[('flop', flop['name'])]
            reset = f', reset pin moved to {self.flop_resets[spare]}' if spare in self.flop_resets else ''
            offset = distance(place, self.flop_ideal[('flop', flop['name'])])
            lines.append(f'  {flop["name"]} -> {spare} at ({place[0]:.1f}, {place[1]:.1f}), '
                         f'{offset:.1f} um from its ideal place{reset}')
        lines.append('')

        # Wire added: each patch net's half-perimeter with every cell on its spare
        total = 0.0
        for net in self.members:
            total += hpwl(self.net_points(net, self.placed, self.ideal))
        offsets = [box_distance(place, self.regions[node]) for node, (spare, place, extra) in self.placed.items()
                   if node[0] == 'gate']
        lines.append(f'Assignment: registers at their site by wire; gates greedy from the endpoints back, augmenting '
                     f'paths, then moves to free spares; reach {self.reach:g} um from each gate\'s least-wire box')
        lines.append(f'  half-perimeter of the patch nets {total:.0f} um; gate spare to its least-wire box mean '
                     f'{sum(offsets) / len(offsets):.1f} um, largest {max(offsets):.1f} um')
        lines.append(f'  {len(result)} pin connections, {len(self.new_nets)} new nets')
        lines.append('')
        warnings = self.fanout_warnings(result)
        lines.append(f'Fanout over the limit: {len(warnings)}')
        lines += ['  ' + line for line in warnings]
        lines.append(f'Revision A loads moved behind a spare buffer for the fanout limit: {len(self.moved_loads)}')
        lines += [f'  {instance}/{pin} from {net} to {name}' for (instance, pin), net, name in self.moved_loads]
        lines.append(f'Nets over the slew aim of {self.arguments.slew_aim:g} ns by estimate: {len(self.slow_nets)}')
        lines += [f'  {net[1]} {slew:.2f} ns' for net, slew in self.slow_nets]
        lines.append(f'Constants: {len(self.constants)}')
        lines += ['  ' + line for line in self.constants]
        lines.append('Gates that revision B sweeps, left in place:')
        lines += ['  ' + line for line in self.swept_loads(result)]
        lines.append('')
        by_master, flops = self.free_after
        left = {master: len(names) for master, names in by_master.items()}
        for name in flops:
            left[self.pool[name]['master']] = left.get(self.pool[name]['master'], 0) + 1
        lines += format_counts('Spares left free', left)
        left_groups = {}
        for master, names in by_master.items():
            for name in names:
                group = re.sub(r'\d+$', '', self.pool[name]['group'])
                left_groups[group] = left_groups.get(group, 0) + 1
        for name in flops:
            group = re.sub(r'\d+$', '', self.pool[name]['group'])
            left_groups[group] = left_groups.get(group, 0) + 1
        lines.append('Spares left free by group kind: ' + ', '.join(f'{group} {count}'
                                                                    for group, count in sorted(left_groups.items())))
        lines.append('')
        lines.append('Cells and their spares')
        for node, (spare, place, extra) in sorted(self.placed.items()):
            label = master_of.get(node[1], 'register')
            if node in self.regions:
                offset = box_distance(place, self.regions[node])
            else:
                offset = distance(place, self.flop_ideal[node])
            lines.append(f'  {node[1]} {label} -> {spare} at ({place[0]:.1f}, {place[1]:.1f}), {offset:.1f} um out')
        with open(report_path, 'w') as channel:
            channel.write('\n'.join(lines) + '\n')
        os.replace(connect_path + '.part', connect_path)
        print('\n'.join(lines[:lines.index('Cells and their spares')]))

    def forms(self):
        """Ways to build each mapped master from a pool master: the same master, another drive of the same function,
        or a gate with two inputs joined (a21oi as nor2, o21ai as nand2, a21o as or2, nand2 as inverter). Each form
        maps the spare's pins to the mapped gate's and costs the wire given by its penalty."""
        result = {}
        for master in sorted({gate['master'] for gate in self.gates} | {self.arguments.buffer}):
            cell = self.cells[master]
            inputs = sorted(cell.inputs)
            output = next(iter(cell.outputs))
            wanted = truth_table(cell, inputs, {pin: pin for pin in inputs})
            result[master] = {}
            for other in self.arguments.pool_gates:
                other_cell = self.cells[other]
                other_inputs = sorted(other_cell.inputs)
                # A buffer or inverter with its inputs joined would only load its driver more
                if len(other_cell.outputs) != 1 or len(other_inputs) < len(inputs) or \
                        len(inputs) == 1 and len(other_inputs) > 1:
                    continue
                for choice in itertools.product(inputs, repeat=len(other_inputs)):
                    pin_map = dict(zip(other_inputs, choice))
                    if set(choice) != set(inputs) or truth_table(other_cell, inputs, pin_map) != wanted:
                        continue
                    pin_map[next(iter(other_cell.outputs))] = output
                    if other == master:
                        penalty = 0.0
                    elif len(other_inputs) == len(inputs):
                        penalty = self.arguments.drive_penalty
                    else:
                        penalty = self.arguments.joined_penalty * (len(other_inputs) - len(inputs))
                    result[master][other] = (penalty, pin_map)
                    break
        return result


# COMMANDS


def module_command(arguments):
    cells = read_liberty(arguments.liberty)
    patch = Patch(arguments.patch)
    write_module(patch, cells, arguments.verilog, arguments.ports)
    lines = format_counts('patch gates before mapping', count_by_master(cell['master'] for cell in patch.cells))
    lines += format_counts('new registers', count_by_master(flop['master'] for flop in patch.flops))
    lines.append(f'{len(patch.reconnections)} pins moved, {len(patch.removed)} gates swept by the placement ECO')
    print('\n'.join(lines))


def counts_command(arguments):
    cells = read_liberty(arguments.liberty)
    patch = Patch(arguments.patch)
    gates, outputs, ports = read_mapped(arguments.mapped, cells, arguments.ports)
    before = count_by_master(cell['master'] for cell in patch.cells)
    after = count_by_master(gate['master'] for gate in gates)
    lines = [f'Patch {arguments.patch}: {len(patch.flops)} new registers, {len(patch.reconnections)} pins moved, '
             f'{len(patch.removed)} gates that the placement ECO sweeps']
    lines += format_counts('before mapping', before)
    lines += format_counts('after mapping onto the pool', after)
    constants = sorted(port for port, net in outputs.items() if re.match(r"1'b[01]$", net))
    passed = sorted(port for port, net in outputs.items() if net in ports['inputs'])
    lines.append(f'{len(constants)} outputs constant, {len(passed)} outputs equal to an input')
    text = '\n'.join(lines) + '\n'
    if arguments.report:
        with open(arguments.report, 'w') as channel:
            channel.write(text)
    print(text, end='')


def assign_command(arguments):
    for path in (arguments.connect, arguments.report):
        if os.path.exists(path):
            os.remove(path)
    assignment = Assignment(arguments)
    try:
        assignment.run()
        result = assignment.connections()
    except Stop as stop:
        print(stop, file=sys.stderr)
        raise SystemExit(1)
    assignment.write(result, arguments.connect, arguments.report)


def main():
    parser = argparse.ArgumentParser(description='Revision C: the placement patch mapped onto the spare pool')
    commands = parser.add_subparsers(dest='command', required=True)

    module = commands.add_parser('module', help='write the patch gates as one Verilog module')
    module.add_argument('--patch', required=True)
    module.add_argument('--liberty', action='append', required=True)
    module.add_argument('--verilog', required=True)
    module.add_argument('--ports', required=True, help='port names to patch nets, JSON')
    module.set_defaults(run=module_command)

    counts = commands.add_parser('counts', help='patch gates by master before and after mapping')
    counts.add_argument('--patch', required=True)
    counts.add_argument('--liberty', action='append', required=True)
    counts.add_argument('--mapped', required=True)
    counts.add_argument('--ports', required=True)
    counts.add_argument('--report')
    counts.set_defaults(run=counts_command)

    assign = commands.add_parser('assign', help='assign the mapped patch to free spares and list the connections')
    assign.add_argument('--patch', required=True)
    assign.add_argument('--liberty', action='append', required=True)
    assign.add_argument('--mapped', required=True)
    assign.add_argument('--ports', required=True)
    assign.add_argument('--layout-netlist', required=True, help='netlist written from revision A')
    assign.add_argument('--layout-def', required=True, help='DEF of revision A, for the places')
    assign.add_argument('--lef', action='append', default=[], help='cell LEF, for cell centres')
    assign.add_argument('--pool', required=True, help='spare_pool.tsv of revision A')
    assign.add_argument('--pool-gates', nargs='+', required=True, help='pool masters that the mapping may use')
    assign.add_argument('--flop-sites', nargs='+', required=True,
                        help='spare flop sites as triples: site, clock, pattern of the unit beside it')
    assign.add_argument('--reach', type=float, required=True, help='um from a cell\'s ideal place to its spare')
    assign.add_argument('--fanout', type=int, default=8)
    assign.add_argument('--tie-fanout', type=int, default=8)
    assign.add_argument('--tree-fanout', type=int, default=8)
    assign.add_argument('--drive-penalty', type=float, default=5.0,
                        help='um of wire that a spare of another drive costs')
    assign.add_argument('--joined-penalty', type=float, default=20.0,
                        help='um of wire that a spare with two inputs joined costs')
    assign.add_argument('--buffer', default='sg13g2_buf_8', help='master that drives a long patch net')
    assign.add_argument('--buffer-length', type=float, default=500.0,
                        help='um of half-perimeter above which a patch net gets a buffer')
    assign.add_argument('--slew-aim', type=float, default=0.80,
                        help='ns of estimated transition above which a changed net gets a buffer')
    assign.add_argument('--slew-penalty', type=float, default=5000.0,
                        help='um of wire that a ns of estimated transition over the aim costs')
    assign.add_argument('--tie-penalty', type=float, default=10.0,
                        help='um of wire that opening a spare tie net costs')
    assign.add_argument('--wire-capacitance', type=float, default=0.0002,
                        help='pF per um of half-perimeter in the slew estimate')
    assign.add_argument('--input-transition', type=float, default=0.33,
                        help='ns of input transition at which the drive tables are read')
    assign.add_argument('--flop-master', default='sg13g2_sdfrbp_1')
    assign.add_argument('--top', default='saltation')
    assign.add_argument('--connect', required=True, help='Tcl list of the connections, for revc_connect.tcl')
    assign.add_argument('--report', required=True)
    assign.set_defaults(run=assign_command)

    arguments = parser.parse_args()
    if arguments.command == 'assign':
        if len(arguments.flop_sites) % 3:
            raise SystemExit('--flop-sites takes triples: site, clock, unit pattern')
        words = arguments.flop_sites
        arguments.flop_sites = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
    arguments.run(arguments)


if __name__ == '__main__':
    main()
