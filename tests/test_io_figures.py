import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "io_figures.py"
CASES = ROOT / "tests" / "cases" / "io_figures"
sys.path.insert(0, str(ROOT / "tools"))
from io_figures import default_timing  # noqa: E402

TIMING = Path(default_timing())


def run(*args):
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True,
                          timeout=120)


def test_interface_manual_has_the_database_figures():
    result = run("timing", "--timing", TIMING, "--output", ROOT / "doc" / "interface.rst", "--check")
    assert result.returncode == 0, result.stderr


def test_out_of_date_figure_is_caught(tmp_path):
    copy = tmp_path / "interface.rst"
    text = (ROOT / "doc" / "interface.rst").read_text()
    assert "284 / 98" in text
    copy.write_text(text.replace("284 / 98", "250 / 98", 1))
    result = run("timing", "--timing", TIMING, "--output", copy, "--check")
    assert result.returncode == 1
    assert "out of date" in result.stderr


def test_missing_database_fails(tmp_path):
    result = run("timing", "--timing", tmp_path / "speed_8")
    assert result.returncode == 2
    assert "cells.json not found" in result.stderr


def test_database_without_an_arc_fails(tmp_path):
    cells = json.loads((TIMING / "cells.json").read_text())
    cells["IOLOGIC:MODE=IDDRX2F"] = [entry for entry in cells["IOLOGIC:MODE=IDDRX2F"]
                                     if entry["type"] != "SetupHold"]
    (tmp_path / "cells.json").write_text(json.dumps(cells))
    shutil.copy(TIMING / "interconnect.json", tmp_path / "interconnect.json")
    result = run("timing", "--timing", tmp_path)
    assert result.returncode == 2
    assert "has no arc SetupHold DI ECLK" in result.stderr


def test_document_without_markers_fails(tmp_path):
    copy = tmp_path / "interface.rst"
    copy.write_text("Link timing\n===========\n")
    result = run("timing", "--timing", TIMING, "--output", copy)
    assert result.returncode == 2
    assert "generated-table markers" in result.stderr


def test_edge_clock_routes():
    result = run("clocks", CASES / "routed.json", CASES / "routed.sdf")
    assert result.returncode == 0, result.stderr
    assert "BNK_ECLK0, 0 to 45 rows" in result.stdout
    assert "3 IOLOGIC branches in bank 2 and 3, each through G_JRECLK0" in result.stdout


@pytest.mark.parametrize("missing", ["routed.json", "routed.sdf"])
def test_missing_routed_design_fails(tmp_path, missing):
    for name in ("routed.json", "routed.sdf"):
        if name != missing:
            shutil.copy(CASES / name, tmp_path / name)
    result = run("clocks", tmp_path / "routed.json", tmp_path / "routed.sdf")
    assert result.returncode == 2
    assert f"{missing}" in result.stderr


def test_sink_without_delay_fails(tmp_path):
    shutil.copy(CASES / "routed.json", tmp_path / "routed.json")
    text = (CASES / "routed.sdf").read_text()
    (tmp_path / "routed.sdf").write_text("\n".join(line for line in text.splitlines()
                                                   if "tx_data_p\\[15\\]" not in line))
    result = run("clocks", tmp_path / "routed.json", tmp_path / "routed.sdf")
    assert result.returncode == 2
    assert "no SDF interconnect delay for tx_data_p[15]$tr_io$IOL/ECLK" in result.stderr


def test_broken_route_fails(tmp_path):
    design = json.loads((CASES / "routed.json").read_text())
    nets = design["modules"]["top"]["netnames"]
    nets["clk_tx_eclk$eclk3_0"]["attributes"]["ROUTING"] = "X126/Y47/ECLKA;X126/Y47/BNK_ECLK0"
    (tmp_path / "routed.json").write_text(json.dumps(design))
    shutil.copy(CASES / "routed.sdf", tmp_path / "routed.sdf")
    result = run("clocks", tmp_path / "routed.json", tmp_path / "routed.sdf")
    assert result.returncode == 2
    assert "not made of wire, pip, strength" in result.stderr


def test_placement_by_unit():
    result = run("placement", CASES / "routed.json")
    assert result.returncode == 0, result.stderr
    assert "tx path  1      100 to 100  70 to 70  1 in 70" in result.stdout


def test_unplaced_cell_fails(tmp_path):
    design = json.loads((CASES / "routed.json").read_text())
    del design["modules"]["top"]["cells"]["core.writer.flag"]["attributes"]["NEXTPNR_BEL"]
    (tmp_path / "routed.json").write_text(json.dumps(design))
    result = run("placement", tmp_path / "routed.json")
    assert result.returncode == 2
    assert "core.writer.flag is not placed" in result.stderr


def test_check_without_document_fails():
    result = run("timing", "--timing", TIMING, "--check")
    assert result.returncode == 2
    assert "--check needs the document" in result.stderr
