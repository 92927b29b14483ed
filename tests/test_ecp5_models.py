"""Unit tests of the ECP5 primitive models in sim/ecp5 under Icarus Verilog and Verilator."""

import os
import re
import shutil
import signal
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
MODELS = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
BENCHES = {name: ROOT / "tb" / "ecp5" / f"{name}.sv" for name in ("tb_ecp5_io", "tb_ecp5_pll", "tb_ecp5_ebr")}
BUILD = ROOT / "build" / "ecp5"
YOSYS_ECP5 = Path("/usr/local/share/yosys/ecp5")
SIMULATORS = ("icarus", "verilator")
RUN_TIMEOUT = 120

# every check a full run must report, by testbench
EXPECTED_CHECKS = {
    "tb_ecp5_io": {
        "io_no_unknown",
        "clkdivf_reset_low", "clkdivf_phase", "clkdivf_period", "clkdivf_alignwd", "gearing_step_warning",
        "clkdivf_div35",
        "eclksync_stop", "eclksync_restart", "eclksync_glitch_free", "dcca_gate", "bridge_select",
        "oddr_order", "oddr_latency", "iddr_order", "iddr_latency", "iddr_alignwd", "loopback",
        "delayf_initial", "delayf_step", "delayf_direction", "delayf_loadn", "delayf_cflag", "delayf_sample",
    },
    "tb_ecp5_pll": {
        "pll_no_unknown", "pll_lock_time", "pll_quiet_unlocked",
        "pll_freq_clkop", "pll_freq_clkos", "pll_freq_tx", "pll_track", "pll_lock_hold",
        "pll_loss", "pll_quiet_lost", "pll_relock", "pll_relock_frequency",
        "pll_reset", "pll_reset_relock", "oscg_frequency",
    },
    "tb_ecp5_ebr": {
        "ebr_write_a_read_b", "ebr_outreg_latency", "ebr_write_b_read_a", "ebr_low_address_bits",
        "ebr_byte_enables", "ebr_read_clock_enable", "ebr_write_clock_enable", "ebr_output_clock_enable",
        "ebr_normal_write_mode", "ebr_chip_select", "ebr_reset", "ebr_read_after_write", "ebr_read_before_write",
        "ebr_read_with_write", "ebr_other_word", "ebr_no_unknown",
        "ebr_wide_transfer", "ebr_wide_byte_enables", "ebr_wide_reset",
    },
}

# faults planted in a copy of the block model, each of which tb_ecp5_ebr must catch:
# (original text, faulty text)
MODEL_FAULTS = {
    "output_register_skipped": (
        'wire [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;',
        'wire [17:0] out_b = latch_b;'),
    "halves_swapped": (
        "DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;",
        "DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = {out_b[8:0], out_b[17:9]};"),
    "address_from_bit_3": (
        "wire [9:0] word_b = address_b[13:4];",
        "wire [9:0] word_b = address_b[12:3];"),
    "byte_enables_ignored": (
        "if (address_a[i] === 1'b1)",
        "if (1'b1)"),
    "read_clock_enable_ignored": (
        "end else if (CEB === 1'b1 && select_b === decode(CSDECODE_B)) begin",
        "end else if (select_b === decode(CSDECODE_B)) begin"),
    "write_shown_on_own_port": (
        "written_at[word_a] = $time;",
        "written_at[word_a] = $time; latch_a <= data_a;"),
    "read_reset_ignored": (
        "latch_b <= 18'd0;",
        "latch_b <= latch_b;"),
    "no_check_after_write": (
        "if (written[word_b] === 1'b1 && $time - written_at[word_b] < COLLISION_PS)",
        "if (1'b0)"),
    "no_check_before_write": (
        "if (read_b && read_word_b === word_a && $time - read_at_b < COLLISION_PS)",
        "if (1'b0)"),
    "wide_halves_swapped": (
        "wire [35:0] wide_data = {data_b, data_a};",
        "wire [35:0] wide_data = {data_a, data_b};"),
    "wide_byte_enables_ignored": (
        "if (address_a[i])",
        "if (1'b1)"),
    "wide_async_reset_ignored": (
        "if (RESETMODE == \"ASYNC\")\n",
        "if (1'b0)\n"),
}

