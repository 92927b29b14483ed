=============
Release 1.0
=============

Release 1.0 is commit aa4f63d. Every run below was made from a clean clone of that commit with an
empty build folder, on 2026-12-21 between 22:11 and 23:35 UTC, on a machine shared with other
runs. Later commits change documents and run records only.

======================  ==========================================================  ===============
Target                  Result                                                      Time
======================  ==========================================================  ===============
``make ci``             passed: lint, 665 tests passed, 70 skipped (full-length     12 min 53 s
                        runs and abort sweep cuts outside CI), 2 expected
                        failures, netlist smoke test, synthesis, packing
``make pnr``            seeds 1, 2 and 3 pass sign-off; seed 4 had not finished     stopped after
                        routing when the run was stopped (below)                    84 min
``make long``           passed: 69 of 69, the seven full-length runs, 61 abort      14 min 56 s
                        sweep cuts and the sweep report
``make mutants``        passed: 58 planted faults caught, 9 equivalent, 1 retired   19 min 10 s
``make model``          passed: both models without error, each of the nine fault   9 min 35 s
                        switches with its counterexample
======================  ==========================================================  ===============

The two expected failures of CI are the coverage tool's test of a ``return`` inside a function
branch, which Verilator 5.046 does not count, and the model test that shows the installed
``cells_sim.v`` declaring DP16KD as an empty black box. Both are in the README's known issues.

The first ``make mutants`` of this clone stopped with an error after 8 minutes, because it ran
beside ``make ci``, whose planted-fault test uses the same ``build/mutants`` folder, and a copy of
the tree lost files under it. It was run again alone and passed. ``make coverage`` is not one of
the release targets. On the same commit, in a second clone, it gave 98.8 % of the counted lines
(runs/coverage.rst).

Place and route
===============

``make pnr`` in sign-off mode, seeds 1 to 4 side by side, with the hold check, the IOLOGIC timing
and the crossing list (``flow/full.sh``). Every bitstream that was routed packed.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       34,702     83,640
TRELLIS_FF         21,793     83,640
TRELLIS_RAMW       272        10,455
DP16KD             116        208
TRELLIS_IO         46         365
=================  =========  =========

======  =========  =========  =========  =========  =========  =========  =========  =========
Seed    clk_core   clk_rx     clk_tx     clk_reg    Hold,      IOLOGIC    IOLOGIC    Router1
                                                    fabric     setup      hold
======  =========  =========  =========  =========  =========  =========  =========  =========
1       104.3 MHz  160.5 MHz  216.7 MHz  152.5 MHz  0.349 ns   3.483 ns   0.502 ns   3,172 s
2       99.5 MHz   158.0 MHz  213.8 MHz  154.3 MHz  0.349 ns   3.458 ns   0.569 ns   2,986 s
3       104.2 MHz  161.1 MHz  224.0 MHz  147.0 MHz  0.349 ns   3.675 ns   0.611 ns   2,187 s
4       unrouted   unrouted   unrouted   unrouted                                        stopped
target  90 MHz     150 MHz    150 MHz    50 MHz     0 ns       0 ns       0 ns
======  =========  =========  =========  =========  =========  =========  =========  =========

Seeds 1, 2 and 3 pass sign-off: every clock, hold on every fabric endpoint and on every
connection to and from the 181 IOLOGIC cells (96 timed, 33 reached from another clock, 36 tied
to a constant, 16 data inputs on the edge clock judged in the link budget), and every crossing
path within its bound. Seed 4 was still in router1 when the run was stopped, with 59,261 of 148,424 arcs still to route after 4,552 s of router1, and gave
no figures or bitstream. Its placement estimated clk_core at 89.2 MHz and clk_rx at 133.3 MHz,
against 71.8 and 159.7 MHz for seed 1, which routed to 104.3 and 160.5 MHz. Seed 4 of run 9 (the
same netlist) took the same course, with 46,435 arcs left after 7,247 s. The figures of seeds 1
to 3 equal those of run 9 (commit e0aca8f, whose RTL differs only in a comment), so place and
route is repeatable on this netlist.

The crossing part of the summary of seed 1::

  clock crossings, every path of the routed design from flow/crossings.py
    FIFO storage                              0 paths  20 block RAMs  0 failing  met
    asynchronous assert, two-flop release    34 paths  worst 4.982 of 6.666 ns  from pins 11.521 ns  0 failing  met
    bundle with toggle                      394 paths  worst 1.678 of 6.666 ns  skew 0.765 of 6.666 ns  0 failing  met
    gearing control                          37 paths  worst 3.240 of 177.776 ns  0 failing  met
    gray FIFO pointers                       39 paths  worst 1.331 of 6.666 ns  skew 0.524 of 6.666 ns  0 failing  met
    level, two flip-flops                    18 paths  worst 2.454 of 6.666 ns  from pins 7.166 ns  0 failing  met
    16 ingress pads on their forwarded edge clock, not crossings
    13 worst paths of nextpnr's report checked against the list

The IOLOGIC part of seed 1::

    IOLOGIC, setup and hold at the fabric clocks from the cell timing table /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json
      clk_rx     setup  3.483 ns  0 of 32 fabric to IOLOGIC below zero  met
        to   rx_data_p[8]$tr_io$IOL/LOADN
      clk_rx     hold   0.687 ns  0 of 32 fabric to IOLOGIC below zero  met
        to   rx_data_p[10]$tr_io$IOL/MOVE
      clk_rx     setup  5.027 ns  0 of 64 IOLOGIC to fabric below zero  met
        to   rx_path.lane[12].rx_lane.align.bits_TRELLIS_FF_Q_5/M
      clk_rx     hold   0.502 ns  0 of 64 IOLOGIC to fabric below zero  met
        to   rx_path.lane[11].rx_lane.align.bits_TRELLIS_FF_Q_8/M
      clk_tx     setup  3.833 ns  0 of 64 fabric to IOLOGIC below zero  met
        to   tx_data_p[0]$tr_io$IOL/TXDATA1
      clk_tx     hold   0.903 ns  0 of 64 fabric to IOLOGIC below zero  met
        to   tx_data_p[11]$tr_io$IOL/TXDATA0

The worst core path, 9.6 to 10.1 ns of the 11.1 ns period, runs through the writer's fill counter
into the scheduler and is about 80 % routing. The worst rx path, 6.2 ns, ends in the decoder and
the worst tx path, 4.5 ns, in the lanes' nibble register. The placement of seed 1 was
``full/placement_seed1.png`` at commit 290339e, coloured as in runs/full_pnr.rst.

Not checked
===========

- The 300 MHz edge clocks, the IDDRX2F data inputs on them and the CLK-to-ECLK alignment inside
  each gearbox, for which the timing table has no figure (README known issues).
- The DELAYF controls and the gearbox resets, which take the table's largest IOLOGIC setup and
  hold as an assumption.
- Any board: every figure here is from the tools.
