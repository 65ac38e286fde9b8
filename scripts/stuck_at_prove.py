#!/usr/bin/env python3
import argparse
import collections
import hashlib
import multiprocessing
import os
import re
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stuck_at_model as sa  # noqa: E402

# The proofs of one fault share this limit, so that 818 candidates fit 30
# minutes on 8 threads even if every one of them ran to it.
LIMIT_SECONDS = 15


def log(message):
    print(f"stuck_at prove: {message}", flush=True)


# NETWORK
# A list of nodes (name, operator, arguments) over named inputs, written as
# a bench file for the checker and evaluated here to replay its witness.
class Network:
    def __init__(self, inputs):
        self.inputs = list(inputs)
        self.nodes = []
        self.outputs = []
        self.count = 0

    def add(self, operator, arguments):
        name = f"t{self.count}"
        self.count += 1
        self.nodes.append((name, operator, tuple(arguments)))
        return name

    def define(self, name, operator, arguments):
        self.nodes.append((name, operator, tuple(arguments)))

    def text(self):
        lines = [f"INPUT({name})" for name in self.inputs]
        for name, operator, arguments in self.nodes:
            lines.append(f"{name} = {operator}({', '.join(arguments)})")
        lines += [f"OUTPUT({name})" for name in self.outputs]
        return "\n".join(lines) + "\n"

    def evaluate(self, assignment):
        values = dict(zip(self.inputs, assignment))
        values["gnd"], values["vdd"] = 0, 1
        for name, operator, arguments in self.nodes:
            bits = [values[argument] for argument in arguments]
            if operator == "BUF":
                values[name] = bits[0]
            elif operator == "NOT":
                values[name] = 1 - bits[0]
            elif operator == "AND":
                values[name] = int(all(bits))
            elif operator == "OR":
                values[name] = int(any(bits))
            else:
                values[name] = sum(bits) % 2
        return [values[name] for name in self.outputs]


