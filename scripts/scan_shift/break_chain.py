import argparse
import random
import re
import sys

SCAN_DATA = re.compile(r"^(\s*\.SCD\()(.*)(\)\s*,?\s*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan fault in it.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap", "stuck"], required=True,
                        help="swap: two registers exchange their scan inputs; stuck: one scan input is tied low")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    scan_lines = [number for number, line in enumerate(lines) if SCAN_DATA.match(line)]
    if len(scan_lines) < 2:
        sys.exit(f"{arguments.netlist}: fewer than two scan inputs")

    # Scan inputs driven by a port are left alone, so the fault sits inside a chain
    inner = [number for number in scan_lines if "scan_in" not in lines[number]]
    picker = random.Random(arguments.seed)

    if arguments.fault == "swap":
        first, second = picker.sample(inner, 2)
        first_match = SCAN_DATA.match(lines[first])
        second_match = SCAN_DATA.match(lines[second])
        lines[first] = first_match.group(1) + second_match.group(2) + first_match.group(3)
        lines[second] = second_match.group(1) + first_match.group(2) + second_match.group(3)
        print(f"swapped the scan inputs {first_match.group(2)} (line {first + 1}) "
              f"and {second_match.group(2)} (line {second + 1})")
    else:
        line = picker.choice(inner)
        match = SCAN_DATA.match(lines[line])
        lines[line] = match.group(1) + "1'b0" + match.group(3)
        print(f"tied the scan input {match.group(2)} (line {line + 1}) low")

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
