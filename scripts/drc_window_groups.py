import argparse
import glob
import hashlib
import json
import math
import os
import re

import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

WINDOW_UM = 10.0
ROUTING_VIAS = (21, 25, 35, 45, 55, 65, 75, 85)
SEARCH_UM = 2.0
CONTACT_UM = 0.7
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    raise SystemExit(f"FAIL  {message}")


# SIGN-OFF FOLDERS
def read_folder(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{folder} holds no report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail(f"{report_path} is not JSON ({error})")
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    found = [WINDOW_NOTE.search(note) for note in notes]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{report_path} has no note of the windows that the drc deck ran on")
    ran, die_windows = int(found[0].group(1)), int(found[0].group(2))

    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(windows) != ran:
        fail(f"{folder}/drc holds {len(windows)} window layouts, but its report says {ran}")
    for path in windows:
        log = path[:-len(".gds")] + ".log"
        if not os.path.isfile(log):
            fail(f"{path} has no log")
        with open(log) as handle:
            if "DECK FINISHED" not in handle.read():
                fail(f"the deck did not finish on {path}")
    return {"folder": folder, "windows": windows, "die_windows": die_windows,
            "inputs": report.get("inputs", {})}


def sha256(path, known={}):
    if path in known:
        return known[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    known[path] = digest.hexdigest()
    return known[path]


# The grouping is only as good as the match between the DEF and the GDS
# that the deck read, so the DEF must be the one that the run recorded.
def check_input(run, path, suffix):
    recorded = {key: value for key, value in run["inputs"].items() if key.endswith(suffix)}
    if not recorded:
        fail(f"{run['folder']}/report.json names no input ending in {suffix}")
    digest = sha256(path)
    if digest not in recorded.values():
        fail(f"{path} is not the {suffix} that {run['folder']} read ({', '.join(recorded)})")


# LEF
def read_lef(path):
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, size, block = words[1], None, False
            elif name and words[0] == "CLASS":
                block = words[1:2] == ["BLOCK"]
            elif name and words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: cannot read the size of {name}: {line.strip()}")
            elif name and words[:2] == ["END", name]:
                if size is None:
                    fail(f"{path}: macro {name} has no SIZE")
                sizes[name] = (size[0], size[1], block)
                name = None
    if not sizes:
        fail(f"{path} holds no macro")
    return sizes


# DEF
def read_statement(lines, first):
    text = [first]
    while not text[-1].rstrip().endswith(";"):
        line = next(lines, None)
        if line is None:
            return None
        text.append(line)
    return " ".join(text)


def parse_def(path):
    try:
        with open(path) as handle:
            return parse_def_lines(path, iter(handle))
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    except (IndexError, ValueError) as error:
        fail(f"{path}: cannot parse a header line ({error})")


def parse_def_lines(path, lines):
    design = {"path": path, "components": [], "blockages": [], "segments": []}
    sections = set()
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN" and len(words) > 1:
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) != 2:
                    fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                design["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and len(words) == 3:
                section, expected, entries = words[0], int(words[1]), 0
            elif words[:2] == ["END", "DESIGN"]:
                sections.add("DESIGN")
            continue
        if words[:2] == ["END", section]:
            if section in ("COMPONENTS", "NETS") and entries != expected:
                fail(f"{path}: {section} declares {expected} entries and holds {entries}")
            sections.add(section)
            section = None
            continue
        if words[0] != "-":
            fail(f"{path}: cannot parse {section} line: {line.strip()[:80]}")
        entries += 1
        statement = read_statement(lines, line)
        if statement is None:
            fail(f"{path}: {section} ends before its END line")
        if section == "COMPONENTS":
            component = parse_component(path, statement)
            if component:
                design["components"].append(component)
        elif section == "BLOCKAGES":
            design["blockages"].append(parse_blockage(path, statement))
        else:
            design["segments"].extend(parse_net(path, statement))
    for key, title in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            fail(f"{path} has no {title} line")
    for key in ("COMPONENTS", "NETS", "DESIGN"):
        if key not in sections:
            fail(f"{path} has no complete {key} section")
    return design


def parse_component(path, statement):
    words = statement.split()
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            try:
                return (words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            except (IndexError, ValueError):
                fail(f"{path}: cannot parse component {words[1]}")
    return None


def parse_blockage(path, statement):
    words = statement.split()
    points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
    if "RECT" not in words or len(points) != 2:
        fail(f"{path}: cannot parse blockage: {statement.strip()[:80]}")
    kind = words[words.index("LAYER") + 1] if "LAYER" in words else words[1]
    return (kind, points[0][0], points[0][1], points[1][0], points[1][1])


# A segment is one wire between two points of a routing statement. Vias,
# patches and virtual jumps add none.
def parse_net(path, statement):
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    if use and use.group(1) in ("POWER", "GROUND"):
        return []
    segments = []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)", " ", part.split("+")[0])
        previous = None
        for piece in re.split(r"(VIRTUAL|\([^)]*\))", part):
            if piece == "VIRTUAL":
                previous = None
                continue
            if not piece.startswith("("):
                continue
            values = piece.strip("() ").split()
            if len(values) not in (2, 3):
                fail(f"{path}: cannot parse route point {piece}")
            try:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                fail(f"{path}: cannot parse route point {piece}")
            if previous is not None:
                segments.append((previous[0], previous[1], x, y))
            previous = (x, y)
    return segments


# PLACEMENT
# Partitions and macros are placed unrotated here, so only the four
# orientations without a turn are taken.
def place_box(x, y, width, height, orient, box):
    x0, y0, x1, y1 = box
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"a placement in orientation {orient} is not handled")
    if orient in ("S", "FN"):
        x0, x1 = width - x0, width - x1
    if orient in ("S", "FS"):
        y0, y1 = height - y0, height - y1
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


def macro_boxes(design, sizes, scale):
    boxes = []
    for name, master, x, y, orient in design["components"]:
        if master in sizes and sizes[master][2]:
            width, height = round(sizes[master][0] * scale), round(sizes[master][1] * scale)
            boxes.append((name, master, place_box(x, y, width, height, orient, (0, 0, width, height)), orient))
    return boxes


# WINDOW GRID
class Grid:
    def __init__(self, design, die_windows):
        x0, y0, x1, y1 = design["die"]
        units = design["units"]
        self.units = units
        self.origin = (x0, y0)
        self.columns = math.ceil((x1 - x0) / units / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - y0) / units / WINDOW_UM - 1e-9)
        if self.columns * self.rows != die_windows:
            fail(f"{design['name']}: a {WINDOW_UM:g} um grid gives {self.columns} x {self.rows} windows, "
                 f"but the run counts {die_windows}")
        self.pitch_x = (x1 - x0) / self.columns
        self.pitch_y = (y1 - y0) / self.rows

    def box(self, column, row):
        x0, y0 = self.origin
        return (x0 + column * self.pitch_x, y0 + row * self.pitch_y,
                x0 + (column + 1) * self.pitch_x, y0 + (row + 1) * self.pitch_y)

    def span(self, low, high, origin, pitch, count):
        first = max(0, int((low - origin) // pitch))
        last = min(count - 1, int((high - origin) // pitch))
        return range(first, last + 1)

    def cells(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def count_segments(self, segments, counts):
        x0, y0 = self.origin
        for ax, ay, bx, by in segments:
            for column in self.span(min(ax, bx), max(ax, bx), x0, self.pitch_x, self.columns):
                for row in self.span(min(ay, by), max(ay, by), y0, self.pitch_y, self.rows):
                    counts[(column, row)] += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# LOCATING A WINDOW
# The runs keep no window index. A window's layout holds every shape that
# touches its grid cell and a margin of about 0.6 um, with whole cells, so
# the routing vias (V1 to V8 of the platform's layer map) fix the cell.
# Where they leave a choice, the cell that the fewest shapes miss is taken.
# A window with no routing at all (inside the keep-out) holds only some cell
# from outside it, which does not tell its place. It is returned as its
# shapes and the unrouted cells that its large shapes (keep-out, partition
# outlines) touch, so that it can be counted in their group.
def locate(path, grid, unrouted):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    to_gds = layout.dbu * grid.units
    die = db.Box(*[round(value / to_gds) for value in (grid.origin[0], grid.origin[1],
                                                           grid.origin[0] + grid.columns * grid.pitch_x,
                                                           grid.origin[1] + grid.rows * grid.pitch_y)])
    large = round(SEARCH_UM / layout.dbu)
    regions = []
    shapes = []
    vias = db.Box()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        region = region.with_bbox_width(0, die.width() - 1, False) + \
            region.with_bbox_width(die.width() - 1, None, False).with_bbox_height(0, die.height() - 1, False)
        region.merged_semantics = False
        if region.is_empty():
            continue
        regions.append(region)
        shapes.append((layout.get_info(index).layer, region.count(), str(region.bbox())))
        if layout.get_info(index).layer in ROUTING_VIAS:
            vias += region.bbox()

    def grown(cell, margin_um):
        x0, y0, x1, y1 = grid.box(*cell)
        margin = margin_um * grid.units
        return db.Box(round((x0 - margin) / to_gds), round((y0 - margin) / to_gds),
                      round((x1 + margin) / to_gds), round((y1 + margin) / to_gds))

    def misses(cell, kept):
        probe = db.Region(grown(cell, CONTACT_UM))
        return sum(region.not_interacting(probe).count() for region in kept)

    if vias.empty():
        outlines = [region.with_bbox_width(large, None, False).with_bbox_height(large, None, False)
                    for region in regions]
        if not any(not outline.is_empty() for outline in outlines):
            fail(f"{path} has no routing and no outline to place it by")
        candidates = [cell for cell in unrouted if misses(cell, outlines) == 0]
        if not candidates:
            fail(f"{path} has no routing, and no unrouted window fits its shapes")
        return None, (tuple(sorted(shapes)), tuple(candidates))

    candidates = [cell for cell in grid.cells() if grown(cell, SEARCH_UM).contains(vias.p1)
                  and grown(cell, SEARCH_UM).contains(vias.p2)]
    if not candidates:
        fail(f"{path}: its shapes fit no window of the grid")
    if len(candidates) == 1:
        return candidates[0], None
    ranked = sorted((misses(cell, regions), cell) for cell in candidates)
    if ranked[0][0] == ranked[1][0]:
        fail(f"{path}: windows {ranked[0][1]} and {ranked[1][1]} fit its shapes equally")
    return ranked[0][1], None


# GROUPS
def partition_groups(design, grid, macros):
    groups = {}
    for cell in grid.cells():
        box = grid.box(*cell)
        if any(overlaps(box, macro) for macro in macros):
            groups[cell] = "over macros"
        elif cell[0] in (0, grid.columns - 1) or cell[1] in (0, grid.rows - 1):
            groups[cell] = "edge"
        else:
            groups[cell] = "core logic"
    return groups, ["over macros", "core logic", "edge"], None


def keepout_box(design):
    full = {}
    for kind, x0, y0, x1, y1 in design["blockages"]:
        full.setdefault((x0, y0, x1, y1), set()).add(kind)
    boxes = [box for box, kinds in full.items() if "PLACEMENT" in kinds and "M1" in kinds]
    if len(boxes) != 1:
        fail(f"{design['path']}: expected one blockage on placement and every layer, found {len(boxes)}")
    return boxes[0]


def top_groups(design, grid, partitions, macros):
    keepout = keepout_box(design)
    middle = (design["die"][1] + design["die"][3]) / 2.0
    lower = [box for _, _, box, _ in partitions if box[3] <= middle]
    upper = [box for _, _, box, _ in partitions if box[1] >= middle]
    if not lower or not upper or len(lower) + len(upper) != len(partitions):
        fail(f"{design['path']}: the partitions do not stand in two rows")
    spine = (design["die"][0], max(box[3] for box in lower), design["die"][2], min(box[1] for box in upper))
    groups = {}
    for cell in grid.cells():
        box = grid.box(*cell)
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        if inside(centre, keepout):
            groups[cell] = "keep-out"
        elif any(overlaps(box, macro) for macro in macros):
            groups[cell] = "over macros"
        elif any(inside(centre, partition[2]) for partition in partitions):
            groups[cell] = "over partitions"
        elif inside(centre, spine):
            groups[cell] = "spine"
        else:
            groups[cell] = "channels and strips"
    return groups, ["over macros", "over partitions", "spine", "keep-out", "channels and strips"], \
        {"keep-out": keepout, "spine": spine}


# REPORT
def print_table(groups, order, ran, extra, counts):
    header = ["group", "windows", "run", "unrun", "covered"]
    for name, _ in counts:
        header += [name, "per run", "per unrun"]
    rows = []
    for group in order + ["all"]:
        cells = [cell for cell, name in groups.items() if group in (name, "all")]
        run = [cell for cell in cells if cell in ran]
        unrun = [cell for cell in cells if cell not in ran]
        added = sum(extra.values()) if group == "all" else extra.get(group, 0)
        row = [group, str(len(cells)), str(len(run) + added), str(len(unrun) - added),
               f"{100.0 * (len(run) + added) / len(cells):.0f}%" if cells else "-"]
        for _, wires in counts:
            run_wires = sum(wires[cell] for cell in run)
            unrun_wires = sum(wires[cell] for cell in unrun)
            row += [str(run_wires + unrun_wires),
                    f"{run_wires / (len(run) + added):.0f}" if run or added else "-",
                    f"{unrun_wires / (len(unrun) - added):.0f}" if len(unrun) > added else "-"]
        rows.append(row)
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(widths[0]) if k == 0 else value.rjust(widths[k])
                        for k, value in enumerate(row)))


def main():
    parser = argparse.ArgumentParser(description="DRC windows of sign-off runs, grouped by floorplan area")
    parser.add_argument("def_file", metavar="FINAL_DEF")
    parser.add_argument("folders", metavar="RUN_FOLDER", nargs="+")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or of the partition")
    parser.add_argument("--partition-def", help="the partition's final DEF, for a top level")
    parser.add_argument("--changed-from", metavar="START_DEF",
                        help="the start of a change: list the windows where it touched a wire or via and which ran the deck")
    parser.add_argument("--spine-share", type=float, default=90.0,
                        help="list the spine's unrun windows below this covered share (%%)")
    options = parser.parse_args()

    # RUNS
    runs = [read_folder(folder) for folder in options.folders]
    if len({run["die_windows"] for run in runs}) != 1:
        fail("the runs count different numbers of windows, so they are not of one layout")
    for run in runs:
        check_input(run, options.def_file, "/final.def")
        for lef in options.lef:
            if any(key.endswith("/" + os.path.basename(lef)) for key in run["inputs"]):
                check_input(run, lef, "/" + os.path.basename(lef))

    # FLOORPLAN AND WIRES
    sizes = {}
    for lef in options.lef:
        sizes.update(read_lef(lef))
    design = parse_def(options.def_file)
    grid = Grid(design, runs[0]["die_windows"])
    scale = design["units"]
    own = {cell: 0 for cell in grid.cells()}
    grid.count_segments(design["segments"], own)
    wires = dict(own)
    counts = [("wires", wires)]

    if options.partition_def:
        partition = parse_def(options.partition_def)
        if partition["units"] != scale:
            fail(f"{options.partition_def} and {options.def_file} use different DEF units")
        px0, py0, px1, py1 = partition["die"]
        if (px0, py0) != (0, 0):
            fail(f"{options.partition_def}: the die does not start at the origin")
        if partition["name"] in sizes:
            width, height = round(sizes[partition["name"]][0] * scale), round(sizes[partition["name"]][1] * scale)
            if (width, height) != (px1 - px0, py1 - py0):
                fail(f"the LEF and DEF of {partition['name']} differ in size")
        inner = macro_boxes(partition, sizes, scale)
        if not inner:
            fail(f"{options.partition_def} places no macro of the LEF files given")
        partitions, macros = [], []
        for name, master, x, y, orient in design["components"]:
            if master != partition["name"]:
                continue
            outline = place_box(x, y, px1 - px0, py1 - py0, orient, (0, 0, px1 - px0, py1 - py0))
            partitions.append((name, master, outline, orient))
            for _, _, box, _ in inner:
                macros.append(place_box(x, y, px1 - px0, py1 - py0, orient, box))
            grid.count_segments([place_box(x, y, px1 - px0, py1 - py0, orient, segment)
                                 for segment in partition["segments"]], wires)
        if not partitions:
            fail(f"{options.def_file} places no {partition['name']}")
        groups, order, areas = top_groups(design, grid, partitions, macros)
        counts.append((f"{design['name']} wires", own))
    else:
        macros = macro_boxes(design, sizes, scale)
        if not macros:
            fail(f"{options.def_file} places no macro of the LEF files given")
        groups, order, areas = partition_groups(design, grid, [box for _, _, box, _ in macros])

    # WINDOWS THAT RAN
    unrouted = [cell for cell, count in wires.items() if count == 0]
    ran = set()
    unplaced = {}
    for run in runs:
        seen = {}
        for path in run["windows"]:
            cell, shapes = locate(path, grid, unrouted)
            if cell is None:
                unplaced.setdefault(shapes[0], (path, shapes[1]))
                continue
            if cell in seen:
                fail(f"{path} and {seen[cell]} fall in the same window {cell}")
            seen[cell] = path
        ran.update(seen)
        print(f"{run['folder']}: {len(run['windows'])} windows")
    extra = {}
    for path, candidates in unplaced.values():
        kinds = {groups[cell] for cell in candidates}
        if len(kinds) != 1:
            fail(f"{path} has no routing and may lie in any of {', '.join(sorted(kinds))}")
        kind = kinds.pop()
        extra[kind] = extra.get(kind, 0) + 1
        if len([cell for cell in candidates if cell not in ran]) < extra[kind]:
            fail(f"more unrouted windows ran in {kind} than it holds")

    units = design["units"]
    distinct = len(ran) + len(unplaced)
    print(f"{design['name']}: {grid.columns} x {grid.rows} windows of "
          f"{grid.pitch_x / units:.3f} x {grid.pitch_y / units:.3f} um")
    print(f"distinct windows: {distinct} of {len(wires)} ({100.0 * distinct / len(wires):.0f}%)")
    if unplaced:
        print(f"of which {len(unplaced)} hold no routing and are counted in their group without a place: "
              + ", ".join(f"{count} in {kind}" for kind, count in sorted(extra.items())))
    if areas:
        for name, box in areas.items():
            print(f"{name}: " + " ".join(f"{value / units:.3f}" for value in box) + " um")
    print("groups: a window over any part of a macro is over macros, others go by their centre")
    print("wires: segments of the routed signal and clock nets that touch each window"
          + (", with the partitions' own routing" if options.partition_def else ""))
    print()
    print_table(groups, order, ran, extra, counts)

    # WINDOWS THAT THE CHANGE TOUCHED
    # A wire or via that stands in one DEF and not in the other, whichever net
    # holds it (scripts/layer_changes.py), touches the windows it crosses.
    if options.changed_from:
        import layer_changes
        try:
            before = layer_changes.shapes_of(options.changed_from)
            after = layer_changes.shapes_of(options.def_file)
        except layer_changes.DefError as error:
            fail(str(error))
        changed = before ^ after
        touched = {cell: 0 for cell in grid.cells()}
        segments = []
        for shape in changed:
            if shape[1] == "wire":
                (ax, ay, _), (bx, by, _) = shape[3], shape[4]
                segments.append((int(ax), int(ay), int(bx), int(by)))
            else:
                point = shape[3] if shape[1] == "via" else shape[2]
                x, y = int(point[0]), int(point[1])
                segments.append((x, y, x, y))
        grid.count_segments(segments, touched)
        hit = sorted(cell for cell, count in touched.items() if count)
        run_hit = [cell for cell in hit if cell in ran]
        print()
        print(f"change from {options.changed_from}: {len(changed)} shapes differ, in {len(hit)} windows; "
              f"{len(run_hit)} of them ran the deck ({100.0 * len(run_hit) / max(1, len(hit)):.0f}%)")
        by_group = {}
        for cell in hit:
            entry = by_group.setdefault(groups[cell], [0, 0])
            entry[0] += 1
            entry[1] += cell in ran
        for group in order:
            if group in by_group:
                print(f"  {group:28s} {by_group[group][1]:5d} of {by_group[group][0]:5d} touched windows ran")
        print("touched windows that did not run: column row, box in um, shapes changed")
        for cell in hit:
            if cell not in ran:
                box = grid.box(*cell)
                print(f"  {cell[0]:3d} {cell[1]:3d}  " + " ".join(f"{value / units:8.3f}" for value in box)
                      + f"  {touched[cell]}")

    # UNRUN SPINE
    if areas:
        spine = [cell for cell, group in groups.items() if group == "spine"]
        covered = 100.0 * (sum(1 for cell in spine if cell in ran) + extra.get("spine", 0)) / len(spine)
        print()
        print(f"spine: {covered:.0f}% of {len(spine)} windows covered")
        if covered < options.spine_share:
            print(f"unrun spine windows: column row, box in um, wires")
            for cell in sorted(cell for cell in spine if cell not in ran):
                box = grid.box(*cell)
                print(f"  {cell[0]:3d} {cell[1]:3d}  " + " ".join(f"{value / units:8.3f}" for value in box)
                      + f"  {wires[cell]}")


if __name__ == "__main__":
    main()