# MITER
# The capture frame of the whole chip from the generator's capture model.
# test_mode, bist_en and the function clocks are held, and the clock
# multiplexer selects with them. scan_en and rst_n are free but in the proof
# at the tester's levels.
class Miter:
    def __init__(self, simulator):
        self.sim = sim = simulator
        model = sim.model
        design = model.design
        self.driver = {net: index for index, net in enumerate(sim.cell_output)}
        self.state_of = {net: flop for flop, net in enumerate(sim.state_nets)}
        self.free = set(sim.free_nets)
        self.scan_in = {net: (flop, parity) for net, flop, parity in sim.scan_in}
        self.tester_nets = {sim.net_id[design.port_net("scan_en")]: 0, sim.net_id[design.port_net("rst_n")]: 1}
        for net, value in self.tester_nets.items():
            if sim.fixed.get(net) != value:
                sa.fail("scan_en and rst_n are not held in the capture model as expected")
        unknown = {sim.net_id[net] for net in model.unknown_nets if net in sim.net_id}
        self.unknown_sources = {net for net in unknown if net not in self.driver}

        # END POINTS
        # Every scan flop's capture, every output, and every macro input but
        # the clocks. The BIST data pins are left out where A_BIST_EN is tied
        # low, since a difference there needs A_BIST_EN to differ first.
        self.points = []
        for flop, name in enumerate(model.scan_flops):
            self.points.append(("flop", flop, bool(sim.observed_flop[flop]), name))
        for output, port in enumerate(model.outputs):
            self.points.append(("output", output, bool(sim.observed_output[output]), port))
        self.macro_points = collections.defaultdict(list)
        for name in model.macros:
            cell = design.cells[name]
            bist_tied = model.ties.get(cell["pins"].get("A_BIST_EN")) == 0
            for pin in cell["inputs"]:
                if (name, pin) in model.clocked_macro_pins:
                    continue
                if bist_tied and sa.MACRO_BIST.match(pin) and pin != "A_BIST_EN":
                    continue
                net = cell["pins"][pin]
                if sa.constant_net(net) is not None:
                    continue
                if net not in sim.net_id:
                    sa.fail(f"macro pin {name}/{pin} is driven from outside the capture model")
                self.macro_points[sim.net_id[net]].append(len(self.points))
                self.points.append(("macro", sim.net_id[net], False, f"{name}/{pin}"))
        self.point_of_flop = {point[1]: index for index, point in enumerate(self.points) if point[0] == "flop"}
        self.point_of_output = {point[1]: index for index, point in enumerate(self.points) if point[0] == "output"}

    # FAN-OUT
    def fanout(self, site):
        sim = self.sim
        kind = site[0]
        if kind == "flop":
            return {self.point_of_flop[site[1]]}
        if kind == "gate":
            return {self.point_of_flop[flop] for flop in sim.gate_flops[site[1]]}
        if kind == "output":
            return {self.point_of_output[site[1]]}
        start = site[1] if kind == "net" else sim.cell_output[site[1]]
        points = set()
        seen = {start}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            for index in sim.net_cells.get(net, ()):
                out = sim.cell_output[index]
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)
            for flop in sim.net_flops.get(net, ()):
                points.add(self.point_of_flop[flop])
            for gate in sim.net_gates.get(net, ()):
                points.update(self.point_of_flop[flop] for flop in sim.gate_flops[gate])
            for output in sim.net_outputs.get(net, ()):
                points.add(self.point_of_output[output])
            points.update(self.macro_points.get(net, ()))
        return points

    def point_nets(self, point):
        sim = self.sim
        kind, index, _, _ = self.points[point]
        if kind == "flop":
            nets = list(sim.flop_pins[index].values()) + [sim.state_nets[index]]
            for gate in sim.flop_gates[index]:
                nets += list(sim.gate_pins[gate])
            return nets
        if kind == "output":
            return [sim.output_nets[index]]
        return [index]

    # SUPPORT
    def support(self, points, held):
        sim = self.sim
        cells = set()
        sources = set()
        frontier = [net for point in points for net in self.point_nets(point)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            index = self.driver.get(net)
            if index is not None:
                cells.add(index)
                frontier += sim.cell_inputs[index]
            elif net in self.scan_in:
                frontier.append(sim.state_nets[self.scan_in[net][0]])
                sources.add(net)
            else:
                sources.add(net)
        inputs = []
        for net in sorted(sources):
            if net in self.state_of or net in self.free or net in self.unknown_sources or \
                    (net in self.tester_nets and not held):
                inputs.append(net)
            elif net not in self.scan_in and net not in sim.fixed:
                sa.fail(f"net {net} of a proof cone has no source")
        return sorted(cells), inputs, sources

    # WRITER
    def network(self, points, held, fault=None):
        """The end points' functions, good (fault None) or with the fault (site, value)."""
        sim = self.sim
        model = sim.model
        cells, inputs, sources = self.support(points, held)
        network = Network([f"n{net}" for net in inputs])
        input_set = set(inputs)
        site, value = fault if fault else (None, None)
        constant = "vdd" if value else "gnd"
        stem = site[1] if site and site[0] == "net" else None

        def ref(net):
            return constant if net == stem else f"n{net}"

        for net in sorted(sources - input_set):
            if net in self.scan_in:
                flop, parity = self.scan_in[net]
                network.define(f"n{net}", "NOT" if parity else "BUF", [ref(sim.state_nets[flop])])
            else:
                fixed = self.tester_nets[net] if net in self.tester_nets else sim.fixed[net]
                network.define(f"n{net}", "BUF", ["vdd" if fixed else "gnd"])

        for index in cells:
            name = sim.cell_names[index]
            cell = model.design.cells[name]
            pins = {pin: ref(net) for pin, net in zip(cell["inputs"], sim.cell_inputs[index])}
            if site and site[0] == "cell" and site[1] == index:
                pins[cell["inputs"][site[2]]] = constant
            root = self.tree(network, model.trees[name][cell["outputs"][0]], pins)
            network.define(f"n{sim.cell_output[index]}", "BUF", [root])

        opens = {}
        for point in sorted(points):
            kind, index, _, _ = self.points[point]
            if kind == "flop":
                result = self.capture(network, index, ref, opens, site, constant)
            elif kind == "output":
                result = constant if site and site[0] == "output" and site[1] == index else \
                    ref(sim.output_nets[index])
            else:
                result = ref(index)
            network.outputs.append(network.add("BUF", [result]))
        return network

    def tree(self, network, node, pins):
        if isinstance(node, int):
            return "vdd" if node else "gnd"
        if isinstance(node, str):
            return pins[node]
        operator, *arguments = node
        names = [self.tree(network, argument, pins) for argument in arguments]
        return network.add(operator.upper(), names)

    def capture(self, network, flop, ref, opens, site, constant):
        sim = self.sim
        for gate in sim.flop_gates[flop]:
            if gate not in opens:
                nets = dict(zip(("GATE", "SCE"), sim.gate_pins[gate]))
                pins = {pin: ref(net) for pin, net in nets.items()}
                if site and site[0] == "gate" and site[1] == gate:
                    pins[site[2]] = constant
                opens[gate] = network.add("OR", [pins["GATE"], pins["SCE"]])
        pins = {pin: ref(net) for pin, net in sim.flop_pins[flop].items()}
        if site and site[0] == "flop" and site[1] == flop:
            pins[site[2]] = constant
        state = ref(sim.state_nets[flop])
        scan = network.add("AND", [pins["SCE"], pins["SCD"]])
        function = network.add("AND", [network.add("NOT", [pins["SCE"]]), pins["D"]])
        loaded = network.add("OR", [scan, function])
        gates = sim.flop_gates[flop]
        if gates:
            enable = opens[gates[0]] if len(gates) == 1 else network.add("AND", [opens[gate] for gate in gates])
            held = network.add("AND", [network.add("NOT", [enable]), state])
            loaded = network.add("OR", [network.add("AND", [enable, loaded]), held])
        return network.add("AND", [pins["RESET_B"], loaded])


# PROOF
WORKER = {}


def check(checker, name, steps, folder, points, held, fault, deadline, confirmed=False):
    """One proof: 'equal', 'differs' with the witness's differing points, or 'undecided'."""
    miter = WORKER["miter"]
    good = miter.network(points, held)
    faulty = miter.network(points, held, fault)
    good_text, faulty_text = good.text(), faulty.text()
    key = hashlib.md5((good_text + faulty_text + WORKER["version"] + str(LIMIT_SECONDS)).encode()).hexdigest()
    stem = os.path.join(folder, name)
    paths = [stem + ".good.bench", stem + ".faulty.bench"]
    command = checker + ["check-equivalence"] + paths
    if os.path.exists(stem + ".md5") and open(stem + ".md5").read().split()[0] == key:
        with open(stem + ".out") as text:
            output = text.read()
        status, seconds = [float(word) for word in open(stem + ".md5").read().split()[1:3]]
        status = int(status)
    else:
        for path, text in zip(paths, (good_text, faulty_text)):
            with open(path, "w") as bench:
                bench.write(text)
        start = time.time()
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=max(deadline - start, 0.1))
            status, output = run.returncode, run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            status, output = -1, f"stopped at the fault's limit of {LIMIT_SECONDS} s\n"
        seconds = time.time() - start
        with open(stem + ".out", "w") as text:
            text.write(output)
        with open(stem + ".md5", "w") as text:
            text.write(f"{key} {status} {seconds:.2f}\n")
    witness = None
    if status == -1:
        verdict, differing, levels = "undecided", [], None
    elif status == 0 and "Networks are equivalent" in output:
        verdict, differing, levels = "equal", [], None
    elif status == 1 and "Networks are not equivalent" in output:
        verdict = "differs"
        differing, levels, assignment = replay(good, faulty, output, sorted(points), stem)
        witness = dict(zip(good.inputs, assignment))
        if confirmed and levels == (0, 1) and any(WORKER["miter"].points[point][2] for point in differing) and \
                not confirm(good, assignment, fault):
            sa.fail(f"{stem}: the witness detects the fault in the proof but not in the capture model")
    else:
        sa.fail(f"the checker ended with {status} on {stem}: {output.strip()[-200:]}")
    steps.append({"name": name, "command": " ".join(command), "inputs": len(good.inputs),
                  "outputs": len(good.outputs), "nodes": len(faulty.nodes), "status": status,
                  "seconds": seconds, "verdict": verdict, "output": output, "differing": differing,
                  "levels": levels, "witness": witness})
    return verdict, differing, levels


