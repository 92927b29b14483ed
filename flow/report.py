#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report: utilization, each clock against its target, the worst path of
each clock, the clock crossings listed by flow/crossings.py (--crossings), and the hold slack of each
clock from flow/hold.py (--hold).

Exits non-zero when a section is missing or a clock, crossing or hold figure misses its bound. Without
hold figures the hold line reads MISSED, because nextpnr's own report has none. Without a crossing
list the crossings are not judged in this summary."""
import json
import sys


def clock_name(edge):
    return edge.split()[-1].replace("$glbnet$", "")


def judge_crossings(path):
    print("clock crossings, every path of the routed design from flow/crossings.py")
    if path is None:
        print("  no crossing list given, crossings not judged in this summary")
        return False
    try:
        crossings = json.load(open(path))
    except (OSError, ValueError) as exc:
        sys.exit(f"cannot read crossing list {path}: {exc}")
    for section in ("kinds", "pads", "report_comparison", "failures"):
        if section not in crossings:
            sys.exit(f"crossing list has no {section} section")
    if not crossings["kinds"]:
        sys.exit("crossing list names no crossing")

    for kind, figures in sorted(crossings["kinds"].items()):
        line = f"  {kind:37s} {figures['paths']:5d} paths"
        if figures.get("worst"):
            line += f"  worst {figures['worst']['delay_ns']:.3f} of {figures['worst']['bound_ns']:.3f} ns"
        if figures.get("skew"):
            line += f"  skew {figures['skew']['skew_ns']:.3f} of {figures['skew']['bound_ns']:.3f} ns"
        if "unbounded_ns" in figures:
            line += f"  from pins {figures['unbounded_ns']:.3f} ns"
        if "blocks" in figures:
            line += f"  {figures['blocks']} block RAMs"
        print(f"{line}  {figures['failing']} failing  {'MISSED' if figures['failing'] else 'met'}")
    print(f"  {crossings['pads']} ingress pads on their forwarded edge clock, not crossings")
    comparison = crossings["report_comparison"]
    print(f"  {comparison['compared']} worst paths of nextpnr's report checked against the list")
    for failure in crossings["failures"]:
        print(f"  {failure}  MISSED")
    return bool(crossings["failures"])


def judge_hold(path, targets):
    print("hold, worst slack of each clock from the routed minimum delays")
    if path is None:
        print("  no hold figures given  MISSED")
        return True
    try:
        hold = json.load(open(path))
    except (OSError, ValueError) as exc:
        sys.exit(f"cannot read hold figures {path}: {exc}")
    for section in ("clocks", "unchecked", "cross_clock_endpoints", "report_comparison", "iologic"):
        if section not in hold:
            sys.exit(f"hold figures have no {section} section")
    if not hold["clocks"]:
        sys.exit("hold figures name no clock")

    failed = False
    for name in sorted(set(targets) | set(hold["clocks"])):
        figures = hold["clocks"].get(name)
        if not figures or not figures.get("endpoints") or "worst_slack_ns" not in figures:
            print(f"  {name:10s} no hold figure  MISSED")
            failed = True
            continue
        met = figures["worst_slack_ns"] >= 0 and figures["violations"] == 0
        failed |= not met
        print(f"  {name:10s} {figures['worst_slack_ns']:6.3f} ns  {figures['violations']} of {figures['endpoints']}"
              f" endpoints below zero  {'met' if met else 'MISSED'}")
        print(f"    to   {figures['endpoint']}")
    for entry in hold["unchecked"]:
        print(f"  {entry['type']}: {entry['endpoints']} endpoints not checked, {entry['reason']}  MISSED")
        failed = True
    print(f"  {hold['cross_clock_endpoints']} endpoints reached from another clock, not judged for hold")

    failed |= judge_iologic(hold["iologic"])

    # nextpnr's own earliest arrivals bound the walk that made the figures
    comparison = hold["report_comparison"]
    agrees = comparison["compared"] > 0 and comparison["earlier_in_report"] == 0
    failed |= not agrees
    print(f"  {comparison['earlier_in_report']} of {comparison['compared']} arrivals in nextpnr's report earlier than"
          f" the walk  {'met' if agrees else 'MISSED'}")
    return failed


def judge_iologic(iologic):
    endpoints = iologic["endpoints"]
    if not endpoints["total"]:
        print("  IOLOGIC: none in the design")
        return False
    print(f"  IOLOGIC, setup and hold at the fabric clocks from the cell timing table {iologic.get('table')}")
    failed = False
    for name, sides in sorted(iologic["clocks"].items()):
        for side, words in (("into", "fabric to IOLOGIC"), ("from", "IOLOGIC to fabric")):
            figures = sides.get(side, {})
            if not figures.get("connections"):
                continue
            for check in ("setup", "hold"):
                if f"{check}_ns" not in figures:
                    print(f"    {name:10s} {check:5s} {words}: no figure  MISSED")
                    failed = True
                    continue
                met = figures[f"{check}_ns"] >= 0 and figures[f"{check}_violations"] == 0
                failed |= not met
                print(f"    {name:10s} {check:5s} {figures[f'{check}_ns']:6.3f} ns  {figures[f'{check}_violations']} of"
                      f" {figures['connections']} {words} below zero  {'met' if met else 'MISSED'}")
                print(f"      to   {figures[f'{check}_endpoint']}")

    parts = endpoints["timed"] + endpoints["other_clock"] + endpoints["constant"] + endpoints["edge_clock"]
    whole = parts == endpoints["total"] and not endpoints["unaccounted"]
    failed |= not whole
    print(f"    {endpoints['total']} IOLOGIC endpoints: {endpoints['timed']} timed, {endpoints['other_clock']} from another"
          f" clock, {endpoints['constant']} tied to a constant, {endpoints['edge_clock']} at the edge clock"
          f"  {'met' if whole else 'MISSED'}")
    for pin in endpoints["unaccounted"]:
        print(f"      no figure for {pin}")

    # what the table does not give is marked as assumed
    figure = iologic.get("assumed_figure", {})
    modes = {}
    for entry in iologic["assumed"]:
        modes.setdefault(entry["mode"], []).append(f"{entry['pin']} ({entry['endpoints']})")
    for mode, pins in sorted(modes.items()):
        print(f"    assumed: {mode} {', '.join(pins)} have no arc in the table, taken as setup"
              f" {figure['setup_ns']:.3f} ns ({figure['setup_from']}) and hold {figure['hold_ns']:.3f} ns"
              f" ({figure['hold_from']})")
    for entry in iologic["edge_clock"]:
        print(f"    assumed: {entry['mode']} {entry['pin']} ({entry['endpoints']}) at {entry['clock']}, setup"
              f" {entry['setup_ns']:.3f} ns and hold {entry['hold_ns']:.3f} ns, is fed from its pad and placed by"
              f" DELAYF training; judged in the link budget")
    for entry in iologic["clock_alignment"]:
        print(f"    assumed: {entry['mode']} {entry['pin']} against {entry['clock']} ({entry['cells']} cells), setup"
              f" {entry['setup_ns']:.3f} ns and hold {entry['hold_ns']:.3f} ns, taken as met: the table has no edge clock"
              f" route or CLKDIVF delay to time it")
    for entry in iologic["clock_controls"]:
        if entry["driver"] != "constant":
            print(f"    assumed: {entry['type']} {entry['pin']} of {entry['cell']} from {entry['driver']} has no arc in"
                  f" the table, switched by the gearing start sequence")
    for entry in iologic["other_clock"]:
        print(f"    {entry['mode']} {entry['pin']} ({entry['endpoints']}) reached from {', '.join(entry['from'])},"
              f" not judged for setup or hold")
    return failed


def main():
    arguments = sys.argv[1:]
    hold_path = crossings_path = None
    while arguments[:1] in (["--hold"], ["--crossings"]):
        if arguments[0] == "--hold":
            hold_path = arguments[1]
        else:
            crossings_path = arguments[1]
        arguments = arguments[2:]
    report = json.load(open(arguments[0]))
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            sys.exit(f"report has no {section} section")
    if not report["fmax"]:
        sys.exit("report names no clock")

    print("utilization")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL",
                 "IDDRX2F", "ODDRX2F", "DELAYF", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DCCA"):
        if kind in report["utilization"]:
            use = report["utilization"][kind]
            print(f"  {kind:13s} {use['used']:6d} of {use['available']:6d}")

    failed = False
    targets = {clock_name(name): figures["constraint"] for name, figures in report["fmax"].items()}
    print("clocks")
    for name, figures in sorted(report["fmax"].items()):
        met = figures["achieved"] >= figures["constraint"]
        failed |= not met
        print(f"  {clock_name(name):10s} {figures['achieved']:7.1f} MHz  target {figures['constraint']:6.1f} MHz"
              f"  {'met' if met else 'MISSED'}")

    print("worst path of each clock")
    for path in report["critical_paths"]:
        steps = path.get("path", [])
        if not steps:
            sys.exit(f"empty path {path.get('from')} -> {path.get('to')}")
        delay = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        source, sink = clock_name(path["from"]), clock_name(path["to"])
        if source == sink:
            print(f"  {source}: {delay:.2f} ns, {routing:.2f} ns of it routing, {len(steps)} steps")
            print(f"    from {steps[0]['from']['cell']}")
            print(f"    to   {steps[-1]['to']['cell']}")

    failed |= judge_crossings(crossings_path)
    failed |= judge_hold(hold_path, targets)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
