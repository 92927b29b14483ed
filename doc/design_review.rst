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

DR-42 to DR-50 come from a review of the FCS-16 option, made before its RTL from the requirements,
the specification and the interface manual at commit be204fc. The cases were worked by hand. The
FCS-16 arithmetic (the residue 0xF0B8, and the half steps with the take-back over the fill against
the octet-serial FCS-16 for L = 4 to 40 and 9,216) was checked with a short script that is not part
of the repository. All nine findings are open, and none of the tests they name is written yet.

DR-51 was found by a top-level scenario of back-to-back short frames, and its cause by a trace of
the top-level testbench. DR-52 was found by reading the RTL against the crossing rules. DR-53 to
DR-56 come from a review of the packer's fill rule and of the egress FIFO's stop flag, made from
the requirements and the specification at commit c0e4c9f, with the cases worked by hand and a short
search of the packer's arrival patterns that is not part of the repository. DR-57 was found by the
crossing check once it followed asynchronously asserted resets into their destination domain.
DR-58 and DR-59 were found in traces of the top-level testbench, of a short frame cut by a link
error on an idle line and of backlogs built while the egress line trained.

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
     - One CRC-16 unit on link words ahead of the buffer stores the FCS-16 behind the payload, and
       the classifier gives such an end its flag alone (specification, FCS-16 option).
     - Built. Out-of-context sizes before and after (runs/ooc_fcs16.rst): the CRC slots and the
       scheduler grow by 83 LUT sites and the whole option by 766, against a tenth of 1,047. The
       FCS-16 scenarios of the test plan pass.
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
     - ``fcs16_dr16_to16`` and ``fcs16_dr16_to32`` pass, with 119,860 and 119,886 octets stored in
       the old mode at the flip and every frame in the mode it was stored in; M071 (the scheduler
       reading another prefix bit) is caught by ``fcs16_dr16_to16``.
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
     - Fixed. After the halt the scheduler issues an abort word for an open frame without a credit
       check, so the residual ends in a flag and is filled during the drain. The reset table, Line
       credit (Tx reset) and Egress FIFO now give that drain and the stopped FIFO's level of zero,
       as Model checking did.
     - Top-level ``tx_reset_instant_00`` to ``tx_reset_instant_15`` (resets 78 ns apart across most
       of the issue of one 1,500-octet frame in a backlog) pass, each sending its 15 or 16 waiting frames
       within 37 µs of the release. On the RTL of commit a37c9a4 all 16 lose every frame behind
       the reset. ``tx_reset_repeat_10`` passes on commit 7156e4d with C checked every cycle (DR-26).
       The testbench now logs the packer's ring at each tx reset. In the 16 instant scenarios it
       held 7 to 32 octets ending in frame data, 12 of the 16 partial-word lengths among them, and
       every drain ended (run of commit 5769f1b).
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
     - Fixed in the text. Since the abort is issued at once, without the read and parse of an
       abort word, Sizes, Abort on loss bounds the abort by the full window, at most about 899 ns
       with the slowest monitor, and Sizes, Line credit window derives the ceiling from it: each
       octet of window adds 0.83 ns, so about 889 octets meet 1 µs. C counts escapes, so the
       ceiling holds for escape-dense frames too.
     - At commit 1ed7bd5 ``lead_60_pull``, an unescaped frame with the window full, passes at
       838 ns. ``credit_escape_jumbo_pull``, an all-escape jumbo frame with C up to 764 cut by a
       pull in its word 300, passes on commit 7156e4d at 811 ns.
   * - DR-23
     - No word is to be filled with flags while frames wait, but that holds only while the
       scheduler is credit-bound. After a tx reset C restarts at 0 with frames waiting, and a cycle
       without an issue is then starved (Packer, Flush).
     - minor
     - Fixed. A word is filled only while the line is near, and the line is not near while the
       egress line has more than eight training words left to send (Packer, Fill). The fills with
       frames waiting all came while the line trained after the release: 92 in 100 resets on commit
       7156e4d and 42 at release 1.1, each up to 15 flags between two frames of the backlog, and
       none caused an underrun.
     - The testbench assertion ``fill_while_waiting`` (no fill word while a frame stored whole 2 µs
       before waits) passes in ``fill_after_tx_reset``, an ordinary scenario since commit bdd3b39,
       which was a strict expected failure on commit 7156e4d (1 of 11 fills, 172 frames waiting),
       and in the other scenarios that check it. The figures that follow are from commit 7156e4d. As a figure it is 2 of 37 in ``tx_reset_lengths_backlog``, 4 of 13 in
       ``tx_retrain_in_reset``, 9 of 43 in ``tx_reset_repeat_10`` and 0 in every CI scenario
       without a tx reset. ``tx_reset_lengths_backlog`` and ``tx_reset_escape_short`` pass with no
       idle octet in 383 and 221 backlogged pairs, because the full line check leaves out the pairs
       around the reset.
   * - DR-24
     - Three terms of the 512-octet fill limit are asserted, not derived: 200 ns from the starved
       cycle to the line, 61 octets of unreturned reads (up to 75 with the read register and a
       metastable cycle) and 72 octets of pending refunds. The credit model has the old fill
       condition and checks no underrun (Packer, Flush).
     - minor
     - Fixed. Packer, Flush derives 178 ns from the starved cycle to the line, and bounds the
       refunds pending at 132 octets (11 cycles from the issue to C, two ends a word, 6 octets an
       aborted end), 176 with FCS-16 ends (8 octets), and the reads not yet returned at 75. The
       refunds reached 96 octets with shortest aborted frames, over the 72 assumed here and in
       DR-46. The sum, 506 octets with FCS-16 ends and 462 without, keeps 6 and 50 octets under the
       limit. The credit model is unchanged, with the old fill condition and no underrun check.
     - Testbench assertions ``unreturned_reads`` and ``pending_ends`` in every cycle of every
       top-level scenario: at most 48 and 52 octets in the 89 CI scenarios on commit 33d0f24, 96
       octets in ``aborted_shortest_backlog`` on commit 7156e4d. Each failed on a planted delay
       (80 and 180 octets).
   * - DR-25
     - The credit loop of about 35 cycles is not broken down, and the window is checked against
       back-to-back shortest good frames only. Shortest aborted frames reserve 34 octets for 22
       and need about 722 of the 768 (Sizes, Line credit window).
     - minor
     - Fixed in the text. Sizes, Line credit window gives the loop by stage, 20 to 24 cycles for a
       word the line takes as soon as it is visible, and the aborted case, which needs about 722
       octets of the 768.
     - The testbench measures 24 to 25 cycles from an issue on a quiet loop to its first line read
       in C. ``aborted_shortest_backlog`` (400 shortest frames, each closed on a link CRC fault,
       queued behind two all-escape jumbo frames) passes on commit 7156e4d with no idle octet in
       400 backlogged pairs and C up to 765.
   * - DR-26
     - The restore of C after a tx reset is exact only if no flush charge or refund lands after C
       is cleared, and the charge latency is not given. A late charge leaves C up to 15 octets high
       for good, and repeated tx resets add up (Line credit, Tx reset).
     - minor
     - Fixed in the text. Line credit, Tx reset gives the latencies: the last charge reaches C a
       cycle before the clear, every refund comes before the classifier reports empty, and no line
       read is returned while the FIFO's core side is in reset.
     - The credit model checks the count of C across one tx reset with the latencies it models.
       The testbench checks C in every cycle and requires C = 0 at every quiet point.
       ``tx_reset_repeat_10`` passes on commit 7156e4d (0 at 32 of 32 quiet points) and
       ``long_tx_reset_repeat_100`` (100 resets, ``make long``) passes on the same commit, 0 at
       112 of 112. A clear planted to leave C at 15 fails at every quiet point.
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
     - Fixed in the text. The monitor time, Abort and discard, the egress FIFO blocks and edge
       count were already consistent after DR-32 and later changes. Egress FIFO now gives the
       stopped FIFO's level of zero and the packer's writes, Scheduler the queue as 20 entries and
       two head registers and that a unit without a valid octet is never issued, and Latency the
       figures of a run after the change. The fill comes in the cycle after the last octets as
       stated: the testbench measures 1 cycle at least.
     - Writer and scheduler unit test ``length_after_short`` (a 3-word frame alone on an idle line,
       then a length error past and short of the prefix length) passes with no word issued
       without a valid octet, and fails with 3 such words when the scheduler sends empty units.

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
     - ``pull_in_tx_reset`` passes on commit 7156e4d: the cut frame, which arrived during the
       reset, went out as 16 octets and the abort 16.7 µs after the reset ended.
       ``pull_in_tx_reset_open`` passes: the frame open at the reset was ended by the drain and the
       cut dropped.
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
     - ``cut_wrap_lead44`` starts the frame count at 65,535 in the testbench, so that the cut frame
       is number 0 while the count is 65,535, and passes on commit 7156e4d with the times of
       ``cut_behind_720_lead44``.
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
   * - DR-42
     - An FCS-16 frame started on its lead fails its EOF check, so its end mark is an abort. The
       scheduler sets ``fcs16`` on the frame's last octet from bit 14 of the prefix, as the FCS-16
       option says, so that octet carries last, abort and ``fcs16``, and so does the abort word of a
       cut on loss or a tx reset inside an FCS-16 frame. The core word table gives both "ends with
       its flag alone" and "ends with an abort", and the credit table a refund of 8 or of 6. If
       ``fcs16`` wins, the frame ends on a plain flag and its last two stored octets pass as an
       FCS-16 once in 65,536. If the classifier sends the abort and refunds 8, C falls 2 octets
       below the octets in flight for every such frame and goes below zero once the line is idle
       (Scheduler, Core word, Line credit, FCS-16 option).
     - serious
     - Fixed. The scheduler sets ``fcs16`` only on the last octet of a frame whose end mark is not
       an abort and never on an abort word, and abort overrides ``fcs16`` in the classifier's
       output and in its refund.
     - ``fcs16_abort_ends`` passes: four FCS-16 frames ended by EOF mismatches and a cut on loss,
       each with the abort sequence, the abort 482 ns after the last rx edge, C at 0 once idle. A
       length error and the abort word of a tx reset cannot be driven from the pins and are not
       covered (test plan, FCS-16 option).
   * - DR-43
     - Octets 0 and 1 of an EOF entry are stored as the frame's FCS-16, and no check covers them
       between the CRC-16 unit and the buffer, while the writer compares the link CRC and length of
       the same entry. A pull whose runt edges make the link FIFO write of an EOF entry, or the
       unit's last state update, on a short clock pulse can change those 16 bits while the link CRC,
       length and complement survive. A 100-octet FCS-16 frame is then stored good, counts in
       ``FRAMES_STORED`` and ``FRAMES_SENT``, and leaves with a bad FCS-16 instead of the abort that
       Loss of the ingress link gives a frame cut by the pull. Entries held in the unit wait for
       edges after the decoder has completed them, so "runt edges cannot complete a legal word" no
       longer covers them. In FCS-32 mode the same corrupted write is harmless, because octets 0 to
       3 are unused.
     - serious
     - Fixed. The unit also writes the ones' complement of the FCS-16 into octets 2 and 3, whose
       signature the decoder has checked by then, and the writer compares the two pairs, as the
       decoder does with octets 8 to 15. A mismatch closes the frame with an abort and counts a
       link CRC error, and the LOSS behind it then cuts the frame at once. A runt edge that
       corrupts the unit's own state before the EOF gives a consistent wrong pair and is not
       caught, so such a frame leaves with a bad FCS-16 (README, known issues).
     - ``fcs16_pull_runt_eof`` passes: one FCS-16 bit of an EOF entry flipped at the link FIFO
       write, the frame aborted 287 ns after the last rx edge. M073 (the writer taking an FCS-16
       EOF without its complement) is caught by it.
   * - DR-44
     - A frame of L = 5 whose last DATA word has 0xAA in its fill octets 5 to 15, with the link CRC
       taken over them, passes the decoder and the writer. The CRC-16 unit takes the first half,
       octets 5 to 7 included, and then takes the state back over three zero octets, which is exact
       only for a zero fill, so the frame leaves with a wrong FCS-16. Nothing checks that the fill
       is zero, and FCS-32 mode never uses it. The script gives the wrong FCS-16 for every L from 4
       to 40 that is not a multiple of 8 (CRC-16 unit).
     - minor
     - Fixed. The unit forces the fill octets of the last DATA word to zero before its half step,
       so the take-back is exact whatever the source sends.
     - ``fcs16_nonzero_fill`` passes, 57 of 57 frames whole. ``tests/test_unit_rx_fcs16.py``
       checks the unit over L = 4 to 9,216 with zero and non-zero fill, CHECK words, LOSS entries
       and an rx reset.
   * - DR-45
     - A buffer word with two FCS-16 ends, as three words of every five in a run of 4-octet FCS-16
       frames, gets a refund of 8 + 8 = 16 octets. Before the option no word was refunded more than
       12 (two aborts), so a refund sum of 4 bits, enough until now, gives 0 for such a word. C then
       keeps 16 octets too many for each such word, and after 48 of them it stays at the window and
       the issue stops for good. The specification gives no range for the refund (Line credit, CRC
       slots, classifier and expansion).
     - minor
     - Fixed. Line credit gives the refund as 0 to 16 octets a word, which the existing 5-bit sum
       holds, and the testbench checks C in every core cycle of every scenario and that it is 0
       at every quiet point.
     - ``fcs16_shortest_backlog`` passes: no gap in 1,711 backlogged pairs, 299 words with three
       frames, C back to 0 at the end.
   * - DR-46
     - Line credit window derives the window from back-to-back shortest frames, which reserve 34
       octets for every 26 on the line, 467 x 34 / 26 = 610 octets. Back-to-back 4-octet FCS-16
       frames reserve 30.4 octets a word for 17.6 on the line (16 octets and 1.6 ends of 9 against
       16 octets and 1.6 flags), and the same formula gives 467 x 1.727 = 807 octets, over the
       window of 768. The formula holds every reservation for the whole loop. Counted over the
       refund delay instead, at most 8 ends (72 octets, Packer) are not yet refunded, which for
       FCS-16 ends is 64 octets of excess. With 15 more for a flush charge, 467 + 64 + 15 = 546
       octets suffice and the window holds.
     - minor
     - Fixed in the text. The derivation counts the unrefunded excess over the refund delay, with
       FCS-16 shortest frames as the new worst case, and the measured bound of refunds pending
       (176 octets with FCS-16 ends) gives 467 + 176 + 15 = 658 octets against the window of 768.
     - ``fcs16_shortest_backlog`` passes (DR-45), and ``long_fcs16_shortest`` carries 70,320
       frames with no underrun.
   * - DR-47
     - A ``CONTROL.FCS16`` write lands while the SOF of frame N is in the link FIFO and frame N - 1
       is open in the writer. The interface manual says that frames in the ingress pipeline and the
       link FIFO keep the mode with which they were opened, but a frame is opened only when the
       writer reads its SOF, so frame N takes the new mode and a testbench built from the manual
       expects the old one. The manual gives the delivery as 16 ``reg_clk`` and four ``core_clk``
       cycles from the end of the write, which leaves out the SPI pin synchronizer and the decode
       (3 and 2 ``reg_clk`` cycles in Resets, Counters), and its threshold row gives three
       ``core_clk`` cycles for the same bundle. The table of requests that meet has no row for
       ``FCS16`` (interface manual, Registers).
     - minor
     - Fixed. The manual says that each frame takes the writer's copy at the read of its SOF, that a
       frame whose SOF is read within 21 ``reg_clk`` and four ``core_clk`` cycles (464 ns) of the
       40th ``spi_sck`` edge of the write may take either mode, and that no frame in the old mode
       follows one in the new mode. Rows are added for a write during traffic, a write while the
       core is in reset and a write with ``RX_RETRAIN``.
     - ``fcs16_mode_switch_shortest``, ``fcs16_mode_switch_traffic`` (since the DR-51 fix) and
       ``fcs16_mode_in_core_reset`` pass, every frame wholly ``ok`` or ``ok16`` with one switch point
       a write, the first new-mode SOF at the pins 21 ns before to 245 ns after the write.
   * - DR-48
     - The stored length now counts the two FCS-16 octets, but two rules still read it as L. The
       writer compares the EOF "with the CRC and length" without naming the length. Compared with
       the prefix field, a 100-octet FCS-16 frame stored as 102 fails its EOF, and every FCS-16
       frame leaves aborted with a link CRC error. Sizes, Buffer and thresholds, says that a stored
       frame takes 4 + L octets, which is 6 + L in FCS-16 mode. The bound of 4,096 words after stop
       still holds, because each frame also takes at least 32 + L link octets.
     - minor
     - Fixed in the text. The writer compares the EOF length with the L of the SOF, and the Sizes
       sentence gives 6 + L for FCS-16.
     - ``fcs16_length_sweep`` (L = 4 to 40, 9,215 and 9,216) has no length or link CRC error, and
       every frame that is not cut leaves with a good FCS-16. It passes with no underrun since the
       fill rule of DR-51 (commit bdd3b39), and had 5 underruns before it.
   * - DR-49
     - Every entry passes the CRC-16 unit with one delay, which the specification does not give.
       The Latency table keeps 100 ns for the ingress lanes, deskew and decoder against a measured
       86.7 to 96.7 ns, so one ``rx_clk`` cycle of delay already passes that row. Loss of the
       ingress link still says that the lanes, deskew and decoder hold 5 or 6 link words, and the
       Buffer writer gives the lead of ``trained`` over the LOSS word without the unit. The
       first-octet latency becomes 1,155 ns plus the delay, inside 2 µs for any delay under 845
       ns. The abort on loss, at most 899 ns, does not include the delay, because the writer closes
       the frame on the clock monitor.
     - minor
     - Fixed in the text. The unit delays every entry by two ``rx_clk`` cycles, the Latency table
       has a 14 ns row for it, and Loss of the ingress link and the lead of ``trained`` count it.
     - The rx path unit test measures 13.3 ns through the unit. ``fcs16_latency_idle`` passes with
       a worst first-octet latency of 1,094 ns.
   * - DR-50
     - The FCS-16 option refers to Sizes, FCS-16 option, for the sizes after synthesis, and Sizes
       has no such part. The requirement asks for the option in the CRC slots and the header unit,
       grown by a tenth at most, about 1,060 of the estimate's 10,600 LUTs. The design puts the
       FCS-16 network in a new rx unit and changes the scheduler and the classifier, so the tenth
       can be judged only over all of them, and no figure covers that.
     - minor
     - Fixed. Sizes, FCS-16 option, gives the out-of-context sizes of every changed unit at
       release 1.0 and with the option, with the flow's own script, against a tenth of the 1.0
       CRC slots and scheduler.
     - runs/ooc_fcs16.rst: 83 LUT sites for the slots and the scheduler, 766 for the whole option,
       against 1,047. A synthesis of the whole design with a per-unit report was not run.
   * - DR-51
     - Back-to-back short frames on a line without backlog underrun. The egress line cannot tell
       frames apart inside a word, so a word that holds one frame's end and the next frame's start
       keeps the line's frame open, and every later word is due at line rate. The packer wrote a
       partial word only once complete or on a flush in a cycle with no arriving octets, and the
       next frame's first units are short when its start shares a buffer word with the end before
       (a split at a start not closed when parsed), so the shared word reached the egress FIFO 2 or
       3 cycles after the word ahead: unescaped FCS-16 pairs (case 1), all-escape frames behind two
       complete words (case 2) and escaped FCS-16 octets (case 3) (Packer, Egress line).
     - serious
     - Fixed. The packer judges a fill every cycle, a cycle ahead, and places the next cycle's
       octets behind the filled word. It fills a flag-ended partial word while the line is near
       when no octets follow, or when the egress FIFO holds fewer than 14 words and the word would
       reach it a cycle or more after the word ahead (Packer, Fill). A shared word with 14 or more
       words queued comes at most 111 ns after the decision, against 126.7 ns of line ahead of it.
     - Scenarios built from the underruns of the two sweeps underrun on commit 66134a2 and pass
       since commit bdd3b39: ``b2b_fcs16_shared_word_pairs`` (20 underruns in 960 frames before),
       ``b2b_shared_word_pairs`` (11 in 960), ``b2b_escape_13_octets`` (30 in 600) and
       ``b2b_fcs16_escape_12_13_octets`` (85 in 1,194). ``b2b_escape_sweep`` (3 in 2,700 before)
       and ``fcs16_length_sweep`` (5 in 1,248 before) pass as ordinary scenarios.
       ``b2b_fcs16_shared_word`` and ``b2b_fcs16_escaped_fcs``, written from the cases as first
       described, passed before the fix as well, because the line read each word at least 40 ns
       after its write there. ``b2b_36_octets`` and ``b2b_length_sweep`` gave 84 and 236 underruns
       on commit c8259f0 and pass.
   * - DR-52
     - A tx reset sets the egress FIFO's stop flag and clears the core's copy of the tx read pointer
       asynchronously to ``core_clk``, and both reached the scheduler's one-hot tx sequence and
       line credit, and the packer, with no synchronizer. If the flag reached ``tx_state[0]`` but
       not ``tx_state[1]`` on one edge, the state became 6'b000000, the resume never came and the
       stored frames stayed in the buffer until a core reset (Resets, Line credit, Tx reset).
     - serious
     - Fixed. The scheduler and the packer see the stop flag through ``stop_sync``, the pointer's
       synchronizer and copy are cleared by the core domain's reset alone, the FIFO resumes only
       while the scheduler waits in its ready state, and a state that is not one-hot starts the
       sequence again (Resets, Egress FIFO, Line credit, Tx reset).
     - ``tx_reset_illegal_state`` forces the split state on the first edge that sees the flag. On
       commit 66134a2 the scheduler stayed in 6'b000000 and 16 of 26 frames never left the buffer.
       It passes since commit bdd3b39, as do ``tx_reset_phase_soft`` (10 resets at 5 phases of
       ``core_clk``) and ``tx_reset_phase_lock`` (12 lock losses at phases 0 to 11 ns). The crossing
       check lists 59 failing paths of this kind on the routed base of commit 66134a2 (runs/crossings.rst).
   * - DR-53
     - Fills after a tx reset still put idle octets between frames that waited across it. C
       restarts at 0, so the line counts as near, and with shortest frames the backlog counter
       holds the issue every ninth word, a cycle with no octets, in which a flag-ended partial word
       is filled (Packer, Fill).
     - minor
     - Fixed. The line is not near while the egress line has more than eight training words left,
       unless the FIFO is stopped, so the drain still fills its last word.
     - ``fill_after_tx_reset`` and ``tx_reset`` pass with no idle octet between backlogged frames.
   * - DR-54
     - Read as written, the fill was decided once for the partial word that a cycle's input leaves,
       so a word held because the line was not near at that moment, with nothing behind it, was never
       filled, and a drain behind it never ended (Packer, Fill).
     - minor
     - Fixed in the text. The rule is judged in every cycle, as the RTL does.
     - The tx reset scenarios, ``tx_reset_repeat_10`` and ``long_tx_reset_repeat_100`` end every
       drain. The RTL was not changed.
   * - DR-55
     - Line credit says that the packer's residual never exceeds B + 15. A fill at 33 octets held
       with 14 arriving leaves 30 with B at 0, so the argument no longer gives the ring bound
       (Line credit, Packer).
     - minor
     - Fixed in the text. At most two complete words lie ahead of a filled word and it is written
       with them or a cycle later, so the ring still holds at most 64 octets.
     - The packer's ring bound assertion holds in every scenario of the test suite and of make long.
   * - DR-56
     - A word held because the line was not near can be shared and completed up to three units
       later, 211 ns after the cycle the rule took C from, against the 200 ns that the 512-octet
       limit covered, so the margin of 6 octets with FCS-16 ends became negative (Packer).
     - minor
     - Fixed. The limit is 560 octets, which leaves 245 ns of line ahead of a held word, 34 ns over
       the 211 ns.
     - The testbench asserts the read and refund terms in every cycle of every scenario.
   * - DR-57
     - The reset of one side of an asynchronous FIFO asserts the other side's reset asynchronously
       to that side's clock, and registers of the other domain that this reset does not clear take
       the FIFO's outputs: a core reset reaches the egress line's head registers through the egress
       FIFO's ``rd_valid``, ``rd_count`` and ``rd_data``, and the rx decoder and CRC-16 unit through
       the link FIFO's write side, and an rx reset reaches the writer through the link FIFO's read
       side (Resets, Clock domain crossings).
     - minor
     - Fixed. Each such side takes the other domain's reset through a ``pos_sync2`` of its own
       clock, set by its own reset, so it stops within three of its cycles and every output it
       gives changes on its clock. The other side's pointer reaches it through two flip-flops too,
       so it can see the pointer's jump to zero one edge before its stop at most, and what it loads
       at that edge is cleared before a register behind it takes it (Resets). A reset of one
       domain alone must last three periods of the other clock, and each FIFO stops a simulation
       in which a side leaves its stop before the other side has stopped.
     - ``test_unit_fifo_reset.py`` resets one domain alone at swept phases with the other side's
       pointer synchronizer forced one edge ahead of its stop, one edge behind and in step, and
       checks every word at the ports. It catches a read side deaf to the write reset, a tx side
       deaf to the core reset and a stop one edge late, and the FIFOs' assertion fires on a reset
       shorter than one period of the other clock. The crossing check finds 311, 83 and 1 failing
       paths on the routed base of commit 66134a2 and none on the four routed seeds of commit
       05b59ae (runs/crossings.rst).
   * - DR-58
     - A frame of 4 to 16 octets whose EOF word is a link error never reaches the line. The decoder
       has passed its SOF and DATA words, but the core takes the cleared ``trained`` through two
       flip-flops before those entries have crossed the link FIFO, and the writer takes them as
       LOSS entries, so no frame opens and no abort is sent (Loss of the ingress link).
     - serious
     - Fixed. On a link error the core reads on up to the decoder's LOSS word, for at most 9
       cycles, and stops two cycles after reading it, taking the entry between as a LOSS. The
       writer makes LOSS entries of its own only while reading is stopped and the link is down,
       and a lost clock still stops reading at once.
     - ``eof_loss_short_frames`` (13 short frames with a corrupt EOF signature or complement on an
       idle line, the abort within 1 µs), and the rx monitor's unit test of the drain.
   * - DR-59
     - A frame under the lead that ends in the same partial buffer word as the last frame of a
       backlog waits at the head, and its predecessor's last word is filled with up to 16 flags.
       The writer pads that word once fewer than 32 unread words lie ahead of the last frame
       stored, but the frame before it begins up to the lead earlier and was parsed as not closed
       (Buffer writer, Packer).
     - minor
     - Fixed. The pad distance is taken from the first word of the earliest frame that ends in the
       partial word.
     - ``backlog_shared_end_word`` (24 backlogs built during egress training, each ending in such a
       pair), and the writer's unit test of the pad distance.
