#!/usr/bin/env python3
import collections
import re

import numpy as np

import stuck_at_model as sa

HEAD_GROUP = re.compile(r"head_channel_(\d+)$")
REGISTER_BIT = re.compile(r"^(.*)\[(\d+)\]$")
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def register_bit(name):
    """Flop name without the synthesis suffix, e.g. u_core.x.count[3]."""
    return name.split("$", 1)[0]


# HEAD COPIES
# The head channels are copies of one module. A pattern of the first head's
# group is applied to every head: each source bit of the first head (a flop
# of its module, or a register bit indexed by the head number) is copied to
# the same register of every other head, and every other bit is shared.
class HeadCopy:
    def __init__(self, simulator, groups, sources, plant=False):
        self.sim = simulator
        model = simulator.model
        self.heads = {}
        for name in groups:
            found = HEAD_GROUP.fullmatch(name)
            if found:
                self.heads[int(found.group(1))] = name
        self.heads = dict(sorted(self.heads.items()))
        if len(self.heads) < 2:
            sa.fail(f"found {len(self.heads)} head channel groups")
        self.first = min(self.heads)
        self.by_bit = {register_bit(name): index for index, name in enumerate(model.scan_flops)}
        own = {head: {index for kind, index, _ in sources[name] if kind == "state"}
               for head, name in self.heads.items()}
        first_sources = sources[self.heads[self.first]]
        self.pairs = {}
        self.registers = collections.Counter()
        for head in self.heads:
            if head == self.first:
                continue
            pairs = []
            for position, (kind, index, _) in enumerate(first_sources):
                if kind != "state":
                    continue
                target = self.counterpart(index, head, own)
                if target is not None:
                    pairs.append((position, target))
                    if head == self.first + 1:
                        self.registers[REGISTER_BIT.sub(r"\1", register_bit(model.scan_flops[index]))] += 1
            self.pairs[head] = pairs
        self.first_state = {position: index for position, (kind, index, _) in enumerate(first_sources)
                            if kind == "state"}
        self.expected = {head: list(pairs) for head, pairs in self.pairs.items()}
        self.planted = None
        if plant:
            self.plant()

    def counterpart(self, index, head, own):
        model = self.sim.model
        bit = register_bit(model.scan_flops[index])
        marker = f"g_head[{self.first}]"
        if marker in bit:
            target = self.by_bit.get(bit.replace(marker, f"g_head[{head}]"))
            return target if target is not None and target in own[head] else None
        found = REGISTER_BIT.match(bit)
        if not found or int(found.group(2)) != self.first:
            return None
        target = self.by_bit.get(f"{found.group(1)}[{head}]")
        if target is None or target not in own[head] or target in own[self.first] or index in own[head]:
            return None
        return target

    # A wrong copy for the planted check: the fourth head's bits of the
    # widest register (read registers aside) are written to the fifth head's
    # flops instead.
    def plant(self):
        model = self.sim.model
        heads = list(self.heads)
        if len(heads) < 5:
            sa.fail("the planted head copy needs five heads")
        victim, thief = heads[3], heads[4]
        masked = {REGISTER_BIT.sub(r"\1", register_bit(name)) for name in model.masked_flops}
        register = max((name for name in self.registers if f"g_head[{self.first}]" in name and name not in masked),
                       key=lambda name: (self.registers[name], name))
        thief_targets = {register_bit(model.scan_flops[target]).replace(f"g_head[{thief}]", f"g_head[{victim}]"):
                         target for _, target in self.pairs[thief]}
        moved = 0
        pairs = []
        for position, target in self.pairs[victim]:
            bit = register_bit(model.scan_flops[target])
            if REGISTER_BIT.sub(r"\1", bit.replace(f"g_head[{victim}]", f"g_head[{self.first}]")) == register and \
                    bit in thief_targets:
                pairs.append((position, thief_targets[bit]))
                moved += 1
            else:
                pairs.append((position, target))
        self.pairs[victim] = pairs
        self.planted = (victim, thief, register, moved)

    # The copy itself, found from register names apart from the pairs that
    # apply uses: in every shared pattern each head holds the first head's
    # bits. Returns {head: {register: differing bits}}.
    def verify(self, candidates):
        model = self.sim.model
        differing = collections.defaultdict(collections.Counter)
        for candidate in candidates:
            for head, pairs in self.expected.items():
                for position, target in pairs:
                    if candidate.state[target] != candidate.state[self.first_state[position]]:
                        register = REGISTER_BIT.sub(r"\1", register_bit(model.scan_flops[target]))
                        differing[head][register] += 1
        return differing

    def apply(self, state, care_state, row):
        for head, pairs in self.pairs.items():
            for position, target in pairs:
                state[target] = row[position]
                care_state[target] = True

    def counterpart_instance(self, name, head):
        marker = f"g_head[{self.first}]"
        return name.replace(marker, f"g_head[{head}]") if marker in name else None


