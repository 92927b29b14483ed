import copy
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "hold" / "iologic"
HOLD = ROOT / "flow" / "hold.py"
REPORT = ROOT / "flow" / "report.py"


# the table is read from the database installed with ecppack, as flow/hold.sh reads it, and only
# ever copied into a test's own folder
@pytest.fixture(scope="module")
def table():
    packer = shutil.which("ecppack")
    assert packer, "ecppack not found"
    database = Path(os.environ.get("TRELLIS_DB", Path(packer).parents[1] / "share" / "trellis" / "database"))
    path = database / "ECP5" / "timing" / "speed_8" / "cells.json"
    assert path.is_file(), f"Trellis cell timing table not found at {path}"
    return json.loads(path.read_text()), path


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True,
                          timeout=60)


def hold(tmp_path, table_path, routes=None, sdf=CASE / "routed.sdf"):
    if routes is not None:
        (tmp_path / "hold_routes.json").write_text(json.dumps(routes))
    result = run(HOLD, sdf, tmp_path / "hold_routes.json" if routes is not None else CASE / "hold_routes.json",
                 "--report", CASE / "report.json", *(["--cell-timing", table_path] if table_path else []))
    if result.returncode == 0:
        (tmp_path / "hold.json").write_text(result.stdout)
    return result


def judge(tmp_path):
    return run(REPORT, "--hold", tmp_path / "hold.json", CASE / "report.json")


def changed_table(tmp_path, table, change):
    data = copy.deepcopy(table[0])
    change(data)
    path = tmp_path / "cells.json"
    path.write_text(json.dumps(data))
    return path


def entries(data, mode, kind, pin):
    found = [entry for entry in data[f"IOLOGIC:MODE={mode}"]
             if entry["type"] == kind and pin in (entry.get("pin"), entry.get("to_pin"))]
    assert found
    return found


def test_case_meets_with_table_figures(tmp_path, table):
    result = hold(tmp_path, table[1])
    assert result.returncode == 0, result.stderr
    iologic = json.loads(result.stdout)["iologic"]
    assert iologic["endpoints"] == {"total": 16, "timed": 6, "other_clock": 3, "constant": 6, "edge_clock": 1,
                                    "unaccounted": []}
    rx, tx = iologic["clocks"]["clk_rx"], iologic["clocks"]["clk_tx"]
    assert (rx["into"]["connections"], rx["from"]["connections"], tx["into"]["connections"]) == (2, 2, 4)

    # clock 0.300, CLK to RXDATA 0.353, route 0.857 against clock 0.329 and hold 0.231 of the flip-flop
    assert rx["from"]["hold_ns"] == pytest.approx(0.950, abs=0.001)
    assert rx["from"]["hold_endpoint"] == "lane.bits_TRELLIS_FF_Q/M"

    # clock 0.334, clock to output 0.395, route 2.077 against 6.667 + 0.300 less the TXDATA setup 0.092
    assert tx["into"]["setup_ns"] == pytest.approx(4.069, abs=0.001)
    assert tx["into"]["hold_ns"] == pytest.approx(1.806, abs=0.001)
    assert {"mode": "IDDRX2F", "pin": "MOVE", "endpoints": 1} in iologic["assumed"]
    assert iologic["assumed_figure"]["hold_ns"] == pytest.approx(0.258)
    assert [entry["pin"] for entry in iologic["edge_clock"]] == ["DI"]
    assert {entry["driver"] for entry in iologic["clock_controls"]} == {"clk_core", "clk_reg", "constant"}

    verdict = judge(tmp_path)
    assert verdict.returncode == 0, verdict.stdout + verdict.stderr
    assert "16 IOLOGIC endpoints: 6 timed, 3 from another clock, 6 tied to a constant, 1 at the edge clock  met" \
        in verdict.stdout
    assert "MISSED" not in verdict.stdout
    assert "assumed: IDDRX2F DIRECTION (1), LOADN (1), LSR (1), MOVE (1), SLIP (1) have no arc" in verdict.stdout


def raise_txdata_hold(data):
    for entry in entries(data, "ODDRX2F", "SetupHold", "TXDATA2"):
        entry["hold"] = [2500, 2500, 2500]


def raise_iologic_hold(data):
    for entry in entries(data, "IREG", "SetupHold", "DI"):
        entry["hold"] = [2000, 2000, 2000]


def raise_txdata_setup(data):
    for entry in entries(data, "ODDRX2F", "SetupHold", "TXDATA3"):
        entry["setup"] = [6000, 6000, 6000]


