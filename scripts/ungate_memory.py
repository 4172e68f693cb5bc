#!/usr/bin/env python3
import re
import sys

# Clocks one memory of a netlist straight from the level's core_clk port, past its clock gate.
if len(sys.argv) != 4:
    sys.exit("usage: ungate_memory.py NETLIST INSTANCE OUTPUT")
netlist, instance, output = sys.argv[1:]
text = open(netlist).read()
start = text.find(" \\" + instance + " ")
if start < 0:
    sys.exit(f"ungate_memory: no instance {instance} in {netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.clk\([^)]*\)", ".clk(core_clk)", text[start:end])
if count != 1:
    sys.exit(f"ungate_memory: {instance} has {count} clk pins")
open(output, "w").write(text[:start] + cell + text[end:])
