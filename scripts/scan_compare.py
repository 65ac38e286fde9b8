#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CHAINS = 3
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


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


def trace_chains(path):
    """Return each chain's flops from scan_in to scan_out, with inversions."""
    cells, drivers = read_netlist(path)
    chains = []
    for chain in range(CHAINS):
        gate = cells.get(f"scan_out_gate_{chain}")
        if gate is None:
            sys.exit(f"scan_compare: no scan_out_gate_{chain} in {path}")
        net = gate[1]["A"]
        flops = []
        inverted = False
        while True:
            if net not in drivers:
                sys.exit(f"scan_compare: chain {chain}: nothing drives {net} in {path}")
            name, pin = drivers[net]
            master, pins = cells[name]
            if SCAN_FLOP.match(master):
                flops.append((name, inverted))
                net = pins["SCD"]
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"]
            elif master.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = pins["A"]
            elif master == "sg13g2_IOPadIn" and name == f"u_pad_scan_in[{chain}].u_cell":
                break
            else:
                sys.exit(f"scan_compare: chain {chain}: {master} {name} inside the chain in {path}")
            if len(flops) > len(cells):
                sys.exit(f"scan_compare: chain {chain} loops in {path}")
        flops.reverse()
        chains.append(flops)
    return chains


def read_response(path):
    lengths = None
    rows = collections.defaultdict(dict)
    ended = False
    with open(path) as response:
        for number, line in enumerate(response, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "lengths" and len(words) == 6:
                lengths = [int(word) for word in words[1:4]]
                patterns = int(words[5])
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
                                                             for chain in range(CHAINS)]:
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


def command_lengths(args):
    chains = trace_chains(args.netlist)
    print(" ".join(f"+length{chain}={len(flops)}" for chain, flops in enumerate(chains)))


def command_compare(args):
    chains = trace_chains(args.netlist)
    reference_chains = trace_chains(args.reference_netlist)
    failures = []
    for chain in range(CHAINS):
        names = [name for name, _ in chains[chain]]
        reference_names = [name for name, _ in reference_chains[chain]]
        if names != reference_names:
            failures.append(f"chain {chain}: flop order differs between the two netlists")

    lengths, patterns, rows = read_response(args.response)
    reference_lengths, reference_patterns, reference_rows = read_response(args.reference)
    if lengths != [len(flops) for flops in chains] or lengths != reference_lengths:
        sys.exit(f"scan_compare: chain lengths {lengths}, reference {reference_lengths}, "
                 f"netlist {[len(flops) for flops in chains]}")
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
        keys = [("unload", chain) for chain in range(CHAINS)] + [("outputs", None)]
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
                        flop = chains[key[1]][lengths[key[1]] - 1 - position][0]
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
        for chain in range(CHAINS):
            length = lengths[chain]
            load = rows[pattern][("load", chain)]
            unload = rows[pattern][("unload", chain)]
            for position in range(length):
                name, inverted = chains[chain][position]
                loaded = load[len(load) - 1 - position]
                if inverted and loaded in "01":
                    loaded = "1" if loaded == "0" else "0"
                value = unload[length - 1 - position]
                captured[name].add(value)
                if value != loaded:
                    changed.add(name)
    by_unit = collections.defaultdict(lambda: [0, 0])
    for chain in chains:
        for name, _ in chain:
            unit = unit_of(name)
            by_unit[unit][0] += 1
            if {"0", "1"} <= captured[name] and name in changed:
                by_unit[unit][1] += 1

    flop_count = sum(lengths)
    exercised = sum(count for _, count in by_unit.values())
    print(f"scan capture: {patterns} patterns, chains of {lengths[0]}, {lengths[1]} and {lengths[2]} flops")
    print(f"scan capture: {compared} bits compared ({compared_flop_bits / patterns:g} scan flops and "
          f"{(compared - compared_flop_bits) / patterns:g} output pins in each of {patterns} patterns), "
          f"{unknown} unknown in both views")
    print(f"scan capture: {exercised} of {flop_count} scan flops captured both values and a change")
    print("unit                              flops  exercised")
    for unit in sorted(by_unit):
        print(f"{unit:32} {by_unit[unit][0]:6} {by_unit[unit][1]:10}")
    print("scan capture: loads, captures and unloads every scan flop through the logic between them, the input and output pads, the "
          "test clock multiplexers that put the adc_clk and spi_sclk domains on clk, the clock gates with "
          "scan_en low, and the reset multiplexers (rst_n low in the last capture)")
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


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist and capture responses.")
    commands = parser.add_subparsers(dest="command", required=True)
    lengths = commands.add_parser("lengths", help="print the chain lengths as plusargs")
    lengths.add_argument("netlist")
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
    args = parser.parse_args()
    if args.command == "plant":
        command_plant(args)
        return 0
    if args.command == "lengths":
        command_lengths(args)
        return 0
    return command_compare(args)


if __name__ == "__main__":
    sys.exit(main())
