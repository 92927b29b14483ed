import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "buffer" / "events"
RTL = [ROOT / "rtl" / name for name in ("pos_pkg.sv", "pos_writer.sv", "pos_buffer.sv", "pos_scheduler.sv")]
BENCH = [ROOT / "tb" / "unit" / "tb_writer_sched.sv", ROOT / "tb" / "unit" / "tb_writer_events.sv"]


def run(command, cwd, timeout):
    result = subprocess.run([str(item) for item in command], cwd=cwd, capture_output=True, text=True,
                            timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def simulator():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not installed")
    # one build per xdist worker, so that parallel workers never share a folder
    work = BUILD / f"verilator_{os.environ.get('PYTEST_XDIST_WORKER', 'main')}"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    code, log = run([verilator, "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2", "-CFLAGS", "-O1",
                     "--top-module", "tb_writer_events", "-Mdir", work / "obj", "-o", "tb", *RTL, *BENCH],
                    work, 600)
    (work / "build.log").write_text(log)
    if code != 0:
        pytest.fail(f"verilator build failed:\n{log[-3000:]}")
    return work / "obj" / "tb"


# traffic in which every frame that the writer stores good also leaves good
@pytest.mark.parametrize("name", ["basic", "shortest", "badcrc", "seqjump"])
def test_event_counts(simulator, name):
    code, log = run([simulator, f"+test={name}"], simulator.parent, 120)
    assert code == 0 and f"PASS {name}" in log, log[-3000:]
    assert "EVENTS PASS" in log, log[-3000:]
