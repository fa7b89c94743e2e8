#!/usr/bin/env python3

import argparse
import collections
import gzip
import os
import re
import sys

from verilog_netlist import NetlistError, read_modules

CLASSES = ["flop data", "partition pin", "macro pin", "output port", "logic", "mix", "unread"]
LOOP_DEPTH = 2
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
NEXT_STATE = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"")
FLOP_GROUP = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")


class LibraryCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.functions = {}
        self.flop = False
        self.state = ()
        self.next_state = ""

    def is_inverter(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'")

    def next_value(self, data):
        words = {pin: pin == "D" and data for pin in self.directions}
        expression = re.sub(r"\w+", lambda match: str(words.get(match.group(0), False)), self.next_state)
        expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        return eval(expression, {"__builtins__": {}})

    # An output gives the complement of the register's value where it reads the
    # stored variable of a flop that stores !D (with every other input low), or
    # the other variable of one that stores D. ASAP7's DFFHQN and SDFH store !D
    # in IQN, and QN reads IQN.
    def inverted_outputs(self):
        if not self.flop:
            return []
        stored, other = self.state
        if self.next_value(False) == self.next_value(True):
            raise NetlistError(f"{self.name}: next state {self.next_state} does not follow D")
        stores_complement = self.next_value(False)
        inverted = []
        for pin, function in self.functions.items():
            function = function.replace(" ", "").strip("()")
            if function in (stored, f"!{other}"):
                reads_complement = stores_complement
            elif function in (other, f"!{stored}"):
                reads_complement = not stores_complement
            else:
                continue
            if reads_complement:
                inverted.append(pin)
        return inverted

    # A scan flop's SE selects and is not data.
    def data_pins(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "input" and pin != "SE" and re.search(rf"\b{pin}\b", self.next_state)]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, macro_paths):
    cells = {}
    for path in paths + macro_paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = LibraryCell(match.group(1), path in macro_paths)
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = FLOP_GROUP.match(line)
                if match:
                    cell.flop = True
                    cell.state = match.groups()
                    pin = None
                    continue
                match = NEXT_STATE.match(line)
                if match:
                    cell.next_state = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and pin is not None and pin not in cell.directions:
                    cell.directions[pin] = match.group(1)
                    continue
                match = FUNCTION.match(line)
                if match and pin is not None and pin not in cell.functions:
                    cell.functions[pin] = match.group(1)
    return cells


