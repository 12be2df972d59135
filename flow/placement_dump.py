# Placement dump

# Run by nextpnr-ecp5 through --pre-route. Writes the tile of every placed
# cell to placement.txt beside the report, so a run whose routing or timing
# fails still leaves its placement for flow/placement_png.py. nextpnr prints
# critical paths only after routing, so the nets with the longest predicted
# delay also go to long_nets.txt, as a guide to the paths behind the
# estimates when routing does not finish.

import os

output = os.environ.get("PLACEMENT_DUMP", "placement.txt")
count = 0
with open(output, "w") as dump:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        dump.write(f"{name} {location.x} {location.y}\n")
        count += 1
print(f"placement_dump: {count} cells written to {output}")

# List the longest predicted net delays
long_nets = os.path.join(os.path.dirname(os.path.abspath(output)), "long_nets.txt")
rows = []
for name, net in ctx.nets:
    if net.driver.cell is None or name.startswith("$glbnet$"):
        continue
    worst = None
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        if worst is None or delay > worst[0]:
            worst = (delay, user.cell.name)
    if worst is not None:
        rows.append((worst[0], name, net.driver.cell.name, worst[1], len(net.users)))
rows.sort(key=lambda row: -row[0])
with open(long_nets, "w") as dump:
    dump.write("delay_ns fanout net driver farthest_user\n")
    for delay, name, driver, user, fanout in rows[:500]:
        dump.write(f"{delay:.2f} {fanout} {name} {driver} {user}\n")
print(f"placement_dump: {min(len(rows), 500)} longest nets written to {long_nets}")
