import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "hold" / "skew.v"
LPF = ROOT / "constraints" / "camelback_pos.lpf"
REPORT = ROOT / "flow" / "report.py"
HOLD = ROOT / "flow" / "hold.py"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} not found"
    return path


def run(command, timeout=300):
    return subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                          timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))


def place_and_route(directory, *defines):
    directory.mkdir(parents=True, exist_ok=True)
    datdir = run([tool("yosys-config"), "--datdir"]).stdout.strip()
    result = run([tool("yosys"), "-q", "-l", directory / "synth.log", "-p",
                  f"read_slang {' '.join(defines)} --empty-blackboxes {datdir}/ecp5/cells_bb.v {CASE}; "
                  f"hierarchy -top skew; synth_ecp5 -top skew -json {directory / 'skew.json'}"])
    assert result.returncode == 0, result.stdout + result.stderr
    result = run([tool("nextpnr-ecp5"), "--85k", "--package", "CABGA756", "--speed", "8", "--lpf", LPF,
                  "--json", directory / "skew.json", "--seed", "1", "--timing-allow-fail",
                  "--report", directory / "report.json", "--detailed-timing-report",
                  "--write", directory / "routed.json", "-l", directory / "pnr.log", "-q"])
    assert result.returncode == 0, result.stdout + result.stderr
    return run(["sh", "flow/hold.sh", directory])


@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    directory = tmp_path_factory.mktemp("plain")
    return directory, place_and_route(directory)


@pytest.fixture(scope="module")
def late(tmp_path_factory):
    directory = tmp_path_factory.mktemp("late")
    return directory, place_and_route(directory, "-D", "LATE_CAPTURE")


def test_plain_design_meets_hold(plain):
    directory, result = plain
    assert result.returncode == 0, result.stdout + result.stderr
    figures = json.loads((directory / "hold.json").read_text())
    clock = figures["clocks"]["osc_clk$TRELLIS_IO_IN"]
    assert clock["violations"] == 0
    assert clock["endpoints"] == 8
    assert clock["worst_slack_ns"] > 0
    assert figures["report_comparison"]["earlier_in_report"] == 0
    assert "osc_clk$TRELLIS_IO_IN" in result.stdout and "MISSED" not in result.stdout


# the capture clock runs through six LUTs from the clock pin, so the new value of chain[7] reaches
# the capture flip-flop before its clock edge does
def test_late_capture_clock_fails(late):
    directory, result = late
    assert result.returncode == 1, result.stdout + result.stderr
    figures = json.loads((directory / "hold.json").read_text())
    failing = [name for name, clock in figures["clocks"].items() if clock["violations"]]
    assert len(failing) == 1
    clock = figures["clocks"][failing[0]]
    assert clock["endpoint"] == "capture_TRELLIS_FF_Q/M"
    assert clock["worst_slack_ns"] < -0.2
    assert "MISSED" in result.stdout


def judge(tmp_path, hold, report=None):
    report = report or {"utilization": {}, "fmax": {"$glbnet$clk_core": {"achieved": 100.0, "constraint": 90.0}},
                        "critical_paths": []}
    (tmp_path / "report.json").write_text(json.dumps(report))
    arguments = [sys.executable, REPORT]
    if hold is not None:
        (tmp_path / "hold.json").write_text(json.dumps(hold))
        arguments += ["--hold", tmp_path / "hold.json"]
    return run(arguments + [tmp_path / "report.json"], timeout=60)


def good_figures():
    return {"clocks": {"clk_core": {"endpoints": 10, "violations": 0, "worst_slack_ns": 0.349,
                                    "endpoint": "a_TRELLIS_FF_Q/M"}},
            "unchecked": [], "cross_clock_endpoints": 0,
            "report_comparison": {"compared": 10, "earlier_in_report": 0},
            "iologic": {"endpoints": {"total": 0, "timed": 0, "other_clock": 0, "constant": 0, "edge_clock": 0,
                                      "unaccounted": []},
                        "clocks": {}, "assumed": [], "edge_clock": [], "clock_alignment": [], "other_clock": [],
                        "clock_controls": []}}


def test_judge_passes_good_figures(tmp_path):
    result = judge(tmp_path, good_figures())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_core    0.349 ns" in result.stdout


