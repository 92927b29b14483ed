import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))

import linkgen  # noqa: E402
from poslib.crc import link_crc  # noqa: E402

# POS_FCS16_RTL points the test at another folder of RTL, read only
RTL = Path(os.environ.get("POS_FCS16_RTL", ROOT / "rtl"))
TB = ROOT / "tb" / "unit" / "tb_rx_fcs16.sv"
BUILD = ROOT / "build" / "rx_fcs16" / "tests"
SOURCES = ["pos_pkg.sv", "pos_rx_fcs16.sv"]
JOBS = os.environ.get("POS_TB_JOBS", "2")

SOF, DATA, CHECK, EOF, LOSS = 1, 2, 3, 4, 5
LISTED_LENGTHS = (4, 5, 7, 8, 9, 15, 16, 17, 31, 32, 33, 512, 513, 9216)
PASS = re.compile(r"^PASS tb_rx_fcs16 entries (\d+) delay (\d+) cycles refused (\d+)$", re.MULTILINE)


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def run(command, cwd, timeout):
    try:
        return subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"time-out after {timeout} s: {' '.join(map(str, command[:3]))}")


def sources(rtl):
    files = [rtl / name for name in SOURCES]
    for path in files:
        if not path.is_file():
            pytest.fail(f"{path} is missing")
    return files + [TB]


# fcs-16 of PPP in HDLC-like Framing, bit by bit

def fcs16_octets(protocol, payload):
    register = 0xFFFF
    for octet in b"\xff\x03" + protocol.to_bytes(2, "big") + payload:
        register ^= octet
        for _ in range(8):
            register = (register >> 1) ^ 0x8408 if register & 1 else register >> 1
    return (register ^ 0xFFFF).to_bytes(2, "little")


def link_entries(protocol, payload, sequence, fill=b""):
    """The decoder's FIFO entries of one frame, as (type, word) with octet 0 first.

    A fill replaces the zero octets of the last DATA word, and the link CRC of the EOF covers it.
    """
    words = linkgen.link_words(protocol, payload, sequence)
    data_words = linkgen.data_words(len(payload))
    kinds = [SOF]
    for index in range(data_words):
        kinds.append(DATA)
        if index % 32 == 31 and index + 1 < data_words:
            kinds.append(CHECK)
    kinds.append(EOF)
    assert len(kinds) == len(words)

    used = len(payload) - 16 * (data_words - 1)
    if fill and used < 16:
        words[-2] = words[-2][:used] + fill[:16 - used]
        crc = link_crc(b"".join(word for kind, word in zip(kinds, words) if kind in (SOF, DATA)))
        words[-1] = words[-1][:8] + crc.to_bytes(4, "big") + (crc ^ 0xFFFFFFFF).to_bytes(4, "big")
    return list(zip(kinds, words))


