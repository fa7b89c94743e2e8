#!/usr/bin/env python3

import json
import sys


def main(argv):
    if len(argv) < 3:
        print("usage: design_files.py DESIGN.json design|bench|plusargs|period ...", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        design = json.load(handle)
    words = []
    for part in argv[2:]:
        if part == "design":
            words += design["files"]
        elif part == "bench":
            words += [f for f in design["bench"]["files"] if f not in words]
        elif part == "plusargs":
            print("\n".join(design["bench"]["plusargs"]))
        elif part == "period":
            print(design["clocks"][0]["period_ns"])
        else:
            print(f"unknown part {part}", file=sys.stderr)
            return 2
    if words:
        print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
