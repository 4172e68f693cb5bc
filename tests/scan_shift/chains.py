#!/usr/bin/env python3
import math
import re
import sys

USAGE = "usage: chains.py expect NETLIST REPORT ARGS, or chains.py swap NETLIST OUT CASE"
SCAN_CLOCK = "core_clk"
CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+?)\s*;", re.M)
REPORT_LINE = re.compile(r"chain (\d+): (\d+) faces, (\d+) flops, (\d+) lockup latches")

# Cell kinds on a scan path: output pin, the input it follows, and whether it inverts
PATH_CELLS = [
    (re.compile(r"^SDF[HL]x"), "QN", "SI", "flop", True),
    (re.compile(r"^(DLL|DHL)x"), "Q", "D", "latch", False),
    (re.compile(r"^(BUF|HB)"), "Y", "A", "buffer", False),
    (re.compile(r"^INV"), "Y", "A", "inverter", True),
]


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    instances = []
    drivers = {}
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances.append((cell, name, pins, match.span(3)))
        for pin in ("Y", "GCLK"):
            if pin in pins:
                outputs[pins[pin]] = len(instances) - 1
        for kind, out_pin, in_pin, role, inverts in PATH_CELLS:
            if kind.match(cell) and out_pin in pins:
                drivers[pins[out_pin]] = (len(instances) - 1, in_pin, role, inverts)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return text, instances, drivers, outputs, aliases


# CLOCK EDGES
# A clock pin is traced back to the scan clock port through buffers, inverters,
# clock gates and the pixel root mux, whose A1 input carries the core clock.
def clock_inverted(instances, outputs, aliases, net, port):
    inverted = False
    for _ in range(200):
        net = aliases.get(net, net)
        if net == port:
            return inverted
        if net not in outputs:
            break
        cell, _, pins, _ = instances[outputs[net]]
        if re.match(r"^(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"^INV", cell):
            inverted = not inverted
            net = pins["A"]
        elif re.match(r"^ICG", cell):
            net = pins["CLK"]
        elif re.match(r"^AO22", cell):
            net = pins["A1"]
        else:
            break
    sys.exit(f"clock net {net} does not lead back to {port}")


# Time in cycles of the scan clock, rising edges on whole numbers. A bit set on
# scan_in 0.3 cycles before edge 0 is sampled at scan_out 0.4 cycles after an edge.
# A flop takes the first edge strictly after the bit arrives, and a latch passes
# it at once inside its transparent phase, or else when that phase opens.
def shift_cycles(instances, outputs, aliases, path, port):
    arrival = -0.3
    for index, role, _ in path:
        cell, _, pins, _ = instances[index]
        if role not in ("flop", "latch"):
            continue
        inverted = clock_inverted(instances, outputs, aliases, pins["CLK"], port)
        if role == "flop":
            offset = 0.5 if cell.startswith("SDFL") != inverted else 0.0
            arrival = math.floor(arrival - offset) + 1 + offset
        else:
            opens = 0.5 if cell.startswith("DLL") != inverted else 0.0
            if (arrival - opens) % 1.0 >= 0.5:
                arrival = math.floor(arrival - opens) + 1 + opens
    return math.ceil(arrival - 0.4) + 1


def trace(instances, drivers, aliases, chain):
    """Walks back from scan_out[chain]. Returns the source port, the path from the
    scan input on, and a note where the walk left the chain."""
    net = f"scan_out[{chain}]"
    path = []
    seen = set()
    while True:
        if net in aliases:
            net = aliases[net]
            continue
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, path[::-1], ""
        if net in seen:
            return "", path[::-1], f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return "", path[::-1], f"net {net} has no driver on a scan path"
        index, in_pin, role, inverts = drivers[net]
        cell, name, pins, _ = instances[index]
        path.append((index, role, inverts))
        if in_pin not in pins:
            return "", path[::-1], f"{name} has no {in_pin} connection"
        net = pins[in_pin]


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return chains


def expect(netlist, report, args_file):
    _, instances, drivers, outputs, aliases = read_netlist(netlist)
    stitched = read_report(report)
    plusargs = []
    for chain in range(CHAINS):
        if chain not in stitched:
            sys.exit(f"chain {chain} is missing from {report}")
        source, path, note = trace(instances, drivers, aliases, chain)
        flops = sum(1 for _, role, _ in path if role == "flop")
        latches = sum(1 for _, role, _ in path if role == "latch")
        inverters = sum(1 for _, role, _ in path if role == "inverter")
        buffers = sum(1 for _, role, _ in path if role == "buffer")
        length, lockups = stitched[chain]
        # The report gives the flops. The edges met on the traced path give the
        # cycles that its latches and falling-edge flops add or save, and every
        # stitched flop passes its bit on from QN, so it inverts.
        extra = shift_cycles(instances, outputs, aliases, path, SCAN_CLOCK) - flops if not note else 0
        invert = (length + inverters) % 2
        print(f"CHAIN {chain} stitched {length} flops {lockups} latches, traced {flops} flops {latches} latches "
              f"{inverters} inverters {buffers} buffers from {source or 'nowhere'}, "
              f"expected {length + extra} cycles, inverted {invert}")
        if note:
            print(f"CHAIN {chain} trace stops: {note}")
        if source != f"scan_in[{chain}]" or flops != length or latches != lockups:
            print(f"CHAIN {chain} netlist differs from the stitch report")
        plusargs += [f"+flops{chain}={length}", f"+cycles{chain}={length + extra}", f"+invert{chain}={invert}"]
    with open(args_file, "w") as out:
        out.write(" ".join(plusargs) + "\n")


def swap(netlist, out_path, case):
    fields = [line.split() for line in open(case) if line.strip() and not line.startswith("#")][0]
    chain, first, second = (int(field) for field in fields)
    text, instances, drivers, _, aliases = read_netlist(netlist)
    source, path, note = trace(instances, drivers, aliases, chain)
    flops = [index for index, role, _ in path if role == "flop"]
    if note or len(flops) <= max(first, second):
        sys.exit(f"chain {chain} can't be swapped: {note or 'too short'}")
    a, b = flops[first], flops[second]
    net_a, net_b = instances[a][2]["SI"], instances[b][2]["SI"]
    edits = []
    for index, net in ((a, net_b), (b, net_a)):
        start, end = instances[index][3]
        body = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: f".SI({net} )", text[start:end])
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(out_path, "w").write(text)
    print(f"chain {chain}: scan inputs of {instances[a][1]} and {instances[b][1]} traded")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "expect":
        expect(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "swap":
        swap(*sys.argv[2:])
    else:
        sys.exit(USAGE)
