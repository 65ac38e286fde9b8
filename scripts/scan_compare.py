#!/usr/bin/env python3

import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CHAIN_END = re.compile(r"^scan_out_(gate|mux)_(\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CHAIN_LINE = re.compile(r"^chain (\d+) in (\S+) out (\S+) flops (\d+) first (\S+) last (\S+)$")


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), normal(match.group(2))
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: normal(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin in ("Q", "X", "Y", "p2c"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


class Chain:
    def __init__(self, number, scan_in, scan_out, end_cell):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.end_cell = end_cell
        self.flops = []                # (name, inverted from its Q to the scan output)
        self.load_inverted = []        # inverted from the scan input to its Q

    def __len__(self):
        return len(self.flops)


# NETLIST TRACE
# Every output pad whose core net comes from a test_mode AND gate (scan_out)
# or from a multiplexer selected by test_mode AND scan_en (a shared output)
# ends a chain. The chain is followed back through the flops' SCD pins and
# one-input buffers to an input pad. The number is the stitch's suffix on the
# gate or multiplexer.
def source(net, cells, drivers):
    """The net behind a run of buffers, with the inversions on the way."""
    inverted = False
    while net in drivers:
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith(BUFFERS):
            net = pins["A"]
        elif master.startswith(INVERTERS):
            inverted = not inverted
            net = pins["A"]
        else:
            break
    return net, inverted


def trace_chains(path):
    cells, drivers = read_netlist(path)
    port_of_pad = {}
    pad_net = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_IOPad") and "pad" in pins:
            port_of_pad[name] = pins["pad"]
            if "p2c" in pins:
                pad_net[pins["pad"]] = pins["p2c"]
    for port in ("test_mode", "scan_en"):
        if port not in pad_net:
            sys.exit(f"scan_compare: no input pad on {port} in {path}")

    def is_port(net, port):
        net, inverted = source(net, cells, drivers)
        return net == pad_net[port] and not inverted

    def other_input(name, port):
        pins = cells[name][1]
        sides = [pin for pin in ("A", "B") if is_port(pins.get(pin, ""), port)]
        if len(sides) != 1:
            return None
        return pins["B" if sides[0] == "A" else "A"]

    chains = {}
    for pad, port in sorted(port_of_pad.items()):
        master, pins = cells[pad]
        if "c2p" not in pins or pins["c2p"] not in drivers:
            continue
        end, _ = drivers[source(pins["c2p"], cells, drivers)[0]]
        end_master, end_pins = cells[end]
        if end_master.startswith("sg13g2_and2_"):
            data = other_input(end, "test_mode")
        elif end_master.startswith("sg13g2_mux2_"):
            select, _ = drivers.get(source(end_pins["S"], cells, drivers)[0], (None, None))
            if select is None or not cells[select][0].startswith("sg13g2_and2_"):
                continue
            scan_enable = other_input(select, "test_mode")
            data = end_pins["A1"] if scan_enable and is_port(scan_enable, "scan_en") else None
        else:
            continue
        if data is None:
            continue
        found = CHAIN_END.match(end)
        if found is None:
            sys.exit(f"scan_compare: {end} ends a chain at {port} but carries no chain number in {path}")
        chain = Chain(int(found.group(2)), None, port, end)
        if chain.number in chains:
            sys.exit(f"scan_compare: two chains numbered {chain.number} in {path}")
        net = data
        inverted = False
        while True:
            if net not in drivers:
                sys.exit(f"scan_compare: chain {chain.number}: nothing drives {net} in {path}")
            name, _ = drivers[net]
            master, pins = cells[name]
            if SCAN_FLOP.match(master):
                chain.flops.append((name, inverted))
                net = pins["SCD"]
            elif master.startswith(BUFFERS):
                net = pins["A"]
            elif master.startswith(INVERTERS):
                inverted = not inverted
                net = pins["A"]
            elif name in port_of_pad and "p2c" in pins:
                chain.scan_in = port_of_pad[name]
                break
            else:
                sys.exit(f"scan_compare: chain {chain.number}: {master} {name} inside the chain in {path}")
            if len(chain.flops) > len(cells):
                sys.exit(f"scan_compare: chain {chain.number} loops in {path}")
        chain.flops.reverse()
        chain.load_inverted = [inverted != out_inverted for _, out_inverted in chain.flops]
        chains[chain.number] = chain
    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"scan_compare: chains numbered {sorted(chains)} in {path}, not 0 upwards")
    ordered = [chains[number] for number in range(len(chains))]
    flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    in_chains = {name for chain in ordered for name, _ in chain.flops}
    if len(in_chains) != sum(len(chain) for chain in ordered):
        sys.exit(f"scan_compare: a scan flop sits in two chains in {path}")
    if len(in_chains) != flops:
        sys.exit(f"scan_compare: {flops - len(in_chains)} of the {flops} scan flops are in no chain in {path}")
    for chain in ordered:
        for other in ordered:
            if other is not chain and other.scan_in == chain.scan_in:
                sys.exit(f"scan_compare: chains {chain.number} and {other.number} share the input {chain.scan_in}")
    return ordered


def check_chain_list(chains, path):
    """Hold the trace to the stitch's chain list, whose names escape brackets as DEF does."""
    listed = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            found = CHAIN_LINE.match(line.strip())
            if found is None:
                sys.exit(f"scan_compare: {path}:{number}: cannot read {line.strip()[:60]!r}")
            listed[int(found.group(1))] = found.groups()[1:]
    failures = []
    if sorted(listed) != [chain.number for chain in chains]:
        failures.append(f"the list holds chains {sorted(listed)}, the netlist {len(chains)}")
    for chain in chains:
        if chain.number not in listed:
            continue
        scan_in, scan_out, flops, first, last = listed[chain.number]
        traced = (chain.scan_in, chain.scan_out, str(len(chain)), chain.flops[0][0], chain.flops[-1][0])
        for what, expected, found in zip(("input", "output", "flops", "first flop", "last flop"),
                                         (scan_in, scan_out, flops, first, last), traced):
            if expected.replace("\\", "") != found:
                failures.append(f"chain {chain.number}: {what} {expected} in the list, {found} in the netlist")
    for failure in failures:
        print(f"scan_compare: {failure}")
    if failures:
        sys.exit(f"scan_compare: the netlist's chains differ from {path} in {len(failures)} places")
    print(f"scan_compare: the {len(chains)} traced chains equal the stitch's list {path}")


def read_response(path):
    lengths = None
    rows = collections.defaultdict(dict)
    ended = False
    with open(path) as response:
        for number, line in enumerate(response, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chains" and len(words) >= 5 and words[2] == "lengths" and words[-2] == "patterns":
                lengths = [int(word) for word in words[3:-2]]
                patterns = int(words[-1])
                if len(lengths) != int(words[1]):
                    sys.exit(f"scan_compare: {path}:{number}: {words[1]} chains but {len(lengths)} lengths")
            elif words[0] == "end" and len(words) == 1:
                ended = True
            elif len(words) == 4 and words[1] in ("load", "unload"):
                rows[int(words[0])][(words[1], int(words[2]))] = words[3]
            elif len(words) == 3 and words[1] in ("inputs", "outputs"):
                rows[int(words[0])][(words[1], None)] = words[2]
            else:
                sys.exit(f"scan_compare: {path}:{number}: cannot read {line.strip()[:60]!r}")
    if lengths is None or not ended:
        sys.exit(f"scan_compare: {path} is cut short (no header or no end line)")
    for pattern in range(patterns):
        for key in [("inputs", None), ("outputs", None)] + [(kind, chain) for kind in ("load", "unload")
                                                             for chain in range(len(lengths))]:
            if key not in rows[pattern]:
                sys.exit(f"scan_compare: {path}: pattern {pattern} has no {key[0]} line")
    return lengths, patterns, rows


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:2]))
    return parts[0]


