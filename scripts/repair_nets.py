#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import statistics
import sys

# CELL KINDS
# The repair that put a cell in is read from the prefix that the flow names it with, and its stage from the first
# stage DEF that holds it.
KINDS = [
    ("hold", re.compile(r"^hold\d"), "hold"),
    ("load_slew", re.compile(r"^load_slew\d"), "design: slew and capacitance"),
    ("max_cap", re.compile(r"^max_cap\d"), "design: slew and capacitance"),
    ("max_length", re.compile(r"^max_length\d"), "design: length"),
    ("wire", re.compile(r"^wire\d"), "design: length"),
    ("rebuffer", re.compile(r"^rebuffer\d"), "timing: setup"),
    ("split", re.compile(r"^split\d"), "timing: setup"),
    ("clone", re.compile(r"^clone\d"), "timing: setup"),
    ("remap", re.compile(r"^remap\d"), "timing: setup"),
    ("input", re.compile(r"^input\d"), "port buffers"),
    ("output", re.compile(r"^output\d"), "port buffers"),
]
REPAIRS = ["design: slew and capacitance", "design: length", "timing: setup", "port buffers"]
TRANSPARENT = re.compile(r"^(BUF|HB)")
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL|fakeram|ICG)")
SEARCH_DEPTH = 4


def fail(text):
    raise SystemExit(f"repair_nets: {text}")


def kind_of(name):
    for kind, pattern, repair in KINDS:
        if pattern.match(name):
            return kind, repair
    return None, None


def read_lef(paths):
    """Pin directions of every master."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        fail("the LEF files give no macro")
    return directions


def sections(path):
    """The lines of each section of a DEF, with the escapes taken out of names."""
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "UNITS"):
                if words[0] == "UNITS":
                    yield "UNITS", line
                    continue
                current = words[0]
                continue
            if current and words[0] == "END" and words[1:2] == [current]:
                yield current, None
                current = None
                continue
            if current:
                yield current, line.replace("\\", "")


def read_components(path):
    names = set()
    complete = False
    for section, line in sections(path):
        if section == "COMPONENTS":
            if line is None:
                complete = True
                break
            words = line.split()
            if words[0] == "-":
                names.add(words[1])
    if not complete:
        fail(f"{path} has no complete COMPONENTS section")
    return names


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    wires = {}
    scale = None
    seen = set()
    statement = []
    for section, line in sections(path):
        if section == "UNITS":
            scale = float(line.split()[3])
            continue
        if line is None:
            seen.add(section)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = words.index("(", 3) if "(" in words[3:] else None
            location = (float(words[place + 1]), float(words[place + 2])) if place else None
            components[words[1]] = (words[2], location)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "input"
            location = None
            for marker in ("PLACED", "FIXED"):
                if marker in words:
                    at = words.index(marker)
                    location = (float(words[at + 2]), float(words[at + 3]))
            ports[words[1]] = (direction, location)
        elif section == "NETS":
            nets[words[1]], wires[words[1]] = net_statement(words[2:])
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            fail(f"{path} has no complete {section} section")
    if scale is None:
        fail(f"{path} gives no UNITS")
    return components, ports, nets, wires, scale


def net_statement(words):
    """A net's connections and its routed length on each layer, in database units."""
    connections = []
    index = 0
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index = words.index(")", index) + 1
    lengths = collections.Counter()
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT" or word == "VIRTUAL":
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        index += 1
    return connections, lengths


class Design:
    def __init__(self, path, directions):
        self.components, self.ports, self.nets, self.wires, self.scale = read_def(path)
        self.directions = directions
        self.pin_net = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            # A top input port drives its net.
            return "output" if self.ports.get(pin, ("input",))[0] == "input" else "input"
        pins = self.directions.get(self.master(inst))
        if pins is None:
            fail(f"no LEF gives the master {self.master(inst)} of {inst}")
        name = re.sub(r"\[\d+\]$", "", pin)
        return pins.get(pin, pins.get(name, pins.get(pin.replace("[", "<").replace("]", ">"))))

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net] if self.direction(inst, pin) == "output"]
        return drivers[0] if drivers else None

    def transparent(self, inst):
        return inst != "PIN" and kind_of(inst)[0] is not None and TRANSPARENT.match(self.master(inst))

    def location(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin][1]
        return self.components[inst][1]


def unit_of(name):
    """The RTL unit of an instance: a submodule, or the slice registers of a face by their name's first word."""
    parts = re.sub(r"\[\d+\]", "[n]", re.sub(r"\$.*$", "", name)).split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_face"):
        if len(parts) > 2 or parts[1].startswith("u_"):
            return f"{parts[0]}.{parts[1]}"
        return f"{parts[0]}.{re.sub(r'_.*$', '_*', parts[1])}"
    return parts[0]


