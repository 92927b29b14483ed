import json
import os
import re
from collections import defaultdict

JOIN_RE = re.compile(r"X\d+/Y(\d+)/G_(HPBX|VPTX|HPRX)(\d\d)00")
TAP_RE = re.compile(r"X\d+/Y(\d+)/[LR]_HPBX(\d\d)00")
SPINE_RE = re.compile(r"X\d+/Y\d+/G_VPTX(\d\d)00")
QUADRANT_RE = re.compile(r"X\d+/Y\d+/G_[UL][LR]PCLK(\d+)")


def bound_pip(pip):
    return None if pip is None or str(pip) == "" else pip


def walk(wires, source, start):
    wire, low, high = start, 0, 0
    while wire != source and wires.get(wire) is not None:
        delay = ctx.getPipDelay(wires[wire])
        low, high = low + delay.minDelay(), high + delay.maxDelay()
        wire = str(ctx.getPipSrcWire(wires[wire]))
    return wire, low, high


# nextpnr leaves the joins of a primary clock route without bound pips, so its own route delay to a
# clock pin stops at the tile and reads 0; such routes are completed below
gapped, broken, checked = {}, [], 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or len(list(net.users)) == 0:
        continue
    if driver.bel is None:
        broken += [[name, user.cell.name, user.port, "unplaced driver"] for user in list(net.users)]
        continue
    wires = {str(wire): bound_pip(entry.pip) for wire, entry in list(net.wires)}
    source = str(ctx.getBelPinWire(driver.bel, net.driver.port))
    users = []
    for user in list(net.users):
        checked += 1
        if user.cell.bel is None:
            broken.append([name, user.cell.name, user.port, "unplaced"])
            continue
        sink = str(ctx.getBelPinWire(user.cell.bel, user.port))
        if sink not in wires:
            broken.append([name, user.cell.name, user.port, sink])
            continue
        users.append((user.cell.name, user.port, walk(wires, source, sink)))
    if all(stop == source for _, _, (stop, _, _) in users):
        continue

    # a tile's row wire is fed from a tap of that row, the tap's column wire from a spine and the
    # spine's row wire from a quadrant wire; these joins are made by name, and the spread over the
    # candidates kept
    joins = defaultdict(list)
    for wire, pip in wires.items():
        if pip is None:
            continue
        if match := TAP_RE.fullmatch(wire):
            joins[("HPBX",) + match.groups()].append(wire)
        elif match := SPINE_RE.fullmatch(wire):
            joins[("VPTX", match.group(1))].append(wire)
        elif match := QUADRANT_RE.fullmatch(wire):
            joins[("HPRX", f"{int(match.group(1)):02d}")].append(wire)

    def upstream(wire, depth=0):
        stop, low, high = walk(wires, source, wire)
        if stop == source:
            return [(low, high)]
        match = JOIN_RE.fullmatch(stop)
        if depth > 3 or not match:
            return []
        row, kind, index = match.groups()
        key = (kind, row, index) if kind == "HPBX" else (kind, index)
        return [(low + early, high + late) for candidate in joins.get(key, [])
                for early, late in upstream(candidate, depth + 1)]

    entries = []
    for cell, port, (stop, low, high) in users:
        if stop != source:
            options = upstream(stop)
            if not options:
                broken.append([name, cell, port, stop])
                continue
            low += min(option[0] for option in options)
            high += max(option[1] for option in options)
        entries.append([cell, port, low, high])
    gapped[name] = {"driver": [driver.name, net.driver.port], "users": entries}

# the SDF does not say which gearing mode an IOLOGIC cell is in, and its timing depends on it
iologic = {}
for name, cell in ctx.cells:
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        params = {key: str(value) for key, value in list(cell.params)}
        iologic[name] = {key: params.get(key, "") for key in ("MODE", "IDDRXN.MODE", "ODDRXN.MODE")}

with open(os.environ["HOLD_ROUTES"], "w") as handle:
    json.dump({"connections": checked, "unrouted": broken, "gapped": gapped, "iologic": iologic}, handle)