MODELLED = ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA", "DELAYF", "DELAYG",
            "IDDRX2F", "ODDRX2F", "OSCG")
# modelled from the black box in the installed cells_sim.v, without its pin multiplexer parameters
MODELLED_FROM_SIM = ("DP16KD",)


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed, so the model tests cannot run")
    return path


def run(command, cwd=None, timeout=RUN_TIMEOUT):
    try:
        return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"time-out after {timeout} s: {' '.join(map(str, command))}")


@pytest.fixture(scope="session")
def executables():
    """Builds every testbench in both simulators, the Verilator builds side by side.

    Each xdist worker builds its own copy, so that no worker runs a binary that another is rebuilding.
    """
    require_tool("iverilog")
    require_tool("vvp")
    require_tool("verilator")
    worker = os.environ.get("PYTEST_XDIST_WORKER", "main")
    built = {}
    pending = []
    for bench, source in BENCHES.items():
        icarus_dir = BUILD / "icarus" / worker
        icarus_dir.mkdir(parents=True, exist_ok=True)
        image = icarus_dir / f"{bench}.vvp"
        result = run(["iverilog", "-g2012", "-s", bench, "-o", str(image), str(source), *map(str, MODELS)])
        if result.returncode != 0:
            pytest.fail(f"iverilog failed on {bench}:\n{result.stdout}{result.stderr}")
        built[("icarus", bench)] = ["vvp", "-n", str(image)]

        verilator_dir = BUILD / "verilator" / worker / bench
        verilator_dir.mkdir(parents=True, exist_ok=True)
        log = open(verilator_dir / "build.log", "w")
        process = subprocess.Popen(
            ["verilator", "--binary", "--timing", "-j", "2", "--top-module", bench,
             "-Mdir", str(verilator_dir), str(source), *map(str, MODELS)],
            stdout=log, stderr=subprocess.STDOUT, text=True, start_new_session=True)
        pending.append((bench, verilator_dir, process, log))
    for bench, verilator_dir, process, log in pending:
        try:
            code = process.wait(timeout=300)
        except subprocess.TimeoutExpired:
            # the compilers run under make, so each build is stopped as a process group
            for _, _, other, _ in pending:
                if other.poll() is None:
                    os.killpg(other.pid, signal.SIGKILL)
            pytest.fail(f"verilator build of {bench} timed out")
        log.close()
        binary = verilator_dir / f"V{bench}"
        if code != 0 or not binary.exists():
            pytest.fail(f"verilator failed on {bench}:\n{(verilator_dir / 'build.log').read_text()[-4000:]}")
        built[("verilator", bench)] = [str(binary)]
    return built


def simulate(executables, simulator, bench, *plusargs):
    command = executables[(simulator, bench)] + list(plusargs)
    return run(command, cwd=BUILD)


def checks_by_section(output):
    """Maps each check reported as passed to the section that printed it."""
    sections = {}
    section = None
    for line in output.splitlines():
        match = re.match(r"SECTION (\S+)$", line)
        if match:
            section = match.group(1)
            continue
        match = re.match(r"PASS (\S+):", line)
        if match:
            sections[match.group(1)] = section
    return sections


@pytest.fixture(scope="session")
def full_runs(executables):
    return {key: simulate(executables, *key) for key in executables}


@pytest.mark.parametrize("bench", sorted(BENCHES))
@pytest.mark.parametrize("simulator", SIMULATORS)
def test_testbench_passes(full_runs, simulator, bench):
    result = full_runs[(simulator, bench)]
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "FAIL " not in output, output
    summary = re.search(rf"^{bench}: (\d+) passed, (\d+) failed$", output, re.MULTILINE)
    assert summary is not None, output
    assert int(summary.group(2)) == 0
    reported = set(checks_by_section(output))
    assert reported == EXPECTED_CHECKS[bench], (
        f"missing {sorted(EXPECTED_CHECKS[bench] - reported)}, unexpected {sorted(reported - EXPECTED_CHECKS[bench])}")


NEGATIVE_CASES = [(bench, name) for bench in sorted(EXPECTED_CHECKS) for name in sorted(EXPECTED_CHECKS[bench])]


