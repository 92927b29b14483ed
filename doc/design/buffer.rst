=========================================
Buffer writer, overflow buffer, scheduler
=========================================

Three modules carry frames from the link FIFO to the core pipeline. ``pos_writer`` checks the
link words, packs frames into 144-bit buffer words and owns the fill, stop and overflow policy.
``pos_buffer`` is the 12,288-word overflow buffer. ``pos_scheduler`` reads it, applies the start
rule, the length check and the line credit, and issues core words. All three run on ``core_clk``
(``clk`` in the modules) with the core reset ``rst``.

Buffer writer
=============

The writer takes one link FIFO entry every cycle (``lf_pop`` is ``lf_valid``) and never stalls
the FIFO. While ``hold`` is high and ``trained`` is low every cycle acts as a LOSS entry. While
only ``trained`` is low, after a link error, the entries are taken as they come, up to the
decoder's LOSS word. ``loss_read`` is registered from that word at the FIFO output and tells the
rx monitor to stop reading, and the entry shown in the cycle after the LOSS word is taken as a
LOSS as well.

=====  ==================  ====================================================================
Stage  Registers           Work
=====  ==================  ====================================================================
1      ``in_*``            entry taken from the FIFO
2      ``dec_*``           data part of the link CRC (32 XOR rows of 128 inputs), complement
                           of the CRC field compared
3      ``e_*``             running link CRC, sequence number, CHECK count, EOF length, octets of
                           each DATA word
4      ``st_*``            frame state, fill of the partial word, word completion, overflow,
                           flush, events
5      ``buf_*``           octets rotated behind the partial word and merged, marks, write
6      ``wr_ptr``          ``wr_ptr`` and ``closed_count`` follow the write by one cycle
=====  ==================  ====================================================================

An entry reaches the buffer write port 5 cycles after it is taken. ``wr_ptr`` moves one cycle
after the write, so the scheduler can never read a word in the cycle it is written.

CHECK words are compared on the CRC, its complement, the count and the sequence number, EOF words
on the CRC, its complement, the length, the sequence number and the number of DATA octets seen.
The stored prefix carries the length with bits 15 and 14 zero.

The partial word holds up to 15 octets. A word that fills exactly while its last octet belongs to
an open frame is held, full, until the next octet arrives or the frame ends, so that the EOF
check gates the frame's last buffer word and its end mark can still be set. An abort puts its
mark on the frame's last stored octet, which is always in the partial or the held word. Only a
frame that has stored its prefix alone gets 4 zero octets to reach 8.

The fill ``used`` counts words committed to the write port and not yet freed by ``rd_ptr``. When
at most one word is free, the writer refuses new octets: a SOF is dropped and an open frame is
closed with an abort at its next DATA word. A good EOF may still take the last word. Drop mode
then lasts until the fill is below ``release_words``, and every SOF in it is dropped. The drop mode
is the ``dropping`` output, which ``STATUS.OVERFLOW`` shows.

The partial word is padded and written when no frame is open, it holds an octet, 6 cycles have
passed since the last write, which is how long a write takes to reach the scheduler's flag, and
either ``sched_starved`` is high or ``reader_near`` is set. ``frame_ahead`` takes the fill when a
frame's prefix is stored and counts down with each read, so it holds the unread words in front of
the open frame. When the first end mark goes into the partial word, ``end_ahead`` takes that
frame's ``frame_ahead`` and ``end_pending`` is set, and a later end in the same word leaves both
alone. Writing the partial word clears ``end_pending``, unless the end of the frame being closed
spills into the next word, which then loads ``end_ahead`` again. These updates are made a cycle
late from the stage registers (``st_wsel``, ``st_end_where`` and ``st_frame_ahead``), so that they
add nothing to the store control's paths. ``reader_near`` is registered from the value of
``end_ahead`` after each cycle, below 32, and a pad that waits on it is not made in the cycle
after an end, whose distance is not yet in it. A simulation stops if a pad is decided for a
partial word that holds no end. ``stop`` is registered and is high in reset, while the
fill is above ``stop_words`` until it falls below ``release_words``, in drop mode and while
``stop_force`` is set.

When a LOSS entry closes an open frame, ``cut`` pulses a cycle later with ``cut_frame``, the
number of frame ends the writer had made before that frame (``frame_ends``, modulo 65,536). The
scheduler numbers its frames the same way and aborts that frame at once. A close on a CHECK, EOF,
sequence or overflow fault passes no number of its own, but sets ``fault_end`` and keeps the
frame's number in ``fault_frame``. The first LOSS entry behind it then pulses ``cut`` with that
number, unless a frame has opened in between. A runt edge can make the core read an earlier lap
just before the loss is seen, and a stale SOF, CHECK or EOF then closes the frame on a fault, which
would otherwise send it up to its stored abort.

