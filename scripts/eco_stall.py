#!/usr/bin/env python3
"""Writes the change of release 1.3.2, the stall count over held lines, for xcf_partition.

STALL_CYCLES is cleared while u_scoreboard.any_waiting is low. From release
1.3.2 that flop holds "a line is held in the buffer" (WAITING above 0), the
OR of the next value of u_scoreboard.held_lines, instead of the OR of the
scoreboard's waiting bits. The D pin of each held_lines flop carries that
next value, with the core reset already applied, so the change gives the
any_waiting flop a new D net:

    any_waiting.D = NAND2(NOR4(held_lines[3:0].D), NOR3(held_lines[6:4].D))

on three new cells of the incremental placement. The old D cone of
any_waiting keeps its cells, which then drive nothing.

Before it writes anything, the script evaluates the D cones of the seven
held_lines flops and the new gates on 4,096 random vectors of their leaves
and stops if the new D differs from the OR of the held_lines D values.
Sign-off's equiv check then proves the routed result against the RTL.

    eco_stall.py DEF -o CHANGE --report REPORT [--liberty GLOB] [--source TEXT] [--fault]
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_counters as eco  # noqa: E402

HELD = "u_scoreboard.held_lines"
WAITING = "u_scoreboard.any_waiting"
SEED = 0x1332


def find_flop(layout, name):
    """The flop of one register bit, by its register name."""
    pattern = re.compile("^" + re.escape(name) + r"\$")
    found = [inst for inst in layout.comps if pattern.match(inst) and eco.sequential(layout.cell(inst))]
    if len(found) != 1:
        raise eco.ChangeError(f"{name}: {len(found)} flops match, not 1")
    return found[0]


def held_flops(layout):
    bits = {}
    pattern = re.compile("^" + re.escape(HELD) + r"\\\[(\d+)\\\]\$")
    for inst in layout.comps:
        match = pattern.match(inst)
        if match and eco.sequential(layout.cell(inst)):
            bits[int(match.group(1))] = inst
    if sorted(bits) != list(range(7)):
        raise eco.ChangeError(f"{HELD}: found bits {sorted(bits)}, not 0 to 6")
    return [bits[k] for k in range(7)]


def cone_with_ports(layout, d_nets):
    """Combinational cells behind the nets, and the nets they start from
    (outputs of flops and macros, and input ports)."""
    cone, starts, seen = set(), set(), set()
    stack = list(d_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            if net in layout.ports:
                starts.add(net)
                continue
            raise eco.ChangeError(f"net {net} of the cone has no driver")
        inst, _ = driver
        if eco.sequential(layout.cell(inst)):
            starts.add(net)
            continue
        cone.add(inst)
        for pin, in_net in layout.pins[inst].items():
            if layout.direction(inst, pin) == "input":
                stack.append(in_net)
    return cone, starts


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_path")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", default="$FLOW_HOME/platforms/asap7/lib/NLDM/*_TT_nldm_*.lib*")
    parser.add_argument("--source", default=None, help="how the DEF was made, for the file's header")
    parser.add_argument("--fault", action="store_true",
                        help="build an AND where the OR belongs, which the evaluation must refuse (the script's own case)")
    args = parser.parse_args(argv)
    cells = eco.read_cells(os.path.expandvars(args.liberty))
    layout = eco.Layout(args.def_path, cells)

    held = held_flops(layout)
    waiting = find_flop(layout, WAITING)
    d_nets = [layout.pins[f]["D"] for f in held]
    old_d = layout.pins[waiting]["D"]

    cells_new = eco.NewCells(layout, "eco")
    builder = eco.Builder(layout, cells_new, "any_waiting", layout.place(waiting))
    builder.lines.append(f"# {WAITING}: D is the OR of {HELD}[6:0].D (a line is held)")
    xs = [layout.place(f)[0] for f in held]
    ys = [layout.place(f)[1] for f in held]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    family = "NAND" if args.fault else "NOR"
    low = builder.gate(f"{family}4", d_nets[0:4], "low", at=centre)
    high = builder.gate(f"{family}3", d_nets[4:7], "high", at=centre)
    root = "NOR2" if args.fault else "NAND2"
    new_d = builder.gate(root, [low, high], "d", at=layout.place(waiting))
    builder.lines.append(f"connect {waiting} D {new_d}")

    # EVALUATION
    cone, starts = cone_with_ports(layout, d_nets + [old_d])
    evaluator = eco.Evaluator(layout, cone, builder.gates)
    rng = random.Random(SEED)
    values = {net: rng.getrandbits(eco.VECTORS) for net in sorted(starts)}
    result = evaluator.run(values, {})
    mask = (1 << eco.VECTORS) - 1
    any_held = 0
    for net in d_nets:
        any_held |= result[net]
    differ = bin((result[new_d] ^ any_held) & mask).count("1")
    if differ:
        raise eco.ChangeError(f"the new D of {WAITING} differs from the OR of {HELD}.D on {differ} of {eco.VECTORS} vectors")
    ones = bin(any_held & mask).count("1")
    if ones in (0, eco.VECTORS):
        raise eco.ChangeError(f"the OR of {HELD}.D is {'0' if ones == 0 else '1'} on every vector, so the evaluation shows nothing")
    changed = bin((result[old_d] ^ result[new_d]) & mask).count("1")

    report = [f"stall count of xcf_partition, change written by scripts/eco_stall.py", "",
              f"the new D of {WAITING} matches the OR of {HELD}[6:0].D on {eco.VECTORS} vectors "
              f"({ones} with a line held; cone of {len(cone)} cells from {len(starts)} starts)",
              f"the old D differs from the new on {changed} of {eco.VECTORS} vectors",
              "", "new cells, with the distance to the farthest pin they connect to (um, Manhattan)"]
    for name, counter, role in cells_new.used:
        x, y = cells_new.hints[name]
        far = 0.0
        for _, _, pins in [g for g in builder.gates if g[0] == name]:
            for net in pins.values():
                for inst, _pin in layout.nets.get(net, []):
                    ox, oy = layout.place(inst)
                    far = max(far, abs(ox - x) + abs(oy - y))
                for other, _c, other_pins in builder.gates:
                    if other != name and net in other_pins.values():
                        ox, oy = cells_new.hints[other]
                        far = max(far, abs(ox - x) + abs(oy - y))
        report.append(f"  {name:24s} {cells_new.cells[name]:24s} {role:6s} {far:7.1f}")
    report.append(f"inputs moved: 1 ({waiting}/D, from {old_d} to {new_d})")

    change = ["# Release 1.3.2: the stall count over held lines at xcf_partition, on new",
              "# cells of the incremental placement. Generated by scripts/eco_stall.py from the",
              f"# level's routed DEF of release 1.3{(' (' + args.source + ')') if args.source else ''}; do not edit.",
              "",
              "# new cells and their places (um), for the incremental placement"]
    for name, master in cells_new.cells.items():
        x, y = cells_new.hints[name]
        change.append(f"create_cell {name} {master}")
        change.append(f"place {name} {x:.3f} {y:.3f}")
    change.append("")
    change.extend(builder.lines)
    with open(args.output, "w") as handle:
        handle.write("\n".join(change) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except eco.ChangeError as error:
        print(f"FAIL eco_stall: {error}")
        sys.exit(1)