def register_of(name):
    """Name a flop by its register, without bit index and cell suffix."""
    return re.sub(r"(\[\d+\])?(\$\w+)?$", "", name, count=1)


def port_and_bit(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (found.group(1), int(found.group(2))) if found else (port, -1)


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# BENCH INCLUDES
# scan_chains.svh gives the benches the chain count, lengths and pins;
# scan_cells.svh reads every chain position's flop by its instance, so that
# the chain test can hold the flop order to the reference netlist's.
def command_chains(args):
    chains = trace_chains(args.reference or args.netlist)
    if args.reference:
        simulated = trace_chains(args.netlist)
        if [(chain.scan_in, chain.scan_out) for chain in simulated] != \
                [(chain.scan_in, chain.scan_out) for chain in chains]:
            sys.exit(f"scan_compare: {args.netlist} and {args.reference} have chains on different pins")
    if args.chains_file:
        check_chain_list(chains, args.chains_file)
    else:
        print("scan_compare: no stitch chain list given, so the chains rest on the netlist trace alone")
    longest = max(len(chain) for chain in chains)

    def table(kind, values):
        return f"    localparam {kind} [CHAINS] = '{{{', '.join(values)}}};\n"

    inputs = [port_and_bit(chain.scan_in) for chain in chains]
    outputs = [port_and_bit(chain.scan_out) for chain in chains]
    with open(f"{args.work}/scan_chains.svh", "w") as include:
        include.write(f"    localparam int CHAINS = {len(chains)};\n")
        include.write(f"    localparam int MAX_LENGTH = {longest};\n")
        include.write(table("int CHAIN_LENGTH", [str(len(chain)) for chain in chains]))
        include.write(table("string SCAN_IN_PORT", [f'"{port}"' for port, _ in inputs]))
        include.write(table("int SCAN_IN_BIT", [str(bit) for _, bit in inputs]))
        include.write(table("string SCAN_OUT_PORT", [f'"{port}"' for port, _ in outputs]))
        include.write(table("int SCAN_OUT_BIT", [str(bit) for _, bit in outputs]))
    with open(f"{args.work}/scan_cells.svh", "w") as include:
        include.write("    function automatic void read_cells();\n")
        for chain in chains:
            for position, ((name, _), inverted) in enumerate(zip(chain.flops, chain.load_inverted)):
                include.write(f"        cell_value[{chain.number}][{position}] = "
                              f"{'~' if inverted else ''}u_dut.{reference(name)}.Q;\n")
        include.write("    endfunction\n\n")
        include.write("    function automatic void name_cells();\n")
        for chain in chains:
            for position, (name, _) in enumerate(chain.flops):
                include.write(f'        cell_name[{chain.number}][{position}] = "{name}";\n')
        include.write("    endfunction\n")
    for chain in chains:
        print(f"scan_compare: chain {chain.number:2} from {chain.scan_in} to {chain.scan_out}, {len(chain)} flops")
    return 0


def command_compare(args):
    chains = trace_chains(args.netlist)
    reference_chains = trace_chains(args.reference_netlist)
    failures = []
    if len(chains) != len(reference_chains):
        sys.exit(f"scan_compare: {len(chains)} chains, the reference netlist {len(reference_chains)}")
    for chain, reference_chain in zip(chains, reference_chains):
        if [name for name, _ in chain.flops] != [name for name, _ in reference_chain.flops]:
            failures.append(f"chain {chain.number}: flop order differs between the two netlists")
        if (chain.scan_in, chain.scan_out) != (reference_chain.scan_in, reference_chain.scan_out):
            failures.append(f"chain {chain.number}: pins differ between the two netlists")

    lengths, patterns, rows = read_response(args.response)
    reference_lengths, reference_patterns, reference_rows = read_response(args.reference)
    if lengths != [len(chain) for chain in chains] or lengths != reference_lengths:
        sys.exit(f"scan_compare: chain lengths {lengths}, reference {reference_lengths}, "
                 f"netlist {[len(chain) for chain in chains]}")
    if patterns != reference_patterns:
        sys.exit(f"scan_compare: {patterns} patterns, reference {reference_patterns}")

    # BIT FOR BIT
    compared = 0
    compared_flop_bits = 0
    unknown = 0
    differing = collections.Counter()
    for pattern in range(patterns):
        if rows[pattern][("inputs", None)] != reference_rows[pattern][("inputs", None)]:
            failures.append(f"pattern {pattern}: the applied inputs differ")
        keys = [("unload", chain) for chain in range(len(chains))] + [("outputs", None)]
        for key in keys:
            bits = rows[pattern][key]
            reference_bits = reference_rows[pattern][key]
            if len(bits) != len(reference_bits):
                failures.append(f"pattern {pattern} {key[0]} {key[1]}: {len(bits)} bits, reference {len(reference_bits)}")
                continue
            if key[0] == "unload":
                bits = bits[:lengths[key[1]]]
                reference_bits = reference_bits[:lengths[key[1]]]
            for position, (bit, reference_bit) in enumerate(zip(bits, reference_bits)):
                compared += 1
                compared_flop_bits += key[0] == "unload"
                if bit not in "01" and reference_bit not in "01":
                    unknown += 1
                if bit != reference_bit:
                    if key[0] == "unload":
                        flop = chains[key[1]].flops[lengths[key[1]] - 1 - position][0]
                        where = f"chain {key[1]} flop {lengths[key[1]] - 1 - position} ({flop})"
                        differing[register_of(flop)] += 1
                    else:
                        where = f"output bit {len(bits) - 1 - position}"
                        differing["output pins"] += 1
                    failures.append(f"pattern {pattern} {where}: {bit}, reference {reference_bit}")

    # WHAT THE PATTERNS REACHED
    # A flop counts as exercised when it captured both values over the
    # patterns and at least once something other than what was loaded.
    captured = collections.defaultdict(set)
    changed = set()
    for pattern in range(patterns):
        for chain in chains:
            length = len(chain)
            load = rows[pattern][("load", chain.number)]
            unload = rows[pattern][("unload", chain.number)]
            for position in range(length):
                name, _ = chain.flops[position]
                loaded = load[len(load) - 1 - position]
                if chain.load_inverted[position] and loaded in "01":
                    loaded = "1" if loaded == "0" else "0"
                value = unload[length - 1 - position]
                captured[name].add(value)
                if value != loaded:
                    changed.add(name)
    by_unit = collections.defaultdict(lambda: [0, 0])
    for chain in chains:
        for name, _ in chain.flops:
            unit = unit_of(name)
            by_unit[unit][0] += 1
            if {"0", "1"} <= captured[name] and name in changed:
                by_unit[unit][1] += 1

    flop_count = sum(lengths)
    exercised = sum(count for _, count in by_unit.values())
    shared = sum(1 for chain in chains if not chain.scan_out.startswith("scan_out"))
    print(f"scan capture: {patterns} patterns, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{shared} of them on shared pins")
    print(f"scan capture: {compared} bits compared ({compared_flop_bits / patterns:g} scan flops and "
          f"{(compared - compared_flop_bits) / patterns:g} output pins in each of {patterns} patterns), "
          f"{unknown} unknown in both views")
    print(f"scan capture: {exercised} of {flop_count} scan flops captured both values and a change")
    print("unit                              flops  exercised")
    for unit in sorted(by_unit):
        print(f"{unit:32} {by_unit[unit][0]:6} {by_unit[unit][1]:10}")
    print("scan capture: loads, captures and unloads every scan flop through the logic between them, the input and output pads, the "
          "test clock multiplexers that put the adc_clk and spi_sclk domains on clk, the clock gates with "
          "scan_en low and the reset multiplexers (rst_n low in the last capture)"
          + (", with the shared pins as scan pins in shift and functional pins in capture" if shared else ""))
    print("scan capture: does not cover the macros' contents or BIST port, the spare flops outside the chains, "
          "the functional clock and reset paths, capture at speed (the capture clock runs at the 20 MHz shift "
          "rate), or a stuck-at fault coverage figure (no fault simulation)")
    for failure in failures[:args.show]:
        print(f"scan capture: MISMATCH {failure}")
    for register, count in differing.most_common():
        print(f"scan capture: {count:6} differing bits in {register}")
    if failures:
        print(f"scan capture: FAIL, {len(failures)} mismatches against the reference view "
              f"({sum(differing.values())} of them differing bits)")
        return 1
    print("scan capture: PASS, every chain and output equals the reference view bit for bit")
    return 0


# PLANTED FAULTS
def command_plant(args):
    cells, _ = read_netlist(args.netlist)
    data_nets = {pins["D"]: name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    for name, (master, pins) in sorted(cells.items()):
        if master == "sg13g2_nand2_1" and name.startswith(args.unit) and pins.get("Y") in data_nets:
            break
    else:
        sys.exit(f"scan_compare: no NAND gate of {args.unit} drives a scan flop in {args.netlist}")
    with open(args.netlist) as netlist:
        text = netlist.read()
    declaration = f" sg13g2_nand2_1 \\{name} "
    if text.count(declaration) != 1:
        sys.exit(f"scan_compare: {name} is declared {text.count(declaration)} times")
    with open(args.output, "w") as output:
        output.write(text.replace(declaration, f" sg13g2_nor2_1 \\{name} "))
    print(f"scan_compare: {name} (feeding {data_nets[pins['Y']]}) turned from NAND into NOR in {args.output}")
    return 0


# Two neighbours B and C of a chain A B C D change places: C takes what fed
# B, B takes what fed D, and D takes what fed C. Length, pins and every
# other position stay as they were.
def command_swap(args):
    chains = trace_chains(args.netlist)
    chain = chains[args.chain if args.chain is not None else len(chains) - 1]
    position = len(chain) // 2 if args.position is None else args.position
    if not 0 < position < len(chain) - 2:
        sys.exit(f"scan_compare: chain {chain.number} has no neighbours at {position} and {position + 1} "
                 f"with a flop on either side")
    names = [chain.flops[position + offset][0] for offset in range(3)]
    with open(args.netlist) as netlist:
        text = netlist.read()
    spans = {}
    for match in INSTANCE.finditer(text):
        name = normal(match.group(2))
        if name in names:
            found = re.search(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
            start = match.start(3) + found.start(1)
            spans[name] = (start, start + len(found.group(1)), found.group(1))
    if len(spans) != 3:
        sys.exit(f"scan_compare: the SCD pins of {', '.join(names)} were not all found")
    fed_b, fed_c, fed_d = (spans[name][2] for name in names)
    replacement = {names[0]: fed_d, names[1]: fed_b, names[2]: fed_c}
    for name in sorted(names, key=lambda name: spans[name][0], reverse=True):
        start, end, _ = spans[name]
        text = text[:start] + replacement[name] + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"chain {chain.number} positions {position} {position + 1} {names[0]} {names[1]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist and capture responses.")
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="write the benches' chain and cell includes into a folder")
    chains.add_argument("netlist")
    chains.add_argument("work")
    chains.add_argument("--reference", help="take the chains and flop order from this netlist")
    chains.add_argument("--chains-file", help="the stitch's chain list to hold the trace to")
    compare = commands.add_parser("compare", help="compare a response with the reference view's")
    compare.add_argument("netlist")
    compare.add_argument("response")
    compare.add_argument("reference_netlist")
    compare.add_argument("reference")
    compare.add_argument("--show", type=int, default=20, help="mismatches to list")
    plant = commands.add_parser("plant", help="write a copy of the netlist with one NAND turned into a NOR")
    plant.add_argument("netlist")
    plant.add_argument("output")
    plant.add_argument("--unit", default="u_core.u_timebase.")
    swap = commands.add_parser("swap", help="write a copy of the netlist with two neighbours of a chain exchanged")
    swap.add_argument("netlist")
    swap.add_argument("output")
    swap.add_argument("--chain", type=int, help="the chain, by default the last")
    swap.add_argument("--position", type=int, help="the first of the two, by default the middle of the chain")
    args = parser.parse_args()
    commands = {"chains": command_chains, "compare": command_compare, "plant": command_plant, "swap": command_swap}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
