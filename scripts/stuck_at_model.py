#!/usr/bin/env python3
import collections
import os
import re
import sys

import numpy as np

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

PAD_IN = {"sg13g2_IOPadIn": ("pad", "p2c")}
PAD_OUT = {"sg13g2_IOPadOut16mA": ("c2p", "pad"), "sg13g2_IOPadOut4mA": ("c2p", "pad"),
           "sg13g2_IOPadOut30mA": ("c2p", "pad")}
MACRO = re.compile(r"RM_IHPSG13_")
MACRO_OUTPUT = re.compile(r"A_DOUT")
MACRO_BIST = re.compile(r"A_BIST_")
MACRO_CLOCK = re.compile(r"A_CLK$")

# Inputs the tester holds in capture; the rest of _pi is free.
HELD = {"test_mode": 1, "bist_en": 0, "scan_en": 0, "rst_n": 1, "adc_clk": 0, "spi_sclk": 0}
TIED = ("test_mode", "bist_en", "adc_clk", "spi_sclk")
CLOCK_PORT = "clk"


def fail(message):
    sys.exit(f"stuck_at: {message}")


# LIBERTY FUNCTIONS
def read_liberty(path, masters):
    with open(path) as text:
        liberty = text.read()
    cells = {}
    for master in masters:
        start = liberty.find(f'cell ("{master}")')
        if start < 0:
            start = liberty.find(f"cell ({master})")
        if start < 0:
            continue
        end = liberty.find("\n  cell (", start + 10)
        body = liberty[start:end if end > 0 else len(liberty)]
        inputs, outputs = [], {}
        for pin, pin_body in pin_blocks(body):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == "input" and pin not in inputs:
                inputs.append(pin)
            elif direction.group(1) == "output" and pin not in outputs:
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                outputs[pin] = function.group(1) if function else None
        kind = "comb"
        if re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif "statetable" in body:
            kind = "gate"
        elif not outputs:
            kind = "none"
        elif all(f in ("0", "1") for f in outputs.values()):
            kind = "tie"
        cells[master] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    return cells


def pin_blocks(body):
    for found in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        depth, index = 1, found.end()
        while depth and index < len(body):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
            index += 1
        yield found.group(1), body[found.end():index]


