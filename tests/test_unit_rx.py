import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
TB = ROOT / "tb" / "unit"
MODELS = ROOT / "sim" / "ecp5"
BUILD = ROOT / "build" / "rx" / "tests"

PACKAGE = ["pos_pkg.sv", "pos_sync2.sv", "pos_reset_sync.sv"]

BENCHES = {
    "tb_rx_fifo": ["pos_async_fifo.sv"],
    "tb_rx_decoder": ["pos_rx_decoder.sv"],
    "tb_rx_deskew": ["pos_rx_lane.sv", "pos_rx_deskew.sv"],
    "tb_rx_monitor": ["pos_rx_monitor.sv"],
    "tb_rx_path": ["pos_async_fifo.sv", "pos_rx_lane.sv", "pos_rx_deskew.sv", "pos_rx_decoder.sv", "pos_rx_fcs16.sv",
                   "pos_rx_monitor.sv", "pos_rx_path.sv"],
}

MODEL_FILES = ["clocking.v", "delay.v", "gearing.v"]

VERILATOR_FLAGS = ["--binary", "--timing", "-j", "4", "--timescale", "1ps/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-Wno-INITIALDLY", "-Wno-STMTDLY"]


def require(tool):
    if shutil.which(tool) is None:
        pytest.fail(f"{tool} is not installed")


def sources(bench, rtl=RTL):
    files = []
    if bench == "tb_rx_path":
        for name in MODEL_FILES:
            path = MODELS / name
            if not path.exists():
                pytest.fail(f"ECP5 model {path} is missing")
            files.append(str(path))
    files += [str(rtl / name) for name in PACKAGE + BENCHES[bench]]
    files.append(str(TB / f"{bench}.sv"))
    return files


def run(cmd, cwd, timeout):
    try:
        result = subprocess.run(cmd, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"time-out after {timeout} s: {' '.join(cmd[:3])}")
    return result


