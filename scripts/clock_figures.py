#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
CLK_SPREAD_NS = 0.30      # clk register spread at the slow corner, in each mode
JUDGED_CORNER = "slow"
JUDGED_MODES = ("func", "shift")
CORNER_ORDER = {"slow": 0, "typ": 1, "fast": 2}


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} ends before its last line, so its session did not finish")
    fields = lines[0].split()
    if len(fields) != 3 or fields[0] != "session":
        raise ValueError(f"{path}: no session line")
    session = {"mode": fields[1], "corner": fields[2], "register": {}, "sram": {}}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("register", "sram"):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        kind, clock, pin, arrival, level = fields
        session[kind].setdefault(clock, []).append((pin, float(arrival), int(level)))
    for clock in ("clk", "hclk"):
        if not session["register"].get(clock):
            raise ValueError(f"{path}: no {clock} registers")
    if not session["sram"].get("clk"):
        raise ValueError(f"{path}: no SRAM clock pins")
    return session


def setting(paths, name, none_allowed=False):
    # A target of the level from its settings, the last file that sets it winning
    value = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ValueError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^set " + name + r"\s+([0-9.]+|none)\b", text, re.M):
            value = match.group(1)
    if value == "none" and none_allowed:
        return None
    if value is None or value == "none":
        raise ValueError(f"no {name} in " + ", ".join(paths))
    return float(value)


def summary(sinks):
    arrivals = [arrival for _, arrival, _ in sinks]
    levels = [level for _, _, level in sinks]
    return {
        "count": len(sinks),
        "min": min(arrivals),
        "mean": sum(arrivals) / len(arrivals),
        "max": max(arrivals),
        "spread": max(arrivals) - min(arrivals),
        "levels": (min(levels), max(levels)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout named in the table's title")
    parser.add_argument("--table", required=True)
    parser.add_argument("--settings", action="append", required=True, help="flow settings; later files override earlier ones")
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    try:
        sram_floor = setting(arguments.settings, "sram_clock_ahead_min")
        levels_max = int(setting(arguments.settings, "clock_levels_max"))
        insertion_target = setting(arguments.settings, "clock_insertion_target", none_allowed=True)
        sessions = [read_session(path) for path in arguments.sessions]
    except ValueError as error:
        print(f"CLOCK FIGURES FAIL: {error}")
        return 1
    sessions.sort(key=lambda session: (session["mode"], CORNER_ORDER.get(session["corner"], 9)))

    # TABLE
    rows = []
    misses = []
    judged = set()
    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        registers = {clock: summary(sinks) for clock, sinks in sorted(session["register"].items())}
        for clock, figures in registers.items():
            rows.append([mode, corner, clock, str(figures["count"]), f"{figures['min']:.3f}", f"{figures['mean']:.3f}",
                         f"{figures['max']:.3f}", f"{figures['spread']:.3f}", "%d-%d" % figures["levels"]])
        sram = session["sram"]["clk"]
        offsets = [registers["clk"]["mean"] - arrival for _, arrival, _ in sram]
        sram_levels = [level for _, _, level in sram]
        rows.append([mode, corner, "clk SRAM", str(len(sram)), f"{min(offsets):.3f}", f"{sum(offsets) / len(offsets):.3f}",
                     f"{max(offsets):.3f}", "", "%d-%d" % (min(sram_levels), max(sram_levels))])

        # Targets
        if corner != JUDGED_CORNER:
            continue
        judged.add(mode)
        spread = registers["clk"]["spread"]
        if spread > CLK_SPREAD_NS:
            misses.append(f"{mode} {corner}: clk register spread {spread:.3f} ns, over {CLK_SPREAD_NS:.2f} ns")
        mean = registers["clk"]["mean"]
        if insertion_target is not None and mean > insertion_target:
            misses.append(f"{mode} {corner}: clk register mean insertion {mean:.3f} ns, over {insertion_target:.2f} ns")
        deepest = registers["clk"]["levels"][1]
        if deepest > levels_max:
            misses.append(f"{mode} {corner}: clk register levels up to {deepest}, over {levels_max}")
        for (pin, arrival, _), offset in zip(sram, offsets):
            if offset < sram_floor:
                misses.append(f"{mode} {corner}: {pin} {offset:.3f} ns ahead of the clk register mean, under {sram_floor:.2f} ns")
    for mode in JUDGED_MODES:
        if mode not in judged:
            misses.append(f"{mode} {JUDGED_CORNER}: no figures")

    head = ["mode", "corner", "clock", "sinks", "min", "mean", "max", "spread", "levels"]
    widths = [max(len(row[index]) for row in rows + [head]) for index in range(len(head))]
    text = [
        f"Clock tree figures of {arguments.layout}, generated by scripts/clock_figures.py",
        "",
        "Register rows: clock arrival (insertion delay) at the register clock pins, midway between early and late, in ns.",
        "SRAM rows: how far each SRAM clock pin is ahead of the clk register mean, in ns.",
        "Levels: buffers, inverters, delay cells and clock gates from the clock port.",
        "",
        "  ".join(name.ljust(width) for name, width in zip(head, widths)).rstrip(),
    ]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text.append("")
    insertion = "no insertion target" if insertion_target is None else f"clk mean insertion at most {insertion_target:.2f} ns"
    text.append(f"Targets at the {JUDGED_CORNER} corner: clk spread at most {CLK_SPREAD_NS:.2f} ns, {insertion}, "
                f"SRAM clock pins at least {sram_floor:.2f} ns ahead, at most {levels_max} levels to a clk register")
    text += [f"missed: {miss}" for miss in misses] or ["all met"]
    with open(arguments.table, "w") as channel:
        channel.write("\n".join(text) + "\n")
    print("\n".join(text))

    if misses:
        print(f"CLOCK FIGURES FAIL: {len(misses)} targets missed")
        return 1
    print("CLOCK FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
