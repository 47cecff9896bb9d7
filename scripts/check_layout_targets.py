#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.05
MIN_HALO_UM = 10.0
MIN_CHANNEL_UM = 100.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLK_CHAINS = 7
HCLK_CHAINS = 1
# Macro rows from the south, each with the orientation that turns its pins to the channel it faces
ROW_ORIENTATION = {"reference_low": "MX", "reference_high": "R0", "raw": "MX", "top": "R0"}
REQUIRED_ROWS = ("reference_low", "raw", "top")
SIDES = ("west", "east", "east_second")
DIE_AREA_GOAL = "die_area_um2"
NORTH_PREFIXES = ("sig_", "aln_", "map_")
WEST_PATTERNS = ("ahb_*", "clk", "hclk", "rst_n", "hresetn", "scan_*", "test_mode")
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = {"X": "A", "Y": "A", "GCLK": "CLK"}

failures = []


def fail(message):
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(paths):
    values = {}
    for path in paths:
        text = open(path).read()
        position = 0
        while True:
            match = re.compile(r"^set\s+(\w+)\s+", re.M).search(text, position)
            if not match:
                break
            start = match.end()
            if text[start] == "{":
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                value = text[start + 1:end]
                position = end + 1
            else:
                end = text.find("\n", start)
                value = text[start:end].split(";#")[0].strip()
                position = end
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            value = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
            values[match.group(1)] = value
    return values


def tcl_list(text):
    words = []
    position = 0
    while True:
        position = re.compile(r"\s*").match(text, position).end()
        if position >= len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise ValueError(f"unbalanced braces in '{text.strip()}'")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            match = re.compile(r"\S+").match(text, position)
            words.append(match.group(0))
            position = match.end()


# Rows from the south as (row, [(unit, side), ...]), and each unit's orientation
def read_macro_layout(settings):
    rows = []
    try:
        words = tcl_list(settings.get("macro_rows", ""))
        if not words or len(words) % 2:
            raise ValueError("not a list of rows and their banks")
        for name, body in zip(words[0::2], words[1::2]):
            units = tcl_list(body)
            if not units or len(units) % 2:
                raise ValueError(f"row {name} is not a list of banks and their sides")
            rows.append((name, list(zip(units[0::2], units[1::2]))))
    except ValueError as error:
        fail(f"settings: macro_rows is missing or unreadable, {error}")
        rows = []
    try:
        words = tcl_list(settings.get("macro_orientation", ""))
    except ValueError as error:
        fail(f"settings: macro_orientation is unreadable, {error}")
        words = []
    return rows, dict(zip(words[0::2], words[1::2]))


