import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tools" / "check_flow.py"


def run(*args):
    return subprocess.run([sys.executable, str(CHECKER), *map(str, args)], capture_output=True, text=True,
                          timeout=60)


@pytest.fixture
def copy(tmp_path):
    shutil.copy(ROOT / "Makefile", tmp_path / "Makefile")
    shutil.copytree(ROOT / "flow", tmp_path / "flow")
    (tmp_path / "constraints").mkdir()
    shutil.copy(ROOT / "constraints" / "camelback_pos.lpf", tmp_path / "constraints")
    return tmp_path


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} is not in {path}"
    path.write_text(text.replace(old, new, 1))


def test_flow_settings():
    result = run()
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout


def test_copy_passes(copy):
    result = run("--root", copy)
    assert result.returncode == 0, result.stderr


BAD_SETTINGS = {
    "device": ("Makefile", "--85k", "--45k", "device flags --45k, expected --85k"),
    "device_um5g": ("flow/full.sh", "--85k", "--um5g-85k", "device flags --um5g-85k"),
    "package": ("flow/full.sh", "--package CABGA756", "--package CABGA381", "package CABGA381"),
    "speed": ("flow/ooc.sh", "--speed 8", "--speed 6", "speed grade 6, expected 8"),
    "no_speed": ("Makefile", "--speed 8 ", "", "speed grade missing"),
    "lpf_dropped": ("Makefile", "--lpf $(LPF) ", "", "0 --lpf arguments"),
    "lpf_other": ("Makefile", "LPF    := constraints/camelback_pos.lpf", "LPF    := constraints/other.lpf",
                  "--lpf constraints/other.lpf"),
    "unconstrained": ("flow/full.sh", "--placer static", "--placer static --lpf-allow-unconstrained",
                      "--lpf-allow-unconstrained is not allowed"),
}


@pytest.mark.parametrize("case", sorted(BAD_SETTINGS))
def test_bad_settings_fail(copy, case):
    name, old, new, message = BAD_SETTINGS[case]
    edit(copy / name, old, new)
    result = run("--root", copy)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stderr
    assert "FAIL" in result.stderr


def test_lpf_dropped_from_full_flow(copy):
    for script in ("full.sh", "hold.sh"):
        edit(copy / "flow" / script, "--lpf constraints/camelback_pos.lpf ", "")
    result = run("--root", copy)
    assert result.returncode == 1
    assert "no nextpnr-ecp5 command with the LPF in" in result.stderr


def test_command_removed_from_makefile(copy):
    text = "\n".join(line for line in (copy / "Makefile").read_text().splitlines() if "nextpnr-ecp5" not in line)
    (copy / "Makefile").write_text(text + "\n")
    result = run("--root", copy)
    assert result.returncode == 1
    assert "Makefile: no nextpnr-ecp5 command with the LPF" in result.stderr


def test_missing_makefile_cannot_run(copy):
    (copy / "Makefile").unlink()
    result = run("--root", copy)
    assert result.returncode == 2
    assert "Makefile not found" in result.stderr


def test_missing_flow_scripts_cannot_run(copy):
    shutil.rmtree(copy / "flow")
    result = run("--root", copy)
    assert result.returncode == 2
    assert "no flow scripts" in result.stderr


def test_unparsed_command_cannot_run(copy):
    with open(copy / "flow" / "full.sh", "a") as handle:
        handle.write('nextpnr-ecp5 --85k "unterminated\n')
    result = run("--root", copy)
    assert result.returncode == 2
    assert "cannot parse" in result.stderr
