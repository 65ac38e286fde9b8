#!/usr/bin/env python3
import re
import sys

# Two kinds of timing check are taken out of the copy for the drift run.
# A synchronizer's first stage samples a signal of the other clock, so its
# checks are bound to fail, and a flop that turns X on them would hide what
# the run is for: its whole TIMINGCHECK block goes, and it takes the old or
# the new value. The cell models check the scan data input whatever the scan
# enable, and a scan predecessor on the other clock would turn a functional
# flop X although scan_en is held low: every SCD row goes.
INSTANCE = re.compile(r"^\s*\(INSTANCE (.*)\)\s*$")
SCAN_DATA_ROW = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SCD\) .*\)\s*$")

if len(sys.argv) != 4:
    sys.exit("usage: sdf_drift.py INPUT_SDF OUTPUT_SDF FIRST_STAGE_REGEX")
first_stage = re.compile(sys.argv[3])

freed = []
scan_rows = 0
instance = ""
skipping = False
depth = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if skipping:
            depth += line.count("(") - line.count(")")
            skipping = depth > 0
            continue
        match = INSTANCE.match(line)
        if match:
            instance = match.group(1).replace("\\", "")
        if line.strip().startswith("(TIMINGCHECK") and first_stage.fullmatch(instance):
            freed.append(instance)
            depth = line.count("(") - line.count(")")
            skipping = depth > 0
            continue
        if SCAN_DATA_ROW.match(line):
            scan_rows += 1
            continue
        target.write(line)

if not freed or not scan_rows:
    sys.exit(f"sdf_drift: {len(freed)} first stages match {sys.argv[3]} and {scan_rows} SCD rows in {sys.argv[1]}")
for name in freed:
    print(f"sdf_drift: no timing checks on {name}")
print(f"sdf_drift: {scan_rows} SCD rows left out")
