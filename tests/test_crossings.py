import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import types
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "crossings"
DESIGN = CASES / "two_clocks.sv"
TABLE = CASES / "table.rst"
LPF = ROOT / "constraints" / "camelback_pos.lpf"
CHECK = ROOT / "flow" / "crossings.py"
REPORT = ROOT / "flow" / "report.py"
SPEC = ROOT / "doc" / "specification.rst"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} not found"
    return path


def run(command, timeout=300):
    return subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                          timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))


def place_and_route(directory, *defines):
    directory.mkdir(parents=True, exist_ok=True)
    datdir = run([tool("yosys-config"), "--datdir"]).stdout.strip()
    sources = f"{ROOT / 'rtl' / 'pos_sync2.sv'} {ROOT / 'rtl' / 'pos_reset_sync.sv'} {DESIGN}"
    result = run([tool("yosys"), "-q", "-l", directory / "synth.log", "-p",
                  f"read_slang {' '.join(defines)} --empty-blackboxes {datdir}/ecp5/cells_bb.v {sources}; "
                  f"hierarchy -top two_clocks; synth_ecp5 -top two_clocks -json {directory / 'design.json'}"])
    assert result.returncode == 0, result.stdout + result.stderr
    result = run([tool("nextpnr-ecp5"), "--85k", "--package", "CABGA756", "--speed", "8", "--lpf", LPF,
                  "--json", directory / "design.json", "--seed", "1", "--timing-allow-fail",
                  "--report", directory / "report.json", "--detailed-timing-report",
                  "--write", directory / "routed.json", "--sdf", directory / "routed.sdf",
                  "-l", directory / "pnr.log", "-q"])
    assert result.returncode == 0, result.stdout + result.stderr
    return directory


def check(directory, table=TABLE):
    return run([sys.executable, CHECK, directory, "--spec", table], timeout=120)


def copy(source, target, skip=()):
    target.mkdir(parents=True, exist_ok=True)
    for name in ("routed.json", "routed.sdf", "report.json"):
        if name not in skip:
            shutil.copy(source / name, target / name)
    return target


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    return place_and_route(tmp_path_factory.mktemp("good"))


@pytest.fixture(scope="module", params=["PLANT_DIRECT", "PLANT_MIXED", "PLANT_GRAY_LOGIC", "PLANT_RESET_LEAK"])
def planted(request, tmp_path_factory):
    return request.param, place_and_route(tmp_path_factory.mktemp(request.param.lower()), "-D", request.param)


def test_good_design_passes(good):
    result = check(good)
    assert result.returncode == 0, result.stdout + result.stderr
    crossings = json.loads((good / "crossings.json").read_text())
    assert crossings["failures"] == []
    kinds = crossings["kinds"]
    assert kinds["gray FIFO pointers"]["paths"] == 4
    assert kinds["level, two flip-flops"]["paths"] == 3
    assert kinds["bundle with toggle"]["paths"] == 5
    # two flip-flops in each of the three reset synchronizers, ref_clk_p's, osc_clk's and the stop flag's
    assert kinds["asynchronous assert, two-flop release"]["paths"] == 6
    assert crossings["report_comparison"]["compared"] >= 1
    assert kinds["gray FIFO pointers"]["skew"]["bits"] == 4
    assert "flag | osc_clk -> ref_clk_p |" in result.stdout


# The stop flag is set by osc_clk's reset and by ref_clk_p's own reset. Only the first is a crossing
# into stop_sync, which ref_clk_p's reset clears, and status, which has no reset, takes the flag
# only behind stop_sync.
def test_reset_crossing_is_listed(good):
    assert check(good).returncode == 0
    crossings = json.loads((good / "crossings.json").read_text())
    assert crossings["kinds"]["reset crossings"]["paths"] == 1
    assert crossings["kinds"]["reset crossings"]["failing"] == 0
    path = next(path for path in crossings["paths"] if path.get("reset"))
    assert (path["row"], path["kind"], path["class"]) == ("stop flag", "level, two flip-flops", "synchronizer")
    assert (path["source_domain"], path["destination_domain"]) == ("osc_clk", "ref_clk_p")
    assert path["source_rtl"] == f"two_clocks.sv:{line_of('stopped <= 1')}"
    assert path["reset_instances"] == ["stop_reset"]
    resets = crossings["domain_resets"]
    assert resets["ref_clk_p"]["triggers"] == resets["osc_clk"]["triggers"] == ["reset_n$tr_io/O"]


