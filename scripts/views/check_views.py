#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import statistics
import sys

READBACK = re.compile(r"^READBACK (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)
NETLIST = re.compile(r"^NETLIST READBACK (\S+) instances (\d+) ports (\d+) supplies ?(.*)$", re.M)
CELL_RISE = re.compile(r"cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.eE+]+)")


def fail(message):
    print(f"VIEWS CHECK FAIL: {message}")
    sys.exit(1)


def timing(args):
    args.modes = args.modes.split()
    report = pathlib.Path(args.report)
    if not report.is_file():
        fail(f"no sign-off report {report}; give SIGNOFF_OUT the run that signed this layout off")
    figures = json.loads(report.read_text()).get("figures", {})
    try:
        signed = {"setup": float(figures["setup_slack_ns"]), "hold": float(figures["hold_slack_ns"])}
    except (KeyError, TypeError, ValueError):
        fail(f"{report} gives no setup_slack_ns and hold_slack_ns")

    # Worst setup over the modes at the slow corner, worst hold at the fast one
    found = {}
    for log in args.logs:
        text = pathlib.Path(log).read_text()
        lines = READBACK.findall(text)
        if len(lines) != 1:
            fail(f"{log} holds {len(lines)} READBACK lines, not one")
        mode, corner, setup, hold = lines[0]
        found[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
    measured = {}
    for side, corner in (("setup", args.slow), ("hold", args.fast)):
        values = [slacks[side] for (mode, name), slacks in found.items() if name == corner]
        if len(values) != len(args.modes):
            fail(f"{side}: {len(values)} of {len(args.modes)} modes read back at {corner}")
        measured[side] = min(values)

    print(f"{'mode':6} {'corner':16} {'setup (ns)':>10} {'hold (ns)':>10}")
    for (mode, corner), slacks in sorted(found.items()):
        print(f"{mode:6} {corner:16} {slacks['setup']:10.4f} {slacks['hold']:10.4f}")
    missed = []
    for side in ("setup", "hold"):
        difference = measured[side] - signed[side]
        print(f"{side}: views {measured[side]:+.4f} ns, sign-off {signed[side]:+.4f} ns, "
              f"difference {difference * 1000:+.1f} ps (tolerance {args.tolerance_ps:g} ps)")
        if abs(difference) * 1000 > args.tolerance_ps:
            missed.append(side)
    if missed:
        fail(f"{' and '.join(missed)} read back from the views differ from {report}")
    print("VIEWS CHECK PASS: timing")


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
    check.add_argument("--report", required=True)
    check.add_argument("--tolerance-ps", type=float, required=True)
    check.add_argument("--slow", required=True)
    check.add_argument("--fast", required=True)
    check.add_argument("--modes", required=True, help="mode names, separated by spaces")
    check.add_argument("logs", nargs="+")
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
