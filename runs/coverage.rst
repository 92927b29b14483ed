=======================================
Line coverage and netlist smoke test
=======================================

On commit aa4f63d the CI scenarios of the top-level testbench cover 98.8 % (2,684 of 2,717) of
the RTL's lines that are counted, against the 90 % of the release, and 96.5 % (2,695 of 2,792)
with every line counted (section Commit aa4f63d). The first run, on commit b688199 (RTL of
3e7c326), gave 98.6 % and 96.3 %, and the sections after it give that run. The mixed scenario
passes on the synthesized netlist, in CI since commit d7adc58.

Commit aa4f63d
==============

``make coverage`` ran 89 scenarios in 8 min 3 s, all passing, on a machine shared with place and
route. Per unit, from ``build/coverage/summary.txt``:

=========================  ======  =======  =========  ========
Unit                       Lines   Covered  Share      Excluded
=========================  ======  =======  =========  ========
pos_counter_bank.sv            28       28  100.0 %           0
pos_regs.sv                    82       82  100.0 %           0
pos_rx_decoder.sv             124      117  94.4 %            7
pos_rx_lane.sv                173      169  97.7 %            0
pos_rx_monitor.sv              65       63  96.9 %            0
pos_scheduler.sv              931      920  98.8 %            5
pos_tx_start.sv                32       32  100.0 %           0
pos_writer.sv                 327      318  97.2 %           14
17 other units                955      955  100.0 %          49
total                        2717     2684  98.8 %           75
=========================  ======  =======  =========  ========

The 75 lines left out are the same kinds as below: 64 in functions called only for a localparam
and 11 simulation-only checks. ``pos_clocks``, ``pos_pkg``, ``pos_rx_path``, ``pos_stuffer`` and
``pos_tx_path`` have no coverage points.

Line coverage
=============

``make coverage`` builds the top-level testbench with ``--coverage-line`` (``POS_COVERAGE=1`` in
``tests/test_top.py``, under ``build/tb_top_coverage``), runs every CI scenario of
``test_scenario``, two at a time, each writing its own ``coverage.dat``, and then calls
``tools/coverage_report.py``. The tool merges the files with ``verilator_coverage --write``,
writes them as lcov records with ``--write-info`` and counts per file of ``rtl/``. A line counts
when it carries a coverage point, and it is covered when the merged count of its points, summed
over every instance of its module, is not zero. Annotated sources are left in
``build/coverage/annotated``. The target fails when a scenario fails, when a coverage file is
missing, on an unparsed record, or when the total is under 90 %.

The run took 6 min 44 s with the coverage model already built (the build takes about two
minutes). 61 scenarios passed and the three expected failures (``abort_closed_escaped``,
``abort_under_lead``, ``lead_60_pull``) ran to their end, so their lines count too.