def line_of(text):
    lines = DESIGN.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if text in line)
    return next(i for i in range(index, -1, -1) if "always_ff" in lines[i]) + 1


# each planted fault must be named with its reason and fail the check
def test_planted_crossing_fails(planted):
    name, directory = planted
    result = check(directory)
    assert result.returncode == 1, result.stdout + result.stderr
    expected = {
        "PLANT_DIRECT": r"no row: destination neither a synchronizer nor a register with a clock enable, 1 path, "
                        r"for example data\S* \(two_clocks.sv:\d+\) -> plain_TRELLIS_FF_Q/M",
        "PLANT_MIXED": r"data bit: logic from osc_clk, pin ahead of the destination, 1 path, "
                       r"for example data\S* \(two_clocks.sv:\d+\) -> mixed_sync.meta_TRELLIS_FF_Q/DI",
        "PLANT_GRAY_LOGIC": r"count pointer: 1 cells of logic between pointer and synchronizer, \d paths",
        "PLANT_RESET_LEAK": r"no row: destination not cleared by the reset from osc_clk, and neither a synchronizer nor "
                            r"the storage of the same FIFO, 1 path, for example \S+/Q \(two_clocks.sv:"
                            + str(line_of("stopped <= 1")) + r"\) -> \S+/M \(two_clocks.sv:"
                            + str(line_of("leak <= stopped")) + r"\)",
    }[name]
    assert re.search(expected, result.stderr), result.stderr
    assert "FAILS" in result.stdout


def edit_sdf(directory, target, pattern, replacement):
    copy(directory, target)
    text = (target / "routed.sdf").read_text()
    edited, count = re.subn(pattern, replacement, text, count=1)
    assert count == 1
    (target / "routed.sdf").write_text(edited)
    return target


def sdf_pattern(pin):
    return re.escape(re.sub(r"([\[\]$])", r"\\\1", pin))


# the routed connection into the synchronizer of one table row
def connection(directory, row):
    assert check(directory).returncode == 0
    path = next(path for path in json.loads((directory / "crossings.json").read_text())["paths"]
                if path["row"] == row)
    return (rf"(\(INTERCONNECT {sdf_pattern(path['source'])} {sdf_pattern(path['destination'])})"
            r" \([^)]*\) \([^)]*\)")


def test_delay_over_one_period_fails(good, tmp_path):
    directory = edit_sdf(good, tmp_path, connection(good, "flag"), r"\1 (7000:7000:7000) (7000:7000:7000)")
    result = check(directory)
    assert result.returncode == 1
    assert "flag: routed delay over one destination period, 1 path" in result.stderr


# with both bounds at one destination period a skew over it comes with a delay over it
def test_pointer_skew_fails(good, tmp_path):
    directory = edit_sdf(good, tmp_path, connection(good, "count pointer"), r"\1 (8000:8000:8000) (8000:8000:8000)")
    result = check(directory)
    assert result.returncode == 1
    assert re.search(r"skew \d\.\d+ ns across 4 bits of count pointer \(pointer_sync\)", result.stderr)


def test_walk_below_nextpnr_fails(good, tmp_path):
    copy(good, tmp_path)
    report = json.loads((tmp_path / "report.json").read_text())
    crossing = next(path for path in report["critical_paths"] if path["from"] != path["to"]
                    and "<async>" not in path["from"] + path["to"])
    crossing["path"][0]["delay"] += 1.0
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = check(tmp_path)
    assert result.returncode == 1
    assert "nextpnr gives" in result.stderr


def test_unmatched_row_fails(good, tmp_path):
    lines = TABLE.read_text().splitlines()
    lines.insert(len(lines) - 1, "spare               osc_clk     ref_clk_p  level, two flip-flops  ``spare_sync``")
    table = tmp_path / "table.rst"
    table.write_text("\n".join(lines) + "\n")
    result = check(good, table)
    assert result.returncode == 1
    assert "row 'spare' of the crossing table matches no path" in result.stderr


@pytest.mark.parametrize("missing", ["routed.json", "routed.sdf", "report.json"])
def test_missing_input_cannot_run(good, tmp_path, missing):
    copy(good, tmp_path, skip=(missing,))
    result = check(tmp_path)
    assert result.returncode == 2
    assert f"cannot read {tmp_path / missing}" in result.stderr
    assert not (tmp_path / "crossings.json").exists()


