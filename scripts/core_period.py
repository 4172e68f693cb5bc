#!/usr/bin/env python3
"""Reads a level's core period from its constraints, and writes the level's design file with it."""
import argparse
import json
import os
import re
import sys

PERIOD_LINE = re.compile(r"^set core_period ([0-9]+(?:\.[0-9]+)?)\s*$")


LEVELS = ("crp_face", "crp_top")


def written_period_ps(constraints, level):
    path = f"{constraints}/{level}/core_clock.sdc"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"core_period: {error}")
    values = [float(match.group(1)) for match in map(PERIOD_LINE.match, lines) if match]
    if len(values) != 1:
        sys.exit(f"core_period: {path} sets core_period {len(values)} times, where it must set it once to a number")
    return values[0]


# The levels of one grade share one period, and CORE_PERIOD_PS, which the constraints also take, overrides both.
def core_period_ps(constraints, level):
    periods = {name: written_period_ps(constraints, name) for name in LEVELS}
    if len(set(periods.values())) != 1:
        sys.exit("core_period: the levels set different core periods: "
                 + ", ".join(f"{name} {value:g} ps" for name, value in periods.items()))
    override = os.environ.get("CORE_PERIOD_PS", "")
    if override:
        try:
            return float(override)
        except ValueError:
            sys.exit(f"core_period: CORE_PERIOD_PS is {override!r}, not a number")
    return periods[level]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--constraints", default="constraints", help="the folder of the levels' constraints")
    parser.add_argument("--design", nargs=2, metavar=("TEMPLATE", "OUT"),
                        help="write the design file with core_clk at the level's period")
    arguments = parser.parse_args()
    period_ns = round(core_period_ps(arguments.constraints, arguments.level) / 1000.0, 6)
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
