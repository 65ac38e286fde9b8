#!/usr/bin/env python3

import argparse
import collections
import difflib
import re
import sys

import rst_tables

SECTION = "Test mode and scan"
HEADER = ("chain", "scan input", "scan output", "flops", "shift cycles a load", "load at 20 MHz")
SHIFT_PERIOD_NS = 50.0

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO"}

# The prose figures that follow the chains, so that the check covers them too.
LOAD_CYCLES = re.compile(r"\b\d{1,3}(?:,\d{3})*(?= shift cycles|-cycle load| vectors a load)")
LOAD_TIME = re.compile(r"\b\d+\.\d+(?= us at 20 MHz)")
FLOP_TOTAL = re.compile(r"\b\d{1,3}(?:,\d{3})*(?= scan flops)")


def fail(message):
    sys.exit(f"scan-chains: {message}")


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def grouped(number):
    return f"{number:,}"


# NETLIST

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), normal(match.group(2))
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: normal(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    if not cells or not ports:
        fail(f"no cells or no ports read from {path}")
    return ports, cells, loads


def is_scan_flop(pins):
    return {"D", "SCD", "SCE", "Q"} <= pins.keys()


def passes_through(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def fanout(net, cells, loads):
    """Load pins of a net, looked for through buffers, delay cells and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, ()):
            master, pins = cells[name]
            if passes_through(master) and pin == "A":
                pending.append(pins.get("X", pins.get("Y")))
            else:
                found.append((name, pin))
    return found


def trace_chains(path):
    ports, cells, loads = read_netlist(path)
    input_pads = {}
    for name, (master, pins) in cells.items():
        if ports.get(pins.get("pad")) == "input" and "p2c" in pins:
            input_pads[pins["pad"]] = pins["p2c"]

    chains = []
    in_chain = set()
    for port in sorted(input_pads, key=lambda name: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", name)]):
        first = [name for name, pin in fanout(input_pads[port], cells, loads)
                 if pin == "SCD" and is_scan_flop(cells[name][1])]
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
            targets = fanout(cells[flop][1]["Q"], cells, loads)
            following = [name for name, pin in targets if pin == "SCD" and is_scan_flop(cells[name][1])]
            if len(following) > 1:
                fail(f"{flop} feeds the scan input of {len(following)} flops")
            if following:
                flop = following[0]
                continue

            # The last flop reaches its scan output through the gate that
            # holds scan_out low outside test mode.
            outputs = set()
            for name, pin in targets:
                master, pins = cells[name]
                if master.startswith("sg13g2_and2_"):
                    outputs.update(cells[load][1]["pad"] for load, load_pin in fanout(pins["X"], cells, loads)
                                   if load_pin == "c2p" and ports.get(cells[load][1].get("pad")) == "output")
            if len(outputs) != 1:
                fail(f"the chain from {port} ends at {flop}, which reaches {len(outputs)} output pads through its gate")
            chains.append((port, outputs.pop(), flops))
            break
    if not chains:
        fail(f"no input pad of {path} feeds a scan flop's scan input")
    scan_flops = sum(1 for master, pins in cells.values() if is_scan_flop(pins))
    if scan_flops != len(in_chain):
        fail(f"{scan_flops - len(in_chain)} of {scan_flops} scan flops are in no chain")
    return chains


# DOCUMENT

def expected_document(text, chains):
    load = max(len(flops) for _, _, flops in chains)
    load_time = f"{load * SHIFT_PERIOD_NS / 1000:.2f} us"
    rows = [[str(number), f"``{scan_in}``", f"``{scan_out}``", grouped(len(flops)), grouped(load), load_time]
            for number, (scan_in, scan_out, flops) in enumerate(chains)]
    text = rst_tables.replace_table(text, SECTION, HEADER, rows)
    text = LOAD_CYCLES.sub(grouped(load), text)
    text = LOAD_TIME.sub(load_time[:-3], text)
    return FLOP_TOTAL.sub(grouped(sum(len(flops) for _, _, flops in chains)), text)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the final netlist against the integration notes.")
    parser.add_argument("netlist")
    parser.add_argument("document")
    parser.add_argument("--write", help="write the document with the traced chains to this file")
    args = parser.parse_args()
    chains = trace_chains(args.netlist)
    for number, (scan_in, scan_out, flops) in enumerate(chains):
        print(f"scan-chains: chain {number} from {scan_in} to {scan_out}, {grouped(len(flops))} flops")
    with open(args.document) as handle:
        text = handle.read()
    try:
        expected = expected_document(text, chains)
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
