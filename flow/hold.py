#!/usr/bin/env python3
import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

TRIPLE = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
INTERCONNECT_RE = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
IOPATH_RE = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
SETUPHOLD_RE = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                          + TRIPLE + " " + TRIPLE + r"\)")
CELLTYPE_RE = re.compile(r'\(CELLTYPE "([^"]*)"\)')
INSTANCE_RE = re.compile(r"\(INSTANCE ?(.*)\)")
ESCAPE_RE = re.compile(r"\\(.)")
FRAME = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "(CELL",
         "(DELAY", "(ABSOLUTE", "(TIMINGCHECK")

# nextpnr-ecp5 gives its IOLOGIC cells fixed stand-in figures (setup 0.1 ns, hold 0, clock to out
# 0.5 ns); they are replaced by the figures of the Trellis cell timing table of the speed grade
IOLOGIC = {"IOLOGIC", "SIOLOGIC"}

# cells whose control pins switch the edge clock and its divider; the timing table has none of them
CLOCK_CONTROL = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD"), "ECLKBRIDGECS": ("SEL",)}

# a difference below this is rounding in the report
REPORT_TOLERANCE = 0.002


class HoldError(Exception):
    pass


def unescape(name):
    return ESCAPE_RE.sub(r"\1", name)


def pin_of(text):
    cell, _, port = unescape(text).rpartition("/")
    return cell, port


def early_late(groups):
    if "" in groups:
        raise HoldError(f"incomplete delay triple {groups}")
    values = [float(value) for value in groups]
    return min(values[0::3]) / 1000, max(values[2::3]) / 1000