def replay(good, faulty, output, points, stem):
    """Points that differ under the checker's witness, and the witness's scan_en and rst_n."""
    lines = output.splitlines()
    position = [index for index, line in enumerate(lines) if line.strip() == "Test pattern:"]
    if not position or position[0] + 1 >= len(lines):
        sa.fail(f"{stem}: the checker gave no witness")
    text = lines[position[0] + 1].strip()
    if len(text) != len(good.inputs) or set(text) - {"0", "1"}:
        sa.fail(f"{stem}: cannot read the witness {text[:40]!r}")
    # quaigh 0.0.5 prints every witness bit inverted.
    assignment = [1 - int(bit) for bit in text]
    differing = [point for point, first, second in zip(points, good.evaluate(assignment),
                                                        faulty.evaluate(assignment)) if first != second]
    if not differing:
        sa.fail(f"{stem}: the checker's witness shows no difference when replayed")
    miter = WORKER["miter"]
    values = dict(zip(good.inputs, assignment))
    levels = tuple(values.get(f"n{net}", held) for net, held in miter.tester_nets.items())
    return differing, levels, assignment


def confirm(network, assignment, fault):
    """True when the generator's fault simulation sees the fault under the witness."""
    sim = WORKER["miter"].sim
    values = dict(zip(network.inputs, assignment))
    ones = np.uint64(0xFFFFFFFFFFFFFFFF)

    def column(nets):
        return np.array([[ones if values.get(f"n{net}", 0) else 0] for net in nets], dtype=np.uint64)

    sim.run(column(sim.free_nets), column(sim.state_nets))
    flops, outputs = sim.fault_effect(*fault)
    return any(sim.observed_flop[flop] for flop in flops) or any(sim.observed_output[output] for output in outputs)


