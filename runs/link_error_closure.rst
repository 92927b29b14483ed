=========================================================
Closure with the link-error drain and the first-frame pad
=========================================================

Two defects in the RTL of the closed image were found in top-level traces, and each now has a CI
scenario that fails on commit 7cfdd01, whose RTL is that of 05b59ae.

- DR-58. A frame of 4 to 16 octets whose EOF word is a link error never reached the line. The
  decoder had passed its SOF and DATA words, but the core took the cleared ``trained`` through two
  flip-flops before those entries crossed the link FIFO, and the writer took them as LOSS entries.
  The rx monitor now has a DRAIN state: on a link error the core reads on up to the decoder's LOSS
  word, for at most 9 cycles, and stops two cycles after reading it. The writer takes the entry
  read in between as a LOSS, and makes LOSS entries of its own only while reading is stopped and
  the link is down, so a lost clock stops reading at once as before (specification, Loss of the
  ingress link).
- DR-59. A frame under the lead that ended in the same partial buffer word as the last frame of a
  backlog waited at the head, and its predecessor's last word went out with up to 16 flags. The
  writer padded that word once fewer than 32 unread words lay ahead of the last frame stored, but
  the frame before it began up to the lead earlier and had been parsed as not closed. The pad
  distance is now taken from the first word of the earliest frame that ends in the partial word
  (specification, Buffer writer).

=============================  ===================================================  ================================
Scenario                       Commit 7cfdd01                                       Commit 1563041 (coverage run)
=============================  ===================================================  ================================
``eof_loss_short_frames``      FAIL: 10 of 13 frames missing, 3 as header, zero     PASS: 13 of 13 aborted, 680 to
                               fill and abort, ``ABORTS_SENT`` 3, ``LINK_LOSSES``   693 ns after the EOF word
                               13
``backlog_shared_end_word``    FAIL: 1 to 14 idle octets ahead of the frame         PASS: 0 idle octets, backlog
                               before last in 14 of 24 backlogs, backlog gaps 14    gaps 0 of 446
                               of 446
=============================  ===================================================  ================================

Runs
====

Every run below was made from a clean clone with an empty build folder on one machine, on
2026-12-23, with other runs beside it as the times show.

======================  =========  =====================================================  ===========
Target                  Commit     Result                                                 Time
======================  =========  =====================================================  ===========
``make pnr``            dca5c58    failed: seed 3 missed clk_core (89.5 MHz), seeds 1,    80 min 35 s
                                   2 and 4 met every clock, hold and the crossing check
``make long``           dca5c58    passed: 117 of 117                                     55 min 21 s
``make pnr``            4ad02d7    passed: seeds 1 to 4 meet every clock, hold and        120 min 10 s
                                   the crossing check
``make ci``             1563041    failed: 812 passed, 1 failed (``test_model.py::        30 min 25 s
                                   test_speed``, 6.2 s against 5 s), 120 skipped, 2
                                   expected failures
``make coverage``       1563041    passed: 137 scenario runs merged, 98.8 % of the        37 min 58 s
                                   counted lines (95.6 % of every line)
``make long``           1563041    passed: 117 of 117                                     61 min 19 s
``make ci``             b4fe09e    passed: 813 passed, 120 skipped, 2 expected            21 min 58 s
                                   failures, netlist smoke test, synthesis, packing
======================  =========  =====================================================  ===========

The RTL of 1563041 and b4fe09e is that of 4ad02d7 apart from the writer's simulation check, which
lies outside synthesis. Commit 6014e74 was the first form of the fix, dca5c58 added design notes.

The first ``make pnr`` put a new path on seed 1: from the link FIFO's distributed RAM through the
LOSS compare into the monitor's ``lf_hold`` (10.09 ns, 4.93 ns routing), and clk_core fell to
93.8 and 89.5 MHz on seeds 2 and 3 with the writer's store control (11.18 ns, 9.34 ns routing on
seed 3, ``e_sof_bad`` to ``used``). Commit 4ad02d7 registers the LOSS flag in the writer, which is
why reading now stops two cycles after the LOSS word, and the pad bookkeeping follows the frame
ends a cycle late from the stage registers, so that it no longer reads the store control's own
decisions. Out of context the writer timed 148.7, 138.0 and 141.2 MHz on seeds 1 to 3 with the
first fix, 158.5, 132.5 and 149.9 MHz after the change and 146.4, 139.3 and 147.1 MHz on
7cfdd01, against 120 MHz. Its worst path out of context is the store control's own, from the
partial word's fill through ``held_next`` and ``write_c`` to ``used``, as before.

