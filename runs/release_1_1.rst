=============
Release 1.1
=============

Release 1.1 is commit d7d11ea. It adds the FCS-16 option, places the overflow buffer's blocks so
that every seed routes, and carries the fixes of the review rows and defects left open at release
1.0 (runs/release.rst). Every run below was made from a clean clone of that commit with an empty
build folder, side by side on one machine, on 2026-12-22 from 04:43 UTC. Later commits change
documents and run records only.

======================  ============================================================  ===============
Target                  Result                                                        Time
======================  ============================================================  ===============
``make ci``             passed: lint, 751 tests passed, 120 skipped (full-length      13 min 18 s
                        runs and sweep cuts outside CI), 5 expected failures,
                        netlist smoke test, synthesis, packing
``make pnr``            passed: seeds 1 to 4 pass sign-off                            38 min 26 s
``make long``           passed: 117 of 117, the full-length runs in both FCS          23 min 10 s
                        modes, 61 abort sweep cuts, 44 closed-rule cuts, the
                        review-row runs and the sweep report
``make mutants``        passed: 63 planted faults caught, 9 equivalent, 1 retired     40 min 7 s
``make model``          passed: both models without error, each of the nine fault     9 min 10 s
                        switches with its counterexample
``make coverage``       passed: 126 scenario runs merged, 98.8 % of the counted       11 min 25 s
                        lines (95.6 % of every line), runs/coverage.rst
======================  ============================================================  ===============

The expected failures of CI are the two of release 1.0 (the coverage tool's ``return`` blind spot
and the empty DP16KD black box of the installed ``cells_sim.v``), ``fill_after_tx_reset`` (DR-23),
and ``b2b_escape_sweep`` and ``fcs16_length_sweep``, the underruns that remain of DR-51. All five
are in the README's known issues.

A first set of the same runs on commit 609e9fb, whose RTL, testbench and flow are those of
d7d11ea, passed ``make ci`` (13 min 56 s), ``make pnr`` on all four seeds and ``make long`` (117
of 117), but ``make mutants`` missed M033. The planted-fault tool had put that fault on the reset
branch's copy of ``e_eof_bad <= 1'b0`` in the writer, which two lines added above it for the
FCS-16 option had brought nearer the drawn line number than the copy in the clocked branch, and a
reset value of 1 there changes nothing. The tool now settles such a tie by the wider context
(doc/mutation.rst), M033 is back on its line and caught, and d7d11ea is that fix. Every target
was then run again on d7d11ea.

Place and route
===============

``make pnr`` in sign-off mode, seeds 1 to 4 side by side, with the hold check, the IOLOGIC timing
and the crossing list (``flow/full.sh``). Every bitstream packed.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       36,002     83,640
TRELLIS_FF         22,479     83,640
TRELLIS_RAMW       298        10,455
DP16KD             116        208
TRELLIS_IO         46         365
=================  =========  =========

======  =========  =========  =========  =========  =========  =========  =========  =========
Seed    clk_core   clk_rx     clk_tx     clk_reg    Hold,      IOLOGIC    IOLOGIC    Router1
                                                    fabric     setup      hold
======  =========  =========  =========  =========  =========  =========  =========  =========
1       112.7 MHz  161.2 MHz  165.0 MHz  149.9 MHz  0.349 ns   3.093 ns   0.682 ns   1,562 s
2       113.3 MHz  166.3 MHz  192.3 MHz  145.5 MHz  0.349 ns   3.586 ns   0.572 ns   1,481 s
3       117.7 MHz  168.1 MHz  183.0 MHz  148.1 MHz  0.219 ns   3.444 ns   0.219 ns   1,100 s
4       122.7 MHz  167.5 MHz  176.8 MHz  146.5 MHz  0.219 ns   2.951 ns   0.219 ns   1,172 s
target  90 MHz     150 MHz    150 MHz    50 MHz     0 ns       0 ns       0 ns
======  =========  =========  =========  =========  =========  =========  =========  =========

Router1 time beside release 1.0 (runs/release.rst) and run 11 (runs/routing.rst, the buffer
blocks fixed before the FCS-16 option). The machine was shared with the other release runs in
each case.

======  ===========  ========  ===========
Seed    Release 1.0  Run 11    Release 1.1
======  ===========  ========  ===========
1       3,172 s      1,330 s   1,562 s
2       2,986 s      1,760 s   1,481 s
3       2,187 s      1,222 s   1,100 s
4       unrouted     1,418 s   1,172 s
======  ===========  ========  ===========

