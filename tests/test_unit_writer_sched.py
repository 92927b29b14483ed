"""Unit tests of the buffer writer, the overflow buffer and the scheduler."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "buffer" / "pytest"
RTL = [ROOT / "rtl" / name for name in ("pos_pkg.sv", "pos_writer.sv", "pos_buffer.sv", "pos_scheduler.sv")]
TB = ROOT / "tb" / "unit" / "tb_writer_sched.sv"
TB_RESET = ROOT / "tb" / "unit" / "tb_writer_sched_reset.sv"

TESTS = ["basic", "shortest", "badcrc", "seqjump", "overflow", "cutthrough", "dr3", "dr3gap",
         "txreset", "loss", "cut_header", "length", "mix", "isolated", "length_after_short", "overflow_inverted",
         "loss_drain", "loss_hold", "pad_first"]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def run(cmd, cwd, timeout):
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run([str(c) for c in cmd], cwd=cwd, capture_output=True, text=True,
                            timeout=timeout, env=env)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def simulator():
    verilator = tool("verilator")
    # one build per xdist worker, so that parallel workers never share a folder
    work = BUILD / f"verilator_{os.environ.get('PYTEST_XDIST_WORKER', 'main')}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    jobs = os.environ.get("POS_TB_JOBS", "3")
    cmd = [verilator, "--binary", "--timing", "-Wno-fatal", "--build-jobs", jobs,
           "-CFLAGS", "-O1", "--top-module", "tb_writer_sched", "-Mdir", work / "obj",
           "-o", "tb", *RTL, TB]
    code, log = run(cmd, work, 600)
    (work / "build.log").write_text(log)
    binary = work / "obj" / "tb"
    if code != 0 or not binary.exists():
        pytest.fail(f"verilator build failed:\n{log[-3000:]}")
    return binary


def simulate(binary, *args):
    code, log = run([binary, *args], binary.parent, 120)
    return code, log


@pytest.mark.parametrize("name", TESTS)
def test_scenario(simulator, name):
    code, log = simulate(simulator, f"+test={name}")
    assert code == 0, log[-3000:]
    assert f"PASS {name}" in log, log[-3000:]
    assert "ERROR" not in log, log[-3000:]
    match = re.search(r"issue gaps: (\d+) frames whole at their start, \d+ later words, \d+ idle cycles "
                      r"held by credit, (\d+) gaps", log)
    assert match, f"no issue gap summary\n{log[-3000:]}"
    assert int(match.group(2)) == 0, log[-3000:]


@pytest.mark.parametrize("seed", [2, 3, 4, 5])
def test_mix_seeds(simulator, seed):
    code, log = simulate(simulator, "+test=mix", f"+seed={seed}")
    assert code == 0 and "PASS mix" in log, log[-3000:]


def test_checker_catches_a_damaged_frame(simulator):
    # the testbench flips one received octet of every frame; the frame check must fail
    code, log = simulate(simulator, "+test=basic", "+plant=1")
    assert "FAIL basic" in log, log[-3000:]
    assert "matches no expected frame" in log, log[-3000:]


def test_loss_aborts_at_once(simulator):
    code, log = simulate(simulator, "+test=loss")
    assert code == 0 and "PASS loss" in log, log[-3000:]
    aborts = re.findall(r"loss abort \d+: (\d+) cycles after the close, (\d+) octets", log)
    assert len(aborts) == 2, log[-3000:]


def test_checker_catches_a_damaged_short_abort(simulator):
    # the testbench flips the last octet of every aborted frame shorter than its header
    code, log = simulate(simulator, "+test=cut_header", "+plant=3")
    assert "FAIL cut_header" in log, log[-3000:]
    assert "frame of 1 octets (abort) matches no expected frame" in log, log[-3000:]


def test_checker_catches_a_late_abort(simulator):
    # a limit below the scheduler's own delay makes every abort on loss late
    code, log = simulate(simulator, "+test=loss", "+abort_limit=2")
    assert "FAIL loss" in log, log[-3000:]
    assert "more than 2" in log, log[-3000:]


def test_checker_catches_a_misplaced_abort_word(simulator):
    # the testbench expects the abort word's end on octet 1, so the scheduler's octet 0 fails
    code, log = simulate(simulator, "+test=loss", "+plant=2")
    assert "FAIL loss" in log, log[-3000:]
    assert "end without an octet at octet 0" in log, log[-3000:]


def test_checker_catches_an_issue_gap(simulator):
    # with the credit window ignored, the cycles that credit holds inside a frame count as gaps
    code, log = simulate(simulator, "+test=basic", "+plant_gap=1")
    assert "FAIL basic" in log, log[-3000:]
    assert "gap in a frame whole in the buffer" in log, log[-3000:]


def test_isolated_frames_issue_back_to_back(simulator):
    code, log = simulate(simulator, "+test=isolated")
    assert code == 0 and "PASS isolated" in log, log[-3000:]
    spans = re.findall(r"issue of frame \d+ \((\d+) words\): .* words at ([+\d ]+)$", log, re.M)
    assert len(spans) >= 30, log[-3000:]
    for words, offsets in spans:
        assert offsets.split() == [f"+{k}" for k in range(int(words))], f"{words} words at {offsets}"


def test_backlog_reaches_line_rate(simulator):
    code, log = simulate(simulator, "+test=basic")
    match = re.search(r"backlog issue rate (\d+) words in (\d+) cycles", log)
    assert match, log[-3000:]
    words, cycles = int(match.group(1)), int(match.group(2))
    assert words >= 0.8 * cycles, f"{words} words in {cycles} cycles"


def test_four_state_reset():
    iverilog = tool("iverilog")
    vvp = tool("vvp")
    work = BUILD / "icarus"
    work.mkdir(parents=True, exist_ok=True)
    code, log = run([iverilog, "-g2012", "-o", work / "reset.vvp", *RTL, TB_RESET], work, 120)
    assert code == 0, log[-3000:]
    code, log = run([vvp, "-n", work / "reset.vvp"], work, 120)
    assert code == 0 and "PASS reset" in log, log[-3000:]


@pytest.mark.parametrize("top", ["pos_writer", "pos_buffer", "pos_scheduler"])
def test_lint(top):
    verilator = tool("verilator")
    work = BUILD / "lint"
    work.mkdir(parents=True, exist_ok=True)
    # unused bits of packed structs and of the package's constants are expected here
    code, log = run([verilator, "--lint-only", "-Wall", "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM",
                     "-Wno-SYMRSVDWORD", "--top-module", top, *RTL], work, 120)
    assert code == 0, f"{top}:\n{log[-3000:]}"


def test_buffer_blocks():
    yosys = tool("yosys")
    work = BUILD / "yosys"
    work.mkdir(parents=True, exist_ok=True)
    stat = work / "stat.txt"
    script = (f"read_slang {RTL[2]}; hierarchy -top pos_buffer; "
              f"synth_ecp5 -top pos_buffer -nowidelut; tee -q -o {stat} stat")
    code, log = run([yosys, "-q", "-p", script], work, 300)
    assert code == 0, log[-3000:]
    text = stat.read_text()
    cells = dict((name, int(count)) for count, name in re.findall(r"^\s+(\d+)\s+(\w+)\s*$", text, re.M))
    assert cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0) == 96, text
    assert cells.get("TRELLIS_DPR16X4", 0) == 0, text
    # a register beside each block, one per group and the output word
    assert cells.get("TRELLIS_FF", 0) >= (24 + 6 + 1) * 144, text
