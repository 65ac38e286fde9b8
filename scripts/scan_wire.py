#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "p2c"}


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as text:
        source = text.read()
    for master, name, body in INSTANCE.findall(source):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
    return cells, drivers


def read_locations(path, units):
    places = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    places[plain(match.group(1).replace("\\", ""))] = (int(match.group(3)) / units,
                                                                      int(match.group(4)) / units)
    return places


# SCAN LINKS
# Every scan data pin is traced back through buffers and delay cells to the
# flop or pad that launches it, and every scan output pin back to its last
# flop; the length is the Manhattan distance between the cells.
def source_of(net, cells, drivers):
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "Q" or pin == "p2c":
            return name
        if len(pins) == 2 and "A" in pins:
            net = pins["A"]
            continue
        return name
    return None


def pad_of(net, cells, loads):
    for _ in range(20):
        targets = loads.get(net, [])
        pads = [name for name, pin in targets if cells[name][0].startswith("sg13g2_IOPadOut")]
        if pads:
            return pads[0]
        if len(targets) != 1 or len(cells[targets[0][0]][1]) != 2:
            return None
        net = next(value for pin, value in cells[targets[0][0]][1].items() if pin in OUTPUT_PINS)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--units", type=float, default=1000.0)
    arguments = parser.parse_args()
    cells, drivers = read_netlist(arguments.netlist)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    places = {name.replace("\\", ""): point for name, point in read_locations(arguments.def_file, arguments.units).items()}

    def where(name):
        key = name.replace("\\", "")
        if key not in places:
            sys.exit(f"scan wire: {name} has no location in {arguments.def_file}")
        return places[key]

    def distance(first, second):
        (x0, y0), (x1, y1) = where(first), where(second)
        return abs(x1 - x0) + abs(y1 - y0)

    links = 0
    total = 0.0
    for name, (master, pins) in cells.items():
        if "SCD" not in pins:
            continue
        source = source_of(pins["SCD"], cells, drivers)
        if source is None:
            sys.exit(f"scan wire: nothing launches {name}/SCD")
        total += distance(source, name)
        links += 1
    ends = 0
    for name, (master, pins) in cells.items():
        if name.startswith("scan_out_gate_"):
            data = next((pins[pin] for pin in ("A", "B")
                         if "SCD" in cells.get(source_of(pins[pin], cells, drivers), ("", {}))[1]), None)
        elif name.startswith("scan_out_mux_"):
            data = pins["A1"]
        else:
            continue
        last = source_of(data, cells, drivers) if data else None
        pad = pad_of(pins["X"], cells, loads)
        if last is None or pad is None:
            sys.exit(f"scan wire: {name} has no chain or no pad behind it")
        total += distance(last, name) + distance(name, pad)
        ends += 1
    print(f"scan wire: {links} scan data links and {ends} chain ends, {total / 1000:.1f} mm cell to cell")


if __name__ == "__main__":
    main()
