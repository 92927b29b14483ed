import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
import warnings
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import pytest

# The scenarios start simulators and generators from a pool of threads. Under load, exec after
# vfork failed now and then with EFAULT on the interpreter's own path, so plain fork is used.
subprocess._USE_VFORK = False

ROOT = Path(__file__).resolve().parents[1]
TOOLS = ROOT / "tools"
CASES = ROOT / "tests" / "cases" / "top"
# POS_COVERAGE=1 builds the testbench with line coverage into a folder of its own, and each
# scenario writes its coverage.dat there
COVERAGE = os.environ.get("POS_COVERAGE") == "1"
BUILD = ROOT / "build" / ("tb_top_coverage" if COVERAGE else "tb_top")
POSMODEL = ROOT / "build" / "model" / "posmodel"
TOP = ROOT / "rtl" / "camelback_pos_top.sv"
YOSYS_ECP5 = Path("/usr/local/share/yosys/ecp5")
sys.path.insert(0, str(TOOLS))

from poslib.formats import LINE_FILLER, LINE_MARKER, read_frames, read_lineframes, read_words  # noqa: E402

LONG = os.environ.get("POS_LONG") == "1"
JOBS = os.environ.get("POS_TB_JOBS", "4")
TESTBENCH = [ROOT / "tb" / "top" / name for name in
             ("tb_clock.sv", "tb_source.sv", "tb_framer.sv", "tb_spi.sv", "tb_top.sv")]

WORD_PS = 1.0e6 / 75.0
LATENCY_LIMIT_NS = 2000.0
ABORT_LIMIT_NS = 1000.0
# words of a frame that may still be inside the ingress pipeline and link FIFO when the rx
# side is reset or loses its clock (lanes, deskew, decoder and FIFO, 160 ns, with margin)
INGRESS_REACH_PS = 30 * WORD_PS
# octets on the line that a tx reset may take with it: the credit window, the packer ring
# and the words issued while the reset crosses into the core
TX_RESET_REACH_OCTETS = 768 + 64 + 128
SOF_SIGNATURE = bytes.fromhex("D50FC639")
EOF_SIGNATURE = bytes.fromhex("B8472DD2")
# events that reset the tx domain alone: the SOFT_RESET bit and a loss of the tx PLL lock
TX_RESET_KINDS = ("soft_reset_tx", "tx_lock_loss")


# design and build

def design_files():
    """Source files of the design under test, the models first for their timescale."""
    override = os.environ.get("POS_TB_DUT")
    if override:
        return [Path(name) for name in override.split(os.pathsep)], []
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = [path for path in rtl if path.name == "pos_pkg.sv"]
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    return models + package + [path for path in rtl if path not in package], [YOSYS_ECP5 / "cells_sim.v"]


def require(tool):
    assert shutil.which(tool), f"{tool} is not installed"


def run(args, timeout, **options):
    return subprocess.run([str(arg) for arg in args], capture_output=True, text=True, timeout=timeout, **options)


@pytest.fixture(scope="session")
def simulator(request):
    require("verilator")
    sources, libraries = design_files()
    if not os.environ.get("POS_TB_DUT"):
        assert TOP.exists(), f"{TOP.relative_to(ROOT)} does not exist yet"
    missing = [str(path) for path in sources + libraries + TESTBENCH if not path.exists()]
    assert not missing, f"missing sources: {missing}"

    objects = BUILD / "obj"
    binary = objects / "Vtb_top"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", JOBS, "-Wno-fatal",
               "-DNO_INCLUDES", f"-I{YOSYS_ECP5}", "--top-module", "tb_top", "-Mdir", objects, "-o", "Vtb_top",
               *(["--coverage-line"] if COVERAGE else []),
               *sources, *[item for library in libraries for item in ("-v", library)], *TESTBENCH]
    digest = hashlib.sha256(" ".join(map(str, command)).encode())
    for path in sources + libraries + TESTBENCH:
        digest.update(path.read_bytes())
    stamp = BUILD / "obj.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary

    BUILD.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    started = time.monotonic()
    result = run(command, timeout=1800)
    elapsed = time.monotonic() - started
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and binary.exists(), \
        f"verilator build failed, see {BUILD / 'build.log'}\n{result.stderr[-4000:]}"
    stamp.write_text(digest.hexdigest())
    reporter = request.config.pluginmanager.get_plugin("terminalreporter")
    if reporter:
        reporter.write_line(f"top testbench built in {elapsed:.0f} s")
    return binary


@pytest.fixture(scope="session")
def posmodel():
    require("make")
    result = run(["make", "-C", ROOT / "model"], timeout=600)
    assert result.returncode == 0, f"make -C model failed\n{result.stdout}\n{result.stderr}"
    assert POSMODEL.is_file()
    return POSMODEL


# scenarios

@dataclass
class Scenario:
    name: str
    covers: str
    parts: list
    plusargs: dict = field(default_factory=dict)
    underruns: int = 0
    latency: bool = False
    abort_time: bool = False
    full_line: bool = False
    split_escape: bool = False
    retrain: bool = False
    after_stop: bool = False
    overflow: int = 0
    lane_fault: bool = False
    link_losses: int = -1
    limit_us: int = 600
    wall_s: int = 600
    xfail: str = ""
    controls: tuple = ()


CLOCKS = {"rx_ppm": 40, "ref_ppm": -60, "osc_ppm": 25, "skew_seed": 7, "skew_max_ps": 1666, "skew_step_ps": 333}
DRIFT = {"rx_ppm": 0, "rx_drift_ppm": 100, "rx_drift_us": 23, "ref_ppm": 0, "ref_drift_ppm": 100,
         "ref_drift_us": 17, "osc_ppm": 0, "osc_drift_ppm": 50, "osc_drift_us": 13, "skew_seed": 3,
         "skew_max_ps": 1666, "skew_step_ps": 333}

# The source uses only part of its allowance after stop, so that most frames behind an event
# wait for the link to retrain and show that traffic resumes.
AFTER_EVENT = {"allowance_words": 256}

# every counter, FILL and STATUS read at the end
ALL_COUNTERS = {"end_counters": "7ff"}

SCENARIOS = [
    Scenario("mixed", "requirement: frames bit-exact, no loss or underrun",
             ["--mix --count 24 --random-gap --gap 6 --seed 11"], dict(CLOCKS)),
    Scenario("shortest_b2b", "DR-9, DR-13, requirement: back-to-back shortest frames",
             ["--shortest-b2b --count 600 --seed 12"], dict(CLOCKS)),
    Scenario("all_escape", "DR-13, requirement: all-escape frames",
             ["--mix --all-escape --count 14 --seed 13"], dict(CLOCKS), full_line=True),
    Scenario("jumbo_cut_through", "DR-1, cut-through of jumbo frames",
             ["--jumbo --count 4 --seed 14"], dict(CLOCKS)),
    Scenario("backlog", "DR-1, DR-14: backlog behind slow all-escape traffic",
             ["--jumbo --all-escape --count 2 --seed 15", "--mix --count 30 --seed 16",
              "--shortest-b2b --count 200 --seed 17"], dict(CLOCKS), full_line=True),
    # Each short frame is the last of a backlog and shorter than the lead, so it starts only once it
    # counts as closed. Lengths of 321 to 360 octets gave a 10 to 12-octet gap before the writer
    # padded such a frame ahead of the scheduler.
    Scenario("backlog_last_frame", "DR-1: the last frame of an all-escape backlog, under the lead",
             ["--jumbo --all-escape --count 4 --seed 90", "--length 321 --all-escape --count 1 --gap 4000 --seed 91",
              "--jumbo --all-escape --count 4 --seed 92", "--length 340 --all-escape --count 1 --gap 4000 --seed 93",
              "--jumbo --all-escape --count 4 --seed 94", "--length 360 --all-escape --count 1 --gap 4000 --seed 95"],
             dict(CLOCKS), full_line=True),
    Scenario("dr14_isolated_then_backlog", "DR-14: isolated short frames flushed with fill flags, then a backlog",
             ["--length 20 --count 100 --gap 8 --seed 43", "--jumbo --all-escape --count 1 --seed 44",
              "--shortest-b2b --count 300 --seed 45"], dict(CLOCKS), full_line=True),
    Scenario("dr2_sequence_wrap", "DR-2: shortest frames across a sequence wrap and a dropped frame",
             ["--shortest-b2b --count 500 --seq-start 65300 --skip-seq 300 --seed 18"], dict(CLOCKS)),
    Scenario("dr3_pattern_13", "DR-3: 13-octet frames with one IDLE each behind an all-escape jumbo frame",
             ["--pattern-13 --count 500 --seed 19"], dict(CLOCKS), full_line=True),
    Scenario("dr4_idle_line", "DR-4, DR-1, requirement: 2 us first-octet latency on an idle line",
             ["--length 40 --count 4 --gap 120 --seed 20", "--length 1500 --count 4 --gap 120 --seed 21",
              "--length 9216 --count 1 --gap 120 --seed 22", "--mix --count 6 --gap 160 --seed 23"],
             dict(DRIFT), latency=True),
    Scenario("dr10_lead_floor", "DR-10: jumbo frames cut through at the lead floor, rx slow and tx fast",
             ["--jumbo --count 4 --seed 24"],
             {"rx_ppm": -100, "ref_ppm": 100, "osc_ppm": 50, "lead": 10, "skew_seed": 9, "skew_max_ps": 1666,
              "skew_step_ps": 333}),
    Scenario("link_crc_error", "requirement: a link CRC error gives an abort, never a damaged frame",
             ["--mix --count 10 --seed 25 --gap 4", "--length 2000 --count 3 --bad-check 1 --seed 26 --gap 4",
              "--length 700 --count 3 --bad-crc 1 --seed 27 --gap 4", "--mix --count 8 --seed 28"], dict(CLOCKS)),
    Scenario("decoder_loss", "DR-6: decoder loss, retraining without the host",
             ["--mix --count 10 --seed 29 --gap 4", "--mix --count 10 --bad-header 4 --seed 30 --gap 4",
              "--mix --count 10 --seed 31"], {**CLOCKS, **AFTER_EVENT}, retrain=True),
    Scenario("decoder_loss_core_ppm", "DR-4, DR-6: decoder_loss with the core oscillator at -10 ppm",
             ["--mix --count 10 --seed 29 --gap 4", "--mix --count 10 --bad-header 4 --seed 30 --gap 4",
              "--mix --count 10 --seed 31"], {**CLOCKS, **AFTER_EVENT, "osc_ppm": -10}, retrain=True),
    Scenario("idle_error", "DR-6: decoder loss on a corrupt IDLE word, retraining without the host",
             ["--mix --count 10 --seed 46 --gap 4", "file idle_error", "--mix --count 16 --seed 47 --gap 2"],
             {**CLOCKS, **AFTER_EVENT}),
    Scenario("rx_reset", "DR-5: rx reset alone in mid-traffic, then an SPI access and every counter",
             ["--mix --count 40 --gap 2 --seed 32"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "soft_reset": "rx", "soft_reset_at_ns": 4000},
             controls=("counters",)),
    Scenario("core_reset", "DR-5, DR-8: core reset alone in mid-frame, then an SPI access",
             ["--length 9216 --all-escape --protocol 7E21 --count 1 --seed 33 --gap 600",
              "--mix --count 12 --seed 34"],
             {**CLOCKS, **AFTER_EVENT, "soft_reset": "core", "soft_reset_at_ns": 1500}, underruns=1,
             split_escape=True),
    Scenario("tx_reset", "DR-11, DR-15: tx reset alone in mid-traffic, then an SPI access and a backlog",
             ["--mix --count 20 --gap 2 --seed 35", "--jumbo --count 2 --seed 36", "--shortest-b2b --count 300"],
             {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 3000}, full_line=True),
    Scenario("board_reset", "reset of every domain by the reset pin in mid-traffic, then an SPI access",
             ["--mix --count 30 --gap 2 --seed 37"], {**CLOCKS, **AFTER_EVENT, "board_reset_at_ns": 9000}),
    Scenario("pulled_clock", "DR-5, DR-6: rx clock pulled mid-frame with runts, abort within 1 us, retraining",
             ["--length 3000 --count 2 --gap 200 --seed 38", "--mix --count 10 --seed 39"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "1:120:3:4000:3"}, abort_time=True),
    Scenario("dr5_pulls", "DR-5, DR-6: one pull with runts each between frames and at SOF, DATA, CHECK and EOF",
             ["--length 600 --count 12 --gap 300 --seed 48"],
             {**CLOCKS, "pull0": "at2000:3000:2", "pull1": "2:0:2:3000:3", "pull2": "4:10:5:3000:2",
              "pull3": "6:33:4:3000:3", "pull4": "8:40:1:3000:2"}, abort_time=True, limit_us=1200),
    Scenario("late_rx_clock", "DR-6: forwarded clock that starts after configuration",
             ["--mix --count 10 --seed 40"], {**CLOCKS, "rx_start_ns": 30000}),
    Scenario("stop_force", "STOP_FORCE holds stop while set, traffic whole",
             ["--mix --count 40 --gap 20 --seed 60"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "write0": "10000:02:00000003", "write1": "40000:02:00000001"},
             controls=("stop_force", "counters")),
    Scenario("scramble_change", "SCRAMBLE cleared and set in mid-traffic, each at a line word boundary within 1 us",
             ["--mix --count 60 --gap 4 --seed 61"],
             {**CLOCKS, **ALL_COUNTERS, "write0": "8000:02:00000000", "write1": "22000:02:00000001"},
             controls=("scramble", "counters")),
    Scenario("tx_retrain_frame", "TX_RETRAIN cuts the frame on the line, frames behind it wait and arrive whole",
             ["--length 9216 --all-escape --count 1 --seed 62", "--mix --count 20 --seed 63"],
             {**CLOCKS, **ALL_COUNTERS, "tx_retrain_at_ns": 1000}, controls=("retrain_cut", "counters")),
    Scenario("thresholds_low", "STOP_LEVEL and RELEASE_LEVEL below their defaults, no loss",
             ["--jumbo --all-escape --count 8 --seed 64", "--mix --count 10 --seed 65"],
             {**CLOCKS, **ALL_COUNTERS, "stop_level": 1024, "release_level": 256, "allowance_words": 512},
             controls=("thresholds", "counters")),
    Scenario("thresholds_limits", "STOP_LEVEL 0 and RELEASE_LEVEL 1 written in mid-traffic, applied within 1 us",
             ["--jumbo --all-escape --count 6 --seed 66", "--mix --count 20 --seed 67"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "write0": "20000:05:00000000", "write1": "27000:06:00000001"},
             controls=("thresholds", "counters")),
    Scenario("thresholds_inverted", "STOP_LEVEL 256 below RELEASE_LEVEL 1,024: stop asserted exactly while the "
             "fill is above STOP_LEVEL, no loss",
             ["--jumbo --all-escape --count 8 --seed 64", "--mix --count 10 --seed 65"],
             {**CLOCKS, **ALL_COUNTERS, "stop_level": 256, "release_level": 1024, "allowance_words": 512},
             controls=("thresholds", "counters")),
    Scenario("counters_clear", "every counter cleared by a write in a quiet gap, then counting again",
             ["--mix --count 12 --gap 4 --bad-crc 3 --skip-seq 6 --seed 68", "--length 200 --count 1 --gap 7000 --seed 69",
              "--length 1000 --count 4 --gap 4 --bad-check 1 --seed 70", "--mix --count 10 --gap 4 --skip-seq 2 --seed 81"],
             {**CLOCKS, **ALL_COUNTERS, "tx_retrain_at_ns": 80000,
              **{f"write{index}": f"{22000 + 5200 * index}:{0x10 + index:02x}:00000000" for index in range(10)}},
             controls=("counters",)),
    Scenario("counters_events", "every counter after link CRC errors, a sequence drop, a pulled clock, a tx reset "
                                "and a tx retrain",
             ["--mix --count 8 --gap 4 --seed 71", "--length 1000 --count 4 --gap 4 --bad-check 1 --bad-crc 2 "
              "--skip-seq 3 --seed 72", "--length 3000 --count 2 --gap 200 --seed 73",
              "--mix --count 16 --gap 300 --seed 74", "--mix --count 6 --gap 4 --seed 75"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "pull0": "13:120:3:4000:3", "soft_reset": "tx",
              "soft_reset_at_ns": 190000, "tx_retrain_at_ns": 240000},
             controls=("counters",)),
    Scenario("tx_reset_escape_backlog", "tx reset alone inside an all-escape jumbo frame with a backlog behind it",
             ["--jumbo --all-escape --count 6 --gap 40 --seed 83", "--mix --count 8 --gap 4 --seed 84"],
             {**CLOCKS, **ALL_COUNTERS, "soft_reset": "tx", "soft_reset_at_ns": 20000}, controls=("counters",)),
    Scenario("spi_reset_edges", "board resets inside SPI transactions: writes and reads across the edge ignored",
             ["--mix --count 30 --gap 2 --seed 75"], {**CLOCKS, **AFTER_EVENT, "spi_reset_at_ns": 6000}),
    Scenario("core_reset_lead", "LEAD written while the core alone is in reset, the first frame after it uses it",
             ["--mix --count 10 --gap 4 --seed 76", "--length 100 --count 1 --gap 3000 --seed 79",
              "--length 9216 --count 2 --gap 300 --seed 77", "--mix --count 6 --seed 78"],
             {**CLOCKS, **AFTER_EVENT, "soft_reset": "core", "soft_reset_at_ns": 9000,
              "soft_reset_write": "04:0000012c"}, controls=("lead_after_reset",)),
    Scenario("tx_reset_scramble", "SCRAMBLE cleared while tx alone is in reset, the line is plain after training",
             ["--mix --count 60 --gap 30 --seed 80"],
             {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 3000, "soft_reset_write": "02:00000000",
              "write0": "60000:02:00000001"}, controls=("scramble",)),
]

# credit loop, read path and fill rule
WORST_LEAD_CLOCKS = {"rx_ppm": -100, "ref_ppm": 100, "osc_ppm": -50, "skew_seed": 9, "skew_max_ps": 1666,
                     "skew_step_ps": 333}

SCENARIOS += [
    Scenario("lead_default_plain_jumbo", "DR-17: unescaped jumbo frames cut through at the default lead on an "
             "idle line, rx slow, tx fast and core slow",
             ["--length 9216 --escape-share 0 --protocol 0021 --count 2 --gap 1500 --seed 90"],
             dict(WORST_LEAD_CLOCKS), latency=True),
    Scenario("lead_floor_plain_4000", "DR-17: unescaped 4,000-octet frames cut through at the lead floor on an "
             "idle line, rx slow, tx fast and core slow",
             ["--length 4000 --escape-share 0 --protocol 0021 --count 3 --gap 800 --seed 91"],
             {**WORST_LEAD_CLOCKS, "lead": 10}, latency=True),
    Scenario("abort_closed_escaped", "DR-18: clock pulled at the EOF of a 432-octet all-escape frame on an idle "
             "line, abort on the line within 1 us",
             ["--length 432 --all-escape --protocol 0021 --count 1 --gap 200 --seed 92", "--mix --count 10 --seed 93"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "0:28:0:4000:0"}, abort_time=True),
    Scenario("abort_closed_plain", "DR-18: clock pulled at the EOF of a 432-octet unescaped frame on an idle "
             "line, abort on the line within 1 us",
             ["--length 432 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 94",
              "--mix --count 10 --seed 95"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "0:28:0:4000:0"}, abort_time=True),
]

# A tx reset at 16 instants 78 ns apart, which together span most of the issue of one 1,500-octet
# frame in a backlog, so that the reset meets the packer with many residual lengths.
TX_RESET_BACKLOG_PARTS = ["--jumbo --all-escape --count 2 --seed 96", "--length 1500 --count 24 --seed 97"]
SCENARIOS += [
    Scenario(f"tx_reset_instant_{index:02d}", "DR-19: tx reset alone in a backlog of 1,500-octet frames, "
             f"instant {index} of 16, waiting frames sent within 50 us",
             TX_RESET_BACKLOG_PARTS,
             {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 36000 + 78 * index}, limit_us=400,
             controls=("tx_resume",))
    for index in range(16)
]

# Tx resets alone at each phase of core_clk, in a backlog of 1,500-octet frames that each tx reset
# renews. SOFT_RESET writes 40,020 ns apart move the register clock edge that sets the bit by one
# register cycle each, 8.9 ns of the core period, and lock losses step by 1 ns.
TX_PHASE_PARTS = ["--jumbo --all-escape --count 1 --seed 272", "--length 1500 --count 220 --gap 80 --seed 273"]
SCENARIOS += [
    Scenario("tx_reset_phase_soft", "DR-15, DR-19: SOFT_RESET.TX written 10 times in a backlog, at the five "
             "phases of the register clock against core_clk; stored frames sent after training, C 0 when quiet",
             TX_PHASE_PARTS, {**CLOCKS, "tx_reset_repeat": 10, "tx_reset_first_ns": 20000,
                              "tx_reset_period_ns": 40020}, limit_us=900, controls=("tx_resume", "tx_reset_phases")),
    Scenario("tx_reset_phase_lock", "DR-15, DR-19: tx PLL lock lost 12 times for 4 us in a backlog, each 1 ns "
             "later in the core_clk period; stored frames sent after training, C 0 when quiet",
             TX_PHASE_PARTS, {**CLOCKS, "tx_lock_loss_repeat": 12, "tx_lock_loss_first_ns": 20000,
                              "tx_lock_loss_period_ns": 40000, "tx_lock_loss_ns": 4000}, limit_us=900,
             controls=("tx_resume", "tx_reset_phases")),
    Scenario("tx_reset_illegal_state", "DR-15: a tx reset in a backlog whose stop leaves the scheduler's one-hot "
             "tx_state at zero (injected); it must run the whole tx reset sequence and send the stored frames",
             TX_RESET_BACKLOG_PARTS, {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 36000,
                                      "inject_tx_state": None}, limit_us=300, controls=("tx_resume",)),
]

SCENARIOS += [
    Scenario("tx_reset_lengths_backlog", "DR-20, DR-23: backlog of unescaped 156-, 36-, 300- and 1,500-octet "
             "frames held by a 100 us tx reset, sent at full line rate",
             ["--length 156 --escape-share 0 --protocol 0021 --count 150 --seed 98",
              "--length 36 --escape-share 0 --protocol 0021 --count 200 --seed 99",
              "--length 300 --escape-share 0 --protocol 0021 --count 60 --seed 100",
              "--length 1500 --escape-share 0 --protocol 0021 --count 12 --seed 101"],
             {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 1000, "soft_reset_ns": 100000},
             full_line=True),
    Scenario("abort_under_lead", "DR-18, DR-21: clock pulled inside an unescaped jumbo frame a few words before "
             "the default lead is stored, abort on the line within 1 us",
             ["--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 104",
              "--mix --count 10 --seed 105"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "0:50:3:4000:0"}, abort_time=True),
    Scenario("lead_60_pull", "DR-21: LEAD 60, clock pulled inside an unescaped jumbo frame on an idle line, "
             "abort on the line within 1 us",
             ["--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 102",
              "--mix --count 10 --seed 103"],
             {**CLOCKS, **AFTER_EVENT, "lead": 60, "pull0": "0:300:3:4000:0"}, abort_time=True),
    Scenario("cut_behind_frame", "DR-18: clock pulled inside a 3,000-octet frame queued behind an all-escape "
             "jumbo frame, so that the abort at once waits for the frame ahead and then for credit",
             ["--jumbo --all-escape --count 1 --seed 106", "--length 3000 --escape-share 0 --protocol 0021 --count 1 "
              "--gap 200 --seed 107", "--mix --count 10 --seed 108"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "1:120:3:4000:0"}, controls=("cut_behind",)),
    Scenario("tx_reset_escape_short", "DR-23: back-to-back 40-octet all-escape frames held by a 40 us tx reset, "
             "sent at full line rate",
             ["--length 40 --all-escape --count 300 --seed 104", "--mix --all-escape --count 12 --seed 105"],
             {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 1000, "soft_reset_ns": 40000},
             full_line=True),
]

# The ingress pipeline holds 5 or 6 link words, so pulls in the 6th to 8th word of a frame leave
# its SOF in the link FIFO with no payload, or with a first DATA word, behind it. A frame without
# payload is closed with the zero fill of a stored abort.
SCENARIOS += [
    Scenario("pull_first_data_word", "DR-5: clock pulled while the first DATA word of a frame is in the "
             "ingress pipeline, the frame goes out as its header, the zero fill and the abort within 1 us",
             ["--length 600 --count 10 --gap 300 --seed 106", "--mix --count 10 --seed 107"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "2:5:3:3000:2", "pull1": "4:6:3:3000:2", "pull2": "6:7:3:3000:2"},
             abort_time=True, limit_us=1200, controls=("zero_fill",)),
]

# Link errors in the EOF word of a short frame (SOF, one DATA word, EOF) on an idle line with the
# buffer empty, one length from 4 to 16 octets each, the signature and the complement in turn. Each
# short frame waits 300 + k IDLE words behind three 100-octet frames, so that the tries meet the
# core clock at phases 2.2 ns apart on top of the drift, and the source sends nothing more until
# the link has trained again, because frames in its allowance would only be lost to the retraining.
EOF_LOSS_LENGTHS = range(4, 17)
EOF_LOSS_PARTS = [part for index, length in enumerate(EOF_LOSS_LENGTHS) for part in (
    f"--length 100 --count 3 --gap {300 + index} --seed {500 + 2 * index}",
    f"--length {length} --count 1 --bad-eof-{'complement' if index % 2 else 'signature'} 0 "
    f"--eof-bit {7 * index % 32} --gap 300 --seed {501 + 2 * index}")]
EOF_LOSS_PARTS.append("--length 100 --count 3 --gap 300 --seed 530")
SCENARIOS += [
    Scenario("eof_loss_short_frames", "requirement: a short frame on an idle line whose EOF word is a link error "
             "ends on the line with the abort within 1 us, ABORTS_SENT and LINK_LOSSES count it, the link retrains",
             EOF_LOSS_PARTS, {**DRIFT, **ALL_COUNTERS, "allowance_words": 0}, limit_us=3000,
             controls=("eof_loss",)),
]

# Requests that meet on one register or resource (interface manual, Behaviour where requests meet).
# Writes are timed from the start of traffic and take effect 5 us later, at their 40th edge.
SCENARIOS += [
    Scenario("lead_during_frame", "LEAD written while a frame waits for its lead (20, stored as 36) and while "
             "one is being sent (240): each frame keeps the lead of its prefix read",
             ["--length 100 --escape-share 0 --protocol 0021 --count 1 --gap 600 --seed 110",
              "--length 4000 --escape-share 0 --protocol 0021 --count 3 --gap 600 --seed 111"],
             {**CLOCKS, "lead": 200, "write0": "5500:04:00000014", "write1": "18500:04:000000f0"},
             controls=("lead_changes",)),
    Scenario("stop_force_over_fill", "STOP_FORCE cleared while the fill holds stop, then while an RX_RETRAIN "
             "holds it: stop stays until the fill is below RELEASE_LEVEL and until the link has trained",
             ["--length 9216 --all-escape --protocol 0021 --count 3 --seed 120", "--mix --count 40 --gap 60 --seed 121"],
             {**CLOCKS, **AFTER_EVENT, "stop_level": 512, "release_level": 128, "write0": "11000:02:00000003",
              "write1": "17000:02:00000001", "write2": "60000:02:00000003", "write3": "66000:02:00000007",
              "write4": "72000:02:00000001"},
             controls=("stop_held",)),
    Scenario("tx_retrain_in_training", "TX_RETRAIN written again 6 us into the training of the first: at least "
             "1,024 training words follow it, TX_TRAININGS counts one",
             ["--mix --count 20 --gap 30 --seed 150"],
             {**CLOCKS, **ALL_COUNTERS, "write0": "3000:02:00000009", "write1": "9000:02:00000009"},
             controls=("retrain_in_training", "counters")),
    Scenario("tx_retrain_in_reset", "TX_RETRAIN written while tx alone is in reset is dropped, one training after "
             "the release",
             ["--mix --count 20 --gap 30 --seed 140"],
             {**CLOCKS, **ALL_COUNTERS, "soft_reset": "tx", "soft_reset_at_ns": 3000,
              "soft_reset_write": "02:00000009"},
             controls=("tx_retrain_dropped", "counters")),
    Scenario("rx_retrain", "RX_RETRAIN inside a jumbo frame: the frame ends with an abort, the link retrains, "
             "LINK_LOSSES counts one",
             ["--length 100 --escape-share 0 --protocol 0021 --count 1 --gap 500 --seed 160",
              "--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 100 --seed 161",
              "--mix --count 10 --seed 162"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "write0": "6000:02:00000005"},
             controls=("rx_retrain",)),
    Scenario("rx_retrain_in_restart", "RX_RETRAIN written while the core alone is in reset and while the rx clock "
             "is pulled: both dropped, one retraining each",
             ["--mix --count 40 --gap 100 --seed 130"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "soft_reset": "core", "soft_reset_at_ns": 3000,
              "soft_reset_write": "02:00000005", "pull0": "at200000:12000:2", "write0": "201000:02:00000005",
              "write1": "207800:02:00000005"},
             controls=("rx_retrain_dropped",), limit_us=800),
    Scenario("control_combined", "one CONTROL write sets STOP_FORCE, clears SCRAMBLE and requests TX_RETRAIN, a "
             "second clears STOP_FORCE, sets SCRAMBLE and requests RX_RETRAIN: each part acts",
             ["--length 100 --escape-share 0 --protocol 0021 --count 1 --gap 1000 --seed 171",
              "--mix --count 30 --gap 40 --seed 170"],
             {**CLOCKS, **ALL_COUNTERS, "allowance_words": 256, "write0": "3000:02:0000000a",
              "write1": "19000:02:00000005"},
             controls=("combined", "stop_force", "scramble")),
]

LONG_SCENARIOS = [
    Scenario("long_backlog", "DR-1: full-length backlog of shortest, unescaped jumbo and all-escape frames",
             ["--jumbo --all-escape --count 12 --seed 50", "--shortest-b2b --count 20000 --seed 51",
              "--jumbo --count 40 --seed 52", "--mix --all-escape --count 200 --seed 53"],
             dict(CLOCKS), full_line=True, latency=True, limit_us=6000, wall_s=7200),
    Scenario("long_after_stop", "requirement: the source spends its 64 KiB after stop",
             ["--after-stop --mix --all-escape --seed 54"], dict(CLOCKS), full_line=True, after_stop=True,
             latency=True, limit_us=8000, wall_s=7200),
    Scenario("long_dr5_pulls", "DR-5, DR-6: pulls with runts between frames, at SOF, behind SOF, at DATA, CHECK, "
                               "last DATA and EOF, and right after EOF",
             ["--length 1000 --count 18 --gap 300 --seed 55"],
             {**CLOCKS, "pull0": "at2000:3000:2", "pull1": "2:0:2:3000:2", "pull2": "4:6:3:3000:3",
              "pull3": "6:10:5:3000:3", "pull4": "8:33:4:3000:2", "pull5": "10:64:1:3000:3",
              "pull6": "12:65:6:3000:2", "pull7": "14:66:0:50000:3"},
             abort_time=True, limit_us=2000, wall_s=7200),
]

# Full-length rates. Each kind of traffic runs as a backlog, kept up by an all-escape jumbo frame
# every few frames where the kind alone would let the line catch up, and ends with frames on an
# idle line for the first-octet latency.
LONG_SCENARIOS += [
    Scenario("long_all_escape", "DR-1, DR-13, requirement: all-escape frames at full line rate",
             ["--mix --all-escape --count 6000 --seed 60", "--mix --all-escape --count 40 --gap 1500 --seed 61"],
             dict(CLOCKS), full_line=True, latency=True, limit_us=30000, wall_s=7200),
    Scenario("long_shortest", "DR-1, DR-2, DR-9, requirement: back-to-back shortest frames at full line rate",
             ["--shortest-b2b --count 70000 --backlog-every 250 --seed 62", "--length 4 --count 40 --gap 300 --seed 63"],
             dict(CLOCKS), full_line=True, latency=True, limit_us=15000, wall_s=7200),
    Scenario("long_jumbo", "DR-1, DR-12: jumbo frames at full line rate",
             ["--jumbo --count 1200 --backlog-every 20 --seed 64", "--jumbo --count 10 --gap 1200 --seed 65"],
             dict(CLOCKS), full_line=True, latency=True, limit_us=25000, wall_s=7200),
    Scenario("long_mixed", "DR-1, DR-3: mixed traffic at full line rate",
             ["--mix --count 12000 --backlog-every 40 --seed 66", "--mix --count 100 --gap 1200 --seed 67"],
             dict(CLOCKS), full_line=True, latency=True, limit_us=35000, wall_s=7200),
]


# Abort sweep. A pull cuts the frame whose EOF had not reached the link FIFO at the last regular rx
# edge, so these cuts span a jumbo frame cut before its lead is stored, just after it and cut
# through, and a 696-octet frame, just short of the default lead, up to and right after its EOF
# (word 47). The lead is stored at link word 45 (LEAD 60: 61), and 5 or 6 words are still in the
# ingress pipeline at a pull, so words 50 and 51 (LEAD 60: 66 and 67) fall on either side of a
# start on the lead a few words before the halt.
SWEEP_JUMBO_PARTS = ["--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 102",
                     "--mix --count 10 --seed 103"]
