import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "stuffer" / "test"
RTL = [ROOT / "rtl" / name for name in
       ("pos_pkg.sv", "pos_classify.sv", "pos_expand.sv", "pos_packer.sv", "pos_stuffer.sv")]
TESTBENCH = ROOT / "tb" / "unit" / "tb_stuffer.sv"
SOURCES = [str(path) for path in RTL + [TESTBENCH]]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def run(command, timeout):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def passed(code, log):
    return code == 0 and "PASS" in log and "ERROR" not in log


@pytest.fixture(scope="module")
def verilated():
    out = BUILD / "verilator"
    out.mkdir(parents=True, exist_ok=True)
    code, log = run([tool("verilator"), "--binary", "--timing", "--assert", "-Wno-fatal",
                     "-j", "4", "-CFLAGS", "-O1", "--top-module", "tb_stuffer",
                     "-Mdir", str(out), "-o", "tb_stuffer", *SOURCES], timeout=600)
    assert code == 0, log
    return str(out / "tb_stuffer")


def test_lint():
    code, log = run([tool("verilator"), "--lint-only", "-Wall", "-Wno-UNUSEDPARAM",
                     "-Wno-SYMRSVDWORD", "--top-module", "pos_stuffer",
                     *[str(path) for path in RTL]], timeout=600)
    assert code == 0, log


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_traffic(verilated, seed):
    code, log = run([verilated, f"+seed={seed}"], timeout=600)
    assert passed(code, log), log


def test_ring_bound_assertion(verilated):
    # without the backlog rule the ring overflows on all-escape frames
    code, log = run([verilated, "+backlog_limit=1000"], timeout=600)
    assert code != 0, log
    assert "packer ring bound exceeded" in log, log


def test_output_bound_assertion(verilated):
    # a word of two all-escape frames with escaped FCS expands to 50 octets
    code, log = run([verilated, "+oversize"], timeout=600)
    assert code != 0, log
    assert "more than 48" in log, log


def test_backlog_flush_check(verilated):
    # an issuer that reports the line near while it waits for credit makes the packer flush in a backlog
    code, log = run([verilated, "+directed", "+force_near=1"], timeout=600)
    assert code != 0, log
    assert "flush in a backlog" in log, log


def test_isolated_flush_check(verilated):
    # an issuer that never reports the line near leaves the last word of an isolated frame in the ring
    code, log = run([verilated, "+directed", "+force_near=0"], timeout=600)
    assert code != 0, log
    assert "last word not written within" in log, log


def test_icarus_quick():
    out = BUILD / "icarus"
    out.mkdir(parents=True, exist_ok=True)
    image = str(out / "tb_stuffer.vvp")
    code, log = run([tool("iverilog"), "-g2012", "-s", "tb_stuffer", "-o", image, *SOURCES],
                    timeout=600)
    assert code == 0, log
    code, log = run([tool("vvp"), "-n", image, "+quick"], timeout=600)
    assert passed(code, log), log
