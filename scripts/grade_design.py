#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="revision A's design file")
    parser.add_argument("--period", type=float, required=True, help="core clock period of the grade, in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    # CORE CLOCK
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{arguments.design}: {len(clocks)} clk entries, expected one")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period

    # BENCH RUNS AT THE GRADE'S PERIOD
    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        raise SystemExit(f"{arguments.design}: no bench runs, or a run that sets its own period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period:g}" for run in runs]

    with open(arguments.out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
