import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOOL = ROOT / "tools" / "netlist_depth.py"


def flip_flop(clock, data, output):
    return {"type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [output]}}


def lut(inputs, output):
    pins = dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs))))
    return {"type": "LUT4",
            "port_directions": {**{pin: "input" for pin in "ABCD"}, "Z": "output"},
            "connections": {**{pin: [bit] for pin, bit in pins.items()}, "Z": [output]}}


def netlist(chain, extra=None):
    """A register, `chain` LUTs in series and a register, on clock net 2."""
    cells = {"start": flip_flop(2, 3, 10)}
    bit = 10
    for index in range(chain):
        cells[f"unit.lut{index}"] = lut([bit, 11], bit + 100)
        bit += 100
    cells["unit.end"] = flip_flop(2, bit, 4)
    cells.update(extra or {})
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "netnames": {"clk": {"hide_name": 0, "bits": [2]}},
                                "cells": cells}}}


def run(tmp_path, design, *args):
    path = tmp_path / "net.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, TOOL, path, *args], capture_output=True, text=True, timeout=60)


def test_depth_of_a_chain(tmp_path):
    result = run(tmp_path, netlist(3))
    assert result.returncode == 0, result.stderr
    assert "clock clk: 2 endpoints, deepest 3.0 levels" in result.stdout


def test_limit_fails_on_a_deep_chain(tmp_path):
    assert run(tmp_path, netlist(3), "--limit", "clk=3").returncode == 0
    result = run(tmp_path, netlist(4), "--limit", "clk=3")
    assert result.returncode == 1
    assert "FAIL: 1 endpoints deeper than 3.0 levels" in result.stdout


def test_carry_chain_counts_once_entered(tmp_path):
    carry = {"type": "CCU2C",
             "port_directions": {**{f"{pin}{half}": "input" for pin in "ABCD" for half in "01"},
                                 "CIN": "input", "S0": "output", "S1": "output", "COUT": "output"},
             "connections": {**{f"{pin}{half}": ["0"] for pin in "ABCD" for half in "01"},
                             "A0": [10], "CIN": ["0"], "S0": [50], "S1": [51], "COUT": [52]}}
    design = netlist(0, {"carry": carry, "sum": flip_flop(2, 50, 60)})
    result = run(tmp_path, design, "--list", "0")
    assert result.returncode == 0, result.stderr
    assert "1.2  sum.DI" in result.stdout


def test_unknown_cell_type_fails(tmp_path):
    design = netlist(1, {"odd": {"type": "MYSTERY", "port_directions": {}, "connections": {}}})
    result = run(tmp_path, design)
    assert result.returncode == 2
    assert "MYSTERY" in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, TOOL, tmp_path / "absent.json"], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 2


def test_block_read_cost_follows_its_port_register(tmp_path):
    def block(mode_b):
        return {"type": "DP16KD", "parameters": {"REGMODE_A": "NOREG", "REGMODE_B": mode_b},
                "port_directions": {"CLKA": "input", "CLKB": "input", "DOA0": "output", "DOB0": "output"},
                "connections": {"CLKA": [2], "CLKB": [2], "DOA0": [70], "DOB0": [71]}}
    for mode, depth in (("OUTREG", "0.5"), ("NOREG", "3.5")):
        design = netlist(0, {"ram": block(mode), "read": flip_flop(2, 71, 80)})
        result = run(tmp_path, design, "--list", "0")
        assert result.returncode == 0, result.stderr
        assert f"{depth}  read.DI" in result.stdout, result.stdout