def module_of(instance, depth):
    name = instance.lstrip("\\")
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(top of level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def classify(path, cells, depth):
    modules = read_modules(path)
    if len(modules) != 1:
        raise NetlistError(f"{path}: one flat module expected, found {len(modules)}")
    module = next(iter(modules.values()))
    if module.assigns:
        raise NetlistError(f"{path}: {len(module.assigns)} assigns, which the report does not follow")

    # Drivers and loads by net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs_of = {}
    data_of = {}
    unknown = set()
    for cell_name, instance, pins in module.instances:
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
        elif not cell.macro:
            outputs_of[instance] = [pins[pin][0] for pin, direction in cell.directions.items()
                                    if direction == "output" and pins.get(pin)]
            if cell.flop:
                data_of[instance] = {pins[pin][0] for pin in cell.data_pins() if pins.get(pin)}
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("1'b"):
                    continue
                direction = cell.directions.get(pin) if cell else None
                if cell and direction is None:
                    raise NetlistError(f"{path}: {instance} ({cell_name}) has no pin {pin} in the Liberty")
                if direction == "output":
                    drivers[net].append((cell, instance, pin))
                else:
                    loads[net].append((cell, cell_name, instance, pin))
    data_nets = {net for nets in data_of.values() for net in nets}
    outputs = {bit for name, (direction, _, _) in module.ports.items() if direction == "output"
               for bit in module.port_bits(name)}

    # Register data nets within LOOP_DEPTH gates of an inverter. Those of its
    # own register make its next-state select (a hold or a count), those of
    # other registers a pipeline step through a select.
    def data_reached(net):
        found = set()
        frontier = {net}
        for _ in range(LOOP_DEPTH):
            reached = set()
            for wire in frontier:
                for load_cell, _, load_instance, _ in loads.get(wire, []):
                    if load_cell is None or load_cell.macro or load_cell.flop:
                        continue
                    reached.update(outputs_of.get(load_instance, []))
            found |= reached & data_nets
            frontier = reached
        return found

    counts = collections.Counter()
    by_module = collections.defaultdict(collections.Counter)
    mixes = collections.Counter()
    inverters = 0
    for cell_name, instance, pins in module.instances:
        cell = cells.get(cell_name)
        if cell is None or not cell.is_inverter():
            continue
        inverters += 1
        input_pin = next(pin for pin, direction in cell.directions.items() if direction == "input")
        output_pin = next(pin for pin, direction in cell.directions.items() if direction == "output")
        source = drivers.get(pins[input_pin][0], [])
        if len(source) != 1:
            continue
        source_cell, source_instance, source_pin = source[0]
        if source_pin not in source_cell.inverted_outputs():
            continue
        net = pins[output_pin][0]
        kinds = set()
        for load_cell, load_cell_name, load_instance, load_pin in loads.get(net, []):
            if load_cell is None:
                kinds.add("partition pin")
            elif load_cell.macro:
                kinds.add("macro pin")
            elif load_cell.flop and load_pin in load_cell.data_pins():
                kinds.add("flop data")
            else:
                kinds.add("logic")
        if net in outputs:
            kinds.add("output port")
        if len(kinds) > 1:
            kind = "mix"
            mixes[" + ".join(sorted(kinds))] += 1
        elif kinds:
            kind = kinds.pop()
        else:
            kind = "unread"
        counts[kind] += 1
        by_module[module_of(source_instance, depth)][kind] += 1
        reached = data_reached(net)
        if reached & data_of[source_instance]:
            subset = "own loop"
        elif reached:
            subset = "to register"
        else:
            subset = None
        if subset:
            counts[subset] += 1
            by_module[module_of(source_instance, depth)][subset] += 1
    return module.name, len(module.instances), inverters, counts, by_module, mixes, sorted(unknown)


def table(title, rows):
    width = max([len(title)] + [len(name) for name, _ in rows])
    print(f"{title:<{width}}  " + " ".join(f"{kind.split()[0]:>9}" for kind in CLASSES)
          + f" {'total':>7} {'own loop':>9} {'to reg':>7}")
    for name, counter in rows:
        total = sum(counter[kind] for kind in CLASSES)
        print(f"{name:<{width}}  " + " ".join(f"{counter[kind]:>9}" for kind in CLASSES)
              + f" {total:>7} {counter['own loop']:>9} {counter['to register']:>7}")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args(argv)

    try:
        for path in args.liberty + args.macro_liberty + args.netlists:
            if not os.path.isfile(path):
                raise NetlistError(f"no file {path}")
        cells = read_liberty(args.liberty, args.macro_liberty)
        if not any(cell.is_inverter() for cell in cells.values()):
            raise NetlistError("the Liberty names no inverter")
        if not any(cell.inverted_outputs() for cell in cells.values()):
            raise NetlistError("the Liberty names no flop with an inverted output")
        results = [(path, classify(path, cells, args.depth)) for path in args.netlists]
    except (NetlistError, OSError, ValueError, EOFError) as error:
        print(f"FAIL  {error}")
        return 2

    for path, (name, cell_count, inverters, counts, by_module, mixes, unknown) in results:
        print(f"{name}: {path}")
        behind = sum(counts[kind] for kind in CLASSES)
        print(f"instances {cell_count}, inverters {inverters}, behind an inverted flop output {behind}")
        if unknown:
            print(f"black boxes: {', '.join(unknown)}")
        table("class", [("all", counts)])
        print()
        table("module", sorted(by_module.items(), key=lambda item: (-sum(item[1][kind] for kind in CLASSES), item[0])))
        if mixes:
            print()
            for mix, number in mixes.most_common():
                print(f"mix {mix}: {number}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