def parse_function(text):
    """Liberty function to a nested tuple: ('and'|'or'|'xor'|'not', ...), pin names and constants."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                fail(f"cannot read function {text!r}")
        elif token in ("0", "1"):
            node = int(token)
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = expression()
    if position != len(tokens):
        fail(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values, ones):
    """Bitwise value of a function tree; values maps pins to uint64 arrays."""
    if isinstance(tree, int):
        return ones.copy() if tree else np.zeros_like(ones)
    if isinstance(tree, str):
        return values[tree]
    operator, *arguments = tree
    if operator == "not":
        return ~evaluate(arguments[0], values, ones)
    result = evaluate(arguments[0], values, ones)
    for argument in arguments[1:]:
        other = evaluate(argument, values, ones)
        if operator == "and":
            result = result & other
        elif operator == "or":
            result = result | other
        else:
            result = result ^ other
    return result


def compile_function(tree):
    """Python source of a function of the pin arrays p[...]."""
    if isinstance(tree, int):
        return "ONES" if tree else "ZERO"
    if isinstance(tree, str):
        return f"p[{tree!r}]"
    operator, *arguments = tree
    if operator == "not":
        return f"(~{compile_function(arguments[0])})"
    joint = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
    return "(" + joint.join(compile_function(argument) for argument in arguments) + ")"


def truth(tree, pins, assignment):
    values = {pin: assignment[pin] for pin in pins}

    def walk(node):
        if isinstance(node, int):
            return node
        if isinstance(node, str):
            return values[node]
        operator, *arguments = node
        if operator == "not":
            return 1 - walk(arguments[0])
        results = [walk(argument) for argument in arguments]
        if operator == "and":
            return int(all(results))
        if operator == "or":
            return int(any(results))
        return sum(results) % 2

    return walk(tree)


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail(f"no module in {path}")
    ports = {"input": [], "output": []}
    for direction, high, low, name in PORT.findall(text):
        if direction == "inout":
            fail(f"inout port {name} is not modelled")
        if high:
            step = -1 if int(high) >= int(low) else 1
            ports[direction] += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        else:
            ports[direction].append(name)
    instances = {}
    for found in INSTANCE.finditer(text):
        master, name = found.group(1), normal(found.group(2))
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(found.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [normal(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = normal(net)
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} holds assign statements, which are not modelled")
    return module.group(1), ports, instances


def constant_net(net):
    found = re.fullmatch(r"1'b([01])", net)
    return int(found.group(1)) if found else None


# DESIGN
class Design:
    def __init__(self, netlist_path, liberty_path=LIBERTY):
        self.top, self.ports, instances = read_netlist(netlist_path)
        masters = {master for master, _ in instances.values()}
        self.library = read_liberty(liberty_path, masters)
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.unknown_masters = set()
        for name, (master, pins) in instances.items():
            kind, inputs, outputs = self.cell_kind(master, pins)
            if kind is None:
                continue
            self.cells[name] = {"master": master, "kind": kind, "pins": pins,
                                "inputs": [pin for pin in inputs if pin in pins],
                                "outputs": [pin for pin in outputs if pin in pins]}
            for pin in self.cells[name]["outputs"]:
                net = pins[pin]
                if net in self.drivers:
                    fail(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)
            for pin in self.cells[name]["inputs"]:
                self.loads[pins[pin]].append((name, pin))
        if self.unknown_masters:
            fail("cells without a Liberty view or rule: " + ", ".join(sorted(self.unknown_masters)))
        self.pad_of_port = {}
        for name, cell in self.cells.items():
            if cell["kind"] in ("pad_in", "pad_out"):
                self.pad_of_port[cell["pins"]["pad"]] = name

    def cell_kind(self, master, pins):
        if master in PAD_IN:
            return "pad_in", ["pad"], ["p2c"]
        if master in PAD_OUT:
            return "pad_out", ["c2p"], ["pad"]
        if MACRO.match(master):
            inputs = [pin for pin in pins if not MACRO_OUTPUT.match(pin)]
            outputs = [pin for pin in pins if MACRO_OUTPUT.match(pin)]
            return "macro", inputs, outputs
        if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") or \
                master.startswith("sg13g2_Filler") or master.startswith("bondpad"):
            return None, [], []
        cell = self.library.get(master)
        if cell is None:
            self.unknown_masters.add(master)
            return None, [], []
        if cell["kind"] == "none":
            return None, [], []
        return cell["kind"], cell["inputs"], list(cell["outputs"])

    def function(self, name, pin):
        return self.library[self.cells[name]["master"]]["outputs"][pin]

    def port_net(self, port):
        """Core-side net of a chip port."""
        pad = self.pad_of_port.get(port)
        if pad is None:
            fail(f"no pad cell on port {port}")
        cell = self.cells[pad]
        return cell["pins"]["p2c"] if cell["kind"] == "pad_in" else cell["pins"]["c2p"]

    def unit_of(self, name):
        parts = name.split(".")
        if parts[0] == "u_core" and len(parts) > 2:
            if parts[1].startswith("g_head["):
                return "head_channel " + parts[1][len("g_head["):].rstrip("]")
            return parts[1]
        if parts[0] == "u_core":
            return "stw_core (glue)"
        if parts[0].startswith("u_pad_"):
            return "pads"
        return None


# CAPTURE MODEL
# Test mode with the tester's held inputs: every clock domain follows clk,
# resets come from rst_n, and one capture edge loads each flop whose clock
# gate is open.
class Model:
    def __init__(self, design):
        self.design = design
        cells = design.cells
        self.held_nets = {design.port_net(port): value for port, value in HELD.items()}
        self.free_inputs = [port for port in design.ports["input"]
                            if port not in HELD and port != CLOCK_PORT and not port.startswith("scan_in")]
        self.outputs = list(design.ports["output"])
        self.scan_flops = sorted(name for name, cell in cells.items()
                                 if cell["kind"] == "flop" and "SCE" in cell["pins"])
        self.other_flops = sorted(name for name, cell in cells.items()
                                  if cell["kind"] == "flop" and "SCE" not in cell["pins"])
        self.gates = sorted(name for name, cell in cells.items() if cell["kind"] == "gate")
        self.macros = sorted(name for name, cell in cells.items() if cell["kind"] == "macro")
        self.trees = {}
        for name, cell in cells.items():
            if cell["kind"] in ("comb", "tie"):
                self.trees[name] = {pin: parse_function(design.function(name, pin)) for pin in cell["outputs"]}
        self.fault = None
        self.constants = self.propagate_constants(self.held_nets)
        self.ties = self.propagate_constants({design.port_net(port): value for port, value in HELD.items()
                                              if port in TIED})
        self.trace_clocks()
        self.trace_scan_enable()
        self.trace_chains()
        self.trace_resets()
        self.find_unused()
        self.order_cells()
        self.find_unknowns()

    # CONSTANTS
    def propagate_constants(self, held, fault=None):
        """Constant nets under held inputs; fault is an optional (cell, input pin, value)."""
        design = self.design
        self.fault = fault
        known = dict(held)
        for name, cell in design.cells.items():
            if cell["kind"] == "tie":
                for pin in cell["outputs"]:
                    known[cell["pins"][pin]] = int(self.trees[name][pin])
            for pin, net in cell["pins"].items():
                value = constant_net(net)
                if value is not None:
                    known[net] = value
        pending = collections.deque(known)
        while pending:
            net = pending.popleft()
            for name, _ in design.loads.get(net, []):
                cell = design.cells[name]
                if cell["kind"] == "pad_out":
                    continue
                if cell["kind"] != "comb":
                    continue
                for pin in cell["outputs"]:
                    out = cell["pins"][pin]
                    if out in known:
                        continue
                    value = self.constant_output(name, pin, known)
                    if value is not None:
                        known[out] = value
                        pending.append(out)
        return known

    def constant_output(self, name, pin, known):
        cell = self.design.cells[name]
        tree = self.trees[name][pin]
        free = [p for p in cell["inputs"] if cell["pins"][p] not in known]
        fixed = {p: known[cell["pins"][p]] for p in cell["inputs"] if cell["pins"][p] in known}
        if self.fault and self.fault[0] == name:
            fixed[self.fault[1]] = self.fault[2]
            free = [p for p in free if p != self.fault[1]]
        results = set()
        for index in range(1 << len(free)):
            assignment = dict(fixed)
            for bit, p in enumerate(free):
                assignment[p] = (index >> bit) & 1
            results.add(truth(tree, cell["inputs"], assignment))
            if len(results) > 1:
                return None
        return results.pop()

    # CLOCKS
    def trace_clocks(self):
        design = self.design
        self.clock_cells = set()
        self.clock_pins = set()
        self.clock_muxes = {}
        self.flop_gates = {}
        self.clocked_macro_pins = set()
        root = design.port_net(CLOCK_PORT)
        self.clock_pad = design.pad_of_port[CLOCK_PORT]
        frontier = [(root, (), 0)]
        seen = set()
        while frontier:
            net, gates, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                cell = design.cells[name]
                kind = cell["kind"]
                self.clock_pins.add((name, pin))
                if kind == "flop":
                    if pin != "CLK":
                        fail(f"clock net {net} reaches {name}/{pin}")
                    if inversions % 2:
                        fail(f"{name} is clocked on the falling edge of clk, which is not modelled")
                    self.flop_gates[name] = gates
                elif kind == "gate":
                    if pin != "CLK":
                        fail(f"clock net {net} reaches {name}/{pin}")
                    frontier.append((cell["pins"]["GCLK"], gates + (name,), inversions))
                elif kind == "macro":
                    self.clocked_macro_pins.add((name, pin))
                elif kind == "comb" and cell["master"].startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                    select = self.constants.get(cell["pins"]["S"])
                    test_pin = "A1" if select == 1 else "A0" if select == 0 else None
                    if test_pin != pin:
                        fail(f"clock multiplexer {name} does not select clk in test mode")
                    self.clock_muxes[name] = pin
                    self.clock_cells.add(name)
                    frontier.append((cell["pins"]["X"], gates, inversions))
                elif kind == "comb" and len(cell["inputs"]) == 1:
                    self.clock_cells.add(name)
                    tree = self.trees[name][cell["outputs"][0]]
                    frontier.append((cell["pins"][cell["outputs"][0]], gates, inversions + (tree != "A")))
                else:
                    fail(f"clock net {net} reaches {name}/{pin} ({cell['master']})")
        for name in self.scan_flops + self.other_flops:
            if name not in self.flop_gates:
                fail(f"flop {name} is not clocked from clk in test mode")
        # Function clocks end at the multiplexers' other input.
        self.function_clock_cells = set()
        self.function_clock_pins = set()
        for port in ("adc_clk", "spi_sclk"):
            frontier = [design.port_net(port)]
            while frontier:
                net = frontier.pop()
                for name, pin in design.loads.get(net, []):
                    cell = design.cells[name]
                    if name in self.clock_muxes:
                        self.function_clock_pins.add((name, pin))
                    elif cell["kind"] == "comb" and len(cell["inputs"]) == 1:
                        self.function_clock_cells.add(name)
                        frontier.append(cell["pins"][cell["outputs"][0]])
                    else:
                        fail(f"function clock {port} reaches {name}/{pin} outside the clock multiplexers")

    # SCAN ENABLE
    # The tree ends at the flops' and clock gates' SCE pins and at the select
    # gates (test_mode AND scan_en) of the shared scan outputs.
    def trace_scan_enable(self):
        design = self.design
        self.scan_enable_cells = set()
        self.scan_select_cells = {}
        frontier = [(design.port_net("scan_en"), 0)]
        self.scan_enable_nets = {frontier[0][0]}
        while frontier:
            net, parity = frontier.pop()
            for name, pin in design.loads.get(net, []):
                cell = design.cells[name]
                if cell["kind"] in ("flop", "gate") and pin == "SCE":
                    if parity:
                        fail(f"{name}/SCE receives scan_en inverted")
                    continue
                if cell["kind"] == "comb" and len(cell["inputs"]) == 1:
                    self.scan_enable_cells.add(name)
                    out = cell["pins"][cell["outputs"][0]]
                    self.scan_enable_nets.add(out)
                    frontier.append((out, parity ^ (self.trees[name][cell["outputs"][0]] != "A")))
                elif self.select_gate(name, pin) and not parity:
                    self.scan_select_cells[name] = pin
                else:
                    fail(f"scan_en reaches {name}/{pin} ({cell['master']}), which is not modelled")

    def select_gate(self, name, pin):
        """An AND of scan_en with test_mode whose output drives only multiplexer selects."""
        design = self.design
        cell = design.cells[name]
        if cell["kind"] != "comb" or not cell["master"].startswith("sg13g2_and2"):
            return False
        other = "B" if pin == "A" else "A"
        if self.ties.get(cell["pins"][other]) != 1:
            return False
        loads = design.loads.get(cell["pins"]["X"], [])
        return bool(loads) and all(design.cells[load]["master"].startswith("sg13g2_mux2") and load_pin == "S"
                                   for load, load_pin in loads)

    # CHAINS
    # Each scan flop's SCD is traced back through buffers to the flop before
    # it or to an input pad; the chains run from those pads. A chain ends at
    # an output pad reached from its last flop through buffers, a test_mode
    # AND gate (scan_out) or the scan input of a multiplexer whose select is
    # one of the select gates (a shared output).
    def trace_chains(self):
        design = self.design
        self.scan_path_cells = set()
        self.scan_out_cells = set()
        self.scan_out_muxes = {}
        previous = {}
        following = {}
        for name in self.scan_flops:
            net = design.cells[name]["pins"]["SCD"]
            while True:
                driver = design.drivers.get(net)
                if driver is None:
                    fail(f"nothing drives the scan data of {name}")
                cell = design.cells[driver[0]]
                if cell["kind"] == "flop" or cell["kind"] == "pad_in":
                    break
                if cell["kind"] != "comb" or len(cell["inputs"]) != 1:
                    fail(f"{cell['master']} {driver[0]} sits on the scan path to {name}")
                self.scan_path_cells.add(driver[0])
                net = cell["pins"][cell["inputs"][0]]
            if cell["kind"] == "flop":
                if driver[0] not in self.scan_flops:
                    fail(f"{name} takes its scan data from {driver[0]}, which has no scan pins")
                if driver[0] in following:
                    fail(f"{driver[0]} feeds the scan data of {following[driver[0]]} and {name}")
                following[driver[0]] = name
            previous[name] = driver[0]
        pad_port = {pad: port for port, pad in design.pad_of_port.items()}
        starts = sorted((pad_port[pad], name) for name, pad in previous.items() if pad in pad_port)
        chains = []
        in_chain = {}
        for port, first in starts:
            flops = [first]
            while flops[-1] in following:
                flops.append(following[flops[-1]])
                if len(flops) > len(self.scan_flops):
                    fail(f"the chain from {port} loops")
            out_port, mux, parity = self.chain_output(flops[-1], pad_port)
            chains.append((port, out_port, mux, flops, parity))
            for name in flops:
                in_chain[name] = len(chains) - 1
        missing = set(self.scan_flops) - set(in_chain)
        if missing:
            fail(f"{len(missing)} scan flops in no chain, e.g. {sorted(missing)[0]}")

        # NUMBERING
        # Chains from scan_in[c] are chain c; the shared chains follow in the
        # order of their multiplexers' numbers.
        def order(entry):
            port, _, mux, _, _ = entry
            found = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if found:
                return (0, int(found.group(1)))
            number = re.search(r"(\d+)$", mux or "")
            return (1, int(number.group(1)) if number else len(self.scan_flops), port)

        chains.sort(key=order)
        self.chains = []
        self.chain_inputs = []
        self.chain_outputs = []
        self.chain_of = {}
        for chain, (port, out_port, mux, flops, parity) in enumerate(chains):
            inversions = self.unload_inversions(flops, parity)
            self.chains.append(list(zip(flops, inversions)))
            self.chain_inputs.append(port)
            self.chain_outputs.append(out_port)
            if mux:
                self.scan_out_muxes[mux] = chain
            for name in flops:
                self.chain_of[name] = chain
        self.scan_in_pads = [design.pad_of_port[port] for port in self.chain_inputs if port.startswith("scan_in")]
        self.scan_out_pads = [design.pad_of_port[port] for port in self.chain_outputs if port.startswith("scan_out")]
        self.shift_length = max(len(chain) for chain in self.chains)
        self.unload_parity = {name: parity for chain in self.chains for name, parity in chain}
        self.load_parity = {}
        for chain in range(len(self.chains)):
            self.load_parity_chain(chain)

        # Cells on a chain that also drive function logic stay in the model.
        for group in (self.scan_path_cells, self.scan_out_cells):
            changed = True
            while changed:
                changed = False
                for name in sorted(group):
                    cell = self.design.cells[name]
                    for load, pin in self.design.loads.get(cell["pins"][cell["outputs"][0]], []):
                        load_cell = self.design.cells[load]
                        scan_load = (load_cell["kind"] == "flop" and pin == "SCD") or load in group or \
                            load_cell["kind"] == "pad_out" or (load in self.scan_out_muxes and pin == "A1")
                        if not scan_load:
                            group.discard(name)
                            changed = True
                            break

    def chain_output(self, last, pad_port):
        """Output port, multiplexer (or None) and inversion after the chain's last flop."""
        design = self.design
        found = []
        frontier = [(design.cells[last]["pins"]["Q"], (), None, False)]
        while frontier:
            net, cells, mux, gated = frontier.pop()
            for name, pin in design.loads.get(net, []):
                cell = design.cells[name]
                if cell["kind"] == "pad_out":
                    if gated:
                        found.append((pad_port[name], cells, mux))
                elif cell["kind"] != "comb" or name in self.scan_path_cells:
                    continue
                elif len(cell["inputs"]) == 1:
                    frontier.append((cell["pins"][cell["outputs"][0]], cells + (name,), mux, gated))
                elif cell["master"].startswith("sg13g2_and2") and not gated and \
                        self.ties.get(cell["pins"]["B" if pin == "A" else "A"]) == 1:
                    frontier.append((cell["pins"]["X"], cells + (name,), mux, True))
                elif cell["master"].startswith("sg13g2_mux2") and pin == "A1" and not gated and \
                        design.drivers.get(cell["pins"]["S"], ("",))[0] in self.scan_select_cells:
                    frontier.append((cell["pins"]["X"], cells, name, True))
        if len(found) != 1:
            fail(f"the chain ending at {last} reaches {len(found)} output pads")
        port, cells, mux = found[0]
        self.scan_out_cells.update(cells)
        parity = 0
        for name in cells:
            cell = design.cells[name]
            if len(cell["inputs"]) == 1:
                parity ^= self.trees[name][cell["outputs"][0]] != "A"
        return port, mux, parity

    def unload_inversions(self, flops, parity):
        """Inversions between each flop's Q and the chain's output pad."""
        design = self.design
        result = [0] * len(flops)
        for position in range(len(flops) - 1, -1, -1):
            result[position] = parity
            if position:
                net = design.cells[flops[position]]["pins"]["SCD"]
                while True:
                    name, pin = design.drivers[net]
                    if name == flops[position - 1]:
                        break
                    parity ^= self.trees[name][pin] != "A"
                    net = design.cells[name]["pins"][design.cells[name]["inputs"][0]]
        return result

    def load_parity_chain(self, chain):
        design = self.design
        for name, _ in self.chains[chain]:
            net = design.cells[name]["pins"]["SCD"]
            parity = 0
            while True:
                driver, pin = design.drivers[net]
                cell = design.cells[driver]
                if cell["kind"] in ("flop", "pad_in"):
                    break
                parity ^= self.trees[driver][pin] != "A"
                net = cell["pins"][cell["inputs"][0]]
            # parity between the previous cell (or the input pad) and this SCD
            self.load_parity[name] = (parity, driver)

    # RESETS
    def trace_resets(self):
        design = self.design
        root = design.port_net("rst_n")
        forward = {root}
        frontier = [root]
        while frontier:
            net = frontier.pop()
            for name, pin in design.loads.get(net, []):
                cell = design.cells[name]
                if cell["kind"] == "comb":
                    for out in cell["outputs"]:
                        if cell["pins"][out] not in forward:
                            forward.add(cell["pins"][out])
                            frontier.append(cell["pins"][out])
        backward = set()
        frontier = [design.cells[name]["pins"]["RESET_B"] for name in self.scan_flops + self.other_flops]
        while frontier:
            net = frontier.pop()
            if net in backward:
                continue
            backward.add(net)
            driver = design.drivers.get(net)
            if driver and design.cells[driver[0]]["kind"] == "comb":
                cell = design.cells[driver[0]]
                frontier += [cell["pins"][pin] for pin in cell["inputs"]]
        asserted_held = dict(self.held_nets)
        asserted_held[root] = 0
        asserted = self.propagate_constants(asserted_held)

        # Nets that follow rst_n in test mode; the function side of the reset
        # multiplexers stays in the model.
        self.reset_nets = {net for net in forward & backward
                           if net in asserted and net in self.constants and asserted[net] != self.constants[net]}
        self.reset_cells = {design.drivers[net][0] for net in self.reset_nets if net != root}
        self.reset_asserted = {net: asserted[net] for net in self.reset_nets}
        self.asserted_held = asserted_held
        for name in self.scan_flops:
            net = design.cells[name]["pins"]["RESET_B"]
            if net not in self.reset_nets or self.reset_asserted[net] != 0:
                fail(f"{name} RESET_B is not asserted low by rst_n in test mode")

    # UNUSED CELLS
    # A cell is used when some path leads from it to a flop, a clock gate, a
    # macro or an output pad.
    def find_unused(self):
        design = self.design
        used = set()
        frontier = []
        for name, cell in design.cells.items():
            if cell["kind"] in ("gate", "macro", "pad_out") or \
                    (cell["kind"] == "flop" and name in self.chain_of):
                used.add(name)
                frontier.append(name)
        while frontier:
            name = frontier.pop()
            cell = design.cells[name]
            for pin in cell["inputs"]:
                driver = design.drivers.get(cell["pins"][pin])
                if driver and driver[0] not in used:
                    used.add(driver[0])
                    frontier.append(driver[0])
        self.unused = set(design.cells) - used

    # ORDER
    def order_cells(self):
        design = self.design
        skip = self.clock_cells | self.function_clock_cells | self.unused
        self.comb = [name for name, cell in design.cells.items()
                     if cell["kind"] in ("comb", "tie") and name not in skip]
        comb_set = set(self.comb)
        depth = {}
        order = []
        state = {}
        for start in self.comb:
            if start in state:
                continue
            stack = [(start, iter(design.cells[start]["inputs"]))]
            state[start] = 1
            while stack:
                name, pins = stack[-1]
                advanced = False
                for pin in pins:
                    driver = design.drivers.get(design.cells[name]["pins"][pin])
                    if driver and driver[0] in comb_set:
                        if state.get(driver[0]) == 1:
                            fail(f"combinational loop through {driver[0]}")
                        if driver[0] not in state:
                            state[driver[0]] = 1
                            stack.append((driver[0], iter(design.cells[driver[0]]["inputs"])))
                            advanced = True
                            break
                if not advanced:
                    state[name] = 2
                    order.append(name)
                    stack.pop()
        self.comb = order
        self.position = {name: index for index, name in enumerate(order)}

    # UNKNOWN VALUES
    # Macro outputs and flops outside the chains are unknown in capture.
    def find_unknowns(self):
        design = self.design
        unknown = set()
        for name in self.macros:
            for pin in design.cells[name]["outputs"]:
                unknown.add(design.cells[name]["pins"][pin])
        for name in self.other_flops:
            unknown.add(design.cells[name]["pins"].get("Q"))
        unknown.discard(None)
        for name in self.comb:
            cell = design.cells[name]
            if any(cell["pins"][pin] in unknown for pin in cell["inputs"]):
                for pin in cell["outputs"]:
                    if cell["pins"][pin] not in self.constants:
                        unknown.add(cell["pins"][pin])
        self.unknown_nets = unknown
        open_unknown = {gate for gate in self.gates
                        if any(design.cells[gate]["pins"][pin] in unknown for pin in ("GATE", "SCE"))}
        self.masked_flops = set()
        for name in self.scan_flops:
            pins = design.cells[name]["pins"]
            if any(pins[pin] in unknown for pin in ("D", "SCD", "SCE", "RESET_B")) or \
                    any(gate in open_unknown for gate in self.flop_gates[name]):
                self.masked_flops.add(name)
        self.masked_outputs = {port for port in self.outputs if design.port_net(port) in unknown}


    # RESET FAULTS
    def reset_redundant(self, name, pin, value):
        """True when the fault leaves every flop's RESET_B asserted under rst_n low, whatever the flops hold."""
        design = self.design
        cell = design.cells[name]
        held = dict(self.asserted_held)
        fault = None
        if pin in cell["outputs"]:
            held[cell["pins"][pin]] = value
        else:
            fault = (name, pin, value)
        known = self.propagate_constants(held, fault)
        self.fault = None
        return all(known.get(design.cells[flop]["pins"]["RESET_B"]) == 0 for flop in self.scan_flops)