def bus_of(pin):
    return re.sub(r"\[.*$", "", pin)


def endpoint_label(design, inst, pin):
    if inst == "PIN":
        return f"port {bus_of(pin)}"
    if design.master(inst) == "crp_face":
        return f"face pin {bus_of(pin)}"
    unit = unit_of(inst)
    if unit and REGISTER.match(design.master(inst)):
        return unit
    return None


def search(design, inst, forward, depth, seen):
    """Register units reached from a logic cell, through logic and buffers, at most depth cells away."""
    found = set()
    if depth == 0 or inst in seen:
        return found
    seen.add(inst)
    pins = design.directions.get(design.master(inst), {})
    for pin, direction in pins.items():
        if (direction == "output") != forward:
            continue
        net = design.pin_net.get((inst, pin))
        if net is None:
            continue
        if forward:
            ends = [(i, p) for i, p in design.nets[net] if design.direction(i, p) != "output"]
        else:
            driver = design.driver(net)
            ends = [driver] if driver else []
        for other, other_pin in ends:
            label = endpoint_label(design, other, other_pin)
            if label:
                found.add(label)
            elif other != "PIN":
                found |= search(design, other, forward, depth - 1, seen)
    return found


def label(design, inst, pin, forward):
    direct = endpoint_label(design, inst, pin)
    if direct:
        return {direct}
    # A tree driven by or driving logic is named by the registers that the logic reaches.
    return search(design, inst, forward, SEARCH_DEPTH, set()) or {"logic"}


def trees(design):
    """Each buffered tree from the net of its first driver that is not a repair buffer."""
    roots = set()
    for inst in design.components:
        if not design.transparent(inst):
            continue
        net = design.pin_net.get((inst, "A"))
        while net is not None:
            driver = design.driver(net)
            if driver is None:
                fail(f"net {net} has no driver")
            if not design.transparent(driver[0]):
                roots.add(net)
                break
            net = design.pin_net.get((driver[0], "A"))
    for root in sorted(roots):
        buffers = []
        sinks = []
        nets = []
        queue = [root]
        while queue:
            net = queue.pop()
            nets.append(net)
            for inst, pin in design.nets[net]:
                if design.direction(inst, pin) == "output":
                    continue
                if design.transparent(inst) and pin == "A":
                    buffers.append(inst)
                    queue.append(design.pin_net[(inst, "Y")])
                else:
                    sinks.append((inst, pin))
        yield root, design.driver(root), buffers, sinks, nets


def summary(design, first_stage):
    groups = collections.defaultdict(lambda: {"trees": 0, "cells": collections.Counter(), "stages": collections.Counter(),
                                              "hpwl": [], "layers": collections.Counter(), "repairs": collections.Counter()})
    placed = collections.Counter()
    for root, driver, buffers, sinks, nets in trees(design):
        source = " / ".join(sorted(label(design, *driver, forward=False)))
        functional = [(inst, pin) for inst, pin in sinks if pin != "SI"] or sinks
        sink = " / ".join(sorted(set().union(*(label(design, inst, pin, forward=True) for inst, pin in functional))))
        points = [design.location(*driver)] + [design.location(inst, "A") for inst in buffers] + \
            [design.location(inst, pin) for inst, pin in sinks]
        points = [point for point in points if point]
        hpwl = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) -
                min(y for _, y in points)) / design.scale
        for hold in (True, False):
            chosen = [inst for inst in buffers if (kind_of(inst)[0] == "hold") == hold]
            if not chosen:
                continue
            group = groups[(hold, source, sink)]
            group["trees"] += 1
            group["hpwl"].append(hpwl)
            for net in nets:
                for layer, length in design.wires[net].items():
                    group["layers"][layer] += length / design.scale
            for inst in chosen:
                kind, repair = kind_of(inst)
                group["cells"][kind] += 1
                group["repairs"][repair] += 1
                group["stages"][first_stage.get(inst, "?")] += 1
                placed[(hold, repair, first_stage.get(inst, "?"))] += 1
    # Cells that repair resized or remapped in place are counted, but lie on no buffered tree.
    for inst in design.components:
        kind, repair = kind_of(inst)
        if kind and not design.transparent(inst):
            group = groups[(False, "resized or remapped in place", "-")]
            group["cells"][kind] += 1
            group["repairs"][repair] += 1
            group["stages"][first_stage.get(inst, "?")] += 1
            placed[(False, repair, first_stage.get(inst, "?"))] += 1
    return groups, placed


