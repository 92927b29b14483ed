"""Unit tests of the SPI target, the register file and the counter banks."""

import fcntl
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "regs" / "pytest"
RTL_DIR = ROOT / "rtl"
TB_DIR = ROOT / "tb" / "unit"

UNIT = ["pos_pkg.sv", "pos_sync2.sv", "pos_reset_sync.sv", "pos_spi_target.sv", "pos_regs.sv",
        "pos_counter_bank.sv"]
RECEIVERS = ["pos_core.sv", "pos_writer.sv", "pos_buffer.sv", "pos_scheduler.sv", "pos_crc_slots.sv",
             "pos_stuffer.sv", "pos_classify.sv", "pos_expand.sv", "pos_packer.sv", "pos_egress_line.sv"]
TB_WAIVERS = ["-Wno-SYMRSVDWORD", "-Wno-ZERODLY", "-Wno-WIDTH", "-Wno-INITIALDLY", "-Wno-MULTIDRIVEN"]

SECTIONS = ["reset_values", "access", "cut", "back_to_back", "snapshot", "wrap", "clear", "domain_reset",
            "first_after_reset", "board_reset_mid", "begun_in_reset", "clear_then_domain_reset",
            "reg_reset_alone", "reset_in_read", "first_after_domain_reset", "status_moving"]

# sections that fail on the present design, with the cause
MISSES = {}

FOUR_STATE = ["reset_values", "first_after_reset", "begun_in_reset"]

