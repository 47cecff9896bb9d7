#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class EstimateError(Exception):
    pass


# TCL VALUES
# Settings are plain "set name value" lines whose values may be brace lists over several lines
def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise EstimateError(f"unbalanced braces in '{text.strip()}'")
            items.append(text[index + 1:end])
            index = end + 1
        else:
            match = re.match(r"\S+", text[index:])
            items.append(match.group(0))
            index += match.end()
    return items


def read_tcl_values(paths):
    values = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise EstimateError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^set (\w+) ", text, re.M):
            start = match.end()
            if text[start] == "{":
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                values[match.group(1)] = text[start + 1:end]
            else:
                values[match.group(1)] = re.match(r"\S+", text[start:]).group(0)
    return values


def pairs(text):
    items = tcl_list(text)
    if len(items) % 2:
        raise EstimateError(f"'{text.strip()}' is not a list of pairs")
    return list(zip(items[0::2], items[1::2]))


def plain(name):
    return name.replace("\\", "")


# LIBRARY
# Cell sizes and pin directions from the LEF files, sequential cells from the Liberty file
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise EstimateError(f"cannot read {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], {"size": None, "block": False, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return masters


def read_sequential(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    sequential = set()
    cell = None
    for line in text.splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
            sequential.add(cell)
    if not sequential:
        raise EstimateError(f"{path} holds no sequential cell")
    return sequential


# PLACED DEF
def statements(lines, start, end_keyword):
    text = []
    for line in lines[start:]:
        if line.startswith(end_keyword):
            break
        text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    sections = {}
    units = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
            sections[words[0]] = index + 1
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in sections]
    if missing or units is None:
        raise EstimateError(f"{path} has no {' or '.join(missing or ['UNITS'])} section")

    components = {}
    for words in statements(lines, sections["COMPONENTS"], "END COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if "+" in words and keyword in words:
                at = words.index(keyword)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        components[name] = {"master": master, "place": place}

    pins = {}
    for words in statements(lines, sections["PINS"], "END PINS"):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        point = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                point = [int(words[at + 2]), int(words[at + 3])]
        if point is None:
            raise EstimateError(f"{path}: pin {plain(name)} is not placed")
        if "LAYER" in words:
            at = words.index("LAYER")
            box = [int(words[at + value]) for value in (3, 4, 7, 8)]
            point = [point[0] + (box[0] + box[2]) / 2, point[1] + (box[1] + box[3]) / 2]
        pins[name] = {"net": net, "direction": direction, "point": (point[0] / units, point[1] / units)}

    nets = {}
    for words in statements(lines, sections["NETS"], "END NETS"):
        terms = []
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(words[2:])):
            terms.append((match.group(1), match.group(2)))
        nets[words[1]] = terms
    return components, pins, nets


# PATHS
class Design:
    def __init__(self, components, pins, nets, masters, sequential, families):
        self.components, self.pins, self.nets = components, pins, nets
        self.masters, self.sequential, self.families = masters, sequential, families
        self.net_of = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                if inst != "PIN":
                    self.net_of[(inst, pin)] = net

    def master(self, inst):
        name = self.components[inst]["master"]
        if name not in self.masters:
            raise EstimateError(f"no LEF for {name} of {plain(inst)}")
        return self.masters[name]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, "INPUT")

    def center(self, inst):
        place = self.components[inst]["place"]
        if place is None:
            raise EstimateError(f"{plain(inst)} is not placed")
        x, y, orientation = place
        width, height = self.master(inst)["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2, y + height / 2)

    def inserted(self, inst):
        leaf = plain(inst).split("/")[-1]
        if re.match(r"^remap\d+$", leaf):
            return False
        return any(re.search(pattern, leaf) for pattern in self.families)

    # A buffer is a buffer, inverter or delay cell that the flow inserted; a register is a sequential cell other
    # than a clock gate
    def kind(self, inst):
        master = self.components[inst]["master"]
        if re.match(r"^sg13g2_(buf_|inv_|dlygate)", master) and self.inserted(inst):
            return "buffer"
        if self.master(inst)["block"]:
            return "SRAM"
        if master in self.sequential and "gcp" not in master:
            return "register"
        return "gate"

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def output_net(self, inst):
        for pin, direction in self.master(inst)["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def input_net(self, inst):
        for pin, direction in self.master(inst)["pins"].items():
            if direction == "INPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def first_match(patterns, name):
    for pattern, value in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


# An input is followed from its pin through at most one buffer that the flow inserted, and the estimate is the
# longest of pin to buffer to each first stage cell. An output is followed back from its pin through at most one
# such buffer to its driver. A reset port is measured to its synchronizers alone
def estimate(design, port, rules):
    pin = design.pins[port]
    point = pin["point"]
    net = pin["net"]
    name = plain(port)
    reasons = []
    buffers = []
    stage = []
    synchronizers = rules["synchronizers"].get(name)
    if pin["direction"] == "INPUT":
        loads = design.loads(net)
        if not loads and name in rules["unused"]:
            return 0.0, 0.0, "none", "unused", []
        if not loads:
            return None, None, "none", "nothing", ["no load"]
        # Placement's repair may still hold a reset port's net in a tree of buffers that the routed layout
        # replaces by one, so a reset port is followed through the whole tree to its synchronizers
        depth_limit = 8 if synchronizers else 1
        pending = [(inst, distance(point, design.center(inst)), ()) for inst, _ in loads]
        while pending:
            inst, length, chain = pending.pop()
            if design.kind(inst) == "buffer" and len(chain) < depth_limit:
                after = design.output_net(inst)
                beyond = design.loads(after) if after else []
                if not beyond:
                    reasons.append(f"{plain(inst)} drives no load")
                for target, _ in beyond:
                    pending.append((target, length + distance(design.center(inst), design.center(target)),
                                    chain + (inst,)))
            else:
                stage.append((inst, length, chain))
    else:
        found = design.driver(net)
        if found is None:
            return None, None, "none", "no driver", ["no driver"]
        inst = found[0]
        wire = distance(design.center(inst), point)
        while design.kind(inst) == "buffer":
            buffers.append(inst)
            if len(buffers) == 2:
                reasons.append(f"two buffers ({', '.join(plain(cell) for cell in buffers)})")
                break
            before = design.driver(design.input_net(inst))
            if before is None:
                return None, None, "none", "no driver", [f"{plain(inst)} has no driven input"]
            wire += distance(design.center(before[0]), design.center(inst))
            inst = before[0]
        stage.append((inst, wire, tuple(buffers)))

    if synchronizers:
        measured = [entry for entry in stage if design.kind(entry[0]) == "register"
                    and any(fnmatch.fnmatchcase(plain(entry[0]), pattern) for pattern in synchronizers)]
        for pattern in synchronizers:
            if not any(fnmatch.fnmatchcase(plain(entry[0]), pattern) for entry in measured):
                reasons.append(f"no {pattern} register in the first stage")
        first_stage = f"{len(measured)} synchronizer{'' if len(measured) == 1 else 's'}"
    else:
        measured = stage
        kinds = {}
        for entry in measured:
            kinds[design.kind(entry[0])] = kinds.get(design.kind(entry[0]), 0) + 1
        if "buffer" in kinds:
            reasons.append("two buffers")
        if "register" not in kinds:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in rules["gate_ports"]) and "gate" in kinds:
                kinds = {"gates": 1}
            else:
                reasons.append(f"no register in the first stage ({', '.join(sorted(kinds)) or 'nothing'})")
        first_stage = ", ".join(kind if kind == "gates" else f"{count} {kind}{'' if count == 1 else 's'}"
                                for kind, count in sorted(kinds.items()))
    if not measured:
        return None, None, "none", first_stage, reasons or ["no first stage"]
    worst = max(measured, key=lambda entry: entry[1])
    reach = max(distance(point, design.center(entry[0])) for entry in measured)
    buffer_names = "+".join(design.components[cell]["master"] for cell in worst[2]) or "none"
    if len(worst[2]) > 2:
        buffer_names = f"{len(worst[2])} buffers"
    return worst[1], reach, buffer_names, first_stage, reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rules", default="scripts/port_paths.tcl", help="port classes and gate ports")
    parser.add_argument("--families", default="scripts/cell_rules.tcl", help="names of the flow's inserted cells")
    parser.add_argument("--out", help="table file, printed as well")
    arguments = parser.parse_args()

    lines = [f"Port wire estimate at placement of {arguments.def_path}, generated by scripts/placed_port_wires.py: "
             f"Manhattan distances from the pin through the port buffer to each first stage cell's center, not the "
             f"routed sign-off figure", ""]
    try:
        settings = read_tcl_values(arguments.settings)
        rules_text = read_tcl_values([arguments.rules])
        families = [pattern for pattern, _ in pairs(read_tcl_values([arguments.families])["families"])]
        for name in ("port_wire_limit", "port_wire_limits", "port_synchronizers"):
            if name not in settings:
                raise EstimateError(f"the settings set no {name}")
        for name in ("port_classes", "gate_ports"):
            if name not in rules_text:
                raise EstimateError(f"{arguments.rules} sets no {name}")
        default_limit = float(settings["port_wire_limit"])
        limits = [(pattern, float(limit)) for pattern, limit in pairs(settings["port_wire_limits"])]
        rules = {
            "classes": pairs(rules_text["port_classes"]),
            "gate_ports": tcl_list(rules_text["gate_ports"]),
            "unused": tcl_list(rules_text.get("unused_inputs", "")),
            "synchronizers": {port: tcl_list(patterns) for port, patterns in pairs(settings["port_synchronizers"])},
        }
        masters = read_lef(arguments.lef)
        sequential = read_sequential(arguments.liberty)
        design = Design(*read_def(arguments.def_path), masters, sequential, families)

        # PORTS
        rows = []
        for port in sorted(design.pins, key=plain):
            name = plain(port)
            port_class = first_match(rules["classes"], name)
            if port_class is None:
                raise EstimateError(f"port {name} has no class in {arguments.rules}")
            if port_class == "skip":
                continue
            limit = first_match(limits, name) or default_limit
            wire, reach, buffer_names, first_stage, reasons = estimate(design, port, rules)
            over = wire is not None and wire > limit
            if over:
                reasons.append(f"estimate {wire:.0f} um over {limit:.0f} um")
            verdict = "over" if over else "FAIL" if reasons else "pass"
            rows.append((name, port_class, design.pins[port]["direction"].lower()[:3], buffer_names, first_stage,
                         wire, limit, reasons, verdict, reach))
    except EstimateError as error:
        print(f"FAIL {error}")
        print(f"PLACED PORT WIRES FAIL: {arguments.def_path} not estimated")
        return 1
    if not rows:
        print(f"FAIL no port to estimate in {arguments.def_path}")
        print("PLACED PORT WIRES FAIL: 0 of 0 ports over")
        return 1

    # TABLE
    lines.append(f"limits: port_wire_limit {default_limit:.0f} um, port_wire_limits "
                 f"{{{' '.join(f'{pattern} {limit}' for pattern, limit in limits)}}}")
    lines.append("")
    lines.append(f"{'port':<18} {'class':<7} {'dir':<4} {'buffer':<26} {'first stage':<22} {'estimate (um)':>13} "
                 f"{'limit (um)':>10} {'pin to cell (um)':>16}  verdict")
    for name, port_class, direction, buffer_names, first_stage, wire, limit, reasons, verdict, reach in rows:
        figure = f"{wire:.0f}" if wire is not None else "-"
        straight = f"{reach:.0f}" if reach is not None else "-"
        lines.append(f"{name:<18} {port_class:<7} {direction:<4} {buffer_names:<26} {first_stage:<22} {figure:>13} "
                     f"{limit:>10.0f} {straight:>16}  {verdict}")
    lines.append("")
    failing = [row for row in rows if row[7]]
    for row in failing:
        for reason in row[7]:
            lines.append(f"FAIL {row[0]}: {reason}")

    # SUMMARY
    ahb = [row for row in rows if row[1] == "ahb" and row[5] is not None]
    if ahb:
        worst = max(ahb, key=lambda row: row[5])
        lines.append(f"worst AHB port: {worst[0]} {worst[5]:.0f} um against {worst[6]:.0f} um")
    others = [row for row in rows if row[1] != "ahb" and row[5] is not None]
    if others:
        worst = max(others, key=lambda row: row[5])
        lines.append(f"worst other port: {worst[0]} {worst[5]:.0f} um against {worst[6]:.0f} um")
    for row in rows:
        if row[1] == "reset":
            if row[5] is None:
                lines.append(f"{row[0]}: not measured to its synchronizers")
                continue
            lines.append(f"{row[0]}: {row[5]:.0f} um to its {row[4]} against {row[6]:.0f} um, the farthest "
                         f"{row[9]:.0f} um from the pin")
    lines.append(f"PLACED PORT WIRES {'FAIL' if failing else 'PASS'}: {len(failing)} of {len(rows)} ports over")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write(text)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