# Outcomes: class, short tag and the reason written to the log.
REDUNDANT = ("RE", "redundant", "no difference in the whole fan-out")
SHADOW = ("AU", "macro shadow", "differs only at macro inputs or read registers")
CONSTRAINT = ("AU", "test constraint", "differs at an observed point only with scan_en 1 or rst_n 0")
TESTABLE = ("ND", "testable", "differs at an observed point with scan_en 0 and rst_n 1")
UNDECIDED = ("ND", "undecided", f"no proof within {LIMIT_SECONDS} s")


def classify(position, site, value, points, observed, steps):
    miter = WORKER["miter"]
    folder = WORKER["folder"]
    checker = WORKER["checker"]
    fault = (site, value)
    deadline = time.time() + LIMIT_SECONDS

    # WHOLE FAN-OUT
    verdict, differing, levels = check(checker, f"{position}.whole", steps, folder, points, False, fault, deadline, True)
    if verdict == "equal":
        return REDUNDANT
    if verdict == "undecided":
        return UNDECIDED
    if levels == (0, 1) and any(point in observed for point in differing):
        return TESTABLE
    seen_observed = any(point in observed for point in differing)

    # OBSERVED POINTS AT THE TESTER'S LEVELS
    if observed:
        verdict = check(checker, f"{position}.held", steps, folder, observed, True, fault, deadline, True)[0]
        if verdict == "differs":
            return TESTABLE
        if verdict == "undecided":
            return UNDECIDED
    if seen_observed:
        return CONSTRAINT

    # OBSERVED POINTS, scan_en AND rst_n FREE
    if observed:
        verdict = check(checker, f"{position}.free", steps, folder, observed, False, fault, deadline)[0]
        if verdict == "differs":
            return CONSTRAINT
        if verdict == "undecided":
            return UNDECIDED
    return SHADOW


