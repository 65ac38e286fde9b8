#!/usr/bin/env python3

import argparse
import csv
import difflib
import fnmatch
import os
import pathlib
import re
import sys
import textwrap
import tkinter

import scan_chains

MODES = ("func", "shift", "bist")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SIDE_ORDER = ("west", "south", "east", "north")


def fail(message):
    sys.exit(f"pinout: {message}")


# DEF

def def_sections(path):
    text = pathlib.Path(path).read_text()
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found or not units:
        fail(f"no DIEAREA or UNITS in {path}")
    scale = int(units.group(1))
    die = [int(value) / scale for value in found.groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not body:
            fail(f"no {name} section in {path}")
        sections[name] = [" ".join(entry.split()) for entry in body.group(1).split(";") if entry.strip()]
    return die, scale, sections


def unescape(name):
    return name.replace("\\", "")


def read_layout(def_path, bond_pad_lef):
    die, scale, sections = def_sections(def_path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", pathlib.Path(bond_pad_lef).read_text())
    if not size:
        fail(f"no SIZE in {bond_pad_lef}")
    bond_width, bond_height = float(size.group(1)), float(size.group(2))

    pads, bond_pads = {}, {}
    for entry in sections["COMPONENTS"]:
        found = re.match(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        name = unescape(name)
        if master.startswith("sg13g2_IOPad"):
            pads[name] = master
        elif master == "bondpad_70x70":
            width, height = (bond_height, bond_width) if orient in ("W", "E", "FW", "FE") else (bond_width, bond_height)
            bond_pads[name] = (int(x) / scale + width / 2, int(y) / scale + height / 2)

    pins = {}
    for entry in sections["PINS"]:
        found = re.match(r"- (\S+) \+ NET \S+ .*?\+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not found:
            fail(f"unparsed pin entry: {entry[:80]}")
        name, direction, use = found.groups()
        place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", entry)
        if use == "SIGNAL":
            if not place:
                fail(f"signal pin {name} is not fixed")
            pins[unescape(name)] = (direction.lower(), int(place.group(1)) / scale, int(place.group(2)) / scale)

    port_of_pad = {}
    for entry in sections["SPECIALNETS"] + sections["NETS"]:
        port = re.search(r"\( PIN (\S+) \)", entry)
        if not port:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            if pin == "pad" and unescape(instance) in pads:
                port_of_pad[unescape(instance)] = unescape(port.group(1))

    rows = []
    for pad, master in pads.items():
        bond = bond_pads.get("IO_BOND_" + pad)
        if bond is None:
            fail(f"pad {pad} has no bond pad IO_BOND_{pad}")
        if master in SUPPLY_PADS:
            signal, direction = SUPPLY_PADS[master], "supply"
        elif pad in port_of_pad:
            signal = port_of_pad[pad]
            direction, pin_x, pin_y = pins[signal]
            if abs(pin_x - bond[0]) > 0.001 or abs(pin_y - bond[1]) > 0.001:
                fail(f"pin {signal} at ({pin_x}, {pin_y}) is off its bond pad's centre {bond}")
        else:
            fail(f"pad {pad} ({master}) carries no port and no supply")
        rows.append({"pad": pad, "cell": master, "signal": signal, "direction": direction, "x": bond[0], "y": bond[1]})
    if len(rows) != 92 or len({row["signal"] for row in rows if row["direction"] != "supply"}) != len(pins):
        fail(f"{len(rows)} pads and {len(pins)} signal pins; every pad and every pin must pair")
    return die, rows


def number_pads(die, rows):
    x0, y0, x1, y1 = die
    for row in rows:
        gaps = {"west": row["x"] - x0, "south": row["y"] - y0, "east": x1 - row["x"], "north": y1 - row["y"]}
        row["side"] = min(gaps, key=gaps.get)
    # Counter-clockwise from the north-west corner
    order = {"west": lambda row: -row["y"], "south": lambda row: row["x"],
             "east": lambda row: row["y"], "north": lambda row: -row["x"]}
    numbered = []
    for side in SIDE_ORDER:
        numbered += sorted((row for row in rows if row["side"] == side), key=order[side])
    for number, row in enumerate(numbered, 1):
        row["number"] = number
    return numbered


# CONSTRAINTS

class Constraints:
    """What one mode's SDC says about the ports, read by running it in Tcl with stand-in commands."""

    def __init__(self, ports):
        self.ports = ports
        self.clocks = {}
        self.inputs, self.outputs = {}, {}
        self.cases, self.loads, self.drivers = {}, {}, {}
        self.max_delay, self.no_hold = {}, set()
        self.multicycles = []
        self.tcl = tkinter.Tcl()
        commands = {
            "get_ports": self.get_ports, "all_inputs": self.all_inputs, "all_outputs": self.all_outputs,
            "get_clocks": self.get_clocks, "all_clocks": self.all_clocks, "current_design": lambda *args: "design",
            "create_clock": self.create_clock, "create_generated_clock": self.create_generated_clock,
            "set_input_delay": lambda *args: self.port_delay(self.inputs, args),
            "set_output_delay": lambda *args: self.port_delay(self.outputs, args),
            "set_case_analysis": self.set_case_analysis, "set_load": self.set_load,
            "set_driving_cell": self.set_driving_cell, "set_max_delay": self.set_max_delay,
            "set_false_path": self.set_false_path, "set_multicycle_path": self.set_multicycle_path,
            "set_clock_uncertainty": lambda *args: "", "set_timing_derate": lambda *args: "",
            "set_max_fanout": lambda *args: "", "set_propagated_clock": lambda *args: "",
        }
        for name, command in commands.items():
            self.tcl.createcommand(name, self.guarded(name, command))
        self.error = None

    # A Python fault inside a command reaches Tcl without its message, so it is kept here.
    def guarded(self, name, command):
        def run(*args):
            try:
                return command(*args)
            except Exception as error:
                self.error = f"{name} {' '.join(args)}: {error}"
                raise
        return run

    def read(self, path):
        try:
            self.tcl.eval(f"source {{{path}}}")
        except tkinter.TclError as error:
            fail(f"{path}: {self.error or error}")

    # Objects are passed through Tcl as typed names
    def objects(self, words, kind):
        found = []
        for word in words:
            for item in self.tcl.splitlist(word):
                prefix, _, name = item.partition(":")
                if kind == "clock" and item in self.clocks:
                    prefix, name = kind, item
                if prefix != kind:
                    raise tkinter.TclError(f"expected {kind} objects, got {item}")
                found.append(name)
        return found

    def get_ports(self, *patterns):
        found = []
        for pattern in (item for word in patterns for item in self.tcl.splitlist(word)):
            literal = pattern.replace("[", "\x00").replace("]", "\x01")
            expression = fnmatch.translate(literal).replace("\x00", r"\[").replace("\x01", r"\]")
            matched = [port for port in self.ports if re.match(expression, port)]
            if not matched:
                raise tkinter.TclError(f"get_ports {pattern} matches no port")
            found += matched
        return tuple("port:" + port for port in found)

    def all_inputs(self):
        return tuple("port:" + port for port, direction in self.ports.items() if direction == "input")

    def all_outputs(self):
        return tuple("port:" + port for port, direction in self.ports.items() if direction == "output")

    def get_clocks(self, *names):
        found = [name for word in names for name in self.tcl.splitlist(word)]
        unknown = [name for name in found if name not in self.clocks]
        if unknown:
            raise tkinter.TclError(f"no clock {unknown[0]}")
        return tuple("clock:" + name for name in found)

    def all_clocks(self):
        return tuple("clock:" + name for name in self.clocks)

    @staticmethod
    def options(args, flags=()):
        values, rest, index = {}, [], 0
        while index < len(args):
            word = args[index]
            if word.startswith("-") and not re.match(r"-?[\d.]+$", word):
                if word[1:] in flags:
                    values[word[1:]] = True
                else:
                    values[word[1:]] = args[index + 1]
                    index += 1
            else:
                rest.append(word)
            index += 1
        return values, rest

    def create_clock(self, *args):
        values, rest = self.options(args)
        port = self.objects(rest, "port")[0]
        self.clocks[values["name"]] = {"period": float(values["period"]), "port": port, "source": None, "divide": 1}
        return ""

    def create_generated_clock(self, *args):
        values, rest = self.options(args, flags=("combinational",))
        port = self.objects(rest, "port")[0]
        source = self.objects([values["source"]], "port")[0]
        master = next(name for name, clock in self.clocks.items() if clock["port"] == source)
        divide = int(values.get("divide_by", 1))
        self.clocks[values["name"]] = {"period": self.clocks[master]["period"] * divide, "port": port,
                                       "source": master, "divide": divide}
        return ""

    def port_delay(self, table, args):
        values, rest = self.options(args, flags=("max", "min", "clock_fall", "add_delay"))
        delay = float(rest[0])
        clock = self.objects([values["clock"]], "clock")[0]
        edge = "falling" if values.get("clock_fall") else "rising"
        sides = [side for side in ("max", "min") if values.get(side)] or ["max", "min"]
        for port in self.objects(rest[1:], "port"):
            entry = table.setdefault(port, {"clock": clock, "edge": edge})
            for side in sides:
                entry[side] = delay
        return ""

    def set_case_analysis(self, value, ports):
        for port in self.objects([ports], "port"):
            self.cases[port] = value
        return ""

    def set_load(self, value, ports):
        for port in self.objects([ports], "port"):
            self.loads[port] = float(value)
        return ""

    def set_driving_cell(self, *args):
        values, rest = self.options(args)
        for port in self.objects(rest, "port"):
            self.drivers[port] = values["lib_cell"]
        return ""

    def set_max_delay(self, *args):
        values, rest = self.options(args, flags=("ignore_clock_latency",))
        target = values.get("to", "")
        if target.startswith("port:") or any(item.startswith("port:") for item in self.tcl.splitlist(target)):
            clock = self.objects([values["from"]], "clock")[0]
            for port in self.objects([target], "port"):
                self.max_delay[port] = (float(rest[0]), clock)
        return ""

    def set_false_path(self, *args):
        values, _ = self.options(args, flags=("hold", "setup"))
        target = values.get("to", "")
        if values.get("hold") and any(item.startswith("port:") for item in self.tcl.splitlist(target)):
            self.no_hold.update(self.objects([target], "port"))
        return ""

    def set_multicycle_path(self, *args):
        values, rest = self.options(args, flags=("setup", "hold", "start", "end"))
        if values.get("setup"):
            self.multicycles.append((self.objects([values["from"]], "clock")[0],
                                     self.objects([values["to"]], "clock")[0], int(rest[0])))
        return ""


def read_modes(root, ports):
    modes = {}
    here = os.getcwd()
    os.chdir(root)
    try:
        for mode in MODES:
            constraints = Constraints(ports)
            constraints.read(f"constraints/pienza_stw_{mode}.sdc")
            modes[mode] = constraints
    finally:
        os.chdir(here)
    return modes


# INTERFACE DOCUMENT

def interface_pins(path):
    text = pathlib.Path(path).read_text()
    table = re.search(r"^Pins\n-+\n(.*?)^Port timing", text, re.M | re.S)
    if not table:
        fail(f"no Pins table in {path}")
    rows = re.findall(r"^   \* - (\S+)\n     - (\S+)\n     - ([^\n]+)\n", table.group(1), re.M)
    if len(rows) < 10:
        fail(f"only {len(rows)} rows read from the Pins table of {path}")
    pins = {}
    for name, direction, sides in rows[1:]:
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
        bits = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(3)), int(bus.group(2)) + 1)] if bus else [name]
        for bit in bits:
            pins[bit] = {"direction": {"in": "input", "out": "output"}.get(direction, direction),
                         "sides": [side.strip() for side in sides.split(",")]}
    return pins


# TABLE

def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def budget(row, modes):
    func, shift = modes["func"], modes["shift"]
    signal = row["signal"]
    entry = {"clock": "", "edge": "", "max_ns": "", "min_ns": "", "load_pf": "", "note": ""}
    if row["direction"] == "supply":
        return entry
    if signal in func.loads:
        entry["load_pf"] = fmt(func.loads[signal])
    clock = next((name for name, clock in func.clocks.items() if clock["port"] == signal), None)
    if clock:
        definition = func.clocks[clock]
        entry["clock"] = clock
        entry["edge"] = "rising"
        entry["note"] = f"clock, {fmt(definition['period'])} ns"
        if definition["source"]:
            entry["note"] = f"forwarded {definition['source']} / {definition['divide']}, {fmt(definition['period'])} ns"
        return entry
    delays = func.inputs.get(signal) or func.outputs.get(signal)
    if delays:
        entry.update(clock=delays["clock"], edge=delays["edge"], max_ns=fmt(delays["max"]), min_ns=fmt(delays["min"]))
        for source, target, cycles in func.multicycles:
            if target == delays["clock"]:
                entry["note"] = f"launched at the {source} edge where {target} rises"
        return entry
    if signal in func.max_delay:
        bound, source = func.max_delay[signal]
        entry.update(clock=source, edge="rising", max_ns=fmt(bound),
                     min_ns="none" if signal in func.no_hold else "")
        entry["note"] = "level, path bound from the clock edge, no hold check"
        return entry
    if signal in func.cases:
        entry["clock"] = "static"
        held = ", ".join(f"{mode} {constraints.cases[signal]}" for mode, constraints in modes.items()
                         if signal in constraints.cases)
        entry["note"] = f"held by case analysis ({held})"
        if signal in shift.inputs:
            delays = shift.inputs[signal]
            entry["note"] += f", timed in shift at {fmt(delays['max'])} ns against {delays['clock']}"
        return entry
    fail(f"no budget found for {signal} in the func mode")


# TEST FUNCTIONS

def test_functions(netlist_path, ports):
    netlist = scan_chains.Netlist(netlist_path)
    if netlist.ports != ports:
        fail(f"the ports of {netlist_path} differ from the layout's pins")
    chains = scan_chains.trace_chains(netlist)
    return scan_chains.test_functions(netlist, chains)


def build_rows(def_path, bond_pad_lef, interface, root, netlist_path):
    die, rows = read_layout(def_path, bond_pad_lef)
    rows = number_pads(die, rows)
    ports = {row["signal"]: row["direction"] for row in rows if row["direction"] != "supply"}
    roles = test_functions(netlist_path, ports)
    modes = read_modes(root, ports)
    documented = interface_pins(interface)
    for row in rows:
        if row["direction"] == "supply":
            row["drive"] = ""
            row["supply"] = row["signal"]
        else:
            pin = documented.get(row["signal"])
            if pin is None:
                fail(f"{row['signal']} is not in the Pins table of {interface}")
            if pin["direction"] != row["direction"] or row["side"] not in pin["sides"]:
                fail(f"{row['signal']} is {row['direction']} on the {row['side']} side in the layout, "
                     f"{pin['direction']} on {', '.join(pin['sides'])} in {interface}")
            drive = re.search(r"(\d+mA)", row["cell"])
            row["drive"] = drive.group(1).replace("mA", " mA") if drive else ""
            row["supply"] = "IOVDD, VDD"
        row.update(budget(row, modes))
        row["test"] = roles.get(row["signal"], "") if row["direction"] != "supply" else ""
    missing = set(documented) - set(ports)
    if missing:
        fail(f"{interface} lists pins that the layout lacks: {', '.join(sorted(missing))}")
    return die, rows, modes


COLUMNS = [("number", "pad"), ("side", "side"), ("x", "x (um)"), ("y", "y (um)"), ("signal", "signal"),
           ("direction", "dir"), ("cell", "pad cell"), ("drive", "drive"), ("supply", "supply"),
           ("clock", "clock"), ("edge", "edge"), ("max_ns", "max (ns)"), ("min_ns", "min (ns)"),
           ("load_pf", "load (pF)"), ("test", "test function"), ("note", "note")]


def cell_text(row, key):
    value = row[key]
    if key in ("x", "y"):
        return f"{value:.1f}"
    return str(value) if value != "" else "--"


def simple_table(header, body):
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def rst_text(die, rows, modes, sources):
    func, shift = modes["func"], modes["shift"]
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDE_ORDER}
    supplies = sum(1 for row in rows if row["direction"] == "supply")
    loads = sorted({row["load_pf"] for row in rows if row["load_pf"]})
    lines = [f".. Generated by scripts/pinout.py from {', '.join(sources)}; do not edit.", "",
             "Pienza-STW pinout", "=================", "",
             f"The die is {fmt(die[2] - die[0])} um square and carries {len(rows)} pads: "
             f"{len(rows) - supplies} signals and {supplies} supplies, "
             + ", ".join(f"{counts[side]} on the {side} side" for side in SIDE_ORDER) + ". "
             "Each pad has a 70 um bond pad on TopMetal2 outside its I/O cell, and the "
             "coordinates below are the bond pad's centre, measured from the die's "
             "south-west corner.", "",
             "Pads are numbered counter-clockwise from the north-west corner: pad 1 is the "
             "northernmost pad on the west side, the numbers run south along the west "
             "side, east along the south side, north along the east side and west along "
             "the north side.", "",
             "Budgets are those of the functional mode and count from the clock's edge at "
             "the chip's pins. An input delay is the latest (max) and earliest (min) time "
             "after the edge at which the board changes the input. An output delay is the "
             "time that the board needs before the capturing edge (max) and after it (min). "
             f"Every output is timed into a board load of {', '.join(loads)} pF.", "",
             "The test function is traced from the final netlist. A scan input or output "
             "is given with its chain's number. A pin that a chain shares with the function "
             "carries scan data only in scan shift, with test_mode and scan_en high, and "
             "its function in capture, in memory BIST and in the functional mode.", "",
             "Pads", "----", ""]
    lines += simple_table([title for _, title in COLUMNS], [[cell_text(row, key) for key, _ in COLUMNS] for row in rows])

    lines += ["", "Clocks", "------", "",
              "Every bus changes after the rising edge of the clock that it is timed against. "
              "The forwarded clocks are divided from clk, and their rising edges fall on rising "
              "edges of clk.", ""]
    body = []
    for name, clock in func.clocks.items():
        timed = sorted({port for port, delays in list(func.inputs.items()) + list(func.outputs.items())
                        if delays["clock"] == name})
        groups = sorted({re.sub(r"\[\d+\]$", "[*]", port) for port in timed})
        source = f"{clock['source']} / {clock['divide']}" if clock["source"] else "pin"
        body.append([name, clock["port"], source, f"{clock['period']:.3f}", " ".join(groups) or "--"])
    lines += simple_table(["clock", "pin", "source", "period (ns)", "ports timed against it"], body)

    lines += ["", "Scan shift mode", "---------------", ""]
    clock = shift.clocks.get("clk")
    if clock is None:
        fail("the shift mode has no clk")
    lines += [f"In the shift mode (test_mode 1) clk runs at {fmt(clock['period'])} ns and every other "
              "pin clock is replaced by clk inside the chip. The ports below are timed against "
              "the rising edge of clk.", ""]
    body = []
    for table, kind in ((shift.inputs, "input"), (shift.outputs, "output")):
        groups = {}
        for port, delays in table.items():
            groups.setdefault((fmt(delays["max"]), fmt(delays["min"])), []).append(port)
        for (longest, shortest), ports in sorted(groups.items()):
            names = sorted({re.sub(r"\[\d+\]$", "[*]", port) for port in ports})
            body.append([kind, longest, shortest, " ".join(names)])
    lines += simple_table(["direction", "max (ns)", "min (ns)", "ports"], body)
    wrapped = []
    for line in lines:
        plain = line and not line.startswith((".. ", "=")) and "  " not in line and len(line) > 79
        wrapped += textwrap.wrap(line, 79) if plain else [line]
    return "\n".join(wrapped) + "\n"


