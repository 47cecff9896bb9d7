#!/usr/bin/env python3
import argparse
import sys

from check_abstract import AbstractError, read_lef


def show(value):
    return format(value, "f")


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
def compare(reference, abstract):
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
        if shape["x"] != wanted["x"]:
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
    if not order:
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
    failures += order_failures("west", placed, reference_order)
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
    arguments = parser.parse_args()
    try:
        reference = read(arguments.reference)
        if reference["elsewhere"]:
            name = sorted(reference["elsewhere"])[0]
            raise AbstractError(f"{arguments.reference}: pin {name} is on neither the north nor the west edge")
        abstract = read(arguments.abstract)
    except AbstractError as error:
        print(f"FAIL {error}")
        print(f"PINS FAIL {arguments.abstract}: not compared with {arguments.reference}")
        return 1

    failures, at_x, west, offsets = compare(reference, abstract)
    for message in failures:
        print(f"FAIL {message}")
    size = abstract["macro"]["items"]["SIZE"]
    moved = ", ".join(show(offset) for offset in offsets[:3]) + (" and more" if len(offsets) > 3 else "")
    verdict = "FAIL" if failures else "PASS"
    print(f"PINS {verdict} {arguments.abstract}: {len(failures)} difference{'' if len(failures) == 1 else 's'}, "
          f"outline {show(size[0])} BY {show(size[2])}, {at_x} of {len(reference['north'])} north pins at release "
          f"1.2's x, {west} of {len(reference['west'])} west pins on the west edge, moved by {moved or 'nothing'} um in "
          f"y; supply pins not compared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
