"""Planted faults in the buffer writer that the writer and scheduler testbench must catch."""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "buffer" / "faults"
NAMES = ("pos_pkg.sv", "pos_writer.sv", "pos_buffer.sv", "pos_scheduler.sv")
TB = ROOT / "tb" / "unit" / "tb_writer_sched.sv"

# name: (original text, faulty text, scenario, a line of its failure)
FAULTS = {
    "pad_from_last_frame": (
        "if (st_part_out || (st_end_in_part && !end_pending)) begin",
        "if (st_part_out || st_end_in_part) begin",
        "pad_first", "cycles after fewer than 32 words lay ahead, more than 4"),
    "pad_at_40_words": (
        "reader_near <= read ? (end_ahead <= 14'd32) : (end_ahead < 14'd32);",
        "reader_near <= read ? (end_ahead <= 14'd40) : (end_ahead < 14'd40);",
        "pad_first", "unread words ahead of the first frame"),
    "loss_on_trained_low": (
        "assign force_loss = (hold && !trained) || loss_read;",
        "assign force_loss = !trained || loss_read;",
        "loss_drain", "matches no expected frame"),
    "loss_on_hold": (
        "assign force_loss = (hold && !trained) || loss_read;",
        "assign force_loss = hold || loss_read;",
        "loss_hold", "frame closed while reading is stopped and trained is high"),
    "no_loss_of_its_own": (
        "assign force_loss = (hold && !trained) || loss_read;",
        "assign force_loss = loss_read;",
        "loss_hold", "frame not closed within 9 cycles of trained falling"),
}


def run(command, cwd, timeout):
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        pytest.fail(f"time-out after {timeout} s: {command[0]}")
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_planted_fault_is_caught(name):
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not installed")
    old, new, scenario, failure = FAULTS[name]
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for file in NAMES:
        shutil.copy(ROOT / "rtl" / file, work / "rtl" / file)
    writer = work / "rtl" / "pos_writer.sv"
    text = writer.read_text()
    if text.count(old) != 1:
        pytest.fail(f"{name}: the line to change is not found once in pos_writer.sv")
    writer.write_text(text.replace(old, new))

    # the scenarios are short, so an unoptimized build is quickest
    code, log = run([verilator, "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2", "-CFLAGS", "-O0",
                     "--top-module", "tb_writer_sched", "-Mdir", work / "obj", "-o", "tb",
                     *[work / "rtl" / file for file in NAMES], TB], work, 600)
    if code != 0:
        pytest.fail(f"verilator build failed:\n{log[-3000:]}")
    code, log = run([work / "obj" / "tb", f"+test={scenario}"], work, 120)
    assert f"PASS {scenario}" not in log, f"{scenario} passed with the planted fault {name}"
    assert f"FAIL {scenario}" in log and failure in log, log[-3000:]