# faults that the testbench must catch: (section, file, original text, faulty text)
FAULTS = {
    "lead_floor_missing": (
        "access", "pos_regs.sv",
        "ADDR_LEAD:    lead_reg    <= (write_data[9:0] < 10'(LEAD_FLOOR)) ? 10'(LEAD_FLOOR) : write_data[9:0];",
        "ADDR_LEAD:    lead_reg    <= write_data[9:0];"),
    "reserved_bits_kept": (
        "access", "pos_regs.sv",
        "ADDR_RESET:   read_data = {29'd0, soft_reset};",
        "ADDR_RESET:   read_data = {write_data[31:3], soft_reset};"),
    "unlisted_address_clears": (
        "access", "pos_regs.sv",
        "if (addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 7'(COUNTERS)) begin",
        "if (addr >= ADDR_COUNTERS) begin"),
    "pins_reset_to_idle": (
        "begun_in_reset", "pos_spi_target.sv",
        ".clk(clk), .rst(1'b0), .d({spi_sck, spi_cs_n, spi_mosi})",
        ".clk(clk), .rst(rst), .d({spi_sck, spi_cs_n, spi_mosi})"),
    "write_at_39th_edge": (
        "cut", "pos_spi_target.sv",
        "if (count == 6'd39 && !reading) begin",
        "if (count == 6'd38 && !reading) begin"),
    "miso_held_after_cut": (
        "cut", "pos_spi_target.sv",
        "        blocked  <= 1'b0;\n        miso_q <= 1'b0;",
        "        blocked  <= 1'b0;"),
    "clear_loses_cycle": (
        "clear", "pos_counter_bank.sv",
        "counter[i] <= 32'(event_seen[2*i +: 2]);",
        "counter[i] <= '0;"),
    "saturating_counter": (
        "wrap", "pos_counter_bank.sv",
        "counter[i] <= counter[i] + 32'(event_seen[2*i +: 2]);",
        "counter[i] <= (&counter[i]) ? counter[i] : counter[i] + 32'(event_seen[2*i +: 2]);"),
    "upper_half_not_frozen": (
        "snapshot", "pos_counter_bank.sv",
        "      for (int i = 0; i < COUNT; i++) snapshot[32*i +: 32] <= counter[i];",
        "      for (int i = 0; i < COUNT; i++) snapshot[32*i +: 16] <= counter[i][15:0];\n    end\n"
        "    for (int i = 0; i < COUNT; i++) snapshot[32*i+16 +: 16] <= counter[i][31:16];\n"
        "    if (snapshot_sync != snapshot_seen) begin"),
    "bank_toggles_reset": (
        "clear_then_domain_reset", "pos_counter_bank.sv",
        ".clk(clk), .rst(1'b0), .d({snapshot_toggle, clear_toggle})",
        ".clk(clk), .rst(rst), .d({snapshot_toggle, clear_toggle})"),
    "request_toggles_reset": (
        "reg_reset_alone", "pos_regs.sv",
        "  always_ff @(posedge clk) begin\n    if (addr_valid && addr_read",
        "  always_ff @(posedge clk or posedge rst) begin\n    if (rst) {snapshot_toggle, clear_toggle, clear_index} <= '0;\n"
        "    else if (addr_valid && addr_read"),
    "gauge_kept_in_reset": (
        "domain_reset", "pos_counter_bank.sv",
        "      gauge_seen <= '0;\n",
        ""),
    "fill_snapshot_cleared_in_reset": (
        "reset_in_read", "pos_counter_bank.sv",
        "      gauge_snapshot <= gauge_seen;\n      ready_toggle   <= !ready_toggle;\n    end\n  end\n",
        "      ready_toggle   <= !ready_toggle;\n    end\n  end\n\n"
        "  always_ff @(posedge clk or posedge rst)\n    if (rst) gauge_snapshot <= '0;\n"
        "    else if (snapshot_sync != snapshot_seen) gauge_snapshot <= gauge_seen;\n"),
    "tx_capture_kept_on_lost_lock": (
        "reset_in_read", "pos_regs.sv",
        "if (soft_reset[2] || !tx_locked)",
        "if (soft_reset[2])"),
    "bank_seen_reset": (
        "first_after_domain_reset", "pos_counter_bank.sv",
        "  always_ff @(posedge clk) begin\n    snapshot_seen <= snapshot_sync;\n    clear_seen    <= clear_sync;\n",
        "  always_ff @(posedge clk or posedge rst) begin\n    if (rst) {snapshot_seen, clear_seen} <= '0;\n"
        "    else begin\n      snapshot_seen <= snapshot_sync;\n      clear_seen    <= clear_sync;\n    end\n  end\n\n"
        "  always_ff @(posedge clk) begin\n"),
    "status_sent_live": (
        "status_moving", "pos_spi_target.sv",
        "            miso_q  <= shift_out[31];",
        "            miso_q  <= read_data[6'd46 - count];"),
    "settings_sent_on_change": (
        "settings", "pos_regs.sv",
        "      if (resend == 4'd15) begin",
        "      if (resend == 4'd15 && {lead_reg, stop_reg, release_reg, stop_force_reg, scramble_reg} !=\n"
        "          {lead_words, stop_words, release_words, stop_force, scramble}) begin"),
}


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def run(command, cwd, timeout):
    result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True,
                            timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def sources(bench, replace=None):
    names = UNIT + (RECEIVERS if bench == "tb_regs_settings" else [])
    files = [RTL_DIR / name for name in names]
    if replace:
        files = [replace.get(path.name, path) for path in files]
    return [*files, TB_DIR / "tb_regs_host.sv", TB_DIR / f"{bench}.sv"]


def verdict(log, name):
    return re.search(rf"^PASS {name}$", log, re.M) is not None and re.search(r"^FAIL", log, re.M) is None


def icarus(bench, directory, plusargs=(), replace=None, timeout=600):
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / f"{bench}.vvp"
    code, log = run([tool("iverilog"), "-g2012", "-s", bench, "-o", image, *sources(bench, replace)],
                    directory, 120)
    assert code == 0, log[-3000:]
    code, log = run([tool("vvp"), "-n", image, *plusargs], directory, timeout)
    (directory / f"{bench}.log").write_text(log)
    assert code == 0, log[-3000:]
    return log


