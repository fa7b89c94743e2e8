#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(
    r"\\\S+"                                   # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"                # identifier
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
    r"|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])(.+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
VT_NAME = re.compile(r"^(.*_ASAP7_75t_)(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICGx[0-9A-Za-z]+_ASAP7_75t_(L|SL|R)$")

# The latch is open while CLK is low and holds ENA or SE through the high phase.
CLOCK_GATE_MODEL = """module {cell} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enabled;
    always @*
        if (!CLK)
            enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
"""


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.ranges = {}      # every declared vector, ports and wires
        self.instances = []   # (cell, name, {pin bit: net})
        self.assigns = []     # (left net, right net)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def bit_direction(self, pin):
        base = pin.split("[", 1)[0] if not pin.startswith("\\") else pin
        if base not in self.ports:
            return None
        return self.ports[base][0]


def tokens_of(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range_(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        msb, lsb = self.range_()
        names = []
        while True:
            name = self.take()
            names.append(name)
            if self.peek() == "[":     # unpacked arrays do not occur in a cell netlist
                raise NetlistError(f"{self.source}: array {name} in module {module.name}")
            if self.peek() == ",":
                self.take()
                if self.peek() in ("input", "output", "inout", ")"):
                    break
                continue
            break
        for name in names:
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if direction is not None:
                module.ports[name] = (direction, msb, lsb)
        return names

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            width, base, digits = CONSTANT.match(token).groups()
            digits = digits.replace("_", "").lower()
            if base.lower() == "h" and re.fullmatch(r"[0-9a-f]+", digits):
                digits = "".join(f"{int(digit, 16):04b}" for digit in digits)
            elif base.lower() != "b":
                raise NetlistError(f"{self.source}: constant {token} is neither binary nor plain hexadecimal")
            width = int(width) if width else len(digits)
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameterized instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self, ports_only):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameterized module {module.name}")
        self.take("(")
        while self.peek() != ")":
            if self.peek() in ("input", "output", "inout"):
                self.declaration(module, self.take())
            else:
                self.take()
                if self.peek() == ",":
                    self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                self.declaration(module, token)
                self.take(";")
            elif ports_only:
                self.take()
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                self.take()
                self.instance(module, token)


def read_modules(path, ports_only=False):
    """Modules of a file by name. With ports_only, bodies are skipped (for models with primitives and specify blocks)."""
    with open(path) as handle:
        text = handle.read()
    if ports_only:
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
    parser = Parser(tokens_of(text), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module(ports_only)
            modules[module.name] = module
        else:
            parser.take()
    return modules


def pin_bits(cell_module, pin, nets, where):
    """Name each connected bit of an instance pin, MSB first as written."""
    if cell_module is None or pin not in cell_module.ports:
        if len(nets) > 1:
            raise NetlistError(f"{where}: {len(nets)} bits on pin {pin}, whose width is unknown")
        return [(pin, net) for net in nets]
    bits = cell_module.port_bits(pin)
    if nets and len(bits) != len(nets):
        raise NetlistError(f"{where}: {len(nets)} bits on pin {pin} of {len(bits)}")
    return list(zip(bits, nets))


def cell_masters(modules):
    return {cell for module in modules.values() for cell, _, _ in module.instances}


def rvt_name(cell):
    match = VT_NAME.match(cell)
    return match.group(1) + "R" if match else None


# Every cell that the netlists use and no model defines gets a module: a wrapper
# around the RVT model for an LVT or SLVT name, a clock gate for an ICG (Liberty
# gives it no function), an empty module for a physical cell. Any other is an error.
def write_cells(out_path, model_paths, netlist_paths):
    models = {}
    for path in model_paths:
        models.update(read_modules(path, ports_only=True))
    defined = set(models)
    used = set()
    for path in netlist_paths:
        netlist = read_modules(path)
        defined |= set(netlist)
        used |= cell_masters(netlist)

    lines = []
    missing = []
    for cell in sorted(used - defined):
        rvt = rvt_name(cell)
        if PHYSICAL.match(cell):
            lines.append(f"module {cell} ();\nendmodule\n")
        elif rvt and rvt in models:
            model = models[rvt]
            names = list(model.ports)
            lines.append(f"module {cell} ({', '.join(names)});")
            for name in names:
                direction, msb, lsb = model.ports[name]
                width = f" [{msb}:{lsb}]" if msb is not None else ""
                lines.append(f"    {direction}{width} {name};")
            connections = ", ".join(f".{name}({name})" for name in names)
            lines.append(f"    {rvt} rvt ({connections});")
            lines.append("endmodule\n")
        elif CLOCK_GATE.match(cell):
            lines.append(CLOCK_GATE_MODEL.format(cell=cell))
        else:
            missing.append(cell)
    if missing:
        raise NetlistError("no model for " + ", ".join(missing))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    return len(used - defined)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cells"])
    parser.add_argument("out")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    args = parser.parse_args(argv)
    try:
        count = write_cells(args.out, args.models, args.netlists)
    except (NetlistError, OSError, ValueError) as error:
        print(f"netlist cells: {error}", file=sys.stderr)
        return 1
    print(f"netlist cells: {count} cell modules in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
