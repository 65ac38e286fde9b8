#!/usr/bin/env python3

import argparse
import re
import sys

FLOP = "u_core.u_reset.u_bist_sync.stage2"
MACRO_COUNT = 10
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
BIST_ENABLE = re.compile(r"\.A_BIST_EN\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_Q = re.compile(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plant(text):
    flop_nets = []
    for match in INSTANCE.finditer(text):
        if match.group(3).lstrip("\\").startswith(FLOP):
            flop_nets += OUTPUT_Q.findall(match.group(4))
    if len(flop_nets) != 1:
        sys.exit(f"plant_bist_enable: {len(flop_nets)} Q outputs of {FLOP} found, 1 expected")
    flop_net = flop_nets[0].strip()

    # Every macro pin moves to the flop output, ahead of the test_mode gate.
    moved = []

    def ungate(match):
        master, name, pins = match.group(2), match.group(3), match.group(4)
        if not master.startswith("RM_IHPSG13_1P_"):
            return match.group(0)
        found = BIST_ENABLE.findall(pins)
        if len(found) != 1:
            sys.exit(f"plant_bist_enable: {name} has {len(found)} A_BIST_EN connections")
        if found[0].strip() == flop_net:
            sys.exit(f"plant_bist_enable: A_BIST_EN of {name} is already on {flop_net}")
        moved.append((name.lstrip("\\"), found[0].strip()))
        pins = BIST_ENABLE.sub(lambda pin: f".A_BIST_EN({flop_net} )", pins)
        return f"{match.group(1)}{master} {name} ({pins});"

    planted = INSTANCE.sub(ungate, text)
    if len(moved) != MACRO_COUNT:
        sys.exit(f"plant_bist_enable: {len(moved)} SRAM macros found, {MACRO_COUNT} expected")
    return planted, flop_net, moved


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with every SRAM's A_BIST_EN on the ungated BIST enable flop.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as netlist:
        text = netlist.read()
    planted, flop_net, moved = plant(text)
    with open(args.output, "w") as output:
        output.write(planted)
    for name, net in moved:
        print(f"plant_bist_enable: {name}/A_BIST_EN from {net} to {flop_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
