import dataclasses
import hashlib
import os
import re
import shutil
import time
from pathlib import Path

import pytest

import test_top as top

ROOT = Path(__file__).resolve().parents[1]
NETLIST_JSON = ROOT / "build" / "full" / "camelback_pos_top.json"
BUILD = ROOT / "build" / "tb_netlist"
JOBS = os.environ.get("POS_TB_JOBS", "3")
# the netlist build and run need POS_NETLIST=1, which make ci and make netlist set
NETLIST = os.environ.get("POS_NETLIST") == "1"

posmodel = top.posmodel

# the mixed scenario, short traffic with every clock off its nominal rate
SMOKE = dataclasses.replace(next(item for item in top.SCENARIOS if item.name == "mixed"), name="netlist_mixed",
                            covers="smoke test of the synthesized netlist", wall_s=3600)


def drop_clock_multiplexers(text):
    """The netlist text without the clock pin multiplexers of DP16KD where they select the plain
    clock, which is the default. The block model has no pin multiplexer parameters, so any other
    setting fails."""
    count = 0

    def trim(found):
        nonlocal count
        settings = re.findall(r"\.(\w+MUX)\(\"(\w+)\"\)", found[1])
        other = sorted({f"{name}={value}" for name, value in settings
                        if name not in ("CLKAMUX", "CLKBMUX") or value != name[:-3]})
        assert not other, f"DP16KD pin multiplexer settings the block model cannot take: {other}"
        count += len(settings)
        return "DP16KD #(" + re.sub(r"\s*\.CLK[AB]MUX\(\"CLK[AB]\"\),?", "", found[1]) + ")"

    return re.sub(r"DP16KD #\((.*?)\)(?=\s*\\?\S+\s*\()", trim, text, flags=re.DOTALL), count


def verilog_netlist(source, target):
    """The synthesized JSON as Verilog for simulation with the block model."""
    result = top.run(["yosys", "-q", "-p", f"read_json {source}; write_verilog -noattr {target}"], timeout=900)
    assert result.returncode == 0, f"yosys write_verilog failed\n{result.stderr[-4000:]}"
    text, count = drop_clock_multiplexers(target.read_text())
    target.write_text(text)
    return count


@pytest.fixture(scope="session")
def netlist_simulator(request):
    top.require("yosys")
    top.require("verilator")
    top.require("make")
    # make rebuilds the netlist only when the RTL is newer
    result = top.run(["make", "-C", ROOT, "synth"], timeout=1800)
    assert result.returncode == 0, f"make synth failed\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}"
    assert NETLIST_JSON.is_file(), f"{NETLIST_JSON} was not written"

    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "camelback_pos_top.v"
    multiplexers = verilog_netlist(NETLIST_JSON, netlist)
    assert "module camelback_pos_top" in netlist.read_text(), "the netlist has no camelback_pos_top"
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    libraries = top.library_copies([top.YOSYS_ECP5 / "cells_sim.v"], BUILD)

    # The C++ of the netlist takes about 19 minutes to compile at Verilator's default -Os and about
    # 6 at -O1, where the short run still takes well under a minute.
    objects = BUILD / "obj"
    binary = objects / "Vtb_top"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", JOBS, "-Wno-fatal",
               "-DNO_INCLUDES", "-DNETLIST", f"-I{top.YOSYS_ECP5}", "--top-module", "tb_top", "-Mdir", objects,
               "-o", "Vtb_top", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", *models, netlist, *[item for library in libraries for item in ("-v", library)],
               *top.TESTBENCH]
    digest = hashlib.sha256(" ".join(map(str, command)).encode())
    for path in models + [netlist] + libraries + top.TESTBENCH:
        digest.update(path.read_bytes())
    stamp = BUILD / "obj.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary

    shutil.rmtree(objects, ignore_errors=True)
    started = time.monotonic()
    result = top.run(command, timeout=3600)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and binary.exists(), \
        f"verilator build of the netlist failed, see {BUILD / 'build.log'}\n{result.stderr[-4000:]}"
    stamp.write_text(digest.hexdigest())
    reporter = request.config.pluginmanager.get_plugin("terminalreporter")
    if reporter:
        reporter.write_line(f"netlist testbench built in {time.monotonic() - started:.0f} s, "
                            f"{multiplexers} DP16KD clock multiplexer settings dropped")
    return binary


def wrong_expectation(traffic, target, ordinal):
    """A copy of the scenario's traffic in which the model's line frame `ordinal` has one octet
    changed, so that the line of a faultless design no longer matches it."""
    for suffix in (".link", ".frames"):
        shutil.copy(traffic.with_suffix(suffix), target.with_suffix(suffix))
    lines = traffic.with_suffix(".lineframes").read_text().splitlines()
    frames = [index for index, line in enumerate(lines) if line.startswith("ok ")]
    index = frames[ordinal]
    state, octets = lines[index].split()
    changed = bytearray(bytes.fromhex(octets))
    changed[len(changed) // 2] ^= 0x10
    lines[index] = f"{state} {changed.hex().upper()}"
    target.with_suffix(".lineframes").write_text("\n".join(lines) + "\n")
    return target


@pytest.mark.skipif(not NETLIST, reason="netlist smoke test, set POS_NETLIST=1")
def test_netlist_smoke(capsys, netlist_simulator, posmodel):
    """The synthesized netlist carries short traffic bit-exact, checked as the RTL scenarios are,
    and the same line fails against a wrong expectation."""
    outcome = top.simulate(netlist_simulator, posmodel, SMOKE)
    with capsys.disabled():
        print("\n" + outcome.line.replace("top ", "netlist ", 1))
    assert not outcome.errors, "\n".join(outcome.errors[:20])
    assert outcome.expected and all(item.outcome == "whole" for item in outcome.expected)

    folder = top.BUILD / SMOKE.name
    (folder / "wrong").mkdir(exist_ok=True)
    wrong = wrong_expectation(folder / "traffic", folder / "wrong" / "traffic", 5)
    result = top.analyse(SMOKE, folder, wrong)
    assert result.errors, "the netlist's line passed against a wrong expected frame"
    with capsys.disabled():
        print(f"netlist line against a wrong expected frame: {result.errors[0]}")


def test_clock_multiplexer_trim():
    block = ('  DP16KD #(\n    .CLKAMUX("CLKA"),\n    .CLKBMUX("CLKB"),\n    .DATA_WIDTH_A(32\'d36)\n  ) \\mem.0.0  (\n'
             '    .CLKA(clk)\n  );\n')
    flop = '  TRELLIS_FF #(\n    .CEMUX("CE"),\n    .CLKMUX("CLK")\n  ) ff (\n    .CLK(clk)\n  );\n'
    text, count = drop_clock_multiplexers(block + flop)
    assert count == 2 and "CLKAMUX" not in text and "CLKBMUX" not in text
    assert ".DATA_WIDTH_A(32'd36)" in text and text.endswith(flop)
    with pytest.raises(AssertionError, match="CLKBMUX=INV"):
        drop_clock_multiplexers(block.replace('CLKBMUX("CLKB")', 'CLKBMUX("INV")'))
    with pytest.raises(AssertionError, match="WEAMUX=INV"):
        drop_clock_multiplexers(block.replace('.CLKAMUX("CLKA"),', '.CLKAMUX("CLKA"),\n    .WEAMUX("INV"),'))