The ``make ci`` run of 1563041 failed only on the reference model's speed test, which measured
6.2 s of wall time for 1,299,830 words against 5 s, with four place and route seeds, ``make long``
and ``make coverage`` on the machine. Commit b4fe09e counts the model's processor time instead.

Place and route
===============

``make pnr`` in sign-off mode, seeds 1 to 4 side by side, with the hold check, the IOLOGIC timing
and the crossing list (``flow/full.sh``). Every bitstream packed. Commit 4ad02d7 used 36,213
TRELLIS_COMB, 22,548 TRELLIS_FF and 116 DP16KD.

==============  =========  =========  =========  =========  =========  =========
Seed            clk_core   clk_rx     clk_tx     clk_reg    Hold,      Router1
                                                            fabric
==============  =========  =========  =========  =========  =========  =========
1, dca5c58      99.1 MHz   158.8 MHz  185.0 MHz  139.3 MHz  0.349 ns   3,142 s
2, dca5c58      93.8 MHz   157.4 MHz  201.0 MHz  150.0 MHz  0.349 ns   3,604 s
3, dca5c58      89.5 MHz   163.2 MHz  196.7 MHz  139.3 MHz  0.349 ns   2,354 s
4, dca5c58      98.1 MHz   167.8 MHz  196.9 MHz  146.4 MHz  0.349 ns   2,261 s
1, 4ad02d7      98.6 MHz   176.4 MHz  186.5 MHz  145.4 MHz  0.349 ns   5,755 s
2, 4ad02d7      105.5 MHz  160.5 MHz  187.5 MHz  135.9 MHz  0.349 ns   4,522 s
3, 4ad02d7      103.1 MHz  174.9 MHz  189.9 MHz  138.7 MHz  0.349 ns   3,472 s
4, 4ad02d7      99.6 MHz   180.7 MHz  193.8 MHz  134.4 MHz  0.349 ns   3,339 s
target          90 MHz     150 MHz    150 MHz    50 MHz     0 ns
==============  =========  =========  =========  =========  =========  =========

The crossing check passed on every seed of both runs, 0 failing among 401 reset crossing paths,
and every IOLOGIC connection met setup and hold. The worst core paths of 4ad02d7::

  seed 1  10.14 ns, 7.78 ns routing  core.stuffer.classify.out_busy -> core.stuffer.packer tail count
  seed 2   9.48 ns, 7.64 ns routing  core.writer.flush_c -> core.writer.used
  seed 3   9.70 ns, 7.86 ns routing  core.writer.e_sof_bad -> core.writer.used
  seed 4  10.04 ns, 7.03 ns routing  core.writer.data_octets -> core.writer.e_sof_bad

No path of the rx monitor is among them. Router1 took 3,339 to 5,755 s, with ``make ci``,
``make long`` and ``make coverage`` beside it for most of the run, against 3,006 to 4,194 s in the
previous closure.

Full-length runs and coverage
=============================

``make long`` on 1563041 passed 117 of 117 in both FCS modes with the figures of the earlier
closures: no underrun and no backlog gap in any run, worst first-octet latency 1,130 ns, 4,061
and 4,058 words spent after stop, the abort sweep's 61 cuts 491 to 557 ns and the 44 closed-rule
cuts 471 to 544 ns, ``long_dr5_pulls`` aborts 232 to 364 ns, and ``long_tx_reset_repeat_100``
with C at 0 at 112 of 112 quiet points and 0 of its 144 fill words written while a closed frame
waited. ``make long`` on dca5c58 had passed 117 of 117 as well.

``make coverage`` on 1563041 merged 137 scenario runs and counts 2,881 of 2,916 lines (98.8 %),
2,900 of 3,033 with every line counted (95.6 %). Every line of the monitor's DRAIN state runs, and
its ``default`` branch, which no 3-bit state reaches now that the sequencer has eight states, is
among the missed lines. ``lead_60_pull`` aborted 838 ns and ``credit_escape_jumbo_pull`` 824 ns
after the last rx edge, and the frames cut behind whole frames 957, 1,131 and 1,171 ns, as before.

Not checked
===========

- The Murphi link FIFO model does not model a link error, the drain or the registered LOSS flag.
  Its bound of reads after a runt edge still holds, because a drain that a runt-edge error starts
  ends no later than the monitor's trip.
- No scenario shows the writer taking the entry behind a LOSS word as a LOSS. The core reads none
  on a link error, and the case needs a runt edge that leaves a stale entry behind the LOSS word.
- A clock lost after the link error cannot end a drain before its limit, because the monitor needs
  8 cycles without a toggle to see it, so the unit testbench stops the clock before the error.
- ``make mutants`` and ``make model`` were not run. The CI rows of the planted-fault table ran in
  each ``make ci``.
