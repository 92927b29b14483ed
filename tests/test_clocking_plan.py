import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLAN = ROOT / "doc" / "clocking.rst"
CLOCKS = ROOT / "rtl" / "pos_clocks.sv"
MONITOR = ROOT / "rtl" / "pos_rx_monitor.sv"
START = ROOT / "rtl" / "pos_tx_start.sv"


def pll_settings(rtl, name):
    match = re.search(r'FREQUENCY_PIN_CLKI = "(\d+)" \*\)\s*EHXPLLL #\(((?:(?!EHXPLLL).)*?)\)\s*' + name + r"\s*\(",
                      rtl, re.S)
    assert match, f"no EHXPLLL {name} with a reference frequency"
    settings = {key: int(value) for key, value in re.findall(r"\.(\w+)\((\d+)\)", match.group(2))}
    return float(match.group(1)), settings


def parameters(rtl):
    return {key: int(value) for key, value in re.findall(r"parameter int (\w+)\s*=\s*(\d+)", rtl)}


def table_rows(text, heading):
    lines = text.split(heading, 1)[1].splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+(\s+=+)+", line)]
    rows, last = {}, None
    for line in lines[rules[0] + 1:rules[1]]:
        cells = re.split(r"\s{2,}", line.strip())
        if line.startswith(" ") and last is not None:
            continue
        rows[cells[0]] = cells[1:]
        last = cells[0]
    return rows


def figure(value):
    return f"{value:g} MHz"


def mismatches(plan, clocks, monitor, start):
    problems = []
    rows = table_rows(plan, "Setting             Core PLL")
    for column, name in ((0, "core_pll"), (1, "tx_pll")):
        reference, settings = pll_settings(clocks, name)
        pfd = reference / settings["CLKI_DIV"]
        clkop = pfd * settings["CLKFB_DIV"]
        vco = clkop * settings["CLKOP_DIV"]
        expected = {
            "CLKI_DIV": str(settings["CLKI_DIV"]),
            "PFD frequency": figure(pfd),
            "CLKFB_DIV": str(settings["CLKFB_DIV"]),
            "CLKOP_DIV": str(settings["CLKOP_DIV"]),
            "VCO frequency": figure(vco),
            "CLKOP_CPHASE": str(settings["CLKOP_CPHASE"]),
        }
        if "CLKOS_DIV" in settings:
            expected["CLKOS_DIV"] = str(settings["CLKOS_DIV"])
            expected["CLKOS_CPHASE"] = str(settings["CLKOS_CPHASE"])
            expected["CLKOS"] = figure(vco / settings["CLKOS_DIV"])
        for key, value in expected.items():
            cell = rows.get(key, [None, None])[column]
            if cell is None or not cell.startswith(value):
                problems.append(f"{name} {key}: plan has {cell}, RTL gives {value}")
        clkop_cell = rows.get("CLKOP", [None, None])[column]
        if clkop_cell is None or not clkop_cell.startswith(figure(clkop)):
            problems.append(f"{name} CLKOP: plan has {clkop_cell}, RTL gives {figure(clkop)}")

    rx, tx = parameters(monitor), parameters(start)
    steps = table_rows(plan, "Step                              rx side")
    for label in ("ECLKSYNCB STOP raised", "CLKDIVF and gearbox RST raised", "RST released, STOP held"):
        cells = steps.get(label, [])
        if cells[:2] != [f"{rx['STEP_CYCLES']} cycles", f"{tx['STEP_CYCLES']} cycles"]:
            problems.append(f"gearing step {label!r}: plan has {cells}")
    period = 1000 / 90
    checks = [
        (f"after\n{rx['LOST_CYCLES']} core cycles", "clock monitor loss time"),
        (f"after {rx['PRESENT_TOGGLES']} changes in a row", "clock monitor presence"),
        (f"within {rx['START_TIMEOUT']:,} core\ncycles ({rx['START_TIMEOUT'] * period / 1000:.1f} µs)",
         "rx start time-out"),
        (f"{1 + 4 * tx['STEP_CYCLES']} to {5 * tx['STEP_CYCLES']} cycles", "tx sequence length"),
    ]
    flat = " ".join(plan.split())
    for text, what in checks:
        if " ".join(text.split()) not in flat:
            problems.append(f"{what}: plan does not say {' '.join(text.split())!r}")
    return problems


def sources():
    return PLAN.read_text(), CLOCKS.read_text(), MONITOR.read_text(), START.read_text()


def test_plan_matches_rtl():
    assert mismatches(*sources()) == []


def test_wrong_divider_in_plan_is_caught():
    plan, clocks, monitor, start = sources()
    bad = plan.replace("CLKFB_DIV           18 ", "CLKFB_DIV           16 ", 1)
    assert bad != plan
    assert any("core_pll CLKFB_DIV" in problem for problem in mismatches(bad, clocks, monitor, start))


def test_changed_step_in_rtl_is_caught():
    plan, clocks, monitor, start = sources()
    bad = start.replace("parameter int STEP_CYCLES = 16", "parameter int STEP_CYCLES = 32", 1)
    assert bad != start
    problems = mismatches(plan, clocks, monitor, bad)
    assert any("gearing step" in problem for problem in problems)
    assert any("tx sequence length" in problem for problem in problems)
