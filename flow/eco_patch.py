#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import random
import re

# LIBERTY


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text, or None where the output holds state
        self.clocks = set()
        self.sequential = False
        self.buses = {}          # bus -> (direction, width)


def group_bodies(text, kind):
    """Groups of one kind inside a body, as (name, body)."""
    for match in re.finditer(r'\b' + kind + r'\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find('}', position)
            opening = text.find('{', position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        types = {}
        for name, body in group_bodies(text, 'type'):
            low = re.search(r'bit_from\s*:\s*(\d+)', body)
            high = re.search(r'bit_to\s*:\s*(\d+)', body)
            if low and high:
                types[name] = abs(int(low.group(1)) - int(high.group(1))) + 1
        for name, body in group_bodies(text, 'cell'):
            cell = Cell(name)
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            for bus, bus_body in group_bodies(body, 'bus'):
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body).group(1)
                width = types[re.search(r'bus_type\s*:\s*"?(\w+)', bus_body).group(1)]
                cell.buses[bus] = (direction, width)
            pin_text = body
            for bus, bus_body in group_bodies(body, 'bus'):
                pin_text = pin_text.replace(bus_body, '')
            for pin, pin_body in group_bodies(pin_text, 'pin'):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell.inputs.append(pin)
                    if re.search(r'\bclock\s*:\s*"?true', pin_body):
                        cell.clocks.add(pin)
                elif direction.group(1) == 'output':
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
            for bus, (direction, width) in cell.buses.items():
                for bit in range(width):
                    if direction == 'input':
                        cell.inputs.append(f'{bus}[{bit}]')
                    else:
                        cell.outputs[f'{bus}[{bit}]'] = None
            cells[name] = cell
    return cells


