#!/usr/bin/env python3
"""Reads a level's core period from its constraints, and writes the level's design file with it."""
import argparse
import json
import re
import sys

PERIOD_LINE = re.compile(r"^set core_period ([0-9]+(?:\.[0-9]+)?)\s*$")


def core_period_ps(level):
    path = f"constraints/{level}/core_clock.sdc"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"core_period: {error}")
    values = [float(match.group(1)) for match in map(PERIOD_LINE.match, lines) if match]
    if len(values) != 1:
        sys.exit(f"core_period: {path} sets core_period {len(values)} times, where it must set it once to a number")
    return values[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--design", nargs=2, metavar=("TEMPLATE", "OUT"),
                        help="write the design file with core_clk at the level's period")
    arguments = parser.parse_args()
    period_ns = round(core_period_ps(arguments.level) / 1000.0, 6)
    if not arguments.design:
        print(f"{period_ns:g}")
        return
    template, out = arguments.design
    design = json.load(open(template))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"core_period: {template} names core_clk {len(clocks)} times")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    with open(out, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
