import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
MUTATE = ROOT / "tools" / "mutate.py"
TABLE = ROOT / "tests" / "mutants.csv"

sys.path.insert(0, str(ROOT / "tools"))
import mutate  # noqa: E402

# checks side by side in the CI run; CI gives the tests 6 workers, and this test outlasts the others
JOBS = os.environ.get("POS_MUTANT_JOBS", "6")
# a work folder apart from the one of make mutants, so that both can run at once
CI_WORK = "build/mutants_ci"
CI_BUDGET = 1800


def run(*args, root=None, table=None, timeout=CI_BUDGET):
    command = [sys.executable, str(MUTATE)]
    if root:
        command += ["--root", str(root)]
    if table:
        command += ["--table", str(table)]
    return subprocess.run(command + [str(arg) for arg in args], capture_output=True, text=True, timeout=timeout)


def verdicts(stdout):
    return {line.split()[0]: line.split()[1].rstrip(":") for line in stdout.splitlines() if line[:1] == "M"}


# committed table

def test_table_rules():
    assert TABLE.read_text().splitlines()[0] == mutate.GENERATED
    rows = mutate.read_table(TABLE)
    ci = [row for row in rows if row["ci"] == "yes" and row["status"] == "active"]
    assert len(ci) >= 3, "CI needs at least three planted faults"
    assert any(mutate.kind_of(row["file"]) in ("lpf", "flow") for row in ci), \
        "CI needs a fault in the constraints or flow settings"
    for row in rows:
        assert row["note"].strip(), f"{row['id']} has no note"


# design units and their files, each of which needs an active fault that CI runs
UNITS = {
    "classifier, expansion network and packer": ["rtl/pos_classify.sv", "rtl/pos_expand.sv", "rtl/pos_packer.sv"],
    "scheduler": ["rtl/pos_scheduler.sv"],
    "buffer writer": ["rtl/pos_writer.sv"],
    "overflow buffer": ["rtl/pos_buffer.sv"],
    "CRC slots": ["rtl/pos_crc_slots.sv"],
    "ingress lanes": ["rtl/pos_rx_lane.sv"],
    "deskew": ["rtl/pos_rx_deskew.sv"],
    "decoder": ["rtl/pos_rx_decoder.sv"],
    "CRC-16 unit": ["rtl/pos_rx_fcs16.sv"],
    "clock monitor": ["rtl/pos_rx_monitor.sv"],
    "egress FIFO": ["rtl/pos_egress_fifo.sv"],
    "egress line": ["rtl/pos_egress_line.sv"],
    "register block": ["rtl/pos_regs.sv", "rtl/pos_spi_target.sv", "rtl/pos_counter_bank.sv"],
}


def units_without_ci_fault(rows):
    ci = {row["file"] for row in rows if row["ci"] == "yes" and row["status"] == "active"}
    return [unit for unit, files in UNITS.items() if not ci & set(files)]


def test_every_unit_has_a_ci_fault():
    assert units_without_ci_fault(mutate.read_table(TABLE)) == []


def test_unit_rule_sees_a_missing_unit():
    rows = [row for row in mutate.read_table(TABLE) if row["file"] != "rtl/pos_rx_monitor.sv"]
    assert units_without_ci_fault(rows) == ["clock monitor"]


def test_ci_faults_caught():
    rows = [row for row in mutate.read_table(TABLE) if row["ci"] == "yes"]
    # The suite that holds this test runs every test of these checks on the unmodified tree, so
    # the run skips its own clean-tree checks, which would double the time of the longest one.
    result = run("run", "--ci", "--no-baseline", "--jobs", JOBS, "--work", CI_WORK)
    seen = verdicts(result.stdout)
    expected = {row["id"]: "caught" if row["status"] == "active" else row["status"] for row in rows}
    assert {row["id"]: seen.get(row["id"]) for row in rows} == expected, result.stdout + result.stderr
    active = sum(1 for row in rows if row["status"] == "active")
    assert result.stdout.splitlines()[-1] == f"{active} passed, 0 failed"
    assert result.returncode == 0


# the tool on a small tree of its own

DESIGN = """module toy (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] a,
  output logic       hit
);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      hit <= 1'b0;
    else
      hit <= a == 4'd9;

endmodule
"""

# passes only while the comparison reads "a == 4'd9"
CHECK = "python3 -c \"import sys; sys.exit(0 if 'a == 4\\'d9' in open('rtl/toy.sv').read() else 1)\""


@pytest.fixture
def tree(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "toy.sv").write_text(DESIGN)
    return tmp_path


def draw_one(tree, check=CHECK):
    table = tree / "mutants.csv"
    result = run("draw", "--seed", 7, "--count", 1, "--files", "rtl/toy.sv", "--check", check,
                 root=tree, table=table)
    assert result.returncode == 0, result.stderr
    return table