``ev_frame_stored``, ``ev_seq_error``, ``ev_crc_error``, ``ev_abort_closed`` and
``ev_overflow_drop`` are one-cycle pulses. An overflow drop is counted for each frame it costs,
the one aborted and every SOF dropped.

=================  ===  =====  ========================================================
Port               Dir  Bits   Use
=================  ===  =====  ========================================================
lf_valid           in   1      link FIFO head valid
lf_type            in   3      entry type, ``pos_pkg::LINK_*``
lf_word            in   128    entry word
lf_pop             out  1      entry taken, equal to ``lf_valid``
trained            in   1      link trained, synchronized
hold               in   1      the rx monitor's ``lf_hold``, reading stopped
loss_read          out  1      a LOSS word was read from the FIFO in the cycle before
stop_words         in   14     stop threshold in words
release_words      in   14     release threshold in words
stop_force         in   1      stop-force register bit
buf_we             out  1      buffer write
buf_waddr          out  14     buffer word address
buf_wdata          out  144    marks (143:128) and octets
wr_ptr             out  15     words written, address and wrap bit
closed_count       out  16     frame ends in written words, modulo 65,536
cut                out  1      pulse, a frame was closed on a loss, or on a fault just before it
cut_frame          out  16     number of that frame, valid with ``cut``
rd_ptr             in   15     words freed by the scheduler
sched_starved      in   1      scheduler waits on the writer
stop               out  1      buffer part of the stop pair
fill               out  14     words committed and not freed
dropping           out  1      drop mode of the overflow policy
=================  ===  =====  ========================================================

Overflow buffer
===============

The buffer has 24 banks of 512 words, each four 36-bit blocks side by side. Yosys maps every bank
to four DP16KD in 512 x 36 mode. The memories carry ``no_rw_check``, so no bypass logic is built
for a read of the word being written, which the pointer timing rules out.

Each block's read data is registered in the fabric beside the block, which takes the 4.26 ns
clock-to-output of a block without its own output register off the word multiplexer. The block's
output register (REGMODE OUTREG) would do the same with no fabric flip-flops, but Yosys 0.69 maps
inferred memories with REGMODE NOREG only (``brams_map_16kd.v``), and the installed ``cells_sim.v``
holds DP16KD as an empty black box, so an instantiated block would not simulate. A behavioural
model of DP16KD in ``sim/ecp5`` would also clash with that black box in the four-state Icarus run,
which compiles ``cells_sim.v`` as a source. The 144 x 24 = 3,456 flip-flops are the cost.

=====  =============================================================================
Cycle  Read path
=====  =============================================================================
1      port register
2      bank select, and one copy of the address and write data per group of 4 banks
3      block read, a bank not selected reading zero through the block's output reset
4      fabric register beside each block
5      OR of the 4 banks of each group
6      OR of the 6 groups, ``rd_data``
=====  =============================================================================

``READ_LATENCY`` is 6, and a module built with another value stops at elaboration. Writes take
the same first two cycles, so a read presented after a write returns the new word. The group
copies carry ``keep``, because synthesis would otherwise merge them back into one register.

============  ===  =====  ==========================================
Port          Dir  Bits   Use
============  ===  =====  ==========================================
buf_we        in   1      write
buf_waddr     in   14     write address
buf_wdata     in   144    write data
rd_en         in   1      read
rd_addr       in   14     read address
rd_data       out  144    read data, ``READ_LATENCY`` cycles later
============  ===  =====  ==========================================

Scheduler
=========

The scheduler fetches each complete word once, parses it in a pipeline that never stalls, keeps
it in a prefetch queue and issues it as one or more core words.

Fetch and parse
---------------

A word is fetched when ``fetch_ptr`` differs from the registered ``wr_ptr`` and fewer than 22
words are outstanding (20 queue entries and 2 slots). ``rd_ptr`` moves when the last core word of
a buffer word has been issued.

=====  ========  ================================================================================
Stage  Name      Work
=====  ========  ================================================================================
0      ``land``  the read word, with no logic in front of the register, because the buffer
                 blocks are spread over the die
0      ``p0``    one-hot selects of the length octets of each frame starting in the word,
                 start positions, escapes in the raw octets