def read_sdf(path):
    cells, interconnect, cell = {}, [], None
    try:
        handle = open(path)
    except OSError as exc:
        raise HoldError(f"cannot read {path}: {exc.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                match = INTERCONNECT_RE.fullmatch(text)
                if not match:
                    raise HoldError(f"unparsed SDF line: {text}")
                interconnect.append((pin_of(match.group(1)), pin_of(match.group(2)), early_late(match.groups()[2:])))
            elif text.startswith("(CELLTYPE"):
                cell = {"type": CELLTYPE_RE.fullmatch(text).group(1), "iopaths": [], "checks": []}
            elif text.startswith("(INSTANCE"):
                name = unescape(INSTANCE_RE.fullmatch(text).group(1))
                if name:
                    cells[name] = cell
            elif text.startswith("(IOPATH"):
                match = IOPATH_RE.fullmatch(text)
                if not match:
                    raise HoldError(f"unparsed SDF line: {text}")
                cell["iopaths"].append((unescape(match.group(1)), unescape(match.group(2)),
                                        early_late(match.groups()[2:])))
            elif text.startswith("(SETUPHOLD"):
                match = SETUPHOLD_RE.fullmatch(text)
                if not match:
                    raise HoldError(f"unparsed SDF line: {text}")
                cell["checks"].append((unescape(match.group(2)), unescape(match.group(4)), match.group(3),
                                       early_late(match.groups()[7:])[1], early_late(match.groups()[4:7])[1]))
            elif text.startswith("(") and not text.startswith(FRAME):
                raise HoldError(f"unparsed SDF line: {text}")
    if not cells or not interconnect:
        raise HoldError(f"{path} holds no cells or no interconnect")
    return cells, interconnect


def read_json(path, sections):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as exc:
        raise HoldError(f"cannot read {path}: {exc}")
    for section in sections:
        if section not in data:
            raise HoldError(f"{path} has no {section} section")
    return data


def iologic_mode(name, params):
    kind = params.get("MODE", "")
    if kind in ("IDDRXN", "ODDRXN"):
        return params.get(f"{kind}.MODE", "") + "F"
    raise HoldError(f"{name} is in IOLOGIC mode {kind or 'unknown'}, which this check does not map to the timing table")


def ns(values):
    return max(values) / 1000


# arcs, setup and hold at CLK, and the checks against the edge clock of one IOLOGIC mode
def table_figures(table, mode):
    entries = table.get(f"IOLOGIC:MODE={mode}")
    if not entries:
        raise HoldError(f"the timing table has no IOLOGIC:MODE={mode}")
    arcs, checks, edge = {}, {}, []
    try:
        for entry in entries:
            if entry["type"] == "IOPath":
                values = entry["rising"] + entry["falling"]
                arcs[(entry["from_pin"], entry["to_pin"])] = (min(values) / 1000, max(values) / 1000)
            elif entry["type"] == "SetupHold":
                edge_kind, clock = entry["clock"]
                figure = (ns(entry["setup"]), ns(entry["hold"]))
                if isinstance(entry["pin"], list):
                    edge.append(("clock", entry["pin"][1], clock, figure))
                elif (edge_kind, clock) == ("posedge", "CLK"):
                    checks[entry["pin"]] = figure
                else:
                    edge.append(("data", entry["pin"], clock, figure))
    except (KeyError, TypeError, ValueError) as exc:
        raise HoldError(f"unreadable IOLOGIC:MODE={mode} entry in the timing table: {exc}")
    return arcs, checks, edge


# a pin the table gives no figure for takes the largest setup and the largest hold of any IOLOGIC
# pin in the table
def assumed_figure(table):
    setup, hold = (0.0, None), (0.0, None)
    for key, entries in sorted(table.items()):
        if not key.startswith("IOLOGIC:MODE="):
            continue
        for entry in entries:
            if entry.get("type") == "SetupHold" and isinstance(entry.get("pin"), str):
                where = f"{key.split('=')[1]} {entry['pin']}"
                setup = max(setup, (ns(entry["setup"]), where), key=lambda item: item[0])
                hold = max(hold, (ns(entry["hold"]), where), key=lambda item: item[0])
    if setup[1] is None or hold[1] is None:
        raise HoldError("the timing table has no IOLOGIC setup and hold figures")
    return {"setup_ns": setup[0], "setup_from": setup[1], "hold_ns": hold[0], "hold_from": hold[1]}


class Design:
    def __init__(self, cells, interconnect, routes, table=None):
        self.cells = cells

        # a pin that nextpnr left without a bound route fails the check; the edge clock pins of
        # IOLOGIC cells have none in nextpnr and are judged with the edge clock checks
        self.unrouted_edge = 0
        for net, cell, port, wire in routes["unrouted"]:
            if (cells.get(cell, {}).get("type"), port) in {(kind, "ECLK") for kind in IOLOGIC}:
                self.unrouted_edge += 1
            else:
                raise HoldError(f"{net} has no bound route to {cell}/{port} ({wire})")

        # nextpnr's SDF carries 0 for every pin of a primary clock; those routes come from
        # flow/hold_routes.py, from the clock buffer to the pin
        self.primary = {}
        for net, entry in routes["gapped"].items():
            for cell, port, low, high in entry["users"]:
                self.primary[(cell, port)] = (net, low / 1000, high / 1000)

        self.driver, self.fanout, self.route, self.reported_route = {}, defaultdict(list), {}, {}
        for source, sink, delay in interconnect:
            self.driver[sink] = source
            self.fanout[source].append(sink)
            self.reported_route[sink] = delay
            self.route[sink] = self.primary[sink][1:] if sink in self.primary else delay

        self.apply_table(routes, table)

        self.clock_ports, self.checks, self.setups = defaultdict(set), {}, {}
        for name, cell in cells.items():
            for port, clock, edge, hold, setup in cell["checks"]:
                # launch and capture are taken on the same edge
                if edge != "posedge":
                    raise HoldError(f"{name}/{clock} is clocked on the falling edge, which this check does not time")
                self.clock_ports[name].add(clock)
                key = (name, port, clock)
                self.checks[key] = max(self.checks.get(key, hold), hold)
                self.setups[key] = max(self.setups.get(key, setup), setup)
            if cell["type"] in IOLOGIC and any(source == "CLK" for source, _, _ in cell["iopaths"]):
                self.clock_ports[name].add("CLK")

        # the carry arc from FCI to FCO counts as zero: nextpnr's own arrival times drop it in one
        # half of each split CCU2C while its SDF gives it to both, and a lower bound is safe for hold
        self.comb_into, self.comb_from, self.launch = defaultdict(list), defaultdict(list), []
        for name, cell in cells.items():
            for source, target, delay in cell["iopaths"]:
                if source in self.clock_ports[name]:
                    self.launch.append(((name, target), (name, source), delay))
                    continue
                if (source, target) == ("FCI", "FCO"):
                    delay = (0.0, delay[1])
                self.comb_into[(name, target)].append((source, delay))
                self.comb_from[(name, source)].append(((name, target), delay))

    # the stand-in figures of every IOLOGIC cell give way to those of the timing table
    def apply_table(self, routes, table):
        self.assumed, self.edge_checks, self.alignment = defaultdict(set), defaultdict(set), defaultdict(set)
        self.table_arcs = {}
        names = sorted(name for name, cell in self.cells.items() if cell["type"] in IOLOGIC)
        if not names:
            return
        if table is None:
            raise HoldError("the design has IOLOGIC cells and no cell timing table was given")
        if "iologic" not in routes:
            raise HoldError("the routes file has no iologic section")
        for kind in CLOCK_CONTROL:
            if any(key.split(":")[0] == kind for key in table):
                raise HoldError(f"the timing table has {kind} arcs, which this check does not time")
        self.assumption = assumed_figure(table)
        assumed = (self.assumption["setup_ns"], self.assumption["hold_ns"])

        for name in names:
            if name not in routes["iologic"]:
                raise HoldError(f"{name} has no gearing mode in the routes file")
            cell = self.cells[name]
            mode = cell["mode"] = iologic_mode(name, routes["iologic"][name])
            arcs, table_checks, edge = table_figures(table, mode)

            # an arc that feeds only the cell itself (INDD into DI) is dropped with its stand-in figure
            iopaths = []
            for source, target, _ in cell["iopaths"]:
                if (source, target) in arcs:
                    iopaths.append((source, target, arcs[(source, target)]))
                    self.table_arcs[(mode, source, target)] = arcs[(source, target)]
                elif any(sink[0] != name for sink in self.fanout.get((name, target), [])):
                    raise HoldError(f"the timing table has no {mode} arc from {source} to {target}, "
                                    f"which {name} drives into the fabric")
            cell["iopaths"] = iopaths

            at_edge = {pin: (clock, figure) for kind, pin, clock, figure in edge if kind == "data"}
            checks = []
            for port, clock, edge_kind, _, _ in cell["checks"]:
                if port in at_edge:
                    self.edge_checks[(mode, port, *at_edge[port])].add(name)
                    continue
                if clock == "CLK" and port in table_checks:
                    setup, hold = table_checks[port]
                    self.table_arcs[(mode, port, clock)] = table_checks[port]
                else:
                    setup, hold = assumed
                    self.assumed[(mode, port)].add(name)
                checks.append((port, clock, edge_kind, hold, setup))
            cell["checks"] = checks
            for kind, pin, clock, figure in edge:
                if kind == "clock":
                    self.alignment[(mode, pin, clock, figure)].add(name)

    def constant(self, pin):
        driver = self.driver.get(pin)
        return (driver is not None and self.cells.get(driver[0], {}).get("type") == "TRELLIS_COMB"
                and not any((driver[0], port) in self.driver for port, _ in self.comb_into.get(driver, [])))

    # latest arrival at every pin reached from the starts, in topological order
    def latest(self, starts, corner):
        def steps(pin):
            found = [(sink, corner[sink]) for sink in self.fanout.get(pin, [])]
            found += [(target, delay[1]) for target, delay in self.comb_from.get(pin, [])]
            return [(target, delay) for target, delay in found
                    if target[1] not in self.clock_ports.get(target[0], ())]

        arrival, previous = {}, {}
        for pin, time, origin in starts:
            if time > arrival.get(pin, float("-inf")):
                arrival[pin], previous[pin] = time, origin
        seen, stack = set(arrival), list(arrival)
        while stack:
            for target, _ in steps(stack.pop()):
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
        waiting = defaultdict(int)
        for pin in seen:
            for target, _ in steps(pin):
                waiting[target] += 1
        ready, done = [pin for pin in seen if not waiting[pin]], 0
        while ready:
            pin = ready.pop()
            done += 1
            for target, delay in steps(pin):
                if pin in arrival and arrival[pin] + delay > arrival.get(target, float("-inf")):
                    arrival[target], previous[target] = arrival[pin] + delay, pin
                waiting[target] -= 1
                if not waiting[target]:
                    ready.append(target)
        if done < len(seen):
            raise HoldError("the setup walk found a combinational loop")
        return arrival, previous

    # source of a clock pin, and the routes and cells from it as (step, early, late)
    def clock_chain(self, pin, depth=0):
        if depth > 64 or pin not in self.driver:
            raise HoldError(f"clock pin {pin[0]}/{pin[1]} has no traceable driver")
        driver = self.driver[pin]
        step = [(("route",) + pin, *self.route[pin])]
        net = self.primary.get(pin, (None,))[0]
        inputs = [(port, delay) for port, delay in self.comb_into.get(driver, []) if (driver[0], port) in self.driver]
        if not inputs:
            return driver, net, step
        if len(inputs) > 1:
            raise HoldError(f"clock pin {pin[0]}/{pin[1]} is driven through logic with {len(inputs)} inputs")
        port, delay = inputs[0]
        root, upstream, chain = self.clock_chain((driver[0], port), depth + 1)
        return root, net or upstream, chain + [(("cell", driver[0], port, driver[1]), *delay)] + step

    def earliest(self, starts, corner):
        arrival, previous, queue = {}, {}, []
        for pin, time, origin in starts:
            if time < arrival.get(pin, float("inf")):
                arrival[pin], previous[pin] = time, origin
                heapq.heappush(queue, (time, pin))
        while queue:
            time, pin = heapq.heappop(queue)
            if time > arrival[pin]:
                continue
            steps = [(sink, corner[sink]) for sink in self.fanout.get(pin, [])]
            steps += [(target, delay[0]) for target, delay in self.comb_from.get(pin, [])]
            for target, delay in steps:
                if target[1] in self.clock_ports.get(target[0], ()):
                    continue
                if time + delay < arrival.get(target, float("inf")):
                    arrival[target], previous[target] = time + delay, pin
                    heapq.heappush(queue, (time + delay, target))
        return arrival, previous


def label_of(root, net):
    return net.replace("$glbnet$", "") if net else f"{root[0]}/{root[1]}"


def analyse(design, periods=None):
    cells = design.cells
    clocks = {}
    for name, ports in design.clock_ports.items():
        for port in ports:
            clocks[(name, port)] = design.clock_chain((name, port))

    # pins whose clocks share all but the last route form a group; two groups of one source are
    # compared from the point where their chains part, so the shared part drops out
    groups = {}
    for root, net, chain in clocks.values():
        groups.setdefault(tuple(step[0] for step in chain[:-1]), (root, net, chain[:-1]))

    def parted(launch, capture, setup=False):
        common = 0
        while common < min(len(launch), len(capture)) and launch[common] == capture[common]:
            common += 1
        first, second = (2, 1) if setup else (1, 2)
        return (sum(step[first] for step in groups[launch][2][common:]),
                sum(step[second] for step in groups[capture][2][common:]))

    starts = defaultdict(list)
    for pin, clock_pin, (low, _) in design.launch:
        chain = clocks[clock_pin][2]
        starts[tuple(step[0] for step in chain[:-1])].append((pin, chain[-1][1] + low, clock_pin))
    early_route = {pin: delay[0] for pin, delay in design.route.items()}
    results = {key: design.earliest(group, early_route) for key, group in starts.items()}

    summary, cross = {}, 0
    for (name, port, clock), hold in sorted(design.checks.items()):
        pin = (name, port)
        root, net, chain = clocks[(name, clock)]
        capture = tuple(step[0] for step in chain[:-1])
        label = label_of(root, net)
        entry = summary.setdefault(label, {"endpoints": 0, "violations": 0, "worst": None, "types": {}})
        reached = False
        for launch, (arrival, _) in results.items():
            if pin not in arrival:
                continue
            if groups[launch][0] != root:
                cross += 1
                continue
            early, late = parted(launch, capture)
            slack = arrival[pin] + early - late - chain[-1][2] - hold
            reached = True
            entry["violations"] += slack < 0
            kind = cells[name]["type"]
            entry["types"][kind] = min(entry["types"].get(kind, slack), slack)
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, pin, arrival[pin] + early, late + chain[-1][2], hold, launch)
        entry["endpoints"] += reached

    figures = {}
    for label, entry in sorted(summary.items()):
        if entry["worst"] is None:
            figures[label] = {"endpoints": 0, "violations": 0}
            continue
        slack, pin, early, late, hold, launch = entry["worst"]
        arrival, previous = results[launch]
        path, cursor = [], pin
        while cursor in previous:
            path.append([f"{cursor[0]}/{cursor[1]}", round(arrival[cursor], 3)])
            cursor = previous[cursor]
        path.append([f"{cursor[0]}/{cursor[1]}", round(clocks[cursor][2][-1][1], 3)])
        figures[label] = {"endpoints": entry["endpoints"], "violations": entry["violations"],
                          "worst_slack_ns": round(slack, 3), "endpoint": path[0][0], "startpoint": path[-2][0],
                          "data_arrival_ns": round(early, 3), "capture_clock_ns": round(late, 3),
                          "hold_ns": round(hold, 3), "path": path[::-1],
                          "worst_slack_by_cell_type": {kind: round(value, 3)
                                                       for kind, value in sorted(entry["types"].items())}}
    iologic = analyse_iologic(design, clocks, groups, parted, results, periods)
    unaccounted = iologic["endpoints"]["unaccounted"]
    return {"clocks": figures, "cross_clock_endpoints": cross,
            "unchecked": [{"type": "IOLOGIC", "endpoints": len(unaccounted),
                           "reason": "reached from no register and not tied to a constant"}] if unaccounted else [],
            "unrouted_edge_clock_pins": design.unrouted_edge, "iologic": iologic}


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


