import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
TB = ROOT / "tb" / "unit"
MODELS = ROOT / "sim" / "ecp5"
BUILD = ROOT / "build" / "fifo_reset"

COMMON = ["pos_pkg.sv", "pos_sync2.sv", "pos_reset_sync.sv"]
BENCHES = {
    "tb_fifo_reset_skew": {"rtl": ["pos_async_fifo.sv"], "models": []},
    "tb_egress_fifo_reset_skew": {"rtl": ["pos_egress_fifo.sv"], "models": ["ebr.v"]},
}

VERILATOR_FLAGS = ["--binary", "--timing", "-j", "1", "--timescale", "1ps/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-Wno-INITIALDLY", "-Wno-STMTDLY"]

LINK = ["DEPTH_LOG2=9", "WIDTH=131"]
SMALL = ["DEPTH_LOG2=3", "WIDTH=40"]
SIZES = {"link": LINK, "small": SMALL}


def require(tool):
    if shutil.which(tool) is None:
        pytest.fail(f"{tool} is not installed")


def sources(bench, rtl=RTL):
    files = []
    for name in BENCHES[bench]["models"]:
        path = MODELS / name
        if not path.exists():
            pytest.fail(f"ECP5 model {path} is missing")
        files.append(path)
    files += [rtl / name for name in COMMON + BENCHES[bench]["rtl"]]
    files.append(TB / f"{bench}.sv")
    return [str(path) for path in files]


def run(cmd, cwd, timeout):
    try:
        return subprocess.run(cmd, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"time-out after {timeout} s: {' '.join(cmd[:3])}")


# one build per bench and parameter set in a session, and one folder per xdist worker
BUILT = {}


def workspace(bench, tag):
    work = BUILD / os.environ.get("PYTEST_XDIST_WORKER", "main") / f"{bench}_{tag}"
    work.mkdir(parents=True, exist_ok=True)
    return work