def force(table, **fields):
    rows = mutate.read_table(table)
    rows[0].update(fields)
    table.unlink()
    mutate.append_rows(table, rows)


def test_draw_is_deterministic_and_only_appends(tree):
    table = draw_one(tree)
    first = table.read_text()
    result = run("draw", "--seed", 7, "--count", 1, "--files", "rtl/toy.sv", "--check", CHECK,
                 root=tree, table=table)
    assert result.returncode == 0, result.stderr
    assert table.read_text().startswith(first)
    rows = mutate.read_table(table)
    assert [row["id"] for row in rows] == ["M001", "M002"]
    assert rows[0]["text"] != rows[1]["text"]

    again = tree / "again.csv"
    run("draw", "--seed", 7, "--count", 1, "--files", "rtl/toy.sv", "--check", CHECK, root=tree, table=again)
    assert again.read_text() == first


def test_caught(tree):
    table = draw_one(tree)
    force(table, text="hit <= a == 4'd9;", operator="eq_ne", variant="0", detail="== -> !=")
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "caught"}, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "1 passed, 0 failed"
    assert result.returncode == 0


def test_missed_fails(tree):
    table = draw_one(tree, check="python3 -c pass")
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "missed"}, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "0 passed, 1 failed"
    assert result.returncode == 1


def test_check_that_cannot_run_is_an_error(tree):
    table = draw_one(tree, check="no-such-tool --flag")
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "error"}, result.stdout + result.stderr
    assert result.returncode == 1


def test_check_failing_on_clean_tree_is_an_error(tree):
    table = draw_one(tree, check="python3 -c \"raise SystemExit(1)\"")
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "error"}
    assert "unmodified tree" in result.stdout
    assert result.returncode == 1


# the run skips the clean-tree check only when asked, and says so; CI asks because its own suite runs those tests
def test_no_baseline_is_stated(tree):
    table = draw_one(tree, check="python3 -c \"raise SystemExit(1)\"")
    result = run("run", "--no-baseline", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "caught"}, result.stdout + result.stderr
    assert result.stdout.splitlines()[-2] == "checks not run on the unmodified tree (--no-baseline)"


# a faulty copy's pytest run stops at its first failing test, the clean copy's runs them all
def test_faulty_copy_stops_at_first_failure():
    command, style = mutate.check_command("tests/test_x.py::test_y", first_failure=True)
    assert style == "pytest" and command[1:4] == ["-m", "pytest", "-x"]
    command, style = mutate.check_command('python3 -m pytest -q tests -k "a or b"', first_failure=True)
    assert style == "command" and command[1:5] == ["-m", "pytest", "-x", "-q"]
    command, _ = mutate.check_command('python3 -m pytest -q tests -k "a or b"')
    assert "-x" not in command
    command, _ = mutate.check_command("python3 tools/check_flow.py", first_failure=True)
    assert command[1:] == ["tools/check_flow.py"]


def test_time_out_is_an_error(tree):
    table = draw_one(tree, check="python3 -c \"import time; time.sleep(60)\"")
    result = run("run", "--timeout", 2, root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "error"}, result.stdout
    assert "time-out" in result.stdout
    assert result.returncode == 1


def test_fault_follows_moved_and_renamed_line(tree):
    table = draw_one(tree)
    force(table, text="hit <= a == 4'd9;", operator="eq_ne", variant="0", detail="== -> !=")
    design = tree / "rtl" / "toy.sv"
    design.write_text(design.read_text().replace("  always_ff", "  // registered compare\n\n  always_ff")
                      .replace("hit <= a == 4'd9;", "hit <= a == 4'd9;  // nine"))
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "caught"}, result.stdout
    assert "moved from line" in result.stdout or "rewritten" in result.stdout

    design.write_text(design.read_text().replace("hit", "match"))
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "caught"}, result.stdout
    assert "rewritten" in result.stdout


def test_rewritten_line_without_the_operator_is_an_error(tree):
    table = draw_one(tree, check="python3 -c pass")
    force(table, text="hit <= a == 4'd9;", operator="eq_ne", variant="0", detail="== -> !=")
    design = tree / "rtl" / "toy.sv"
    design.write_text(design.read_text().replace("hit <= a == 4'd9;", "hit <= &(a ^ 4'd6);"))
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "error"}, result.stdout
    assert "no longer admits eq_ne" in result.stdout
    assert result.returncode == 1


