#!/usr/bin/env python3
"""List every clock crossing of a routed design and judge it against the crossing table of the
specification. Exits 1 when a crossing breaks a rule and 2 when the check cannot run."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SPEC = Path(__file__).resolve().parents[1] / "doc" / "specification.rst"
SECTION = "Clock domain crossings"
COLUMNS = ("Signal", "From", "To", "Kind", "Destination")

GRAY = "gray FIFO pointers"
STORAGE = "FIFO storage"
LEVEL = "level, two flip-flops"
BUNDLE = "bundle with toggle"
RESET = "asynchronous assert, two-flop release"
GEARING = "gearing control"
ALLOWED = {GRAY: {"synchronizer"}, LEVEL: {"synchronizer"}, BUNDLE: {"synchronizer", "capture"},
           RESET: {"reset synchronizer"}, GEARING: {"gearing"}, STORAGE: {"storage"}}

# sources without a launch clock
PIN, LOCK = "pin", "lock"

# summary line of the paths of asynchronously asserted resets
RESET_CROSSINGS = "reset crossings"

TRIPLE = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
INTERCONNECT_RE = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
IOPATH_RE = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
SETUPHOLD_RE = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) "
                          + TRIPLE + " " + TRIPLE + r"\)")
INSTANCE_RE = re.compile(r"\(INSTANCE ?(.*)\)")
ESCAPE_RE = re.compile(r"\\(.)")
FRAME = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "(CELL",
         "(CELLTYPE", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK")

# ports of the IOLOGIC that take the pad and its edge clock, and cells that nextpnr does not time
PAD_PORTS = {"PADDI", "DI"}
UNTIMED_INPUTS = {"EHXPLLL", "DCCA", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "TRELLIS_IO"}
TOLERANCE = 0.002


class CheckError(Exception):
    pass


def unescape(name):
    return ESCAPE_RE.sub(r"\1", name)


def latest(groups):
    if "" in groups:
        raise CheckError(f"incomplete delay triple {groups}")
    return max(float(value) for value in groups[2::3]) / 1000


def read_sdf(path):
    interconnect, iopaths, checks, cell = {}, defaultdict(dict), defaultdict(dict), None
    try:
        handle = open(path)
    except OSError as exc:
        raise CheckError(f"cannot read {path}: {exc.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                match = INTERCONNECT_RE.fullmatch(text)
                if not match:
                    raise CheckError(f"unparsed SDF line: {text}")
                source = tuple(unescape(match.group(1)).rsplit("/", 1))
                sink = tuple(unescape(match.group(2)).rsplit("/", 1))
                interconnect[(source, sink)] = latest(match.groups()[2:])
            elif text.startswith("(INSTANCE"):
                match = INSTANCE_RE.fullmatch(text)
                if not match:
                    raise CheckError(f"unparsed SDF line: {text}")
                cell = unescape(match.group(1))
            elif text.startswith("(IOPATH"):
                match = IOPATH_RE.fullmatch(text)
                if not match:
                    raise CheckError(f"unparsed SDF line: {text}")
                iopaths[cell][(match.group(1), match.group(2))] = latest(match.groups()[2:])
            elif text.startswith("(SETUPHOLD"):
                match = SETUPHOLD_RE.fullmatch(text)
                if not match:
                    raise CheckError(f"unparsed SDF line: {text}")
                setup = max(float(value) for value in match.groups()[2:5]) / 1000
                port, clock = match.group(1), match.group(2)
                checks[cell][port] = (clock, max(setup, checks[cell].get(port, (clock, 0.0))[1]))
            elif text.startswith("(") and not text.startswith(FRAME):
                raise CheckError(f"unparsed SDF line: {text}")
    if not interconnect or not iopaths:
        raise CheckError(f"{path} holds no interconnect or no cell delays")
    return interconnect, iopaths, checks


def read_json(path, sections):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as exc:
        raise CheckError(f"cannot read {path}: {exc}")
    for section in sections:
        if section not in data:
            raise CheckError(f"{path} has no {section} section")
    return data


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as exc:
        raise CheckError(f"cannot read {path}: {exc.strerror}")
    try:
        start = next(i for i in range(len(lines) - 1)
                     if lines[i] == SECTION and set(lines[i + 1]) == {"="})
        top = next(i for i in range(start + 2, len(lines)) if lines[i].startswith("=="))
    except StopIteration:
        raise CheckError(f"{path} has no table under {SECTION}")

    # simple table: border, header, border, rows, border; a row whose first column is blank
    # continues the row above
    border = lines[top]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
    if len(spans) != len(COLUMNS) or lines[top + 2] != border:
        raise CheckError(f"crossing table in {path} does not have the columns {', '.join(COLUMNS)}")
    header = tuple(lines[top + 1][a:b if i < len(spans) - 1 else None].strip()
                   for i, (a, b) in enumerate(spans))
    if header != COLUMNS:
        raise CheckError(f"crossing table in {path} has the columns {header}, not {COLUMNS}")
    rows, line = [], top + 3
    while lines[line] != border:
        if not lines[line].strip():
            raise CheckError(f"blank line inside the crossing table of {path}")
        cells = [lines[line][a:b if i < len(spans) - 1 else None].strip() for i, (a, b) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        line += 1
        if line == len(lines):
            raise CheckError(f"crossing table in {path} has no closing border")

    table = []
    for signal, sources, sinks, kind, destinations in rows:
        if kind not in ALLOWED:
            raise CheckError(f"crossing table row '{signal}' has the unknown kind '{kind}'")
        patterns = [item.strip().strip("`") for item in destinations.split(",")]
        table.append({"signal": signal, "from": {item.strip() for item in sources.split(",")},
                      "to": {item.strip() for item in sinks.split(",")}, "kind": kind,
                      "destinations": [item for item in patterns if item]})
    if not table:
        raise CheckError(f"crossing table in {path} has no rows")
    return table


# the gearing bound, from the specification's text above the table
STEP_RE = re.compile(r"bounded by one step of the gearing start, (\d+) cycles of the clock that runs it")


def read_gearing_step(path):
    try:
        text = " ".join(open(path).read().split())
    except OSError as exc:
        raise CheckError(f"cannot read {path}: {exc.strerror}")
    section = text.split(f"{SECTION} {'=' * len(SECTION)}", 1)
    match = STEP_RE.search(section[1]) if len(section) == 2 else None
    if not match or int(match.group(1)) < 1:
        raise CheckError(f"{path} gives no step of the gearing start under {SECTION}")
    return int(match.group(1))


# Gearing control changes only in steps of its start sequence, so a late change still arrives in
# order; every other kind is bounded by one period of the destination clock.
def bound_of(kind, source, destination, periods, step_cycles):
    if source in (PIN, LOCK):
        return None, None
    if kind == GEARING:
        if source not in periods:
            return None, f"no period for {source}"
        return step_cycles * periods[source], "routed delay over one step of the gearing start"
    if destination not in periods:
        return None, f"no period for {destination}"
    return periods[destination], "routed delay over one destination period"


def domain_of(net):
    name = net.replace("$glbnet$", "").split("$")[0]
    return name[4:] if name.startswith("clk_") else name


class Design:
    def __init__(self, routed, sdf):
        top = routed["modules"].get("top")
        if top is None or "cells" not in top or "netnames" not in top:
            raise CheckError("routed design has no top module with cells and nets")
        self.cells = top["cells"]
        self.interconnect, self.iopaths, self.checks = sdf

        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)
        self.driver, self.users = {}, defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if not bits or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"][port] == "output":
                    self.driver[bits[0]] = (name, port)
                else:
                    self.users[bits[0]].append((name, port))

        self.launches = {}
        self.captures = {}
        self.into = defaultdict(list)
        for name, cell in self.cells.items():
            self.classify(name, cell)

    def net(self, name, port):
        bits = self.cells[name]["connections"].get(port) or [None]
        return bits[0] if isinstance(bits[0], int) else None

    def clock(self, name, port):
        bit = self.net(name, port)
        if bit is None:
            raise CheckError(f"{name}/{port} has no clock net")
        return domain_of(self.net_name[bit])

    # launch points as (cell, port) -> (domain, clock to output or None), capture points as
    # (cell, port) -> (domain, setup), combinational arcs as output -> [(input, delay)]
    def classify(self, name, cell):
        kind, paths, checks = cell["type"], self.iopaths.get(name, {}), self.checks.get(name, {})
        connected = [port for port, bits in cell["connections"].items()
                     if bits and isinstance(bits[0], int)]
        inputs = [port for port in connected if cell["port_directions"][port] == "input"]
        clocks = {clock for clock, _ in checks.values()} | {source for (source, _) in paths
                                                             if source in ("CLK", "CLKA", "CLKB", "WCK")}
        for (source, target), delay in paths.items():
            if source in clocks:
                self.launches[(name, target)] = (self.clock(name, source), delay)
            else:
                self.into[(name, target)].append((source, delay))
        for port, (clock, setup) in checks.items():
            if port in inputs:
                self.captures[(name, port)] = (self.clock(name, clock), setup)

        if kind == "TRELLIS_IO" and "O" in connected:
            self.launches[(name, "O")] = (PIN, 0.0)
        elif kind == "EHXPLLL" and "LOCK" in connected:
            self.launches[(name, "LOCK")] = (LOCK, 0.0)
        elif kind == "ECLKSYNCB" and "STOP" in connected:
            self.captures[(name, "STOP")] = (self.clock(name, "ECLKO"), 0.0)
        elif kind == "CLKDIVF":
            for port in ("RST", "ALIGNWD"):
                if port in connected:
                    self.captures[(name, port)] = (self.clock(name, "CLKI"), 0.0)
        elif kind == "IOLOGIC":
            # nextpnr-ecp5 has stand-in timing for the IOLOGIC, so its outputs launch without a
            # clock to output figure; its untimed inputs capture without a setup figure
            for port in connected:
                if cell["port_directions"][port] == "output" and port != "INDD":
                    edge = "ECLK" if port.startswith("IOLDO") or port == "IOLTO" else "CLK"
                    self.launches[(name, port)] = (self.clock(name, edge), None)
            for port in inputs:
                if port in ("CLK", "ECLK") or (name, port) in self.captures:
                    continue
                self.captures[(name, port)] = (self.clock(name, "ECLK" if port in PAD_PORTS else "CLK"), 0.0)
            if "INDD" in connected and "PADDI" in connected:
                self.into[(name, "INDD")].append(("PADDI", 0.0))
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and "WCK" in connected:
            # the stored word reaches F without a timing arc in nextpnr
            self.launches[(name, "F")] = (self.clock(name, "WCK"), None)

        # every connected input of a cell in use must be a clock, a capture or the start of an arc
        arcs = {source for (source, _) in paths}
        if set(connected) == set(inputs):
            return
        for port in inputs:
            if (port in clocks or port in arcs or (name, port) in self.captures or kind in UNTIMED_INPUTS
                    or self.constant(self.net(name, port)) or self.clock_net(self.net(name, port))):
                continue
            if kind == "IOLOGIC" or (kind, port) in (("ECLKSYNCB", "ECLKI"), ("CLKDIVF", "CLKI")):
                continue
            raise CheckError(f"input {name}/{port} of a {kind} has no timing arc, check or clock")

    def constant(self, bit):
        driver = self.driver.get(bit)
        return driver is not None and driver[0] in ("$PACKER_GND", "$PACKER_VCC")

    def clock_net(self, bit):
        driver = self.driver.get(bit)
        return driver is not None and self.cells[driver[0]]["type"] in (
            "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "TRELLIS_ECLKBUF")

    def route(self, source, sink):
        delay = self.interconnect.get((source, sink))
        if delay is None:
            raise CheckError(f"no routed delay from {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
        return delay

    # arrivals at the output pin of a cell from every launch point outside one domain, as
    # launch -> (latest arrival or None when a step has no figure, most cells of logic on the way)
    def arrivals(self, pin, skip, memo):
        key = (pin, skip)
        if key in memo:
            if memo[key] is None:
                raise CheckError(f"combinational loop through {pin[0]}/{pin[1]}")
            return memo[key]
        memo[key] = None
        found = {}
        if pin in self.launches:
            domain, delay = self.launches[pin]
            if domain != skip:
                found[pin] = (delay, 0)
        for port, delay in self.into.get(pin, []):
            bit = self.net(pin[0], port)
            if bit is None or self.constant(bit) or bit not in self.driver:
                continue
            source = self.driver[bit]
            wire = self.route(source, (pin[0], port))
            for launch, (time, levels) in self.arrivals(source, skip, memo).items():
                total = None if time is None else time + wire + delay
                if launch in found:
                    known, deepest = found[launch]
                    total = None if known is None or total is None else max(known, total)
                    levels = max(deepest, levels + 1) - 1
                found[launch] = (total, levels + 1)
        memo[key] = found
        return found

    def domains(self, pin, memo):
        if pin in memo:
            return memo[pin]
        memo[pin] = frozenset()
        found = set()
        if pin in self.launches:
            found.add(self.launches[pin][0])
        for port, _ in self.into.get(pin, []):
            bit = self.net(pin[0], port)
            if bit is not None and bit in self.driver and not self.constant(bit):
                found |= self.domains(self.driver[bit], memo)
        memo[pin] = frozenset(found)
        return memo[pin]

    def cone(self, pin, memo):
        if pin in memo:
            return memo[pin]
        memo[pin] = set()
        found = {pin} if pin in self.launches else set()
        for port, _ in self.into.get(pin, []):
            bit = self.net(pin[0], port)
            if bit is not None and bit in self.driver and not self.constant(bit):
                found |= self.cone(self.driver[bit], memo)
        memo[pin] = found
        return found

    def source_location(self, name):
        if self.cells[name]["type"] == "TRELLIS_IO":
            return "pin"
        source = self.cells[name].get("attributes", {}).get("src", "").split("|")[0]
        match = re.match(r"(?:.*/)?([^/:]+):(\d+)", source)
        return f"{match.group(1)}:{match.group(2)}" if match else "no source"

    def source_file(self, name):
        return self.cells[name].get("attributes", {}).get("src", "").split("|")[0].split(":")[0]


class Judge:
    def __init__(self, design, table, periods, step_cycles):
        self.design, self.table, self.periods, self.step_cycles = design, table, periods, step_cycles
        self.domain_memo, self.cone_memo = {}, {}
        self.trigger_memo, self.domain_triggers, self.domain_resets = {}, {}, {}

    def is_sync_stage(self, name):
        cell = self.design.cells[name]
        return (cell["type"] == "TRELLIS_FF" and self.design.source_file(name).endswith("pos_sync2.sv")
                and cell["parameters"].get("CEMUX", "").strip() != "CE")

    def data_port(self, name):
        return "M" if self.design.cells[name]["parameters"].get("SD", "").strip() == "0" else "DI"

    # the flip-flop after the first stage of a pos_sync2, when name is that first stage
    def second_stage(self, name):
        design = self.design
        users = design.users.get(design.net(name, "Q"), [])
        if len(users) != 1:
            return None
        after, port = users[0]
        if (not self.is_sync_stage(after) or port != self.data_port(after)
                or design.net(after, "CLK") != design.net(name, "CLK")):
            return None
        return after

    # synchronized toggle: the second stage of a pos_sync2 whose first stage takes that domain
    def synchronized_from(self, name):
        design = self.design
        if not self.is_sync_stage(name):
            return None
        bit = design.net(name, self.data_port(name))
        before = design.driver.get(bit)
        if before is None or before[1] != "Q" or self.second_stage(before[0]) != name:
            return None
        port = self.data_port(before[0])
        source = design.driver.get(design.net(before[0], port))
        if source is None:
            return None
        return design.domains(source, self.domain_memo) - {design.launches[(name, "Q")][0]}

    # instance of a synchronizer, from the names that its keep attribute and its chain preserve
    def instance(self, name):
        design = self.design
        source = design.source_file(name)
        nets = [design.net_name.get(design.net(name, port)) or "" for port in ("Q", "M", "DI")]
        if source.endswith("pos_sync2.sv"):
            for net in nets:
                match = re.fullmatch(r"(.+)\.meta(\[\d+\])?", net)
                if match:
                    return match.group(1)
        if source.endswith("pos_reset_sync.sv"):
            for net in nets:
                match = re.fullmatch(r"(.+)\.chain(\[\d+\])?", net)
                if match:
                    return match.group(1)
        return name.split("$tr_io")[0]

    # class of a destination, the instance that names it in the table, or the reason it is none
    def destination(self, name, port, source_domain):
        design = self.design
        cell = design.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            own = design.launches[(name, "Q")][0]
            if port == "LSR":
                if (design.source_file(name).endswith("pos_reset_sync.sv")
                        and cell["parameters"].get("SRMODE") == "ASYNC"):
                    return "reset synchronizer", self.instance(name), None
                return None, name, "reset pin of a flip-flop outside a reset synchronizer"
            if port == "CE":
                return None, name, "clock enable taken from another domain"
            if port != self.data_port(name):
                return None, name, f"unused data pin {port}"
            if self.is_sync_stage(name) and self.second_stage(name):
                return "synchronizer", self.instance(name), None
            if cell["parameters"].get("CEMUX", "").strip() != "CE":
                return None, name, "neither a synchronizer nor a register with a clock enable"
            enable = design.driver.get(design.net(name, "CE"))
            if enable is None:
                return None, name, "clock enable without a driver"
            domains = design.domains(enable, self.domain_memo)
            if domains - {own}:
                return None, name, f"clock enable driven from {', '.join(sorted(domains - {own}))}"
            toggles = sorted({self.instance(launch[0]) for launch in design.cone(enable, self.cone_memo)
                              if launch[1] == "Q"
                              and source_domain in (self.synchronized_from(launch[0]) or ())})
            if not toggles:
                return None, name, f"clock enable without a toggle synchronized from {source_domain}"
            reset = design.driver.get(design.net(name, "LSR"))
            if reset is not None and design.domains(reset, self.domain_memo) - {own}:
                return None, name, "reset pin driven from another domain"
            return "capture", toggles[0], None
        if (kind, port) in (("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST")):
            return "gearing", self.instance(name), None
        if kind == "IOLOGIC" and port == "LSR":
            modes = {cell["parameters"].get("IDDRXN.MODE"), cell["parameters"].get("ODDRXN.MODE")}
            if modes & {"IDDRX2", "ODDRX2"}:
                return "gearing", self.instance(name), None
        return None, name, f"{kind} pin {port} is not a synchronizer input"

    # driver of a flip-flop's asynchronous set or reset, behind any global buffer, or None
    def reset_driver(self, name):
        design = self.design
        cell = design.cells[name]
        if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE") != "ASYNC":
            return None
        bit = design.net(name, "LSR")
        if bit is None or design.constant(bit):
            return None
        driver = design.driver.get(bit)
        while driver is not None and design.cells[driver[0]]["type"] == "DCCA":
            driver = design.driver.get(design.net(driver[0], "CLKI"))
        if driver is None:
            raise CheckError(f"reset pin {name}/LSR has no driver")
        return driver

    # Launch points outside a register's clock that set or clear it at once. The walk goes back
    # from its reset pin through logic, and on through the reset pins of registers of its own clock
    # that are themselves set or cleared asynchronously, such as the first stages of a reset
    # synchronizer. A register of its own clock without an asynchronous reset ends the walk,
    # because its changes follow the clock.
    def triggers(self, name):
        if name in self.trigger_memo:
            return self.trigger_memo[name]
        self.trigger_memo[name] = frozenset()
        design, found = self.design, set()
        driver = self.reset_driver(name)
        own = design.launches.get((name, "Q"), (None,))[0]
        if driver is not None and own is not None:
            for launch in design.cone(driver, self.cone_memo):
                if design.launches[launch][0] != own:
                    found.add(launch)
                elif launch[1] == "Q" and self.reset_driver(launch[0]) is not None:
                    found |= self.triggers(launch[0])
        self.trigger_memo[name] = frozenset(found)
        return self.trigger_memo[name]

    # A clock's own reset is the set of triggers that every flip-flop of the clock reset from outside
    # it shares, because it resets the whole domain. A register without an asynchronous reset is
    # taken to belong to that reset, and to no reset that covers only part of its clock.
    def find_domain_resets(self):
        design, sets = self.design, defaultdict(list)
        for name in sorted(design.cells):
            if (name, "Q") in design.launches and self.reset_driver(name) is not None and self.triggers(name):
                sets[design.launches[(name, "Q")][0]].append(self.triggers(name))
        for domain, members in sorted(sets.items()):
            shared = frozenset.intersection(*members)
            self.domain_triggers[domain] = shared
            self.domain_resets[domain] = {"registers": len(members), "only_shared": members.count(shared),
                                          "triggers": sorted(f"{cell}/{port}" for cell, port in shared)}

    def cleared_by(self, name, domain):
        if self.reset_driver(name) is not None:
            return self.triggers(name)
        return self.domain_triggers.get(domain, frozenset())

    # (clock, triggers) of every asynchronously reset register in the logic ahead of an output pin
    def reset_keys(self, pin, memo):
        if pin in memo:
            return memo[pin]
        memo[pin] = frozenset()
        design, found = self.design, set()
        if pin in design.launches and pin[1] == "Q" and self.reset_driver(pin[0]) is not None:
            triggers = self.triggers(pin[0])
            if triggers:
                found.add((design.launches[pin][0], triggers))
        for port, _ in design.into.get(pin, []):
            bit = design.net(pin[0], port)
            if bit is not None and bit in design.driver and not design.constant(bit):
                found |= self.reset_keys(design.driver[bit], memo)
        memo[pin] = frozenset(found)
        return memo[pin]

    # reset synchronizers that set or clear a register, or that it belongs to
    def reset_instances(self, name):
        design = self.design
        cells = [name]
        driver = self.reset_driver(name)
        if driver is not None:
            cells += [launch[0] for launch in design.cone(driver, self.cone_memo)]
        return sorted({self.instance(cell) for cell in cells if design.source_file(cell).endswith("pos_reset_sync.sv")})

    # A reset asserted asynchronously from outside a clock changes the registers that it sets or
    # clears at any point of that clock's cycle. Their paths to registers of the same clock that the
    # reset does not clear are crossings, one for each domain that such a reset comes from. A reset
    # that clears the destination too, such as a board reset, makes none, because the destination is
    # held in reset while the source changes and both leave it on their clock.
    def reset_run(self):
        design = self.design
        self.find_domain_resets()
        paths, key_memo, arrival_memo = [], {}, {}
        for (name, port), (sink_domain, setup) in sorted(design.captures.items()):
            kind = design.cells[name]["type"]
            if (kind == "TRELLIS_FF" and port == "LSR" and self.reset_driver(name) is not None) or (
                    kind == "IOLOGIC" and port in PAD_PORTS):
                continue
            bit = design.net(name, port)
            if bit is None or bit not in design.driver or design.constant(bit):
                continue
            driver = design.driver[bit]
            cleared = self.cleared_by(name, sink_domain)
            if not any(domain == sink_domain and triggers - cleared
                       for domain, triggers in self.reset_keys(driver, key_memo)):
                continue
            wire = design.route(driver, (name, port))
            for launch, (time, levels) in sorted(design.arrivals(driver, None, arrival_memo).items()):
                if (design.launches[launch][0] != sink_domain or launch[1] != "Q"
                        or self.reset_driver(launch[0]) is None):
                    continue
                by_domain = defaultdict(list)
                for trigger in self.triggers(launch[0]) - cleared:
                    by_domain[design.launches[trigger][0]].append(f"{trigger[0]}/{trigger[1]}")
                for source_domain, triggers in sorted(by_domain.items()):
                    paths.append({
                        "source": f"{launch[0]}/{launch[1]}", "source_domain": source_domain,
                        "destination": f"{name}/{port}", "destination_domain": sink_domain,
                        "delay_ns": None if time is None else round(time + wire + setup, 3),
                        "levels": levels, "cone_domains": [sink_domain], "pad": False, "cell": name, "port": port,
                        "reset": sorted(triggers), "reset_instances": self.reset_instances(launch[0]),
                        "source_rtl": design.source_location(launch[0]),
                        "destination_rtl": design.source_location(name)})
        return paths

    def is_block(self, name):
        cell = self.design.cells[name]
        return cell["type"] == "DP16KD" or (cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM")

    # the first flip-flop of a synchronizer, or a block RAM of the fifo whose reset strikes the source
    def reset_destination(self, path):
        design, name, port = self.design, path["cell"], path["port"]
        if self.is_block(name):
            fifos = [reset.rsplit(".", 1)[0] for reset in path["reset_instances"] if "." in reset]
            if any(name.startswith(fifo + ".") for fifo in fifos):
                return "storage", name, None
            return None, name, "is a block RAM outside the FIFO whose reset strikes the source"
        if (design.cells[name]["type"] == "TRELLIS_FF" and port == self.data_port(name) and self.is_sync_stage(name)
                and self.second_stage(name)):
            return "synchronizer", self.instance(name), None
        return None, name, (f"not cleared by the reset from {path['source_domain']}, and neither a synchronizer "
                            "nor the storage of the same FIFO")

    # A plain register is never a proper end, so it is not matched to a row, whose name it may share
    # by chance. A word written while its fifo goes into reset is never read, so storage has no bound.
    def judge_reset(self, path):
        klass, instance, reason = self.reset_destination(path)
        path["class"], path["instance"], path["row"], path["kind"] = klass, instance, None, None
        if klass is None:
            path["failures"].append(f"destination {reason}")
        elif klass == "storage":
            rows = [row for row in self.table if row["kind"] == STORAGE
                    and any(instance.startswith(item) for item in row["destinations"])]
        else:
            rows = self.match(path["source_domain"], path["destination_domain"], instance, path["cell"])
        if klass is not None and len(rows) != 1:
            path["failures"].append("no row of the crossing table" if not rows else
                                    "rows " + ", ".join(repr(row["signal"]) for row in rows))
        elif klass is not None:
            path["row"], path["kind"] = rows[0]["signal"], rows[0]["kind"]
        if klass == "synchronizer" and path["kind"] not in (None, LEVEL):
            path["failures"].append(f"reset crossing into a synchronizer of {path['kind']}, not {LEVEL}")

        period = None if klass == "storage" else self.periods.get(path["destination_domain"])
        path["bound_ns"] = None if period is None else round(period, 3)
        if klass == "storage":
            return
        if period is None:
            path["failures"].append(f"no period for {path['destination_domain']}")
        elif path["delay_ns"] is None:
            path["failures"].append("a step of the path has no delay figure")
        elif path["delay_ns"] > period:
            path["failures"].append("routed delay over one destination period")

    def match(self, source_domain, sink_domain, name, cell):
        source = os.path.basename(self.design.source_file(cell))
        return [row for row in self.table
                if source_domain in row["from"] and sink_domain in row["to"]
                and any(name == item or name.startswith(tuple(item + mark for mark in ".[_$"))
                        or (item.endswith(".sv") and item == source) for item in row["destinations"])]

    def run(self):
        design = self.design
        paths, arrival_memo = [], {}
        for (name, port), (sink_domain, setup) in sorted(design.captures.items()):
            bit = design.net(name, port)
            if bit is None or bit not in design.driver or design.constant(bit):
                continue
            driver = design.driver[bit]
            domains = design.domains(driver, self.domain_memo)
            foreign = domains - {sink_domain}
            if not foreign:
                continue
            wire = design.route(driver, (name, port))
            arrivals = design.arrivals(driver, sink_domain, arrival_memo)
            pad = design.cells[name]["type"] == "IOLOGIC" and port in PAD_PORTS
            for launch, (time, levels) in sorted(arrivals.items()):
                source_domain = design.launches[launch][0]
                paths.append({
                    "source": f"{launch[0]}/{launch[1]}", "source_domain": source_domain,
                    "destination": f"{name}/{port}", "destination_domain": sink_domain,
                    "delay_ns": None if time is None else round(time + wire + setup, 3),
                    "levels": levels, "cone_domains": sorted(domains),
                    "pad": pad, "cell": name, "port": port,
                    "source_rtl": design.source_location(launch[0]), "destination_rtl": design.source_location(name)})
        return paths

    def judge(self, paths):
        failures = []
        for path in paths:
            path["failures"] = []
            if path["pad"]:
                # a lane's pad is captured on the edge clock forwarded with it, timed by the link budget
                if path["source_domain"] != PIN:
                    path["failures"].append("pad input of an IOLOGIC driven from the fabric")
                continue
            if path.get("reset"):
                self.judge_reset(path)
                continue
            name, port = path["cell"], path["port"]
            klass, instance, reason = self.destination(name, port, path["source_domain"])
            path["class"], path["instance"] = klass, instance
            rows = self.match(path["source_domain"], path["destination_domain"], instance, name)
            if len(rows) != 1:
                path["row"], path["kind"] = None, None
                path["failures"].append("no row of the crossing table" if not rows else
                                        "rows " + ", ".join(repr(row["signal"]) for row in rows))
            else:
                path["row"], path["kind"] = rows[0]["signal"], rows[0]["kind"]
            if klass is None:
                path["failures"].append(f"destination {reason}")
            elif path["kind"] and klass not in ALLOWED[path["kind"]]:
                path["failures"].append(f"destination is a {klass}, not one of {path['kind']}")

            others = set(path["cone_domains"]) - {path["destination_domain"]}
            if len(others) > 1 and klass != "reset synchronizer":
                path["failures"].append(f"logic from {', '.join(sorted(others))} ahead of the destination")
            if path["kind"] == GRAY and path["levels"]:
                path["failures"].append(f"{path['levels']} cells of logic between pointer and synchronizer")

            bound, reason = bound_of(path["kind"], path["source_domain"], path["destination_domain"],
                                     self.periods, self.step_cycles)
            path["bound_ns"] = None if bound is None else round(bound, 3)
            if bound is None and reason:
                path["failures"].append(reason)
            elif bound is not None and path["delay_ns"] is None:
                path["failures"].append("a step of the path has no delay figure")
            elif bound is not None and path["delay_ns"] > bound:
                path["failures"].append(reason)

        # skew across the bits of one pointer or the capture registers of one bundle
        groups = defaultdict(list)
        for path in paths:
            if (path.get("kind"), path.get("class")) in ((GRAY, "synchronizer"), (BUNDLE, "capture")):
                groups[(path["row"], path["instance"], path["source_domain"])].append(path)
        skews = []
        for (row, group, source), members in sorted(groups.items()):
            delays = [path["delay_ns"] for path in members if path["delay_ns"] is not None]
            if len(delays) != len(members):
                continue
            skew = round(max(delays) - min(delays), 3)
            period = self.periods.get(members[0]["destination_domain"])
            entry = {"row": row, "group": group, "from": source, "to": members[0]["destination_domain"],
                     "bits": len(members), "skew_ns": skew, "bound_ns": round(period, 3) if period else None,
                     "met": period is not None and skew <= period}
            skews.append(entry)
            if not entry["met"]:
                failures.append(f"skew {skew:.3f} ns across {len(members)} bits of {row} ({group})")

        matched = {path.get("row") for path in paths}
        for row in self.table:
            if row["signal"] not in matched and row["kind"] != STORAGE:
                failures.append(f"row '{row['signal']}' of the crossing table matches no path")

        # one line for each row and reason, with a count and the worst path as an example
        reasons = defaultdict(list)
        for path in paths:
            for reason in path["failures"]:
                reasons[(path.get("row") or "no row", reason)].append(path)
        for (row, reason), members in sorted(reasons.items()):
            example = max(members, key=lambda path: path["delay_ns"] or 0.0)
            count = f"{len(members)} path" + ("s" if len(members) > 1 else "")
            failures.append(f"{row}: {reason}, {count}, for example {example['source']}"
                            f" ({example['source_rtl']}) -> {example['destination']} ({example['destination_rtl']})")
        return skews, failures


def block_crossings(design, table):
    # a block RAM written in one domain and read in another crosses inside the block
    found = []
    for name, cell in sorted(design.cells.items()):
        if cell["type"] != "DP16KD":
            continue
        writes = {design.captures[(name, port)][0] for port in cell["connections"]
                  if (name, port) in design.captures and port.startswith("DI")}
        reads = {design.launches[(name, port)][0] for port in cell["connections"]
                 if (name, port) in design.launches and design.users.get(design.net(name, port))}
        for source in sorted(writes):
            for sink in sorted(reads - {source}):
                rows = [row for row in table if row["kind"] == STORAGE and source in row["from"]
                        and sink in row["to"] and any(name.startswith(item) for item in row["destinations"])]
                found.append({"block": name, "source_domain": source, "destination_domain": sink,
                              "row": rows[0]["signal"] if len(rows) == 1 else None})
    return found


def periods_of(report, design):
    periods = {}
    for net, figures in report["fmax"].items():
        periods[domain_of(net.split()[-1])] = 1000.0 / figures["constraint"]
    # an edge clock runs at the divided clock times the divider
    for name, cell in design.cells.items():
        if cell["type"] == "CLKDIVF":
            divided = domain_of(design.net_name[design.net(name, "CDIVX")])
            edge = design.clock(name, "CLKI")
            ratio = float(cell["parameters"].get("DIV", "2.0"))
            if divided in periods:
                periods[edge] = periods[divided] / ratio
    return periods


def compare_report(report, paths):
    # nextpnr's worst path of each clock pair must be in the list with at least its delay
    latest_of = {}
    for path in paths:
        key = (path["source"], path["destination"])
        if path["delay_ns"] is not None:
            latest_of[key] = max(latest_of.get(key, 0.0), path["delay_ns"])
    compared, problems = 0, []
    for entry in report["critical_paths"]:
        steps = entry.get("path") or []
        source, sink = entry.get("from", ""), entry.get("to", "")
        if not steps or source.split()[-1] == sink.split()[-1] or "<async>" in sink:
            continue
        first, last = steps[0]["from"], steps[-1]["to"]
        key = (f"{first['cell']}/{first['port']}", f"{last['cell']}/{last['port']}")
        delay = sum(step["delay"] for step in steps)
        compared += 1
        if key not in latest_of:
            problems.append(f"nextpnr's path {key[0]} -> {key[1]} is not in the list")
        elif latest_of[key] + TOLERANCE < delay:
            problems.append(f"nextpnr gives {delay:.3f} ns for {key[0]} -> {key[1]}, the list {latest_of[key]:.3f} ns")
    return compared, problems


def summarize(paths, skews, blocks, table):
    kinds = {}
    for path in paths:
        key = RESET_CROSSINGS if path.get("reset") else path.get("kind") or "no row"
        entry = kinds.setdefault(key, {"paths": 0, "failing": 0})
        entry["paths"] += 1
        entry["failing"] += bool(path["failures"])
        if path["delay_ns"] is None:
            continue
        if path["bound_ns"] is None:
            if path.get("reset"):
                continue
            if path["delay_ns"] > entry.get("unbounded_ns", -1.0):
                entry["unbounded_ns"] = path["delay_ns"]
            continue
        slack = round(path["bound_ns"] - path["delay_ns"], 3)
        if "worst" not in entry or slack < entry["worst"]["slack_ns"]:
            entry["worst"] = {"delay_ns": path["delay_ns"], "bound_ns": path["bound_ns"], "slack_ns": slack,
                              "path": f"{path['source']} -> {path['destination']}"}
    kind_of = {row["signal"]: row["kind"] for row in table}
    for skew in skews:
        entry = kinds[kind_of[skew["row"]]]
        if "skew" not in entry or skew["skew_ns"] / skew["bound_ns"] > entry["skew"]["skew_ns"] / entry["skew"]["bound_ns"]:
            entry["skew"] = {"skew_ns": skew["skew_ns"], "bound_ns": skew["bound_ns"], "group": skew["group"],
                             "bits": skew["bits"]}
    if blocks:
        entry = kinds.setdefault(STORAGE, {"paths": 0, "failing": 0})
        entry["blocks"] = len(blocks)
        entry["failing"] += sum(block["row"] is None for block in blocks)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.split(".")[0])
    parser.add_argument("directory", type=Path)
    parser.add_argument("--spec", type=Path, default=SPEC)
    arguments = parser.parse_args()
    directory = arguments.directory
    output = directory / "crossings.json"
    if output.exists():
        output.unlink()

    try:
        table = read_table(arguments.spec)
        step_cycles = read_gearing_step(arguments.spec)
        routed = read_json(directory / "routed.json", ["modules"])
        report = read_json(directory / "report.json", ["fmax", "critical_paths"])
        design = Design(routed, read_sdf(directory / "routed.sdf"))
        periods = periods_of(report, design)
        judge = Judge(design, table, periods, step_cycles)
        paths = judge.run() + judge.reset_run()
        skews, failures = judge.judge(paths)
        blocks = block_crossings(design, table)
        compared, problems = compare_report(report, paths)
    except CheckError as exc:
        print(f"crossings: {exc}", file=sys.stderr)
        sys.exit(2)

    for block in blocks:
        if block["row"] is None:
            failures.append(f"no row: block {block['block']} written from {block['source_domain']} and read in "
                            f"{block['destination_domain']}")
    failures += problems
    if compared == 0:
        failures.append("nextpnr's report has no crossing path to compare with")

    crossings = [path for path in paths if not path["pad"]]
    pads = sorted({path["cell"] for path in paths if path["pad"]})
    kinds = summarize(crossings, skews, blocks, table)
    result = {"periods_ns": {name: round(value, 3) for name, value in sorted(periods.items())},
              "kinds": kinds, "skews": skews, "blocks": blocks, "pads": len(pads),
              "domain_resets": judge.domain_resets,
              "report_comparison": {"compared": compared, "problems": problems},
              "failures": failures, "paths": crossings}
    temporary = output.with_suffix(".tmp")
    temporary.write_text(json.dumps(result, indent=1) + "\n")
    os.replace(temporary, output)

    order = {row["signal"]: index for index, row in enumerate(table)}
    for path in sorted(crossings, key=lambda path: (order.get(path.get("row"), len(order)), path["destination"],
                                                    path["source"])):
        delay = "      -" if path["delay_ns"] is None else f"{path['delay_ns']:7.3f}"
        bound = "      -" if path["bound_ns"] is None else f"{path['bound_ns']:7.3f}"
        reset = " reset" if path.get("reset") else ""
        print(f"{path.get('row') or 'no row'} | {path['source_domain']}{reset} -> {path['destination_domain']} |"
              f"{delay} {bound} | {path['source']} ({path['source_rtl']}) -> {path['destination']}"
              f" ({path['destination_rtl']})"
              + (f" | FAILS: {'; '.join(path['failures'])}" if path["failures"] else ""))
    for block in blocks:
        print(f"{block['row'] or 'no row'} | {block['source_domain']} -> {block['destination_domain']} |"
              f"      -       - | inside {block['block']}")
    print(f"{len(pads)} ingress pads into their IOLOGIC on the forwarded edge clock, not crossings")
    for failure in failures:
        print(f"FAILS: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
