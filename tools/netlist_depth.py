#!/usr/bin/env python3
"""Logic depth of every register-to-register path in a synthesized ECP5 netlist.

Reads the JSON that synth_ecp5 writes and reports, for each clock and unit, the deepest endpoint
in LUT levels. A carry chain counts one level where it is entered and a tenth of a level for each
CCU2C it passes through, and a block RAM read without output register counts as its clock-to-out
in levels. The figures are depths, not delays: routing in the placed design adds to each level.
"""
import argparse
import json
import sys
from collections import defaultdict

# cost in levels
LUT_LEVEL = 1.0
CARRY_STEP = 0.1
CARRY_SUM = 0.2
RAM_NOREG = 3.5
RAM_OUTREG = 0.5
DISTRIBUTED_READ = 1.0

SEQUENTIAL = {"TRELLIS_FF"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}
# cells whose inputs end a path and whose outputs start one
BOUNDARY = {"DP16KD", "PDPW16KD", "ODDRX2F", "IDDRX2F", "DELAYF", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
            "ECLKBRIDGECS", "DCCA", "DCSC", "TRELLIS_IO", "OSCG", "USRMCLK"}
# inputs that do not start a timed path through the cell
UNTIMED_INPUTS = {
    "TRELLIS_FF": {"CLK", "LSR"},
    "TRELLIS_DPR16X4": {"WCK"},
    "DP16KD": {"CLKA", "CLKB", "RSTA", "RSTB"},
    "PDPW16KD": {"CLKW", "CLKR", "RST"},
}


class NetlistError(Exception):
    pass


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if top is None:
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {sorted(modules)}; give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    return top, modules[top]


def net_names(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        hidden = net.get("hide_name", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)
    return {bit: label for bit, (hidden, label) in names.items()}


def ram_cost(cell, port):
    parameters = cell.get("parameters", {})
    if port.startswith(("DOA", "DOB")):
        mode = parameters.get("REGMODE_" + port[2], "NOREG")
    else:
        mode = parameters.get("REGMODE", "NOREG")
    return RAM_OUTREG if str(mode) == "OUTREG" else RAM_NOREG


def analyse(module):
    cells = module.get("cells", {})
    unknown = sorted({cell["type"] for cell in cells.values()}
                     - SEQUENTIAL - COMBINATIONAL - BOUNDARY - {"$scopeinfo"})
    if unknown:
        raise NetlistError(f"cell types without a depth rule: {', '.join(unknown)}")

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, str):
                    driver[bit] = (name, port)

    # arrival of each net bit, and the bit it came from
    arrival = {}
    source = {}

    def inputs_of(name, ports):
        cell = cells[name]
        bits = []
        for port in ports:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, str):
                    bits.append(bit)
        return bits

    def latest(bits):
        best, best_bit = 0.0, None
        for bit in bits:
            value = arrival[bit]
            if best_bit is None or value > best:
                best, best_bit = value, bit
        return best, best_bit

    def resolve(start_bit):
        stack = [start_bit]
        while stack:
            bit = stack[-1]
            if bit in arrival:
                stack.pop()
                continue
            if bit not in driver:
                arrival[bit], source[bit] = 0.0, None
                stack.pop()
                continue
            name, port = driver[bit]
            cell = cells[name]
            kind = cell["type"]
            if kind in SEQUENTIAL:
                arrival[bit], source[bit] = 0.0, None
                stack.pop()
                continue
            if kind in BOUNDARY:
                cost = ram_cost(cell, port) if kind in ("DP16KD", "PDPW16KD") else 0.0
                arrival[bit], source[bit] = cost, None
                stack.pop()
                continue
            if kind == "CCU2C":
                half = "0" if port in ("S0",) else "1"
                data_ports = [f"{pin}{half}" for pin in "ABCD"]
                if port == "COUT":
                    data_ports = [f"{pin}{index}" for pin in "ABCD" for index in "01"]
                needed = inputs_of(name, data_ports + ["CIN"])
            elif kind == "TRELLIS_DPR16X4":
                needed = inputs_of(name, ["RAD"])
            else:
                needed = [bit_in for port_in, direction in cell["port_directions"].items()
                          if direction == "input" for bit_in in cell["connections"].get(port_in, [])
                          if not isinstance(bit_in, str)]
            pending = [bit_in for bit_in in needed if bit_in not in arrival]
            if pending:
                if len(stack) > 200000:
                    raise NetlistError("combinational loop or path too long")
                stack.extend(pending)
                continue
            stack.pop()
            if kind == "CCU2C":
                carry_in = [b for b in inputs_of(name, ["CIN"])]
                data = [b for b in needed if b not in carry_in]
                data_time, data_bit = latest(data)
                carry_time, carry_bit = latest(carry_in) if carry_in else (0.0, None)
                entered = data_time + LUT_LEVEL
                if carry_bit is not None and carry_time + CARRY_STEP > entered:
                    base, origin = carry_time + CARRY_STEP, carry_bit
                else:
                    base, origin = entered, data_bit
                extra = 0.0 if port == "COUT" else CARRY_SUM
                arrival[bit], source[bit] = base + extra, origin
            elif kind == "TRELLIS_DPR16X4":
                value, origin = latest(needed)
                arrival[bit], source[bit] = value + DISTRIBUTED_READ, origin
            else:
                value, origin = latest(needed)
                arrival[bit], source[bit] = value + LUT_LEVEL, origin

    # endpoints: every timed input of a register, block RAM, distributed RAM write or I/O cell
    names = net_names(module)
    endpoints = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL and kind != "TRELLIS_DPR16X4":
            continue
        if kind == "$scopeinfo":
            continue
        skip = UNTIMED_INPUTS.get(kind, set())
        if kind == "TRELLIS_DPR16X4":
            ports = ["WAD", "DI", "WRE"]
        else:
            ports = [port for port, direction in cell.get("port_directions", {}).items()
                     if direction == "input" and port not in skip]
        clock_port = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK", "DP16KD": "CLKA",
                      "PDPW16KD": "CLKW"}.get(kind)
        clock = None
        if clock_port and cell["connections"].get(clock_port):
            clock_bit = cell["connections"][clock_port][0]
            clock = names.get(clock_bit, str(clock_bit))
        for port in ports:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str):
                    continue
                resolve(bit)
                read_side = {"DP16KD": ("ADB", "CEB", "OCEB", "CSB"), "PDPW16KD": ("ADR", "CER", "OCER", "CSR")}
                if kind in read_side and port.startswith(read_side[kind]):
                    port_clock = cell["connections"].get("CLKB" if kind == "DP16KD" else "CLKR")
                    end_clock = names.get(port_clock[0], str(port_clock[0])) if port_clock else clock
                else:
                    end_clock = clock
                endpoints.append((arrival[bit], name, port, end_clock, bit))
    return cells, driver, arrival, source, names, endpoints


