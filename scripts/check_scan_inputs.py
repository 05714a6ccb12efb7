#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOP_NETLIST = ROOT / "build/ebino_fcg/results/asap7/ebino_fcg/eco/6_final.v"
ENGINE_NETLIST = ROOT / "build/fcg_engine/results/asap7/fcg_engine/eco/6_final.v"
ENGINE = "fcg_engine"
ENGINE_INSTANCES = [f"u_engine_{index}" for index in range(8)]
SCAN_ENABLE = "scan_en"

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class ParseError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"""\s*(?:
      \\(?P<escaped>\S+)
    | (?P<number>\d+'[bBdDhHoO][0-9a-fA-F_]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{},;.:=])
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    )""", re.X | re.S)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.position = 0
        self.ahead = None

    def error(self, message, position=None):
        line = self.text.count("\n", 0, self.position if position is None else position) + 1
        return ParseError(f"{self.path}:{line}: {message}")

    def read(self):
        while True:
            match = TOKEN.match(self.text, self.position)
            if not match:
                if self.text[self.position:].strip():
                    raise self.error(f"cannot read '{self.text[self.position:self.position + 20].strip()}'")
                return "end", "", len(self.text)
            self.position = match.end()
            if match.lastgroup != "comment":
                return match.lastgroup, match.group(match.lastgroup), match.start(match.lastgroup)

    def peek(self):
        if self.ahead is None:
            self.ahead = self.read()
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and (token[0] not in ("name", "symbol") or token[1] != expected):
            raise self.error(f"expected '{expected}', found '{token[1]}'", token[2])
        return token

    def next_is(self, symbol):
        kind, value, _ = self.peek()
        return kind == "symbol" and value == symbol

    def identifier(self):
        kind, value, start = self.take()
        if kind not in ("name", "escaped"):
            raise self.error(f"expected a name, found '{value}'", start)
        return value

    def number(self):
        kind, value, start = self.take()
        if kind != "number" or not value.isdigit():
            raise self.error(f"expected an index, found '{value}'", start)
        return int(value)


# MODULES
class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.ports = {}  # bit -> direction
        self.ranges = {}  # bus -> (msb, lsb)
        self.escaped = set()
        self.assigns = []
        self.instances = []  # (cell, name, [(pin, bits)]), pins resolved later


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(tokens, text, start):
    width, value = text.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    try:
        number = int(value[1:].replace("_", ""), base)
    except ValueError:
        raise tokens.error(f"constant {text} is not a plain number", start)
    return [f"1'b{bit}" for bit in format(number, f"0{int(width)}b")[-int(width):]]


def expression(tokens, module):
    """Bits of a connection or assign operand, most significant first."""
    kind, value, start = tokens.peek()
    if tokens.next_is("{"):
        tokens.take()
        bits = expression(tokens, module)
        while tokens.next_is(","):
            tokens.take()
            bits += expression(tokens, module)
        tokens.take("}")
        return bits
    if kind == "number" and "'" in value:
        tokens.take()
        return constant_bits(tokens, value, start)
    name = tokens.identifier()
    if kind == "escaped":
        module.escaped.add(name)
    if not tokens.next_is("["):
        if name in module.ranges:
            return bus_bits(name, *module.ranges[name])
        return [name]
    tokens.take()
    high = tokens.number()
    low = high
    if tokens.next_is(":"):
        tokens.take()
        low = tokens.number()
    tokens.take("]")
    return bus_bits(name, high, low)


def declaration(tokens, module, keyword):
    bus = None
    if tokens.next_is("["):
        tokens.take()
        msb = tokens.number()
        tokens.take(":")
        lsb = tokens.number()
        tokens.take("]")
        bus = (msb, lsb)
    while True:
        name = tokens.identifier()
        if bus:
            module.ranges[name] = bus
        if keyword != "wire":
            for bit in bus_bits(name, *bus) if bus else [name]:
                module.ports[bit] = keyword
        if tokens.next_is(";"):
            tokens.take()
            return
        tokens.take(",")


