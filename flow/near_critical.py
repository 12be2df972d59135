#!/usr/bin/env python3
# Near-critical paths of a routed run

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description="List every same-clock path of a routed run within a margin of its clock target")
parser.add_argument("run", help="run folder with report.json")
parser.add_argument("--dump", required=True, help="routed netlist dump with net delays (flow/crossings_dump.py)")
parser.add_argument("--lpf", required=True, help="constraints with the release clock targets")
parser.add_argument("--grade", required=True, choices=["6", "7", "8"], help="speed grade of the run")
parser.add_argument("--trellis", default="/usr/local/share/trellis/database", help="Trellis database")
parser.add_argument("--margin", type=float, default=10.0, help="per cent above each target")
parser.add_argument("--calibrate", nargs="*", default=[], help="further reports of the same netlist and grade for cell delays")
parser.add_argument("--paths", help="write every path found here as JSON")
parser.add_argument("--groups", help="write the paths grouped by clock and units as a Markdown table here")
parser.add_argument("--tolerance", type=float, default=0.02, help="ns allowed between the report and this analysis")
args = parser.parse_args()


def fail(message):
    sys.exit(f"near_critical: FAIL {message}")


def port_class(port):
    return re.sub(r"[0-9]+$", "", port)


print(f"near_critical: loading {args.dump}")
dump = json.load(open(args.dump))
cells = dump["cells"]
nets = dump["nets"]
report = json.load(open(f"{args.run}/report.json"))
if "critical_paths" not in report or "fmax" not in report:
    fail(f"{args.run}/report.json has no critical_paths or fmax section")

# Read the release clock targets
targets = {}
for line in open(args.lpf):
    match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', line, re.IGNORECASE)
    if match:
        targets[match.group(1)] = float(match.group(2))
if not targets:
    fail(f"no FREQUENCY NET line in {args.lpf}")


def clock_name(net):
    name = net.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def cell_kind(name):
    cell = cells[name]
    mode = cell["params"].get("MODE", "")
    if mode == "CCU2":
        mode += name[-1]
    return cell["type"], mode


# Learn cell arcs, clock-to-out and setup times from the reports' paths
arcs, clock_to_out, setup = {}, {}, {}
unknown_cells = 0
for path_report in [f"{args.run}/report.json"] + args.calibrate:
    for path in json.load(open(path_report))["critical_paths"]:
        for step in path["path"]:
            cell = step["from"]["cell"]
            if cell not in cells:
                unknown_cells += 1
                continue
            kind = cell_kind(cell)
            if step["type"] == "logic":
                key = kind + (port_class(step["from"]["port"]), port_class(step["to"]["port"]))
                arcs[key] = max(arcs.get(key, 0.0), step["delay"])
            elif step["type"] == "clk-to-q":
                key = kind + (port_class(step["from"]["port"]),)
                clock_to_out[key] = max(clock_to_out.get(key, 0.0), step["delay"])
            elif step["type"] == "setup":
                key = kind + (port_class(step["to"]["port"]),)
                setup[key] = max(setup.get(key, 0.0), step["delay"])
print(f"near_critical: {len(arcs)} cell arcs, {len(clock_to_out)} clock-to-out and {len(setup)} setup times learnt"
      f"{f', {unknown_cells} report cells not in the dump' if unknown_cells else ''}")

