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
# 0.5 ns) instead of figures from the timing database, so no hold slack is taken from them
UNTIMED = {"IOLOGIC", "SIOLOGIC"}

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
                                       early_late(match.groups()[7:])[1]))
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


class Design:
    def __init__(self, cells, interconnect, routes):
        self.cells = cells

        # a pin that nextpnr left without a bound route fails the check, unless its cell is not timed
        for net, cell, port, wire in routes["unrouted"]:
            if cells.get(cell, {}).get("type") not in UNTIMED:
                raise HoldError(f"{net} has no bound route to {cell}/{port} ({wire})")
        self.unrouted = len(routes["unrouted"])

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

        self.clock_ports, self.checks = defaultdict(set), {}
        for name, cell in cells.items():
            for port, clock, edge, hold in cell["checks"]:
                # launch and capture are taken on the same edge
                if edge != "posedge":
                    raise HoldError(f"{name}/{clock} is clocked on the falling edge, which this check does not time")
                self.clock_ports[name].add(clock)
                key = (name, port, clock)
                self.checks[key] = max(self.checks.get(key, hold), hold)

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


def analyse(design):
    cells = design.cells
    clocks = {}
    for name, ports in design.clock_ports.items():
        if cells[name]["type"] not in UNTIMED:
            for port in ports:
                clocks[(name, port)] = design.clock_chain((name, port))

    # pins whose clocks share all but the last route form a group; two groups of one source are
    # compared from the point where their chains part, so the shared part drops out
    groups = {}
    for root, net, chain in clocks.values():
        groups.setdefault(tuple(step[0] for step in chain[:-1]), (root, net, chain[:-1]))

    def parted(launch, capture):
        common = 0
        while common < min(len(launch), len(capture)) and launch[common] == capture[common]:
            common += 1
        return (sum(step[1] for step in groups[launch][2][common:]),
                sum(step[2] for step in groups[capture][2][common:]))

    starts = defaultdict(list)
    for pin, clock_pin, (low, _) in design.launch:
        if cells[pin[0]]["type"] in UNTIMED:
            continue
        chain = clocks[clock_pin][2]
        starts[tuple(step[0] for step in chain[:-1])].append((pin, chain[-1][1] + low, clock_pin))
    early_route = {pin: delay[0] for pin, delay in design.route.items()}
    results = {key: design.earliest(group, early_route) for key, group in starts.items()}

    summary, untimed, cross = {}, defaultdict(int), 0
    for (name, port, clock), hold in sorted(design.checks.items()):
        pin = (name, port)
        if cells[name]["type"] in UNTIMED:
            untimed[cells[name]["type"]] += 1
            continue
        root, net, chain = clocks[(name, clock)]
        capture = tuple(step[0] for step in chain[:-1])
        label = net.replace("$glbnet$", "") if net else f"{root[0]}/{root[1]}"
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
    return {"clocks": figures, "cross_clock_endpoints": cross,
            "unchecked": [{"type": kind, "endpoints": count,
                           "reason": "nextpnr-ecp5 has stand-in timing for this cell"}
                          for kind, count in sorted(untimed.items())],
            "unrouted_into_untimed_cells": design.unrouted}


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
                                                 "clock, from nextpnr-ecp5's routed minimum delays.")
    parser.add_argument("sdf", help="SDF written by nextpnr-ecp5 for the routed design")
    parser.add_argument("routes", help="routes of the primary clock pins, from flow/hold_routes.py")
    parser.add_argument("--report", help="nextpnr's JSON report with --detailed-timing-report, to compare "
                                         "earliest arrivals against")
    args = parser.parse_args(argv)
    try:
        cells, interconnect = read_sdf(args.sdf)
        design = Design(cells, interconnect, read_json(args.routes, ("connections", "unrouted", "gapped")))
        result = analyse(design)
        if args.report:
            result["report_comparison"] = compare_with_report(
                design, read_json(args.report, ("detailed_net_timings",)))
    except HoldError as exc:
        print(f"hold: error: {exc}", file=sys.stderr)
        return 2
    json.dump(result, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
