#!/usr/bin/env python3

import argparse
import collections
import itertools
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PORTS = ("clk", "adc_clk", "spi_sclk")


# LIBERTY
# Only what the trace needs: pin directions, functions and clock flags, and
# whether a cell holds state.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\-+*/\']+|[(){};:,]|\\\n', re.S)


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = {"kind": name, "args": arguments, "attributes": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                position += 2
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attributes"][key] = " ".join(value).strip('"')
            elif tokens[position + 1] == "(":
                node["groups"].append(group())
            else:
                position += 1
        position += 1
        return node

    return group()


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clock_pins = set()
        self.functions = {}
        self.stateful = macro
        self.clock_gate = False


def read_liberty(path, macro, cells):
    with open(path) as handle:
        library = liberty_groups(handle.read())
    for node in library["groups"]:
        if node["kind"] != "cell":
            continue
        cell = Cell(node["args"][0], macro)
        for child in node["groups"]:
            if child["kind"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                cell.stateful = True
            if child["kind"] not in ("pin", "bus"):
                continue
            name = child["args"][0]
            attributes = child["attributes"]
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs.add(name)
            elif direction in ("output", "inout"):
                cell.outputs.add(name)
                if direction == "inout":
                    cell.inputs.add(name)
            if attributes.get("clock") == "true":
                cell.clock_pins.add(name)
            if "function" in attributes:
                cell.functions[name] = attributes["function"]
        if "clock_gating_integrated_cell" in node["attributes"]:
            cell.clock_gate = True
        cells[cell.name] = cell


# BOOLEAN FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&*|+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return lambda values: any(term(values) for term in terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return lambda values: sum(bool(term(values)) for term in terms) % 2 == 1

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return lambda values: all(term(values) for term in terms)

    def parse_unary():
        if peek() == "!":
            take()
            inner = parse_unary()
            return lambda values: not inner(values)
        term = parse_primary()
        while peek() == "'":
            take()
            term = (lambda inner: lambda values: not inner(values))(term)
        return term

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token in ("0", "1"):
            return lambda values, constant=token == "1": constant
        return lambda values, name=token: values[name]

    function = parse_or()
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return function, names


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"gate_enable_domains: no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in CONNECTION.findall(pins):
            connections[pin] = [net_name(token) for token in NET.findall(expression.strip("{}"))]
        instances.append((cell, net_name(name), connections))
    return ports, instances


class Design:
    def __init__(self, cells, ports, instances, constants):
        self.cells = cells
        self.ports = ports
        self.instances = {}
        self.driver = {}
        for cell_name, name, connections in instances:
            cell = cells.get(cell_name)
            if cell is None:
                sys.exit(f"gate_enable_domains: {name} is of cell {cell_name}, which no library defines")
            self.instances[name] = (cell, connections)
            for pin in cell.outputs:
                for net in connections.get(pin, []):
                    self.driver[net] = (name, pin)
        self.constant = {}
        for port, value in constants.items():
            self.constant[port] = value
        for net in list(self.driver):
            self.constant_of(net)

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Constant nets, from the held ports and tie cells, through logic
    def constant_of(self, net, visiting=None):
        if net in self.constant:
            return self.constant[net]
        if re.match(r"\d+'b[01]$", net):
            return net.endswith("1")
        driver = self.driver.get(net)
        value = None
        if driver is not None:
            instance, pin = driver
            cell, connections = self.instances[instance]
            if not cell.stateful and not cell.clock_gate and pin in cell.functions:
                visiting = visiting or set()
                if net in visiting:
                    return None
                visiting.add(net)
                function, names = parse_function(cell.functions[pin])
                known = {}
                unknown = []
                for name in names:
                    source = connections.get(name, [])
                    level = self.constant_of(source[0], visiting) if len(source) == 1 else None
                    if level is None:
                        unknown.append(name)
                    else:
                        known[name] = level
                results = set()
                for levels in itertools.product((False, True), repeat=len(unknown)):
                    results.add(function({**known, **dict(zip(unknown, levels))}))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    value = results.pop()
        self.constant[net] = value
        return value

    # Inputs of a logic cell on which the output pin still depends
    def live_inputs(self, instance, pin):
        cell, connections = self.instances[instance]
        if pin not in cell.functions:
            return [name for name in sorted(cell.inputs) if name in connections]
        function, names = parse_function(cell.functions[pin])
        known = {}
        free = []
        for name in names:
            source = connections.get(name, [])
            level = self.constant_of(source[0]) if len(source) == 1 else None
            if level is None:
                free.append(name)
            else:
                known[name] = level
        live = []
        for name in free:
            others = [other for other in free if other != name]
            for levels in itertools.product((False, True), repeat=len(others)):
                values = {**known, **dict(zip(others, levels))}
                if function({**values, name: False}) != function({**values, name: True}):
                    live.append(name)
                    break
        return live

    def is_register(self, instance):
        cell = self.instances[instance][0]
        return cell.stateful or cell.clock_gate

    # Clock roots of a net: the clock ports that reach it through logic,
    # clock gates and the clocks of registers that divide a clock
    def clock_roots(self, net, memo, visiting=None):
        if net in memo:
            return memo[net]
        visiting = visiting or set()
        if net in visiting:
            return frozenset()
        visiting.add(net)
        if self.constant.get(net) is not None:
            roots = frozenset()
        elif net in self.ports:
            roots = frozenset([net])
        elif net not in self.driver:
            roots = frozenset(["undriven"])
        else:
            instance, pin = self.driver[net]
            cell = self.instances[instance][0]
            if cell.clock_gate:
                sources = [self.pin_net(instance, name) for name in cell.clock_pins]
            elif cell.stateful:
                sources = [self.pin_net(instance, name) for name in cell.clock_pins]
            else:
                sources = [self.pin_net(instance, name) for name in self.live_inputs(instance, pin)]
            roots = frozenset()
            for source in sources:
                if source is not None:
                    roots |= self.clock_roots(source, memo, visiting)
        memo[net] = roots
        return roots

    def register_roots(self, instance, memo):
        cell = self.instances[instance][0]
        roots = frozenset()
        for pin in cell.clock_pins:
            source = self.pin_net(instance, pin)
            if source is not None:
                roots |= self.clock_roots(source, memo)
        return roots

    # Registers and ports in the logic cone that ends at a net
    def cone(self, net):
        registers = set()
        ports = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.constant.get(net) is not None:
                continue
            if net in self.ports:
                ports.add(net)
                continue
            driver = self.driver.get(net)
            if driver is None:
                ports.add(f"undriven {net}")
                continue
            instance, pin = driver
            if self.is_register(instance):
                registers.add(instance)
                continue
            for name in self.live_inputs(instance, pin):
                source = self.pin_net(instance, name)
                if source is not None:
                    stack.append(source)
        return registers, ports


def root_name(roots):
    return "+".join(sorted(roots)) if roots else "none"


def main():
    parser = argparse.ArgumentParser(
        description="Hold the enable cone of every clock gate to registers of the gate's own clock.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pienza_stw")
    parser.add_argument("--lib", action="append", default=[], help="cell library")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro library, its outputs taken for registers")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held, for the mode")
    parser.add_argument("--report", help="table file")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, False, cells)
    for path in args.macro_lib:
        read_liberty(path, True, cells)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = value == "1"

    ports, instances = read_netlist(args.netlist, args.top)
    for port in CLOCK_PORTS:
        if port not in ports:
            sys.exit(f"gate_enable_domains: clock port {port} is not a port of {args.top}")
    design = Design(cells, ports, instances, constants)
    gates = sorted(name for name, (cell, _) in design.instances.items() if cell.name == GATE_CELL)
    if not gates:
        sys.exit(f"gate_enable_domains: no {GATE_CELL} in {args.netlist}")

    # TABLE
    memo = {}
    lines = [f"{'gate':<60} {'clock':<10} {'registers':>9}  domains / ports"]
    failures = []
    for gate in gates:
        gate_roots = design.clock_roots(design.pin_net(gate, "CLK"), memo)
        enable = design.pin_net(gate, "GATE")
        if enable is None:
            failures.append(f"{gate}: GATE is not connected to one net")
            continue
        registers, cone_ports = design.cone(enable)
        domains = collections.Counter()
        foreign = []
        for register in sorted(registers):
            roots = design.register_roots(register, memo)
            domains[root_name(roots)] += 1
            if roots != gate_roots:
                foreign.append(f"{register} ({root_name(roots)})")
        if len(gate_roots) != 1 or not gate_roots <= set(CLOCK_PORTS):
            failures.append(f"{gate}: its clock has no single clock port as root ({root_name(gate_roots)})")
        described = ", ".join(f"{name} {count}" for name, count in sorted(domains.items())) or "none"
        if cone_ports:
            described += "; ports: " + ", ".join(sorted(cone_ports))
        lines.append(f"{gate:<60} {root_name(gate_roots):<10} {len(registers):>9}  {described}")
        for register in foreign:
            failures.append(f"{gate} on {root_name(gate_roots)}: enable from {register}")

    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"gate_enable_domains: {len(gates)} gates, {len(failures)} faults")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
