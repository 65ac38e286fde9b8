#!/usr/bin/env python3

import argparse
import re
import sys

SHOWN = 10
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")


def fail(message):
    print(f"compare_def: {message}")
    print("DEF PLACEMENT FAIL")
    sys.exit(1)


# DEF HEADER, ROWS AND COMPONENTS
# Each statement ends with a semicolon, and a component may span lines.
def read_def(path):
    design = {"rows": {}, "components": {}, "declared": None, "die": None, "units": None, "name": None}
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        section = None
        statement = ""
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design["name"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = text.split()[3]
                elif text.startswith("DIEAREA"):
                    design["die"] = " ".join(text.rstrip(";").split()[1:])
                elif text.startswith("ROW "):
                    fields = text.rstrip(";").split()
                    design["rows"][fields[1]] = " ".join(fields[2:])
                elif text.startswith("COMPONENTS "):
                    design["declared"] = int(text.split()[1])
                    section = "components"
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                fail(f"{path}: unexpected component statement '{' '.join(fields[:4])}'")
            name, master = fields[1], fields[2]
            rest = " ".join(fields[3:])
            placement = PLACEMENT.search(rest)
            if placement:
                status, x, y, orientation = placement.groups()
                location = (int(x), int(y))
            elif UNPLACED.search(rest):
                status, location, orientation = "UNPLACED", None, None
            else:
                fail(f"{path}: component {name} has no placement status")
            if name in design["components"]:
                fail(f"{path}: component {name} is listed twice")
            design["components"][name] = (master, status, location, orientation)
        else:
            if section is None:
                fail(f"{path} has no COMPONENTS section")
            fail(f"{path} ends inside its COMPONENTS section")
    for field in ("name", "units", "die"):
        if design[field] is None:
            fail(f"{path} has no {field.upper() if field != 'die' else 'DIEAREA'}")
    if not design["rows"]:
        fail(f"{path} has no rows")
    if design["declared"] != len(design["components"]):
        fail(f"{path} declares {design['declared']} components and lists {len(design['components'])}")
    return design


parser = argparse.ArgumentParser(description="Compare the placement of two DEF files.")
parser.add_argument("before", help="release 1.0's final DEF")
parser.add_argument("after", help="release 1.1's final DEF")
arguments = parser.parse_args()

old = read_def(arguments.before)
new = read_def(arguments.after)
failed = False


def report(label, differences):
    global failed
    print(f"{label}: {len(differences)}")
    for difference in differences[:SHOWN]:
        print(f"    {difference}")
    if len(differences) > SHOWN:
        print(f"    and {len(differences) - SHOWN} more")
    failed = failed or bool(differences)


# DESIGN AND DIE
for field, label in (("name", "design"), ("units", "units per micron"), ("die", "die area")):
    same = old[field] == new[field]
    print(f"{label}: {old[field]} and {new[field]}, {'equal' if same else 'FAIL: different'}")
    failed = failed or not same

# ROWS
print(f"rows: {len(old['rows'])} in 1.0, {len(new['rows'])} in 1.1")
report("rows only in 1.0", sorted(set(old["rows"]) - set(new["rows"])))
report("rows only in 1.1", sorted(set(new["rows"]) - set(old["rows"])))
report("rows changed", [
    f"{name}: {old['rows'][name]} became {new['rows'][name]}"
    for name in sorted(set(old["rows"]) & set(new["rows"]))
    if old["rows"][name] != new["rows"][name]
])

# COMPONENTS
print(f"components: {len(old['components'])} in 1.0, {len(new['components'])} in 1.1")
report("components only in 1.0", sorted(set(old["components"]) - set(new["components"])))
report("components only in 1.1", sorted(set(new["components"]) - set(old["components"])))
common = sorted(set(old["components"]) & set(new["components"]))
for position, label in ((0, "master"), (1, "status"), (2, "location"), (3, "orientation")):
    report(f"components with another {label}", [
        f"{name}: {old['components'][name][position]} became {new['components'][name][position]}"
        for name in common
        if old["components"][name][position] != new["components"][name][position]
    ])

if failed:
    print("DEF PLACEMENT FAIL")
    sys.exit(1)
print(f"DEF PLACEMENT PASS: {len(common)} components and {len(old['rows'])} rows equal")