0      ``q``     length octets picked by the selects, whether each length reaches 16, the
                 octets of each segment
1      ``p1``    expected last octet of each frame starting in the word, within the word from
                 the low length bits and in full for the frame state
2      ``p2``    frame state carried across words (at a start, in a frame with the octets still
                 due, after a start on octet 15, skipping), end of each segment with the length
                 check, count of marks
3      ``p3``    octet flags, 0xFF 0x03 in place of the prefix length, CRC slot of each octet
4      ``p35``   octets reserved by each half word, closed state of each start, lead target
5      ``p38``   octets reserved by each segment, 9 added for an end
6      ``p4``    issue units, reservations of each unit and of each pair of consecutive units
=====  ========  ================================================================================

A word holds up to three segments, separated by its end marks. A segment is the rest of a frame
that continues into the word, a new frame, a skipped part or fill. A frame ends at its mark or at
``prefix length + 4`` octets, whichever comes first, and the end is an abort unless both agree
and the mark is not an abort. A prefix length under 4 counts as 4. A length error is counted
when a frame reaches its length before its mark, and when a mark that is not an abort comes
before the length. After a length end the octets up to the frame's mark are skipped.

Slots are numbered at parse time. Every stored frame is sent at least up to its end, so the
order of the starts is the order in which they are sent.

A frame start counts as closed at parse time only when ``closed_count`` has passed the frame and
the fetch has not waited on the writer (``fetch_ptr`` equal to ``wr_ptr``) in the 12 cycles since
the word was fetched. All of the frame's words were then written before its first word was
fetched, so they reach the queue in consecutive cycles. A frame whose later words were written
after its first word was fetched would otherwise reach the queue with gaps of up to the fetch
latency.

A word is one issue unit unless a frame starts in it that was not closed when it was parsed, or
it holds three ends. It is then split before that start (or before the third end) into up to
three units. A word of a backlog is therefore one unit, and a unit is never split by the issue
stage.

Issue
-----

Each cycle the unit at the cursor is issued as one core word when it may go. A unit with a frame
start that was not closed at parse time waits for the start rule and, during a tx reset, for the
return to run. The start rule holds when one of these is true:

* the frame's end mark is in a word that has reached the queue, counted by ``queued_marks``
  against the frame's number, so every word of the frame is in the queue
* the queue and both slots are full (22 words) and ``closed_count`` has passed the frame, for a
  closed frame longer than the queue
* ``wr_ptr`` has reached the word's index plus the lead, one word more for a start inside the
  word

A frame started on either of the first two therefore issues its words back to back while credit
allows. In the second case the rest of the frame is written, and a word fetched into the room
that a pop leaves reaches the queue 19 cycles after that pop, before the 21 words ahead of it
have been issued. This is why the queue holds 20 entries, 4 more than the 16 that served a read
path 4 cycles shorter. ``lead_words`` under 36 is taken as 36, and the lead target is fixed when the word is parsed.

The credit counters are ``room = 768 - C`` and B. A unit goes when ``r <= room`` and
``B + r <= 49``. Returns (FIFO reads, refunds, charges) are registered, enter ``room`` one cycle
later and count for the decision one cycle after that. Whether the next unit may go is worked out
one cycle ahead for every way the current cycle can end (no issue, the next unit of the word, the
first unit of the next word, each with and without octets sent). The pairs of consecutive units
are stored with the words for this. B never exceeds 17, so after a cycle without an issue every
unit fits B.

The queue is 20 entries of a 32-entry distributed RAM behind two slot registers used in turn. The first unit
of every entry is also kept in a small RAM read one cycle ahead. A word that reached the queue in
the cycle before it is needed goes one cycle later.

``sched_starved`` is high when every complete word has been fetched, or when the unit at the
cursor waits on its start rule. The writer pads its partial word on it. ``issue_starved`` is high
in a cycle in which no core word is issued and ``room`` is above 256 (C below 512), or in every
cycle outside run. The packer fills a frame's last word on it, 12 cycles later (see the Packer
section of the specification).

A core word holds at most three frames and two ends. From a read to its core word takes 19
cycles. In the four-state testbench a 20-octet frame arriving on an idle line leaves as two core
words in consecutive cycles, the first 29 cycles after its EOF entry (the testbench prints it). A
closed frame whose last word is written last starts about 21 cycles after that write, the fetch
latency of that word.

Tx reset
--------