def test_unparsed_sdf_line_cannot_run(good, tmp_path):
    directory = edit_sdf(good, tmp_path, r"\(IOPATH CLK Q", "(IOPATH CLK Q (COND x)")
    result = check(directory)
    assert result.returncode == 2
    assert "unparsed SDF line" in result.stderr


def test_input_without_timing_arc_cannot_run(good, tmp_path):
    directory = edit_sdf(good, tmp_path, r"\(CELLTYPE \"TRELLIS_COMB\"\)\s*\(INSTANCE [^)]*\)\s*\(DELAY\s*\(ABSOLUTE"
                         r"(\s*\(IOPATH [^\n]*\))+\s*\)\s*\)", "(CELLTYPE \"TRELLIS_COMB\")\n    (INSTANCE x)")
    result = check(directory)
    assert result.returncode == 2
    assert "has no timing arc, check or clock" in result.stderr


def test_report_without_section_cannot_run(good, tmp_path):
    copy(good, tmp_path)
    report = json.loads((tmp_path / "report.json").read_text())
    del report["critical_paths"]
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = check(tmp_path)
    assert result.returncode == 2
    assert "has no critical_paths section" in result.stderr


def test_table_with_unknown_kind_cannot_run(good, tmp_path):
    table = tmp_path / "table.rst"
    table.write_text(TABLE.read_text().replace("gray FIFO pointers", "gray FIFO pointer  "))
    result = check(good, table)
    assert result.returncode == 2
    assert "has the unknown kind 'gray FIFO pointer'" in result.stderr


def load_check():
    spec = importlib.util.spec_from_file_location("crossings", CHECK)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_specification_table_reads():
    module = load_check()
    table = module.read_table(SPEC)
    assert {row["kind"] for row in table} == set(module.ALLOWED)
    assert len({row["signal"] for row in table}) == len(table)
    assert all(row["destinations"] for row in table)


# the step that bounds gearing control is the one both sequencers use, and no instance changes it
def test_gearing_step_matches_the_rtl():
    step = load_check().read_gearing_step(SPEC)
    for name in ("pos_rx_monitor.sv", "pos_tx_start.sv"):
        text = (ROOT / "rtl" / name).read_text()
        assert re.search(rf"parameter int STEP_CYCLES\s*=\s*{step}\b", text), name
    for path in (ROOT / "rtl").glob("*.sv"):
        assert ".STEP_CYCLES" not in path.read_text(), path.name


def gearing_paths(delay):
    module = load_check()
    table = [{"signal": "rx gearing start", "from": {"core"}, "to": {"rx_eclk"}, "kind": module.GEARING,
              "destinations": ["clocks.rx_eclk_sync"]}]
    judge = module.Judge(None, table, {"core": 11.111, "rx_eclk": 3.333}, 16)
    judge.destination = lambda name, port, source: ("gearing", "clocks.rx_eclk_sync", None)
    judge.match = lambda source, sink, name, cell: table
    paths = [{"pad": False, "cell": "clocks.rx_eclk_sync", "port": "STOP", "source_domain": "core",
              "destination_domain": "rx_eclk", "delay_ns": delay, "levels": 0, "cone_domains": ["core"],
              "source": "rx_monitor.eclk_stop/Q", "destination": "clocks.rx_eclk_sync/STOP",
              "source_rtl": "pos_rx_monitor.sv:60", "destination_rtl": "pos_clocks.sv:80"}]
    _, failures = judge.judge(paths)
    return paths[0], failures


# gearing control is bounded by one step of the sequencing clock, not by the edge-clock period
def test_gearing_bound_is_one_step():
    path, failures = gearing_paths(3.474)
    assert path["bound_ns"] == 177.776 and failures == []
    path, failures = gearing_paths(178.0)
    assert path["failures"] == ["routed delay over one step of the gearing start"]
    assert any("routed delay over one step of the gearing start, 1 path" in failure for failure in failures)