# Describe the timing of each cell type
COMBINATIONAL = {
    ("TRELLIS_COMB", ""): {"F": ["A", "B", "C", "D"]},
    ("TRELLIS_COMB", "LOGIC"): {"F": ["A", "B", "C", "D"]},
    ("TRELLIS_COMB", "CCU20"): {"F": ["A", "B", "C", "D", "FCI"], "FCO": ["A", "B", "C", "D", "FCI"]},
    ("TRELLIS_COMB", "CCU21"): {"F": ["A", "B", "C", "D", "FCI"], "FCO": ["A", "B", "C", "D", "FCI"]},
    ("TRELLIS_COMB", "DPRAM"): {"F": ["A", "B", "C", "D"]},
    ("TRELLIS_RAMW", ""): {"WADO": ["A", "B", "C", "D"], "WDO": ["A", "B", "C", "D"]},
    ("MULT18X18D", ""): {"P": ["A", "B", "SIGNEDA", "SIGNEDB"]},
}
SEQUENTIAL_CLOCK = {"TRELLIS_FF": "CLK", "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}
fallback_arc = collections.defaultdict(float)
for key, delay in arcs.items():
    fallback_arc[key[:2] + (key[3],)] = max(fallback_arc[key[:2] + (key[3],)], delay)

# Take arcs that no report shows from the Trellis timing database, slow values
try:
    database = json.load(open(f"{args.trellis}/ECP5/timing/speed_{args.grade}/cells.json"))
except OSError as error:
    fail(f"cannot read the Trellis timing database: {error}")


def database_arc(cell, source, sink):
    for entry in database.get(cell, []):
        if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            return max(entry["rising"] + entry["falling"]) / 1000.0
    fail(f"the Trellis timing database has no {cell} {source} to {sink} arc")


DATABASE_ARCS = {
    ("MULT18X18D", "", "A", "P"): database_arc("MULT18X18D:REGS=NONE", "A", "P"),
    ("MULT18X18D", "", "B", "P"): database_arc("MULT18X18D:REGS=NONE", "B", "P"),
    ("MULT18X18D", "", "SIGNEDA", "P"): database_arc("MULT18X18D:REGS=NONE", "SIGNEDA", "P"),
    ("MULT18X18D", "", "SIGNEDB", "P"): database_arc("MULT18X18D:REGS=NONE", "SIGNEDB", "P"),
    ("TRELLIS_RAMW", "", "*", "*"): database_arc("SRAMWB", "A0", "WADO3"),
    ("TRELLIS_COMB", "DPRAM", "*", "F"): database_arc("SDPRAME", "RAD0", "F0"),
    ("TRELLIS_COMB", "CCU20", "*", "F"): database_arc("SCCU2C", "A0", "F0"),
    ("TRELLIS_COMB", "CCU21", "*", "F"): database_arc("SCCU2C", "A1", "F1"),
}
estimated = collections.Counter()


def arc_delay(kind, source, sink):
    key = kind + (port_class(source), port_class(sink))
    if key in arcs:
        return arcs[key]
    estimated[kind + (port_class(source), port_class(sink))] += 1
    for pattern in (kind + (port_class(source), port_class(sink)), kind + ("*", port_class(sink)), kind + ("*", "*")):
        if pattern in DATABASE_ARCS:
            return DATABASE_ARCS[pattern]
    if kind + (port_class(sink),) not in fallback_arc:
        fail(f"no delay known for {' '.join(kind)} {source} to {sink}")
    return fallback_arc[kind + (port_class(sink),)]


def clock_of(name, port):
    cell = cells[name]
    ports = cell["ports"]
    if cell["type"] == "DP16KD":
        return ports.get("CLKA" if port_class(port) in ("DOA", "ADA", "DIA", "CEA", "WEA", "OCEA", "RSTA", "CSA") else "CLKB")
    if cell["type"] == "TRELLIS_COMB" and cell["params"].get("MODE") == "DPRAM":
        return ports.get("WCK") if port_class(port) in ("WAD", "WD", "WRE") else None
    if cell["type"] in SEQUENTIAL_CLOCK:
        return ports.get(SEQUENTIAL_CLOCK[cell["type"]])
    return None


CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "CLKI"}

# Find the drivers and loads of every net
driver_of = {}
for name, net in nets.items():
    if net["driver"] is not None:
        driver_of[name] = tuple(net["driver"])

# Give every start point its clock and clock-to-out time
arrival = {}
back = {}
for net, (name, port) in driver_of.items():
    if cell_kind(name) in COMBINATIONAL:
        continue
    clock = clock_of(name, port)
    if clock is None:
        continue
    arrival[(name, port)] = {clock: clock_to_out.get(cell_kind(name) + (port_class(port),), 0.0)}
    back[(name, port)] = {clock: None}
print(f"near_critical: {len(arrival)} start points")

# Propagate arrival times through the combinational cells in topological order
loads = collections.defaultdict(list)
for name, net in nets.items():
    for user_cell, user_port, delay in net["users"]:
        loads[name].append((user_cell, user_port, delay))

pending = {}
ready = collections.deque()
for name, cell in cells.items():
    kind = cell_kind(name)
    if kind not in COMBINATIONAL:
        continue
    inputs = [port for port, net in cell["ports"].items()
              if any(port_class(port) in sources for sources in COMBINATIONAL[kind].values()) and net in driver_of]
    pending[name] = len(inputs)
    if not inputs:
        ready.append(name)
input_arrival = {}


def deliver(net):
    source = driver_of[net]
    times = arrival.get(source)
    for user_cell, user_port, delay in loads[net]:
        if delay is None:
            fail(f"net {net} has no routed delay")
        if times:
            slot = input_arrival.setdefault((user_cell, user_port), {})
            for clock, time in times.items():
                if time + delay > slot.get(clock, (-1.0,))[0]:
                    slot[clock] = (time + delay, net, source)
        if user_cell in pending and any(port_class(user_port) in sources for sources in COMBINATIONAL[cell_kind(user_cell)].values()):
            pending[user_cell] -= 1
            if pending[user_cell] == 0:
                ready.append(user_cell)


for net, (name, port) in driver_of.items():
    if cell_kind(name) not in COMBINATIONAL:
        deliver(net)

done = 0
while ready:
    name = ready.popleft()
    done += 1
    kind = cell_kind(name)
    for output, sources in COMBINATIONAL[kind].items():
        for port, net in cells[name]["ports"].items():
            if port_class(port) != output or driver_of.get(net) != (name, port):
                continue
            times, origin = {}, {}
            for source_port in cells[name]["ports"]:
                if port_class(source_port) not in sources:
                    continue
                for clock, (time, in_net, in_source) in input_arrival.get((name, source_port), {}).items():
                    total = time + arc_delay(kind, source_port, port)
                    if total > times.get(clock, -1.0):
                        times[clock] = total
                        origin[clock] = (name, source_port)
            if times:
                arrival[(name, port)] = times
                back[(name, port)] = origin
            deliver(net)
