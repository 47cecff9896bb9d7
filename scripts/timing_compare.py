#!/usr/bin/env python3
"""Side-by-side setup and SRAM hold paths and endpoint figures of the flow's timing and sign-off's, from
scripts/timing_compare.tcl."""

import argparse
import re
import sys

# Sessions in the order that the steps between them take
SESSIONS = ["flow", "flow_openroad", "flow_signoff_spef", "signoff_flow_liberty", "signoff", "signoff_flow_spef"]
STEPS = [
    ("timer (OpenROAD against the router's)", "flow", "flow_openroad"),
    ("extraction (sign-off's SPEF)", "flow_openroad", "flow_signoff_spef"),
    ("rest of the setup (scan case analysis, corners)", "flow_signoff_spef", "signoff_flow_liberty"),
    ("standard-cell Liberty", "signoff_flow_liberty", "signoff"),
]
# The hold paths have one session more: the flow's own extraction again, with the technology's cut resistances
HOLD_SESSIONS = SESSIONS + ["flow_cut_spef"]
CUT_STEPS = [
    ("cut resistance", "flow", "flow_cut_spef"),
    ("rest of the extraction", "flow_cut_spef", "flow_signoff_spef"),
]
NUMBER = r"-?\d+\.\d+"
NOTABLE = 0.020


class ParseError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


