==============
Top test plan
==============

The top-level testbench drives ``camelback_pos_top`` only through its pins. A link source sends
frames on the 16 ingress lanes with a forwarded clock, a framer model captures the 16 egress lanes
with the egress clock, and an SPI host reads and writes the registers. The runner
(``tests/test_top.py``) makes the traffic with ``tools/linkgen.py``, the expected line frames with
the reference model (``build/model/posmodel frames``), runs one Verilator build of the testbench for
every scenario, de-stuffs the captured line with ``tools/destuff.py`` and compares frame by frame.


Testbench
=========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Behaviour
   * - ``tb/top/tb_clock.sv``
     - ``osc_clk`` (25 MHz) and ``ref_clk_p`` (150 MHz), each with its own offset (``+osc_ppm``,
       ``+ref_ppm``) and an optional triangular drift (``+NAME_drift_ppm`` peak,
       ``+NAME_drift_us`` period). Offset plus drift is held to 50 ppm for the oscillator and
       100 ppm for the link clocks.
   * - ``tb/top/tb_source.sv``
     - Reads a ``*.link`` file. Sends IDLE words from its own word counter and each frame's SOF to
       EOF words back to back, msb first, edge-aligned with the 300 MHz DDR forwarded clock
       (``+rx_ppm``, drift as above). Each lane is skewed by 0 to 1,666 ps (``+skew_max_ps``,
       ``+skew_seed``, ``+skew_step_ps``). While ``stop_p`` is high from the start, or after a
       pull, it sends IDLE. After ``stop_p`` rises it may send 4,096 more frame words
       (``+allowance_words``), finishing the frame it is in and starting a frame only if it fits,
       then IDLE until ``stop_p`` falls. Pulls of the forwarded clock
       (``+pullN=FRAME:WORD:BIT:NS:RUNTS`` or ``+pullN=atTIME:NS:RUNTS``) freeze clock and lanes,
       optionally with runt pulses of 200 to 700 ps, abandon the frame and restart the link. The
       clock can start late (``+rx_start_ns``). The log records the time of every SOF first bit,
       EOF end, cut, pull, corrupt word and ``stop_p`` change.
   * - ``tb/top/tb_framer.sv``
     - Samples every lane a quarter clock period after each edge of ``tx_clk_p``, finds each
       lane's octet boundary on 16 training octets in a row, deskews the lanes on the marker word
       and writes every word from training on to ``line.words`` and the time of its first bit to
       ``line.times``. Once aligned it follows the framer rules of the interface manual: a lane's
       boundary moves only after a gap in ``tx_clk_p``, and only whole training words count as
       training. Words are held 32 deep and dropped when a lane's boundary moves, so the
       misaligned words before retraining never reach the de-stuffer. It also counts unknown lane
       samples once training is seen. ``tests/test_framer.py`` runs it alone in Icarus
       (``tb/top/tb_framer_rules.sv``) on payload that copies every lane's filler octet 3 bits
       late, a word of training octets after a training word, and a clock stop with a 3-bit slip,
       and four faults planted in copies of it are each caught.
   * - ``tb/top/tb_spi.sv``
     - SPI host in mode 0 at 8 MHz (``+spi_mhz``) with 120 ns between transactions: reads, writes
       and a write cut short by ``spi_cs_n``.
   * - ``tb/top/tb_top.sv``
     - Power-on reset, ``ID`` read, settings (``+lead``, ``+stop_level``, ``+release_level``,
       ``+no_scramble``), wait for ``status`` to show both links up and ``stop_p`` low, then
       traffic. Events at a time after the start of traffic: ``+board_reset_at_ns``,
       ``+soft_reset_at_ns`` with ``+soft_reset=rx|core|tx``, ``+tx_retrain_at_ns``. After the line
       has sent 150 words of flags behind the last frame and ``FILL`` reads 0, it reads the
       counters in ``+end_counters``. ``+xcheck_us`` makes the four-state run instead.

After every reset event the testbench reads ``ID`` and ``LEAD`` in the first transaction after the
release: ``ID`` must read 0x504F5301 and ``LEAD`` its written value (44 after the board reset).
During a tx reset ``UNDERRUNS`` must read 0.


Checks
======

Every source frame is paired with the model's line frame, in order. A frame must appear whole and
bit-exact (the escaped octets between its flags), exactly once, after the frame before it. A frame
with a link CRC error must appear as the model's abort. A frame the de-stuffer reports with a bad
FCS or under 8 octets fails the scenario wherever it appears, and so does any line frame that
matches no source frame.

Around an event some frames may be lost or aborted. An aborted frame must then carry a true prefix
of its line frame, so that a damaged frame can never leave with a good FCS.

==================  ===========================================================================
Event               Frames that may be aborted or missing
==================  ===========================================================================
rx reset, pull,     frames that end less than 30 words before the reset, the last clock edge or
corrupt link word   the corrupt word, up to the first fall of ``stop_p`` after it. A corrupt EOF
                    signature or complement counts as a corrupt word at the end of the EOF.
core reset,         every frame that starts before the first fall of ``stop_p`` after the
board reset         release
tx reset            frames that start before 1 µs after the reset, at most 960 line octets of
                    them (the credit window, the packer ring and the words in flight), not
                    counting the head of the first one that reached the line before the cut
pulled frame        the frame the pull cut must be aborted or missing, never whole
EOF link error      the frame whose EOF word the decoder takes as a link error must be aborted
                    or missing, never whole
==================  ===========================================================================

The lanes may carry anything while the tx side is in reset, so an abort that overlaps a tx or
board reset may end in octets that belong to no frame. It counts as the due frame's abort when
it starts with that frame's header and is ignored otherwise.

A lost or aborted frame must not lie before a frame that had left the line before the event.
Frames that ``linkgen.py`` marks ``may-abort`` or ``may-drop`` (around a header check error or an
EOF link error) are taken as marked, except that the frame with the EOF link error is judged from
its link words as in the row above. A frame that fails its EOF check must show its whole payload
and the abort, or nothing.

Further checks, per scenario:

* Counters read at the end: ``UNDERRUNS`` at most the number the scenario causes,
  ``OVERFLOW_DROPS`` and ``LENGTH_ERRORS`` zero. Without events, ``FRAMES_SENT`` and
  ``ABORTS_SENT`` equal the good frames and the aborts on the line, and ``LINK_CRC_ERRORS`` and
  ``SEQUENCE_ERRORS`` the faults in the traffic.
* Latency: the first-octet latency (SOF first bit at the ingress pins to the word of the frame's
  first octet at the egress pins) of every frame whose SOF arrives after the line has sent the
  frame before it must be 2 µs or less.
* Abort time: after a pull, the abort that ends the cut frame must be on the line within 1 µs of
  the last edge of the forwarded clock.
* Full line: when a frame's EOF reached the ingress pins 2 µs or more before the previous frame
  ended on the line, the two frames must share one flag. Both must be whole, and a pair is not
  judged when an event (a reset, a register write, a retrain request or a pull) lies between the
  first frame's SOF and the end of the second on the line. The scenario fails if no pair is judged.
* Split escape: the core reset must end a frame whose words end in 0x7D with a single 0x7E after
  such a word.
* EOF link error (``eof_loss``): every frame whose EOF word has a wrong signature or complement
  must reach the line within 1 µs of the end of that word at the pins, as its own first octets
  followed by 0x7D 0x7E, with only flags behind it up to the next frame. The decoder passed its SOF
  and DATA words before the error, so the frame is stored whole, from octet 0 behind the pad of the
  frame ahead on an idle line, and a frame not yet started goes out as its first buffer word. The
  abort must therefore follow the header and the first 12 payload octets, or all of them in a
  shorter frame, and zero fill in their place fails. ``ABORTS_SENT`` must count every such frame
  and ``LINK_LOSSES`` every such error, which must be the only losses of the run.
* Shared end word (``shared_end_backlogs``, with ``+frame_starts``): a backlog is the frames sent
  back to back at the pins up to a 4-octet frame. It must arrive during a run of training words on
  the line that follows a ``TX_RETRAIN`` or a loss of the tx PLL lock, and its last frame must be
  stored from octet 1 to 7 of the buffer word in which the frame before it ends. On the line the
  frame before last must follow the frame ahead of it, and the last frame must follow it, with one
  shared flag. The full-line check fails any idle octet between these frames as well, and this
  check adds the layout and the training of the case and gives the idle octets of each backlog.
* Retraining: after every reset, pull and corrupt link word, ``stop_p`` must fall again and at
  least three frames sent after that must appear whole. The run ends only once ``stop_p`` is low
  and ``status[0]`` shows the link trained.
* Spend after stop: in the run after stop, one stop episode must see at least 3,501 words
  (4,096 less a jumbo frame) of frames started while ``stop_p`` was high.
* Rx soft reset (``rx_soft_reset_gearing``, every run with ``+soft_reset=rx``): while
  ``SOFT_RESET.RX`` is set, STOP and the divider reset stay low and the rx reset stays on. After
  the bit clears, STOP must rise, the divider reset must pulse inside it and STOP must fall, in that
  order and with the rx reset on, before the rx reset is released.
* Early pad premise (``early_pad_premise``, every run): the scheduler fetches at most 22 words
  ahead of its read pointer, every fetched word reaches the parse stage that judges a frame closed
  at least 13 cycles after its fetch, and the closed count that the scheduler compares there changes
  at most 6 cycles after the writer decides to pad. These are the figures from which the
  specification (Buffer writer) derives the writer's 32-word reach. A run in which no word is
  parsed fails the check. Some runs make no pad (``dr10_lead_floor`` and
  ``tx_reset_lengths_backlog`` among them), and their result line gives 0 pads and no pad delay.
* Layout (``shared_word``, ``escape_offsets``): the buffer layout that a DR-51 scenario is built
  for must occur, from the frame starts that the testbench reads off the buffer marks: at least one
  group in two (``b2b_fcs16_shared_word``) or one pair in five (the pair scenarios) with its short
  frame whole in the buffer word that holds the end before it and the start after it, or at least
  30 frames stored from each named octet.
* Tx reset phases (``tx_reset_phases``): the tx resets of the scenario must meet the phases of
  ``core_clk`` that it names, as logged at every rise of the tx reset, and the stored frames must
  leave after each training.
* Illegal state (``tx_state_recovered``): after the forced zero state the scheduler must pass
  through S_DRAIN, S_CLEAR, S_READY and S_RUN in that order.
* FIFO stops (every run): the link FIFO and the egress FIFO stop the simulation when a side leaves
  its stop before the other side has stopped since that stop began (specification, Resets). The
  assertion lies in the RTL, outside synthesis, and ``test_unit_fifo_reset.py`` shows it firing on
  a one-domain reset shorter than a period of the other clock.

A scenario fails when the simulation does not finish, a tool or file is missing, or any log line
cannot be parsed. ``test_checks_catch_planted_faults`` runs the same checks on line streams made
by the model, without the design, and shows each of them failing on a planted fault: a lost, a
duplicated, a reordered, an aborted frame, a changed payload with a good FCS, a flipped bit, an
underrun count and a 2.1 µs latency.


Scenarios
=========

Unless noted, the rx clock is 40 ppm fast, the reference 60 ppm slow, the oscillator 25 ppm fast
and the lanes skewed by 0 to 1,665 ps in steps of 333 ps (a coarse step keeps the number of edge
times per bit, and so the run time, down). In the scenarios with an event the source uses 256 of
its 4,096 words after stop, so that most frames behind the event wait for the link to retrain.