stuck = [name for name, count in pending.items() if count > 0]
if stuck:
    fail(f"{len(stuck)} combinational cells never became ready (a loop through {stuck[0]})")
print(f"near_critical: {done} combinational cells timed")


# Trace a path back from an end point
def trace(end, clock):
    steps = []
    time, net, source = input_arrival[end][clock]
    steps.append((net, source, end))
    while True:
        origin = back.get(source, {}).get(clock)
        if origin is None:
            break
        time, net, previous = input_arrival[origin][clock]
        steps.append((net, previous, origin))
        source = previous
    steps.reverse()
    return source, steps


# Collect the end points of each clock
paths = []
for (name, port), times in input_arrival.items():
    kind = cell_kind(name)
    if kind in COMBINATIONAL and any(port_class(port) in sources for sources in COMBINATIONAL[kind].values()):
        continue
    if port in CLOCK_PORTS:
        continue
    clock = clock_of(name, port)
    if clock is None or clock not in times:
        continue
    total = times[clock][0] + setup.get(kind + (port_class(port),), 0.0)
    paths.append((total, clock, name, port))
print(f"near_critical: {len(paths)} same-clock end points")

# Check the analysis against the report's worst path of each clock
checked = 0
for path in report["critical_paths"]:
    if path["from"] != path["to"] or not path["from"].startswith("posedge"):
        continue
    clock = path["from"].split(" ", 1)[1]
    reported = sum(step["delay"] for step in path["path"])
    found = max((total for total, end_clock, _, _ in paths if end_clock == clock), default=None)
    if found is None:
        fail(f"no end point of {clock} found")
    if abs(found - reported) > args.tolerance:
        fail(f"worst {clock} path {found:.3f} ns here against {reported:.3f} ns in the report")
    print(f"near_critical: {clock_name(clock)} worst path {found:.3f} ns, report {reported:.3f} ns")
    checked += 1
if checked == 0:
    fail("the report has no same-clock path to check against")
for key, delay in sorted(arcs.items()):
    print(f"near_critical: arc {' '.join(key)} {delay:.3f} ns")
for key, count in sorted(estimated.items()):
    print(f"near_critical: estimated arc {' '.join(key)} used {count} times")
if estimated:
    print(f"near_critical: {sum(estimated.values())} arcs of {len(estimated)} kinds not seen in any report, "
          f"taken from the Trellis timing database or at the worst arc of their output")

# Keep every path inside the margin of its release target
inside = []
for total, clock, name, port in sorted(paths, reverse=True):
    target = targets.get(clock_name(clock))
    if target is None:
        continue
    if total > 1000.0 / (target * (1 + args.margin / 100.0)):
        start, steps = trace((name, port), clock)
        inside.append({"clock": clock_name(clock), "target_mhz": target, "delay_ns": round(total, 3),
                       "mhz": round(1000.0 / total, 2), "start": start[0], "end": name, "end_port": port,
                       "nets": [[net, round(next(d for c, p, d in loads[net] if (c, p) == to), 3)] for net, _, to in steps]})
missing = sorted(set(clock_name(c) for _, c, _, _ in paths) - set(targets))
if missing:
    print(f"near_critical: clocks without a target, left out: {', '.join(missing)}")
by_clock = collections.Counter(path["clock"] for path in inside)
for clock, target in sorted(targets.items()):
    print(f"near_critical: {clock} ({target:g} MHz): {by_clock.get(clock, 0)} end points slower than {target * (1 + args.margin / 100):.2f} MHz")
if args.paths:
    json.dump(inside, open(args.paths, "w"), indent=1)
    print(f"near_critical: {len(inside)} paths written to {args.paths}")


# Group the paths by clock, start unit and end unit
def unit(name):
    parts = re.sub(r"(_TRELLIS_FF_Q|_LUT4_Z|_CCU2C|\$).*$", "", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else parts[0]


if args.groups:
    groups = collections.defaultdict(list)
    for path in inside:
        groups[(path["clock"], unit(path["start"]), unit(path["end"]))].append(path)
    with open(args.groups, "w") as table:
        table.write("| Clock | From | To | End points | Slowest (MHz) | Logic levels | Longest net (ns) |\n")
        table.write("|---|---|---|---|---|---|---|\n")
        for (clock, start, end), members in sorted(groups.items(), key=lambda item: min(p["mhz"] for p in item[1])):
            worst = min(members, key=lambda p: p["mhz"])
            net, delay = max(worst["nets"], key=lambda entry: entry[1])
            table.write(f"| {clock} | {start} | {end} | {len(members)} | {worst['mhz']:.2f} | {len(worst['nets']) - 1} "
                        f"| {delay:.2f} `{net}` |\n")
    print(f"near_critical: {len(groups)} groups written to {args.groups}")
