#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

CLOCK_PORTS = ["clk", "adc_clk", "spi_sclk"]
TOLERANCE = 0.001

FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
TREE_BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
PAD_OUT = re.compile(r"^sg13g2_IOPad(Out|TriOut|InOut)")
PAD_IN = re.compile(r"^sg13g2_IOPadIn$")
PAD_SUPPLY = re.compile(r"^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$")
PAD_OTHER = re.compile(r"^(sg13g2_Corner|sg13g2_Filler\d+|bondpad_)")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|clone_|buffer|input|output)\d*")
SCAN_ENABLE_NAME = re.compile(r"^scan_en_tree_")
SPARE_NAME = re.compile(r"^spare_\d+_")


# INPUT FILES

def find_power_files(folder):
    if os.path.isfile(os.path.join(folder, "power", "instances.tsv")):
        return os.path.join(folder, "power", "instances.tsv"), os.path.join(folder, "report.json")
    if os.path.isfile(os.path.join(folder, "instances.tsv")):
        return os.path.join(folder, "instances.tsv"), os.path.join(folder, os.pardir, "report.json")
    sys.exit(f"power_table: no power/instances.tsv under {folder}")


def read_instances(path):
    power = {}
    with open(path) as text:
        reader = csv.reader(text, delimiter="\t")
        header = next(reader, None)
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            sys.exit(f"power_table: {path} has columns {header}, expected {wanted}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(wanted):
                sys.exit(f"power_table: {path} line {number} has {len(row)} fields")
            try:
                values = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                sys.exit(f"power_table: {path} line {number} has a field that is not a number")
            power[row[0]] = (row[1], *values)
    if not power:
        sys.exit(f"power_table: {path} lists no instance")
    return power


def read_report(path):
    if not os.path.isfile(path):
        sys.exit(f"power_table: no sign-off report at {path}")
    with open(path) as text:
        figures = json.load(text).get("figures", {})
    for key in ("power_mw", "pad_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            sys.exit(f"power_table: {path} has no figure {key}")
    return figures


def lef_directions(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def default_lefs(masters):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    paths = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    for master in sorted(set(masters)):
        if MACRO.match(master):
            paths.append(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"power_table: missing LEF {missing}")
    return paths


# NETLIST
# Either the routed Verilog or the DEF gives each instance's master and pins.

def read_verilog(path):
    with open(path) as text:
        source = text.read()
    masters = {}
    pins = {}
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w[\w\[\]$.]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    bit = re.compile(r"\\\S+\s|[^,\s]+")
    for statement in source.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        found = instance.match(statement)
        if not found:
            continue
        name = found.group(2).lstrip("\\")
        masters[name] = found.group(1)
        pins[name] = {}
        for pin, net in connection.findall(found.group(3)):
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = bit.findall(net[1:-1])
                for index, each in enumerate(bits):
                    pins[name][f"{pin}[{len(bits) - 1 - index}]"] = each.strip().lstrip("\\")
            elif net.strip():
                pins[name][pin] = net.strip().lstrip("\\")
    return masters, pins


def read_def(path):
    masters = {}
    pins = collections.defaultdict(dict)
    section = None
    net = None
    listing = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    listing = True
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word == ";":
                        net = None
                        break
                    if word == "+":
                        listing = False
                    if listing and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        owner, pin = words[index + 1], words[index + 2]
                        if owner not in ("PIN", "*"):
                            pins[owner.replace("\\", "")][pin] = net
    return masters, dict(pins)


def read_layout(folder):
    verilog = os.path.join(folder, "final.v")
    layout = os.path.join(folder, "final.def")
    if os.path.isfile(verilog):
        return read_verilog(verilog)
    if os.path.isfile(layout):
        return read_def(layout)
    sys.exit(f"power_table: neither final.v nor final.def in {folder}")


# UNITS

def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith(("u_pad_", "IO_BOND_", "IO_CORNER", "IO_FILL")):
        return "pad ring"
    if parts[0] != "u_core":
        return None if len(parts) == 1 else "chip top"
    if len(parts) < 3:
        return "stw_core glue"
    if parts[1].startswith("g_head["):
        return "head " + parts[1][len("g_head["):].rstrip("]")
    return parts[1]


# DESIGN

class Design:
    def __init__(self, power_dir, final_dir):
        self.tsv, report = find_power_files(power_dir)
        self.power = read_instances(self.tsv)
        self.figures = read_report(report)
        self.masters, self.pins = read_layout(final_dir)
        self.check_match()
        self.outputs = lef_directions(default_lefs(self.masters.values()))
        self.connect()
        self.trace_clocks()
        self.classify()
        self.assign_units()

    def check_match(self):
        unpowered = [name for name in self.masters if name not in self.power]
        unknown = [name for name in self.power if name not in self.masters]
        if unpowered or unknown:
            sys.exit(f"power_table: the netlist and {self.tsv} differ: {len(unpowered)} instances without power "
                     f"(first {unpowered[:3]}), {len(unknown)} unknown to the netlist (first {unknown[:3]})")
        changed = [name for name, (cell, *_) in self.power.items() if self.masters[name] != cell]
        if changed:
            sys.exit(f"power_table: {len(changed)} instances have another master in the netlist (first {changed[:3]})")

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, connections in self.pins.items():
            outputs = self.outputs.get(self.masters[name], set())
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        outputs = self.outputs.get(self.masters[name], set())
        return [net for pin, net in self.pins.get(name, {}).items() if pin in outputs]

    # CLOCK TREES
    # Each clock is traced from its input pad in the functional mode: a clock
    # multiplexer passes its A0 input alone, since test_mode selects A1, which
    # the clk tree feeds in scan. A clock gate starts a gated clock of its own.
    def trace_clocks(self):
        self.tree = {}
        self.sinks = collections.defaultdict(list)
        self.gates = {}
        self.muxes = {}
        roots = []
        for port in CLOCK_PORTS:
            pad = next((name for name, _ in self.loads.get(port, []) if PAD_IN.match(self.masters[name])), None)
            if pad is None:
                sys.exit(f"power_table: no input pad on clock port {port}")
            roots.append((port, self.output_nets(pad)[0], 0))
        while roots:
            clock, root, base = roots.pop(0)
            frontier = [(root, 0)]
            while frontier:
                net, level = frontier.pop(0)
                for name, pin in self.loads.get(net, []):
                    master = self.masters[name]
                    if name in self.tree or name in self.gates or name in self.muxes or master.startswith("sg13g2_antenna"):
                        continue
                    if TREE_BUFFER.match(master) and not SPARE_NAME.match(name):
                        self.tree[name] = (clock, level + 1)
                        frontier += [(out, level + 1) for out in self.output_nets(name)]
                    elif CLOCK_MUX.match(master) and pin == "A0":
                        self.muxes[name] = (clock, level)
                        frontier += [(out, level) for out in self.output_nets(name)]
                    elif CLOCK_GATE.match(master) and pin == "CLK":
                        gated = f"{clock} / {name}"
                        self.gates[name] = (clock, level)
                        roots.append((gated, self.output_nets(name)[0], level))
                        self.sinks[self.driver[net][0]].append(name)
                    else:
                        self.sinks[self.driver[net][0]].append(name)
        self.leaf = {name for name in self.tree if self.sinks.get(name)}

    def tree_row(self, name):
        clock, level = self.tree[name]
        return clock, "leaf" if name in self.leaf else f"level {level}"

    # CLASSES
    def classify(self):
        self.group = {}
        for name, (master, *_) in self.power.items():
            self.group[name] = self.class_of(name, master)

    def class_of(self, name, master):
        if SPARE_NAME.match(name):
            return ("spare cells", "flops" if FLOP.match(master) else "gates and ties")
        if name in self.tree:
            clock, level = self.tree_row(name)
            return ("clock tree", f"{clock}, {level}")
        if name in self.muxes:
            return ("clock tree", f"{self.muxes[name][0]}, multiplexer")
        if CLOCK_GATE.match(master):
            return ("clock gates", master)
        if FLOP.match(master):
            return ("flip-flops", master)
        if PAD_OUT.match(master):
            return ("pads", "output")
        if PAD_IN.match(master):
            return ("pads", "input")
        if PAD_SUPPLY.match(master):
            return ("pads", "supply")
        if PAD_OTHER.match(master):
            return ("pads", "corner, filler and bond pad")
        if MACRO.match(master):
            return ("macros", master)
        if PHYSICAL.match(master):
            return ("other logic", "tie, fill, decap and antenna")
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
            return ("other logic", "hold and delay buffers")
        if SCAN_ENABLE_NAME.match(name):
            return ("other logic", "scan enable tree")
        if REPAIR_NAME.match(name) and TREE_BUFFER.match(master):
            return ("other logic", "timing repair buffers")
        return ("other logic", "combinational logic")

    # UNIT OF EVERY INSTANCE
    # A cell with no hierarchical name (repair, hold and scan enable buffers)
    # goes with the unit most of its loads belong to, and a leaf clock buffer
    # with the unit of most of its sinks. Trunk buffers are a row of their own.
    def assign_units(self):
        sys.setrecursionlimit(100000)
        self.unit = {}
        for name in sorted(self.power):
            self.unit[name] = self.resolve(name, set())

    def resolve(self, name, seen):
        if name in self.unit:
            return self.unit[name]
        group = self.group[name][0]
        if group == "spare cells":
            return "spare cells"
        if group == "pads":
            return "pad ring"
        if PHYSICAL.match(self.masters[name]) and not self.masters[name].startswith("sg13g2_tie"):
            return "fill, decap and antenna"
        if name in self.tree and name not in self.leaf:
            return "clock tree (trunk)"
        if name in self.muxes:
            return "clock tree (trunk)"
        own = unit_of(name)
        if own is not None:
            return own
        seen.add(name)
        votes = collections.Counter()
        loads = self.sinks[name] if name in self.leaf else [load for net in self.output_nets(name) for load, _ in self.loads.get(net, [])]
        for load in loads:
            if load not in self.group or (load in seen and load not in self.unit):
                continue
            unit = self.resolve(load, seen)
            votes["chip top" if unit in ("pad ring", "clock tree (trunk)") else unit] += 1
        unit = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "chip top"
        self.unit[name] = unit
        return unit

    # FIGURES
    def total(self, column=4):
        return sum(values[column] for values in self.power.values())

    def by_class(self):
        rows = collections.OrderedDict()
        for name, (master, internal, switching, leakage, total) in self.power.items():
            key = self.group[name]
            row = rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += total
        return rows

    def by_unit(self):
        rows = {}
        for name, (master, internal, switching, leakage, total) in self.power.items():
            row = rows.setdefault(self.unit[name], collections.Counter())
            group = self.group[name][0]
            row["cells"] += 1
            row["mw"] += total
            if group == "flip-flops":
                row["flops"] += 1
                row["flop_mw"] += total
            elif group in ("clock tree", "clock gates"):
                row["clock_mw"] += total
            elif group == "macros":
                row["macro_mw"] += total
        return rows


# TABLES

CLASS_ORDER = ["flip-flops", "clock tree", "clock gates", "pads", "macros", "other logic", "spare cells"]


def level_key(item):
    clock, _, level = item.partition(", ")
    gated = " / " in clock
    rank = CLOCK_PORTS.index(clock.split(" / ")[0]) if clock.split(" / ")[0] in CLOCK_PORTS else 9
    if level.startswith("level "):
        order = int(level.split()[1])
    elif level == "leaf":
        order = 1000
    else:
        order = -1
    return (rank, gated, clock, order)


def class_rows(design):
    rows = design.by_class()
    table = []
    for group in CLASS_ORDER:
        items = [key for key in rows if key[0] == group]
        if group == "clock tree":
            items.sort(key=lambda key: level_key(key[1]))
        else:
            items.sort(key=lambda key: -rows[key][4])
        subtotal = [sum(rows[key][index] for key in items) for index in range(5)]
        table.append((group, "", *subtotal))
        for key in items:
            table.append((group, key[1], *rows[key]))
    return table


def clock_summary(design):
    # The gated clocks behind the same kind of gate share a row in the
    # summary, and are listed one by one in the class table.
    rows = collections.OrderedDict()
    for name in design.tree:
        clock, level = design.tree_row(name)
        root = clock.split(" / ")
        if len(root) > 1:
            clock = root[0] + " / " + re.sub(r"\[\d+\]", "[*]", root[1])
        row = rows.setdefault((clock, level), [0, 0.0])
        row[0] += 1
        row[1] += design.power[name][4]
    return rows


def leaf_summary(design):
    rows = collections.OrderedDict()
    for name in sorted(design.leaf, key=lambda leaf: design.masters[leaf]):
        row = rows.setdefault(design.masters[name], {"count": 0, "sinks": [], "mw": 0.0, "levels": collections.Counter()})
        row["count"] += 1
        row["sinks"].append(len(design.sinks[name]))
        row["mw"] += design.power[name][4]
        row["levels"][design.tree[name][1]] += 1
    return rows


def spare_flops(design):
    rows = []
    for name, (master, internal, switching, leakage, total) in design.power.items():
        if design.group[name] != ("spare cells", "flops"):
            continue
        driver = design.driver.get(design.pins[name].get("CLK"), (None, None))[0]
        if driver in design.tree:
            clock, level = design.tree_row(driver)
            depth = design.tree[driver][1]
        else:
            clock, level, depth = "none", "", 0
        rows.append((name, total, driver, clock, level, depth))
    return rows


def spare_report(design):
    spares = spare_flops(design)
    if not spares:
        return "The layout has no spare flops.\n"
    power = sum(row[1] for row in spares)
    drivers = collections.Counter(row[2] for row in spares if row[2] in design.tree)
    alone = [driver for driver in drivers if len(design.sinks[driver]) == drivers[driver]]
    share = sum(design.power[driver][4] * count / len(design.sinks[driver]) for driver, count in drivers.items())
    text = (f"{len(spares)} spare flops take {mw(power)} mW, {1e3 * power / len(spares):.2f} uW each. "
            f"They hang on {len(drivers)} leaf buffers, {len(alone)} of which drive spare flops alone, "
            f"and their share of those buffers by sink count is {mw(share)} mW.\n")
    placed = collections.Counter((f"{clock}, {level}", depth) for _, _, _, clock, level, depth in spares)
    rows = [(where, depth, count) for (where, depth), count in sorted(placed.items())]
    return text + "\n" + rst_table(("driven by", "depth", "flops"), rows) + "\n"


def gate_rows(design):
    rows = []
    for gate, (clock, depth) in sorted(design.gates.items()):
        gated = f"{clock} / {gate}"
        buffers = [name for name, (owner, _) in design.tree.items() if owner == gated]
        sinks = sum(len(design.sinks.get(name, [])) for name in buffers) + len(design.sinks.get(gate, []))
        rows.append((gate, f"{clock}, {depth}", len(buffers), sinks, mw(design.power[gate][4]),
                     mw(sum(design.power[name][4] for name in buffers))))
    return rows


def check_totals(design, label):
    figures = design.figures
    rows = design.by_class()
    pads = sum(row[4] for key, row in rows.items() if key[0] == "pads")
    clock = sum(row[4] for key, row in rows.items() if key[0] in ("clock tree", "clock gates"))
    sequential = sum(row[4] for key, row in rows.items() if key[0] == "flip-flops" or key == ("spare cells", "flops"))
    macros = sum(row[4] for key, row in rows.items() if key[0] == "macros")
    total = design.total()
    lines = [f"{label}: per-instance sums against sign-off's report"]
    compared = [("power_mw", total), ("pad_power_mw", pads), ("clock_power_mw", clock),
                ("sequential_power_mw", sequential), ("macro_power_mw", macros)]
    for key, value in compared:
        reported = figures.get(key)
        text = f"{reported:10.4f}" if isinstance(reported, (int, float)) else "      none"
        lines.append(f"  {key:22} table {value:10.4f}  report {text}")
    error = abs(total - figures["power_mw"]) / figures["power_mw"]
    lines.append(f"  total differs by {100 * error:.4f}% (limit {100 * TOLERANCE:.1f}%)")
    return "\n".join(lines), error <= TOLERANCE


def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                         for index, (value, width) in enumerate(zip(row, widths))).rstrip()
    out = [rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out.append(rule)
    return "\n".join(out)


def mw(value):
    return f"{value:.4f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# SINGLE LAYOUT

def single_report(design, label):
    blocks = [heading(f"Power of release {label}", "=")]
    window = design.figures.get("workload_ns")
    blocks.append(f"Sign-off's per-instance power over {window} ns of the workload, in mW. "
                  f"Core power (total less pads): {mw(design.total() - pads_of(design))} mW.\n")

    blocks.append(heading("By class", "-"))
    rows = []
    csv_rows = []
    for group, item, count, internal, switching, leakage, total in class_rows(design):
        label_text = group if not item else "  " + item
        rows.append((label_text, count, mw(internal), mw(switching), mw(leakage), mw(total)))
        csv_rows.append(("class", group, item, count, internal, switching, leakage, total))
    total = [design.total(column) for column in (1, 2, 3, 4)]
    rows.append(("total", len(design.power), *map(mw, total)))
    rows.append(("core (total less pads)", "", "", "", "", mw(total[3] - pads_of(design))))
    csv_rows.append(("class", "total", "", len(design.power), *total))
    csv_rows.append(("class", "core", "", "", "", "", "", total[3] - pads_of(design)))
    blocks.append(rst_table(("class", "cells", "internal", "switching", "leakage", "total"), rows) + "\n")

    blocks.append(heading("Clock tree by level", "-"))
    rows = [(f"{clock}, {level}", count, mw(power)) for (clock, level), (count, power) in
            sorted(clock_summary(design).items(), key=lambda item: level_key(", ".join(item[0])))]
    blocks.append(rst_table(("clock, level", "buffers", "total"), rows) + "\n")

    blocks.append(heading("By unit", "-"))
    units = design.by_unit()
    rows = []
    for unit in sorted(units, key=unit_order):
        row = units[unit]
        rows.append((unit, row["cells"], row["flops"], mw(row["flop_mw"]), mw(row["clock_mw"]), mw(row["macro_mw"]), mw(row["mw"])))
        csv_rows.append(("unit", unit, "", row["cells"], row["flops"], row["flop_mw"], row["clock_mw"], row["mw"]))
    blocks.append(rst_table(("unit", "cells", "flops", "flops mW", "clock mW", "macros mW", "total"), rows) + "\n")

    blocks.append(heading("Leaf clock buffers", "-"))
    rows = []
    for master, row in leaf_summary(design).items():
        sinks = row["sinks"]
        levels = ", ".join(f"{level}: {count}" for level, count in sorted(row["levels"].items()))
        rows.append((master, row["count"], sum(sinks), f"{min(sinks)} to {max(sinks)}",
                     f"{sum(sinks) / len(sinks):.1f}", mw(row["mw"]), levels))
    blocks.append(rst_table(("master", "buffers", "sinks", "range", "mean", "total", "depth: buffers"), rows) + "\n")

    blocks.append(heading("Clock gates", "-"))
    blocks.append(rst_table(("gate", "clock, depth", "buffers", "sinks", "gate", "buffers mW"), gate_rows(design)) + "\n")

    blocks.append(heading("Spare flops", "-"))
    blocks.append(spare_report(design))
    return "\n".join(blocks), csv_rows


def pads_of(design):
    return sum(values[4] for name, values in design.power.items() if design.group[name][0] == "pads")


def unit_order(unit):
    fixed = ["pad ring", "clock tree (trunk)", "spare cells", "fill, decap and antenna", "chip top", "stw_core glue"]
    if unit in fixed:
        return (2, fixed.index(unit), "")
    if unit.startswith("head "):
        return (1, int(unit.split()[1]), "")
    return (0, 0, unit)


# TWO LAYOUTS

def compare_report(first, second, labels):
    blocks = [heading(f"Power of release {labels[0]} against {labels[1]}", "=")]
    blocks.append(f"Sign-off's per-instance power in mW, release {labels[0]} over "
                  f"{first.figures.get('workload_ns', 0):.0f} ns and {labels[1]} over {second.figures.get('workload_ns', 0):.0f} ns. "
                  "The change is the second less the first.\n")
    csv_rows = []

    def side_by_side(title, keyed_first, keyed_second, order):
        rows = []
        keys = list(keyed_first) + [key for key in keyed_second if key not in keyed_first]
        for key in sorted(keys, key=order):
            one = keyed_first.get(key, (0, 0.0))
            two = keyed_second.get(key, (0, 0.0))
            change = two[1] - one[1]
            percent = f"{100 * change / one[1]:+.1f}%" if one[1] else ""
            rows.append((key, one[0], mw(one[1]), two[0], mw(two[1]), f"{change:+.4f}", percent))
            csv_rows.append((title, key, one[0], one[1], two[0], two[1], change))
        blocks.append(heading(title, "-"))
        blocks.append(rst_table(("item", f"{labels[0]} cells", f"{labels[0]} mW", f"{labels[1]} cells",
                                 f"{labels[1]} mW", "change", "%"), rows) + "\n")

    def classes(design):
        keyed = collections.OrderedDict()
        for group, item, count, internal, switching, leakage, total in class_rows(design):
            keyed[group if not item else f"{group}: {item}"] = (count, total)
        keyed["total"] = (len(design.power), design.total())
        keyed["core (total less pads)"] = ("", design.total() - pads_of(design))
        return keyed

    def class_order(key):
        group = key.split(":")[0]
        rank = CLASS_ORDER.index(group) if group in CLASS_ORDER else len(CLASS_ORDER)
        item = key.partition(": ")[2]
        return (rank, group == "clock tree" and item != "" and level_key(item) or (), item)

    # The summary rows overlap: a head channel's flops, clock buffers and
    # template macro are in its row and in their classes.
    def summary(design):
        rows = design.by_class()
        units = design.by_unit()
        def of_class(*groups):
            return (sum(row[0] for key, row in rows.items() if key[0] in groups),
                    sum(row[4] for key, row in rows.items() if key[0] in groups))
        heads = [row for unit, row in units.items() if unit.startswith("head ")]
        return collections.OrderedDict([
            ("core (total less pads)", ("", design.total() - pads_of(design))),
            ("head channels", (sum(row["cells"] for row in heads), sum(row["mw"] for row in heads))),
            ("macros", of_class("macros")),
            ("clock tree and gates", of_class("clock tree", "clock gates")),
            ("flip-flops", of_class("flip-flops")),
            ("pads", of_class("pads")),
            ("total", (len(design.power), design.total())),
        ])

    order = list(summary(first))
    side_by_side("Summary", summary(first), summary(second), order.index)
    side_by_side("By class", classes(first), classes(second), class_order)

    def clocks(design):
        return {f"{clock}, {level}": tuple(row) for (clock, level), row in clock_summary(design).items()}

    side_by_side("Clock tree by level", clocks(first), clocks(second), level_key)

    def units(design, column):
        return {unit: (row["flops"] if column == "flop_mw" else row["cells"], row[column])
                for unit, row in design.by_unit().items()}

    side_by_side("By unit", units(first, "mw"), units(second, "mw"), unit_order)
    side_by_side("Flops by unit", units(first, "flop_mw"), units(second, "flop_mw"), unit_order)
    return "\n".join(blocks), csv_rows


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power by class and unit from sign-off's per-instance report.")
    parser.add_argument("power_dir", help="output folder of a sign-off run with the power check")
    parser.add_argument("final_dir", help="flow folder with final.v or final.def of the same layout")
    parser.add_argument("--label", default="2.0")
    parser.add_argument("--compare", nargs=2, metavar=("POWER_DIR", "FINAL_DIR"))
    parser.add_argument("--compare-label", default="2.1")
    parser.add_argument("--out", help="folder for power_table.rst and power_table.csv")
    args = parser.parse_args()

    designs = [(args.label, Design(args.power_dir, args.final_dir))]
    if args.compare:
        designs.append((args.compare_label, Design(*args.compare)))

    passed = True
    checks = []
    for label, design in designs:
        text, good = check_totals(design, label)
        checks.append(text)
        passed &= good

    if len(designs) == 1:
        text, rows = single_report(designs[0][1], args.label)
        header = ("table", "group", "item", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw")
    else:
        text, rows = compare_report(designs[0][1], designs[1][1], [label for label, _ in designs])
        header = ("table", "item", f"cells_{args.label}", f"mw_{args.label}",
                  f"cells_{args.compare_label}", f"mw_{args.compare_label}", "change_mw")

    print(text)
    print("\n".join(checks))
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "power_table.rst"), "w") as out:
            out.write(text + "\n")
        with open(os.path.join(args.out, "power_table.csv"), "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(header)
            writer.writerows(rows)
    if not passed:
        print("POWER TABLE FAIL: the instances do not add up to sign-off's power_mw")
        return 1
    print("POWER TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