def compile_function(text, inputs):
    """A Python expression over the pins' bit vectors; None if it names internal state."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[()!*+^01]', text.replace(' ', ''))
    parts = []
    for token in tokens:
        if token == '!':
            parts.append('~')
        elif token == '*':
            parts.append('&')
        elif token == '+':
            parts.append('|')
        elif token in ('(', ')', '^'):
            parts.append(token)
        elif token == '0':
            parts.append('0')
        elif token == '1':
            parts.append('MASK')
        elif token in inputs:
            parts.append(f'v[{token!r}]')
        else:
            return None
    return compile(''.join(parts), text, 'eval')


# NETLISTS


def unescape(name):
    return name.replace('\\', '')


def tokenize(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
    for token in pattern.findall(text):
        yield token[1:] if token.startswith('\\') else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []


def parse_modules(path):
    tokens = list(tokenize(open(path).read()))
    modules = {}
    position = 0

    def bits_of(module, expression):
        result = []
        for item in expression:
            if re.match(r"\d+'", item):
                width, value = item.split("'")
                base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
                number = int(value[1:].replace('_', ''), base)
                result.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width))))
            elif item in module.ranges:
                high, low = module.ranges[item]
                step = -1 if high >= low else 1
                result.extend(f'{item}[{bit}]' for bit in range(high, low + step, step))
            else:
                result.append(item)
        return result

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ';':
            if tokens[position] not in '(),':
                module.ports.append(tokens[position])
            position += 1
        position += 1
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire'):
                position += 1
                bus = None
                if tokens[position] == '[':
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        if bus:
                            module.ranges[tokens[position]] = bus
                        if keyword != 'wire':
                            module.directions[tokens[position]] = keyword
                    position += 1
                position += 1
            elif keyword == 'assign':
                end = tokens.index(';', position)
                equal = tokens.index('=', position)
                module.assigns.append((tokens[position + 1:equal], tokens[equal + 1:end]))
                position = end + 1
            else:
                master, name = tokens[position], tokens[position + 1]
                position += 2
                if tokens[position] != '(':
                    raise SystemExit(f'{path}: cannot read the statement at {master} {name}')
                position += 1
                connections = {}
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    if tokens[position] != '.':
                        raise SystemExit(f'{path}: {name} connects by order, which is not read')
                    pin = tokens[position + 1]
                    position += 3
                    expression = []
                    depth = 1
                    while True:
                        token = tokens[position]
                        if token == '(':
                            depth += 1
                        elif token == ')':
                            depth -= 1
                            if depth == 0:
                                break
                        if token not in '{},':
                            if token == '[':
                                expression[-1] += f'[{tokens[position + 1]}]'
                                position += 3
                                continue
                            expression.append(token)
                        position += 1
                    position += 1
                    connections[pin] = expression
                module.instances.append((master, name, connections))
                position += 2
        position += 1
        for master, name, connections in module.instances:
            for pin in connections:
                connections[pin] = bits_of(module, connections[pin])
        module.assigns = [(bits_of(module, left), bits_of(module, right)) for left, right in module.assigns]
    return modules


class Netlist:
    """A flat gate netlist: instances, their pins' nets, each net's driver and loads."""

    def __init__(self, path, cells, top):
        self.cells = cells
        self.instances = {}      # name -> (master, {pin: net})
        self.ports = {}          # port bit -> direction
        self.driver = {}         # net -> (instance, pin) or ('port', name)
        self.loads = {}          # net -> [(instance, pin)]
        self.hierarchy = []      # module instances that the netlist keeps
        modules = parse_modules(path)
        module = modules[top]
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for port in module.ports:
            for bit in self.expand(module, port):
                self.ports[bit] = module.directions[port]
        self.flatten(modules, module, '', {}, alias)
        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                pins[pin] = find(net)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f'{path}: no Liberty cell {master} for {name}')
            for pin, net in pins.items():
                if net is None:
                    continue
                if re.match(r"1'b[01]$", net):
                    continue
                if pin in cell.outputs:
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'output':
                self.loads.setdefault(port, []).append(('port', port))

    @staticmethod
    def expand(module, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def flatten(self, modules, module, prefix, bindings, alias):
        def net_name(bit):
            if bit is None or re.match(r"1'b[01]$", bit):
                return bit
            if bit in bindings:
                return bindings[bit]
            return prefix + bit

        for master, name, connections in module.instances:
            if master in modules:
                self.hierarchy.append(prefix + name)
                child = modules[master]
                child_bindings = {}
                for pin, bits in connections.items():
                    for formal, actual in zip(self.expand(child, pin), bits):
                        child_bindings[formal] = net_name(actual)
                self.flatten(modules, child, prefix + name + '/', child_bindings, alias)
                continue
            pins = {}
            cell = self.cells.get(master)
            for pin, bits in connections.items():
                if not bits:
                    continue
                if cell is not None and pin in cell.buses:
                    width = cell.buses[pin][1]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{width - 1 - index}]'] = net_name(bit)
                else:
                    pins[pin] = net_name(bits[0])
            self.instances[prefix + name] = (master, pins)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                alias[net_name(target)] = net_name(source)

    def rename(self, name, new_name):
        """Gives an instance another name, with every reference to it."""
        self.instances[new_name] = self.instances.pop(name)
        for net, (instance, pin) in self.driver.items():
            if instance == name:
                self.driver[net] = (new_name, pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(new_name if instance == name else instance, pin) for instance, pin in loads]

    def is_boundary(self, instance):
        """Registers, clock gates and macros start and end the cones."""
        master = self.instances[instance][0]
        cell = self.cells[master]
        return cell.sequential or any(function is None for function in cell.outputs.values())


# SIMULATION


WIDTH = 16384
MASK = (1 << WIDTH) - 1


CORNERS = 4096
CHECK_SETS = 3
corner_words = {}


def seeded(text):
    return random.Random(int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], 'little'))


def leaf_value(key, seed=0):
    """A leaf's random values. In the last CORNERS patterns each bus holds words near a power of two, so that
    comparisons with bounds such as 2047 or -1 see both sides."""
    name = re.sub(r'^(pin|port):', '', key)
    name = re.sub(r'\$[^/]*(/[A-Z_]+)?$', '', name)
    name = re.sub(r'/[A-Z_]+$', '', name)
    value = seeded(f'{seed}:{key}').getrandbits(WIDTH - CORNERS)
    bus = re.match(r'(.*)\[(\d+)\]$', name)
    if not bus:
        return value | seeded(f'{seed}:{key}:corner').getrandbits(CORNERS) << (WIDTH - CORNERS)
    word, bit = bus.group(1), int(bus.group(2))
    if (seed, word) not in corner_words:
        generator = seeded(f'{seed}:{word}:corner')
        corner_words[(seed, word)] = [generator.choice((0, 1 << generator.randrange(17))) + generator.randrange(-16, 17)
                                      for index in range(CORNERS)]
    corner = 0
    for index, number in enumerate(corner_words[(seed, word)]):
        corner |= ((number >> bit) & 1) << index
    return value | corner << (WIDTH - CORNERS)


class Simulator:
    """Bit-parallel values of every net over shared random values of the cone leaves, keyed by register, macro
    and port names, which both revisions share."""

    def __init__(self, netlist, leaf_values=None, seed=0):
        self.netlist = netlist
        self.values = {}
        self.seed = seed
        self.leaf_values = {} if leaf_values is None else leaf_values
        self.functions = {}
        for name, cell in netlist.cells.items():
            for pin, text in cell.outputs.items():
                if text is not None:
                    self.functions[(name, pin)] = compile_function(text, cell.inputs)

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 'undriven:' + net
        if driver[0] == 'port':
            return 'port:' + driver[1]
        instance, pin = driver
        if self.netlist.is_boundary(instance):
            # A register's inverted output is the complement of its true one
            if pin == 'Q_N' and 'Q' in self.netlist.cells[self.netlist.instances[instance][0]].outputs:
                return f'~pin:{instance}/Q'
            return f'pin:{instance}/{pin}'
        return None

    def value(self, net, mask=MASK, values=None, leaf=None):
        """The net's vector. With values and leaf given, an exhaustive run over a few leaves."""
        cache = self.values if values is None else values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if re.match(r"1'b[01]$", current):
                cache[current] = mask if current.endswith('1') else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                base = key.lstrip('~')
                if leaf is not None:
                    vector = leaf(base)
                else:
                    if base not in self.leaf_values:
                        self.leaf_values[base] = leaf_value(base, self.seed)
                    vector = self.leaf_values[base]
                cache[current] = ~vector & mask if key.startswith('~') else vector
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            missing = [pins[name] for name in cell.inputs if pins.get(name) is not None and pins[name] not in cache]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: cache[pins[name]] if pins.get(name) is not None else 0 for name in cell.inputs}
            function = self.functions[(master, pin)]
            cache[current] = eval(function, {'MASK': mask}, {'v': inputs}) & mask
            stack.pop()
        return cache[net]

    def support(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if re.match(r"1'b[01]$", current):
                memo[current] = frozenset()
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                memo[current] = frozenset([key.lstrip('~')])
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            inputs = [pins[name] for name in cell.inputs if pins.get(name) is not None]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*(memo[item] for item in inputs))
            stack.pop()
        return memo[net]


