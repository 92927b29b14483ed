========================================
Closure with the synchronized FIFO stops
========================================

The crossing check of the fill rule closure (runs/fill_rule_closure.rst) failed on 395 paths on
every routed seed, where a core or rx reset asserted the other side of an asynchronous FIFO
asynchronously to that side's clock (DR-57). Commit 05b59ae gives each such side the other
domain's reset through a ``pos_sync2`` of its own clock (specification, Resets), and the image was
closed again on it. Every run below was made from a clean clone with an empty build folder on one
machine, on 2026-12-23. The constraints and the synthesized RTL are those of 05b59ae in every run.
Commit 1808d98 adds the tests of the change, the planted-fault CI change and documents. Commit
4e1a85c changes the FIFOs' reset assertions, which lie outside synthesis, and its synthesized
netlist equals that of 05b59ae once the source-line attributes are left out (compared with a short
script that is not part of the repository). Commit e6aa7dd raises the model check's time limit.

======================  =========  =====================================================  ===========
Target                  Commit     Result                                                 Time
======================  =========  =====================================================  ===========
``make ci``             e4d8a7c    failed: 770 passed, 1 failed (``test_ci_faults_        25 min 47 s
                                   caught``, M026 past its 900 s time-out), 120
                                   skipped, 2 expected failures
``make ci``             e4d8a7c    passed: 771 passed, 120 skipped, 2 expected            29 min 47 s
                                   failures, netlist smoke test, synthesis, packing
``make pnr``            05b59ae    passed: seeds 1 to 4 meet every clock, hold and        91 min 13 s
                                   the crossing check
``make long``           1808d98    passed: 117 of 117                                     58 min 31 s
``make coverage``       1808d98    passed: 135 scenario runs merged, 98.8 % of the        32 min 28 s
                                   counted lines (95.6 % of every line)
``make model``          1808d98    failed: rumur not installed on the machine             0 s
``make model``          1808d98    failed: ``credit_loop`` past the 300 s limit, every    14 min 26 s
                                   other check as expected
``make model``          e6aa7dd    passed: both models without error, each of the nine    20 min 21 s
                                   fault switches with its counterexample
``make ci``             1808d98    failed: 785 passed, 3 failed (two lint runs and a      26 min 35 s
                                   planted fault of the tx unit tests)
``make ci``             651db6a    passed: 788 passed, 120 skipped, 2 expected            31 min 12 s
                                   failures, netlist smoke test, synthesis, packing
``make mutants``        651db6a    passed: 63 planted faults caught, 9 equivalent, 1      25 min 39 s
                                   retired (``MUTANT_JOBS=4``)
``make ci``             7cc9b4a    passed as on 651db6a, with nothing else running        31 min 56 s
======================  =========  =====================================================  ===========

The first ``make ci`` is the CI run of commit e4d8a7c. Its planted-fault test ran the register
block's check (M026), whose keyword selection now holds 72 tests, 32 of them top-level reset
scenarios, once on the unmodified tree and once on the faulty copy, beside six test workers, and
the check passed its 900 s time-out. The second run, on a clean clone of the same commit with
``--durations=0``, passed with ``test_ci_faults_caught`` at 731 s and the netlist smoke test's
synthesis at 947 s as the longest items. Commit b67c77b runs the CI rows without the baselines,
because the suite runs every test of those checks on the unmodified tree itself, and stops a
faulty copy's pytest run at its first failing test. The test then took 376 s alone beside the four
place and route seeds. The same commit raises the unit tests' simulation time-outs of 60 and
120 s, which a loaded machine had passed twice before, to 600 s.

The ``make ci`` run of commit 1808d98 failed on the FIFOs' new reset assertions. Verilator's
``-Wall`` lint of the tx units rejected their blocking assignments in an edge-triggered process
(BLKSEQ), and the planted fault ``core_side_not_reset_by_tx`` of the tx unit tests now stopped the
run with the egress FIFO's assertion before the bench's own check could fail it. Commit 4e1a85c
gives the assertions nonblocking updates and counts that stop, with its message, as the fault
caught. ``make ci`` then passed on 651db6a, beside ``make model``. The netlist smoke test's
synthesis took 1,001 s in the failed run and was again its longest item.

``make model`` needs rumur, which this machine did not have until the Debian package was
installed. The credit model without a switch then took longer than the five-minute limit of
``flow/murphi.sh``, beside ``make ci``. It had taken 260 s on the machine of its record
(specification, Model checking), and took 519 s with the same 1,581,375 states once the limit was
30 minutes (e6aa7dd).

``make mutants`` ran every row with its baseline, four checks at a time. Each faulty copy's pytest
run now stops at its first failure. The longest baselines were the register block's check
(610 s) and the rx lane check (454 s), within the 900 s time-out of a check.

Place and route
===============

``make pnr`` in sign-off mode, seeds 1 to 4 side by side, with the hold check, the IOLOGIC timing
and the crossing list (``flow/full.sh``). Every bitstream packed. The run used 36,102
TRELLIS_COMB, 22,516 TRELLIS_FF, 298 TRELLIS_RAMW and 116 DP16KD.

