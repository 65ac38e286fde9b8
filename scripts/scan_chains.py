#!/usr/bin/env python3

import argparse
import collections
import difflib
import re
import sys

import rst_tables

SECTION = "Test mode and scan"
HEADER = ("chain", "scan input", "scan output", "flops", "shift cycles a load", "load at 20 MHz")
CHANNEL_HEADER = ("pins", "use in scan test", "tester channels")
SHIFT_PERIOD_NS = 50.0

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO"}

# The prose figures that follow the chains, so that the check covers them too.
LOAD_CYCLES = re.compile(r"\b\d{1,3}(?:,\d{3})*(?= shift cycles|-cycle load| vectors a load)")
LOAD_TIME = re.compile(r"\b\d+\.\d+(?= us at 20 MHz)")
FLOP_TOTAL = re.compile(r"\b\d{1,3}(?:,\d{3})*(?= scan flops)")
CHAIN_COUNT = re.compile(r"(?<=stitched by location into )[\w-]+(?= chains)")
NUMBER_WORDS = {3: "three", 24: "twenty-four"}

# Test functions of the pins, as the pinout gives them
SCAN_IN, SCAN_OUT = "scan in {}", "scan out {}"
SCAN_ENABLE, TEST_MODE, SCAN_CLOCK, SCAN_RESET = "scan enable", "test mode", "scan clock", "scan reset"
BIST_ENABLE, BIST_RESULT = "BIST enable", "BIST result"
CONTROL = (SCAN_CLOCK, SCAN_RESET, TEST_MODE, SCAN_ENABLE, BIST_ENABLE)

Chain = collections.namedtuple("Chain", "number scan_in scan_out flops output_cell function_net select_net")


def fail(message):
    sys.exit(f"scan-chains: {message}")


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def grouped(number):
    return f"{number:,}"


def port_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# NETLIST

