import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "framer"
FRAMER = ROOT / "tb" / "top" / "tb_framer.sv"
BENCH = ROOT / "tb" / "top" / "tb_framer_rules.sv"

# faults in the top-level framer that the bench must catch: (original text, faulty text)
FAULTS = {
    "relock_while_aligned": (
        "(state != DATA || clock_restarted)",
        "1'b1"),
    "any_training_octets_out_of_step": (
        "if (pattern && !training && last_training) begin",
        "if (pattern && !training) begin"),
    "no_out_of_step_check": (
        "if (pattern && !training && last_training) begin",
        "if (1'b0) begin"),
    "clock_stop_not_seen": (
        "if (previous >= 0.0 && now - previous >= 2500.0)\n        clock_restarted = 1'b1;",
        "if (previous >= 0.0 && now - previous >= 2500.0)\n        clock_restarted = 1'b0;"),
}


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} not found"
    return path


def simulate(directory, framer=FRAMER):
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / "tb_framer_rules.vvp"
    result = subprocess.run([tool("iverilog"), "-g2012", "-s", "tb_framer_rules", "-o", str(image), str(framer),
                             str(BENCH)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    result = subprocess.run([tool("vvp"), "-n", str(image)], capture_output=True, text=True, timeout=120)
    (directory / "sim.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr
    return result.stdout


def verdict(output):
    return re.search(r"^PASS$", output, re.M) is not None and re.search(r"^FAIL", output, re.M) is None


def test_framer_rules():
    output = simulate(BUILD / "clean")
    assert verdict(output), output
    assert len(re.findall(r"^ok ", output, re.M)) == 4, output


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_is_caught(fault):
    original, faulty = FAULTS[fault]
    text = FRAMER.read_text()
    assert text.count(original) == 1, f"{fault}: the original text is not found once"
    directory = BUILD / fault
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / "tb_framer.sv"
    copy.write_text(text.replace(original, faulty))
    assert not verdict(simulate(directory, copy)), f"{fault} was not caught"