# PATTERN SIMULATION
# Values are packed 64 patterns to a word. A fault is simulated alone from
# its site through the cells it reaches, in topological order.
def positional(tree, pins):
    source = compile_function(tree)
    for pin in pins:
        source = source.replace(f"p[{pin!r}]", f"_{pin}")
    return eval(f"lambda {', '.join('_' + pin for pin in pins)}: {source}",
                {"ONES": np.uint64(0xFFFFFFFFFFFFFFFF), "ZERO": np.uint64(0)})


class Simulator:
    def __init__(self, model):
        self.model = model
        design = model.design
        self.net_id = {}
        self.functions = {}

        def net_index(net):
            if net not in self.net_id:
                self.net_id[net] = len(self.net_id)
            return self.net_id[net]

        # SOURCES
        self.free_nets = [net_index(design.port_net(port)) for port in model.free_inputs]
        self.state_nets = [net_index(design.cells[name]["pins"]["Q"]) for name in model.scan_flops]
        self.flop_index = {name: index for index, name in enumerate(model.scan_flops)}
        self.fixed = {}
        for net, value in model.held_nets.items():
            self.fixed[net_index(net)] = value
        for net in model.unknown_nets:
            self.fixed[net_index(net)] = 0
        # A dedicated scan input keeps the last bit shifted in through
        # capture, which is the first flop's load; a shared pin is free.
        self.scan_in = []
        for chain, port in enumerate(model.chain_inputs):
            if port not in model.free_inputs:
                first, _ = model.chains[chain][0]
                parity, driver = model.load_parity[first]
                self.scan_in.append((net_index(design.port_net(port)), self.flop_index[first], parity))

        # CELLS
        self.cell_names = list(model.comb)
        self.cell_inputs = []
        self.cell_output = []
        self.cell_function = []
        for name in self.cell_names:
            cell = design.cells[name]
            pins = cell["inputs"]
            output = cell["outputs"][0]
            key = (cell["master"], output)
            if key not in self.functions:
                self.functions[key] = positional(model.trees[name][output], pins)
            self.cell_function.append(self.functions[key])
            inputs = []
            for pin in pins:
                net = cell["pins"][pin]
                value = constant_net(net)
                if value is not None:
                    self.fixed[net_index(net)] = value
                inputs.append(net_index(net))
            self.cell_inputs.append(inputs)
            self.cell_output.append(net_index(cell["pins"][output]))
        self.cell_position = {name: index for index, name in enumerate(self.cell_names)}

        # FLOPS AND GATES
        self.gate_pins = {}
        for gate in model.gates:
            pins = design.cells[gate]["pins"]
            self.gate_pins[gate] = (net_index(pins["GATE"]), net_index(pins["SCE"]))
        self.flop_pins = []
        for name in model.scan_flops:
            pins = design.cells[name]["pins"]
            self.flop_pins.append({pin: net_index(pins[pin]) for pin in ("D", "SCD", "SCE", "RESET_B")})
        self.flop_gates = [model.flop_gates[name] for name in model.scan_flops]
        self.gate_flops = collections.defaultdict(list)
        for index, gates in enumerate(self.flop_gates):
            for gate in gates:
                self.gate_flops[gate].append(index)
        self.output_nets = [net_index(design.port_net(port)) for port in model.outputs]

        # FANOUT
        self.net_cells = collections.defaultdict(list)
        for index, inputs in enumerate(self.cell_inputs):
            for net in set(inputs):
                self.net_cells[net].append(index)
        self.net_flops = collections.defaultdict(list)
        for index, pins in enumerate(self.flop_pins):
            for net in set(pins.values()):
                self.net_flops[net].append(index)
        self.net_gates = collections.defaultdict(list)
        for gate, nets in self.gate_pins.items():
            for net in set(nets):
                self.net_gates[net].append(gate)
        self.net_outputs = collections.defaultdict(list)
        for index, net in enumerate(self.output_nets):
            self.net_outputs[net].append(index)
        self.observed_flop = np.array([name not in model.masked_flops for name in model.scan_flops])
        self.observed_output = np.array([port not in model.masked_outputs for port in model.outputs])

    # GOOD MACHINE
    def run(self, free, state, reset=False):
        """free: (inputs x words), state: (flops x words) packed uint64."""
        self.reset_mode = reset
        words = state.shape[1]
        values = np.zeros((len(self.net_id), words), dtype=np.uint64)
        ones = np.uint64(0xFFFFFFFFFFFFFFFF)
        for net, value in self.fixed.items():
            values[net] = ones if value else 0
        if reset:
            values[self.net_id[self.model.design.port_net("rst_n")]] = 0
        values[self.free_nets] = free
        values[self.state_nets] = state
        for net, flop, parity in self.scan_in:
            values[net] = state[flop] ^ (ones if parity else np.uint64(0))
        for index in range(len(self.cell_names)):
            values[self.cell_output[index]] = self.cell_function[index](*values[self.cell_inputs[index]])
        self.values = values
        self.state = state
        self.ones = np.full(words, ones, dtype=np.uint64)
        self.opens = {gate: values[nets[0]] | values[nets[1]] for gate, nets in self.gate_pins.items()}
        self.captured = np.array([self.capture(index) for index in range(len(self.flop_pins))])
        self.strobed = values[self.output_nets]
        return self.captured, self.strobed

    def enable(self, index, opens):
        result = self.ones
        for gate in self.flop_gates[index]:
            result = result & opens[gate]
        return result

    def capture(self, index, lookup=None, opens=None, override=None):
        pins = self.flop_pins[index]
        value = (lambda pin: override[1] if override and override[0] == pin else
                 lookup(pins[pin]) if lookup else self.values[pins[pin]])
        if self.reset_mode:
            return value("RESET_B") & self.state[index]
        enable = self.enable(index, opens or self.opens)
        scan = value("SCE")
        loaded = (scan & value("SCD")) | (~scan & value("D"))
        return value("RESET_B") & ((enable & loaded) | (~enable & self.state[index]))

    # FAULTS
    def fault_effect(self, site, stuck):
        """Differences at the observed flops and outputs for one stuck-at fault.

        site is ('net', net) for an output pin, ('cell', index, pin_position),
        ('flop', index, pin), ('gate', name, pin) or ('output', index)."""
        ones = self.ones
        constant = ones if stuck else np.zeros_like(ones)
        changed = {}
        flops = {}
        gates = {}
        outputs = {}
        kind = site[0]
        if kind == "net":
            if not (self.values[site[1]] ^ constant).any():
                return {}, {}
            changed[site[1]] = constant
        elif kind == "cell":
            index, position = site[1], site[2]
            arguments = [self.values[net] for net in self.cell_inputs[index]]
            arguments[position] = constant
            result = self.cell_function[index](*arguments)
            if not (result ^ self.values[self.cell_output[index]]).any():
                return {}, {}
            changed[self.cell_output[index]] = result
        elif kind == "flop":
            difference = self.capture(site[1], override=(site[2], constant)) ^ self.captured[site[1]]
            return ({site[1]: difference} if difference.any() else {}), {}
        elif kind == "gate":
            if self.reset_mode:
                return {}, {}
            nets = self.gate_pins[site[1]]
            gate_value = constant if site[2] == "GATE" else self.values[nets[0]]
            enable_value = constant if site[2] == "SCE" else self.values[nets[1]]
            opens = dict(self.opens)
            opens[site[1]] = gate_value | enable_value
            result = {}
            for flop in self.gate_flops[site[1]]:
                difference = self.capture(flop, opens=opens) ^ self.captured[flop]
                if difference.any():
                    result[flop] = difference
            return result, {}
        elif kind == "output":
            difference = self.strobed[site[1]] ^ constant
            return {}, ({site[1]: difference} if difference.any() else {})

        # PROPAGATION
        import heapq
        queue = []
        queued = set()
        for net in changed:
            for index in self.net_cells[net]:
                if index not in queued:
                    queued.add(index)
                    heapq.heappush(queue, index)
        while queue:
            index = heapq.heappop(queue)
            arguments = [changed.get(net, self.values[net]) for net in self.cell_inputs[index]]
            result = self.cell_function[index](*arguments)
            out = self.cell_output[index]
            if (result ^ self.values[out]).any():
                changed[out] = result
                for load in self.net_cells[out]:
                    if load not in queued:
                        queued.add(load)
                        heapq.heappush(queue, load)
        lookup = lambda net: changed.get(net, self.values[net])
        touched_gates = {gate for net in changed for gate in self.net_gates.get(net, ())}
        opens = self.opens
        touched_flops = {flop for net in changed for flop in self.net_flops.get(net, ())}
        if touched_gates:
            opens = dict(self.opens)
            for gate in touched_gates:
                nets = self.gate_pins[gate]
                opens[gate] = lookup(nets[0]) | lookup(nets[1])
                touched_flops.update(self.gate_flops[gate])
        for flop in touched_flops:
            difference = self.capture(flop, lookup=lookup, opens=opens) ^ self.captured[flop]
            if difference.any():
                flops[flop] = difference
        for net in changed:
            for output in self.net_outputs.get(net, ()):
                outputs[output] = changed[net] ^ self.strobed[output]
        return flops, outputs


