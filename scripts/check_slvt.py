#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import time

from verilog_netlist import NetlistError, read_modules

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


# A level's build folder stands for its newest stage DEF.
def newest_def(folder):
    candidates = glob.glob(os.path.join(folder, "[0-9]*.def")) + glob.glob(os.path.join(folder, "final.def"))
    if not candidates:
        raise NetlistError(f"{folder}: no stage DEF")
    return max(candidates, key=os.path.getmtime)


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise NetlistError(f"{path}: unparsed component line: {line.rstrip()}")
                masters.append(match.group(2))
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise NetlistError(f"{path}: {len(masters)} components read of {declared} declared")
    return masters


def netlist_masters(path):
    modules = read_modules(path)
    if len(modules) != 1:
        raise NetlistError(f"{path}: one flat module expected, found {len(modules)}")
    return [cell for cell, _, _ in next(iter(modules.values())).instances]


# Taps, fill and decap carry no logic and are not counted. Macros and hardened
# blocks are listed apart.
def count(masters):
    counts = {"L": 0, "R": 0, "SL": 0}
    others = {}
    for master in masters:
        match = VT.search(master)
        if PHYSICAL.match(master):
            continue
        if match:
            counts[match.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    return counts, others


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("levels", nargs="+", help="LEVEL=PATH")
    args = parser.parse_args(argv)

    failed = False
    results = {}
    for entry in args.levels:
        level, _, path = entry.partition("=")
        try:
            if not path:
                raise NetlistError(f"'{entry}' is not LEVEL=PATH")
            if os.path.isdir(path):
                path = newest_def(path)
            masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
            counts, others = count(masters)
        except (NetlistError, OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"FAIL {level}: no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        print(f"{verdict} {level}: SLVT {counts['SL']} of {cells} cells, {share:.1f}% (at most {args.limit:g}%); "
              f"LVT {counts['L']}, RVT {counts['R']}; {path} of {stamp}")
        if others:
            print(f"     {level}: not counted: " + ", ".join(f"{name} x{number}" for name, number in sorted(others.items())))
        results[level] = (counts, others)

    # ACROSS THE HIERARCHY
    if "xcf_top" in results and "xcf_partition" in results:
        top_counts, top_others = results["xcf_top"]
        copies = top_others.get("xcf_partition", 0)
        partition_counts = results["xcf_partition"][0]
        total = sum(top_counts.values()) + copies * sum(partition_counts.values())
        slvt = top_counts["SL"] + copies * partition_counts["SL"]
        print(f"     whole forwarder: SLVT {slvt} of {total} cells, {100.0 * slvt / total:.1f}% "
              f"({copies} partitions)")

    print("check-slvt: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
