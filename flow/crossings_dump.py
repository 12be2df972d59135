# Routed netlist dump for the crossing check

import json
import os

output = os.environ.get("CROSSINGS_DUMP", "crossings_dump.json")

# Keep the configuration that decides clocks, enables and register modes
skipped_params = ("INITVAL", "INIT")

cells = {}
for name, cell in ctx.cells:
    ports = {}
    for port_name, port in cell.ports:
        if port.net is not None:
            ports[port_name] = port.net.name
    params = {}
    for key, value in cell.params:
        if not key.startswith(skipped_params):
            params[key] = str(value)
    source = ""
    for key, value in cell.attrs:
        if key == "src":
            source = str(value)
    location = None
    if cell.bel is not None:
        bel = ctx.getBelLocation(cell.bel)
        location = [bel.x, bel.y, bel.z]
    cells[name] = {"type": cell.type, "ports": ports, "params": params, "src": source, "bel": location}
print(f"crossings_dump: {len(cells)} cells")

# Record the routed delay of every connection
# Run with --run on the JSON that --write left, nextpnr keeps the bound pips,
# and getNetinfoRouteDelay walks them. An unrouted net would give an estimate,
# so it is marked and the check refuses it.
nets = {}
unrouted = 0
for name, net in ctx.nets:
    driver = None
    if net.driver.cell is not None:
        driver = [net.driver.cell.name, net.driver.port]
    routed = len(net.wires) > 0
    users = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)) if routed else None
        users.append([user.cell.name, user.port, delay])
    if not routed and driver is not None and users:
        unrouted += 1
    nets[name] = {"driver": driver, "users": users, "routed": routed}
print(f"crossings_dump: {len(nets)} nets, {unrouted} driven nets with users but no routing")

with open(output, "w") as dump:
    json.dump({"cells": cells, "nets": nets}, dump)
print(f"crossings_dump: written to {output}")
