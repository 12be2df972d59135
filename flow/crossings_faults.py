#!/usr/bin/env python3
# Planted faults for the crossing check

import json
import os
import shutil
import subprocess
import sys

run, folder = sys.argv[1], sys.argv[2]
dump_path = os.path.join(folder, "crossings_dump.json")
allow_path = "flow/crossings_allow.txt"


def check(name, run_folder, dump, allow, expected):
    print(f"crossings_faults: {name}", flush=True)
    result = subprocess.run([sys.executable, "flow/crossings.py", run_folder, "--dump", dump, "--allow", allow],
                            capture_output=True, text=True)
    caught = result.returncode != 0 and expected in result.stdout
    faults = [line for line in result.stdout.splitlines() if "FAULT" in line]
    for line in faults[:3] + [line for line in result.stdout.splitlines() if line.startswith("crossings: FAIL")]:
        print(f"    {line}")
    print(f"crossings_faults: {name}: {'caught' if caught else 'MISSED'}", flush=True)
    return caught


with open(dump_path) as handle:
    dump = json.load(handle)
caught = []

# Feed a Gray pointer's first stage through a LUT
first = sorted(name for name in dump["cells"] if ".sync_write_ptr.stage[0]_TRELLIS_FF" in name)[0]
cell = dump["cells"][first]
port = "M" if "M" in cell["ports"] else "DI"
source = cell["ports"][port]
delay = [user[2] for user in dump["nets"][source]["users"] if user[0] == first and user[1] == port][0]
dump["nets"][source]["users"] = [user for user in dump["nets"][source]["users"] if user[0] != first] + \
    [["planted_lut", "A", delay]]
dump["cells"]["planted_lut"] = {"type": "TRELLIS_COMB", "ports": {"A": source, "F": "planted_net"},
                                "params": {}, "src": "", "bel": None}
dump["nets"]["planted_net"] = {"driver": ["planted_lut", "F"], "users": [[first, port, 0.2]], "routed": True}
cell["ports"][port] = "planted_net"
planted_dump = os.path.join(folder, "planted_lut.json")
with open(planted_dump, "w") as handle:
    json.dump(dump, handle)
caught.append(check(f"LUT before {first}", run, planted_dump, allow_path,
                    "logic between the source register and the first stage"))
os.remove(planted_dump)

# Constrain clk_usb so tightly that its bounds fall below the routed delays
planted_run = os.path.join(folder, "planted_run")
os.makedirs(planted_run, exist_ok=True)
with open(os.path.join(run, "report.json")) as handle:
    report = json.load(handle)
report["fmax"]["$glbnet$clk_usb"]["constraint"] = 1000.0
with open(os.path.join(planted_run, "report.json"), "w") as handle:
    json.dump(report, handle)
caught.append(check("clk_usb bound of 1 ns", planted_run, dump_path, allow_path, "groups over their bound"))

# Leave clk_usb without a period, so its crossings cannot be bounded
del report["fmax"]["$glbnet$clk_usb"]
with open(os.path.join(planted_run, "report.json"), "w") as handle:
    json.dump(report, handle)
caught.append(check("clk_usb without a period", planted_run, dump_path, allow_path, "no period for one of its clocks"))
shutil.rmtree(planted_run)

# Drop the declaration of the register bus access
with open(allow_path) as handle:
    lines = handle.readlines()
planted_allow = os.path.join(folder, "planted_allow.txt")
with open(planted_allow, "w") as handle:
    handle.writelines(line for line in lines if not line.startswith("handshake  host.crossing.bus_"))
caught.append(check("register bus access not declared", run, dump_path, planted_allow, "unsynchronized"))

# Name a qualifier that does not enable the audio answer words
with open(planted_allow, "w") as handle:
    handle.writelines(line.replace("audio.take_answer.event_out*", "audio.take_request.event_out*") for line in lines)
caught.append(check("wrong qualifier of the audio answer", run, dump_path, planted_allow, "in the enable or data cone"))

# Drop the Gray declaration of the download FIFO write pointer
with open(planted_allow, "w") as handle:
    handle.writelines(line for line in lines if "sync_write_ptr" not in line)
caught.append(check("write pointer not declared Gray", run, dump_path, planted_allow, "without a Gray declaration"))
os.remove(planted_allow)

print(f"crossings_faults: {sum(caught)} of {len(caught)} planted faults caught")
sys.exit(0 if all(caught) else 1)
