import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tools" / "check_lpf.py"
TABLE = ROOT / "tools" / "pin_table.py"
LPF = ROOT / "constraints" / "camelback_pos.lpf"
CASES = ROOT / "tests" / "cases" / "lpf"

sys.path.insert(0, str(ROOT / "tools"))
from check_lpf import parse_lpf  # noqa: E402

BAD_CASES = {
    "wrong_bank": "pin D4 is in bank 7, planned bank 6",
    "b_pad": "the true side of a pair is pad A or C",
    "not_in_package": "pin A1 is not a user I/O of CABGA756",
    "duplicate_pin": "pin C7 is already used by status[0]",
    "complement_clash": "pin R4 is already used by rx_data_p[0]",
    "lvds_out_cd": "the LVDS driver is only on the A pad of an A/B pair",
    "unparsed_line": 'unrecognised statement: PROHIBIT SITE "B4"',
    "unterminated": "statement not terminated by ';'",
    "clock_off_pclk": "rx_clk_p: pin U4 has no clock function, planned on PCLKT6_0",
    "refclk_off_gpll": "ref_clk_p: pin AC31 has no clock function, planned on LRC_GPLL0T_IN",
    "vccio": "stop_p: LVDS needs VCCIO 2.5 V, bank 7 is at 3.3 V",
    "lane_order": "rx_data_p[5] on R3 is out of lane order",
    "special_pin": "pin V4 carries VREF1_6",
    "missing_termination": "rx_data_p[7]: DIFFRESISTOR is absent, planned 100",
    "io_type": "tx_clk_p: IO_TYPE is LVCMOS25, planned LVDS",
    "frequency": "rx_clk_p is constrained to 150 MHz, planned 300 MHz",
    "missing_port": "spi_miso is not located",
}


def run(script, *args, env=None):
    return subprocess.run([sys.executable, str(script), *map(str, args)], capture_output=True, text=True,
                          env=env, timeout=120)


def test_lpf_matches_plan():
    result = run(CHECKER, LPF)
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad_lpf_fails(case):
    result = run(CHECKER, CASES / f"{case}.lpf")
    assert result.returncode == 1, result.stdout + result.stderr
    assert BAD_CASES[case] in result.stderr
    assert "FAIL" in result.stderr


def test_every_bad_case_is_listed():
    assert sorted(path.stem for path in CASES.glob("*.lpf")) == sorted(BAD_CASES)


def test_missing_database_fails(tmp_path):
    result = run(CHECKER, LPF, "--iodb", tmp_path / "iodb.json")
    assert result.returncode == 2
    assert "package database not found" in result.stderr


def test_database_from_environment(tmp_path):
    env = dict(os.environ, TRELLIS_IODB=str(tmp_path / "iodb.json"))
    result = run(CHECKER, LPF, env=env)
    assert result.returncode == 2
    assert str(tmp_path / "iodb.json") in result.stderr


def test_corrupt_database_fails(tmp_path):
    database = tmp_path / "iodb.json"
    database.write_text('{"packages": {}}')
    result = run(CHECKER, LPF, "--iodb", database)
    assert result.returncode == 2
    assert "cannot read CABGA756" in result.stderr


def test_statement_across_lines():
    lpf = parse_lpf('LOCATE COMP "stop_p" # pair 38\n  SITE "K6"; IOBUF PORT "stop_p"\nIO_TYPE=LVDS;\n')
    assert lpf.errors == []
    assert lpf.locations == {"stop_p": [("K6", 1)]}
    assert lpf.buffers == {"stop_p": [({"IO_TYPE": "LVDS"}, 2)]}


def test_pin_table_is_current():
    result = run(TABLE, "--check")
    assert result.returncode == 0, result.stderr


def test_pin_table_detects_stale_document(tmp_path):
    document = tmp_path / "pins.rst"
    text = (ROOT / "doc" / "pins.rst").read_text()
    document.write_text(text.replace("K27", "K26", 1))
    result = run(TABLE, "--check", "--output", document)
    assert result.returncode == 1
    assert "out of date" in result.stderr


def test_pin_table_refuses_bad_lpf(tmp_path):
    result = run(TABLE, "--lpf", CASES / "wrong_bank.lpf", "--output", tmp_path / "pins.rst")
    assert result.returncode == 2
    assert not (tmp_path / "pins.rst").exists()


def test_pin_table_lists_every_bank():
    text = (ROOT / "doc" / "pins.rst").read_text()
    for row in ("1     top     3.3 V  48    0     no port", "4     bottom  3.3 V  24    0     no port",
                "8     bottom  3.3 V  13    0     configuration pins"):
        assert row in text


def test_pin_table_refuses_bank_without_supply(monkeypatch):
    import pin_table
    from check_lpf import CheckError, default_iodb_path, load

    monkeypatch.delitem(pin_table.UNUSED_BANK_VCCIO, 4)
    lpf, iodb = load(LPF, default_iodb_path())
    with pytest.raises(CheckError, match="bank 4 has neither a port nor a planned supply"):
        pin_table.generate(lpf, iodb, "constraints/camelback_pos.lpf")
