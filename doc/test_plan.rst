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
       lane's octet boundary on 16 training octets in a row, deskews the lanes on the word marker
       and writes every word from training on to ``line.words`` and the time of its first bit to
       ``line.times``. Words are held 32 deep and dropped when a lane's boundary moves, so the
       misaligned words before retraining never reach the de-stuffer. It also counts unknown lane
       samples once training is seen.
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
corrupt link word   the corrupt word, up to the first fall of ``stop_p`` after it
core reset,         every frame that starts before the first fall of ``stop_p`` after the
board reset         release
tx reset            frames that start before 1 µs after the reset, at most 960 line octets of
                    them (the credit window, the packer ring and the words in flight), not
                    counting the head of the first one that reached the line before the cut
pulled frame        the frame the pull cut must be aborted or missing, never whole
==================  ===========================================================================

The lanes may carry anything while the tx side is in reset, so an abort that overlaps a tx or
board reset may end in octets that belong to no frame. It counts as the due frame's abort when
it starts with that frame's header and is ignored otherwise.

A lost or aborted frame must not lie before a frame that had left the line before the event.
Frames that ``linkgen.py`` marks ``may-abort`` or ``may-drop`` (after a header check error) are
taken as marked. A frame that fails its EOF check must show its whole payload and the abort, or
nothing.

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
  ended on the line, the two frames must share one flag.
* Split escape: the core reset must end a frame whose words end in 0x7D with a single 0x7E after
  such a word.
* Retraining: after every reset, pull and corrupt link word, ``stop_p`` must fall again and at
  least three frames sent after that must appear whole. The run ends only once ``stop_p`` is low
  and ``status[0]`` shows the link trained.
* Spend after stop: in the run after stop, one stop episode must see at least 3,501 words
  (4,096 less a jumbo frame) of frames started while ``stop_p`` was high.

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
   * - idle_error
     - mixed frames, one corrupt IDLE word from ``tests/cases/top/idle_error.link``, retraining
       without the host, then mixed frames
     - DR-6
     - passing
   * - rx_reset
     - 40 mixed frames, rx soft reset 4 µs into traffic, SPI access after it; every counter read
       at the end against the traffic, so ``LINK_LOSSES`` must stay 0 and ``ABORTS_SENT`` must count
       the frame cut by the reset
     - DR-5, resets
     - passing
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
   * - board_reset
     - 30 mixed frames, ``reset_n`` low for 1 µs, 9 µs into traffic, SPI access 100 ns after it
     - resets
     - passing
   * - pulled_clock
     - two 3,000-octet frames on an idle line, the clock pulled for 4 µs in word 120 of the second,
       with 3 runt pulses, then 10 mixed frames after retraining; abort time
     - DR-5, DR-6, 1 µs abort
     - passing, abort on the line 788 ns after the last rx edge
   * - dr5_pulls
     - twelve 600-octet frames with 300 IDLE words between them, and one pull of 3 µs with 2 or 3
       runt pulses each between frames, at the SOF, in DATA word 10, at the CHECK word and at the
       EOF; abort time
     - DR-5, DR-6, 1 µs abort
     - passing: the SOF pull drops its frame, and the DATA, CHECK and EOF pulls put their aborts
       on the line 664, 748 and 870 ns after the last rx edge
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
     - passing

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
     - expected failure: 6,040 frames whole and no underrun, but the line was idle for 12 octets
       between frames 6009 and 6010, once in 6,009 backlogged pairs
   * - long_shortest
     - 70,000 shortest frames with an all-escape jumbo frame ahead of every 250, across a wrap
       of the sequence number, then 40 with 300 IDLE words after each
     - DR-1, DR-2, DR-9
     - passing, no idle octet in 70,182 backlogged pairs
   * - long_jumbo
     - 1,200 jumbo frames with an all-escape jumbo frame ahead of every 20, then 10 with 1,200
       IDLE words after each
     - DR-1, DR-12
     - passing, no idle octet in 1,253 backlogged pairs
   * - long_mixed
     - 12,000 mixed frames with an all-escape jumbo frame ahead of every 40, then 100 with 1,200
       IDLE words after each
     - DR-1, DR-3
     - passing, no idle octet in 12,300 backlogged pairs, worst first-octet latency 1,008 ns

``long_backlog`` and ``long_after_stop`` also report the worst first-octet latency, taken on
their first frame. The states are from the run on commit 3b77dc5, at the lead of 28 words.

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
     - expected failure: 340 octets stored, 677 line octets, abort on the line 1,256 ns after the
       last rx edge
   * - abort_closed_plain
     - the same with an unescaped payload
     - DR-18
     - passing: abort on the line 976 ns after the last rx edge
   * - abort_under_lead
     - an unescaped jumbo frame on an idle line at the default ``LEAD``, the clock pulled for 4 µs
       at bit 3 of its link word 50, a few words before the lead is stored, so that the frame is
       closed under the lead; then 10 mixed frames after retraining; abort time
     - DR-18, DR-21
     - expected failure: abort on the line 1,104 ns after the last rx edge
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
     - expected failure: abort on the line 1,091 ns after the last rx edge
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