======  =========  =========  =========  =========  =========  =========  =========  =========
Seed    clk_core   clk_rx     clk_tx     clk_reg    Hold,      IOLOGIC    IOLOGIC    Router1
                                                    fabric     setup      hold
======  =========  =========  =========  =========  =========  =========  =========  =========
1       99.7 MHz   171.1 MHz  190.2 MHz  145.4 MHz  0.349 ns   3.156 ns   0.667 ns   3,006 s
2       103.2 MHz  174.9 MHz  195.5 MHz  148.9 MHz  0.349 ns   3.459 ns   0.635 ns   3,807 s
3       106.3 MHz  158.0 MHz  212.9 MHz  153.7 MHz  0.219 ns   3.469 ns   0.219 ns   3,659 s
4       107.1 MHz  166.4 MHz  181.8 MHz  138.0 MHz  0.349 ns   3.310 ns   0.667 ns   4,194 s
target  90 MHz     150 MHz    150 MHz    50 MHz     0 ns       0 ns       0 ns
======  =========  =========  =========  =========  =========  =========  =========  =========

Seed 3, stopped unrouted in the fill rule closure, routed. The worst core paths::

  seed 1  10.03 ns, 7.66 ns routing  core.stuffer.packer.fifo_wr_data1 -> tx_path.fifo block RAM
  seed 2   9.69 ns, 7.21 ns routing  core.writer.fill_next -> core.scheduler.fetch
  seed 3   9.40 ns, 7.39 ns routing  core.writer.e_sof_bad -> core.writer.used
  seed 4   9.34 ns, 6.86 ns routing  core.writer.fill_next -> core.writer.used

They are the paths of the fill rule closure and release 1.1, from the packer into the egress
FIFO's blocks and inside the writer's store control, with 69 to 76 % routing. The core clock
margin of seed 1 fell from 108.8 to 99.7 MHz on a netlist whose core RTL did not change, so this
figure moves with the placement by about 10 %. Router1 took 3,006 to 4,194 s with the end of a CI run, the long runs and
the coverage run beside it, against 3,804 to 6,109 s in the fill rule closure with more runs
beside it and 1,100 to 1,562 s at release 1.1. Release 1.1's ``make ci``, ``make long`` and
``make coverage`` also ran in 35 to 46 % of the time they took here, so the machine accounts for
much of the difference. Placement and routing on one machine with the release 1.1 netlist were not
run, so this was not separated from the design.

The crossing part of the summary of seed 1::

  clock crossings, every path of the routed design from flow/crossings.py
    FIFO storage                              0 paths  20 block RAMs  0 failing  met
    asynchronous assert, two-flop release    26 paths  worst 3.156 of 6.666 ns  from pins 8.371 ns  0 failing  met
    bundle with toggle                      395 paths  worst 1.722 of 6.666 ns  skew 0.358 of 6.666 ns  0 failing  met
    gearing control                          37 paths  worst 3.550 of 177.776 ns  0 failing  met
    gray FIFO pointers                       39 paths  worst 1.329 of 6.666 ns  skew 0.417 of 6.666 ns  0 failing  met
    level, two flip-flops                    23 paths  worst 2.985 of 6.666 ns  from pins 6.509 ns  0 failing  met
    reset crossings                         401 paths  worst 0.915 of 11.111 ns  0 failing  met

The three new level rows match one path each on every seed: ``clocks.rst_rx`` into
``rx_path.link_fifo.rd_reset_sync`` (0.775 of 11.111 ns on seed 1), ``clocks.core_reset`` into
``rx_path.link_fifo.wr_reset_sync`` (2.985 of 6.666 ns) and into ``tx_path.fifo.tx_side_reset``
(2.101 of 6.666 ns). The reset crossings fell from 1,302 paths to 401, of which 400 run from the
tx reset into the egress FIFO's own block RAMs. The worst reset crossing was 0.915 to 1.616 ns on
the four seeds.

Full-length runs and coverage
=============================

``make long`` passed 117 of 117 in both FCS modes, with the figures of the fill rule closure:
no underrun and no backlog gap in any run, worst first-octet latency 1,130 ns
(``long_all_escape``), 4,061 and 4,058 words spent after stop, the abort sweep's 61 cuts 491 to
557 ns and the 44 closed-rule cuts 471 to 544 ns, ``long_dr5_pulls`` aborts 232 to 364 ns, and
``long_tx_reset_repeat_100`` with C at 0 at 112 of 112 quiet points and 0 of its 144 fill words
written while a closed frame waited.

``make coverage`` merged 135 scenario runs and counts 2,860 of 2,895 lines (98.8 %), 2,877 of
3,010 with every line counted (95.6 %). Every line of ``pos_async_fifo`` and ``pos_egress_fifo``
is covered. ``lead_60_pull`` aborted 838 ns and ``credit_escape_jumbo_pull`` 824 ns after the last
rx edge, and the cut frames behind whole frames 957, 1,131 and 1,171 ns, as before.

Not checked
===========

- The asynchronous clear of a FIFO side's output registers at the edge where the stop rises. The
  routed delays give no reset-to-output arc, so the time from the stop to a register behind the
  side is not timed, and the skew benches are zero-delay.
- Place and route of the release 1.1 netlist on this machine, which would separate the machine's
  share of the router time from the design's.
