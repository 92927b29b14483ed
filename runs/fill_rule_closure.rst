=========================================
Closure with the fill rule and stop flag
=========================================

The packer's fill rule (DR-51) and the egress FIFO's stop flag synchronizer with the scheduler's
tx sequence changes (DR-52) changed the RTL of an image that had been placed and routed, so the
image was closed again. Every run below was made from a clean clone with an empty build folder, on
one machine shared by the runs, on 2026-12-22 and 23. The RTL, constraints and flow are those of
commit 1fdd184 in every run. Commit bdd3b39 changed only the top-level scenario list (the expected
failure of ``fill_after_tx_reset`` removed), and the later commits change documents and run records
only.

======================  =========  =====================================================  ===========
Target                  Commit     Result                                                 Time
======================  =========  =====================================================  ===========
``make ci``             bdd3b39    failed: lint, 770 passed, 120 skipped, 2 expected      30 min 37 s
                                   failures, 1 failed (time-out of an rx unit test on
                                   the loaded machine)
``make ci``             719bee4    passed: lint, 771 passed, 120 skipped, 2 expected      30 min 12 s
                                   failures, netlist smoke test, synthesis, packing
``make pnr``            1fdd184    seeds 1, 2 and 4 meet every clock and hold and fail    82 to 124 min
                                   the crossing check on DR-57; seed 3 was stopped        a seed, seed 3
                                   unrouted                                               stopped at
                                                                                          138 min
``make long``           a7dfb89    passed: 117 of 117                                     51 min 50 s
``make coverage``       a7dfb89    passed: 135 scenario runs merged, 98.8 % of the        27 min 33 s
                                   counted lines (95.6 % of every line)
======================  =========  =====================================================  ===========

The first ``make ci`` ran beside the four place and route seeds, ``make long`` and ``make
coverage``, with a load average above 20, and ``test_path_bit_level[2]`` of the rx unit tests
passed its 60 s time-out. The same time-out was hit on commit 66134a2 by another case of the same
unit on that machine. ``make ci`` was run again on commit 719bee4, whose RTL and tests are those of
bdd3b39, beside the two place and route seeds still running, and passed. The two expected failures are
those of release 1.0 (the coverage tool's ``return`` blind spot and the empty DP16KD black box of
the installed ``cells_sim.v``).

Place and route
===============

``make pnr`` in sign-off mode, seeds 1 to 4 side by side, with the hold check, the IOLOGIC timing
and the crossing list (``flow/full.sh``).

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       36,113     83,640
TRELLIS_FF         22,516     83,640
TRELLIS_RAMW       298        10,455
DP16KD             116        208
TRELLIS_IO         46         365
=================  =========  =========

======  =========  =========  =========  =========  =========  =========  =========  =========
Seed    clk_core   clk_rx     clk_tx     clk_reg    Hold,      IOLOGIC    IOLOGIC    Router1
                                                    fabric     setup      hold
======  =========  =========  =========  =========  =========  =========  =========  =========
1       108.8 MHz  170.7 MHz  203.5 MHz  148.3 MHz  0.349 ns   3.259 ns   0.678 ns   4,743 s
2       104.0 MHz  161.8 MHz  188.0 MHz  137.7 MHz  0.349 ns   3.208 ns   0.635 ns   6,109 s
3       unrouted   \-         \-         \-         \-         \-         \-         7,527 s
4       103.5 MHz  169.6 MHz  190.4 MHz  147.8 MHz  0.219 ns   3.704 ns   0.219 ns   3,804 s
target  90 MHz     150 MHz    150 MHz    50 MHz     0 ns       0 ns       0 ns
======  =========  =========  =========  =========  =========  =========  =========  =========

Against release 1.1 (runs/release_1_1.rst) ``clk_core`` fell from 112.7 to 122.7 MHz to 103.5 to
108.8 MHz, and router1 took three to four times as long: 3,804 to 6,109 s against 1,100 to
1,562 s. The machine was more loaded than at release 1.1, which explains part of the router time
and none of the clock. The worst core paths::

  seed 1  9.19 ns, 6.48 ns routing  core.stuffer.classify.out_busy -> expand.next_count -> packer fill -> packer held
  seed 2  9.62 ns, 7.24 ns routing  core.stuffer.packer.fifo_wr_data0 -> tx_path.fifo block RAM
  seed 4  9.66 ns, 7.27 ns routing  core.writer.fill_next -> core.writer.used

The fill decision is the worst core path of seed 1, with the same cause as the out-of-context miss
of the stuffer below. Seeds 2 and 4 show the paths of release 1.1 with more routing. The cause of
the longer routing was not traced. The placement of seed 1 is ``full/placement_seed1.png``
(doc/floorplan.rst, Placement with the fill rule).

