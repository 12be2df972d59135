#!/usr/bin/env python3
# Line coverage per RTL file

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("info")
parser.add_argument("--root", default="rtl/")
parser.add_argument("--threshold", type=float, default=90.0)
parser.add_argument("--table", help="write the per-file table here")
arguments = parser.parse_args()

if not os.path.exists(arguments.info):
    print(f"coverage: FAIL no coverage file {arguments.info}")
    sys.exit(1)

# Collect the hit count of every line. A line is covered when any point on
# it was reached in any instance.
lines = {}
source = None
for text in open(arguments.info):
    text = text.strip()
    if text.startswith("SF:"):
        source = os.path.relpath(text[3:])
        lines.setdefault(source, {})
    elif text.startswith("DA:") and source is not None:
        number, count = text[3:].split(",")[:2]
        hits = lines[source]
        hits[int(number)] = max(hits.get(int(number), 0), int(count))
    elif text == "end_of_record":
        source = None

# Count only the files under the root, so the testbench and primitive models
# fall out
counted = {name: hits for name, hits in lines.items() if name.startswith(arguments.root)}
excluded = sorted(name for name in lines if not name.startswith(arguments.root))
if not counted:
    print(f"coverage: FAIL no file under {arguments.root} in {arguments.info}")
    sys.exit(1)

# Rank the files from the least covered
rows = []
for name, hits in counted.items():
    covered = sum(1 for count in hits.values() if count > 0)
    rows.append((100.0 * covered / len(hits), name, covered, len(hits)))
rows.sort()
total_covered = sum(row[2] for row in rows)
total_lines = sum(row[3] for row in rows)
total = 100.0 * total_covered / total_lines

table = ["| File | Lines | Covered | Coverage |", "|---|---|---|---|"]
for percent, name, covered, count in rows:
    table.append(f"| {name} | {count} | {covered} | {percent:.1f} % |")
table.append(f"| total {arguments.root} | {total_lines} | {total_covered} | {total:.1f} % |")
print("\n".join(table))
if arguments.table:
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(table) + "\n")

print(f"coverage: excluded {len(excluded)} files outside {arguments.root}: {' '.join(excluded)}")
print("coverage: ten least covered files:")
for percent, name, covered, count in rows[:10]:
    print(f"  {percent:5.1f} %  {name} ({count - covered} of {count} lines missed)")

if total < arguments.threshold:
    print(f"coverage: FAIL {total:.2f} % of {total_lines} lines in {arguments.root}, "
          f"below {arguments.threshold:.1f} %")
    sys.exit(1)
print(f"coverage: passed, {total:.2f} % of {total_lines} lines in {arguments.root}, "
      f"threshold {arguments.threshold:.1f} %")
