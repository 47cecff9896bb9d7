#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

from check_abstract import AbstractError, read_lef


def show(value):
    return format(value, "f")


# PLAN
# A derivative's own pin pitches and first north x, from its settings files (the last file that sets a name wins)
# or from the command line
PLAN_SETTINGS = {"north_pitch": "north_pin_pitch", "north_first_x": "north_pin_first_x", "west_pitch": "west_pin_pitch"}


def read_plan(settings_paths, given):
    values = {}
    for path in settings_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise AbstractError(f"cannot read {path}: {error.strerror}")
        for name, value in re.findall(r"^set (\w+) (\S+)", text, re.M):
            values[name] = (value, path)
    plan = {}
    for key, name in PLAN_SETTINGS.items():
        if given.get(key) is not None:
            value, source = given[key], "--" + key.replace("_", "-")
        elif name in values:
            value, source = values[name]
        else:
            raise AbstractError(f"no {name} in {', '.join(settings_paths) or 'the settings'} and no --"
                                f"{key.replace('_', '-')}")
        try:
            plan[key] = Decimal(value)
        except InvalidOperation:
            raise AbstractError(f"{name} from {source} is not a length in um: {value}")
        if plan[key] <= 0 and key != "north_first_x":
            raise AbstractError(f"{name} from {source} is not a pitch in um: {value}")
    return plan


def center(span):
    return (span[0] + span[1]) / 2


def width(span):
    return span[1] - span[0]


# EDGE PINS
# Each signal pin has one shape, on the north edge (its top on the outline) or on the west edge (its left side at 0)
def edge_pins(path, macro):
    height = macro["items"]["SIZE"][2]
    north, west, elsewhere = {}, {}, {}
    for name, pin in macro["pins"].items():
        if pin["items"].get("USE") in (("POWER",), ("GROUND",)):
            continue
        shapes = [shape for port in pin["ports"].elements() for shape in port]
        if len(shapes) != 1:
            raise AbstractError(f"{path}: pin {name} has {len(shapes)} shapes, the comparison reads one")
        layer, x_low, y_low, x_high, y_high = shapes[0]
        shape = {"layer": layer, "x": (x_low, x_high), "y": (y_low, y_high)}
        if y_high == height:
            north[name] = shape
        elif x_low == 0:
            west[name] = shape
        else:
            elsewhere[name] = shape
    return north, west, elsewhere


def order_failures(side, placed, reference):
    listed = [name for name in reference if name in placed]
    if placed == listed:
        return []
    first = next((i for i, (a, b) in enumerate(zip(placed, listed)) if a != b), min(len(placed), len(listed)))
    if first < min(len(placed), len(listed)):
        return [f"{side} order differs from release 1.2 at position {first}: {placed[first]} stands where "
                f"{listed[first]} belongs"]
    return [f"{side} pins: {len(placed)} here, {len(listed)} in release 1.2's order"]


# COMPARISON
# Without a plan the north pins keep release 1.2's x and pitch. With one they keep release 1.2's order and shape at
# the plan's pitch from the plan's first x, and the west pins release 1.2's order at the plan's pitch
def compare(reference, abstract, plan=None):
    failures = []
    reference_north, reference_west = reference["north"], reference["west"]
    pins = abstract["pins"]
    height = abstract["macro"]["items"]["SIZE"][2]
    signal = {name for name, pin in pins.items() if pin["items"].get("USE") not in (("POWER",), ("GROUND",))}
    for name in sorted(set(reference_north) | set(reference_west)):
        if name not in signal:
            failures.append(f"pin {name} missing")
    for name in sorted(signal - set(reference_north) - set(reference_west)):
        failures.append(f"pin {name} not in release 1.2")

    # North: order, pitch and x of release 1.2, on this outline's north edge
    north = {}
    for name, wanted in reference_north.items():
        shape = abstract["north"].get(name)
        if shape is None:
            off = abstract["west"].get(name) or abstract["elsewhere"].get(name)
            if off:
                failures.append(f"north pin {name} is off the north edge: top at {show(off['y'][1])} um, the edge at "
                                f"{show(height)}")
            continue
        if shape["layer"] != wanted["layer"]:
            failures.append(f"north pin {name} is on {shape['layer']}, {wanted['layer']} in release 1.2")
        if plan:
            if width(shape["x"]) != width(wanted["x"]):
                failures.append(f"north pin {name} is {show(width(shape['x']))} um wide, "
                                f"{show(width(wanted['x']))} in release 1.2")
        elif shape["x"] != wanted["x"]:
            failures.append(f"north pin {name} at x {show(shape['x'][0])} to {show(shape['x'][1])}, "
                            f"{show(wanted['x'][0])} to {show(wanted['x'][1])} in release 1.2")
        if shape["y"][1] - shape["y"][0] != wanted["y"][1] - wanted["y"][0]:
            failures.append(f"north pin {name} is {show(shape['y'][1] - shape['y'][0])} um deep, "
                            f"{show(wanted['y'][1] - wanted['y'][0])} in release 1.2")
        north[name] = shape
    reference_order = sorted(reference_north, key=lambda name: reference_north[name]["x"])
    placed = sorted(north, key=lambda name: north[name]["x"])
    order = order_failures("north", placed, reference_order)
    failures += order
    at_plan = 0
    if plan and placed:
        first_x = center(north[placed[0]]["x"])
        if first_x != plan["north_first_x"]:
            failures.append(f"north pin {placed[0]} centered at x {show(first_x)}, the plan's first x is "
                            f"{show(plan['north_first_x'])}")
        for index, name in enumerate(placed):
            at_plan += center(north[name]["x"]) == plan["north_first_x"] + index * plan["north_pitch"]
    if plan and not order:
        for first, second in zip(placed, placed[1:]):
            pitch = center(north[second]["x"]) - center(north[first]["x"])
            if pitch != plan["north_pitch"]:
                failures.append(f"north pitch from {first} to {second} is {pitch:.2f} um, the plan's is "
                                f"{show(plan['north_pitch'])}")
    elif not order:
        for first, second in zip(placed, placed[1:]):
            pitch = north[second]["x"][0] - north[first]["x"][0]
            wanted = reference_north[second]["x"][0] - reference_north[first]["x"][0]
            if pitch != wanted:
                failures.append(f"north pitch from {first} to {second} is {show(pitch)} um, {show(wanted)} in release 1.2")

    # West: order of release 1.2 on the west edge, at any height
    west = {}
    for name, wanted in reference_west.items():
        shape = abstract["west"].get(name)
        if shape is None:
            off = abstract["north"].get(name) or abstract["elsewhere"].get(name)
            if off:
                failures.append(f"west pin {name} is off the west edge: left side at x {show(off['x'][0])} um")
            continue
        if shape["layer"] != wanted["layer"] or shape["x"] != wanted["x"] or \
                shape["y"][1] - shape["y"][0] != wanted["y"][1] - wanted["y"][0]:
            failures.append(f"west pin {name} is a {shape['layer']} shape {show(shape['x'][1] - shape['x'][0])} by "
                            f"{show(shape['y'][1] - shape['y'][0])} um, not release 1.2's")
        west[name] = shape
    reference_order = sorted(reference_west, key=lambda name: reference_west[name]["y"])
    placed = sorted(west, key=lambda name: west[name]["y"])
    order = order_failures("west", placed, reference_order)
    failures += order

    # West pitch, from the top pin going south
    if plan:
        at_pitch = 0
        southward = placed[::-1]
        for upper, lower in zip(southward, southward[1:]):
            pitch = center(west[upper]["y"]) - center(west[lower]["y"])
            if pitch == plan["west_pitch"]:
                at_pitch += 1
            elif not order:
                failures.append(f"west pitch from {upper} to {lower} is {pitch:.2f} um, the plan's is "
                                f"{show(plan['west_pitch'])}")
        top = (southward[0], center(west[southward[0]]["y"])) if southward else None
        return failures, at_plan, len(west), (at_pitch, top)
    offsets = sorted({west[name]["y"][0] - reference_west[name]["y"][0] for name in west})
    at_x = sum(1 for name in north if north[name]["x"] == reference_north[name]["x"])
    return failures, at_x, len(west), offsets