def test_deleted_logic_is_reported_retired(tree):
    table = draw_one(tree, check="python3 -c pass")
    force(table, text="hit <= a == 4'd9;", operator="eq_ne", variant="0", detail="== -> !=")
    design = tree / "rtl" / "toy.sv"
    lines = [line for line in design.read_text().splitlines(keepends=True)
             if "always_ff" not in line and "rst" not in line and "hit <=" not in line and "else" not in line]
    design.write_text("".join(lines))
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "retired"}, result.stdout
    assert "logic is taken as deleted" in result.stdout
    assert "1 retired" in result.stdout


def test_equivalent_row_stays_listed(tree):
    table = draw_one(tree)
    result = run("mark", "M001", "equivalent", "no input reaches the changed value", root=tree, table=table)
    assert result.returncode == 0, result.stderr
    rows = mutate.read_table(table)
    assert rows[0]["status"] == "equivalent"
    assert table.read_text().splitlines()[0] == mutate.GENERATED
    result = run("run", root=tree, table=table)
    assert verdicts(result.stdout) == {"M001": "equivalent"}


def test_no_row_selected_fails(tree):
    table = draw_one(tree)
    result = run("run", "--ci", root=tree, table=table)
    assert result.returncode == 2
    assert "no row selected" in result.stderr


OPERATOR_CASES = [
    ("sv", "eq_ne", "assign y = a == b;", "assign y = a != b;"),
    ("sv", "lt_ge", "assign y = a < b;", "assign y = a >= b;"),
    ("sv", "and_or", "assign y = a && b;", "assign y = a || b;"),
    ("sv", "drop_not", "assign y = !a;", "assign y = a;"),
    ("sv", "literal_plus_one", "assign y = a + 8'h0f;", "assign y = a + 8'h10;"),
    ("sv", "drop_plus_one", "assign y = ~a + 16'd1;", "assign y = ~a;"),
    ("sv", "bit_index", "assign y = a[3];", "assign y = a[2];"),
    ("sv", "zero_constant", "assign y = a ^ 32'hEDB88320;", "assign y = a ^ 32'h0;"),
    ("lpf", "io_type", 'IOBUF PORT "p" IO_TYPE=LVDS;', 'IOBUF PORT "p" IO_TYPE=LVCMOS25;'),
    ("lpf", "frequency_change", 'FREQUENCY PORT "c" 300 MHZ;', 'FREQUENCY PORT "c" 150 MHZ;'),
    ("lpf", "frequency_delete", 'FREQUENCY PORT "c" 300 MHZ;', ""),
    ("flow", "device_flag", "nextpnr-ecp5 --85k --package CABGA756", "nextpnr-ecp5 --45k --package CABGA756"),
    ("flow", "package_flag", "nextpnr-ecp5 --85k --package CABGA756", "nextpnr-ecp5 --85k --package CABGA381"),
    ("flow", "speed_flag", "nextpnr-ecp5 --speed 8 --json x", "nextpnr-ecp5 --speed 6 --json x"),
    ("flow", "drop_lpf", "  --lpf constraints/x.lpf --json x", "  --json x"),
]


@pytest.mark.parametrize("kind, operator, line, expected", OPERATOR_CASES)
def test_operator(kind, operator, line, expected):
    edits = mutate.edits_for(kind, operator, [line], 0, ROOT)
    assert edits and edits[0].apply(line) == expected


def test_operators_skip_comments_strings_and_declarations():
    for operator in mutate.OPERATORS["sv"]:
        for line in ("  // a == b && !c < 4'd3", '  $display("a == b");', "  logic [7:0] a;"):
            assert not mutate.edits_for("sv", operator, [line], 0, ROOT), (operator, line)


def test_reset_value_takes_the_reset_branch():
    lines = ["always_ff @(posedge clk or posedge rst)", "  if (rst)", "    count <= 4'd0;", "  else",
             "    count <= count + 4'd1;"]
    edits = mutate.edits_for("sv", "reset_value", lines, 4, ROOT)
    assert [edit.apply(lines[4]) for edit in edits] == ["    count <= 4'd0;"]


def test_tie_between_copies_goes_to_the_copy_whose_wider_context_matches():
    # two copies of a line with the same nearest neighbours, the drawn one further from the line
    # hint after insertions above it; its third neighbour, pushed there by an insertion, decides
    lines = ["if (rst) begin", "a <= 1'b0;", "b <= 1'b0;", "c <= 1'b0;", "x <= 1'b0;", "y <= '0;",
             "extra <= 1'b0;", "more <= '0;", "end else begin", "a <= 1'b0;", "b <= 1'b0;",
             "c <= 1'b0;", "x <= 1'b0;", "y <= next;", "end"]
    row = {"text": "b <= 1'b0;", "line": "3", "before1": "a <= 1'b0;", "before2": "",
           "after1": "c <= 1'b0;", "after2": "y <= next;"}
    assert mutate.locate(lines, row).index == 10
    row["after2"] = "y <= '0;"
    assert mutate.locate(lines, row).index == 2
