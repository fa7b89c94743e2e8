#!/usr/bin/env python3
"""Writes the metal-only change of release 1.3.1, saturating counters, for one level.

The change is derived from the level's routed DEF of release 1.3 and uses
only that layout's spare cells (spare_G_KIND_N). For each counter it finds the
flops by their register names and the logic cone of their D pins, then moves
the cone's loads of one net onto a new net that a spare drives:

* event counters (add one on an event): the event flop's output, gated with
  "not all ones";
* STALL_CYCLES (adds one on every counted cycle): bit 0 of the count, which
  feeds every carry, read as 0 once the count is all ones, so that count + 1
  stays all ones;
* counters that add a two-bit word: both word bits, cut to the room left
  (3 - count[1:0]) once count[31:2] is all ones.

"All ones" is an AND tree of the flops' QN outputs built from spare NOR and
NAND gates. Before it writes anything, the script evaluates each patched cone
against the release 1.3.1 register function and the unpatched cone against
release 1.3's, on 4,096 vectors with every near-full count in them, and stops
if any differs. Sign-off's equiv check then proves the routed result.

    eco_counters.py LEVEL DEF -o CHANGE --report REPORT [--liberty GLOB]
"""

import argparse
import glob
import gzip
import math
import random
import re
import sys
import zlib

# THE COUNTERS OF EACH LEVEL
# name: (register prefix in the layout, kind)
COUNTERS = {
    "xcf_partition": {
        "reset": r"^core_reset_n\$",
        "counters": [
            ("STALL_CYCLES", "u_registers.stall_cycles", "increment"),
            ("DROPPED", "u_registers.dropped", "event"),
            ("PARITY_ERRORS", "u_registers.parity_error_count", "event"),
            ("CORRECTED", "u_registers.corrected", "word"),
            ("UNCORRECTABLE", "u_registers.uncorrectable", "word"),
            ("PROTOCOL_ERRORS", "u_registers.protocol_error_count", "word"),
        ],
    },
    "xcf_top": {
        "reset": r"^u_reset_control\.register_final\$",
        "counters": [
            ("OPEN_ERRORS", "u_top_registers.open_errors", "event"),
            ("FAILED_COPIES", "u_top_registers.failed_copies", "event"),
        ],
    },
}

MAX = 0xFFFF_FFFF
FAULT = False
VECTORS = 4096


class ChangeError(Exception):
    pass


