#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

LIBRARY_ITEMS = ["VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE MICRONS"]
MACRO_ITEMS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
PIN_ITEMS = ["DIRECTION", "USE", "SHAPE"]


class AbstractError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise AbstractError(f"{where}: '{text}' is not a number")


def show(values):
    return " ".join(format(value, "f") if isinstance(value, Decimal) else value for value in values)


def statement(words, where):
    if len(words) < 2 or words[-1] != ";":
        raise AbstractError(f"{where}: cannot parse '{' '.join(words)}'")
    return words[:-1]


# LEF READER
# Every line must be understood. A shape or statement that the comparison cannot judge fails the check, because
# passing over it could hide a difference in the footprint
def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    library = {}
    macros = []
    context = "library"
    macro = pin = port = None
    ended = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise AbstractError(f"{where}: cannot parse '{line.strip()}' after END LIBRARY")
        keyword = words[0]

        if context == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                library[keyword] = tuple(statement(words, where)[1:])
            elif words == ["UNITS"]:
                context = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "items": {}, "pins": {}, "obs": Counter()}
                macros.append(macro)
                context = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise AbstractError(f"{where}: cannot parse '{line.strip()}'")

        elif context == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                library["DATABASE MICRONS"] = tuple(statement(words, where)[2:])
            elif words == ["END", "UNITS"]:
                context = "library"
            else:
                raise AbstractError(f"{where}: cannot parse '{line.strip()}'")

        elif context == "macro":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                macro["items"][keyword] = tuple(statement(words, where)[1:])
            elif keyword == "ORIGIN":
                values = statement(words, where)[1:]
                if len(values) != 2:
                    raise AbstractError(f"{where}: cannot parse '{line.strip()}'")
                macro["items"][keyword] = tuple(number(value, where) for value in values)
            elif keyword == "SIZE":
                values = statement(words, where)[1:]
                if len(values) != 3 or values[1] != "BY":
                    raise AbstractError(f"{where}: cannot parse '{line.strip()}'")
                macro["items"][keyword] = (number(values[0], where), "BY", number(values[2], where))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise AbstractError(f"{where}: pin {words[1]} appears twice")
                pin = {"name": words[1], "items": {}, "ports": Counter(), "antenna": []}
                macro["pins"][words[1]] = pin
                context = "pin"
            elif words == ["OBS"]:
                layer = None
                context = "obs"
            elif words == ["END", macro["name"]]:
                context = "library"
            else:
                raise AbstractError(f"{where}: cannot parse '{line.strip()}'")

        elif context == "pin":
            if keyword in PIN_ITEMS:
                pin["items"][keyword] = tuple(statement(words, where)[1:])
            elif keyword.startswith("ANTENNA"):
                pin["antenna"].append(tuple(statement(words, where)))
            elif words == ["PORT"]:
                port = []
                layer = None
                context = "port"
            elif words == ["END", pin["name"]]:
                context = "macro"
            else:
                raise AbstractError(f"{where}: cannot parse '{line.strip()}'")

        elif context in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                rect = (layer,) + tuple(number(value, where) for value in words[1:5])
                if context == "port":
                    port.append(rect)
                else:
                    macro["obs"][rect] += 1
            elif words == ["END"]:
                if context == "port":
                    pin["ports"][tuple(sorted(port))] += 1
                    context = "pin"
                else:
                    context = "macro"
            else:
                raise AbstractError(f"{where}: cannot parse '{line.strip()}'")

    if not ended:
        raise AbstractError(f"{path} ends inside {context} before END LIBRARY")
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    return library, macros[0]


# COMPARISON
def compare(reference, abstract):
    failures = []
    reference_library, reference_macro = reference
    library, macro = abstract
    for item in LIBRARY_ITEMS:
        if library.get(item) != reference_library.get(item):
            failures.append(f"{item} is {show(library.get(item, ('none',)))}, "
                            f"{show(reference_library.get(item, ('none',)))} in the reference")
    if macro["name"] != reference_macro["name"]:
        failures.append(f"MACRO is {macro['name']}, {reference_macro['name']} in the reference")
    outline_equal = True
    for item in MACRO_ITEMS:
        if macro["items"].get(item) != reference_macro["items"].get(item):
            outline_equal = False
            failures.append(f"{item} is {show(macro['items'].get(item, ('none',)))}, "
                            f"{show(reference_macro['items'].get(item, ('none',)))} in the reference")

    pins = macro["pins"]
    reference_pins = reference_macro["pins"]
    equal = 0
    antenna_differs = 0
    for name, reference_pin in reference_pins.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"pin {name} missing")
            continue
        same = True
        for item in PIN_ITEMS:
            if pin["items"].get(item) != reference_pin["items"].get(item):
                failures.append(f"pin {name} {item} is {show(pin['items'].get(item, ('none',)))}, "
                                f"{show(reference_pin['items'].get(item, ('none',)))} in the reference")
                same = False
        if pin["ports"] != reference_pin["ports"]:
            gone = sorted((reference_pin["ports"] - pin["ports"]).elements())
            new = sorted((pin["ports"] - reference_pin["ports"]).elements())
            first_gone = "; ".join(show(shape) for shape in gone[0]) if gone else "nothing"
            first_new = "; ".join(show(shape) for shape in new[0]) if new else "nothing"
            failures.append(f"pin {name} moved or reshaped: {len(gone)} of {sum(reference_pin['ports'].values())} "
                            f"ports differ, {first_gone} in the reference, {first_new} here")
            same = False
        if sorted(pin["antenna"]) != sorted(reference_pin["antenna"]):
            antenna_differs += 1
        equal += same
    extra = sorted(set(pins) - set(reference_pins))
    for name in extra:
        failures.append(f"pin {name} not in the reference")
    missing = len(set(reference_pins) - set(pins))
    return failures, outline_equal, equal, missing, len(extra), antenna_differs, macro["obs"] == reference_macro["obs"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--abstract", required=True)
    arguments = parser.parse_args()
    try:
        reference = read_lef(arguments.reference)
        abstract = read_lef(arguments.abstract)
    except AbstractError as error:
        print(f"FAIL {error}")
        print(f"ABSTRACT FAIL {arguments.abstract}: not compared with {arguments.reference}")
        return 1

    failures, outline_equal, equal, missing, extra, antenna_differs, obs_equal = compare(reference, abstract)
    for message in failures:
        print(f"FAIL {message}")
    # The obstructions and antenna figures describe the wiring inside the block, which differs from grade to grade,
    # so they are reported but not judged
    supply = sum(1 for pin in reference[1]["pins"].values() if pin["items"].get("USE") in (("POWER",), ("GROUND",)))
    total = len(reference[1]["pins"])
    verdict = "FAIL" if failures else "PASS"
    differences = f"{len(failures)} difference" + ("" if len(failures) == 1 else "s")
    print(f"ABSTRACT {verdict} {arguments.abstract}: {differences}, outline "
          f"{'equal' if outline_equal else 'different'}, {equal} of {total} pins equal "
          f"({supply} supply), {missing} missing, {extra} extra; OBS {'equal' if obs_equal else 'different'} and "
          f"antenna figures of {antenna_differs} pins different, not judged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