@pytest.mark.parametrize("bench,check", NEGATIVE_CASES)
@pytest.mark.parametrize("simulator", SIMULATORS)
def test_check_fails_on_wrong_expectation(executables, full_runs, simulator, bench, check):
    sections = checks_by_section(full_runs[(simulator, bench)].stdout)
    assert check in sections, f"{check} was not reported by the full run"
    result = simulate(executables, simulator, bench, f"+only={sections[check]}", f"+negative={check}")
    output = result.stdout + result.stderr
    assert result.returncode != 0, f"{check} passed with a wrong expectation:\n{output}"
    assert re.search(rf"^FAIL {check}:", output, re.MULTILINE), output
    others = set(re.findall(r"^FAIL (\S+):", output, re.MULTILINE)) - {check}
    assert not others, f"other checks failed too: {sorted(others)}"


def declarations(text):
    """Module name to (ports in order, directions, parameter defaults) for non-ANSI modules."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
        name, port_list, body = match.groups()
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.DOTALL)
        ports = [port.strip() for port in port_list.replace("\n", " ").split(",") if port.strip()]
        directions = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b\s+([^;]*);", body):
            for port in names.split(","):
                directions[port.strip()] = direction
        parameters = {key: value.strip() for key, value in re.findall(r"\bparameter\s+(\w+)\s*=\s*([^;]*);", body)}
        modules[name] = (ports, directions, parameters)
    return modules


def ansi_declarations(text):
    """Module name to (ports in order, directions, parameter defaults) for modules with ANSI ports."""
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
        name, port_list, body = match.groups()
        if not re.search(r"\b(input|output|inout)\b", port_list):
            continue
        ports, directions, direction = [], {}, None
        for item in port_list.replace("\n", " ").split(","):
            item = item.strip()
            declared = re.match(r"(input|output|inout)\s+(\w+)$", item)
            if declared:
                direction, item = declared.groups()
            ports.append(item)
            directions[item] = direction
        parameters = {key: value.strip() for key, value in re.findall(r"\bparameter\s+(\w+)\s*=\s*([^;]*);", body)}
        modules[name] = (ports, directions, parameters)
    return modules


def interface_differences(reference, model, names=MODELLED, left_out=lambda parameter: False):
    differences = []
    for name in names:
        if name not in model:
            differences.append(f"{name} is not modelled")
            continue
        ports, directions, parameters = reference[name]
        parameters = {key: value for key, value in parameters.items() if not left_out(key)}
        model_ports, model_directions, model_parameters = model[name]
        if ports != model_ports:
            differences.append(f"{name} ports {model_ports} differ from {ports}")
        if directions != model_directions:
            differences.append(f"{name} port directions differ")
        if parameters != model_parameters:
            differences.append(f"{name} parameters {model_parameters} differ from {parameters}")
    return differences


@pytest.fixture(scope="session")
def interfaces():
    cells = YOSYS_ECP5 / "cells_bb.v"
    if not cells.exists():
        pytest.fail(f"{cells} is missing")
    reference = declarations(cells.read_text())
    model = {}
    for path in MODELS:
        model.update(declarations(path.read_text()))
    return reference, model


def test_interfaces_match_yosys_black_boxes(interfaces):
    reference, model = interfaces
    assert interface_differences(reference, model) == []


def pin_multiplexer(parameter):
    return parameter.endswith("MUX")


@pytest.fixture(scope="session")
def simulation_interfaces():
    cells = YOSYS_ECP5 / "cells_sim.v"
    if not cells.exists():
        pytest.fail(f"{cells} is missing")
    reference = ansi_declarations(cells.read_text())
    model = {}
    for path in MODELS:
        model.update(ansi_declarations(path.read_text()))
    return reference, model


def test_block_interface_matches_yosys_simulation_black_box(simulation_interfaces):
    reference, model = simulation_interfaces
    assert interface_differences(reference, model, MODELLED_FROM_SIM, pin_multiplexer) == []


def test_block_interface_comparison_catches_a_missing_parameter(simulation_interfaces):
    reference, model = simulation_interfaces
    ports, directions, parameters = model["DP16KD"]
    broken = dict(model)
    broken["DP16KD"] = (ports, directions, {key: value for key, value in parameters.items() if key != "WID"})
    assert interface_differences(reference, broken, MODELLED_FROM_SIM, pin_multiplexer) != []


@pytest.mark.parametrize("fault", sorted(MODEL_FAULTS))
def test_block_model_fault_is_caught(fault):
    require_tool("iverilog")
    require_tool("vvp")
    original, faulty = MODEL_FAULTS[fault]
    text = (ROOT / "sim" / "ecp5" / "ebr.v").read_text()
    assert text.count(original) == 1, f"line for {fault} not found in the block model"
    directory = BUILD / "faults" / fault
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / "ebr.v"
    copy.write_text(text.replace(original, faulty))
    image = directory / "tb_ecp5_ebr.vvp"
    result = run(["iverilog", "-g2012", "-s", "tb_ecp5_ebr", "-o", str(image), str(BENCHES["tb_ecp5_ebr"]),
                  str(copy)])
    assert result.returncode == 0, result.stdout + result.stderr
    result = run(["vvp", "-n", str(image)], cwd=directory)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and re.search(r"^FAIL ", output, re.MULTILINE), f"{fault} was not caught:\n{output}"


def test_interface_comparison_catches_a_missing_port(interfaces):
    reference, model = interfaces
    ports, directions, parameters = model["IDDRX2F"]
    broken = dict(model)
    broken["IDDRX2F"] = ([port for port in ports if port != "ALIGNWD"], directions, parameters)
    assert interface_differences(reference, broken) != []


def coexist_top(name):
    top = BUILD / f"{name}_top.v"
    BUILD.mkdir(parents=True, exist_ok=True)
    top.write_text(
        "// generated by tests/test_ecp5_models.py\n"
        "module coexist_top;\n"
        "  wire a, b, c, d, e, f, g, h, i, j, k, l;\n"
        "  IDDRX2F iddr (.D(a), .SCLK(b), .ECLK(c), .RST(d), .ALIGNWD(e), .Q0(f), .Q1(), .Q2(), .Q3());\n"
        "  ODDRX2F oddr (.D0(a), .D1(a), .D2(a), .D3(a), .SCLK(b), .ECLK(c), .RST(d), .Q(g));\n"
        "  DELAYF delayf (.A(a), .LOADN(e), .MOVE(d), .DIRECTION(d), .Z(h), .CFLAG());\n"
        "  DELAYG delayg (.A(a), .Z(i));\n"
        "  LUT4 #(.INIT(16'h8000)) lut (.A(f), .B(g), .C(h), .D(i), .Z(j));\n"
        "  TRELLIS_FF ff (.CLK(b), .LSR(d), .CE(1'b1), .DI(j), .M(1'b0), .Q(k));\n"
        "endmodule\n")
    return top


def elaborate_with_cells(cells, name):
    image = BUILD / "icarus" / f"{name}.vvp"
    image.parent.mkdir(parents=True, exist_ok=True)
    # the installed cells_sim.v includes cells_ff.vh twice unless NO_INCLUDES is set
    return run(["iverilog", "-g2012", "-DNO_INCLUDES", "-s", "coexist_top", "-o", str(image), f"-I{YOSYS_ECP5}",
                str(coexist_top(name)), *map(str, MODELS), str(cells)])


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="the installed cells_sim.v declares DP16KD as an empty black box, "
                                       "which clashes with the block model")
def test_models_elaborate_with_yosys_cells():
    """The models must load next to the installed Yosys simulation library."""
    require_tool("iverilog")
    result = elaborate_with_cells(YOSYS_ECP5 / "cells_sim.v", "coexist")
    assert result.returncode == 0, result.stdout + result.stderr


def test_models_elaborate_with_yosys_cells_less_their_block_black_box():
    """A copy of the installed library without its DP16KD black box loads next to the models."""
    require_tool("iverilog")
    text = (YOSYS_ECP5 / "cells_sim.v").read_text()
    trimmed, count = re.subn(r"\(\*\s*blackbox\s*\*\)\s*module\s+DP16KD\b.*?\bendmodule\b", "", text, flags=re.DOTALL)
    assert count == 1, "no DP16KD black box found in cells_sim.v"
    BUILD.mkdir(parents=True, exist_ok=True)
    copy = BUILD / "cells_sim_less_dp16kd.v"
    copy.write_text(trimmed)
    result = elaborate_with_cells(copy, "coexist_trimmed")
    assert result.returncode == 0, result.stdout + result.stderr