def test_judge_without_figures_misses(tmp_path):
    result = judge(tmp_path, None)
    assert result.returncode == 1
    assert "no hold figures given  MISSED" in result.stdout


@pytest.mark.parametrize("section", ["clocks", "unchecked", "cross_clock_endpoints", "report_comparison", "iologic"])
def test_judge_missing_section_fails(tmp_path, section):
    figures = good_figures()
    del figures[section]
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert f"hold figures have no {section} section" in result.stderr


def test_judge_clock_without_figure_misses(tmp_path):
    figures = good_figures()
    figures["clocks"] = {"clk_reg": figures["clocks"]["clk_core"]}
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert "clk_core   no hold figure  MISSED" in result.stdout


def test_judge_negative_slack_misses(tmp_path):
    figures = good_figures()
    figures["clocks"]["clk_core"].update(worst_slack_ns=-0.012, violations=1)
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert "clk_core   -0.012 ns  1 of 10 endpoints below zero  MISSED" in result.stdout


def test_judge_untimed_cells_miss(tmp_path):
    figures = good_figures()
    figures["unchecked"] = [{"type": "IOLOGIC", "endpoints": 4, "reason": "stand-in timing"}]
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert "IOLOGIC: 4 endpoints not checked, stand-in timing  MISSED" in result.stdout


def test_judge_earlier_report_arrival_misses(tmp_path):
    figures = good_figures()
    figures["report_comparison"]["earlier_in_report"] = 1
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert "1 of 10 arrivals in nextpnr's report earlier than the walk  MISSED" in result.stdout


def hold_run(directory, *extra):
    return run([sys.executable, HOLD, directory / "routed.sdf", directory / "hold_routes.json", *extra], timeout=60)


def test_report_with_an_earlier_arrival_is_caught(plain, tmp_path):
    directory, _ = plain
    report = json.loads((directory / "report.json").read_text())
    endpoint = report["detailed_net_timings"][0]["endpoints"][0]
    endpoint["delay"][0] -= 0.1
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = hold_run(directory, "--report", tmp_path / "report.json")
    assert result.returncode == 0, result.stderr
    comparison = json.loads(result.stdout)["report_comparison"]
    assert comparison["earlier_in_report"] == 1
    assert comparison["at"] == f"{endpoint['cell']}/{endpoint['port']}"


def test_unparsed_sdf_line_cannot_run(plain, tmp_path):
    directory, _ = plain
    text = (directory / "routed.sdf").read_text()
    (tmp_path / "routed.sdf").write_text(text.replace("(IOPATH CLK Q", "(IOPATH CLK Q (COND x)", 1))
    shutil.copy(directory / "hold_routes.json", tmp_path)
    result = hold_run(tmp_path)
    assert result.returncode == 2
    assert "unparsed SDF line" in result.stderr


def test_unrouted_timed_pin_cannot_run(plain, tmp_path):
    directory, _ = plain
    routes = json.loads((directory / "hold_routes.json").read_text())
    routes["unrouted"].append(["chain[0]", "chain_TRELLIS_FF_Q_1", "M", "X1/Y1/M0"])
    (tmp_path / "hold_routes.json").write_text(json.dumps(routes))
    shutil.copy(directory / "routed.sdf", tmp_path)
    result = hold_run(tmp_path)
    assert result.returncode == 2
    assert "has no bound route to chain_TRELLIS_FF_Q_1/M" in result.stderr


def test_missing_routes_section_cannot_run(plain, tmp_path):
    directory, _ = plain
    routes = json.loads((directory / "hold_routes.json").read_text())
    del routes["gapped"]
    (tmp_path / "hold_routes.json").write_text(json.dumps(routes))
    shutil.copy(directory / "routed.sdf", tmp_path)
    result = hold_run(tmp_path)
    assert result.returncode == 2
    assert "has no gapped section" in result.stderr


def test_falling_edge_clock_cannot_run(plain, tmp_path):
    directory, _ = plain
    text = (directory / "routed.sdf").read_text()
    (tmp_path / "routed.sdf").write_text(text.replace("(posedge M) (posedge CLK)", "(posedge M) (negedge CLK)", 1))
    shutil.copy(directory / "hold_routes.json", tmp_path)
    result = hold_run(tmp_path)
    assert result.returncode == 2
    assert "clocked on the falling edge" in result.stderr