# THREE-VALUED SIMULATION
# Dual rail: for every net a word of lanes known to be 1 and a word of lanes
# known to be 0. An unknown source has neither bit set. Reconvergent unknowns
# stay unknown, so a detection seen here holds for any fill.
def dual_source(tree, pins):
    if isinstance(tree, int):
        return ("ONES", "ZERO") if tree else ("ZERO", "ONES")
    if isinstance(tree, str):
        return (f"_{tree}1", f"_{tree}0")
    operator, *arguments = tree
    parts = [dual_source(argument, pins) for argument in arguments]
    if operator == "not":
        return parts[0][1], parts[0][0]
    if operator == "and":
        return "(" + " & ".join(one for one, _ in parts) + ")", "(" + " | ".join(zero for _, zero in parts) + ")"
    if operator == "or":
        return "(" + " | ".join(one for one, _ in parts) + ")", "(" + " & ".join(zero for _, zero in parts) + ")"
    one, zero = parts[0]
    for other_one, other_zero in parts[1:]:
        one, zero = (f"(({one} & {other_zero}) | ({zero} & {other_one}))",
                     f"(({one} & {other_one}) | ({zero} & {other_zero}))")
    return one, zero


def dual_function(tree, pins):
    one, zero = dual_source(tree, pins)
    arguments = ", ".join(f"_{pin}1, _{pin}0" for pin in pins)
    return eval(f"lambda {arguments}: ({one}, {zero})", {"ONES": ONES, "ZERO": np.uint64(0)})