# EQUIVALENCE OF TWO NETS
# Nets with the same random vector and the same leaves are taken as equal, and the equivalence check proves it
# later. A net that is almost constant over the random values says little, so it must pass a run over every input
# value of its leaves, and is taken as different where they are too many
EXHAUSTIVE_LEAVES = 16
ENDPOINT_LEAVES = 24
BALANCE = 1.0 / 64


def balanced(vector):
    ones = bin(vector).count('1')
    return BALANCE * WIDTH < ones < (1 - BALANCE) * WIDTH


class Comparison:
    def __init__(self, old, new, extra=()):
        self.old = old
        self.new = new
        self.extra = list(extra)
        self.old_support = {}
        self.new_support = {}
        self.proved = 0
        self.simulated = 0

    def exhaustive(self, old_net, new_net, leaves, invert=False):
        order = sorted(leaves)
        count = len(order)
        mask = (1 << (1 << count)) - 1
        patterns = {}
        for index, key in enumerate(order):
            length = 1 << (index + 1)
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            while length < 1 << count:
                pattern |= pattern << length
                length <<= 1
            patterns[key] = pattern & mask
        old_value = self.old.value(old_net, mask, {}, patterns.get)
        new_value = self.new.value(new_net, mask, {}, patterns.get)
        if invert:
            new_value = ~new_value & mask
        return old_value == new_value

    def equal(self, old_net, new_net, invert=False, limit=EXHAUSTIVE_LEAVES):
        old_vector = self.old.value(old_net)
        new_vector = self.new.value(new_net)
        if old_vector != (~new_vector & MASK if invert else new_vector):
            return False
        old_leaves = self.old.support(old_net, self.old_support)
        new_leaves = self.new.support(new_net, self.new_support)
        if old_leaves == new_leaves and balanced(old_vector):
            # Equal on one set of random values is not enough for wide cones: nets of the tap index differed on a
            # handful of values only (R17). Fresh sets must agree as well
            for old_sim, new_sim in self.extra:
                old_value = old_sim.value(old_net)
                new_value = new_sim.value(new_net)
                if old_value != (~new_value & MASK if invert else new_value):
                    return False
            self.simulated += 1
            return True
        leaves = old_leaves | new_leaves
        if len(leaves) <= limit and self.exhaustive(old_net, new_net, leaves, invert):
            self.proved += 1
            return True
        return False


# PLACEMENT OF THE DATABASE


