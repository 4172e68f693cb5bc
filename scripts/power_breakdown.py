#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import tomllib

# CELL CLASSES
# Layout's cells are told apart by the names that the flow gives them, as in scripts/cell_counts.py, and the
# synthesized ones by their masters.
CLOCK_TREE = re.compile(r"^clk(buf|load|mem|pad|trunk|tap)")
HOLD = re.compile(r"^hold\d")
REPAIR = re.compile(r"^(load_slew|rebuffer|max_length|max_cap|input|output|remap|split|wire|clone)\d")
CLASSES = ["clock-tree cells", "clock gates and muxes", "flops", "lockup latches", "repair buffers", "hold buffers",
           "other logic", "macros, Liberty", "macros, fixed", "faces"]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
GATE = re.compile(r"^(ICG|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Macros by the unit that holds them
MACRO_GROUPS = [("line buffer", re.compile(r"^u_linebuf\.")), ("histogram", re.compile(r"\.u_grid\.")),
                ("close", re.compile(r"\.u_close\.")), ("region", re.compile(r"\.u_region\."))]

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01


def fail(text):
    raise SystemExit(f"power_breakdown: {text}")


def instances(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} starts with {header}, not {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            rows.append((fields[0], fields[1], *power))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def activity(path):
    rates = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach ") or not line.startswith("set "):
                if line.startswith("set "):
                    fail(f"{path} line {number} can't be read")
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number} can't be read")
            rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        fail(f"{path} sets no activity")
    return rates


def clock_energy_pj(library):
    """The clock pin's energy per rise and per fall, which must not depend on the slew."""
    with open(library) as stream:
        text = stream.read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"{library} has no clk pin")
    energies = {}
    for edge in ("rise", "fall"):
        table = re.search(edge + r"_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if not table:
            fail(f"{library} gives no {edge} power on clk")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{library} gives a clk {edge} power that depends on the slew: {sorted(values)}")
        energies[edge] = values.pop()
    return energies["rise"], energies["fall"]


def macro_libraries(run):
    """The macro views that sign-off's power session read, by cell name."""
    found = {}
    with open(os.path.join(run, "power", "power.tcl")) as stream:
        text = stream.read()
    for path in re.findall(r'"([^"]+\.lib)"', text):
        # Views that sign-off wrote into its run folder are found beside power.tcl, so that a copied run still reads.
        if not os.path.exists(path) and os.path.basename(os.path.dirname(path)) == "power":
            path = os.path.join(run, "power", os.path.basename(path))
        if not os.path.exists(path):
            fail(f"{run}/power/power.tcl reads {path}, which is missing")
        with open(path) as stream:
            cell = re.search(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', stream.read())
        if cell and cell.group(1).startswith("fakeram"):
            found[cell.group(1)] = path
    return found


def cell_class(name, master, macro_mw):
    if master in macro_mw or master.startswith("fakeram"):
        return "macros, Liberty"
    if master == "crp_face":
        return "faces"
    if PHYSICAL.match(master):
        return None
    if CLOCK_TREE.match(name):
        return "clock-tree cells"
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    if GATE.match(master):
        return "clock gates and muxes"
    if FLOP.match(master):
        return "flops"
    if LATCH.match(master):
        return "lockup latches"
    return "other logic"


def bank_of(name):
    """The RTL bank of a register: its name without bit and generate indices and without the synthesized suffix."""
    kind = "enable" if "$_DFFE_" in name or "$_SDFFE_" in name or "$_SDFFCE_" in name else "plain"
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[n]", base), kind


class Level:
    def __init__(self, name, run, limits, face_power_mw=None, faces=0):
        self.name = name
        self.run = run
        with open(os.path.join(run, "report.json")) as stream:
            self.report = json.load(stream)
        with open(limits, "rb") as stream:
            self.macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
        if not self.macro_mw:
            fail(f"{limits} gives no [power.macro_mw]")
        self.rows = instances(os.path.join(run, "power", "instances.tsv"))
        self.rates = activity(os.path.join(run, "activity", "activity.tcl"))
        self.faces = faces
        self.face_power_mw = face_power_mw
        self.classify()
        self.check()

    def figure(self, key):
        figures = self.report.get("figures", {})
        if key not in figures:
            fail(f"{self.run}/report.json has no figure {key}")
        return figures[key]

    def classify(self):
        self.by_class = collections.defaultdict(lambda: [0, 0.0])
        self.by_flavour = collections.defaultdict(lambda: [0, 0.0])
        self.kinds = [0.0, 0.0, 0.0]
        self.macros = []
        self.masters = {}
        self.power = {}
        faces = 0
        for name, master, internal, switching, leakage, total in self.rows:
            self.masters[name] = master
            self.power[name] = total
            for index, value in enumerate((internal, switching, leakage)):
                self.kinds[index] += value
            kind = cell_class(name, master, self.macro_mw)
            if kind is None:
                continue
            if kind == "faces":
                faces += 1
                continue
            self.by_class[kind][0] += 1
            self.by_class[kind][1] += total
            if kind == "macros, Liberty":
                if master not in self.macro_mw:
                    fail(f"{master} ({name}) has no entry in [power.macro_mw]")
                self.macros.append((name, master, total))
                self.by_class["macros, fixed"][0] += 1
                self.by_class["macros, fixed"][1] += self.macro_mw[master]
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                fail(f"{name} ({master}) has no flavour suffix")
            self.by_flavour[flavour.group(1)][0] += 1
            self.by_flavour[flavour.group(1)][1] += total
        if faces != self.faces:
            fail(f"{self.run} holds {faces} faces, not {self.faces}")
        if faces:
            self.by_class["faces"] = [faces, faces * self.face_power_mw]

    def check(self):
        """The table must give sign-off's own figures, or the run read something else."""
        liberty = sum(self.kinds)
        kinds = sum(self.figure(key) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        groups = sum(self.figure(key) for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                                    "macro_power_mw", "pad_power_mw"))
        total = sum(power for _, power in self.by_class.values())
        for what, value, against in [("the instances' internal, switching and leakage power", liberty, kinds),
                                     ("the power groups", groups, self.figure("power_mw")),
                                     ("the instances with the fixed macro and face power", total, self.figure("power_mw"))]:
            if abs(value - against) > TOLERANCE_MW:
                fail(f"{self.name}: {what} come to {value:.3f} mW against {against:.3f} mW in report.json")

    def clock_rate(self, port):
        if port not in self.rates:
            fail(f"{self.run} gives no activity for {port}")
        return self.rates[port][0] / 2


def mw(value):
    return f"{value:,.2f}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}%" if whole else "-"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def group_table(face, top, faces):
    rows = []
    figures = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
               ("combinational", "combinational_power_mw")]
    for label, key in figures:
        rows.append([label, mw(face.figure(key)), mw(top.figure(key)), mw(faces * face.figure(key) + top.figure(key))])
    for label, kind in [("macros, Liberty", "macros, Liberty"), ("macros, fixed per macro", "macros, fixed")]:
        rows.append([label, mw(face.by_class[kind][1]), mw(top.by_class[kind][1]),
                     mw(faces * face.by_class[kind][1] + top.by_class[kind][1])])
    block = faces * face.figure("power_mw") + top.figure("power_mw") - top.by_class["faces"][1]
    rows.append(["**total**", mw(face.figure("power_mw")),
                 f"{mw(top.figure('power_mw') - top.by_class['faces'][1])} "
                 f"(with the faces {mw(top.figure('power_mw'))})", mw(block)])
    for label, index in [("internal", 0), ("switching", 1), ("leakage", 2)]:
        rows.append([f"of the Liberty part, {label}", mw(face.kinds[index]), mw(top.kinds[index]),
                     mw(faces * face.kinds[index] + top.kinds[index])])
    return table(["power (mW)", "crp_face", "crp_top alone", f"block ({faces} faces and the top)"], rows)


def class_table(face, top, faces):
    rows = []
    block_total = faces * face.figure("power_mw") + top.figure("power_mw") - top.by_class["faces"][1]
    for kind in CLASSES[:-1]:
        face_count, face_mw = face.by_class[kind]
        top_count, top_mw = top.by_class[kind]
        block = faces * face_mw + top_mw
        rows.append([kind, f"{face_count:,}", mw(face_mw), f"{top_count:,}", mw(top_mw), mw(block),
                     share(block, block_total)])
    rows.append(["**total**", f"{sum(face.by_class[k][0] for k in CLASSES[:-2]):,}", mw(face.figure("power_mw")),
                 f"{sum(top.by_class[k][0] for k in CLASSES[:-2]):,}",
                 mw(top.figure("power_mw") - top.by_class["faces"][1]), mw(block_total), "100.0%"])
    return table(["cells", "face cells", "face mW", "top cells", "top mW", "block mW", "block share"], rows)


def flavour_table(face, top, faces):
    rows = []
    total = sum(faces * face.by_flavour[f][1] + top.by_flavour[f][1] for f in ("R", "L", "SL"))
    for flavour, label in [("R", "RVT (_R)"), ("L", "LVT (_L)"), ("SL", "SLVT (_SL)")]:
        face_count, face_mw = face.by_flavour[flavour]
        top_count, top_mw = top.by_flavour[flavour]
        block = faces * face_mw + top_mw
        rows.append([label, f"{face_count:,}", mw(face_mw), f"{top_count:,}", mw(top_mw), mw(block),
                     share(block, total)])
    return table(["flavour", "face cells", "face mW", "top cells", "top mW", "block mW", "share of cell power"], rows)


def macro_table(levels, faces, gated=False):
    """Without gated, every macro's clk pin must toggle with core_clk, as release 1.1's ungated macros did. With it,
    each clk pin toggles at most with core_clk, and the table gives the share of core edges that reach it."""
    rows = []
    for level, count in levels:
        libraries = macro_libraries(level.run)
        core = level.clock_rate("core_clk")
        groups = collections.OrderedDict()
        for name, master, total in level.macros:
            group = next((label for label, pattern in MACRO_GROUPS if pattern.search(name)), None)
            if group is None:
                fail(f"macro {name} belongs to no macro group")
            if master not in libraries:
                fail(f"{level.run}/power/power.tcl reads no view of {master}")
            pin = f"{name}.clk"
            if pin not in level.rates:
                fail(f"{level.run} gives no activity for {pin}")
            rise, fall = clock_energy_pj(libraries[master])
            # Each clock transition is a rise or a fall, and the pin's rate counts both.
            clock_mw = level.rates[pin][0] / 2 * (rise + fall) * 1e-9
            enable = level.rates.get(f"{name}.ce_in")
            if enable is None:
                fail(f"{level.run} gives no activity for {name}.ce_in")
            entry = groups.setdefault((group, master), [0, 0.0, 0.0, [], level.macro_mw[master], 0.0, []])
            entry[0] += 1
            entry[1] += total
            entry[2] += clock_mw
            entry[3].append(enable[1])
            ratio = level.rates[pin][0] / 2 / core
            entry[5] = max(entry[5], ratio - 1 if gated else abs(ratio - 1))
            entry[6].append(ratio)
        for (group, master), (number, liberty, clock, duties, fixed, offset, ratios) in groups.items():
            if offset > 0.01:
                fail(f"the {group} macros' clk pins toggle {100 * offset:.1f}% "
                     f"{'above' if gated else 'off'} core_clk")
            instances_in_block = number * count
            row = [group, f"{master} in {level.name}", f"{instances_in_block}",
                   f"{100 * min(duties):.2f} to {100 * max(duties):.2f}%"]
            if gated:
                row.append(f"{100 * min(ratios):.2f} to {100 * max(ratios):.2f}%")
            rows.append(row + [mw(liberty / number), mw(clock / number), mw((liberty - clock) / number), mw(fixed),
                               mw(count * (liberty + number * fixed))])
    header = ["group", "macro", "in the block", "ce_in duty"] + (["clk edges of core_clk"] if gated else [])
    return table(header + ["Liberty mW each", "clk pin mW each", "rest mW each", "fixed mW each", "block mW"], rows)


def register_banks(level):
    """Flops by RTL bank with their clock and data activity, and an estimate of the clock tree's part."""
    core = level.clock_rate("core_clk")
    pixel = [level.clock_rate(port) for port in level.rates if re.match(r"^pclk_(hi|lo)\d*$", port)]
    banks = collections.OrderedDict()
    sinks = 0.0
    for name, master, *_ in level.rows:
        if not (FLOP.match(master) or master.startswith("fakeram")):
            continue
        clock = level.rates.get(f"{name}.CLK", level.rates.get(f"{name}.clk"))
        if clock is None:
            fail(f"{level.run} gives no clock activity for {name}")
        sinks += clock[0]
        if not FLOP.match(master):
            continue
        output = level.rates.get(f"{name}.QN", level.rates.get(f"{name}.Q"))
        if output is None:
            fail(f"{level.run} gives no output activity for {name}")
        rate = clock[0] / 2
        if rate == 0:
            clocking = "stopped"
        elif abs(rate - core) / core < 0.01:
            clocking = "every core cycle"
        elif any(abs(rate - other) / other < 0.01 for other in pixel):
            clocking = "pixel clock"
        else:
            clocking = "gated"
        bank, kind = bank_of(name)
        entry = banks.setdefault(bank, {"flops": 0, "kind": set(), "clocking": set(), "changes": 0.0, "edges": 0.0,
                                        "mw": 0.0, "clock": 0.0})
        entry["flops"] += 1
        entry["kind"].add(kind)
        entry["clocking"].add(clocking)
        entry["changes"] += output[0]
        entry["edges"] += rate
        entry["mw"] += level.power[name]
        entry["clock"] += clock[0]
    tree = level.by_class["clock-tree cells"][1]
    for entry in banks.values():
        entry["tree"] = tree * entry["clock"] / sinks if sinks else 0.0
    return banks


def bank_table(level, banks, count):
    rows = []
    flops = sum(entry["mw"] for entry in banks.values())
    for bank, entry in sorted(banks.items(), key=lambda item: -item[1]["mw"])[:count]:
        rate = entry["changes"] / entry["edges"] if entry["edges"] else 0.0
        rows.append([f"``{bank}``", f"{entry['flops']:,}", "/".join(sorted(entry["kind"])),
                     "/".join(sorted(entry["clocking"])), f"{rate:.3f}", mw(entry["mw"]), share(entry["mw"], flops),
                     mw(entry["tree"])])
    return table(["bank", "flops", "load", "clocked", "changes per clock edge", "flop mW", "of the flops",
                  "tree mW (estimate)"], rows)


def clocking_table(levels):
    rows = []
    for level, banks, copies in levels:
        groups = collections.OrderedDict()
        for bank, entry in banks.items():
            clocking = "/".join(sorted(entry["clocking"]))
            rate = entry["changes"] / entry["edges"] if entry["edges"] else 0.0
            if clocking == "every core cycle":
                if "enable" in entry["kind"]:
                    key = "every core cycle, loads on an enable"
                elif rate < 0.05:
                    key = "every core cycle, D equals Q in 95% of cycles"
                else:
                    key = "every core cycle, other"
            else:
                key = clocking
            if re.search(r"u_sram\w*\.(request_q|write_q|address_q|write_data_q|read_q|read_data)(\[n\])*$", bank):
                key = "SRAM wrappers, " + key
            group = groups.setdefault(key, [0, 0, 0.0, 0.0])
            group[0] += 1
            group[1] += entry["flops"]
            group[2] += entry["mw"]
            group[3] += entry["tree"]
        flops = sum(entry["mw"] for entry in banks.values())
        for key, (number, count, power, tree) in sorted(groups.items(), key=lambda item: -item[1][2]):
            rows.append([level.name, key, f"{number:,}", f"{count:,}", mw(power), share(power, flops), mw(tree),
                         mw(copies * (power + tree))])
    return table(["level", "registers", "banks", "flops", "flop mW", "of the level's flops", "tree mW (estimate)",
                  "block mW, flops and tree"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--face", required=True, help="the face's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--face-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--faces", type=int, default=4)
    parser.add_argument("--banks", type=int, default=10, help="rows of each bank table")
    parser.add_argument("--bank-list", help="every bank of both levels, as a tab-separated file")
    parser.add_argument("--gated-macros", action="store_true",
                        help="the macros' clocks are gated: their clk pins may toggle less than core_clk")
    args = parser.parse_args()

    face = Level("crp_face", args.face, args.face_limits)
    top = Level("crp_top", args.top, args.top_limits, face.figure("power_mw"), args.faces)
    face_banks = register_banks(face)
    top_banks = register_banks(top)

    sections = [
        ("POWER BY GROUP AND KIND", group_table(face, top, args.faces)),
        ("POWER BY CELL CLASS", class_table(face, top, args.faces)),
        ("POWER BY FLAVOUR", flavour_table(face, top, args.faces)),
        ("MACROS", macro_table([(face, args.faces), (top, 1)], args.faces, args.gated_macros)),
        ("REGISTERS BY CLOCKING", clocking_table([(face, face_banks, args.faces), (top, top_banks, 1)])),
        ("FACE REGISTER BANKS", bank_table(face, face_banks, args.banks)),
        ("TOP REGISTER BANKS", bank_table(top, top_banks, args.banks)),
    ]
    print(f"Made by scripts/power_breakdown.py from {args.face} and {args.top}.\n")
    for title, text in sections:
        print(f"{title}\n\n{text}")

    if args.bank_list:
        with open(args.bank_list, "w") as stream:
            stream.write("level\tbank\tflops\tload\tclocked\tchanges_per_edge\tflop_mw\ttree_mw\n")
            for level, banks in [(face, face_banks), (top, top_banks)]:
                for bank, entry in sorted(banks.items(), key=lambda item: -item[1]["mw"]):
                    rate = entry["changes"] / entry["edges"] if entry["edges"] else 0.0
                    stream.write(f"{level.name}\t{bank}\t{entry['flops']}\t{'/'.join(sorted(entry['kind']))}\t"
                                 f"{'/'.join(sorted(entry['clocking']))}\t{rate:.4f}\t{entry['mw']:.4f}\t"
                                 f"{entry['tree']:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
