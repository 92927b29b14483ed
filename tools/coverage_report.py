#!/usr/bin/env python3
"""Line coverage of the RTL from the coverage.dat files of Verilator runs.

verilator_coverage merges the runs and writes them as lcov records. A source line counts when it
carries at least one coverage point and is covered when the merged count of its points is not
zero, summed over every instance of its module. Two kinds of line are left out of the count:
simulation-only checks inside an `ifndef SYNTHESIS block, and the bodies of functions that are
called only to compute a localparam, which run at elaboration and never in simulation.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SIMULATION_ONLY = "simulation-only check (`ifndef SYNTHESIS)"
ELABORATION_ONLY = "function called only for a localparam, run at elaboration"


class CoverageError(Exception):
    pass


def run_tool(args):
    result = subprocess.run([str(arg) for arg in args], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CoverageError(f"{' '.join(map(str, args[:2]))} failed: {(result.stderr or result.stdout)[-2000:]}")
    return result.stdout


def read_info(path):
    """Line counts per source file from an lcov file: {file: {line: count}}."""
    files = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"{path}:{number}: unparsed line record '{line}'")
            current[int(fields[0])] = current.get(int(fields[0]), 0) + int(fields[1])
        elif line == "end_of_record":
            current = None
        elif not re.match(r"(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", line):
            raise CoverageError(f"{path}:{number}: unparsed line '{line}'")
    return files


def simulation_only_lines(lines):
    """Line numbers inside `ifndef SYNTHESIS blocks, nested conditionals followed."""
    excluded = set()
    stack = []
    for number, line in enumerate(lines, 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                stack.append(kind == "ifndef" and name == "SYNTHESIS")
            elif kind in ("elsif", "else") and stack:
                stack[-1] = False
            elif kind == "endif":
                if not stack:
                    raise CoverageError(f"line {number}: `endif without a conditional")
                stack.pop()
            continue
        if any(stack):
            excluded.add(number)
    if stack:
        raise CoverageError("unterminated `ifdef or `ifndef")
    return excluded


def elaboration_only_lines(lines):
    """Line numbers of the bodies of functions whose every call lies in a localparam or parameter
    declaration, or in another such function."""
    code = [re.sub(r"//.*", "", line) for line in lines]
    functions = {}
    current = None
    for number, line in enumerate(code, 1):
        found = re.match(r"\s*function\b.*?(\w+)\s*\(", line)
        if found and current is None:
            current = (found[1], number)
        elif re.match(r"\s*endfunction\b", line) and current is not None:
            functions[current[0]] = range(current[1], number + 1)
            current = None
    if current is not None:
        raise CoverageError(f"function {current[0]} has no endfunction")

    declarations = set()
    inside = False
    for number, line in enumerate(code, 1):
        if re.match(r"\s*(localparam|parameter)\b", line):
            inside = True
        if inside:
            declarations.add(number)
            if ";" in line:
                inside = False

    calls = {name: [number for number, line in enumerate(code, 1)
                    if re.search(rf"\b{name}\s*\(", line) and number not in body]
             for name, body in functions.items()}
    constant = set()
    changed = True
    while changed:
        changed = False
        for name, places in calls.items():
            if name in constant or not places:
                continue
            if all(number in declarations or any(number in functions[other] for other in constant)
                   for number in places):
                constant.add(name)
                changed = True
    return {number for name in constant for number in functions[name]}


def excluded_lines(source):
    """Line numbers left out of the count, each with its reason."""
    lines = source.splitlines()
    excluded = {number: ELABORATION_ONLY for number in elaboration_only_lines(lines)}
    excluded.update({number: SIMULATION_ONLY for number in simulation_only_lines(lines)})
    return excluded


def tally(files, root, units):
    """Per unit: (lines, covered, excluded, missed line numbers). Every unit must appear."""
    by_path = {}
    for name, lines in files.items():
        path = Path(name)
        path = path if path.is_absolute() else (root / path)
        by_path[path.resolve()] = lines
    rows = {}
    for unit in units:
        lines = by_path.get(unit.resolve())
        try:
            skip = excluded_lines(unit.read_text())
        except CoverageError as error:
            raise CoverageError(f"{unit}: {error}") from None
        if lines is None:
            rows[unit] = None
            continue
        counted = {number: count for number, count in lines.items() if number not in skip}
        missed = sorted(number for number, count in counted.items() if count == 0)
        reasons = {}
        for number in set(lines) & set(skip):
            reasons[skip[number]] = reasons.get(skip[number], 0) + 1
        hit = sum(1 for count in lines.values() if count)
        rows[unit] = (len(counted), len(counted) - len(missed), reasons, missed, len(lines), hit)
    return rows


