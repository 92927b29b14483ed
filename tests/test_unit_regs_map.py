import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "regs" / "map"
SOURCES = [ROOT / "rtl" / name for name in ("pos_pkg.sv", "pos_sync2.sv", "pos_spi_target.sv", "pos_regs.sv")] + \
          [ROOT / "tb" / "top" / "tb_spi.sv", ROOT / "tb" / "unit" / "tb_regs_map.sv"]


def run(command, cwd, timeout):
    result = subprocess.run([str(item) for item in command], cwd=cwd, capture_output=True, text=True,
                            timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def test_regs_map():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    code, log = run([verilator, "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "--build-jobs", "2", "--top-module", "tb_regs_map",
                     "-Mdir", BUILD / "obj", "-o", "sim", *SOURCES], BUILD, 300)
    assert code == 0, log[-3000:]
    code, log = run([BUILD / "obj" / "sim"], BUILD, 60)
    assert code == 0 and "PASS tb_regs_map" in log and "ERROR" not in log, log[-3000:]