class Netlist:

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), normal(match.group(2))
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
                continue
            pins = {pin: normal(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells or not self.ports:
            fail(f"no cells or no ports read from {path}")
        self.input_pads, self.output_pads = {}, {}
        for name, (master, pins) in self.cells.items():
            direction = self.ports.get(pins.get("pad"))
            if direction == "input" and "p2c" in pins:
                self.input_pads[pins["pad"]] = pins["p2c"]
            elif direction == "output" and "c2p" in pins:
                self.output_pads[pins["pad"]] = pins["c2p"]
        self.scan_flops = sorted(name for name, (_, pins) in self.cells.items() if is_scan_flop(pins))
        if not self.scan_flops:
            fail(f"no scan flops in {path}")

    def fanout(self, net):
        """Load pins of a net, looked for through buffers, delay cells and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, ()):
                master, pins = self.cells[name]
                if passes_through(master) and pin == "A":
                    pending.append(pins.get("X", pins.get("Y")))
                else:
                    found.append((name, pin))
        return found

    def source(self, net):
        """Driver of a net, or the input port of its pad, looked for back through buffers, delay
        cells and inverters. An odd number of inverters puts a ~ ahead of the name."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.drivers:
                return net if re.fullmatch(r"1'b[01]", net) else None
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if passes_through(master):
                inverted ^= master.startswith("sg13g2_inv_")
                net = pins["A"]
                continue
            found = pins["pad"] if pin == "p2c" else name
            return "~" + found if inverted else found
        return None

    def cone(self, net, register_stages=0):
        """Pins of sequential cells, macros, pads and clock gate inputs reached forward from a net.

        Combinational cells are passed, and so is the clock pin of a clock
        gate. With register_stages > 0 the path also continues from a flop's
        D pin to its Q that many times."""
        found = set()
        pending = [(net, register_stages)]
        seen = set()
        while pending:
            net, stages = pending.pop()
            if (net, stages) in seen:
                continue
            seen.add((net, stages))
            for name, pin in self.loads.get(net, ()):
                master, pins = self.cells[name]
                outputs = [pins[output] for output in pins if output in OUTPUT_PINS]
                if is_clock_gate(master):
                    if pin == "CLK":
                        pending += [(output, stages) for output in outputs]
                    else:
                        found.add((name, pin))
                elif is_register(master, pins):
                    found.add((name, pin))
                    if pin == "D" and stages > 0:
                        pending += [(output, stages - 1) for output in outputs]
                elif master.startswith(("RM_", "sg13g2_IOPad")) or not outputs:
                    found.add((name, pin))
                else:
                    pending += [(output, stages) for output in outputs]
        return found

    def sources(self, net):
        """Registers and input ports that drive a net through combinational cells."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if pin == "p2c":
                found.add(pins["pad"])
            elif is_register(master, pins) or master.startswith("RM_"):
                found.add(name)
            else:
                pending += [value for key, value in pins.items() if key not in OUTPUT_PINS]
        return found


def is_scan_flop(pins):
    return {"D", "SCD", "SCE", "Q"} <= pins.keys()


def is_register(master, pins):
    return "CLK" in pins and "Q" in pins and not is_clock_gate(master)


def is_clock_gate(master):
    return master.startswith("sg13g2_slgcp")


def passes_through(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


# CHAINS

def scan_output(netlist, port, flop, targets):
    """The cell through which a chain's last flop drives its scan output pad.

    Chains 0 to 2 end at an AND gate that holds scan_out low outside test
    mode, and the chains on shared pins at the A1 input of a multiplexer ahead
    of the pin's pad."""
    found = []
    for name, pin in targets:
        master, pins = netlist.cells[name]
        if master.startswith("sg13g2_and2_") and pin in ("A", "B"):
            other = pins["B" if pin == "A" else "A"]
            kind = "gate"
        elif master.startswith("sg13g2_mux2_") and pin == "A1":
            other = pins["A0"]
            kind = "mux"
        else:
            continue
        pads = [netlist.cells[load][1]["pad"] for load, load_pin in netlist.fanout(pins["X"])
                if load_pin == "c2p" and netlist.ports.get(netlist.cells[load][1].get("pad")) == "output"]
        if len(pads) == 1:
            found.append((name, kind, pads[0], other, pins.get("S")))
    if len(found) != 1:
        fail(f"the chain from {port} ends at {flop}, which reaches {len(found)} output pads through a scan output cell")
    return found[0]


def trace_chains(netlist):
    chains = []
    in_chain = set()
    for port in sorted(netlist.input_pads, key=port_key):
        first = [name for name, pin in netlist.fanout(netlist.input_pads[port])
                 if pin == "SCD" and is_scan_flop(netlist.cells[name][1])]
        if not first:
            continue
        if len(first) > 1:
            fail(f"{port} feeds the scan input of {len(first)} flops")
        flops = []
        flop = first[0]
        while True:
            if flop in in_chain:
                fail(f"the chain from {port} meets {flop} a second time")
            in_chain.add(flop)
            flops.append(flop)
            targets = netlist.fanout(netlist.cells[flop][1]["Q"])
            following = [name for name, pin in targets if pin == "SCD" and is_scan_flop(netlist.cells[name][1])]
            if len(following) > 1:
                fail(f"{flop} feeds the scan input of {len(following)} flops")
            if following:
                flop = following[0]
                continue
            cell, kind, pad, other, select = scan_output(netlist, port, flop, targets)
            number = re.search(r"_(\d+)$", cell)
            if not number:
                fail(f"the chain from {port} ends at {cell}, whose name carries no chain number")
            if kind == "mux":
                chains.append(Chain(int(number.group(1)), port, pad, flops, cell, other, select))
            else:
                chains.append(Chain(int(number.group(1)), port, pad, flops, cell, None, other))
            break
    if not chains:
        fail(f"no input pad of {netlist.path} feeds a scan flop's scan input")
    if len(netlist.scan_flops) != len(in_chain):
        fail(f"{len(netlist.scan_flops) - len(in_chain)} of {len(netlist.scan_flops)} scan flops are in no chain")
    chains.sort(key=lambda chain: chain.number)
    if [chain.number for chain in chains] != list(range(len(chains))):
        fail(f"the chains are numbered {', '.join(str(chain.number) for chain in chains)}")
    return chains


def check_selects(netlist, chains, pins):
    """Every scan output gate must be opened by test_mode, and every shared output's multiplexer
    must select the chain with test_mode AND scan_en."""
    wanted = {pins[TEST_MODE], pins[SCAN_ENABLE]}
    for chain in chains:
        if chain.function_net is None:
            if netlist.source(chain.select_net) != pins[TEST_MODE]:
                fail(f"the scan output gate of {chain.scan_out} is opened by {netlist.source(chain.select_net)}, not by test_mode")
            continue
        gate = netlist.source(chain.select_net)
        master, gate_pins = netlist.cells.get(gate, ("", {}))
        inputs = {netlist.source(gate_pins.get(pin, "")) for pin in ("A", "B")}
        if not master.startswith("sg13g2_and2_") or inputs != wanted:
            fail(f"the multiplexer of {chain.scan_out} is selected by {master or 'nothing'} "
                 f"from {', '.join(sorted(str(name) for name in inputs))}, not by test_mode AND scan_en")


def read_stitch_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            found = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) flops (\d+) first (\S+) last (\S+)", line.strip())
            if not found:
                fail(f"{path}: unparsed line: {line.strip()}")
            number, scan_in, scan_out, flops, first, last = found.groups()
            report[int(number)] = (scan_in, scan_out, int(flops), first.replace("\\", ""), last.replace("\\", ""))
    if not report:
        fail(f"{path} lists no chain")
    return report


def compare_stitch_report(chains, path):
    report = read_stitch_report(path)
    traced = {chain.number: (chain.scan_in, chain.scan_out, len(chain.flops), chain.flops[0], chain.flops[-1])
              for chain in chains}
    differences = [f"chain {number}: stitch {report.get(number)}, netlist {traced.get(number)}"
                   for number in sorted(set(report) | set(traced)) if report.get(number) != traced.get(number)]
    if differences:
        fail(f"the netlist's chains differ from {path}:\n" + "\n".join(differences))


# TEST FUNCTIONS

def single(found, what):
    if len(found) != 1:
        fail(f"{len(found)} input pins {what}: {', '.join(sorted(found)) or 'none'}")
    return found.pop()


def test_functions(netlist, chains):
    """Test function of every pin that has one, found from the netlist's connections."""
    reached = {port: netlist.cone(net) for port, net in netlist.input_pads.items()}
    flops = set(netlist.scan_flops)

    def reaching_every(pin, cells):
        return {port for port, ends in reached.items() if cells <= {name for name, end in ends if end == pin}}

    pins = {SCAN_ENABLE: single(reaching_every("SCE", flops), "reach the SCE pin of every scan flop"),
            SCAN_CLOCK: single(reaching_every("CLK", flops), "reach the CLK pin of every scan flop"),
            SCAN_RESET: single(reaching_every("RESET_B", flops), "reach the RESET_B pin of every scan flop")}
    pads = {name for name, (master, cell_pins) in netlist.cells.items() if "c2p" in cell_pins and cell_pins["pad"] in
            {chain.scan_out for chain in chains}}
    pins[TEST_MODE] = single(reaching_every("c2p", pads) - {pins[SCAN_ENABLE]},
                             "other than scan_en reach the pad of every scan output")

    # The BIST enable reaches the macros' BIST select through its synchronizer.
    macros = {name for name, (master, _) in netlist.cells.items() if master.startswith("RM_")}
    if not macros:
        fail(f"no SRAM macro in {netlist.path}")
    through_synchronizer = {port: netlist.cone(net, register_stages=2) for port, net in netlist.input_pads.items()
                            if port not in pins.values()}
    bist = single({port for port, ends in through_synchronizer.items()
                   if macros <= {name for name, end in ends if end == "A_BIST_EN"}},
                  "other than test_mode reach A_BIST_EN of every macro within two register stages")
    pins[BIST_ENABLE] = bist

    roles = {port: role for role, port in pins.items()}
    for chain in chains:
        for port, role in ((chain.scan_in, SCAN_IN), (chain.scan_out, SCAN_OUT)):
            if port in roles:
                fail(f"{port} is {roles[port]} and a scan pin of chain {chain.number}")
            roles[port] = role.format(chain.number)

    # BIST results are output registers whose next state follows the BIST
    # enable's synchronizer.
    synchronizer = {name for name, pin in netlist.cone(netlist.input_pads[bist], register_stages=1) if pin == "D"}
    for port, net in netlist.output_pads.items():
        registers = [name for name in netlist.sources(net) if name in netlist.cells]
        if len(registers) == 1 and synchronizer & netlist.sources(netlist.cells[registers[0]][1]["D"]):
            if port in roles:
                fail(f"{port} is {roles[port]} and a BIST result")
            roles[port] = BIST_RESULT
    if BIST_RESULT not in roles.values():
        fail("no output pin is a BIST result")
    check_selects(netlist, chains, pins)
    return roles


# DOCUMENT

def compact(ports):
    """Pins as bus ranges, ``adc_fringe[11:0]`` for twelve bits."""
    bits = collections.defaultdict(list)
    order = []
    for port in ports:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        base, bit = (found.group(1), int(found.group(2))) if found else (port, None)
        if base not in bits:
            order.append(base)
        bits[base].append(bit)
    names = []
    for base in order:
        if bits[base] == [None]:
            names.append(base)
            continue
        run = []
        for bit in sorted(bits[base], reverse=True) + [None]:
            if run and (bit is None or bit != run[-1] - 1):
                names.append(f"{base}[{run[0]}:{run[-1]}]" if len(run) > 1 else f"{base}[{run[0]}]")
                run = []
            if bit is not None:
                run.append(bit)
    return ", ".join(f"``{name}``" for name in names)


def channel_rows(netlist, chains, roles):
    scan_in = [chain.scan_in for chain in chains]
    scan_out = [chain.scan_out for chain in chains]
    control = [port for role in CONTROL for port, given in roles.items() if given == role]
    used = set(scan_in) | set(scan_out) | set(control)
    others = sorted((port for port in netlist.ports if port not in used), key=port_key)
    rows = [[compact(scan_in), "scan inputs", str(len(scan_in))],
            [compact(scan_out), "scan outputs", str(len(scan_out))],
            [compact(control), "clock, reset and mode control", str(len(control))],
            ["the three rows above", "shift", str(len(used))],
            [compact(others), "functional pins, applied or strobed in capture", str(len(others))],
            ["every signal pin", "the whole test program", str(len(netlist.ports))]]
    if len(used) + len(others) != len(netlist.ports):
        fail("the channel groups do not add up to the signal pins")
    return rows


def expected_document(text, netlist, chains, roles):
    load = max(len(chain.flops) for chain in chains)
    load_time = f"{load * SHIFT_PERIOD_NS / 1000:.2f} us"
    rows = [[str(chain.number), f"``{chain.scan_in}``", f"``{chain.scan_out}``", grouped(len(chain.flops)),
             grouped(load), load_time] for chain in chains]
    text = rst_tables.replace_table(text, SECTION, HEADER, rows)
    text = rst_tables.replace_table(text, SECTION, CHANNEL_HEADER, channel_rows(netlist, chains, roles))
    text = LOAD_CYCLES.sub(grouped(load), text)
    text = LOAD_TIME.sub(load_time[:-3], text)
    text = CHAIN_COUNT.sub(NUMBER_WORDS.get(len(chains), str(len(chains))), text)
    return FLOP_TOTAL.sub(grouped(sum(len(chain.flops) for chain in chains)), text)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the final netlist against the integration notes.")
    parser.add_argument("netlist")
    parser.add_argument("document")
    parser.add_argument("--stitch-report", help="the stitch step's chain list, which must agree with the netlist")
    parser.add_argument("--write", help="write the document with the traced chains to this file")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    chains = trace_chains(netlist)
    if args.stitch_report:
        compare_stitch_report(chains, args.stitch_report)
    roles = test_functions(netlist, chains)
    for chain in chains:
        print(f"scan-chains: chain {chain.number} from {chain.scan_in} to {chain.scan_out}, "
              f"{grouped(len(chain.flops))} flops")
    with open(args.document) as handle:
        text = handle.read()
    try:
        expected = expected_document(text, netlist, chains, roles)
    except rst_tables.TableError as error:
        fail(f"{args.document}: {error}")
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(expected)
        return 0
    if expected != text:
        sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), expected.splitlines(True),
                                                   args.document, "traced from " + args.netlist))
        print(f"scan-chains: FAIL, {args.document} differs from the chains of {args.netlist}; make scan-chains writes it afresh")
        return 1
    print(f"scan-chains: PASS, {args.document} gives the chains of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