# arrival and required time are kept with the worst slack so the record can show its parts
def worse(figures, key, arrival, required, endpoint, path):
    slack = required - arrival if key == "setup" else arrival - required
    figures[key + "_violations"] = figures.get(key + "_violations", 0) + (slack < 0)
    if key + "_ns" not in figures or slack < figures[key + "_ns"]:
        figures.update({key + "_ns": slack, key + "_endpoint": endpoint, key + "_path": path,
                        key + "_arrival_ns": round(arrival, 3), key + "_required_ns": round(required, 3)})


def trace(previous, pin):
    path = [pin]
    while path[-1] in previous and previous[path[-1]] != path[-1] and len(path) < 256:
        path.append(previous[path[-1]])
    return [pin_name(step) for step in path[::-1]]


# setup and hold of every connection between the fabric and an IOLOGIC cell within one clock,
# with the figures of the timing table in place of nextpnr's stand-ins
def analyse_iologic(design, clocks, groups, parted, results, periods):
    cells = design.cells
    names = {name for name, cell in cells.items() if cell["type"] in IOLOGIC}
    summary = {"endpoints": {"total": 0, "timed": 0, "other_clock": 0, "constant": 0, "edge_clock": 0,
                             "unaccounted": []},
               "clocks": {}, "assumed": [], "edge_clock": [], "clock_alignment": [], "other_clock": [],
               "clock_controls": [], "unrouted_edge_clock_pins": design.unrouted_edge, "table_arcs": []}
    if not names:
        return summary
    summary["assumed_figure"] = {key: (round(value, 3) if isinstance(value, float) else value)
                                 for key, value in design.assumption.items()}
    summary["table_arcs"] = [{"mode": mode, "from": source, "to": target,
                              "figure_ns": [round(value, 3) for value in figure]}
                             for (mode, source, target), figure in sorted(design.table_arcs.items())]
    late_route = {pin: delay[1] for pin, delay in design.route.items()}
    early_route = {pin: delay[0] for pin, delay in design.route.items()}

    def period(label):
        if periods is None or label not in periods:
            raise HoldError(f"no period is known for {label}, which clocks IOLOGIC cells")
        return periods[label]

    def capture_of(name, clock):
        root, net, chain = clocks[(name, clock)]
        return root, label_of(root, net), tuple(step[0] for step in chain[:-1]), chain[-1]

    def clock_figures(label):
        return summary["clocks"].setdefault(label, {"into": {"connections": 0}, "from": {"connections": 0}})

    # the latest arrivals of each clock group that holds an IOLOGIC cell
    setup_starts, iologic_starts = defaultdict(list), defaultdict(list)
    for pin, clock_pin, (low, high) in design.launch:
        chain = clocks[clock_pin][2]
        key = tuple(step[0] for step in chain[:-1])
        setup_starts[key].append((pin, chain[-1][2] + high, clock_pin))
        if pin[0] in names:
            iologic_starts[key].append((pin, chain[-1][1] + low, chain[-1][2] + high, clock_pin))
    roots = {clocks[(name, "CLK")][0] for name in names if (name, "CLK") in clocks}
    keys = {key for key in setup_starts if groups[key][0] in roots}
    latest = {key: design.latest(setup_starts[key], late_route) for key in keys}

    # into IOLOGIC pins clocked at CLK
    endpoints = summary["endpoints"]
    other = defaultdict(set)
    for (name, port, clock), hold in sorted(design.checks.items()):
        if name not in names:
            continue
        pin = (name, port)
        endpoints["total"] += 1
        root, label, capture, last = capture_of(name, clock)
        timed, sources = False, set()
        for launch, (arrival, previous) in results.items():
            if pin not in arrival:
                continue
            if groups[launch][0] != root:
                sources.add(label_of(groups[launch][0], groups[launch][1]))
                continue
            timed = True
            figures = clock_figures(label)["into"]
            early, late = parted(launch, capture)
            worse(figures, "hold", arrival[pin] + early, late + last[2] + hold, pin_name(pin), trace(previous, pin))
            if launch in latest and pin in latest[launch][0]:
                late_arrival, late_previous = latest[launch]
                late, early = parted(launch, capture, setup=True)
                worse(figures, "setup", late_arrival[pin] + late,
                      period(label) + early + last[1] - design.setups[(name, port, clock)],
                      pin_name(pin), trace(late_previous, pin))
        if timed:
            endpoints["timed"] += 1
            clock_figures(label)["into"]["connections"] += 1
        elif sources:
            endpoints["other_clock"] += 1
            other[(cells[name]["mode"], port, tuple(sorted(sources)))].add(name)
        elif design.constant(pin):
            endpoints["constant"] += 1
        else:
            endpoints["unaccounted"].append(pin_name(pin))

    for (mode, port, clock, figure), members in sorted(design.edge_checks.items()):
        endpoints["total"] += len(members)
        endpoints["edge_clock"] += len(members)
        summary["edge_clock"].append({"mode": mode, "pin": port, "clock": clock, "endpoints": len(members),
                                      "setup_ns": round(figure[0], 3), "hold_ns": round(figure[1], 3)})
    for (mode, pin, clock, figure), members in sorted(design.alignment.items()):
        summary["clock_alignment"].append({"mode": mode, "pin": pin, "clock": clock, "cells": len(members),
                                           "setup_ns": round(figure[0], 3), "hold_ns": round(figure[1], 3)})
    for (mode, port), members in sorted(design.assumed.items()):
        summary["assumed"].append({"mode": mode, "pin": port, "endpoints": len(members)})
    for (mode, port, sources), members in sorted(other.items()):
        summary["other_clock"].append({"mode": mode, "pin": port, "endpoints": len(members), "from": list(sources)})

    # out of IOLOGIC cells into the fabric
    for key, group in iologic_starts.items():
        arrival, previous = design.earliest([(pin, low, origin) for pin, low, _, origin in group], early_route)
        late_arrival, late_previous = design.latest([(pin, high, origin) for pin, _, high, origin in group], late_route)
        for (name, port, clock), hold in sorted(design.checks.items()):
            pin = (name, port)
            if pin not in arrival or name in names:
                continue
            root, label, capture, last = capture_of(name, clock)
            if groups[key][0] != root:
                continue
            figures = clock_figures(label)["from"]
            figures["connections"] += 1
            early, late = parted(key, capture)
            worse(figures, "hold", arrival[pin] + early, late + last[2] + hold, pin_name(pin), trace(previous, pin))
            late, early = parted(key, capture, setup=True)
            worse(figures, "setup", late_arrival[pin] + late,
                  period(label) + early + last[1] - design.setups[(name, port, clock)],
                  pin_name(pin), trace(late_previous, pin))

    # the control pins of the edge clock cells have no arc in the table
    for name, cell in sorted(cells.items()):
        for port in CLOCK_CONTROL.get(cell["type"], ()):
            pin = (name, port)
            if pin not in design.driver:
                continue
            sources = sorted({label_of(groups[launch][0], groups[launch][1])
                              for launch, (arrival, _) in results.items() if pin in arrival})
            driver = "constant" if design.constant(pin) else ", ".join(sources) or "input pin"
            summary["clock_controls"].append({"cell": name, "type": cell["type"], "pin": port, "driver": driver})

    for figures in summary["clocks"].values():
        for side in figures.values():
            for key in ("hold_ns", "setup_ns"):
                if key in side:
                    side[key] = round(side[key], 3)
    return summary