class ThreeValued:
    def __init__(self, simulator):
        self.sim = sim = simulator
        model = sim.model
        functions = {}
        self.functions = []
        for name in sim.cell_names:
            cell = model.design.cells[name]
            key = (cell["master"], cell["outputs"][0])
            if key not in functions:
                functions[key] = dual_function(model.trees[name][cell["outputs"][0]], cell["inputs"])
            self.functions.append(functions[key])
        self.arguments = [[net for net in inputs] for inputs in sim.cell_inputs]

    def evaluate(self, index, one, zero, override=None):
        pairs = []
        for position, net in enumerate(self.arguments[index]):
            if override is not None and override[0] == position:
                pairs += override[1]
            else:
                pairs += (one(net), zero(net))
        return self.functions[index](*pairs)

    def run(self, free, care_free, state, care_state):
        """Packed (signals x words) values and known masks; returns the capture of every flop."""
        sim = self.sim
        words = state.shape[1]
        count = len(sim.net_id)
        self.one = np.zeros((count, words), dtype=np.uint64)
        self.zero = np.zeros((count, words), dtype=np.uint64)
        for net, value in sim.fixed.items():
            (self.one if value else self.zero)[net] = ONES
        self.one[sim.free_nets] = free & care_free
        self.zero[sim.free_nets] = ~free & care_free
        self.one[sim.state_nets] = state & care_state
        self.zero[sim.state_nets] = ~state & care_state
        for net, flop, parity in sim.scan_in:
            one, zero = self.one[sim.state_nets[flop]], self.zero[sim.state_nets[flop]]
            self.one[net], self.zero[net] = (zero, one) if parity else (one, zero)
        one_of, zero_of = self.one.__getitem__, self.zero.__getitem__
        for index in range(len(sim.cell_names)):
            out = sim.cell_output[index]
            self.one[out], self.zero[out] = self.evaluate(index, one_of, zero_of)
        self.state_one = self.one[sim.state_nets].copy()
        self.state_zero = self.zero[sim.state_nets].copy()
        self.full = np.full(words, ONES, dtype=np.uint64)
        self.opens = {gate: self.open(nets, one_of, zero_of) for gate, nets in sim.gate_pins.items()}
        self.captured = [self.capture(flop, one_of, zero_of, self.opens) for flop in range(len(sim.flop_pins))]
        self.strobed = [(self.one[net], self.zero[net]) for net in sim.output_nets]

    @staticmethod
    def open(nets, one, zero):
        return one(nets[0]) | one(nets[1]), zero(nets[0]) & zero(nets[1])

    def capture(self, flop, one, zero, opens, override=None):
        sim = self.sim
        pins = sim.flop_pins[flop]

        def pin(name):
            if override is not None and override[0] == name:
                return override[1]
            return one(pins[name]), zero(pins[name])

        enable_one, enable_zero = self.full, np.zeros_like(self.full)
        for gate in sim.flop_gates[flop]:
            gate_one, gate_zero = opens[gate]
            enable_one, enable_zero = enable_one & gate_one, enable_zero | gate_zero
        scan_one, scan_zero = pin("SCE")
        scd_one, scd_zero = pin("SCD")
        d_one, d_zero = pin("D")
        loaded_one = (scan_one & scd_one) | (scan_zero & d_one) | (scd_one & d_one)
        loaded_zero = (scan_one & scd_zero) | (scan_zero & d_zero) | (scd_zero & d_zero)
        state_one, state_zero = self.state_one[flop], self.state_zero[flop]
        kept_one = (enable_one & loaded_one) | (enable_zero & state_one) | (loaded_one & state_one)
        kept_zero = (enable_one & loaded_zero) | (enable_zero & state_zero) | (loaded_zero & state_zero)
        reset_one, reset_zero = pin("RESET_B")
        return reset_one & kept_one, reset_zero | kept_zero

    def detections(self, site, stuck):
        """Lanes in which the fault gives a known value that differs from a known good value."""
        sim = self.sim
        words = self.full.shape[0]
        fault_one = self.full if stuck else np.zeros(words, dtype=np.uint64)
        fault_zero = np.zeros(words, dtype=np.uint64) if stuck else self.full
        changed = {}
        kind = site[0]
        result = np.zeros(words, dtype=np.uint64)

        def differs(good, faulty):
            return (good[0] & faulty[1]) | (good[1] & faulty[0])

        if kind == "net":
            changed[site[1]] = (fault_one, fault_zero)
        elif kind == "cell":
            one_of, zero_of = self.one.__getitem__, self.zero.__getitem__
            changed[sim.cell_output[site[1]]] = self.evaluate(site[1], one_of, zero_of,
                                                              (site[2], (fault_one, fault_zero)))
        elif kind == "flop":
            one_of, zero_of = self.one.__getitem__, self.zero.__getitem__
            faulty = self.capture(site[1], one_of, zero_of, self.opens, (site[2], (fault_one, fault_zero)))
            return differs(self.captured[site[1]], faulty) if sim.observed_flop[site[1]] else result
        elif kind == "gate":
            nets = sim.gate_pins[site[1]]
            gate = (fault_one, fault_zero) if site[2] == "GATE" else (self.one[nets[0]], self.zero[nets[0]])
            enable = (fault_one, fault_zero) if site[2] == "SCE" else (self.one[nets[1]], self.zero[nets[1]])
            opens = dict(self.opens)
            opens[site[1]] = (gate[0] | enable[0], gate[1] & enable[1])
            one_of, zero_of = self.one.__getitem__, self.zero.__getitem__
            for flop in sim.gate_flops[site[1]]:
                if sim.observed_flop[flop]:
                    result |= differs(self.captured[flop], self.capture(flop, one_of, zero_of, opens))
            return result
        elif kind == "output":
            return differs(self.strobed[site[1]], (fault_one, fault_zero)) if sim.observed_output[site[1]] else result

        # PROPAGATION
        import heapq
        queue = []
        queued = set()
        for net in changed:
            for index in sim.net_cells[net]:
                if index not in queued:
                    queued.add(index)
                    heapq.heappush(queue, index)

        def one_of(net):
            return changed[net][0] if net in changed else self.one[net]

        def zero_of(net):
            return changed[net][1] if net in changed else self.zero[net]

        while queue:
            index = heapq.heappop(queue)
            value = self.evaluate(index, one_of, zero_of)
            out = sim.cell_output[index]
            if (value[0] ^ self.one[out]).any() or (value[1] ^ self.zero[out]).any():
                changed[out] = value
                for load in sim.net_cells[out]:
                    if load not in queued:
                        queued.add(load)
                        heapq.heappush(queue, load)
        touched_gates = {gate for net in changed for gate in sim.net_gates.get(net, ())}
        touched_flops = {flop for net in changed for flop in sim.net_flops.get(net, ())}
        opens = self.opens
        if touched_gates:
            opens = dict(self.opens)
            for gate in touched_gates:
                opens[gate] = self.open(sim.gate_pins[gate], one_of, zero_of)
                touched_flops.update(sim.gate_flops[gate])
        for flop in touched_flops:
            if sim.observed_flop[flop]:
                result |= differs(self.captured[flop], self.capture(flop, one_of, zero_of, opens))
        for net in changed:
            for output in sim.net_outputs.get(net, ()):
                if sim.observed_output[output]:
                    result |= differs(self.strobed[output], changed[net])
        return result