def read(path):
    library, macro = read_lef(path)
    if "SIZE" not in macro["items"]:
        raise AbstractError(f"{path}: no SIZE")
    north, west, elsewhere = edge_pins(path, macro)
    return {"macro": macro, "pins": macro["pins"], "north": north, "west": west, "elsewhere": elsewhere}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="release 1.2's abstract")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--settings", action="append", default=[],
                        help="settings with the plan's north_pin_pitch, north_pin_first_x and west_pin_pitch")
    parser.add_argument("--north-pitch", help="um between north pin centers, over the settings")
    parser.add_argument("--north-first-x", help="um, center of the first north pin, over the settings")
    parser.add_argument("--west-pitch", help="um between west pin centers, over the settings")
    arguments = parser.parse_args()
    given = {"north_pitch": arguments.north_pitch, "north_first_x": arguments.north_first_x,
             "west_pitch": arguments.west_pitch}
    try:
        plan = None
        if arguments.settings or any(value is not None for value in given.values()):
            plan = read_plan(arguments.settings, given)
        reference = read(arguments.reference)
        if reference["elsewhere"]:
            name = sorted(reference["elsewhere"])[0]
            raise AbstractError(f"{arguments.reference}: pin {name} is on neither the north nor the west edge")
        abstract = read(arguments.abstract)
    except AbstractError as error:
        print(f"FAIL {error}")
        print(f"PINS FAIL {arguments.abstract}: not compared with {arguments.reference}")
        return 1

    failures, at_x, west, offsets = compare(reference, abstract, plan)
    for message in failures:
        print(f"FAIL {message}")
    size = abstract["macro"]["items"]["SIZE"]
    if plan:
        at_pitch, top = offsets
        verdict = "FAIL" if failures else "PASS"
        top_text = f", the top one {top[0]} centered at y {show(top[1])}" if top else ""
        print(f"PINS {verdict} {arguments.abstract}: {len(failures)} difference{'' if len(failures) == 1 else 's'}, "
              f"outline {show(size[0])} BY {show(size[2])}, {at_x} of {len(reference['north'])} north pins at the "
              f"plan's {show(plan['north_pitch'])} um pitch from x {show(plan['north_first_x'])}, {west} of "
              f"{len(reference['west'])} west pins on the west edge with {at_pitch} of {max(west - 1, 0)} steps at the "
              f"plan's {show(plan['west_pitch'])} um{top_text}; release 1.2's order and shapes; supply pins not "
              f"compared")
        return 1 if failures else 0
    moved = ", ".join(show(offset) for offset in offsets[:3]) + (" and more" if len(offsets) > 3 else "")
    verdict = "FAIL" if failures else "PASS"
    print(f"PINS {verdict} {arguments.abstract}: {len(failures)} difference{'' if len(failures) == 1 else 's'}, "
          f"outline {show(size[0])} BY {show(size[2])}, {at_x} of {len(reference['north'])} north pins at release "
          f"1.2's x, {west} of {len(reference['west'])} west pins on the west edge, moved by {moved or 'nothing'} um in "
          f"y; supply pins not compared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
