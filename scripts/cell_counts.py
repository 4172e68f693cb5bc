#!/usr/bin/env python3
import argparse
import os
import re
import sys

# ORIGINS
# Cells that layout adds are told apart by the names that the flow gives them. Synthesized cells keep the netlist's
# names, which start with an underscore or hold a hierarchy dot or a '$', and so do the registers that an ECO adds.
ADDED = [
    ("clock trees", re.compile(r"^clk(buf|load|mem|pad|trunk|tap)")),
    ("hold buffers", re.compile(r"^hold(\d|_record_)")),
    ("timing and electrical repair", re.compile(r"^(load_slew|rebuffer|max_length|max_cap|input|output|remap|split|wire|clone)\d")),
    ("lockup latches", re.compile(r"^scan_lockup_")),
    ("gates of the functional ECO", re.compile(r"^eco_")),
]
ROWS = ["synthesized, with scan flops"] + [name for name, _ in ADDED]


def components(path):
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                fields = line.split()
                if fields and fields[0] == "-":
                    yield fields[1].replace("\\", ""), fields[2]
    raise SystemExit(f"cell_counts: {path} has no complete COMPONENTS section")


def count(path, macros):
    counts = {row: 0 for row in ROWS + ["taps", "fill and decap", "macros"]}
    for name, master in components(path):
        if master in macros or master.startswith("fakeram"):
            counts["macros"] += 1
        elif master.startswith("TAPCELL"):
            counts["taps"] += 1
        elif master.startswith(("FILLER", "DECAP")):
            counts["fill and decap"] += 1
        elif name.startswith("_") or "." in name or "$" in name:
            counts[ROWS[0]] += 1
        else:
            for row, pattern in ADDED:
                if pattern.match(name):
                    counts[row] += 1
                    break
            else:
                raise SystemExit(f"cell_counts: no origin for {name} ({master}) in {path}")
    return counts


def synthesized(path):
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "cells":
                return int(fields[1])
    raise SystemExit(f"cell_counts: {path} gives no cell count")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--face", required=True, help="routed face DEF")
    parser.add_argument("--top", required=True, help="routed top DEF")
    parser.add_argument("--face-synth", required=True, help="the face's synthesis counts")
    parser.add_argument("--top-synth", required=True, help="the top's synthesis counts")
    parser.add_argument("--faces", type=int, default=4)
    parser.add_argument("--top-repair-max", type=int, default=os.environ.get("TOP_REPAIR_MAX"),
                        help="most repair and hold buffer cells in crp_top alone (default: $TOP_REPAIR_MAX)")
    args = parser.parse_args()

    face = count(args.face, {"crp_face"})
    top = count(args.top, {"crp_face"})
    if top["macros"] != 16 + args.faces:
        raise SystemExit(f"cell_counts: the top holds {top['macros']} macros and faces, not {16 + args.faces}")
    block = {row: args.faces * face[row] + top[row] for row in face}
    block["macros"] = args.faces * face["macros"] + top["macros"] - args.faces

    logic = ROWS
    table = [("synthesis netlist", synthesized(args.face_synth), synthesized(args.top_synth),
              args.faces * synthesized(args.face_synth) + synthesized(args.top_synth))]
    for row in logic:
        table.append((row, face[row], top[row], block[row]))
    table.append(("placed logic cells", sum(face[r] for r in logic), sum(top[r] for r in logic),
                  sum(block[r] for r in logic)))
    for row in ["taps", "fill and decap"]:
        table.append((row, face[row], top[row], block[row]))
    table.append(("SRAM macros", face["macros"], top["macros"] - args.faces, block["macros"]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("cells", "crp_face", "crp_top alone", f"block ({args.faces} faces and the top)")] + \
            [(name, f"{a:,}", f"{b:,}", f"{c:,}") for name, a, b, c in table]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")

    # TOP REPAIR GATE
    # The result goes to stderr, so that the table stays fit for the documents.
    if args.top_repair_max is not None:
        repair = top["timing and electrical repair"] + top["hold buffers"]
        result = "PASS" if repair <= args.top_repair_max else "MISS"
        print(f"{result} cell_counts: crp_top alone holds {repair:,} repair and hold buffer cells, limit {args.top_repair_max:,}",
              file=sys.stderr)
        if result == "MISS":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