# LIBRARY
def read_cells(pattern):
    cells = {}
    paths = sorted(glob.glob(pattern))
    if not paths:
        raise ChangeError(f"no Liberty file matches {pattern}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                segment = body[pin_match.end():pin_end]
                head = segment.split("timing", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def function_of(expression):
    """A Liberty function as Python on integers that hold one vector a bit."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text)
    return compile(text, expression, "eval")


def sequential(cell):
    return bool(re.search(r"DFF|SDF|ICG|DHL|DLL|fakeregfile|xcf_partition", cell))


# LAYOUT
def read_def(path):
    comps, nets, ports = {}, {}, set()
    section = None
    current = None
    terms = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "c"
                continue
            if line.startswith("NETS"):
                section = "n"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "c":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    comps[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "n":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    terms = True
                if current is not None and terms:
                    head = line.split("+", 1)[0]
                    if "+" in line:
                        terms = False
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst == "PIN":
                            ports.add(current)
                        else:
                            nets[current].append((inst, pin))
                if line.rstrip().endswith(";"):
                    current = None
    return comps, nets, ports


class Layout:
    def __init__(self, def_path, cells):
        self.cells = cells
        self.comps, self.nets, self.ports = read_def(def_path)
        self.pins = {}      # inst -> {pin: net}
        self.driver = {}    # net -> (inst, pin)
        self.loads = {}     # net -> [(inst, pin)]
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst not in self.comps:
                    raise ChangeError(f"net {net} names {inst}, which COMPONENTS lacks")
                self.pins.setdefault(inst, {})[pin] = net
                direction = self.direction(inst, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((inst, pin))

    def cell(self, inst):
        return self.comps[inst][0]

    def direction(self, inst, pin):
        cell = self.cell(inst)
        if cell not in self.cells:
            return None
        return self.cells[cell].get(pin, (None, None))[0]

    def place(self, inst):
        _, x, y = self.comps[inst]
        return x / 1000.0, y / 1000.0


# CONES
def flops_of(layout, prefix):
    pattern = re.compile(re.escape(prefix).replace(r"\.", r"\.") + r"\\\[(\d+)\\\]\$")
    bits = {}
    for inst in layout.comps:
        match = pattern.match(inst)
        if match and sequential(layout.cell(inst)):
            bits[int(match.group(1))] = inst
    if sorted(bits) != list(range(32)):
        raise ChangeError(f"{prefix}: found bits {sorted(bits)}, not 0 to 31")
    return [bits[i] for i in range(32)]


def cone_of(layout, flops):
    """Combinational cells behind the flops' D pins, and the flops they start from."""
    cone, leaves, seen = set(), set(), set()
    stack = [layout.pins[f]["D"] for f in flops]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in layout.ports:
            raise ChangeError(f"net {net} of the cone comes from a port")
        driver = layout.driver.get(net)
        if driver is None:
            raise ChangeError(f"net {net} of the cone has no driver")
        inst, pin = driver
        if sequential(layout.cell(inst)):
            leaves.add(inst)
            continue
        cone.add(inst)
        for in_pin, in_net in layout.pins[inst].items():
            if layout.direction(inst, in_pin) == "input":
                stack.append(in_net)
    return cone, leaves


def exclusive_cells(layout, cone, flops):
    """Cone cells whose every load lies in the cone or on one of the flops' D pins."""
    flop_set = set(flops)
    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for inst in list(exclusive):
            for pin, net in layout.pins[inst].items():
                if layout.direction(inst, pin) != "output":
                    continue
                for load, load_pin in layout.loads.get(net, []):
                    ok = (load in exclusive) or (load in flop_set and load_pin == "D")
                    if not ok:
                        exclusive.discard(inst)
                        changed = True
                        break
    return exclusive


def buffer_like(layout, inst):
    """+1 for a buffer, -1 for an inverter, 0 otherwise."""
    cell = layout.cell(inst)
    if re.match(r"^(BUF|HB)", cell):
        return 1
    if re.match(r"^INV", cell):
        return -1
    return 0


def substitution_pins(layout, source, exclusive):
    """Loads in the exclusive cone of source or of its buffered or inverted copies.

    Returns [(inst, pin, polarity)] with polarity +1 where the pin reads source
    and -1 where it reads its inverse, and the copies' nets by polarity."""
    pins, copies = [], {1: [source], -1: []}
    stack = [(source, 1)]
    seen = set()
    while stack:
        net, polarity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads.get(net, []):
            if inst in exclusive:
                pins.append((inst, pin, polarity))
            elif buffer_like(layout, inst) and not sequential(layout.cell(inst)):
                out = [n for p, n in layout.pins[inst].items() if layout.direction(inst, p) == "output"][0]
                copy_polarity = polarity * buffer_like(layout, inst)
                copies[copy_polarity].append(out)
                stack.append((out, copy_polarity))
    return pins, copies


# EVALUATION
class Evaluator:
    """Evaluates a cone on VECTORS vectors at once, one bit a vector."""

    def __init__(self, layout, cone, extra=None):
        self.layout = layout
        self.mask = (1 << VECTORS) - 1
        self.gates = []   # (inst, cell, {pin: net}, {out pin: code})
        self.extra = extra or []
        self.code = {}
        for inst in cone:
            self.gates.append((inst, layout.cell(inst), dict(layout.pins[inst])))
        for inst, cell, pins in self.extra:
            self.gates.append((inst, cell, pins))

    def run(self, values, overrides):
        """values: net -> int. overrides: {(inst, pin): net} rewires inputs."""
        values = dict(values)
        pending = list(self.gates)
        cells = self.layout.cells
        progress = True
        while pending and progress:
            progress = False
            rest = []
            for inst, cell, pins in pending:
                inputs = {}
                ready = True
                for pin, net in pins.items():
                    if cells[cell].get(pin, (None,))[0] != "input":
                        continue
                    net = overrides.get((inst, pin), net)
                    if net not in values:
                        ready = False
                        break
                    inputs[pin] = values[net]
                if not ready:
                    rest.append((inst, cell, pins))
                    continue
                for pin, net in pins.items():
                    direction, function = cells[cell].get(pin, (None, None))
                    if direction != "output":
                        continue
                    key = (cell, pin)
                    if key not in self.code:
                        self.code[key] = function_of(function)
                    values[net] = eval(self.code[key], {}, {"v": inputs}) & self.mask
                progress = True
            pending = rest
        if pending:
            raise ChangeError(f"{len(pending)} gates of the cone could not be evaluated (a loop or an open input)")
        return values


def vectors(seed):
    """Counts and event values: near-full counts first, then random ones."""
    rng = random.Random(seed)
    rows = []
    for count in [MAX - k for k in range(8)] + [0, 1, 2, 3, 0x7FFF_FFFF, 0xFFFF_FFFC, 0xFFFF_0000]:
        for other in range(64):
            rows.append((count, other))
    while len(rows) < VECTORS:
        rows.append((rng.getrandbits(32) if rng.random() < 0.7 else MAX - rng.randrange(16), rng.getrandbits(6)))
    return rows[:VECTORS]


def pack(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def sat_add(count, addend):
    return min(count + addend, MAX)


# SPARES
class Spares:
    def __init__(self, layout):
        self.layout = layout
        self.free = {}
        self.groups = {}
        for inst, (cell, x, y) in layout.comps.items():
            match = re.match(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$", inst)
            if not match:
                continue
            kind = cell
            self.free.setdefault(kind, []).append(inst)
            self.groups.setdefault(int(match.group(1)), []).append(inst)
        self.start = {kind: len(names) for kind, names in self.free.items()}
        self.used = []   # (inst, counter, role)

    def take(self, kind, near, counter, role):
        names = self.free.get(kind, [])
        if not names:
            return None
        best = min(names, key=lambda n: (abs(self.layout.place(n)[0] - near[0]) + abs(self.layout.place(n)[1] - near[1]), n))
        names.remove(best)
        self.used.append((best, counter, role))
        return best

    def count(self, kind):
        return len(self.free.get(kind, []))

    def tie_net(self, inst):
        """The group tie net of a spare, read from its first input."""
        for pin, net in self.layout.pins.get(inst, {}).items():
            if self.layout.direction(inst, pin) == "input":
                return net
        raise ChangeError(f"spare {inst} has no input connection")


class NewCells:
    """Attempt of the incremental placement: new cells of the library's
    stronger sizes, each placed by hint near the logic that it serves."""

    MASTER = {
        "INVx1_ASAP7_75t_R": "INVx2_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R": "NAND2x1_ASAP7_75t_R",
        "NAND3xp33_ASAP7_75t_R": "NAND3x1_ASAP7_75t_R", "NAND4xp25_ASAP7_75t_R": "NAND4xp75_ASAP7_75t_R",
        "NOR2xp33_ASAP7_75t_R": "NOR2x1_ASAP7_75t_R", "NOR3xp33_ASAP7_75t_R": "NOR3x1_ASAP7_75t_R",
        "NOR4xp25_ASAP7_75t_R": "NOR4xp75_ASAP7_75t_R", "AOI22xp5_ASAP7_75t_R": "AOI22x1_ASAP7_75t_R",
        "AOI21xp5_ASAP7_75t_R": "AOI21x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R": "OR2x2_ASAP7_75t_R",
        "BUFx4f_ASAP7_75t_R": "BUFx4f_ASAP7_75t_R",
    }

    def __init__(self, layout, prefix):
        self.layout = layout
        self.prefix = prefix
        self.used = []
        self.start = {}
        self.cells = {}     # name -> master
        self.hints = {}     # name -> (x, y)
        self.number = 0

    def take(self, kind, near, counter, role):
        self.number += 1
        name = f"{self.prefix}_{counter.lower()}_{self.number}"
        self.cells[name] = self.MASTER[kind]
        self.hints[name] = near
        self.used.append((name, counter, role))
        return name

    def count(self, kind):
        return 1 << 30


CELL = {
    "INV": "INVx1_ASAP7_75t_R", "NAND2": "NAND2xp5_ASAP7_75t_R", "NAND3": "NAND3xp33_ASAP7_75t_R",
    "NAND4": "NAND4xp25_ASAP7_75t_R", "NOR2": "NOR2xp33_ASAP7_75t_R", "NOR3": "NOR3xp33_ASAP7_75t_R",
    "NOR4": "NOR4xp25_ASAP7_75t_R", "AOI21": "AOI21xp5_ASAP7_75t_R", "AOI22": "AOI22xp5_ASAP7_75t_R",
    "OAI21": "OAI21xp5_ASAP7_75t_R", "OAI22": "OAI22xp5_ASAP7_75t_R", "AO22": "AO22x1_ASAP7_75t_R",
    "OR2": "OR2x2_ASAP7_75t_R", "BUF": "BUFx4f_ASAP7_75t_R",
}
INPUTS = {"NAND2": ["A", "B"], "NAND3": ["A", "B", "C"], "NAND4": ["A", "B", "C", "D"],
          "NOR2": ["A", "B"], "NOR3": ["A", "B", "C"], "NOR4": ["A", "B", "C", "D"], "INV": ["A"],
          "AOI21": ["A1", "A2", "B"], "AOI22": ["A1", "A2", "B1", "B2"], "OAI21": ["A1", "A2", "B"],
          "AO22": ["A1", "A2", "B1", "B2"], "OR2": ["A", "B"], "BUF": ["A"]}


class Builder:
    """Places gates on spares and records the change."""

    def __init__(self, layout, spares, counter, near):
        self.layout = layout
        self.spares = spares
        self.counter = counter
        self.near = near
        self.lines = []
        self.gates = []   # (inst, cell, pins) for the evaluation
        self.number = 0
        self.position = {}  # net -> (x, y) of its driver, where known

    def where(self, net):
        if net in self.position:
            return self.position[net]
        driver = self.layout.driver.get(net)
        if driver:
            return self.layout.place(driver[0])
        return self.near

    def net(self, role):
        self.number += 1
        name = f"eco_{self.counter.lower()}_{role}_{self.number}"
        self.lines.append(f"create_net {name}")
        return name

    def gate(self, kind, inputs, role, at=None):
        if at is None:
            points = [self.where(n) for n in inputs]
            at = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        inst = self.spares.take(CELL[kind], at, self.counter, role)
        if inst is None:
            raise ChangeError(f"{self.counter}: no spare {CELL[kind]} left for {role}")
        out = self.net(role)
        pins = {}
        for pin, net in zip(INPUTS[kind], inputs):
            self.lines.append(f"connect {inst} {pin} {net}")
            pins[pin] = net
        for pin in INPUTS[kind][len(inputs):]:
            raise ChangeError(f"{self.counter}: {kind} given {len(inputs)} inputs")
        self.lines.append(f"connect {inst} Y {out}")
        pins["Y"] = out
        cell = self.spares.cells[inst] if isinstance(self.spares, NewCells) else CELL[kind]
        self.gates.append((inst, cell, pins))
        self.position[out] = self.spares.hints[inst] if isinstance(self.spares, NewCells) else self.layout.place(inst)
        return out

    def reduce(self, nets, zero_active, role):
        """One level of the all-ones tree: NOR gates on inputs that are 0 when
        a bit is one, NAND gates on inputs that are 1. Returns the outputs."""
        family = "NOR" if zero_active else "NAND"
        outputs = []
        rest = list(nets)
        while rest:
            if len(rest) == 1:
                outputs.append(self.gate("INV", rest, f"{role}_inv"))
                rest = []
                break
            for width in (4, 3, 2):
                kind = f"{family}{width}"
                if width <= len(rest) and self.spares.count(CELL[kind]) > 0 and not (len(rest) - width == 1 and width > 2 and len(rest) > 2 and self.spares.count(CELL[f"{family}{width - 1}"]) > 0 and False):
                    outputs.append(self.gate(kind, rest[:width], role))
                    rest = rest[width:]
                    break
            else:
                # a wider gate with a repeated input where the narrow ones ran out
                for width in (4, 3):
                    kind = f"{family}{width}"
                    if self.spares.count(CELL[kind]) > 0:
                        chunk = rest[:width]
                        chunk = chunk + [chunk[-1]] * (width - len(chunk))
                        outputs.append(self.gate(kind, chunk, role))
                        rest = rest[width:]
                        break
                else:
                    raise ChangeError(f"{self.counter}: no {family} spare left for the all-ones tree")
        return outputs

    def all_ones(self, qn_nets, role):
        """Returns (net, active_high) for AND of the bits whose QN nets are given."""
        nets, zero_active = sorted(qn_nets, key=lambda n: (round(self.where(n)[1] / 4.0), self.where(n)[0])), True
        level = 1
        while len(nets) > 1 or level == 1:
            nets = self.reduce(nets, zero_active, f"{role}{level}")
            zero_active = not zero_active
            level += 1
        # after a NOR level the root is 1 when all bits are one
        return nets[0], not zero_active


def cut_chain(layout, builder, name, flops, qns, reset, others, cone, exclusive, overrides, cut_bit):
    """Attempt 3: gate the carry into bit CUT_BIT with "not all ones", so that
    the bits from there up hold, and force all ones into the D pins below it."""
    # the carry: a net of the counter's own logic equal to event & count[CUT_BIT-1:0]
    rows = vectors(7)
    values = {}
    for bit in range(32):
        values[qns[bit]] = pack([not ((count >> bit) & 1) for count, _ in rows])
    values[qn(layout, reset)] = pack([not (other & 1) for _, other in rows])
    for index, leaf in enumerate(others):
        values[qn(layout, leaf)] = pack([not ((other >> (1 + index)) & 1) for _, other in rows])
    result = Evaluator(layout, cone).run(values, {})
    mask = (1 << VECTORS) - 1
    # every carry from bit CUT_BIT up, in either polarity
    drivers = []
    for bit in range(cut_bit, 33):
        want = 0
        for row, (count, other) in enumerate(rows):
            event = all((other >> (1 + i)) & 1 for i in range(len(others)))
            if event and (count & ((1 << bit) - 1)) == (1 << bit) - 1:
                want |= 1 << row
        for net, v in result.items():
            if net in values or not layout.driver.get(net) or layout.driver[net][0] not in exclusive:
                continue
            if v == want:
                drivers.append((net, +1))
            elif v == (~want & mask):
                drivers.append((net, -1))
    if not drivers:
        raise ChangeError(f"{name}: no net of the counter's own logic carries into bit {cut_bit} or above")
    reset_low = qn(layout, reset)
    root, active_high = builder.all_ones(qns, "all")
    nsat = root if not active_high else builder.gate("INV", [root], "all_inv")
    moved = []
    for carry, polarity in sorted(set(drivers)):
        if polarity > 0:
            low = builder.gate("NAND2", [carry, nsat], "cut")       # ~(carry & not full)
            new_carry = builder.gate("INV", [low], "cut")
        else:
            high = builder.gate("INV", [carry], "cut")
            new_carry = builder.gate("NAND2", [high, nsat], "cut")  # ~(carry & not full), active low
        for inst, pin in list(layout.loads.get(carry, [])):
            if inst in exclusive:
                builder.lines.append(f"connect {inst} {pin} {new_carry}")
                overrides[(inst, pin)] = new_carry
                moved.append((inst, pin))
    full = builder.gate("NOR2", [nsat, reset_low], "full")
    nfull = None
    for bit in range(cut_bit):
        flop = flops[bit]
        d = layout.pins[flop]["D"]
        if builder.spares.count(CELL["AO22"]) > 0:
            new = builder.gate("AO22", [d, d, full, full], f"d{bit}")
        else:
            nfull = nfull or builder.gate("INV", [full], "nfull")
            nd = builder.gate("INV", [d], f"nd{bit}")
            new = builder.gate("NAND2", [nd, nfull], f"d{bit}")
        builder.lines.append(f"connect {flop} D {new}")
        overrides[(flop, "D")] = new
        moved.append((flop, "D"))
    return moved


def force_full(layout, builder, name, kind, flops, qns, reset, others, overrides):
    """Attempt 2: D = D | full at every bit, where full is 1 when the count
    would pass all ones (or is all ones and counts on)."""
    reset_low = qn(layout, reset)          # 1 while the core reset is on
    if kind == "word":
        words = {int(re.search(r"\\\[(\d)\\\]", l).group(1)): l for l in others}
        wn0, wn1 = qn(layout, words[0]), qn(layout, words[1])
        root, active_high = builder.all_ones(qns[2:], "high")
        nhi = root if not active_high else builder.gate("INV", [root], "high_inv")
        g = builder.gate("NOR2", [qns[0], wn0], "g")            # q0 & w0
        t = builder.gate("NAND2", [qns[1], wn1], "t")           # q1 | w1
        q1 = builder.gate("INV", [qns[1]], "q1")
        w1 = builder.gate("INV", [wn1], "w1")
        nc2 = builder.gate("AOI22", [q1, w1, g, t], "nc2")      # no carry out of bits 1:0
        full = builder.gate("NOR3", [reset_low, nhi, nc2], "full")
    else:
        root, active_high = builder.all_ones(qns, "all")
        nsat = root if not active_high else builder.gate("INV", [root], "all_inv")
        if kind == "increment":
            state = {l: qn(layout, l) for l in others}
            waiting_low = [n for l, n in state.items() if "any_waiting" in l][0]
            released_low = [n for l, n in state.items() if "released" in l][0]
            released = builder.gate("INV", [released_low], "released")
            full = builder.gate("NOR4", [nsat, waiting_low, released, reset_low], "full")
        else:
            full = builder.gate("NOR2", [nsat, reset_low], "full")
    if FAULT:
        # a deliberate fault for the script's own case: the full flag inverted
        full = builder.gate("INV", [full], "fault")
    nfull = None
    moved = []
    if isinstance(builder.spares, NewCells):
        full = [builder.gate("BUF", [full], "full_buf", at=builder.where(full)) for _ in range(2)]
    else:
        full = [full, full]
    for bit, flop in enumerate(flops):
        d = layout.pins[flop]["D"]
        half = full[0] if bit < 16 else full[1]
        if isinstance(builder.spares, NewCells):
            new = builder.gate("OR2", [d, half], f"d{bit}", at=layout.place(flop))
        elif builder.spares.count(CELL["AO22"]) > 0:
            new = builder.gate("AO22", [d, d, half, half], f"d{bit}")
        else:
            nfull = nfull or builder.gate("INV", [half], "nfull")
            nd = builder.gate("INV", [d], f"nd{bit}")
            new = builder.gate("NAND2", [nd, nfull], f"d{bit}")
        builder.lines.append(f"connect {flop} D {new}")
        overrides[(flop, "D")] = new
        moved.append((flop, "D"))
    return moved


def analyse(layout, name, prefix, kind, reset_pattern):
    flops = flops_of(layout, prefix)
    cone, leaves = cone_of(layout, flops)
    own = set(flops)
    resets = sorted(l for l in leaves if re.search(reset_pattern, l))
    others = sorted(l for l in leaves if l not in own and l not in resets)
    if len(resets) != 1:
        raise ChangeError(f"{name}: the cone's reset flops are {resets}")
    exclusive = exclusive_cells(layout, cone, flops)
    return flops, cone, resets[0], others, exclusive


def qn(layout, inst):
    pins = layout.pins[inst]
    if "QN" in pins:
        return pins["QN"]
    raise ChangeError(f"{inst} has no QN net")


def reference_new(kind, count, reset_on, event):
    if not reset_on:
        return 0
    return sat_add(count, event)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level", choices=sorted(COUNTERS))
    parser.add_argument("def_path")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", default="$FLOW_HOME/platforms/asap7/lib/NLDM/*_TT_nldm_*.lib*")
    parser.add_argument("--source", default=None, help="how the DEF was made, for the file's header")
    parser.add_argument("--method", choices=["head", "force", "cut"], default="head",
                        help="head: gate the addend at the head of the carry chain; force: OR a full flag into every D pin; "
                             "cut: gate the carry chain at bit CUT_BIT and force the bits below it (event counters)")
    parser.add_argument("--cut-bit", type=int, default=16, help="the bit whose carry the cut method gates")
    parser.add_argument("--new-cells", action="store_true",
                        help="place new cells (the incremental placement) instead of using spares")
    parser.add_argument("--counters", default=None, help="comma-separated counter names to change (default all)")
    parser.add_argument("--fault", action="store_true",
                        help="invert the full flag, which the evaluation must refuse (the script's own case)")
    args = parser.parse_args(argv)
    global FAULT
    FAULT = args.fault
    import os
    cells = read_cells(os.path.expandvars(args.liberty))
    layout = Layout(args.def_path, cells)
    spares = NewCells(layout, "eco") if args.new_cells else Spares(layout)
    spec = COUNTERS[args.level]
    how = ("new cells of the incremental placement" if args.new_cells else "release 1.3's spare cells only")
    change = [f"# Release 1.3.1: saturating counters at {args.level}, method {args.method}, on",
              f"# {how}. Generated by scripts/eco_counters.py from the level's",
              f"# routed DEF of release 1.3{(' (' + args.source + ')') if args.source else ''}; do not edit.",
              ""]
    report = [f"counters of {args.level}, change written by scripts/eco_counters.py", ""]
    total_moved = 0
    for name, prefix, kind in spec["counters"]:
        if args.counters and name not in args.counters.split(","):
            continue
        flops, cone, reset, others, exclusive = analyse(layout, name, prefix, kind, spec["reset"])
        xs = [layout.place(f)[0] for f in flops]
        ys = [layout.place(f)[1] for f in flops]
        near = (sum(xs) / 32, sum(ys) / 32)
        builder = Builder(layout, spares, name, near)
        builder.lines.append(f"# {name}: {kind} counter, flops {prefix}[31:0]")
        qns = [qn(layout, f) for f in flops]
        overrides = {}
        moved = []
        # the nets to replace, as (source net, [(inst, pin, polarity)], copies)
        if args.method == "cut":
            if kind != "event":
                raise ChangeError(f"{name}: the cut method serves event counters only")
            moved = cut_chain(layout, builder, name, flops, qns, reset, others, cone, exclusive, overrides, args.cut_bit)
            leaves_used = {}
        elif args.method == "force":
            moved = force_full(layout, builder, name, kind, flops, qns, reset, others, overrides)
            leaves_used = {"word": tuple(sorted(others, key=lambda l: int(re.search(r"\\\[(\d)\\\]", l).group(1))))} if kind == "word" else {}
        elif kind in ("event", "increment"):
            candidates = [flops[0]] if kind == "increment" else others
            chosen = None
            for leaf in candidates:
                pins, copies = substitution_pins(layout, qn(layout, leaf), exclusive)
                if pins:
                    chosen = (leaf, pins, copies)
                    break
            if chosen is None:
                raise ChangeError(f"{name}: no leaf of {candidates} reaches the counter's own logic")
            leaf, pins, copies = chosen
            # every load of the leaf's copies in the whole cone must be exclusive
            for polarity, nets in copies.items():
                for net in nets:
                    for inst, pin in layout.loads.get(net, []):
                        if inst in cone and inst not in exclusive and not buffer_like(layout, inst):
                            raise ChangeError(f"{name}: {inst}/{pin} reads {net} in a cell shared with other logic")
            root, active_high = builder.all_ones(qns, "all")
            source = qn(layout, leaf)
            inverse = [n for n in copies[-1] if layout.driver.get(n) and buffer_like(layout, layout.driver[n][0]) == -1 and layout.loads.get(n)]
            inverse_net = copies[-1][0] if copies[-1] else None
            if inverse_net is None:
                inverse_net = builder.gate("INV", [source], "leaf_inv")
            # patched = source | full, in the leaf's QN polarity
            if active_high:
                low = builder.gate("NOR2", [source, root], "gate")     # = ~patched
                patched = builder.gate("INV", [low], "gate")
                patched_inverse = low
            else:
                patched = builder.gate("NAND2", [inverse_net, root], "gate")
                patched_inverse = None
                if any(p < 0 for _, _, p in pins):
                    patched_inverse = builder.gate("INV", [patched], "gate")
            for inst, pin, polarity in pins:
                target = patched if polarity > 0 else patched_inverse
                builder.lines.append(f"connect {inst} {pin} {target}")
                overrides[(inst, pin)] = target
                moved.append((inst, pin))
            leaves_used = {"leaf": leaf}
        else:  # word
            words = {}
            for leaf in others:
                match = re.search(r"\\\[(\d)\\\]\$", leaf)
                if not match:
                    raise ChangeError(f"{name}: leaf {leaf} is not a word bit")
                words[int(match.group(1))] = leaf
            if sorted(words) != [0, 1]:
                raise ChangeError(f"{name}: word leaves {others}")
            wn0, wn1 = qn(layout, words[0]), qn(layout, words[1])
            pins0, copies0 = substitution_pins(layout, wn0, exclusive)
            pins1, copies1 = substitution_pins(layout, wn1, exclusive)
            for copies in (copies0, copies1):
                for polarity, nets in copies.items():
                    for net in nets:
                        for inst, pin in layout.loads.get(net, []):
                            if inst in cone and inst not in exclusive and not buffer_like(layout, inst):
                                raise ChangeError(f"{name}: {inst}/{pin} reads {net} in a cell shared with other logic")
            root, active_high = builder.all_ones(qns[2:], "high")
            nhi = root if not active_high else builder.gate("INV", [root], "high_inv")
            w1 = copies1[-1][0] if copies1[-1] else builder.gate("INV", [wn1], "w1")
            # k1 = full & q1, k0 = full & q0 (full: count[31:2] all ones)
            k1 = builder.gate("NOR2", [nhi, qns[1]], "k1")
            k0 = builder.gate("NOR2", [nhi, qns[0]], "k0")
            nk1 = builder.gate("INV", [k1], "nk1")
            # P = w0 & ~(k0 & w1); Q = ~k0 & (w0 | w1); new w0 = k1 ? Q : P
            p = builder.gate("AOI21", [k0, w1, wn0], "p")
            q = builder.gate("AOI21", [wn0, wn1, k0], "q")
            wn0_new = builder.gate("AOI22", [k1, q, nk1, p], "wn0")
            # new w1 = w1 & ~k1
            wn1_new = builder.gate("NAND2", [w1, nk1], "wn1")
            w0_new = w1_new = None
            for bit, pins, new_low in ((0, pins0, wn0_new), (1, pins1, wn1_new)):
                for inst, pin, polarity in pins:
                    if polarity > 0:
                        target = new_low
                    else:
                        if bit == 0:
                            w0_new = w0_new or builder.gate("INV", [wn0_new], "w0")
                            target = w0_new
                        else:
                            w1_new = w1_new or builder.gate("INV", [wn1_new], "w1_new")
                            target = w1_new
                    builder.lines.append(f"connect {inst} {pin} {target}")
                    overrides[(inst, pin)] = target
                    moved.append((inst, pin))
            leaves_used = {"word": (words[0], words[1])}
        # EVALUATION: the unpatched cone against the old function, the patched one against the new
        evaluator = Evaluator(layout, cone, builder.gates)
        rows = vectors(zlib.crc32(name.encode()) & 0xFFFF)
        values = {}
        for bit in range(32):
            values[qns[bit]] = pack([not ((count >> bit) & 1) for count, _ in rows])
        reset_values = [bool(other & 1) for _, other in rows]
        values[qn(layout, reset)] = pack([not r for r in reset_values])
        events = []
        if kind == "word":
            w0, w1 = leaves_used["word"]
            values[qn(layout, w0)] = pack([not ((o >> 1) & 1) for _, o in rows])
            values[qn(layout, w1)] = pack([not ((o >> 2) & 1) for _, o in rows])
            events = [(o >> 1) & 3 for _, o in rows]
            other_leaves = []
        else:
            other_leaves = others
            for index, leaf in enumerate(others):
                values[qn(layout, leaf)] = pack([not ((o >> (1 + index)) & 1) for _, o in rows])
        def leaf_state(o, index):
            return (o >> (1 + index)) & 1
        for label, overrides_used, new in (("release 1.3", {}, False), ("release 1.3.1", overrides, True)):
            result = evaluator.run(values, overrides_used)
            failures = 0
            for row_index, (count, other) in enumerate(rows):
                reset_on = reset_values[row_index]
                if kind == "word":
                    addend = events[row_index]
                    keep = True
                elif kind == "increment":
                    # leaves: any_waiting and released; the count clears when not waiting or released
                    state = {leaf: leaf_state(other, i) for i, leaf in enumerate(others)}
                    waiting = [v for l, v in state.items() if "any_waiting" in l][0]
                    released = [v for l, v in state.items() if "released" in l][0]
                    addend = 1
                    keep = waiting and not released
                else:
                    addend = 1
                    for i in range(len(others)):
                        addend &= leaf_state(other, i)
                    keep = True
                if not reset_on or not keep:
                    expected = 0
                elif new:
                    expected = sat_add(count, addend)
                else:
                    expected = (count + addend) & MAX
                for bit in range(32):
                    d_net = overrides_used.get((flops[bit], "D"), layout.pins[flops[bit]]["D"])
                    got = (result[d_net] >> row_index) & 1
                    if got != ((expected >> bit) & 1):
                        failures += 1
                        break
            if failures:
                raise ChangeError(f"{name}: the {label} cone differs from {label}'s register function on {failures} of {VECTORS} vectors")
            report.append(f"{name}: the {label} cone matches {label}'s function on {VECTORS} vectors")
        change.extend(builder.lines)
        change.append("")
        total_moved += len(moved)
        report.append(f"{name}: {kind}, {len(builder.gates)} spares, {len(moved)} inputs moved onto spare-driven nets")
    # REPORT
    def cell_of(inst):
        return spares.cells[inst] if isinstance(spares, NewCells) else layout.cell(inst)

    def place_of(inst):
        if isinstance(spares, NewCells) and inst in spares.hints:
            return spares.hints[inst]
        return layout.place(inst)
    report.append("")
    report.append("spares used, by cell")
    used_by_kind = {}
    for inst, counter, role in spares.used:
        used_by_kind[cell_of(inst)] = used_by_kind.get(cell_of(inst), 0) + 1
    if isinstance(spares, NewCells):
        report.append("  (new cells of the incremental placement, no spares)")
        for kind in sorted(used_by_kind):
            report.append(f"  {kind:24s} added {used_by_kind[kind]:4d}")
    for kind in sorted(spares.start):
        report.append(f"  {kind:24s} used {used_by_kind.get(kind, 0):4d}  left {spares.count(kind):4d}  of {spares.start[kind]:4d}")
    report.append(f"  total used {len(spares.used)}, left {sum(spares.count(k) for k in spares.start)} of {sum(spares.start.values())}")
    report.append("")
    report.append("spares used, with the distance to the farthest cell they connect to (um, Manhattan)")
    lines_by_inst = {}
    for line in change:
        words = line.split()
        if len(words) == 4 and words[0] == "connect":
            lines_by_inst.setdefault(words[1], []).append(words[3])
    net_cells = {}
    for line in change:
        words = line.split()
        if len(words) == 4 and words[0] == "connect":
            net_cells.setdefault(words[3], set()).add(words[1])
    farthest = 0.0
    for inst, counter, role in spares.used:
        x, y = place_of(inst)
        distance = 0.0
        for net in lines_by_inst.get(inst, []):
            others_on_net = set(net_cells.get(net, set()))
            if net in layout.nets:
                others_on_net |= {i for i, _ in layout.nets[net]}
            for other in others_on_net:
                if other == inst or (other not in layout.comps and not (isinstance(spares, NewCells) and other in spares.hints)):
                    continue
                if other.startswith("spare_") and other not in {u for u, _, _ in spares.used}:
                    continue
                ox, oy = place_of(other)
                distance = max(distance, abs(ox - x) + abs(oy - y))
        farthest = max(farthest, distance)
        report.append(f"  {inst:28s} {cell_of(inst):24s} {counter:16s} {role:10s} {distance:7.1f}")
    report.append(f"farthest: {farthest:.1f} um; inputs moved: {total_moved}")
    if isinstance(spares, NewCells):
        cells_lines = ["# new cells and their places (um), for the incremental placement"]
        for name, master in spares.cells.items():
            x, y = spares.hints[name]
            cells_lines.append(f"create_cell {name} {master}")
            cells_lines.append(f"place {name} {x:.3f} {y:.3f}")
        change = change[:4] + cells_lines + [""] + change[4:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(change) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:len(spec['counters']) * 3 + 2]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except ChangeError as error:
        print(f"FAIL eco_counters: {error}")
        sys.exit(1)
