#!/usr/bin/env python3
import argparse
import re
import sys

REFERENCE_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
REFERENCE_HEIGHT = 336460            # the kit's abstract, in database units
BANK_WIDTH = 784480                  # the 512x64 and the 1024x64 alike
REFERENCE_UNITS = {"u_ref0": "u_ref01", "u_ref1": "u_ref23"}
DROPPED_UNITS = {"u_ref2", "u_ref3"}
HALO = 10000


def macro_unit(name):
    match = re.match(r"^(u_[a-z0-9]+)\\?/u_macro$", name)
    return match.group(1) if match else None


# A derivative-like placement made from revision A's: the two 1024-word macros take the south row, the rows above
# keep their distance from the north edge and the east edge, and the cells below the raw row are squeezed into the
# center band above the new reference row. Cells may overlap, which the layout targets do not judge
def derive(text, rows, sites):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    row_lines = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if units != 1000 or not row_lines:
        raise ValueError("no rows, or units other than 1000 per um")
    site = row_lines[0][0]
    step = int(row_lines[0][4])
    row_height = 3780
    core_lx = min(int(r[1]) for r in row_lines)
    core_ly = min(int(r[2]) for r in row_lines)
    core_ux = max(int(r[1]) + int(r[3]) * step for r in row_lines)
    core_uy = max(int(r[2]) for r in row_lines) + row_height
    new_ux = core_lx + sites * step
    new_uy = core_ly + rows * row_height
    shift_x = new_ux - core_ux
    shift_y = new_uy - core_uy

    macros = {}
    for name, master, x, y in re.findall(r"^\s+- (\S+) (RM_IHPSG13\S+) \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M):
        if macro_unit(name):
            macros[macro_unit(name)] = (master, int(x), int(y))
    raw_y = macros["u_raw0"][2]
    split_x = (macros["u_work"][1] + BANK_WIDTH + macros["u_map0"][1]) // 2
    old_low, old_high = core_ly, raw_y - HALO - row_height
    new_low = core_ly - (-(REFERENCE_HEIGHT + HALO) // row_height) * row_height
    new_high = core_ly + (raw_y + shift_y - HALO - row_height - core_ly) // row_height * row_height

    def place_cell(x, y):
        if x >= split_x:
            x += shift_x
        if y >= raw_y - HALO:
            return x, y + shift_y
        y = new_low + (y - old_low) * (new_high - new_low) / (old_high - old_low)
        y = core_ly + round((y - core_ly) / row_height) * row_height
        return x, int(min(max(y, new_low), new_high))

    # COMPONENTS
    def component(match):
        name, master, options, status, x, y, orient = match.groups()
        x, y = int(x), int(y)
        unit = macro_unit(name)
        if unit in DROPPED_UNITS:
            return ""
        if unit in REFERENCE_UNITS:
            x = core_lx if unit == "u_ref0" else new_ux - BANK_WIDTH
            return f"    - {REFERENCE_UNITS[unit]}\\/u_macro {REFERENCE_MASTER} + FIXED ( {x} {core_ly} ) FS ;\n"
        if unit:
            x, y = (x + shift_x if x >= split_x else x), y + shift_y
        else:
            x, y = place_cell(x, y)
        return f"    - {name} {master} {options}+ {status} ( {x} {y} ) {orient} ;\n"

    start = text.index("\nCOMPONENTS ") + 1
    end = text.index("\nEND COMPONENTS", start) + 1
    placed = len(re.findall(r"\+ (?:PLACED|FIXED|FIRM) \(", text[start:end]))
    body, moved = re.subn(r"^ +- (\S+) (\S+) ((?:\+ (?!PLACED|FIXED|FIRM)\S+ \S+ )*)\+ (PLACED|FIXED|FIRM) "
                          r"\( (-?\d+) (-?\d+) \) (\S+) ;\n", component, text[start:end], flags=re.M)
    if moved != placed:
        raise ValueError(f"{placed - moved} of {placed} placed components not read")
    count = len(re.findall(r"^ +- ", body, re.M))
    body = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", body, flags=re.M)
    text = text[:start] + body + text[end:]

    # PINS
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    body = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                  lambda m: f"+ {m.group(1)} ( {m.group(2)} {int(m.group(3)) + shift_y} )", text[start:end])
    text = text[:start] + body + text[end:]

    # DIE AND ROWS
    text = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2] + shift_x} {die[3] + shift_y} )", text, count=1)
    fresh = "".join(f"ROW ROW_{index} {site} {core_lx} {core_ly + index * row_height} {'FS' if index % 2 else 'N'} "
                    f"DO {sites} BY 1 STEP {step} 0 ;\n" for index in range(rows))
    first = re.search(r"^ROW ", text, re.M).start()
    text = re.sub(r"^ROW .*\n", "", text, flags=re.M)
    return text[:first] + fresh + text[first:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="revision A's placed layout")
    parser.add_argument("--rows", type=int, default=411)
    parser.add_argument("--sites", type=int, default=4364)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = derive(open(arguments.def_file).read(), arguments.rows, arguments.sites)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"derivative DEF: {error}")
        return 1
    command = " ".join(["python3"] + sys.argv)
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by '{command}', a test case of the layout targets, not a layout\n" + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