Every seed passes sign-off: every clock, hold on every fabric endpoint and on every connection to
and from the 181 IOLOGIC cells (96 timed, 33 reached from another clock, 36 tied to a constant,
16 data inputs on the edge clock judged in the link budget), and every crossing path within its
bound. The crossing part of the summary of seed 1, with the rx soft reset's new level crossing
into the core among the 19 level paths::

  clock crossings, every path of the routed design from flow/crossings.py
    FIFO storage                              0 paths  20 block RAMs  0 failing  met
    asynchronous assert, two-flop release    32 paths  worst 4.762 of 6.666 ns  from pins 8.298 ns  0 failing  met
    bundle with toggle                      395 paths  worst 1.702 of 6.666 ns  skew 0.440 of 11.111 ns  0 failing  met
    gearing control                          37 paths  worst 3.801 of 177.776 ns  0 failing  met
    gray FIFO pointers                       39 paths  worst 1.323 of 6.666 ns  skew 0.548 of 6.666 ns  0 failing  met
    level, two flip-flops                    19 paths  worst 2.349 of 6.666 ns  from pins 6.057 ns  0 failing  met

The worst core path of each seed::

  seed 1  8.87 ns, 6.04 ns routing  core.writer.data_octets ... -> core.writer.e_sof_bad
  seed 2  8.82 ns, 6.67 ns routing  core.writer.end_pos_c ... -> core.writer.used
  seed 3  8.49 ns, 6.30 ns routing  core.stuffer.packer.fifo_wr_data0 -> tx_path.fifo block RAM
  seed 4  8.15 ns, 6.03 ns routing  core.writer.end_pos_c ... -> core.writer.used

No core path runs from the writer into the scheduler any more, and ``clk_core`` is 112.7 to
122.7 MHz against 99.5 to 104.3 MHz at release 1.0. On three seeds the worst path stays inside the
writer's store control, about 70 % routing, which is listed in the README's known issues. The
worst rx path is in the CRC-16 unit or the decoder, 5.95 to 6.20 ns, and the worst tx path, 5.20
to 6.06 ns, starts at the egress FIFO's read request, which the FIFO now refuses while its tx side
is in reset. The placement of seed 1 is ``full/placement_seed1.png`` (doc/floorplan.rst, Placement
of release 1.1).

FCS-16 option
=============

The size bar of the option is in runs/ooc_fcs16.rst: the CRC slots and the scheduler grow by 83
LUT sites and the whole option by 766, against a tenth of the two units at release 1.0 (1,047).
At the release commit, with the DR-51 part of the scheduler that is not the option's, they are
359 and 1,042. In the full design the option's rx unit is ``rx_path.fcs16``, and ``make long``
ran its three FCS-16 runs:

===========================  ========  ==========  =========  ===========  ==========
Run                          Frames    FCS-16      Underruns  Latency max  Backlog
                                                                           gaps
===========================  ========  ==========  =========  ===========  ==========
``long_fcs16_all_escape``    6,040     6,040       0          1,096 ns     0 of 6,008
``long_fcs16_shortest``      70,320    70,320      0          1,081 ns     0 of 59,839
``long_fcs16_after_stop``    377       377         0          1,081 ns     0 of 374
===========================  ========  ==========  =========  ===========  ==========

The source spent 4,058 words after stop in ``long_fcs16_after_stop``. The FCS-32 runs gave the
figures of release 1.0: ``long_all_escape`` 0 gaps in 6,009 pairs and 1,130 ns, ``long_shortest``
70,320 frames and 1,081 ns, ``long_after_stop`` 4,061 words after stop. The abort sweep's 61 cuts outside
CI gave 491 to 557 ns, worst ``abort_sweep_jumbo_lead44_word48`` as at release 1.0, and the 44
closed-rule cuts outside CI 471 to 544 ns with no underrun. ``long_dr5_pulls`` gave aborts of 232
to 364 ns, and ``long_tx_reset_repeat_100`` C at 0 at 112 of 112 quiet points, with 42 of 171
fill words written while a closed frame waited (DR-23).

The place and route summaries of the first set on 609e9fb and of this set are the same line for
line on every seed; only the router times differ, by up to 95 s.

Not checked
===========

- The 300 MHz edge clocks, the IDDRX2F data inputs on them and the CLK-to-ECLK alignment inside
  each gearbox, for which the timing table has no figure (README known issues).
- The DELAYF controls and the gearbox resets, which take the table's largest IOLOGIC setup and
  hold as an assumption.
- Any board: every figure here is from the tools.
