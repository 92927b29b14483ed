=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it and
recomputing its budgets. A second reading of the plan added DR-13 to DR-16, and the specification
carries the fixes of DR-1 to DR-16. DR-17 to DR-28 come from a review of the specification and the
requirements alone, made after the credit loop, the buffer read path, the egress FIFO and the fill
rule had changed. DR-29 to DR-36 come from a review of the abort at once on loss, made from the
requirements and the specification as first written for it, before the RTL. Each was worked again
through the later specification and RTL, and where it is a design claim, by a top-level scenario,
whose figures are from the run of ``tests/test_top.py`` on commit 76a4d34. DR-37 to DR-41 were
found by the top-level testbench, the per-path crossing check and the unit tests, not by a review.
Each of these rows names the rule and section it concerns, and its Fix column says whether the finding is open, fixed or unfounded. The last column names the test or run that
covers the finding, and says so where it does not exist yet. The states and figures of the
top-level scenarios are from a run of ``tests/test_top.py`` on commit 6182a7e, and those of the
full-length scenarios from the run on commit 3b77dc5, which had the lead of 28 words, unless a row
names another commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A 1,500-octet frame starts on an idle line. The credit loop of about 35 core cycles is longer
       than a 24-word FIFO can cover, so the frame underruns after 384 octets.
     - serious
     - Exact reservations with refunds, a 768-octet window and a 64-word egress FIFO. The writer
       pads the partial word of the last frame stored before the scheduler reaches that frame, so
       that the last frame of a backlog follows the one before it.
     - Top-level ``backlog``, ``all_escape``, ``jumbo_cut_through`` and ``dr4_idle_line`` pass
       with no underrun, and the full-length ``long_backlog`` (20,252 frames) passes with no idle
       octet in 3,274 backlogged pairs. On commit 75be04e the top-level ``backlog_last_frame`` and
       the full-length ``long_all_escape`` pass with no idle octet in 9 and 6,009 backlogged pairs.
       Before the writer's change ``long_all_escape`` had one 12-octet gap before the last frame
       of its backlog.
   * - DR-2
     - The CRC slot taken from a 16-bit sequence number gives two frames slot 0 at the wrap, so a
       frame leaves with a bad FCS every 2.6 ms of shortest frames.
     - serious
     - The scheduler numbers the frames it sends, aborted ones included, modulo 3.
     - Top-level ``dr2_sequence_wrap``, 500 shortest frames across the wrap with one skipped
       number, passes.
   * - DR-3
     - 13-octet frames each followed by one IDLE word, behind an all-escape jumbo frame, are stored
       as two words each and bring the core below line rate.
     - serious
     - The writer pads a partial word only when the scheduler is starved or fewer than 32 unread
       words lie ahead of the last frame stored.
     - Top-level ``dr3_pattern_13`` (500 frames) passes, and the writer unit test checks that no
       word is padded while the backlog exists. A full-length run of this pattern is not written.
   * - DR-4
     - On an idle line the second word of a frame reaches the tx domain up to 20 ns after the first
       and a good frame is aborted.
     - serious
     - The egress line starts a frame only with two words visible or a closing word.
     - Top-level ``dr4_idle_line`` with all three clocks drifting passes, worst latency
       1,080 ns.
   * - DR-5
     - A one-sided FIFO reset or a runt clock edge corrupts a gray pointer and the reader replays a
       lap of old frames with good FCS.
     - serious
     - Whole-FIFO reset handshake, rx resets requested from the core after the reader stops, the
       reader stops on a lost clock, sequence checks, flush handled as underrun.
     - Murphi model ``formal/link_fifo.m``; FIFO unit test of one-sided resets; top-level
       ``rx_reset``, ``rx_reset_gearing`` (the rx soft reset, since commit a6be6db also requested
       through the rx sequencer after the reader stops), ``core_reset``, ``pulled_clock`` (abort after 788 ns) and ``dr5_pulls``
       (pulls with runts between frames and at SOF, DATA, CHECK and EOF, aborts after 664, 748
       and 870 ns) pass. The full-length ``long_dr5_pulls`` (eight pulls with runts at each point
       of a frame) passes.
   * - DR-6
     - The clock monitor holds in reset the divider it watches, so the link never retrains after
       one error.
     - serious
     - The watched divider has no reset, 16 toggles declare the clock present, the gearing restart
       is sequenced from the core clock with the monitor masked.
     - Top-level ``decoder_loss``, ``decoder_loss_core_ppm``, ``idle_error`` and ``late_rx_clock``
       pass, each retraining without the host; the rx path unit test retrains after a 50 µs pull.
   * - DR-7
     - FCS-16 in each CRC slot grows the slots and header unit by 13 to 18 %.
     - serious
     - One CRC-16 unit ahead of the buffer, slots select its stored octets.
     - Sizes before and after, and FCS-16 traffic, at that change. Not built yet.
   * - DR-8
     - An underrun right after a word ending in 0x7D sends 0x7D 0x7D 0x7E, which closes the frame
       with four arbitrary octets as its FCS.
     - minor
     - After a 0x7D the underrun abort is a single 0x7E.
     - Egress line unit test; top-level ``core_reset`` sees the split-escape abort.
   * - DR-9
     - Two frames ending in one word get one flag and are joined.
     - minor
     - Each end gets its own flag position, up to 48 output octets.
     - Stuffer unit test and top-level ``shortest_b2b`` (600 frames) pass.
   * - DR-10
     - A jumbo frame cut through at a 384-octet lead leaves about 4 word times for jitter.
     - minor
     - The lead is derived from the CHECK deficit, the EOF gate, ppm, jitter and, since DR-17, the
       read and parse of the words written after the start: default 704 octets (44 words), floor
       576 octets (36 words).
     - Top-level ``dr10_lead_floor`` (jumbo frames with 5 % escapes at the floor) and
       ``lead_floor_plain_4000`` pass.
   * - DR-11
     - Frames queued during tx training go out straight after it with no opening flag.
     - minor
     - At least one word of flags after training.
     - Top-level ``tx_reset`` passes with frames queued during training.
   * - DR-12
     - The plan counted 596 link words for a jumbo frame.
     - minor
     - 595 words, 96.8 % of the link.
     - ``tests/test_linkgen.py`` checks 595 words for a jumbo frame and the formula for every
       length.
   * - DR-13
     - An all-escape frame starts on an idle line with full credit. The scheduler issues about 32
       octets a cycle while the packer writes 16, so the residual grows by hundreds of octets that
       the credit window never limits.
     - serious
     - The packer writes up to two words a cycle into a two-bank egress FIFO, and the scheduler's
       backlog counter holds issue whenever the 64-octet ring could overflow.
     - Murphi model ``formal/credit_loop.m`` (the counterexample without the counter), the
       stuffer's ring assertion, and top-level ``shortest_b2b`` and ``all_escape``, which pass.
       The full-length ``long_all_escape`` passes on commit 75be04e (DR-1).
   * - DR-14
     - Flush flags return 16 octets of credit per word although they were never reserved, so credit
       grows by up to 15 octets per isolated frame until the FIFO overflows.
     - serious
     - The packer charges its fill flags to the credit counter.
     - ``formal/credit_loop.m``, the stuffer unit test of reservation, refund and charge totals, and
       top-level ``dr14_isolated_then_backlog`` pass.
   * - DR-15
     - A tx reset alone clears the egress FIFO while credit is still out, so the scheduler is left
       with less or no credit until a core reset.
     - serious
     - On a tx reset the scheduler discards its current frame, drains the pipeline and packer,
       restores full credit and waits for the FIFO handshake.
     - Top-level ``tx_reset`` and ``tx_reset_escape_backlog`` (a tx reset inside an all-escape
       jumbo frame with frames queued behind it) and the scheduler unit test with three tx stops
       pass.
   * - DR-16
     - Changing the FCS option with frames in the buffer makes the core apply the new mode to frames
       stored under the old one.
     - serious (later change)
     - The mode is stored in bit 14 of each frame's prefix length and the core follows that bit.
     - FCS mode change with a full buffer, at the FCS-16 change. Not built yet.
   * - DR-17
     - An unescaped 9,216-octet frame is cut through at the default lead of 28 words on an idle
       line. The lead counts stored words, but each word written after the start reaches the issue
       only after the 19-cycle buffer read and parse, which the lead does not cover, so the line
       runs dry (Scheduler, Start rule, and Sizes, Cut-through lead). The finding puts the floor at
       about 36 words.
     - serious
     - Fixed for the underrun. The floor adds 15.8 words of read and parse to the 20.12 words of
       the old derivation and is rounded up to 36 words, and the default keeps its 8 words of
       margin at 44 (Sizes, Cut-through lead). The raised lead lengthened the abort on loss of a
       frame cut a few words before the lead is stored, to 1,024 to 1,104 ns. The abort is now
       issued at once and the rest of the frame discarded, so it no longer depends on the lead
       (Scheduler, Abort at once on loss, and DR-18).
     - ``lead_default_plain_jumbo`` and ``lead_floor_plain_4000`` pass with no underrun, worst
       first-octet latency 1,072 and 965 ns. At commit a87b3fc, at ``LEAD`` 28 both jumbo frames
       were aborted after 7,168 and 7,680 of 9,224 line octets, and at ``LEAD`` 20 three
       4,000-octet frames after 3,072 to 3,584 of 4,008. ``abort_under_lead`` (the clock pulled
       at link word 50 of an unescaped jumbo frame, under the default lead) passes at commit
       1ed7bd5, abort on the line 544 ns after the last rx edge. An unescaped jumbo frame at the
       floor and pulls at link words 40 to 62 of an unescaped jumbo frame were run outside the
       test suite only, at commit 3af0fad, before the abort was issued at once.
   * - DR-18
     - With the buffer empty the clock is pulled at the EOF word of a 432-octet all-escape frame.
       Its 340 stored octets are under the lead, so the frame starts only when the writer closes
       it, and its 677 line octets go out ahead of the abort (Loss of the ingress link, and Sizes,
       Abort on loss). The specification derives only the cut-through case.
     - serious
     - Fixed. A frame closed on a loss is ended at once behind the octets already issued, a frame
       not started goes out as its first buffer word and the abort, and the rest of the frame is
       discarded (Scheduler, Abort at once on loss). Sizes, Abort on loss bounds the abort by the
       pipeline with little issued ahead and by the credit window otherwise, whatever the stored
       length and the escapes.
     - At commit 1ed7bd5 the top-level ``abort_closed_escaped`` passes at 522 ns after the last
       rx edge (1,256 ns before the fix), ``abort_under_lead`` at 544 ns (1,104 ns) and
       ``abort_closed_plain`` at 522 ns (976 ns). ``cut_behind_frame``, a frame cut behind a whole
       all-escape jumbo frame, passes with the jumbo frame whole and the abort behind it.
   * - DR-19
     - A tx reset comes while a frame is issued and frames wait. Under the Line credit wording the
       drain waits for an empty packer, which fills a partial word only when it ends in a flag, so
       a residual that ends in frame data never drains (Line credit, Tx reset, Packer, Flush, and
       the reset table).
     - serious
     - Fixed in the RTL, text open. After the halt the scheduler issues an abort word for an open
       frame without a credit check, so the residual ends in a flag and is filled during the
       drain. The Line credit and Egress FIFO sections, the reset table and Model checking still
       describe the drain differently.
     - Top-level ``tx_reset_instant_00`` to ``tx_reset_instant_15`` (resets 78 ns apart across most
       of the issue of one 1,500-octet frame in a backlog) pass, each sending its 15 or 16 waiting frames
       within 37 µs of the release. On the RTL of commit a37c9a4 all 16 lose every frame behind
       the reset. The packer residual at each reset was not observed.
   * - DR-20
     - A closed frame issues its first word only when all its words are read or the 22-word
       prefetch queue is full. If those 22 words were the reads outstanding, only 3 parsed words
       would be ahead, and a backlog of 80- to 1,500-octet frames would leave the line idle between
       frames (Scheduler, Start rule, against Sizes, Line and core rates).
     - none
     - Unfounded in the RTL. The queue's meaning is left for DR-28.
     - Top-level ``tx_reset_lengths_backlog`` passes. A backlog of unescaped 156-, 36-, 300- and
       1,500-octet frames held by a tx reset went out with one flag between frames in all 383
       backlogged pairs, at 7.27, 26.6, 3.88 and 0.80 frames per µs in the run on commit a87b3fc.
   * - DR-21
     - ``LEAD`` accepts 36 to 1,023 words, but by the specification's own lag the abort of a frame
       cut through on the lead reaches the line within 1 µs only up to about 46 words, and a frame
       closed a few words under the lead misses it already at the default of 44 (interface
       manual, Registers, and Sizes, Abort on loss).
     - minor
     - Fixed by the abort at once (DR-18). The abort waits behind at most the credit window,
       whatever the lead, so every ``LEAD`` meets the abort limit, at most about 899 ns with the
       slowest monitor (Sizes, Abort on loss). The range of ``LEAD`` is unchanged.
     - At commit 1ed7bd5 the top-level ``lead_60_pull`` passes at 838 ns after the last rx edge
       (1,091 ns before the fix), with the window full, and ``abort_under_lead`` at 544 ns. No
       ``LEAD`` above 60 was run.
   * - DR-22
     - The ceiling of 950 octets on the credit window leaves no room for the 211 ns read and parse
       of the abort word. Recomputed, the abort limit allows about 790 octets with the 89 ns monitor
       and 718 with 150 ns, against the window of 768 (Sizes, Line credit window).
     - minor
     - Open. The window still meets the rate floor. Sizes, Line credit window no longer gives the
       950-octet ceiling. Since the abort is issued at once, without the read and parse of an
       abort word, Sizes, Abort on loss bounds the abort by the full window, at most about 899 ns
       with the slowest monitor, but derives no ceiling for the window.
     - At commit 1ed7bd5 ``lead_60_pull``, an unescaped frame with the window full, passes at
       838 ns. An escape-dense frame long enough to make the scheduler credit-bound, cut by a
       pull, is not a scenario.
   * - DR-23
     - No word is to be filled with flags while frames wait, but that holds only while the
       scheduler is credit-bound. After a tx reset C restarts at 0 with frames waiting, and a cycle
       without an issue is then starved (Packer, Flush).
     - minor
     - Unfounded in the RTL for the traffic run.
     - Top-level ``tx_reset_lengths_backlog`` and ``tx_reset_escape_short`` (300 40-octet and 12
       mixed all-escape frames behind a tx reset) pass with no idle octet in 383 and 221
       backlogged pairs. A fill would show as flags between them. The testbench assertion on
       fill words that the finding proposes is not written.
   * - DR-24
     - Three terms of the 512-octet fill limit are asserted, not derived: 200 ns from the starved
       cycle to the line, 61 octets of unreturned reads (up to 75 with the read register and a
       metastable cycle) and 72 octets of pending refunds. The credit model has the old fill
       condition and checks no underrun (Packer, Flush).
     - minor
     - Open. By the finding's own counts the sum still keeps its margin.
     - None written.
   * - DR-25
     - The credit loop of about 35 cycles is not broken down, and the window is checked against
       back-to-back shortest good frames only. Shortest aborted frames reserve 34 octets for 22
       and need about 722 of the 768 (Sizes, Line credit window).
     - minor
     - Open. Give the loop by stage and the aborted case.
     - None written.
   * - DR-26
     - The restore of C after a tx reset is exact only if no flush charge or refund lands after C
       is cleared, and the charge latency is not given. A late charge leaves C up to 15 octets high
       for good, and repeated tx resets add up (Line credit, Tx reset).
     - minor
     - Open in the text.
     - The credit model checks the count of C across one tx reset with the latencies it models. A
       top-level run of 100 tx resets with C checked every cycle is not written.
   * - DR-27
     - The lead floor of 20 words rounded down. 17 + 1 + 2 words and 0.12 words of clock tolerance
       make 20.12, so the floor was 21 words at least (Sizes, Cut-through lead).
     - minor
     - Fixed by DR-17. The floor now adds the read and parse, 35.9 words, and is rounded up to 36.
     - ``lead_floor_plain_4000`` passes at the floor. The unescaped jumbo frame at the floor, the
       case the floor is derived for, was run once outside the test suite at commit 3af0fad.
   * - DR-28
     - Unclear or stale text: the monitor time (150 ns in Loss of the ingress link, 89 ns in Abort
       on loss), the two timings of Abort and discard, the stopped egress FIFO's level of zero and
       the fate of the packer's writes to it, the egress FIFO blocks in FIFOs and memories (8
       against 16), the prefetch queue's entries against its reads, the egress FIFO's edge count,
       whether words with no valid octets are issued, the fill one cycle later than stated, and the
       Latency paragraph, whose 34 cycles already hold the read and parse and whose figures name
       no run after the change.
     - minor
     - Open.
     - None written. A unit test of a length error on the frame after a 3-word frame on an idle
       line is proposed for the words with no valid octets.

   * - DR-29
     - A jumbo frame that starts on its lead is cut a few words later (pulled at link word 50 or 51,
       ``LEAD`` 60 at 66 or 67). With 10 to 20 words issued and a halt of 5 cycles, the abort's
       FIFO word is written after the line needs it, so the line underruns (Scheduler, Abort at
       once on loss, Egress start rule).
     - serious
     - Unfounded in the RTL. The halt is one cycle, so the abort comes in time once 5 words are
       issued. The cut number comes at least the monitor's 8 core cycles after the last edge, and
       a frame started on its lead had 8 words issued by the halt in every cut of the sweep. The
       specification gives this count in place of the lead's margin in the egress FIFO, which it
       named before.
     - The abort sweep, 68 cuts with words 63 to 68 added at ``LEAD`` 60, passes with no underrun
       and every cut frame a prefix ending in the abort; at words 51 and 67 the frame had 128 line
       octets before the abort. ``abort_sweep_jumbo_lead60_word67`` runs in CI.
   * - DR-30
     - A runt edge before the clock monitor trips makes the core read an earlier lap of the link
       FIFO, and a stale SOF, CHECK or EOF closes the cut-through frame on a fault. No LOSS closes
       it, so no cut number passes and the frame goes out up to its stored abort, later the higher
       the lead (Resets, and Scheduler, Abort at once on loss).
     - serious
     - Fixed. The writer keeps the number of a frame closed on a fault until the next frame opens,
       and the first LOSS in that time passes it, so the frame is cut as on a loss (Buffer
       writer).
     - ``pull_stale_lap_lead44`` and ``pull_stale_lap_lead80``, in which the testbench moves the
       link FIFO's write pointer a lap ahead at a runt edge, pass at 590 and 737 ns. Before the fix
       they failed (697 and 1,204 ns, no cut passed).
   * - DR-31
     - Back-to-back frames at ``LEAD`` 60: the frame behind one cut through on its lead is cut
       with its SOF the last word stored, and its abort follows the frame ahead 1.07 to 1.18 µs
       after the last edge, crossing 1 µs near ``LEAD`` 46. The specification did not say whether
       the 1 µs holds with a frame ahead.
     - minor
     - Fixed in the text. The requirement is read so that whole frames ahead go out whole, the cut
       frame is closed in the buffer within 1 µs and its abort follows them on the line (Scheduler,
       Abort at once on loss). Sizes, Abort on loss gives the close and abort times for one frame
       ahead. ``LEAD`` keeps its range.
     - ``cut_behind_720_lead44``, ``cut_behind_696_lead44``, ``cut_behind_1000_lead60`` and
       ``cut_behind_frame`` pass: closed 199 to 219 ns after the last edge, abort 957, 1,104,
       1,171 and 6,905 ns after it and 13 ns after the frame ahead.
   * - DR-32
     - Stale text: Loss of the ingress link gives an abort over 1 µs below the lead, Line credit
       window has the lead set the abort time, Sizes, Abort on loss says the abort at once is not
       built, the monitor takes 150 ns in one place and 89 ns in another, and the measured times
       are from commit 3af0fad.
     - minor
     - Fixed in the text. The documents of the abort at once had removed the first three, both
       sections bound the monitor at 150 ns and Abort on loss uses 89 ns only for the run's own
       monitor, and the times are from commit 76a4d34.
     - Reading of the specification.
   * - DR-33
     - A frame cut before its payload, whose header starts at octet 9 or later of a word shared
       with the frame ahead, has its zero fill and abort mark in the next word. Its first unit does
       not end it and an abort word follows, so the line gets the header octets of the first word
       and the abort, not the header, fill and abort in one word as stated (Scheduler, Abort at
       once on loss).
     - minor
     - Fixed in the text. It is an ordinary aborted frame on the line, so the RTL is unchanged.
       The unit test's frame model now accepts an aborted frame with part of its header.
     - ``cut_shared_first_word`` (header at octet 12) passes with 4 header octets and the abort.
       The unit test ``mix`` (header at octet 15) gives 1 octet and the abort. It failed on commit
       9470ce5, because its model asked for the whole header, and passes since.
   * - DR-34
     - A tx reset overlaps a pull. A cut frame started after the resume waits for at least 1,024
       training words and a flag word (13.7 µs), and a frame open at the reset ends without the
       abort sequence.
     - minor
     - Fixed in the text. The 1 µs is not kept then (Scheduler, Abort at once on loss, and Loss
       of the ingress link).
     - None written. A pull during a tx reset is not a scenario.
   * - DR-35
     - The Clock domain crossings section was taken for part of the change.
     - none
     - Void. That text came from another change.
     - None needed.
   * - DR-36
     - The cut number and the scheduler's count wrap at 65,536, and "past" and "below" are not
       defined for them (Scheduler, Abort at once on loss).
     - minor
     - Fixed in the text. The difference is taken as a signed 16-bit number, which the RTL does
       with the sign bit of ``cut_ahead``. The buffer holds at most 24,576 frames, so the sign
       decides.
     - None written. No scenario wraps the count with a cut pending.
   * - DR-37
     - With ``SCRAMBLE`` clear, a frame whose payload holds the egress training word (0x2B, then
       three words of 0x35) reaches the line as that word, and a framer built to the egress link
       framing takes it for training and realigns its lanes (Egress line, Egress link).
     - serious
     - Fixed. The training words are now 0x7D in one half of the word and 0x3A in the other, a pair
       that stuffing never sends, plain or scrambled, and the framer takes a word for training only
       when all 16 octets match and moves a lane only after the forwarded clock has stopped.
     - Top-level ``training_payload_old`` and ``training_payload_destuffer`` pass on commit
       9592e2e; both failed before (66 realignments, and training found in 24 runs after the
       first). De-stuffer unit tests and ``tests/test_framer.py`` with four planted framer faults.
   * - DR-38
     - A core or tx reset alone after an odd number of counter clears clears the last-cleared counter
       again after its release, and a register reset alone clears ``FRAMES_STORED`` (Resets,
       Counters).
     - minor
     - Fixed. The request toggles and the clear index keep their levels through a register reset,
       and each bank samples the toggles through its own reset, so a request made in reset is
       dropped and none is repeated.
     - Register unit tests ``clear_then_domain_reset`` and ``reg_reset_alone`` pass on commit
       601fc8f, each with a planted fault.
   * - DR-39
     - The SPI shift register loaded the core and tx counter snapshots through the read
       multiplexer, enabled by its bit count, and the clear index reached the counter flip-flops
       through their clear logic. Both were stable when used, but neither is a crossing kind of the
       specification, and the per-path crossing check fails them on 1,934 paths of every seed of
       run 8 (Clock domain crossings).
     - minor
     - Fixed. Each bank copies its counters into a snapshot register and flips a ready toggle; the
       register domain captures the snapshot on the synchronized toggle. Each bank loads the clear
       index on the synchronized clear toggle.
     - ``flow/crossings.py`` on seed 1 of commit 5c9874d: 0 failing paths. The sign-off run of the
       merged RTL is recorded in the place-and-route record.
   * - DR-40
     - The rx ECLKSYNCB STOP arrived 3.474 ns after its core register on one seed, over one 3.333 ns
       edge-clock period, the bound the crossing check first used for gearing control (Clock
       domain crossings).
     - none
     - Unfounded as a defect. Gearing control changes only in steps of at least 16 cycles of the
       sequencing clock, so its bound is one step (177.8 ns on rx, 320 ns on tx), checked by
       assertions in the rx monitor and tx start unit testbenches.
     - ``tests/test_unit_rx.py`` and ``tests/test_unit_tx.py`` step assertions, each failing on a
       planted short step; ``flow/crossings.py`` reads the bound from the specification.
   * - DR-41
     - A frame cut on a loss whose header starts on the last octet of a buffer word it shares with
       the frame ahead leaves as the 0xFF octet alone and the abort sequence, which the writer and
       scheduler unit test took for a lost frame (Abort at once on loss).
     - none
     - Unfounded as a defect. The frame is an aborted frame as the requirement asks, and the unit
       test's frame model now accepts any prefix of the header on an aborted frame.
     - Unit scenario ``mix`` passes again; the model change has a planted fault of its own.