def verilate(bench, tag, params=(), rtl=RTL):
    require("verilator")
    work = BUILD / f"{bench}_{tag}"
    work.mkdir(parents=True, exist_ok=True)
    cmd = ["verilator", *VERILATOR_FLAGS, "--Mdir", str(work / "obj"), "-o", "sim",
           "--top-module", bench, *[f"-G{p}" for p in params], *sources(bench, rtl)]
    result = run(cmd, work, 600)
    if result.returncode != 0:
        pytest.fail(f"verilator build of {bench} failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return work / "obj" / "sim"


def icarus(bench, tag, params=()):
    require("iverilog")
    require("vvp")
    work = BUILD / f"{bench}_{tag}"
    work.mkdir(parents=True, exist_ok=True)
    image = work / "sim.vvp"
    cmd = ["iverilog", "-g2012", "-o", str(image), "-s", bench,
           *[f"-P{bench}.{p}" for p in params], *sources(bench)]
    result = run(cmd, work, 300)
    if result.returncode != 0:
        pytest.fail(f"iverilog build of {bench} failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return ["vvp", "-n", str(image)]


def passes(bench, command, args, timeout=600):
    cmd = [str(command)] if not isinstance(command, list) else list(command)
    result = run(cmd + list(args), BUILD, timeout)
    text = result.stdout + result.stderr
    ok = (result.returncode == 0 and f"PASS {bench}" in text and "FAIL" not in text
          and "out of step" not in text)
    return ok, text


def check(bench, command, args, timeout=600):
    ok, text = passes(bench, command, args, timeout)
    if not ok:
        pytest.fail(f"{bench} {' '.join(args)} failed:\n{text[-4000:]}")
    return text


@pytest.mark.parametrize("seed", [1, 2])
def test_fifo_link_size(seed):
    sim = verilate("tb_rx_fifo", "link", ["DEPTH_LOG2=9", "WIDTH=131"])
    check("tb_rx_fifo", sim, [f"+seed={seed}", "+run_us=3000"])


@pytest.mark.parametrize("seed", [1, 2])
def test_fifo_small(seed):
    sim = verilate("tb_rx_fifo", "small", ["DEPTH_LOG2=3", "WIDTH=40"])
    check("tb_rx_fifo", sim, [f"+seed={seed}", "+run_us=3000"])


def test_fifo_four_state():
    sim = icarus("tb_rx_fifo", "icarus", ["DEPTH_LOG2=4", "WIDTH=40"])
    check("tb_rx_fifo", sim, ["+seed=5", "+run_us=300"])


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_decoder(seed):
    sim = verilate("tb_rx_decoder", "main")
    check("tb_rx_decoder", sim, [f"+seed={seed}"])


def test_decoder_four_state():
    check("tb_rx_decoder", icarus("tb_rx_decoder", "icarus"), ["+seed=4"])


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_deskew(seed):
    sim = verilate("tb_rx_deskew", "main")
    text = check("tb_rx_deskew", sim, [f"+seed={seed}"])
    assert "skew 12 to 0" in text


def test_deskew_four_state():
    check("tb_rx_deskew", icarus("tb_rx_deskew", "icarus"), ["+seed=6", "+cases=1"], timeout=600)


def test_monitor():
    check("tb_rx_monitor", verilate("tb_rx_monitor", "main"), [])


def test_monitor_four_state():
    check("tb_rx_monitor", icarus("tb_rx_monitor", "icarus"), [])


@pytest.mark.parametrize("seed", [1, 2])
def test_path_bit_level(seed):
    sim = verilate("tb_rx_path", "main")
    check("tb_rx_path", sim, [f"+seed={seed}"], timeout=600)


# the latency budget rows hold with the one bit of skew that the link may have
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_path_latency_budget(seed):
    sim = verilate("tb_rx_path", "main")
    text = check("tb_rx_path", sim, [f"+seed={seed}", "+skew_bits=1"], timeout=600)
    assert "pins to the decoder's write" in text and "CRC-16 unit" in text


def test_path_latency_budget_is_checked():
    sim = verilate("tb_rx_path", "main")
    ok, text = passes("tb_rx_path", sim, ["+seed=1", "+skew_bits=1", "+ingress_budget_ns=80"], timeout=600)
    assert not ok and "over the 80.0 ns budget" in text, text[-2000:]
    ok, text = passes("tb_rx_path", sim, ["+seed=1", "+skew_bits=1", "+fifo_budget_ns=40"], timeout=600)
    assert not ok and "over the 40.0 ns budget" in text, text[-2000:]
    ok, text = passes("tb_rx_path", sim, ["+seed=1", "+skew_bits=1", "+unit_budget_ns=10"], timeout=600)
    assert not ok and "CRC-16 unit 13.3 ns over the 10.0 ns budget" in text, text[-2000:]


# Each testbench must catch a planted fault in a copy of the RTL.
MUTANTS = {
    "fifo_one_sided_reset": ("pos_async_fifo.sv", ".d(wr_rst), .q(rd_stop)", ".d(1'b0), .q(rd_stop)",
                             "tb_rx_fifo", ["DEPTH_LOG2=9", "WIDTH=131"], ["+seed=1", "+run_us=1000"]),
    "decoder_no_header_check": ("pos_rx_decoder.sv", "length_ok1 && syndrome1 == '0",
                                "length_ok1", "tb_rx_decoder", [], ["+seed=1"]),
    "deskew_start_anywhere": ("pos_rx_deskew.sv", "if (count > 4'd6 && ", "if (1'b1 || ",
                              "tb_rx_deskew", [], ["+seed=3"]),
    "lane_eye_edge": ("pos_rx_lane.sv", "target      <= best_end - 7'((best_length - 1'b1) >> 1);",
                      "target      <= best_end;", "tb_rx_deskew", [], ["+seed=1", "+cases=1"]),
    "monitor_ignores_loss": ("pos_rx_monitor.sv", "if (!clock_present || loss_read || retrain || soft_reset) begin",
                             "if (loss_read || retrain || soft_reset) begin", "tb_rx_monitor", [], []),
    "monitor_ignores_soft_reset": ("pos_rx_monitor.sv", "loss_read || retrain || soft_reset) begin",
                                   "loss_read || retrain) begin", "tb_rx_monitor", [], []),
    "monitor_ignores_loss_word": ("pos_rx_monitor.sv", "if (!clock_present || loss_read || retrain || soft_reset) begin",
                                  "if (!clock_present || retrain || soft_reset) begin", "tb_rx_monitor", [], []),
    "monitor_holds_on_link_error": ("pos_rx_monitor.sv",
                                    "if (!clock_present || loss_read || retrain || soft_reset) begin",
                                    "if (!clock_present || loss_read || link_lost || retrain || soft_reset) begin",
                                    "tb_rx_monitor", [], []),
    "drain_ignores_loss_word": ("pos_rx_monitor.sv", "loss_read || retrain || soft_reset\n",
                                "retrain || soft_reset\n", "tb_rx_monitor", [], []),
    "drain_ignores_lost_clock": ("pos_rx_monitor.sv", "if (!clock_present || loss_read || retrain || soft_reset\n",
                                 "if (loss_read || retrain || soft_reset\n", "tb_rx_monitor", [], []),
    "drain_ignores_retrain": ("pos_rx_monitor.sv", "loss_read || retrain || soft_reset\n",
                              "loss_read || soft_reset\n", "tb_rx_monitor", [], []),
    "drain_ignores_soft_reset": ("pos_rx_monitor.sv", "loss_read || retrain || soft_reset\n",
                                 "loss_read || retrain\n", "tb_rx_monitor", [], []),
    "drain_without_limit": ("pos_rx_monitor.sv", "\n              || timer == $bits(timer)'(DRAIN_CYCLES - 1)) begin",
                            ") begin", "tb_rx_monitor", [], []),
    "monitor_restarts_in_soft_reset": ("pos_rx_monitor.sv", "if (clock_present && !soft_reset) begin",
                                       "if (clock_present) begin", "tb_rx_monitor", [], []),
    "monitor_short_divider_reset": ("pos_rx_monitor.sv",
                                    "if (timer == $bits(timer)'(STEP_CYCLES - 1)) begin\n"
                                    "            timer      <= '0;\n            clkdiv_rst <= 1'b0;",
                                    "if (timer == $bits(timer)'(2)) begin\n"
                                    "            timer      <= '0;\n            clkdiv_rst <= 1'b0;",
                                    "tb_rx_monitor", [], []),
    "fcs16_no_tail_back": ("pos_rx_fcs16.sv", "result[i] <= tail[1] ? ^(back4 & ROW2) : back4[i];",
                           "result[i] <= back4[i];", "tb_rx_path", [], ["+seed=1"]),
}


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_planted_fault_is_caught(name):
    file, old, new, bench, params, args = MUTANTS[name]
    copy = BUILD / f"mutant_{name}" / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for path in RTL.glob("*.sv"):
        shutil.copy(path, copy / path.name)
    text = (RTL / file).read_text()
    if text.count(old) != 1:
        pytest.fail(f"mutant {name}: the line to change is not found once in {file}")
    (copy / file).write_text(text.replace(old, new))
    sim = verilate(bench, f"mutant_{name}", params, rtl=copy)
    ok, output = passes(bench, sim, args)
    assert not ok, f"{bench} passed with the planted fault {name}"
    if name == "monitor_short_divider_reset":
        assert "FAIL" in output and "gearing step of 3 core cycles, stop 1, divider reset 1" in output, output[-3000:]
    if name in DRAIN_FAILURES:
        assert DRAIN_FAILURES[name] in output, output[-3000:]


# the drain case that each planted fault of the drain must fail
DRAIN_FAILURES = {
    "monitor_ignores_loss_word": "LOSS word alone: last read 32 edges after the first, expected 0",
    "monitor_holds_on_link_error": "LOSS word 3 cycles on: last read 0 edges after the first, expected 3",
    "drain_ignores_loss_word": "LOSS word 3 cycles on: last read 8 edges after the first, expected 3",
    "drain_ignores_lost_clock": "clock lost in the drain: last read 8 edges after the first, expected 4",
    "drain_ignores_retrain": "retrain in the drain: last read 8 edges after the first, expected 2",
    "drain_ignores_soft_reset": "soft reset in the drain: last read 8 edges after the first, expected 4",
    "drain_without_limit": "no LOSS word: last read 32 edges after the first, expected 8",
}