def check_settings(settings, layout):
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            fail(f"settings: {name} is missing or not a number")
            return None

    if number("target_utilization") not in (None, UTILIZATION):
        fail(f"settings: target_utilization is {settings['target_utilization']}, the target is {UTILIZATION}")
    if number("aspect_ratio") not in (None, ASPECT_RATIO):
        fail(f"settings: aspect_ratio is {settings['aspect_ratio']}, the target is {ASPECT_RATIO}")
    halo = number("macro_halo")
    if halo is not None and halo < MIN_HALO_UM:
        fail(f"settings: macro_halo is {halo} um, under {MIN_HALO_UM} um")
    for name in ("measurement_channel", "reference_channel"):
        height = number(name)
        if height is not None and height < MIN_CHANNEL_UM:
            fail(f"settings: {name} is {height} um, under {MIN_CHANNEL_UM} um")
    low, _, high = settings.get("signal_layers", "").partition("-")
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        fail(f"settings: signal_layers is '{settings.get('signal_layers')}', the signals need {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} at most")
    for name in ("north_pin_layer", "west_pin_layer"):
        if settings.get(name) not in SIGNAL_LAYERS:
            fail(f"settings: {name} is '{settings.get(name)}', not a signal layer")
    if number("clk_chains") not in (None, CLK_CHAINS):
        fail(f"settings: clk_chains is {settings['clk_chains']}, the target is {CLK_CHAINS}")
    if number("hclk_chains") not in (None, HCLK_CHAINS):
        fail(f"settings: hclk_chains is {settings['hclk_chains']}, the target is {HCLK_CHAINS}")

    # Macro rows
    rows, orientation = layout
    names = [name for name, _ in rows]
    for name in names:
        if name not in ROW_ORIENTATION:
            fail(f"settings: macro row {name} is none of {', '.join(ROW_ORIENTATION)}")
    for name in REQUIRED_ROWS:
        if rows and name not in names:
            fail(f"settings: macro_rows has no {name} row")
    known = [name for name in names if name in ROW_ORIENTATION]
    if known != [name for name in ROW_ORIENTATION if name in known]:
        fail(f"settings: macro_rows are {', '.join(known)}, the floorplan stacks {', '.join(ROW_ORIENTATION)} from the south")
    row_of = {}
    for name, units in rows:
        for unit, side in units:
            if side not in SIDES:
                fail(f"settings: {unit} stands flush with '{side}', none of {', '.join(SIDES)}")
            if unit in row_of:
                fail(f"settings: {unit} stands in rows {row_of[unit]} and {name}")
            row_of[unit] = name
        sides = [side for _, side in units]
        if sides.count("west") != 1 or sides.count("east") != 1 or sides.count("east_second") > 1:
            fail(f"settings: macro row {name} needs one bank flush west and one flush east")
    for unit in orientation:
        if rows and unit not in row_of:
            fail(f"settings: {unit} has an orientation but stands in no macro row")
    for name, units in rows:
        wanted = ROW_ORIENTATION.get(name)
        for unit, _ in units:
            if wanted and orientation.get(unit) != wanted:
                fail(f"settings: {unit} is {orientation.get(unit)}, the floorplan needs {wanted}")


# DEF
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for item in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        design["components"][plain(name)] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}

    for item in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        box = None
        if place and shape and place.group(4) in PIN_TURNS:
            x, y = int(place.group(2)), int(place.group(3))
            low_x, low_y, high_x, high_y = (int(v) for v in shape.groups())
            corners = [PIN_TURNS[place.group(4)](cx, cy) for cx, cy in ((low_x, low_y), (high_x, high_y))]
            box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        design["pins"][plain(name)] = {
            "net": plain(net), "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
            "box": box, "supply": "+ USE POWER" in rest or "+ USE GROUND" in rest,
        }

    for item in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        design["nets"][plain(name)] = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design["wires"].append((plain(name), layer))
    return design


def read_die_goal(path):
    if not path:
        return None
    try:
        with open(path, "rb") as limits:
            goals = tomllib.load(limits).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"limits: cannot read {path}: {error}")
        return None
    found = [goal.get("max") for goal in goals if goal.get("figure") == DIE_AREA_GOAL]
    if len(found) != 1 or not isinstance(found[0], (int, float)):
        fail(f"limits: {path} has no single {DIE_AREA_GOAL} goal with a maximum")
        return None
    return float(found[0]), path


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes["site " + name] = (float(width), float(height))
    return sizes