def unit_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1]) or "(top)"


def trace(bit, source, driver, names):
    steps = []
    while bit is not None:
        label = names.get(bit, str(bit))
        cell = driver[bit][0] if bit in driver else "(input)"
        steps.append(f"{label} <- {cell}")
        bit = source.get(bit)
    return list(reversed(steps))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--unit-depth", type=int, default=2,
                        help="hierarchy levels of a cell name that name its unit")
    parser.add_argument("--paths", type=int, default=3, help="traced paths per clock")
    parser.add_argument("--list", type=float, metavar="LEVELS",
                        help="list every endpoint at least this deep with the register it starts at")
    parser.add_argument("--limit", action="append", default=[], metavar="CLOCK=LEVELS",
                        help="fail when an endpoint of a clock whose name contains CLOCK is deeper")
    args = parser.parse_args(argv)

    limits = []
    for item in args.limit:
        clock, _, levels = item.partition("=")
        if not clock or not levels:
            parser.error(f"--limit takes CLOCK=LEVELS, not {item}")
        limits.append((clock, float(levels)))

    try:
        top, module = load(args.netlist, args.top)
        cells, driver, arrival, source, names, endpoints = analyse(module)
    except (NetlistError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"netlist_depth: {error}", file=sys.stderr)
        return 2
    if not endpoints:
        print("netlist_depth: no timed endpoint found", file=sys.stderr)
        return 2

    by_clock = defaultdict(list)
    for endpoint in endpoints:
        by_clock[endpoint[3] or "(no clock)"].append(endpoint)

    print(f"netlist {args.netlist}, top {top}, {len(cells)} cells, {len(endpoints)} endpoints")
    failed = False
    for clock in sorted(by_clock):
        items = sorted(by_clock[clock], key=lambda item: -item[0])
        limit = next((levels for key, levels in limits if key in clock), None)
        print(f"\nclock {clock}: {len(items)} endpoints, deepest {items[0][0]:.1f} levels"
              + (f", limit {limit:.1f}" if limit is not None else ""))
        units = defaultdict(list)
        for item in items:
            units[unit_of(item[1], args.unit_depth)].append(item)
        print(f"  {'unit':40s} {'deepest':>8s} {'>=6':>6s} {'>=8':>6s} {'>=10':>6s}")
        for unit, rows in sorted(units.items(), key=lambda pair: -pair[1][0][0]):
            counts = [sum(1 for row in rows if row[0] >= bound) for bound in (6, 8, 10)]
            print(f"  {unit:40s} {rows[0][0]:8.1f} {counts[0]:6d} {counts[1]:6d} {counts[2]:6d}")
        shown = set()
        for item in items:
            if len(shown) >= args.paths:
                break
            key = unit_of(item[1], args.unit_depth + 1)
            if key in shown:
                continue
            shown.add(key)
            print(f"  path to {item[1]}.{item[2]}, {item[0]:.1f} levels:")
            for step in trace(item[4], source, driver, names):
                print(f"    {step}")
        if args.list is not None:
            for item in items:
                if item[0] < args.list:
                    break
                steps = trace(item[4], source, driver, names)
                print(f"  {item[0]:5.1f}  {item[1]}.{item[2]}  from {steps[0].split(' <- ')[-1]}")
        if limit is not None:
            over = [item for item in items if item[0] > limit]
            if over:
                failed = True
                print(f"  FAIL: {len(over)} endpoints deeper than {limit:.1f} levels")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
