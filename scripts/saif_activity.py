#!/usr/bin/env python3
import argparse
import re
import sys

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_netlist(path, top):
    """Ports of the top module, and the pins that the netlist connects on each of its instances."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"(?ms)^module " + re.escape(top) + r"\b(.*?)^endmodule", text)
    if not match:
        raise ValueError(f"{path} has no module {top}")
    body = match.group(1)
    ports = set(re.findall(r"(?m)^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body))
    pins = {}
    for statement in re.split(r";\s*\n", body):
        head = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not head or head.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = head.group(2).lstrip("\\")
        pins[name] = set(re.findall(r"\.(\w+)\s*\(", statement))
    if not ports or not pins:
        raise ValueError(f"{path}: module {top} has no ports or no instances")
    return ports, pins


def tokens(text):
    # Escaped characters stay part of a name
    for match in re.finditer(r"\(|\)|(?:\\.|[^\s()\\])+|\S", text):
        yield match.group(0)


def parse(path):
    """The SAIF file as nested lists."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        elif token.startswith('"'):
            stack[-1].append(token.strip('"'))
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError(f"{path} ends before its last line, inside {len(stack) - 1} open groups")
    if len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise ValueError(f"{path} is no SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def field(group, key):
    for item in group:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def find_scope(group, path):
    for name in path:
        instances = [item for item in group if isinstance(item, list) and item[:1] == ["INSTANCE"]]
        group = next((item for item in instances if len(item) > 1 and unescape(item[1]) == name), None)
        if group is None:
            return None
    return group


def net_counts(group):
    """Each net of one instance: name, time low, time high and transitions."""
    nets = field(group, "NET")
    if nets is None:
        return
    for net in nets[1:]:
        if not isinstance(net, list) or not net or isinstance(net[0], list):
            raise ValueError(f"unparsed net entry {net}")
        values = {}
        for item in net[1:]:
            if not isinstance(item, list) or len(item) != 2 or not item[1].isdigit():
                raise ValueError(f"unparsed value of net {net[0]}: {item}")
            values[item[0]] = int(item[1])
        for key in ("T0", "T1", "TC"):
            if key not in values:
                raise ValueError(f"net {net[0]} has no {key}")
        yield unescape(net[0]), values["T0"], values["T1"], values["TC"]


def activity(low, high, transitions, duration, seconds):
    # A net that never changed level had no transition: the count holds its first value only
    if low == 0 or high == 0:
        transitions = 0
    return transitions / seconds, high / duration


def tcl_name(name):
    return re.sub(r'([\\\[\]$"])', r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Activity of a layout netlist's pins from a SAIF file")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, divided by /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="saltation")
    parser.add_argument("--activity", required=True, help="activity file to write")
    arguments = parser.parse_args()

    try:
        ports, pins = read_netlist(arguments.netlist, arguments.top)
        saif = parse(arguments.saif)
        timescale = field(saif, "TIMESCALE")
        duration = field(saif, "DURATION")
        if timescale is None or duration is None:
            raise ValueError(f"{arguments.saif} has no TIMESCALE or DURATION")
        scale = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(timescale[1:]))
        if not scale:
            raise ValueError(f"{arguments.saif}: unparsed TIMESCALE {timescale[1:]}")
        duration = int(duration[1])
        seconds = duration * int(scale.group(1)) * TIME_UNITS[scale.group(2)]
        if duration <= 0:
            raise ValueError(f"{arguments.saif} has a duration of {duration}")
        scope = find_scope(saif, arguments.scope.split("/"))
        if scope is None:
            raise ValueError(f"{arguments.saif} has no instance {arguments.scope}")

        lines = []
        port_count = 0
        for net, low, high, transitions in net_counts(scope):
            if net.split("[")[0] in ports:
                lines.append((net, *activity(low, high, transitions, duration, seconds)))
                port_count += 1
        pin_count = 0
        instances = 0
        for group in scope[1:]:
            if not isinstance(group, list) or group[:1] != ["INSTANCE"]:
                continue
            name = unescape(group[1])
            if name not in pins:
                continue
            instances += 1
            for net, low, high, transitions in net_counts(group):
                if net.split("[")[0] in pins[name]:
                    pin = f"{name.replace('/', '.')}.{net}"
                    lines.append((pin, *activity(low, high, transitions, duration, seconds)))
                    pin_count += 1
        if port_count == 0 or pin_count == 0:
            raise ValueError(f"{arguments.saif}: {port_count} ports and {pin_count} pins of {arguments.netlist}")
    except ValueError as error:
        print(f"ERROR: {error}")
        return 1

    with open(arguments.activity, "w") as channel:
        channel.write(f"# {arguments.saif}, instance {arguments.scope}, {seconds * 1e9:.0f} ns\n")
        for name, density, duty in sorted(lines):
            channel.write(f'set "::so::activity({tcl_name(name)})" {{{density:.6g} {duty:.6g}}}\n')
    print(f"ACTIVITY {port_count} ports and {pin_count} pins of {instances} instances over {seconds * 1e9:.0f} ns"
          f" from {arguments.saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