def prove_fault(job):
    position, (name, pin, value), site = job
    miter = WORKER["miter"]
    steps = []
    points = miter.fanout(site)
    observed = {point for point in points if miter.points[point][2]}
    start = time.time()
    label, tag, reason = classify(position, site, value, points, observed, steps)
    witness = steps[-1]["witness"] if tag == "testable" else None

    # LOG
    lines = [f"fault {position}: {name} {pin} stuck at {value}", f"site {site}",
             f"fan-out: {len(points)} end points, {len(observed)} observed"]
    for step in steps:
        lines += ["", f"proof {step['name']}: {step['inputs']} inputs, {step['outputs']} end points, "
                  f"{step['nodes']} nodes", f"command: {step['command']}",
                  f"exit {step['status']} after {step['seconds']:.2f} s, {step['verdict']}"]
        lines += ["    " + line for line in step["output"].rstrip().splitlines()]
        if step["differing"]:
            scan_en, rst_n = step["levels"]
            lines.append(f"witness replayed: scan_en {scan_en}, rst_n {rst_n}, differs at")
            lines += [f"    {miter.points[point][3]} ({'observed' if miter.points[point][2] else 'shadow'})"
                      for point in step["differing"][:16]]
            if len(step["differing"]) > 16:
                lines.append(f"    and {len(step['differing']) - 16} more")
    lines += ["", f"class {label} ({tag}): {reason}"]
    with open(os.path.join(WORKER["folder"], f"{position}.log"), "w") as text:
        text.write("\n".join(lines) + "\n")
    return position, label, tag, time.time() - start, witness


def prove(simulator, jobs, folder, checker, threads):
    """Class and tag of each candidate, the time, and the witness of each testable fault.

    jobs are (position, (instance, pin, value), site); a witness maps the
    proof's input nets (simulator net numbers) to their values."""
    os.makedirs(folder, exist_ok=True)
    version = subprocess.run(checker + ["--version"], capture_output=True, text=True)
    if version.returncode != 0 or not version.stdout.strip():
        sa.fail(f"the checker {' '.join(checker)} does not run")
    WORKER.update(miter=Miter(simulator), folder=folder, checker=checker, version=version.stdout.strip())
    log(f"{len(jobs)} faults to prove on {threads} threads, {LIMIT_SECONDS} s a fault, with {WORKER['version']}")
    start = time.time()
    results = {}
    witnesses = {}
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for position, label, tag, seconds, witness in pool.imap_unordered(prove_fault, jobs):
            results[position] = (label, tag, seconds)
            if witness is not None:
                witnesses[position] = {int(name[1:]): bit for name, bit in witness.items()}
    elapsed = time.time() - start
    ordered = [results[job[0]] for job in jobs]
    with open(os.path.join(folder, "verdicts.txt"), "w") as text:
        text.write(f"# {len(jobs)} faults, {threads} threads, {LIMIT_SECONDS} s a fault, {elapsed:.0f} s in all\n")
        text.write("# id instance pin value class outcome seconds\n")
        for (position, (name, pin, value), _), (label, tag, seconds) in zip(jobs, ordered):
            text.write(f"{position} {name} {pin} {value} {label} {tag.replace(' ', '_')} {seconds:.2f}\n")
    counts = collections.Counter(tag for _, tag, _ in ordered)
    log(f"proved in {elapsed:.0f} s on {threads} threads: " +
        ", ".join(f"{tag} {count}" for tag, count in counts.most_common()))
    return [(label, tag) for label, tag, _ in ordered], elapsed, witnesses


# PLANTED FAULTS
# Three faults that a weaker proof would call redundant, each fed to the
# prover as a candidate: one seen only at another group's flops, one seen
# only at a template SRAM's write data, one seen only with scan_en high.
def load_generator():
    import importlib.machinery
    import importlib.util
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stuck_at_generate")
    loader = importlib.machinery.SourceFileLoader("stuck_at_generate", path)
    module = importlib.util.module_from_spec(importlib.util.spec_from_loader("stuck_at_generate", loader))
    loader.exec_module(module)
    return module


