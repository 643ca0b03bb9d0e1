#!/usr/bin/env python3
# ============================================================================
# power_compare.py    Steady-window power of two releases against a bound
# ============================================================================
"""Usage: power_compare.py BEFORE.json AFTER.json SHARE

Reads power_mw and workload_ns from two sign-off reports of the power check
over the same window, and exits 1 unless AFTER is at most SHARE of BEFORE.
"""

import json
import sys


def figures(path):
    try:
        report = json.load(open(path))
        power = report["checks"]["power"]["status"]
        values = report["figures"]
        return power, float(values["power_mw"]), float(values["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"power compare: cannot read {path} ({error})")
        print("POWER COMPARE FAIL")
        sys.exit(1)


if len(sys.argv) != 4:
    print(__doc__.strip())
    sys.exit(2)

before_status, before, before_ns = figures(sys.argv[1])
after_status, after, after_ns = figures(sys.argv[2])
share = float(sys.argv[3])

print(f"before {before:.3f} mW over {before_ns:.0f} ns (power check {before_status})")
print(f"after  {after:.3f} mW over {after_ns:.0f} ns (power check {after_status})")
print(f"ratio  {after / before:.4f}, bound {share:.4f} ({share * before:.3f} mW)")

faults = []
if before_status != "pass" or after_status != "pass":
    faults.append("a power check did not pass")
# A release that changes the scheduler moves the first egress sample, and so
# the window's start, by a few cycles (release 1.6: 14 cycles in 408,835).
if abs(before_ns - after_ns) > 0.001 * before_ns:
    faults.append("the windows differ in length by more than 0.1%")
if after > share * before:
    faults.append(f"{after:.3f} mW is over {share:.2%} of {before:.3f} mW")
if faults:
    for fault in faults:
        print(f"power compare: {fault}")
    print("POWER COMPARE FAIL")
    sys.exit(1)
print("power compare: PASS")
