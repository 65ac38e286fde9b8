#!/usr/bin/env python3
"""IR drop at 1.25 times the workload power, against 2% of the supply.

Reads the sign-off report (report.json) of a whole run. The grid is linear,
so the drop scales with the current drawn: the measured drop at the
workload's activity times 1.25. Exits 1 on a miss and 2 when the figure is
absent or unreadable; an absent figure is never taken as a pass.
"""
import json
import sys

SCALE = 1.25
LIMIT_PCT = 2.0


def main(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        drop = float(figures["ir_drop_pct"])
        power = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"IR FAIL: no ir_drop_pct or power_mw in {path}: {error}")
        return 2
    scaled = drop * SCALE
    verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
    print(f"IR {verdict}: {drop:.3f}% at {power:.2f} mW; {scaled:.3f}% at "
          f"{SCALE} x ({power * SCALE:.2f} mW), limit {LIMIT_PCT}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: ir_scaled.py REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