def instance(tokens, module, cell):
    name = tokens.identifier()
    tokens.take("(")
    connections = []
    while not tokens.next_is(")"):
        tokens.take(".")
        pin = tokens.identifier()
        tokens.take("(")
        bits = [] if tokens.next_is(")") else expression(tokens, module)
        tokens.take(")")
        connections.append((pin, bits))
        if not tokens.next_is(")"):
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append((cell, name, connections))


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.identifier())
    tokens.take("(")
    while not tokens.next_is(")"):
        module.header.append(tokens.identifier())
        if not tokens.next_is(")"):
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")

    while True:
        kind, value, start = tokens.take()
        if kind == "name" and value == "endmodule":
            break
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            declaration(tokens, module, value)
        elif kind == "name" and value == "assign":
            left = expression(tokens, module)
            tokens.take("=")
            right = expression(tokens, module)
            tokens.take(";")
            if len(left) != len(right):
                raise tokens.error(f"assign of {len(right)} bits to {len(left)}", start)
            module.assigns += zip(left, right)
        elif kind in ("name", "escaped"):
            instance(tokens, module, value)
        else:
            raise tokens.error(f"unexpected '{value}'", start)

    for name in module.header:
        bits = bus_bits(name, *module.ranges[name]) if name in module.ranges else [name]
        if bits[0] not in module.ports:
            raise tokens.error(f"module {module.name} never declares the direction of port {name}")

    # An escaped name that reads like a bit of a declared bus would merge two nets.
    for name in module.escaped:
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        if match and match.group(1) in module.ranges:
            raise tokens.error(f"escaped net \\{name} collides with bus {match.group(1)}")
    return module


def parse_netlist(path):
    tokens = Tokens(path)
    modules = []
    while tokens.peek()[0] != "end":
        modules.append(parse_module(tokens))
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, expected one")
    return modules[0]


