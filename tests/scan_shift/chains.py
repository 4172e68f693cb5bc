#!/usr/bin/env python3
import math
import re
import sys

USAGE = ("usage: chains.py expect NETLIST REPORT ARGS, chains.py expect-top TOP FACE TOP_REPORT FACE_REPORT ARGS,\n"
         "       chains.py swap NETLIST OUT CASE, or chains.py cross TOP OUT CASE")
SCAN_CLOCK = "core_clk"
TOP_SCAN_CLOCK = "scan_clk"
PARTITION = "crp_face"
CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+?)\s*;", re.M)
REPORT_LINE = re.compile(r"chain (\d+): (\d+) faces, (\d+) flops, (\d+) lockup latches")
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")

# Cell kinds on a scan path: output pin, the input it follows, and whether it inverts. Repair also puts the kit's
# clock inverters (CKINVDC) on data paths.
PATH_CELLS = [
    (re.compile(r"^SDF[HL]x"), "QN", "SI", "flop", True),
    (re.compile(r"^(DLL|DHL)x"), "Q", "D", "latch", False),
    (re.compile(r"^(BUF|HB)"), "Y", "A", "buffer", False),
    (re.compile(r"^(INV|CKINV)"), "Y", "A", "inverter", True),
]


def net_name(text):
    return text.strip()


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = []
        self.drivers = {}
        self.outputs = {}
        self.partitions = {}           # instance name to pins, buses listed from bit 0
        self.partition_spans = {}
        self.partition_outputs = {}    # net to the partition instance and scan_out bit driving it
        self.clocks = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if cell == PARTITION:
                self.add_partition(name, match.group(3), match.span(3))
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            self.instances.append((cell, name, pins, match.span(3)))
            for pin in ("Y", "GCLK"):
                if pin in pins:
                    self.outputs[pins[pin]] = len(self.instances) - 1
            for kind, out_pin, in_pin, role, inverts in PATH_CELLS:
                if kind.match(cell) and out_pin in pins:
                    self.drivers[pins[out_pin]] = (len(self.instances) - 1, in_pin, role, inverts)
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(self.text)}

    def add_partition(self, name, body, span):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        for pin, nets in BUS_PIN.findall(body):
            pins[pin] = [net_name(net) for net in nets.split(",")][::-1]
        self.partitions[name] = pins
        self.partition_spans[name] = span
        for bit, net in enumerate(pins.get("scan_out", [])):
            self.partition_outputs[net] = (name, bit)