@pytest.mark.parametrize("change, line", [
    (raise_txdata_hold, "clk_tx     hold  -0.694 ns  1 of 4 fabric to IOLOGIC below zero  MISSED"),
    (raise_iologic_hold, "clk_rx     hold  -0.494 ns  2 of 2 fabric to IOLOGIC below zero  MISSED"),
    (raise_txdata_setup, "clk_tx     setup -1.839 ns  1 of 4 fabric to IOLOGIC below zero  MISSED"),
])
def test_raised_table_figure_misses(tmp_path, table, change, line):
    result = hold(tmp_path, changed_table(tmp_path, table, change))
    assert result.returncode == 0, result.stderr
    verdict = judge(tmp_path)
    assert verdict.returncode == 1
    assert line in verdict.stdout


def test_missing_table_cannot_run(tmp_path):
    result = hold(tmp_path, tmp_path / "absent" / "cells.json")
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_no_table_given_cannot_run(tmp_path):
    result = hold(tmp_path, None)
    assert result.returncode == 2
    assert "no cell timing table was given" in result.stderr


def test_missing_mode_cannot_run(tmp_path, table):
    result = hold(tmp_path, changed_table(tmp_path, table, lambda data: data.pop("IOLOGIC:MODE=ODDRX2F")))
    assert result.returncode == 2
    assert "the timing table has no IOLOGIC:MODE=ODDRX2F" in result.stderr


def test_missing_arc_cannot_run(tmp_path, table):
    def drop(data):
        data["IOLOGIC:MODE=IDDRX2F"] = [entry for entry in data["IOLOGIC:MODE=IDDRX2F"]
                                        if entry.get("to_pin") != "RXDATA1"]
    result = hold(tmp_path, changed_table(tmp_path, table, drop))
    assert result.returncode == 2
    assert "no IDDRX2F arc from CLK to RXDATA1" in result.stderr


def test_timed_clock_control_cannot_run(tmp_path, table):
    def add(data):
        data["CLKDIVF"] = [{"type": "SetupHold", "clock": ["posedge", "CLKI"], "pin": "RST",
                            "setup": [100, 100, 100], "hold": [100, 100, 100]}]
    result = hold(tmp_path, changed_table(tmp_path, table, add))
    assert result.returncode == 2
    assert "the timing table has CLKDIVF arcs" in result.stderr


def test_routes_without_modes_cannot_run(tmp_path, table):
    routes = json.loads((CASE / "hold_routes.json").read_text())
    del routes["iologic"]
    result = hold(tmp_path, table[1], routes)
    assert result.returncode == 2
    assert "the routes file has no iologic section" in result.stderr


def test_unmapped_mode_cannot_run(tmp_path, table):
    routes = json.loads((CASE / "hold_routes.json").read_text())
    routes["iologic"]["tx_clk_p$tr_io$IOL"]["MODE"] = "IREG_OREG"
    result = hold(tmp_path, table[1], routes)
    assert result.returncode == 2
    assert "IOLOGIC mode IREG_OREG" in result.stderr


def test_unrouted_clock_pin_cannot_run(tmp_path, table):
    routes = json.loads((CASE / "hold_routes.json").read_text())
    routes["unrouted"].append(["$glbnet$clk_tx", "tx_clk_p$tr_io$IOL", "CLK", "X126/Y38/JCLK"])
    result = hold(tmp_path, table[1], routes)
    assert result.returncode == 2
    assert "has no bound route to tx_clk_p$tr_io$IOL/CLK" in result.stderr


def judged(tmp_path, table, change):
    assert hold(tmp_path, table[1]).returncode == 0
    figures = json.loads((tmp_path / "hold.json").read_text())
    change(figures["iologic"])
    (tmp_path / "hold.json").write_text(json.dumps(figures))
    return judge(tmp_path)


def test_endpoint_without_figure_misses(tmp_path, table):
    verdict = judged(tmp_path, table, lambda iologic: iologic["endpoints"]["unaccounted"].append("x$IOL/MOVE"))
    assert verdict.returncode == 1
    assert "at the edge clock  MISSED" in verdict.stdout
    assert "no figure for x$IOL/MOVE" in verdict.stdout


def test_endpoints_that_do_not_add_up_miss(tmp_path, table):
    verdict = judged(tmp_path, table, lambda iologic: iologic["endpoints"].update(total=17))
    assert verdict.returncode == 1
    assert "17 IOLOGIC endpoints" in verdict.stdout and "MISSED" in verdict.stdout


def test_connections_without_setup_figure_miss(tmp_path, table):
    verdict = judged(tmp_path, table, lambda iologic: iologic["clocks"]["clk_tx"]["into"].pop("setup_ns"))
    assert verdict.returncode == 1
    assert "clk_tx     setup fabric to IOLOGIC: no figure  MISSED" in verdict.stdout