# CELL PINS
def cell_key(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def cell_library():
    """Pin directions of the standard cells, from the kit's RVT models. The
    LVT and SLVT cells share their names and pins."""
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    paths = sorted(source.glob("*.v"))
    if not paths:
        raise ParseError(f"no cell models in {source}")
    library = {}
    for path in paths:
        for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([\w\s,]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            library[cell_key(name)] = pins
    return library


class Level:
    """One module with its nets joined across assigns and indexed by net."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.instances = []
        self.by_name = {}
        self.pins = defaultdict(list)
        for cell, name, connections in module.instances:
            pins = {}
            for pin, bits in connections:
                if cell in modules and pin in modules[cell].ranges:
                    names = bus_bits(pin, *modules[cell].ranges[pin])
                elif len(bits) > 1:
                    names = bus_bits(pin, len(bits) - 1, 0)
                else:
                    names = [pin]
                if bits and len(bits) != len(names):
                    raise ParseError(f"{module.name}: {len(bits)} bits on {len(names)}-bit pin {pin} of {name}")
                pins.update(zip(names, bits))
            if name in self.by_name:
                raise ParseError(f"{module.name}: instance {name} appears twice")
            self.by_name[name] = len(self.instances)
            for pin, net in pins.items():
                self.pins[self.root(net)].append((len(self.instances), pin))
            self.instances.append((cell, name, pins))

        self.ports = defaultdict(list)
        for bit in module.ports:
            self.ports[self.root(bit)].append(bit)

    def root(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[left] = right


# FLAT DESIGN
class Design:
    """The top with its engines, walked as if flattened. A scope is "" for the
    top or the name of an engine instance."""

    def __init__(self, top, engine, library):
        modules = {ENGINE: engine}
        self.library = library
        self.modules = modules
        self.top = Level(top, modules)
        self.engine = Level(engine, modules)
        self.sources = {}

        engines = sorted(name for cell, name, _ in self.top.instances if cell == ENGINE)
        if engines != sorted(ENGINE_INSTANCES):
            found = ", ".join(engines) or "none"
            raise ParseError(f"top holds engines {found}, expected {', '.join(ENGINE_INSTANCES)}")
        if any(cell in (ENGINE, top.name) for cell, _, _ in self.engine.instances):
            raise ParseError("the engine instantiates itself or the top")

    def level(self, scope):
        return self.engine if scope else self.top

    def outer_pins(self, scope):
        return self.top.instances[self.top.by_name[scope]][2]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        return self.library.get(cell_key(cell), {}).get(pin)

    def kind(self, cell):
        if self.library.get(cell_key(cell)) != {"Y": "output", "A": "input"}:
            return None
        if cell.startswith(BUFFERS):
            return "buffer"
        if cell.startswith(INVERTERS):
            return "inverter"
        return None

    def drivers(self, scope, net):
        level = self.level(scope)
        found, unknown = [], []
        for bit in level.ports.get(net, ()):
            direction = level.module.ports[bit]
            if direction == "input":
                found.append(("port", bit))
            elif direction == "inout":
                unknown.append(f"port {bit}")
        for index, pin in level.pins.get(net, ()):
            cell, name, _ = level.instances[index]
            direction = self.direction(cell, pin)
            if direction == "output":
                found.append(("pin", index, pin))
            elif direction != "input":
                unknown.append(f"pin {pin} of {cell} {flat(scope, name)}")
        if net.startswith("1'b"):
            found.append(("constant", net))
        return found, unknown

    def fanout(self, port):
        """End points of a top input port, through buffers, inverters and
        engine boundaries."""
        ends, problems, passed = [], [], 0
        stack = [("", self.top.root(port))]
        seen = set()
        while stack:
            scope, net = stack.pop()
            if (scope, net) in seen:
                continue
            seen.add((scope, net))
            level = self.level(scope)
            found, unknown = self.drivers(scope, net)
            for pin in unknown:
                problems.append(f"net {flat(scope, net)} reaches {pin}, whose direction is unknown")
            if len(found) != 1:
                problems.append(f"net {flat(scope, net)} has {len(found)} drivers")

            for bit in level.ports.get(net, ()):
                if level.module.ports[bit] != "output":
                    continue
                if not bit.startswith("scan_out["):
                    problems.append(f"reaches output port {flat(scope, bit)}")
                elif not scope:
                    ends.append(("port", "", bit, None))
                elif bit in self.outer_pins(scope):
                    stack.append(("", self.top.root(self.outer_pins(scope)[bit])))
                else:
                    problems.append(f"reaches {flat(scope, bit)}, which the top leaves open")

            for index, pin in level.pins.get(net, ()):
                cell, name, pins = level.instances[index]
                if self.direction(cell, pin) != "input":
                    continue
                if self.kind(cell) and pin == "A":
                    passed += 1
                    if "Y" in pins:
                        stack.append((scope, level.root(pins["Y"])))
                elif cell.startswith("SDFH") and pin == "SI":
                    ends.append(("flop", scope, name, pins.get("SE")))
                elif cell == ENGINE and not scope and pin.startswith("scan_in["):
                    stack.append((name, self.engine.root(pin)))
                else:
                    problems.append(f"reaches pin {pin} of {cell} {flat(scope, name)}")
        return ends, problems, passed

    def source(self, scope, net):
        """Origin of a net back through buffers and inverters, out of an
        engine into the top: (origin, inversions, problem)."""
        path = []
        inversions = 0
        problem = None
        while True:
            key = (scope, net)
            if key in self.sources:
                origin, more, problem = self.sources[key]
                inversions += more
                break
            if any(key == step for step, _ in path):
                origin, problem = flat(scope, net), "a loop of buffers"
                break
            path.append((key, inversions))
            level = self.level(scope)
            found, unknown = self.drivers(scope, net)
            if unknown or len(found) != 1:
                origin = flat(scope, net)
                problem = f"{len(found)} drivers" + (f" and {', '.join(unknown)}" if unknown else "")
                break
            driver = found[0]
            if driver[0] == "constant":
                origin = driver[1]
                break
            if driver[0] == "port":
                bit = driver[1]
                if not scope:
                    origin = bit
                    break
                if bit not in self.outer_pins(scope):
                    origin, problem = flat(scope, bit), "left open in the top"
                    break
                scope, net = "", self.top.root(self.outer_pins(scope)[bit])
                continue
            _, index, pin = driver
            cell, name, pins = level.instances[index]
            if self.kind(cell) and pin == "Y" and "A" in pins:
                inversions += self.kind(cell) == "inverter"
                net = level.root(pins["A"])
                continue
            origin = f"pin {pin} of {cell} {flat(scope, name)}"
            break
        for key, before in path:
            self.sources[key] = (origin, inversions - before, problem)
        return origin, inversions, problem

    def enable_problem(self, scope, se_net):
        """Why an SE net is not scan_en with even inversion, or None."""
        if se_net is None:
            return "SE is open"
        origin, inversions, problem = self.source(scope, self.level(scope).root(se_net))
        if problem:
            return f"SE traces back to {origin}: {problem}"
        if origin != SCAN_ENABLE:
            return f"SE comes from {origin}"
        if inversions % 2:
            return f"SE is {SCAN_ENABLE} through an odd number of inverters ({inversions})"
        return None


def flat(scope, name):
    return f"{scope}/{name}" if scope else name


def fail(message):
    print(f"check_scan_inputs: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Prove that every scan_in port of the top reaches only SI pins of scan flops whose SE is scan_en.")
    parser.add_argument("--top", type=Path, default=TOP_NETLIST, help="final netlist of the top")
    parser.add_argument("--engine", type=Path, default=ENGINE_NETLIST, help="final netlist of the engine")
    args = parser.parse_args()

    missing = [str(path) for path in (args.top, args.engine) if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # PARSE
    try:
        library = cell_library()
        top = parse_netlist(args.top)
        engine = parse_netlist(args.engine)
        if engine.name != ENGINE:
            raise ParseError(f"{args.engine} holds module {engine.name}, not {ENGINE}")
        design = Design(top, engine, library)
    except (ParseError, OSError) as error:
        fail(str(error))
    print(f"top      {args.top} ({top.name}, {len(top.instances)} instances)")
    print(f"engine   {args.engine} ({len(engine.instances)} instances, flattened as {ENGINE_INSTANCES[0]} "
          f"to {ENGINE_INSTANCES[-1]})")

    ports = sorted((bit for bit, direction in top.ports.items()
                    if direction == "input" and bit.startswith("scan_in[")),
                   key=lambda bit: int(bit[len("scan_in["):-1]))
    if not ports:
        fail("the top has no scan_in ports")
    if SCAN_ENABLE not in top.ports:
        fail(f"the top has no {SCAN_ENABLE} port")

    # SCAN INPUT FANOUT
    failures = []
    flops = outputs = 0
    print()
    print(f"{'port':12} {'cells':>5}  end points")
    for port in ports:
        ends, problems, passed = design.fanout(port)
        shown = []
        for kind, scope, name, se_net in ends:
            if kind == "port":
                outputs += 1
                shown.append(f"port {name}")
                continue
            flops += 1
            shown.append(f"SI of {flat(scope, name)}")
            reason = design.enable_problem(scope, se_net)
            if reason:
                problems.append(f"ends at SI of {flat(scope, name)}, but {reason}")
        if not ends and not problems:
            problems.append("reaches no scan flop or scan_out port")
        print(f"{port:12} {passed:5}  {', '.join(shown) or '-'}")
        failures += [f"FAIL {port}: {problem}" for problem in problems]

    # SCAN ENABLES OF THE FLAT DESIGN
    # Spare flops and clock gates (release 1.4) are on no chain and have their
    # scan enable tied by design (spare cell note "Spare cells"); they are
    # counted apart.
    counts = defaultdict(int)
    for scope in [""] + ENGINE_INSTANCES:
        for cell, name, pins in design.level(scope).instances:
            if not cell.startswith(("SDFH", "ICG")):
                continue
            if name.startswith("spare_"):
                counts["spare"] += 1
                continue
            counts["SDFH" if cell.startswith("SDFH") else "ICG"] += 1
            reason = design.enable_problem(scope, pins.get("SE"))
            if reason:
                failures.append(f"FAIL enable: {cell} {flat(scope, name)}, {reason}")
    print()
    print(f"SE pins  {counts['SDFH']} SDFH flops and {counts['ICG']} clock gates traced back to {SCAN_ENABLE}")
    if counts["spare"]:
        print(f"SE pins  {counts['spare']} spare flops and clock gates, SE tied by design, not traced")

    print()
    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"check_scan_inputs: FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"check_scan_inputs: PASS, {len(ports)} scan inputs end only at {flops} SI pins of scan flops "
          f"enabled by {SCAN_ENABLE} and {outputs} scan_out ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