# CLOCK EDGES
# A clock pin is traced back to the scan clock port through buffers, inverters,
# clock gates and the root muxes, whose A1 input carries the scan clock's path.
def clock_inverted(netlist, net, port):
    start = net
    if (start, port) in netlist.clocks:
        return netlist.clocks[start, port]
    inverted = False
    for _ in range(200):
        net = netlist.aliases.get(net, net)
        if net == port:
            netlist.clocks[start, port] = inverted
            return inverted
        if net not in netlist.outputs:
            break
        cell, _, pins, _ = netlist.instances[netlist.outputs[net]]
        if re.match(r"^(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"^(INV|CKINV)", cell):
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
def shift_cycles(path):
    arrival = -0.3
    for role, cell, _, clock_inverted_here, _ in path:
        if role == "flop":
            offset = 0.5 if cell.startswith("SDFL") != clock_inverted_here else 0.0
            arrival = math.floor(arrival - offset) + 1 + offset
        elif role == "latch":
            opens = 0.5 if cell.startswith("DLL") != clock_inverted_here else 0.0
            if (arrival - opens) % 1.0 >= 0.5:
                arrival = math.floor(arrival - opens) + 1 + opens
    return math.ceil(arrival - 0.4) + 1


def walk(netlist, net, stop, port, clock_offset=False):
    """Walks back from net through the cells of a scan path until stop(net) holds.
    Returns that net, the steps from it on, and a note where the walk left the chain.
    A step is the role, cell, inversion, clock inversion and instance index."""
    path = []
    seen = set()
    while True:
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if stop(net):
            return net, path[::-1], ""
        if net in seen:
            return "", path[::-1], f"loop at net {net}"
        seen.add(net)
        if net not in netlist.drivers:
            return "", path[::-1], f"net {net} has no driver on a scan path"
        index, in_pin, role, inverts = netlist.drivers[net]
        cell, name, pins, _ = netlist.instances[index]
        clock = None
        if role in ("flop", "latch"):
            clock = clock_inverted(netlist, pins["CLK"], port) != clock_offset
        path.append((role, cell, inverts, clock, index))
        if in_pin not in pins:
            return "", path[::-1], f"{name} has no {in_pin} connection"
        net = pins[in_pin]


def trace(netlist, chain):
    return walk(netlist, f"scan_out[{chain}]", SCAN_IN.fullmatch, SCAN_CLOCK)


def trace_top(top, face, chain):
    """Walks back from the top's scan_out[chain] and through every face met on the way.
    Returns the source port, the faces passed as (instance, face chain) from
    scan_in on, the path from scan_in on, and a note where the walk left the chain."""
    net = f"scan_out[{chain}]"
    path = []
    faces = []

    def stop(net):
        return SCAN_IN.fullmatch(net) or net in top.partition_outputs

    while True:
        end, steps, note = walk(top, net, stop, TOP_SCAN_CLOCK)
        path = steps + path
        if note:
            return "", faces, path, note
        if SCAN_IN.fullmatch(end):
            return end, faces, path, ""
        instance, bit = top.partition_outputs[end]
        if (instance, bit) in faces:
            return "", faces, path, f"loop through {instance} chain {bit}"
        faces.insert(0, (instance, bit))
        pins = top.partitions[instance]
        if "core_clk" not in pins or len(pins.get("scan_in", [])) != CHAINS:
            return "", faces, path, f"{instance} has no core_clk or {CHAINS} scan_in connections"
        offset = clock_inverted(top, pins["core_clk"], TOP_SCAN_CLOCK)
        inner, steps, note = walk(face, f"scan_out[{bit}]", SCAN_IN.fullmatch, SCAN_CLOCK, offset)
        path = steps + path
        if note:
            return "", faces, path, f"{instance}: {note}"
        net = pins["scan_in"][int(SCAN_IN.fullmatch(inner).group(1))]


def count(path, role):
    return sum(1 for step in path if step[0] == role)


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = tuple(int(match.group(field)) for field in (2, 3, 4))
    for chain in range(CHAINS):
        if chain not in chains:
            sys.exit(f"chain {chain} is missing from {path}")
    return chains


def expect(netlist_path, report, args_file):
    netlist = Netlist(netlist_path)
    stitched = read_report(report)
    plusargs = []
    for chain in range(CHAINS):
        source, path, note = trace(netlist, chain)
        flops, latches = count(path, "flop"), count(path, "latch")
        inverters, buffers = count(path, "inverter"), count(path, "buffer")
        _, length, lockups = stitched[chain]
        # The report gives the flops. The edges met on the traced path give the
        # cycles that its latches and falling-edge flops add or save, and every
        # stitched flop passes its bit on from QN, so it inverts.
        extra = shift_cycles(path) - flops if not note else 0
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


# TOP CHAINS
# Chain k of the top passes chain k of every face, west to east, then the top's
# own flops. Its length is the top report's flops and latches plus the face
# report's for each face, and the trace through both netlists gives the edges.
def expect_top(top_path, face_path, top_report, face_report, args_file):
    top = Netlist(top_path)
    face = Netlist(face_path)
    top_stitched = read_report(top_report)
    face_stitched = read_report(face_report)
    plusargs = []
    for chain in range(CHAINS):
        source, faces, path, note = trace_top(top, face, chain)
        flops, latches = count(path, "flop"), count(path, "latch")
        inverters, buffers = count(path, "inverter"), count(path, "buffer")
        face_count, top_flops, top_latches = top_stitched[chain]
        _, face_flops, face_latches = face_stitched[chain]
        length = top_flops + face_count * face_flops
        lockups = top_latches + face_count * face_latches
        extra = shift_cycles(path) - flops if not note else 0
        invert = (length + inverters) % 2
        passed = " ".join(f"{instance}.{bit}" for instance, bit in faces) or "no face"
        print(f"CHAIN {chain} stitched {length} flops {lockups} latches ({top_flops} and {top_latches} of the top), "
              f"traced {flops} flops {latches} latches {inverters} inverters {buffers} buffers "
              f"from {source or 'nowhere'} through {passed}, expected {length + extra} cycles, inverted {invert}")
        if note:
            print(f"CHAIN {chain} trace stops: {note}")
        intended = [(f"u_face{index}", chain) for index in range(face_count)]
        if source != f"scan_in[{chain}]" or flops != length or latches != lockups or faces != intended:
            print(f"CHAIN {chain} netlist differs from the stitch reports")
        plusargs += [f"+flops{chain}={length}", f"+cycles{chain}={length + extra}", f"+invert{chain}={invert}"]
    with open(args_file, "w") as out:
        out.write(" ".join(plusargs) + "\n")


def case_fields(case):
    lines = [line.split() for line in open(case) if line.strip() and not line.startswith("#")]
    if not lines:
        sys.exit(f"{case} holds no case")
    return lines[0]


def swap(netlist_path, out_path, case):
    chain, first, second = (int(field) for field in case_fields(case))
    netlist = Netlist(netlist_path)
    text, instances = netlist.text, netlist.instances
    source, path, note = trace(netlist, chain)
    flops = [step[4] for step in path if step[0] == "flop"]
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


# The nets keep their own spacing when they trade places, so escaped names stay closed.
def cross(netlist_path, out_path, case):
    instance, first, second = case_fields(case)
    first, second = int(first), int(second)
    netlist = Netlist(netlist_path)
    if instance not in netlist.partitions:
        sys.exit(f"{netlist_path} has no {PARTITION} instance {instance}")
    start, end = netlist.partition_spans[instance]
    body = netlist.text[start:end]
    match = re.search(r"\.scan_in\(\s*\{(.*?)\}\s*\)", body, re.S)
    nets = match.group(1).split(",") if match else []
    if max(first, second) >= len(nets):
        sys.exit(f"{instance} has no scan_in bits {first} and {second}")
    a, b = len(nets) - 1 - first, len(nets) - 1 - second
    nets[a], nets[b] = nets[b], nets[a]
    body = body[:match.start(1)] + ",".join(nets) + body[match.end(1):]
    open(out_path, "w").write(netlist.text[:start] + body + netlist.text[end:])
    print(f"{instance}: scan inputs of chains {first} and {second} traded")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "expect":
        expect(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "expect-top":
        expect_top(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "swap":
        swap(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "cross":
        cross(*sys.argv[2:])
    else:
        sys.exit(USAGE)
