import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "tx" / "pytest"
RTL_DIR = ROOT / "rtl"
TB_DIR = ROOT / "tb" / "unit"
MODELS = {name: ROOT / "sim" / "ecp5" / f"{name}.v" for name in ("clocking", "gearing", "ebr")}

COMMON = ["pos_pkg.sv", "pos_sync2.sv", "pos_reset_sync.sv"]
BENCHES = {
    "tb_tx_fifo": {"rtl": ["pos_egress_fifo.sv"], "models": ["ebr"]},
    "tb_tx_line": {"rtl": ["pos_egress_line.sv", "pos_scrambler.sv"], "models": []},
    "tb_tx_path": {"rtl": ["pos_egress_fifo.sv", "pos_egress_line.sv", "pos_scrambler.sv", "pos_tx_lanes.sv",
                           "pos_tx_path.sv"], "models": ["clocking", "gearing", "ebr"]},
    "tb_tx_start": {"rtl": ["pos_tx_start.sv"], "models": []},
}

# the package carries constants for other units
WAIVERS = ["-Wno-UNUSEDPARAM", "-Wno-SYMRSVDWORD", "-Wno-PROCASSINIT"]
TB_WAIVERS = ["-Wno-SYMRSVDWORD", "-Wno-ZERODLY", "-Wno-WIDTH", "-Wno-INITIALDLY", "-Wno-MULTIDRIVEN"]

# faults that a testbench must catch: (bench, file, original text, faulty text)
FAULTS = {
    "core_side_not_reset_by_tx": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        ".rst_in(rst_core || rst_tx), .rst_out(core_reset)",
        ".rst_in(rst_core), .rst_out(core_reset)"),
    "head_read_too_early": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "valid = head_one && !(pop && popped);",
        "valid = head_one;"),
    "pending_read_not_applied": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "head_bank = rd_ptr[0] ^ pop;",
        "head_bank = rd_ptr[0];"),
    "two_words_from_one_compare": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "assign bank_two = ~at_read & ~at_next;",
        "assign bank_two = ~at_read;"),
    "next_word_addressed_late": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "assign read_address[0] = pop0 ? rd_bank0_next[4:0] : rd_bank0[4:0];",
        "assign read_address[0] = rd_bank0[4:0];"),
    "resume_ignored": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "else if (core_resume) core_stopped <= 1'b0;",
        "else                  core_stopped <= 1'b0;"),
    "no_flush_pulse": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "flushed         <= core_reset_seen && !core_reset_last;",
        "flushed         <= 1'b0;"),
    "flags_not_a_prefix": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "any     = any || word[8*k +: 8] == pos_pkg::FLAG;",
        "any     = word[8*k +: 8] == pos_pkg::FLAG;"),
    "second_flag_cancels_first": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "any     = any || word[8*k +: 8] == pos_pkg::FLAG;",
        "any     = any ^ (word[8*k +: 8] == pos_pkg::FLAG);"),
    "low_byte_not_written": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        ".ADA0(1'b1)",
        ".ADA0(1'b0)"),
    "read_address_bits_swapped": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        ".ADB4(read_word_address[0]), .ADB5(read_word_address[1])",
        ".ADB4(read_word_address[1]), .ADB5(read_word_address[0])"),
    "write_banks_swapped": (
        "tb_tx_fifo", "pos_egress_fifo.sv",
        "assign write_word[1] = wr_ptr[0] ? {flag_seen(wr_data0[127:0]), wr_data0}",
        "assign write_word[1] = wr_ptr[0] ? {flag_seen(wr_data1[127:0]), wr_data1}"),
    "read_without_a_valid_head": (
        "tb_tx_line", "pos_egress_line.sv",
        "fifo_read   <= turn && take;",
        "fifo_read   <= turn;"),
    "abort_after_escape_doubled": (
        "tb_tx_line", "pos_egress_line.sv",
        "if (underrun && !last_escape) pick_word[7:0] = ESCAPE;",
        "if (underrun) pick_word[7:0] = ESCAPE;"),
    "start_rule_ignored": (
        "tb_tx_line", "pos_egress_line.sv",
        "look_whole <= fifo_valid && (in_open || (in_idle && (fifo_count >= 2'd2 || !fifo_data[128])));",
        "look_whole <= fifo_valid && (in_open || in_idle);"),
    "drop_keeps_next_frame_out": (
        "tb_tx_line", "pos_egress_line.sv",
        "take_octet[k] = !hold && (look_whole || (look_part && look_keep[k]));",
        "take_octet[k] = !hold && (look_whole || look_part);"),
    "flush_drops_next_frame": (
        "tb_tx_line", "pos_egress_line.sv",
        "next_drop = (underrun && !flush_pending) ||",
        "next_drop = underrun ||"),
    "retrain_too_short": (
        "tb_tx_line", "pos_egress_line.sv",
        "if (retrain_pending) train_left <= 10'd1022;",
        "if (retrain_pending) train_left <= 10'd1021;"),
    "training_phase_swapped": (
        "tb_tx_line", "pos_egress_line.sv",
        "octet(marker ? LINE_MARKER : LINE_FILLER, k)",
        "octet(marker ? LINE_FILLER : LINE_MARKER, k)"),
    "training_in_ingress_octets": (
        "tb_tx_line", "pos_egress_line.sv",
        "octet(marker ? LINE_MARKER : LINE_FILLER, k)",
        "(marker ? TRAIN_MARKER : TRAIN_OCTET)"),
    "scrambler_tap_42": (
        "tb_tx_line", "pos_scrambler.sv",
        "else        sent[j ^ 7] = data[j ^ 7] ^ sent[(j - 43) ^ 7];",
        "else        sent[j ^ 7] = data[j ^ 7] ^ sent[(j - 42) ^ 7];"),
    "lane_bits_lsb_first": (
        "tb_tx_path", "pos_tx_lanes.sv",
        ".D0(nibble[k][3]), .D1(nibble[k][2]), .D2(nibble[k][1]), .D3(nibble[k][0]),",
        ".D0(nibble[k][0]), .D1(nibble[k][1]), .D2(nibble[k][2]), .D3(nibble[k][3]),"),
    "start_short_divider_reset": (
        "tb_tx_start", "pos_tx_start.sv",
        "DIVIDER_RESET: if (step_done) begin",
        "DIVIDER_RESET: if (timer == 4'd2) begin"),
    "start_timer_kept_through_lost_lock": (
        "tb_tx_start", "pos_tx_start.sv",
        "timer <= (step_done || !locked) ? '0 : timer + 1'b1;",
        "timer <= step_done ? '0 : timer + 1'b1;"),
}