====== ====================================================================================
State  Action
====== ====================================================================================
run    normal issue; ``tx_stopped`` leads to halt and ``tx_ready_for_fifo`` falls
halt   one cycle without issue, so that the open frame is known
abort  if a frame is open: one core word with ``valid``, ``start``, ``last`` and ``abort`` on
       octet 0 and no octet sent for it, in the frame's slot; the rest of that frame is
       discarded as it arrives
drain  waits 5 cycles after the last core word and for ``pipe_empty``, taken through a
       register, then ``pipe_clear``
clear  C and B cleared
ready  ``tx_ready_for_fifo`` high; run follows when ``tx_stopped`` falls
====== ====================================================================================

No frame starts outside run. ``pipe_empty`` must fall within 4 cycles of a core word entering the
pipeline. The state after reset is ready.

The discard takes the units that continue the aborted frame and sends only the octets behind its
end. It acts on the registered cursor, and a word that reached an empty head in the cycle before
has a cursor read from an older queue entry, so such a word waits one cycle for the discard as it
does for an issue. Otherwise the word holding the frame's end and the start of the next frame
could be dropped whole and the next frame's later words sent without their start. The discard ends
in the cycle in which the unit with the frame's end is taken, so the unit after it, which can
continue a frame that starts in that word, is sent whole.

==================  ===  ============  =======================================================
Port                Dir  Bits          Use
==================  ===  ============  =======================================================
rd_en               out  1             buffer read
rd_addr             out  14            buffer read address
rd_data             in   144           buffer read data
wr_ptr              in   15            words written
closed_count        in   16            frame ends in written words
cut                 in   1             the writer closed a frame on a loss
cut_frame           in   16            number of that frame
rd_ptr              out  15            words freed
sched_starved       out  1             waiting on the writer
issue_starved       out  1             nothing issued and under 512 octets ahead, for the packer
lead_words          in   10            cut-through lead in words
fifo_rd_ptr         in   7             egress FIFO read pointer, synchronized, modulo 128
refund_valid        in   1             refund present
refund              in   5             octets returned by the classifier
charge_valid        in   1             charge present
charge              in   4             fill flags of a flushed word
tx_stopped          in   1             egress FIFO core side stopped by a tx reset
pipe_empty          in   1             classifier and packer hold no word
pipe_clear          out  1             pulse, empty the packer ring
tx_ready_for_fifo   out  1             drain done, credit restored
out_valid           out  1             core word valid
out_word            out  16 x 14       ``pos_pkg::core_word_t``
ev_frame_sent       out  2             good ends issued this cycle
ev_abort_sent       out  2             aborted ends issued this cycle
ev_length_error     out  2             length errors found this cycle
ev_discard          out  1             pulse, a tx reset or a cut discards an open frame
==================  ===  ============  =======================================================

Abort at once
-------------

``ended`` counts the frame ends issued, with an FCS or an abort, the abort words included and the
ends taken in a discard left out, so it numbers the frames as the writer does. A ``cut`` from the
writer sets ``cut_valid`` and loads ``cut_ahead`` with the number less ``ended``, and
``cut_ahead`` then falls with every end counted. ``ended`` and ``cut_ahead`` lag the issue by the
unit taken in the cycle before, so ``cut_here`` compares ``cut_ahead`` with 0, 1 and 2 side by
side and lets the ends of that unit pick the result, which makes it exact for every unit taken.
``cut_passed`` drops a cut whose frame has ended already.

The sequence uses the tx reset states with ``cutting`` set.

======  ====================================================================================
State   Action
======  ====================================================================================
run     ``cut_here`` leads to halt, or with ``cut_force`` set the next unit taken does
halt    one cycle without issue; then, if the cut frame is open and ``room`` is at least 24,
        abort; if it has not started, ``cut_force`` and back to run; if it is not at the
        issue point, back to run. With too little room the halt lasts
abort   the abort word of a tx reset, the discard set, ``cut_valid`` cleared, then run
======  ====================================================================================

``cut_force`` sets every start flag of the head slot, so that the cut frame's first unit goes
whatever its start rule says. A tx stop seen in the halt or the abort turns the sequence into the
tx reset's: the same abort word serves both, and drain follows.

Resources and timing
====================

Figures from ``flow/ooc.sh`` at 120 MHz, recorded in ``runs/ooc_buffer.rst``.

==============  ============  ==========  ===  ===========  =====================
Module          TRELLIS_COMB  TRELLIS_FF  EBR  RAM (DPR16)  Fmax by seed (MHz)
==============  ============  ==========  ===  ===========  =====================
pos_writer      2,974         1,227       0    0            157.2, 146.6, 148.1
pos_buffer      1,242         5,658       96   0            165.1, 173.5
pos_scheduler   5,779         4,306       0    224          144.2, 152.9
==============  ============  ==========  ===  ===========  =====================