# PATH REPORTS
def parse_path(endpoint, text, source, hold=False):
    # The worst path comes first, one for each path group
    cut = re.search(r"slack \((?:MET|VIOLATED)\)", text)
    text = text[:cut.end()] if cut else text
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    slack = re.search(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", text, re.M)
    if not start or not slack or "data arrival time" not in text:
        raise ParseError(f"{source}: the path to {endpoint} has no startpoint, arrival or slack")
    path = {"start": start.group(1), "slack": float(slack.group(1)), "rows": [], "launch": None, "capture": None,
            "crpr": 0.0, "uncertainty": 0.0, "check": 0.0, "period": 0.0}
    section = "launch"
    end_instance = endpoint.rsplit("/", 1)[0]
    for line in text.splitlines():
        numbers = re.match(rf"^\s*((?:{NUMBER}\s+)+)(.*)$", line)
        if not numbers:
            continue
        values = [float(value) for value in numbers.group(1).split()]
        label = numbers.group(2).strip()
        if label == "data arrival time":
            section = "capture"
            continue
        pin = re.match(r"^([v^]) (\S+) \((\S+)\)", label)
        if pin:
            if len(values) not in (3, 4):
                raise ParseError(f"{source}: cannot read the row '{line.strip()}'")
            cap = values[0] * 1000 if len(values) == 4 else None
            slew, delay, time = values[-3:]
            row = {"section": section, "edge": pin.group(1), "pin": pin.group(2), "cell": pin.group(3),
                   "cap": cap, "slew": slew, "delay": delay, "time": time}
            path["rows"].append(row)
            if section == "capture" and pin.group(2).startswith(end_instance + "/") and cap is None:
                path["capture"] = time
            continue
        if label.startswith("clock ") and label.endswith("(rise edge)") and section == "capture":
            path["period"] = values[-1]
        elif label == "clock reconvergence pessimism":
            path["crpr"] = values[0]
        elif label == "clock uncertainty":
            path["uncertainty"] = values[0]
        elif label.startswith("library setup time") or label.startswith("output external delay") \
                or label.startswith("max_delay") or label.startswith("library hold time"):
            path["check"] = values[0]
            path["check_label"] = label
    # The launch clock ends at the startpoint's clock pin, or at the row ahead of an input port
    launch_rows = [row for row in path["rows"] if row["section"] == "launch"]
    start_instance = path["start"]
    index = next((i for i, row in enumerate(launch_rows) if row["pin"].startswith(start_instance + "/")), None)
    if index is None:
        index = next((i for i, row in enumerate(launch_rows) if row["pin"] == start_instance), None)
        if index is None:
            raise ParseError(f"{source}: the path to {endpoint} never reaches its startpoint {start_instance}")
        path["launch"] = launch_rows[index - 1]["time"] if index else 0.0
        data_rows = launch_rows[index:]
    else:
        path["launch"] = launch_rows[index]["time"]
        data_rows = launch_rows[index + 1:]
    if hold and not path.get("check_label", "").startswith("library hold time"):
        raise ParseError(f"{source}: the path to {endpoint} has no library hold time")
    if path["capture"] is None:
        path["capture"] = path["period"]
    path["arrival"] = launch_rows[-1]["time"]
    path["cell_delay"] = sum(row["delay"] for row in data_rows if row["cap"] is not None)
    path["net_delay"] = sum(row["delay"] for row in data_rows if row["cap"] is None)
    path["data_rows"] = data_rows
    return path


def parse_paths(path, hold=False):
    text = read(path)
    parts = re.split(r"^ENDPOINT (\S+)\n", text, flags=re.M)
    if len(parts) < 3:
        raise ParseError(f"{path} holds no ENDPOINT section")
    return {parts[i]: parse_path(parts[i], parts[i + 1], path, hold) for i in range(1, len(parts), 2)}


# ENDPOINT SLACKS AND LIMITS
def parse_slacks(path, columns):
    slacks = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < columns or not re.fullmatch(NUMBER, fields[columns - 3]):
            raise ParseError(f"{path}:{number}: cannot read '{line[:80]}'")
        side, role, slack, pin = fields[columns - 5:columns - 1]
        key = (side, pin)
        if key not in slacks or float(slack) < slacks[key][0]:
            slacks[key] = (float(slack), role)
    if not slacks:
        raise ParseError(f"{path} holds no slack")
    return slacks


def signoff_slacks(path):
    lines = [line for line in read(path).splitlines() if line.startswith("slack\t")]
    if not lines:
        raise ParseError(f"{path} holds no slack line")
    slacks = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 7 or not re.fullmatch(NUMBER, fields[4]):
            raise ParseError(f"{path}: cannot read '{line[:80]}'")
        key = (fields[1], fields[5])
        if key not in slacks or float(fields[4]) < slacks[key][0]:
            slacks[key] = (float(fields[4]), fields[2])
    return slacks


def parse_limits(path):
    limits = {"max_slew": {}, "max_capacitance": {}}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in limits or not re.fullmatch(r"\d+\.\d+", fields[2]):
            raise ParseError(f"{path}:{number}: cannot read '{line[:80]}'")
        limits[fields[0]][fields[1]] = float(fields[2])
    for kind, values in limits.items():
        if not values:
            raise ParseError(f"{path} lists no {kind}")
    return limits


# SPEF NETS
def spef_nets(path, drivers):
    """Total, coupling and ground capacitance (fF, with the file's unit) and resistance of the nets of drivers."""
    names = {}
    unit = None
    wanted = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*") and re.match(r"^\*\d+ ", line) and section is None:
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                if not wanted:
                    wanted = {driver.replace(":", "/"): driver for driver in drivers}
                fields = line.split()
                current = {"name": names.get(fields[1], fields[1]), "total": float(fields[2]) * unit,
                           "coupling": 0.0, "ground": 0.0, "resistance": 0.0, "segments": 0, "driver": None}
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if current and current["driver"]:
                    nets[current["driver"]] = current
                current = None
                section = "between"
            elif current and section == "conn" and line.startswith("*I"):
                fields = line.split()
                instance, _, pin = fields[1].rpartition(":")
                name = names.get(instance, instance.replace("\\", "")) + "/" + pin
                if fields[2] == "O" and name in wanted:
                    current["driver"] = name
            elif current and section == "cap" and line.strip():
                fields = line.split()
                if len(fields) == 4:
                    current["coupling"] += float(fields[3]) * unit
                elif len(fields) == 3:
                    current["ground"] += float(fields[2]) * unit
            elif current and section == "res" and line.strip():
                current["resistance"] += float(line.split()[3])
                current["segments"] += 1
    if unit is None:
        raise ParseError(f"{path} has no *C_UNIT line")
    return nets


# TABLES
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines)


def components(path, check="setup, external"):
    return {
        "launch clock": path["launch"],
        "data cells": path["cell_delay"],
        "data nets": path["net_delay"],
        "capture clock": path["capture"] - path["period"],
        "CRPR": path["crpr"],
        "uncertainty": path["uncertainty"],
        check: path["check"],
        "slack": path["slack"],
    }


