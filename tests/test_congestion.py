import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "flow" / "congestion.py"


def run(*args):
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True,
                          timeout=120)


def cell(kind, bel, outputs, inputs):
    connections = {**outputs, **inputs}
    directions = {**{port: "output" for port in outputs}, **{port: "input" for port in inputs}}
    attributes = {"NEXTPNR_BEL": bel} if bel else {}
    return {"type": kind, "attributes": attributes, "connections": connections, "port_directions": directions}


def design(path, placed=True):
    cells = {
        "core.stuffer.first": cell("TRELLIS_COMB", "X10/Y10/SLICEA.K0" if placed else "", {"F": [2]}, {"A": [5]}),
        "core.stuffer.second": cell("TRELLIS_COMB", "X10/Y10/SLICEA.K1" if placed else "", {"F": [3]},
                                    {"A": [2], "B": [5]}),
        "core.writer.used": cell("TRELLIS_FF", "X40/Y40/SLICEB.FF0" if placed else "", {"Q": [4]}, {"DI": [3]}),
    }
    nets = {
        "core.stuffer.first_out": {"bits": [2], "attributes": {"ROUTING": "X10/Y10/F0;;1"}},
        "core.stuffer.second_out": {"bits": [3], "attributes": {
            "ROUTING": "X10/Y10/H02E0101;;1;X12/Y10/V06S0303;X10/Y10/H02E0101->V06S0303;1"}},
    }
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells, "netnames": nets}
    path.write_text(json.dumps({"modules": {"top": top}}))
    return path


def heatmap(prefix, overuse):
    grid = [[0] * 50 for _ in range(50)]
    grid[10][10] = overuse
    Path(f"{prefix}_congestion_by_coordinate_3.csv").write_text(
        "\n".join(",".join(str(v) for v in row) + "," for row in grid) + "\n")
    Path(f"{prefix}_congestion_by_net_3.csv").write_text(f"core.stuffer.second_out,{overuse}\n")
    Path(f"{prefix}_congestion_by_wiretype_3.csv").write_text(
        f"type,bound=0,bound=1,bound=2,\nWIRE_TYPE_H02,10,4,{overuse},\n")


def test_units_regions_and_overuse(tmp_path):
    heatmap(tmp_path / "heat", 7)
    result = run(design(tmp_path / "routed.json"), "--heatmap", tmp_path / "heat", "--iteration", "3")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    stuffer = next(line for line in lines if line.strip().startswith("stuffer"))
    assert stuffer.split()[1:4] == ["2", "10-10", "10-10"]
    assert "router2 iteration 3: 7 overused wire uses" in result.stdout
    assert "by unit of the net: stuffer 100%" in result.stdout
    assert "by wire type: H02 7" in result.stdout
    region = next(line for line in lines if line.strip().startswith("8-15"))
    assert region.split()[-2:] == ["stuffer", "100%"]


def test_placed_design_without_routes(tmp_path):
    path = design(tmp_path / "placed.json")
    data = json.loads(path.read_text())
    for net in data["modules"]["top"]["netnames"].values():
        net["attributes"] = {}
    path.write_text(json.dumps(data))
    result = run(path)
    assert result.returncode == 0, result.stderr
    assert "by input pins" in result.stdout


def test_unplaced_design_fails(tmp_path):
    result = run(design(tmp_path / "netlist.json", placed=False))
    assert result.returncode != 0
    assert "no placed logic cell" in result.stderr


def test_missing_or_empty_heatmap_fails(tmp_path):
    routed = design(tmp_path / "routed.json")
    result = run(routed, "--heatmap", tmp_path / "none", "--iteration", "3")
    assert result.returncode != 0
    assert "No such file" in result.stderr
    heatmap(tmp_path / "heat", 0)
    result = run(routed, "--heatmap", tmp_path / "heat", "--iteration", "3")
    assert result.returncode != 0
    assert "holds no overuse" in result.stderr
