#!/usr/bin/env python3

import argparse
import hashlib
import json
import pathlib
import re
import statistics
import sys

READBACK = re.compile(r"^READBACK (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)
LIBERTY = re.compile(r"^READBACK LIBERTY (\S+)$", re.M)
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers", re.M)
NETLIST = re.compile(r"^NETLIST READBACK (\S+) instances (\d+) ports (\d+) supplies ?(.*)$", re.M)
CELL_RISE = re.compile(r"cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.eE+]+)")


def fail(message):
    print(f"VIEWS CHECK FAIL: {message}")
    sys.exit(1)


def readbacks(logs):
    """Slack and Liberty files of each readback log, by mode and corner."""
    found = {}
    for log in logs:
        text = pathlib.Path(log).read_text()
        lines = READBACK.findall(text)
        if len(lines) != 1:
            fail(f"{log} holds {len(lines)} READBACK lines, not one")
        partial = PARTIAL.search(text)
        if not partial or int(partial.group(1)):
            fail(f"{log}: some driver's net is only partly annotated, or the count is missing")
        mode, corner, setup, hold = lines[0]
        libraries = {pathlib.Path(path).resolve() for path in LIBERTY.findall(text)}
        found[(mode, corner)] = {"setup": float(setup), "hold": float(hold), "liberty": libraries}
    return found


def compare(title, found, reference, tolerance_ps):
    """Print each figure beside its reference and return those that miss."""
    if set(found) != set(reference):
        fail(f"{title}: readbacks of {sorted(found)} against figures of {sorted(reference)}")
    print(title)
    print(f"{'mode':6} {'corner':16} {'check':6} {'views (ns)':>10} {'run (ns)':>10} {'difference (ps)':>16}")
    missed = []
    for (mode, corner), expected in sorted(reference.items()):
        for side in ("setup", "hold"):
            measured = found[(mode, corner)][side]
            difference = (measured - expected[side]) * 1000
            print(f"{mode:6} {corner:16} {side:6} {measured:10.4f} {expected[side]:10.4f} {difference:+16.1f}")
            if abs(difference) > tolerance_ps:
                missed.append(f"{side} of {mode} at {corner}")
    return missed


def fill_timing_figures(pairs, database):
    """Read make fill-timing's records, given as VIEW_CORNER=FILE."""
    digest = hashlib.sha256(pathlib.Path(database).read_bytes()).hexdigest()
    reference = {}
    libraries = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        record = pathlib.Path(path)
        if not record.is_file():
            fail(f"no fill-timing record {record}; run make fill-timing on this layout first")
        text = record.read_text()
        found = re.search(r"^database \S+ sha256 (\w+)$", text, re.M)
        if not found or found.group(1) != digest:
            fail(f"{record} was written for another database than {database}")
        fill = re.search(r"^fill (\d+)$", text, re.M)
        if not fill or int(fill.group(1)) == 0:
            fail(f"{record} was timed without metal fill")
        slacks = re.findall(r"^slack (\S+) \S+ setup (\S+) hold (\S+)$", text, re.M)
        if not slacks:
            fail(f"{record} gives no slack")
        for mode, setup, hold in slacks:
            reference[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
        libraries[corner] = {pathlib.Path(path).resolve() for path in re.findall(r"^liberty (\S+)$", text, re.M)}
    return reference, libraries


def signoff_figures(path, definition, corners, modes):
    """Read the sign-off report, which must have timed this DEF."""
    report = pathlib.Path(path)
    if not report.is_file():
        fail(f"no sign-off report {report}; give SIGNOFF_OUT the run that signed this layout off")
    data = json.loads(report.read_text())
    digest = hashlib.sha256(pathlib.Path(definition).read_bytes()).hexdigest()
    read = {name: value for name, value in data.get("inputs", {}).items() if name.endswith(".def")}
    if digest not in read.values():
        fail(f"{report} timed another DEF than {definition} as it stands")
    figures = data.get("figures", {})
    reference = {}
    for corner in corners:
        for mode in modes:
            try:
                reference[(mode, corner)] = {side: float(figures[f"{side}_slack_{mode}_{corner}_ns"]) for side in ("setup", "hold")}
            except (KeyError, TypeError, ValueError):
                fail(f"{report} gives no setup and hold slack of mode {mode} at {corner}")
    return reference


def timing(args):
    modes = args.modes.split()
    missed = []

    # Hand-off SPEF against make fill-timing, with the Liberty files that it read
    filled = readbacks(args.filled)
    reference, libraries = fill_timing_figures(args.fill_timing, args.database)
    for (mode, corner), figures in filled.items():
        if figures["liberty"] != libraries.get(corner):
            fail(f"the readback of mode {mode} at {corner} read other Liberty files than fill-timing")
    if {mode for mode, _ in filled} != set(modes):
        fail(f"the hand-off SPEF was read back in modes {sorted({mode for mode, _ in filled})}, not {modes}")
    missed += compare("pienza_stw_CORNER.spef against make fill-timing", filled, reference, args.tolerance_ps)
    print()

    # Sign-off extraction against the sign-off report
    signed = readbacks(args.signoff)
    corners = sorted({corner for _, corner in signed})
    reference = signoff_figures(args.report, args.definition, corners, modes)
    missed += compare("pienza_stw_CORNER_signoff_extraction.spef against sign-off", signed, reference, args.tolerance_ps)

    if missed:
        fail(f"more than {args.tolerance_ps:g} ps from the run that the view matches: {', '.join(missed)}")
    print(f"VIEWS CHECK PASS: timing, {len(filled) + len(signed)} readbacks within {args.tolerance_ps:g} ps")


def liberty(args):
    # Corners are given from slow to fast; each model's typical clock-to-output
    # delay must fall strictly along them.
    medians = []
    for path in args.models:
        starts = [float(value) for value in CELL_RISE.findall(pathlib.Path(path).read_text())]
        if not starts:
            fail(f"no cell_rise table in {path}")
        medians.append(statistics.median(starts))
        print(f"{path}: median of {len(starts)} cell_rise entries {medians[-1]:.4f} ns")
    for slower, faster, path in zip(medians, medians[1:], args.models[1:]):
        if faster >= slower:
            fail(f"{path} is not faster than the corner before it ({faster:.4f} against {slower:.4f} ns)")
    print("VIEWS CHECK PASS: liberty corners")


def netlists(args):
    found = {}
    for log in (args.plain, args.supply):
        text = pathlib.Path(log).read_text()
        lines = NETLIST.findall(text)
        if len(lines) != 1:
            fail(f"{log} holds {len(lines)} NETLIST READBACK lines, not one")
        name, instances, ports, supplies = lines[0]
        found[log] = (int(instances), int(ports), supplies.split())
        print(f"{name}: {instances} instances, {ports} ports, supplies {supplies or 'none'}")
    plain, supply = found[args.plain], found[args.supply]
    if plain[2] or sorted(supply[2]) != ["IOVDD", "IOVSS", "VDD", "VSS"]:
        fail("the plain netlist must have no supply port and the supply netlist VDD, VSS, IOVDD and IOVSS")
    if plain[0] != supply[0] or supply[1] != plain[1] + 4 or plain[0] == 0:
        fail("the two netlists differ in instances or in ports other than the supplies")
    print("VIEWS CHECK PASS: netlists")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("timing")
    check.add_argument("--tolerance-ps", type=float, required=True)
    check.add_argument("--modes", required=True, help="mode names, separated by spaces")
    check.add_argument("--fill-timing", action="append", required=True, metavar="CORNER=RECORD",
                       help="make fill-timing's record of a corner, under the views' corner name")
    check.add_argument("--database", required=True, help="the final database that the views come from")
    check.add_argument("--report", required=True, help="the sign-off report")
    check.add_argument("--def", dest="definition", required=True, help="the final DEF that sign-off timed")
    check.add_argument("--filled", nargs="+", required=True, help="readbacks of the hand-off SPEF")
    check.add_argument("--signoff", nargs="+", required=True, help="readbacks of the sign-off extraction")
    check.set_defaults(run=timing)
    check = commands.add_parser("liberty")
    check.add_argument("models", nargs="+")
    check.set_defaults(run=liberty)
    check = commands.add_parser("netlists")
    check.add_argument("plain")
    check.add_argument("supply")
    check.set_defaults(run=netlists)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