@pytest.fixture(scope="module")
def simulator():
    work = BUILD / "verilator"
    work.mkdir(parents=True, exist_ok=True)
    # pytest-xdist workers share one build; the second waits and finds it up to date
    with open(work / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        code, log = run([tool("verilator"), "--binary", "--timing", "--timescale", "1ps/1ps", *TB_WAIVERS,
                         "-j", "2", "-CFLAGS", "-O1", "--top-module", "tb_regs", "-Mdir", work / "obj",
                         "-o", "tb", *sources("tb_regs")], work, 600)
        (work / "build.log").write_text(log)
    binary = work / "obj" / "tb"
    if code != 0 or not binary.exists():
        pytest.fail(f"verilator build failed:\n{log[-3000:]}")
    return binary


@pytest.mark.parametrize("section", [
    pytest.param(name, marks=pytest.mark.xfail(strict=True, raises=AssertionError, reason=MISSES[name])) if name in MISSES else name
    for name in SECTIONS])
def test_section(simulator, section):
    code, log = run([simulator, f"+test={section}"], simulator.parent.parent, 120)
    (simulator.parent.parent / f"{section}.log").write_text(log)
    assert code == 0, log[-3000:]
    assert verdict(log, section), log[-3000:]


@pytest.mark.four_state
@pytest.mark.parametrize("section", FOUR_STATE)
def test_four_state(section):
    log = icarus("tb_regs", BUILD / "icarus" / section, [f"+test={section}", "+short"])
    assert verdict(log, section), log[-3000:]


def test_settings_after_domain_reset():
    log = icarus("tb_regs_settings", BUILD / "settings", ["+test=all"], timeout=300)
    assert verdict(log, "all"), log[-3000:]


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_is_caught(fault):
    section, name, original, faulty = FAULTS[fault]
    source = (RTL_DIR / name).read_text()
    assert source.count(original) == 1, f"line for {fault} not found in {name}"
    directory = BUILD / "faults" / fault
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / name
    copy.write_text(source.replace(original, faulty))
    if section == "settings":
        log = icarus("tb_regs_settings", directory, ["+test=core", "+short"], replace={name: copy}, timeout=300)
        assert not verdict(log, "core"), f"{fault} was not caught"
    else:
        log = icarus("tb_regs", directory, [f"+test={section}", "+short"], replace={name: copy})
        assert not verdict(log, section), f"{fault} was not caught"
    assert re.search(r"^FAIL", log, re.M), log[-3000:]


# Requests that meet on the thresholds and stop, with the register block driving the core. The
# bench steps the fill one word at a time and compares stop with the fill of three cycles before.
STOP_SECTIONS = ["lag", "write"]


@pytest.fixture(scope="module")
def stop_simulator():
    work = BUILD / "stop"
    work.mkdir(parents=True, exist_ok=True)
    files = [RTL_DIR / name for name in UNIT + RECEIVERS] + [TB_DIR / "tb_regs_host.sv", TB_DIR / "tb_regs_stop.sv"]
    with open(work / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        code, log = run([tool("verilator"), "--binary", "--timing", "--timescale", "1ps/1ps", *TB_WAIVERS,
                         "-Wno-fatal", "-j", "2", "-CFLAGS", "-O1", "--top-module", "tb_regs_stop", "-Mdir",
                         work / "obj", "-o", "tb", *files], work, 900)
        (work / "build.log").write_text(log)
    binary = work / "obj" / "tb"
    if code != 0 or not binary.exists():
        pytest.fail(f"verilator build failed:\n{log[-3000:]}")
    return binary


@pytest.mark.parametrize("section", STOP_SECTIONS)
def test_stop_meeting(stop_simulator, section):
    code, log = run([stop_simulator, f"+test={section}"], stop_simulator.parent.parent, 600)
    (stop_simulator.parent.parent / f"{section}.log").write_text(log)
    assert code == 0, log[-3000:]
    assert verdict(log, section), log[-3000:]