def pad_table_differences(expected, found):
    """Differing cells of the pad table, named by pad, signal and column, or None if the rows do not pair."""
    rule = next((line for line in expected if re.fullmatch(r"=+(  =+)+", line)), None)
    if rule is None or rule not in found:
        return None
    start_expected, start_found = expected.index(rule), found.index(rule)
    end_expected = expected.index(rule, start_expected + 3)
    end_found = found.index(rule, start_found + 3) if rule in found[start_found + 3:] else -1
    if end_expected - start_expected != end_found - start_found:
        return None
    spans = [match.span() for match in re.finditer(r"=+", rule)]

    def cells(line):
        return [line[left:right if index < len(spans) - 1 else None].strip()
                for index, (left, right) in enumerate(spans)]

    header = cells(expected[start_expected + 1])
    pad, signal = header.index("pad"), header.index("signal")
    differences = []
    for offset in range(3, end_expected - start_expected):
        wanted, given = cells(expected[start_expected + offset]), cells(found[start_found + offset])
        for column, (want, give) in enumerate(zip(wanted, given)):
            if want != give:
                differences.append(f"pad {wanted[pad]} ({wanted[signal]}), {header[column]}: the document gives "
                                   f"'{give}', the layout and netlist '{want}'")
    outside = [number for number in range(len(expected))
               if not start_expected <= number <= end_expected and
               (number >= len(found) or expected[number] != found[number])]
    return differences, outside, len(expected) != len(found)


