#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(def_path, block):
    """Logic and physical cells by flavour, and the instances of the hardened block."""
    counts = {"logic": {"R": 0, "L": 0, "SL": 0}, "physical": {"R": 0, "L": 0, "SL": 0}}
    blocks = 0
    seen = None
    other = []
    with open(def_path) as layout:
        inside = False
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                seen = 0
                declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if not inside or words[0] != "-":
                continue
            seen += 1
            master = words[2]
            match = FLAVOUR.search(master)
            if match:
                kind = "physical" if PHYSICAL.match(master) else "logic"
                counts[kind][match.group(1)] += 1
            elif master == block:
                blocks += 1
            elif not master.startswith("fakeram"):
                other.append(master)
    if seen is None:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{def_path} declares {declared} components and lists {seen}")
    if other:
        raise ValueError(f"{def_path} has cells of no known flavour: {sorted(set(other))[:5]}")
    return counts, blocks


def share(counts):
    cells = sum(counts.values())
    return 100.0 * counts["SL"] / cells if cells else float("nan"), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--face", required=True, help="routed DEF of the face")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--block", default="crp_face")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share of logic cells, in percent")
    args = parser.parse_args()

    try:
        face, _ = count(args.face, args.block)
        top, copies = count(args.top, args.block)
    except (OSError, ValueError, IndexError) as error:
        print(f"MISS vt_share: {error}")
        return 1
    if copies == 0:
        print(f"MISS vt_share: {args.top} places no {args.block}")
        return 1

    # The whole block counts the face once for each copy placed in the top.
    whole = {kind: {vt: top[kind][vt] + copies * face[kind][vt] for vt in "R L SL".split()} for kind in top}
    status = 0
    print(f"{'level':<10} {'logic':>8} {'LVT':>7} {'RVT':>8} {'SLVT':>7} {'share':>7} {'with fill':>10}  result")
    for name, counts in (("crp_face", face), ("crp_top", top), ("block", whole)):
        logic_share, cells = share(counts["logic"])
        all_cells = {vt: counts["logic"][vt] + counts["physical"][vt] for vt in counts["logic"]}
        fill_share, _ = share(all_cells)
        result = "PASS" if logic_share <= args.limit else "MISS"
        if result == "MISS" or cells == 0:
            status = 1
        print(f"{name:<10} {cells:>8} {counts['logic']['L']:>7} {counts['logic']['R']:>8} {counts['logic']['SL']:>7} "
              f"{logic_share:>6.1f}% {fill_share:>9.1f}%  {result}")
    print(f"vt_share: SLVT share of logic cells at most {args.limit}%, {args.top} holds {copies} copies of {args.block}")
    return status


if __name__ == "__main__":
    sys.exit(main())