The crossing check now follows asynchronously asserted resets (runs/crossings.rst). On every routed seed
the paths of DR-52, from the egress FIFO's stop flag and read pointer copy into the scheduler and
the packer, are gone: the stop flag and the egress line's training hold each reach their
synchronizer, matched to their rows. What fails are the paths of DR-57, from the other side of an
asynchronous FIFO under a core or rx reset: 394 from a core reset (311 into the egress line, 83 into
the rx decoder and the CRC-16 unit) and 1 from an rx reset into the writer. The crossing part of
the summary of seed 1::

  clock crossings, every path of the routed design from flow/crossings.py
    FIFO storage                              0 paths  20 block RAMs  0 failing  met
    asynchronous assert, two-flop release    32 paths  worst 4.129 of 6.666 ns  from pins 8.325 ns  0 failing  met
    bundle with toggle                      395 paths  worst 2.069 of 6.666 ns  skew 0.394 of 6.666 ns  0 failing  met
    gearing control                          37 paths  worst 3.687 of 177.776 ns  0 failing  met
    gray FIFO pointers                       39 paths  worst 2.010 of 6.666 ns  skew 1.246 of 6.666 ns  0 failing  met
    level, two flip-flops                    20 paths  worst 2.725 of 6.666 ns  from pins 6.085 ns  0 failing  met
    reset crossings                        1302 paths  worst 4.913 of 6.666 ns  395 failing  MISSED

Out of context
==============

``flow/ooc.sh`` on commit 1fdd184: ``pos_packer`` 137.6 and 138.1 MHz (seeds 1 and 2, 5,462
TRELLIS_COMB, 344 fewer than with the flush), ``pos_stuffer`` 118.4 and 122.5 MHz against its
120 MHz target, and ``pos_scheduler`` 148.0 MHz at seed 1 (runs/ooc_stuffer.rst,
runs/ooc_buffer.rst). The stuffer's miss at seed 1 comes from the fill decision's sum on the
expansion's next count, and is in the README's known issues.

Full-length runs
================

``make long`` passed 117 of 117 in both FCS modes.

===========================  ========  =========  ===========  ================
Run                          Frames    Underruns  Latency max  Backlog gaps
===========================  ========  =========  ===========  ================
``long_backlog``             20,252    0          1,081 ns     0 of 3,282
``long_all_escape``          6,040     0          1,130 ns     0 of 6,009
``long_shortest``            70,320    0          1,081 ns     0 of 70,213
``long_jumbo``               1,270     0          1,098 ns     0 of 1,255
``long_mixed``               12,400    0          1,096 ns     0 of 12,300
``long_after_stop``          365       0          1,081 ns     0 of 363
``long_fcs16_all_escape``    6,040     0          1,096 ns     0 of 6,008
``long_fcs16_shortest``      70,320    0          1,081 ns     0 of 59,839
``long_fcs16_after_stop``    377       0          1,081 ns     0 of 374
===========================  ========  =========  ===========  ================

The source spent 4,061 words after stop in ``long_after_stop`` and 4,058 in
``long_fcs16_after_stop``. The abort sweep's 61 cuts gave 491 to 557 ns and the 44 closed-rule
cuts 471 to 544 ns, as at release 1.1. ``long_dr5_pulls`` gave aborts of 232 to 364 ns.
``long_tx_reset_repeat_100`` kept C at 0 at 112 of 112 quiet points, and 0 of its 144 fill words
were written while a closed frame waited, against 42 of 171 at release 1.1 (DR-23).

Coverage
========

``make coverage`` merged 135 scenario runs, 9 more than at release 1.1, and counts 2,860 of 2,895
lines (98.8 %), 2,871 of 3,004 with every line counted (95.6 %). Every line of the packer, the
egress FIFO and the egress line is covered. In the same run ``lead_60_pull`` aborted 838 ns and
``credit_escape_jumbo_pull`` 824 ns after the last rx edge, and the cut frames behind whole frames
957 ns (720 octets), 1,131 ns (696 octets) and 1,171 ns (1,000 octets at LEAD 60).

Not checked
===========

- Seed 3 did not finish routing. Its router1 went from 19,345 overused wires at 4,376 s to 12,118
  at 7,527 s, more and more slowly, and the run was stopped so that the records could land. No
  figure of seed 3 is given.
- ``make mutants`` and ``make model`` were not run again; they stand at release 1.1 (commit
  d7d11ea). CI ran its planted-fault rows, M002 in the packer among them, and caught each.
- The scenarios that showed the DR-51 underruns were run on commit 66134a2 in a worktree of the
  scenarios before the fix, not from a clean clone.