The state is that of the run recorded under Results. An expected failure is marked
``xfail(strict=True)`` in the runner with the reason below, so that a scenario that starts to
pass shows as an unexpected pass.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - mixed
     - 24 frames of mixed length with 0 to 6 IDLE words between them
     - frames bit-exact, no loss or underrun
     - passing
   * - shortest_b2b
     - 600 back-to-back 4-octet payloads, so words carry two frame ends
     - DR-9, DR-13
     - passing
   * - all_escape
     - 14 frames of mixed length whose payload is only 0x7E and 0x7D
     - DR-13
     - passing, no idle octet in 8 backlogged pairs
   * - jumbo_cut_through
     - 4 back-to-back 9,216-octet frames
     - DR-1
     - passing
   * - backlog
     - 2 all-escape jumbo frames, then 30 mixed and 200 shortest frames queued behind them
     - DR-1, DR-14
     - passing
   * - backlog_last_frame
     - three times 4 all-escape jumbo frames, then one all-escape frame of 321, 340 or 360 octets
       and 4,000 IDLE words, so that each short frame is the last of a backlog and under the lead
     - DR-1
     - passing on commit 75be04e, no idle octet in 9 backlogged pairs. The same traffic on the RTL
       of commit 3e7c326, run outside the test suite, left 12, 10 and 11 idle octets ahead of the
       three short frames.
   * - backlog_shared_end_word
     - a 100-octet frame, then 24 slots of 40 µs. Each slot starts with a ``TX_RETRAIN`` write on an
       idle line (even slots) or a 2 µs loss of the tx PLL lock from 3 µs in (odd slots), and 8 µs
       into it, inside the 1,024 training words, the source sends 12 to 24 frames of 40 to 600
       octets back to back, some with dense escapes, then a frame of 150 to 670 octets whose last
       stored octet falls at octet 0 to 6 of its buffer word, and a 4-octet frame, whose 8 stored
       octets follow it whole in that word. The clocks drift as in ``dr4_idle_line``; full line,
       ``shared_end_backlogs``
     - flag sharing in a backlog
     - passing in the coverage run of commit 1563041, 0 idle octets in every backlog, 0 gaps in
       446 pairs. Fails on the RTL of commit 7cfdd01: 1 to 14 idle octets ahead of the frame before last in 14
       of the 24 backlogs (7 after ``TX_RETRAIN``, 7 after a lock loss) and none ahead of the last
       frame. That frame is under the lead and starts only once its last word has been parsed, and
       the writer pads the word only when fewer than 32 unread words lie ahead of the first word of
       the last frame stored, which is that same word. 74 s of wall time for 1.15 ms
   * - dr14_isolated_then_backlog
     - 100 isolated 20-octet frames, then an all-escape jumbo frame and 300 shortest frames
     - DR-14
     - passing
   * - dr2_sequence_wrap
     - 500 shortest frames from sequence number 65,300 across the wrap, frame 300 sent with a
       skipped number and dropped
     - DR-2
     - passing
   * - dr3_pattern_13
     - an all-escape jumbo frame, then 500 13-octet frames each followed by one IDLE word
     - DR-3
     - passing
   * - dr4_idle_line
     - 15 frames of 40, 1,500, 9,216 and mixed octets, each on an idle line, with all three
       clocks drifting over their full range; latency
     - DR-4, 2 µs latency
     - passing, worst first-octet latency 1,080 ns
   * - dr10_lead_floor
     - ``LEAD`` written 10 (read back 36), 4 back-to-back jumbo frames, rx clock 100 ppm slow,
       reference 100 ppm fast
     - DR-10
     - passing
   * - link_crc_error
     - mixed frames, a 2,000-octet frame with a wrong first CHECK word and a 700-octet frame with a
       wrong EOF link CRC
     - link error gives an abort
     - passing
   * - decoder_loss
     - mixed frames, one SOF with a bad header check, retraining without the host
     - DR-6
     - passing
   * - decoder_loss_core_ppm
     - decoder_loss with the core oscillator at -10 ppm, where a short frame's third word once came
       too late for the egress line's start rule
     - DR-4, DR-6
     - passing
   * - b2b_36_octets
     - 2,700 back-to-back 36-octet payloads on a line without backlog, then 20 mixed frames
     - DR-4, DR-51
     - passing, no underrun. 84 underruns before the packer and scheduler fixes
   * - b2b_length_sweep
     - 200 back-to-back payloads of each length from 20 to 40 octets, then 20 mixed frames
     - DR-4, DR-51
     - passing, no underrun. 236 underruns before the fixes, in every length from 20 to 32 octets
       except 28, and at 39 and 40 octets
   * - b2b_escape_sweep
     - 60 back-to-back all-escape payloads of each length from 4 to 48 octets
     - DR-51
     - passing, no underrun. 3 underruns in 2,700 frames before the fill rule (commit 66134a2),
       where an escaped last unit left two complete words ahead of the partial last word
   * - b2b_fcs16_shared_word
     - FCS-16, ``LEAD`` 44, 150 groups on an idle line: a 44-octet frame stored from octet 0, then a
       4-octet and a 5-octet frame one IDLE word apart that share its fourth buffer word;
       ``shared_word`` checks the layout
     - DR-51
     - passing, no underrun; passed before the fill rule as well
   * - b2b_fcs16_escaped_fcs
     - 3,000 back-to-back FCS-16 frames of 10 to 16 unescaped octets whose FCS-16 holds 0x7E or 0x7D
     - DR-51
     - passing, no underrun; passed before the fill rule as well
   * - b2b_fcs16_shared_word_pairs
     - 96 back-to-back unescaped FCS-16 pairs of each length 25, 28, 29, 30 and 40 octets with a 4- or
       5-octet frame, so that the short frame lies whole in the buffer word that holds the end
       before it and the start after it; ``shared_word`` checks the layout
     - DR-51
     - passing, no underrun. 20 underruns in 960 frames before the fill rule (commit 66134a2)
   * - b2b_shared_word_pairs
     - the stored layout of ``b2b_fcs16_shared_word_pairs`` with FCS-32, every frame 2 octets longer
     - DR-51
     - passing, no underrun. 11 underruns in 960 frames before the fill rule
   * - b2b_escape_13_octets
     - 600 back-to-back all-escape 13-octet frames, 37 or 38 stored from each octet of a buffer word;
       ``escape_offsets`` checks the layout
     - DR-51
     - passing, no underrun. 30 underruns in 600 frames before the fill rule
   * - b2b_fcs16_escape_12_13_octets
     - 170 groups of back-to-back FCS-16 all-escape frames, two of 13 octets stored from octets 8
       and 11 and five of 12 octets; ``escape_offsets``
     - DR-51
     - passing, no underrun. 85 underruns in 1,194 frames before the fill rule
   * - idle_error
     - mixed frames, one corrupt IDLE word from ``tests/cases/top/idle_error.link``, retraining
       without the host, then mixed frames
     - DR-6
     - passing
   * - eof_loss_short_frames
     - 13 frames of 4 to 16 octets (a SOF, one DATA word and the EOF), one of each length, each on
       an idle line with the buffer empty behind three 100-octet frames and 300 to 312 IDLE words.
       One bit of the EOF signature is wrong, or in every second frame one bit of its complement
       (``linkgen.py --bad-eof-signature``, ``--bad-eof-complement`` and ``--eof-bit``). The clocks
       drift as in ``dr4_idle_line``, and the source sends no frame while stop is asserted
       (``+allowance_words=0``), so the three frames behind each error wait for the retraining;
       ``eof_loss``
     - 1 µs abort on a link error, retraining
     - passing in the coverage run of commit 1563041, 13 of 13 aborted 680 to 693 ns after the EOF
       word, 4 to 12 octets after the header. Fails on the RTL of commit 7cfdd01: 10 of the 13
       frames are missing from the line and the
       other three go out as their header, 4 octets of zero fill and the abort, with ``ABORTS_SENT``
       3 and ``LINK_LOSSES`` 13. The core takes the cleared ``trained`` before the SOF and DATA
       entries have crossed the link FIFO, and the writer takes them as LOSS entries. The retraining
       and the frames behind it pass. 109 s of wall time for 2.1 ms
   * - rx_reset
     - 40 mixed frames, rx soft reset 4 µs into traffic, SPI access after it; every counter read
       at the end against the traffic, so ``LINK_LOSSES`` must stay 0 and ``ABORTS_SENT`` must count
       the frame cut by the reset
     - DR-5, resets
     - passing
   * - rx_reset_gearing
     - two unescaped jumbo frames and 20 mixed frames, ``SOFT_RESET.RX`` written 4 µs into
       traffic so that it cuts the second jumbo frame; STATUS read in the first ``reg_clk`` cycle
       after the rx reset is released; the gearing restart check, every counter at the end
     - DR-5, resets, gearing start
     - passing on commit 41e843d: the cut frame aborted, 21 of 22 frames whole, the rx reset
       released 1.04 µs after the bit cleared, the STATUS access 2 ns later, ``LINK_LOSSES`` 0
   * - core_reset
     - an all-escape jumbo frame with protocol 0x7E21 on an idle line (every word ends in 0x7D),
       core soft reset while it is on the line, then 12 mixed frames; one underrun allowed
     - DR-5, DR-8, resets
     - passing
   * - tx_reset
     - 20 mixed frames, 2 jumbo and 300 shortest frames, tx soft reset 3 µs into traffic;
       frames queued during training, then a backlog at full line rate
     - DR-11, DR-15, resets
     - passing
   * - tx_reset_phase_soft
     - ``SOFT_RESET.TX`` written 10 times in a backlog, 40,020 ns apart, so that the writes meet the
       five phases of the register clock against ``core_clk``; ``tx_resume``, ``tx_reset_phases``
     - DR-15, DR-19, DR-52
     - passing: the stored frames leave after each training and C is 0 at every quiet point
   * - tx_reset_phase_lock
     - the tx PLL lock lost 12 times for 4 µs in a backlog, each loss 1 ns later in the ``core_clk``
       period; ``tx_resume``, ``tx_reset_phases``
     - DR-15, DR-19, DR-52
     - passing, as above. The lock net alone is forced, so the tx clock keeps running
   * - tx_reset_illegal_state
     - a tx reset in a backlog, with the scheduler's ``tx_state`` and ``tx_ready_for_fifo`` forced
       to zero on the first edge that sees the stop (Verilator only); ``tx_state_recovered``
     - DR-52
     - passing since commit bdd3b39. On commit 66134a2 ``tx_state`` stayed zero for good and 16 of
       26 frames never left the buffer
   * - board_reset
     - 30 mixed frames, ``reset_n`` low for 1 µs, 9 µs into traffic, SPI access 100 ns after it
     - resets
     - passing
   * - pulled_clock
     - two 3,000-octet frames on an idle line, the clock pulled for 4 µs in word 120 of the second,
       with 3 runt pulses, then 10 mixed frames after retraining; abort time
     - DR-5, DR-6, 1 µs abort
     - passing, abort on the line 788 ns after the last rx edge, 508 ns at commit 1ed7bd5, 557 ns
       at commit 16b0643 with the runts the scenario was written with (Line coverage)
   * - dr5_pulls
     - twelve 600-octet frames with 300 IDLE words between them, and one pull of 3 µs with 2 or 3
       runt pulses each between frames, at the SOF, in DATA word 10, at the CHECK word and at the
       EOF; abort time
     - DR-5, DR-6, 1 µs abort
     - passing: the SOF pull drops its frame, and the DATA, CHECK and EOF pulls put their aborts
       on the line 664, 748 and 870 ns after the last rx edge, 464, 388 and 430 ns at commit
       1ed7bd5, 467, 285 and 367 ns at commit 16b0643 with the runts the scenario was written with
   * - pull_first_data_word
     - ten 600-octet frames with 300 IDLE words between them, then 10 mixed frames, and pulls of
       3 µs with 2 runt pulses in words 5, 6 and 7 of three frames, which the ingress pipeline
       holds with the frame's SOF or the SOF and its first DATA word; at least one frame must go out
       as its header, 4 octets of zero fill and the abort; abort time
     - DR-5, Abort on loss
     - passing on commit dcceb6c: the word 5 pull drops its frame, the word 6 pull sends header and
       zero fill, and the aborts are on the line 545 and 615 ns after the last rx edge, 552 and 555 ns
       on commit 16b0643
   * - late_rx_clock
     - forwarded clock starting 30 µs after power-on
     - DR-6
     - passing

``POS_LONG=1`` adds full-length runs that are not part of CI. Their states are from the run on
commit 3b77dc5 in the full-length rates record, which still had the lead of 28 words. They have not
been run at the lead of 44 words.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - long_backlog
     - 12 all-escape jumbo frames, then 20,000 shortest, 40 jumbo and 200 all-escape frames
     - DR-1
     - passing: 20,252 frames whole, no idle octet in 3,274 backlogged pairs
   * - long_after_stop
     - ``linkgen.py --after-stop`` all-escape traffic, so the source spends its 64 KiB after stop
     - 64 KiB after stop
     - passing
   * - long_dr5_pulls
     - pulls with runts at SOF, DATA, CHECK, last DATA, EOF and between frames, the last one 50 µs
     - DR-5, DR-6
     - passing, at commit 032e120 (RTL of commit 368f9bf) with aborts 285 to 543 ns after the
       last rx edge, and at commit aac7743 with 232 to 574 ns (Results)

The four-state run (``test_four_state_after_reset``, marked ``four_state``) builds the testbench
in Icarus Verilog with the installed ``cells_sim.v`` and runs 12 µs after reset. No change of
``stop_p``, ``status`` or ``spi_miso`` may be unknown from 1 µs after ``reset_n`` rises, and no
lane sample may be unknown once training words are seen. State: passing. The three outputs carry
initial values equal to their reset values, which the device loads at configuration, so they are
known while the PLLs lock.


Overflow, lane limits and full-length rates
===========================================

These scenarios drive the link past what the source is allowed to do or at the edges of the lane
timing, and run each kind of traffic at full length. They use these testbench settings.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Effect
   * - ``+skew_fixed_ps=N``, ``+skew_fixed_mask=M``
     - lanes in the hex mask M are skewed by N ps (at most 1,666) and the others by 0, in place of
       the random draw
   * - ``+skew_drift_ps=A``, ``+skew_drift_us=P``, ``+skew_drift_mask=M``
     - from the start of traffic the lanes in M are skewed further by a triangle from 0 to A ps
       and back, of period P µs, in steps of ``+skew_drift_step_ps`` (10). The source refuses a
       drift faster than 100 ppm (``2A/P``) or a lane's skew above 1,666 ps.
   * - ``+lane_fault=K``, ``+lane_fault_mode=stuck0|stuck1|noise``, ``+lane_fault_at_ns=T``,
       ``+lane_fault_ns=D``
     - lane K is held at 0 or 1, or carries a random bit every bit time, for D ns from the first
       IDLE word at or after T ns into traffic (``+lane_fault_power_on``: T ns after time 0,
       ``+lane_fault_in_frame``: the first word of any kind). The source log gets
       ``lane K MODE START END POWER_ON``.
   * - ``+poll_us=N``, ``+poll_counters=M``
     - ``tb_top`` reads ``STATUS``, ``FILL`` and the counters in the hex mask (bit 0 is
       ``FRAMES_STORED``) every N µs in traffic and writes ``poll TIME NAME VALUE`` lines. It
       stops before the end read. The scenarios that poll have no SPI events.
   * - ``+allowance_words=N``
     - the source spends N words after stop instead of 4,096; above 4,096 it breaks its allowance

Checks added for these scenarios:

* Overflow. Frames that start once the source has spent 4,096 words since stop rose may be lost,
  and every other frame must be whole. In each run of lost frames the first must end with an
  abort carrying a true prefix or be dropped, and the rest must be dropped whole. No frame that
  starts more than 2 µs after stop falls (the fill below the release threshold) may be in the run,
  and the frame after the run must not start more than 2 µs before that fall. ``OVERFLOW_DROPS``
  must equal the frames lost, and ``FRAMES_SENT``, ``ABORTS_SENT`` and ``SEQUENCE_ERRORS`` must
  match the line. ``STATUS.OVERFLOW`` must be read as set during a run, from its first frame until
  stop falls, never outside one, and only with ``STATUS.STOP`` (``test_overflow_status``).
* Dead lane. ``STATUS.RX_CLOCK`` stays set. Reads more than 2 µs after the lane fails and before
  it returns show ``LINK_TRAINED`` clear and ``STOP`` set, and so do the ``status`` pins when it
  returns. ``status[0]`` must rise again, without the host, within 600 µs of the lane's return
  (a failed attempt is given up after 65,536 ``rx_clk`` cycles, 437 µs, and training takes
  about 133 µs). After a lane fails on a trained link ``LINK_LOSSES`` is at least 1. The fault
  counts as a corrupt link word for the frames around it, so the retraining checks apply. Between
  the fault and the fall of stop after it, an abort may carry damaged octets ahead of its end
  when it starts with the due frame's header, because the writer stores DATA octets before the
  CHECK or EOF word that finds the damage. A frame with an FCS, good or bad, must still match.
* ``LINK_LOSSES`` read at the end must equal the scenario's figure where one is given.

``test_limit_checks_catch_planted_faults`` shows each of these checks failing on made-up frame
outcomes, reads and pin changes. The states below are from the run of commit 6182a7e under
Results, in which each of the seven scenarios took 5 to 39 s. ``test_overflow_status`` passes
since commit b07dcfb, which makes ``STATUS.OVERFLOW`` follow the writer's drop state. Before it the
bit was read clear in every read, also while ``OVERFLOW_DROPS`` rose.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - overflow
     - 50 all-escape jumbo frames and 12 mixed frames; the source spends 14,000 words after stop
       instead of 4,096; ``STATUS``, ``FILL`` and ``OVERFLOW_DROPS`` read every 10 µs
     - overflow policy
     - passing: 51 of 62 frames whole, one aborted and 10 dropped in one run,
       ``OVERFLOW_DROPS`` 11, ``FILL`` read up to 12,184, ``STATUS.OVERFLOW`` set in 7 of 25
       reads
   * - overflow_repeated
     - 130 all-escape jumbo frames and 12 mixed frames from a source that ignores stop
     - overflow policy, restart
     - passing: 85 of 142 frames whole, 2 aborted and 55 dropped in two runs, each run
       starting with an abort, ``OVERFLOW_DROPS`` 57, ``STATUS.OVERFLOW`` set in 14 of 41 reads
   * - skew_one_bit
     - odd lanes 1,666 ps behind the even lanes, 24 mixed and 200 shortest frames
     - one bit of skew
     - passing, ``LINK_LOSSES`` 0
   * - skew_drift
     - lanes 0 to 3 and 8 to 11 at 1,266 ps drift to 1,666 ps and back every 8 µs (100 ppm),
       so the skew across the link moves between 1,266 and 1,666 ps; 40 mixed and 300 shortest
       frames, rx clock 100 ppm slow
     - skew drift within the eye
     - passing, ``LINK_LOSSES`` 0
   * - lane_stuck
     - lane 5 held at 0 for 300 µs from 20 µs into 60 mixed frames
     - dead lane in traffic
     - passing: ``STATUS`` 0x1D (clock present, link down, stop) while the lane is dead,
       ``LINK_LOSSES`` 1, link trained 81 µs after the lane returned
   * - lane_stuck_in_frame
     - lane 9 held at 1 for 100 µs from inside the third of 12 jumbo frames, then 20 mixed frames
     - dead lane inside a frame
     - passing: the third frame aborted after 5,377 of its 9,700 line octets, damaged from
       octet 5,061, every other frame whole, ``LINK_LOSSES`` 1, link trained 35 µs after the lane
       returned
   * - lane_noise_power_on
     - lane 11 carries noise for 400 µs from power-on, then 20 mixed frames
     - dead lane in training
     - passing: link trained 177 µs after the lane returned, ``LINK_LOSSES`` 0

