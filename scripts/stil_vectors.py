#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=])
  | (?P<word>[^\s{};="']+)
""", re.S | re.X)

TIME = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*(ns)?\s*$")
INPUT_EVENTS = {("D",): "0", ("U",): "1", ("N",): "X", ("D", "U"): "P"}


class StilError(Exception):
    pass


class Token:
    def __init__(self, kind, text, line, offset):
        self.kind, self.text, self.line, self.offset = kind, text, line, offset

    def __repr__(self):
        return self.text


class Node:
    """A statement: its words, and its block of statements if it has one."""

    def __init__(self, words, children=None):
        self.words = words
        self.children = children

    @property
    def line(self):
        return self.words[0].line if self.words else 0

    @property
    def keyword(self):
        return self.words[0].text if self.words else ""


def fail(where, message):
    line = where.line if hasattr(where, "line") else where
    raise StilError(f"line {line}: {message}")


def unquote(token):
    if token.kind != "string":
        fail(token, f"expected a quoted name, found {token.text!r}")
    return token.text[1:-1]


# TOKENS AND BLOCKS
def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            fail(line, f"cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, value, line, position))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, index, closing):
    statements = []
    words = []
    while index < len(tokens):
        token = tokens[index]
        if token.kind == "punct" and token.text == ";":
            if words:
                statements.append(Node(words))
            words = []
            index += 1
        elif token.kind == "punct" and token.text == "{":
            children, index = parse_block(tokens, index + 1, True)
            statements.append(Node(words, children))
            words = []
        elif token.kind == "punct" and token.text == "}":
            if not closing:
                fail(token, "unbalanced }")
            if words:
                fail(token, f"statement {' '.join(w.text for w in words)[:60]!r} has no ;")
            return statements, index + 1
        elif token.kind == "ann":
            words.append(token)
            if words[0].text == "Ann":
                statements.append(Node(words))
                words = []
            index += 1
        else:
            words.append(token)
            index += 1
    if closing:
        fail(tokens[-1] if tokens else 0, "the file ends inside a block")
    if words:
        fail(words[0], "the file ends inside a statement")
    return statements, index


# DATA STRINGS
def data_text(tokens, where):
    """Join the words of a data string, expanding \\rN repeats."""
    text = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.kind != "word":
            fail(token, f"unexpected {token.text!r} in a data string")
        if token.text.startswith("\\r"):
            count = token.text[2:]
            if not count.isdigit() or index + 1 >= len(tokens):
                fail(token, f"cannot read the repeat {token.text!r}")
            text.append(tokens[index + 1].text * int(count))
            index += 2
            continue
        if "\\" in token.text:
            fail(token, f"data form {token.text!r} is not supported")
        text.append(token.text)
        index += 1
    if not text:
        fail(where, "empty data string")
    return "".join(text)


def assignment(node):
    words = node.words
    if len(words) < 3 or words[1].text != "=" or node.children is not None:
        fail(node, f"expected NAME = DATA, found {' '.join(w.text for w in words)[:60]!r}")
    return unquote(words[0]), words[2:]


class Stil:

    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        tokens = tokenize(self.text)
        statements, _ = parse_block(tokens, 0, False)
        if not statements or statements[0].keyword != "STIL":
            fail(1, "the file does not begin with STIL")
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = {}
        self.scan_chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = []
        self.forms = {}
        for node in statements[1:]:
            reader = {
                "Header": None, "Ann": None,
                "Signals": self.read_signals, "SignalGroups": self.read_groups,
                "ScanStructures": self.read_scan_structures, "Timing": self.read_timing,
                "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
                "Procedures": self.read_procedures, "MacroDefs": self.read_macros,
                "Pattern": self.read_pattern,
            }
            if node.keyword not in reader:
                fail(node, f"unknown block {node.keyword!r}")
            if reader[node.keyword]:
                reader[node.keyword](node)
        self.check()

    # SIGNALS AND GROUPS
    def read_signals(self, node):
        for statement in node.children or []:
            words = statement.words
            if len(words) != 2 or words[1].text not in ("In", "Out"):
                fail(statement, f"signal {' '.join(w.text for w in words)!r} is not NAME In or NAME Out")
            name = unquote(words[0])
            scan = None
            for attribute in statement.children or []:
                if attribute.keyword not in ("ScanIn", "ScanOut") or len(attribute.words) > 2:
                    fail(attribute, f"unknown signal attribute {attribute.keyword!r}")
                scan = attribute.keyword
            self.signals[name] = (words[1].text, scan)
            self.order.append(name)

    def expand(self, name, where):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        fail(where, f"unknown signal or group {name!r}")

    def read_groups(self, node):
        for statement in node.children or []:
            words = statement.words
            if len(words) != 3 or words[1].text != "=" or words[2].kind != "expr" or statement.children:
                fail(statement, "a signal group is not NAME = 'EXPRESSION'")
            members = []
            for term in words[2].text[1:-1].split("+"):
                term = term.strip()
                if not (term.startswith('"') and term.endswith('"')) or term.count('"') != 2:
                    fail(statement, f"group term {term!r} is not a quoted name")
                members += self.expand(term[1:-1], statement)
            if len(set(members)) != len(members):
                fail(statement, "a signal group names a signal twice")
            self.groups[unquote(words[0])] = members

    def read_scan_structures(self, node):
        for chain in node.children or []:
            if chain.keyword != "ScanChain" or len(chain.words) != 2:
                fail(chain, f"unknown scan structure {chain.keyword!r}")
            fields = {}
            for statement in chain.children or []:
                if statement.keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
                    if len(statement.words) != 2:
                        fail(statement, f"{statement.keyword} takes one value")
                    fields[statement.keyword] = statement.words[1].text.strip('"')
                elif statement.keyword in ("ScanCells", "ScanMasterClock"):
                    continue
                else:
                    fail(statement, f"unknown scan chain statement {statement.keyword!r}")
            if "ScanLength" not in fields or "ScanOut" not in fields or "ScanIn" not in fields:
                fail(chain, "a scan chain without ScanLength, ScanIn or ScanOut")
            if fields["ScanOut"] in self.chains:
                fail(chain, f"two scan chains end at {fields['ScanOut']}")
            self.chains[fields["ScanOut"]] = int(fields["ScanLength"])
            self.scan_chains.append((unquote(chain.words[1]), fields["ScanIn"], fields["ScanOut"]))

    # TIMING
    # Every waveform table must use the bench's one timing: inputs driven at
    # 0 ns, one strobe time and one clock pulse rising inside the period.
    def read_timing(self, node):
        for table in node.children or []:
            if table.keyword != "WaveformTable" or len(table.words) != 2:
                fail(table, f"unknown timing statement {table.keyword!r}")
            name = unquote(table.words[1])
            period = None
            waveforms = {}
            for statement in table.children or []:
                if statement.keyword == "Period" and len(statement.words) == 2:
                    period = self.time(statement.words[1])
                elif statement.keyword == "Waveforms" and not statement.words[1:]:
                    for entry in statement.children or []:
                        self.read_waveform(entry, waveforms)
                else:
                    fail(statement, f"unknown waveform table statement {statement.keyword!r}")
            if period is None:
                fail(table, f"waveform table {name} has no Period")
            self.tables[name] = (period, waveforms)

    def time(self, token):
        match = TIME.match(token.text.strip("'")) if token.kind == "expr" else None
        if match is None or (match.group(2) is None and float(match.group(1)) != 0.0):
            fail(token, f"cannot read the time {token.text!r}")
        return float(match.group(1))

    def read_waveform(self, entry, waveforms):
        if len(entry.words) != 1 or entry.children is None:
            fail(entry, "a waveform entry is not SIGNALS { WFC { EVENTS } }")
        if entry.words[0].kind == "expr":
            names = []
            for term in entry.words[0].text[1:-1].split("+"):
                names += self.expand(term.strip().strip('"'), entry)
        else:
            names = self.expand(unquote(entry.words[0]), entry)
        for shape in entry.children:
            if len(shape.words) != 1 or shape.children is None:
                fail(shape, "a waveform is not WFC { EVENTS }")
            characters = shape.words[0].text
            events = [[] for _ in characters]
            for statement in shape.children:
                if len(statement.words) != 2:
                    fail(statement, "a waveform event is not 'TIME' EVENT")
                at = self.time(statement.words[0])
                choices = statement.words[1].text.split("/")
                if len(choices) not in (1, len(characters)):
                    fail(statement, f"{len(choices)} events for {len(characters)} waveform characters")
                for index in range(len(characters)):
                    events[index].append((at, choices[index if len(choices) > 1 else 0]))
            for name in names:
                for character, timed in zip(characters, events):
                    waveforms.setdefault(name, {})[character] = (timed, shape)

    # PROCEDURES, MACROS AND PATTERNS
    def read_procedures(self, node):
        for procedure in node.children or []:
            if len(procedure.words) != 1 or procedure.children is None:
                fail(procedure, "a procedure is not NAME { STATEMENTS }")
            self.procedures[unquote(procedure.words[0])] = procedure.children

    def read_macros(self, node):
        for macro in node.children or []:
            if len(macro.words) != 1 or macro.children is None:
                fail(macro, "a macro is not NAME { STATEMENTS }")
            self.macros[unquote(macro.words[0])] = macro.children

    def read_pattern(self, node):
        if len(node.words) != 2 or node.children is None:
            fail(node, "a pattern block is not Pattern NAME { STATEMENTS }")
        self.patterns[unquote(node.words[1])] = node.children

    def read_burst(self, node):
        if len(node.words) != 2:
            fail(node, "PatternBurst takes a name")
        listed = []
        for statement in node.children or []:
            if statement.keyword != "PatList" or statement.words[1:]:
                fail(statement, f"unknown burst statement {statement.keyword!r}")
            for entry in statement.children or []:
                if len(entry.words) != 1 or entry.children:
                    fail(entry, "a pattern list entry is not a name")
                listed.append(unquote(entry.words[0]))
        self.bursts[unquote(node.words[1])] = listed

    def read_exec(self, node):
        for statement in node.children or []:
            if statement.keyword != "PatternBurst" or len(statement.words) != 2:
                fail(statement, f"unknown PatternExec statement {statement.keyword!r}")
            self.executed.append(unquote(statement.words[1]))

    def check(self):
        for block in ("Signals", "Timing", "Pattern", "PatternExec"):
            present = {"Signals": self.signals, "Timing": self.tables, "Pattern": self.patterns,
                       "PatternExec": self.executed}[block]
            if not present:
                fail(1, f"no {block} block")
        for group in ("_pi", "_po", "_si", "_so"):
            if group not in self.groups:
                fail(1, f"no signal group {group}")
        scan_out = [name for name in self.order if self.signals[name][1] == "ScanOut"]
        if sorted(scan_out) != sorted(self.groups["_so"]):
            fail(1, "the _so group is not the set of ScanOut signals")
        scan_in = [name for name in self.order if self.signals[name][1] == "ScanIn"]
        if sorted(scan_in) != sorted(self.groups["_si"]):
            fail(1, "the _si group is not the set of ScanIn signals")

        # CHAINS
        # Chain k is the k-th ScanChain block, and _si and _so list the chains'
        # pins in that order. A pin shared with the function is also a member
        # of _pi or _po.
        if self.scan_chains:
            if [chain[1] for chain in self.scan_chains] != self.groups["_si"] or \
                    [chain[2] for chain in self.scan_chains] != self.groups["_so"]:
                fail(1, "the _si and _so groups do not list the scan chains' pins in the chains' order")
        self.chain_of = {name: chain for chain, name in enumerate(self.groups["_so"])}
        timing = set()
        for name, (period, waveforms) in self.tables.items():
            strobes = set()
            rises = set()
            for signal, shapes in waveforms.items():
                if signal not in self.signals:
                    fail(1, f"waveform table {name} times an unknown signal {signal!r}")
                direction = self.signals[signal][0]
                for character, (events, shape) in shapes.items():
                    if any(not 0.0 <= at < period for at, _ in events):
                        fail(shape, f"waveform {character} of {signal} has an event outside the period")
                    if direction == "In":
                        kinds = []
                        for at, event in sorted(events):
                            if not kinds or kinds[-1][1] != event:
                                kinds.append((at, event))
                        form = tuple(event for _, event in kinds)
                        if form not in INPUT_EVENTS or kinds[0][0] != 0.0:
                            fail(shape, f"input waveform {character} of {signal} is {events}, not supported")
                        if form == ("D", "U"):
                            rises.add(kinds[1][0])
                        self.forms[(name, signal, character)] = INPUT_EVENTS[form]
                    else:
                        compares = [(at, event) for at, event in events if event in ("L", "H")]
                        if len(compares) > 1 or any(event not in ("L", "H", "X") for _, event in events):
                            fail(shape, f"output waveform {character} of {signal} is {events}, not supported")
                        for at, _ in compares:
                            strobes.add(at)
                        value = {"L": "0", "H": "1"}[compares[0][1]] if compares else "X"
                        self.forms[(name, signal, character)] = value
            if len(strobes) != 1 or len(rises) != 1:
                fail(1, f"waveform table {name} has strobes at {sorted(strobes)} and clock rises at {sorted(rises)}")
            timing.add((period, strobes.pop(), rises.pop()))
        if len(timing) != 1:
            fail(1, f"the waveform tables differ in timing: {sorted(timing)}")
        self.period, self.strobe, self.rise = timing.pop()
        if not 0.0 < self.strobe < self.rise < self.period:
            fail(1, f"strobe {self.strobe} ns and rise {self.rise} ns do not fit the period {self.period} ns")

    def meaning(self, table, signal, character, where):
        if (table, signal, character) not in self.forms:
            fail(where, f"waveform character {character!r} of {signal} is not in table {table}")
        return self.forms[(table, signal, character)]


# PLAYER
# The statements are run as a tester would, with every input keeping its last
# waveform. An output's expectation persists in STIL as well, so a vector that
# does not assign an output would still compare it: the file is refused where
# a known expectation runs on into such a vector (capture's outputs into the
# shift or reset vectors after it), and where a shift vector compares an
# output that is no chain's scan output. The vectors compare each output only
# where it is assigned. Each vector is handed to the sink with its pattern
# and place: t for the test setup, s<k> for shift cycle k of a load and
# unload, c for the capture procedure, - elsewhere.
class Player:

    def __init__(self, stil, sink):
        self.stil = stil
        self.sink = sink
        self.inputs = [name for name in stil.order if stil.signals[name][0] == "In"]
        self.outputs = [name for name in stil.order if stil.signals[name][0] == "Out"]
        self.in_column = {name: index for index, name in enumerate(self.inputs)}
        self.out_column = {name: index for index, name in enumerate(self.outputs)}
        self.state = ["X"] * len(self.inputs)
        self.expectation = ["X"] * len(self.outputs)
        self.expectation_line = [0] * len(self.outputs)
        self.known = set()
        self.not_scan_out = {column for name, column in self.out_column.items() if name not in stil.chain_of}
        self.table = None
        self.block = -1
        self.pattern_class = {}
        self.shift_length = None
        self.unload_block = False
        self.padding = 0
        self.parsed = {}
        self.meanings = {}

    def run(self):
        for burst in self.stil.executed:
            if burst not in self.stil.bursts:
                fail(1, f"PatternExec names an unknown burst {burst!r}")
            for name in self.stil.bursts[burst]:
                if name not in self.stil.patterns:
                    fail(1, f"burst {burst} names an unknown pattern block {name!r}")
                self.statements(self.stil.patterns[name], {}, None)
        if not self.pattern_class:
            fail(1, "no pattern annotation (Ann {* pattern K CLASS *})")
        if not self.unload_block:
            fail(1, "no final unload (Ann {* unload *} and a load_unload call)")
        return self.block

    def statements(self, nodes, parameters, role, shift=None):
        for node in nodes:
            keyword = node.keyword
            if keyword == "W" or keyword == "WaveformTable":
                name = unquote(node.words[1])
                if name not in self.stil.tables:
                    fail(node, f"unknown waveform table {name!r}")
                self.table = name
            elif keyword == "Ann":
                self.annotation(node)
            elif keyword == "V":
                self.vector(node, parameters, role, shift)
            elif keyword == "C":
                self.vector(node, parameters, role, shift, emit=False)
            elif keyword == "Loop":
                if len(node.words) != 2 or not node.words[1].text.isdigit() or node.children is None:
                    fail(node, "a loop is not Loop N { STATEMENTS }")
                for _ in range(int(node.words[1].text)):
                    self.statements(node.children, parameters, role, shift)
            elif keyword == "Shift":
                if role != "load_unload" or shift is not None:
                    fail(node, "Shift outside a load and unload procedure")
                self.shift(node, parameters)
            elif keyword == "Macro":
                name = unquote(node.words[1])
                if name not in self.stil.macros:
                    fail(node, f"unknown macro {name!r}")
                self.statements(self.stil.macros[name], self.arguments(node), role or "macro")
            elif keyword == "Call":
                name = unquote(node.words[1])
                if name not in self.stil.procedures:
                    fail(node, f"unknown procedure {name!r}")
                body = self.stil.procedures[name]
                has_shift = any(statement.keyword == "Shift" for statement in body)
                try:
                    arguments = self.arguments(node)
                    self.statements(body, arguments, "load_unload" if has_shift else "capture")
                    for argument, (text, used) in arguments.items():
                        if used != len(text):
                            fail(node, f"{used} of the {len(text)} characters passed for {argument} were used")
                except StilError as error:
                    raise StilError(f"{error} (in the call of {name} at line {node.line}, pattern {self.block})")
            else:
                fail(node, f"unknown statement {keyword!r}")

    def wanted(self, block):
        wants = getattr(self.sink, "wants", None)
        return wants is None or wants(block)

    def annotation(self, node):
        text = node.words[-1].text[2:-2].split()
        if text[:1] == ["pattern"]:
            if len(text) != 3 or not text[1].isdigit() or text[2] not in ("chain", "capture", "reset"):
                fail(node, f"cannot read the annotation {' '.join(text)!r}")
            if int(text[1]) != self.block + 1 or self.unload_block:
                fail(node, f"pattern {text[1]} follows pattern {self.block}")
            self.block = int(text[1])
            self.pattern_class[self.block] = text[2]
        elif text == ["unload"]:
            self.block += 1
            self.unload_block = True

    def arguments(self, node):
        arguments = {}
        for statement in node.children or []:
            name, words = assignment(statement)
            self.stil.expand(name, statement)
            arguments[name] = [data_text(words, statement), 0]
        return arguments

    def shift(self, node, parameters):
        lengths = {len(text) for text, _ in parameters.values()}
        if len(lengths) != 1:
            fail(node, f"the load and unload strings differ in length: {sorted(lengths)}")
        length = lengths.pop()
        if self.stil.chains and length != max(self.stil.chains.values()):
            fail(node, f"a load of {length} characters for chains of up to {max(self.stil.chains.values())} cells")
        if self.shift_length is None:
            self.shift_length = length
        elif length != self.shift_length:
            fail(node, f"a load of {length} characters, the first had {self.shift_length}")
        first = 0
        if not self.wanted(self.block):
            # Only the last cycle plays, for the input levels that it leaves.
            first = length - 1
            for entry in parameters.values():
                entry[1] = first
        for cycle in range(first, length):
            self.statements(node.children, parameters, "load_unload", cycle)
        for name, (text, used) in parameters.items():
            if used != length:
                fail(node, f"{used} of {length} characters of {name} were shifted")

    def vector(self, node, parameters, role, shift, emit=True):
        if self.table is None:
            fail(node, "a vector before any W statement")
        expected = ["-"] * len(self.outputs)
        assigned = set()
        for statement, name, signals, text in self.assignments(node):
            if "#" in text or "%" in text:
                text = self.substitute(name, signals, text, parameters, shift, statement)
            if len(text) != len(signals):
                fail(statement, f"{len(text)} characters for the {len(signals)} signals of {name}")
            for signal, character in zip(signals, text):
                key = (self.table, signal, character)
                if key not in self.meanings:
                    self.meanings[key] = self.stil.meaning(self.table, signal, character, statement)
                value = self.meanings[key]
                if signal in self.in_column:
                    self.state[self.in_column[signal]] = value
                else:
                    expected[self.out_column[signal]] = value
                    assigned.add(self.out_column[signal])
        self.persist(node, expected, assigned, role, shift, emit)
        if not emit:
            return
        if role == "load_unload":
            pattern, place = self.block - 1, ("-" if shift is None else f"s{shift}")
            if shift is not None:
                self.mark_padding(expected, shift)
        elif role == "capture":
            pattern, place = self.block, "c"
        elif self.block == -1:
            pattern, place = -1, "t"
        else:
            pattern, place = self.block, "-"
        self.sink.vector("".join(self.state), expected, pattern, place, role, self.block)

    def persist(self, node, expected, assigned, role, shift, cycle):
        carried = self.known - assigned if cycle else set()
        if carried:
            column = min(carried)
            others = f" and {len(carried) - 1} more outputs keep their expectations" if len(carried) > 1 else \
                " keeps its expectation"
            fail(node, f"{self.outputs[column]}{others} of line {self.expectation_line[column]} into a vector that "
                       f"does not assign {'them' if len(carried) > 1 else 'it'}, in {role or 'the pattern'}")
        for column in assigned:
            self.expectation[column] = expected[column]
            self.expectation_line[column] = node.line
            if expected[column] in "01":
                self.known.add(column)
            else:
                self.known.discard(column)
        if cycle and role == "load_unload" and shift is not None and self.known & self.not_scan_out:
            column = min(self.known & self.not_scan_out)
            fail(node, f"a shift vector compares {self.outputs[column]}, which is no chain's scan output, "
                       f"at {self.expectation[column]} (pattern {self.block}, shift {shift})")

    def assignments(self, node):
        """The parsed assignments of a vector, read once for a vector that a loop or shift repeats."""
        parsed = self.parsed.get(id(node))
        if parsed is None:
            parsed = []
            for statement in node.children or []:
                name, words = assignment(statement)
                parsed.append((statement, name, self.stil.expand(name, statement), data_text(words, statement)))
            self.parsed[id(node)] = parsed
        return parsed

    def mark_padding(self, expected, shift):
        """Leave out the unload characters past the end of a shorter chain."""
        for name, length in self.stil.chains.items():
            column = self.out_column.get(name)
            if column is not None and shift >= length and expected[column] == "X":
                expected[column] = "-"
                self.padding += 1

    def substitute(self, name, signals, text, parameters, shift, where):
        if set(text) - {"#"}:
            fail(where, f"data {text!r} mixes parameter marks with waveform characters")
        if name in parameters and shift is None:
            value, used = parameters[name]
            if used:
                fail(where, f"parameter {name} used twice")
            parameters[name][1] = len(value)
            if len(value) != len(signals):
                fail(where, f"{len(value)} characters passed for the {len(signals)} signals of {name}")
            return value
        if len(text) != len(signals):
            fail(where, f"{len(text)} parameter marks for the {len(signals)} signals of {name}")
        characters = []
        for signal in signals:
            if signal not in parameters:
                fail(where, f"no parameter passed for {signal}")
            value, used = parameters[signal]
            if used >= len(value):
                fail(where, f"parameter {signal} is used up")
            characters.append(value[used])
            parameters[signal][1] = used + 1
        return "".join(characters)


# VECTOR FILES
# A run plays the test setup, loads its first pattern with nothing compared,
# and ends with the unload of its last pattern.
class Run:

    def __init__(self, path, first, last, stil, player):
        self.path, self.first, self.last = path, first, last
        self.stil, self.player = stil, player
        self.lines = []
        self.compares = 0
        self.masked = 0

    def vector(self, inputs, expected, pattern, place, role, block):
        if block == -1:
            pass
        elif block < self.first or block > self.last + 1:
            return
        elif block == self.last + 1 and role != "load_unload":
            return
        elif block == self.first and role == "load_unload":
            expected = ["-"] * len(expected)
            pattern = -1
        outputs = "".join(expected)
        self.compares += outputs.count("0") + outputs.count("1")
        if pattern >= 0:
            self.masked += outputs.count("X")
        self.lines.append(f"V {inputs} {outputs} {pattern} {place}\n")

    def write(self, source):
        player = self.player
        with open(self.path, "w") as output:
            output.write(f"# stuck-at vectors of {source}, patterns {self.first} to {self.last}\n")
            output.write(f"timing period {self.stil.period:g} strobe {self.stil.strobe:g} rise {self.stil.rise:g}\n")
            for column, name in enumerate(player.inputs):
                output.write(f"input {column} {name}\n")
            for column, name in enumerate(player.outputs):
                output.write(f"output {column} {name} {self.stil.chain_of.get(name, -1)}\n")
            output.write(f"patterns {self.first} {self.last}\n")
            output.write(f"compares {self.compares}\n")
            output.write(f"masked {self.masked}\n")
            output.write(f"vectors {len(self.lines)}\n")
            output.write("begin\n")
            output.writelines(self.lines)
            output.write("end\n")


class Fanout:
    """Hand each vector to the runs whose patterns its block touches."""

    def __init__(self, runs):
        self.runs = runs
        self.by_block = {}
        for run in runs:
            for block in range(run.first, run.last + 2):
                self.by_block.setdefault(block, []).append(run)

    def wants(self, block):
        return block == -1 or block in self.by_block

    def vector(self, inputs, expected, pattern, place, role, block):
        for run in self.runs if block == -1 else self.by_block.get(block, ()):
            run.vector(inputs, expected, pattern, place, role, block)


def ranges_of(selected, runs):
    """Split the selected patterns into at most `runs` contiguous ranges of similar size."""
    selected = sorted(set(selected))
    pieces = []
    for pattern in selected:
        if pieces and pieces[-1][1] == pattern - 1:
            pieces[-1][1] = pattern
        else:
            pieces.append([pattern, pattern])
    size = max(1, math.ceil(len(selected) / runs))
    ranges = []
    for first, last in pieces:
        while first <= last:
            ranges.append((first, min(last, first + size - 1)))
            first += size
    return ranges


def pattern_classes(stil):
    """Pattern numbers and classes from the annotations alone."""
    classes = {}

    def walk(nodes):
        for node in nodes:
            if node.keyword == "Ann":
                words = node.words[-1].text[2:-2].split()
                if words[:1] == ["pattern"] and len(words) == 3 and words[1].isdigit():
                    classes[int(words[1])] = words[2]
            if node.children:
                walk(node.children)

    for block in stil.patterns.values():
        walk(block)
    return classes


def load(path):
    try:
        stil = Stil(path)
        return stil
    except StilError as error:
        sys.exit(f"stil_vectors: {path}: {error}")


def play(stil, path, sink):
    player = Player(stil, sink)
    try:
        player.run()
    except StilError as error:
        sys.exit(f"stil_vectors: {path}: {error}")
    return player


# COMMANDS
def command_info(args):
    classes = pattern_classes(load(args.stil))
    print(f"patterns {len(classes)}")
    for name in ("chain", "capture", "reset"):
        numbers = [number for number, kind in sorted(classes.items()) if kind == name]
        shown = ",".join(str(number) for number in numbers[:20]) + (",..." if len(numbers) > 20 else "")
        print(f"{name} {len(numbers)} {shown or '-'}")
    return 0


def command_vectors(args):
    stil = load(args.stil)
    classes = pattern_classes(stil)
    patterns = len(classes)
    if sorted(classes) != list(range(patterns)):
        sys.exit(f"stil_vectors: {args.stil}: the patterns are not numbered 0 to {patterns - 1}")
    if args.pattern is not None:
        selected = [args.pattern]
    elif args.each:
        selected = [int(number) for number in args.each.split(",")]
    elif args.subset:
        selected = set(range(min(args.subset, patterns)))
        selected |= {number for number, kind in classes.items() if kind == "reset"}
        selected.add(patterns - 1)
    else:
        selected = range(patterns)
    if max(selected) >= patterns or min(selected) < 0:
        sys.exit(f"stil_vectors: {args.stil} has patterns 0 to {patterns - 1}")
    if args.each:
        ranges = [(number, number) for number in sorted(set(selected))]
    else:
        ranges = ranges_of(selected, args.runs)
    if args.pattern is None:
        os.makedirs(args.output, exist_ok=True)
    runs = []
    player = Player(stil, None)
    for index, (first, last) in enumerate(ranges):
        if args.pattern is not None:
            path = args.output
        elif args.each:
            path = f"{args.output}/pattern_{first}.vec"
        else:
            path = f"{args.output}/run_{index:02d}.vec"
        runs.append(Run(path, first, last, stil, player))
    player.sink = Fanout(runs)
    try:
        player.run()
    except StilError as error:
        sys.exit(f"stil_vectors: {args.stil}: {error}")
    for run in runs:
        run.write(args.stil)
        print(f"{run.path} {run.first} {run.last} {len(run.lines)} {run.compares} {run.masked}")
    return 0


def command_flip(args):
    """Copy the file with the first cared bit of one pattern's unload turned over."""
    stil = load(args.stil)
    tokens = tokenize(stil.text)
    block = -1
    for index, token in enumerate(tokens):
        if token.kind == "ann":
            words = token.text[2:-2].split()
            if words[:1] == ["pattern"]:
                block = int(words[1])
            elif words == ["unload"]:
                block += 1
        if block != args.pattern + 1 or token.kind != "string" or token.text[1:-1] not in stil.chain_of:
            continue
        if index + 1 >= len(tokens) or tokens[index + 1].text != "=":
            continue
        character_index = 0
        for data in tokens[index + 2:]:
            if data.kind != "word":
                break
            if "\\" in data.text:
                sys.exit(f"stil_vectors: line {data.line}: the flip takes no repeat or coded data")
            for position, character in enumerate(data.text):
                if character in "HL":
                    offset = data.offset + position
                    flipped = "L" if character == "H" else "H"
                    with open(args.output, "w") as output:
                        output.write(stil.text[:offset] + flipped + stil.text[offset + 1:])
                    chain = stil.chain_of[token.text[1:-1]]
                    print(f"pattern {args.pattern} bit so{chain}:{character_index} expected {'01'[character == 'H']} "
                          f"written as {flipped} at line {data.line} of {args.output}")
                    return 0
                character_index += 1
    sys.exit(f"stil_vectors: no cared scan-out bit in the unload of pattern {args.pattern}")


def command_plant(args):
    """Copy the file with the reset of the outputs outside the chains taken out of the shift procedure (carry),
    or with one of them compared in its shift vector (shift)."""
    stil = load(args.stil)
    tokens = tokenize(stil.text)
    outputs = [name for name in stil.order if stil.signals[name][0] == "Out" and name not in stil.chain_of]
    if not outputs:
        sys.exit(f"stil_vectors: {args.stil} has no output outside the chains")
    procedures = [name for name, body in stil.procedures.items() if any(node.keyword == "Shift" for node in body)]
    if not procedures:
        sys.exit(f"stil_vectors: {args.stil} has no procedure with a Shift")

    # The tokens of the shift procedure, from its name to its closing brace.
    depth = 0
    first = last = None
    for index, token in enumerate(tokens):
        if token.kind == "string" and depth == 1 and first is None and token.text[1:-1] == procedures[0]:
            first = index
        if token.kind == "punct" and token.text in "{}":
            depth += 1 if token.text == "{" else -1
            if first is not None and depth == 1 and token.text == "}":
                last = index
                break
    if first is None or last is None:
        sys.exit(f"stil_vectors: the procedure {procedures[0]} was not found in {args.stil}")

    if args.kind == "carry":
        # Every assignment of X alone to outputs outside the chains goes.
        spans = []
        index = first
        while index < last:
            token = tokens[index]
            if token.kind == "string" and tokens[index + 1].text == "=":
                end = index + 2
                while tokens[end].text != ";":
                    end += 1
                name = token.text[1:-1]
                members = stil.expand(name, token) if name in stil.signals or name in stil.groups else []
                data = "".join(word.text for word in tokens[index + 2:end])
                if members and set(data) == {"X"} and all(stil.signals[member][0] == "Out" for member in members) \
                        and any(member in outputs for member in members):
                    spans.append((token.offset, tokens[end].offset + 1))
                index = end
            index += 1
        if not spans:
            sys.exit(f"stil_vectors: the procedure {procedures[0]} resets no output outside the chains")
        planted = stil.text
        for start, end in reversed(spans):
            planted = planted[:start] + planted[end:]
        print(f"carry {len(spans)} resets taken out of procedure {procedures[0]} of {args.output}")
    else:
        signal = outputs[0]
        table = next(iter(stil.tables))
        low = [character for (name, output, character), value in stil.forms.items()
               if name == table and output == signal and value == "0"]
        if not low:
            sys.exit(f"stil_vectors: no waveform of {signal} in table {table} compares a 0")
        shift = next(index for index in range(first, last) if tokens[index].text == "Shift")
        vector = next(index for index in range(shift, last) if tokens[index].text == "V")
        closing = next(index for index in range(vector + 2, last) if tokens[index].text == "}")
        offset = tokens[closing].offset
        planted = stil.text[:offset] + f'"{signal}" = {low[0]}; ' + stil.text[offset:]
        print(f"shift {signal} 0 in the shift vector of procedure {procedures[0]} of {args.output}")
    with open(args.output, "w") as output:
        output.write(planted)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tester cycles of a STIL pattern file for the netlist bench.")
    commands = parser.add_subparsers(dest="command", required=True)
    info = commands.add_parser("info", help="print the pattern count and the patterns of each class")
    info.add_argument("stil")
    vectors = commands.add_parser("vectors", help="write vector files")
    vectors.add_argument("stil")
    vectors.add_argument("output", help="a folder for the runs, or a file with --pattern")
    vectors.add_argument("--runs", type=int, default=1, help="split the patterns into this many runs")
    vectors.add_argument("--subset", type=int, help="only the first N patterns, every reset pattern and the last")
    vectors.add_argument("--pattern", type=int, help="one pattern alone, into the file OUTPUT")
    vectors.add_argument("--each", help="a run of each listed pattern alone (comma separated)")
    flip = commands.add_parser("flip", help="copy the file with one expected bit of an unload turned over")
    flip.add_argument("stil")
    flip.add_argument("output")
    flip.add_argument("--pattern", type=int, default=1)
    plant = commands.add_parser("plant", help="copy the file with an output outside the chains kept or compared in shift")
    plant.add_argument("stil")
    plant.add_argument("output")
    plant.add_argument("--kind", choices=("carry", "shift"), default="carry",
                       help="carry: their reset taken out of the shift procedure; shift: one compared in the shift vector")
    args = parser.parse_args()
    commands = {"info": command_info, "vectors": command_vectors, "flip": command_flip, "plant": command_plant}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