def eof_out(protocol, payload, word):
    """The EOF entry as the unit must pass it: the FCS-16 and its complement in octets 0 to 3."""
    fcs = fcs16_octets(protocol, payload)
    return fcs + bytes(octet ^ 0xFF for octet in fcs) + word[4:]


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.expected = []
        self.sequence = 0
        self.frames = 0
        self.resets = 0
        self.reset(10)

    def gap(self):
        draw = self.rng.random()
        if draw < 0.7:
            return 2
        if draw < 0.97:
            return self.rng.randint(3, 9)
        return self.rng.randint(10, 40)

    def write(self, kind, word, out=None):
        self.lines.append(f"w {self.gap()} {kind} {int.from_bytes(word, 'little'):032X}")
        self.expected.append((kind, word if out is None else out))

    def frame(self, length, cut=None, fill=False):
        """Write a frame, or its first cut entries only, with a zero or a random non-zero fill."""
        protocol = self.rng.choice((0x0021, 0x0057, 0xC021, 0x7E7D, self.rng.randrange(65536)))
        payload = self.rng.randbytes(length)
        octets = bytes(self.rng.randrange(1, 256) for _ in range(15)) if fill else b""
        entries = link_entries(protocol, payload, self.sequence, octets)
        self.sequence = (self.sequence + 1) % 65536
        for kind, word in entries[:cut]:
            self.write(kind, word, eof_out(protocol, payload, word) if kind == EOF else None)
        self.frames += cut is None
        return len(entries)

    def loss(self):
        self.write(LOSS, self.rng.randbytes(16))

    def reset(self, cycles):
        self.lines.append(f"r {cycles}")
        self.resets += 1

    def stall(self, percent):
        self.lines.append(f"s {percent}")

    def save(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def random_length(rng):
    draw = rng.random()
    if draw < 0.5:
        return rng.randint(4, 64)
    if draw < 0.85:
        return rng.randint(65, 1600)
    return rng.randint(1601, 9216)


def verilate(tag, rtl=RTL, depth_log2=9):
    work = BUILD / tag
    work.mkdir(parents=True, exist_ok=True)
    result = run([tool("verilator"), "--binary", "--timing", "-j", JOBS, "--timescale", "1ns/1ps", "-Wno-fatal",
                  "-Wno-lint", "-Wno-style", "--Mdir", work / "obj", "-o", "sim", "--top-module", "tb_rx_fcs16",
                  f"-GDEPTH_LOG2={depth_log2}", *sources(rtl)], work, 600)
    if result.returncode != 0:
        pytest.fail(f"verilator build failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return [work / "obj" / "sim"]


@pytest.fixture(scope="module")
def verilated():
    return verilate("verilator")


def simulate(command, stimulus, name, timeout=300):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    stimulus.save(work / "stimulus.txt")
    result = run([*command, f"+stimulus={work / 'stimulus.txt'}", f"+out={work / 'out.txt'}"], work, timeout)
    text = result.stdout + result.stderr
    (work / "sim.log").write_text(text)
    return result, text, work


def compare(stimulus, path, limit=5):
    seen = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{32}", fields[1]):
            return [f"out.txt line {number} is not an entry: {line!r}"]
        seen.append((int(fields[0]), int(fields[1], 16).to_bytes(16, "little")))
    errors = []
    if len(seen) != len(stimulus.expected):
        errors.append(f"{len(seen)} entries came out, {len(stimulus.expected)} went in")
    for index, (got, want) in enumerate(zip(seen, stimulus.expected)):
        if got != want and len(errors) < limit:
            errors.append(f"entry {index}: type {got[0]} {got[1].hex()} but type {want[0]} {want[1].hex()}")
    return errors


def verdict(command, stimulus, name, timeout=300):
    """Return the refused writes of a passing run, or the reasons for a failing one."""
    result, text, work = simulate(command, stimulus, name, timeout)
    match = PASS.search(text)
    if result.returncode != 0 or not match or "FAIL" in text:
        return None, [text[-4000:]]
    errors = compare(stimulus, work / "out.txt")
    if int(match[1]) != len(stimulus.expected):
        errors.append(f"the testbench wrote {match[1]} entries, the stimulus holds {len(stimulus.expected)}")
    return int(match[3]), errors


def check(command, stimulus, name, timeout=300):
    refused, errors = verdict(command, stimulus, name, timeout)
    assert not errors, "\n".join(errors)
    return refused


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_listed_and_random_lengths(verilated, seed):
    stimulus = Stimulus(seed)
    lengths = list(LISTED_LENGTHS) + [random_length(stimulus.rng) for _ in range(40)]
    stimulus.rng.shuffle(lengths)
    for length in lengths:
        stimulus.frame(length)
    assert sum(kind == CHECK for kind, _ in stimulus.expected) >= 17
    assert check(verilated, stimulus, f"lengths_{seed}") <= stimulus.resets


def test_every_length_to_300(verilated):
    stimulus = Stimulus(4)
    for length in range(4, 301):
        stimulus.frame(length)
    assert check(verilated, stimulus, "every_length") <= stimulus.resets


def test_fill_not_zero(verilated):
    stimulus = Stimulus(10)
    for length in [*range(4, 41), 9215, 9216]:
        stimulus.frame(length, fill=True)
        stimulus.frame(length)
    data = [word for kind, word in stimulus.expected if kind == DATA]
    assert sum(word[15] != 0 for word in data) >= 35
    assert check(verilated, stimulus, "fill") <= stimulus.resets


def test_loss_in_mid_frame(verilated):
    stimulus = Stimulus(5)
    for length, cut in ((100, 1), (100, 3), (9216, 40), (1100, 36), (33, 4), (4, 2)):
        stimulus.frame(64)
        stimulus.frame(length, cut)
        stimulus.loss()
        stimulus.frame(length)
    stimulus.loss()
    stimulus.frame(513)
    assert check(verilated, stimulus, "loss") <= stimulus.resets


def test_reset_in_mid_frame(verilated):
    stimulus = Stimulus(6)
    for length, cut, cycles in ((100, 1, 1), (100, 4, 5), (9216, 300, 3), (17, 2, 20)):
        stimulus.frame(31)
        stimulus.frame(length, cut)
        stimulus.reset(cycles)
        stimulus.frame(length)
    stimulus.reset(2)
    stimulus.loss()
    stimulus.frame(9)
    assert check(verilated, stimulus, "reset") <= stimulus.resets


# A 16-entry FIFO whose reader stalls fills up, so the unit must refuse writes before it would
# overrun the FIFO with the entries still inside it.
def test_full_fifo():
    sim = verilate("depth_16", depth_log2=4)
    stimulus = Stimulus(8)
    stimulus.frame(100)
    stimulus.stall(90)
    for length in (9216, 40, 4, 513):
        stimulus.frame(length)
    stimulus.stall(0)
    stimulus.frame(17)
    assert check(sim, stimulus, "full_fifo") > 100


# unknown values show in Icarus only
def test_four_state():
    work = BUILD / "icarus"
    work.mkdir(parents=True, exist_ok=True)
    image = work / "sim.vvp"
    result = run([tool("iverilog"), "-g2012", "-o", image, "-s", "tb_rx_fcs16", *sources(RTL)], work, 300)
    if result.returncode != 0:
        pytest.fail(f"iverilog build failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    stimulus = Stimulus(7)
    for length, cut, cycles in ((40, 2, 1), (600, 36, 4)):
        stimulus.frame(length)
        stimulus.frame(length, cut)
        stimulus.reset(cycles)
        stimulus.frame(length)
        stimulus.loss()
    check([tool("vvp"), "-n", image], stimulus, "four_state")


# a copy of the RTL with a wrong initial value must fail
def test_planted_fault_is_caught():
    copy = BUILD / "mutant" / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        if not (RTL / name).is_file():
            pytest.fail(f"{RTL / name} is missing")
        shutil.copy(RTL / name, copy / name)
    text = (RTL / "pos_rx_fcs16.sv").read_text()
    old = "push_octets(16'hFFFF, 64'h03FF, 4)"
    if text.count(old) != 1:
        pytest.fail(f"the initial value '{old}' is not found once in pos_rx_fcs16.sv")
    (copy / "pos_rx_fcs16.sv").write_text(text.replace(old, old.replace("FFFF", "FFFE")))
    stimulus = Stimulus(9)
    for length in LISTED_LENGTHS:
        stimulus.frame(length)
    refused, errors = verdict(verilate("mutant", rtl=copy), stimulus, "mutant")
    assert errors, "the testbench passed with the initial value 0xFFFE"