def read_def_places(path):
    places = {}
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('PINS'):
                section = 'pins'
                pin = None
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END PINS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif section == 'pins':
                match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET', line)
                if match:
                    pin = unescape(match.group(1))
                match = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and pin:
                    places['port:' + pin] = (int(match.group(1)), int(match.group(2)))
    return places


# PATCH


def escape(name):
    """The database's form of a flat name: separators and brackets inside one identifier are escaped."""
    return re.sub(r'([/\[\]])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser(description='Tcl patch that takes a routed database to a new netlist')
    parser.add_argument('--layout-netlist', required=True, help='netlist written from the routed database')
    parser.add_argument('--layout-def', required=True, help='DEF of the same database, for cell places')
    parser.add_argument('--netlist', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', default='saltation')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports left out, as patterns')
    parser.add_argument('--fanout', type=int, default=8)
    parser.add_argument('--prefix', default='revb_')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    report = []
    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.layout_netlist, cells, arguments.top)
    new = Netlist(arguments.netlist, cells, arguments.top)
    places = read_def_places(arguments.layout_def)

    # REGISTER NAMES
    # Synthesis names a register after its cell type too, so one that gains or loses a reset or an enable comes back
    # under another name. It keeps the database's instance when the rest of the name matches exactly one
    def plain_register(name):
        return re.sub(r'\$_[A-Z0-9_]+$', '', name)

    old_only = {}
    for name in old.instances:
        if old.is_boundary(name) and name not in new.instances:
            old_only.setdefault(plain_register(name), []).append(name)
    for name in sorted(new.instances):
        if not new.is_boundary(name) or name in old.instances:
            continue
        matches = old_only.get(plain_register(name), [])
        if len(matches) == 1:
            new.rename(name, matches[0])
            report.append(f'register {name} kept as {matches[0]}')

    old_sim = Simulator(old)
    new_sim = Simulator(new, old_sim.leaf_values)
    comparison = Comparison(old_sim, new_sim, [(Simulator(old, {}, seed=seed), Simulator(new, {}, seed=seed))
                                               for seed in range(CHECK_SETS + 1, 2 * CHECK_SETS + 1)])

    # Every net of the database by its vector, for reuse
    # Spare cells and their ties stand apart from the logic: none of their nets is reused
    by_vector = {}
    for net, driver in old.driver.items():
        if not driver[0].startswith('spare_'):
            by_vector.setdefault(old_sim.value(net), []).append(net)

    # REGISTERS
    old_registers = {name for name in old.instances if old.is_boundary(name)}
    new_registers = {name for name in new.instances if new.is_boundary(name)}
    # The layout copies a clock gate whose domain needs more levels than the tree gives; a copy shares its gate's
    # pins and stands for no register of the netlist
    missing = sorted(name for name in old_registers - new_registers
                     if re.sub(r'_copy_\d+$', '', name) not in new_registers and not name.startswith('spare_'))
    if missing:
        raise SystemExit('registers of the database missing from the new netlist: ' + ', '.join(missing[:10]))
    added_registers = sorted(new_registers - old_registers)

    # ENDPOINTS
    # Data and reset inputs of registers, clock gates and macros, and the output ports
    changed = []
    for name in sorted(new_registers):
        master, pins = new.instances[name]
        cell = cells[master]
        for pin, net in sorted(pins.items()):
            if pin in cell.outputs or pin in cell.clocks or net is None:
                continue
            if name in added_registers:
                changed.append((name, pin, net))
                continue
            old_net = old.instances[name][1].get(pin)
            if old_net is None or not comparison.equal(old_net, net, limit=ENDPOINT_LEAVES):
                changed.append((name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction != 'output' or any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.skip_port):
            continue
        if not comparison.equal(port, port, limit=ENDPOINT_LEAVES):
            changed.append(('port', port, port))
    report.append(f'{len(added_registers)} new registers: ' + ', '.join(added_registers))
    report.append(f'{len(changed)} changed endpoints')
    for name, pin, net in changed:
        report.append(f'  {name}/{pin}')

    # CONES
    # A net of the new netlist takes the database's net of the same function where one exists, its complement
    # through a new inverter next, and otherwise a copy of its gate
    realized = {}
    new_cells = {}           # database name -> [master, {pin: net}]
    alternatives = {}        # database net -> the database nets equal to it
    hierarchy = sorted(new.hierarchy, key=len, reverse=True)

    def database_name(name, prefix=''):
        for path in hierarchy:
            if name.startswith(path + '/'):
                return escape(path) + '/' + prefix + escape(name[len(path) + 1:])
        return prefix + escape(name)

    matches = {}

    def match(net):
        """Database nets equal to a net of the new netlist, and those equal to its complement."""
        if net not in matches:
            vector = new_sim.value(net)
            candidates = [item for item in by_vector.get(vector, []) if comparison.equal(item, net)]
            inverse = []
            if not candidates:
                inverse = [item for item in by_vector.get(~vector & MASK, [])
                           if comparison.equal(item, net, invert=True)]
            matches[net] = (candidates, inverse)
        return matches[net]

    def add_gate(master, pins, output_pin):
        """A new gate of the patch with its own output net; returns that net."""
        index = len(new_cells)
        name = database_name(f'{arguments.prefix}patch_{index}')
        output = database_name(f'{arguments.prefix}patch_net_{index}')
        new_cells[name] = [master, dict(pins, **{output_pin: ('new', output)})]
        return output

    inverters = {}

    def inverter(target):
        if target not in inverters:
            inverters[target] = add_gate('sg13g2_inv_1', {'A': target}, 'Y')
        return inverters[target]

    def realize(net):
        if net in realized:
            return realized[net]
        if re.match(r"1'b[01]$", net):
            raise SystemExit(f'constant {net} at a copied pin')
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'new net {net} has no driver')
        if driver[0] == 'port':
            # A port's net may go on through buffers, which serve new loads better than the port itself
            realized[net] = ('old', driver[1])
            alternatives[driver[1]] = [driver[1]] + [item for item in by_vector.get(new_sim.value(net), [])
                                                      if item != driver[1] and comparison.equal(item, net)]
            return realized[net]
        instance, pin = driver
        if new.is_boundary(instance):
            if instance in added_registers:
                result = ('new', database_name(net) if not net.startswith('_') else database_name(net, arguments.prefix))
            else:
                result = ('old', old.instances[instance][1][pin])
            realized[net] = result
            return result
        candidates, inverse = match(net)
        if candidates:
            realized[net] = ('old', candidates[0])
            alternatives[candidates[0]] = candidates
            return realized[net]
        if inverse:
            realized[net] = ('new', inverter(('old', inverse[0])))
            alternatives[inverse[0]] = inverse
            return realized[net]
        master, pins = new.instances[instance]
        name = database_name(instance, arguments.prefix)
        output = database_name(net, arguments.prefix)
        realized[net] = ('new', output)
        connections = {}
        for item, item_net in pins.items():
            if item_net is None:
                continue
            if item in cells[master].outputs:
                connections[item] = ('new', output) if item == pin else None
            elif re.match(r"1'b[01]$", item_net):
                raise SystemExit(f'{instance}/{item} is tied to {item_net} in the new netlist')
            else:
                connections[item] = realize(item_net)
        new_cells[name] = [master, {item: value for item, value in connections.items() if value is not None}]
        return realized[net]

    # RECTIFICATION
    # Where the new function only adds ones to the old one (or only takes some away), the old net stays and the
    # difference is joined to it: F = G | H or F = G & ~H, with H one or two cubes of one or two nets taken from the
    # old cone, the new cone or the new registers. That keeps the old cone and costs a gate or two where a copy of
    # the new cone would cost dozens
    # Fresh sets for the covers. One set of 16,384 values passed covers that failed on a handful of values of
    # another (taps 3 at the lower edge on the R17 database)
    check_sims = [(Simulator(old, {}, seed=seed), Simulator(new, {}, seed=seed)) for seed in range(1, CHECK_SETS + 1)]

    def copy_cost(net):
        total = 0
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in realized:
                continue
            seen.add(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] == 'port' or new.is_boundary(driver[0]):
                continue
            candidates, inverse = match(current)
            if candidates:
                continue
            total += 1
            if inverse:
                continue
            master, pins = new.instances[driver[0]]
            stack.extend(pins[item] for item in cells[master].inputs if pins.get(item) is not None)
        return total

    def cone_nets(netlist, net):
        nets = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or re.match(r"1'b[01]$", current):
                continue
            seen.add(current)
            nets.append(current)
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == 'port' or netlist.is_boundary(driver[0]):
                continue
            master, pins = netlist.instances[driver[0]]
            stack.extend(pins[item] for item in cells[master].inputs if pins.get(item) is not None)
        return nets

    def rectify(old_net, net):
        """Covers (cost, mode, cubes) of the difference, cheapest first: one cube of one or two nets, or two such
        cubes."""
        old_vector = old_sim.value(old_net)
        vector = new_sim.value(net)
        if old_vector & ~vector & MASK == 0:
            mode, need, forbid = 'or', vector & ~old_vector & MASK, ~vector & MASK
        elif vector & ~old_vector & MASK == 0:
            mode, need, forbid = 'and', old_vector & ~vector & MASK, vector
        else:
            return []
        literals = []
        for item in cone_nets(old, old_net):
            for invert in (False, True):
                value = old_sim.value(item) ^ (MASK if invert else 0)
                if value & need:
                    literals.append((value, int(invert), ('old', item, invert)))
        for item in cone_nets(new, net):
            cost = copy_cost(item)
            for invert in (False, True):
                value = new_sim.value(item) ^ (MASK if invert else 0)
                if value & need:
                    literals.append((value, cost + int(invert), ('new', item, invert)))
        cubes = []
        for value, cost, literal in literals:
            if not value & forbid:
                cubes.append((value & need, cost, [literal]))
        for first in range(len(literals)):
            value_a, cost_a, literal_a = literals[first]
            for value_b, cost_b, literal_b in literals[first + 1:]:
                cube = value_a & value_b
                if cube & need and not cube & forbid:
                    cubes.append((cube & need, cost_a + cost_b + 1, [literal_a, literal_b]))
        covers = [(cost, mode, [cube]) for covered, cost, cube in cubes if covered == need]
        if not covers:
            ranked = sorted(cubes, key=lambda item: (-bin(item[0]).count('1'), item[1]))[:200]
            for first in range(len(ranked)):
                covered_a, cost_a, cube_a = ranked[first]
                for covered_b, cost_b, cube_b in ranked[first + 1:]:
                    if covered_a | covered_b == need:
                        shared = [literal for literal in cube_a if literal in cube_b]
                        covers.append((cost_a + cost_b + (1 if shared else 2), mode, [cube_a, cube_b]))
        return sorted(covers, key=lambda item: item[0])[:40]

    def literal_value(simulators, literal):
        side, item, invert = literal
        value = (simulators[0] if side == 'old' else simulators[1]).value(item)
        return ~value & MASK if invert else value

    def realize_literal(literal):
        side, item, invert = literal
        target = ('old', item) if side == 'old' else realize(item)
        return ('new', inverter(target)) if invert else target

    def cube_net(cube):
        targets = [realize_literal(literal) for literal in cube]
        if len(targets) == 1:
            return targets[0]
        key = ('and',) + tuple(sorted(targets))
        if key not in shared_gates:
            shared_gates[key] = ('new', add_gate('sg13g2_and2_1', {'A': targets[0], 'B': targets[1]}, 'X'))
        return shared_gates[key]

    def patch_gate(mode, old_net, cubes):
        """The gate that joins the cover to the old net."""
        old_target = ('old', old_net)
        if len(cubes) == 2 and len(cubes[0]) == 2 and len(cubes[1]) == 2:
            shared = [literal for literal in cubes[0] if literal in cubes[1]]
            if shared:
                # L & (a | b): the inner OR serves every bit that shares it
                rest = sorted(realize_literal(literal) for cube in cubes for literal in cube if literal != shared[0])
                key = ('or',) + tuple(rest)
                if key not in shared_gates:
                    shared_gates[key] = ('new', add_gate('sg13g2_or2_1', {'A': rest[0], 'B': rest[1]}, 'X'))
                cubes = [[shared[0], None]]
                pair = [realize_literal(shared[0]), shared_gates[key]]
            else:
                pair = None
        else:
            pair = None
        if pair is None and len(cubes) == 1 and len(cubes[0]) == 2:
            pair = [realize_literal(literal) for literal in cubes[0]]
        if pair is not None:
            if mode == 'or':
                return add_gate('sg13g2_a21o_1', {'A1': pair[0], 'A2': pair[1], 'B1': old_target}, 'X')
            term = ('new', add_gate('sg13g2_nand2_1', {'A': pair[0], 'B': pair[1]}, 'Y'))
            return add_gate('sg13g2_and2_1', {'A': old_target, 'B': term}, 'X')
        terms = [cube_net(cube) for cube in cubes]
        if mode == 'or':
            if len(terms) == 1:
                return add_gate('sg13g2_or2_1', {'A': old_target, 'B': terms[0]}, 'X')
            return add_gate('sg13g2_or3_1', {'A': old_target, 'B': terms[0], 'C': terms[1]}, 'X')
        if len(terms) == 1:
            return add_gate('sg13g2_and2_1', {'A': old_target, 'B': ('new', inverter(terms[0]))}, 'X')
        term = ('new', add_gate('sg13g2_nor2_1', {'A': terms[0], 'B': terms[1]}, 'Y'))
        return add_gate('sg13g2_and2_1', {'A': old_target, 'B': term}, 'X')

    # Each cover is tried on a fresh set of random values, which a cover that only fits the first set fails
    shared_gates = {}
    rectified = {}
    for name, pin, net in changed:
        if name == 'port' or name in added_registers:
            continue
        # A pin tied in the new netlist, such as the clear of a register that lost its reset, goes to a tie
        driver = new.driver.get(net)
        if driver and driver[0] != 'port' and new.instances[driver[0]][0].startswith('sg13g2_tie'):
            continue
        old_net = old.instances[name][1][pin]
        limit = copy_cost(net)
        for cost, mode, cubes in rectify(old_net, net):
            if cost > limit:
                break
            fits = True
            for check_sim in check_sims:
                checked = check_sim[0].value(old_net)
                term = 0
                for cube in cubes:
                    value = MASK
                    for literal in cube:
                        value &= literal_value(check_sim, literal)
                    term |= value
                result = checked | term if mode == 'or' else checked & ~term & MASK
                if result != check_sim[1].value(net):
                    fits = False
                    break
            if fits:
                rectified[(name, pin)] = ('new', patch_gate(mode, old_net, cubes))
                break
    report.append(f'{len(rectified)} endpoints rectified at their old net')

    flops = {}
    reconnections = []
    for name, pin, net in changed:
        target = rectified.get((name, pin)) or realize(net)
        if name == 'port':
            reconnections.append(('port', pin, target))
        elif name in added_registers:
            flops.setdefault(name, {})[pin] = target
        else:
            reconnections.append((name, pin, target))
    for name in added_registers:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in cells[master].outputs and net is not None:
                flops.setdefault(name, {})[pin] = realize(net)

    # New register clocks, traced to their port
    flop_clocks = {}
    for name in added_registers:
        master, pins = new.instances[name]
        clock_pins = [pin for pin in pins if pin in cells[master].clocks]
        if len(clock_pins) != 1:
            raise SystemExit(f'new register {name} has {len(clock_pins)} clock pins')
        net = pins[clock_pins[0]]
        while new.driver.get(net, ('', ''))[0] not in ('port', ''):
            instance, pin = new.driver[net]
            imaster, ipins = new.instances[instance]
            if not re.match(r'sg13g2_(buf|inv)_', imaster):
                raise SystemExit(f'new register {name} is clocked through {instance} ({imaster})')
            net = ipins['A']
        if new.driver.get(net, ('', ''))[0] != 'port':
            raise SystemExit(f'new register {name} has no clock port')
        flop_clocks[name] = net

    # PLACES OF THE NEW CELLS
    # Each new cell starts at the mean place of the pins that it joins, in a few passes, since new cells join each
    # other
    def old_place(net):
        driver = old.driver.get(net)
        if driver is None:
            return None
        if driver[0] == 'port':
            return places.get('port:' + driver[1])
        return places.get(driver[0])

    members = dict(new_cells)
    for name in flops:
        members[database_name(name)] = [new.instances[name][0], flops[name]]
    net_driver = {}
    net_loads = {}
    fixed_points = {}
    for name, (master, pins) in members.items():
        fixed_points[name] = []
        for pin, target in pins.items():
            if pin in cells[master].outputs:
                net_driver[target[1]] = name
            elif target[0] == 'new':
                net_loads.setdefault(target[1], []).append(name)
            else:
                place = old_place(target[1])
                if place:
                    fixed_points[name].append(place)
    for name, pin, target in reconnections:
        place = places.get('port:' + pin) if name == 'port' else places.get(name)
        if target[0] == 'new' and place:
            fixed_points[net_driver[target[1]]].append(place)
    new_places = {}
    for round_index in range(30):
        for name, (master, pins) in members.items():
            points = list(fixed_points[name])
            for pin, target in pins.items():
                if target[0] != 'new':
                    continue
                if pin in cells[master].outputs:
                    points.extend(new_places[load] for load in net_loads.get(target[1], []) if load in new_places)
                elif target[1] in net_driver and net_driver[target[1]] in new_places:
                    points.append(new_places[net_driver[target[1]]])
            if points:
                new_places[name] = (sum(point[0] for point in points) // len(points),
                                    sum(point[1] for point in points) // len(points))
    unplaced = [name for name in members if name not in new_places]
    if unplaced:
        raise SystemExit('no place for ' + ', '.join(unplaced[:10]))

    # Where several equal nets of the database serve a pin, the one whose driver stands nearest is taken, among
    # those with room under the fanout limit
    added_loads = {}
    for name, (master, pins) in members.items():
        for pin, target in pins.items():
            if target[0] == 'old' and pin not in cells[master].outputs:
                added_loads[target[1]] = added_loads.get(target[1], 0) + 1

    def nearest(net, here):
        if net not in alternatives or here is None:
            return net

        def distance(candidate):
            place = old_place(candidate) or here
            return abs(place[0] - here[0]) + abs(place[1] - here[1])

        candidates = [item for item in alternatives[net] if old.driver[item][0] != 'port'] or alternatives[net]
        roomy = [item for item in candidates
                 if len(old.loads.get(item, [])) + added_loads.get(item, 0) < arguments.fanout]
        best = min(roomy or candidates, key=distance)
        added_loads[net] = added_loads.get(net, 0) - 1
        added_loads[best] = added_loads.get(best, 0) + 1
        return best

    for name, (master, pins) in members.items():
        for pin, target in list(pins.items()):
            if target[0] == 'old' and pin not in cells[master].outputs:
                pins[pin] = ('old', nearest(target[1], new_places[name]))
    reconnections = [(name, pin, ('old', nearest(target[1], places.get('port:' + pin) if name == 'port'
                                                  else places.get(name))) if target[0] == 'old' else target)
                     for name, pin, target in reconnections]

    # DEAD GATES
    # Cones that lost their last load are swept, back to registers, ports and nets that the patch still uses
    kept = set()
    for name, (master, pins) in members.items():
        for pin, target in pins.items():
            if target and target[0] == 'old':
                kept.add(target[1])
    for name, pin, target in reconnections:
        if target[0] == 'old':
            kept.add(target[1])
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    pending = []
    for name, pin, target in reconnections:
        old_net = old.instances[name][1].get(pin) if name != 'port' else pin
        if old_net is not None:
            load_count[old_net] -= 1
            pending.append(old_net)
    removed = []
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net in kept:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == 'port' or old.is_boundary(driver[0]):
            continue
        instance = driver[0]
        if instance in removed:
            continue
        master, pins = old.instances[instance]
        if any(load_count.get(other, 0) > 0 for pin, other in pins.items() if pin in cells[master].outputs):
            continue
        removed.append(instance)
        for pin, input_net in pins.items():
            if pin in cells[master].inputs and input_net is not None:
                load_count[input_net] -= 1
                pending.append(input_net)

    # WRITE
    def tcl_target(target):
        return '{' + target[0] + ' {' + target[1] + '}}'

    with open(arguments.patch, 'w') as channel:
        channel.write(f'# Generated by flow/eco_patch.py from {arguments.netlist} and {arguments.layout_netlist}\n')
        channel.write('# Names of the database are given as its netlist writes them; new names in its own form\n')
        channel.write('set eco_flops {\n')
        for name in added_registers:
            place = new_places[database_name(name)]
            channel.write(f'    {{{{{database_name(name)}}} {new.instances[name][0]} {flop_clocks[name]} {place[0]} {place[1]} {{')
            channel.write(' '.join(f'{pin} {tcl_target(target)}' for pin, target in sorted(flops[name].items())))
            channel.write('}}\n')
        channel.write('}\n')
        channel.write('set eco_cells {\n')
        for name, (master, pins) in sorted(new_cells.items()):
            place = new_places[name]
            channel.write(f'    {{{{{name}}} {master} {place[0]} {place[1]} {{')
            channel.write(' '.join(f'{pin} {tcl_target(target)}' for pin, target in sorted(pins.items())))
            channel.write('}}\n')
        channel.write('}\n')
        channel.write('set eco_reconnections {\n')
        for name, pin, target in reconnections:
            channel.write(f'    {{{{{name}}} {{{pin}}} {tcl_target(target)}}}\n')
        channel.write('}\n')
        channel.write('set eco_removed {\n')
        for name in sorted(removed):
            channel.write(f'    {{{name}}}\n')
        channel.write('}\n')

    report.append(f'{len(new_cells)} new gates, {len(added_registers)} new registers, {len(removed)} gates swept, '
                  f'{len(reconnections)} pins moved to other nets')
    report.append(f'{comparison.proved} net pairs proved equal by every input value, {comparison.simulated} '
                  f'by {WIDTH} random values (proved later by equivalence)')
    masters = {}
    for master, pins in new_cells.values():
        masters[master] = masters.get(master, 0) + 1
    report.append('new gates: ' + ', '.join(f'{count} {master}' for master, count in sorted(masters.items())))
    with open(arguments.report, 'w') as channel:
        channel.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))


if __name__ == '__main__':
    main()