SWEEP_696_PARTS = ["--length 696 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 94",
                   "--mix --count 10 --seed 95"]
SWEEP_CUTS = ([("jumbo", lead, word, 3) for lead in (44, 60) for word in range(40, 63)] +
              [("jumbo", 60, word, 3) for word in range(63, 69)] +
              [("696", lead, word, 0) for lead in (44, 60) for word in range(40, 48)])
SWEEP_IN_CI = {("jumbo", 44, 43), ("jumbo", 44, 44), ("jumbo", 44, 51), ("jumbo", 60, 62), ("jumbo", 60, 67),
               ("696", 44, 44), ("696", 44, 47)}


def sweep_scenario(kind, lead, word, bit):
    frame = "an unescaped jumbo frame" if kind == "jumbo" else "an unescaped 696-octet frame"
    plusargs = {**CLOCKS, **AFTER_EVENT, "pull0": f"0:{word}:{bit}:4000:0"}
    if lead != 44:
        plusargs["lead"] = lead
    return Scenario(f"abort_sweep_{kind}_lead{lead}_word{word}",
                    f"DR-18, DR-21, DR-29: LEAD {lead}, {frame} on an idle line cut at link word {word}, abort within "
                    "1 us, flags after it, retraining",
                    SWEEP_JUMBO_PARTS if kind == "jumbo" else SWEEP_696_PARTS, plusargs, abort_time=True,
                    controls=("cut_abort",))


SWEEP = {(kind, lead, word): sweep_scenario(kind, lead, word, bit) for kind, lead, word, bit in SWEEP_CUTS}
SCENARIOS += [scenario for cut, scenario in SWEEP.items() if cut in SWEEP_IN_CI]
LONG_SCENARIOS += [scenario for cut, scenario in SWEEP.items() if cut not in SWEEP_IN_CI]

# Training words as payload with the scrambler off: the training cycle of today's egress link, and
# the words the de-stuffer takes for training, which follow the egress link framing when it changes.
SCENARIOS += [
    Scenario(f"training_payload_{name}", "egress link framing: payload equal to a training word, scrambler "
             "off, every frame whole and no retrain",
             [f"payload {name} --count 12 --gap 4 --seed {seed}", "--mix --count 10 --gap 2 --seed 121"],
             {**CLOCKS, "no_scramble": None}, controls=("no_retrain",), limit_us=400)
    for name, seed in (("old", 122), ("destuffer", 123))
]


# A cut frame behind a whole frame: a 720-octet frame (LEAD 60: 1,000 octets) that starts on its
# lead, or a 696-octet frame just short of the default lead that starts once it is closed, and the
# frame behind it, back to back, cut with its SOF as the last stored word. The frame ahead goes out
# whole, and the cut frame is closed in the buffer within 1 us and ends with its abort right behind
# it.
SCENARIOS += [
    Scenario(f"cut_behind_{length}_lead{lead}", f"DR-31: LEAD {lead}, the frame behind a whole "
             f"{length}-octet frame is closed within 1 us and its abort follows that frame on the line",
             [f"--length {length} --escape-share 0 --protocol 0021 --count 1 --seed {seed}",
              f"--length 1000 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed {seed + 1}",
              f"--mix --count 10 --seed {seed + 2}"],
             {**CLOCKS, **AFTER_EVENT, "lead": lead, "pull0": "1:7:3:4000:0"}, controls=("cut_behind",))
    for lead, length, seed in ((44, 720, 180), (60, 1000, 183), (44, 696, 193))
]

# A 600-octet frame stores 604 octets, so the frame behind it, back to back, starts at octet 12 of
# the same buffer word. Cut before any payload, its zero fill and abort mark fall into the next
# word, and it goes out as its header and the abort sequence behind the whole frame ahead.
SCENARIOS += [
    Scenario("cut_shared_first_word", "DR-33: a frame cut before its payload, whose header shares a "
             "buffer word with the frame ahead, goes out as its header and the abort behind that frame",
             ["--length 600 --escape-share 0 --protocol 0021 --count 1 --seed 186",
              "--length 600 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 187",
              "--mix --count 10 --seed 188"],
             {**CLOCKS, **AFTER_EVENT, "pull0": "1:7:3:4000:0"},
             controls=("cut_abort", "cut_behind", "shared_first_word")),
]

# A runt edge leaves the link FIFO's write pointer a lap ahead, so the core reads the previous lap
# before the clock monitor trips. The second jumbo frame is pulled at link word 517, where that lap
# starts at its own SOF or the EOF of the jumbo frame ahead, and a stale word closes it on a fault.
# Closed on that fault, the frame would go out up to its stored abort, which the line reaches later
# the higher the lead.
SCENARIOS += [
    Scenario(f"pull_stale_lap_lead{lead}", f"DR-30: LEAD {lead}, a runt edge makes the core read an "
             "earlier lap and a stale word closes the cut-through frame on a fault, abort within 1 us",
             ["--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 300 --seed 190",
              "--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 191",
              "--mix --count 10 --seed 192"],
             {**CLOCKS, **AFTER_EVENT, "lead": lead, "pull0": "1:517:3:4000:1", "pull_lap": None},
             abort_time=True, controls=("cut_abort", "stale_lap"))
    for lead in (44, 80)
]

# Short frames back to back on a line without backlog, whose last line word the packer must fill
# in the cycle after their last octets when the next frame follows a cycle later.
SWEEP_B2B_LENGTHS = range(20, 41)
SCENARIOS += [
    Scenario("b2b_36_octets", "DR-4: back-to-back 36-octet frames on a line without backlog, no underrun",
             ["--length 36 --count 2700 --seed 219", "--mix --count 20 --gap 4 --seed 220"], dict(CLOCKS)),
    Scenario("b2b_length_sweep", "DR-4: 200 back-to-back frames of each length from 20 to 40 octets, "
             "no underrun",
             [f"--length {length} --count 200 --seed {230 + length}" for length in SWEEP_B2B_LENGTHS] +
             ["--mix --count 20 --gap 4 --seed 229"], dict(CLOCKS)),
    Scenario("b2b_escape_sweep", "DR-51: 60 back-to-back all-escape frames of each length from 4 to 48 octets, "
             "no underrun",
             [f"--length {length} --all-escape --count 60 --seed {300 + length}" for length in range(4, 49)],
             dict(CLOCKS)),
]

# SOFT_RESET.RX set inside the second of two jumbo frames cuts it as a loss does, and its end runs
# the rx gearing restart. The access after the write that clears the bit starts as soon as the
# port can see chip select high, and the frames behind wait for the retrained link.
SCENARIOS += [
    Scenario("rx_reset_gearing", "DR-5: rx soft reset inside a frame, the gearing restart at its end, an SPI "
             "access right after it, no duplicate, reordered or damaged frame, traffic whole after retraining",
             ["--length 9216 --escape-share 0 --protocol 0021 --count 2 --gap 4 --seed 200",
              "--mix --count 20 --gap 2 --seed 201"],
             {**CLOCKS, **AFTER_EVENT, **ALL_COUNTERS, "soft_reset": "rx", "soft_reset_at_ns": 4000,
              "soft_reset_follow": None}, controls=("counters",)),
]

# Overflow and lane limits. Poll reads go on the SPI port in traffic, so these scenarios have no
# SPI events; the end read adds LINK_LOSSES, FILL and STATUS to the usual counters.
LIMIT_READS = {"poll_us": 10, "end_counters": "5FE"}

LIMIT_SCENARIOS = [
    Scenario("overflow", "overflow policy: a source that breaks its 64 KiB allowance after stop",
             ["--jumbo --all-escape --count 50 --seed 70", "--mix --count 12 --seed 71"],
             {**CLOCKS, **LIMIT_READS, "allowance_words": 14000, "poll_counters": "20"}, overflow=1,
             link_losses=0, limit_us=2000),
    Scenario("overflow_repeated", "overflow policy: a source that ignores stop, so the writer restarts and "
             "overflows again", ["--jumbo --all-escape --count 130 --seed 79", "--mix --count 12 --seed 80"],
             {**CLOCKS, **LIMIT_READS, "allowance_words": 1000000, "poll_counters": "20"}, overflow=2,
             link_losses=0, limit_us=3000),
    Scenario("skew_one_bit", "requirement: skew of exactly one bit time across the ingress link",
             ["--mix --count 24 --seed 72 --gap 2", "--shortest-b2b --count 200 --seed 73"],
             {"rx_ppm": 40, "ref_ppm": -60, "osc_ppm": 25, "skew_fixed_ps": 1666, "skew_fixed_mask": "AAAA",
              **LIMIT_READS}, link_losses=0),
    Scenario("skew_drift", "skew drifting in traffic at 100 ppm up to one bit across the ingress link",
             ["--mix --count 40 --seed 74 --gap 2", "--shortest-b2b --count 300 --seed 75"],
             {"rx_ppm": -100, "ref_ppm": 60, "osc_ppm": -25, "skew_fixed_ps": 1266, "skew_fixed_mask": "0F0F",
              "skew_drift_ps": 400, "skew_drift_us": 8, "skew_drift_mask": "0F0F", **LIMIT_READS}, link_losses=0),
    Scenario("lane_stuck", "one ingress lane held at 0 in traffic, retraining without the host",
             ["--mix --count 30 --seed 76 --gap 4", "--mix --count 30 --seed 77"],
             {**CLOCKS, **AFTER_EVENT, **LIMIT_READS, "poll_us": 20, "poll_counters": "80", "lane_fault": 5,
              "lane_fault_mode": "stuck0", "lane_fault_at_ns": 20000, "lane_fault_ns": 300000},
             lane_fault=True, limit_us=2000),
    Scenario("lane_stuck_in_frame", "one ingress lane held at 1 inside a jumbo frame: aborts, never a good FCS "
             "over damage", ["--jumbo --count 12 --seed 81", "--mix --count 20 --seed 82"],
             {**CLOCKS, **AFTER_EVENT, **LIMIT_READS, "poll_us": 20, "poll_counters": "80", "lane_fault": 9,
              "lane_fault_mode": "stuck1", "lane_fault_at_ns": 20000, "lane_fault_ns": 100000,
              "lane_fault_in_frame": None}, lane_fault=True, limit_us=2000),
    Scenario("lane_noise_power_on", "one ingress lane of pure noise from power-on, training without the host",
             ["--mix --count 20 --seed 78 --gap 2"],
             {**CLOCKS, **LIMIT_READS, "poll_counters": "80", "lane_fault": 11, "lane_fault_mode": "noise",
              "lane_fault_at_ns": 0, "lane_fault_ns": 400000, "lane_fault_power_on": None, "ready_limit_us": 1500},
             lane_fault=True, link_losses=0, limit_us=2500),
]


# traffic

def make_traffic(scenario, folder, posmodel):
    """Generate the link and frame files from the scenario's parts and the model's line frames."""
    link_lines, frame_lines = [], []
    sequence = 0
    for number, part in enumerate(scenario.parts):
        prefix = folder / f"part{number}"
        if part.startswith("file "):
            source = CASES / part.split()[1]
            shutil.copy(source.with_suffix(".link"), prefix.with_suffix(".link"))
            shutil.copy(source.with_suffix(".frames"), prefix.with_suffix(".frames"))
        elif part.startswith("payload "):
            pattern_part(prefix, part, sequence)
        elif part.startswith("escaped-fcs16 "):
            escaped_fcs16_part(prefix, part, sequence)
        elif part.startswith("length-sweep "):
            length_sweep_part(prefix, part, sequence)
        elif part.startswith("nonzero-fill "):
            nonzero_fill_part(prefix, part, sequence)
        elif part.startswith("shared-word-fcs16 "):
            shared_word_part(prefix, part, sequence)
        elif part.startswith("short-escaped-fcs16 "):
            short_escaped_fcs16_part(prefix, part, sequence)
        elif part.startswith("shared-word-pairs "):
            shared_word_pairs_part(prefix, part, sequence)
        elif part.startswith("escape-groups "):
            escape_groups_part(prefix, part, sequence)
        elif part.startswith("shared-end-backlogs "):
            assert number == 0, "shared-end-backlogs is timed from the start of traffic and must be the first part"
            shared_end_part(prefix, part, sequence)
        else:
            args = part.split()
            if "--seq-start" not in args:
                args += ["--seq-start", str(sequence)]
            result = run([sys.executable, TOOLS / "linkgen.py", prefix, *args], timeout=600)
            assert result.returncode == 0, f"linkgen {part} failed\n{result.stderr}"
        link_text = prefix.with_suffix(".link").read_text()
        link_lines.append(link_text)
        frame_lines.append(prefix.with_suffix(".frames").read_text())
        if last_sequence(link_text) >= 0:
            sequence = (last_sequence(link_text) + 1) % 65536

    traffic = folder / "traffic"
    traffic.with_suffix(".link").write_text("".join(link_lines))
    traffic.with_suffix(".frames").write_text("".join(frame_lines))
    result = run([posmodel, "frames", traffic.with_suffix(".frames"), "-o", traffic.with_suffix(".lineframes")],
                 timeout=600)
    assert result.returncode == 0, f"posmodel failed\n{result.stderr}"
    if uses_fcs16(scenario):
        mode_lineframes(traffic, posmodel)
    return traffic


def training_patterns():
    from poslib import formats
    return {"old": [b"\x2b" * 16 + b"\x35" * 48],
            "destuffer": [formats.LINE_MARKER, formats.LINE_FILLER]}


def pattern_part(prefix, part, sequence):
    """Frames whose payload holds each word of a pattern at all 16 octet offsets of a line word.
    Copies are one filler octet apart, so that however the frame falls on the line, one copy of
    every word starts on a word boundary."""
    import linkgen

    fields = part.split()
    options = dict(zip(fields[2::2], map(int, fields[3::2])))
    patterns = training_patterns()
    assert fields[1] in patterns and set(options) == {"--count", "--gap", "--seed"}, f"cannot read part '{part}'"
    rng = random.Random(options["--seed"])
    entries = []
    for _ in range(options["--count"]):
        payload = linkgen.random_payload(rng, rng.randint(4, 40), 0.0)
        for block in patterns[fields[1]]:
            payload += b"".join(block + b"\x00" for _ in range(16))
        payload += linkgen.random_payload(rng, rng.randint(4, 40), 0.0)
        entries.append(linkgen.Entry(linkgen.Frame(0x0021, payload), options["--gap"]))
    link = linkgen.build(entries, sequence)
    command = f"test_top.py {part}"
    linkgen.write_link(prefix.with_suffix(".link"), link, command)
    linkgen.write_frames(prefix.with_suffix(".frames"), link, command)


def last_sequence(link_text):
    sequence = -1
    for line in link_text.splitlines():
        if len(line) == 32 and bytes.fromhex(line[:8]) == SOF_SIGNATURE:
            sequence = int(line[16:20], 16)
    return sequence


def eof_error(word):
    """The decoder takes an EOF word whose signature or complement is wrong as a link error."""
    complement = (int.from_bytes(word[8:12], "big") ^ 0xFFFFFFFF).to_bytes(4, "big")
    return word[:4] != EOF_SIGNATURE or word[12:16] != complement