# nextpnr's own earliest arrivals take every route at its late value and primary clock pins at 0;
# the same walk done here must never arrive later, or it has missed a path
def compare_with_report(design, report):
    late_route = {pin: delay[1] for pin, delay in design.reported_route.items()}
    starts = defaultdict(list)
    for pin, clock_pin, (low, _) in design.launch:
        starts[design.driver.get(clock_pin)].append((pin, late_route.get(clock_pin, 0.0) + low, clock_pin))
    for source in set(design.driver.values()):
        if design.cells.get(source[0], {}).get("type") == "TRELLIS_IO" and source[1] == "O":
            starts["input"].append((source, 0.0, source))
    arrivals = [design.earliest(group, late_route)[0] for group in starts.values()]

    compared, earlier, worst = 0, 0, None
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            pin = (endpoint["cell"], endpoint["port"])
            ours = [arrival[pin] for arrival in arrivals if pin in arrival]
            if not ours:
                continue
            compared += 1
            gap = min(ours) - endpoint["delay"][0]
            if gap > REPORT_TOLERANCE:
                earlier += 1
                if worst is None or gap > worst[0]:
                    worst = (gap, f"{pin[0]}/{pin[1]}")
    if compared == 0:
        raise HoldError("no endpoint of the report's detailed net timings was found in the SDF")
    return {"compared": compared, "earlier_in_report": earlier,
            "largest_gap_ns": round(worst[0], 3) if worst else 0.0, "at": worst[1] if worst else None}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold slack of every register-to-register connection within one "
                                                 "clock, and setup and hold of every connection to and from an "
                                                 "IOLOGIC cell, from nextpnr-ecp5's routed delays.")
    parser.add_argument("sdf", help="SDF written by nextpnr-ecp5 for the routed design")
    parser.add_argument("routes", help="routes of the primary clock pins, from flow/hold_routes.py")
    parser.add_argument("--report", help="nextpnr's JSON report with --detailed-timing-report, to compare "
                                         "earliest arrivals against and to take the clock periods from")
    parser.add_argument("--cell-timing", help="cell timing table of the speed grade (Trellis database, "
                                              "ECP5/timing/speed_8/cells.json)")
    args = parser.parse_args(argv)
    try:
        cells, interconnect = read_sdf(args.sdf)
        table = read_json(args.cell_timing, ()) if args.cell_timing else None
        design = Design(cells, interconnect, read_json(args.routes, ("connections", "unrouted", "gapped")), table)
        report = read_json(args.report, ("detailed_net_timings", "fmax")) if args.report else None
        periods = {name.replace("$glbnet$", ""): 1000.0 / figures["constraint"]
                   for name, figures in report["fmax"].items()} if report else None
        result = analyse(design, periods)
        if table is not None:
            result["iologic"]["table"] = args.cell_timing
        if report:
            result["report_comparison"] = compare_with_report(design, report)
    except HoldError as exc:
        print(f"hold: error: {exc}", file=sys.stderr)
        return 2
    json.dump(result, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
