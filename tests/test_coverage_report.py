import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
TOOL = ROOT / "tools" / "coverage_report.py"
CASE = ROOT / "tests" / "cases" / "coverage"
sys.path.insert(0, str(ROOT / "tools"))

from coverage_report import CoverageError, excluded_lines, read_info  # noqa: E402


def run(args, **options):
    return subprocess.run([str(arg) for arg in args], capture_output=True, text=True, timeout=600, **options)


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    """Coverage data of two runs of the counter: counting up, then counting down."""
    for tool in ("verilator", "verilator_coverage"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = tmp_path_factory.mktemp("coverage")
    (folder / "rtl").mkdir()
    shutil.copy(CASE / "rtl" / "counter.sv", folder / "rtl")
    build = run(["verilator", "--binary", "--timing", "--coverage-line", "-Wno-fatal", "--top-module", "tb_counter",
                 "-Mdir", folder / "obj", "-o", "Vtb_counter", folder / "rtl" / "counter.sv", CASE / "tb_counter.sv"])
    assert build.returncode == 0, build.stderr[-3000:]
    data = []
    for mode in ("up", "down"):
        data.append(folder / f"{mode}.dat")
        result = run([folder / "obj" / "Vtb_counter", f"+mode={mode}", f"+verilator+coverage+file+{data[-1]}"],
                     cwd=folder)
        assert result.returncode == 0 and data[-1].is_file(), result.stderr
    return folder, data


def source_line(text):
    lines = (CASE / "rtl" / "counter.sv").read_text().splitlines()
    return next(number for number, line in enumerate(lines, 1) if text in line)


def report(folder, data, *options):
    return run([sys.executable, TOOL, *data, "--rtl", folder / "rtl", "--out", folder / "report", *options])


def test_merged_runs_give_the_unit_figure(runs):
    folder, data = runs
    result = report(folder, data, "--min", "60")
    assert result.returncode == 0, result.stdout + result.stderr
    row = re.search(r"^rtl/counter\.sv\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)$", result.stdout, re.MULTILINE)
    assert row, result.stdout
    lines, covered, _, excluded = map(float, row.groups())
    missed = re.search(r"^missed rtl/counter\.sv: (.*)$", result.stdout, re.MULTILINE)
    assert missed, result.stdout
    assert {int(number) for number in missed[1].split()} == {source_line("2'd2:"), source_line("default:")}
    assert lines - covered == 2
    # the localparam function and the simulation-only check are left out
    assert excluded == 6 + 3
    assert "excluded 6 lines: function called only for a localparam" in result.stdout
    assert "excluded 3 lines: simulation-only check" in result.stdout


def test_one_run_misses_the_other_branch(runs):
    folder, data = runs
    result = report(folder, data[:1], "--min", "60")
    missed = re.search(r"^missed rtl/counter\.sv: (.*)$", result.stdout, re.MULTILINE)
    assert missed and source_line("2'd1:") in map(int, missed[1].split()), result.stdout


def test_figure_under_the_minimum_fails(runs):
    folder, data = runs
    result = report(folder, data, "--min", "90")
    assert result.returncode == 1, result.stdout
    assert "FAIL: line coverage" in result.stdout


def test_missing_run_fails(runs):
    folder, data = runs
    result = report(folder, [*data, folder / "absent.dat"])
    assert result.returncode == 2 and "missing coverage data" in result.stderr


def test_unparsed_record_fails(tmp_path):
    info = tmp_path / "bad.info"
    info.write_text("TN:verilator_coverage\nSF:rtl/a.sv\nDA:12\nend_of_record\n")
    with pytest.raises(CoverageError):
        read_info(info)
    info.write_text("TN:verilator_coverage\nSF:rtl/a.sv\nXX:1,2\nend_of_record\n")
    with pytest.raises(CoverageError):
        read_info(info)


def test_function_used_at_run_time_is_counted():
    source = "\n".join([
        "module m;",
        "  function automatic int twice(input int x);",
        "    return 2 * x;",
        "  endfunction",
        "  localparam int A = twice(3);",
        "  int b;",
        "  always_comb b = twice(A);",
        "endmodule"])
    assert excluded_lines(source) == {}
    assert set(excluded_lines(source.replace("always_comb b = twice(A);", "always_comb b = A;"))) == {2, 3, 4}


@pytest.mark.xfail(strict=True, reason="Verilator 5.046 never counts a return inside a branch of a function, "
                                       "so a buffer pointer wrap written that way shows as missed although it runs")
def test_early_return_is_counted_when_it_runs(tmp_path):
    (tmp_path / "rtl").mkdir()
    shutil.copy(CASE / "rtl" / "pointer.sv", tmp_path / "rtl")
    build = run(["verilator", "--binary", "--timing", "--coverage-line", "-Wno-fatal", "--top-module", "tb_pointer",
                 "-Mdir", tmp_path / "obj", "-o", "Vtb_pointer", tmp_path / "rtl" / "pointer.sv",
                 CASE / "tb_pointer.sv"])
    assert build.returncode == 0, build.stderr[-3000:]
    data = tmp_path / "pointer.dat"
    result = run([tmp_path / "obj" / "Vtb_pointer", f"+verilator+coverage+file+{data}"], cwd=tmp_path)
    # the testbench stops with an error unless the pointer wrapped
    assert result.returncode == 0, result.stdout + result.stderr
    result = run([sys.executable, TOOL, data, "--rtl", tmp_path / "rtl", "--out", tmp_path / "report", "--min", "0"])
    assert result.returncode == 0, result.stdout + result.stderr
    wrap = (CASE / "rtl" / "pointer.sv").read_text().splitlines().index("      return {~value[4], 4'd0};") + 1
    assert f"missed rtl/pointer.sv: {wrap}" not in result.stdout, result.stdout
