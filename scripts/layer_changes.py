#!/usr/bin/env python3
"""Counts the wire and via shapes that differ between two DEFs of one layout, by layer.

    layer_changes.py START.def FINAL.def [--windows GROUPS] [-o REPORT]

A shape is a wire segment (layer, end points, width extension), a patch
(layer, point, rectangle) or a via (its cut layer, point and via name), of a
signal or special net. A shape counts as changed where it stands in one DEF
and not in the other, whichever net holds it. The cells of both DEFs are
compared too (added, removed, moved or given another master, fillers
included), so that a metal-only change shows no cell change at all.

The script fails on a DEF that it cannot read: no NETS section, a routing
statement it cannot parse, or a via whose cut layer it cannot tell.
"""

import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def via_layers(text):
    """Cut layer of each via that the DEF defines."""
    layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return layers
    for statement in match.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        cut = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
        if cut:
            layers[name.group(1)] = cut.group(1)
            continue
        rects = re.findall(r"RECT\s+(V\d+)", statement)
        if rects:
            layers[name.group(1)] = rects[0]
    return layers


def cut_of(via, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"^(?:VIA|via)(\d)(\d)", via) or re.match(r"^via(\d)_(\d)", via, re.I)
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    raise DefError(f"no cut layer known for via {via}")


def shapes_of(path):
    with open(path) as handle:
        text = handle.read()
    defined = via_layers(text)
    shapes = set()
    found = False
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            if section == "NETS":
                raise DefError(f"{path}: no NETS section")
            continue
        found = True
        for statement in match.group(1).split(";"):
            parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)
            for part in parts[1:]:
                part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", part)[0]
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                rest = " ".join(words[1:])
                width = ""
                width_match = re.match(r"^(\d+)\s+", rest)
                if width_match and section == "SPECIALNETS":
                    width = width_match.group(1)
                    rest = rest[width_match.end():]
                rest = re.sub(r"\+\s*SHAPE\s+\S+", "", rest)
                rest = re.sub(r"\b(?:TAPERRULE|STYLE|MASK)\s+\S+|\bTAPER\b|\bVIRTUAL\b", " ", rest)
                points = []
                last = [None, None]
                for x, y, ext in POINT.findall(rest):
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    last = [x, y]
                    points.append((x, y, ext))
                tail = POINT.sub(" ", rest).split()
                if not points:
                    raise DefError(f"{path}: routing without a point: {part.strip()[:80]}")
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                if rect:
                    shapes.add((layer, "patch", points[0], rect.groups()))
                    continue
                if len(points) >= 2:
                    for a, b in zip(points, points[1:]):
                        shapes.add((layer, "wire", width) + tuple(sorted([a, b])))
                vias = [t for t in tail if not re.match(r"^(RECT|MASK|\d+|DO|BY|STEP)$", t)]
                for via in vias:
                    shapes.add((cut_of(via, defined), "via", via, points[-1]))
    if not found:
        raise DefError(f"{path}: no routing read")
    return shapes


def cells_of(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no COMPONENTS section")
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(1)):
        cells[name] = (master, x, y, orient)
    return cells


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("-o", "--output")
    args = parser.parse_args(argv)
    before, after = shapes_of(args.start), shapes_of(args.final)
    removed = collections.Counter(s[0] for s in before - after)
    added = collections.Counter(s[0] for s in after - before)
    total = collections.Counter(s[0] for s in after)
    lines = [f"shapes that differ between {args.start} and {args.final}", "",
             f"{'layer':8s} {'added':>8s} {'removed':>8s} {'in final':>9s}"]
    layers = sorted(set(added) | set(removed) | set(total), key=lambda l: (l[0], int(re.sub(r'\D', '', l) or 0)))
    for layer in layers:
        lines.append(f"{layer:8s} {added[layer]:8d} {removed[layer]:8d} {total[layer]:9d}")
    lines.append(f"{'all':8s} {sum(added.values()):8d} {sum(removed.values()):8d} {sum(total.values()):9d}")
    start_cells, final_cells = cells_of(args.start), cells_of(args.final)
    gone = [c for c in start_cells if c not in final_cells]
    new = [c for c in final_cells if c not in start_cells]
    moved = [c for c in start_cells if c in final_cells and start_cells[c][1:] != final_cells[c][1:]]
    swapped = [c for c in start_cells if c in final_cells and start_cells[c][0] != final_cells[c][0]]
    physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    def split(names, cells):
        fill = sum(1 for n in names if physical.match(cells[n][0]))
        return len(names) - fill, fill
    lines.append("")
    lines.append(f"{'cells':10s} {'logic':>7s} {'fill/tap':>9s}")
    for label, names, cells in (("added", new, final_cells), ("removed", gone, start_cells),
                                ("moved", moved, start_cells), ("resized", swapped, start_cells)):
        logic, fill = split(names, cells)
        lines.append(f"{label:10s} {logic:7d} {fill:9d}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except DefError as error:
        print(f"FAIL layer_changes: {error}")
        sys.exit(1)
