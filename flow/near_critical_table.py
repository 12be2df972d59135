#!/usr/bin/env python3
# Near-critical groups across runs

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description="Merge the near-critical paths of several runs into one table of groups")
parser.add_argument("runs", nargs="+", help="LABEL=near_critical.json")
args = parser.parse_args()


def unit(name):
    parts = re.sub(r"(_TRELLIS_FF_Q|_TRELLIS_FF|_LUT4_Z|_CCU2C|\$|\[).*$", "", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else parts[0]


# Group every path by clock, start unit and end unit
labels = []
groups = collections.defaultdict(dict)
for entry in args.runs:
    if "=" not in entry:
        sys.exit(f"near_critical_table: FAIL {entry} is not LABEL=FILE")
    label, path = entry.split("=", 1)
    labels.append(label)
    for item in json.load(open(path)):
        key = (item["clock"], unit(item["start"]), unit(item["end"]))
        count, slowest, net = groups[key].get(label, (0, 1e9, None))
        longest = max(item["nets"], key=lambda pair: pair[1])
        if item["mhz"] < slowest:
            slowest, net = item["mhz"], (longest[0], longest[1], len(item["nets"]) - 1)
        groups[key][label] = (count + 1, slowest, net)

# Write the groups, slowest first
print("| Clock | From | To | " + " | ".join(labels) + " | Levels | Longest net of the slowest path |")
print("|---|---|---|" + "---|" * len(labels) + "---|---|")
for key, runs in sorted(groups.items(), key=lambda item: min(value[1] for value in item[1].values())):
    cells = []
    for label in labels:
        cells.append(f"{runs[label][1]:.2f} ({runs[label][0]})" if label in runs else "")
    worst = min(runs.values(), key=lambda value: value[1])
    name, delay, levels = worst[2]
    name = name if len(name) < 48 else name[:45] + "..."
    print(f"| {key[0]} | {key[1]} | {key[2]} | " + " | ".join(cells) + f" | {levels} | {delay:.2f} `{name}` |")
