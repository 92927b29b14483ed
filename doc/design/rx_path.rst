============
Ingress path
============

The ingress path turns the 16 LVDS lanes of the ingress link into typed link words on the core
side of the link FIFO. It is built from these modules:

* ``pos_rx_path`` holds the lanes, the training sequencer, the deskew, the decoder, the link FIFO
  and the two status synchronizers.
* ``pos_rx_lane`` is one lane: DELAYF, IDDRX2F and ``pos_rx_lane_align`` (gearbox, bit slip and
  the lane's share of training).
* ``pos_rx_train`` sequences the training steps for all lanes at once.
* ``pos_rx_deskew`` aligns the lanes on the word marker.
* ``pos_rx_decoder`` types the words and detects link errors.
* ``pos_async_fifo`` is the generic asynchronous FIFO, used here as the link FIFO (512 x 131).
* ``pos_rx_monitor`` runs in the core domain. It watches the rx clock and sequences the restart
  of the rx gearing.

All of the path runs on ``rx_clk`` except the FIFO read side, the synchronizers and the monitor,
which run on ``core_clk``. The ECLKSYNCB and CLKDIVF that make ``rx_eclk`` and ``rx_clk`` are at
the top level and are driven by the monitor.

Ports
=====

``pos_rx_path``
---------------

=================  ===  =====  ====================================================================
Port               Dir  Width  Meaning
=================  ===  =====  ====================================================================
``clk_rx_eclk``    in   1      edge clock from ECLKSYNCB, 300 MHz
``clk_rx``         in   1      CLKDIVF output, 150 MHz
``rst_rx``         in   1      rx domain reset
``gear_rst``       in   1      RST of every IDDRX2F, the monitor's ``clkdiv_rst``
``rx_data``        in   16     P side of the lane pairs, lane k carries octet k
``clk_core``       in   1      core clock
``rst_core``       in   1      core domain reset
``lf_hold``        in   1      stop reading: ``lf_valid`` is forced low and ``lf_pop`` is ignored
``lf_pop``         in   1      take the entry shown
``lf_valid``       out  1      an entry is shown
``lf_type``        out  3      ``LINK_SOF``, ``LINK_DATA``, ``LINK_CHECK``, ``LINK_EOF`` or
                               ``LINK_LOSS``
``lf_word``        out  128    the link word, octet k at bits ``8k+7:8k``
``trained``        out  1      link trained, through two flip-flops into ``core_clk``
``link_lost``      out  1      decoder saw a link error, through two flip-flops into ``core_clk``
=================  ===  =====  ====================================================================

The entry is shown ahead of ``lf_pop``, so a reader that takes every entry simply drives
``lf_pop`` from ``lf_valid``.

``pos_rx_monitor``
------------------

=================  ===  =====  ====================================================================
Port               Dir  Width  Meaning
=================  ===  =====  ====================================================================
``clk_rx``         in   1      the watched clock
``clk_core``       in   1      core clock, which runs everything else in the module
``rst_core``       in   1      core domain reset
``link_lost``      in   1      ``pos_rx_path`` output
``loss_read``      in   1      the writer took a LOSS word from the link FIFO in the cycle before
``retrain``        in   1      one-cycle request to retrain the link
``clock_present``  out  1      the rx clock is present
``lf_hold``        out  1      the core must not read the link FIFO
``rx_rst_req``     out  1      source of ``rx_rst``
``eclk_stop``      out  1      ECLKSYNCB STOP
``clkdiv_rst``     out  1      CLKDIVF RST and ``gear_rst``
=================  ===  =====  ====================================================================

Every output is a flip-flop, so the reset and clock-control nets carry no decode glitch.

``pos_async_fifo``
------------------

Parameters ``WIDTH`` and ``DEPTH_LOG2``. Pointers are ``DEPTH_LOG2 + 1`` bits.

=================  ===  ==========  ===============================================================
Port               Dir  Width       Meaning
=================  ===  ==========  ===============================================================
``wr_clk``         in   1           write clock
``wr_rst``         in   1           write domain reset
``wr_en``          in   1           write ``wr_data`` when ``wr_ready`` and not ``wr_full``
``wr_data``        in   WIDTH       entry
``wr_ready``       out  1           write side running (not stopped by either reset)
``wr_full``        out  1           no free entry
``wr_ptr``         out  PW          write pointer in words
``wr_rd_ptr``      out  PW          read pointer as seen by the write side, in words
``rd_clk``         in   1           read clock
``rd_rst``         in   1           read domain reset
``rd_en``          in   1           take the entry shown
``rd_data``        out  WIDTH       head entry, valid with ``rd_valid``
``rd_valid``       out  1           an entry is shown
``rd_ready``       out  1           read side running
``rd_ptr``         out  PW          read pointer in words, the shown entry counted as read
``rd_wr_ptr``      out  PW          write pointer as seen by the read side, in words
=================  ===  ==========  ===============================================================

Occupancy on either side is its own pointer minus the other's, modulo ``2^PW``.

Lanes and training
==================

Each lane samples through DELAYF (tap 0 to 127, 25 ps a tap) into IDDRX2F. Q0 is the earliest bit
of the four, so the nibble ``{Q0, Q1, Q2, Q3}`` is in transmission order, most significant bit
first. The gearbox keeps the last 36 bits. The slip has a bit part (0 to 3, which 8-bit window of
the history is taken) and a cycle part (which of the two ``rx_clk`` cycles of a word takes the
octet), so the eight slips cost one small multiplexer and no shifter. The octet register takes the
window straight from the history, one cycle after the nibble that completes the octet, and an
octet leaves the gearbox 0 to 3 bit times after its last bit has arrived.

``pos_rx_train`` steps the DELAYF of every lane together and each lane judges its own samples.
The step order is:

=============  ==================================================================================
Step           Work
=============  ==================================================================================
load           LOADN low for 4 cycles, every tap at 0
scan           per tap: 16 cycles to settle, 128 cycles of samples, one MOVE; a tap is stable when
               every nibble equals the one 32 bits earlier and at least one nibble differs from
               the one before (a stuck lane fails); each lane keeps its widest run of stable taps
centre         back to tap 0, then one MOVE every 5 cycles until every lane is centred; a lane
               stops moving at ``end - (length - 1) / 2`` of its widest run
slip           8 tries of 16 cycles to settle and 64 cycles of octets; a lane keeps the first slip
               that gives only 0x35 and 0x2B, with both seen
=============  ==================================================================================

A lane with no run of at least 4 stable taps, or with no slip that fits, restarts the whole
sequence. The sequencer ANDs the lanes' eye, centre and slip flags into registers, and every step
that reads them waits at least 3 cycles after the lanes last changed them. The time the steps take
is derived in the specification (Ingress lanes and training). DELAYF is moved on MOVE falling edges
with DIRECTION low, one tap per pulse.

Deskew
======

The deskew first measures where each lane's marker octet (0x2B) completes, as a 5-bit time in
bits modulo the 32-bit pattern: four times a free-running 3-bit cycle counter less the lane's bit
slip. With a skew below 16 bits between any two lanes, the lane with the largest offset to lane 0
is the latest lane of every marker word. The scan marks each lane's offset in a 32-bit vector
instead of keeping a running maximum, whose compare would sit in a one-cycle loop, and the
largest mark is found in two registered steps. The lane FIFOs (8 octets each, in LUT RAM) then
start taking octets in the cycle after the latest lane's marker, so all of them begin in the same
word period and no lane has a marker from the word before.

After that, a lane whose head is the marker waits while the others drop their filler octets, and
the first word in which every head is the marker is the first aligned word. From then on all
lanes pop together. Decisions are taken one cycle and applied the next. The cycle after a pop still
shows the heads from before it and takes no decision, so a word leaves at most every other cycle,
and otherwise a word leaves as soon as the latest lane has its octet. Each lane's head and ready
flag are registered from the pointer after the pop, and a FIFO that is full when a lane writes
restarts the alignment.

With the delay taps the skew can exceed the line's: a lane centred in the second eye of the tap
range is one bit later. The testbench reaches 14 bits (12 on the line and 2 from the taps); the
method holds up to 15.

Decoder
=======

=====  ====================================================================================
Stage  Work
=====  ====================================================================================
1      IDLE patterns (all 0x2B, all 0x35), the three signatures, CHECK and EOF complement,
       length range, CHECK count below 32, header syndrome (the link CRC of octets 0 to 11
       XOR the received check, zero for a good header)
2      header check, IDLE of the current phase, CHECK count, data words ``ceil(L/16)``, and
       the word against the state: passed (with its type) or an error
3      FIFO write or LOSS, state update
=====  ====================================================================================

Words are at least two cycles apart, so stage 2 of a word already sees the phase, the CHECK
number and the state that stage 3 set for the word before it. The only change in between is a
loss from a dropped alignment or a refused write, and stage 3 passes nothing once the link is
lost. Each state (training, between frames, in a frame, lost) and each expected word type is
its own flip-flop, and the end-of-data and CHECK-due compares are registered a cycle ahead, so
stage 3 is two or three LUTs deep. ``trained`` and ``link_lost`` are flip-flops, so the
synchronizers into the core sample no decode.

Training: from the first aligned word, the decoder counts words that match the phase taken from
the last marker. After 64 in a row it declares the link trained. A word that does not fit restarts
the count and realigns the deskew. If the link is not trained 65,536 cycles (437 us) after the rx
reset or the last restart, the lanes and the deskew are restarted.

After training, any error (see the specification's decoder rules), a loss of alignment, or a word
that the FIFO does not accept (not ready or full) sets the link-lost state. The decoder then
writes one LOSS entry, as soon as the FIFO accepts it, and passes nothing more until the rx
reset. ``trained`` is low in that state.

Link FIFO and its reset
=======================

The link FIFO is ``pos_async_fifo`` with 131-bit entries and 512 of them, in 4 DP16KD blocks.
Pointers cross in gray code through ``pos_sync2``. The write side keeps the pointer one step ahead,
in binary and gray, in registers, so the write enable only selects which of two ready compares
sets ``wr_full`` and which gray value is sent. The read side shows its head entry ahead of
``rd_en`` from the block RAM's output register. ``wr_full`` is a register computed from the
pointer after the current write, so it may clear one cycle late but never sets late.

Each side's stop is a ``pos_sync2`` of its own clock, set at once by its own reset and taking the
other side's reset at its input, so a side stops within three of its cycles of the other reset and
every output it gives (``wr_ready``, ``wr_full``, ``rd_valid``, ``rd_data``) changes on its clock.
Each side leaves its stop two of its own cycles after both resets are released, and the side that
leaves first only moves its pointer by gray steps from zero. The other side's pointer reaches a
side through two flip-flops too, so it can show the jump to zero at most one edge before that
side's stop. The read or write that this edge makes is cleared by the stop a clock to output later,
before the writer or the decoder takes it. A reset of one side alone must last three periods of the
other clock, and the FIFO stops a simulation in which a side leaves its stop before the other side
has stopped (specification, Resets).

Clock monitor and gearing restart
=================================

A 3-bit counter on ``rx_clk`` with no reset (its initial value only serves simulation) toggles its
top bit every 4 cycles (26.7 ns). The core samples that bit through ``pos_sync2``. The clock is
lost after 8 core cycles with no toggle and present after 16 toggles without such a gap. From the
last rx edge, reading stops after 89 ns of counting plus up to one divider period and the
synchronizer, about 150 ns at worst (116 ns in the unit testbench).

The sequencer runs in the core domain:

===================  ======================================  ==================================
State                Outputs                                 Leaves when
===================  ======================================  ==================================
HOLD                 ``rx_rst_req``, ``lf_hold``             clock present
STOP                 and ``eclk_stop``                       16 cycles
DIVIDER_RESET        and ``clkdiv_rst``                      16 cycles
DIVIDER_RELEASE      ``rx_rst_req``, ``lf_hold``,            16 cycles
                     ``eclk_stop``
START                ``rx_rst_req``, ``lf_hold``             clock present after at least 16
                                                             cycles, or 4,096 cycles back to HOLD
RUN                  none                                    lost clock, ``loss_read``,
                                                             ``retrain`` or soft reset, to HALT;
                                                             ``link_lost``, to DRAIN
DRAIN                none                                    lost clock, ``loss_read``,
                                                             ``retrain``, soft reset or 8 cycles
HALT                 ``lf_hold``                             1 cycle, to HOLD
===================  ======================================  ==================================

The monitor is ignored outside RUN and DRAIN. ``lf_hold`` rises one cycle before ``rx_rst_req``.
DRAIN lets the core read every word that the decoder wrote ahead of its LOSS word after a link
error. ``loss_read`` is a register of the writer, so ``lf_hold`` rises two cycles after the LOSS
word was read, and the writer takes the one entry that can be read in between as a LOSS. No word
behind a LOSS reaches the writer's checks. After 8 cycles DRAIN stops reading anyway, which no
link error reaches in simulation, since ``loss_read`` comes 3 or 4 cycles into DRAIN. The core
reset puts the sequencer in HOLD, so the rx domain is held for the whole core reset and retrains
after it. At power-up with no forwarded clock it waits in HOLD.

Pulled clock
============

When the forwarded clock stops, the IDDRX2F, the gearbox, the deskew and the decoder stop with it,
and the link words inside them never reach the link FIFO. Every word that did reach it is read,
because the FIFO shows a word to the core within about 4 core cycles and the reader stops only
after the monitor has counted 8. Runt edges can move the frozen pipeline by a cycle or two, which
may deliver one more good word, but the octets they clock in at the pins are 11 cycles from the
FIFO.

The frame that a pull cuts is therefore the one whose EOF had not reached the link FIFO at the
last regular clock edge. It is missing if its SOF had not reached the FIFO either, and otherwise
the writer closes it with an abort when ``trained`` falls with the rx reset. A pull right after the
last bit of an EOF cuts that frame. A pull in a gap of a few words cuts nothing. The top-level
scenario ``long_dr5_pulls`` (commit e7d511f, 1,000-octet frames of 66 link words) shows the
pipeline holding 5 or 6 whole link words at the moment of the pull:

===================  =====  ===========  ============  ===============================  ==========
Pull                 Frame  Words sent   DATA words    Line                             Abort
                            whole        stored                                         after
===================  =====  ===========  ============  ===============================  ==========
in a gap, 1.1 us     none                              no frame lost
after an EOF
SOF, bit 2           2      0                          missing
word 6               4      6            0             abort: header, 4 fill octets     503 ns
DATA, word 10        6      10           3             abort after 48 payload octets    549 ns
CHECK, word 33       8      33           27            abort after 432 payload octets   814 ns
last DATA, word 64   10     64           57            abort after 912 payload octets   618 ns
EOF, word 65         12     65           58            abort after 928 payload octets   681 ns
right after the EOF  14     66           58            abort after 928 payload octets   525 ns
===================  =====  ===========  ============  ===============================  ==========

Every other frame arrived whole, including every frame sent after each of the eight retrains, and
no frame left with a bad FCS or with a good FCS over damaged octets. The abort times are taken from the last edge
of the forwarded clock, runts included, at the lead of 28 words of that commit. The frames cut at
the last DATA word, at the EOF and right after it were cut through on the lead, and then such an
abort came 13.33 ns later for every word of lead. The scenario passed again on commit 3b77dc5,
still at the old lead. Since the abort is issued at once (specification, Sizes, Abort on loss) it
no longer depends on the lead: at commit 1ed7bd5, with the lead of 44 words, the scenario passed
with the same frames whole, aborted and missing. The aborted frames carry only the octets issued
before the abort rather than those of the Line column, and the six aborts reached the line 543,
429, 427, 351, 428 and 285 ns after the last edge, in the order of the table.

The first form of that scenario failed with 5 of 14 frames aborted and 1 missing. Traced frame by
frame, the RTL behaved as above, and the failures came from the test.

* Two pulls came right after an EOF, whose frames the pipeline held, so those frames were aborted
  as they must be. The pull points were also off by one word: word 34 of a 66-word frame is the
  DATA word after the CHECK and word 65 is the EOF, so neither the CHECK nor the last DATA word was
  pulled and no pull fell in a gap. The points are now the ones in the table.
* The check that every frame sent after a retrain arrives whole also counted the frames that the
  later pulls cut, and the last pull left only two frames behind it. A frame that a later event
  reaches is now judged by that event, and three frames follow the last pull.
* The frame pulled behind its SOF (word 6 above) was stored as its prefix alone, which the writer
  fills with zero octets to the 8 octets of the shortest stored frame. The line then carries the
  header, the fill and the abort, which the framer drops like any abort. The check took the fill for
  foreign octets, and now accepts up to 4 zero octets ahead of the abort of a frame of 8 stored
  octets.
* With 5 runts the last runt edge can come 600 ns after the clock stops. The check counted the
  ingress reach of 30 words from the last runt instead of the last regular edge, which would have
  left a frame whose EOF was in the pipeline outside the window. It now counts from the start of
  the pull.
* The abort time was taken against the first cut frame after each pull, which with several pulls
  is a later pull's frame. It is now taken for the frame that was open on the line when the clock
  stopped, and a scenario fails if no pull left such a frame.

The CI scenario ``dr5_pulls`` makes one pull each in a gap and at SOF, DATA, CHECK and EOF, with 2
or 3 runts, in about 25 s of wall time. Six further runs of the same RTL at the lead of 28 words,
with eight pulls each, 5 runts, other runt and skew seeds and 600-octet frames, also passed, with
aborts 313 to 647 ns after the last edge. At the lead of 44 words every frame that ``dr5_pulls``
cuts is under the lead and starts on the line only when the writer closes it, so the abort time
grows with the octets stored. On commit 6182a7e the pulls at DATA, CHECK and EOF put their aborts
on the line 664, 748 and 870 ns after the last edge.

Latency
=======

The interface manual (Ingress latency) counts the stages against the two budget rows of the
ingress path. With one bit of skew the bit-level testbench measures 86.7 to 96.7 ns from the first
bit of a word on the pins to its write into the link FIFO, against 100 ns, and 33.3 to 44.4 ns
from there to the writer, against 60 ns. The time varies by up to 10 ns between trainings,
because the word's last bit may wait up to 3 bits for its nibble and the latest lane's phase and
delay tap differ from one training to the next. The deskew's decision follows the latest lane, so
it adds no wait of its own.

Resources and timing
====================

Figures from ``flow/ooc.sh`` at 200 MHz, seeds 1 and 2, commit e7d511f, recorded in
``runs/ooc_rx.rst``. IDDRX2F and DELAYF sit in the I/O cells and cannot be placed out of context,
so the lane is timed as ``pos_rx_lane_align``.

.. table::

   =====================  ============  ==========  ===  ====  ===========================
   Unit                   TRELLIS_COMB  TRELLIS_FF  EBR  RAMW  Fmax MHz, seeds 1/2
   =====================  ============  ==========  ===  ====  ===========================
   ``pos_rx_lane_align``  135           87          0    0     269.4 / 266.5
   ``pos_rx_train``       123           41          0    0     265.1 / 277.3
   ``pos_rx_deskew``      1,233         643         0    48    236.3 / 233.2
   ``pos_rx_decoder``     815           375         0    0     257.9 / 233.3
   ``pos_async_fifo``     97            125         4    0     write 304.6 / 267.6,
                                                               read 250.5 / 242.1
   ``pos_rx_monitor``     88            37          0    0     core 245.9 / 261.1
   =====================  ============  ==========  ===  ====  ===========================

Sixteen lanes, the sequencer and the deskew come to 3,516 TRELLIS_COMB, against 3,200 in the
estimate. The decoder and the FIFO come to 912 with 4 EBRs, against 3,000 and 8.

Verification
============

``tests/test_unit_rx.py`` builds each testbench in ``tb/unit`` with Verilator and runs it with
several seeds, runs the FIFO, decoder, deskew and monitor testbenches once in Icarus Verilog for
the four-state check after reset, and builds copies of the RTL with one planted fault each, which
the matching testbench must fail.

=====================  ===========================================================================
Testbench              What it checks
=====================  ===========================================================================
``tb_rx_fifo``         two drifting unrelated clocks, resets of the write side alone, the read
                       side alone and both, from 0.2 ns to 300 ns, in mid-traffic, with the write
                       pointer at 300 for the first; every word read is the one after the last,
                       or after a reset the first written since; nothing is accepted or shown
                       during a reset; the FIFO filled to full and drained; depth 512 and 8
``tb_rx_decoder``      frames built with the testbench's own CRC table, lengths at every CHECK
                       boundary up to 9,216, gaps of 0 to 6 IDLE words; LOSS and link loss for a
                       bad SOF signature, bad header check, length below 4 or above 9,216, bad
                       CHECK signature, count or complement, bad EOF signature or complement,
                       EOF a word early, a damaged IDLE octet, a marker or filler out of phase,
                       lost alignment and a FIFO that does not accept a SOF
``tb_rx_deskew``       16 lanes fed with 4-bit data from a line model with per-lane phase, 12-bit
                       skews in both directions and random ones, 250 ps of noise at each bit
                       edge and the DELAYF taps followed from LOADN and MOVE; every lane centred
                       in its eye, then 512 random words through the deskew whole and in order
``tb_rx_monitor``      no clock at power-up, a runt burst, start after configuration, a pulled
                       clock back after 50 us, link loss, retrain, a clock pulled during the
                       restart and a core reset alone; the output order of every restart, and
                       every level of STOP and the divider reset held for at least 16 core
                       cycles outside a core reset (a divider reset cut to 3 cycles must fail)
``tb_rx_path``         the whole path with the ECP5 models at bit level: training, 40 frames, a
                       CHECK error and retraining, a clock pulled in traffic for 50 us and
                       retraining; every entry read equals the frame words sent; both latency
                       budget rows, with 12 bits of skew and with 1 (``+skew_bits``), and once
                       with tighter budgets that it must fail
=====================  ===========================================================================

``tests/test_unit_rx_fcs16.py`` runs ``tb_rx_fcs16``, in which the testbench plays the decoder
and the write side of the link FIFO around ``pos_rx_fcs16``. The test writes SOF, DATA, CHECK, EOF
and LOSS entries at least two ``rx_clk`` cycles apart, and compares every entry that leaves with
the one sent, except EOF octets 0 to 3, which must hold the FCS-16 of the frame, computed bit by
bit in the test, and its complement. The cases are L = 4, 5, 7, 8, 9, 15, 16, 17, 31, 32, 33, 512,
513 and 9,216 with 40 random lengths for three seeds, every L from 4 to 300, L = 4 to 40, 9,215
and 9,216 with a non-zero fill, LOSS in mid-frame, rx resets in mid-frame with a write in the
first cycle after each, and a 16-entry FIFO whose reader stalls. The testbench checks one delay
for every entry, no write to a FIFO without room and no write or ready during reset. One case
runs in Icarus Verilog for the four-state check, and a copy of the unit with an initial value of
0xFFFE must fail. ``POS_FCS16_RTL`` points the test at another RTL folder.