# MERGING
# Patterns are taken in order and each joins the first merged pattern whose
# care bits agree with its own; bits that no member cares about keep the fill
# of the first member.
def merge(rows):
    """rows: (free, state, care_free, care_state) uint8/bool arrays; returns merged rows and members."""
    if not rows:
        return [], []
    width_free, width_state = len(rows[0][0]), len(rows[0][1])
    width = width_free + width_state
    words = (width + 63) // 64

    def packed(bits):
        padded = np.zeros(words * 64, dtype=np.uint8)
        padded[:width] = bits
        return np.packbits(padded, bitorder="little").view(np.uint64)

    capacity = len(rows)
    values = np.zeros((capacity, words), dtype=np.uint64)
    cares = np.zeros((capacity, words), dtype=np.uint64)
    merged = []
    members = []
    for number, (free, state, care_free, care_state) in enumerate(rows):
        value = packed(np.concatenate([free, state]))
        care = packed(np.concatenate([care_free, care_state]).astype(np.uint8))
        count = len(merged)
        target = None
        if count:
            conflict = ((values[:count] ^ value) & cares[:count] & care).any(axis=1)
            free_slots = np.flatnonzero(~conflict)
            if len(free_slots):
                target = int(free_slots[0])
        if target is None:
            values[count], cares[count] = value & care, care
            merged.append([free.copy(), state.copy(), care_free.copy(), care_state.copy()])
            members.append([number])
            continue
        values[target] |= value & care
        cares[target] |= care
        entry = merged[target]
        entry[0][care_free] = free[care_free]
        entry[1][care_state] = state[care_state]
        entry[2] |= care_free
        entry[3] |= care_state
        members[target].append(number)
    return merged, members