def sram_hold(slacks):
    """Hold slacks at the pins of the SRAM macros, by pin."""
    return {key[1]: value[0] for key, value in slacks.items()
            if key[0] == "min" and value[1] == "hold" and re.search(r"/u_macro/[^/]+$", key[1])}


def stage_rows(flow, signoff):
    keyed = {}
    for row in signoff["rows"]:
        keyed.setdefault((row["section"], row["pin"]), row)
    rows = []
    for row in flow["rows"]:
        other = keyed.get((row["section"], row["pin"]))
        cap = lambda r: "" if r is None or r["cap"] is None else f"{r['cap']:.2f}"
        rows.append([row["section"][:3], row["edge"] + " " + row["pin"], row["cell"].replace("sg13g2_", ""),
                     cap(row), f"{row['slew']:.4f}", f"{row['delay']:.4f}",
                     cap(other), "-" if other is None else f"{other['slew']:.4f}",
                     "-" if other is None else f"{other['delay']:.4f}",
                     "-" if other is None else f"{row['delay'] - other['delay']:+.4f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the sessions' outputs")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--signoff-setup", required=True, help="sign-off's sta.tsv at the slow corner")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--classes", required=True, help="endpoint list with a class after each pin")
    parser.add_argument("--hold-endpoints", required=True, help="SRAM input pins whose hold paths are compared")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", type=int, default=6)
    arguments = parser.parse_args()

    folder = arguments.sessions
    paths = {session: parse_paths(f"{folder}/{session}.paths.rpt") for session in SESSIONS}
    classes = []
    for line in read(arguments.classes).splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ParseError(f"{arguments.classes}: cannot read '{line}'")
        classes.append(fields)
    for session, found in paths.items():
        missing = [pin for _, pin in classes if pin not in found]
        if missing:
            raise ParseError(f"{session}.paths.rpt has no path to {missing[0]}")
    holds = {session: parse_paths(f"{folder}/{session}.hold.rpt", hold=True) for session in HOLD_SESSIONS}
    hold_pins = [line.strip() for line in read(arguments.hold_endpoints).splitlines() if line.strip()]
    if not hold_pins:
        raise ParseError(f"{arguments.hold_endpoints} names no endpoint")
    for session, found in holds.items():
        missing = [pin for pin in hold_pins if pin not in found]
        if missing:
            raise ParseError(f"{session}.hold.rpt has no path to {missing[0]}")
    recorded = signoff_slacks(arguments.signoff_setup)
    out = []
    period = paths["flow"][classes[0][1]]["period"]

    # Slack of each path in each session, and the steps between them
    out.append(f"Setup paths of {arguments.name}, flow against sign-off, generated by scripts/timing_compare.py")
    out.append(f"slow corner, period {period:.3f} ns, slacks in ns")
    out.append("")
    header = ["class", "endpoint", "flow"] + [step[0].split(" (")[0] for step in STEPS] + ["sign-off", "recorded",
                                                                                           "SPEF alone"]
    rows = []
    for group, pin in classes:
        found = [paths[session][pin]["slack"] for session in SESSIONS]
        record = recorded.get(("max", pin))
        rows.append([group, pin, f"{found[0]:.4f}"]
                    + [f"{paths[b][pin]['slack'] - paths[a][pin]['slack']:+.4f}" for _, a, b in STEPS]
                    + [f"{found[4]:.4f}", "-" if record is None else f"{record[0]:.4f}",
                       f"{paths['signoff'][pin]['slack'] - paths['signoff_flow_spef'][pin]['slack']:+.4f}"])
    out.append(table(header, rows))
    out.append("")
    out.append("Steps: " + "; ".join(f"{name}: {b} less {a}" for name, a, b in STEPS) + ".")
    out.append("recorded: sign-off's own slack (sta.tsv). SPEF alone: sign-off's setup with its SPEF less the same "
               "with the flow's.")
    out.append("")

    # Where the slack goes, path by path
    out.append("Components (ns): the flow, the flow's setup with sign-off's SPEF, sign-off")
    for group, pin in classes:
        parts = [components(paths[session][pin]) for session in ("flow", "flow_signoff_spef", "signoff")]
        out.append("")
        out.append(f"{group}: {paths['flow'][pin]['start']} -> {pin}")
        out.append(table(["", "flow", "sign-off SPEF", "sign-off", "sign-off less flow"],
                         [[key, f"{parts[0][key]:.4f}", f"{parts[1][key]:.4f}", f"{parts[2][key]:.4f}",
                           f"{parts[2][key] - parts[0][key]:+.4f}"] for key in parts[0]]))
    out.append("")

    # Nets of the worst path whose delay the extraction moves most, with both files' figures
    worst = classes[0][1]
    after = {row["pin"]: row for row in paths["flow_signoff_spef"][worst]["rows"]}
    moves = []
    data = paths["flow_openroad"][worst]["data_rows"]
    for index, row in enumerate(data[:-1]):
        load = data[index + 1]
        if row["cap"] is None or load["cap"] is not None or "/" not in row["pin"] or row["pin"] not in after \
                or load["pin"] not in after:
            continue
        shift = (row["delay"] + load["delay"]) - (after[row["pin"]]["delay"] + after[load["pin"]]["delay"])
        moves.append((shift, "data", row["pin"]))
    moves.sort(reverse=True)
    chosen = [pin for _, _, pin in moves[:arguments.nets]]
    flow_nets = spef_nets(arguments.flow_spef, chosen)
    signoff_nets = spef_nets(arguments.signoff_spef, chosen)
    rows = []
    for shift, section, pin in moves[:arguments.nets]:
        if pin not in flow_nets or pin not in signoff_nets:
            raise ParseError(f"no net driven by {pin} in both SPEF files")
        one, two = flow_nets[pin], signoff_nets[pin]
        rows.append([section[:3], pin, f"{shift * 1000:+.1f}",
                     f"{one['total']:.2f}", f"{two['total']:.2f}", f"{one['coupling']:.2f}", f"{two['coupling']:.2f}",
                     f"{one['resistance']:.1f}", f"{two['resistance']:.1f}", f"{one['segments']}/{two['segments']}"])
    out.append(f"Nets of the worst path ({worst}) by the extraction's effect on driver and wire delay")
    out.append("(flow's Liberty and setup; capacitance in fF at the slow corner, resistance summed over the net's resistors)")
    out.append(table(["", "driver", "ps", "C flow", "C s-o", "Cc flow", "Cc s-o", "R flow", "R s-o", "resistors"], rows))
    out.append("")

    # Endpoints that sign-off reads worse than the flow
    flow_slacks = parse_slacks(f"{folder}/flow.slacks.tsv", 5)
    hold = signoff_slacks(arguments.signoff_hold)
    session_slacks = parse_slacks(f"{folder}/signoff.slacks.tsv", 5)
    checked = sum(1 for key in session_slacks if key in recorded and abs(session_slacks[key][0] - recorded[key][0]) > 0.001)
    out.append(f"Sign-off session against sign-off's own sta.tsv: {checked} of {len(session_slacks)} setup endpoints "
               "differ by more than 1 ps")
    for side, theirs, label in (("max", recorded, "setup, slow corner"), ("min", hold, "hold, fast corner")):
        common = [(theirs[key][0] - flow_slacks[key][0], key[1], flow_slacks[key][0], theirs[key][0])
                  for key in flow_slacks if key[0] == side and key in theirs]
        if not common:
            raise ParseError(f"no {label} endpoint is in both the flow's and sign-off's lists")
        worse = sorted(item for item in common if item[0] < 0)
        out.append("")
        out.append(f"{label}: {len(common)} endpoints in both, sign-off worse at {len(worse)}, "
                   f"by more than 10 ps at {sum(1 for item in worse if item[0] < -0.010)}, "
                   f"by more than 20 ps at {sum(1 for item in worse if item[0] < -0.020)}")
        nearest = sorted(common, key=lambda item: item[3])[:5]
        out.append(table(["endpoint", "flow", "sign-off", "difference"],
                         [[pin, f"{mine:.4f}", f"{yours:.4f}", f"{delta:+.4f}"] for delta, pin, mine, yours
                          in worse[:8] + [item for item in nearest if item not in worse[:8]]]))

    flow_limits = parse_limits(f"{folder}/flow.limits.tsv")
    signoff_limits = parse_limits(f"{folder}/signoff.limits.tsv")
    for kind, unit, scale in (("max_slew", "ns", 1.0), ("max_capacitance", "fF", 1000.0)):
        common = [(signoff_limits[kind][pin] - value, pin, value, signoff_limits[kind][pin])
                  for pin, value in flow_limits[kind].items() if pin in signoff_limits[kind]]
        worse = sorted((item for item in common if item[0] > 0), reverse=True)
        highest = sorted(common, key=lambda item: -item[3])[:4]
        out.append("")
        out.append(f"{kind} at the slow corner: {len(common)} pins in both, sign-off higher at {len(worse)}, "
                   f"by more than 5% at {sum(1 for item in worse if item[0] > 0.05 * item[2])}")
        out.append(table(["pin", f"flow {unit}", f"sign-off {unit}", "difference"],
                         [[pin, f"{mine * scale:.4f}", f"{yours * scale:.4f}", f"{delta * scale:+.4f}"]
                          for delta, pin, mine, yours in worse[:5] + [item for item in highest if item not in worse[:5]]]))

    hold_out, hold_lines = hold_tables(arguments, holds, hold_pins, hold, folder)
    with open(f"{arguments.out}/summary.txt", "w") as handle:
        handle.write("\n".join(out) + "\n")

    # Stage by stage
    lines = [f"Paths of {arguments.name} stage by stage, flow against sign-off, generated by scripts/timing_compare.py",
             "cap fF, slew and delay ns; lau launch clock and data, cap capture clock", ""]
    for group, pin in classes:
        lines.append(f"{group}: {paths['flow'][pin]['start']} -> {pin}, slack {paths['flow'][pin]['slack']:.4f} "
                     f"flow, {paths['signoff'][pin]['slack']:.4f} sign-off")
        lines.append(table(["", "pin", "cell", "cap", "slew", "delay", "s-o cap", "s-o slew", "s-o delay", "delay diff"],
                           stage_rows(paths["flow"][pin], paths["signoff"][pin])))
        lines.append("")
    with open(f"{arguments.out}/stages.txt", "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(out))

    with open(f"{arguments.out}/hold.txt", "w") as handle:
        handle.write("\n".join(hold_out) + "\n")
    with open(f"{arguments.out}/hold_stages.txt", "w") as handle:
        handle.write("\n".join(hold_lines))
    print()
    print("\n".join(hold_out))


def hold_tables(arguments, holds, pins, recorded, folder):
    """Hold at the SRAM inputs, fast corner: the steps, the cut resistance's share, components and stages."""
    out = [f"SRAM input hold of {arguments.name}, flow against sign-off, generated by scripts/timing_compare.py",
           "fast corner, functional mode, slacks in ns", ""]
    header = ["endpoint", "flow"] + [step[0].split(" (")[0] for step in STEPS] + ["sign-off", "recorded", "SPEF alone",
                                                                               "cut resistance", "left"]
    rows = []
    notable = []
    for pin in pins:
        slack = {session: holds[session][pin]["slack"] for session in HOLD_SESSIONS}
        record = recorded.get(("min", pin))
        steps = [(name, slack[b] - slack[a]) for name, a, b in STEPS + CUT_STEPS]
        steps.append(("left after the cut resistance", slack["signoff"] - slack["flow_cut_spef"]))
        rows.append([pin, f"{slack['flow']:.4f}"] + [f"{value:+.4f}" for _, value in steps[:len(STEPS)]]
                    + [f"{slack['signoff']:.4f}", "-" if record is None else f"{record[0]:.4f}",
                       f"{slack['signoff'] - slack['signoff_flow_spef']:+.4f}", f"{steps[len(STEPS)][1]:+.4f}",
                       f"{steps[-1][1]:+.4f}"])
        flow_parts = components(holds["flow"][pin], "hold time")
        signoff_parts = components(holds["signoff"][pin], "hold time")
        over = [f"{name.split(' (')[0]} {value * 1000:+.1f}" for name, value in steps if abs(value) > NOTABLE]
        over += [f"{key} {(signoff_parts[key] - flow_parts[key]) * 1000:+.1f}" for key in flow_parts
                 if key != "slack" and abs(signoff_parts[key] - flow_parts[key]) > NOTABLE]
        if over:
            notable.append(f"{pin}: " + ", ".join(over) + " ps")
    out.append(table(header, rows))
    out.append("")
    out.append("Steps as for setup. cut resistance: the flow's extraction again with the technology's cut resistances "
               "less the flow's. left: sign-off less that session.")
    out.append("")
    out.append(f"Steps, and components of sign-off less flow, over {NOTABLE * 1000:.0f} ps:" if notable
               else f"No step or component over {NOTABLE * 1000:.0f} ps.")
    out += [f"  {line}" for line in notable]
    out.append("")

    # Where the slack goes, endpoint by endpoint
    out.append("Components (ns): the flow, with the cut resistances, the flow's setup with sign-off's SPEF, sign-off")
    for pin in pins:
        parts = [components(holds[session][pin], "hold time")
                 for session in ("flow", "flow_cut_spef", "flow_signoff_spef", "signoff")]
        out.append("")
        out.append(f"{holds['flow'][pin]['start']} -> {pin}")
        out.append(table(["", "flow", "cut resistance", "sign-off SPEF", "sign-off", "sign-off less flow"],
                         [[key, f"{parts[0][key]:.4f}", f"{parts[1][key]:.4f}", f"{parts[2][key]:.4f}",
                           f"{parts[3][key]:.4f}", f"{parts[3][key] - parts[0][key]:+.4f}"] for key in parts[0]]))
    out.append("")

    # Sign-off's session against its own figures, and every SRAM input
    session = parse_slacks(f"{folder}/signoff.hold_slacks.tsv", 5)
    apart = sum(1 for key in session if key in recorded and abs(session[key][0] - recorded[key][0]) > 0.001)
    out.append(f"Sign-off session against sign-off's own sta.tsv: {apart} of {len(session)} hold endpoints "
               "differ by more than 1 ps")
    theirs = sram_hold(recorded)
    for name in ("flow", "flow_cut_spef"):
        mine = sram_hold(parse_slacks(f"{folder}/{name}.slacks.tsv", 5))
        common = sorted((theirs[pin] - mine[pin], pin, mine[pin], theirs[pin]) for pin in mine if pin in theirs)
        if not common:
            raise ParseError(f"no SRAM hold endpoint is in both {name}.slacks.tsv and sign-off's list")
        worse = [item for item in common if item[0] < 0]
        out.append("")
        out.append(f"SRAM inputs, {name} against sign-off: {len(common)} endpoints in both, sign-off worse at "
                   f"{len(worse)}, by more than 10 ps at {sum(1 for item in worse if item[0] < -0.010)}, "
                   f"by more than 20 ps at {sum(1 for item in worse if item[0] < -0.020)}; "
                   f"worst {min(mine.values()):.4f} against {min(theirs.values()):.4f}")
        nearest = sorted(common, key=lambda item: item[2])[:5]
        out.append(table(["endpoint", name, "sign-off", "difference"],
                         [[pin, f"{value:.4f}", f"{other:.4f}", f"{delta:+.4f}"] for delta, pin, value, other
                          in worse[:5] + [item for item in nearest if item not in worse[:5]]]))

    lines = [f"SRAM input hold paths of {arguments.name} stage by stage, flow against sign-off, generated by "
             "scripts/timing_compare.py", "cap fF, slew and delay ns; lau launch clock and data, cap capture clock", ""]
    for pin in pins:
        lines.append(f"{holds['flow'][pin]['start']} -> {pin}, slack {holds['flow'][pin]['slack']:.4f} flow, "
                     f"{holds['signoff'][pin]['slack']:.4f} sign-off")
        lines.append(table(["", "pin", "cell", "cap", "slew", "delay", "s-o cap", "s-o slew", "s-o delay", "delay diff"],
                           stage_rows(holds["flow"][pin], holds["signoff"][pin])))
        lines.append("")
    return out, lines


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        print(f"timing_compare: {error}", file=sys.stderr)
        sys.exit(1)