The run gave this, as ``build/coverage/summary.txt`` lists it per file::

    total                          2611     2575   98.6%        75
    excluded 64 lines: function called only for a localparam, run at elaboration
    excluded 11 lines: simulation-only check (`ifndef SYNTHESIS)
    every line counted: 2586 of 2686, 96.3%
    verilator_coverage points: 3604/4113 over every source, testbench and models included

=========================  ======  =======  =========  ========
Unit                       Lines   Covered  Share      Excluded
=========================  ======  =======  =========  ========
camelback_pos_top.sv           11       11  100.0 %           0
pos_async_fifo.sv              45       45  100.0 %           0
pos_buffer.sv                  38       38  100.0 %           0
pos_classify.sv               223      223  100.0 %           2
pos_clocks.sv                               no points
pos_core.sv                    21       21  100.0 %           0
pos_counter_bank.sv            19       19  100.0 %           0
pos_crc_slots.sv               89       89  100.0 %          43
pos_egress_fifo.sv            107      107  100.0 %           0
pos_egress_line.sv             96       96  100.0 %           0
pos_expand.sv                  77       77  100.0 %           2
pos_packer.sv                  68       68  100.0 %           2
pos_pkg.sv                                  no points
pos_regs.sv                    63       63  100.0 %           0
pos_reset_sync.sv               4        4  100.0 %           0
pos_rx_decoder.sv             124      117  94.4 %            7
pos_rx_deskew.sv               98       98  100.0 %           0
pos_rx_lane.sv                173      169  97.7 %            0
pos_rx_monitor.sv              65       63  96.9 %            0
pos_rx_path.sv                              no points
pos_scheduler.sv              877      866  98.7 %            5
pos_scrambler.sv               13       13  100.0 %           0
pos_spi_target.sv              44       44  100.0 %           0
pos_stretch.sv                  8        8  100.0 %           0
pos_stuffer.sv                              no points
pos_sync2.sv                    7        7  100.0 %           0
pos_tx_lanes.sv                 6        6  100.0 %           0
pos_tx_path.sv                              no points
pos_tx_start.sv                32       32  100.0 %           0
pos_writer.sv                 303      291  96.0 %           14
**total**                   2,611    2,575  98.6 %           75
=========================  ======  =======  =========  ========

Two kinds of line are left out of the count, and the tool finds both in the source, so they
follow the RTL as it changes.

* 64 lines are the bodies of functions that are called only to compute a localparam: the
  CRC matrices of ``pos_crc_slots`` and the link CRC rows of ``pos_writer`` and
  ``pos_rx_decoder``. They run at elaboration and never in simulation, so they can never count.
* 11 lines are simulation-only checks inside ```ifndef SYNTHESIS`` in ``pos_classify``,
  ``pos_expand``, ``pos_packer`` and ``pos_scheduler``, whose ``$fatal`` lines run only on a
  failure.

``pos_clocks``, ``pos_pkg``, ``pos_rx_path``, ``pos_stuffer`` and ``pos_tx_path`` have no
coverage points. They hold only instances, continuous assignments and package functions, which
Verilator's line coverage does not instrument. Their logic is counted in the units they
instantiate.

The lines that no CI scenario reaches are these.

==========================  ==============================  ===============================================
Unit                        Lines                           What they do
==========================  ==============================  ===============================================
``pos_writer``              42                              wrap of the write pointer, an early return
                                                            (see below)
``pos_writer``              297 to 300, 330 to 332,         a SOF that closes an open frame with no payload
                            372, 373                        in the same link word, which a source that
                                                            follows the link framing never sends
``pos_writer``              340, 489                        zero fill and end mark spilling into the next
                                                            buffer word
``pos_scheduler``           55, 63, 82, 84, 314, 515        early returns of pointer, end and slot
                                                            functions (see below)
``pos_scheduler``           364                             a tail segment marked to be skipped
``pos_scheduler``           401, 402                        a frame end ahead of the stored length, which
                                                            counts a length error and which the writer
                                                            never stores
``pos_scheduler``           426, 487                        ``default`` of the segment mode cases
``pos_rx_decoder``          167 to 173                      a word marker out of phase, or a word that is
                                                            no training word, during training
``pos_rx_lane``             354, 391, 392                   restart of a lane's training when the tap
                                                            search reaches tap 127 or the slips find no
                                                            word
``pos_rx_lane``             399                             ``default`` of the training state case
``pos_rx_monitor``          111, 128                        the divided clock not back within the start
                                                            time, and ``default`` of the state case
==========================  ==============================  ===============================================

Seven of these lines are returns inside a branch of a function, which Verilator 5.046 never
counts, even when they run. In ``tests/test_coverage_report.py`` a pointer that wraps twice
still shows its wrap line as missed, and that test is kept as an expected failure. The wraps of
the buffer pointers are among these lines, so the figure cannot show whether a CI scenario wraps
the buffer, and that was not checked otherwise. The full-length runs store far more than the
buffer's 12,288 words.

The first coverage run, with the 63 scenarios of commit 52541ac, also missed the writer's close
of a frame with its SOF stored and no payload, which then goes out as its header, four octets of
zero fill and the abort (Abort on loss in the specification). The scenario
``pull_first_data_word`` was added for that rule. It pulls the clock in words 5, 6 and 7 of three
frames, and checks that one frame went out in the zero-fill form.

============  =========  ======================  ======================  ======================
Commit        Scenarios  ``pos_writer``          Counted lines           Every line
============  =========  ======================  ======================  ======================
52541ac       63         287 of 303, 94.7 %      2,571 of 2,611, 98.5 %  not reported
b688199       64         291 of 303, 96.0 %      2,575 of 2,611, 98.6 %  2,586 of 2,686, 96.3 %
============  =========  ======================  ======================  ======================

Netlist smoke test
==================

``make netlist`` runs ``tests/test_netlist.py`` with ``POS_NETLIST=1``. It calls ``make synth``,
writes ``build/full/camelback_pos_top.json`` out as Verilog with ``write_verilog -noattr``, and
builds the top-level testbench with ``-DNETLIST`` around that netlist in Verilator, with the models
of ``sim/ecp5`` and a copy of the installed ``cells_sim.v`` less its DP16KD black box, as the
four-state run does. It then runs the ``mixed`` scenario (24 frames of mixed length, every clock
off its nominal rate, lanes skewed) and checks the line with the same checks as the RTL
scenarios. As a check of the check, it compares the same line with the model's frames after one
octet of frame 5 was changed, which must fail.

::

    netlist netlist_mixed: PASS frames 24/24 whole, 0 aborted, 0 dropped, underruns 0, 223 us in 18 s
    netlist line against a wrong expected frame: line frame 5 at 147515518 ps: ok frame of 21 octets
    that matches no source frame, frame 5 is due
    2 passed in 392.71s (0:06:32)

The netlist has 27,504 LUT4, 21,308 flip-flops, 1,730 CCU2C, 272 TRELLIS_DPR16X4 and 116 DP16KD.
100 of the DP16KD are memories that synth_ecp5 infers and maps to the 36-bit pseudo dual-port
mode (the buffer and the link FIFO), which the model in ``sim/ecp5/ebr.v`` had not covered, so
that mode and the asynchronous reset mode were added to it, with three checks and three planted
faults in the model tests. synth_ecp5 also sets ``CLKAMUX`` and ``CLKBMUX`` to the plain clocks,
which the test removes because the model has no pin multiplexer parameters. It fails on any
other pin multiplexer setting.

The Verilator build of the netlist took 19 minutes at Verilator's default ``-Os`` with two jobs,
almost all of it in one C++ compile, and 6 min 8 s at ``-O1`` with three jobs, where the run
takes 18 s. The whole target took 6 min 33 s with the netlist already synthesized. It is not in
CI. With the synthesis that it needs first it would take about 10 minutes on one pytest worker,
and its effect on the 15 minutes of ``make ci`` was not measured.

Release 1.1
===========

``make coverage`` on a clean clone of commit d7d11ea, with the FCS-16 option, merged 126
scenario runs (123 passed, 3 expected failures) in 11 min 24 s and gave 2,841 of 2,875 counted
lines, 98.8 %, and 2,852 of 2,984 with every line counted, 95.6 %. The new CRC-16 unit
``pos_rx_fcs16`` has every one of its 85 counted lines run. The missed lines are in the decoder (7,
its link-error path on a full FIFO), the rx lanes (4), the clock monitor (4), the scheduler (11)
and the writer (8), the pointer wraps among them, which Verilator does not count (README, known
issues).

What was not checked
====================

* The netlist run is zero-delay, of the synthesized netlist before place and route, and carries
  one short scenario with no reset, pull or register write.
* Under ``NETLIST`` the testbench leaves out the ports-in-reset check, because it reads internal
  nets that the flattened netlist does not keep.
* The DP16KD 36-bit mode follows the connections that synth_ecp5 makes, read from its netlist,
  and not the vendor's memory guide, so an error in that mapping would not show.
* Line coverage says nothing of expression, toggle or state coverage, and nothing of the units
  without coverage points beyond what their instances show.
* The full-length runs (``make long``) were not part of the coverage run.
* The coverage build gives other abort times than the CI build in the three scenarios with runt
  pulses on a pulled clock (``pulled_clock`` 837 against 788 ns, ``dr5_pulls`` 667, 645 and 807
  against 664, 748 and 870 ns, ``pull_first_data_word`` 552 and 649 against 545 and 615 ns, on
  commits b688199 and dcceb6c). The other 61 scenarios give the same summaries. Every abort time
  stays under 1 µs in both builds. The cause was traced later to the testbench and not to event
  order: the plain build started the source's runt seed at 0 instead of its declared 1, so the two
  builds drew different runts and measured the abort from another last rx edge. Since commit a4117e6 both builds give the same figures (test plan,
  Line coverage).