Full-length rates run with ``make long`` (``POS_LONG=1``, two simulations side by side) and are
recorded in ``runs/full_length_rates.rst``. Each kind of traffic is a backlog, kept up by an
all-escape jumbo frame every few frames (``linkgen.py --backlog-every``) where the kind alone
would let the line catch up, followed by frames on an idle line for the first-octet latency.
Every frame must be whole and bit-exact, no underrun may be counted, and the line must carry no
idle octet between two frames while the second is in the buffer (the full line check).

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - long_all_escape
     - 6,000 mixed all-escape frames, then 40 with 1,500 IDLE words after each
     - DR-1, DR-13
     - passing, no idle octet in 6,009 backlogged pairs, worst first-octet latency 1,130 ns
   * - long_shortest
     - 70,000 shortest frames with an all-escape jumbo frame ahead of every 250, across a wrap
       of the sequence number, then 40 with 300 IDLE words after each
     - DR-1, DR-2, DR-9
     - passing, no idle octet in 70,212 backlogged pairs
   * - long_jumbo
     - 1,200 jumbo frames with an all-escape jumbo frame ahead of every 20, then 10 with 1,200
       IDLE words after each
     - DR-1, DR-12
     - passing, no idle octet in 1,255 backlogged pairs
   * - long_mixed
     - 12,000 mixed frames with an all-escape jumbo frame ahead of every 40, then 100 with 1,200
       IDLE words after each
     - DR-1, DR-3
     - passing, no idle octet in 12,300 backlogged pairs, worst first-octet latency 1,085 ns

``long_backlog`` and ``long_after_stop`` also report the worst first-octet latency, taken on
their first frame. The states are from the run on commit 75be04e, at the lead of 44 words.
Before the writer's pad change ``long_all_escape`` was an expected failure, with the line idle for
12 octets between frames 6009 and 6010.

Not covered here:

* Skew drifting over a whole bit. ``skew_drift`` run with ``POS_TB_PLUSARGS="+skew_fixed_ps=0
  +skew_drift_ps=1666 +skew_drift_us=33.4 +poll_counters=80"`` (lanes drifting from 0 to
  1,666 ps and back every 33.4 µs, 100 ppm) lost the link 3 times in 340 µs of traffic, each 1 to
  3 µs after training had ended, and ``LINK_LOSSES`` read 3. Only 54 of 340 frames arrived, the
  rest being sent into the lost link as the source spent its allowance after stop. The one abort
  on the line carried damaged octets and no frame left with an FCS over damage. The specification
  gives no limit on skew drift after training, so this trial is not a scenario.


Credit loop, read path and fill rule
====================================

These scenarios take the findings DR-17 to DR-23 of the design review table, which come from a
review of the specification and the requirements after the credit loop, the buffer read path and
the fill rule changed. They use the checks above and one more. In a scenario with
``tx_resume``, at least one frame whose SOF came before the release of the tx reset must reach the
line after it, and the last such frame must have ended on the line within 50 µs of the release.

Frames with no escapes are made with ``linkgen.py --escape-share 0 --protocol 0021``. The lead
scenarios run the rx clock 100 ppm slow, the reference 100 ppm fast and the oscillator 50 ppm
slow. A pull here has no runt pulses, so its abort time counts from the last regular rx edge.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - lead_default_plain_jumbo
     - two unescaped jumbo frames, each on an idle line, at the default ``LEAD`` of 44 words
     - DR-17
     - passing, no underrun, worst first-octet latency 1,072 ns
   * - lead_floor_plain_4000
     - three unescaped 4,000-octet frames, each on an idle line, ``LEAD`` written 10 and taken as
       the floor of 36 words
     - DR-17, DR-27
     - passing, no underrun, worst first-octet latency 965 ns
   * - abort_closed_escaped
     - a 432-octet all-escape frame on an idle line, the clock pulled for 4 µs at the first bit of
       its EOF word, then 10 mixed frames after retraining; abort time
     - DR-18
     - passing at commit 1ed7bd5: abort on the line 522 ns after the last rx edge. An expected
       failure before the abort at once, with 340 octets stored, 677 line octets ahead of the
       abort and 1,256 ns
   * - abort_closed_plain
     - the same with an unescaped payload
     - DR-18
     - passing: abort on the line 976 ns after the last rx edge, 522 ns at commit 1ed7bd5
   * - abort_under_lead
     - an unescaped jumbo frame on an idle line at the default ``LEAD``, the clock pulled for 4 µs
       at bit 3 of its link word 50, a few words before the lead is stored, so that the frame is
       closed under the lead; then 10 mixed frames after retraining; abort time
     - DR-18, DR-21
     - passing at commit 1ed7bd5: abort on the line 544 ns after the last rx edge, 1,104 ns and an
       expected failure before the abort at once
   * - tx_reset_instant_00 to tx_reset_instant_15
     - two all-escape jumbo frames, then 24 frames of 1,500 octets queued behind them; a tx reset
       36 µs into traffic plus 78 ns times the scenario's number, so that the 16 resets span
       1.17 µs of the 1.3 µs issue of one 1,500-octet frame; ``tx_resume``
     - DR-19
     - passing: the frame on the line is cut, and in 7 of the 16 the frame behind it is lost too.
       The 15 or 16 waiting frames end on the line 34.9 to 36.6 µs after the release
   * - tx_reset_lengths_backlog
     - 150 frames of 156 octets, 200 of 36, 60 of 300 and 12 of 1,500, all unescaped, sent while
       the tx side is held in reset for 118 µs; full line
     - DR-20, DR-23
     - passing: no idle octet in 383 backlogged pairs; at commit a87b3fc 7.27, 26.6, 3.88 and
       0.80 frames per µs
   * - lead_60_pull
     - ``LEAD`` 60, an unescaped jumbo frame on an idle line, the clock pulled for 4 µs in its word
       300, then 10 mixed frames after retraining; abort time
     - DR-21
     - passing at commit 1ed7bd5: abort on the line 838 ns after the last rx edge with the credit
       window full, 1,091 ns and an expected failure before the abort at once
   * - cut_behind_frame
     - an all-escape jumbo frame, then a 3,000-octet unescaped frame 200 IDLE words later, the
       clock pulled for 4 µs in its word 120 while the jumbo frame is still on the line, then 10
       mixed frames after retraining
     - DR-18, DR-31
     - passing at commit 1ed7bd5: the jumbo frame whole, the cut frame as 12 octets and the abort
       behind it. At commit 76a4d34 also with the ``cut_behind`` check: closed 206 ns after the
       last rx edge, abort 13 ns after the jumbo frame
   * - cut_behind_720_lead44, cut_behind_696_lead44, cut_behind_1000_lead60
     - an unescaped frame of 720 octets (started on the default lead), 696 octets (closed under
       it) or 1,000 octets at ``LEAD`` 60 (started on the lead), a 1,000-octet frame back to back
       behind it, the clock pulled for 4 µs at bit 3 of the second frame's link word 6, so that its
       SOF is the last word stored, then 10 mixed frames; ``cut_behind``
     - DR-31
     - passing at commit 76a4d34: closed 219, 199 and 212 ns after the last rx edge, abort 957,
       1,104 and 1,171 ns after it and 13 ns after the frame ahead
   * - cut_shared_first_word
     - the same with a 600-octet frame ahead at the default lead, so that the cut frame's header
       is at octets 12 to 15 of the frame ahead's last word; ``cut_abort``, ``cut_behind`` and
       ``shared_first_word``
     - DR-33
     - passing at commit 76a4d34: the cut frame as its 4 header octets and the abort, closed
       201 ns and aborted 1,024 ns after the last rx edge
   * - pull_stale_lap_lead44, pull_stale_lap_lead80
     - a jumbo frame, then a second one 300 IDLE words later at the default ``LEAD`` or 80, the
       clock pulled at bit 3 of its link word 517 with one runt pulse, at which the testbench
       moves the link FIFO's write pointer a lap ahead (``pull_lap``); then 10 mixed frames;
       abort time, ``cut_abort`` and ``stale_lap``
     - DR-30
     - passing at commit 76a4d34 at 590 and 737 ns after the runt edge. Expected failures at
       commit 4218c67, before the writer's fix: no cut passed, 697 and 1,204 ns
   * - tx_reset_escape_short
     - 300 all-escape 40-octet frames and 12 mixed all-escape frames, sent while the tx side is
       held in reset for 58 µs; full line
     - DR-23
     - passing: no idle octet in 221 backlogged pairs

The tx reset scenarios cannot place a reset on a chosen core cycle. The reset is written over SPI
and its bit takes effect on a ``reg_clk`` edge, so the 16 instants, 78 ns apart, each fall on a
different edge and core cycle but not on every core cycle of the frame's issue. The testbench does
not report the packer residual at the reset, so which residual lengths the 16 instants met is not
known. On the RTL of commit a37c9a4 the
same 16 scenarios failed, each losing every frame behind the reset, which shows that they catch the
drain fault.

Frames longer than the credit window make the reach check of the tx reset count part of a frame
that was already on the line. The check now subtracts the head of the first lost or cut frame that
reached the line as it was due. ``test_tx_reset_reach_check`` passes a cut after 949 of 1,590 line
octets followed by one lost frame, and fails a cut after 300 octets and a cut followed by two lost
frames. Before that change 7 of the 16 instant scenarios failed the check with 1,590 octets.

The states above are from the run of commit 6182a7e under Results, in which each of these
scenarios took 7 to 11 s. At commit a87b3fc, with the lead of 28 words, both lead scenarios
underran: the jumbo frames were aborted after 7,168 and 7,680 of their 9,224 line octets, and the
4,000-octet frames at the floor of 20 words after 3,072 to 3,584 of 4,008. They pass since the lead
was raised to a default of 44 and a floor of 36 words (commit d74d4dc). On the RTL of commit
a37c9a4 the ``tx_resume`` check failed in all 16 instant scenarios, with no frame sent after the
release.

The cases that this section left without a run, the assertion of DR-23 among them, are run under
Review rows and credit checks.

The cut checks added with DR-30 to DR-33 read the writer's ``cut`` pulses, which the testbench
logs with their frame number and time (``cut`` lines of ``result.txt``), and the lap jump
(``lap``). The ``cut_behind`` check asks that the frame ahead of the cut frame arrive whole, the
cut frame end with an abort, exactly one close be logged within 1 µs of the last rx edge, and the
abort reach the line within 100 ns of the end of the frame ahead. ``shared_first_word`` asks that
the cut frame carry only its 4 header octets before the abort, and ``stale_lap`` that a cut follow
the lap jump. ``test_cut_behind_checks_catch_planted_faults`` fails each of them on a made-up run
that breaks it: a frame ahead that is cut or a cut frame that is whole, a close after 1 µs, none or
two closes, an abort 400 ns after the frame ahead, no pull, fill octets or a wrong protocol octet
before the abort, and a cut before the lap jump or no jump.


Review rows and credit checks
=============================

The testbench watches the scheduler's line credit C (768 less its ``room``) in every core cycle of
every scenario and adds these checks to the result. A planted fault, each a temporary edit of one
RTL file run once and reverted, made each of them fail.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Rule
     - Planted fault, result
   * - ``credit_range``
     - C stays in 0 to 768 while the scheduler runs
     - (covered by the fault below)
   * - ``credit_quiet``
     - C is exactly 0 once the loop has been quiet for 16 cycles: no issue, pipeline and packer
       empty, egress FIFO level 0
     - the tx reset's clear leaves C at 15, as a late charge would: 0 of 32 quiet points in
       ``tx_reset_repeat_10``
   * - ``unreturned_reads``
     - line reads made on the tx side and not yet added to C stay at 75 octets or less
     - two more registers on the read pointer in the core: 80 octets
   * - ``pending_ends``
     - refunds not yet added to C, counted from the issue to the room's update, stay at 176
       octets or less, the bound with FCS-16 ends
     - the refund delayed by 12 cycles: 180 octets
   * - ``fill_while_waiting``
     - no fill word while a frame whose end mark was written 2 µs before the starved cycle waits
       to start; checked with ``fill_check``, reported as a figure otherwise
     - ``FILL_CREDIT`` 768: 10 of 13 fills in ``aborted_shortest_backlog``

The testbench also reports, without a check, each halt of a cut (``cuthalt`` lines: whether the cut
frame was open and the cycles since it started), the credit loop (cycles from an issue on a quiet
loop to the first line read in C), the cycles from the last octets in the packer to its fill and
the packer's ring at each tx reset. In ``tx_reset_instant_00`` to ``tx_reset_instant_15`` the ring
held 7 to 32 octets at the reset, each time ending in frame data, so that every drain needed the
abort word's flag, and 12 of the 16 partial-word lengths 0 to 15 were met (run of commit 5769f1b).
``+frame_count_start`` sets the writer's and the scheduler's frame count before traffic, and
``+tx_reset_repeat``, ``+tx_reset_first_ns`` and ``+tx_reset_period_ns`` repeat a tx reset, each a
write of ``SOFT_RESET`` 4 and one of 0.

In the run of the 89 CI scenarios of ``test_scenario`` on commit 33d0f24 all of them passed with
these checks: C ran from 0 to 768, it was 0 at every one of 382 quiet points, at most 48 octets of
reads and 52 octets of refunds were pending, and fill words with a closed frame waiting were seen
only in ``tx_reset_lengths_backlog`` (2 of 37) and ``tx_retrain_in_reset`` (4 of 13), both behind
a tx reset.

