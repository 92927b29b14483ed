#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import UNITS, unit_of  # noqa: E402

SITE = re.compile(r"X(\d+)/Y(\d+)/")
WIRE = re.compile(r"X(\d+)/Y(\d+)/([HV]0[0-6])")
LUTS_PER_TILE = 8


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def load(path):
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as exc:
        sys.exit(f"congestion: {path}: {exc}")
    top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit(f"congestion: {path} has no top module")
    return top["cells"], top["netnames"]


def main():
    parser = argparse.ArgumentParser(description="placement density and routing use by unit and region")
    parser.add_argument("design", help="placed or routed JSON written by nextpnr --write")
    parser.add_argument("--heatmap", help="prefix given to nextpnr's --router2-heatmap")
    parser.add_argument("--iteration", type=int, default=1, help="router2 iteration of the heatmap")
    parser.add_argument("--window", type=int, default=8, help="side of a region in tiles")
    parser.add_argument("--regions", type=int, default=10, help="rows of the hottest-region table")
    args = parser.parse_args()
    cells, nets = load(args.design)

    # sites and pins by cell
    site = {}
    driver = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        match = SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            site[name] = (int(match.group(1)), int(match.group(2)))
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    sinks[bit].append(name)
    logic = [n for n, c in cells.items() if c["type"] in ("TRELLIS_COMB", "TRELLIS_FF") and n in site]
    if not logic:
        sys.exit(f"congestion: {args.design} has no placed logic cell")

    # per tile: luts, input pins and units
    luts = Counter()
    pins = Counter()
    tile_units = defaultdict(Counter)
    for name in logic:
        cell = cells[name]
        where = site[name]
        if cell["type"] == "TRELLIS_COMB":
            luts[where] += 1
        tile_units[where][unit_of(name)] += 1
        pins[where] += sum(1 for port, direction in cell["port_directions"].items()
                           if direction == "input" and any(isinstance(b, int) for b in cell["connections"].get(port, [])))

    # routed wires by tile, class and the unit that drives them
    wires = Counter()
    unit_wires = defaultdict(Counter)
    unit_span = Counter()
    unit_nets = Counter()
    routed = False
    for name, net in nets.items():
        bits = net.get("bits", [])
        if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
            continue
        source = driver[bits[0]]
        unit = unit_of(source)
        points = [site[c] for c in [source] + sinks[bits[0]] if c in site]
        if len(points) > 1:
            unit_span[unit] += (max(p[0] for p in points) - min(p[0] for p in points)
                                + max(p[1] for p in points) - min(p[1] for p in points))
        unit_nets[unit] += 1
        routing = net.get("attributes", {}).get("ROUTING", "")
        for wire in routing.split(";")[0::3]:
            match = WIRE.match(wire)
            if match:
                routed = True
                kind = match.group(3)
                wires[(int(match.group(1)), int(match.group(2)))] += 1
                unit_wires[unit][kind[1:]] += 1

    # units
    print(f"placement by unit, {args.design}")
    print(f"  {'unit':30s} {'cells':>6s} {'columns':>9s} {'rows':>9s} {'fill':>5s} {'nets':>6s} {'span':>5s} {'share':>6s}"
          + ("  wires x0/x1  x2     x6" if routed else ""))
    by_unit = defaultdict(list)
    for name in logic:
        by_unit[unit_of(name)].append(site[name])
    order = [unit for unit, _ in UNITS] + ["other"]
    total_span = max(1, sum(unit_span.values()))
    for unit in order:
        places = by_unit.get(unit)
        if not places:
            continue
        left, right = percentile([p[0] for p in places], 0.05), percentile([p[0] for p in places], 0.95)
        top, bottom = percentile([p[1] for p in places], 0.05), percentile([p[1] for p in places], 0.95)
        unit_luts = sum(1 for n in logic if unit_of(n) == unit and cells[n]["type"] == "TRELLIS_COMB")
        box = (right - left + 1) * (bottom - top + 1) * LUTS_PER_TILE
        line = (f"  {unit:30s} {len(places):6d} {left:4d}-{right:<4d} {top:4d}-{bottom:<4d} "
                f"{100 * unit_luts / box:4.0f}% {unit_nets[unit]:6d} {unit_span[unit] / max(1, unit_nets[unit]):5.1f}"
                f" {100 * unit_span[unit] / total_span:5.1f}%")
        if routed:
            kinds = unit_wires[unit]
            line += f"  {kinds['00'] + kinds['01']:7d} {kinds['02']:6d} {kinds['06']:6d}"
        print(line)
    print("  fill: the unit's LUTs over the LUT sites of its 5 to 95 % box; span: mean half-perimeter of its nets"
          " in tiles;"
          " share: the unit's part of the design's half-perimeter wirelength")

    # block RAM by memory, the blocks that share a name up to the block index
    memories = defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "DP16KD" and name in site:
            memories[name.rsplit(".", 2)[0]].append(site[name])
    if memories:
        print()
        print("block RAM by unit: blocks, rows, memories and the mean column span of a memory's blocks")
        by_unit_memories = defaultdict(list)
        for memory, places in memories.items():
            by_unit_memories[unit_of(memory + ".")].append(places)
        for unit in order:
            groups = by_unit_memories.get(unit)
            if not groups:
                continue
            rows = sorted({p[1] for places in groups for p in places})
            spans = [max(p[0] for p in places) - min(p[0] for p in places) for places in groups]
            print(f"  {unit:30s} {sum(len(g) for g in groups):4d}  rows {', '.join(map(str, rows))}"
                  f"  {len(groups)} memories, span {sum(spans) / len(spans):.1f} columns")

    # router2 overuse by tile, net and wire type, its tile table a line for each column
    overuse = Counter()
    unit_over = Counter()
    kind_over = Counter()
    if args.heatmap:
        def table(kind):
            path = f"{args.heatmap}_{kind}_{args.iteration}.csv"
            try:
                return list(csv.reader(open(path)))
            except OSError as exc:
                sys.exit(f"congestion: {exc}")
        for x, row in enumerate(table("congestion_by_coordinate")):
            for y, value in enumerate(row):
                if value.strip() and int(value):
                    overuse[(x, y)] += int(value)
        for row in table("congestion_by_net"):
            unit_over[unit_of(row[0])] += int(row[1])
        for row in table("congestion_by_wiretype")[1:]:
            kind_over[row[0].replace("WIRE_TYPE_", "")] = sum(int(v) for v in row[3:] if v.strip())
        if not overuse or not unit_over:
            sys.exit(f"congestion: {args.heatmap} iteration {args.iteration} holds no overuse")
        total = sum(unit_over.values())
        print()
        print(f"router2 iteration {args.iteration}: {sum(overuse.values())} overused wire uses")
        print("  by unit of the net: " + ", ".join(f"{unit} {100 * count / total:.0f}%"
                                                 for unit, count in unit_over.most_common(6)))
        print("  by wire type: " + ", ".join(f"{kind} {count}" for kind, count in kind_over.most_common(8) if count))

    # regions
    size = args.window
    regions = defaultdict(lambda: {"luts": 0, "pins": 0, "wires": 0, "over": 0, "tiles": 0, "units": Counter()})
    for where in set(luts) | set(pins) | set(wires) | set(overuse):
        key = (where[0] // size, where[1] // size)
        region = regions[key]
        region["luts"] += luts[where]
        region["pins"] += pins[where]
        region["wires"] += wires[where]
        region["over"] += overuse[where]
        region["units"].update(tile_units[where])
    area = size * size
    rank = "over" if overuse else ("wires" if routed else "pins")
    total_luts = sum(luts.values())
    used_tiles = len(luts)
    print()
    print(f"device: {total_luts} LUTs in {used_tiles} tiles, {total_luts / used_tiles:.2f} a used tile;"
          f" {sum(1 for v in luts.values() if v == LUTS_PER_TILE)} tiles with all {LUTS_PER_TILE} LUTs;"
          f" half-perimeter wirelength {sum(unit_span.values())} tiles"
          + (f"; {sum(wires.values())} routed wires" if routed else ""))
    print(f"hottest {size}x{size}-tile regions by {'router2 overuse' if overuse else 'routed wires' if routed else 'input pins'}")
    print(f"  {'columns':>9s} {'rows':>9s} {'fill':>5s} {'pins/tile':>9s}"
          + (f" {'wires/tile':>10s}" if routed else "") + (f" {'overuse':>8s}" if overuse else "") + "  units")
    for key, region in sorted(regions.items(), key=lambda item: -item[1][rank])[:args.regions]:
        x, y = key[0] * size, key[1] * size
        share = region["units"]
        named = ", ".join(f"{unit} {100 * count / max(1, sum(share.values())):.0f}%"
                          for unit, count in share.most_common(3))
        line = (f"  {x:4d}-{x + size - 1:<4d} {y:4d}-{y + size - 1:<4d} {100 * region['luts'] / (area * LUTS_PER_TILE):4.0f}%"
                f" {region['pins'] / area:9.1f}")
        if routed:
            line += f" {region['wires'] / area:10.1f}"
        if overuse:
            line += f" {region['over']:8d}"
        print(line + "  " + named)


if __name__ == "__main__":
    main()