The writer's figures are from its own runs, the buffer's from commit 0c169d1 and the scheduler's
from commit ba6e4ee, on seeds 1 and 2. The abort at once came later and was not run out of context.
At commit 1ed7bd5 ``make depth`` gave the scheduler's deepest endpoint as 7.2 levels, as before
it, and the writer's as 8.0. The deepest core endpoint stayed at 9.0 levels, in the egress FIFO's
write data. ``flow/ooc.sh`` on seed 1 alone gave the scheduler 139.0 MHz with 5,965 TRELLIS_COMB
and 4,343 flip-flops, and the writer 143.7 MHz with 3,001 and 1,261.

Verification
============

``tb/unit/tb_writer_sched.sv`` builds link entries from frames with its own bitwise link CRC,
drives the writer, the buffer and the scheduler, and returns credit through a model of the
pipeline (20 cycles), the packer ring and an egress FIFO read every 1.2 cycles. It rebuilds every
frame from the core words and checks the header, payload, end flags, slots, word limits and both
credit rules. An aborted frame may end anywhere in its header or payload, as early as the 0xFF of
a cut frame that starts on the last octet of a buffer word. A frame whose closing write came at
least 4 cycles before its first core word must get each later word in the next cycle, and every
cycle without one is reported unless the word that follows would have broken the credit window or
the backlog limit in that cycle. Words are
checked only while the scheduler runs, but frame starts are counted in every state, so that a word
issued just before a halt keeps the starts in step with the end marks they are paired with. The
abort word is taken as the end of the open frame with no octet of its own.
``+plant_gap=1`` ignores the credit window in this check, so the cycles that credit holds in the
backlog of the basic scenario are reported as gaps. ``+plant=3`` flips the last octet of every
aborted frame shorter than its header, so the frame check fails in the cut_header scenario.
``tests/test_unit_writer_sched.py`` runs it for each scenario, and also runs
``tb/unit/tb_writer_sched_reset.sv`` in Icarus for unknown control outputs after reset, a
Verilator lint and a synthesis check of 96 blocks and no LUT RAM in the buffer.

==============  =================================================================================
Scenario        Traffic and checks
==============  =================================================================================
basic           mixed lengths and gaps, then a backlog of 1,500-octet frames: at least 0.8 words
                a cycle and no empty egress FIFO while 24 or more words are buffered
shortest        4-octet payloads back to back (two ends and three frames a word), then a backlog
                issued with full credit after a tx stop, so that B limits the issue
badcrc          bad EOF CRC twice and a bad CHECK CRC: aborted or absent, never good
seqjump         a frame whose sequence number jumps is dropped, the frames after it are kept
overflow        the source ignores stop and the line is held: at most one aborted frame, stop
                released after the drain, later frames good
cutthrough      a 3,000-octet frame arriving at a third of the link rate starts with 44 stored
                words (36 for a lead register of 5), long before its EOF
dr3, dr3gap     13-octet frames each followed by 1 (or 5) IDLE words behind an all-escape jumbo:
                no pad word while the jumbo is sent, no empty FIFO with 24 or more words buffered
txreset         tx stop in a 4,000-octet frame between 200-octet frames, in a 9,000-octet frame cut
                through whose later words are written during the stop, and in a 4,001-octet
                frame stored whole, the last two followed by shortest frames that share their
                last word: abort within 5 cycles, no word until ``pipe_clear`` or while stopped,
                no octet after the abort word before the 0xFF of the next frame, which arrives
                whole, ``tx_ready_for_fifo`` low then high, later frames good
loss            LOSS and a lost training in mid-frame, each frame cut under the lead: abort at
                once, at most 30 cycles after the close (the first waits for a 64-octet frame
                ahead), the aborted frame no longer than its first buffer word, and any sequence
                number after; ``+abort_limit`` and ``+plant=2`` make the check fail
cut_header      a frame whose prefix starts on octet 15 of a buffer word is cut by a LOSS: it
                is issued as the 0xFF and the abort word, and the next frame arrives whole
length          buffer words written directly with lengths that disagree with the marks
mix             500 random frames with escapes, gaps, bad CRCs, jumps, losses and line stalls
isolated        frames of 20 to 300 octets, each alone on an idle line: every frame checked for
                gaps, and each one's words issued in consecutive cycles
==============  =================================================================================
