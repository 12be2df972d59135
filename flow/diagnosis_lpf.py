#!/usr/bin/env python3
# Diagnosis constraints

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of the constraints with every clock target raised")
parser.add_argument("lpf")
parser.add_argument("output")
parser.add_argument("--raise-percent", type=float, default=10.0)
args = parser.parse_args()

# Scale every FREQUENCY line, and fail on one that does not parse
pattern = re.compile(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHZ\s*;.*)$', re.IGNORECASE)
scale = 1.0 + args.raise_percent / 100.0
raised = 0
lines = []
for number, line in enumerate(open(args.lpf), 1):
    if re.match(r"^\s*FREQUENCY", line, re.IGNORECASE):
        match = pattern.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"diagnosis_lpf: FAIL line {number} does not parse: {line.strip()}")
        line = f"{match.group(1)}{float(match.group(2)) * scale:.4f}{match.group(3)}\n"
        raised += 1
    lines.append(line)

if raised == 0:
    sys.exit("diagnosis_lpf: FAIL no FREQUENCY line found")

# Mark the copy so that it is never taken for the release constraints
with open(args.output, "w") as output:
    output.write(f"# Diagnosis copy of {args.lpf}, every clock target raised by {args.raise_percent:g} %. Not for release.\n")
    output.writelines(lines)
print(f"diagnosis_lpf: {raised} clock targets raised by {args.raise_percent:g} % into {args.output}")