def parse_link(path):
    """Frames of a *.link file split as the source splits them, with protocol and payload."""
    frames = []
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#") or text.startswith("idle "):
            continue
        words.append(bytes.fromhex(text))
    index = 0
    while index < len(words):
        word = words[index]
        length = int.from_bytes(word[4:6], "big")
        if word[:4] != SOF_SIGNATURE or not 4 <= length <= 9216:
            index += 1
            continue
        data = -(-length // 16)
        count = 2 + data + (data - 1) // 32
        body = [w for offset, w in enumerate(words[index + 1:index + count - 1]) if offset % 33 != 32]
        eof = words[index + count - 1] if index + count - 1 < len(words) else bytes(16)
        frames.append({"protocol": int.from_bytes(word[6:8], "big"), "sequence": int.from_bytes(word[8:10], "big"),
                       "payload": b"".join(body)[:length], "words": count, "eof_error": eof_error(eof)})
        index += count
    return frames


# simulation outputs

def read_source_log(path):
    log = {"frames": {}, "stops": [], "pulls": [], "raws": [], "lanes": [], "done": None}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        if kind == "sof":
            ordinal, sequence, words, time_ps, stopped = map(int, values)
            log["frames"][ordinal] = {"sequence": sequence, "words": words, "sof": time_ps, "eof": None,
                                      "cut": None, "stopped": stopped}
        elif kind == "eof":
            log["frames"][int(values[0])]["eof"] = int(values[1])
        elif kind == "cut":
            log["frames"][int(values[0])]["cut"] = int(values[2])
        elif kind == "stop":
            log["stops"].append((int(values[1]), int(values[0])))
        elif kind == "pull":
            index, last_edge, start, end, runts = map(int, values)
            log["pulls"].append({"last_edge": last_edge, "start": start, "end": end, "runts": runts})
        elif kind == "done":
            log["done"] = int(values[0])
        elif kind == "fatal":
            raise AssertionError(f"source: {line}")
        elif kind == "raw":
            log["raws"].append(int(values[1]))
        elif kind == "lane":
            lane, mode, start, end, power_on = values
            log["lanes"].append({"lane": int(lane), "mode": mode, "start": int(start), "end": int(end),
                                 "power_on": power_on == "1"})
        elif kind != "skew":
            raise AssertionError(f"unparsed source log line: {line}")
    return log


def read_result(path):
    result = {"checks": [], "events": [], "registers": {}, "end": None, "traffic": None, "cuts": [], "laps": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "check":
            result["checks"].append((fields[1], fields[2], " ".join(fields[3:])))
        elif fields[0] == "event":
            result["events"].append((fields[1], int(fields[2]), int(fields[3])))
        elif fields[0] == "reg":
            result["registers"][(fields[1], fields[2])] = int(fields[3], 16 if fields[3].startswith("0x") else 10)
        elif fields[0] == "end":
            result["end"] = fields[1]
        elif fields[0] == "traffic":
            result["traffic"] = int(fields[1])
        elif fields[0] == "cut":
            result["cuts"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "lap":
            result["laps"].append(int(fields[1]))
    return result


def descrambled_stream(words_path, scramble=True, switches=()):
    raw = b"".join(read_words(words_path))
    if switches:
        return raw, switched_stream(raw, switches, scramble)
    if not scramble:
        return raw, raw
    value = int.from_bytes(raw, "big")
    return raw, (value ^ (value >> 43)).to_bytes(len(raw), "big")


@dataclass
class LineFrame:
    state: str
    escaped: bytes
    start: int
    end: int
    start_ps: int = 0
    end_ps: int = 0


def locate(lineframes, stream, times):
    """Octet positions of the de-stuffer's frames in the descrambled line stream."""
    located = []
    position = 0
    for state, escaped in lineframes:
        found = stream.find(b"\x7e" + escaped, position)
        assert found >= 0, f"cannot find a {state} frame of {len(escaped)} octets in the line stream"
        start = found + 1
        end = start + len(escaped)
        frame = LineFrame(state, escaped, start, end)
        frame.start_ps = times[start // 16]
        frame.end_ps = times[min(end // 16, len(times) - 1)]
        located.append(frame)
        position = end
    return located


# checking

@dataclass
class Expected:
    ordinal: int
    state: str
    escaped: bytes
    sof_ps: int
    eof_ps: int
    tolerance: str = "must"
    outcome: str = ""
    received: LineFrame = None
    windows: list = field(default_factory=list)
    alternatives: list = field(default_factory=list)


def unescaped_length(escaped):
    return len(escaped) - escaped.count(b"\x7d")


def is_prefix_abort(received, expected):
    """An abort or a cut that carries a true prefix of the frame and nothing else. A frame closed by
    an abort within its first four payload octets is stored with zero fill up to 8 octets, and that
    fill goes out ahead of the abort."""
    if received.state != "abort":
        return False
    content = received.escaped
    if content.endswith(b"\x7d") and expected.escaped.startswith(content[:-1]):
        return True
    if content.endswith(b"\x7d") and unescaped_length(content[:-1]) == 8:
        for fill in range(1, 5):
            kept = content[:-1 - fill]
            if content[-1 - fill:-1] == bytes(fill) and expected.escaped.startswith(kept):
                return True
    return expected.escaped.startswith(content) and len(content) < len(expected.escaped)


def match(expected, received, resets=(), damaged=()):
    """Pair line frames with expected frames in order. Returns the list of errors. An abort, or a
    frame with a bad FCS or too short, that overlaps a tx or board reset may carry the lanes' output
    during the reset behind a prefix: the specification lets a reset cut the frame on the line into
    one without a valid end, never one with a good FCS. An abort that overlaps a lane failing inside
    a frame may carry the damaged octets stored ahead of the link error."""
    errors = []
    index = 0
    for number, frame in enumerate(received):
        during_reset = frame.state in ("abort", "fcs", "short") and any(start <= frame.end_ps and frame.start_ps <= end
                                                      for start, end in resets)
        during_reset |= frame.state == "abort" and any(start <= frame.end_ps and frame.start_ps <= end
                                                       for start, end in damaged)
        if during_reset:
            target = expected[index] if index < len(expected) else None
            if target is not None and target.tolerance in ("may-abort", "cut") and \
                    frame.escaped[:4] == target.escaped[:len(frame.escaped[:4])]:
                target.outcome, target.received = "abort", frame
                index += 1
            continue
        if frame.state in ("fcs", "short"):
            errors.append(f"line frame {number}: damaged ({frame.state}), {len(frame.escaped)} octets "
                          f"at {frame.start_ps} ps: {frame.escaped[:24].hex()}")
            continue
        while True:
            if index >= len(expected):
                errors.append(f"line frame {number}: {frame.state} frame after every expected frame, "
                              f"{len(frame.escaped)} octets at {frame.start_ps} ps")
                break
            target = expected[index]
            take_alternative(target, frame)
            if frame.state == target.state and frame.escaped == target.escaped and target.tolerance != "cut":
                target.outcome, target.received = "whole", frame
                index += 1
                break
            if is_prefix_abort(frame, target):
                target.outcome, target.received = "abort", frame
                if target.tolerance not in ("may-abort", "cut"):
                    sent = len(frame.escaped) - frame.escaped.endswith(b"\x7d")
                    errors.append(f"source frame {target.ordinal} aborted on the line after {sent} "
                                  f"of {len(target.escaped)} octets at {frame.start_ps} ps")
                index += 1
                break
            if target.tolerance in ("may-abort", "may-drop", "cut"):
                target.outcome = "dropped"
                index += 1
                continue
            later = [position for position in range(index + 1, len(expected))
                     if (expected[position].escaped == frame.escaped and expected[position].state == frame.state)
                     or is_prefix_abort(frame, expected[position])]
            earlier = [item.ordinal for item in expected[:index]
                       if item.escaped == frame.escaped and item.outcome == "whole"]
            if frame.state in GOOD_STATES and earlier:
                errors.append(f"line frame {number} at {frame.start_ps} ps: duplicate of source frame {earlier[-1]}")
                break
            if later:
                lost = [item.ordinal for item in expected[index:later[0]] if item.tolerance == "must"]
                errors.append(f"line frame {number} at {frame.start_ps} ps: source frame {expected[later[0]].ordinal} "
                              f"where frame {target.ordinal} is due, frames {lost} lost or out of order")
                for item in expected[index:later[0]]:
                    item.outcome = "dropped"
                index = later[0]
                continue
            errors.append(f"line frame {number} at {frame.start_ps} ps: {frame.state} frame of {len(frame.escaped)} "
                          f"octets that matches no source frame, frame {target.ordinal} is due")
            break
    missing = [target.ordinal for target in expected[index:] if target.tolerance == "must"]
    for target in expected[index:]:
        target.outcome = "dropped"
    if missing:
        errors.append(f"source frames {missing[0]} to {missing[-1]} missing from the line ({len(missing)} frames)"
                      if len(missing) > 1 else f"source frame {missing[0]} missing from the line")
    return errors


def eof_error_times(sent, log):
    """End at the pins of every EOF word that the decoder takes as a link error."""
    return [log["frames"][ordinal]["eof"] for ordinal, frame in enumerate(sent) if frame["eof_error"]
            and log["frames"].get(ordinal, {}).get("eof") is not None]


def first_fall(stops, after):
    return min((time_ps for time_ps, level in stops if level == 0 and time_ps >= after), default=None)


def apply_windows(expected, events, pulls, stops, raws=()):
    """Mark the frames that a reset, a pulled clock or a corrupt link word may abort or drop."""
    windows = []
    for time_ps in raws:
        resume = first_fall(stops, time_ps)
        resume = float("inf") if resume is None else resume
        windows.append(("link_error", time_ps, time_ps, lambda item, s=time_ps, r=resume:
                        (item.eof_ps or item.sof_ps) > s - INGRESS_REACH_PS and item.sof_ps < r))
    for kind, start, end in events:
        resume = first_fall(stops, end)
        resume = float("inf") if resume is None else resume
        if kind == "soft_reset_rx":
            windows.append((kind, start, end, lambda item, s=start, r=resume:
                            (item.eof_ps or item.sof_ps) > s - INGRESS_REACH_PS and item.sof_ps < r))
        elif kind in ("soft_reset_core", "board_reset"):
            windows.append((kind, start, end, lambda item, r=resume: item.sof_ps < r))
        elif kind in TX_RESET_KINDS:
            windows.append((kind, start, end, lambda item, s=start: item.sof_ps < s + 1_000_000))
        elif kind == "rx_retrain":
            windows.append((kind, start, end, lambda item, s=start, r=resume:
                            (item.eof_ps or item.sof_ps) > s - INGRESS_REACH_PS and item.sof_ps < r))
        elif kind == "tx_retrain":
            # the frame on the line when the training starts is cut, its SOF before the request
            windows.append((kind, start, end, lambda item, s=start: item.sof_ps < s))
    for pull in pulls:
        resume = first_fall(stops, pull["end"])
        resume = float("inf") if resume is None else resume
        # the words in the ingress pipeline when the clock stops are lost whatever runts follow, so
        # the reach counts from the start of the pull
        stopped = min(pull["start"], pull["last_edge"])
        windows.append(("pull", pull["last_edge"], pull["end"], lambda item, s=stopped, r=resume:
                        (item.eof_ps or item.sof_ps) > s - INGRESS_REACH_PS and item.sof_ps < r))
    for item in expected:
        item.windows = [window for window in windows if window[3](item)]
        if item.tolerance == "must" and item.windows:
            item.tolerance = "may-abort"
    return windows


def sent_prefix(item):
    """Octets at the head of a frame that reached the line as they were due."""
    if item.received is None:
        return 0
    sent = 0
    for got, due in zip(item.received.escaped, item.escaped):
        if got != due:
            break
        sent += 1
    return sent


def window_errors(expected):
    """A frame lost or aborted around an event must not lie before a frame that had already left
    the line before that event, and a tx reset takes no more than was issued ahead of the line."""
    errors = []
    tx_affected = []
    for item in expected:
        if item.tolerance != "may-abort" or item.outcome == "whole" or not item.windows:
            continue
        reasons = []
        for kind, start, _, _ in item.windows:
            before = [other for other in expected if other.ordinal > item.ordinal and other.outcome == "whole"
                      and other.received.end_ps < start]
            if before:
                reasons.append(f"frame {before[0].ordinal} after it left the line before the {kind}")
            elif item.outcome == "abort" and item.received.end_ps < start:
                reasons.append(f"aborted at {item.received.end_ps} ps, before the {kind}")
            else:
                reasons = []
                if kind in TX_RESET_KINDS and len(item.windows) == 1:
                    tx_affected.append(item)
                break
        if reasons:
            errors.append(f"source frame {item.ordinal} {item.outcome}: {reasons[0]}")
    if tx_affected:
        first, last = tx_affected[0].ordinal, tx_affected[-1].ordinal
        span = sum(len(item.escaped) + 1 for item in expected if first <= item.ordinal < last)
        # the part of the first frame that was on the line before the reset cut it was not ahead of it
        span -= sent_prefix(tx_affected[0]) if first < last else 0
        if span > TX_RESET_REACH_OCTETS:
            errors.append(f"tx reset took frames {first} to {last}, {span} line octets, "
                          f"more than the {TX_RESET_REACH_OCTETS} issued ahead of the line")
    return errors


@dataclass
class Outcome:
    errors: list
    summary: str
    expected: list
    received: list
    line: str = ""


def analyse(scenario, folder, traffic, scramble=True):
    errors = []
    result = read_result(folder / "result.txt")
    log = read_source_log(folder / "source.log")
    if result["end"] != "done":
        errors.append(f"simulation ended with '{result['end']}'")
    for name, verdict, detail in result["checks"]:
        if verdict != "ok":
            errors.append(f"testbench check {name}: {detail}")

    # expected frames in source order
    sent = parse_link(traffic.with_suffix(".link"))
    listed = list(read_frames(traffic.with_suffix(".frames")))
    lines = list(read_lineframes(traffic.with_suffix(".lineframes")))
    assert len(listed) == len(lines), "posmodel gave a different number of frames"
    expected = []
    position = 0
    for ordinal, frame in enumerate(sent):
        if position < len(listed) and (listed[position].protocol, listed[position].payload) == \
                (frame["protocol"], frame["payload"]):
            record = log["frames"].get(ordinal)
            if record is None:
                errors.append(f"source frame {ordinal} was never sent")
                position += 1
                continue
            state, escaped = lines[position]
            item = Expected(ordinal, state, escaped, record["sof"], record["eof"])
            markers = listed[position].markers
            item.tolerance = "may-abort" if "may-abort" in markers else "may-drop" if "may-drop" in markers else "must"
            # a frame that fails its EOF check need not be sent at all
            if listed[position].abort == len(listed[position].payload):
                item.tolerance = "may-drop"
            # a link error in the EOF word ends the frame as a pull does, with an abort or not at all
            if record["cut"] is not None or frame["eof_error"]:
                item.tolerance = "cut"
            expected.append(item)
            position += 1
    assert position == len(listed), "link and frames files do not correspond"
    if uses_fcs16(scenario):
        fcs16_expected(folder, traffic, sent, listed, expected)

    # a lane without an eye in traffic acts as a corrupt link word where it starts, and so does a
    # corrupt EOF word at its end
    faults = [lane["start"] for lane in log["lanes"] if not lane["power_on"]]
    faults += eof_error_times(sent, log)
    windows = apply_windows(expected, result["events"], log["pulls"], log["stops"], log["raws"] + faults)

    # frames marked after a header check error are due again once the link has retrained
    retrained = [time_ps for time_ps, level in log["stops"] if level == 0 and result["traffic"]
                 and time_ps > result["traffic"]]
    for item in expected:
        if item.tolerance in ("may-abort", "may-drop") and not item.windows and retrained and \
                item.sof_ps > min(retrained):
            item.tolerance = "must"

    # frames sent past the allowance may be lost to the overflow policy
    if scenario.overflow:
        excess = past_allowance(log)
        for item in expected:
            if item.ordinal in excess and item.tolerance == "must":
                item.tolerance = "may-abort"

    # line frames
    destuffed = folder / "line.lineframes"
    times = [int(line) for line in (folder / "line.times").read_text().split()]
    raw, stream = descrambled_stream(folder / "line.words", scramble)
    # where SCRAMBLE changes, the line is descrambled up to the switch found in it
    changes = scramble_changes(result, raw, times, scramble)
    switches = []
    words = folder / "line.words"
    if changes:
        switches, found, said = find_scramble_switches(raw, times, changes, scramble)
        errors += found
        notes_switch = said
        _, stream = descrambled_stream(folder / "line.words", scramble, switches)
        words = folder / "line.plain.words"
        plain = plain_line(raw, stream)
        words.write_text("".join(plain[index:index + 16].hex() + "\n" for index in range(0, len(plain), 16)))
    args = [sys.executable, TOOLS / "destuff.py", words, "-o", destuffed]
    if not scramble or changes:
        args.append("--no-scramble")
    destuff = run(args, timeout=600)
    assert destuff.returncode == 0, f"destuff failed\n{destuff.stderr}"
    assert len(times) * 16 == len(stream), "words and times files differ in length"
    received = locate(list(read_lineframes(destuffed)), stream, times)

    resets = [(start, end + 30_000_000) for kind, start, end in result["events"]
              if kind in (*TX_RESET_KINDS, "board_reset")]
    damaged = [(lane["start"] - INGRESS_REACH_PS, first_fall(log["stops"], lane["start"]) or float("inf"))
               for lane in log["lanes"] if not lane["power_on"]]
    errors += match(expected, received, resets, damaged)
    errors += window_errors(expected)
    if scenario.retrain:
        after = [item for item in expected if retrained and item.sof_ps > min(retrained)]
        if not retrained:
            errors.append("stop_p never fell after it rose in traffic, the link did not retrain")
        elif len(after) < 3 or any(item.outcome != "whole" for item in after):
            errors.append(f"{len(after)} frames sent after the link retrained, not all of them whole")
    for kind, start, end, _ in windows:
        if kind in (*TX_RESET_KINDS, "tx_retrain"):
            continue
        resume = first_fall(log["stops"], end)
        # a frame that a later event reaches is judged by that event
        after = [item for item in expected if resume is not None and item.sof_ps > resume
                 and not item.windows and item.tolerance != "cut"]
        if resume is None:
            errors.append(f"stop_p did not fall after the {kind} at {start} ps, the link did not retrain")
        elif len(after) < 3:
            errors.append(f"only {len(after)} frames sent after the link retrained from the {kind}")
        elif any(item.outcome != "whole" and not item.windows for item in after):
            errors.append(f"frames sent after the link retrained from the {kind} are not all whole")

    # counters
    registers = result["registers"]

    def register(name):
        value = registers.get(("end", name))
        if value is None:
            errors.append(f"register {name} not read at the end")
            return 0
        return value

    underruns = register("UNDERRUNS")
    if underruns > scenario.underruns:
        errors.append(f"UNDERRUNS {underruns}, at most {scenario.underruns} allowed")
    for name in ("OVERFLOW_DROPS", "LENGTH_ERRORS"):
        if register(name) and not (name == "OVERFLOW_DROPS" and scenario.overflow):
            errors.append(f"{name} {register(name)}")
    whole = sum(1 for item in expected if item.outcome == "whole" and item.state in GOOD_STATES)
    aborts = sum(1 for frame in received if frame.state == "abort")
    if not [event for event in result["events"] if event[0] != "power_on"] and not log["pulls"] and not log["lanes"]:
        options = " ".join(scenario.parts).split()
        counted = {"FRAMES_SENT": (whole, "good frames on the line"),
                   "ABORTS_SENT": (aborts, "aborts on the line"),
                   "LINK_CRC_ERRORS": (options.count("--bad-check") + options.count("--bad-crc"), "link CRC faults"),
                   "SEQUENCE_ERRORS": (options.count("--skip-seq") + options.count("--replay"), "sequence faults")}
        for name, (value, what) in counted.items():
            if register(name) != value:
                errors.append(f"{name} {register(name)}, {value} {what}")

    notes = notes_switch if changes else []
    found, said = control_checks(scenario, folder, traffic, result, log, expected, raw, times, changes)
    errors += found
    notes += said
    if uses_fcs16(scenario):
        found, said = fcs16_checks(scenario, folder, traffic, result, expected)
        errors += found
        notes += said

    # first-octet latency of frames that arrive on an idle line
    if scenario.latency:
        latencies = []
        previous_end = float("-inf")
        for item in expected:
            if item.received is not None and item.outcome == "whole":
                if previous_end + WORD_PS < item.sof_ps:
                    latencies.append((item.received.start_ps - item.sof_ps, item.ordinal))
                previous_end = item.received.end_ps
        if not latencies:
            errors.append("no frame arrived on an idle line, latency not measured")
        else:
            worst, ordinal = max(latencies)
            notes.append(f"latency max {worst / 1000:.0f} ns over {len(latencies)} frames")
            for value, ordinal in latencies:
                if value > LATENCY_LIMIT_NS * 1000:
                    errors.append(f"first-octet latency {value / 1000:.0f} ns of frame {ordinal} exceeds 2 us")

    # abort on the line after a pulled clock
    if scenario.abort_time:
        timed = 0
        for number, pull in enumerate(log["pulls"]):
            # the frame that had begun at the pins and was still open on the line when the clock stopped;
            # a pull between frames or inside a SOF leaves none
            aborted = [item for item in expected if item.outcome == "abort"
                       and item.sof_ps < pull["last_edge"] < item.received.end_ps]
            if not aborted:
                notes.append(f"pull {number} cut no frame on the line")
                continue
            timed += 1
            delay = aborted[0].received.end_ps - pull["last_edge"]
            notes.append(f"abort {delay / 1000:.0f} ns after the last rx edge")
            if delay > ABORT_LIMIT_NS * 1000:
                errors.append(f"pull {number}: abort on the line {delay / 1000:.0f} ns after the last rx edge")
        if not timed:
            errors.append("no pull cut a frame on the line, the abort time was not measured")

    # the line stays busy while the buffer holds whole frames
    if scenario.full_line:
        gaps = 0
        checked = 0
        moments = [start for _, start, _ in result["events"]] + [pull["last_edge"] for pull in log["pulls"]]
        for before, after in zip(expected, expected[1:]):
            if before.outcome != "whole" or after.outcome != "whole" or after.eof_ps is None:
                continue
            if any(before.sof_ps <= moment <= after.received.end_ps for moment in moments):
                continue
            if after.eof_ps + 2_000_000 < before.received.end_ps:
                checked += 1
                if after.received.start != before.received.end + 1:
                    gaps += 1
                    if gaps <= 3:
                        errors.append(f"line idle for {after.received.start - before.received.end - 1} octets "
                                      f"between frames {before.ordinal} and {after.ordinal} with a backlog")
        if not checked:
            errors.append("no backlog formed, full line use not checked")
        notes.append(f"backlog gaps {gaps} of {checked}")

    # underrun abort right after a split escape pair
    if scenario.split_escape:
        split = [item for item in expected if item.outcome == "abort" and item.received.end % 16 == 0
                 and item.received.escaped.endswith(b"\x7d")
                 and item.escaped[len(item.received.escaped) - 1] == 0x7D]
        if not split:
            errors.append("no abort after a word that ends in 0x7D, the split escape case was not reached")
        else:
            notes.append(f"split-escape aborts {len(split)}")

    # the source spends its allowance after stop rises
    if scenario.after_stop:
        spent, level, episode = [], 0, 0
        moments = sorted([(time_ps, "stop", value) for time_ps, value in log["stops"]] +
                         [(record["sof"], "sof", record["words"]) for record in log["frames"].values()])
        for time_ps, kind, value in moments:
            if kind == "stop":
                if value == 1 and level == 0:
                    # the rest of a frame in flight when stop rises is spent from the allowance too
                    episode = sum(round(record["words"] * (record["eof"] - time_ps) / (record["eof"] - record["sof"]))
                                  for record in log["frames"].values()
                                  if record["eof"] and record["sof"] < time_ps < record["eof"])
                elif value == 0 and level == 1:
                    spent.append(episode)
                level = value
            elif level == 1:
                episode += value
        largest = max(spent, default=0)
        notes.append(f"largest spend after stop {largest} words")
        if largest < 4096 - 595:
            errors.append(f"the source spent at most {largest} words after stop, the allowance was not used")

    # payload rate of back-to-back jumbo frames on the ingress link, for the full-length runs
    spans = [log["frames"][ordinal]["eof"] - log["frames"][ordinal]["sof"] for ordinal, frame in enumerate(sent)
             if len(frame["payload"]) == 9216 and log["frames"].get(ordinal, {}).get("eof")]
    if scenario.full_line and scenario.latency and spans:
        notes.append(f"jumbo ingress {9216e6 * len(spans) / sum(spans):.1f} MB/s")

    if scenario.overflow or scenario.lane_fault or scenario.link_losses >= 0:
        limit_errors, limit_notes = limit_checks(scenario, folder, log, expected, registers)
        errors += limit_errors
        notes += limit_notes

    counts = {key: sum(1 for item in expected if item.outcome == key) for key in ("whole", "abort", "dropped")}
    summary = (f"frames {counts['whole']}/{len(expected)} whole, {counts['abort']} aborted, "
               f"{counts['dropped']} dropped, underruns {underruns}")
    if notes:
        summary += ", " + ", ".join(notes)
    return Outcome(errors, summary, expected, received)


# register, control and reset-edge checks

COUNTERS = ("FRAMES_STORED", "FRAMES_SENT", "ABORTS_SENT", "SEQUENCE_ERRORS", "LINK_CRC_ERRORS", "OVERFLOW_DROPS",
            "LENGTH_ERRORS", "LINK_LOSSES", "UNDERRUNS", "TX_TRAININGS")
TX_COUNTERS = ("UNDERRUNS", "TX_TRAININGS")
TRAINING_WORDS = (LINE_MARKER, LINE_FILLER)
FLAG_WORD = b"\x7e" * 16
# interface manual: a SCRAMBLE change, STOP_LEVEL or RELEASE_LEVEL write applies within 1 us
SETTING_LIMIT_PS = 1_000_000
# a switch of scrambling is looked for this far before and after its write, so that an early
# or late switch is found and reported rather than missed
SWITCH_SEARCH_PS = (1_000_000, 4_000_000)
# Fill is estimated from the pins: octets stored behind the ingress pipeline (lanes, FIFO and
# writer rows of the latency budget) less octets read, which lead the line by the scheduler to
# line latency. Words read but not yet on the line (prefetch queue and credit window) set the
# tolerance.
INGRESS_LAG_PS = 260_000
READ_LEAD_PS = 445_000
FILL_TOLERANCE_WORDS = 18 + 48
STOP_DEFAULT_WORDS, RELEASE_DEFAULT_WORDS = 7616, 4096
# STATUS with both links up, both PLLs locked, no stop, no training and no overflow
STATUS_IDLE = 0x1B
# an event this close to a counter clear may count on either side of it
CLEAR_MARGIN_PS = 2_000_000


def register_writes(result, address=None):
    """Register writes of the run in time order, with their 40th SPI edge."""
    writes = []
    for kind, start, _ in result["events"]:
        found = re.fullmatch(r"(reset_)?write_([0-9a-f]{2})_([0-9a-f]{8})", kind)
        if found and (address is None or int(found[2], 16) == address):
            writes.append({"time": start, "address": int(found[2], 16), "value": int(found[3], 16),
                           "in_reset": bool(found[1])})
    return writes


def level_at(stops, time_ps):
    level = 1
    for when, value in stops:
        if when > time_ps:
            break
        level = value
    return level


def training_runs(raw):
    """Start word and length of each run of training words on the line."""
    runs = []
    start = None
    for index in range(len(raw) // 16):
        training = raw[16 * index:16 * index + 16] in TRAINING_WORDS
        if training and start is None:
            start = index
        elif not training and start is not None:
            runs.append((start, index - start))
            start = None
    if start is not None:
        runs.append((start, len(raw) // 16 - start))
    return runs


def switched_stream(raw, switches, scramble=True):
    """Descrambled line with scrambling turned on or off at the given octet offsets."""
    value = int.from_bytes(raw, "big")
    descrambled = (value ^ (value >> 43)).to_bytes(len(raw), "big")
    parts, position, state = [], 0, scramble
    for offset, on in sorted(switches):
        parts.append((descrambled if state else raw)[position:offset])
        position, state = offset, on
    parts.append((descrambled if state else raw)[position:])
    return b"".join(parts)


def plain_line(raw, stream):
    """The line as sent without scrambling: training words as they are, the rest descrambled."""
    words = bytearray(stream)
    for start, count in training_runs(raw):
        words[16 * start:16 * (start + count)] = raw[16 * start:16 * (start + count)]
    return bytes(words)


def bad_frames(raw, stream, first, last):
    """Damaged and short frames, and octets outside any frame, in the line between two octet
    offsets, then the aborted frames there. The first offset must be on a flag, and the octets of
    its word before that flag are not counted. Aborts only rank candidates that are otherwise
    equal, because flags read with the wrong scrambling ahead of a training run end as one."""
    from destuff import Destuffer
    states = []
    word = first - first % 16
    destuffer = Destuffer(scramble=False, on_frame=lambda frame: states.append(frame.state))
    destuffer.feed(plain_line(raw[word:last], stream[word:last]))
    ahead = stream[word:first]
    bad = sum(1 for state in states if state in ("fcs", "short")) + destuffer.hunted - len(ahead) + ahead.count(0x7E)
    return bad, states.count("abort")


def find_scramble_switches(raw, times, changes, scramble=True):
    """Find each change of scrambling in the line: the line word from which the descrambled line
    is clean. Each change gives its write time, new state and the window to search, and the line
    is judged from the window up to the next window. Returns the switches as (octet offset, state),
    the errors and notes."""
    switches, errors, notes = [], [], []
    for number, change in enumerate(changes):
        on = change["on"]
        candidates = [index for index, when in enumerate(times) if change["earliest"] <= when <= change["latest"]]
        if not candidates:
            errors.append(f"no line words between {change['earliest']} and {change['latest']} ps to find the "
                          f"SCRAMBLE change")
            continue
        following = [index for index, when in enumerate(times) if number + 1 < len(changes)
                     and when >= changes[number + 1]["earliest"]]
        # the line before the window is the same for every candidate, and the judgement starts
        # at its last flag, so that a candidate too early shows as octets outside frames
        before = switched_stream(raw, switches, scramble)[:16 * candidates[0]]
        first = max(before.rfind(b"\x7e"), 0)
        last = 16 * (following[0] if following else len(times))
        scores = [(bad_frames(raw, switched_stream(raw, switches + [(16 * index, on)], scramble), first, last), index)
                  for index in candidates]
        best = min(score for score, _ in scores)
        chosen = [index for score, index in scores if score == best]
        word = chosen[0]
        switches.append((16 * word, on))
        change["word"] = word
        notes.append(f"scrambling {'on' if on else 'off'} at line word {word}, "
                     f"{(times[word] - change['write']) / 1000:.0f} ns after the write"
                     + (f", {len(chosen)} words fit" if len(chosen) > 1 else ""))
        if best[0]:
            errors.append(f"SCRAMBLE {'set' if on else 'cleared'}: no line word boundary gives a clean line, "
                          f"{best[0]} damaged or short frames at best (word {word})")
    return switches, errors, notes


def scramble_changes(result, raw, times, scramble):
    """The changes of SCRAMBLE in the run, each with the window to search and the time by which
    the line must have switched."""
    changes, state = [], scramble
    runs = training_runs(raw)
    tx_resets = [(start, end) for kind, start, end in result["events"] if kind in (*TX_RESET_KINDS, "board_reset")]
    for write in register_writes(result, 0x02):
        on = bool(write["value"] & 1)
        if on == state:
            continue
        state = on
        change = {"write": write["time"], "on": on}
        if write["in_reset"]:
            # A setting written while tx is in reset is sent again after the release, so the
            # line must switch in the training that follows, before the first word after it.
            # The search starts at that training, because the lanes carry anything in reset.
            reset = [end for start, end in tx_resets if start <= write["time"] <= end]
            after = [(start, count) for start, count in runs if reset and times[start] > write["time"]]
            if not after:
                change.update(earliest=write["time"], latest=write["time"], due=write["time"],
                              rule="before the first word after the training that follows the reset")
            else:
                start, count = after[0]
                ready = times[min(start + count, len(times) - 1)]
                change.update(earliest=times[start], latest=ready, due=ready,
                              rule="before the first word after the training that follows the reset")
        else:
            change.update(earliest=write["time"] - SWITCH_SEARCH_PS[0], latest=write["time"] + SWITCH_SEARCH_PS[1],
                          due=write["time"] + SETTING_LIMIT_PS, rule="within 1 us of the write")
        changes.append(change)
    return changes


def check_scramble(changes, times):
    errors = []
    for change in changes:
        if "word" not in change:
            errors.append(f"SCRAMBLE change written at {change['write']} ps not found on the line")
            continue
        when = times[change["word"]]
        state = "on" if change["on"] else "off"
        if when < change["write"]:
            errors.append(f"scrambling {state} from {when} ps, before its write at {change['write']} ps")
        elif when > change["due"]:
            errors.append(f"scrambling {state} {(when - change['write']) / 1000:.0f} ns after its write, "
                          f"not {change['rule']}")
    return errors


def check_stop_force(result, log):
    errors, notes = [], []
    writes = [(write["time"], bool(write["value"] & 2)) for write in register_writes(result, 0x02)]
    starts = [index for index, (_, forced) in enumerate(writes) if forced and (index == 0 or not writes[index - 1][1])]
    if not starts:
        return ["STOP_FORCE was never set"], notes
    for index in starts:
        set_ps = writes[index][0]
        clear_ps = next((time_ps for time_ps, forced in writes[index + 1:] if not forced), None)
        if clear_ps is None:
            errors.append(f"STOP_FORCE set at {set_ps} ps is never cleared")
            continue
        if level_at(log["stops"], set_ps) != 0:
            errors.append(f"stop_p already high when STOP_FORCE was set at {set_ps} ps, nothing shown")
            continue
        rise = next((when for when, value in log["stops"] if set_ps < when < clear_ps and value == 1), None)
        if rise is None:
            errors.append(f"stop_p did not rise while STOP_FORCE was set from {set_ps} to {clear_ps} ps")
            continue
        if rise - set_ps > SETTING_LIMIT_PS:
            errors.append(f"stop_p rose {(rise - set_ps) / 1000:.0f} ns after STOP_FORCE was set, not within 1 us")
        fell = [when for when, value in log["stops"] if rise < when <= clear_ps and value != 1]
        if fell:
            errors.append(f"stop_p fell at {fell[0]} ps while STOP_FORCE was set")
        fall = next((when for when, value in log["stops"] if when > clear_ps and value == 0), None)
        if fall is None:
            errors.append(f"stop_p did not fall after STOP_FORCE was cleared at {clear_ps} ps")
            continue
        notes.append(f"stop_p rose {(rise - set_ps) / 1000:.0f} ns after STOP_FORCE was set and fell "
                     f"{(fall - clear_ps) / 1000:.0f} ns after it was cleared")
        started = sum(record["words"] for record in log["frames"].values() if rise <= record["sof"] < fall)
        notes.append(f"{started} frame words started while forced")
    return errors, notes


def check_retrain_cut(result, expected, raw, times):
    errors, notes = [], []
    runs = training_runs(raw)
    for kind, write_ps, _ in result["events"]:
        if kind != "tx_retrain":
            continue
        run = next(((start, count) for start, count in runs if times[start] > write_ps), None)
        if run is None:
            errors.append(f"no training words on the line after the TX_RETRAIN at {write_ps} ps")
            continue
        start, count = run
        octet = 16 * start
        notes.append(f"training {(times[start] - write_ps) / 1000:.0f} ns after TX_RETRAIN, {count} words")
        if count < 1024:
            errors.append(f"TX_RETRAIN gave {count} training words, fewer than 1,024")
        cut = [item for item in expected if item.received is not None and item.received.start < octet
               and item.received.end >= octet]
        if not cut:
            errors.append("no frame on the line when the training began, the frame cut was not reached")
            continue
        if cut[0].outcome != "abort" or cut[0].received.end != octet:
            errors.append(f"source frame {cut[0].ordinal} on the line at the training is {cut[0].outcome}, "
                          f"not cut by the training words")
        behind = [item for item in expected if item.ordinal > cut[0].ordinal]
        ended = times[min(start + count, len(times) - 1)]
        waited = [item for item in behind if item.sof_ps < ended and item.received is not None
                  and item.received.start > 16 * (start + count)]
        # the retrain excuses only the frame it cuts
        broken = [item.ordinal for item in expected if item is not cut[0] and item.outcome != "whole"
                  and all(window[0] == "tx_retrain" for window in item.windows)]
        if broken:
            errors.append(f"frames {broken} other than the cut frame are not whole")
        if not waited:
            errors.append("no frame waited for the training, the case of frames behind it was not reached")
        notes.append(f"frame {cut[0].ordinal} cut after {len(cut[0].received.escaped)} octets, "
                     f"{len(waited)} frames waited")
    return errors, notes


def threshold_at(result, scenario, address, time_ps):
    name, default = ("stop_level", STOP_DEFAULT_WORDS) if address == 0x05 else ("release_level", RELEASE_DEFAULT_WORDS)
    value = int(scenario.plusargs.get(name, default))
    for write in register_writes(result, address):
        if write["time"] <= time_ps:
            value = write["value"]
    return value


def fill_estimate(expected, lengths, time_ps):
    """Buffer fill in words at a moment, from the frames' times at the pins."""
    def share(now, start, end):
        if end is None or end <= start:
            return 1.0 if now >= start else 0.0
        return min(max((now - start) / (end - start), 0.0), 1.0)
    stored = read = 0.0
    for item in expected:
        if item.outcome != "whole":
            continue
        size = 4 + lengths[item.ordinal]
        stored += size * share(time_ps - INGRESS_LAG_PS, item.sof_ps, item.eof_ps)
        read += size * share(time_ps + READ_LEAD_PS, item.received.start_ps, item.received.end_ps)
    return (stored - read) / 16


def check_thresholds(scenario, result, log, expected, lengths):
    errors, notes = [], []
    tolerance = FILL_TOLERANCE_WORDS
    if any(item.outcome != "whole" for item in expected):
        return ["frames lost, the fill cannot be estimated from the pins"], notes
    traffic = result["traffic"] or 0
    edges = [(when, value) for when, value in log["stops"] if when > traffic]
    writes = register_writes(result, 0x05) + register_writes(result, 0x06)
    episodes = 0
    for when, value in edges:
        fill = fill_estimate(expected, lengths, when)
        recent = [write for write in writes if 0 <= when - write["time"] <= SETTING_LIMIT_PS]
        if recent:
            notes.append(f"stop_p {'rose' if value else 'fell'} {(when - recent[-1]['time']) / 1000:.0f} ns after "
                         f"the write of {recent[-1]['value']} to 0x{recent[-1]['address']:02x}")
            continue
        if value == 1:
            episodes += 1
            level = threshold_at(result, scenario, 0x05, when)
            if abs(fill - level) > tolerance:
                errors.append(f"stop_p rose at {when} ps with a fill of about {fill:.0f} words, STOP_LEVEL {level}")
        else:
            # with STOP_LEVEL below RELEASE_LEVEL there is no hysteresis and stop falls at STOP_LEVEL
            level = threshold_at(result, scenario, 0x06, when)
            stop_level = threshold_at(result, scenario, 0x05, when)
            if stop_level < level:
                level = stop_level
            if abs(fill - level) > tolerance:
                errors.append(f"stop_p fell at {when} ps with a fill of about {fill:.0f} words, "
                              f"{'STOP_LEVEL' if level == stop_level else 'RELEASE_LEVEL'} {level}")
    if not episodes:
        errors.append("the fill never reached STOP_LEVEL, stop by fill was not shown")
    notes.append(f"{episodes} stop episodes by fill")

    # a write that moves a threshold across the fill applies within 1 us
    for write in writes:
        fill = fill_estimate(expected, lengths, write["time"])
        stopped = level_at(log["stops"], write["time"])
        due = None
        if write["address"] == 0x05 and not stopped and fill > write["value"] + tolerance:
            due = 1
        if write["address"] == 0x06 and stopped and \
                fill < min(write["value"], threshold_at(result, scenario, 0x05, write["time"])) - tolerance:
            due = 0
        if due is None:
            continue
        edge = next((when for when, value in log["stops"] if when > write["time"] and value == due), None)
        if edge is None or edge - write["time"] > SETTING_LIMIT_PS:
            errors.append(f"the write of {write['value']} to 0x{write['address']:02x} at {write['time']} ps, "
                          f"fill about {fill:.0f} words, did not move stop_p within 1 us")

    # stop_p follows the fill between the edges
    end = max((item.received.end_ps for item in expected if item.received), default=traffic)
    for when in range(traffic, end, 500_000):
        if any(0 <= when - write["time"] <= SETTING_LIMIT_PS for write in writes):
            continue
        fill = fill_estimate(expected, lengths, when)
        stopped = level_at(log["stops"], when)
        if not stopped and fill > threshold_at(result, scenario, 0x05, when) + tolerance:
            errors.append(f"stop_p low at {when} ps with a fill of about {fill:.0f} words")
            break
    return errors, notes


def check_lead_after_reset(result, expected, lengths):
    errors, notes = [], []
    writes = register_writes(result, 0x04)
    ends = [end for kind, start, end in result["events"] if kind == "soft_reset_core"]
    if not writes or not ends:
        return ["no LEAD write inside a core reset"], notes
    lead = max(writes[-1]["value"], 36)
    first = next((item for item in expected if item.sof_ps > ends[-1] and item.outcome == "whole"), None)
    if first is None:
        return ["no whole frame after the core reset"], notes
    if lengths[first.ordinal] + 4 < 16 * lead + 16:
        errors.append(f"the first frame after the reset, {lengths[first.ordinal]} octets, is shorter than the lead")
    # the lead's octets reach the buffer at the link rate, with one CHECK word every 32 DATA words
    earliest = (1 + lead + lead // 32) * WORD_PS
    latency = first.received.start_ps - first.sof_ps
    notes.append(f"first frame after the reset on the line {latency / 1000:.0f} ns after its SOF, lead {lead} words")
    if not earliest <= latency <= earliest + LATENCY_LIMIT_NS * 1000:
        errors.append(f"the first frame after the core reset started {latency / 1000:.0f} ns after its SOF, "
                      f"outside {earliest / 1000:.0f} to {(earliest + LATENCY_LIMIT_NS * 1000) / 1000:.0f} ns "
                      f"for a lead of {lead} words")
    return errors, notes


def part_faults(scenario, folder):
    """Ordinals of the frames that carry a fault of the link generator, by option."""
    faults = {}
    offset = 0
    for number, part in enumerate(scenario.parts):
        args = part.split()
        for option in ("--bad-check", "--bad-crc", "--skip-seq", "--replay", "--bad-header"):
            for position, arg in enumerate(args):
                if arg == option:
                    faults.setdefault(option, []).append(offset + int(args[position + 1]))
        offset += len(parse_link(folder / f"part{number}.link"))
    return faults


def check_counters(scenario, folder, result, log, expected, raw, times):
    """Every counter against the traffic and the events, counting only what follows the last
    clear of the counter: a write to it or a reset of its domain. An event close to a clear
    may count on either side."""
    errors, notes = [], []
    registers = result["registers"]
    resets = {"core": [end for kind, _, end in result["events"] if kind in ("soft_reset_core", "board_reset")],
              "tx": [end for kind, _, end in result["events"] if kind in (*TX_RESET_KINDS, "board_reset")]}
    tx_windows = [(start, end) for kind, start, end in result["events"] if kind in (*TX_RESET_KINDS, "board_reset")]
    runs = training_runs(raw)
    cut = [item for item in expected if item.outcome == "abort" and item.received is not None
           and raw[item.received.end:item.received.end + 16] in TRAINING_WORDS]
    uncertain = [item for item in expected if item.outcome != "whole" and item not in cut and item.tolerance != "cut"
                 and any(window[0] in (*TX_RESET_KINDS, "board_reset") for window in item.windows)]
    faults = part_faults(scenario, folder)
    by_ordinal = {item.ordinal: item for item in expected}

    def fault_times(*options):
        times_ps = []
        for option in options:
            for ordinal in faults.get(option, []):
                record = log["frames"].get(ordinal)
                if record is not None and not (ordinal in by_ordinal and any(
                        window[0] not in (*TX_RESET_KINDS, "tx_retrain") for window in by_ordinal[ordinal].windows)):
                    times_ps.append(record["eof"] or record["sof"])
        return times_ps

    good = [item for item in expected if item.outcome == "whole" and item.state in GOOD_STATES]
    aborted = [item for item in expected if item.received is not None and item.received.state == "abort"
               and item not in cut]
    events = {
        "FRAMES_STORED": ([item.eof_ps for item in good + cut], len(uncertain)),
        # a frame cut by training counts as sent if its end had been issued, else as an abort
        "FRAMES_SENT": ([item.received.end_ps for item in good], len(uncertain) + len(cut)),
        "ABORTS_SENT": ([item.received.end_ps for item in aborted], len(uncertain) + len(cut)),
        "SEQUENCE_ERRORS": (fault_times("--skip-seq", "--replay"), 0),
        "LINK_CRC_ERRORS": (fault_times("--bad-check", "--bad-crc"), 0),
        "OVERFLOW_DROPS": ([], 0),
        "LENGTH_ERRORS": ([], 0),
        "LINK_LOSSES": ([pull["last_edge"] for pull in log["pulls"]] + fault_times("--bad-header") + log["raws"] +
                        eof_error_times(parse_link(folder / "traffic.link"), log), 0),
        "UNDERRUNS": ([], 0),
        "TX_TRAININGS": ([times[start] for start, _ in runs], 0),
    }
    for index, name in enumerate(COUNTERS):
        value = registers.get(("end", name))
        if value is None:
            errors.append(f"register {name} not read at the end")
            continue
        clears = [write["time"] for write in register_writes(result, 0x10 + index)]
        clears += resets["tx" if name in TX_COUNTERS else "core"]
        clear = max(clears, default=None)
        moments, extra = events[name]
        if clear is None:
            low = high = len(moments)
        else:
            low = sum(1 for when in moments if when > clear + CLEAR_MARGIN_PS)
            high = sum(1 for when in moments if when > clear - CLEAR_MARGIN_PS)
        high += extra
        if not low <= value <= high:
            expected_text = f"{low}" if low == high else f"{low} to {high}"
            errors.append(f"{name} {value}, expected {expected_text}")
        elif low != high:
            notes.append(f"{name} {value} of {low} to {high}")
    sent, aborts = registers.get(("end", "FRAMES_SENT")), registers.get(("end", "ABORTS_SENT"))
    if cut and sent is not None and aborts is not None and not resets["core"] and not any(
            write["address"] in (0x11, 0x12) for write in register_writes(result)):
        least = len(good) + len(aborted) + len(cut)
        if not least <= sent + aborts <= least + len(uncertain):
            errors.append(f"FRAMES_SENT and ABORTS_SENT add to {sent + aborts}, the {len(cut)} frames cut by "
                          f"training counted {sent + aborts - len(good) - len(aborted)} times")
    for name, wanted in (("FILL", 0), ("STATUS", STATUS_IDLE)):
        value = registers.get(("end", name))
        if value is None:
            errors.append(f"register {name} not read at the end")
        elif value != wanted:
            errors.append(f"{name} 0x{value:02x} at the end, expected 0x{wanted:02x}")
    if tx_windows and not uncertain:
        notes.append("no frame cut by a tx reset")
    return errors, notes


# frames waiting in the buffer at the release of a tx reset are on the line within this time
TX_RESUME_LIMIT_PS = 50_000_000


def check_tx_resume(result, expected):
    """Frames that waited in the buffer through a tx reset are sent, the last within 50 us of the
    release."""
    errors, notes = [], []
    resets = [(start, end) for kind, start, end in result["events"] if kind in TX_RESET_KINDS]
    if not resets:
        return ["no tx reset in the run"], notes
    for start, end in resets:
        waiting = [item for item in expected if item.sof_ps < end and item.received is not None
                   and item.outcome == "whole" and item.received.start_ps > end]
        if not waiting:
            errors.append(f"no frame waited for the tx reset released at {end} ps")
            continue
        last = max(item.received.end_ps for item in waiting)
        notes.append(f"{len(waiting)} waiting frames sent, the last {(last - end) / 1e6:.1f} us after the release")
        if last - end > TX_RESUME_LIMIT_PS:
            errors.append(f"the last of {len(waiting)} frames waiting at the tx reset release ended on the line "
                          f"{(last - end) / 1e6:.1f} us after it, not within 50 us")
    return errors, notes


def read_frame_starts(path):
    """Octet of its buffer word at which each stored frame begins, by its order in the buffer. The
    first frame after reset begins at octet 0."""
    starts = {0: 0}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "start":
            if len(fields) != 3:
                raise ValueError(f"unparsed frame start line: {line}")
            starts[int(fields[1])] = int(fields[2])
    return starts


def check_shared_word(folder, lengths):
    """Each 44-octet frame of the shared-word groups is stored from octet 0, and in at least half of
    the groups the 4-octet frame and the 5-octet frame's prefix begin at octets 2 and 12 of its fourth
    word. In the others the writer pads that word before the 5-octet frame arrives, because the
    scheduler is already waiting on it."""
    starts = read_frame_starts(folder / "result.txt")
    groups = [ordinal for ordinal, length in lengths.items()
              if length == SHARED_WORD_LENGTHS[0] and tuple(lengths.get(ordinal + k) for k in range(3)) ==
              SHARED_WORD_LENGTHS]
    if not groups:
        return ["no group of 44-, 4- and 5-octet frames in the traffic"], []
    misplaced = [ordinal for ordinal in groups if starts.get(ordinal) != 0]
    shared = [ordinal for ordinal in groups if tuple(starts.get(ordinal + k) for k in range(3)) == (0, 2, 12)]
    errors = []
    if misplaced:
        errors.append(f"{len(misplaced)} of {len(groups)} 44-octet frames not stored from octet 0, the first "
                      f"frame {misplaced[0]} from octet {starts.get(misplaced[0])}")
    if 2 * len(shared) < len(groups):
        errors.append(f"{len(shared)} of {len(groups)} groups stored at octets 0, 2 and 12, half wanted")
    return errors, [f"{len(shared)} of {len(groups)} groups stored at octets 0, 2 and 12"]


def stored_sizes(lengths, fcs16):
    return {ordinal: length + (6 if fcs16 else 4) for ordinal, length in lengths.items()}


def check_shared_words(folder, lengths, fcs16):
    """At least one pair in five has its short frame stored whole in the buffer word that holds
    the end of the frame ahead and the start of the frame behind."""
    starts = read_frame_starts(folder / "result.txt")
    sizes = stored_sizes(lengths, fcs16)
    shared = 0
    for ordinal in range(1, len(lengths) - 1):
        start = starts.get(ordinal)
        if start is None or ordinal - 1 not in starts or ordinal + 1 not in starts:
            return [f"no stored start of frame {ordinal} or of a frame beside it"], []
        follows = start == (starts[ordinal - 1] + sizes[ordinal - 1]) % 16 != 0
        if follows and start + sizes[ordinal] < 16 and starts[ordinal + 1] == start + sizes[ordinal]:
            shared += 1
    notes = [f"{shared} frames stored whole between two frames in one buffer word"]
    return ([] if 5 * shared >= len(lengths) // 2 else [f"{shared} frames of {len(lengths)} stored whole "
                                                          "between two frames in one buffer word, a fifth of the "
                                                          "pairs wanted"]), notes


ESCAPE_OFFSET_MINIMUM = 30


def check_stored_offsets(folder, lengths, length, offsets):
    """Frames of the given length stored from each of the given octets of a buffer word, at least
    ESCAPE_OFFSET_MINIMUM times each."""
    starts = read_frame_starts(folder / "result.txt")
    counts = {offset: 0 for offset in offsets}
    for ordinal, size in lengths.items():
        if size == length and starts.get(ordinal) in counts:
            counts[starts[ordinal]] += 1
    short = [offset for offset, count in counts.items() if count < ESCAPE_OFFSET_MINIMUM]
    notes = [f"{length}-octet frames stored from octets " + ", ".join(f"{offset} {count} times"
                                                                    for offset, count in counts.items())]
    return ([f"{length}-octet frames stored from octets {short} fewer than {ESCAPE_OFFSET_MINIMUM} times"]
            if short else []), notes


# distinct phases of core_clk, to the nanosecond, that the tx resets of a phase scenario must meet
TX_RESET_PHASES = {"tx_reset_phase_soft": 5, "tx_reset_phase_lock": 11}


def check_tx_reset_phases(scenario, folder, result, expected):
    """Every tx reset in traffic found frames stored in the buffer, the resets met the phases of
    core_clk that the scenario steps through, and each took at most the frame on the line and the
    frame being issued (specification, Resets)."""
    resets = []
    for line in (folder / "result.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "txphase":
            if len(fields) != 4:
                raise ValueError(f"unparsed tx reset phase line: {line}")
            resets.append(tuple(map(int, fields[1:])))
    events = [start for kind, start, _ in result["events"] if kind in TX_RESET_KINDS]
    errors = []
    if len(resets) < len(events) or not events:
        errors.append(f"{len(resets)} tx reset assertions seen for {len(events)} tx reset events")
    phases = sorted({round(phase / 1000) for _, phase, _ in resets})
    wanted = TX_RESET_PHASES.get(scenario.name, 1)
    if len(phases) < wanted:
        errors.append(f"tx resets met {len(phases)} phases of core_clk, {wanted} wanted")
    empty = [time_ps for time_ps, _, fill in resets if fill == 0]
    if empty:
        errors.append(f"{len(empty)} tx resets met an empty buffer, the first at {empty[0]} ps")
    fills = [fill for _, _, fill in resets]
    notes = [f"tx resets at core_clk phases {', '.join(str(phase) for phase in phases)} ns, "
             f"buffer fill {min(fills, default=0)} to {max(fills, default=0)} words"]

    # each frame not whole goes to the first reset after the whole frame ahead of it left the line
    taken = {start: [] for start in events}
    last_end = 0
    for item in expected:
        if item.outcome == "whole" and item.received is not None:
            last_end = item.received.end_ps
            continue
        reset = min((start for start in events if start > last_end), default=None)
        if reset is None:
            errors.append(f"source frame {item.ordinal} {item.outcome or 'missing'} with no tx reset behind it")
        else:
            taken[reset].append(item)
    counts = [len(items) for items in taken.values()]
    over = [(start, [item.ordinal for item in items]) for start, items in taken.items() if len(items) > 2]
    if over:
        errors.append(f"the tx reset at {over[0][0]} ps took frames {over[0][1]}, more than the frame on the line "
                      "and the frame being issued")
    notes.append(f"frames taken by each tx reset {min(counts, default=0)} to {max(counts, default=0)}, "
                 f"{sum(1 for items in taken.values() for item in items if item.outcome == 'abort')} of them "
                 "aborts on the line")
    return errors, notes


def check_cut_abort(log, expected, stream):
    """The frame a pull cuts ends with 0x7D 0x7E and only flags follow it up to the next frame."""
    errors, notes = [], []
    if len(log["pulls"]) != 1:
        return [f"{len(log['pulls'])} pulls in the run, one expected"], notes
    last_edge = log["pulls"][0]["last_edge"]
    begun = [item for item in expected if item.sof_ps < last_edge]
    if not begun:
        return ["no frame had begun at the pins when the clock was pulled"], notes
    cut = begun[-1]
    if cut.outcome != "abort":
        return [f"source frame {cut.ordinal} cut by the pull is {cut.outcome or 'missing'}, not aborted"], notes
    if not cut.received.escaped.endswith(b"\x7d") or stream[cut.received.end:cut.received.end + 1] != b"\x7e":
        errors.append(f"source frame {cut.ordinal} does not end with the abort sequence")
    later = [item.received.start for item in expected if item.received is not None
             and item.received.start > cut.received.end]
    following = stream[cut.received.end:min(later, default=len(stream) + 1) - 1]
    odd = next((index for index, value in enumerate(following) if value != 0x7E), None)
    if odd is not None:
        errors.append(f"octet 0x{following[odd]:02x} {odd} octets after the abort of source frame {cut.ordinal}, "
                      "flags expected")
    notes.append(f"frame {cut.ordinal} aborted after {len(cut.received.escaped) - 1} line octets, "
                 f"{len(following)} flags behind")
    return errors, notes


def check_no_retrain(raw, scramble, sim_log=""):
    """Training words that the de-stuffer finds must form one run, the one after the tx reset, and
    the framer model must not realign its lanes once aligned."""
    realigns = re.findall(r"^framer: realign at (\d+) ps", sim_log, re.MULTILINE)
    if realigns:
        return [f"the framer model realigned {len(realigns)} times, first at {realigns[0]} ps"], []
    from destuff import Destuffer
    destuffer = Destuffer(scramble=scramble)
    found = []
    for index in range(len(raw) // 16):
        before = destuffer.training
        destuffer.feed(raw[16 * index:16 * index + 16])
        if destuffer.training > before:
            found.append(index)
    if not found:
        return ["the de-stuffer found no training words on the line"], []
    starts = [word for previous, word in zip([None] + found, found) if previous is None or word != previous + 1]
    notes = [f"{len(found)} training words in {len(starts)} runs"]
    if found[0] != 0:
        return [f"the line starts with data, training from line word {found[0]}"], notes
    if len(starts) > 1:
        return [f"the de-stuffer saw training again at line words {starts[1:6]}"], notes
    return [], notes


def check_eof_loss(result, log, expected, sent, stream):
    """Every frame whose EOF word the decoder takes as a link error reaches the line within 1 us of
    that word's end at the pins, as its own first octets followed by 0x7D 0x7E, with only flags
    behind it up to the next frame. Its SOF and DATA words were passed before the error, so it is
    stored whole, from octet 0 behind the pad of the frame ahead on an idle line, and a frame not
    yet started goes out as its first buffer word: the header and up to 12 payload octets, never
    the zero fill of a frame stored without payload. These errors must be the only losses of the
    run, so that ABORTS_SENT and LINK_LOSSES count one for each."""
    errors, notes = [], []
    corrupt = [ordinal for ordinal, frame in enumerate(sent) if frame["eof_error"]]
    if not corrupt:
        return ["no EOF word with a link error in the traffic"], notes
    if log["pulls"] or log["raws"] or log["lanes"]:
        return ["a pull, corrupt word or lane fault besides the EOF errors, the counts cannot be judged"], notes
    by_ordinal = {item.ordinal: item for item in expected}
    delays, octets, missing = [], [], []
    for ordinal in corrupt:
        item = by_ordinal.get(ordinal)
        error_ps = log["frames"].get(ordinal, {}).get("eof")
        length = len(sent[ordinal]["payload"])
        if item is None or error_ps is None:
            errors.append(f"source frame {ordinal} with the corrupt EOF word was not sent up to that word")
            continue
        if item.outcome != "abort" or item.received is None:
            missing.append(ordinal)
            errors.append(f"source frame {ordinal} of {length} octets, whose EOF word is a link error, is "
                          f"{item.outcome or 'missing'} on the line, not ended with an abort")
            continue
        content = item.received.escaped
        if not content.endswith(b"\x7d") or stream[item.received.end:item.received.end + 1] != b"\x7e":
            errors.append(f"source frame {ordinal} does not end with the abort sequence")
        own = content[:-1] if content.endswith(b"\x7d") else content
        kept = unescaped_length(own) - 4
        octets.append(kept)
        if not item.escaped.startswith(own):
            errors.append(f"source frame {ordinal} went out as {unescaped_length(own)} octets and the abort, not "
                          f"its own header and payload (0x{own[:24].hex()})")
        elif kept < min(length, 12):
            errors.append(f"source frame {ordinal} of {length} octets went out as its header, {max(kept, 0)} payload "
                          f"octets and the abort, not its first buffer word")
        delay = item.received.end_ps - error_ps
        delays.append(delay)
        if delay > ABORT_LIMIT_NS * 1000:
            errors.append(f"abort of source frame {ordinal} on the line {delay / 1000:.0f} ns after its EOF word, "
                          "not within 1 us")
        later = [other.received.start for other in expected if other.received is not None
                 and other.received.start > item.received.end]
        following = stream[item.received.end:min(later, default=len(stream) + 1) - 1]
        odd = next((index for index, value in enumerate(following) if value != 0x7E), None)
        if odd is not None:
            errors.append(f"octet 0x{following[odd]:02x} {odd} octets after the abort of source frame {ordinal}, "
                          "flags expected")
    notes.append(f"{len(corrupt) - len(missing)} of {len(corrupt)} frames with a corrupt EOF word aborted on the "
                 "line" + (f", frames {missing} not" if missing else ""))
    if delays:
        notes.append(f"abort {min(delays) / 1000:.0f} to {max(delays) / 1000:.0f} ns after the EOF word, "
                     f"{min(octets)} to {max(octets)} octets after the header before it")
    others = sum(1 for item in expected if item.ordinal not in corrupt and item.received is not None
                 and item.received.state == "abort")
    for name, wanted in (("ABORTS_SENT", len(corrupt) + others), ("LINK_LOSSES", len(corrupt))):
        value = end_register(result, name, errors)
        if value is not None and value != wanted:
            errors.append(f"{name} {value}, {wanted} expected for {len(corrupt)} EOF link errors")
    return errors, notes


def check_shared_end_backlogs(folder, result, expected, lengths, raw, times):
    """Each backlog, the frames sent back to back at the pins up to a 4-octet frame B, arrives
    during a training of the egress line and ends in a frame A and B, stored whole in A's last
    buffer word. On the line A follows the frame ahead of it, and B follows A, with one shared
    flag."""
    errors, notes = [], []
    starts = read_frame_starts(folder / "result.txt")
    runs = [(times[start], times[min(start + count, len(times) - 1)]) for start, count in training_runs(raw)]
    causes = sorted((start, kind) for kind, start, _ in result["events"] if kind in ("tx_retrain", "tx_lock_loss"))
    by_ordinal = {item.ordinal: item for item in expected}
    ends = [ordinal for ordinal, length in sorted(lengths.items()) if length == 4 and ordinal >= 2]
    if not ends:
        return ["no backlog ending in a 4-octet frame in the traffic"], notes
    idle = {"tx_retrain": [], "tx_lock_loss": []}
    for last in ends:
        ahead, shared = last - 2, last - 1
        begun = ahead
        while begun - 1 in by_ordinal and by_ordinal[begun - 1].eof_ps is not None and \
                by_ordinal[begun].sof_ps - by_ordinal[begun - 1].eof_ps < WORD_PS / 2:
            begun -= 1
        items = [by_ordinal.get(ordinal) for ordinal in (begun, ahead, shared, last)]
        if any(item is None or item.outcome != "whole" for item in items):
            errors.append(f"frames {begun} to {last} of a backlog are not all whole on the line")
            continue
        head, before, frame_a, frame_b = items
        start_a, start_b = starts.get(shared), starts.get(last)
        if start_a is None or start_b is None or start_b != (start_a + 4 + lengths[shared]) % 16 or \
                not 1 <= start_b <= 7:
            errors.append(f"frame {last} not stored whole in the last buffer word of frame {shared} (stored from "
                          f"octets {start_a} and {start_b})")
        if not any(begin < head.sof_ps and frame_b.eof_ps < end for begin, end in runs):
            errors.append(f"frames {begun} to {last} did not arrive during a training of the egress line")
        cause = max((event for event in causes if event[0] < head.sof_ps), default=(0, None))[1]
        if cause not in idle:
            errors.append(f"no TX_RETRAIN or tx PLL loss of lock ahead of frames {begun} to {last}")
            continue
        gaps = (frame_a.received.start - before.received.end - 1, frame_b.received.start - frame_a.received.end - 1)
        idle[cause].append(gaps[0])
        for gap, (one, two) in zip(gaps, ((ahead, shared), (shared, last))):
            if gap:
                errors.append(f"{gap} idle octets between frames {one} and {two} of the backlog after the {cause} "
                              f"(frame {shared} of {lengths[shared]} octets, frame {one} of {lengths[one]})")
    for cause, counts in idle.items():
        notes.append(f"idle octets ahead of the frame before last after each {cause}: "
                     + " ".join(str(count) for count in counts))
    return errors, notes


def check_zero_fill(expected):
    """At least one frame went out as its 4 header octets, 4 octets of zero fill and the abort."""
    filled = [item.ordinal for item in expected if item.outcome == "abort" and item.received is not None
              and item.received.escaped.endswith(b"\x7d") and unescaped_length(item.received.escaped[:-1]) == 8
              and item.received.escaped[-5:-1] == bytes(4) and item.escaped.startswith(item.received.escaped[:4])]
    if not filled:
        return ["no frame went out as its header and the zero fill of a stored abort"], []
    return [], [f"frames {filled} sent as header and zero fill"]


# halt, the cut frame's first unit, a second halt and the abort word, about 4 core cycles behind
# the end of the frame ahead, with margin
CUT_BEHIND_PS = 100_000


def check_cut_behind(result, log, expected):
    """The frame ahead of the cut frame goes out whole, the cut frame is closed within 1 us of the
    last rx edge and its abort follows the end of the frame ahead."""
    if len(log["pulls"]) != 1:
        return [f"{len(log['pulls'])} pulls in the run, one expected"], []
    last_edge = log["pulls"][0]["last_edge"]
    begun = [item for item in expected if item.sof_ps < last_edge]
    if len(begun) < 2:
        return ["no frame ahead of the cut frame"], []
    ahead, cut = begun[-2], begun[-1]
    errors = []
    if ahead.outcome != "whole":
        errors.append(f"source frame {ahead.ordinal} ahead of the cut frame is {ahead.outcome or 'missing'}")
    if cut.outcome != "abort":
        errors.append(f"source frame {cut.ordinal} cut by the pull is {cut.outcome or 'missing'}, not aborted")
    closes = [time_ps for _, time_ps in result["cuts"] if time_ps > last_edge - 1_000_000]
    if len(closes) != 1:
        errors.append(f"{len(closes)} closes on a loss logged, one expected")
    if errors:
        return errors, []
    close = closes[0] - last_edge
    if close > ABORT_LIMIT_NS * 1000:
        errors.append(f"cut frame closed {close / 1000:.0f} ns after the last rx edge")
    behind = cut.received.end_ps - ahead.received.end_ps
    if behind > CUT_BEHIND_PS:
        errors.append(f"abort {behind / 1000:.0f} ns after the end of the frame ahead")
    abort = cut.received.end_ps - last_edge
    return errors, [f"closed {close / 1000:.0f} ns and abort {abort / 1000:.0f} ns after the last rx edge, "
                    f"{behind / 1000:.0f} ns after the frame ahead, "
                    f"{cut.received.start - ahead.received.end - 1} flags between"]


def check_shared_first_word(log, expected):
    """The cut frame goes out as its 4 header octets and the abort sequence."""
    if len(log["pulls"]) != 1:
        return [f"{len(log['pulls'])} pulls in the run, one expected"], []
    cut = [item for item in expected if item.sof_ps < log["pulls"][0]["last_edge"]][-1]
    if cut.outcome != "abort" or cut.received is None:
        return [f"source frame {cut.ordinal} cut by the pull is {cut.outcome or 'missing'}, not aborted"], []
    sent = cut.received.escaped[:-1]
    if unescaped_length(sent) != 4 or not cut.escaped.startswith(sent):
        return [f"source frame {cut.ordinal} went out as {unescaped_length(sent)} octets before its abort, "
                "its header alone expected"], []
    return [], [f"frame {cut.ordinal} sent as its header and the abort"]


def check_stale_lap(result):
    """The lap jump happened, and the frame it closed on a fault was cut as on a loss."""
    if len(result["laps"]) != 1:
        return [f"{len(result['laps'])} lap jumps in the run, one expected"], []
    if not any(time_ps > result["laps"][0] for _, time_ps in result["cuts"]):
        return ["no cut passed to the scheduler after the lap jump"], []
    return [], ["cut passed after the lap jump"]


# request meetings

# interface manual: the prefix of a frame is read, and a LEAD write applies, within 1 us
LEAD_APPLY_PS = 1_000_000
# frames started on the lead agree on the time from their lead's last word at the pins to the line
LEAD_TOLERANCE_PS = 60_000
# a counter or retrain request acts under 150 ns after the edge that ends it
REQUEST_ACT_PS = 150_000
# stop falls two core cycles after the link is trained, status[0] a few reg_clk cycles after it
TRAINED_LAG_PS = 200_000


def lead_in_force(scenario, result, time_ps):
    value = max(int(scenario.plusargs.get("lead", 44)), 36)
    for write in register_writes(result, 0x04):
        if write["time"] <= time_ps:
            value = max(write["value"] & 0x3FF, 36)
    return value


def lead_arrival_ps(lead):
    """From the first bit of the SOF to the end of the DATA word that completes the lead."""
    return (1 + lead + (lead - 1) // 32) * WORD_PS


def check_lead_changes(scenario, result, expected, lengths):
    """Each frame started on the lead keeps the lead in force when its prefix was read: the old value
    for a frame whose SOF reached the pins 1 us or more before the write, the new one for a frame
    whose SOF came 1 us or more after it. Frames between are not judged."""
    errors, notes = [], []
    writes = register_writes(result, 0x04)
    if not writes:
        return ["no LEAD write in the run"], notes
    offsets = []
    for item in expected:
        if item.outcome != "whole" or item.received is None:
            continue
        before = lead_in_force(scenario, result, item.sof_ps - LEAD_APPLY_PS)
        after = lead_in_force(scenario, result, item.sof_ps + LEAD_APPLY_PS)
        if before != after:
            notes.append(f"frame {item.ordinal} within 1 us of a LEAD write, not judged")
            continue
        if 4 + lengths[item.ordinal] <= 16 * before:
            continue
        latency = item.received.start_ps - item.sof_ps
        offsets.append((latency - lead_arrival_ps(before), item, before))
        notes.append(f"frame {item.ordinal} on the line {latency / 1000:.0f} ns after its SOF, lead {before}")
    if len({lead for _, _, lead in offsets}) < 2:
        return errors + [f"frames started on {len(offsets)} leads, fewer than two, the change was not shown"], notes
    low, high = min(offsets, key=lambda entry: entry[0]), max(offsets, key=lambda entry: entry[0])
    notes.append(f"line start {low[0] / 1000:.0f} to {high[0] / 1000:.0f} ns after the lead was at the pins")
    if high[0] - low[0] > LEAD_TOLERANCE_PS:
        errors.append(f"frame {high[1].ordinal} (lead {high[2]}) started {(high[0] - low[0]) / 1000:.0f} ns later "
                      f"after its lead than frame {low[1].ordinal} (lead {low[2]}), more than "
                      f"{LEAD_TOLERANCE_PS / 1000:.0f} ns: a frame did not use the lead of its prefix read")
    for offset, item, lead in offsets:
        if not 0 <= offset <= LATENCY_LIMIT_NS * 1000:
            errors.append(f"frame {item.ordinal} started {offset / 1000:.0f} ns after its lead of {lead} words "
                          f"was at the pins")

    # the writes must meet a frame waiting for its lead and one being sent
    waiting = sending = 0
    for write in writes:
        for item in expected:
            if item.received is None:
                continue
            if item.sof_ps + LEAD_APPLY_PS <= write["time"] < item.received.start_ps:
                waiting += 1
            elif item.received.start_ps <= write["time"] < item.received.end_ps:
                sending += 1
    if not waiting:
        errors.append("no LEAD write while a frame waited for its lead")
    if not sending:
        errors.append("no LEAD write while a frame was being sent")
    return errors, notes


def control_writes(result):
    """CONTROL writes in time order with the STOP_FORCE level before and after each."""
    writes, forced = [], False
    for write in register_writes(result, 0x02):
        now = bool(write["value"] & 2)
        writes.append({**write, "was": forced, "now": now})
        forced = now
    return writes


def status_level(pins, time_ps, bit):
    level = 0
    for moment, value in pins:
        if moment > time_ps:
            break
        level = value >> bit & 1
    return level


def check_stop_held(scenario, folder, result, log, expected, lengths):
    """A clear of STOP_FORCE while the fill or an untrained link holds stop leaves stop asserted,
    until the fill is below RELEASE_LEVEL or until the link has trained."""
    errors, notes = [], []
    pins = read_status_pins(folder / "result.txt")
    release = int(scenario.plusargs.get("release_level", RELEASE_DEFAULT_WORDS))
    held = {"fill": 0, "link": 0}
    for write in control_writes(result):
        if not write["was"] or write["now"]:
            continue
        when = write["time"]
        if level_at(log["stops"], when) != 1:
            errors.append(f"stop_p low when STOP_FORCE was cleared at {when} ps, nothing held it")
            continue
        fall = next((moment for moment, value in log["stops"] if moment > when and value == 0), None)
        if fall is None:
            errors.append(f"stop_p did not fall after STOP_FORCE was cleared at {when} ps")
            continue
        if not status_level(pins, when, 0):
            trained = next((moment for moment, value in pins if moment > when and value & 1), None)
            if trained is None:
                errors.append(f"the link did not train after STOP_FORCE was cleared at {when} ps")
                continue
            held["link"] += 1
            notes.append(f"STOP_FORCE cleared with the link down, stop_p fell {(fall - when) / 1000:.0f} ns later, "
                         f"{(fall - trained) / 1000:.0f} ns from status[0]")
            if not trained - TRAINED_LAG_PS <= fall <= trained + LEAD_APPLY_PS:
                errors.append(f"stop_p fell at {fall} ps, the link trained at {trained} ps: stop did not stay "
                              f"asserted for the link after STOP_FORCE was cleared at {when} ps")
            continue
        whole = [item for item in expected if item.sof_ps < fall]
        if any(item.outcome != "whole" for item in whole):
            errors.append("frames lost before the fall of stop_p, the fill cannot be estimated from the pins")
            continue
        fill = fill_estimate(expected, lengths, when)
        if fill < release + FILL_TOLERANCE_WORDS:
            errors.append(f"fill about {fill:.0f} words when STOP_FORCE was cleared at {when} ps, not above "
                          f"RELEASE_LEVEL {release}: the case of the fill holding stop was not reached")
            continue
        held["fill"] += 1
        level = fill_estimate(expected, lengths, fall)
        notes.append(f"STOP_FORCE cleared with a fill of about {fill:.0f} words, stop_p fell "
                     f"{(fall - when) / 1000:.0f} ns later at about {level:.0f} words")
        if abs(level - release) > FILL_TOLERANCE_WORDS:
            errors.append(f"stop_p fell at {fall} ps with a fill of about {level:.0f} words, RELEASE_LEVEL {release}: "
                          f"stop did not stay asserted for the fill after STOP_FORCE was cleared at {when} ps")
    for cause, count in held.items():
        if not count:
            errors.append(f"STOP_FORCE was never cleared while the {cause} held stop")
    return errors, notes


def events_of(result, kind):
    return [start for name, start, _ in result["events"] if name == kind]


def end_register(result, name, errors):
    value = result["registers"].get(("end", name))
    if value is None:
        errors.append(f"register {name} not read at the end")
    return value


def check_retrain_in_training(result, raw, times):
    """A TX_RETRAIN during training restarts the count of 1,024 words and is not counted again."""
    errors, notes = [], []
    runs = training_runs(raw)
    inside = 0
    for when in events_of(result, "tx_retrain"):
        run = next(((start, count) for start, count in runs if times[start] < when < times[start + count - 1]), None)
        if run is None:
            continue
        inside += 1
        start, count = run
        following = sum(1 for index in range(start, start + count) if times[index] > when)
        notes.append(f"TX_RETRAIN {(when - times[start]) / 1000:.0f} ns into a training of {count} words, "
                     f"{following} words after it")
        if following < 1024:
            errors.append(f"{following} training words after the TX_RETRAIN at {when} ps, fewer than 1,024")
    if not inside:
        errors.append("no TX_RETRAIN during training, the case was not reached")
    trainings = end_register(result, "TX_TRAININGS", errors)
    if trainings is not None and trainings != len(runs):
        errors.append(f"TX_TRAININGS {trainings} for {len(runs)} training sequences on the line")
    return errors, notes


def check_tx_retrain_dropped(result, raw, times):
    """A TX_RETRAIN written while tx is in reset is dropped: the line trains once after the release
    and the egress line takes no retrain request."""
    errors, notes = [], []
    resets = [(start, end) for kind, start, end in result["events"] if kind == "soft_reset_tx"]
    requests = [write["time"] for write in register_writes(result, 0x02) if write["in_reset"] and write["value"] & 8]
    if not requests or not any(start <= when <= end for when in requests for start, end in resets):
        return ["no TX_RETRAIN written while tx was in reset"], notes
    taken = events_of(result, "tx_retrain_taken")
    if taken:
        errors.append(f"the egress line took a retrain request at {taken[0]} ps")
    runs = [(start, count) for start, count in training_runs(raw) if times[start] > resets[0][0]]
    notes.append(f"{len(runs)} training sequences after the tx reset, "
                 + ", ".join(f"{count} words" for _, count in runs))
    if len(runs) != 1:
        errors.append(f"{len(runs)} training sequences after the tx reset, one expected")
    trainings = end_register(result, "TX_TRAININGS", errors)
    if trainings is not None and trainings != 1:
        errors.append(f"TX_TRAININGS {trainings} after the tx reset, 1 expected")
    return errors, notes


def octets_at_pins(item, time_ps):
    """Payload octets of a frame that had reached the ingress pins by a moment."""
    words = max(0, -(-(time_ps - item.sof_ps) // round(WORD_PS)))
    data = max(0, words - 1 - max(0, words - 1) // 33)
    return 16 * data


def check_rx_retrain(result, folder, log, expected):
    """RX_RETRAIN on a running link: the request is taken, the core stops reading the link FIFO and
    the writer closes the open frame with an abort, the link retrains, LINK_LOSSES counts one."""
    errors, notes = [], []
    pins = read_status_pins(folder / "result.txt")
    requests = events_of(result, "rx_retrain")
    if not requests:
        return ["no RX_RETRAIN in the run"], notes
    taken = events_of(result, "rx_retrain_taken")
    for when in requests:
        if not any(when <= moment <= when + REQUEST_ACT_PS for moment in taken):
            errors.append(f"RX_RETRAIN at {when} ps not taken within {REQUEST_ACT_PS / 1000:.0f} ns")
        rise = next((moment for moment, value in log["stops"] if moment > when and value == 1), None)
        if rise is None or rise - when > LEAD_APPLY_PS:
            errors.append(f"stop_p did not rise within 1 us of the RX_RETRAIN at {when} ps")
        down = next((moment for moment, value in pins if moment > when and not value & 1), None)
        trained = next((moment for moment, value in pins if down is not None and moment > down and value & 1), None)
        if trained is None:
            errors.append(f"status[0] did not fall and rise again after the RX_RETRAIN at {when} ps")
        else:
            notes.append(f"link retrained {(trained - when) / 1e6:.1f} us after RX_RETRAIN")
        open_frames = [item for item in expected if item.sof_ps < when and (item.eof_ps is None or item.eof_ps > when)]
        if not open_frames:
            errors.append(f"no frame open at the RX_RETRAIN at {when} ps, the abort case was not reached")
            continue
        item = open_frames[0]
        if item.outcome != "abort" or item.received is None:
            errors.append(f"source frame {item.ordinal}, open at the RX_RETRAIN, is {item.outcome}, not aborted")
            continue
        content = item.received.escaped
        sent = unescaped_length(content[:-1] if content.endswith(b"\x7d") else content) - 4
        latest = octets_at_pins(item, when + REQUEST_ACT_PS)
        notes.append(f"frame {item.ordinal} aborted after {sent} payload octets, {latest} at the pins "
                     f"{REQUEST_ACT_PS / 1000:.0f} ns after the request")
        if sent > latest:
            errors.append(f"frame {item.ordinal} carries {sent} payload octets before its abort, more than the "
                          f"{latest} at the pins {REQUEST_ACT_PS / 1000:.0f} ns after the RX_RETRAIN: the core "
                          f"went on reading the link FIFO")
    losses = end_register(result, "LINK_LOSSES", errors)
    if losses is not None and losses != len(requests) + len(log["pulls"]):
        errors.append(f"LINK_LOSSES {losses} for {len(requests)} RX_RETRAIN requests")
    return errors, notes


def check_rx_retrain_dropped(result, log):
    """RX_RETRAIN written while the core is in reset or while the link restarts after a loss is
    dropped: no request reaches the running link, each event gives one stop episode, and
    LINK_LOSSES counts only the losses after the last core reset."""
    errors, notes = [], []
    core = [(start, end) for kind, start, end in result["events"] if kind == "soft_reset_core"]
    in_reset = [write["time"] for write in register_writes(result, 0x02) if write["in_reset"] and write["value"] & 4]
    if not any(start <= when <= end for when in in_reset for start, end in core):
        errors.append("no RX_RETRAIN written while the core was in reset")
    requests = events_of(result, "rx_retrain")
    in_pull = [when for when in requests if any(pull["start"] < when < pull["end"] for pull in log["pulls"])]
    if not in_pull:
        errors.append("no RX_RETRAIN written while the rx clock was pulled")
    # the gearing restart runs from 16 divider toggles after the clock returns, for 64 core cycles
    in_restart = [when for when in requests if any(pull["end"] + 427_000 < when < pull["end"] + 1_138_000
                                                   for pull in log["pulls"])]
    if not in_restart:
        errors.append("no RX_RETRAIN written during the gearing restart after the pull")
    taken = events_of(result, "rx_retrain_taken")
    if taken:
        errors.append(f"the clock monitor took a retrain request at {taken[0]} ps")
    ignored = events_of(result, "rx_retrain_ignored")
    notes.append(f"{len(ignored)} requests reached the restarting clock monitor")
    if len(ignored) < len(in_pull) + len(in_restart):
        errors.append(f"{len(ignored)} requests reached the clock monitor while it restarted, for "
                      f"{len(in_pull) + len(in_restart)} written in the pull and the restart")
    traffic = result["traffic"] or 0
    rises = [moment for moment, value in log["stops"] if value == 1 and moment > traffic]
    events = len(core) + len(log["pulls"])
    notes.append(f"{len(rises)} stop episodes for {events} events")
    if len(rises) != events:
        errors.append(f"stop_p rose {len(rises)} times in traffic for {events} resets and pulls")
    last = max((end for _, end in core), default=0)
    losses = end_register(result, "LINK_LOSSES", errors)
    counted = sum(1 for pull in log["pulls"] if pull["start"] > last)
    if losses is not None and losses != counted:
        errors.append(f"LINK_LOSSES {losses}, {counted} pulls after the core reset")
    return errors, notes


def check_combined(result, folder, log, raw, times):
    """Each part of a CONTROL write that also requests a retrain acts as if written alone."""
    errors, notes = [], []
    pins = read_status_pins(folder / "result.txt")
    runs = training_runs(raw)
    tx_taken = events_of(result, "tx_retrain_taken")
    rx_taken = events_of(result, "rx_retrain_taken")
    combined = [write for write in control_writes(result) if write["value"] & 0xC]
    if not any(write["was"] != write["now"] for write in combined):
        errors.append("no CONTROL write that changes STOP_FORCE and requests a retrain")
    for write in combined:
        when = write["time"]
        if write["value"] & 8:
            if not any(when <= moment <= when + REQUEST_ACT_PS for moment in tx_taken):
                errors.append(f"TX_RETRAIN of the write at {when} ps not taken within {REQUEST_ACT_PS / 1000:.0f} ns")
            run = next(((start, count) for start, count in runs if times[start] > when), None)
            if run is None or times[run[0]] - when > LEAD_APPLY_PS or run[1] < 1024:
                errors.append(f"no training of 1,024 words within 1 us of the write at {when} ps")
            else:
                notes.append(f"training {(times[run[0]] - when) / 1000:.0f} ns after the write, {run[1]} words")
        if write["value"] & 4:
            if not any(when <= moment <= when + REQUEST_ACT_PS for moment in rx_taken):
                errors.append(f"RX_RETRAIN of the write at {when} ps not taken within {REQUEST_ACT_PS / 1000:.0f} ns")
            down = next((moment for moment, value in pins if moment > when and not value & 1), None)
            trained = next((moment for moment, value in pins if down is not None and moment > down and value & 1),
                           None)
            fall = next((moment for moment, value in log["stops"] if moment > when + LEAD_APPLY_PS and value == 0), None)
            if level_at(log["stops"], when + LEAD_APPLY_PS) != 1:
                errors.append(f"stop_p low 1 us after the RX_RETRAIN of the write at {when} ps")
            elif trained is None or fall is None:
                errors.append(f"the link did not retrain, or stop_p did not fall, after the write at {when} ps")
            elif fall < trained - TRAINED_LAG_PS:
                errors.append(f"stop_p fell at {fall} ps, before the link trained at {trained} ps after the write at "
                              f"{when} ps")
    trainings = end_register(result, "TX_TRAININGS", errors)
    if trainings is not None and trainings != len(runs):
        errors.append(f"TX_TRAININGS {trainings} for {len(runs)} training sequences on the line")
    losses = end_register(result, "LINK_LOSSES", errors)
    requests = sum(1 for write in combined if write["value"] & 4)
    if losses is not None and losses != requests:
        errors.append(f"LINK_LOSSES {losses} for {requests} RX_RETRAIN requests")
    return errors, notes


def control_checks(scenario, folder, traffic, result, log, expected, raw, times, changes):
    errors, notes = [], []
    scramble = "no_scramble" not in scenario.plusargs
    lengths = {index: len(frame["payload"]) for index, frame in enumerate(parse_link(traffic.with_suffix(".link")))}
    checks = {
        "stop_force": lambda: check_stop_force(result, log),
        "retrain_cut": lambda: check_retrain_cut(result, expected, raw, times),
        "thresholds": lambda: check_thresholds(scenario, result, log, expected, lengths),
        "lead_after_reset": lambda: check_lead_after_reset(result, expected, lengths),
        "counters": lambda: check_counters(scenario, folder, result, log, expected, raw, times),
        "scramble": lambda: (check_scramble(changes, times) if changes else ["no change of SCRAMBLE in the run"], []),
        "tx_resume": lambda: check_tx_resume(result, expected),
        "cut_abort": lambda: check_cut_abort(log, expected, switched_stream(raw, [], scramble)),
        "eof_loss": lambda: check_eof_loss(result, log, expected, parse_link(traffic.with_suffix(".link")),
                                           switched_stream(raw, [], scramble)),
        "shared_end_backlogs": lambda: check_shared_end_backlogs(folder, result, expected, lengths, raw, times),
        "no_retrain": lambda: check_no_retrain(raw, scramble, (folder / "sim.log").read_text()),
        "zero_fill": lambda: check_zero_fill(expected),
        "cut_behind": lambda: check_cut_behind(result, log, expected),
        "shared_first_word": lambda: check_shared_first_word(log, expected),
        "stale_lap": lambda: check_stale_lap(result),
        "lead_changes": lambda: check_lead_changes(scenario, result, expected, lengths),
        "stop_held": lambda: check_stop_held(scenario, folder, result, log, expected, lengths),
        "retrain_in_training": lambda: check_retrain_in_training(result, raw, times),
        "tx_retrain_dropped": lambda: check_tx_retrain_dropped(result, raw, times),
        "rx_retrain": lambda: check_rx_retrain(result, folder, log, expected),
        "rx_retrain_dropped": lambda: check_rx_retrain_dropped(result, log),
        "combined": lambda: check_combined(result, folder, log, raw, times),
        "shared_word": lambda: check_shared_word(folder, lengths),
        "shared_words": lambda: check_shared_words(folder, lengths, uses_fcs16(scenario)),
        "escape_offsets": lambda: check_stored_offsets(folder, lengths, *ESCAPE_OFFSETS[scenario.name]),
        "tx_reset_phases": lambda: check_tx_reset_phases(scenario, folder, result, expected),
    }
    for name in scenario.controls:
        found, said = checks[name]()
        errors += found
        notes += said
    return errors, notes


# overflow and lane limits

STATUS_BITS = {"RX_CLOCK": 0, "LINK_TRAINED": 1, "STOP": 2, "OVERFLOW": 6}
# a training attempt that fails is given up after 65,536 rx_clk cycles (437 us), and a fresh one
# takes about 133 us, so the link must be up again within both of them after a lane returns
RETRAIN_LIMIT_PS = 437_000_000 + 133_000_000 + 30_000_000
# decoder, link-lost flag and stop: the link is down well inside this time after a lane fails
LOSS_DETECT_PS = 2_000_000
# a frame's SOF at the pins and the fall of stop are told apart only beyond the link and writer delays
RELEASE_MARGIN_PS = 2_000_000


def read_polls(path):
    """Registers read in traffic: (time, name, value) in time order."""
    polls = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "poll":
            if len(fields) != 4:
                raise ValueError(f"unparsed poll line: {line}")
            polls.append((int(fields[1]), fields[2], int(fields[3])))
    return polls


def read_status_pins(path):
    """Changes of the status pins: (time, pins as an integer), status[0] in bit 0."""
    pins = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "status":
            if len(fields) != 3 or set(fields[1]) - {"0", "1"}:
                raise ValueError(f"unparsed status line: {line}")
            pins.append((int(fields[2]), int(fields[1], 2)))
    return pins


def past_allowance(log):
    """Ordinals of frames that start after the source has spent its 4,096 words since stop rose."""
    changes = sorted((time_ps, level) for time_ps, level in log["stops"])
    frames = sorted(log["frames"].items(), key=lambda entry: entry[1]["sof"])
    chosen = set()
    for number, (rise, level) in enumerate(changes):
        if level != 1 or (number and changes[number - 1][1] == 1):
            continue
        fall = next((time_ps for time_ps, value in changes[number + 1:] if value == 0), float("inf"))
        spent = 0
        for ordinal, record in frames:
            end = record["eof"] if record["eof"] is not None else record["sof"]
            if end <= rise or record["sof"] >= fall:
                continue
            # words of a frame already running when stop rose count from the rise
            start = max(record["sof"], rise)
            spent += min(record["words"], round((end - start) / WORD_PS) + 1)
            if spent > 4096 and record["sof"] > rise:
                chosen.add(ordinal)
    return chosen


def overflow_runs(expected):
    """Runs of consecutive frames that did not arrive whole."""
    runs = []
    for position, item in enumerate(expected):
        if item.outcome == "whole":
            continue
        if runs and position and runs[-1][-1] is expected[position - 1]:
            runs[-1].append(item)
        else:
            runs.append([item])
    return runs


def overflow_errors(expected, drops, stops, episodes):
    """The overflow policy of the buffer writer. In each run of lost frames the first is cut by an
    abort or dropped and the rest are dropped whole, every one is counted, and the writer stores
    again from the first SOF after the fill has fallen below the release threshold, which is when
    stop falls."""
    errors = []
    runs = overflow_runs(expected)
    if not runs:
        return ["no frame was dropped, the buffer did not overflow"]
    if len(runs) < episodes:
        errors.append(f"{len(runs)} runs of frames lost to the overflow, at least {episodes} expected")
    for run in runs:
        aborted = [item.ordinal for item in run[1:] if item.outcome == "abort"]
        if aborted:
            errors.append(f"frames {aborted} cut by an abort after the first frame of the overflow")
        release = first_fall(stops, run[0].sof_ps)
        if release is None:
            errors.append(f"stop never fell after the overflow at frame {run[0].ordinal}")
            continue
        late = [item.ordinal for item in run if item.sof_ps > release + RELEASE_MARGIN_PS]
        if late:
            errors.append(f"frames {late} dropped although they started after stop fell at {release} ps")
        position = expected.index(run[-1]) + 1
        if position < len(expected) and expected[position].sof_ps < release - RELEASE_MARGIN_PS:
            errors.append(f"frame {expected[position].ordinal} stored from {expected[position].sof_ps} ps, "
                          f"before stop fell at {release} ps")
    lost = sum(len(run) for run in runs)
    if drops != lost:
        errors.append(f"OVERFLOW_DROPS {drops}, {lost} frames lost to the overflow")
    return errors


def overflow_status_errors(expected, polls, stops):
    """STATUS.OVERFLOW is read as set while frames are dropped by the overflow policy, from the first
    lost frame until stop falls, and only then."""
    errors = []
    runs = overflow_runs(expected)
    if not runs:
        return ["no frame was dropped, the buffer did not overflow"], 0
    windows = []
    for run in runs:
        release = first_fall(stops, run[0].sof_ps)
        windows.append((run[0].sof_ps, float("inf") if release is None else release + RELEASE_MARGIN_PS))
    status = [(time_ps, value) for time_ps, name, value in polls if name == "STATUS"]
    flagged = [time_ps for time_ps, value in status if value >> STATUS_BITS["OVERFLOW"] & 1]
    if not flagged:
        errors.append("STATUS.OVERFLOW never read as set")
    outside = [time_ps for time_ps in flagged if not any(start <= time_ps <= end for start, end in windows)]
    if outside:
        errors.append(f"STATUS.OVERFLOW set at {outside[0]} ps, outside every overflow")
    for start, end in windows:
        inside = [time_ps for time_ps in flagged if start <= time_ps <= end]
        between = [time_ps for time_ps, value in status if inside and inside[0] < time_ps < inside[-1]
                   and not value >> STATUS_BITS["OVERFLOW"] & 1]
        if between:
            errors.append(f"STATUS.OVERFLOW clear at {between[0]} ps inside the overflow")
    unstopped = [time_ps for time_ps, value in status if value >> STATUS_BITS["OVERFLOW"] & 1
                 and not value >> STATUS_BITS["STOP"] & 1]
    if unstopped:
        errors.append(f"STATUS.OVERFLOW without STATUS.STOP at {unstopped[0]} ps")
    return errors, len(flagged)


def lane_fault_errors(fault, polls, pins, losses):
    """A lane with no eye: the clock stays present, the link is down and stop is held while the lane
    is dead, and the link trains again without the host once the lane returns."""
    errors = []
    start, end = fault["start"], fault["end"]
    status = [(time_ps, value) for time_ps, name, value in polls if name == "STATUS"]
    for time_ps, value in status:
        if not value & 1 << STATUS_BITS["RX_CLOCK"]:
            errors.append(f"STATUS.RX_CLOCK clear at {time_ps} ps with the clock running")
            break
    inside = [(time_ps, value) for time_ps, value in status if start + LOSS_DETECT_PS < time_ps < end]
    for time_ps, value in inside:
        if value & 1 << STATUS_BITS["LINK_TRAINED"] or not value & 1 << STATUS_BITS["STOP"]:
            errors.append(f"STATUS 0x{value:02x} at {time_ps} ps with lane {fault['lane']} dead: the link "
                          f"must be down and stop asserted")
            break
    if not fault["power_on"] and not inside:
        errors.append("no STATUS read while the lane was dead")

    # status[0] is the trained link and status[2] stop
    returned = next((value for moment, value in reversed(pins) if moment <= end), 0)
    if returned & 0b0001 or not returned & 0b0100:
        errors.append(f"status pins 0b{returned:04b} when the lane returned at {end} ps: the link must be "
                      f"down and stop asserted")
    trained = next((moment for moment, value in pins if moment > end and value & 1), None)
    if trained is None:
        errors.append("status[0] never rose after the lane returned, the link did not train again")
    elif trained - end > RETRAIN_LIMIT_PS:
        errors.append(f"link trained {(trained - end) / 1e6:.0f} us after the lane returned, more than "
                      f"{RETRAIN_LIMIT_PS / 1e6:.0f} us")
    if not fault["power_on"] and losses < 1:
        errors.append(f"LINK_LOSSES {losses} after a lane failed on a trained link")
    return errors, (trained - end if trained is not None else None)


def limit_checks(scenario, folder, log, expected, registers):
    errors, notes = [], []
    polls = read_polls(folder / "result.txt")
    losses = registers.get(("end", "LINK_LOSSES"))
    if scenario.overflow:
        drops = registers.get(("end", "OVERFLOW_DROPS"))
        if drops is None:
            errors.append("OVERFLOW_DROPS not read at the end")
        else:
            errors += overflow_errors(expected, drops, log["stops"], scenario.overflow)
        _, flagged = overflow_status_errors(expected, polls, log["stops"])
        fills = [value for _, name, value in polls if name == "FILL"]
        notes.append(f"OVERFLOW_DROPS {drops}, STATUS.OVERFLOW in {flagged} of {len(fills)} reads, "
                     f"FILL max {max(fills, default=0)}")
    if scenario.lane_fault:
        if not log["lanes"]:
            errors.append("the lane fault did not end in the run")
        for fault in log["lanes"]:
            found, back = lane_fault_errors(fault, polls, read_status_pins(folder / "result.txt"),
                                            losses if losses is not None else 0)
            errors += found
            notes.append(f"lane {fault['lane']} {fault['mode']} for {(fault['end'] - fault['start']) / 1e6:.0f} us, "
                         f"trained {back / 1e6:.0f} us after" if back is not None else "not trained after")
    if losses is None:
        errors.append("LINK_LOSSES not read at the end")
    else:
        notes.append(f"LINK_LOSSES {losses}")
        if scenario.link_losses >= 0 and losses != scenario.link_losses:
            errors.append(f"LINK_LOSSES {losses}, {scenario.link_losses} expected")
    return errors, notes


# FCS-16 option

GOOD_STATES = ("ok", "ok16")
FCS16_BIT = 0x10
# A frame whose SOF the writer reads within 21 reg_clk and four core_clk cycles of the 40th spi_sck
# edge of a write may take either mode. The writer reads a SOF at most INGRESS_REACH_PS after the
# pins, so the window at the pins opens that much earlier.
MODE_CROSS_PS = 21 * 20_000 + 4 * 11_112
DR16_BACKLOG_OCTETS = 100 * 1024
# frames that must show the new mode after a write or reset
MODE_SHOWN_FRAMES = 3


def control_values(scenario):
    """Values of the CONTROL writes that a scenario's plusargs make."""
    for key, value in scenario.plusargs.items():
        if key.startswith("write") or key in ("soft_reset_write", "after_reset_write"):
            fields = str(value).split(":")
            if int(fields[-2], 16) == 0x02:
                yield int(fields[-1], 16)


def uses_fcs16(scenario):
    return "fcs16" in scenario.plusargs or any(value & FCS16_BIT for value in control_values(scenario))


def escaped_fcs16_frame(rng, length):
    """An all-escape frame whose two FCS-16 octets are each 0x7E or 0x7D. About one draw in
    16,384 fits, so a long payload keeps its head and only its last 24 octets are drawn again.
    0x7E and 0x7D differ by x + 1, a factor of the generator, so the payload alone cannot change
    the parity of the FCS-16, and a protocol that gives the wrong parity is replaced after a
    number of draws."""
    import linkgen
    from poslib.crc import fcs16

    escapes = (0x7D, 0x7E)
    tail_octets = min(length, 24)
    head = linkgen.random_payload(rng, length - tail_octets, 1.0)
    while True:
        protocol = rng.randrange(1 << 16)
        state = fcs16(b"\xff\x03" + protocol.to_bytes(2, "big") + head)
        for _ in range(min(1 << 16, 4 << tail_octets)):
            tail = linkgen.random_payload(rng, tail_octets, 1.0)
            if all(octet in escapes for octet in (fcs16(tail, state) ^ 0xFFFF).to_bytes(2, "little")):
                return linkgen.Frame(protocol, head + tail, fcs16=True)


def escaped_fcs16_part(prefix, part, sequence):
    """A jumbo frame, then frames of mixed length, every one all-escape with escaped FCS-16 octets."""
    import linkgen

    fields = part.split()
    options = dict(zip(fields[1::2], map(int, fields[2::2])))
    assert set(options) == {"--count", "--gap", "--seed"}, f"cannot read part '{part}'"
    rng = random.Random(options["--seed"])
    lengths = [9216] + [linkgen.mix_length(rng) for _ in range(options["--count"] - 1)]
    entries = [linkgen.Entry(escaped_fcs16_frame(rng, length), options["--gap"]) for length in lengths]
    link = linkgen.build(entries, sequence)
    command = f"test_top.py {part}"
    linkgen.write_link(prefix.with_suffix(".link"), link, command)
    linkgen.write_frames(prefix.with_suffix(".frames"), link, command)


SWEEP_LENGTHS = list(range(4, 41)) + [9215, 9216]


def length_sweep_part(prefix, part, sequence):
    """FCS-16 frames of each sweep length, each followed by a spacer frame that makes the stored
    size of the pair odd (6 + L octets a frame), so that 16 pairs start the length at every octet
    offset of a buffer word while the writer packs them back to back."""
    import linkgen

    fields = part.split()
    options = dict(zip(fields[1::2], map(int, fields[2::2])))
    assert set(options) == {"--seed"}, f"cannot read part '{part}'"
    rng = random.Random(options["--seed"])
    entries = []
    for length in SWEEP_LENGTHS:
        for _ in range(16):
            for size in (length, 4 + (length % 2 == 0)):
                frame = linkgen.Frame(rng.choice(linkgen.PROTOCOLS), linkgen.random_payload(rng, size, 0.05),
                                      fcs16=True)
                entries.append(linkgen.Entry(frame, 0))
    link = linkgen.build(entries, sequence)
    command = f"test_top.py {part}"
    linkgen.write_link(prefix.with_suffix(".link"), link, command)
    linkgen.write_frames(prefix.with_suffix(".frames"), link, command)


def unescaped_fcs16_frame(rng, length, escaped_fcs, protocol=0x0021):
    """An FCS-16 frame with no 0x7E or 0x7D in its header or payload. Its FCS-16 holds one of
    them, or none, as asked."""
    import linkgen
    from poslib.crc import fcs16_octets

    header = b"\xff\x03" + protocol.to_bytes(2, "big")
    while True:
        payload = linkgen.random_payload(rng, length, 0.0)
        found = any(octet in (0x7D, 0x7E) for octet in fcs16_octets(header + payload))
        if found == escaped_fcs:
            return linkgen.Frame(protocol, payload, fcs16=True)


def part_options(part, allowed):
    fields = part.split()
    options = dict(zip(fields[1::2], map(int, fields[2::2])))
    assert set(options) == set(allowed) and len(fields) == 1 + 2 * len(allowed), f"cannot read part '{part}'"
    return options


def write_part(prefix, part, entries, sequence):
    import linkgen

    link = linkgen.build(entries, sequence)
    command = f"test_top.py {part}"
    linkgen.write_link(prefix.with_suffix(".link"), link, command)
    linkgen.write_frames(prefix.with_suffix(".frames"), link, command)


# A 44-octet frame stored from octet 0 of a buffer word takes 50 octets in FCS-16 mode, so its last
# two share a word with a whole 4-octet frame (10 octets) and the prefix of a 5-octet frame.
SHARED_WORD_LENGTHS = (44, 4, 5)


def shared_word_part(prefix, part, sequence):
    """Groups of three unescaped FCS-16 frames, one IDLE word apart, with GAP to GAP + 14 IDLE words
    after each group, so that the writer pads the group's last word and the next group starts at
    octet 0. Each IDLE word moves the group by 2.2 ns against core_clk, and the random gap lets the
    groups meet every phase of core_clk against the link clocks."""
    import linkgen

    options = part_options(part, ("--count", "--gap", "--seed"))
    rng = random.Random(options["--seed"])
    entries = []
    for _ in range(options["--count"]):
        for number, length in enumerate(SHARED_WORD_LENGTHS):
            gap = options["--gap"] + rng.randrange(15) if number == len(SHARED_WORD_LENGTHS) - 1 else 1
            entries.append(linkgen.Entry(unescaped_fcs16_frame(rng, length, False), gap))
    write_part(prefix, part, entries, sequence)


def short_escaped_fcs16_part(prefix, part, sequence):
    """Back-to-back FCS-16 frames of 10 to 16 unescaped octets whose FCS-16 holds 0x7E or 0x7D."""
    import linkgen

    options = part_options(part, ("--count", "--seed"))
    rng = random.Random(options["--seed"])
    entries = [linkgen.Entry(unescaped_fcs16_frame(rng, rng.randint(10, 16), True), 0)
               for _ in range(options["--count"])]
    write_part(prefix, part, entries, sequence)


def unescaped_frame(rng, length, fcs16):
    """A frame with no 0x7E or 0x7D in its header, payload or FCS."""
    import linkgen
    from poslib.crc import fcs16_octets, fcs32_octets

    header = b"\xff\x03\x00\x21"
    while True:
        payload = linkgen.random_payload(rng, length, 0.0)
        check = fcs16_octets(header + payload) if fcs16 else fcs32_octets(header + payload)
        if not any(octet in (0x7D, 0x7E) for octet in check):
            return linkgen.Frame(0x0021, payload, fcs16=fcs16)


def shared_word_pairs_part(prefix, part, sequence):
    """Back-to-back pairs of an unescaped L-octet frame and an unescaped spacer frame of SPACER or
    SPACER + 1 octets, whichever makes the stored size of the pair odd, as in the length sweep.
    Every 16 pairs start the L-octet frame once at each octet of a buffer word."""
    import linkgen

    options = part_options(part, ("--length", "--spacer", "--count", "--fcs16", "--seed"))
    rng = random.Random(options["--seed"])
    length = options["--length"]
    spacer = options["--spacer"] + ((length + options["--spacer"]) % 2 == 0)
    sizes = [size for _ in range(options["--count"]) for size in (length, spacer)]
    entries = [linkgen.Entry(unescaped_frame(rng, size, bool(options["--fcs16"])), 0) for size in sizes]
    write_part(prefix, part, entries, sequence)


# FCS-16 all-escape frames of 12 octets take 18 buffer octets and of 13 octets 19, so five of the
# first and two of the second fill whole buffer words, and every first 13-octet frame of a group is
# stored from octet 8 behind a 12-octet frame stored from octet 6.
ESCAPE_GROUP_LENGTHS = [13, 13] + [12] * 5


def escape_groups_part(prefix, part, sequence):
    """Back-to-back FCS-16 all-escape frames, four of 12 octets and then COUNT groups of two of 13
    octets and five of 12 octets."""
    import linkgen

    options = part_options(part, ("--count", "--seed"))
    rng = random.Random(options["--seed"])
    sizes = [12] * 4 + ESCAPE_GROUP_LENGTHS * options["--count"]
    entries = [linkgen.Entry(linkgen.Frame(rng.choice(linkgen.PROTOCOLS), linkgen.random_payload(rng, size, 1.0),
                                           fcs16=True), 0) for size in sizes]
    write_part(prefix, part, entries, sequence)


# Backlogs built while the egress line trains. Slot k starts SHARED_END_FIRST_NS + k slots after the
# start of traffic with a TX_RETRAIN write (even k), whose 40th edge comes 5 us later, or a 2 us loss
# of the tx PLL lock from 3 us in (odd k), and the backlog's first SOF comes 8 us into the slot, within
# the training that follows either. A backlog takes at most SHARED_END_WORDS link words after its
# twelfth frame, 8 us, so that it has arrived before the training ends, and the line has sent it all
# long before the next slot, all-escape frames included.
SHARED_END_SLOT_NS = 40000
SHARED_END_FIRST_NS = 8000
SHARED_END_DELAY_NS = 8000
SHARED_END_WORDS = 600
SHARED_END_SHARES = (0.0, 0.05, 0.05, 0.3, 1.0)


def shared_end_part(prefix, part, sequence):
    """A 100-octet frame, then COUNT backlogs of 12 to 24 frames of 40 to 600 octets back to back,
    each ending in a frame A of 150 to 670 octets and a 4-octet frame B. Every backlog starts at
    octet 0 of a buffer word, behind the pad of the frame before it, so A's length is chosen to put
    its last stored octet at octet 0 to 6 of its word: B's 8 stored octets then follow it whole in
    that word, which stays partial. The frame ahead of A takes dense escapes now and then."""
    import linkgen

    options = part_options(part, ("--count", "--seed"))
    rng = random.Random(options["--seed"])

    # The source sends IDLE records before traffic starts, so a frame at the start of traffic sets
    # the time from which the slots are counted.
    entries = [linkgen.Entry(linkgen.Frame(0x0021, linkgen.random_payload(rng, 100, linkgen.ESCAPE_SHARE)), 0)]
    position = linkgen.word_count(100)
    for backlog in range(options["--count"]):
        due = round((SHARED_END_FIRST_NS + SHARED_END_DELAY_NS + backlog * SHARED_END_SLOT_NS) * 1000 / WORD_PS)
        assert due > position, f"backlog {backlog} does not fit its slot"
        entries[-1].gap = due - position
        position = due
        frames, words = [], 0
        for number in range(rng.randint(12, 24)):
            length = rng.randint(40, 600)
            if number >= 12 and words + linkgen.word_count(length) > SHARED_END_WORDS:
                break
            share = rng.choice(SHARED_END_SHARES) if number else 0.05
            frames.append(linkgen.Frame(rng.choice(linkgen.PROTOCOLS), linkgen.random_payload(rng, length, share)))
            words += linkgen.word_count(length)
        frames[-1].payload = linkgen.random_payload(rng, len(frames[-1].payload), rng.choice((0.05, 0.3, 1.0)))

        # stored sizes are the 4-octet prefix and the payload
        stored = sum(4 + len(frame.payload) for frame in frames)
        choices = [length for length in range(150, 671) if (stored + 4 + length - 1) % 16 <= 6]
        frames.append(linkgen.Frame(0x0021, linkgen.random_payload(rng, rng.choice(choices), linkgen.ESCAPE_SHARE)))
        frames.append(linkgen.Frame(0x0021, linkgen.random_payload(rng, 4, linkgen.ESCAPE_SHARE)))
        entries += [linkgen.Entry(frame, 0) for frame in frames]
        position += sum(linkgen.word_count(len(frame.payload)) for frame in frames)
    entries[-1].gap = 300
    write_part(prefix, part, entries, sequence)


def mode_lineframes(traffic, posmodel):
    """The model's line frames of the traffic with every frame stored in FCS-32 and in FCS-16 mode."""
    frames = list(read_frames(traffic.with_suffix(".frames")))
    for fcs16 in (False, True):
        path = traffic.parent / f"traffic.fcs{16 if fcs16 else 32}.frames"
        for frame in frames:
            frame.fcs16 = fcs16
        path.write_text("".join("\n".join(frame.lines()) + "\n" for frame in frames))
        result = run([posmodel, "frames", path, "-o", path.with_suffix(".lineframes")], timeout=600)
        assert result.returncode == 0, f"posmodel failed on {path.name}\n{result.stderr}"


def mode_writes(path):
    """CONTROL.FCS16 as the testbench set it, from reset: (time, bit, source) in time order."""
    writes = [(0, 0, "power_on")]
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "fcs16":
            if len(fields) != 4 or fields[2] not in ("0", "1"):
                raise ValueError(f"unparsed mode line: {line}")
            writes.append((int(fields[1]), int(fields[2]), fields[3]))
    return sorted(writes, key=lambda write: write[0])


def mode_changes(writes):
    """The writes and resets that change the mode: (time, old, new, source)."""
    changes, mode = [], 0
    for time_ps, bit, source in writes:
        if bit != mode:
            changes.append((time_ps, mode, bit, source))
            mode = bit
    return changes


def mode_range(changes, time_ps):
    """How many changes the writer has surely taken, and at most, for a SOF at the pins then."""
    low = sum(1 for when, *_ in changes if when + MODE_CROSS_PS < time_ps)
    high = sum(1 for when, *_ in changes if when - INGRESS_REACH_PS < time_ps)
    return low, high


def mode_after(changes, count):
    return changes[count - 1][2] if count else 0


def frame_mode(item):
    return 1 if item.state == "ok16" else 0


def take_alternative(target, frame):
    """A frame that may take either mode is due in the one it arrived in. An abort cut after the
    FCS-16 octets is a true prefix of the frame in that mode only."""
    for state, escaped in target.alternatives:
        other = Expected(target.ordinal, state, escaped, target.sof_ps, target.eof_ps)
        if (frame.state, frame.escaped) == (state, escaped) or \
                (is_prefix_abort(frame, other) and not is_prefix_abort(frame, target)):
            target.alternatives = [(target.state, target.escaped)] + \
                [other for other in target.alternatives if other != (state, escaped)]
            target.state, target.escaped = state, escaped
            return


def eof_corruptions(path):
    """Times at which the testbench flipped a bit of an EOF entry's FCS-16 in the link FIFO."""
    times = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "eofcorrupt":
            if len(fields) != 2:
                raise ValueError(f"unparsed corruption line: {line}")
            times.append(int(fields[1]))
    return times


def corrupted_frame(expected, time_ps):
    """The frame whose EOF entry was written to the link FIFO at that time: the last one whose EOF
    had left the pins before it."""
    return max((item for item in expected if item.eof_ps is not None and item.eof_ps < time_ps),
               key=lambda item: item.eof_ps, default=None)


def fcs16_expected(folder, traffic, sent, listed, expected):
    """Give each expected frame the model's line frame in the mode its SOF takes, and in the other
    mode as an alternative where the SOF is inside a write's window. A frame whose EOF entry was
    corrupted may end with an abort after its payload or be missing."""
    changes = mode_changes(mode_writes(folder / "result.txt"))
    for time_ps in eof_corruptions(folder / "result.txt"):
        item = corrupted_frame(expected, time_ps)
        if item is not None:
            item.tolerance = "may-abort"
    variants = {}
    for bit in (0, 1):
        path = traffic.parent / f"traffic.fcs{16 if bit else 32}.lineframes"
        variants[bit] = [("ok16" if bit and state == "ok" else state, escaped)
                         for state, escaped in read_lineframes(path)]
        assert len(variants[bit]) == len(listed), f"posmodel gave a different number of frames in {path.name}"
    positions, position = {}, 0
    for ordinal, frame in enumerate(sent):
        if position < len(listed) and (listed[position].protocol, listed[position].payload) == \
                (frame["protocol"], frame["payload"]):
            positions[ordinal] = position
            position += 1
    for item in expected:
        low, high = mode_range(changes, item.sof_ps)
        modes = [mode_after(changes, count) for count in range(low, high + 1)]
        item.state, item.escaped = variants[modes[0]][positions[item.ordinal]]
        item.alternatives = [variants[bit][positions[item.ordinal]] for bit in sorted(set(modes) - {modes[0]})]


def check_mode_order(changes, expected):
    """Every whole frame carries the mode of a change the writer may have taken at its SOF, and
    in source order the frames take the changes one after another, never going back."""
    errors, notes = [], []
    taken = 0
    counts = [0, 0]
    for item in expected:
        if item.outcome != "whole" or item.state not in GOOD_STATES:
            continue
        bit = frame_mode(item)
        counts[bit] += 1
        low, high = mode_range(changes, item.sof_ps)
        found = next((count for count in range(max(taken, low), high + 1) if mode_after(changes, count) == bit),
                     None)
        if found is None:
            errors.append(f"source frame {item.ordinal} (SOF at {item.sof_ps} ps) left with FCS-{16 if bit else 32}, "
                          f"which no write taken in source order gives it")
            continue
        taken = found
    notes.append(f"FCS-32 frames {counts[0]}, FCS-16 frames {counts[1]}")
    for when, old, new, source in changes:
        first = next((item for item in expected if item.outcome == "whole" and item.state in GOOD_STATES
                      and item.sof_ps > when - INGRESS_REACH_PS and frame_mode(item) == new), None)
        if first is not None and first.sof_ps < when + MODE_CROSS_PS + 1_000_000:
            notes.append(f"FCS-{16 if new else 32} from a SOF {(first.sof_ps - when) / 1000:.0f} ns after the "
                         f"change by {source}")
    return errors, notes


def check_mode_shown(changes, expected, source):
    """Each change from the given source is followed by frames in its new mode."""
    errors, notes = [], []
    chosen = [number for number, change in enumerate(changes) if change[3] == source]
    if not chosen:
        return [f"no change of CONTROL.FCS16 by {source}"], notes
    for number in chosen:
        when, old, new, _ = changes[number]
        until = changes[number + 1][0] - INGRESS_REACH_PS if number + 1 < len(changes) else float("inf")
        shown = [item for item in expected if item.outcome == "whole" and item.state in GOOD_STATES
                 and when + MODE_CROSS_PS < item.sof_ps < until]
        wrong = [item.ordinal for item in shown if frame_mode(item) != new]
        notes.append(f"{len(shown)} frames after the {source} change to FCS-{16 if new else 32}")
        if len(shown) < MODE_SHOWN_FRAMES:
            errors.append(f"{len(shown)} whole frames after the {source} change at {when} ps, "
                          f"{MODE_SHOWN_FRAMES} needed to show it")
        if wrong:
            errors.append(f"frames {wrong[:5]} after the {source} change at {when} ps not in FCS-{16 if new else 32}")
    return errors, notes


def check_stored_backlog(changes, expected, lengths, traffic_ps):
    """DR-16: at one write of the run, the buffer holds at least 100 KiB of frames stored in the
    mode before it, which then leave in that mode."""
    errors, notes = [], []
    best = 0
    for when, old, new, source in changes:
        if when < traffic_ps:
            continue
        held = [item for item in expected if item.outcome == "whole" and item.state in GOOD_STATES
                and frame_mode(item) == old and item.eof_ps is not None
                and item.eof_ps + INGRESS_REACH_PS < when and item.received.start_ps > when]
        stored = sum(4 + lengths[item.ordinal] + 2 * old for item in held)
        notes.append(f"{stored} octets stored in FCS-{16 if old else 32} at the write at {when / 1e6:.1f} us")
        best = max(best, stored)
    if best < DR16_BACKLOG_OCTETS:
        errors.append(f"at most {best} octets stored in the old mode at a write, not the {DR16_BACKLOG_OCTETS} "
                      f"of the case")
    return errors, notes


def check_stored_modes(changes, expected):
    """Frames that left the line while CONTROL.FCS16 surely held the other mode, so that they show
    the stored bit and not the register."""
    behind = [item for item in expected if item.outcome == "whole" and item.state in GOOD_STATES
              and len(set(mode_range(changes, item.received.start_ps))) == 1
              and mode_after(changes, mode_range(changes, item.received.start_ps)[0]) != frame_mode(item)]
    notes = [f"{len(behind)} frames sent while the register held the other mode"]
    if len(behind) < MODE_SHOWN_FRAMES:
        return [f"{len(behind)} frames sent while the register held the other mode, the stored bit was not "
                f"shown"], notes
    return [], notes


def check_three_in_word(expected):
    """Back-to-back shortest frames put the end of one frame, a whole frame and the start of a
    third into one line word."""
    whole = [item for item in expected if item.outcome == "whole"]
    found = sum(1 for first, middle, last in zip(whole, whole[1:], whole[2:])
                if last.ordinal == first.ordinal + 2 and (first.received.end - 1) // 16 == last.received.start // 16)
    notes = [f"{found} line words with three frames"]
    return ([] if found else ["no line word holds parts of three frames"]), notes


def check_escaped_fcs(expected):
    """Every frame of the part ends in two escaped FCS-16 octets on the line."""
    whole = [item for item in expected if item.outcome == "whole"]
    escaped = [item for item in whole if item.state == "ok16" and item.received.escaped[-4] == 0x7D
               and item.received.escaped[-2] == 0x7D]
    notes = [f"{len(escaped)} of {len(whole)} frames with both FCS-16 octets escaped"]
    if not whole or len(escaped) != len(whole):
        return [f"{len(whole) - len(escaped)} frames without two escaped FCS-16 octets"], notes
    return [], notes


def check_length_sweep(expected, lengths):
    """Every sweep length leaves whole with its FCS-16 16 times."""
    counts = {length: 0 for length in SWEEP_LENGTHS}
    for item in expected:
        if item.outcome == "whole" and item.state == "ok16" and lengths[item.ordinal] in counts:
            counts[lengths[item.ordinal]] += 1
    short = [length for length, count in counts.items() if count < 16]
    notes = [f"{len(SWEEP_LENGTHS) - len(short)} of {len(SWEEP_LENGTHS)} lengths 16 times whole"]
    return ([f"lengths {short[:8]} not whole 16 times"] if short else []), notes


def check_eof_corrupt(folder, result, expected):
    """DR-43: the frame whose EOF entry lost its FCS-16 complement leaves with its payload and the
    abort, or not at all, and counts as a link CRC error."""
    errors, notes = [], []
    times = eof_corruptions(folder / "result.txt")
    if len(times) != 1:
        return [f"{len(times)} EOF entries corrupted, one expected"], notes
    item = corrupted_frame(expected, times[0])
    if item is None:
        return ["no frame ended before the corrupted EOF entry"], notes
    notes.append(f"frame {item.ordinal} with a corrupted EOF entry {item.outcome}")
    if item.outcome == "whole":
        errors.append(f"source frame {item.ordinal} left whole although its EOF entry was corrupted")
    elif item.outcome == "abort" and unescaped_length(item.received.escaped[:-1]) < \
            unescaped_length(item.escaped) - 2:
        errors.append(f"source frame {item.ordinal} aborted before the end of its payload")
    errors += [] if result["registers"].get(("end", "LINK_CRC_ERRORS")) == 1 else \
        [f"LINK_CRC_ERRORS {result['registers'].get(('end', 'LINK_CRC_ERRORS'))}, 1 expected"]
    return errors, notes


def nonzero_fill_part(prefix, part, sequence):
    """Frames of 4 to 40 octets and of mixed length whose last DATA word carries 0xAA in its fill
    octets, with the link CRC of the EOF taken over them."""
    import linkgen
    from poslib.crc import link_crc

    fields = part.split()
    options = dict(zip(fields[1::2], map(int, fields[2::2])))
    assert set(options) == {"--count", "--gap", "--seed"}, f"cannot read part '{part}'"
    rng = random.Random(options["--seed"])
    lengths = list(range(4, 41)) + [linkgen.mix_length(rng) for _ in range(options["--count"])]
    entries = [linkgen.Entry(linkgen.Frame(rng.choice(linkgen.PROTOCOLS), linkgen.random_payload(rng, length, 0.05),
                                           fcs16=True), options["--gap"]) for length in lengths]
    link = linkgen.build(entries, sequence)
    for record in link.records:
        if isinstance(record, int):
            continue
        length = int.from_bytes(record[0][4:6], "big")
        data = [index for index in range(1, len(record) - 1) if (index - 1) % 33 != 32]
        used = length - 16 * (len(data) - 1)
        record[data[-1]] = record[data[-1]][:used] + b"\xaa" * (16 - used)
        running = link_crc(b"".join([record[0]] + [record[index] for index in data]))
        record[-1] = record[-1][:8] + running.to_bytes(4, "big") + (running ^ 0xFFFFFFFF).to_bytes(4, "big")
    command = f"test_top.py {part}"
    linkgen.write_link(prefix.with_suffix(".link"), link, command)
    linkgen.write_frames(prefix.with_suffix(".frames"), link, command)


def check_abort_ends(expected):
    """The aborts of the run reach the line as the abort sequence, at least one for each planned
    cause besides the tx reset, whose abort word the reset keeps off the line."""
    aborted = [item.ordinal for item in expected if item.received is not None and item.received.state == "abort"]
    notes = [f"frames {aborted} aborted"]
    return ([] if len(aborted) >= 3 else [f"{len(aborted)} aborts on the line, 3 planned"]), notes


FCS16_CONTROLS = {}


def fcs16_checks(scenario, folder, traffic, result, expected):
    changes = mode_changes(mode_writes(folder / "result.txt"))
    errors, notes = check_mode_order(changes, expected)
    lengths = {index: len(frame["payload"]) for index, frame in enumerate(parse_link(traffic.with_suffix(".link")))}
    for name in FCS16_CONTROLS.get(scenario.name, ()):
        if name.startswith("shown:"):
            found, said = check_mode_shown(changes, expected, name[6:])
        elif name == "stored_backlog":
            found, said = check_stored_backlog(changes, expected, lengths, result["traffic"] or 0)
        elif name == "stored_modes":
            found, said = check_stored_modes(changes, expected)
        elif name == "three_in_word":
            found, said = check_three_in_word(expected)
        elif name == "escaped_fcs":
            found, said = check_escaped_fcs(expected)
        elif name == "length_sweep":
            found, said = check_length_sweep(expected, lengths)
        elif name == "abort_ends":
            found, said = check_abort_ends(expected)
        elif name == "eof_corrupt":
            found, said = check_eof_corrupt(folder, result, expected)
        else:
            raise AssertionError(f"unknown FCS-16 check {name}")
        errors += found
        notes += said
    return errors, notes


FCS16_CLOCKS = {**CLOCKS, "fcs16": None}


def flips(first_ns, step_ns, count, fcs16_first=True):
    """Writes of CONTROL that set and clear FCS16 in turn, SCRAMBLE kept."""
    return {f"write{index}": f"{first_ns + step_ns * index}:02:{0x11 if (index % 2 == 0) == fcs16_first else 0x01:08x}"
            for index in range(count)}


# Each all-escape jumbo frame takes twice its link time on the line, so the buffer fills at about
# 560 MB/s and holds 100 KiB about 190 us into the traffic. Stop rises near 217 us, and the source
# spends its allowance up to about 262 us and resumes near 414 us.
DR16_PARTS = ["--jumbo --all-escape --count 36 --seed 230", "--mix --count 40 --gap 4 --seed 231"]

# Writes one link word apart, each 10 us after the one before, end at every link word of three frames:
# 9 for shortest frames of 3 link words, 15 for 36-octet frames of 5.
SHORTEST_SWITCH_WRITES = {f"write{index}": f"{8000 + 10000 * index + round(index * 40000 / 3000)}:02:"
                                            f"{0x11 if index % 2 == 0 else 0x01:08x}" for index in range(9)}
MODE_SWITCH_WRITES = {f"write{index}": f"{8000 + 10000 * index + round(index * 40000 / 3000)}:02:"
                                        f"{0x11 if index % 2 == 0 else 0x01:08x}" for index in range(15)}

SCENARIOS += [
    Scenario("fcs16_mixed", "FCS-16 option: frames of mixed length bit-exact with the 16-bit FCS",
             ["--mix --count 24 --random-gap --gap 6 --seed 211"], dict(FCS16_CLOCKS)),
    Scenario("fcs16_shortest_b2b", "FCS-16 option, DR-9: back-to-back shortest frames of 11 line octets behind an "
             "all-escape jumbo frame, three frames in a line word",
             ["--jumbo --all-escape --count 1 --seed 241", "--shortest-b2b --count 600 --seed 212"],
             dict(FCS16_CLOCKS), full_line=True),
    Scenario("fcs16_shortest_backlog", "DR-45, DR-46: 2,000 back-to-back shortest FCS-16 frames from a backlog with "
             "drifting clocks, no idle octet between frames, line credit back to 0 when idle",
             ["--shortest-b2b --count 2000 --backlog-every 250 --seed 242"],
             {**DRIFT, "fcs16": None, "credit_idle": None}, full_line=True),
    Scenario("fcs16_escaped_fcs", "FCS-16 option, DR-13: all-escape frames whose two FCS-16 octets are 0x7E or "
             "0x7D", ["escaped-fcs16 --count 24 --gap 0 --seed 213"], dict(FCS16_CLOCKS), full_line=True),
    Scenario("fcs16_jumbo", "FCS-16 option, DR-1: jumbo frames cut through",
             ["--jumbo --count 4 --seed 214"], dict(FCS16_CLOCKS)),
    Scenario("fcs16_latency_idle", "DR-49, requirement: 2 us first-octet latency of FCS-16 frames on an idle line "
             "with drifting clocks",
             ["--length 40 --count 4 --gap 120 --seed 20", "--length 1500 --count 4 --gap 120 --seed 21",
              "--length 9216 --count 1 --gap 120 --seed 22", "--mix --count 6 --gap 160 --seed 23"],
             {**DRIFT, "fcs16": None}, latency=True),
    Scenario("fcs16_length_sweep", "DR-48: FCS-16 frames of 4 to 40, 9,215 and 9,216 octets, each length at every "
             "octet offset of a buffer word", ["length-sweep --seed 247"], dict(FCS16_CLOCKS)),
    Scenario("fcs16_pulled_clock", "FCS-16 option, DR-5: rx clock pulled mid-frame with runts, abort within 1 us, "
             "never a good FCS on the damaged frame",
             ["--length 3000 --count 2 --gap 200 --seed 215", "--mix --count 10 --seed 216"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "pull0": "1:120:3:4000:3"}, abort_time=True),
    Scenario("fcs16_pull_eof", "FCS-16 option: rx clock pulled at the EOF word, which carries the FCS-16, of an "
             "all-escape frame on an idle line, abort within 1 us",
             ["--length 432 --all-escape --protocol 0021 --count 1 --gap 200 --seed 217", "--mix --count 10 --seed 218"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "pull0": "0:28:0:4000:0"}, abort_time=True),
    Scenario("fcs16_abort_ends", "DR-42: FCS-16 frames ended by a tx reset inside an all-escape jumbo frame, a CHECK "
             "and an EOF mismatch and a cut on loss, each with the abort sequence, line credit back to 0 when idle",
             ["--jumbo --all-escape --count 3 --gap 40 --seed 243",
              "--length 1000 --count 4 --gap 4 --bad-check 1 --bad-crc 2 --seed 244",
              "--length 100 --count 1 --gap 6000 --seed 248",
              "--length 3000 --count 2 --gap 200 --seed 245", "--mix --count 10 --seed 246"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "soft_reset": "tx", "soft_reset_at_ns": 20000,
              "pull0": "9:120:3:4000:3", "credit_idle": None}, abort_time=True),
    Scenario("fcs16_pull_runt_eof", "DR-43: one bit of the FCS-16 in an EOF entry flipped in the link FIFO write, "
             "and the clock pulled with runts at the EOF word of a 432-octet frame: the corrupted frame aborted "
             "after its payload or missing, abort within 1 us, never a bad FCS-16",
             ["--mix --count 10 --gap 20 --seed 251", "--length 432 --protocol 0021 --count 1 --gap 200 --seed 252",
              "--mix --count 10 --seed 253"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "eof_corrupt_at_ns": 2000, "pull0": "10:28:0:4000:3",
              "write0": "1000:04:0000002c"}, abort_time=True),
    Scenario("fcs16_nonzero_fill", "DR-44: FCS-16 frames of 4 to 40 octets and of mixed length with 0xAA in the "
             "fill octets of the last DATA word", ["nonzero-fill --count 20 --gap 2 --seed 254"],
             dict(FCS16_CLOCKS)),
    Scenario("fcs16_mode_switch_traffic", "DR-47: FCS16 set and cleared 15 times in back-to-back 36-octet frames, "
             "the writes ending at every link word of three frames, modes change once per write within 464 ns",
             ["--length 36 --count 2700 --seed 219", "--mix --count 20 --gap 4 --seed 220"],
             {**CLOCKS, **MODE_SWITCH_WRITES}),
    Scenario("fcs16_mode_switch_shortest", "DR-47: FCS16 set and cleared 9 times in back-to-back shortest frames, "
             "the writes ending at every link word of three frames, modes change once per write within 464 ns",
             ["--shortest-b2b --count 3000 --seed 249", "--mix --count 20 --gap 4 --seed 250"],
             {**CLOCKS, **SHORTEST_SWITCH_WRITES}),
    Scenario("fcs16_dr16_to16", "DR-16: FCS16 set with over 100 KiB of all-escape frames stored in FCS-32 mode, "
             "then cleared and set again, every frame in the mode it was stored in",
             DR16_PARTS, {**CLOCKS, **flips(210000, 30000, 2), "write2": "450000:02:00000011"}, full_line=True,
             limit_us=1500),
    Scenario("fcs16_dr16_to32", "DR-16: FCS16 cleared with over 100 KiB of all-escape frames stored in FCS-16 "
             "mode, every frame in the mode it was stored in",
             DR16_PARTS, {**FCS16_CLOCKS, **flips(210000, 40000, 1, fcs16_first=False)}, full_line=True,
             limit_us=1500),
    Scenario("fcs16_write_after_resets_rx", "FCS-16 option, resets: rx reset alone in FCS-16 traffic, FCS16 cleared "
             "in the first access after the release, later frames FCS-32",
             ["--mix --count 40 --gap 2 --seed 232"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "soft_reset": "rx", "soft_reset_at_ns": 4000,
              "after_reset_write": "02:00000001"}),
    Scenario("fcs16_mode_in_core_reset", "FCS-16 option, resets: FCS16 set while the core alone is in reset 4 us "
             "into traffic, frames after the release FCS-16",
             ["--mix --count 12 --gap 4 --seed 233", "--mix --count 20 --gap 4 --seed 234"],
             {**CLOCKS, **AFTER_EVENT, "soft_reset": "core", "soft_reset_at_ns": 4000,
              "soft_reset_write": "02:00000011"}, underruns=1),
    Scenario("fcs16_mode_in_core_reset_late", "FCS-16 option, resets: FCS16 set while the core alone is in reset "
             "9 us into traffic, frames after the release FCS-16",
             ["--mix --count 10 --gap 4 --seed 76", "--length 100 --count 1 --gap 3000 --seed 79",
              "--mix --count 20 --gap 4 --seed 234"],
             {**CLOCKS, **AFTER_EVENT, "soft_reset": "core", "soft_reset_at_ns": 9000,
              "soft_reset_write": "02:00000011"}, underruns=1),
    Scenario("fcs16_write_after_resets_core", "FCS-16 option, resets: FCS16 set in the first access after a core "
             "reset alone, frames after it FCS-16",
             ["--mix --count 12 --gap 4 --seed 233", "--mix --count 20 --gap 4 --seed 234"],
             {**CLOCKS, **AFTER_EVENT, "soft_reset": "core", "soft_reset_at_ns": 4000,
              "after_reset_write": "02:00000011"}, underruns=1),
    Scenario("fcs16_write_after_resets_tx", "FCS-16 option, DR-15, DR-16: tx reset alone with FCS-16 frames queued, "
             "FCS16 cleared in the first access after the release, queued frames FCS-16 and later ones FCS-32",
             ["--mix --count 20 --gap 2 --seed 235", "--jumbo --count 2 --seed 236", "--shortest-b2b --count 300 "
              "--seed 237", "--mix --count 20 --gap 40 --seed 238"],
             {**FCS16_CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 3000, "after_reset_write": "02:00000001"},
             full_line=True),
    Scenario("fcs16_board_reset", "FCS-16 option, resets: reset_n in FCS-16 traffic returns FCS16 to 0, frames "
             "after it FCS-32", ["--mix --count 30 --gap 2 --seed 239"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "board_reset_at_ns": 9000}),
    Scenario("fcs16_write_after_resets_board", "FCS-16 option, resets: FCS16 set in the first register clock cycle "
             "after reset_n, frames after it FCS-16", ["--mix --count 30 --gap 2 --seed 240"],
             {**FCS16_CLOCKS, **AFTER_EVENT, "board_reset_at_ns": 9000, "after_reset_write": "02:00000011"}),
]

# DR-51 on a line without backlog. The egress line starts a frame on two visible words and cannot
# tell frames apart inside a word, so a line word that holds one frame's end and the next frame's
# start keeps the first frame open until the next word.
SCENARIOS += [
    Scenario("b2b_fcs16_shared_word", "DR-51: FCS-16, LEAD 44, idle line: a 44-octet frame stored from octet 0, "
             "a 4-octet frame and a 5-octet frame one IDLE word apart share its fourth buffer word; every frame "
             "whole, no underrun", ["shared-word-fcs16 --count 150 --gap 100 --seed 270"],
             {**FCS16_CLOCKS, "lead": 44, "frame_starts": None}, controls=("shared_word",)),
    Scenario("b2b_fcs16_escaped_fcs", "DR-51: back-to-back FCS-16 frames of 10 to 16 unescaped octets whose "
             "FCS-16 holds 0x7E or 0x7D, idle line; every frame whole, no underrun",
             ["short-escaped-fcs16 --count 3000 --seed 271"], dict(FCS16_CLOCKS)),
]

# DR-51 on a line without backlog, with the layouts of the underruns of fcs16_length_sweep and
# b2b_escape_sweep repeated, so that they meet many phases of core_clk against the line. In the
# first two a short frame lies whole in the buffer word that holds the end of the frame ahead and
# the start of the frame behind. In the last two an all-escape frame's last unit leaves two full
# words ahead of its partial last word, and the next frame follows a cycle later.
SHARED_WORD_PAIR_LENGTHS = (25, 28, 29, 30, 40)
ESCAPE_OFFSETS = {"b2b_escape_13_octets": (13, (11, 14)), "b2b_fcs16_escape_12_13_octets": (13, (8, 11))}
SCENARIOS += [
    Scenario("b2b_fcs16_shared_word_pairs", "DR-51: back-to-back unescaped FCS-16 pairs of a 25-, 28-, 29-, 30- or "
             "40-octet frame and a 4- or 5-octet frame, 96 pairs of each length, idle line; every frame whole, "
             "no underrun",
             [f"shared-word-pairs --length {length} --spacer 4 --count 96 --fcs16 1 --seed {400 + length}"
              for length in SHARED_WORD_PAIR_LENGTHS], {**FCS16_CLOCKS, "frame_starts": None},
             controls=("shared_words",)),
    Scenario("b2b_shared_word_pairs", "DR-51: the stored layout of b2b_fcs16_shared_word_pairs with FCS-32, every "
             "frame 2 octets longer; every frame whole, no underrun",
             [f"shared-word-pairs --length {length + 2} --spacer 6 --count 96 --fcs16 0 --seed {400 + length}"
              for length in SHARED_WORD_PAIR_LENGTHS], {**CLOCKS, "frame_starts": None},
             controls=("shared_words",)),
    Scenario("b2b_escape_13_octets", "DR-51: 600 back-to-back all-escape 13-octet frames, 37 or 38 stored from "
             "each octet of a buffer word, idle line; every frame whole, no underrun",
             ["--length 13 --all-escape --count 600 --seed 313"], {**CLOCKS, "frame_starts": None},
             controls=("escape_offsets",)),
    Scenario("b2b_fcs16_escape_12_13_octets", "DR-51: back-to-back FCS-16 all-escape frames, 170 groups of two of "
             "13 octets stored from octets 8 and 11 and five of 12 octets, idle line; every frame whole, no underrun",
             ["escape-groups --count 170 --seed 314"], {**FCS16_CLOCKS, "frame_starts": None},
             controls=("escape_offsets",)),
]

# Flag sharing in a backlog whose last two frames share the partial last buffer word of the first,
# 12 backlogs after TX_RETRAIN and 12 after a tx PLL loss of lock, in alternate slots.
SHARED_END_EVENTS = 12
SHARED_END_PLUSARGS = {
    **{f"write{index}": f"{SHARED_END_FIRST_NS + 2 * index * SHARED_END_SLOT_NS}:02:00000009"
       for index in range(SHARED_END_EVENTS)},
    "tx_lock_loss_repeat": SHARED_END_EVENTS, "tx_lock_loss_first_ns": SHARED_END_FIRST_NS + SHARED_END_SLOT_NS + 3000,
    "tx_lock_loss_period_ns": 2 * SHARED_END_SLOT_NS, "tx_lock_loss_ns": 2000}
SCENARIOS += [
    Scenario("backlog_shared_end_word", "flag sharing: 24 backlogs built while the egress line trains after "
             "TX_RETRAIN or a tx PLL loss of lock, each ending in a frame under the lead and a 4-octet frame stored "
             "whole in its last buffer word; one shared flag between every two backlogged frames",
             [f"shared-end-backlogs --count {2 * SHARED_END_EVENTS} --seed 600"],
             {**DRIFT, **SHARED_END_PLUSARGS, "frame_starts": None}, full_line=True, limit_us=1100,
             controls=("shared_end_backlogs",)),
]

FCS16_CONTROLS.update({
    "fcs16_shortest_b2b": ("three_in_word",),
    "fcs16_shortest_backlog": ("three_in_word",),
    "fcs16_escaped_fcs": ("escaped_fcs",),
    "fcs16_length_sweep": ("length_sweep",),
    "fcs16_abort_ends": ("abort_ends",),
    "fcs16_pull_runt_eof": ("eof_corrupt",),
    "fcs16_mode_switch_traffic": ("shown:write",),
    "fcs16_mode_switch_shortest": ("shown:write",),
    "fcs16_dr16_to16": ("stored_backlog", "stored_modes", "shown:write"),
    "fcs16_dr16_to32": ("stored_backlog", "stored_modes"),
    "fcs16_write_after_resets_rx": ("shown:after_soft_reset_rx",),
    "fcs16_mode_in_core_reset": ("shown:reset_write",),
    "fcs16_mode_in_core_reset_late": ("shown:reset_write",),
    "fcs16_write_after_resets_core": ("shown:after_soft_reset_core",),
    "fcs16_write_after_resets_tx": ("shown:after_soft_reset_tx", "stored_modes"),
    "fcs16_board_reset": ("shown:board_reset",),
    "fcs16_write_after_resets_board": ("shown:after_board_reset",),
})

LONG_SCENARIOS += [
    Scenario("long_fcs16_all_escape", "FCS-16 option, DR-1, DR-13: all-escape frames at full line rate",
             ["--mix --all-escape --count 6000 --seed 260", "--mix --all-escape --count 40 --gap 1500 --seed 261"],
             dict(FCS16_CLOCKS), full_line=True, latency=True, limit_us=30000, wall_s=7200),
    Scenario("long_fcs16_shortest", "FCS-16 option, DR-1, DR-2, DR-9: back-to-back shortest frames at full line "
             "rate", ["--shortest-b2b --count 70000 --backlog-every 250 --seed 262",
                      "--length 4 --count 40 --gap 300 --seed 263"],
             dict(FCS16_CLOCKS), full_line=True, latency=True, limit_us=15000, wall_s=7200),
    Scenario("long_fcs16_after_stop", "FCS-16 option, requirement: the source spends its 64 KiB after stop",
             ["--after-stop --mix --all-escape --seed 264"], dict(FCS16_CLOCKS), full_line=True, after_stop=True,
             latency=True, limit_us=8000, wall_s=7200),
]


def plusarg_list(scenario, folder, traffic):
    args = {"link": traffic.with_suffix(".link"), "source_log": folder / "source.log",
            "words": folder / "line.words", "times": folder / "line.times", "result": folder / "result.txt",
            "scenario": scenario.name, "limit_us": scenario.limit_us, **scenario.plusargs}
    if COVERAGE:
        args["verilator+coverage+file+" + str(folder / "coverage.dat")] = None
    # plusargs from the environment come first, so they win
    return os.environ.get("POS_TB_PLUSARGS", "").split() + [f"+{key}" if value is None else f"+{key}={value}"
                                                           for key, value in args.items()]


def simulate(simulator, posmodel, scenario):
    folder = BUILD / scenario.name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    started = time.monotonic()
    try:
        traffic = make_traffic(scenario, folder, posmodel)
        sim = run([simulator, *plusarg_list(scenario, folder, traffic)], timeout=scenario.wall_s, cwd=folder)
        (folder / "sim.log").write_text(sim.stdout + sim.stderr)
        assert sim.returncode == 0, f"simulator exited with {sim.returncode}: {sim.stderr[-2000:]}"
        assert (folder / "result.txt").exists() and (folder / "line.words").exists(), "the simulation wrote no results"
        outcome = analyse(scenario, folder, traffic, scramble="no_scramble" not in scenario.plusargs)
        if COVERAGE and not (folder / "coverage.dat").exists():
            outcome.errors.append("the simulation wrote no coverage.dat")
    except subprocess.TimeoutExpired:
        outcome = Outcome([f"simulation ran past {scenario.wall_s} s"], "timed out", [], [])
    except (AssertionError, OSError, ValueError) as error:
        outcome = Outcome([f"{type(error).__name__}: {error}"], "could not run", [], [])
    elapsed = time.monotonic() - started
    simulated_us = 0.0
    if (folder / "result.txt").exists():
        simulated = re.search(r"^end \S+ (\d+)", (folder / "result.txt").read_text(), re.MULTILINE)
        simulated_us = int(simulated[1]) / 1e6 if simulated else 0.0
    verdict = "FAIL" if outcome.errors else "PASS"
    outcome.line = f"top {scenario.name}: {verdict} {outcome.summary}, {simulated_us:.0f} us in {elapsed:.0f} s"
    if outcome.errors:
        outcome.line += f"; first error: {outcome.errors[0]}"
    (folder / "summary.txt").write_text(outcome.line + "\n" + "\n".join(outcome.errors) + "\n")
    return outcome


def scenario_params(scenarios):
    params = []
    for scenario in scenarios:
        marks = [pytest.mark.xfail(reason=scenario.xfail, strict=True)] if scenario.xfail else []
        params.append(pytest.param(scenario, id=scenario.name, marks=marks))
    return params


# The scenarios selected for the session run side by side, each simulation on one core,
# and every test waits for its own.
PARALLEL = int(os.environ.get("POS_TB_PARALLEL", "3"))
_runs = {}
_pool = None


def scenario_outcome(request, simulator, posmodel, scenario):
    global _pool
    if _pool is None:
        _pool = ThreadPoolExecutor(max_workers=max(PARALLEL, 1))
        request.session.config.add_cleanup(lambda: _pool.shutdown(cancel_futures=True))
        for item in request.session.items:
            callspec = getattr(item, "callspec", None)
            chosen = callspec.params.get("scenario") if callspec else None
            runnable = not item.get_closest_marker("skipif") or LONG
            if isinstance(chosen, Scenario) and chosen.name not in _runs and runnable:
                _runs[chosen.name] = _pool.submit(simulate, simulator, posmodel, chosen)
    if scenario.name not in _runs:
        _runs[scenario.name] = _pool.submit(simulate, simulator, posmodel, scenario)
    return _runs[scenario.name].result()


@pytest.mark.parametrize("scenario", scenario_params(SCENARIOS + LIMIT_SCENARIOS))
def test_scenario(request, capsys, simulator, posmodel, scenario):
    outcome = scenario_outcome(request, simulator, posmodel, scenario)
    with capsys.disabled():
        print("\n" + outcome.line)
    assert not outcome.errors, "\n".join(outcome.errors[:20])


@pytest.mark.skipif(not LONG, reason="full-length run, set POS_LONG=1")
@pytest.mark.parametrize("scenario", scenario_params(LONG_SCENARIOS))
def test_long_scenario(request, capsys, simulator, posmodel, scenario):
    outcome = scenario_outcome(request, simulator, posmodel, scenario)
    with capsys.disabled():
        print("\n" + outcome.line)
    assert not outcome.errors, "\n".join(outcome.errors[:20])


ABORT_FIGURE = re.compile(r"abort (\d+) ns after the last rx edge")


def sweep_report(lines):
    """Abort time of each sweep case from its result line, and the worst case."""
    errors, times = [], {}
    for name, line in lines:
        found = ABORT_FIGURE.findall(line)
        if len(found) != 1:
            errors.append(f"{name}: no abort time in its result: {line}")
        else:
            times[name] = int(found[0])
    worst = max(times, key=times.get, default=None)
    over = [name for name, value in times.items() if value > ABORT_LIMIT_NS]
    text = [f"{name}: abort {value} ns" for name, value in times.items()]
    if worst is not None:
        text.append(f"worst abort {times[worst]} ns in {worst}, {len(over)} of {len(times)} cases over 1 us")
    return errors, text


@pytest.mark.parametrize("selection", [
    pytest.param("ci", id="abort_sweep"),
    pytest.param("full", id="long_abort_sweep",
                 marks=pytest.mark.skipif(not LONG, reason="full sweep, set POS_LONG=1")),
])
def test_abort_sweep_worst(request, simulator, posmodel, selection):
    chosen = [scenario for cut, scenario in SWEEP.items() if selection == "full" or cut in SWEEP_IN_CI]
    lines = [(scenario.name, scenario_outcome(request, simulator, posmodel, scenario).line) for scenario in chosen]
    errors, text = sweep_report(lines)
    (BUILD / f"abort_sweep_{selection}.txt").write_text("\n".join(text + errors) + "\n")
    # captured, so that -s or -rP shows it also from an xdist worker
    print("\n".join(text + errors))
    assert not errors, "\n".join(errors)


def test_overflow_status(request, simulator, posmodel):
    """STATUS.OVERFLOW in the reads taken during the overflow scenarios."""
    errors = []
    for scenario in [item for item in LIMIT_SCENARIOS if item.overflow]:
        outcome = scenario_outcome(request, simulator, posmodel, scenario)
        assert outcome.expected, f"the {scenario.name} scenario did not run: {outcome.line}"
        log = read_source_log(BUILD / scenario.name / "source.log")
        found, _ = overflow_status_errors(outcome.expected, read_polls(BUILD / scenario.name / "result.txt"),
                                          log["stops"])
        errors += [f"{scenario.name}: {error}" for error in found]
    assert not errors, "\n".join(errors)


# four-state run

def library_copies(libraries, folder):
    """Copies of the simulation libraries without the DP16KD black box of cells_sim.v. Icarus has
    no library files that give way to a module defined elsewhere, and the black box clashes with the
    model in sim/ecp5."""
    copies = []
    for library in libraries:
        text, _ = re.subn(r"\(\*\s*blackbox\s*\*\)\s*module\s+DP16KD\b.*?\bendmodule\b", "",
                          library.read_text(), flags=re.DOTALL)
        copies.append(folder / library.name)
        copies[-1].write_text(text)
    return copies


with warnings.catch_warnings():
    # the marker is not registered in a pytest configuration
    warnings.simplefilter("ignore", pytest.PytestUnknownMarkWarning)
    FOUR_STATE = pytest.mark.four_state


@FOUR_STATE
def test_four_state_after_reset():
    """Icarus run from power-on: no control output unknown after reset, no lane unknown once training starts."""
    require("iverilog")
    require("vvp")
    if not os.environ.get("POS_TB_DUT"):
        assert TOP.exists(), f"{TOP.relative_to(ROOT)} does not exist yet"
    sources, libraries = design_files()
    folder = BUILD / "four_state"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    image = folder / "tb_top.vvp"
    trimmed = library_copies(libraries, folder)
    build = run(["iverilog", "-g2012", "-DNO_INCLUDES", f"-I{YOSYS_ECP5}", "-s", "tb_top", "-o", image,
                 *sources, *trimmed, *TESTBENCH], timeout=900)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    assert build.returncode == 0, f"iverilog failed\n{build.stderr[-4000:]}"
    try:
        sim = run(["vvp", "-n", image, "+xcheck_us=12", f"+result={folder / 'result.txt'}",
                   f"+words={folder / 'line.words'}"], timeout=1200, cwd=folder)
    except subprocess.TimeoutExpired:
        pytest.fail("four-state run ran past 1200 s")
    (folder / "sim.log").write_text(sim.stdout + sim.stderr)
    assert sim.returncode == 0, sim.stderr[-2000:]
    result = read_result(folder / "result.txt")
    assert result["end"] == "xcheck", f"run ended with {result['end']}"
    checks = {name: (verdict, detail) for name, verdict, detail in result["checks"]}
    for name in ("control_outputs_known", "tx_lanes_known"):
        assert name in checks, f"check {name} did not run"
        assert checks[name][0] == "ok", f"{name}: {checks[name][1]}"


# the checks themselves, on line streams made by the model

def synthetic_run(folder, posmodel, frames_path, traffic, underruns=0, delay_ps=900_000, gap=3):
    """Write the outputs of a faultless simulation of the given frames into folder."""
    folder.mkdir(parents=True, exist_ok=True)
    words = folder / "line.words"
    result = run([posmodel, "line", frames_path, "--train", "1024", "--gap", gap, "-o", words], timeout=120)
    assert result.returncode == 0, result.stderr
    count = len(b"".join(read_words(words))) // 16
    (folder / "line.times").write_text("".join(f"{round(index * WORD_PS)}\n" for index in range(count)))

    # every frame reaches the rx pins a fixed time before it reaches the line
    raw, stream = descrambled_stream(words)
    sent = parse_link(traffic.with_suffix(".link"))
    lines = list(read_lineframes(traffic.with_suffix(".lineframes")))
    log = ["stop 1 0", "stop 0 1000000"]
    position = 0
    for ordinal, ((state, escaped), frame) in enumerate(zip(lines, sent)):
        found = stream.find(b"\x7e" + escaped, position)
        start = found + 1 if found >= 0 else position
        position = start + len(escaped) if found >= 0 else position
        sof = round((start // 16) * WORD_PS) - delay_ps
        log += [f"sof {ordinal} {frame['sequence']} {frame['words']} {sof} 0",
                f"eof {ordinal} {sof + round(frame['words'] * WORD_PS)}"]
    log.append(f"done {round(count * WORD_PS)}")
    (folder / "source.log").write_text("\n".join(log) + "\n")
    registers = {"FRAMES_STORED": len(lines), "FRAMES_SENT": len(lines), "ABORTS_SENT": 0, "SEQUENCE_ERRORS": 0,
                 "LINK_CRC_ERRORS": 0, "OVERFLOW_DROPS": 0, "LENGTH_ERRORS": 0, "UNDERRUNS": underruns,
                 "LINK_LOSSES": 0, "TX_TRAININGS": 1}
    (folder / "result.txt").write_text(
        "".join(f"reg end {name} {value}\n" for name, value in registers.items()) + "end done 1\n")


def rewrite_frames(source, target, edit):
    frames = list(read_frames(source))
    edit(frames)
    target.write_text("".join(frame.line() + "\n" for frame in frames))
    return target


def corrupt_octet(folder, posmodel, octet):
    """Flip one bit of a line octet in the descrambled stream, then scramble again."""
    words = folder / "line.words"
    plain = folder / "plain.words"
    assert run([posmodel, "descramble", words, "--train", "1024", "-o", plain], timeout=120).returncode == 0
    data = bytearray(b"".join(read_words(plain)))
    data[octet] ^= 0x01
    plain.write_text("".join(data[index:index + 16].hex() + "\n" for index in range(0, len(data), 16)))
    assert run([posmodel, "scramble", plain, "--train", "1024", "-o", words], timeout=120).returncode == 0


def test_checks_catch_planted_faults(posmodel):
    base = BUILD / "checks"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    scenario = Scenario("checks", "", ["--mix --count 12 --seed 5 --gap 2", "--shortest-b2b --count 20 --seed 6"],
                        latency=True)
    traffic = make_traffic(scenario, base, posmodel)
    frames = traffic.with_suffix(".frames")

    def outcome(name, frames_path=frames, **options):
        folder = base / name
        synthetic_run(folder, posmodel, frames_path, traffic, **options)
        return folder

    clean = analyse(scenario, outcome("clean"), traffic)
    assert not clean.errors, clean.errors
    assert "latency max 900 ns" in clean.summary, clean.summary

    def swap(frames):
        frames[3], frames[4] = frames[4], frames[3]

    def damage(frames):
        frames[5].payload = bytes([frames[5].payload[0] ^ 0x40]) + frames[5].payload[1:]

    def cut(frames):
        frames[6].abort = 2

    planted = {
        "missing": rewrite_frames(frames, base / "missing.frames", lambda frames: frames.pop(7)),
        "duplicate": rewrite_frames(frames, base / "duplicate.frames", lambda frames: frames.insert(2, frames[2])),
        "reordered": rewrite_frames(frames, base / "reordered.frames", swap),
        "damaged_good_fcs": rewrite_frames(frames, base / "damaged.frames", damage),
        "aborted": rewrite_frames(frames, base / "aborted.frames", cut),
    }
    for name, frames_path in planted.items():
        result = analyse(scenario, outcome(name, frames_path), traffic)
        assert result.errors, f"planted fault '{name}' passed the checks"
        print(f"planted {name}: {result.errors[0]}")

    folder = outcome("bad_fcs")
    corrupt_octet(folder, posmodel, 16 * 1026 + 8)
    assert any("damaged (fcs)" in error for error in analyse(scenario, folder, traffic).errors)

    result = analyse(scenario, outcome("underrun", underruns=1), traffic)
    assert any("UNDERRUNS" in error for error in result.errors)

    result = analyse(scenario, outcome("slow", delay_ps=2_100_000), traffic)
    assert any("latency" in error for error in result.errors)

    # a backlog must leave one flag between frames
    backlog = Scenario("checks", "", scenario.parts, full_line=True)
    result = analyse(backlog, outcome("backlog", delay_ps=40_000_000, gap=0), traffic)
    assert not result.errors and "backlog gaps 0" in result.summary, result.errors or result.summary
    result = analyse(backlog, outcome("backlog_gaps", delay_ps=40_000_000, gap=2), traffic)
    assert any("line idle" in error for error in result.errors)


def rescramble(data, plain):
    """Scramble a line of data octets as the egress line does, sending the bit ranges in plain
    without scrambling while they still feed the state."""
    bits = len(data) * 8
    value = int.from_bytes(data, "big")
    sent, state, position = 0, 0, 0
    edges = sorted({edge for span in plain for edge in span if 0 < edge < bits})
    while position < bits:
        width = min([43, bits - position] + [edge - position for edge in edges if edge > position])
        chunk = (value >> (bits - position - width)) & ((1 << width) - 1)
        if not any(first <= position < last for first, last in plain):
            chunk ^= state >> (43 - width)
        state = ((state << width) | chunk) & ((1 << 43) - 1)
        sent = (sent << width) | chunk
        position += width
    return sent.to_bytes(len(data), "big")


def test_scramble_switch_check_catches_faults(posmodel):
    folder = BUILD / "checks_scramble"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    scenario = Scenario("checks_scramble", "", ["--mix --count 40 --seed 8 --gap 2"])
    traffic = make_traffic(scenario, folder, posmodel)
    words = folder / "line.words"
    result = run([posmodel, "line", traffic.with_suffix(".frames"), "--train", "1024", "--gap", 3, "-o", words],
                 timeout=120)
    assert result.returncode == 0, result.stderr
    raw = b"".join(read_words(words))
    data = plain_line(raw, switched_stream(raw, []))
    training = [(128 * start, 128 * (start + count)) for start, count in training_runs(raw)]
    assert rescramble(data, training) == raw, "the test's own scrambler does not match the model"
    times = [round(index * WORD_PS) for index in range(len(raw) // 16)]
    word = 1024 + (len(times) - 1024) // 2

    def judge(plain_from, write_ps):
        line = rescramble(data, training + [(plain_from, len(data) * 8)])
        changes = [{"write": write_ps, "on": False, "earliest": write_ps - SWITCH_SEARCH_PS[0],
                    "latest": write_ps + SWITCH_SEARCH_PS[1], "due": write_ps + SETTING_LIMIT_PS,
                    "rule": "within 1 us of the write"}]
        switches, errors, _ = find_scramble_switches(line, times, changes)
        return switches, errors + check_scramble(changes, times)

    switches, errors = judge(128 * word, times[word] - 300_000)
    assert not errors and switches == [(16 * word, False)], (switches, errors)
    _, errors = judge(128 * word + 40, times[word] - 300_000)
    assert any("no line word boundary" in error for error in errors), errors
    _, errors = judge(128 * word, times[word] - 1_500_000)
    assert any("not within 1 us" in error for error in errors), errors


def test_tx_reset_reach_check():
    """A tx reset may take the rest of the frame it cuts on the line and what was issued behind it,
    never a frame beyond the credit window."""
    reset = ("soft_reset_tx", 10_000_000, 30_000_000, lambda item: True)

    def frames(outcomes, sent):
        items = []
        for ordinal, outcome in enumerate(outcomes):
            item = Expected(ordinal, "ok", bytes([ordinal]) * 1589, sof_ps=ordinal * 1_000_000, eof_ps=0,
                            tolerance="may-abort", outcome=outcome, windows=[reset])
            if outcome == "abort":
                item.received = LineFrame("abort", item.escaped[:sent] + b"\x2b" * 40, 0, 0, 9_000_000, 31_000_000)
            elif outcome == "whole":
                item.received = LineFrame("ok", item.escaped, 0, 0, 40_000_000, 41_000_000)
            items.append(item)
        return items

    assert not window_errors(frames(["abort", "dropped", "whole"], 949))
    assert window_errors(frames(["abort", "dropped", "whole"], 300))
    assert window_errors(frames(["abort", "dropped", "dropped", "whole"], 1500))


def test_shared_word_check(tmp_path):
    """The check finds a 44-octet frame stored off octet 0 and groups that mostly miss the shared
    layout, and passes the layout of the scenario."""
    lengths = {ordinal: SHARED_WORD_LENGTHS[ordinal % 3] for ordinal in range(12)}

    def run_check(starts):
        (tmp_path / "result.txt").write_text("".join(f"start {ordinal} {offset}\n"
                                                     for ordinal, offset in enumerate(starts) if ordinal))
        return check_shared_word(tmp_path, lengths)[0]

    good = [0, 2, 12] * 4
    assert not run_check(good)
    assert not run_check([0, 2, 0] + [0, 2, 12] * 3)
    assert run_check([0, 2, 12, 3, 5, 15] + [0, 2, 12] * 2)
    assert run_check([0, 2, 0] * 3 + [0, 2, 12])
    assert check_shared_word(tmp_path, {0: 4, 1: 5})[0]
    (tmp_path / "result.txt").write_text("start 1\n")
    with pytest.raises(ValueError):
        check_shared_word(tmp_path, lengths)


def write_starts(folder, sizes, pad_after=()):
    """Frame start lines of frames of the given stored sizes packed back to back, with the word
    padded after the given ordinals."""
    offset, lines = 0, []
    for ordinal, size in enumerate(sizes):
        offset = 0 if ordinal - 1 in pad_after else (offset + (sizes[ordinal - 1] if ordinal else 0)) % 16
        if ordinal:
            lines.append(f"start {ordinal} {offset}\n")
    (folder / "result.txt").write_text("".join(lines))


def test_shared_words_check(tmp_path):
    """The check passes pairs of 29 and 4 octets packed back to back in FCS-16 mode and finds the
    same pairs with every word padded, pairs whose short frame never fits in one word and a
    missing start."""
    lengths = {ordinal: (29, 4)[ordinal % 2] for ordinal in range(64)}
    sizes = list(stored_sizes(lengths, True).values())
    write_starts(tmp_path, sizes)
    assert not check_shared_words(tmp_path, lengths, True)[0]
    write_starts(tmp_path, sizes, pad_after=range(64))
    assert check_shared_words(tmp_path, lengths, True)[0]
    long_pairs = {ordinal: (29, 14)[ordinal % 2] for ordinal in range(64)}
    write_starts(tmp_path, list(stored_sizes(long_pairs, False).values()))
    assert check_shared_words(tmp_path, long_pairs, False)[0]
    write_starts(tmp_path, sizes[:40])
    assert check_shared_words(tmp_path, lengths, True)[0]


def test_stored_offsets_check(tmp_path):
    """The check passes 13-octet FCS-32 frames back to back, which start every octet in turn,
    and finds too few of them and frames of another length."""
    lengths = {ordinal: 13 for ordinal in range(16 * ESCAPE_OFFSET_MINIMUM)}
    write_starts(tmp_path, list(stored_sizes(lengths, False).values()))
    assert not check_stored_offsets(tmp_path, lengths, 13, (11, 14))[0]
    assert check_stored_offsets(tmp_path, lengths, 12, (11, 14))[0]
    fewer = {ordinal: 13 for ordinal in range(16 * ESCAPE_OFFSET_MINIMUM - 16)}
    write_starts(tmp_path, list(stored_sizes(fewer, False).values()))
    assert check_stored_offsets(tmp_path, fewer, 13, (11, 14))[0]


def test_tx_reset_phase_check(tmp_path):
    """The check finds too few phases, a reset on an empty buffer, a reset that took three frames
    and a missing assertion line."""
    scenario = Scenario("tx_reset_phase_lock", "", [])
    starts = [10_000_000 * (index + 1) for index in range(11)]
    result = {"events": [("tx_lock_loss", start, start + 2_000_000) for start in starts]}

    def frames(lost):
        items = []
        for ordinal in range(30):
            item = Expected(ordinal, "ok", b"\x01" * 20, sof_ps=ordinal * 3_000_000, eof_ps=0)
            item.outcome = "dropped" if ordinal in lost else "whole"
            if item.outcome == "whole":
                item.received = LineFrame("ok", item.escaped, 0, 0, ordinal * 3_000_000 + 500_000,
                                          ordinal * 3_000_000 + 600_000)
            items.append(item)
        return items

    def run_check(phases, fills, lost=(3, 4)):
        (tmp_path / "result.txt").write_text("".join(f"txphase {start + 5} {phase} {fill}\n"
                                                     for start, phase, fill in zip(starts, phases, fills)))
        return check_tx_reset_phases(scenario, tmp_path, result, frames(lost))[0]

    assert not run_check([1000 * index for index in range(11)], [10] * 11)
    assert run_check([1000 * (index % 5) for index in range(11)], [10] * 11)
    assert run_check([1000 * index for index in range(11)], [10] * 10 + [0])
    assert run_check([1000 * index for index in range(11)], [10] * 11, lost=(3, 4, 5))
    assert run_check([1000 * index for index in range(10)], [10] * 10)


def test_zero_fill_check():
    """The check finds a frame sent as header, zero fill and abort, and nothing in a true prefix."""
    def aborted(content):
        item = Expected(0, "ok", b"\xff\x03\x80\x21" + bytes(range(1, 40)), sof_ps=0, eof_ps=1_000_000)
        item.outcome = "abort"
        item.received = LineFrame("abort", content, 0, len(content), 0, 0)
        return [item]

    assert not check_zero_fill(aborted(b"\xff\x03\x80\x21" + bytes(4) + b"\x7d"))[0]
    assert check_zero_fill(aborted(b"\xff\x03\x80\x21\x01\x02\x03\x04\x7d"))[0]
    assert check_zero_fill(aborted(b"\xff\x03\x80\x21\x7d"))[0]
    assert check_zero_fill(aborted(b"\xff\x03\x00\x21" + bytes(4) + b"\x7d"))[0]


def test_limit_checks_catch_planted_faults(tmp_path):
    def frames(outcomes):
        items = []
        for ordinal, outcome in enumerate(outcomes):
            item = Expected(ordinal, "ok", b"", sof_ps=ordinal * 10_000_000, eof_ps=ordinal * 10_000_000 + 8_000_000)
            item.outcome = outcome
            items.append(item)
        return items

    overflow = 1 << STATUS_BITS["OVERFLOW"] | 1 << STATUS_BITS["STOP"] | 0b11
    polls = [(time_ps, "STATUS", overflow if 45_000_000 < time_ps < 75_000_000 else 0b11)
             for time_ps in range(0, 120_000_000, 5_000_000)]
    # frames start every 10 us, stop rises at 35 us and falls at 68 us
    stops = [(0, 1), (1_000, 0), (35_000_000, 1), (68_000_000, 0)]
    good = ["whole"] * 4 + ["abort", "dropped", "dropped"] + ["whole"] * 5
    assert not overflow_errors(frames(good), 3, stops, 1)
    errors, flagged = overflow_status_errors(frames(good), polls, stops)
    assert not errors and flagged == 5, errors
    twice = ["whole"] * 4 + ["abort", "dropped", "dropped"] + ["whole"] * 2 + ["dropped", "dropped", "whole"]
    repeated = stops + [(85_000_000, 1), (108_000_000, 0)]
    assert not overflow_errors(frames(twice), 5, repeated, 2)
    planted = {
        "no overflow": (["whole"] * 12, 0, stops, 1),
        "whole frame in the run": (["whole"] * 4 + ["abort", "whole", "dropped"] + ["whole"] * 5, 2, stops, 1),
        "second abort": (["whole"] * 4 + ["abort", "abort", "dropped"] + ["whole"] * 5, 3, stops, 1),
        "drops miscounted": (good, 2, stops, 1),
        "dropped after release": (good, 3, stops[:3] + [(55_000_000, 0)], 1),
        "stored before release": (good, 3, stops[:3] + [(85_000_000, 0)], 1),
        "release never seen": (good, 3, stops[:3], 1),
        "too few overflows": (good, 3, stops, 2),
    }
    for name, (outcomes, drops, changes, episodes) in planted.items():
        assert overflow_errors(frames(outcomes), drops, changes, episodes), f"planted overflow fault '{name}' passed"
    planted = {
        "flag never set": [(t, n, 0b11) for t, n, _ in polls],
        "flag set early": polls + [(1_000_000, "STATUS", overflow)],
        "flag stays set": polls + [(100_000_000, "STATUS", overflow)],
        "flag cleared inside": polls + [(60_000_000, "STATUS", 0b111)],
        "flag without stop": polls + [(60_000_000, "STATUS", 1 << STATUS_BITS["OVERFLOW"] | 0b11)],
    }
    for name, reads in planted.items():
        errors, _ = overflow_status_errors(frames(good), sorted(reads), stops)
        assert errors, f"planted overflow status fault '{name}' passed"

    log = {"stops": [(0, 1), (100, 0), (1_000_000, 1), (900_000_000, 0)], "frames": {
        ordinal: {"sof": 2_000_000 + ordinal * 595 * WORD_PS, "eof": 2_000_000 + (ordinal + 1) * 595 * WORD_PS,
                  "words": 595} for ordinal in range(12)}}
    assert past_allowance(log) == set(range(6, 12))

    fault = {"lane": 5, "mode": "stuck0", "start": 10_000_000, "end": 300_000_000, "power_on": False}
    up, down = 0b011, 0b101
    reads = [(time_ps, "STATUS", 0b011 if time_ps < 11_000_000 or time_ps > 400_000_000 else 0b101)
             for time_ps in range(0, 500_000_000, 20_000_000)]
    pins = [(0, 0b0100), (5_000_000, 0b0001), (10_500_000, 0b0100), (450_000_000, 0b0001)]
    errors, back = lane_fault_errors(fault, reads, pins, 1)
    assert not errors and back == 150_000_000, errors
    planted = {
        "clock shown lost": ([(t, n, v & ~1) for t, n, v in reads], pins, 1),
        "link shown up": (reads + [(200_000_000, "STATUS", up | 0b100)], pins, 1),
        "stop not shown": (reads + [(200_000_000, "STATUS", down & ~0b100)], pins, 1),
        "never trained": (reads, pins[:-1], 1),
        "trained late": (reads, pins[:-1] + [(950_000_000, 0b0001)], 1),
        "pins up at the return": (reads, pins[:2] + [(450_000_000, 0b0001)], 1),
        "loss not counted": (reads, pins, 0),
    }
    for name, (status, levels, losses) in planted.items():
        errors, _ = lane_fault_errors(fault, sorted(status), levels, losses)
        assert errors, f"planted lane fault '{name}' passed"

    # an abort with damaged octets is taken only while a lane is dead, and never a frame with an FCS
    def due():
        item = Expected(0, "ok", b"\xff\x03\x00\x21" + bytes(range(40)), sof_ps=0, eof_ps=1_000_000)
        item.tolerance = "may-abort"
        return [item]

    damaged = b"\xff\x03\x00\x21" + bytes(range(10)) + b"\x55"
    window = [(0, 50_000_000)]
    assert not match(due(), [LineFrame("abort", damaged, 0, 15, 2_000_000, 3_000_000)], (), window)
    planted = {
        "outside the window": ([LineFrame("abort", damaged, 0, 15, 60_000_000, 61_000_000)], window),
        "good FCS": ([LineFrame("ok", damaged, 0, 15, 2_000_000, 3_000_000)], window),
        "bad FCS": ([LineFrame("fcs", damaged, 0, 15, 2_000_000, 3_000_000)], window),
    }
    for name, (received, windows) in planted.items():
        assert match(due(), received, (), windows), f"planted damaged frame '{name}' passed"

    (tmp_path / "result.txt").write_text("poll 5 STATUS 3\n")
    scenario = Scenario("limits", "", [], link_losses=0)
    assert not limit_checks(scenario, tmp_path, {"lanes": []}, [], {("end", "LINK_LOSSES"): 0})[0]
    assert limit_checks(scenario, tmp_path, {"lanes": []}, [], {("end", "LINK_LOSSES"): 1})[0]
    assert limit_checks(scenario, tmp_path, {"lanes": []}, [], {})[0]
    (tmp_path / "result.txt").write_text("poll 5 STATUS\n")
    with pytest.raises(ValueError):
        limit_checks(scenario, tmp_path, {"lanes": []}, [], {("end", "LINK_LOSSES"): 0})


def test_cut_abort_checks_catch_planted_faults(tmp_path):
    header = b"\xff\x03\x00\x21"
    content = header + bytes(range(1, 40))
    behind = header + bytes(range(40, 90))
    start = 16
    end = start + len(content) + 1
    following = end + 40

    def judge(stream=None, outcome="abort", escaped=content + b"\x7d", pulls=1):
        stream = stream or b"\x7e" * start + content + b"\x7d" + b"\x7e" * 40 + behind + b"\x7e" * 20
        cut = Expected(0, "ok", content, sof_ps=0, eof_ps=None, tolerance="cut", outcome=outcome,
                       received=LineFrame("abort", escaped, start, start + len(escaped)))
        later = Expected(1, "ok", behind, sof_ps=50_000_000, eof_ps=51_000_000, outcome="whole",
                         received=LineFrame("ok", behind, following, following + len(behind)))
        log = {"pulls": [{"last_edge": 5_000_000}] * pulls}
        return check_cut_abort(log, [cut, later], stream)[0]

    assert not judge()
    line = bytearray(b"\x7e" * start + content + b"\x7d" + b"\x7e" * 40 + behind + b"\x7e" * 20)
    line[end + 12] = 0x2B
    planted = {
        "octet among the flags": judge(bytes(line)),
        "cut frame whole": judge(outcome="whole"),
        "cut frame missing": judge(outcome="dropped"),
        "cut without the abort sequence": judge(escaped=content),
        "no pull": judge(pulls=0),
    }
    for name, errors in planted.items():
        assert errors, f"planted cut fault '{name}' passed"

    good = [("one", "top one: PASS frames 10/11 whole, abort 971 ns after the last rx edge, 343 us in 10 s"),
            ("two", "top two: FAIL frames 10/11 whole, abort 1051 ns after the last rx edge; first error: pull 0: "
                    "abort on the line 1051 ns after the last rx edge")]
    errors, text = sweep_report(good)
    assert not errors and text[-1] == "worst abort 1051 ns in two, 1 of 2 cases over 1 us", text
    errors, _ = sweep_report(good + [("three", "top three: FAIL could not run, 0 us in 1 s")])
    assert errors


def test_cut_behind_checks_catch_planted_faults():
    header = b"\xff\x03\x00\x21"
    ahead_octets = header + bytes(range(1, 60))
    last_edge = 5_000_000

    def frames(outcome="whole", cut_escaped=header + b"\x7d", behind_ps=13_000, cut_outcome="abort"):
        ahead = Expected(0, "ok", ahead_octets, sof_ps=1_000_000, eof_ps=2_000_000, outcome=outcome,
                         received=LineFrame("ok", ahead_octets, 16, 16 + len(ahead_octets), 3_000_000, 6_000_000))
        start = ahead.received.end + 1
        cut = Expected(1, "ok", header + bytes(40), sof_ps=4_000_000, eof_ps=None, tolerance="cut",
                       outcome=cut_outcome, received=LineFrame("abort", cut_escaped, start, start + len(cut_escaped),
                                                               6_000_000, 6_000_000 + behind_ps))
        return [ahead, cut]

    def behind(expected=None, close_ps=200_000, closes=1, pulls=1):
        result = {"cuts": [(1, last_edge + close_ps)] * closes}
        return check_cut_behind(result, {"pulls": [{"last_edge": last_edge}] * pulls}, expected or frames())[0]

    assert not behind()
    planted = {
        "frame ahead cut": behind(frames(outcome="abort")),
        "cut frame whole": behind(frames(cut_outcome="whole")),
        "close after 1 us": behind(close_ps=1_100_000),
        "no close logged": behind(closes=0),
        "two closes logged": behind(closes=2),
        "abort long after the frame ahead": behind(frames(behind_ps=400_000)),
        "no pull": behind(pulls=0),
    }
    for name, errors in planted.items():
        assert errors, f"planted cut-behind fault '{name}' passed"

    log = {"pulls": [{"last_edge": last_edge}]}
    assert not check_shared_first_word(log, frames())[0]
    assert check_shared_first_word(log, frames(cut_escaped=header + bytes(4) + b"\x7d"))[0]
    assert check_shared_first_word(log, frames(cut_escaped=b"\xff\x03\x00\x22\x7d"))[0]
    assert check_shared_first_word(log, frames(cut_outcome="whole"))[0]

    assert not check_stale_lap({"laps": [100], "cuts": [(3, 200)]})[0]
    assert check_stale_lap({"laps": [100], "cuts": [(3, 50)]})[0]
    assert check_stale_lap({"laps": [], "cuts": [(3, 200)]})[0]


def test_eof_error_words():
    import linkgen
    words = linkgen.link_words(0x0021, bytes(range(1, 11)), 7)
    spoiled = linkgen._spoil_crc(words[-1])
    assert not eof_error(words[-1]) and not eof_error(spoiled)
    assert eof_error(linkgen._flip_bit(words[-1], 0, 31)) and eof_error(linkgen._flip_bit(words[-1], 12, 0))


def test_eof_loss_check_catches_planted_faults():
    header = b"\xff\x03\x00\x21"
    payload = bytes(range(1, 11))
    content = header + payload
    behind = header + bytes(range(40, 90))
    start = 16
    following = start + len(content) + 42
    error_ps = 5_000_000

    def judge(outcome="abort", escaped=content + b"\x7d", stream=None, abort_ps=600_000, counters=(1, 1),
              corrupt=True, pulls=()):
        stream = stream or b"\x7e" * start + content + b"\x7d" + b"\x7e" * 40 + behind + b"\x7e" * 20
        cut = Expected(0, "ok", content + bytes(4), sof_ps=4_960_000, eof_ps=error_ps, tolerance="cut",
                       outcome=outcome, received=LineFrame("abort", escaped, start, start + len(escaped),
                                                           error_ps + 400_000, error_ps + abort_ps))
        later = Expected(1, "ok", behind, sof_ps=150_000_000, eof_ps=151_000_000, outcome="whole",
                         received=LineFrame("ok", behind, following, following + len(behind)))
        sent = [{"payload": payload, "eof_error": corrupt}, {"payload": behind[4:], "eof_error": False}]
        log = {"pulls": list(pulls), "raws": [], "lanes": [], "frames": {0: {"eof": error_ps}, 1: {"eof": 151_000_000}}}
        result = {"registers": {("end", "ABORTS_SENT"): counters[0], ("end", "LINK_LOSSES"): counters[1]}}
        return check_eof_loss(result, log, [cut, later], sent, stream)[0]

    assert not judge()
    line = bytearray(b"\x7e" * start + content + b"\x7d" + b"\x7e" * 40 + behind + b"\x7e" * 20)
    line[start + len(content) + 9] = 0x21
    planted = {
        "frame missing": judge(outcome="dropped"),
        "frame whole": judge(outcome="whole"),
        "header and zero fill": judge(escaped=header + bytes(4) + b"\x7d"),
        "part of the first word": judge(escaped=content[:9] + b"\x7d"),
        "no abort sequence": judge(escaped=content),
        "abort after 1 us": judge(abort_ps=1_050_000),
        "octet among the flags": judge(stream=bytes(line)),
        "ABORTS_SENT 0": judge(counters=(0, 1)),
        "LINK_LOSSES 2": judge(counters=(1, 2)),
        "no corrupt EOF": judge(corrupt=False),
        "a pull besides": judge(pulls=[{"last_edge": 1}]),
    }
    for name, errors in planted.items():
        assert errors, f"planted EOF loss fault '{name}' passed"


def test_shared_end_check_catches_planted_faults(tmp_path):
    header = b"\xff\x03\x00\x21"
    # stored sizes 44, 54, 159 and 8 from octet 0: frame 2 ends at octet 0 and frame 3 fills 1 to 8
    lengths = {0: 40, 1: 50, 2: 155, 3: 4}
    times = [1_000_000 + 2_000_000 * index for index in range(40)]
    training = (LINE_MARKER + LINE_FILLER) * 5 + b"\x7e" * 16 * 30

    def judge(idle=(0, 0, 0), stored=(12, 2, 1), raw=training, cause="tx_retrain", outcome="whole",
              sizes=None):
        (tmp_path / "result.txt").write_text("".join(f"start {number} {octet}\n"
                                                     for number, octet in enumerate(stored, 1)))
        expected, position = [], 200
        for ordinal, length in (sizes or lengths).items():
            octets = header + bytes(length)
            position += 1 + idle[ordinal - 1] if ordinal else 0
            expected.append(Expected(ordinal, "ok", octets, sof_ps=4_000_000 + 1_000_000 * ordinal,
                                     eof_ps=5_000_000 + 1_000_000 * ordinal,
                                     outcome=outcome if ordinal == 3 else "whole",
                                     received=LineFrame("ok", octets, position, position + len(octets))))
            position += len(octets)
        result = {"events": [(cause, 2_000_000, 2_000_000)]}
        return check_shared_end_backlogs(tmp_path, result, expected, sizes or lengths, raw, times)

    errors, notes = judge()
    assert not errors and notes[0].endswith("tx_retrain: 0"), notes
    planted = {
        "flags ahead of the frame before last": judge(idle=(0, 7, 0)),
        "flags ahead of the last frame": judge(idle=(0, 0, 3)),
        "last frame not in the shared word": judge(stored=(12, 2, 0)),
        "shared word full": judge(sizes={0: 40, 1: 50, 2: 162, 3: 4}, stored=(12, 2, 8)),
        "no training": judge(raw=b"\x7e" * 16 * 40),
        "no retrain or lock loss": judge(cause="tx_reset"),
        "last frame aborted": judge(outcome="abort"),
        "no 4-octet frame": judge(sizes={0: 40, 1: 50, 2: 155, 3: 5}),
    }
    for name, (errors, _) in planted.items():
        assert errors, f"planted shared-end fault '{name}' passed"


def test_no_retrain_check_catches_planted_faults(tmp_path):
    from poslib import formats
    training = (formats.LINE_MARKER + formats.LINE_FILLER * 3) * 300
    flags = b"\x7e" * 16
    assert not check_no_retrain(training + flags * 50, scramble=False)[0]
    planted = {
        "training word among data": training + flags * 20 + formats.LINE_FILLER + flags * 20,
        "line starting with data": flags + training + flags * 50,
        "no training": flags * 50,
    }
    for name, raw in planted.items():
        assert check_no_retrain(raw, scramble=False)[0], f"planted training fault '{name}' passed"
    realign = "framer: realign at 140887621 ps (lanes out of step on training words), 32 delayed words dropped\n"
    assert check_no_retrain(training + flags * 50, False, "source: 44 records\n" + realign)[0]

    # every word of the pattern starts on a line word boundary whatever octet the payload begins on
    prefix = tmp_path / "payload"
    pattern_part(prefix, "payload old --count 1 --gap 0 --seed 1", 0)
    payload = next(iter(read_frames(prefix.with_suffix(".frames")))).payload
    for offset in range(16):
        line = bytes(offset) + payload
        for word in (b"\x2b" * 16, b"\x35" * 16):
            assert any(line[index:index + 16] == word for index in range(0, len(line), 16)), (offset, word)


def test_meeting_checks_catch_planted_faults(tmp_path):
    """The checks of the request meeting scenarios pass made-up runs that show each outcome and fail
    runs that break it."""
    def result(events, registers=(), traffic=1_000_000):
        return {"checks": [], "events": [(kind, when, when) if isinstance(when, int) else (kind, *when)
                                         for kind, when in events],
                "registers": {("end", name): value for name, value in registers}, "end": "done",
                "traffic": traffic}

    def pins(folder, changes):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "result.txt").write_text("".join(f"status {value:04b} {moment}\n" for moment, value in changes))
        return folder

    def frame(ordinal, sof, start, end, eof=None, outcome="whole", escaped=b""):
        item = Expected(ordinal, "ok", escaped, sof_ps=sof, eof_ps=eof)
        item.outcome = outcome
        item.received = LineFrame("abort" if outcome == "abort" else "ok", escaped, 0, 0, start, end)
        return item

    # LEAD: each frame starts 455 ns after the lead of its prefix read is at the pins
    scenario = Scenario("lead", "", [], {"lead": 200})
    lengths = {0: 4000, 1: 4000, 2: 4000}

    def leads(used, first_write=10_000_000):
        items = []
        for ordinal, (sof, lead) in enumerate(zip((8_500_000, 20_000_000, 30_000_000), used)):
            start = sof + round(lead_arrival_ps(lead)) + 455_000
            items.append(frame(ordinal, sof, start, start + 3_500_000))
        return check_lead_changes(scenario, result([("write_04_00000014", first_write),
                                                    ("write_04_000000f0", 22_000_000)]), items, lengths)[0]

    assert not leads((200, 36, 240))
    planted = {"waiting frame takes the new lead": leads((36, 36, 240)),
               "value below 36 kept": leads((200, 20, 240)),
               "write not applied": leads((200, 36, 36)),
               "no frame waiting at the write": leads((200, 36, 240), first_write=12_000_000)}
    for name, errors in planted.items():
        assert errors, f"planted LEAD fault '{name}' passed"

    # STOP_FORCE cleared over a fill of about 700 words at 12 us (RELEASE_LEVEL 128, reached at
    # 34.5 us) and over a link down from 55.2 to 190 us
    scenario = Scenario("held", "", [], {"release_level": 128})
    folder = pins(tmp_path / "held", [(0, 0b0011), (55_200_000, 0b0000), (190_000_000, 0b0011)])
    writes = result([("write_02_00000003", 11_000_000), ("write_02_00000001", 12_000_000),
                     ("write_02_00000003", 50_000_000), ("write_02_00000007", 55_000_000),
                     ("write_02_00000001", 60_000_000)])
    filled = [frame(0, 0, 500_000, 40_000_000, eof=10_000_000)]

    def held(fill_fall, link_fall):
        stops = [(0, 1), (1_000, 0), (9_000_000, 1), (fill_fall, 0), (50_100_000, 1), (link_fall, 0)]
        return check_stop_held(scenario, folder, writes, {"stops": stops}, filled, {0: 16000})[0]

    assert not held(34_500_000, 189_960_000)
    assert held(12_300_000, 189_960_000), "stop_p falling at the clear over the fill passed"
    assert held(34_500_000, 60_200_000), "stop_p falling at the clear over an untrained link passed"

    # TX_RETRAIN 400 words into a training run
    def line(*runs):
        raw = b"".join((TRAINING_WORDS[0] if training else FLAG_WORD) * count for training, count in runs)
        return raw, [round(index * WORD_PS) for index in range(len(raw) // 16)]

    raw, times = line((True, 1100), (False, 300), (True, 1500), (False, 100))
    request = [("tx_retrain", times[1800])]
    assert not check_retrain_in_training(result(request, [("TX_TRAININGS", 2)]), raw, times)[0]
    short, short_times = line((True, 1100), (False, 300), (True, 1024), (False, 100))
    planted = {"count not restarted": check_retrain_in_training(result(request, [("TX_TRAININGS", 2)]),
                                                                short, short_times),
               "counted again": check_retrain_in_training(result(request, [("TX_TRAININGS", 3)]), raw, times),
               "not in training": check_retrain_in_training(result([("tx_retrain", times[1300])],
                                                                   [("TX_TRAININGS", 2)]), raw, times)}
    for name, errors in planted.items():
        assert errors[0], f"planted training fault '{name}' passed"

    # TX_RETRAIN while tx is in reset
    raw, times = line((True, 1024), (False, 500), (True, 1024), (False, 200))
    events = [("soft_reset_tx", (times[1000], times[1500])), ("reset_write_02_00000009", times[1200])]
    assert not check_tx_retrain_dropped(result(events, [("TX_TRAININGS", 1)]), raw, times)[0]
    twice, twice_times = line((True, 1024), (False, 500), (True, 1024), (False, 200), (True, 1024), (False, 50))
    planted = {"request taken": check_tx_retrain_dropped(result(events + [("tx_retrain_taken", times[1600])],
                                                                [("TX_TRAININGS", 1)]), raw, times),
               "second training": check_tx_retrain_dropped(result(events, [("TX_TRAININGS", 1)]), twice, twice_times),
               "counted": check_tx_retrain_dropped(result(events, [("TX_TRAININGS", 2)]), raw, times)}
    for name, errors in planted.items():
        assert errors[0], f"planted tx reset fault '{name}' passed"

    # RX_RETRAIN at 5 us into a frame whose SOF reached the pins at 1 us: 4,832 payload octets
    # there 150 ns after the request
    folder = pins(tmp_path / "rx", [(0, 0b0011), (5_300_000, 0b0100), (140_000_000, 0b0011)])
    stops = {"stops": [(0, 1), (1_000, 0), (5_200_000, 1), (139_960_000, 0)], "pulls": []}
    retrain = [("rx_retrain", 5_000_000), ("rx_retrain_taken", 5_100_000)]

    def rx(payload, events=retrain, outcome="abort", losses=1):
        escaped = b"\xff\x03\x00\x21" + bytes(payload) + (b"\x7d" if outcome == "abort" else b"")
        item = frame(0, 1_000_000, 1_500_000, 6_000_000, eof=9_000_000, outcome=outcome, escaped=escaped)
        return check_rx_retrain(result(events, [("LINK_LOSSES", losses)]), folder, stops, [item])[0]

    assert not rx(4700)
    planted = {"FIFO read on": rx(4900), "frame whole": rx(9000, outcome="whole"),
               "not taken": rx(4700, events=retrain[:1]), "not counted": rx(4700, losses=0)}
    for name, errors in planted.items():
        assert errors, f"planted rx retrain fault '{name}' passed"

    # RX_RETRAIN in a core reset, in a pull and in the gearing restart after it
    events = [("soft_reset_core", (10_000_000, 30_000_000)), ("reset_write_02_00000005", 15_000_000),
              ("rx_retrain_ignored", 31_000_000), ("rx_retrain", 205_000_000), ("rx_retrain_ignored", 205_100_000),
              ("rx_retrain", 212_800_000), ("rx_retrain_ignored", 212_900_000)]
    log = {"pulls": [{"start": 200_000_000, "end": 212_000_000, "last_edge": 200_000_000, "runts": 2}],
           "stops": [(0, 1), (500_000, 0), (10_100_000, 1), (170_000_000, 0), (200_200_000, 1), (350_000_000, 0)]}
    assert not check_rx_retrain_dropped(result(events, [("LINK_LOSSES", 1)]), log)[0]
    again = {**log, "stops": log["stops"] + [(350_500_000, 1), (490_000_000, 0)]}
    planted = {"request taken": check_rx_retrain_dropped(result(events + [("rx_retrain_taken", 350_400_000)],
                                                                [("LINK_LOSSES", 1)]), log),
               "second retraining": check_rx_retrain_dropped(result(events, [("LINK_LOSSES", 1)]), again),
               "counted": check_rx_retrain_dropped(result(events, [("LINK_LOSSES", 2)]), log),
               "not in the restart": check_rx_retrain_dropped(result(events[:5], [("LINK_LOSSES", 1)]), log)}
    for name, errors in planted.items():
        assert errors[0], f"planted rx reset fault '{name}' passed"

    # CONTROL 0xA at 10 us, then 0x5 at 30 us
    folder = pins(tmp_path / "combined", [(0, 0b0011), (30_200_000, 0b0100), (165_000_000, 0b0011)])
    raw, times = line((False, 761), (True, 1024), (False, 12000))
    events = [("write_02_0000000a", 10_000_000), ("tx_retrain_taken", 10_100_000),
              ("write_02_00000005", 30_000_000), ("rx_retrain_taken", 30_100_000)]
    stops = [(0, 1), (1_000, 0), (10_200_000, 1), (164_960_000, 0)]
    counted = [("LINK_LOSSES", 1), ("TX_TRAININGS", 1)]
    assert not check_combined(result(events, counted), folder, {"stops": stops}, raw, times)[0]
    short, short_times = line((False, 761), (True, 800), (False, 12000))
    planted = {"tx part lost": check_combined(result(events[:1] + events[2:], counted), folder, {"stops": stops},
                                              raw, times),
               "short training": check_combined(result(events, counted), folder, {"stops": stops}, short,
                                                short_times),
               "stop released early": check_combined(result(events, counted), folder,
                                                     {"stops": stops[:3] + [(30_500_000, 0)]}, raw, times),
               "rx part lost": check_combined(result(events, [("LINK_LOSSES", 0), ("TX_TRAININGS", 1)]), folder,
                                              {"stops": stops}, raw, times)}
    for name, errors in planted.items():
        assert errors[0], f"planted combined fault '{name}' passed"


def test_fcs16_checks_catch_planted_faults(tmp_path):
    """The FCS-16 mode checks pass made-up runs that keep the mode rules and fail runs that break
    them."""
    write_ps = 10_000_000
    changes = mode_changes([(0, 0, "power_on"), (write_ps, 1, "write")])

    def frames(modes, step_ps=100_000, first_ps=write_ps - 1_000_000, start_ps=50_000_000):
        items = []
        for ordinal, bit in enumerate(modes):
            sof = first_ps + ordinal * step_ps
            item = Expected(ordinal, "ok16" if bit else "ok", bytes(12), sof_ps=sof, eof_ps=sof + 40_000,
                            outcome="whole")
            item.received = LineFrame(item.state, item.escaped, 16 * ordinal, 16 * ordinal + 12,
                                      start_ps + ordinal * step_ps, start_ps + ordinal * step_ps + 10_000)
            items.append(item)
        return items

    # SOFs 1 us before the write to 1 us after it, 100 ns apart: frames 0 to 6 old, 7 to 14 open,
    # 15 to 20 new
    good = [0] * 9 + [1] * 12
    assert not check_mode_order(changes, frames(good))[0]
    planted = {
        "new mode before the window": [0] * 5 + [1] + [0] * 3 + [1] * 12,
        "old mode after the window": [0] * 9 + [1] * 7 + [0] + [1] * 4,
        "back to the old mode in the window": [0] * 8 + [1, 0] + [1] * 11,
    }
    for name, modes in planted.items():
        assert check_mode_order(changes, frames(modes))[0], f"planted mode fault '{name}' passed"

    assert not check_mode_shown(changes, frames(good), "write")[0]
    assert check_mode_shown(changes, frames(good[:17]), "write")[0], "a change shown by two frames passed"
    assert check_mode_shown(changes, frames([0] * 9 + [1] * 7 + [0] * 5), "write")[0]
    assert check_mode_shown(changes, frames(good), "after_board_reset")[0]

    # a frame in the window may arrive in either mode, and an abort after its FCS-16 is its prefix
    target = Expected(0, "ok", b"\xff\x03\x00\x21abcdWXYZ", sof_ps=0, eof_ps=0,
                      alternatives=[("ok16", b"\xff\x03\x00\x21abcdQR")])
    take_alternative(target, LineFrame("ok16", b"\xff\x03\x00\x21abcdQR", 0, 0))
    assert (target.state, target.escaped) == ("ok16", b"\xff\x03\x00\x21abcdQR")
    target = Expected(0, "ok", b"\xff\x03\x00\x21abcdWXYZ", sof_ps=0, eof_ps=0,
                      alternatives=[("ok16", b"\xff\x03\x00\x21abcdQR")])
    take_alternative(target, LineFrame("abort", b"\xff\x03\x00\x21abcdQ\x7d", 0, 0))
    assert target.state == "ok16"
    take_alternative(target, LineFrame("ok16", b"\xff\x03\x00\x21abcdQS", 0, 0))
    assert target.escaped.endswith(b"QR")

    # 100 KiB stored in the old mode at the write
    held = frames([0] * 12, step_ps=10_000, first_ps=0)
    lengths = {item.ordinal: 9216 for item in held}
    assert not check_stored_backlog(changes, held, lengths, 0)[0]
    assert check_stored_backlog(changes, held[:10], lengths, 0)[0], "90 KiB stored passed"
    assert check_stored_backlog(changes, frames([1] * 12, step_ps=10_000, first_ps=0), lengths, 0)[0]
    assert not check_stored_modes(changes, held)[0]
    assert check_stored_modes(changes, frames([1] * 12, step_ps=10_000, first_ps=0))[0]

    # three frames in one line word, and escaped FCS-16 octets
    packed = frames([1, 1, 1])
    for item, (start, end) in zip(packed, ((0, 7), (8, 12), (13, 20))):
        item.received.start, item.received.end = start, end
    assert not check_three_in_word(packed)[0]
    assert check_three_in_word(frames([1, 1, 1]))[0]
    escaped = frames([1, 1])
    for item in escaped:
        item.received.escaped = b"\xff\x03\x00\x21\x7d\x5e\x7d\x5d\x7d\x5e"
    assert not check_escaped_fcs(escaped)[0]
    escaped[1].received.escaped = b"\xff\x03\x00\x21\x7d\x5e\x7d\x5d\x33\x7e"
    assert check_escaped_fcs(escaped)[0]

    # the frame behind a corrupted EOF entry must not leave whole, and counts as a CRC error
    (tmp_path / "result.txt").write_text(f"eofcorrupt {write_ps}\n")
    run_result = {"registers": {("end", "LINK_CRC_ERRORS"): 1}}
    cut = frames([1] * 3, first_ps=write_ps - 1_000_000, step_ps=400_000)
    cut[2].outcome = "abort"
    cut[2].received.escaped = cut[2].escaped[:-2] + b"\x7d"
    assert not check_eof_corrupt(tmp_path, run_result, cut)[0]
    assert check_eof_corrupt(tmp_path, run_result, frames([1] * 3, first_ps=write_ps - 1_000_000,
                                                             step_ps=400_000))[0]
    assert check_eof_corrupt(tmp_path, {"registers": {("end", "LINK_CRC_ERRORS"): 0}}, cut)[0]
    (tmp_path / "result.txt").write_text("fcs16 5 2 write\n")
    with pytest.raises(ValueError):
        mode_writes(tmp_path / "result.txt")


# Review rows of the credit loop and the abort at once. The testbench checks C, the fill words
# and the two terms of the fill limit in every scenario; these scenarios add the cases that the
# review found without a run, and check each against the specification.

def credit_figures(result):
    """The testbench's credit checks, by name, with their details."""
    figures = {name: detail for name, verdict, detail in result["checks"]
               if name in ("credit_range", "credit_quiet", "fill_while_waiting", "unreturned_reads", "pending_ends")}
    return figures


def read_figures(path):
    """Figures that the testbench reports without checking them."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "figure":
            figures[fields[1]] = " ".join(fields[2:])
    return figures


def read_cut_halts(path):
    """Each halt of a cut: time, whether the cut frame was open, and the core cycles since the last
    frame start was issued."""
    halts = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "cuthalt":
            halts.append((int(fields[1]), int(fields[2]), int(fields[3])))
    return halts


def received_octets(item):
    return unescaped_length(item.received.escaped[:-1]) if item.received is not None else 0


def check_full_backlog(outcome, result):
    """Frames stored whole 2 us before the frame ahead of them has left follow it on the line with
    one flag, or with the abort's 0x7E and one flag, whether they end with an FCS or an abort."""
    arrived = [item for item in outcome.expected if item.received is not None]
    gaps, pairs = 0, 0
    errors = []
    for before, after in zip(arrived, arrived[1:]):
        if after.eof_ps is None or after.eof_ps + 2_000_000 >= before.received.end_ps:
            continue
        pairs += 1
        idle = after.received.start - before.received.end - (2 if before.received.state == "abort" else 1)
        if idle:
            gaps += 1
            if gaps <= 3:
                errors.append(f"line idle for {idle} octets between frames {before.ordinal} and {after.ordinal} "
                              "of the backlog")
    aborted = sum(1 for item in arrived if item.received.state == "abort")
    if pairs < 100:
        errors.append(f"only {pairs} backlogged pairs")
    return errors, [f"backlog gaps {gaps} of {pairs} pairs, {aborted} aborted frames on the line"]


def check_closed_start(scenario, folder, outcome, result):
    """The frame closed on a fault and cut by the loss behind it ends with the abort within 1 us,
    and each halt is logged with the cycles since the frame started."""
    log = read_source_log(folder / "source.log")
    halts = read_cut_halts(folder / "result.txt")
    errors, notes = [], []
    last_edge = log["pulls"][0]["last_edge"]
    frame = outcome.expected[0]
    if frame.received is None or frame.received.state != "abort":
        return [f"source frame 0, closed on its EOF fault, is {frame.outcome or 'missing'}"], notes
    abort = frame.received.end_ps - last_edge
    notes.append(f"frame 0 aborted after {received_octets(frame)} octets, {abort / 1000:.0f} ns after the last "
                 "rx edge")
    if abort > ABORT_LIMIT_NS * 1000:
        errors.append(f"abort {abort / 1000:.0f} ns after the last rx edge")
    if not halts:
        errors.append("no halt of a cut logged")
    for when, open_frame, since in halts:
        notes.append(f"halt {(when - last_edge) / 1000:.0f} ns after the last edge, frame "
                     f"{'open, started ' + str(since) + ' cycles before' if open_frame else 'not started'}")
    wanted = scenario.plusargs.get("closed_start")
    if wanted is not None and not any(open_frame and since == wanted for _, open_frame, since in halts):
        errors.append(f"no halt found the cut frame started {wanted} cycles before it")
    return errors, notes


def check_second_loss(scenario, folder, outcome, result):
    """A second loss replaces the cut number of a frame still waiting behind stored frames, so that
    frame goes out with all its stored octets and its stored abort, and the second cut frame goes
    out as its first unit and the abort."""
    log = read_source_log(folder / "source.log")
    if len(log["pulls"]) != 2:
        return [f"{len(log['pulls'])} pulls in the run, two expected"], []
    errors, notes = [], []
    cut = []
    for pull in log["pulls"]:
        begun = [item for item in outcome.expected if item.sof_ps < pull["last_edge"]]
        cut.append(begun[-1])
    first, second = cut
    for name, item in (("first", first), ("second", second)):
        if item.received is None or item.received.state != "abort":
            errors.append(f"{name} cut frame {item.ordinal} is {item.outcome or 'missing'}, not aborted")
    if errors:
        return errors, notes
    # words at the pins before the last edge, less the SOF and up to 8 words in the ingress
    # pipeline and link FIFO
    pulled = scenario.plusargs["pull0"].split(":")
    stored = 16 * (int(pulled[1]) - 9)
    notes.append(f"first cut frame {first.ordinal} sent with {received_octets(first)} octets, at least {stored} "
                 f"stored; second cut frame {second.ordinal} with {received_octets(second)} octets")
    if received_octets(first) < stored:
        errors.append(f"first cut frame sent with {received_octets(first)} octets before its abort, its "
                      f"{stored} or more stored octets expected")
    # the second cut frame is aborted at the issue point, after at most the unit that reached the
    # count and the one issued while the comparison took it in
    if received_octets(second) > 32:
        errors.append(f"second cut frame sent with {received_octets(second)} octets, at most two units expected")
    release = max(end for kind, _, end in result["events"] if kind == "soft_reset_tx")
    if first.received.start_ps < release or second.received.start_ps < release:
        errors.append("a cut frame reached the line before the tx reset ended")
    return errors, notes


def check_pull_in_tx_reset(scenario, folder, outcome, result):
    """A pull during a tx reset: the cut frame, not yet started at the reset, goes out after the
    resume as its first unit and the abort, behind the training. With the frame open at the reset,
    the drain's abort ended it and it does not reach the line again."""
    log = read_source_log(folder / "source.log")
    if len(log["pulls"]) != 1:
        return [f"{len(log['pulls'])} pulls in the run, one expected"], []
    last_edge = log["pulls"][0]["last_edge"]
    resets = [(start, end) for kind, start, end in result["events"] if kind == "soft_reset_tx"]
    if len(resets) != 1:
        return [f"{len(resets)} tx resets in the run, one expected"], []
    start, end = resets[0]
    if not start < last_edge < end:
        return [f"the pull at {last_edge} ps is not inside the tx reset from {start} to {end} ps"], []
    cut = [item for item in outcome.expected if item.sof_ps < last_edge][-1]
    errors, notes = [], []
    if scenario.plusargs.get("cut_open"):
        if cut.received is not None and cut.received.start_ps > end:
            errors.append(f"cut frame {cut.ordinal}, open at the tx reset, reached the line again after it")
        notes.append(f"cut frame {cut.ordinal} {'not on the line' if cut.received is None else 'cut by the reset'}")
        return errors, notes
    if cut.received is None or cut.received.state != "abort":
        return [f"cut frame {cut.ordinal} is {cut.outcome or 'missing'}, not aborted"], notes
    if cut.received.start_ps < end:
        errors.append(f"cut frame {cut.ordinal} reached the line before the tx reset ended")
    if received_octets(cut) > 16:
        errors.append(f"cut frame {cut.ordinal} sent with {received_octets(cut)} octets, its first unit expected")
    notes.append(f"cut frame {cut.ordinal} sent with {received_octets(cut)} octets, abort "
                 f"{(cut.received.end_ps - last_edge) / 1e6:.1f} us after the last rx edge and "
                 f"{(cut.received.end_ps - end) / 1e6:.1f} us after the tx reset ended")
    return errors, notes


ROW_CHECKS = {
    "full_backlog": lambda scenario, folder, outcome, result: check_full_backlog(outcome, result),
    "closed_start": check_closed_start,
    "second_loss": check_second_loss,
    "pull_in_tx_reset": check_pull_in_tx_reset,
}

ROW_CONTROLS = {}


def row_scenario(name, covers, parts, plusargs, checks=(), **options):
    ROW_CONTROLS[name] = checks
    return Scenario(name, covers, parts, plusargs, **options)


TX_RESET_REPEAT_PARTS = ["--length 300 --count {count} --gap 40 --seed 210",
                         "--length 1500 --all-escape --count 2 --gap 40 --seed 211"]

ROW_SCENARIOS = [
    row_scenario("credit_escape_jumbo_pull", "DR-22: an all-escape jumbo frame, credit-bound, cut by a pull in its "
                 "word 300, abort within 1 us",
                 ["--length 9216 --all-escape --protocol 0021 --count 1 --gap 200 --seed 200",
                  "--mix --count 10 --seed 201"],
                 {**CLOCKS, **AFTER_EVENT, "pull0": "0:300:3:4000:0", "fill_check": None}, abort_time=True,
                 controls=("cut_abort",)),
    row_scenario("aborted_shortest_backlog", "DR-25: 400 shortest frames, each closed on a link CRC fault, queued "
                 "behind two all-escape jumbo frames and sent back to back",
                 ["--jumbo --all-escape --count 2 --seed 202",
                  "--shortest-b2b --count 400 --seed 203 " + " ".join(f"--bad-crc {index}" for index in range(400))],
                 {**CLOCKS, "fill_check": None}, checks=("full_backlog",)),
    row_scenario("tx_reset_repeat_10", "DR-26: 10 tx resets 30 us apart in traffic, C checked every cycle",
                 [TX_RESET_REPEAT_PARTS[0].format(count=400), TX_RESET_REPEAT_PARTS[1]],
                 {**CLOCKS, "tx_reset_repeat": 10, "tx_reset_first_ns": 5000, "tx_reset_period_ns": 30000},
                 limit_us=800, controls=("tx_resume",)),
    row_scenario("cut_wrap_lead44", "DR-36: the frame count starts at 65,535, so a frame cut behind a whole "
                 "720-octet frame waits with its number 0 while the count is 65,535",
                 ["--length 720 --escape-share 0 --protocol 0021 --count 1 --seed 180",
                  "--length 1000 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 181",
                  "--mix --count 10 --seed 182"],
                 {**CLOCKS, **AFTER_EVENT, "frame_count_start": 65535, "pull0": "1:7:3:4000:0", "fill_check": None},
                 controls=("cut_behind",)),
    row_scenario("second_loss_behind_backlog", "Two pulls: a second loss while the first cut frame waits behind "
                 "stored frames in a 250 us tx reset; the first goes out with its stored octets and abort",
                 ["--length 1000 --escape-share 0 --protocol 0021 --count 14 --gap 100 --seed 230"],
                 {**CLOCKS, **AFTER_EVENT, "soft_reset": "tx", "soft_reset_at_ns": 1000, "soft_reset_ns": 250000,
                  "pull0": "4:30:3:4000:0", "pull1": "9:30:3:4000:0", "fill_check": None},
                 checks=("second_loss",), limit_us=900),
    row_scenario("pull_in_tx_reset", "DR-34: a pull 2 us into a 20 us tx reset; the cut frame goes out after "
                 "training as its first unit and the abort",
                 ["--length 1500 --escape-share 0 --protocol 0021 --count 30 --gap 20 --seed 240"],
                 {**CLOCKS, **AFTER_EVENT, "soft_reset": "tx", "soft_reset_at_ns": 20000, "soft_reset_ns": 20000,
                  "pull0": "at27000:4000:0", "fill_check": None},
                 checks=("pull_in_tx_reset",), limit_us=600),
    row_scenario("pull_in_tx_reset_open", "DR-34: a pull 1 us into a tx reset that cut an unescaped jumbo frame "
                 "on the line; the drain ended the frame and the cut is dropped",
                 ["--length 200 --escape-share 0 --protocol 0021 --count 2 --gap 100 --seed 241",
                  "--length 9216 --escape-share 0 --protocol 0021 --count 1 --gap 100 --seed 242",
                  "--mix --count 10 --seed 243"],
                 {**CLOCKS, **AFTER_EVENT, "soft_reset": "tx", "soft_reset_at_ns": 1000, "soft_reset_ns": 20000,
                  "pull0": "at6500:4000:0", "cut_open": 1, "fill_check": None},
                 checks=("pull_in_tx_reset",), limit_us=600),
]

# After a tx reset C starts again from 0 with frames waiting, and the scheduler issues a word a
# cycle until the window fills, so a closed frame shorter than the prefetch queue can wait a few
# cycles for the parse of its last word while C is under the fill limit.
ROW_SCENARIOS += [
    row_scenario("fill_after_tx_reset", "DR-23: 300-octet frames held by a 40 us tx reset, no fill word while a "
                 "closed frame waits",
                 ["--length 300 --escape-share 0 --protocol 0021 --count 200 --gap 4 --seed 212"],
                 {**CLOCKS, "soft_reset": "tx", "soft_reset_at_ns": 1000, "soft_reset_ns": 40000, "fill_check": None},
                 full_line=True),
]

# A frame closed on its EOF fault starts on its closed rule, and the loss behind it, GAP IDLE words
# and BIT bits later, cuts it. The sweep finds where the frame started a cycle or a few before the
# halt. The frame may then go out as a prefix and the abort (Scheduler, Abort at once on loss),
# which the frame matching would take for a frame that should have been sent whole or dropped.
CLOSED_START_CUTS = [(gap, 3) for gap in range(0, 25)] + [(gap, bit) for gap in (4, 5, 6) for bit in (0, 1, 2, 4, 5, 6, 7)]


def closed_start_scenario(gap, bit, wanted=None):
    plusargs = {**CLOCKS, **AFTER_EVENT, "pull0": f"1:0:{bit}:4000:0", "fill_check": None}
    if wanted is not None:
        plusargs["closed_start"] = wanted
    return row_scenario(f"closed_start_gap{gap}_bit{bit}", f"closed rule: a 600-octet frame closed on its EOF fault, "
                        f"cut by a loss {gap} IDLE words and {bit} bits behind its EOF",
                        [f"--length 600 --escape-share 0 --protocol 0021 --count 1 --bad-crc 0 --gap {gap} "
                         "--seed 220",
                         "--length 600 --escape-share 0 --protocol 0021 --count 1 --gap 200 --seed 221",
                         "--mix --count 10 --seed 222"],
                        plusargs, checks=("closed_start",), abort_time=True)


# in CI: the first cut found started, 3 cycles before the halt, and the last found not started,
# which the scheduler starts and halts again a cycle later
CLOSED_START_IN_CI = {(6, 3): 3, (6, 2): 1}
CLOSED_START = {cut: closed_start_scenario(*cut, CLOSED_START_IN_CI.get(cut)) for cut in CLOSED_START_CUTS}
ROW_SCENARIOS += [scenario for cut, scenario in CLOSED_START.items() if cut in CLOSED_START_IN_CI]
CLOSED_START_ACCEPTS = re.compile(r"^source frame 0 aborted on the line after \d+ of \d+ octets")

LONG_ROW_SCENARIOS = [
    row_scenario("long_tx_reset_repeat_100", "DR-26: 100 tx resets 30 us apart in traffic, C checked every cycle",
                 [TX_RESET_REPEAT_PARTS[0].format(count=3800), TX_RESET_REPEAT_PARTS[1]],
                 {**CLOCKS, "tx_reset_repeat": 100, "tx_reset_first_ns": 5000, "tx_reset_period_ns": 30000},
                 limit_us=4000, wall_s=7200, controls=("tx_resume",)),
] + [scenario for cut, scenario in CLOSED_START.items() if cut not in CLOSED_START_IN_CI]


# The row scenarios run in a pool of their own, all submitted at the first row test, so that they
# never queue behind the full-length runs that the shared pool takes up once the CI scenarios are done.
_row_runs = {}
_row_pool = None


def row_simulation(request, simulator, posmodel, scenario):
    global _row_pool
    if _row_pool is None:
        _row_pool = ThreadPoolExecutor(max_workers=max(PARALLEL, 1))
        request.session.config.add_cleanup(lambda: _row_pool.shutdown(cancel_futures=True))
        for item in request.session.items:
            callspec = getattr(item, "callspec", None)
            chosen = callspec.params.get("row") if callspec else None
            runnable = not item.get_closest_marker("skipif") or LONG
            if isinstance(chosen, Scenario) and chosen.name not in _row_runs and runnable:
                _row_runs[chosen.name] = _row_pool.submit(simulate, simulator, posmodel, chosen)
    if scenario.name not in _row_runs:
        _row_runs[scenario.name] = _row_pool.submit(simulate, simulator, posmodel, scenario)
    return _row_runs[scenario.name].result()


def row_outcome(request, simulator, posmodel, scenario):
    outcome = row_simulation(request, simulator, posmodel, scenario)
    folder = BUILD / scenario.name
    errors, notes = list(outcome.errors), []
    if "closed_start" in ROW_CONTROLS.get(scenario.name, ()):
        errors = [error for error in errors if not CLOSED_START_ACCEPTS.match(error)]
    if (folder / "result.txt").exists() and outcome.expected:
        result = read_result(folder / "result.txt")
        for name in ROW_CONTROLS.get(scenario.name, ()):
            found, said = ROW_CHECKS[name](scenario, folder, outcome, result)
            errors += found
            notes += said
        figures = {**credit_figures(result), **read_figures(folder / "result.txt")}
        notes += [f"{name}: {detail}" for name, detail in figures.items()]
        halts = read_cut_halts(folder / "result.txt")
        if halts and "closed_start" not in ROW_CONTROLS.get(scenario.name, ()):
            notes += [f"cut halt, frame {'open, started ' + str(since) + ' cycles before' if open_frame else 'not started'}"
                      for _, open_frame, since in halts]
    base = outcome.line.split("; first error:")[0]
    base = base.replace(": FAIL ", ": PASS ", 1) if not errors else base.replace(": PASS ", ": FAIL ", 1)
    line = base + ("; " + "; ".join(notes) if notes else "")
    if errors:
        line += f"; first error: {errors[0]}"
    (folder / "rows.txt").write_text(line + "\n" + "\n".join(errors) + "\n")
    return errors, line


@pytest.mark.parametrize("row", scenario_params(ROW_SCENARIOS))
def test_scenario_rows(request, capsys, simulator, posmodel, row):
    errors, line = row_outcome(request, simulator, posmodel, row)
    with capsys.disabled():
        print("\n" + line)
    assert not errors, "\n".join(errors[:20])


@pytest.mark.skipif(not LONG, reason="full-length run, set POS_LONG=1")
@pytest.mark.parametrize("row", scenario_params(LONG_ROW_SCENARIOS))
def test_long_scenario_rows(request, capsys, simulator, posmodel, row):
    errors, line = row_outcome(request, simulator, posmodel, row)
    with capsys.disabled():
        print("\n" + line)
    assert not errors, "\n".join(errors[:20])