def read_faults(path, netlist):
    with open(netlist, "rb") as text:
        key = hashlib.md5(text.read()).hexdigest()
    rows = []
    with open(path) as text:
        first = text.readline()
        if key not in first:
            sa.fail(f"{path} was not written for {netlist} (md5 {key})")
        columns = text.readline().lstrip("# ").split()
        for line in text:
            rows.append(dict(zip(columns, line.split())))
    return rows


def flop_at(model, point):
    chain, place = point[2:].split(":")
    flops = [name for name, _ in model.chains[int(chain)]]
    return flops[len(flops) - 1 - int(place)]


def other_group_fault(generator, miter, rows, folder):
    sim = miter.sim
    model = sim.model
    group_of = {flop: group for group, flops in generator.groups_of(sim).items() for flop in flops}
    for row in rows:
        if row["class"] != "DT" or row["kind"] != "combinational":
            continue
        site = generator.site_of(sim, row["instance"], row["pin"])
        value = int(row["value"])
        by_group = collections.defaultdict(set)
        for point in miter.fanout(site):
            kind, index, observed, _ = miter.points[point]
            if kind == "flop" and observed:
                by_group[group_of[index]].add(point)
        if len(by_group) < 2:
            continue
        seen = {group_of[sim.flop_index[flop_at(model, point)]] for point in row["observe"].split(",")
                if point.startswith("so")}
        for group in sorted(set(by_group) - seen):
            if check(WORKER["checker"], f"search_{row['id']}_{group}", [], folder, by_group[group], True,
                     (site, value), time.time() + LIMIT_SECONDS)[0] == "equal":
                reach = ", ".join(f"{name} {len(points)}" for name, points in sorted(by_group.items()))
                why = (f"DT by pattern {row['pattern']} at {row['observe']} ({', '.join(sorted(seen))}); "
                       f"its observed fan-out holds flops of {reach}, and the network of {group} alone "
                       "shows no difference")
                return row, site, by_group[group], True, why
    sa.fail("no detected fault is seen only outside one of the groups it reaches")


def template_fault(generator, miter, rows):
    sim = miter.sim
    design = sim.model.design
    index = {(row["instance"], row["pin"], row["value"]): row for row in rows}
    for name in sim.model.macros:
        unit = design.unit_of(name) or ""
        if not unit.startswith("head_channel"):
            continue
        cell = design.cells[name]
        for pin in sorted((pin for pin in cell["inputs"] if pin.startswith("A_DIN[")),
                          key=lambda pin: int(pin[6:-1])):
            driver = design.drivers.get(cell["pins"][pin])
            if not driver or driver[0] not in sim.cell_position:
                continue
            site = generator.site_of(sim, *driver)
            points = miter.fanout(site)
            if any(miter.points[point][2] for point in points):
                continue
            row = index[(driver[0], driver[1], "0")]
            why = (f"{driver[0]} ({design.cells[driver[0]]['master']}) drives {name}/{pin} of {unit}, "
                   f"and its fan-out of {len(points)} end points holds no observed flop or output, so a miter "
                   "over the observed points alone has nothing to compare")
            return row, site, set(), False, why
    sa.fail("no template SRAM write-data bit is driven from the capture logic alone")


def scan_enable_fault(generator, miter, rows):
    sim = miter.sim
    index = {(row["instance"], row["pin"], row["value"]): row for row in rows}
    for gate in sim.model.gates:
        flops = sim.gate_flops[gate]
        if flops and all(sim.observed_flop[flop] for flop in flops):
            row = index[(gate, "SCE", "0")]
            site = generator.site_of(sim, gate, "SCE")
            points = {miter.point_of_flop[flop] for flop in flops}
            why = (f"clock gate {gate} ({sim.model.design.cells[gate]['master']}) opens for {len(flops)} observed "
                   "flops; with its test enable stuck at 0 they still load while GATE is high, and differ only "
                   "when scan_en is high in the frame, which the generator's networks hold at 0")
            return row, site, points, True, why
    sa.fail("no clock gate has observed flops alone")