# the planted short steps must fail on the step length itself
SHORT_STEPS = {"start_short_divider_reset": "gearing step of 3 reg cycles, stop 1, divider reset 1",
               "start_timer_kept_through_lost_lock": "gearing step of"}


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} not found"
    return path


def run(command, cwd, timeout, env=None):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout, env=env)


def sources(bench, replace=None):
    files = [RTL_DIR / name for name in COMMON + BENCHES[bench]["rtl"]]
    if replace:
        files = [replace.get(path.name, path) for path in files]
    models = [MODELS[name] for name in BENCHES[bench]["models"]]
    return [*models, *files, TB_DIR / f"{bench}.sv"]


def verdict(output):
    passed = re.search(r"^PASS$", output, re.M) is not None
    failed = re.search(r"^FAIL", output, re.M) is not None
    return passed and not failed


def verilate(bench, directory):
    directory.mkdir(parents=True, exist_ok=True)
    result = run(
        [tool("verilator"), "--binary", "--timing", "--timescale", "1ps/1ps", *TB_WAIVERS, "-j", "4",
         "--top-module", bench, "-Mdir", str(directory / "obj"), "-o", "tb", *map(str, sources(bench))],
        directory, 600)
    (directory / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return directory / "obj" / "tb"


# the egress FIFO's own reset assertion stops a run with this message (specification, Resets)
FIFO_STOP_ERROR = "side left reset before the"


def icarus(bench, directory, plusargs=(), replace=None, fifo_stop_ok=False):
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / f"{bench}.vvp"
    result = run([tool("iverilog"), "-g2012", "-s", bench, "-o", str(image), *map(str, sources(bench, replace))],
                 directory, 120)
    assert result.returncode == 0, result.stdout + result.stderr
    result = run([tool("vvp"), "-n", str(image), *plusargs], directory, 120)
    (directory / f"{bench}.log").write_text(result.stdout + result.stderr)
    if fifo_stop_ok and result.returncode != 0 and FIFO_STOP_ERROR in result.stdout + result.stderr:
        return result.stdout + result.stderr
    assert result.returncode == 0, result.stderr
    return result.stdout


# each xdist worker builds its own copy, so that no run meets a binary being rebuilt
@pytest.fixture(scope="module", params=sorted(BENCHES))
def verilator_tb(request):
    worker = os.environ.get("PYTEST_XDIST_WORKER", "main")
    return request.param, verilate(request.param, BUILD / "verilator" / worker / request.param)


@pytest.mark.parametrize("top", ["pos_egress_fifo", "pos_egress_line", "pos_scrambler", "pos_tx_path"])
def test_lint(top):
    files = [RTL_DIR / name for name in COMMON + BENCHES["tb_tx_path"]["rtl"]]
    result = run([tool("verilator"), "--lint-only", "-Wall", "--timescale", "1ps/1ps", *WAIVERS,
                  "--top-module", top, *map(str, MODELS.values()), *map(str, files)], ROOT, 120)
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("seed", ["1", "2", "77"])
def test_verilator(verilator_tb, seed):
    bench, binary = verilator_tb
    result = run([str(binary), f"+seed={seed}"], binary.parent.parent, 120)
    (binary.parent.parent / f"run_{seed}.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr
    assert verdict(result.stdout), result.stdout


@pytest.mark.parametrize("bench", sorted(BENCHES))
def test_icarus_four_state(bench):
    output = icarus(bench, BUILD / "icarus", ["+short"])
    assert verdict(output), output


# the checks of the testbenches themselves fail on a planted checker fault
@pytest.mark.parametrize("bench,negative", [("tb_tx_line", "scrambler_tap"), ("tb_tx_path", "lane_swap")])
def test_checker_fault_is_caught(bench, negative):
    output = icarus(bench, BUILD / "negative" / negative, ["+short", f"+negative={negative}"])
    assert not verdict(output), f"{negative} was not caught"
    assert re.search(r"^FAIL", output, re.M), output


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_is_caught(fault):
    bench, name, original, faulty = FAULTS[fault]
    source = (RTL_DIR / name).read_text()
    assert source.count(original) == 1, f"line for {fault} not found in {name}"
    directory = BUILD / "faults" / fault
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / name
    copy.write_text(source.replace(original, faulty))
    output = icarus(bench, directory, ["+short"], replace={name: copy}, fifo_stop_ok=True)
    assert not verdict(output), f"{fault} was not caught"
    if fault in SHORT_STEPS:
        assert SHORT_STEPS[fault] in output, output[-3000:]


def test_egress_fifo_maps_to_sixteen_18_bit_blocks():
    BUILD.mkdir(parents=True, exist_ok=True)
    stat = BUILD / "fifo_stat.txt"
    netlist = BUILD / "fifo.json"
    files = " ".join(str(RTL_DIR / name)
                     for name in ["pos_pkg.sv", "pos_sync2.sv", "pos_reset_sync.sv", "pos_egress_fifo.sv"])
    blackboxes = Path(run([tool("yosys-config"), "--datdir"], ROOT, 30).stdout.strip()) / "ecp5" / "cells_bb.v"
    env = dict(os.environ, TMPDIR="/tmp")
    result = run([tool("yosys"), "-q", "-p",
                  f"read_slang --empty-blackboxes {blackboxes} {files}; hierarchy -top pos_egress_fifo; "
                  f"synth_ecp5 -top pos_egress_fifo -nowidelut -json {netlist}; tee -q -o {stat} stat"],
                 BUILD, 600, env=env)
    assert result.returncode == 0, result.stdout + result.stderr
    cells = dict((name, int(count)) for count, name in re.findall(r"^\s+(\d+)\s+(\w+)$", stat.read_text(), re.M))
    assert cells.get("DP16KD") == 16, cells
    assert "PDPW16KD" not in cells and "TRELLIS_DPR16X4" not in cells, cells
    assert block_mode_errors(json.loads(netlist.read_text())["modules"]["pos_egress_fifo"]) == []


def block_mode_errors(module):
    """Every block written only on port A and read only on port B, both 18 bits wide."""
    errors = []
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        parameters = cell["parameters"]
        for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"):
            if int(str(parameters.get(key, "0")), 2) != 18:
                errors.append(f"{name} {key} {parameters.get(key)}")
        if parameters.get("REGMODE_B") != "OUTREG":
            errors.append(f"{name} REGMODE_B {parameters.get('REGMODE_B')}")
        connections = cell["connections"]
        if connections.get("WEB") != ["0"]:
            errors.append(f"{name} writes on port B")
        if any(bit not in ("0", "x") for port, bits in connections.items() if port.startswith("DIB") for bit in bits):
            errors.append(f"{name} has data on DIB")
    return errors


def test_block_mode_check_catches_a_36_bit_block():
    module = {"cells": {"ebr": {"type": "DP16KD", "parameters": {
        "DATA_WIDTH_A": "00000000000000000000000000100100", "DATA_WIDTH_B": "00000000000000000000000000010010",
        "REGMODE_B": "OUTREG"}, "connections": {"WEB": ["0"]}, "port_directions": {}}}}
    assert block_mode_errors(module) == ["ebr DATA_WIDTH_A 00000000000000000000000000100100"]
