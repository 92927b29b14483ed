import os
import random
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "model"
CASES = ROOT / "tests" / "cases" / "model"
POSMODEL = BUILD / "posmodel"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run(args, **options):
    return subprocess.run([str(arg) for arg in args], capture_output=True, text=True, timeout=120, **options)


def data_lines(text):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            lines.append(" ".join(fields).upper())
    return lines


def case_lines():
    cases = []
    for line in (CASES / "cases.list").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            *args, source, expected = line.split()
            cases.append(pytest.param(args, source, expected, id=" ".join(args + [source])))
    return cases


def unit_summary(result):
    found = SUMMARY.findall(result.stdout)
    assert found, f"no summary line:\n{result.stdout}\n{result.stderr}"
    passed, failed = found[-1]
    return int(passed), int(failed)


@pytest.fixture(scope="session")
def built():
    result = run(["make", "-C", ROOT / "model"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert POSMODEL.exists()
    return POSMODEL


def test_unit(built):
    result = run(["make", "-s", "-C", ROOT / "model", "test"])
    passed, failed = unit_summary(result)
    assert failed == 0 and result.returncode == 0, result.stdout
    assert passed > 0


# every expectation spoiled: each check must be able to fail
def test_unit_corrupted(built):
    normal = run([BUILD / "test_posmodel", CASES])
    spoiled = run([BUILD / "test_posmodel", "--corrupt", CASES])
    total = sum(unit_summary(normal))
    assert unit_summary(spoiled) == (0, total), spoiled.stdout
    assert spoiled.returncode != 0
    assert len(re.findall(r"^FAIL ", spoiled.stdout, re.MULTILINE)) == total


@pytest.mark.parametrize("args,source,expected", case_lines())
def test_case(built, args, source, expected):
    result = run([built, *args, source], cwd=CASES)
    assert result.returncode == 0, result.stderr
    assert data_lines(result.stdout) == data_lines((CASES / expected).read_text())


@pytest.mark.parametrize("args,source,expected", case_lines())
def test_case_corrupted(built, args, source, expected):
    lines = data_lines((CASES / expected).read_text())
    assert lines, f"{expected} holds no data"
    last = lines[-1]
    spoiled = last[:-1] + ("0" if last[-1] != "0" else "1")
    result = run([built, *args, source], cwd=CASES)
    assert data_lines(result.stdout) != lines[:-1] + [spoiled]


def random_frames(path, count, seed):
    generator = random.Random(seed)
    with open(path, "w") as file:
        for _ in range(count):
            length = generator.choice([4, 5, 17, 64, generator.randint(4, 600)])
            payload = bytes(generator.choice([0x7E, 0x7D, generator.randrange(256)]) for _ in range(length))
            fields = [f"{generator.randrange(65536):04X}", payload.hex()]
            if generator.random() < 0.2:
                fields.append(f"abort={generator.randrange(length)}")
            if generator.random() < 0.2:
                fields.append("fcs16")
            file.write(" ".join(fields) + "\n")


def test_line_filters(built, tmp_path):
    frames = tmp_path / "random.frames"
    random_frames(frames, 300, 1)
    sent = tmp_path / "sent.words"
    plain = tmp_path / "plain.words"
    assert run([built, "line", frames, "--train", 9, "--gap", 2, "-o", sent]).returncode == 0
    assert run([built, "line", frames, "--train", 9, "--gap", 2, "--no-scramble", "-o", plain]).returncode == 0

    scrambled = run([built, "scramble", "--train", 9, plain])
    descrambled = run([built, "descramble", "--train", 9, sent])
    assert data_lines(scrambled.stdout) == data_lines(sent.read_text())
    assert data_lines(descrambled.stdout) == data_lines(plain.read_text())
    assert data_lines(plain.read_text())[9] == "7E" * 16


def test_line_seed(built, tmp_path):
    frames = tmp_path / "random.frames"
    random_frames(frames, 100, 2)
    first = run([built, "line", frames, "--gap", 5, "--seed", 3]).stdout
    again = run([built, "line", frames, "--gap", 5, "--seed", 3]).stdout
    other = run([built, "line", frames, "--gap", 5, "--seed", 4]).stdout
    assert first == again
    assert data_lines(first) != data_lines(other)


@pytest.mark.parametrize(
    "args,text",
    [
        (["frames"], "0021 010203\n"),
        (["frames"], "0021 01020304 abort=5\n"),
        (["frames"], "21 01020304\n"),
        (["line", "--gap", "x"], "0021 01020304\n"),
        (["line", "--bogus"], "0021 01020304\n"),
        (["frames", "--train", "3"], "0021 01020304\n"),
        (["scramble"], "00112233\n"),
        (["descramble", "--gap", "1"], "00112233445566778899AABBCCDDEEFF\n"),
    ],
)
def test_bad_input(built, tmp_path, args, text):
    source = tmp_path / "input"
    source.write_text(text)
    output = tmp_path / "output"
    result = run([built, *args, source, "-o", output])
    assert result.returncode == 2
    assert result.stderr.startswith("posmodel: ")
    assert not output.exists()


def test_missing_input(built, tmp_path):
    result = run([built, "frames", tmp_path / "absent.frames"])
    assert result.returncode == 2 and "cannot read" in result.stderr


def test_speed(built, tmp_path):
    frames = tmp_path / "large.frames"
    total = 0
    with open(frames, "w") as file:
        for index in range(3100):
            payload = os.urandom(1500 if index % 3 == 0 else 9216)
            file.write("0021 " + payload.hex() + "\n")
            total += len(payload)
    assert total >= 20_000_000
    words = tmp_path / "large.words"

    # processor time of the model, which other work on the machine does not stretch
    start = os.times()
    result = run([built, "line", frames, "-o", words])
    end = os.times()
    elapsed = (end.children_user + end.children_system) - (start.children_user + start.children_system)
    assert result.returncode == 0, result.stderr
    count = sum(1 for line in open(words) if not line.startswith("#"))
    assert count * 16 >= 20_000_000
    assert elapsed < 5.0, f"{elapsed:.1f} s of processor time for {count} words"
