#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout_targets import read_settings  # noqa: E402

CORNERS = ["slow", "typical", "fast"]
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODES = {"func": 0, "shift": 1}

failures = []


def fail(message):
    failures.append(message)


def near(a, b):
    return abs(a - b) < 0.0005


# NETLIST PORTS
def read_ports(path):
    text = open(path).read()
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"netlist: no ports in {path}")
    return ports


def read_die(path):
    text = open(path).read(200000)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return box[2] - box[0], box[3] - box[1]


# LEF ABSTRACT
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail(f"lef: no MACRO in {path}")
        return None
    body = macro.group(2)
    abstract = {"name": macro.group(1), "pins": {}, "obstructions": {}, "text": text}
    abstract["class"] = re.search(r"CLASS (\w+)", body).group(1)
    abstract["size"] = tuple(float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", body).groups())
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        abstract["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    for layer, box in shapes(obstruction.group(1) if obstruction else ""):
        abstract["obstructions"].setdefault(layer, []).append(box)
    return abstract


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def strap_rows(settings, height):
    pitch = float(settings["strap_pitch"])
    width = float(settings["strap_width"])
    spacing = float(settings["strap_spacing"])
    pairs = int(settings["strap_pairs"]) if "strap_pairs" in settings else int(height / pitch)
    first = math.floor((height - (pairs - 1) * pitch - 2 * width - spacing) / 2 + 0.5)
    return {
        "VDD": [first + pair * pitch for pair in range(pairs)],
        "VSS": [first + width + spacing + pair * pitch for pair in range(pairs)],
    }, width


def check_lef(abstract, ports, die, settings):
    if abstract["name"] != "saltation" or abstract["class"] != "BLOCK":
        fail(f"lef: macro {abstract['name']} of class {abstract['class']}, not the block saltation")
    if not (near(abstract["size"][0], die[0]) and near(abstract["size"][1], die[1])):
        fail(f"lef: size {abstract['size']} differs from the die {die}")
    width, height = abstract["size"]

    # Signal pins
    pin_layers = {settings["north_pin_layer"]: "north", settings["west_pin_layer"]: "west"}
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        fail(f"lef: port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        fail(f"lef: pin {name} is no port of the netlist")
    sides = {"north": 0, "west": 0}
    for name, pin in sorted(signals.items()):
        if name in ports and pin["direction"] != ports[name].upper():
            fail(f"lef: pin {name} is {pin['direction']}, the netlist has {ports[name]}")
        if not pin["shapes"]:
            fail(f"lef: pin {name} has no shape")
        for layer, box in pin["shapes"]:
            side = pin_layers.get(layer)
            if side is None:
                fail(f"lef: pin {name} is on {layer}, not a pin layer")
            elif side == "north" and not near(box[3], height) or side == "west" and not near(box[0], 0.0):
                fail(f"lef: pin {name} on {layer} does not reach the {side} edge")
            else:
                sides[side] += 1

    # Supply pins under the chip's straps
    rows, strap_width = strap_rows(settings, height)
    stripe_width = float(settings["topmetal1_width"])
    supply_counts = {}
    for name, use in SUPPLIES.items():
        pin = abstract["pins"].get(name)
        if pin is None or pin["use"] != use:
            fail(f"lef: no {use} pin {name}")
            continue
        covered = set()
        astray = []
        for layer, box in pin["shapes"]:
            if layer != "TopMetal1":
                fail(f"lef: {name} has a shape on {layer}, the supply pins are on TopMetal1")
                continue
            if not near(box[2] - box[0], stripe_width):
                fail(f"lef: {name} shape at x {box[0]} is {box[2] - box[0]:.2f} um wide, the stripes are {stripe_width}")
            bottom = [row for row in rows[name] if near(box[1], row) and near(box[3], row + strap_width)]
            if not bottom:
                astray.append(box)
            covered.update(bottom)
        if astray:
            fail(f"lef: {name} has {len(astray)} of {len(pin['shapes'])} shapes off the chip's straps, such as "
                 f"y {astray[0][1]} to {astray[0][3]} at x {astray[0][0]}")
        for row in sorted(set(rows[name]) - covered):
            fail(f"lef: {name} has no pin under the strap at y {row}")
        supply_counts[name] = len(pin["shapes"])
    if len(set(supply_counts.values())) > 1:
        fail(f"lef: the supplies have different pin counts {supply_counts}")

    # Obstructions
    for layer in OBSTRUCTED_LAYERS:
        whole = [box for box in abstract["obstructions"].get(layer, [])
                 if near(box[0], 0) and near(box[1], 0) and near(box[2], width) and near(box[3], height)]
        if not whole:
            fail(f"lef: {layer} is not obstructed over the whole block")
    for layer in CHIP_LAYERS:
        if re.search(rf"LAYER {layer} ;", abstract["text"]):
            fail(f"lef: the block has a shape on {layer}, which belongs to the chip")
    print(f"lef: {len(signals)} signal pins ({sides['north']} north shapes on {settings['north_pin_layer']}, "
          f"{sides['west']} west on {settings['west_pin_layer']}), supply pins {supply_counts} on TopMetal1 under "
          f"{len(rows['VDD'])} strap pairs, obstructions on {', '.join(sorted(abstract['obstructions']))}")


# LIBERTY
def read_liberty_pins(paths):
    # The timing models are read by OpenSTA, which also judges their syntax
    lines = []
    for corner, path in paths.items():
        lines.append(f"read_liberty {path}")
        lines.append(f"foreach pin [get_lib_pins saltation_{corner}/saltation/*] {{ "
                     f"puts \"PIN {corner} [get_name $pin] [get_property $pin direction] "
                     f"[get_property $pin is_register_clock]\" }}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", script.name], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        fail("liberty: OpenSTA could not read the timing models: " + (run.stdout + run.stderr).strip()[-400:])
    pins = {corner: {} for corner in paths}
    for corner, name, direction, clock in re.findall(r"^PIN (\S+) (\S+) (\S+) (\S+)$", run.stdout, re.M):
        pins[corner][name] = (direction, clock == "1")
    return pins


def clock_to_output(text):
    # Mean of the rise and fall tables of each output's arc from its clock
    delays = {}
    for name, body in re.findall(r'pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', text, re.S):
        if "direction : output;" not in body:
            continue
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            if "timing_type : rising_edge;" not in arc:
                continue
            values = [float(value) for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\((.*?)\);", arc, re.S)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)]
            if values:
                delays[name] = sum(values) / len(values)
                break
    return delays


def check_liberty(views, ports):
    paths = {corner: os.path.join(views, f"saltation_{corner}.lib") for corner in CORNERS}
    missing = [path for path in paths.values() if not os.path.exists(path)]
    for path in missing:
        fail(f"liberty: no {path}")
    if missing:
        return
    pins = read_liberty_pins(paths)
    counts = {}
    delays = {}
    for corner, path in paths.items():
        text = open(path).read()
        library = re.search(r"^library\s*\(\s*\"?(\w+)", text, re.M)
        if not library or library.group(1) != f"saltation_{corner}":
            fail(f"liberty: {path} holds library {library.group(1) if library else None}, not saltation_{corner}")
        bits = {name: value for name, value in pins[corner].items()
                if not any(other.startswith(name + "[") for other in pins[corner])}
        for name in sorted(set(ports) - set(bits)):
            fail(f"liberty {corner}: port {name} has no pin")
        for name in sorted(set(bits) - set(ports)):
            fail(f"liberty {corner}: pin {name} is no port of the netlist")
        for name, (direction, _) in bits.items():
            if name in ports and direction != ports[name]:
                fail(f"liberty {corner}: pin {name} is {direction}, the netlist has {ports[name]}")
        for clock in ("clk", "hclk"):
            if not bits.get(clock, (None, False))[1]:
                fail(f"liberty {corner}: {clock} is not a register clock")
        counts[corner] = tuple(len(re.findall(rf"timing_type : {kind};", text))
                               for kind in ("setup_rising", "hold_rising", "rising_edge"))
        if 0 in counts[corner]:
            fail(f"liberty {corner}: setup, hold and clock-to-output arcs {counts[corner]}, one kind is missing")
        delays[corner] = clock_to_output(text)
    if len(set(counts.values())) > 1:
        fail(f"liberty: the corners have different arcs (setup, hold, clock to output) {counts}")

    # A model written with another corner loaded takes that corner's delays
    outputs = set(delays["slow"]) & set(delays["typical"]) & set(delays["fast"])
    if not outputs:
        fail("liberty: no clock-to-output arc to compare between corners")
    for name in sorted(outputs):
        slow, typical, fast = (delays[corner][name] for corner in CORNERS)
        if not slow > typical > fast:
            fail(f"liberty: clock to {name} is {slow:.3f}, {typical:.3f} and {fast:.3f} ns at the slow, typical "
                 f"and fast corners, not in that order")
            break
    worst = {corner: max(delays[corner].values(), default=0.0) for corner in CORNERS}
    print(f"liberty: {len(bits)} pins in each corner, arcs (setup, hold, clock to output) {counts['slow']}, "
          f"slowest mean clock to output {worst['slow']:.3f} / {worst['typical']:.3f} / {worst['fast']:.3f} ns")


# PARASITICS AND CONSTRAINTS
def check_spef(views, settings):
    words = settings["corner_capacitance"].split()
    scales = dict(zip(words[0::2], words[1::2]))
    for corner in CORNERS:
        path = os.path.join(views, f"saltation_{corner}.spef")
        if not os.path.exists(path):
            fail(f"spef: no {path}")
            continue
        with open(path) as spef:
            head = spef.read(4000)
        design = re.search(r'^\*DESIGN\s+"?(\w+)', head, re.M)
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", head, re.M)
        if not design or design.group(1) != "saltation":
            fail(f"spef {corner}: design is {design.group(1) if design else None}, not saltation")
        if not unit or float(unit.group(1)) != float(scales[corner]):
            fail(f"spef {corner}: capacitance unit {unit.group(1) if unit else None} pF, the corner scales by {scales[corner]}")
    print(f"spef: {', '.join(f'{corner} x{scales[corner]}' for corner in CORNERS)}")


def check_sdc(views, ports):
    for mode, scan in MODES.items():
        path = os.path.join(views, f"saltation_{mode}.sdc")
        if not os.path.exists(path):
            fail(f"sdc: no {path}")
            continue
        text = open(path).read()
        for clock in ("clk", "hclk"):
            if not re.search(rf"^create_clock -name {clock} .*\[get_ports \{{{clock}\}}\]", text, re.M):
                fail(f"sdc {mode}: no clock {clock} on its port")
        for port in ("scan_en", "test_mode"):
            if not re.search(rf"^set_case_analysis {scan} \[get_ports \{{{port}\}}\]", text, re.M):
                fail(f"sdc {mode}: {port} is not held at {scan}")
        budgets = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]$", text, re.M))
        unbudgeted = sorted(name for name in ports if name not in budgets
                            and name not in ("clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"))
        if unbudgeted:
            fail(f"sdc {mode}: {len(unbudgeted)} ports without a delay, such as {unbudgeted[0]}")
    print(f"sdc: {', '.join(MODES)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of one revision's views")
    parser.add_argument("--def", dest="def_file", required=True, help="that revision's final DEF")
    parser.add_argument("--settings", action="append", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    views = arguments.views
    for name in ("saltation.gds", "saltation.lef", "saltation.v", "saltation_powered.v"):
        path = os.path.join(views, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail(f"views: no {path}")
    if failures:
        for message in failures:
            print(f"FAIL {message}")
        return 1

    ports = read_ports(os.path.join(views, "saltation.v"))
    die = read_die(arguments.def_file)
    abstract = read_lef(os.path.join(views, "saltation.lef"))
    if abstract:
        check_lef(abstract, ports, die, settings)
    check_liberty(views, ports)
    check_spef(views, settings)
    check_sdc(views, ports)

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"{len(failures)} fault(s) in the views in {views}")
        return 1
    print(f"views in {views} agree with the netlist's {len(ports)} ports, the die and the strap pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