def select_fault(generator, miter, rows):
    sim = miter.sim
    model = sim.model
    index = {(row["instance"], row["pin"], row["value"]): row for row in rows}
    for name in sorted(model.scan_select_cells, key=lambda name: [int(part) if part.isdigit() else part
                                                                for part in re.split(r"(\d+)", name)]):
        row = index[(name, "X", "1")]
        site = generator.site_of(sim, name, "X")
        mux = model.design.loads[model.design.cells[name]["pins"]["X"]][0][0]
        why = (f"select {name} of {mux} is 0 in capture because scan_en is; stuck at 1 it puts the chain data "
               "on the shared pin, which a capture model that folds the select into a constant cannot show")
        return row, site, set(), False, why
    return None


def planted(arguments):
    generator = load_generator()
    design = sa.Design(arguments.netlist)
    model = sa.Model(design)
    simulator = sa.Simulator(model)
    rows = read_faults(arguments.faults, arguments.netlist)
    checker = arguments.checker.split()
    folder = arguments.work
    search = os.path.join(folder, "search")
    os.makedirs(search, exist_ok=True)
    version = subprocess.run(checker + ["--version"], capture_output=True, text=True).stdout.strip()
    miter = Miter(simulator)
    WORKER.update(miter=miter, folder=search, checker=checker, version=version)

    # CHOICE
    # A detected fault is testable at the tester's levels, so anything but
    # that outcome is wrong for the first, not only RE.
    chosen = [("another group's pattern", "testable (not RE)", lambda label, tag: tag == "testable",
               other_group_fault(generator, miter, rows, search)),
              ("template write-data bit", "AU (macro shadow)", lambda label, tag: tag == "macro shadow",
               template_fault(generator, miter, rows)),
              ("scan_en high", "AU (test constraint)", lambda label, tag: tag == "test constraint",
               scan_enable_fault(generator, miter, rows))]
    select = select_fault(generator, miter, rows)
    if select:
        chosen.append(("a shared output's select", "testable (not RE)", lambda label, tag: tag == "testable", select))
    else:
        log("the netlist has no shared scan outputs, so no select fault is planted")
    for title, expected, _, (row, _, _, _, why) in chosen:
        log(f"planted, seen only through {title}: fault {row['id']} {row['instance']} {row['pin']} "
            f"stuck at {row['value']} (listed {row['class']}): {why}")

    # WEAKER PROOFS
    # Each must find no difference, or the fault would not show the hole.
    for title, _, _, (row, site, points, held, _) in chosen:
        verdict = check(checker, f"weak_{row['id']}", [], search, points, held, (site, int(row["value"])),
                        time.time() + LIMIT_SECONDS)[0] if points else "equal"
        if verdict != "equal":
            sa.fail(f"planted fault {row['id']}: the weaker proof finds a difference ({verdict})")
        log(f"fault {row['id']}: the weaker proof (" +
            ("one group's network" if title.startswith("another") else
             "observed points alone" if title.startswith("template") else
             "the select folded into its capture constant" if title.startswith("a shared") else
             "scan_en 0 and rst_n 1 held") +
            ") finds no difference, so it would be RE")

    # PROOF
    jobs = [(int(row["id"]), (row["instance"], row["pin"], int(row["value"])), site)
            for _, _, _, (row, site, _, _, _) in chosen]
    results, seconds, _ = prove(simulator, jobs, os.path.join(folder, "proof"), checker, arguments.threads)
    failed = 0
    for (title, expected, test, (row, _, _, _, _)), (label, tag) in zip(chosen, results):
        good = test(label, tag)
        failed += not good
        log(f"{'PASS' if good else 'FAIL'} fault {row['id']} ({title}): {label} ({tag}), expected {expected}")
    if failed:
        sa.fail(f"{failed} of {len(chosen)} planted faults did not take their class")
    log(f"all {len(chosen)} planted faults took their class ({seconds:.0f} s on {arguments.threads} threads)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faults", help="fault list written by stuck_at_generate")
    parser.add_argument("work")
    parser.add_argument("--checker", required=True, help="checker command, as one string")
    parser.add_argument("--threads", type=int, default=8)
    planted(parser.parse_args())


if __name__ == "__main__":
    main()
