#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys

COLUMNS = ["head", "buffers", "mode", "corner", "slack", "start", "source", "end", "launch", "capture", "skew", "chain",
           "chain_delay"]
MODES = ["FUNC_HI", "FUNC_LO", "SHIFT"]


def fail(text):
    raise SystemExit(f"hold_groups: {text}")


def group_of(name, source=None):
    """A register's group: its hierarchy and the first word of its own name, with indices dropped."""
    if re.match(r"^u_face\d+$", name):
        pin = source.split("/", 1)[1] if source and "/" in source else "outputs"
        return f"face pin {bus_of(pin)}"
    if "/" in name:
        return f"face pin {bus_of(name.split('/', 1)[1])}"
    if "." not in name and "$" not in name:
        return f"port {bus_of(name)}"
    parts = re.sub(r"\[\d+\]", "[n]", re.sub(r"\$.*$", "", name)).split(".")
    leaf = re.sub(r"_.*$", "_*", re.sub(r"(\[n\])+$", "", parts[-1]))
    return ".".join(parts[:-1] + [leaf])


def bus_of(pin):
    return re.sub(r"\[.*$", "", pin)


def read(path):
    heads = collections.defaultdict(dict)
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} starts with {header}, not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields")
            entry = dict(zip(COLUMNS, row))
            heads[entry["head"]][(entry["mode"], entry["corner"])] = entry
    if not heads:
        fail(f"{path} holds no chain")
    return heads


def needing_modes(paths, corner):
    slacks = {mode: float(paths[(mode, corner)]["slack"]) for mode in MODES
              if (mode, corner) in paths and paths[(mode, corner)]["slack"] != "-"}
    if not slacks:
        return None, []
    worst = min(slacks.values())
    return worst, [mode for mode in MODES if mode in slacks and slacks[mode] - worst < 0.05]


def summarize(level, heads, corner, other, margin):
    groups = collections.defaultdict(lambda: {"chains": 0, "buffers": 0, "modes": collections.Counter(), "slack": [],
                                              "launch": [], "capture": [], "skew": [], "other_skew": [], "delay": [],
                                              "spare": 0})
    unchecked = 0
    for head, paths in heads.items():
        worst, modes = needing_modes(paths, corner)
        buffers = int(next(iter(paths.values()))["buffers"])
        if worst is None:
            unchecked += buffers
            key = (level, "no hold path", "-")
            groups[key]["chains"] += 1
            groups[key]["buffers"] += buffers
            continue
        path = paths[(modes[0], corner)]
        group = groups[(level, group_of(path["start"], path["source"]), group_of(path["end"]))]
        group["chains"] += 1
        group["buffers"] += buffers
        group["modes"][" and ".join(modes) if len(modes) < len(MODES) else "all modes"] += buffers
        group["slack"].append(worst)
        group["launch"].append(float(path["launch"]))
        group["capture"].append(float(path["capture"]))
        group["skew"].append(float(path["skew"]))
        delay_each = float(path["chain_delay"]) / int(path["chain"]) if int(path["chain"]) else 0.0
        group["delay"].append(float(path["chain_delay"]))
        # Buffers that the worst mode's slack could lose while keeping the margin
        if delay_each > 0:
            group["spare"] += min(buffers, max(0, int((worst - margin) // delay_each)))
        if other and (modes[0], other) in paths and paths[(modes[0], other)]["skew"] != "-":
            group["other_skew"].append(float(paths[(modes[0], other)]["skew"]))
    return groups, unchecked


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", metavar="LEVEL=TSV", help="the hold paths that scripts/hold_paths.tcl wrote")
    parser.add_argument("--corner", default="FF", help="the corner that judges hold")
    parser.add_argument("--other", default="SS", help="the corner whose skew is shown beside")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair, in ps")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()

    print(f"Made by scripts/hold_groups.py from {', '.join(item.partition('=')[2] for item in args.paths)}.\n")
    for item in args.paths:
        level, _, path = item.partition("=")
        heads = read(path)
        groups, unchecked = summarize(level, heads, args.corner, args.other, args.margin)
        whole = sum(group["buffers"] for group in groups.values())
        rows = []
        for (_, start, end), group in sorted(groups.items(), key=lambda item: -item[1]["buffers"])[:args.rows]:
            modes = ", ".join(f"{name} {count:,}" for name, count in group["modes"].most_common()) or "-"
            rows.append([f"``{start}``", f"``{end}``", f"{group['chains']:,}", f"{group['buffers']:,}",
                         f"{100 * group['buffers'] / whole:.1f}%", median(group["launch"]), median(group["capture"]),
                         median(group["skew"]), median(group["other_skew"]), median(group["delay"]),
                         median(group["slack"]), f"{group['spare']:,}", modes])
        rest = sorted(groups.items(), key=lambda item: -item[1]["buffers"])[args.rows:]
        rows.append([f"the other {len(rest)} groups", "", f"{sum(g['chains'] for _, g in rest):,}",
                     f"{sum(g['buffers'] for _, g in rest):,}",
                     f"{100 * sum(g['buffers'] for _, g in rest) / whole:.1f}%", "", "", "", "", "", "",
                     f"{sum(g['spare'] for _, g in rest):,}", ""])
        spare = sum(group["spare"] for group in groups.values())
        rows.append(["**all**", "", f"{sum(g['chains'] for g in groups.values()):,}", f"{whole:,}", "100.0%", "", "",
                     "", "", "", "", f"{spare:,}", ""])
        header = ["launch", "capture", "chains", "buffers", "share", f"launch clock at {args.corner} (ps)",
                  f"capture clock at {args.corner} (ps)", f"skew at {args.corner} (ps)", f"skew at {args.other} (ps)",
                  f"chain delay at {args.corner} (ps)", f"hold slack at {args.corner} (ps)",
                  f"buffers above the {args.margin:g} ps margin", "mode that needs them"]
        print(f"HOLD BUFFERS OF {level.upper()} BY PATH GROUP\n\n{table(header, rows)}")
        if unchecked:
            print(f"{unchecked:,} hold buffers of {level} lie on no timed hold path at {args.corner}.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
