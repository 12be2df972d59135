#!/usr/bin/env python3
# Check outcomes of two testbench runs

import re
import sys

if len(sys.argv) != 3:
    print("usage: compare_checks.py REFERENCE_LOG LOG")
    sys.exit(2)

# Collect the checks and the summary of each run
runs = []
for path in sys.argv[1:]:
    try:
        text = open(path).read().splitlines()
    except OSError:
        print(f"netlist-smoke: FAIL cannot read {path}")
        sys.exit(1)
    checks = [(m.group(1), m.group(2)) for m in
              (re.match(r"^  (ok|FAIL|known) +(.*?)( \(.*\))?$", line) for line in text) if m]
    summary = [line for line in text if re.match(r"^top_tb: \d+ passed, \d+ failed$", line)]
    runs.append((path, checks, summary[-1] if summary else None))

failed = False
for path, checks, summary in runs:
    print(f"netlist-smoke: {path}: {len(checks)} checks, {summary or 'no summary'}")
    if not summary or not summary.endswith(" 0 failed"):
        print(f"netlist-smoke: FAIL {path} did not pass")
        failed = True

# Compare the checks in order, names and outcomes
reference, other = runs[0][1], runs[1][1]
if reference != other:
    failed = True
    print("netlist-smoke: FAIL the outcomes differ")
    for index in range(max(len(reference), len(other))):
        left = reference[index] if index < len(reference) else ("missing", "")
        right = other[index] if index < len(other) else ("missing", "")
        if left != right:
            print(f"  RTL {left[0]:7} {left[1]}")
            print(f"  net {right[0]:7} {right[1]}")

if failed:
    sys.exit(1)
print(f"netlist-smoke: passed, the netlist answers the {len(reference)} checks as the RTL does")
