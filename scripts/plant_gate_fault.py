#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import sys

GATE = re.compile(r"\bclock_gate\s+(\w+)\s*\((.*?)\);", re.S)
ENABLE = re.compile(r"\.enable\s*\((.*?)\)(\s*,)", re.S)


def gate_names(text):
    return {match.group(1) for match in GATE.finditer(text)}


def main():
    parser = argparse.ArgumentParser(
        description="Copy an RTL tree with the enable of its first clock gate that the older tree lacks inverted.")
    parser.add_argument("older")
    parser.add_argument("newer")
    parser.add_argument("output")
    args = parser.parse_args()
    older, newer, output = (pathlib.Path(name) for name in (args.older, args.newer, args.output))

    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(newer, output)

    # First gate, by file and position, that is new in the newer tree
    for path in sorted(output.glob("*.v")):
        text = path.read_text()
        before = older / path.name
        known = gate_names(before.read_text()) if before.exists() else set()
        for match in GATE.finditer(text):
            if match.group(1) in known:
                continue
            pins = match.group(2)
            enables = ENABLE.findall(pins)
            if len(enables) != 1:
                sys.exit(f"plant_gate_fault: {path.name} {match.group(1)} has {len(enables)} enable connections")
            condition = enables[0][0].strip()
            pins = ENABLE.sub(lambda pin: f".enable      (!({condition})){pin.group(2)}", pins)
            start, end = match.span(2)
            path.write_text(text[:start] + pins + text[end:])
            print(f"plant_gate_fault: {path.name} {match.group(1)}: enable {condition} inverted")
            return 0

    sys.exit(f"plant_gate_fault: {newer} has no clock gate that {older} lacks")


if __name__ == "__main__":
    sys.exit(main())