def percent(covered, total):
    return 100.0 * covered / total if total else 0.0


def report(rows, root, points, minimum):
    text = [f"{'unit':28s} {'lines':>6s} {'covered':>8s} {'share':>7s} {'excluded':>9s}"]
    total = covered = every = every_hit = 0
    excluded = {}
    silent = []
    for unit, row in rows.items():
        name = str(unit.relative_to(root)) if unit.is_relative_to(root) else str(unit)
        if row is None:
            silent.append(name)
            text.append(f"{name:28s} {'no coverage points':>33s}")
            continue
        lines, hit, reasons, _, all_lines, all_hit = row
        total, covered = total + lines, covered + hit
        every, every_hit = every + all_lines, every_hit + all_hit
        for reason, count in reasons.items():
            excluded[reason] = excluded.get(reason, 0) + count
        text.append(f"{name:28s} {lines:6d} {hit:8d} {percent(hit, lines):6.1f}% {sum(reasons.values()):9d}")
    text.append(f"{'total':28s} {total:6d} {covered:8d} {percent(covered, total):6.1f}% {sum(excluded.values()):9d}")
    for reason, count in sorted(excluded.items()):
        text.append(f"excluded {count} lines: {reason}")
    text.append(f"every line counted: {every_hit} of {every}, {percent(every_hit, every):.1f}%")
    text.append(f"verilator_coverage points: {points}")
    text.append("")
    for unit, row in rows.items():
        if row and row[3]:
            name = str(unit.relative_to(root)) if unit.is_relative_to(root) else str(unit)
            text.append(f"missed {name}: {' '.join(map(str, row[3]))}")
    failures = []
    if not total:
        failures.append("no RTL line carries a coverage point")
    elif percent(covered, total) < minimum:
        failures.append(f"line coverage {percent(covered, total):.1f}% is under {minimum:g}%")
    return "\n".join(text) + "\n", failures, silent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("data", nargs="+", type=Path, help="coverage.dat files of the runs")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the units to report")
    parser.add_argument("--out", type=Path, required=True, help="folder for the merged data and reports")
    parser.add_argument("--min", type=float, default=90.0, help="least total line coverage in percent")
    options = parser.parse_args()

    try:
        if not shutil.which("verilator_coverage"):
            raise CoverageError("verilator_coverage is not installed")
        missing = [str(path) for path in options.data if not path.is_file()]
        if missing:
            raise CoverageError(f"missing coverage data: {' '.join(missing)}")
        units = sorted(options.rtl.glob("*.sv"))
        if not units:
            raise CoverageError(f"no *.sv file in {options.rtl}")
        options.out.mkdir(parents=True, exist_ok=True)
        merged = options.out / "merged.dat"
        info = options.out / "merged.info"
        annotated = options.out / "annotated"
        shutil.rmtree(annotated, ignore_errors=True)
        run_tool(["verilator_coverage", "--write", merged, *options.data])
        run_tool(["verilator_coverage", "--write-info", info, merged])
        said = run_tool(["verilator_coverage", "--annotate-min", "1", "--annotate", annotated, merged])
        found = re.search(r"Total coverage \((\d+)/(\d+)\)", said)
        if not found:
            raise CoverageError(f"verilator_coverage gave no total: {said[-500:]}")
        points = f"{found[1]}/{found[2]} over every source, testbench and models included"
        root = options.rtl.resolve().parent
        rows = tally(read_info(info), root, units)
        text, failures, silent = report(rows, root, points, options.min)
    except CoverageError as error:
        print(f"coverage_report: {error}", file=sys.stderr)
        return 2

    (options.out / "summary.txt").write_text(text)
    print(text, end="")
    print(f"runs merged: {len(options.data)}, annotated sources in {annotated}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