def layer_text(layers):
    total = sum(layers.values())
    if not total:
        return "-"
    top = sorted(layers.items(), key=lambda item: -item[1])[:2]
    return ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in top)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="the routed DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage DEF, in flow order, to tell when each cell came in")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with pin directions")
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--list", help="every group as a tab-separated file")
    args = parser.parse_args()

    design = Design(args.design, read_lef(args.lef))
    first_stage = {}
    stage_names = []
    present = []
    for item in args.stage:
        name, _, path = item.partition("=")
        stage_names.append(name)
        counts = collections.Counter()
        for inst in read_components(path):
            kind, repair = kind_of(inst)
            if kind:
                counts[repair] += 1
                if inst not in first_stage:
                    first_stage[inst] = name
        present.append(counts)
    groups, placed = summary(design, first_stage)

    cells = sum(sum(group["cells"].values()) for group in groups.values())
    expected = sum(1 for inst in design.components if kind_of(inst)[0])
    if cells != expected:
        fail(f"the groups hold {cells} repair and hold cells of the {expected} in {args.design}")
    missing = [inst for inst in design.components if kind_of(inst)[0] and inst not in first_stage]
    if args.stage and missing:
        fail(f"{len(missing)} repair cells, such as {missing[0]}, are in no stage DEF")

    print(f"Made by scripts/repair_nets.py from {args.design}.\n")
    stages = stage_names or ["?"]
    rows = []
    for hold, repair in [(False, name) for name in REPAIRS] + [(True, "hold")]:
        counts = [placed[(hold, repair, stage)] for stage in stages]
        if any(counts):
            rows.append([repair] + [f"{count:,}" for count in counts] + [f"{sum(counts):,}"])
    totals = [sum(count for (hold, repair, name), count in placed.items() if name == stage) for stage in stages]
    rows.append(["**all**"] + [f"{count:,}" for count in totals] + [f"{sum(totals):,}"])
    print(f"CELLS BY REPAIR AND STAGE\n\n{table(['repair'] + [f'first in {stage}' for stage in stages] + ['final'], rows)}")
    if present:
        rows = [[repair] + [f"{counts[repair]:,}" for counts in present] for repair in REPAIRS + ["hold"]]
        rows.append(["**all**"] + [f"{sum(counts.values()):,}" for counts in present])
        print(f"CELLS IN EACH STAGE DEF\n\n{table(['repair'] + stages, rows)}")

    for hold, title in [(False, "REPAIR CELLS BY NET GROUP"), (True, "HOLD BUFFERS BY NET GROUP")]:
        chosen = sorted(((key, group) for key, group in groups.items() if key[0] == hold),
                        key=lambda item: -sum(item[1]["cells"].values()))
        whole = sum(sum(group["cells"].values()) for _, group in chosen)
        rows = []
        for (_, source, sink), group in chosen[:args.rows]:
            count = sum(group["cells"].values())
            repairs = ", ".join(f"{name} {value:,}" for name, value in group["repairs"].most_common())
            stage_text = ", ".join(f"{name} {value:,}" for name, value in group["stages"].most_common())
            hpwl = f"{statistics.median(group['hpwl']):.0f}" if group["hpwl"] else "-"
            length = sum(group["layers"].values())
            rows.append([f"``{source}``", f"``{sink}``", f"{group['trees']:,}", f"{count:,}",
                         f"{100 * count / whole:.1f}%", repairs if not hold else stage_text, hpwl,
                         f"{length / 1000:.1f}" if length else "-", layer_text(group["layers"])])
        rest = sum(sum(group["cells"].values()) for _, group in chosen[args.rows:])
        rows.append([f"the other {max(len(chosen) - args.rows, 0)} groups", "", "", f"{rest:,}",
                     f"{100 * rest / whole:.1f}%" if whole else "-", "", "", "", ""])
        header = ["from", "to", "trees", "cells", "share", "stage" if hold else "repair", "median HPWL (um)",
                  "routed (mm)", "layers"]
        print(f"{title}\n\n{table(header, rows)}")

    if args.list:
        with open(args.list, "w") as stream:
            stream.write("hold\tfrom\tto\ttrees\tcells\trepairs\tstages\tmedian_hpwl_um\trouted_um\tlayers\n")
            for (hold, source, sink), group in sorted(groups.items(), key=lambda item: -sum(item[1]["cells"].values())):
                stream.write("\t".join([
                    "hold" if hold else "repair", source, sink, str(group["trees"]), str(sum(group["cells"].values())),
                    ", ".join(f"{name} {value}" for name, value in group["repairs"].most_common()),
                    ", ".join(f"{name} {value}" for name, value in group["stages"].most_common()),
                    f"{statistics.median(group['hpwl']):.1f}" if group["hpwl"] else "-",
                    f"{sum(group['layers'].values()):.1f}", layer_text(group["layers"])]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