The scenarios below run through ``test_scenario_rows``, in a pool of their own. Their states are
from the run of commit 7156e4d. ``closed_start`` asks that the frame closed on its EOF fault end
with the abort within 1 µs of the last rx edge; the frame matching would take its cut for a
fault, so that one error is accepted there. ``second_loss`` asks that the first cut frame carry at
least the 16 octets of each word at the pins before the pull less 9 words in flight, and the second
at most two units. ``pull_in_tx_reset`` asks that the cut frame reach the line only after the tx
reset, as its first unit and the abort, or, when it was open at the reset, not again.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - credit_escape_jumbo_pull
     - an all-escape jumbo frame on an idle line, the clock pulled at bit 3 of its link word 300,
       then 10 mixed frames; abort time, ``cut_abort``, ``fill_check``
     - DR-22
     - passing: C up to 764, abort 811 ns after the last rx edge after 4,508 line octets
   * - aborted_shortest_backlog
     - two all-escape jumbo frames, then 400 shortest frames back to back, each with a bad link
       CRC in its EOF, so that each is stored as 8 octets and an abort; ``full_backlog`` (frames
       stored 2 µs before the frame ahead has left share a flag, or follow the abort's 0x7E with
       one), ``fill_check``
     - DR-25, DR-24
     - passing: no idle octet in 400 backlogged pairs, C up to 765, refunds pending up to 96
       octets
   * - tx_reset_repeat_10
     - 400 frames of 300 octets 40 IDLE words apart and 2 all-escape 1,500-octet frames, 10 tx
       resets 30 µs apart from 5 µs; ``tx_resume``
     - DR-26, DR-19
     - passing: C 0 at 32 of 32 quiet points, 7 or 8 waiting frames sent within 17.6 µs of each
       release; fill words with closed frames waiting 9 of 43 (figure)
   * - long_tx_reset_repeat_100
     - the same with 3,800 frames and 100 tx resets (``make long``)
     - DR-26
     - passing on commit 7156e4d in ``make long`` (3.3 ms of traffic in 74 s): C from 0 to 768, 0
       at 112 of 112 quiet points; fill words with closed frames waiting 92 of 218 (figure); at
       release 1.1 (commit d7d11ea) C 0 at 112 of 112 quiet points and 42 of 171 fill words
   * - fill_after_tx_reset
     - 200 unescaped 300-octet frames 4 IDLE words apart, held by a 40 µs tx reset;
       ``full_line``, ``fill_check``
     - DR-23
     - passing since the line counts as near only once it has trained (commit bdd3b39). Before,
       1 of 11 fill words had 172 closed frames waiting, 2.1 µs after the release while the line
       was training
   * - cut_wrap_lead44
     - ``cut_behind_720_lead44`` with the frame count started at 65,535, so that the cut frame is
       number 0 and waits while the count is 65,535; ``cut_behind``
     - DR-36
     - passing: closed 219 ns and abort 957 ns after the last rx edge, 13 ns after the frame
       ahead, as without the wrap
   * - second_loss_behind_backlog
     - 14 unescaped 1,000-octet frames, a 250 µs tx reset from 1 µs, the clock pulled at bit 3 of
       link word 30 of frames 4 and 9; ``second_loss``
     - specification, Two pulls
     - passing: frame 4 sent with 388 octets and its stored abort (336 at least), frame 9 with 28
       octets and the abort; its halt came 2 cycles after it started
   * - pull_in_tx_reset
     - 30 unescaped 1,500-octet frames 20 IDLE words apart, a 20 µs tx reset from 20 µs, the clock
       pulled 27 µs after the start of traffic; ``pull_in_tx_reset``
     - DR-34
     - passing: the cut frame sent as 16 octets and the abort, 16.7 µs after the reset ended and
       52.3 µs after the last rx edge
   * - pull_in_tx_reset_open
     - two 200-octet frames and an unescaped jumbo frame on the line when a tx reset comes at
       about 6 µs, the clock pulled 0.5 µs later; ``pull_in_tx_reset``
     - DR-34
     - passing: the jumbo frame cut by the reset and not sent again, no halt of the cut
   * - closed_start_gap6_bit3, closed_start_gap6_bit2
     - a 600-octet frame with a bad link CRC in its EOF, 6 IDLE words, and the clock pulled at bit
       3 or 2 of the next frame's SOF, then a 600-octet frame and 10 mixed frames; abort time,
       ``closed_start`` with the cycles from the start to the halt that the case must show
     - specification, Egress start rule
     - passing with the CRC-16 unit in the ingress path (commit after e081716): bit 3 started 3
       cycles before the halt, 48 octets and the abort 477 ns after the last rx edge; bit 2 not
       started at the first halt, started and halted again a cycle later, 16 octets and the abort
       at 532 ns. Before the unit (commit 7156e4d) the same pair was at 5 IDLE words, bit 3 started
       4 cycles before (64 octets, 491 ns) and bit 2 gave 519 ns

The sweep of ``closed_start_gapG_bitB`` runs in ``make long`` with G from 0 to 24 at bit 3 and bits
0 to 7 at G 4, 5 and 6, 44 cuts besides the two in CI. On commit 7156e4d, before the CRC-16 unit
delayed every link word by two ``rx_clk`` cycles, every one of the 39 cuts of that time passed with
no underrun and the abort 477 to 544 ns after the last rx edge, and the table below is from that
run. The unit moves each cut about one IDLE word later.

=============================  =====================================  ======================
Cut                            Cut frame at the halt                  Octets before the abort
=============================  =====================================  ======================
G 0 to 4, and G 5 bits 0 to 2  not started, started and halted again  16
                               a cycle later
G 5 bits 3 to 7, G 6           started 4 cycles before                64
G 7 to 24                      started 7 to 26 cycles before          112 to 416
=============================  =====================================  ======================

No cut of that run found the frame started 1 to 3 cycles before the halt on this idle line. With
the unit in place, G 6 bit 3 found it started 3 cycles before. Behind whole frames
on a running line, ``second_loss_behind_backlog`` found its cut frame started 2 cycles before.

Shortest aborted frames put two 8-octet frames and their two ends in a word, which reserves 34
octets for the 22 that they send with their aborts. ``aborted_shortest_backlog`` kept the line full
with the 768-octet window, with C up to 765.

Abort sweep
===========

The abort sweep cuts one unescaped frame on an idle line at a range of link words, at the default
``LEAD`` of 44 words and at ``LEAD`` 60, and then sends 10 mixed frames behind the retraining. Link
words count from the SOF as word 0, CHECK words included. Each pull lasts 4 µs with no runt
pulses, so the abort time counts from the last regular rx edge. The clocks are those of
``pulled_clock``. The cases are those of the specification, Loss of the ingress link and Sizes,
Abort on loss.

============  ==================================================================================
Frame         Cuts
============  ==================================================================================
jumbo         traffic of ``lead_60_pull``, bit 3 of link words 40 to 62, and at ``LEAD`` 60 also
              63 to 68, from a frame not yet started, through the lead, to one cut through
696 octets    traffic of ``abort_closed_plain`` with 696 octets, first bit of link words 40 to 47,
              where word 46 is the EOF and word 47 the first IDLE word after it
============  ==================================================================================

The lead is stored at link word 45 (``LEAD`` 60: 61), and 5 or 6 words are still in the ingress
pipeline at a pull, so cuts at words 50 and 51 (``LEAD`` 60: 66 and 67) fall on either side of a
start on the lead. The 696-octet frame is just short of the default lead, so it starts on the
line only once it is closed. A pull at word 47 still cuts it, because its EOF is then inside the ingress lanes. Each
cut is one scenario, named ``abort_sweep_<frame>_lead<LEAD>_word<word>``, which uses the checks
above and the ``cut_abort`` check:

* The frame that had begun at the pins when the clock stopped must reach the line as a true prefix
  of itself followed by 0x7D 0x7E, never whole or missing.
* Every octet from that abort up to the opening flag of the next frame must be a flag.

The frame pairing fails any good frame that matches no source frame, so a damaged frame with a
good FCS fails the scenario, and the retraining check asks for three whole frames behind the pull.

Seven cuts run in CI, on both sides of each boundary that the sweep found: the jumbo frame at
words 43, 44 and 51 at the default lead and at words 62 and 67 at ``LEAD`` 60, and the 696-octet
frame at words 44 and 47 at the default lead. The other 61 run only with ``POS_LONG=1``.
``test_abort_sweep_worst`` takes the abort time of every cut of the run (``abort_sweep`` for the
seven, ``long_abort_sweep`` for all 68 with ``POS_LONG=1``), prints each and the worst case into its
captured output (``pytest -s`` or ``-rP``), writes them to ``build/tb_top/abort_sweep_ci.txt`` or
``abort_sweep_full.txt``, and fails when a cut has no abort time. Every cut must meet 1 µs, and
none is an expected failure since the abort is issued at once.
``test_cut_abort_checks_catch_planted_faults`` shows the ``cut_abort`` check failing on a non-flag
octet behind the abort, a cut frame whole or missing, a cut without 0x7D and a run without a
pull, and the report failing on a result line without an abort time.

The full sweep was run on commit 76a4d34 with ``POS_LONG=1 POS_TB_PARALLEL=2 POS_TB_JOBS=2
python3 -m pytest -q -rxX -p no:cacheprovider -n 2 --dist loadfile tests/test_top.py -k
abort_sweep``, which gave 70 passed (the 68 cuts and both reports) in 225 s.

==========  ======  ==========  ===========  ========================================
Frame       LEAD    Link words  Abort (ns)   Line octets of the cut frame
==========  ======  ==========  ===========  ========================================
jumbo       44      40 to 50    531 to 557   16 (not started)
jumbo       44      51 to 62    491 to 531   128 to 352 (started on the lead)
jumbo       60      40 to 66    531 to 557   16 (not started)
jumbo       60      67, 68      491, 517     128, 176 (started on the lead)
696 octets  44, 60  40 to 47    522 to 536   16 (not started)
==========  ======  ==========  ===========  ========================================

The worst abort is 557 ns, in ``abort_sweep_jumbo_lead44_word48``, ``abort_sweep_jumbo_lead60_word48``
and ``abort_sweep_jumbo_lead60_word58``. In every cut the frame ended with the abort sequence and
flags, no underrun was counted, the link retrained without the host and the 10 frames behind it
arrived whole. A frame not yet started goes out as its first buffer word and the abort whatever
the word, and a frame cut just after its start on the lead had 8 words (128 line octets) issued
before the halt. On the earlier design, at commit 9a0df04, 32 of the 62 cuts then swept missed
1 µs, the worst at 1,264 ns.


Training words as payload
=========================

These scenarios run with ``SCRAMBLE`` clear (``no_scramble``, written before the traffic starts),
where a payload octet reaches the line as it is. Each of 12 frames carries 4 to 40 random
unescaped octets, 16 copies of the pattern with one 0x00 octet after each, and 4 to 40 random
octets. Every copy starts one octet further along the line word than the one before, so one copy
of every word of the pattern starts on a line word boundary wherever the frame begins on the line.
10 mixed frames follow. ``test_no_retrain_check_catches_planted_faults`` checks the pattern at
all 16 offsets.

===========================  ==================================================================
Scenario                     Pattern
===========================  ==================================================================
training_payload_old         the training cycle of the egress link before its framing changed,
                             one word of 0x2B and three of 0x35
training_payload_destuffer   each word that ``tools/destuff.py`` takes for training
                             (``LINE_MARKER`` and ``LINE_FILLER`` of ``poslib.formats``), so
                             that the scenario follows the egress link framing when it changes
===========================  ==================================================================

Besides the checks above, every frame must arrive whole, and the ``no_retrain`` check asks that
the de-stuffer find training words only in one run from the first line word (the training after
power-on) and that the framer model not realign its lanes once aligned. The planted-fault test
fails it on a training word among data, a line that starts with data, a line without training
and a realignment in the log.