def check(path, text):
    expected = text.split("\n")
    found = pathlib.Path(path).read_text().split("\n")
    if expected == found:
        print(f"pinout: PASS, {path} gives the pins of the layout, constraints and netlist")
        return 0
    compared = pad_table_differences(expected, found)
    if compared is None:
        sys.stdout.writelines(difflib.unified_diff([line + "\n" for line in found], [line + "\n" for line in expected],
                                                   path, "written afresh"))
        print(f"pinout: FAIL, {path} differs outside the pad table's cells; make pinout writes it afresh")
        return 1
    differences, outside, lengths = compared
    for line in differences:
        print(f"pinout: {line}")
    for number in outside[:10]:
        print(f"pinout: line {number + 1} differs from the text written afresh")
    if lengths:
        print(f"pinout: {path} has {len(found)} lines, the text written afresh {len(expected)}")
    print(f"pinout: FAIL, {path} differs in {len(differences)} pad table cells and "
          f"{len(outside) + lengths} other lines; make pinout writes it afresh")
    return 1


def write_csv(path, rows):
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow([title for _, title in COLUMNS])
        for row in rows:
            writer.writerow([cell_text(row, key) if row[key] != "" else "" for key, _ in COLUMNS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bond-pad-lef", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, for the test functions")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--root", default=".")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    parser.add_argument("--check", help="compare this pinout document with the one written afresh")
    parser.add_argument("--plant-test", metavar="PIN=FUNCTION",
                        help="write the pin's test function wrongly, for the check's planted fault")
    args = parser.parse_args()
    if not args.rst and not args.csv and not args.check:
        fail("give --rst, --csv or --check")

    die, rows, modes = build_rows(args.def_path, args.bond_pad_lef, args.interface, args.root, args.netlist)
    if args.plant_test:
        pin, _, function = args.plant_test.partition("=")
        planted = [row for row in rows if row["signal"] == pin]
        if len(planted) != 1 or planted[0]["test"] == function:
            fail(f"--plant-test {args.plant_test}: no such pin, or its test function already")
        planted[0]["test"] = function
    sources = ["the final DEF", "the final netlist", "constraints/pienza_stw_*.sdc", "doc/interface.rst"]
    text = rst_text(die, rows, modes, sources)
    if args.rst:
        pathlib.Path(args.rst).write_text(text)
    if args.csv:
        write_csv(args.csv, rows)
    if args.check:
        return check(args.check, text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