def reset_into_block(instances):
    module = load_check()
    block = "tx_path.fifo.bank_blocks[0].ram[0].ebr"
    table = [{"signal": "egress FIFO storage", "from": {"core"}, "to": {"tx"}, "kind": module.STORAGE,
              "destinations": ["tx_path.fifo.bank_blocks"]}]
    design = types.SimpleNamespace(cells={block: {"type": "DP16KD", "parameters": {}}})
    judge = module.Judge(design, table, {"core": 11.111}, 16)
    path = {"cell": block, "port": "WEA", "source_domain": "tx", "destination_domain": "core", "delay_ns": 2.0,
            "reset": ["clocks.tx_reset/Q"], "reset_instances": instances, "failures": []}
    judge.judge_reset(path)
    return path


# a reset crossing may end in the block RAM of the fifo whose own reset strikes the source, and no other
def test_reset_into_storage_of_its_fifo():
    path = reset_into_block(["tx_path.fifo.core_side_reset"])
    assert (path["class"], path["row"], path["bound_ns"], path["failures"]) == (
        "storage", "egress FIFO storage", None, [])
    for instances in (["clocks.core_reset"], ["core_reset"]):
        path = reset_into_block(instances)
        assert path["failures"] == ["destination is a block RAM outside the FIFO whose reset strikes the source"]


def test_table_without_gearing_step_cannot_run(good, tmp_path):
    table = tmp_path / "table.rst"
    table.write_text(TABLE.read_text().replace("one step of the gearing start", "one gearing step"))
    result = check(good, table)
    assert result.returncode == 2
    assert "gives no step of the gearing start" in result.stderr


def summary(tmp_path, crossings):
    report = {"utilization": {}, "fmax": {"$glbnet$clk_core": {"achieved": 100.0, "constraint": 90.0}},
              "critical_paths": []}
    (tmp_path / "report.json").write_text(json.dumps(report))
    arguments = [sys.executable, REPORT, "--crossings", tmp_path / "crossings.json", tmp_path / "report.json"]
    if crossings is not None:
        (tmp_path / "crossings.json").write_text(json.dumps(crossings))
    return run(arguments, timeout=60)


def test_summary_of_a_good_list(good, tmp_path):
    assert check(good).returncode == 0
    result = summary(tmp_path, json.loads((good / "crossings.json").read_text()))
    assert re.search(r"gray FIFO pointers +4 paths  worst \d\.\d{3} of 6\.666 ns  skew \d\.\d{3} of 6\.666 ns  "
                     r"0 failing  met", result.stdout), result.stdout
    assert "crossing" not in result.stderr


def test_summary_of_a_failing_list_misses(planted, tmp_path):
    _, directory = planted
    assert check(directory).returncode == 1
    result = summary(tmp_path, json.loads((directory / "crossings.json").read_text()))
    assert result.returncode == 1
    assert re.search(r"^  .*  MISSED$", result.stdout, re.MULTILINE)


def test_summary_without_list_cannot_run(tmp_path):
    result = summary(tmp_path, None)
    assert result.returncode == 1
    assert "cannot read crossing list" in result.stderr


# the small design is not in the specification's table, so the sign-off run must fail on its crossings
def test_sign_off_run_fails_on_crossings(tmp_path):
    datdir = run([tool("yosys-config"), "--datdir"]).stdout.strip()
    sources = " ".join(str(path) for path in (ROOT / "rtl" / "pos_sync2.sv", ROOT / "rtl" / "pos_reset_sync.sv",
                                              DESIGN, CASES / "flow_top.sv"))
    result = run([tool("yosys"), "-q", "-p",
                  f"read_slang --empty-blackboxes {datdir}/ecp5/cells_bb.v {sources}; hierarchy -top camelback_pos_top; "
                  f"synth_ecp5 -top camelback_pos_top -json {tmp_path / 'camelback_pos_top.json'}"])
    assert result.returncode == 0, result.stdout + result.stderr
    result = run(["sh", "flow/full.sh", tmp_path, "1", "signoff"])
    assert result.returncode == 1, result.stdout + result.stderr
    summary = (tmp_path / "seed1" / "summary.txt").read_text()
    # 18 paths of the small design and the reset crossing into stop_sync
    assert "no row: no row of the crossing table, 19 paths" in summary
    assert re.search(r"^  reset crossings +1 paths .* 1 failing  MISSED$", summary, re.MULTILINE)
    assert "row 'SPI pins' of the crossing table matches no path  MISSED" in summary
    assert re.search(r"^clock crossings.*\n(  .*\n)+hold", summary, re.MULTILINE)
    assert "MISSED" not in summary.split("clock crossings")[0] + summary.split("\nhold")[1]