Both scenarios failed on the egress link framing of commit 3e7c326 (run of commit 9a0df04). The
framer model realigned 66 times in ``training_payload_old`` ("lanes out of step on training
words"), no frame reached the captured line and the run ran into its 400 µs limit. In
``training_payload_destuffer``, then holding the old training words, the framer model stayed
aligned, but the de-stuffer found training words in 24 runs after the first and cut the 12 frames
of the pattern into aborts. With the training words of the egress link framing of the interface
manual and the framer rules that go with them, both pass on commit 9592e2e: 22 of 22 frames whole
in each, and training words only in the one run after power-on (1,004 words of it captured).


Results
=======

The states of the CI scenarios in every section except Abort sweep and Training words as payload
are from one run on commit 6182a7e::

    POS_TB_JOBS=2 POS_TB_PARALLEL=2 python3 -m pytest -q -rxX -p no:cacheprovider tests/test_top.py

It gave 66 passed, 3 expected failures (``abort_closed_escaped``, ``abort_under_lead`` and
``lead_60_pull``) and the 7 full-length scenarios skipped, in 343 s including the testbench build
and the four-state run. The worst first-octet latency on an idle line was 1,080 ns
(``dr4_idle_line``) against the 2 µs budget. In the passing scenarios that time the abort after a
pull, it reached the line 664 to 976 ns after the last rx edge, and in the three expected failures
1,091 to 1,256 ns, against 1 µs. ``all_escape``, ``decoder_loss``, ``tx_reset_escape_backlog``,
``test_overflow_status``, ``lead_default_plain_jumbo`` and ``lead_floor_plain_4000`` were expected
failures in earlier runs and pass on this commit.

The abort sweep and the training payload scenarios were run on commit 9a0df04, as their sections
give. On the same commit the scenarios that pull the clock, abort or change scrambling, the six
sweep cuts of CI and the checks on planted faults ran with::

    POS_TB_JOBS=2 POS_TB_PARALLEL=2 python3 -m pytest -q -rxX -p no:cacheprovider \
        -n 2 --dist loadfile tests/test_top.py -k "pull or abort or scram or training_payload or planted"

It gave 14 passed and 8 expected failures (``abort_closed_escaped``, ``abort_under_lead``,
``lead_60_pull``, the three sweep cuts over 1 µs and both training payload scenarios) in 114 s.
The whole file, run the same way on commit e6e7aab (the test code of 9a0df04), gave 72 passed, the
same 8 expected failures and 64 skipped (the full-length scenarios, the 56 sweep cuts outside CI
and their report) in 391 s, against 343 s for the run on commit 6182a7e above.
The runner must keep the whole file on one xdist worker (``--dist loadfile``, as ``make test``
does). Every worker starts all the selected scenarios, each in the build folder of its name, so two
workers overwrite each other's runs.

After the writer's pad change, one run on commit ca8e923 with ``POS_TB_JOBS=2 POS_TB_PARALLEL=2``
and ``-n 2 --dist loadfile`` gave 66 passed, 1 failed, the same 3 expected failures and the 7
full-length scenarios skipped, in 391 s, with ``backlog_last_frame`` among the passes. The failure
was ``thresholds_low``, whose traffic generator could not be started (``OSError``, bad address, on a
loaded machine), and it passed when run again alone. The worst first-octet latency was 1,080 ns, and
the aborts after a pull reached the line 664 to 976 ns after the last rx edge in the passing
scenarios and 1,091 to 1,256 ns in the expected failures.

After the abort at once was built, the same command on commit 1ed7bd5 gave 70 passed and the 7
full-length scenarios skipped in 401 s, the three former expected failures among the passes and
``cut_behind_frame`` added. The abort after a pull reached the line 388 to 838 ns after the last rx
edge. Only the rows that name that commit take their figures from it.

After the review of the abort at once (DR-29 to DR-36), the same command on commit 76a4d34 gave
99 passed and 2 expected failures (both training payload scenarios) with 69 skipped (the
full-length scenarios, the 61 sweep cuts outside CI and their report) in 387 s, on a machine shared
with other runs. The new scenarios ``cut_behind_*``, ``cut_shared_first_word`` and
``pull_stale_lap_*`` and the seventh sweep cut are among the passes. The worst first-octet
latency was 1,080 ns (``dr4_idle_line``), and the aborts of the scenarios that time them reached
the line 388 to 838 ns after the last rx edge.

On release 1.0 (commit aa4f63d, runs/release.rst) ``make ci`` from a clean clone gave 665 tests
passed, 70 skipped and 2 expected failures (the coverage tool's function return and the installed
DP16KD black box), every scenario of this file passing, the training payload scenarios and every
CI sweep cut among them, and the netlist smoke test. ``make long`` on the same clone passed all 69
selected tests: the seven full-length scenarios and the 61 sweep cuts outside CI, worst abort
557 ns (``abort_sweep_jumbo_lead44_word48``), and the sweep report.

Before that, the full-length scenarios were run on commit 75be04e with ``make long`` (full-length
rates record), and every one passed. ``long_all_escape`` passes since the writer pads the last frame of a
backlog before the scheduler reaches it, and the CI scenario ``backlog_last_frame`` covers that
case.

With the credit checks of Review rows and credit checks, commit 33d0f24 ran the 89 CI scenarios of
``test_scenario`` with ``POS_TB_JOBS=3 POS_TB_PARALLEL=3`` on a machine shared with other runs, and
all 89 passed. That run also started the full-length scenarios once the CI ones were done,
because the shared pool takes every selected scenario, skipped ones too, and was stopped there. The
other tests of the file, the CI sweep report and the checks on planted faults, then gave 11 passed
in 101 s on commit 7156e4d (``-k "not test_scenario and not long and not four_state"``), and
``test_scenario_rows`` gave 9 passed and the expected failure in 67 s, and
``test_long_scenario_rows`` 38 passed in 121 s (``POS_LONG=1``). The four-state run passed in 9 s.
After main was merged in (commit 1824872, documents only, with the limit of ``pending_ends`` raised
to 176), ``-k test_scenario`` with the same settings gave 98 passed and the expected failure
``fill_after_tx_reset`` in 355 s, with the same credit figures in the 89 CI scenarios.

On commit aac7743 (RTL and testbench as on 16b0643 but for the text of one check) the test suites
ran as ``make ci`` runs them but on two workers::

    POS_NETLIST=1 POS_TB_JOBS=2 POS_TB_PARALLEL=2 POS_MUTANT_JOBS=2 \
        python3 -m pytest -q -p no:cacheprovider -rxX -n 2 --dist loadfile tests

It gave 668 passed, 70 skipped and the 2 expected failures of release 1.0 in 1,463 s, on a machine
shared with other runs, ``rx_reset_gearing`` and the CI rows of the planted faults among the
passes. ``make lint`` and ``make pack`` passed. The early-pad premise held in all 90 CI scenarios:
the prefetch reached 22 words (4 in ``shortest_b2b`` and ``dr2_sequence_wrap``), every parse came
13 cycles after its fetch, and the 560 pads (229 of them on ``reader_near`` with the scheduler not
waiting) were counted 4 cycles after the writer's decision. ``dr10_lead_floor``,
``jumbo_cut_through``, ``shortest_b2b`` and ``tx_reset_lengths_backlog`` made no pad. The
scenario pool of ``tests/test_top.py`` then started every selected scenario, the skipped
full-length scenarios and sweep cuts included, so this run also simulated those 68 without
reporting them (the pool has since left out skipped scenarios outside ``make long``). Their result files show all of them passing with the same premise figures,
the sweep's aborts at 491 to 557 ns and ``long_dr5_pulls`` at 232 to 574 ns. On commit
16b0643 the 23 CI scenarios that pull the clock ran in the plain and in the coverage build
(``POS_COVERAGE=1``) with ``-k`` on their names, and each gave the same summary line and the same
``line.words`` in both, from ``pulled_clock`` at 557 ns to ``cut_behind_1000_lead60`` at 1,171 ns.
``make coverage`` as a whole was not run.

Commit 91878c4 then made the rx sequencer wait out its last step before it returns to its first
state on a soft reset. On that commit the monitor's unit tests and ``rx_reset``,
``rx_reset_gearing``, ``rx_retrain``, ``rx_retrain_in_restart``, ``core_reset``,
``core_reset_lead``, ``pulled_clock`` and ``late_rx_clock`` were run again and passed, with the
same figures. The whole suite was not run again.

After main (commit c8259f0, with the FCS-16 option) was merged in, commit a82702b ran the 23 pull
scenarios, ``rx_reset``, ``rx_reset_gearing``, ``mixed``, ``backlog_last_frame`` and
``test_scenario_rows`` with ``POS_TB_JOBS=1 POS_TB_PARALLEL=1``. 30 passed, ``fill_after_tx_reset``
failed as expected, and six failed: ``cut_behind_720_lead44``, ``cut_behind_1000_lead60``,
``cut_behind_696_lead44``, ``cut_shared_first_word`` and the rows ``cut_wrap_lead44`` and
``closed_start_gap5_bit3``, the first four because the frame cut by the pull was dropped instead of
aborted. ``cut_behind_720_lead44`` and ``closed_start_gap5_bit3`` fail in the same way on a copy of
main at c8259f0 without this branch's changes. The early-pad premise and the rx soft reset checks
passed wherever they ran, with the figures above. On commit d825194 (the same design and tests)
``tests/test_unit_rx.py``, ``test_unit_rx_fcs16.py``, ``test_unit_regs.py``, ``test_crossings.py``,
``test_clocking_plan.py`` and ``test_mutants.py``, the CI rows of the planted faults included, gave
140 passed in 805 s on two workers.

Two planted faults, each made by hand in the RTL, run once and reverted before the commit, show the
new checks failing. With ``RAM_DEPTH`` of ``pos_scheduler`` raised from 20 to 24, ``mixed`` and
``backlog_last_frame`` failed ``early_pad_premise`` with a prefetch of 26 words, although both
still sent every frame whole and ``backlog_last_frame`` had no backlog gap. With the rx soft reset
wired as in release 1.0 (the bit into the rx reset synchronizer, the sequencer not told),
``rx_reset_gearing`` failed ``rx_soft_reset_gearing`` (0 restarts, 1 fault) and
``access_after_rx_release`` (the rx reset released 8 ns after the bit cleared).

After the packer and scheduler fixes of DR-51 and a merge of main, ``-k test_scenario`` with
``POS_TB_JOBS=3 POS_TB_PARALLEL=3`` on commit 35753d0 gave 122 passed, the expected failures
``b2b_escape_sweep``, ``fcs16_length_sweep`` (5 underruns) and ``fill_after_tx_reset``, and two
strict unexpected passes, ``fcs16_mode_switch_traffic`` and a second, expected-failure copy of
``b2b_36_octets``, in 389 s. The next commit drops the copy and that expected failure, and the
scenarios ``b2b``, ``fcs16_mode_switch_traffic`` and ``fcs16_length_sweep`` then gave 5 passed and
the 2 expected failures. ``b2b_36_octets`` and ``b2b_length_sweep`` had no underrun. The whole
set on commit 4ae0acb gave 123 passed and the 3 expected failures in 357 s.

The first runs of this testbench found underruns at the last word of isolated frames, which led
to three fixes: the packer fills a frame's last word with flags on the scheduler's starved state
of 12 cycles earlier instead of a low FIFO level, a frame that starts because it is closed
issues its words back to back, and the tx reset discard no longer drops the next frame's start.
They also found a spurious 12-octet frame with a bad FCS after a tx reset, from the same discard.

Every check was seen to fail, on the design or on a planted fault (``ID`` on a stand-in design
with a wrong value, abort time and split escape on recorded runs with a tighter limit or the
wrong scenario).


Registers, control bits and reset edges
=======================================

These scenarios drive the register map through the SPI pins in mid-traffic and check what the
interface manual says at the pins. They use three more testbench inputs, and a check of the ports
that runs in every scenario.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Plusarg
     - Behaviour
   * - ``+writeN=TIME:ADDRESS:VALUE``
     - Register write at TIME ns after the start of traffic (address and value in hex), up to 16,
       in time order with the other events. The result records ``event write_AA_VVVVVVVV`` at the
       write's 40th rising edge of ``spi_sck``, where it takes effect.
   * - ``+soft_reset_write=ADDRESS:VALUE``
     - A write made while the domain of ``+soft_reset`` alone is in reset. In a core reset
       ``FRAMES_STORED`` is also read and must be 0.
   * - ``+spi_reset_at_ns``
     - Three board resets at the edges of SPI transactions: ``reset_n`` low for 400 ns after 24
       bits of a write of 77 to ``LEAD``, released before its 40th edge; low for 1 µs with a
       write of 55 to ``LEAD`` begun 100 ns into it; low for 1 µs with a read of ``ID`` begun
       100 ns into it. After each, ``LEAD`` must read 44, and the read must return 0 with
       ``spi_miso`` low on every edge.

End of run. Every scenario ends only when ``FILL`` reads 0 after the line has been idle for the
drain time, and the counters are read after that. A line idle for 150 words can still have frames
in the buffer. After ``TX_RETRAIN`` the rest of the cut frame is dropped at the line rate and sent
as flags, which in ``tx_retrain_frame`` held the queued frames for 9.5 µs after the training.
Counters read at the first idle line gave ``FRAMES_SENT`` 10 of 21 there.

Port check. At every clock edge of the domain concerned, and so during every reset of every
scenario, the testbench counts a transfer taken by a port whose logic is in reset: a word written
to the link FIFO while its write side is reset, a link FIFO word taken by the core in a core reset,
a word written to or read from the egress FIFO while that side is reset, and a command decoded or
``spi_miso`` high while ``reg_clk`` is in reset. ``stop_p`` must be high through a core reset and
from 100 ns after the start of an rx reset, which covers the crossing of the trained level. The
count must be zero at the end (check ``ports_closed_in_reset``). The check reads the reset nets and
these FIFO strobes inside the design by name.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Scenario
     - Traffic and stimulus
     - Checks
   * - stop_force
     - 40 mixed frames, ``STOP_FORCE`` set 15 µs into traffic and cleared 30 µs later
     - ``stop_p`` rises after the set, stays high until the clear and falls after it; every frame
       whole; every counter
   * - scramble_change
     - 60 mixed frames, ``SCRAMBLE`` cleared 13 µs into traffic and set 14 µs later
     - each switch found in the line, at a line word boundary, no earlier than its write and within
       1 µs of it; every frame whole in the line descrambled up to each switch; every counter
   * - tx_retrain_frame
     - an all-escape jumbo frame, then 20 mixed frames, ``TX_RETRAIN`` written while the jumbo frame
       is on the line
     - at least 1,024 training words; the frame on the line ends at the first training word; every
       other frame whole, and frames that arrived before the training ended sent after it; every
       counter
   * - thresholds_low
     - ``STOP_LEVEL`` 1,024 and ``RELEASE_LEVEL`` 256 words, 8 all-escape jumbo frames, then 10
       mixed frames; 512 words after stop
     - fill at each edge of ``stop_p`` within 66 words of the threshold; ``stop_p`` never low with
       the fill above ``STOP_LEVEL``; at least one stop by fill; no loss; every counter
   * - thresholds_limits
     - 6 all-escape jumbo frames, then 20 mixed frames; ``STOP_LEVEL`` 0 written at a fill of
       about 875 words, then ``RELEASE_LEVEL`` 1
     - ``stop_p`` rises within 1 µs of the write; later edges as for ``thresholds_low``; no loss;
       every counter
   * - thresholds_inverted
     - ``STOP_LEVEL`` 256 and ``RELEASE_LEVEL`` 1,024 words, traffic as in ``thresholds_low``
     - every edge of ``stop_p`` with the fill within 66 words of ``STOP_LEVEL``, which a
       ``RELEASE_LEVEL`` above it leaves without hysteresis; otherwise as ``thresholds_low``
   * - counters_clear
     - mixed frames with a link CRC error and a sequence drop, then 93 µs without frames in which
       every counter is cleared by a write and ``TX_RETRAIN`` is written, then frames with a
       CHECK error and a sequence drop
     - every counter equal to the events after its clear
   * - counters_events
     - mixed frames, a CHECK error, an EOF link CRC error, a sequence drop, a pulled clock, a tx
       reset and a ``TX_RETRAIN``; in the recorded run neither tx event cut a frame
     - every counter
   * - tx_reset_escape_backlog
     - 6 all-escape jumbo frames and 8 mixed frames, tx reset 20 µs into traffic
     - frames as for a tx reset; every counter
   * - spi_reset_edges
     - 30 mixed frames and the three resets of ``+spi_reset_at_ns``
     - the SPI checks above; frames as for a board reset
   * - core_reset_lead
     - ``LEAD`` written 300 while the core alone is in reset, then 9,216-octet frames on an idle
       line
     - ``LEAD`` reads 300 after the release; the first frame after the reset starts on the line
       between the link time of 300 words and 2 µs after it
   * - tx_reset_scramble
     - ``SCRAMBLE`` cleared while tx alone is in reset, set again 60 µs into traffic
     - the line switches to plain in the training after the release, before the first frame; the
       second switch as in ``scramble_change``

Counters. Each of the ten counters is read at the end with ``FILL`` and ``STATUS``, which must read
0 and 0x1B. A counter counts only events after its last clear, which is a write to it or a reset of
its domain. ``FRAMES_STORED`` and ``FRAMES_SENT`` count the good frames whole on the line and those
cut by training, ``ABORTS_SENT`` the aborts on the line other than those, ``LINK_CRC_ERRORS`` and
``SEQUENCE_ERRORS`` the faults that the link generator put in frames outside the reach of a link
event, ``LINK_LOSSES`` the pulls, header check errors and corrupt link words, and ``TX_TRAININGS``
the training sequences on the line. ``OVERFLOW_DROPS``, ``LENGTH_ERRORS`` and ``UNDERRUNS`` must be
0. An event within 2 µs of a clear may count on either side of it, and a frame cut by a tx reset
may count as stored, sent or aborted.

Scrambling changes. The runner finds each change in the line itself. For every line word in a
window from 1 µs before to 4 µs after the write, it descrambles the line up to that word and sends
the rest as it is (or the reverse), de-stuffs from the last flag before the window to the next
window, and counts damaged and short frames and octets outside frames. The word with the fewest
is the switch, and it must leave none. Among words with equal counts the fewest aborts decide,
because flags read with the wrong setting ahead of a training run end as an abort, and of the words
left the first is taken. In ``scramble_change`` both switches fell inside frames
(source frames 20 and 37), and both frames are whole in the line descrambled up to the switch. A
change written in a tx reset is looked for in the training that follows the release. The whole
line is then de-stuffed with scrambling switched at the words found. The reference model gives the line with one scrambler setting only, so these
frames are compared after descrambling. A model option for the word at which the setting changes
would give the expected line itself.

Fill at the pins. ``thresholds_*`` estimate the fill at each edge of ``stop_p`` from the pins:
the octets of each frame stored pro rata over its time on the ingress link, 260 ns behind the pins,
less the octets read pro rata over its time on the line, 445 ns ahead of the line. Words fetched
but not yet on the line, up to 18 in the prefetch queue and 48 in the credit window, set the
tolerance of 66 words, so a threshold error smaller than that is not seen.

Behaviour the specification leaves open was observed as follows. ``stop_p`` rose 249 ns after the
write that set ``STOP_FORCE`` and fell 326 ns after the clear. Training words began 142 ns after the
write of ``TX_RETRAIN``, and the frame on the line was cut after 6,080 of its octets (run of commit
6182a7e). The interface
manual gives no range for ``STOP_LEVEL`` and ``RELEASE_LEVEL``. With ``STOP_LEVEL`` 0 and
``RELEASE_LEVEL`` 1, every edge of ``stop_p`` came with the fill estimated within 66 words of
empty, and the traffic passed in 8 bursts with no loss. ``RELEASE_LEVEL`` 0 can never release stop,
because the fill is never below 0. With ``RELEASE_LEVEL`` above ``STOP_LEVEL`` the writer holds stop
while the fill is above ``STOP_LEVEL``, as the interface manual says: ``thresholds_inverted`` passed
with 12 stop episodes on commit 53c6d69, and failed when the release comparison was given priority
over the stop comparison in a copy of the RTL (stop rose at a fill of about 1,022 words). A pulled clock counted one ``LINK_LOSSES``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Scenario
     - State
   * - tx_reset_escape_backlog
     - passing since commit 3b77dc5. Before commit 638c6f1 the drain that follows a tx reset
       never ended. The packer kept 2 octets of the aborted frame and flushed a partial word only
       when the scheduler was starved, which it never was with a backlog in the buffer, so the
       egress FIFO stayed stopped, frames 4 to 13 stayed in the buffer (``FILL`` 2,370 words) and
       the run reached its time limit. The ``tx_reset`` scenario resets tx at a moment without a
       backlog.
   * - the others
     - passing

The states are from the run of commit 6182a7e under Results, in which each scenario of this
section took 8 to 14 s of wall time.

Each of these checks was seen to fail on a bad input. Planted faults in a copy of the RTL, run with
``POS_TB_DUT``, made them fail as follows: ``STOP_FORCE`` ignored by the writer (``stop_force``);
settings resent every 256 register cycles instead of 16 (switches 2.6 and 3.9 µs after their
writes in ``scramble_change``); the scrambler setting not taken during training
(``tx_reset_scramble``); the stop threshold compared 200 words high (``thresholds_low`` and
``thresholds_limits``); retrains and link losses not counted (``tx_retrain_frame``,
``counters_clear``, ``counters_events``); ``LEAD`` never taken by the core (``core_reset_lead``, 858 ns at the
default lead of 28 words of that time); the SPI target
without a reset (the three SPI checks of ``spi_reset_edges``); and, for the port check, ``stop_p``
low in a core reset, ``spi_miso`` high in reset, and writes and reads accepted by the link and
egress FIFOs in reset. ``tx_retrain_frame`` failed with its retrain moved behind the traffic
(``POS_TB_PLUSARGS=+tx_retrain_at_ns=120000``), where no frame is cut.
``test_scramble_switch_check_catches_faults`` keeps the scrambling check honest without the design:
on a model line switched at a word boundary it finds the switch, and it fails on a switch 40 bits
into a word and on one 1.5 µs after its write.


Line coverage
=============

``make coverage`` (outside CI) builds the testbench with Verilator line coverage, runs every CI
scenario of ``test_scenario`` and merges their ``coverage.dat`` files with
``tools/coverage_report.py``, which reports each file of ``rtl/`` and the total, and fails under
90 %. A line counts when it carries a coverage point. Two kinds are left out, found in the source
by the tool: the bodies of functions that are called only to compute a localparam, which run at
elaboration and never in simulation, and the simulation-only checks inside ```ifndef SYNTHESIS``.
Units that hold only instances and continuous assignments have no coverage points.

On commit b688199 (RTL of 3e7c326, 64 scenarios) the total was 98.6 % (2,575 of 2,611 lines),
and 96.3 % with every line counted (coverage record).

==================  ==============  ======  ==========================
Unit                Covered         Share   Lines left out
==================  ==============  ======  ==========================
pos_writer          291 of 303      96.0 %  14, elaboration functions
pos_scheduler       866 of 877      98.7 %  5, simulation-only check
pos_rx_decoder      117 of 124      94.4 %  7, elaboration function
pos_rx_lane         169 of 173      97.7 %
pos_rx_monitor      63 of 65        96.9 %
pos_crc_slots       89 of 89        100 %   43, elaboration functions
pos_classify        223 of 223      100 %   2, simulation-only check
pos_expand          77 of 77        100 %   2, simulation-only check
pos_packer          68 of 68        100 %   2, simulation-only check
16 other units      612 of 612      100 %
**total**           2,575 of 2,611  98.6 %  75
==================  ==============  ======  ==========================

``pos_clocks``, ``pos_pkg``, ``pos_rx_path``, ``pos_stuffer`` and ``pos_tx_path`` have no coverage
points. Seven of the 36 missed lines are returns inside a branch of a function, among them the
wraps of the buffer pointers, which Verilator never counts even when they run
(``test_early_return_is_counted_when_it_runs``, an expected failure). The coverage record lists
every missed line. The first coverage run found that no scenario sent a frame out as its header
and the zero fill of a stored abort, which ``pull_first_data_word`` now does.

Up to commit 290339e the scenarios that pull the clock with runt pulses gave other abort times in
the coverage build than in the plain build (``pulled_clock`` 557 against 508 ns). The cause lay in
the stimulus, not in the order of events. Verilator 5.046 had moved ``pull_seed``, ``skew_seed``
and ``fault_seed``, which only the source's main process uses, into that process and started them
at 0 in the plain build, dropping their declared values, while the coverage build kept them. The
runts therefore came at other times in the two builds: the last rx edge of ``pulled_clock`` was at
146,874,608 ps in the plain build and 146,824,798 ps in the coverage build, and the plain build
given ``+pull_seed=1`` reproduced the coverage build's run. In ``pulled_clock`` and ``dr5_pulls``
the line output of the two builds was the same bit for bit, and only the last runt edge, from which
the abort time is measured, had moved. In ``pull_first_data_word`` the other runts also changed the
line output, with the same frames whole, aborted and dropped. Builds with ``--trace`` kept the
declared seeds in both cases, so VCD traces could not show the difference, and the source logs and
line outputs were compared instead. The seeds are now set in the process (commit a4117e6), so the
plain build draws the runts that the scenarios were written with, and every pull scenario of CI
gives the same summary line in both builds (Results).


Netlist smoke test
==================

``make netlist`` (outside CI) writes the JSON of ``make synth`` out as Verilog and builds the
testbench around it in Verilator, with ``-DNETLIST``, the models of ``sim/ecp5`` and a copy of
the installed ``cells_sim.v`` less its DP16KD black box, as the four-state run does. It runs the
``mixed`` scenario with the checks of every RTL scenario, and the same line must fail against the
model's frames with one octet of frame 5 changed. Under ``NETLIST`` the testbench leaves out the
ports-in-reset check, because the flattened netlist keeps none of the internal nets it reads.
State on commit b688199: passing, 24 of 24 frames whole, in 6 min 33 s with the netlist already
synthesized (coverage record).


Request meetings
================

These scenarios give the outcomes of the interface manual's table of requests that meet on one
register or resource, where that table names a top-level test. A ``CONTROL`` write of ``+writeN``
with bit 2 or bit 3 set also records ``event rx_retrain`` or ``event tx_retrain`` at its 40th edge,
so that the frames around it are judged as for an rx reset or a retrain. The testbench records each
retrain request as it reaches its domain, reading the nets by name: ``rx_retrain_taken`` when the
clock monitor takes it on a running link, ``rx_retrain_ignored`` when it arrives while the monitor
restarts the gearing, and ``tx_retrain_taken`` when the egress line takes one. A write is timed from
the start of traffic and acts 5 µs later, so the scenarios that need a frame at that moment lead
with one short frame and a gap.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Scenario
     - Traffic and stimulus
     - Checks
   * - lead_during_frame
     - ``LEAD`` 200, a 100-octet frame, then three 4,000-octet frames 8 µs apart on an idle line;
       ``LEAD`` written 20 while the first long frame waits for its lead, and 240 while the second
       is on the line
     - frames whose SOF reached the pins 1 µs or more before a write use the old lead, those 1 µs or
       more after it the new one (20 taken as 36); every frame started on the lead reaches the line
       the same time after its lead's last DATA word was at the pins, within 60 ns; a write met a
       frame waiting and one being sent; every frame whole, no underrun
   * - stop_force_over_fill
     - ``STOP_LEVEL`` 512, ``RELEASE_LEVEL`` 128, three all-escape jumbo frames, then 40 mixed
       frames; ``STOP_FORCE`` set and cleared with the fill above the release threshold, later set,
       ``RX_RETRAIN`` written with it, and cleared while the link trains
     - at each clear ``stop_p`` is high; with the link up the fill is above ``RELEASE_LEVEL`` and
       ``stop_p`` falls with the fill within 66 words of it; with the link down ``stop_p`` falls no
       more than 200 ns before ``status[0]`` rises; both cases reached
   * - tx_retrain_in_training
     - 20 mixed frames, ``TX_RETRAIN`` written twice 6 µs apart
     - at least 1,024 training words follow the request made during training; ``TX_TRAININGS``
       equals the training sequences on the line; every counter
   * - tx_retrain_in_reset
     - 20 mixed frames, ``TX_RETRAIN`` written while tx alone is in reset
     - the egress line takes no retrain request; one training after the release;
       ``TX_TRAININGS`` 1 at the end; every counter
   * - rx_retrain
     - a 100-octet frame, a 9,216-octet frame with ``RX_RETRAIN`` written in its middle, then 10
       mixed frames
     - the request is taken within 150 ns; ``stop_p`` rises within 1 µs; ``status[0]`` falls and
       rises again; the open frame ends with an abort carrying no more payload than had reached the
       pins 150 ns after the request; ``LINK_LOSSES`` 1; frames after the retraining whole
   * - rx_retrain_in_restart
     - 40 mixed frames; a core reset with ``RX_RETRAIN`` written in it; later the clock pulled for
       12 µs, with ``RX_RETRAIN`` written in the pull and 800 ns after it, in the gearing restart
     - no request taken and each reaches the restarting monitor; one stop episode for each event;
       ``LINK_LOSSES`` counts only the pull
   * - control_combined
     - a 100-octet frame, then 30 mixed frames; ``CONTROL`` 0xA (``STOP_FORCE`` set, ``SCRAMBLE``
       cleared, ``TX_RETRAIN``) on an idle line, then 0x5 (``STOP_FORCE`` cleared, ``SCRAMBLE``
       set, ``RX_RETRAIN``)
     - each part as for a write of it alone: ``stop_p`` up within 1 µs and held until the link has
       trained again, training within 1 µs, both switches of scrambling within 1 µs, both retrain
       requests taken, ``TX_TRAININGS`` and ``LINK_LOSSES`` one each

``test_meeting_checks_catch_planted_faults`` runs each of these checks on made-up runs: one with
the stated outcome passes, and each of 24 that break it fails (a waiting frame that takes the new
lead, a lead of 20 kept, a request counted twice or taken in reset, a frame read on after
``RX_RETRAIN``, stop released early, and so on). Two faults planted in a copy of the RTL of commit
2fc6b30 were caught:
the egress line without its settling cycles after reset took the ``TX_RETRAIN`` written in reset
(``tx_retrain_in_reset``, training of 1,025 words), and an rx retrain request held until the
monitor runs was taken after the core reset (``rx_retrain_in_restart``).

All seven pass on commit 2fc6b30, with ``stop_force`` and ``tx_retrain_frame`` (run of that commit,
``POS_TB_PARALLEL=1``, 6 to 17 s each). Figures from that run, none of which the manual bounds:

=======================================================  ====================================
Figure                                                   Run
=======================================================  ====================================
frame start after its lead's last DATA word at the pins  455 to 457 ns, leads 200, 36 and 240
training words after a ``TX_RETRAIN`` made in training   1,034 of a run of 1,474
``stop_p`` fall after a ``STOP_FORCE`` clear, fill held  5.9 µs, fill about 131 words
``stop_p`` fall against ``status[0]``, link held         38 ns ahead
``RX_RETRAIN`` to the link trained again                 132.7 µs
payload of the frame cut by ``RX_RETRAIN``               4,880 octets, 5,072 at the pins
=======================================================  ====================================

The checks use nets inside the design for the retrain requests, so a request taken during training
is seen although the line shows it only as a longer training. A request in the first cycle after
a domain's reset, a reset inside a read and ``STATUS`` bits that move during a read are shown by the
register unit tests, and the table's hazard of a tx PLL loss of lock at the end of a read is not
simulated.


FCS-16 option
=============

These scenarios run the FCS-16 option of the specification through the pins. ``+fcs16`` sets
``CONTROL.FCS16`` before traffic, ``+writeN`` writes ``CONTROL`` during traffic,
``+soft_reset_write`` while a domain alone is in reset, and ``+after_reset_write`` in the first
access after a reset ends. After a ``SOFT_RESET`` release that access is the next SPI transaction,
whose 40th edge comes 5.2 µs after the release. After ``reset_n`` its ``spi_cs_n`` falls in the
first ``reg_clk`` cycle after the register domain leaves reset, found from the net ``rst_reg``. Every
``CONTROL`` write of the testbench, and every register reset, leaves a line ``fcs16 TIME BIT
SOURCE`` in the result, TIME being the 40th ``spi_sck`` edge or the reset edge. ``+credit_idle``
checks at the end of the run, through the scheduler's nets, that the line credit is back at the
768-octet window and the backlog counter at 0.

The runner makes the model's line frames of the traffic twice, once with every frame stored in
FCS-32 mode and once in FCS-16 mode. The de-stuffer reports a frame with a good FCS-32 as ``ok``
and one with a bad FCS-32 and a good FCS-16 as ``ok16``, and both count as good frames. A frame
takes the mode in force when the writer reads its SOF, and a frame whose SOF is read within 464 ns
of the 40th edge of a write may take either mode. The writer reads a SOF at most 400 ns after it is
at the pins (the reach of the ingress pipeline used for resets), so a frame whose SOF is at the pins
from 400 ns before to 464 ns after a change may arrive in either mode, earlier frames must arrive
in the old mode and later ones in the new. Such a frame is paired with either line frame, and an
abort with a true prefix of either. In source order the whole frames must then take the changes one
after another and never return to a mode they have left, so that no frame in the old mode follows
one in the new mode.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - Scenario
     - Traffic and stimulus
     - Covers
     - State
   * - fcs16_mixed
     - 24 frames of mixed length with 0 to 6 IDLE words between them, FCS-16
     - FCS-16 option
     - passing
   * - fcs16_shortest_b2b
     - an all-escape jumbo frame, then 600 back-to-back 4-octet payloads queued behind it, so that
       11-octet line frames put parts of three frames in one line word
     - DR-9, DR-13
     - passing, 45 line words with three frames
   * - fcs16_shortest_backlog
     - 2,000 back-to-back 4-octet payloads with an all-escape jumbo frame ahead of every 250, with
       the drifting clocks of ``dr4_idle_line``; line credit back to 0 when idle
     - DR-45, DR-46
     - passing, no idle octet in 1,711 backlogged pairs, 299 line words with three frames
   * - fcs16_escaped_fcs
     - an all-escape jumbo frame and 23 all-escape frames of mixed length, each payload and protocol
       drawn until both FCS-16 octets are 0x7E or 0x7D
     - DR-13
     - passing, both FCS-16 octets escaped in 24 of 24 frames
   * - fcs16_jumbo
     - 4 back-to-back 9,216-octet frames, cut through
     - DR-1
     - passing
   * - fcs16_latency_idle
     - the traffic and drifting clocks of ``dr4_idle_line``; latency
     - DR-49, 2 µs latency
     - passing, worst first-octet latency 1,094 ns
   * - fcs16_length_sweep
     - every length from 4 to 40 and 9,215 and 9,216 octets 16 times, each frame followed by a
       4- or 5-octet frame that makes the pair's stored size odd, so that each length starts at every
       octet offset of a buffer word
     - DR-48, DR-51
     - passing, every frame whole with a good FCS-16. 5 underruns before the fill rule (commit
       66134a2), 41 of 23 to 35 octets before the earlier fixes of DR-51
   * - fcs16_nonzero_fill
     - frames of 4 to 40 octets and 20 of mixed length with 0xAA in the fill octets of the last DATA
       word and the link CRC of the EOF taken over them
     - DR-44
     - passing
   * - fcs16_pulled_clock
     - ``pulled_clock`` in FCS-16 mode; abort time
     - DR-5, 1 µs abort
     - passing, abort 494 ns after the last rx edge
   * - fcs16_pull_eof
     - a 432-octet all-escape frame on an idle line, the clock pulled at its EOF word, which carries
       the FCS-16; abort time
     - 1 µs abort
     - passing, abort 522 ns after the last rx edge
   * - fcs16_pull_runt_eof
     - one bit of the FCS-16 flipped in the link FIFO write of an EOF entry, forced on the net
       ``rx_path.link_data``, then the clock pulled with 3 runts at the EOF word of a 432-octet
       frame; the corrupted frame must end with an abort after its payload or be missing, and
       ``LINK_CRC_ERRORS`` must read 1; abort time
     - DR-43
     - passing, the corrupted frame aborted, abort 287 ns after the last rx edge
   * - fcs16_abort_ends
     - a tx reset inside an all-escape jumbo frame, a CHECK and an EOF mismatch and a cut on loss
       in FCS-16 frames; every abort with the abort sequence, line credit back to 0 when idle; abort
       time
     - DR-42
     - passing, 4 aborts on the line, abort 482 ns after the last rx edge
   * - fcs16_mode_switch_shortest
     - 9 writes that set and clear ``FCS16`` in back-to-back 4-octet payloads, 10 µs and one link
       word apart, so that the writes end at every link word of three frames
     - DR-47
     - passing, each change shown by 228 to 680 frames; the first frame in the new mode had its SOF
       at the pins 21 ns before to 245 ns after the write
   * - fcs16_mode_switch_traffic
     - the same with 15 writes in back-to-back 36-octet frames of 5 link words
     - DR-47
     - passing since the fixes of DR-51, 22 underruns before (frames cut after 48 line octets);
       every frame that arrived is in a mode the writes allow
   * - fcs16_dr16_to16
     - 36 all-escape jumbo frames, then 40 mixed frames, so that the buffer fills; ``FCS16`` set with
       117 KiB stored in FCS-32 mode, cleared 30 µs later and set again after the source resumes
     - DR-16
     - passing, 119,860 octets stored in FCS-32 at the first write, 42 frames sent while the
       register held the other mode
   * - fcs16_dr16_to32
     - the same traffic in FCS-16 mode, ``FCS16`` cleared with the buffer full
     - DR-16
     - passing, 119,886 octets stored in FCS-16 at the write
   * - fcs16_write_after_resets_rx
     - 40 mixed frames in FCS-16, rx reset alone 4 µs into traffic, ``FCS16`` cleared in the first
       access after the release
     - resets
     - passing, 33 frames in FCS-32 after it
   * - fcs16_write_after_resets_core
     - 32 mixed frames, core reset alone 4 µs into traffic, ``FCS16`` set in the first access after
       the release
     - resets
     - passing since the egress FIFO refuses a read request in reset (below); 18 frames in FCS-16
       after the write
   * - fcs16_write_after_resets_tx
     - the traffic of ``tx_reset`` in FCS-16 with 20 more mixed frames, tx reset alone 3 µs into
       traffic, ``FCS16`` cleared in the first access after the release
     - DR-15, DR-16, resets
     - passing, 6 frames stored during the reset sent in FCS-16 after the write, 323 later ones in
       FCS-32
   * - fcs16_write_after_resets_board
     - 30 mixed frames in FCS-16, ``reset_n`` low for 1 µs 9 µs into traffic, ``FCS16`` set in the
       first ``reg_clk`` cycle after the register domain leaves reset
     - resets
     - passing, 24 frames in FCS-16 after it
   * - fcs16_board_reset
     - the same without the write, so ``FCS16`` keeps its reset value 0
     - resets
     - passing, 13 frames in FCS-32 after the reset
   * - fcs16_mode_in_core_reset
     - the traffic of ``fcs16_write_after_resets_core``, ``FCS16`` set while the core is in reset
     - resets
     - expected failure, as ``fcs16_write_after_resets_core``; 18 frames in FCS-16 after the release
   * - fcs16_mode_in_core_reset_late
     - the traffic of ``core_reset_lead`` ahead of 20 mixed frames, core reset 9 µs into traffic,
       ``FCS16`` set while the core is in reset
     - resets
     - passing, 14 frames in FCS-16 after the release

The states are from one run of the whole file on commit 5a28c33 (``POS_TB_JOBS=3
POS_TB_PARALLEL=3``), which gave 124 passed, 5 expected failures (the four above and
``fill_after_tx_reset``), 110 skipped and 6 failed in 454 s. The failures are
``cut_behind_720_lead44``, ``cut_behind_1000_lead60``, ``cut_behind_696_lead44``,
``cut_shared_first_word``, ``cut_wrap_lead44`` and ``closed_start_gap5_bit3``, whose frame cut
by the pull is dropped instead of aborted. They fail in the same way with the testbench and runner
of main on this RTL, whose CRC-16 unit delays every link FIFO entry by two ``rx_clk`` cycles, so a
pull a few words into a frame now stops its SOF in the ingress pipeline. Their pulls were then
moved one link word later (word 7 of the cut frame instead of 6, and 6 IDLE words instead of 5 for
the closed-rule pair), so that the cut frame's SOF is again the last word stored, and all six
passed: abort 957, 1,184, 1,131, 1,051 and 957 ns after the last rx edge for the first five. The 23 FCS-16 scenarios
took 202 s of simulation in all, about 67 s of wall time three at a time.

Further checks of these scenarios: three frames in one line word (the end of one frame, a whole
frame and the start of a third), both FCS-16 octets escaped on the line, at least 100 KiB (102,400
octets, 4 + L a frame in FCS-32 and 6 + L in FCS-16) stored in the old mode at one write of the run,
counting the frames whose EOF was at the pins 400 ns before the write and whose first octet reached
the line after it, at least three frames that left the line while the register surely held the
other mode, and at least three whole frames in the new mode after each change that the scenario
names. ``test_fcs16_checks_catch_planted_faults`` shows each of these checks and the mode order
failing on made-up runs: a frame in the new mode before the window, one in the old mode after it,
a return to the old mode inside it, a change shown by two frames, 90 KiB stored, frames all in the
register's mode, no word with three frames, one FCS-16 octet unescaped, and a corrupted frame that
leaves whole or is not counted.

``POS_LONG=1`` adds three full-length runs in FCS-16 mode with the traffic of ``long_all_escape``,
``long_shortest`` and ``long_after_stop``. They passed on commit 8623c79 (``POS_LONG=1`` with
``-k long_fcs16``, two and one simulations side by side), every frame whole with a good FCS-16 and no
underrun.

=========================  =======  ===========  ===========  ========  =======  ===============  ======
Scenario                   Frames   Payload      Line         Backlog   Worst    Simulated        Wall
                                    octets       octets       pairs     latency                   time
=========================  =======  ===========  ===========  ========  =======  ===============  ======
long_fcs16_all_escape      6,040    7,274,514    14,587,117   6,008     1,096    12,918 µs        264 s
long_fcs16_shortest        70,320   2,860,640    5,898,194    59,839    1,081    5,372 µs         122 s
long_fcs16_after_stop      377      376,647      755,663      374       1,081    823 µs           17 s
=========================  =======  ===========  ===========  ========  =======  ===============  ======

Line octets are those between flags, escapes included, latencies are in nanoseconds and no
backlogged pair had an idle octet between its frames. In ``long_fcs16_after_stop`` the source spent
4,058 words after stop rose, against the 3,501 the check asks for.

Planted faults
--------------

Five faults were picked by line in the FCS-16 logic with ``tools/mutate.py pick``, which appends a
row for a named line and an operator of the fixed list, and refuses a line that already has a row or
to which the operator does not apply. The fixed list has no operator that makes the scheduler read
the register, so M071 makes it read another prefix bit. The rows were run on commit 5a28c33 with
``tools/mutate.py run --ids M069 M070 M071 M072 M073 --jobs 3`` and ``POS_TB_JOBS=1``, in 4 minutes,
each check 71 to 90 s with its testbench build. Each of the three checks passed on the unmodified
tree. With M069 among the CI rows, ``test_ci_faults_caught`` passed on commit 433ed70 in 621 s with
``POS_MUTANT_JOBS=3``.

====  ==========================  ================  =========================================  =============================  =======
Row   Line                        Operator          Fault                                      Check                          Verdict
====  ==========================  ================  =========================================  =============================  =======
M069  pos_rx_fcs16.sv:22          literal_plus_one  CRC-16 polynomial 0x8409, CI row           ``fcs16_mixed``                caught
M070  pos_rx_fcs16.sv:81          zero_constant     CRC-16 initial value 0                     ``fcs16_mixed``                caught
M071  pos_scheduler.sv:277        bit_index         mode taken from prefix bit 13, not 14      ``fcs16_dr16_to16``            caught
M072  pos_classify.sv:109         reset_value       ``fcs16`` field never seen, so an FCS-16   ``fcs16_mixed``                caught
                                                    end gets the four FCS-32 octets
M073  pos_writer.sv:228           drop_not          FCS-16 EOF good without its complement     ``fcs16_pull_runt_eof``        caught
====  ==========================  ================  =========================================  =============================  =======

Findings
--------

Back-to-back frames of 36 octets, and the frames of 23 to 35 octets of the length sweep, underrun
on a line without a backlog: the egress line sends two or three words of the frame and then aborts
it. Each such frame is cut at the start of its last line word, which holds its last octets and its
flag. The same traffic in FCS-32 mode gave 84 underruns in 2,720 frames on this RTL and 86 on the RTL
of be204fc, so the FCS-16 option does not cause it. The cause and its fix are DR-51, and
``b2b_36_octets`` passes since.

A core reset 4 µs into traffic (``fcs16_write_after_resets_core``, ``fcs16_mode_in_core_reset``)
made the ports check count one fault on the egress FIFO, also without any ``FCS16`` write and on
the RTL of be204fc. The fault was a read, not a write: the egress line's read request is two
registers behind the FIFO head it saw, so a request made just before a core reset put the FIFO's
tx side in reset reached the FIFO in its second reset cycle. The FIFO held its pointers and ignored
it, but the port took the request. The FIFO now refuses a read request while its tx side is in
reset, and both scenarios pass.

Not covered: an FCS-16 frame ended by a length error, because the writer stores lengths that match
and no pin can make one that does not, and the abort word of a tx reset, which the reset keeps off
the line. The write in the first cycle after an rx, core or tx reset is the first SPI transaction
after the release, not the first core cycle.


Not covered
===========

* DR-7, the sizes of the FCS-16 option, which are not a test of this testbench.
* DR-12 is covered by the link generator's own tests and by the jumbo payload rate on the ingress
  link that the full-length runs report, not by a check here.
* ``RELEASE_LEVEL`` 0 and ``STOP_LEVEL`` above 7,616 are not driven (see Registers, control bits
  and reset edges). An overflow with ``RELEASE_LEVEL`` above ``STOP_LEVEL`` is driven only in the
  writer and scheduler unit test ``overflow_inverted``.


Running
=======

``python3 -m pytest tests/test_top.py`` builds the testbench once under ``build/tb_top/obj`` (kept
while its inputs are unchanged) and runs the selected scenarios three at a time
(``POS_TB_PARALLEL``). Each scenario leaves its traffic, logs, ``line.words``, ``line.times`` and
``summary.txt`` in ``build/tb_top/<scenario>``. ``POS_TB_PLUSARGS`` adds plusargs ahead of the
scenario's own, ``POS_TB_JOBS`` sets the build jobs (4) and ``POS_TB_DUT`` replaces the design by
the listed files. ``POS_COVERAGE=1`` builds the testbench with line coverage under
``build/tb_top_coverage``, where each scenario also writes its ``coverage.dat``.


Register block
==============

The unit testbench ``tb/unit/tb_regs.sv`` drives ``pos_regs`` (with its ``pos_spi_target``) and two
``pos_counter_bank`` instances wired as in ``camelback_pos_top``: eight core counters with the
``FILL`` gauge on ``core_clk`` and two tx counters on ``tx_clk``, whose clear index is offset by
eight. The clocks run at 50, 90 and 150 MHz. Each domain reset comes through ``pos_reset_sync``
from a board reset input, and the core and tx resets also from the ``SOFT_RESET`` bits. The tx
soft reset skips the gearing sequence of ``pos_tx_start``. The expected values come from the
register map, the SPI host port and the table of behaviour where requests meet in the interface
manual, and from the reset table of the specification. The runner is
``tests/test_unit_regs.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Behaviour
   * - ``tb/unit/tb_regs_host.sv``
     - SPI host in mode 0 at 8 MHz with each level 62.5 ns, ``spi_cs_n`` high for 100 ns between
       transactions and half a bit from ``spi_cs_n`` to the first and from the last clock edge.
       A random wait of 0 to 20 ns ahead of each transaction moves the edges across the
       ``reg_clk`` phases. Every move of ``spi_miso`` must fall 40 to 100 ns after the rising
       edge that ends a bit of a read, after the dummy octet. ``spi_miso`` must be low at every
       edge of a write, in the command octet of a read and after its data, and never unknown.
   * - counter monitor
     - The bank takes each cycle's events through a register, which must hold the events the
       testbench drove in the cycle before. Every cycle of each counter domain, the counter
       register must be its previous value plus the events in that register, zero in its domain's
       reset, or, once a clear of it has been written, the events of the clearing cycle alone.
       The value each cycle would snapshot is kept with its time.
   * - read check
     - A read of a counter or ``FILL`` must return the value of one cycle between the 8th and 16th
       rising edges. Every other read must match the register model.
   * - settings check
     - 1 µs after a write the settings outputs must carry the register values, each retrain
       request must have moved its toggle once, and the settings bundle and the clear index may
       change only with their toggles.

``tb/unit/tb_regs_settings.sv`` adds ``pos_core`` and ``pos_egress_line`` behind the register
block, with no traffic, and reads their settings registers through the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Section
     - Stimulus and checks
     - State
   * - reset_values
     - after the power-on reset, after writes to every RW register and after a 1 µs board reset,
       every address reads its reset value (``ID`` 0x504F5301, ``CONTROL`` 1, ``LEAD`` 44,
       ``STOP_LEVEL`` 7,616, ``RELEASE_LEVEL`` 4,096, the rest 0, ``STATUS`` the live bits) and the
       settings outputs carry the defaults
     - passing
   * - access
     - ``STATUS`` follows its input; ``CONTROL`` keeps bits 0 and 1, bits 2 and 3 read 0 and move
       their toggles, reserved bits of ``CONTROL`` and ``SOFT_RESET`` read 0 after writes of ones;
       ``LEAD`` written 0, 1, 7 and 35 reads 36, and 36, 37, 44, 500 and 1,023 read as written,
       also on ``lead_words``; thresholds over 0 to 12,288; writes to ``ID``, ``STATUS``, ``FILL`` and
       every unlisted address change nothing and unlisted addresses read 0; extra clocks after a
       write or a read are ignored
     - passing
   * - cut
     - writes to ``LEAD``, a counter and ``CONTROL`` cut by ``spi_cs_n`` after 0 to 39 edges are
       ignored; reads cut in the command, the dummy octet and the data; each followed by a whole
       transaction that must be accepted
     - passing
   * - back_to_back
     - 160 random reads, writes and counter clears with ``spi_cs_n`` high for exactly 100 ns and
       clock levels of 60/65, 65/60 and 62.5/62.5 ns
     - passing
   * - snapshot
     - random reads of counting counters and of a gauge that changes all its bits every cycle;
       two core and two tx counters preloaded so that their carry from 0xFFFFFFFF to 0 falls
       from 12 cycles before to 12 cycles after the snapshot (at least 20 of 25 reads must have
       the carry inside the window)
     - passing
   * - wrap
     - every counter preloaded to 0xFFFFFFFF less its index, then one event a cycle for 133 ns,
       and again from 0xFFFFFFFE with up to three events a cycle for 1 µs
     - passing
   * - clear
     - clears of each counter while it counts one to three events every cycle; the clearing
       cycle's events must be the new value
     - passing
   * - domain_reset
     - counters and ``FILL`` read 0 while their domain is held by ``SOFT_RESET``, the other
       domain's counters keep counting, and all count again after the release
     - passing
   * - first_after_reset
     - ``spi_cs_n`` falls 0 to 15 ns after ``rst_reg`` falls; the write or read must be accepted
     - passing
   * - board_reset_mid
     - a 100 ns board reset at edges 1 to 6 of a read of ``STATUS``, and in the command, data or
       last edges of writes and reads; the rest must be ignored and nothing may change
     - passing since commit bac6552; before it the rest of the read was decoded as a write from a
       shifted bit, which cleared ``CONTROL`` (scrambler off), set ``LEAD`` to its floor, then 20
       words, or cleared ``FRAMES_STORED``
   * - begun_in_reset
     - ``spi_cs_n`` falls in the board reset, which ends 50 to 170 ns later, and a write of
       ``LEAD`` or ``CONTROL`` or a read of ``ID`` follows; wholly inside the reset as well
     - passing since commit bac6552; before it the write was taken and the read drove
       ``spi_miso``
   * - clear_then_domain_reset
     - a clear, then a core (and a tx) soft reset alone, with events every cycle after the release;
       then clears of a core and a tx counter written while both domains are held in reset, which
       must be dropped
     - passing since commit 601fc8f; before it the bank cleared the last cleared counter again
       just after the release and lost the events it had counted since (counter 2 went from 3 to 1
       at commit 6182a7e)
   * - reg_reset_alone
     - the register domain reset alone after one clear and a ``CONTROL`` write with both retrain
       requests, core and tx running; the request toggles and the clear index must not move
     - passing since commit 601fc8f; before it ``FRAMES_STORED`` was cleared. Not reachable in the
       top level, where every source of ``reg_rst`` also resets the core
   * - reset_in_read
     - a core reset, a tx reset or a lost tx lock starts during a read of a counter or ``FILL``
       after the bank has taken the snapshot, either 1 or 30 ns after the bank's ready toggle,
       before the register domain captures it, or 200 to 950 ns after the end of the command
       octet, and lasts 100 ns or 3 µs. The read must return the value of one cycle between the end
       of the command octet and the start of the reset. With a lost tx lock it must return 0, and
       lost locks 960 to 1,010 ns after the end of the command octet, within one ``reg_clk`` cycle
       of the end of the dummy octet or just outside it, must return 0 or the snapshot as the
       manual gives. The next read must return a value of one cycle
     - passing
   * - first_after_domain_reset
     - a core or tx reset held while a read or a clear is written, and released as the request
       toggle moves, so that the request reaches the bank in the first cycle out of reset, or one
       cycle earlier; the counter, or for ``FILL`` the bank's gauge register, is preloaded in the
       half cycle before the first edge. In the first cycle the read returns the preload and the
       clear zeroes the counter; a cycle earlier the read returns 0 and the counter keeps the
       preload
     - passing
   * - status_moving
     - 60 reads of ``STATUS`` while one or two of its bits move every 0.2 to 2.2 µs, away from
       the ``reg_clk`` edges; each bit read must be a level that the bit had at a ``reg_clk`` edge
       from the end of the command octet to 100 ns after the end of the dummy octet, the upper
       bits 0, and a quarter of the reads must have a bit move in that window
     - passing
   * - settings (``tb_regs_settings``)
     - ``LEAD``, thresholds and ``STOP_FORCE`` written while the core alone is held in reset
       (``LEAD`` 10 must arrive as 36), ``SCRAMBLE`` while tx alone is held, and both at once;
       after the release the core's settings and the egress line's scrambler enable must match
       the registers within 1 µs
     - passing

The sections run in Verilator. ``reset_values``, ``first_after_reset`` and ``begun_in_reset`` also
run in Icarus Verilog with fewer addresses (``+short``), so that an unknown ``spi_miso`` or counter
value is seen.
The settings testbench runs in Icarus Verilog only.

The stop testbench ``tb/unit/tb_regs_stop.sv`` drives ``pos_regs`` and ``pos_core`` together, with
the link FIFO entries of one jumbo frame let through one DATA word at a time, so that the fill
steps by one word, and the egress FIFO read back at once when the buffer is to drain. In every core
cycle it compares the core's ``stop`` with a model of the stop level on the fill and the thresholds
of three cycles before. ``test_stop_meeting`` runs its two cases in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - Stimulus and check
     - State
   * - ``lag``
     - ``STOP_LEVEL`` 100 and ``RELEASE_LEVEL`` 60, the fill stepped over 100, then read down below
       60; stop must rise and fall exactly three cycles after the fill crosses
     - passing on commit 7156e4d: 3 cycles both ways, no cycle off the model
   * - ``write``
     - 24 trials of ``STOP_LEVEL`` written from 200 to 300 with the fill at 200, its step to 201
       placed 0 to 7 cycles after the register block's resend count reaches 13; the thresholds the
       writer holds must be the whole old or the whole new value in every cycle, stop must follow
       the model, and the steps must fall in the cycle the new level arrives and on both sides of it
     - passing on commit 7156e4d: steps from 4 cycles before to 4 after the arrival, 23,234
       comparisons, none off the model

Two faults, each a temporary edit, made both cases fail once: ``>=`` for ``>`` in the writer's
stop comparison (stop high with the fill at the level), and a second stop register in the core
(lag 4 cycles both ways).

The writer and scheduler unit testbench (``tests/test_unit_writer_sched.py``) has two further
scenarios for the rows of the interface manual and the design review. ``overflow_inverted`` holds
the line with ``STOP_LEVEL`` 256 and ``RELEASE_LEVEL`` 8,000 until the buffer overflows, then lets
it drain. In every cycle stop must be the stop level's comparison of the fill two cycles before or
the drop, and the drop may end only, and must end, once the fill is below 8,000. 20 frames sent
with the fill under 7,000 must all be stored, with stop still asserted. It passes on commit 7156e4d
(34 overflow drops, 20 frames stored, all with stop asserted) and fails when the drop ends on the
stop level (drop held at 7,999 words). ``length_after_short`` writes a 3-word frame alone on an
idle line, then a frame whose end mark lies past its prefix length, and again with the end mark
short of it. Both frames must be aborted at the length error, with 2 length errors counted and no
word issued without a valid octet. It passes on commit 7156e4d and fails with 3 such words when
the scheduler sends empty units.

Three scenarios of the same testbench cover the link-error drain and the pad distance.
``loss_drain`` lets ``trained`` fall with ``hold`` low before a frame's SOF: the entries must be
taken as they come, the frame whose EOF was in the FIFO must be whole, the next one closed with
an abort and one cut, and the first SOF after training takes any sequence number. ``loss_hold``
raises ``hold`` with ``trained`` high, so no frame may be closed until ``trained`` falls, and then
within 9 cycles. ``pad_first`` ends a 62-word frame and a shortest frame in one partial word
behind a backlog, and the pad must be written within 4 cycles of fewer than 32 unread words
lying ahead of the first frame's first word, and not before. The testbench shows no entry for two
cycles after a LOSS word, as the core reads none, so no scenario shows the writer taking the entry
behind a LOSS as a LOSS. ``tests/test_unit_writer_faults.py`` plants five faults in the writer
(the pad distance from the last frame stored, a 40-word distance, a LOSS of its own on ``trained``
low alone, on ``hold`` alone, and none at all), and each must fail its scenario. The rx monitor's
testbench times the drain edge by edge (a LOSS word at once, 3 and 7 cycles on, the limit with no
LOSS word, a retrain, a soft reset and a lost clock inside the drain, and a LOSS word with no link
error), and seven planted faults in ``tests/test_unit_rx.py`` must fail it.

Planted faults, each in a copy of one RTL file, must make their section fail:

==============================  ========================  ==================================================
Fault                           Section                   Change
==============================  ========================  ==================================================
lead_floor_missing              access                    ``LEAD`` stored without the floor of 36
reserved_bits_kept              access                    ``SOFT_RESET`` reads back the written upper bits
unlisted_address_clears         access                    any address from 0x10 up clears a counter
pins_reset_to_idle              begun_in_reset            the pin synchronizer reset to the idle levels
write_at_39th_edge              cut                       a write takes effect at the 39th edge
miso_held_after_cut             cut                       ``spi_miso`` not driven low at ``spi_cs_n`` high
clear_loses_cycle               clear                     a clear drops the events of its cycle
saturating_counter              wrap                      counters stop at 0xFFFFFFFF
upper_half_not_frozen           snapshot                  the upper 16 bits follow the counter after the
                                                          snapshot
gauge_kept_in_reset             domain_reset              the bank's gauge register is not cleared by its
                                                          domain reset
bank_toggles_reset              clear_then_domain_reset   the bank's toggle synchronizer is reset with the
                                                          bank
request_toggles_reset           reg_reset_alone           the request toggles and the clear index are reset
                                                          with the register domain
fill_snapshot_cleared_in_reset  reset_in_read             the bank's ``FILL`` snapshot register is cleared
                                                          by its domain reset
tx_capture_kept_on_lost_lock    reset_in_read             the tx capture register is held at 0 only by the
                                                          tx soft reset bit, not by a lost tx lock
bank_seen_reset                 first_after_domain_reset  the bank's copies of the request toggles are reset
                                                          to 0 with the bank
status_sent_live                status_moving             each data bit of a read is taken from the live
                                                          read data as it is shifted out
settings_sent_on_change         settings                  the settings are sent only when they change
==============================  ========================  ==================================================

The counters have no preload, so the wrap and the carry sweeps write the counter register of the
bank through the hierarchy at a falling clock edge, with the increments held at zero where the
value must be exact. The counter monitor takes the written value as the new start.
``first_after_domain_reset`` writes the bank's gauge register in the same way for ``FILL``. The
monitor takes ``FILL`` from that register, which loads the gauge input one cycle late and is 0 in
reset, so a ``FILL`` read in the first cycle out of reset returns the register's reset value unless
it is preloaded.

Runs
----

``python3 -m pytest -q -p no:cacheprovider -n 2 tests/test_unit_regs.py`` gave 22 passed and 4
expected failures in 86 s on commit 92adb4f, and 26 passed and 2 expected failures in 79 s on
commit bac6552, the Verilator build included each time (about 2 minutes on one worker, as
``make test`` runs it). Every passing section was seen to fail on its planted fault at commit
bac6552 or, for ``board_reset_mid``, on the design before it, and the two expected failures fail on
the design. After commit bac6552 ``tests/test_top.py`` passed ``mixed``, ``rx_reset``,
``core_reset``, ``tx_reset``, ``board_reset`` and the four-state run. The runs gave these figures,
none of which the manual bounds:

=================================================  ======================================
Figure                                             Run
=================================================  ======================================
snapshot after the end of the command octet        7 core cycles, 12 to 13 tx cycles
clear after the 40th rising edge of its write      78 to 115 ns
settings in the core after its release             149 ns at most
scrambler enable in the egress line after release  267 ns at most
=================================================  ======================================

On commit 6182a7e, with the counter banks taking their events through a register (commit ca8fcc9)
and the lead floor of 36 words, the same command gave 26 passed and the same 2 expected failures in
84 s. The figures above and the planted faults were not taken again on that commit.

On commit 601fc8f, with ``tests/test_unit_regs_map.py`` in the same command, it gave 31 passed and
no expected failure in 96 s. Every section passed, each planted fault of the table was caught, the
two new ones among them, and the figures above were not taken again.

On commit 5cff7b9, where the SPI target reads capture registers of the register domain loaded on
each bank's ready toggle and the banks clear from an index register of their own (commit 5c9874d),
the same two files on one worker (``-n 1``) gave 31 passed in 96 s. The snapshot still came 7 core cycles or 12 to 13 tx cycles after the end
of the command octet, and a clear 85 to 126 ns after the 40th rising edge, one core cycle later
than before. ``gauge_kept_in_reset`` replaces ``snapshot_kept_in_reset``, whose reset of the
snapshot register no longer exists, and was caught.

The ``pos_spi_target`` defect was that the pin synchronizer reset to the idle levels, so the
target could not tell a transaction under way at the release. Its pins are now sampled through the
reset. Until commit 601fc8f the copies of the snapshot and clear toggles in ``pos_counter_bank``
reset to 0 while the register domain's toggles could be 1, and the reset of ``pos_regs`` returned
the request toggles and the clear index to 0, so either reset alone made an edge that the other side
took as a request. The banks now sample the toggles through their reset, and the register block
keeps its request toggles and clear index through its own. Where the manual is silent the testbench
takes no rule:
the ``spi_cs_n`` setup and hold to ``spi_sck``, the field widths of ``LEAD``, ``STOP_LEVEL`` and
``RELEASE_LEVEL`` (written with ones they read 0x3FF, 0x3FFF and 0x3FFF), when ``spi_miso`` falls
after ``spi_cs_n`` rises, and how soon settings reach a domain after its release, which is checked
against the 1 µs that the manual gives for a threshold or scrambler change. The manual now gives
the outcome of a retrain request written while its domain is in reset, but this testbench, which
has no egress line or clock monitor behind the register block, does not check it.

On commit 5c40a97 the same command gave 36 passed in 88 s. The sections ``reset_in_read``,
``first_after_domain_reset`` and ``status_moving`` were added there, and each failed on its planted
fault. They hold a domain in reset through the testbench's own ``hold_core`` and ``hold_tx``, which
stand for a PLL losing lock, because a ``SOFT_RESET`` write cannot land inside another transaction.

On commit 202a918 the tests follow the snapshot capture of commit 5c9874d, which had left
``reset_in_read`` and ``first_after_domain_reset`` failing with the planted faults
``fill_snapshot_kept_in_reset`` and ``bank_seen_reset``. ``reset_in_read`` expected 0 after a
domain reset inside a read, the outcome before the snapshot register lost its reset, and
``first_after_domain_reset`` expected ``FILL`` to be the gauge input of the first cycle, where the
bank now snapshots its gauge register. The section now also starts the reset between the bank's
snapshot and the capture in the register domain, which is where a reset of the snapshot register
would show, and drives a lost tx lock into the register block through two flip-flops as the top
level does. ``fill_snapshot_kept_in_reset`` left the table because the reset it removed is gone.
``fill_snapshot_cleared_in_reset`` takes its place on the snapshot register, and
``tx_capture_kept_on_lost_lock`` shows the lost-lock check failing. ``bank_seen_reset`` follows its
two lines into the rewritten block. With ``tests/test_unit_regs_map.py`` in the same command and
four workers (``-n 4``) the file gave 38 passed in 52 s, and every planted fault was caught.
``tests/test_mutants.py`` gave 32 passed in 470 s on the same commit, where the CI row in
``pos_regs`` runs this file. On commit bcfaba1, which changes only documents after it,
``tests/test_top.py`` passed the 37 tests selected by ``counter``, ``clear``, ``snapshot``,
``reset``, ``meeting`` or ``retrain`` in 100 s, and ``make lint`` passed.

The lost tx lock runs of ``reset_in_read`` on that commit gave these outcomes, with the lock loss
counted from the end of the command octet and the 16th rising ``spi_sck`` edge 1,000 ns after it:

==========================================  ====================================  ============
Lock lost                                   Low in the register domain from       Read
==========================================  ====================================  ============
1 or 30 ns after the bank's ready toggle    841 to 891 ns before the 16th edge    0
500 and 800 ns                              173 to 471 ns before the 16th edge    0
960 ns                                      5 ns before the 16th edge             0
975 ns                                      6 ns after the 16th edge              0
990 ns                                      24 ns after the 16th edge             the snapshot
1,010 ns                                    50 ns after the 16th edge             the snapshot
==========================================  ====================================  ============

The manual had given 0 only for a lost lock that reaches the register domain before the end of the
dummy octet, which the 975 ns row contradicts. It now gives 0 for a lock lost more than one
``reg_clk`` cycle before the end of the dummy octet, and the 990 ns row falls in the cycle where it
allows either outcome.

Not driven: ``STATUS`` bits from the real sources (the testbench drives the input), the tx soft
reset and a lost tx lock through ``pos_tx_start`` (the testbench resets the tx domain without the
gearing sequence), a tx clock that stops while the lock is lost, and a frame that uses the settings
after a domain reset, which needs traffic and is left to the top-level testbench.


On commit 7156e4d, with the stop testbench added, ``python3 -m pytest -q -p no:cacheprovider -n 3
tests/test_unit_regs.py`` gave 39 passed in 72 s, ``test_stop_meeting[lag]`` and
``test_stop_meeting[write]`` among them, and ``tests/test_unit_writer_sched.py`` with
``tests/test_unit_writer_sched_events.py`` gave 35 passed in 57 s, ``overflow_inverted`` and
``length_after_short`` among them. Every planted fault of the register table was caught in that
run (``test_planted_fault_is_caught``).