Not run: the testbench assertion of DR-23 on fill words written while a closed frame waits (the
full line check sees only fills between frames of the backlog), 100 tx resets with C checked
every cycle (DR-26), an escape-dense credit-bound frame cut by a pull (DR-22), and the unit test
of DR-28 on words with no valid octets.


Results
=======

The states of the CI scenarios in every section are from one run on commit 6182a7e::

    POS_TB_JOBS=2 POS_TB_PARALLEL=2 python3 -m pytest -q -rxX -p no:cacheprovider tests/test_top.py

It gave 66 passed, 3 expected failures (``abort_closed_escaped``, ``abort_under_lead`` and
``lead_60_pull``) and the 7 full-length scenarios skipped, in 343 s including the testbench build
and the four-state run. The worst first-octet latency on an idle line was 1,080 ns
(``dr4_idle_line``) against the 2 µs budget. In the passing scenarios that time the abort after a
pull, it reached the line 664 to 976 ns after the last rx edge, and in the three expected failures
1,091 to 1,256 ns, against 1 µs. ``all_escape``, ``decoder_loss``, ``tx_reset_escape_backlog``,
``test_overflow_status``, ``lead_default_plain_jumbo`` and ``lead_floor_plain_4000`` were expected
failures in earlier runs and pass on this commit.

The full-length scenarios were last run on commit 3b77dc5 with ``make long`` (full-length rates
record): every one passed except ``long_all_escape``, which stays an expected failure with one
12-octet gap before the last frame of its backlog.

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
is the switch, and it must leave none. In ``scramble_change`` both switches fell inside frames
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
because the fill is never below 0. With ``RELEASE_LEVEL`` above ``STOP_LEVEL`` the writer's RTL holds
stop while the fill is above ``STOP_LEVEL``, which was read and not run. A pulled clock counted one
``LINK_LOSSES``.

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


Not covered
===========

* DR-7 and DR-16 (FCS-16), because the option is not built.
* DR-12 is covered by the link generator's own tests and by the jumbo payload rate on the ingress
  link that the full-length runs report, not by a check here.
* ``RELEASE_LEVEL`` 0, ``STOP_LEVEL`` above 7,616 and ``RELEASE_LEVEL`` above ``STOP_LEVEL`` are
  not driven (see Registers, control bits and reset edges).


Running
=======

``python3 -m pytest tests/test_top.py`` builds the testbench once under ``build/tb_top/obj`` (kept
while its inputs are unchanged) and runs the selected scenarios three at a time
(``POS_TB_PARALLEL``). Each scenario leaves its traffic, logs, ``line.words``, ``line.times`` and
``summary.txt`` in ``build/tb_top/<scenario>``. ``POS_TB_PLUSARGS`` adds plusargs ahead of the
scenario's own, ``POS_TB_JOBS`` sets the build jobs (4) and ``POS_TB_DUT`` replaces the design by
the listed files.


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

Planted faults, each in a copy of one RTL file, must make their section fail:

================================  =======================  ==================================================
Fault                             Section                  Change
================================  =======================  ==================================================
lead_floor_missing                access                   ``LEAD`` stored without the floor of 36
reserved_bits_kept                access                   ``SOFT_RESET`` reads back the written upper bits
unlisted_address_clears           access                   any address from 0x10 up clears a counter
pins_reset_to_idle                begun_in_reset           the pin synchronizer reset to the idle levels
write_at_39th_edge                cut                      a write takes effect at the 39th edge
miso_held_after_cut               cut                      ``spi_miso`` not driven low at ``spi_cs_n`` high
clear_loses_cycle                 clear                    a clear drops the events of its cycle
saturating_counter                wrap                     counters stop at 0xFFFFFFFF
upper_half_not_frozen             snapshot                 the upper 16 bits follow the counter after the
                                                           snapshot
gauge_kept_in_reset               domain_reset             the bank's gauge register is not cleared by its
                                                           domain reset
bank_toggles_reset                clear_then_domain_reset  the bank's toggle synchronizer is reset with the
                                                           bank
request_toggles_reset             reg_reset_alone          the request toggles and the clear index are reset
                                                           with the register domain
settings_sent_on_change           settings                 the settings are sent only when they change
================================  =======================  ==================================================

The counters have no preload, so the wrap and the carry sweeps write the counter register of the
bank through the hierarchy at a falling clock edge, with the increments held at zero where the
value must be exact. The counter monitor takes the written value as the new start.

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

Not driven: ``STATUS`` bits from the real sources (the testbench drives the input), the tx soft
reset through ``pos_tx_start``, the tx capture held at 0 on a lost tx lock (``tx_locked`` is tied
high), and a frame that uses the settings after a domain reset, which needs traffic and is left to
the top-level testbench.