def inside(component, box, dbu):
    x, y = component["x"] / dbu, component["y"] / dbu
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# FLOORPLAN
def check_floorplan(design, sizes, settings, layout, routed, die_goal):
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = (v / dbu for v in design["die"])
    if not design["rows"]:
        fail("def: no rows")
        return None
    core_lx = min(r[0] for r in design["rows"]) / dbu
    core_ly = min(r[1] for r in design["rows"]) / dbu
    core_ux = max(r[2] for r in design["rows"]) / dbu
    row_height = sizes.get("site CoreSite", (0.48, 3.78))[1]
    core_uy = max(r[3] for r in design["rows"]) / dbu + row_height
    core_area = (core_ux - core_lx) * (core_uy - core_ly)

    aspect = (core_ux - core_lx) / (core_uy - core_ly)
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
        fail(f"floorplan: the core is {aspect:.3f}:1, the target is {ASPECT_RATIO}:1")

    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            fail(f"def: no size for {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = area / core_area
    # The target is the starting utilization; the routed layout adds the tree, repair and ECO cells. A derivative's
    # outline may plan its own, which its settings give
    target = UTILIZATION
    if "level_utilization_target" in settings:
        try:
            target = float(settings["level_utilization_target"])
        except ValueError:
            fail(f"settings: level_utilization_target is '{settings['level_utilization_target']}', not a number")
    if not routed and abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"floorplan: utilization {100 * utilization:.1f}%, the target is {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    print(f"core {core_ux - core_lx:.2f} x {core_uy - core_ly:.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.1f}%")

    # Die area
    die_area = (die_ux - die_lx) * (die_uy - die_ly)
    if die_goal is None:
        judged = "no goal given, not judged"
    else:
        goal, source = die_goal
        judged = f"goal {goal:.0f} um2 in {source}"
        if die_area > goal:
            fail(f"floorplan: die area {die_area:.0f} um2, over the goal of {goal:.0f} um2 in {source}")
    print(f"die {die_ux - die_lx:.2f} x {die_uy - die_ly:.2f} um, {die_area:.0f} um2, {judged}")

    # Macros
    rows, orientations = layout
    side_of = {unit: side for _, units in rows for unit, side in units}
    units_of = {name: [unit for unit, _ in units] for name, units in rows}
    macros = {}
    found = set()
    for name, component in design["components"].items():
        match = re.match(r"^(u_[a-z0-9]+)/u_macro$", name)
        if match and component["master"].startswith("RM_IHPSG13"):
            found.add(match.group(1))
            if component["master"] not in sizes:
                continue
            width, height = sizes[component["master"]]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (component["x"] / dbu, component["y"] / dbu,
                   (component["x"] + round(width * dbu)) / dbu, (component["y"] + round(height * dbu)) / dbu)
            macros[match.group(1)] = dict(component, box=box)
    for unit in side_of:
        if unit not in found:
            fail(f"macros: {unit}/u_macro is missing")
    for unit in sorted(found - set(side_of)):
        fail(f"macros: {unit} stands in no macro row of the settings")
    for unit, macro in macros.items():
        lx, ly, ux, uy = macro["box"]
        orientation = DEF_ORIENT.get(macro["orient"], macro["orient"])
        if unit in side_of and orientation != orientations.get(unit):
            fail(f"macros: {unit} is {orientation}, the floorplan needs {orientations.get(unit)}")
        if macro["status"] not in ("FIXED", "FIRM"):
            fail(f"macros: {unit} is {macro['status']}, not fixed")
        if lx < core_lx - 1e-6 or ly < core_ly - 1e-6 or ux > core_ux + 1e-6 or uy > core_uy + 1e-6:
            fail(f"macros: {unit} lies outside the core")
        if macro["x"] % 5 or macro["y"] % 5:
            fail(f"macros: {unit} is off the manufacturing grid")
        if side_of.get(unit) == "west" and abs(lx - core_lx) > 0.01:
            fail(f"macros: {unit} is not flush with the west core edge")
        if side_of.get(unit) == "east" and abs(ux - core_ux) > 0.01:
            fail(f"macros: {unit} is not flush with the east core edge")
        for other, other_macro in macros.items():
            if other < unit:
                olx, oly, oux, ouy = other_macro["box"]
                if lx < oux and olx < ux and ly < ouy and oly < uy:
                    fail(f"macros: {unit} and {other} overlap")
    if not side_of or not all(unit in macros for unit in side_of) or not all(row in units_of for row in REQUIRED_ROWS):
        return None
    halo = float(settings.get("macro_halo", "0"))
    for name, units in rows:
        east = [unit for unit, side in units if side == "east"]
        for unit, side in units:
            if side == "east_second" and east and abs(macros[east[0]]["box"][0] - macros[unit]["box"][2] - halo) > 0.01:
                fail(f"macros: {unit} does not stand one halo ({halo} um) west of {east[0]}")
    for unit in units_of["reference_low"]:
        if abs(macros[unit]["box"][1] - core_ly) > 0.01:
            fail(f"macros: {unit} is not flush with the south core edge")
    bottoms = []
    for name, units in rows:
        ys = {round(macros[unit]["box"][1], 3) for unit in units_of[name]}
        if len(ys) != 1:
            fail(f"macros: {', '.join(units_of[name])} do not share a bottom edge")
        bottoms.append(min(ys))
    if bottoms != sorted(bottoms):
        order = ", ".join("/".join(units_of[name]) for name, _ in rows)
        fail(f"macros: the rows are not in the order {order} from the south")

    # Channels and bands
    def row_bottom(name):
        return min(macros[unit]["box"][1] for unit in units_of[name])

    def row_top(name):
        return max(macros[unit]["box"][3] for unit in units_of[name])

    highest_reference = "reference_high" if "reference_high" in units_of else "reference_low"
    channels = []
    if "reference_high" in units_of:
        channels.append(("reference channel", row_bottom("reference_high") - row_top("reference_low")))
    channels.append(("measurement channel", row_bottom("top") - row_top("raw")))
    center = row_bottom("raw") - row_top(highest_reference)
    for label, height in channels:
        if height < MIN_CHANNEL_UM:
            fail(f"floorplan: {label} is {height:.2f} um, under {MIN_CHANNEL_UM} um")
    print(", ".join(f"{label} {height:.2f} um" for label, height in channels) + f", center band {center:.2f} um")

    # The top row's corridor, inside the halos, that the north pins stand over
    west_top = [macros[unit]["box"][2] for unit in units_of["top"] if side_of[unit] == "west"]
    east_top = [macros[unit]["box"][0] for unit in units_of["top"] if side_of[unit] != "west"]
    corridor = (max(west_top) + halo, min(east_top) - halo) if west_top and east_top else None

    # Halos: no standard cell within the halo of a macro
    halo = float(settings.get("macro_halo", MIN_HALO_UM))
    intruders = 0
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") or component["status"] == "UNPLACED":
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        cx, cy = component["x"] / dbu, component["y"] / dbu
        for unit, macro in macros.items():
            lx, ly, ux, uy = macro["box"]
            if cx < ux + halo - 1e-6 and lx - halo + 1e-6 < cx + width and cy < uy + halo - 1e-6 and ly - halo + 1e-6 < cy + height:
                intruders += 1
                if intruders <= 5:
                    fail(f"halo: {name} lies within {halo} um of {unit}")
    if intruders > 5:
        fail(f"halo: {intruders} cells lie within the macros' halos in all")

    # Revision B: the raw read mux stands in the measurement channel
    channel = (core_lx, row_top("raw"), core_ux, row_bottom("top"))
    mux_pattern = settings.get("raw_read_mux_cells", "u_resampler/u_raw_read_mux/*")
    mux_cells = [name for name in design["components"] if fnmatch.fnmatchcase(name, mux_pattern)]
    if not mux_cells:
        fail(f"revision B: no cell matches {mux_pattern}")
    outside = [name for name in mux_cells if not inside(design["components"][name], channel, dbu)]
    if outside:
        fail(f"revision B: {len(outside)} of {len(mux_cells)} raw read mux cells lie outside the measurement channel, such as {outside[0]}")

    return {"die": (die_lx, die_ly, die_ux, die_uy), "west_band": (row_top(highest_reference), row_bottom("raw")),
            "channel": channel, "corridor": corridor}


# PINS
def check_pins(design, north_order, floorplan):
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = (v / dbu for v in design["die"])
    north = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            fail(f"pins: {name} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"north": die_uy - y, "south": y - die_ly, "east": die_ux - x, "west": x - die_lx}
        side = min(distances, key=distances.get)
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pins: {name} is on {pin['layer']}, not a signal layer")
        if name.startswith(NORTH_PREFIXES):
            if side != "north":
                fail(f"pins: {name} is on the {side} edge, the streams need the north edge")
            else:
                north.append((x, name))
            if name not in north_order:
                fail(f"pins: {name} is not in the north pin list")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PATTERNS):
            if side != "west":
                fail(f"pins: {name} is on the {side} edge, it needs the west edge")
            elif floorplan and not floorplan["west_band"][0] <= y <= floorplan["west_band"][1]:
                fail(f"pins: {name} at y {y:.2f} um lies outside the center band's stretch of the west edge")
        else:
            fail(f"pins: {name} has no side in the targets")
    placed = [name for _, name in sorted(north)]
    listed = [name for name in north_order if name in placed]
    if placed != listed:
        first = next((i for i, (a, b) in enumerate(zip(placed, listed)) if a != b), min(len(placed), len(listed)))
        if first < min(len(placed), len(listed)):
            fail(f"pins: north order differs from the pin list at position {first}: {placed[first]} stands where {listed[first]} belongs")
        else:
            fail(f"pins: {len(placed)} north pins placed, {len(listed)} of them in the pin list")
    absent = [name for name in north_order if name not in design["pins"]]
    if absent:
        fail(f"pins: {len(absent)} names of the north pin list are not ports, such as {absent[0]}")

    # North pins over the top row's corridor
    corridor = floorplan.get("corridor") if floorplan else None
    if corridor and north:
        spans = []
        for _, name in sorted(north):
            box = design["pins"][name]["box"]
            if box is None:
                fail(f"pins: {name} has no shape that the check can read")
                continue
            spans.append((name, box[0] / dbu, box[2] / dbu))
        outside = [span for span in spans if span[1] < corridor[0] - 1e-6 or span[2] > corridor[1] + 1e-6]
        if outside:
            fail(f"pins: {len(outside)} north pins lie outside the top row's corridor (x {corridor[0]:.2f} to "
                 f"{corridor[1]:.2f} um), the westernmost {outside[0][0]} at x {outside[0][1]:.2f} to {outside[0][2]:.2f} um")
        if spans:
            print(f"north pins from x {min(s[1] for s in spans):.2f} to {max(s[2] for s in spans):.2f} um, "
                  f"the top row's corridor from {corridor[0]:.2f} to {corridor[1]:.2f} um")


# SCAN
def check_scan(design, settings, floorplan):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    first_stage = settings.get("synchronizer_first_stage", "*/first_stage*").replace("\\", "")

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in design["nets"][net] if pin in PASS_THROUGH and inst != "PIN"]
            if not drivers:
                return None
            inst, pin = drivers[0]
            net = net_of.get((inst, PASS_THROUGH[pin]))
        return None

    def scan_loads(net):
        # Registers whose scan input the net reaches, through the buffers, delay cells and inverters that repair put in
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    continue
                if pin == "SCD" and inst in flops:
                    found.append(inst)
                elif pin == "A" and components[inst]["master"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    pending.append(net_of.get((inst, "X")))
                elif pin == "A" and components[inst]["master"].startswith("sg13g2_inv"):
                    pending.append(net_of.get((inst, "Y")))
        return found, visited

    chains = []
    for index in range(CLK_CHAINS + HCLK_CHAINS):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in port_net or scan_out not in port_net:
            fail(f"scan: port {scan_in} or {scan_out} is missing")
            continue
        net = port_net[scan_in]
        chain = []
        while True:
            loads, reached = scan_loads(net)
            if port_net[scan_out] in reached and not loads:
                break
            if len(loads) != 1 or loads[0] in chain:
                fail(f"scan: chain {index} breaks after {len(chain)} registers at net {net}")
                chain = None
                break
            chain.append(loads[0])
            net = net_of.get((loads[0], "Q"))
            if net is None:
                fail(f"scan: chain {index} ends unconnected after {len(chain)} registers")
                chain = None
                break
        if chain is None:
            continue
        if not chain:
            fail(f"scan: chain {index} holds no register")
            continue
        clocks = {clock_of(inst) for inst in chain}
        if len(clocks) != 1:
            fail(f"scan: chain {index} mixes clocks {sorted(str(c) for c in clocks)}")
        if fnmatch.fnmatchcase(chain[-1], first_stage):
            fail(f"scan: chain {index} ends on the synchronizer first stage {chain[-1]}")
        chains.append((index, clocks.pop() if len(clocks) == 1 else None, chain))

    in_chains = {inst for _, _, chain in chains for inst in chain}
    if len(in_chains) != sum(len(chain) for _, _, chain in chains):
        fail("scan: a register stands in two chains")
    missing = flops - in_chains
    if chains and missing:
        fail(f"scan: {len(missing)} scan registers are in no chain, such as {sorted(missing)[0]}")
    by_clock = {}
    for _, clock, _ in chains:
        by_clock[clock] = by_clock.get(clock, 0) + 1
    if by_clock.get("clk", 0) != CLK_CHAINS or by_clock.get("hclk", 0) != HCLK_CHAINS:
        fail(f"scan: chains by clock are {by_clock}, the target is {CLK_CHAINS} on clk and {HCLK_CHAINS} on hclk")
    if floorplan and chains:
        dbu = design["dbu"]
        passing = [index for index, clock, chain in chains
                   if clock == "clk" and any(inside(components[inst], floorplan["channel"], dbu) for inst in chain)]
        if not passing:
            fail("revision B: no clk chain passes through the measurement channel")
        print(f"clk chains through the measurement channel: {passing}")
    for index, clock, chain in chains:
        print(f"scan chain {index} on {clock}: {len(chain)} registers")


# ROUTING LAYERS
def check_wires(design):
    supply_nets = {pin["net"] for pin in design["pins"].values() if pin["supply"]}
    for net, layer in design["wires"]:
        if net not in supply_nets and layer not in SIGNAL_LAYERS:
            fail(f"routing: signal net {net} has a wire on {layer}")
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True, help="flow settings; later files override earlier ones")
    parser.add_argument("--north", help="north pin list; default: the settings' north_pin_file")
    parser.add_argument("--routed", action="store_true", help="a routed layout: utilization is printed, not judged")
    parser.add_argument("--limits", help="sign-off limits whose die area goal the die must meet; default: the settings' "
                        "limits_file, and without either the die area is printed, not judged")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layout = read_macro_layout(settings)
    check_settings(settings, layout)
    die_goal = read_die_goal(arguments.limits or settings.get("limits_file"))
    north_file = arguments.north or settings.get("north_pin_file", "flow/north_pins.txt")
    north_order = [line.strip() for line in open(north_file) if line.strip()]

    design = read_def(arguments.def_file)
    masters = settings.get("macro_masters", "").split()
    lefs = [os.path.join(settings.get("platform_lef_dir", ""), "sg13g2_stdcell.lef")]
    lefs += [os.path.join(settings.get("sram_dir", ""), "lef", f"{master}.lef") for master in masters]
    sizes = read_sizes(lefs)

    floorplan = check_floorplan(design, sizes, settings, layout, arguments.routed, die_goal)
    check_pins(design, north_order, floorplan)
    check_scan(design, settings, floorplan)
    check_wires(design)

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"{len(failures)} target(s) missed in {arguments.def_file}")
        return 1
    print(f"all floorplan and scan targets met in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