# GENERATOR INPUT
# The capture logic of a group of observed flops and outputs, written as an
# ISCAS bench network. Every cell pin gets a buffer of its own so that the
# generator targets pin faults; exclusive-or terms are spelled out in AND and
# OR gates.
class BenchWriter:
    def __init__(self, simulator):
        self.sim = simulator
        self.lines = []
        self.count = 0

    def new(self, text):
        name = f"g{self.count}"
        self.count += 1
        self.lines.append(f"{name} = {text}")
        return name

    def tree(self, node, pins):
        if isinstance(node, int):
            return self.new("vdd" if node else "gnd")
        if isinstance(node, str):
            return pins[node]
        operator, *arguments = node
        names = [self.tree(argument, pins) for argument in arguments]
        if operator == "not":
            return self.new(f"NOT({names[0]})")
        if operator in ("and", "or"):
            return self.new(f"{operator.upper()}({', '.join(names)})")
        result = names[0]
        for other in names[1:]:
            left = self.new("AND(%s, %s)" % (result, self.new("NOT(%s)" % other)))
            right = self.new("AND(%s, %s)" % (self.new("NOT(%s)" % result), other))
            result = self.new(f"OR({left}, {right})")
        return result

    # With scan_en held at 0 the scan data pin is left out of the cone, so
    # that the chain neighbours of a group's flops are not its sources.
    def scan_data(self, flop):
        model = self.sim.model
        return model.constants.get(model.design.cells[model.scan_flops[flop]]["pins"]["SCE"]) != 0

    def write(self, path, flops, outputs):
        sim = self.sim
        model = sim.model
        design = model.design
        names = {net: f"n{net}" for net in range(len(sim.net_id))}

        # CONE
        wanted = set()
        for flop in flops:
            wanted.update(net for pin, net in sim.flop_pins[flop].items() if pin != "SCD" or self.scan_data(flop))
            for gate in sim.flop_gates[flop]:
                wanted.update(sim.gate_pins[gate])
        wanted.update(sim.output_nets[output] for output in outputs)
        driver_cell = {net: index for index, net in enumerate(sim.cell_output)}
        cells = set()
        frontier = list(wanted)
        while frontier:
            net = frontier.pop()
            index = driver_cell.get(net)
            if index is not None and index not in cells:
                cells.add(index)
                for input_net in sim.cell_inputs[index]:
                    if input_net not in wanted:
                        wanted.add(input_net)
                        frontier.append(input_net)
        scan_in_nets = {net: (flop, parity) for net, flop, parity in sim.scan_in}
        sources = []
        state_position = {net: index for index, net in enumerate(sim.state_nets)}
        free_position = {net: index for index, net in enumerate(sim.free_nets)}
        for flop in flops:
            wanted.add(sim.state_nets[flop])
        for net, (flop, parity) in scan_in_nets.items():
            if net in wanted:
                wanted.add(sim.state_nets[flop])
        for net in sorted(wanted):
            if net in state_position:
                sources.append(("state", state_position[net], net))
            elif net in free_position:
                sources.append(("free", free_position[net], net))
        self.lines = [f"INPUT({names[net]})" for _, _, net in sources]
        self.count = 0
        for net in sorted(wanted):
            if net in sim.fixed and net not in driver_cell:
                if net in model.unknown_nets or net in {sim.net_id[n] for n in model.unknown_nets}:
                    fail("an unknown value reaches an observed flop")
                self.lines.append(f"{names[net]} = {'vdd' if sim.fixed[net] else 'gnd'}")
            elif net in scan_in_nets:
                flop, parity = scan_in_nets[net]
                gate = "NOT" if parity else "BUF"
                self.lines.append(f"{names[net]} = {gate}({names[sim.state_nets[flop]]})")
            elif net not in driver_cell and net not in state_position and net not in free_position:
                fail(f"net {net} of the cone has no source")

        # CELLS
        for index in sorted(cells):
            name = sim.cell_names[index]
            cell = design.cells[name]
            pins = {}
            for pin, net in zip(cell["inputs"], sim.cell_inputs[index]):
                pins[pin] = self.new(f"BUF({names[net]})")
            root = self.tree(model.trees[name][cell["outputs"][0]], pins)
            self.lines.append(f"{names[sim.cell_output[index]]} = BUF({root})")

        # CAPTURE
        opens = {}
        observed = []
        for flop in flops:
            for gate in sim.flop_gates[flop]:
                if gate not in opens:
                    gate_pin, enable_pin = (self.new(f"BUF({names[net]})") for net in sim.gate_pins[gate])
                    opens[gate] = self.new(f"OR({gate_pin}, {enable_pin})")
            pin = {key: self.new(f"BUF({names[net]})") for key, net in sim.flop_pins[flop].items()
                   if key != "SCD" or self.scan_data(flop)}
            state = names[sim.state_nets[flop]]
            if self.scan_data(flop):
                scan_path = self.new("AND(%s, %s)" % (pin["SCE"], pin["SCD"]))
                function_path = self.new("AND(%s, %s)" % (self.new("NOT(%s)" % pin["SCE"]), pin["D"]))
                loaded = self.new("OR(%s, %s)" % (scan_path, function_path))
            else:
                loaded = pin["D"]
            if sim.flop_gates[flop]:
                enable = opens[sim.flop_gates[flop][0]]
                for gate in sim.flop_gates[flop][1:]:
                    enable = self.new(f"AND({enable}, {opens[gate]})")
                held = self.new("AND(%s, %s)" % (self.new("NOT(%s)" % enable), state))
                loaded = self.new("OR(%s, %s)" % (self.new("AND(%s, %s)" % (enable, loaded)), held))
            observed.append(self.new("AND(%s, %s)" % (pin["RESET_B"], loaded)))
        for output in outputs:
            observed.append(self.new(f"BUF({names[sim.output_nets[output]]})"))
        self.lines += [f"OUTPUT({name})" for name in observed]
        with open(path, "w") as bench:
            bench.write("\n".join(self.lines) + "\n")
        return sources, len(cells)

