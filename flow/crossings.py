#!/usr/bin/env python3
# Clock crossing check

import argparse
import fnmatch
import json
import re
import sys
import traceback
from collections import defaultdict

# Project names of the clock roots, as they appear behind the global buffers
CLOCK_NAMES = {
    "clk_sample": "clk_sample",
    "clk_sdram": "clk_sdram",
    "clk_sdram_shifted": "clk_sdram_shifted",
    "clk_usb": "clk_usb",
    "audio_clk$TRELLIS_IO_IN": "clk_audio",
    "adc_left.clk_adc": "clk_adc_left",
    "adc_right.clk_adc": "clk_adc_right",
}

CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
CLOCK_CELLS = ("DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "USRMCLK")
FF_DATA_PORTS = ("DI", "M")
FIRST_STAGE = re.compile(r"\.stage\[0\](_TRELLIS_FF|\[)")
COMB_INPUTS = ("A", "B", "C", "D", "FCI")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def parse_arguments():
    parser = argparse.ArgumentParser(description="List, classify and bound the clock crossings of a routed design")
    parser.add_argument("run", help="place-and-route folder with report.json")
    parser.add_argument("--dump", help="netlist dump of flow/crossings_dump.py (default: RUN/crossings_dump.json)")
    parser.add_argument("--allow", default="flow/crossings_allow.txt", help="declared crossings")
    parser.add_argument("--table", help="write the table as Markdown to this file")
    parser.add_argument("--details", help="write every crossing bit to this file")
    return parser.parse_args()


def read_allow_list(path):
    entries = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 5 or fields[0] not in ("handshake", "gray", "ram", "static", "interface"):
                fail(f"{path}:{number}: expected kind, destination, source, qualifier and a reason")
            entries.append({"kind": fields[0], "destination": fields[1], "source": fields[2],
                            "qualifier": fields[3], "reason": fields[4], "line": number, "used": 0})
    return entries


class Design:

    def __init__(self, dump, report):
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        self.periods = {}
        for key, figures in report["fmax"].items():
            root = key[len("$glbnet$"):] if key.startswith("$glbnet$") else key
            self.periods[CLOCK_NAMES.get(root, root)] = 1000.0 / figures["constraint"]
        self.clock_to_q, self.lut_delay = self.cell_delays(report)
        self.domain_of_net = {}
        self.delay = {}
        for name, net in self.nets.items():
            for cell, port, delay in net["users"]:
                self.delay[(name, cell, port)] = delay

    # Take the flip-flop and LUT delays of this grade from the routed report
    def cell_delays(self, report):
        clock_to_q = 0.0
        self.arc_delays = {}
        for path in report["critical_paths"]:
            for segment in path["path"]:
                cell = self.cells.get(segment["from"]["cell"])
                if cell is None:
                    continue
                if segment["type"] == "clk-to-q" and cell["type"] == "TRELLIS_FF":
                    clock_to_q = max(clock_to_q, segment["delay"])
                if segment["type"] == "logic" and cell["type"] == "TRELLIS_COMB":
                    arc = (segment["from"]["port"], segment["to"]["port"])
                    self.arc_delays[arc] = max(self.arc_delays.get(arc, 0.0), segment["delay"])
        if clock_to_q == 0.0 or not self.arc_delays:
            fail("report.json gives no flip-flop clock-to-q or LUT delay")
        return clock_to_q, max(self.arc_delays.values())

    # An arc that the report does not show takes the slowest arc to the same output
    def comb_delay(self, input_port, output_port):
        if (input_port, output_port) in self.arc_delays:
            return self.arc_delays[(input_port, output_port)]
        same_output = [delay for (_, output), delay in self.arc_delays.items() if output == output_port]
        return max(same_output) if same_output else self.lut_delay

    # Check the dump against the routed delays in the report, which catches a
    # dump of another run or another speed grade
    def compare_with_report(self, report):
        compared = 0
        for path in report["critical_paths"]:
            for segment in path["path"]:
                if segment["type"] != "routing":
                    continue
                key = (segment["net"], segment["to"]["cell"], segment["to"]["port"])
                if key not in self.delay:
                    fail(f"report.json connection {key} is not in the dump")
                if abs(self.delay[key] - segment["delay"]) > 0.001:
                    fail(f"routed delay of {key} is {self.delay[key]:.3f} ns in the dump and "
                         f"{segment['delay']:.3f} ns in report.json")
                compared += 1
        if compared == 0:
            fail("report.json has no routed connection to compare")
        return compared

    # Follow a clock net back through its buffers to a named root
    def clock_domain(self, net):
        if net in self.domain_of_net:
            return self.domain_of_net[net]
        current = net
        for _ in range(8):
            root = current[len("$glbnet$"):] if current.startswith("$glbnet$") else current
            if root in CLOCK_NAMES:
                self.domain_of_net[net] = CLOCK_NAMES[root]
                return CLOCK_NAMES[root]
            driver = self.nets.get(current, {}).get("driver")
            if driver is None:
                break
            cell = self.cells[driver[0]]
            if cell["type"] == "DCCA":
                current = cell["ports"]["CLKI"]
            elif cell["type"] == "TRELLIS_ECLKBUF":
                current = cell["ports"]["ECLKI"]
            else:
                break
        fail(f"clock net {net} has no named root")

    # Sequential inputs of a cell with their clock domains
    def sinks(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        ports = cell["ports"]
        if kind == "TRELLIS_FF":
            domain = self.clock_domain(ports["CLK"])
            return [(port, domain) for port in ("DI", "M", "CE", "LSR") if port in ports]
        if kind == "TRELLIS_COMB" and cell["params"].get("MODE") == "DPRAM":
            domain = self.clock_domain(ports["WCK"])
            return [(port, domain) for port in ports if port in ("WD", "WRE") or port.startswith("WAD")]
        if kind == "DP16KD":
            domain_a = self.clock_domain(ports["CLKA"]) if "CLKA" in ports else None
            domain_b = self.clock_domain(ports["CLKB"]) if "CLKB" in ports else None
            wide = int(cell["params"].get("DATA_WIDTH_A", "0"), 2) == 36
            result = []
            for port in ports:
                if port in ("CLKA", "CLKB") or port.startswith("DO"):
                    continue
                side_a = port.endswith("A") or re.match(r"(AD|DI|CS)A\d+$", port) or (wide and port.startswith("DIB"))
                domain = domain_a if side_a else domain_b
                if domain is None:
                    fail(f"{name}: port {port} is connected on an unclocked side")
                result.append((port, domain))
            return result
        if kind in ("IOLOGIC", "SIOLOGIC"):
            domain = self.clock_domain(ports["CLK"])
            result = []
            for port in ports:
                if port in ("CLK", "ECLK", "INDD", "DI", "INFF", "IOLDO", "IOLTO", "CFLAG") or port.startswith("RXDATA"):
                    continue
                if port == "PADDI" and not self.input_registered(cell):
                    continue
                result.append((port, domain))
            return result
        if kind == "MULT18X18D":
            if any(port.startswith("CLK") for port in ports):
                fail(f"{name}: registered multiplier is not modelled")
            return []
        if kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_IO") or kind in CLOCK_CELLS:
            return []
        fail(f"{name}: cell type {kind} is not modelled")

    def input_registered(self, cell):
        return cell["params"].get("FF.INREGMODE") == "FF" or cell["params"].get("MODE") == "IDDRXN"

    # What launches a net: a register, RAM storage, a pin, or combinational inputs
    def launch(self, net):
        driver = self.nets[net]["driver"]
        if driver is None or net in CONSTANT_NETS:
            return ("none", None, None)
        name, port = driver
        cell = self.cells[name]
        kind = cell["type"]
        ports = cell["ports"]
        if kind == "TRELLIS_FF":
            return ("register", self.clock_domain(ports["CLK"]), [])
        if kind == "TRELLIS_COMB":
            inputs = [ports[p] for p in COMB_INPUTS if p in ports]
            if cell["params"].get("MODE") == "DPRAM":
                return ("ram", self.clock_domain(ports["WCK"]), inputs)
            return ("comb", None, inputs)
        if kind == "TRELLIS_RAMW":
            return ("comb", None, [net for port, net in ports.items() if not port.startswith("W")])
        if kind == "MULT18X18D":
            return ("comb", None, [net for port, net in ports.items() if not port.startswith("P")])
        if kind == "DP16KD":
            wide = int(cell["params"].get("DATA_WIDTH_A", "0"), 2) == 36
            clock = "CLKB" if wide or port.startswith("DOB") else "CLKA"
            return ("register", self.clock_domain(ports[clock]), [])
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port == "DI" or (port == "INDD"):
                return ("comb", None, [ports["PADDI"]] if "PADDI" in ports else [])
            return ("register", self.clock_domain(ports["CLK"]), [])
        if kind == "TRELLIS_IO":
            return ("pin", "pin", [])
        if kind == "EHXPLLL" and port in ("LOCK", "INTLOCK"):
            return ("pin", "PLL lock", [])
        if kind in CLOCK_CELLS:
            return ("clock", None, [])
        fail(f"net {net}: driver {name} of type {kind} is not modelled")

    # Clock domains that reach a net through combinational cells only
    def domains(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        kind, domain, inputs = self.launch(net)
        result = set()
        if kind in ("register", "pin"):
            result.add(domain)
        elif kind in ("comb", "ram"):
            if kind == "ram":
                result.add(domain)
            for source in inputs:
                result |= self.domains(source, memo)
        memo[net] = frozenset(result)
        return memo[net]

    # Foreign launch points of a net with the worst arrival at its driver output
    def foreign(self, net, domain, memo, domain_memo):
        key = (net, domain)
        if key in memo:
            return memo[key]
        memo[key] = {}
        result = {}
        if not (self.domains(net, domain_memo) - {domain}):
            return result
        kind, launch_domain, inputs = self.launch(net)
        driver = self.nets[net]["driver"]
        if kind == "register" and launch_domain != domain:
            result[(driver[0], "register", launch_domain)] = (self.clock_to_q, 0)
        elif kind == "pin":
            result[(driver[0], "pin", launch_domain)] = (0.0, 0)
        elif kind in ("comb", "ram"):
            if kind == "ram" and launch_domain != domain:
                result[(driver[0], "ram", launch_domain)] = (0.0, 1)
            for source in inputs:
                step = max((self.delay.get((source, driver[0], port)) or 0.0) + self.comb_delay(port, driver[1])
                           for port in self.input_ports(driver[0], source))
                for point, (arrival, depth) in self.foreign(source, domain, memo, domain_memo).items():
                    candidate = (arrival + step, depth + 1)
                    if point not in result or candidate[0] > result[point][0]:
                        result[point] = candidate
        memo[key] = result
        return result

    def input_ports(self, cell, net):
        return [port for port, connected in self.cells[cell]["ports"].items() if connected == net]

    def users(self, net):
        return self.nets[net]["users"]


# Hierarchical instance of a cell, from the name that synthesis gave it
def instance_of(name):
    base = re.sub(r"(_TRELLIS_FF|\$|_LUT4|_CCU2C|_DP16KD|_MULT).*$", "", name)
    if "." not in base:
        return base
    return base.rsplit(".", 1)[0]


def ram_instance(name):
    # drop the block indices that memory mapping appends
    instance = instance_of(name)
    while re.search(r"\.\d+$", instance):
        instance = instance.rsplit(".", 1)[0]
    return instance


def group_name(instance):
    for suffix in (".sync", ".sync_a", ".sync_b"):
        if instance.endswith(suffix):
            return instance[: -len(suffix)]
    return instance


def source_base(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"_TRELLIS_FF.*$", "", name))


def fold_indices(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def is_first_stage(design, name, domain):
    # a first stage is named so by sync_bits and feeds one flip-flop of its own clock, directly
    if not FIRST_STAGE.search(name):
        return False
    cell = design.cells[name]
    users = design.users(cell["ports"]["Q"]) if "Q" in cell["ports"] else []
    if len(users) != 1:
        return False
    user, port, _ = users[0]
    other = design.cells[user]
    return other["type"] == "TRELLIS_FF" and port in FF_DATA_PORTS and \
        design.clock_domain(other["ports"]["CLK"]) == domain


def is_reset_synchronizer(design, name, domain):
    # every flip-flop on this reset net shifts a constant or another of them
    cell = design.cells[name]
    if cell["params"].get("SRMODE") != "ASYNC":
        return False
    reset = cell["ports"]["LSR"]
    users = [user for user, port, _ in design.users(reset)]
    if any(design.cells[user]["type"] != "TRELLIS_FF" for user in users):
        return False
    members = [user for user in users if design.clock_domain(design.cells[user]["ports"]["CLK"]) == domain]
    for member in members:
        other = design.cells[member]
        data = [other["ports"][port] for port in FF_DATA_PORTS if port in other["ports"]]
        if len(data) != 1:
            return False
        if data[0] in CONSTANT_NETS:
            continue
        driver = design.nets[data[0]]["driver"]
        if driver is None or driver[0] not in members:
            return False
    return True


def register_inputs(design, name, limit=2000):
    # registers that reach the inputs of a register through logic only
    cell = design.cells[name]
    seen = set()
    found = set()
    stack = [cell["ports"][port] for port in ("CE", "LSR", "DI", "M") if port in cell["ports"]]
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen or net in CONSTANT_NETS:
            continue
        seen.add(net)
        kind, _, inputs = design.launch(net)
        if kind == "register":
            found.add(design.nets[net]["driver"][0])
        elif kind == "comb":
            stack.extend(inputs)
    return found


def synchronizer_stages(design, name):
    # count register stages from the first synchronizer stage to this one
    domain = design.clock_domain(design.cells[name]["ports"]["CLK"])
    frontier = {name}
    visited = set()
    for stages in range(1, 8):
        following = set()
        for current in frontier:
            if FIRST_STAGE.search(current) and is_first_stage(design, current, domain):
                return stages
            visited.add(current)
            for source in register_inputs(design, current):
                cell = design.cells[source]
                if cell["type"] == "TRELLIS_FF" and source not in visited and \
                        design.clock_domain(cell["ports"]["CLK"]) == domain:
                    following.add(source)
        frontier = following
    return None


def qualifier_of(design, name, pattern):
    # find a register of the qualifier pattern in the enable or data cone
    cell = design.cells[name]
    seen = set()
    stack = [cell["ports"][port] for port in ("CE", "LSR", "DI", "M") if port in cell["ports"]]
    steps = 0
    while stack and steps < 4000:
        net = stack.pop()
        if net in seen or net in CONSTANT_NETS:
            continue
        seen.add(net)
        steps += 1
        driver = design.nets[net]["driver"]
        if driver is None:
            continue
        kind, _, inputs = design.launch(net)
        if kind == "register" and any(fnmatch.fnmatchcase(driver[0], one) for one in pattern.split(",")):
            return driver[0]
        if kind == "comb":
            stack.extend(inputs)
    return None


def main():
    arguments = parse_arguments()
    dump_path = arguments.dump or f"{arguments.run}/crossings_dump.json"
    print(f"crossings: reading {dump_path}", flush=True)
    with open(dump_path) as handle:
        dump = json.load(handle)
    with open(f"{arguments.run}/report.json") as handle:
        report = json.load(handle)
    allow = read_allow_list(arguments.allow)
    design = Design(dump, report)
    unrouted = [name for name, net in design.nets.items()
                if not net["routed"] and net["driver"] is not None and net["users"] and name not in CONSTANT_NETS]
    if unrouted:
        fail(f"{len(unrouted)} nets have no routing, for example {unrouted[0]}")
    compared = design.compare_with_report(report)
    print(f"crossings: {compared} routed connections of report.json agree with the dump", flush=True)
    print(f"crossings: {len(design.cells)} cells, {len(design.nets)} nets, clock-to-q {design.clock_to_q:.3f} ns, "
          f"LUT {design.lut_delay:.3f} ns", flush=True)

    # Find every sequential input that another clock or a pin reaches
    domain_memo = {}
    foreign_memo = {}
    arcs = []
    for name in design.cells:
        for port, domain in design.sinks(name):
            net = design.cells[name]["ports"][port]
            if net in CONSTANT_NETS:
                continue
            if not (design.domains(net, domain_memo) - {domain}):
                continue
            for point, (arrival, depth) in design.foreign(net, domain, foreign_memo, domain_memo).items():
                route = design.delay.get((net, name, port)) or 0.0
                arcs.append({"sink": name, "port": port, "domain": domain, "source": point[0],
                             "launch": point[1], "source_domain": point[2], "depth": depth,
                             "delay": arrival + route})
    print(f"crossings: {len(arcs)} crossing inputs found", flush=True)

    # Compare with the worst path that nextpnr reports for each pair of clocks
    by_endpoint = {(arc["source"], arc["sink"], arc["port"]): arc["delay"] for arc in arcs}
    for path in report["critical_paths"]:
        if path["from"] == path["to"] or "<async>" in (path["from"], path["to"]):
            continue
        first, last = path["path"][0], path["path"][-1]
        reported = sum(segment["delay"] for segment in path["path"] if segment["type"] != "setup")
        key = (first["from"]["cell"], last["to"]["cell"], last["to"]["port"])
        if key not in by_endpoint:
            fail(f"nextpnr's path {path['from']} -> {path['to']} ends at {key[1]}.{key[2]}, "
                 f"which the check does not see as a crossing")
        if by_endpoint[key] < reported - 0.005:
            fail(f"{key[0]} -> {key[1]}.{key[2]} is {by_endpoint[key]:.3f} ns here and {reported:.3f} ns in nextpnr")
        print(f"crossings: {path['from'][len('posedge $glbnet$'):]} -> {path['to'][len('posedge $glbnet$'):]}: "
              f"{by_endpoint[key]:.3f} ns here, {reported:.3f} ns in nextpnr", flush=True)

    # Classify each crossing input
    faults = []
    for arc in arcs:
        sink = design.cells[arc["sink"]]
        arc["group"] = group_name(instance_of(arc["sink"]))
        arc["kind"] = None
        arc["bound"] = None
        arc["note"] = ""
        if arc["launch"] == "ram":
            arc["kind"] = "RAM read"
            arc["group"] = ram_instance(arc["source"])
            continue
        if sink["type"] in ("IOLOGIC", "SIOLOGIC") and arc["port"] == "PADDI" and arc["launch"] == "pin":
            arc["kind"] = "pin interface"
            arc["group"] = fold_indices(design.cells[arc["source"]]["ports"].get("B", arc["source"]))
            arc["source_domain"] = "pin"
            continue
        declared = None
        for entry in allow:
            if fnmatch.fnmatchcase(arc["sink"], entry["destination"]) and \
                    fnmatch.fnmatchcase(arc["source"], entry["source"]):
                declared = entry
                break
        if sink["type"] == "TRELLIS_FF" and arc["port"] in FF_DATA_PORTS and \
                is_first_stage(design, arc["sink"], arc["domain"]):
            if arc["depth"] > 0:
                arc["kind"] = "fault"
                arc["note"] = "logic between the source register and the first stage"
                faults.append(arc)
                continue
            arc["kind"] = "synchronizer"
            if declared is not None and declared["kind"] == "gray":
                declared["used"] += 1
                arc["kind"] = "Gray pointer"
            continue
        if sink["type"] == "TRELLIS_FF" and arc["port"] == "LSR" and is_reset_synchronizer(design, arc["sink"], arc["domain"]):
            arc["kind"] = "reset synchronizer"
            continue
        if declared is not None and declared["kind"] in ("handshake", "static", "interface"):
            declared["used"] += 1
            if declared["kind"] == "handshake":
                qualifier = qualifier_of(design, arc["sink"], declared["qualifier"])
                if qualifier is None:
                    arc["kind"] = "fault"
                    arc["note"] = f"no {declared['qualifier']} in the enable or data cone (allow list line {declared['line']})"
                    faults.append(arc)
                    continue
                arc["qualifier"] = qualifier
                arc["note"] = "after " + fold_indices(re.sub(r"_TRELLIS_FF.*$", "", qualifier))
                arc["stages"] = synchronizer_stages(design, qualifier)
                if arc["stages"] is None:
                    arc["kind"] = "fault"
                    arc["note"] = f"{qualifier} is not fed by a synchronizer"
                    faults.append(arc)
                    continue
            arc["kind"] = declared["kind"]
            if declared["kind"] != "handshake":
                arc["note"] = declared["reason"]
            continue
        arc["kind"] = "fault"
        arc["note"] = "unsynchronized"
        faults.append(arc)

    # Block RAMs written and read on different clocks
    for name, cell in design.cells.items():
        if cell["type"] != "DP16KD" or "CLKA" not in cell["ports"] or "CLKB" not in cell["ports"]:
            continue
        domain_a = design.clock_domain(cell["ports"]["CLKA"])
        domain_b = design.clock_domain(cell["ports"]["CLKB"])
        if domain_a == domain_b:
            continue
        for port in sorted(cell["ports"]):
            if port.startswith("DO") and design.users(cell["ports"][port]):
                arcs.append({"sink": name, "port": port, "domain": domain_b, "source": name, "launch": "ram",
                             "source_domain": domain_a, "depth": 0, "delay": None, "kind": "RAM read",
                             "group": ram_instance(name), "bound": None, "note": ""})

    # A bus of one source register through plain synchronizers must be a declared Gray pointer
    buses = defaultdict(set)
    for arc in arcs:
        if arc["kind"] == "synchronizer" and arc["launch"] == "register":
            buses[(arc["group"], source_base(arc["source"]))].add(arc["sink"])
    for arc in arcs:
        if arc["kind"] == "synchronizer" and len(buses.get((arc["group"], source_base(arc["source"])), ())) > 1:
            arc["kind"] = "fault"
            arc["note"] = "bus synchronized bit by bit without a Gray declaration"
            faults.append(arc)

    # Bound each crossing
    first_stages = {}
    for arc in arcs:
        if arc["kind"] in ("synchronizer", "Gray pointer"):
            first_stages.setdefault((arc["source_domain"], arc["domain"], arc["group"]), arc["sink"])
    for arc in arcs:
        fast = None
        if arc["source_domain"] in design.periods and arc["domain"] in design.periods:
            fast = min(design.periods[arc["source_domain"]], design.periods[arc["domain"]])
        destination = design.periods.get(arc["domain"])
        if arc["kind"] in ("synchronizer", "reset synchronizer"):
            arc["bound"] = destination
        elif arc["kind"] == "Gray pointer":
            arc["bound"] = fast
        elif arc["kind"] == "handshake":
            arc["bound"] = arc["stages"] * destination if destination else None
        elif arc["kind"] == "RAM read":
            # the RAM is read only after its declared synchronizer has passed the hand-over
            declared = [entry for entry in allow if entry["kind"] == "ram" and
                        fnmatch.fnmatchcase(arc["group"], entry["destination"])]
            partners = []
            if declared:
                declared[0]["used"] += 1
                partners = [(group, sink) for (source, domain, group), sink in sorted(first_stages.items())
                            if source == arc["source_domain"] and domain == arc["domain"] and
                            fnmatch.fnmatchcase(group, declared[0]["qualifier"])]
            if partners:
                group, sink = partners[0]
                arc["note"] = "after " + fold_indices(group)
                arc["bound"] = chain_length(design, sink) * destination if destination else None
            else:
                arc["kind"] = "fault"
                arc["note"] = "no declared synchronizer from the writing clock"
                faults.append(arc)

    for entry in allow:
        if entry["used"] == 0:
            fail(f"allow list line {entry['line']} matches no crossing")

    rows = summarize(arcs)
    failed = print_table(rows, arguments.table)
    if arguments.details:
        with open(arguments.details, "w") as handle:
            for arc in sorted(arcs, key=lambda arc: (arc["group"], arc["sink"])):
                delay = "-" if arc["delay"] is None else f"{arc['delay']:.3f}"
                handle.write(f"{arc['kind']:18} {arc['source_domain']:13} {arc['domain']:13} {delay:>7} "
                             f"{arc['source']} -> {arc['sink']}.{arc['port']} {arc['note']}\n")
    for arc in faults:
        print(f"crossings: FAULT {arc['source']} ({arc['source_domain']}) -> {arc['sink']}.{arc['port']} "
              f"({arc['domain']}): {arc['note']}")
    if faults or failed:
        print(f"crossings: FAIL, {len(faults)} faulty crossing inputs, "
              f"{failed} groups over their bound or without one")
        return 1
    print(f"crossings: PASS, {len(rows)} groups, {len(arcs)} crossing inputs")
    return 0


def chain_length(design, first):
    # stages of a synchronizer, following flip-flops of the same instance
    length = 1
    current = first
    domain = design.clock_domain(design.cells[first]["ports"]["CLK"])
    instance = instance_of(first)
    while length < 8:
        following = [user for user, port, _ in design.users(design.cells[current]["ports"]["Q"])
                     if design.cells[user]["type"] == "TRELLIS_FF" and port in FF_DATA_PORTS
                     and instance_of(user) == instance
                     and design.clock_domain(design.cells[user]["ports"]["CLK"]) == domain]
        if len(following) != 1:
            return length
        current = following[0]
        length += 1
    return length


def summarize(arcs):
    groups = {}
    for arc in arcs:
        note = arc["note"] if arc["kind"] == "handshake" else ""
        key = (fold_indices(arc["group"]), arc["source_domain"], arc["domain"], arc["kind"], note)
        group = groups.setdefault(key, {"bits": set(), "delays": [], "bound": arc["bound"], "notes": set(),
                                        "buses": defaultdict(list)})
        group["bits"].add((arc["sink"], arc["port"]))
        if arc["delay"] is not None:
            group["delays"].append(arc["delay"])
            group["buses"][arc["group"]].append(arc["delay"])
        if arc["note"]:
            group["notes"].add(arc["note"])
        if arc["bound"] is not None:
            group["bound"] = arc["bound"] if group["bound"] is None else min(group["bound"], arc["bound"])
    rows = []
    for (name, source, destination, kind, _), group in sorted(groups.items(), key=lambda item: (item[0][3], item[0][0])):
        worst = max(group["delays"]) if group["delays"] else None
        skew = None
        if kind in ("Gray pointer", "handshake"):
            skew = max(max(delays) - min(delays) for delays in group["buses"].values())
        bound = group["bound"]
        if kind == "fault":
            verdict = "FAIL"
        elif kind in ("static", "interface", "pin interface"):
            verdict = "allowed"
        elif bound is None:
            # a crossing on a clock without a constraint cannot be bounded
            verdict = "FAIL"
            group["notes"].add("no period for one of its clocks")
        elif worst is not None and (worst > bound or (skew is not None and skew > bound)):
            verdict = "FAIL"
        else:
            verdict = "pass"
        rows.append({"group": name, "source": source, "destination": destination, "bits": len(group["bits"]),
                     "kind": kind, "worst": worst, "skew": skew, "bound": bound, "verdict": verdict,
                     "notes": "; ".join(sorted(group["notes"]))})
    return rows


def print_table(rows, path):
    header = ["Crossing group", "Source", "Destination", "Bits", "Kind", "Worst (ns)", "Skew (ns)", "Bound (ns)",
              "Verdict", "Note"]
    lines = []
    for row in rows:
        lines.append([row["group"], row["source"], row["destination"], str(row["bits"]), row["kind"],
                      "-" if row["worst"] is None else f"{row['worst']:.2f}",
                      "-" if row["skew"] is None else f"{row['skew']:.2f}",
                      "-" if row["bound"] is None else f"{row['bound']:.2f}", row["verdict"], row["notes"]])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) if lines else len(header[i])
              for i in range(len(header))]
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))))
    for line in lines:
        print("  ".join(line[i].ljust(widths[i]) for i in range(len(header))))
    if path:
        with open(path, "w") as handle:
            handle.write("| " + " | ".join(header) + " |\n")
            handle.write("|" + "|".join("---" for _ in header) + "|\n")
            for line in lines:
                handle.write("| " + " | ".join(line) + " |\n")
    return sum(1 for row in rows if row["verdict"] == "FAIL" and row["kind"] != "fault")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"crossings: FAIL, {error}")
        sys.exit(1)
    except (OSError, KeyError, ValueError) as error:
        print(f"crossings: FAIL, cannot read the input: {error!r}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("crossings: FAIL, the check stopped on an internal error")
        sys.exit(1)