def verilate(bench, tag, params=(), rtl=RTL):
    require("verilator")
    key = (bench, tag, tuple(params), str(rtl))
    if key in BUILT:
        return BUILT[key]
    work = workspace(bench, tag)
    cmd = ["verilator", *VERILATOR_FLAGS, "--Mdir", str(work / "obj"), "-o", "sim",
           "--top-module", bench, *[f"-G{p}" for p in params], *sources(bench, rtl)]
    result = run(cmd, work, 240)
    if result.returncode != 0:
        pytest.fail(f"verilator build of {bench} failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    BUILT[key] = [str(work / "obj" / "sim")]
    return BUILT[key]


def icarus(bench, tag, params=(), rtl=RTL):
    require("iverilog")
    require("vvp")
    work = workspace(bench, tag)
    image = work / "sim.vvp"
    cmd = ["iverilog", "-g2012", "-o", str(image), "-s", bench,
           *[f"-P{bench}.{p}" for p in params], *sources(bench, rtl)]
    result = run(cmd, work, 120)
    if result.returncode != 0:
        pytest.fail(f"iverilog build of {bench} failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return ["vvp", "-n", str(image)]


def simulate(bench, command, args, timeout=150):
    BUILD.mkdir(parents=True, exist_ok=True)
    result = run(command + list(args), BUILD, timeout)
    text = result.stdout + result.stderr
    ok = result.returncode == 0 and re.search(rf"^PASS {bench}$", text, re.M) and "FAIL" not in text
    return bool(ok), text


def check(bench, command, args, timeout=150):
    ok, text = simulate(bench, command, args, timeout)
    if not ok:
        pytest.fail(f"{bench} {' '.join(args)} failed:\n{text[-4000:]}")
    return text


def reset_counts(text):
    counts = re.findall(r"^\w+ side reset alone, (plain|pointer first|stop first): (\d+) of (\d+)$", text, re.M)
    if len(counts) != 6:
        pytest.fail(f"expected six reset counts, found {len(counts)}:\n{text[-3000:]}")
    return [int(done) for _, done, _ in counts]


@pytest.mark.parametrize("size", sorted(SIZES))
@pytest.mark.parametrize("seed", [1, 2])
def test_link_fifo_reset_skew(size, seed):
    text = check("tb_fifo_reset_skew", verilate("tb_fifo_reset_skew", size, SIZES[size]), [f"+seed={seed}"])
    assert min(reset_counts(text)) >= 20, text[-2000:]


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_egress_fifo_reset_skew(seed):
    bench = "tb_egress_fifo_reset_skew"
    text = check(bench, verilate(bench, "main"), [f"+seed={seed}"])
    assert min(reset_counts(text)) >= 20, text[-2000:]


@pytest.mark.four_state
def test_link_fifo_reset_skew_four_state():
    bench = "tb_fifo_reset_skew"
    text = check(bench, icarus(bench, "icarus", ["DEPTH_LOG2=4", "WIDTH=40"]), ["+seed=5"])
    assert min(reset_counts(text)) >= 20, text[-2000:]


@pytest.mark.four_state
def test_egress_fifo_reset_skew_four_state():
    bench = "tb_egress_fifo_reset_skew"
    text = check(bench, icarus(bench, "icarus"), ["+seed=5"])
    assert min(reset_counts(text)) >= 20, text[-2000:]


def test_reset_count_checker_fails_on_too_few_resets():
    bench = "tb_fifo_reset_skew"
    ok, text = simulate(bench, verilate(bench, "small", SMALL), ["+seed=1", "+per_order=10"])
    assert not ok and "fewer than 20 resets of this kind and order" in text, text[-2000:]


# a one-sided reset shorter than a period of the other clock must stop the run with the fifo's own error
SHORT_RESETS = {
    "tb_fifo_reset_skew": ("small", SMALL, 3000, "fifo write side left its stop before the read side stopped"),
    "tb_egress_fifo_reset_skew": ("main", [], 2500, "egress fifo core side left reset before the tx side stopped"),
}


@pytest.mark.parametrize("bench", sorted(SHORT_RESETS))
def test_short_reset_checker_fails(bench):
    tag, params, length, message = SHORT_RESETS[bench]
    ok, text = simulate(bench, verilate(bench, tag, params), ["+seed=1", f"+short_reset_ps={length}"])
    assert not ok and message in text, text[-2000:]


# planted faults, each caught by the bench's own checks and not only by the fifo's error
FAULTS = {
    "read_side_ignores_write_reset": (
        "tb_fifo_reset_skew", SMALL, "pos_async_fifo.sv",
        ".d(wr_rst), .q(rd_stop)", ".d(1'b0), .q(rd_stop)",
        ["read side active 4 cycles into a write-side reset"]),
    "read_stop_one_edge_late": (
        "tb_fifo_reset_skew", SMALL, "pos_async_fifo.sv",
        "pos_sync2 #(.RESET_VALUE(1'b1)) rd_reset_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(rd_stop));",
        "logic rd_stop_early;\n"
        "  pos_sync2 #(.RESET_VALUE(1'b1)) rd_reset_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(rd_stop_early));\n"
        "  always_ff @(posedge rd_clk or posedge rd_rst) rd_stop <= rd_rst ? 1'b1 : rd_stop_early;",
        ["read side active 4 cycles into a write-side reset", " follows "]),
    "tx_side_ignores_core_reset": (
        "tb_egress_fifo_reset_skew", [], "pos_egress_fifo.sv",
        ".d(rst_core), .q(tx_reset)", ".d(1'b0), .q(tx_reset)",
        ["cycles into a core reset"]),
}


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_planted_fault_is_caught(name):
    bench, params, file, old, new, messages = FAULTS[name]
    copy = workspace("fault", name) / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for path in RTL.glob("*.sv"):
        shutil.copy(path, copy / path.name)
    text = (RTL / file).read_text()
    if text.count(old) != 1:
        pytest.fail(f"fault {name}: the line to change is not found once in {file}")
    (copy / file).write_text(text.replace(old, new))
    ok, output = simulate(bench, verilate(bench, f"fault_{name}", params, rtl=copy), ["+seed=1"])
    assert not ok, f"{bench} passed with the planted fault {name}"
    for message in messages:
        assert re.search(rf"^FAIL .*{re.escape(message)}", output, re.M), output[-3000:]
