=================================
camelback-pos transmit engine
=================================

The image takes frames from the network processor on a 16-lane source-synchronous LVDS link, stores
them in a 192 KiB overflow buffer, turns them into a PPP octet stream in HDLC-like framing and sends
that stream, scrambled, to the SONET framer on a second 16-lane LVDS link. Each link carries one
128-bit word per 13.33 ns, one octet per lane, at 600 Mb/s a lane, which is 9.6 Gb/s. The core
between the buffer and the egress link works on 16-octet words at 90 MHz, 1.2 times the line rate,
so escapes, FCS octets and flags can be added at full line rate.

The device is the LFE5U-85F, speed grade 8, in the CABGA756 package. Pins, banks and the register
map are given in the interface manual. This document fixes the link and internal formats, the rules
of each unit and the sizes derived from the customer's figures.

.. contents::
   :local:
   :depth: 1


Conventions
===========

A word is 16 octets. Octet k of a word is carried on lane k, most significant bit first, and in
the RTL it is bits ``8k+7`` down to ``8k`` of a 128-bit vector. In a stream of octets, octet 0 of a
word comes before octet 1 and word n before word n+1. Multi-octet fields are sent most significant
octet first unless a table says otherwise.

Test files written by the project use these text formats. Lines that start with ``#`` are comments
and blank lines are ignored.

=================  ====================================================================================
File               Line format
=================  ====================================================================================
``*.words``        one 128-bit word as 32 hex digits, octet 0 first
``*.link``         a link word as 32 hex digits, or ``idle N`` for N IDLE words that the sender makes
                   from its own word counter
``*.frames``       ``PPPP HEX`` (protocol and payload), optionally followed by ``abort=N`` (the frame
                   is cut after N payload octets, N up to the length, and aborted) and ``fcs16`` (the frame was
                   stored in FCS-16 mode)
``*.lineframes``   ``ok HEX``, ``ok16 HEX`` or ``abort HEX``: every octet between a frame's opening flag
                   and the 0x7E that ends it, descrambled but still escaped; ``ok`` is a good FCS-32
                   and ``ok16`` a bad FCS-32 with a good FCS-16; a decoder may also give ``fcs``
                   (both bad) and ``short`` (under 8 octets after removing escapes)
=================  ====================================================================================


Pin and bank plan
=================

The network processor is on the left of the device and the framer on its right, so the ingress
link and the stop pair use left banks and the egress link and the framer reference right banks.
The ingress link uses bank 6 alone, so one edge clock serves its clock and all 16 lanes, and the
stop pair is in bank 7. The egress lanes take the 16 A/B pairs of bank 3, the only pads of that
bank with a true LVDS driver, and the egress clock an A/B pair of bank 2, whose edge clock comes
from the same ECLKSYNCB through the bridge. All LVDS ports use IO_TYPE LVDS in banks at 2.5 V,
inputs with the 100 ohm on-chip termination. The single-ended ports use LVCMOS33 in bank 0 at
3.3 V. Each clock input is on a pin with a dedicated route to its edge clock or PLL, and the lanes
of each link are in lane order along their bank. The pins, pairs, every bank's supply and the
checks made on the LPF are given in the interface manual, Pin and bank plan.


Clocks
======

=============  ======================================  =========  ==============================================
Clock          Source                                  Frequency  Logic
=============  ======================================  =========  ==============================================
``rx_eclk``    forwarded clock on PCLKT6_0, ECLKSYNCB  300 MHz    IDDRX2F
``rx_clk``     CLKDIVF of ``rx_eclk``                  150 MHz    ingress lanes, deskew, decoder, link FIFO write
``core_clk``   25 MHz oscillator, PLL, VCO 450 MHz/5   90 MHz     link FIFO read, writer, buffer, core,
                                                                  egress FIFO write
``reg_clk``    same PLL, VCO 450 MHz/9                 50 MHz     SPI, registers, counter snapshots
``tx_eclk``    framer reference 150 MHz, PLL, VCO      300 MHz    ODDRX2F
               600 MHz/2
``tx_clk``     CLKDIVF of ``tx_eclk``                  150 MHz    egress FIFO read, egress line, egress lanes
=============  ======================================  =========  ==============================================

The framer reference and the source's forwarded clock are each within 100 ppm of nominal, so any
two link clocks are within 200 ppm of each other. The oscillator is within 50 ppm. Every pair of
domains is treated as asynchronous, even ``core_clk`` and ``reg_clk``, which share a PLL. A link
word takes two ``rx_clk`` or two ``tx_clk`` cycles.

Every crossing is one of these kinds, and each is listed in the crossing table at the end of this
document.

* An asynchronous FIFO with gray-coded pointers, each pointer bit through two flip-flops. Its
  storage is a block RAM written on one clock and read on the other.
* A bundle with a toggle. The source changes the bundle and its toggle in the same cycle, and the
  destination passes the toggle through two flip-flops and loads the bundle into a capture
  register whose clock enable is the edge of the synchronized toggle. No acknowledge comes back, so
  the source must leave the bundle unchanged for at least four destination cycles after the
  toggle (one for the first flip-flop to see the toggle, one more if it resolves to the old level,
  and two to the capture). The bundles hold far longer, as the table below gives.
* A single level through two flip-flops, used only where any one sampled value is correct.
* A reset asserted asynchronously and released through two flip-flops of the destination clock.
* Gearing control (ECLKSYNCB STOP, CLKDIVF RST and the IDDRX2F or ODDRX2F reset), changed in the
  steps of the start sequence below.

=====================  ===========  ===================================  =============================
Bundle                 Toggle       Held unchanged after the toggle      Needed
=====================  ===========  ===================================  =============================
core settings          reg to core  16 ``reg_clk`` cycles, 320 ns        four ``core_clk`` cycles,
                                                                         44.4 ns
tx settings            reg to tx    16 ``reg_clk`` cycles, 320 ns        four ``tx_clk`` cycles,
                                                                         26.7 ns
clear index            reg to core  until the next clear, at least one   four ``core_clk`` cycles,
                       and tx       write of 40 ``spi_sck`` periods      44.4 ns
                                    (5 µs)
counter snapshots      core and tx  until the next read of a counter,    four ``reg_clk`` cycles,
                       to reg       at least 40 ``spi_sck`` periods      80 ns
                                    (5 µs)
=====================  ===========  ===================================  =============================

The phase of a PLL output against its reference does not matter, because every domain is
asynchronous to every other. The forwarded egress clock and the egress lanes share one edge clock.
The PLL settings, edge clocks, bridge, dividers and global buffers are given in the clock and reset
plan, Clocks.

Each side's gearing starts with the same sequence, run from a clock that does not depend on the
link clocks: ``core_clk`` for rx and ``reg_clk`` for tx, whose only reset is the board reset, so a
core reset alone leaves tx running. ECLKSYNCB STOP is raised, then the CLKDIVF RST and the RST of every IDDRX2F or
ODDRX2F of that side are raised and released together while the edge clock is stopped, then STOP is
released, and only then is the domain reset released. The rx side runs it after a lost clock
returns, on every retraining and at the end of an rx soft reset. The tx side runs it when the tx
PLL locks and on a tx soft reset.
Without it an IDDRX2F or ODDRX2F can leave reset out of step with its CLKDIVF and move its words by
one edge-clock cycle. The cycle counts of each step are given in the clock and reset plan, Gearing
start.

Each step of the sequence lasts at least 16 cycles of the clock that runs it (``STEP_CYCLES`` of
``pos_rx_monitor`` and ``pos_tx_start``), so no gearing control changes again within 16 cycles of
any change. A reset of the sequencing domain, or on the tx side a lost lock or the tx soft reset,
abandons the sequence. It drops STOP and the resets at once, holds the domain reset, and the
sequence starts again from its first step. The first change after an abandon comes at least 16
cycles later, because the rx monitor then needs 16 toggles of the watched divider and the tx
sequencer restarts its step timer.

The routed delay of every crossing path must stay below one period of the destination clock,
except gearing control, whose changes must arrive within one step of the start sequence. How this
is checked is given under Clock domain crossings.

Hold is checked after routing on every connection within one clock, from nextpnr's early delays
with the routes of the primary clock pins walked to the clock buffer (``flow/hold.sh``). nextpnr
gives IOLOGIC cells stand-in figures, so the connections between the fabric and the IDDRX2F and
ODDRX2F cells are timed there for setup and hold at ``rx_clk`` and ``tx_clk`` with the figures of the
speed grade 8 cell timing table of the Project Trellis database. Where that table has no arc, as
for the DELAYF controls and the gearbox reset, the largest IOLOGIC setup and hold of the table
(317 ps and 258 ps, IREG DI) are assumed. The IDDRX2F data input is sampled on the edge clock and
belongs to the ingress link budget. The alignment of each gearbox's CLK with its ECLK and the
ECLKSYNCB and CLKDIVF controls are not timed, because the table has no edge clock route, ECLKSYNCB
or CLKDIVF figures, and rest on the gearing start sequence above.


Resets
======

Each domain has its own reset, asserted asynchronously and released synchronously to its clock
after two flip-flops. Its sources are listed below. The signals behind them and the order in which
the domains leave reset are given in the clock and reset plan, Resets.

==============  ====================================================================================
Reset           Asserted by
==============  ====================================================================================
``rx_rst``      board reset, core PLL not locked, rx clock monitor, retraining request from the core,
                soft reset bit through the rx sequencer
``core_rst``    board reset, core PLL not locked, soft reset bit
``reg_rst``     board reset, core PLL not locked
``tx_rst``      board reset, tx PLL not locked, soft reset bit
==============  ====================================================================================

No port or FIFO side accepts a transfer while the logic behind it is in reset. An asynchronous FIFO
is reset as a whole. Each side of it is stopped at once by its own domain's reset, and by the other
domain's reset through two flip-flops of its own clock, so that it stops within three of its cycles
and every register behind it sees the stop on its own clock. Each side leaves its stop two of its
own cycles after both resets are released, and a side that leaves reset first only ever moves its
pointer by gray steps from zero. The other side's pointer also crosses through two flip-flops, so a
side can see that pointer jump to zero one edge before its own stop rises, never earlier. The link
FIFO takes the jumped pointer into the compare of that edge's read or write, and what the edge
loads is cleared by the stop one clock to output later, before a register behind the side takes
it, since every output of a side is a register. The egress FIFO's tx side takes the write pointers
through one more register, so the jump reaches its compares no earlier than its stop. This holds
only if a side stops before the other side leaves reset: a reset of one domain alone must last at
least three periods of the other side's clock. The rx sequencer holds the rx reset for at least 48
``core_clk`` cycles, a soft reset bit is held for at least one SPI write, and the board reset and a
loss of the core PLL's lock reset both sides of the link FIFO and the egress FIFO's core side at
once, while the core reset lasts at least two ``core_clk`` cycles beyond its cause, 3.3 cycles of
``tx_clk``. In simulation each FIFO stops with an error when a side leaves its stop and the other
side has not stopped since that stop began. The egress FIFO's core side is the exception to the
synchronized stop: a tx reset sets its stop flag asynchronously, and the scheduler and the packer
see the flag through two flip-flops, while its copy of the read pointer is cleared only by the
core domain's reset and follows the tx pointer to zero through its synchronizer (see Egress FIFO).
That core side also stays stopped after its release until the scheduler has drained the pipeline
(see Line credit). A write pointer corrupted by a runt clock edge before the clock monitor trips can still
make the core read entries of an earlier lap. Those words are refused by the writer's checks: a SOF
with a stale sequence number is dropped, and stale DATA inside an open frame fails its CHECK or EOF
and aborts the frame, so no replayed frame leaves with a good FCS. A frame closed on such a fault
is still ended at once when the loss is seen (Scheduler, Abort at once on loss).

What a reset of one domain alone does is given in the table below. Any combination acts as the
union of the rows.

===========  ======================================================================================
Reset alone  Effect on traffic and ports
===========  ======================================================================================
rx           The link FIFO is flushed. The writer closes its open frame with an abort. Stop is
             asserted until the link has retrained. The soft reset bit acts as a retraining
             request held while the bit is set: the core stops reading the link FIFO, the rx reset
             follows a cycle later, and the rx gearing start runs once the bit is clear. Frames already closed in the buffer are sent
             normally. After release the lanes train, and the first SOF is accepted with any sequence
             number.
core         The buffer, the scheduler, the core pipeline and both FIFOs' core sides are cleared, so
             every stored frame is lost. The egress line sees its FIFO flushed and ends an open frame
             with an underrun abort, then sends flags. Stop is asserted while the core is in reset, and
             after release the core requests an rx reset so that the link retrains from a clean word
             boundary. Registers keep their values and are sent again to the core after its release.
reg          The register file returns to its defaults, SPI transfers in progress are dropped, and the
             defaults are sent to the core, so the core settings change at the next frame start
             (scrambler enable at the next word). Traffic continues. Counters in other domains are not
             cleared.
tx           The egress FIFO's tx side and the egress line are reset. The egress lanes send training
             words from release on. On the core side the scheduler halts for a cycle, ends its open
             frame with an abort word issued without a credit check and discards the rest of that
             frame. No further word is issued until the pipeline and packer have drained, the
             packer's last partial word ending in the abort's flag. C and B are then cleared, and the
             FIFO's core side resumes a cycle later. A frame cut on the line by the reset shows as a
             frame without a valid end, which the framer drops. Stored frames wait in the buffer and are sent
             after training.
===========  ======================================================================================

Counters
--------

Each counter and ``FILL`` lives in the domain of its events and is cleared only by that domain's
reset. The register domain sends the snapshot, clear and retrain requests as toggles that keep their
level through its own reset, and each receiving domain samples them through its reset, so a reset
on either side alone neither makes nor repeats a request. A clear that reaches a domain while it
is in reset is dropped, and a snapshot taken there holds 0, so a read of a counter whose domain is
in reset returns 0.

The table gives each counter's value after a reset of one domain alone. "Kept" means that the
counter keeps its value and goes on counting through the reset. The events that a reset itself
causes are listed with it. A ``SOFT_RESET`` bit acts in the core, rx or tx column like any other
source of that reset, except that an rx reset from its bit adds nothing to ``LINK_LOSSES``. The
board reset acts as all four resets at once, so every counter restarts from 0.

=====================  ===========================  =============================  ==========================  ====
Counter                ``core_rst``                 ``rx_rst``                     ``tx_rst``                  reg
=====================  ===========================  =============================  ==========================  ====
``FRAMES_STORED``      0                            kept                           kept                        kept
``FRAMES_SENT``        0                            kept                           kept                        kept
``ABORTS_SENT``        0                            kept, one more for a frame     kept, one more for a frame  kept
                                                    open on the link, once it is   being issued at the reset
                                                    sent with its abort
``SEQUENCE_ERRORS``    0                            kept, none for the first SOF   kept                        kept
                                                    after the release
``LINK_CRC_ERRORS``    0                            kept                           kept                        kept
``OVERFLOW_DROPS``     0                            kept                           kept                        kept
``LENGTH_ERRORS``      0                            kept                           kept                        kept
``LINK_LOSSES``        0, and the retraining after  kept, one more when the clock  kept                        kept
                       the release is not counted   monitor, a link error or
                                                    ``RX_RETRAIN`` caused the
                                                    reset, none for the
                                                    ``SOFT_RESET`` bit
``FILL``               0                            kept                           kept                        kept
``UNDERRUNS``          kept, one more for a frame   kept                           0                           kept
                       open on the line
``TX_TRAININGS``       kept                         kept                           0, then 1 from the first    kept
                                                                                   training word after the
                                                                                   release
=====================  ===========================  =============================  ==========================  ====

A read of ``FILL`` or of a counter takes a snapshot of both banks. Each bank copies its counters
into a snapshot register of its own domain on the synchronized request toggle and flips a ready
toggle in the same cycle. The register domain passes each ready toggle through two flip-flops and
loads that bank's snapshot into a capture register on its edge, and the SPI target shifts out the
capture register from the end of the dummy octet. The snapshot register has no reset, so a reset
of its domain during the crossing cannot change it while it is captured. While the tx domain is
held in reset by the tx soft reset bit or a lost tx lock, as seen in the register domain, the tx
capture register is held at 0, because the tx clock can stop then and no snapshot comes back.

The table counts the snapshot from the ``spi_sck`` edge that ends the command octet, with each
synchronizer taking up to one cycle of its clock to see a change and one more when its first
flip-flop resolves to the old level.

======================================================  ===================  =========  =========
Step                                                    Cycles               core       tx
======================================================  ===================  =========  =========
SPI pins seen through two flip-flops                    3 ``reg_clk``        60 ns      60 ns
command decoded, request toggle flipped                 2 ``reg_clk``        40 ns      40 ns
request toggle seen through two flip-flops              3 of the bank        33.3 ns    20 ns
snapshot loaded and ready toggle flipped                1 of the bank        11.1 ns    6.7 ns
ready toggle seen through two flip-flops                3 ``reg_clk``        60 ns      60 ns
capture register loaded                                 1 ``reg_clk``        20 ns      20 ns
total                                                                        224.4 ns   206.7 ns
======================================================  ===================  =========  =========

The SPI target loads the capture register at the 16th rising ``spi_sck`` edge, 8 periods or at
least 1,000 ns after the 8th at 8 MHz, and sees that edge two ``reg_clk`` cycles later at the
earliest, so the load comes at least 1,040 ns after the edge that starts the count. The capture is
done at least 815 ns before it.

The core domain leaves reset two ``core_clk`` cycles after its ``SOFT_RESET`` bit is written 0. The
rx domain enters reset within five ``core_clk`` cycles after its bit is set, through two flip-flops
and the rx sequencer, and leaves it after the rx gearing start, about 1.0 µs after the bit clears
with the forwarded clock running (1.04 µs in ``rx_reset_gearing``). The tx domain leaves reset only
after ``reg_clk`` has run the gearing start, up to 1.7 µs after the write. At the top level every source of ``reg_rst`` also
resets the core and rx domains, so the reg column is seen alone only in the register block's unit
test.


Ingress link
============

The ingress link carries five word types. A frame's words are sent back to back, so the decoder
tells DATA and CHECK words apart by position and checks the signature of every other word.

=======  =====================================================================================
Word     Sent
=======  =====================================================================================
IDLE     between frames, and for training
SOF      first word of a frame
DATA     ``ceil(L/16)`` words of payload, the last one filled with zero octets
CHECK    after every 32nd DATA word when more DATA words follow
EOF      after the last DATA word
=======  =====================================================================================

A frame of L payload octets takes ``2 + D + floor((D - 1)/32)`` words with ``D = ceil(L/16)``. L is
4 to 9,216. A 9,216-octet jumbo frame takes 2 + 576 + 17 = 595 words, 96.8 % of the link or
1,161.6 MB/s of payload. The shortest frame takes 3 words.

Word counter and IDLE words
---------------------------

The source counts every word it sends, of any type, from its reset. An IDLE word sent with the
counter at phase ``p = count mod 4`` has all 16 octets 0x2B (the word marker) when p is 0 and all
16 octets 0x35 otherwise. Each of 0x35 and 0x2B has 8 distinct rotations and no rotation of one is
equal to a rotation of the other, so a lane that finds 0x35 in three words and 0x2B in the fourth
has found its octet boundary. The marker every fourth word aligns the lanes with each other, for
skew up to one and a half words. The decoder keeps its own counter, set from the markers during
training, and checks every IDLE word against it.

The egress link has training words of its own, which no payload can copy (see Egress link).

SOF, CHECK and EOF words
------------------------

======  ========================================================================================
Octets  SOF
======  ========================================================================================
0-3     signature 0xD5 0x0F 0xC6 0x39
4-5     payload length L, 4 to 9,216 (bits 15 and 14 are zero)
6-7     PPP protocol number
8-9     frame sequence number
10-11   zero
12-15   header check, the link CRC of octets 0 to 11
======  ========================================================================================

======  ========================================================================================
Octets  CHECK
======  ========================================================================================
0-3     signature 0xE3 0x1C 0x9A 0x65
4-5     frame sequence number
6-7     count of CHECK words in the frame so far, this one included (1 to 17)
8-11    link CRC of the SOF word and every DATA word sent before this CHECK
12-15   ones' complement of octets 8 to 11
======  ========================================================================================

======  ========================================================================================
Octets  EOF
======  ========================================================================================
0-3     signature 0xB8 0x47 0x2D 0xD2
4-5     frame sequence number
6-7     payload length L
8-11    link CRC of the SOF word and every DATA word of the frame
12-15   ones' complement of octets 8 to 11
======  ========================================================================================

The link CRC uses the polynomial 0x04C11DB7, an initial value of all ones, bits taken most
significant first from octet 0 onwards, no reflection and no final inversion. Its 32-bit value is
sent most significant octet first. CHECK and EOF words are not themselves covered.

The sequence number increments by one for every frame the source sends and wraps from 65,535 to 0.

Decoder rules
-------------

After training, the decoder types each word. Outside a frame a word must be the IDLE word of its
phase or a SOF with a good header check and a legal length. Inside a frame it expects the DATA,
CHECK and EOF words at their positions and checks each signature, the CHECK count, and that
octets 12 to 15 of CHECK and EOF are the complement of octets 8 to 11. Any failure is a link
error. The decoder then passes a LOSS word through the link FIFO, stops passing words,
and raises the link-lost flag to the core, which retrains the link (see Loss of the ingress
link).

The decoder passes SOF, DATA, CHECK and EOF words through the link FIFO with their type. The
link CRC and the sequence number are checked by the buffer writer. Octets 0 to 3 of an EOF entry
hold the frame's FCS-16 and its complement in place of the signature (see FCS-16 option).

Link FIFO
---------

The link FIFO is an asynchronous FIFO of 512 entries of 131 bits (the word and a 3-bit type: SOF,
DATA, CHECK, EOF, LOSS) in 4 EBRs. Its reader, the buffer writer, takes one entry per core cycle and
never stalls, while the link delivers one word per 13.33 ns, so the FIFO holds only the crossing
delay. Its depth is not needed for rate. It is the width of four blocks and costs nothing more.

Stop
----

The stop pair is a level, high for stop. It is asserted while the buffer fill is above the stop
threshold until it falls below the release threshold, while the link is not trained, while the
rx or core domain is in reset, and while the stop-force register bit is set. After stop is
asserted the source may still send 64 KiB of SOF, DATA, CHECK and EOF words, counted over every
word it sends after stop. It finishes each frame it starts, so a frame started within the 64 KiB
may end beyond them, and then sends IDLE until stop is released.


Overflow buffer
===============

The buffer holds 12,288 words of 144 bits, 128 data bits and 16 mark bits (196,608 octets), in 24
banks of 512 words. Each bank is four PDPW16KD blocks side by side, 96 blocks in all. Address and
write data fan out to the blocks through pipeline registers. Each block's read data is registered
beside the block and returns through a pipelined 24-to-1 word multiplexer whose output is a
register, so a read takes 6 cycles. The scheduler takes that word into a landing register with no
logic in front of it, because the blocks are spread over the die and the route to the scheduler is
long.

Frame packing
-------------

Frames are packed back to back. Each frame is a 4-octet prefix followed by its payload.

======  ==============================================================================
Octets  Prefix
======  ==============================================================================
0-1     bits 13 to 0 stored length (payload length L, plus 2 in FCS-16 mode), bit 14 FCS-16
        mode, bit 15 zero
2-3     PPP protocol number
======  ==============================================================================

A frame closed by an abort is filled with zero octets to at least 8 stored octets, the size of the
shortest frame, so no buffer word holds more than two frame ends.

Marks
-----

========  ==============================================================================
Bits      Mark
========  ==============================================================================
3-0       first end: octet index of the last stored octet of the first frame ending here
4         first end valid
5         first end is an abort
9-6       second end: octet index
10        second end valid
11        second end is an abort
12        pad: octets after the last end are fill, not frame data
15-13     zero
========  ==============================================================================

A word with no valid end and no pad is 16 octets of one or two frames, the second starting where
the first ends. Frames are delimited by the marks alone. The prefix length is a check.

Buffer writer
-------------

The writer reads the link FIFO, one entry per core cycle, and keeps the running link CRC.

* On SOF it checks the sequence number. It accepts the next number, or any number for the first
  SOF after training. Any other number drops the frame whole (its words are not stored, a sequence
  error is counted) and the next expected number becomes the one that follows it. If a frame was
  still open, it is closed with an abort first. A SOF that opens a frame takes the FCS mode from
  the core's copy of ``CONTROL.FCS16`` into the prefix, at the cycle in which the writer reads it.
* DATA octets are packed behind the prefix. CHECK words are compared with the running CRC, the
  count and the SOF's sequence number. EOF is compared with the CRC, the L of the SOF and the SOF's
  sequence number. A mismatch closes the open frame with an abort after its last stored octet and
  counts a link CRC error, so a frame that fails its EOF shows on
  the line with all its payload and then the abort if it is sent at all, and never with an FCS.
* LOSS closes the open frame with an abort and passes the frame's number to the scheduler, which
  ends the frame on the line at once (see Abort at once on loss). With no frame open, the first
  LOSS passes the number of the last frame stored instead if a fault closed that frame and no
  frame has opened since. While reading is stopped and ``trained`` is low the writer takes a LOSS
  in every cycle. Entries already in the FIFO are then never read, because the rx reset resets the
  FIFO before the link trains again.
* A LOSS entry opens the window for any sequence number, which serves the first SOF after
  training. No word of an earlier lap can use it, because none is taken between the LOSS and the
  FIFO reset. The core stops reading two cycles after it reads a LOSS word and the writer takes the
  entry read in between as a LOSS, on a lost clock reading has stopped before the writer takes its
  first LOSS, and both hold whatever a runt edge has done to
  the write pointer. The Murphi model (see Model checking) therefore never opens the window on a
  LOSS.

A good EOF of an FCS-16 frame adds octets 0 and 1 of the EOF entry, the frame's FCS-16, behind
the payload in the same cycle, and the end mark falls on the second of them.

The last buffer word of a frame is written only after the EOF check, so no frame that fails it can
leave with a good FCS.

The writer keeps a partial word open for the next frame. It pads that word and writes it when no
frame is open in the writer, the partial word holds at least one octet, no word has been written
for 6 cycles, and either the scheduler is waiting on it (every complete word has been read) or
fewer than 32 unread words lie ahead of the first word of the earliest frame that ends in the
partial word. A padded word is therefore written only when the reader is close to a frame that ends
in it, and a backlog built behind those frames is made of full words.

The second condition lets every frame that ends in the partial word count as closed when its first
word is parsed, so that each follows the frame before it with no wait. Several short frames can end
in one partial word, and a frame shorter than the lead that ends there can begin up to the lead
ahead of it, so the distance is taken from the first word of the first of them and not from the
last frame stored. The scheduler's prefetch fetches at
most 22 words ahead of its read pointer, a word reaches the parse stage that judges a frame closed
13 cycles after its fetch, and a pad word reaches the scheduler's count of closed frames at most 6
cycles after the writer decides to pad (4 in simulation). When the pad waits only for this
condition, 31 words at most are unread ahead of the frame's first word, so at least 9 more words
must be read before that word can be fetched, and the pad is counted at least 16 cycles before the
word is parsed. The top-level testbench measures the three figures in every run and fails when the
prefetch exceeds 22 words, the parse comes sooner than 13 cycles or the count later than 6. A frame that waits for the scheduler instead starts only once the pad word has been
written, read and parsed, about 23 cycles after the wait begins. After all-escape frames such a
wait can let the octets in flight fall below the packer's fill limit, and the previous frame's last
word then goes out filled with flags (see Packer).

Overflow. Fill is counted in words written and not yet read. The writer keeps one word free for
an abort. When a word would take the last free word, the writer closes the open frame with an abort
in that word, counts an overflow drop, and drops every later frame whole until the fill is below the
release threshold, and then starts again at the next SOF. With the source obeying stop, overflow
never happens (see Sizes).

Stop and release thresholds are registers in words. The defaults are 7,616 words (119 KiB) and
4,096 words (64 KiB).


Scheduler
=========

The scheduler reads the buffer and issues core words to the pipeline, at most one per core cycle.

Start rule. A frame may start when it is closed in the buffer (its end mark is in a complete
word) or when its stored octets, counted from its prefix, reach the cut-through lead. The lead is a
register in words. Its default is 44 words (704 octets) and values below the floor of 36 words
(576 octets) are taken as 36. Once started, a frame's words are issued back to back, one per core
cycle while credit and the backlog counter allow, up to its end, or for a frame started by the lead
as long as the writer keeps ahead. A frame that starts because it is closed therefore issues its
first word only when every one of its words has been read from the buffer, or, for a frame longer
than the scheduler's prefetch queue of 22 words (20 entries and two head registers), when that
queue is full. The egress line starts a frame with two words visible and needs each later word
13.33 ns after the one before, so a gap of a few cycles inside a short frame underruns it.

The start rule of a buffer word's units is judged as the word is loaded into one of the two head
registers, from a copy of its queue entry read a cycle ahead, and again in every later cycle. A
frame that may start inside a word, behind the end of the frame before, is therefore issued in the
cycle after that end even when the word reaches the head in the cycle after its load, as it does
when words are issued one per cycle. It then shares the word and the closing flag (see Packer). An
entry written to the queue in the cycle of that read is judged only from the cycle after its load.

Header. The prefix becomes the PPP header in place: octets 0xFF, 0x03 and the protocol, so no octet
moves.

Core word. Each octet of a core word carries these fields.

=========  ===================================================================================
Field      Meaning
=========  ===================================================================================
data       octet value
valid      octet is part of a frame that is sent
start      first octet of a frame (the 0xFF)
last       last octet of a frame; the FCS and flag follow it
fcs16      with last and without abort: the frame ends with its flag alone, its FCS-16 being its
           last two octets
abort      with end: the frame ends with an abort instead of FCS and flag
slot       CRC slot of the octet's frame, 0 to 2
=========  ===================================================================================

The abort word of a tx reset or of a cut on loss is the one exception to these meanings: start,
last and abort together on octet 0 end the open frame with no octet of its own (see Abort at once
on loss).

An octet keeps the position it had in its buffer word. The octets of one frame in a word are
consecutive, with no invalid or foreign octet between them, and a frame continues at octet 0 of
the next word it uses. The CRC slots rely on this.

Slots. The scheduler numbers the frames it sends, aborted ones included, with its own counter that
wraps from 2 to 0, and that number is the slot. A core word holds at most three frames, which are
consecutive, so no slot serves two frames in one word.

Length check. The scheduler counts each frame's octets. An end mark that does not fall at prefix
length plus 4, or a frame that reaches that size without an end mark, makes the frame end with an
abort there. A frame with no end mark by then is skipped up to its end mark, and a length error is
counted.

Abort and discard. A frame whose end mark is an abort is sent up to the mark and ended with an
abort. A frame that the writer closes on a loss is ended at once instead, and the rest of it is
discarded (see Abort at once on loss).

Empty units. A unit with no valid octet, such as the part of a word after a length error or a
discarded rest, is taken from the queue without being issued, so no core word leaves the scheduler
without a valid octet. The abort word is no exception, because its octet 0 is valid.

Word limits. A core word holds at most three frames and two ends. Words read from the buffer meet
this because no stored frame is under 8 octets. The scheduler splits any word that would exceed it.

Line credit
-----------

The pipeline from the scheduler to the packer does not stall. The scheduler issues a word only
when two counters allow it.

The credit counter C holds the octets issued and not yet read from the egress FIFO. A word reserves
r octets: its valid octets, plus one for each valid 0x7E or 0x7D octet, plus 9 for each end (8 for an
FCS-32 that may be wholly escaped and 1 for its flag). A word may be issued when ``C + r <= 768``.

=============================================  ============
Event                                          Change of C
=============================================  ============
word issued                                    ``+ r``
classifier finds the real size of an end       ``- (9 - s)``, s the octets of FCS and flag
                                               after escaping, 1 for an FCS-16 end or 3 for an
                                               abort, 0 to 16 octets a word
packer fills a word with n flags               ``+ n``
egress line reads words (tx pointer crossed)   ``- 16`` per word
=============================================  ============

Every word written to the egress FIFO therefore costs exactly the 16 octets that its read returns,
and C is never below the real occupancy by more than the fill charges still in flight.

The backlog counter B bounds the packer residual. Each core cycle
``B = max(B + r - 32, 0)``, with r zero when no word is issued, and a word may be issued only when
``B + r <= 49``. Because the packer writes up to two words a cycle whenever it holds them, its
residual never exceeds ``B + 15``, so the residual and the octets arriving in one cycle never exceed
64. B ignores refunds, which only makes it larger than needed, and it still lets through 32
reserved octets a cycle, well above the line's 13.33 octets a cycle.

Tx reset. When the scheduler sees the egress FIFO's stop flag, two core cycles after a tx reset
asserts, it halts the issue for one cycle, in which the open state takes in every unit issued before. If a frame is open behind
the last word issued, the scheduler then issues one abort word for it without a credit check, so C
may pass the window by up to 9 octets until the clear, and discards the rest of that frame as it
comes from the buffer, which may go on after the resume. It then waits until the pipeline and the
packer are empty, clears C and B, and lets the core side of the egress FIFO resume a cycle later.
Nothing is written to the FIFO in the meantime, because its core side is stopped (see Egress FIFO).
The FIFO resumes only while the scheduler waits in its ready state, so a stop that is set and
resumed before the scheduler has seen it cannot occur. The states of this sequence are one-hot, and
a state that is not one-hot starts the sequence again at the halt while the stop flag is set, or
returns to issuing otherwise.

The packer is empty only once its last partial word, if there is one, has been filled. That word
holds the end of the last frame issued, either its closing flag or the 0x7D 0x7E and flag of the
abort word. The fill needs the line near, and the line counts as near while the scheduler is
stopped (see Packer). A state taken from the buffer, such as the fetch-based starved state, is
never set while frames wait there, so with a backlog the drain would not end and the stored frames
would stay in the buffer. Clearing C and B after the fill also drops the fill charge and any false
return that the core computes while its copy of the tx read pointer follows the tx pointer to zero.

The clear must come after every charge and refund of the drain, or C stays off by that amount from
then on. The packer registers the charge in the cycle that decides the fill, empties its ring
with the filled word's write one or two cycles later, and the scheduler adds the charge to C a
cycle after it is registered, ahead of the clear, which waits for the registered empty state of
the packer and the classifier and for five cycles without an issue. Every
refund comes from the classifier, which counts as busy until it has sent it. A line read returned
after the clear is impossible, because the tx side has nothing to read until the FIFO resumes, and
the copy of the read pointer reaches zero within three cycles of the tx reset, long before the
drain ends. The top-level testbench checks that C is exactly 0
whenever the loop has been quiet for 16 cycles (Top test plan, Review rows and credit checks), and
``long_tx_reset_repeat_100`` runs 100 tx resets with that check.

The frame that the scheduler was issuing counts in ``ABORTS_SENT``, although its abort word never
reaches the line. A frame whose end had been issued counts in ``FRAMES_SENT``. Either can be cut
on the line by the reset.

Abort at once on loss
---------------------

A frame that the writer closes because the ingress link is lost is ended on the line at once, behind
the octets already issued, and the rest of it is discarded from the buffer as after a tx reset. The
rule covers every frame closed by a LOSS entry, which includes every entry taken while ``trained``
is low, so an rx reset is covered too. A frame closed by a CHECK, EOF, sequence or overflow fault
goes out up to its stored abort, unless a LOSS follows the fault before another frame opens. Then
the frame is cut as if the LOSS had closed it. This covers a runt edge before the clock monitor
trips, which can make the core read an earlier lap of the link FIFO (see Resets), so that a stale
SOF, CHECK or EOF closes the frame on a fault just before the loss is seen. Stale DATA stored ahead
of such a fault can go out before the abort, never with an FCS.

Frame numbers. The writer numbers each frame by the count of frame ends it has made before it,
modulo 65,536. In the cycle in which it closes a frame on a loss, it passes that number to the
scheduler with a valid pulse. A frame closed on a fault keeps its number until the next frame opens,
and the first LOSS in that time passes it. The scheduler counts the frames it has ended, whether
with an FCS, a stored abort, a length error or an abort word. Every stored frame carries exactly one
end mark and the scheduler ends every stored frame exactly once, so its count is the writer's number
of the frame at the issue point: the frame open behind the last unit issued or, with none open, the
next frame to start. The scheduler holds one cut number, the last one passed.

The scheduler compares its count with the cut number in every cycle. Both wrap at 65,536, so the cut
number less the count is taken as a signed 16-bit number. Zero means the cut frame is at the issue
point, a negative value that the count is past the cut number and a positive one that it is below.
The buffer holds at most 196,608 / 8 = 24,576 frames, so the true difference always lies between
-32,768 and 32,767 and its sign decides. ``cut_wrap_lead44`` starts the frame count at 65,535 in
the testbench, so that the cut frame, number 0, waits while the count is 65,535. It gave the close
and abort times of ``cut_behind_720_lead44``, which has no wrap.

A register holds the cut number less the count, which lags the issue by one unit, and is compared
with 0, 1 and 2 at once, so that the ends of the unit issued in the cycle before only pick a result.
When the count reaches the cut number the scheduler halts the issue for one cycle, in which the
comparison and the open state take in every unit issued before the halt, and then acts as below.

================================  ====================================================================
At the end of the halt            Action
================================  ====================================================================
cut frame open                    The abort word is issued once C is at most 744 octets (the window
                                  less 9 for the abort word and 15 for a fill charge). The rest of
                                  the frame is discarded as it comes from the buffer, up to and
                                  including its stored end mark, and issue then goes on with the
                                  frame after it.
cut frame not started             Its first unit is issued as soon as credit allows, whatever the
                                  start rule says, and the issue halts again behind it, so that the
                                  abort word follows that unit after one cycle.
count past the cut number         The frame has ended already (on its stored abort, or by a tx
                                  reset) and the cut is dropped. This is also checked while running.
count below the cut number        Whole frames are ahead of the cut frame, and nothing changes.
================================  ====================================================================

A frame cut before any of its payload was stored is stored as its header and 4 octets of zero fill
with the abort mark. When the header starts at octet 8 or earlier of a buffer word, as behind a
padded word, all of this is in one word. The frame's first unit then ends it on its stored abort,
no abort word is issued, and the line gets the header, the fill and the abort sequence. When the
header starts at octet 9 or later, in a word shared with the end of the frame ahead, the fill and
the mark fall into the next word. The first unit then carries only the header octets of the first
word, the abort word follows it, and the line gets those octets and the abort sequence. Both are
ordinary aborted frames on the line.

Credit and ends. The discarded octets are never issued, so they reserve no credit and no end, and
the stored end of a discarded frame counts in neither ``FRAMES_SENT`` nor ``ABORTS_SENT``. The
abort word counts in ``ABORTS_SENT``. It has no octet of its own: octet 0 carries start, last and
abort together, which no octet of a frame carries because no stored frame is shorter than 8
octets, and the classifier sends no octet for it but places the 0x7D 0x7E and the flag where the
frame's last issued octet left off. The word reserves the 9 octets of an end and the classifier
refunds 6 of them, so it costs C the 3 octets it puts on the line. B is at most 17 after any cycle
without an issue, so the 9 octets always fit its limit. The tx reset's abort word is the same word.

Frame end. The cut number only tells the scheduler when to abort. The writer still closes the frame
in the buffer with its abort mark behind the last stored octet, and the discard ends at that mark,
so the writer and the scheduler agree on the frame's end through the buffer alone. A discard takes
only the octets of the frame that continues into a word, so a number that named the wrong frame
could abort that frame early but never send part of a frame with an FCS.

Frames ahead. The requirement is read as follows when whole frames are stored ahead of the cut
frame. The frames ahead go out whole, the cut frame is closed in the buffer within 1 µs of the last
rx edge, and its abort follows them on the line. The 1 µs to the abort on the line is taken with
the buffer empty. The writer closes the cut frame with its abort mark about 200 ns after the last
edge, as for any loss, and the rule acts once the last frame ahead has ended at the issue point.
The cut frame, closed by then, goes out behind them with its first unit, and then the abort, a few
tens of nanoseconds after the line has sent the frames ahead. Sizes, Abort on loss gives the times
for one whole frame ahead.

Tx reset. A cut during a tx reset drain waits. If the cut frame was open, the drain's own abort word
has ended it and its rest is being discarded, so the count passes the cut number and the cut is
dropped. Otherwise the cut frame is started and aborted as above once the egress FIFO has resumed.
A tx reset during the halt or the abort of a cut turns the sequence into the drain: at most one
abort word is issued for the open frame, and the drain follows it. The 1 µs is not kept when a tx
reset overlaps a pull. A frame open on the line at the reset is cut there and ends without the
abort sequence, and a cut frame started after the resume goes out only behind the egress link's
training of at least 1,024 words and a flag word, about 13.7 µs (see Egress line). In
``pull_in_tx_reset`` a frame that arrived during a 20 µs tx reset was cut, and went out as its first
unit (16 octets) and the abort 16.7 µs after the reset ended, 52.3 µs after the last rx edge. In
``pull_in_tx_reset_open`` the pull came 0.5 µs after a tx reset had cut an unescaped jumbo frame on
the line. The drain ended that frame, the cut was dropped and the frame did not reach the line
again.

Egress start rule. A cut frame started by the rule has one word on the line and waits for a second
one. The word with the abort and its flag follows two cycles later and closes the frame, so the line
starts the frame once that word is visible (see Egress line). A frame already running on the line
has had some number n of words issued before the halt. The abort word follows them after the halt of
one cycle, and the fill writes its last FIFO word about (n + 2) x 11.11 ns after the first. The
line starts on the second word and needs word n + 1 no earlier than 11.11 + 13.33n ns after the
first, plus the crossing into the tx domain, so the abort comes in time for n of 5 or more. For a
frame that starts on its lead, the start follows the store of the lead word, while the cut number
follows the last rx edge by at least the monitor's 8 core cycles and the writer's close, so n is set
by these delays and not by the traffic. In the abort sweep every cut just after such a start had 8
words (128 line octets) issued, and none underran. A frame that started on its closed rule two or
more cycles before the halt is not covered by this count. The abort mark that closes a cut frame is
written only after the close that passes the cut number, and reaches the start rule later than the
number reaches the comparison, so the frame is found not started and takes the path above. That
order is read from the cycle counts of the two paths and is not checked by a scenario of its own.

A frame closed on a fault starts on its closed rule and can be cut by a LOSS a few cycles later.
The sweep ``closed_start_gapG_bitB`` (a 600-octet frame closed on its EOF fault on an idle line, the
clock pulled G IDLE words and B bits behind its EOF, 39 cuts) found the frame either not started at
the halt, so that it took the path above, or started 4 to 26 cycles before the halt. With 4 cycles
it had 64 line octets ahead of the abort, and no cut of the sweep underran, with the abort 477 to
544 ns after the last edge. A start 1 to 3 cycles before the halt was not reached on an idle line.
Behind whole frames on a running line, ``second_loss_behind_backlog`` cut a frame that had started 2
cycles before its halt, and it went out as 28 octets and the abort with no underrun.

Two pulls. After a loss the writer takes every entry as a LOSS until the link has trained again,
about 130 µs later, so a second pull in that time closes no frame and passes no number. A later loss
can find the first cut frame still waiting behind more than 130 µs of stored frames. Its number then
replaces the first, and the first cut frame goes out with all its stored octets and its stored
abort, as a frame closed on a fault with no loss behind it does. ``second_loss_behind_backlog``
pulls twice while a 250 µs tx reset holds every frame in the buffer. The first cut frame went out
with 388 octets and its stored abort (at least 336 octets had been stored), and the second as 28
octets and the abort.


CRC slots, classifier and expansion
===================================

Each of the three CRC slots computes the FCS of the frames with its slot number. The slot's state
loop is ``S' = F16 S xor D``, where D is the contribution of the slot's octets of the word, zero
elsewhere, computed in earlier pipeline stages, or the contribution of a new frame started in the
word. A frame ending inside a word is finished in a stage outside the loop. The FCS is the one of
PPP in HDLC-like Framing, section on the 32-bit FCS.

The classifier attaches each frame's four FCS octets and its closing flag after the frame's end
octet, or 0x7D 0x7E and a flag for an aborted end, marks every 0x7E and 0x7D of header, payload and
FCS for escape, and forms each element's output position by prefix sum. Each of two ends in a word
gets its own flag. The expansion network routes up to 26 elements (16 octets, two FCS of four
octets and two flags) into at most 48 output octets. A word with two ends holds a whole frame whose
0xFF 0x03 never escape, so 14 escapable octets plus 18 octets of FCS and flags are the most.

The CRC slots hand the classifier two FCS values with each word, for the first and second end of
the word that is not an abort, counted by octet index. An end whose last octet carries ``fcs16``
gets only its flag, and its FCS value is not used (see FCS-16 option). The classifier returns the unused part of
each end's 9 reserved octets to the credit counter, once for every word with at least one end, as a
single sum that may be zero.


Packer
======

The packer holds a ring of 64 octets (four words). Each cycle it writes the expansion output, 0 to
48 octets, at the ring's tail and writes to the egress FIFO every complete word at the head, up to
two words. Each octet 0x7E in the packed stream is a flag, because 0x7E in data is always escaped.

Fill. The egress line cannot tell frames apart inside a word. A word that holds the end of one
frame and the start of the next keeps the line's frame open, and every later word is then due at
line rate (see Egress line). The packer therefore completes a partial word with flags, instead of
sharing it with the next frame, when nothing follows it or when it would reach a running line
late. The fill is judged in every cycle, from registers and a cycle ahead, for the partial word at
the end of the ring once the cycle's words are written and its input is placed. That word is
filled when its last octet is a flag, at most two complete words lie ahead of it, the line is near,
and either of these holds:

* no octets arrive in the next cycle;
* the FIFO is low, and either no complete word lies ahead of the partial word or the next cycle's
  octets would not complete it.

The octets of the next cycle then start the word after it. The filled word is written beside the
complete word ahead of it, if there is one, in the cycle after its last octets arrived, or a cycle
later behind two complete words. The packer returns the number of fill flags to the credit counter
as a charge in the cycle it decides the fill. A fill can leave the ring above ``B + 15`` octets for
a cycle (a fill at 33 octets held with 14 arriving leaves 30 with B at 0), but because at most two
complete words lie ahead of a filled word and it is written with them or a cycle later, the ring
still never holds more than 64 octets, which the packer asserts in every cycle of every simulation.

The line is near while C is under 560 octets and the egress line does not have more than eight
training words left to send, or while a tx reset has stopped the egress FIFO. C is taken in the
cycle after the issue of the octets that leave the partial word (see Line credit). A training line
reads nothing, so a fill there would only put idle octets between frames that wait in the buffer
across a tx reset, while a drain must still fill its last word. The core sees the end of the
training hold through two flip-flops, within 33 ns, and the line sends a word of flags after its
last training word, so the rule is back 87 ns before the line can read a frame word. The FIFO is
low while fewer than 14 words have been written and not read by the line as far as the crossed
read pointer shows.

A partial word that is shared is complete at most three units after the decision, because the
units of a started frame follow back to back, a unit that the backlog counter holds back would
complete the word itself, and FCS-16 frames give the smallest units (1, 10 and 7 octets). The
FIFO takes it at most 7 cycles after the decision and shows it to the line 33 ns later (see Egress
FIFO), 111 ns after the decision. The count of 14 lags the line's reads by up to four of them (the
read pointer's synchronizer, its copy and the low register, 51 ns with the read itself), so at
least 10 words are ahead of the shared word, which the line takes 126.7 ns to send once the cycle
in which it registers its head is counted. A word that is filled reaches the FIFO one cycle after
its last octets, which is what the egress line needs inside a frame. Fills decided on a low FIFO
cost the line up to 15 idle octets a frame while a backlog builds up from an idle line with frames
that were cut through, and none once 14 words are queued.

A last word with nothing behind it must not wait for the FIFO to run low. By the time a low level
had crossed back to the core, the fill been written and the write pointer crossed to tx, the line
would have run past the frame's last word. A word is held rather than filled only when C is at
least 560 octets in the cycle the rule takes it from, and it then reaches the line at most 211 ns
after that cycle: 12 cycles to the packer (133 ns), the FIFO write (11 ns), up to 5 ``tx_clk``
cycles until the word is visible (33 ns, see Egress FIFO) and up to three more units when the word
is shared (33 ns). C counts more than the octets really ahead of the word.

=========================================  ==============  ===========================================
Term                                       Octets          Bound
=========================================  ==============  ===========================================
line reads not yet returned                at most 75      the read pointer's crossing into C, about
                                                           62 ns at line rate, asserted in the top
                                                           testbench
refunds not yet returned                   at most 176     11 cycles from the issue to C (output
                                                           register, five CRC slot stages, four
                                                           classifier stages, return register), two
                                                           ends a word, 6 octets an aborted end and
                                                           8 an FCS-16 end
the word's own octets                      at most 15
=========================================  ==============  ===========================================

At C of 560 at least 560 - 75 - 176 - 15 = 294 octets are ahead of the word, 245 ns of line, which
keeps 34 ns of margin over the 211 ns, or 71 ns without FCS-16 ends, whose refunds are at most 132
octets. The testbench asserts the first two terms in every cycle of every scenario. The first run
with them, without FCS-16 traffic, measured at most 48 octets of reads (three reads) and at most 96
octets of refunds, with shortest aborted frames back to back, over the 72 octets assumed before.
The read term holds in simulation, whose synchronizers never take an extra cycle. In hardware a
late sample can add a read, about 88 octets in all, which the margin covers.

In a backlog C stays near the window, so no word is filled with flags while frames wait. After a tx
reset that does not hold: C starts again from 0 with frames waiting, the scheduler issues a word a
cycle until the window fills, and a closed frame shorter than the prefetch queue can wait a few
cycles for the parse of its last word while C is under the limit. The testbench counted 92 fill
words with closed frames waiting in the 100 tx resets of ``long_tx_reset_repeat_100`` at commit
7156e4d and 42 of 171 at release 1.1 (commit d7d11ea, after the DR-51 start rule), and those
it logged came about 2 µs after a release, while the egress line was still training. Each puts up
to 15 flags between two frames of the backlog, and none made the line underrun.

Each FIFO word carries an open mark, set when its last octet is not 0x7E, which means a frame
continues into the next word.

Flag sharing. The core never emits an opening flag. The flag that closes a frame opens the next,
and a frame after an idle period opens on an idle or fill flag.


Egress FIFO
===========

The egress FIFO is asynchronous, 64 words of 144 bits (the word, its open mark and 15 bits that mark
where its first 0x7E is, computed on the write side), in two banks of 32 words for even and odd
word addresses, so the packer can write two words in one core cycle. Each bank has its own gray
pointer, because two writes in one cycle would move a single gray pointer by two bits. Each bank
is eight blocks in the 18-bit mode, written on one port and read on the other, with the output
register of the read port in use, so a block shows a word two ``tx_clk`` cycles after its address
is set. Both ports have the same width, so the bit order of the stored word needs no assumption
about how a block orders the halves of a wider port. The tx side sees up to three words and no
more. The line credit keeps at most 48 words of it in use. The other 16 cover fill charges in
flight.

While its core side is stopped, after a reset until the scheduler's drain has ended, the FIFO takes
no word and shows the core a level of zero. A tx reset stops it asynchronously, and the scheduler
and the packer see the stop through two flip-flops (``stop_sync``), which only the core domain's
reset clears. The read pointer's synchronizer and its copy are cleared by the core domain's reset
alone, so the copy reaches zero after a tx reset through the synchronizer, and may show a false
value for two cycles on the way because the jump to zero is not a gray step. The packer writes nothing to it then, and the fill word
of the drain is dropped with the clear. A word taken from the packer is written to its block on the
core edge that takes it, with its flag marks, and the bank's gray pointer counts it on that same
edge. The pointer crosses through two synchronizer flip-flops, so the tx side never sees a pointer
ahead of the data.

A write is seen on the tx side after four ``tx_clk`` edges, counted from the first edge that samples
the new write pointer: two synchronizer flip-flops, a decode register and a registered compare with
the read pointers. The block read that shows it is made on the third edge, two edges after that
sample, so a visible word is never read before its write has ended. The first sampling edge comes 0
to 6.67 ns after the write, and a synchronizer that meets a changing pointer bit can take one cycle
more, so a word becomes visible 3 to 5 ``tx_clk`` cycles after the core edge that writes it.

The egress line asks for each read from a register, in the cycle after it has decided to take the
head. In that cycle the FIFO already shows the head and the count that follow the read, and its
read pointer moves at the end of it. The tx read pointer, and with it the returned line credit,
therefore moves one ``tx_clk`` cycle (6.67 ns) after the decision, a delay that is part of the
credit loop of about 35 core cycles (see Line credit window). A read must follow a cycle in which
the head was shown as valid, and two reads in consecutive cycles leave the head invalid for one
cycle, which the egress line never meets because it reads at most every second cycle.


Egress line
===========

The egress line runs on ``tx_clk`` and sends one line word every two cycles.

* After a tx reset, or on the retrain register bit, it sends at least 1,024 training words
  unscrambled (interface manual, Egress link framing), then at least one word of 16 flags.
* With no frame open it sends the FIFO's head word when two words are visible or the head word's
  open mark is clear. Otherwise it sends a word of flags.
* With a frame open it sends the head word. If none is visible, the frame has underrun: the line
  sends 0x7D 0x7E followed by flags, or 0x7E followed by flags when the last octet sent was a 0x7D,
  counts an underrun, and drops octets from the FIFO up to the next 0x7E, which is sent in place so
  that the next frame keeps its opening flag. Dropped octets are sent as flags.
* A flush of the FIFO by a core reset is an underrun: an open frame ends with the abort and an
  underrun is counted, and the line then goes idle instead of dropping to the next 0x7E, which
  would throw away the first frame written after the reset.
* A retrain request during a frame cuts it, and the rest of that frame is dropped once training
  and its flag word are sent. A retrain request during training restarts the count of 1,024
  training words and is not counted again.
* Every bit sent, training included, passes through the x^43+1 scrambler of PPP over SONET/SDH:
  ``sent[i] = data[i] xor sent[i - 43]`` over the line bit stream, octet 0 first, most significant bit
  first. Training words are sent as they are but still feed the state. At tx reset the state is all
  zeros. The scrambler enable register bit, when clear, sends data as it is.

The start rule covers the crossing jitter. Inside a frame the packer writes a word at least every
11.11 ns, 1.67 ``tx_clk`` cycles, except a word that it shares with the next frame while at least
14 words are queued, which those words cover (see Packer, Fill). A word becomes visible within the
spread of one sampling edge and one synchronizer cycle given under Egress FIFO. Word k + m is therefore visible at most
``ceil(1.67 m) + 1`` cycles after word k. The line decides on a word every second cycle from the
head it registered in the cycle before. A frame started with one visible word needs the second
within 2 cycles of the first but may see it only after 3. Started with two visible words, word
2 + m is due ``2m + 2`` cycles after word 2 became visible and arrives after at most
``ceil(1.67 m) + 1``, so every later word of the frame has at least one cycle of margin.


Egress link
===========

Octet k of each line word goes on egress lane k, most significant bit first, through ODDRX2F at
600 Mb/s. The forwarded clock is a 300 MHz DDR clock (the pattern 1, 0 on an ODDRX2F of the same
edge clock), edge-aligned with the data. The training words and the rules of the framer are given
in the interface manual (Egress link framing).

0x7D and 0x3A each have 8 distinct rotations, and no rotation of one equals a rotation of the other
because they have six and four ones, so a lane's octet boundary is where its octets are 0x7D or
0x3A.

No stuffed line word can equal a training word, scrambled or not. Stuffing follows every 0x7D with
0x5D or 0x5E and an abort puts 0x7E after it, while each training word holds 0x7D followed by 0x7D
or 0x3A. A scrambled line word equal to a training word T would need plain octets 6 to 15 equal to
T xor T delayed by 43 bits, which depend on no scrambler state and again hold 0x7D 0x7D (octets 14
and 15 for the marker word, 6 and 7 for the filler word).

The argument holds for any 16 octets of the line at any octet offset, across word boundaries, as
long as they were sent all plain or all scrambled, and a change of the scrambler setting takes
effect at a word boundary. Flags, idle words and the abort word hold no such pair either. The
de-stuffer's tests check both forms of the argument and search long random stuffed lines, plain and
scrambled, at every octet offset. The payload of a frame can therefore hold a training word, or the
0x2B and 0x35 words of the ingress link, and it is sent and received as data.


Ingress lanes and training
==========================

Each ingress lane goes through DELAYF and IDDRX2F (1:4 at ``rx_eclk``), and a gearbox makes octets
at one per two ``rx_clk`` cycles. One sequencer steps the DELAYF of all 16 lanes together across
their 128 taps, and each lane records the taps at which it sees a stable training pattern, keeps
the widest run and is set to its middle. Each lane then picks the bit slip at which its octets are
0x35 or 0x2B. The deskew aligns the lanes on the word marker, with a small FIFO per lane that
absorbs up to 15 bit times of skew, which covers the one bit of the requirement plus up to two bits
added by the delay taps. The link is trained when all 16 lanes see the marker in the same word for
64 words in a row. A bad IDLE word during training realigns the deskew. Training needs IDLE words,
which the source sends while stop is asserted.

A word that the link FIFO cannot take counts as a link error. A core reset holds the rx domain in
reset for its whole length, and training starts after its release.

Training time
-------------

The steps below run from the release of ``rx_rst``. T is the largest centre tap of the 16 lanes
(0 to 127), one ``rx_clk`` cycle is 6.67 ns.

===================================================================  =================
Step                                                                 ``rx_clk`` cycles
===================================================================  =================
every DELAYF to tap 0                                                4
scan: 128 taps of 16 cycles to settle and 128 of samples, 127 moves  18,559
every DELAYF back to tap 0                                           4
centre: 4 cycles, 5 per tap up to T, 1 to see every lane centred     5T + 5
slip: 8 tries of 16 cycles to settle and 64 of octets                640
lane decision                                                        4
deskew: marker stamps, offset scan, start of the lane FIFOs          56 to 63
decoder: 64 IDLE words in a row                                      129
total                                                                19,401 + 5T to 19,408 + 5T
===================================================================  =================

That is 129.3 to 133.6 µs over the range of T. In the bit-level testbench every lane centres at
tap 64 or below and training takes 19,721 to 19,728 cycles (131.5 µs). Before the release the
monitor waits for 16 divider toggles (427 ns) and runs its 64-cycle gearing restart (711 ns), and
stop falls two core cycles after ``trained``, so stop falls 130.5 to 134.8 µs after the forwarded
clock returns. The testbench measures 133.0 µs from the start of the restart to ``trained``, and
the top-level scenario ``dr5_pulls`` 132.9 µs from the clock's return to the fall of stop.

Retries
-------

The link retrains without the host for as long as it takes. A lane with no run of 4 stable taps
sends the sequencer back to tap 0 after the scan, 18,567 cycles (123.8 µs) per attempt. A lane with
an eye but no slip that gives only 0x35 and 0x2B does the same after the slip step, 19,216 + 5T
cycles per attempt. If the decoder has not declared the link trained 65,536 cycles (437 µs) after
the rx reset or its last restart, it restarts the lanes and the deskew. Every restart starts all
16 lanes again from tap 0, and the first attempt that starts after the lane has an eye again
trains the link.

One lane without an eye (dead, stuck, or sampled outside its eye) therefore stops all 16: no word
of any lane reaches the link FIFO, stop stays asserted and the source sends IDLE. ``STATUS`` reads
``RX_CLOCK`` 1, ``LINK_TRAINED`` 0 and ``STOP`` 1, and ``status[0]`` is low. If the lane fails on
a trained link, its errors make the decoder declare the link lost: the open frame ends with an
abort, ``LINK_LOSSES`` counts 1 and ``status[3]`` rises for 0.1 s. The attempts that fail after
that, and the attempts of a link that has not trained since its reset, count nothing.

Skew
----

The rules below take skew between lanes as it stands at the pins, against lane 0.

* Skew below 16 bit times trains, the DELAYF delay that centres each lane included. A lane
  centred in the second eye of its tap range counts one bit later. The requirement's one bit and
  the two bits of the tap range come to 3, and the deskew testbench reaches 14.
* A skew of exactly one bit time (1,666 ps) is not a boundary. Shifting a lane by a whole bit
  leaves its eye at the same taps, so it gets the same DELAYF setting as with no skew and a bit
  slip one step later, and its octets leave the gearbox up to one ``rx_clk`` cycle later. The
  deskew takes it like any other skew, and the latest lane adds its 1.67 ns to the ingress
  latency (interface manual, Ingress latency). The top-level source gives every lane 0 or exactly
  1,666 ps with ``+skew_max_ps=1666 +skew_step_ps=1666``.
* The forwarded clock and the lanes come from one source, so a frequency offset or drift within
  the link's 100 ppm moves every lane with the clock. A skew fixed in picoseconds changes by
  100 ppm of itself in bit times, 0.17 ps for 1,666 ps. Nothing is tracked after training, and
  no rule depends on the drift: DELAYF taps, slips and the deskew keep their trained values.
* A lane whose phase against the clock moves after training by less than half the eye left after
  centring (interface manual, I/O timing) is sampled without error. A larger move is not
  followed. Errors in DATA words fail the frame's CHECK or EOF in the writer, the frame ends with an
  abort after its last stored octet and ``LINK_CRC_ERRORS`` counts, and the link stays up. Errors
  in IDLE, SOF, CHECK or EOF words make the decoder declare the link lost, which retrains it as
  above. No frame leaves with a good FCS over a damaged word, because the last buffer word of a
  frame waits for its EOF check.

Loss of the ingress link
========================

The core-side clock monitor declares the rx clock lost after 8 core cycles with no toggle of a
divider in the rx domain, which is 89 to 150 ns after the last rx edge once the divider's own
period and the synchronizer are counted. That divider has no reset, so an rx reset cannot look like a lost clock.
The monitor declares the clock present after 16 toggles in a row.

On a link error the decoder writes a LOSS word behind the last word it passed and stops. The core
reads the link FIFO on up to that word and stops reading two cycles after it reads it, and the
writer takes an entry read in between as a LOSS. Every word that the decoder passed therefore reaches the writer, so a frame whose SOF it passed
ends with an abort, and a frame whose EOF it passed arrives whole. If the LOSS word has not been
read in the 9 core cycles (100 ns) from the first edge that sees the loss, or the clock is lost
first, the core stops reading then, as on a lost clock.

On a lost clock the core stops reading the link FIFO at once, because words written on runt edges
cannot be told from good ones and the stopped decoder may never write its LOSS word. A good frame
whose EOF is still in the FIFO is then aborted too. In either case the writer closes its open
frame with an abort, stop is asserted, and the core asserts ``rx_rst``. When the clock is present,
the core restarts the rx gearing (ECLKSYNCB STOP, CLKDIVF RST, then the ``rx_rst`` release) with
the monitor masked, the lanes train, and stop is released. No host access is needed.

The lanes, the deskew, the decoder and the CRC-16 unit hold 6 or 7 link words that only the
forwarded clock moves on, and runt edges cannot complete a legal word. Entries already complete in
the CRC-16 unit can still be written on runt edges, and an EOF entry written wrongly that way
fails the writer's checks, its FCS-16 pair included (FCS-16 option). A pull therefore cuts the frame whose EOF has not
reached the link FIFO at the last regular clock edge, which includes a frame whose EOF ends just
before the pull. That frame is missing if its SOF had not reached the FIFO either, and otherwise it
ends with an abort. A frame cut before any of its payload was stored goes out as its header, the
zero fill of a stored abort and the abort sequence, or, when its header shares a buffer word with
the end of the frame ahead, as the header octets of that word and the abort sequence (Scheduler,
Abort at once on loss). Every other frame arrives whole, and so does every frame sent after the
link has retrained.

The open frame is closed within 1 µs of the last good word, about 200 ns after the last ingress
clock edge. The scheduler ends it on the line at once, behind the octets already issued, and
discards the rest of it (Scheduler, Abort at once on loss). A frame not yet started on the line
goes out as its first buffer unit and the abort. With the buffer empty, the abort is on the line
within 1 µs of the last ingress clock edge whatever the lead, the stored length of the frame and
its escapes, as Sizes, Abort on loss, derives. This also holds when a runt edge has made the core
read an earlier lap and a stale word has closed the frame on a fault. Frames stored whole ahead of
the cut frame are sent whole first, and the abort follows them, so that the abort may then reach
the line later than 1 µs after the last edge. A tx reset that overlaps the pull also voids the
1 µs (Scheduler, Abort at once on loss).


Sizes
=====

Line and core rates
-------------------

The line takes 16 octets per 13.33 ns, 1,200 MB/s, which is 13.33 octets per core cycle. The core
issues up to 16 stored octets per cycle, 1,440 MB/s. While the buffer holds full words, each buffer
word gives the line at least 16 octets, whatever the escapes, so a backlog keeps the line busy.

Buffer and thresholds
---------------------

===========================  ============  ========
Quantity                     Octets        Words
===========================  ============  ========
buffer                       196,608       12,288
stop threshold               121,856       7,616
room above stop              74,752        4,672
allowance after stop         65,536        4,096
margin above that            9,216         576
release threshold            65,536        4,096
hysteresis                   56,320        3,520
===========================  ============  ========

A stored frame takes 4 + L octets (6 + L in FCS-16 mode) in the buffer and 2 + ceil(L/16) +
floor((ceil(L/16) - 1)/32) link words. A jumbo frame stores the most per link word, 577 buffer
words from 595 link words. After stop the source sends at most the 4,096 link words of its 64 KiB
and the rest of a frame started in the last of them, 594 link words of a jumbo frame, so 4,690 link
words. They store at most 4,690 x 577/595 = 4,548 buffer words, and one padded word, which leaves
122 of the 4,672 words above stop for the stop latency of a few core cycles and the words in the
link FIFO. Below the release threshold 64 KiB remain, 55 µs of line time for the source to restart.

Cut-through lead
----------------

A frame that starts on the lead has its first word parsed and waiting when the lead is reached, so
that word fixes the line's schedule for the whole frame. Every word written after the start is
issued only after the buffer read and the scheduler's parse, 19 cycles (211 ns, 15.8 line words)
after its write, and the lead must cover that delay as well as the frame's own deficit. A jumbo
frame cut through reaches the buffer 17 CHECK words behind the line, and its last word waits one
more word for the EOF check. The core and tx crossings add up to two words of jitter, and 200 ppm
over 595 words is 0.12 words. The floor is therefore 17 + 1 + 2 + 0.12 + 15.8 = 35.9 words, rounded
up to 36 words (576 octets). The default of 44 words (704 octets) keeps 8 words (107 ns) more. A
frame shorter than the lead starts when it is closed.

At commit 3af0fad, with the rx clock at -100 ppm, the tx clock at +100 ppm and the core at -50 ppm,
the top-level scenarios ``lead_default_plain_jumbo`` (two unescaped jumbo frames at the default)
and ``lead_floor_plain_4000`` (three unescaped 4,000-octet frames at the floor) ran with no
underrun. The unescaped jumbo frame at the floor, the case the floor is derived for, is not a
scenario. One run of it at that commit, made outside the test suite with the traffic and clocks
of ``lead_default_plain_jumbo`` and ``LEAD`` 36, also had no underrun.

Line credit window
------------------

The loop runs from the issue through the packer, the egress FIFO and the tx read pointer back to
C. For a word that the line reads as soon as it is visible it takes the steps below, in
``core_clk`` (core) and ``tx_clk`` (tx) cycles. The buffer read and the parse come before the issue
and are not part of it.

=============================================================  ===========  ===========
Step                                                           Cycles       Time
=============================================================  ===========  ===========
issue to the packer (output register, CRC slots, classifier    12 core      133 ns
and expansion)
packer to the FIFO write                                       1 core       11 ns
write visible on the tx side (Egress FIFO)                     3 to 5 tx    20 to 33 ns
the line's next read, every second cycle, and its request      up to 3 tx   up to 20 ns
register
read pointer through two synchronizer flip-flops, a cycle      3 to 4 core  33 to 44 ns
more when the first resolves late, and the decode register
return register and C                                          2 core       22 ns
total                                                          20 to 24     219 to 263
                                                               core         ns
=============================================================  ===========  ===========

The testbench measures 24 to 25 cycles from an issue on a quiet loop to its first line read in C,
the upper end of the table and a cycle more where the line's start rule waits for a second visible
word. The window was sized on an estimate of about 35 cycles (467 line octets), which leaves about
10 cycles of margin over the measured loop. Back-to-back shortest frames reserve 34 octets for every
26 they use until the refunds return, which raises the 467 octets to about 610. Shortest aborted
frames reserve the same 34 octets for every 22, so they need about 722. ``aborted_shortest_backlog``
sends 400 of them back to back with no idle octet between any two and C up to 765. Reserved octets
beyond those used return with the refund 11 cycles after the issue, so the loop also holds the
refunds pending, at most 132 octets of aborted ends and 176 of FCS-16 ends, whose refund of 8 is
the largest (see Packer). With 15 octets of a fill charge the loop needs at most
467 + 176 + 15 = 658 octets. The window is 768 octets (48 words).

Everything issued and not yet sent goes out ahead of an abort, so the window also bounds the abort
time on loss (Abort on loss). C counts each escape, so the bound holds for escape-dense frames
too, and ``credit_escape_jumbo_pull`` (an all-escape jumbo frame, C up to 764) measured 811 ns.
With the slowest monitor the full window gives at most about 899 ns, and each further octet of
window adds 0.83 ns, so the abort limit puts the ceiling of the window at about
768 + 101 x 1.2 = 889 octets.

Latency
-------

Two frames bound the first-octet latency with the buffer empty and the line idle. A frame at least
as long as the lead starts once the lead is stored, and its first word has been parsed by then. A
frame just short of the lead starts once the writer has closed it behind its EOF check, because it
is longer than the prefetch queue of 22 words and the queue is full by then. The figures below
count from the start of the frame's SOF at the ingress pins. The scheduler's 34 cycles from a
buffer read to the packer hold the 19 of the read and parse, which neither frame waits for, so 15
cycles remain for the start, the issue and the pipeline.

===============================================  =============  ==================
First-octet latency, buffer empty, line idle     On the lead    Closed under it
===============================================  =============  ==================
ingress lanes, deskew, decoder                   100 ns         100 ns
CRC-16 unit, two ``rx_clk`` cycles               14 ns          14 ns
link FIFO                                        60 ns          60 ns
writer and buffer                                100 ns         100 ns
link words to the lead (44 DATA, 1 CHECK)        600 ns
link words to the EOF (44 DATA, 1 CHECK, EOF)                   613 ns
start, issue, pipeline to the packer             167 ns         167 ns
egress FIFO, start rule, scrambler, lanes        115 ns         115 ns
total                                            1,156 ns       1,169 ns
===============================================  =============  ==================

A closed frame of up to 22 words waits for its last word to be read and parsed as well, 21 cycles
(233 ns) after that word is written, but its EOF arrives at link word 23 or earlier, so it starts
sooner. The requirement is 2 µs, which leaves 831 ns to spare. Each word of lead adds a DATA link
word and, every 32 DATA words, a CHECK word. The closed column is the longer one, 556 ns and 13.33
ns for each of N + floor((N - 1)/32) + 1 link words at a lead of N words, so the 2 µs holds up to a
lead of 104 words (1,996 ns). A larger ``LEAD`` is outside the latency budget. At commit 3af0fad the top-level
testbench measured a worst first-octet latency of 1,080 ns over the 15 frames of ``dr4_idle_line``
(idle line, drifting clocks) and 1,072 ns for the jumbo frames of ``lead_default_plain_jumbo``, both
started on the lead, and the run of the CI scenarios on commit 33d0f24 measured the same two figures
and 965 ns for ``lead_floor_plain_4000``. No scenario holds a frame just short of the default lead.
One run at commit 3af0fad, made outside the test suite, of four 696-octet unescaped frames on an
idle line with the clocks of ``dr4_idle_line`` measured 1,146 ns. At commit fc0d76d the rx path's
unit test (seeds 1 to 3, one bit of skew) measured 86.7 to 96.7 ns from the pins to the decoder's
write, 13.3 ns through the CRC-16 unit and 33.3 to 44.4 ns from the link FIFO write to the writer,
against the first three rows' 100 ns, 14 ns and 60 ns (the interface manual gives the arithmetic
of the first and the third).

Abort on loss
-------------

The abort of a cut frame is issued at once, so its time on the line is set by the detection, the
issue and what is already issued ahead of it, not by the lead or by how much of the frame is
stored. The steps below count from the last regular ingress clock edge, with the buffer empty.

============================================================  ===============
Step                                                          Time
============================================================  ===============
clock monitor: 8 core cycles without a divider toggle         89 to 150 ns
writer close, cut number, comparison, halt, abort word        9 cycles, 100 ns
first unit and a second halt, for a frame not started         3 cycles, 33 ns
============================================================  ===============

From the issue of the abort word, two limits apply. With little issued ahead, as for a frame not
started or cut a few words after its start, the abort word takes the pipeline, the egress FIFO,
the start rule and the lanes, 282 ns (the last two rows of the Latency table). The abort is then on
the line at most 150 + 100 + 33 + 282 = 565 ns after the last edge.

With more issued ahead, as for a frame cut through on the lead, the abort waits behind the octets
already issued. The credit window bounds them: C is at most 768 octets, of which about 61 are line
reads made but not yet returned (Packer), so at most about 707 line octets, 589 ns, go out ahead of
the abort word. The abort is then on the line at most 150 + 100 + 589 = 839 ns after the last edge,
plus the egress line and lanes behind the FIFO read, which are not derived here. How much of the
window is used depends on how far the line runs behind the issue, which grows with the lead.
``lead_60_pull`` uses all of it and measured 838 ns. Its monitor took at least the nominal 89 ns,
so with the slowest monitor the same case takes at most about 838 + 61 = 899 ns, which is the worst
case for any lead, stored length and escapes and keeps about 100 ns inside 1 µs.

A frame that a stale word of an earlier lap closes on a fault after a runt edge is cut by the first
LOSS behind it, so it takes the same steps, counted from the runt edge.

After a link error the steps are counted from the bad word. The loss crosses into the core in 2 or
3 cycles, and reading stops at most 9 cycles later, after the LOSS word or at the limit, so
these take at most 12 cycles (133 ns) in place of the monitor row, and the bounds above hold.

At commit 76a4d34 the top-level testbench measured these times from the last rx edge to the abort
on the line, the same as at commit 1ed7bd5 for the rows that ran there.

==================================================================  ==================
Pull                                                                Abort
==================================================================  ==================
``pulled_clock``, 3,000-octet frame cut at link word 120            508 ns
``dr5_pulls``, 600-octet frames cut at DATA, CHECK and EOF          388 to 464 ns
``abort_closed_plain``, 432-octet frame cut at its EOF              522 ns
``abort_closed_escaped``, the same frame all-escape                 522 ns
``abort_under_lead``, jumbo frame cut at link word 50               544 ns
``lead_60_pull``, ``LEAD`` 60, jumbo frame cut at link word 300     838 ns
``pull_stale_lap_lead44``, stale lap after a runt edge                590 ns
``pull_stale_lap_lead80``, the same at ``LEAD`` 80                    737 ns
abort sweep, 68 cuts of a jumbo and a 696-octet frame                 491 to 557 ns
==================================================================  ==================

The worst case of the abort sweep (top test plan, Abort sweep) is 557 ns, at link word 48 of the
jumbo frame at both leads and at word 58 at ``LEAD`` 60 (``abort_sweep_jumbo_lead44_word48``), where
the frame is not yet started. Before the writer passed the number of a frame closed on a fault,
``pull_stale_lap_lead80`` took 1,204 ns, because the frame went out up to its stored abort.

With whole frames ahead of the cut frame the abort follows them, as Scheduler, Abort at once on
loss, reads the requirement. The writer closes the cut frame about 200 ns after the last edge
whatever is ahead, and its abort reaches the line one line word after the last frame ahead. With
one frame ahead that starts on its lead, the line runs behind the buffer by about the lead, so the
abort comes about 13.3 ns later for every word of lead. A frame ahead just short of the lead starts
only once it is closed and then goes out whole, which is the longest case at the default lead. The
runs below, on commit 76a4d34, cut a frame behind a frame ahead that is back to back with it, with
the cut frame's SOF the last word stored.

==================================================================  ========  =========
Frame ahead                                                         Close     Abort
==================================================================  ========  =========
``cut_behind_720_lead44``, 720 octets, started on the default lead  219 ns    957 ns
``cut_behind_696_lead44``, 696 octets, closed under the lead        199 ns    1,104 ns
``cut_behind_1000_lead60``, 1,000 octets, started on ``LEAD`` 60    212 ns    1,171 ns
``cut_shared_first_word``, 600 octets, closed under the lead        201 ns    1,024 ns
``cut_behind_frame``, all-escape jumbo frame still on the line      206 ns    6,905 ns
==================================================================  ========  =========

In every run the abort reached the line 13 ns after the closing flag of the frame ahead, with 0 to
15 flags between them. Behind a frame started on its lead the abort passes 1 µs above ``LEAD`` 47.
With the CRC-16 unit in the ingress path the same runs, their pulls moved one link word later so
that the cut frame's SOF is again the last word stored, gave aborts of 957, 1,131, 1,184 and
1,051 ns for the first four rows (top test plan, FCS-16 option), and at release 1.1 (commit
d7d11ea, coverage run) 957, 1,117, 1,171 and 1,037 ns, closed 199 to 221 ns after the last edge.

FIFOs and memories
------------------

=================  ======  =================================================
Memory             Blocks  Size
=================  ======  =================================================
overflow buffer    96      12,288 x 144
link FIFO          4       512 x 131
egress FIFO        16      2 banks of 32 x 144 in 1,024 x 18 blocks
counters           0       registers
=================  ======  =================================================

FCS-16 option
-------------

Each unit of the option was placed out of context at release 1.0 (commit aa4f63d) and with the
option (commits 679e143 and 90c47ab), and the figures are those of seed 1 (run record FCS-16
option, out-of-context size and timing). The CRC-16 unit takes 588 TRELLIS_COMB, and the other
units grow by the amounts below.

=================================  ==============  ============
Unit                               Release 1.0     Growth
=================================  ==============  ============
CRC slots                          4,509           -13
scheduler                          5,965           +96
buffer writer                      3,062           +66
stuffer (classifier inside)        13,365          +15
register block                     554             +14
CRC-16 unit                                        +588
=================================  ==============  ============

A tenth of the CRC slots and the scheduler at release 1.0 is 1,047 TRELLIS_COMB. The slots and the
scheduler grow by 83, and with every other LUT of the option by 766 (7.3 %). The CRC-16 unit times
at 214 and 219 MHz on seeds 1 and 2 against its 200 MHz target, and every other unit above 120 MHz.

Release 1.1 (commit d7d11ea, whose RTL is that of 609e9fb, where the units were placed) also judges
the start rule of each scheduler entry from a look-ahead copy as it is loaded (Scheduler, DR-51),
which is not part of the option and takes 276 more. There the CRC slots take 4,496 and the scheduler
6,337, 359 above release 1.0, and with the rest of the option 1,042, still within the tenth of
1,047.


FCS-16 option
=============

A frame leaves with the 32-bit FCS or, where the link is set to FCS-16, with the 16-bit FCS of PPP
in HDLC-like Framing, section on the 16-bit FCS: the generator x^16 + x^12 + x^5 + 1, an initial
value of 0xFFFF, taken over the address, control, protocol and payload octets, and sent as its
ones' complement, least significant octet first. A frame with a good FCS-16 leaves the residue
0xF0B8 over its octets and its FCS.

Mode and register
-----------------

``CONTROL.FCS16`` selects the mode. Its reset value is 0, which selects FCS-32. The bit travels to
the core in the core settings bundle (see Clocks) and the writer samples the core's copy at the SOF
of each frame it opens, when it reads that SOF from the link FIFO. A write therefore takes effect at
the SOF of a later frame and never inside one. Frames already opened by the writer keep their mode,
and a frame still in the ingress pipeline or the link FIFO takes the mode in force when its SOF is
read.

The writer stores the frame's mode in bit 14 of its prefix and adds 2 to the length in bits 13 to
0, which counts every octet stored behind the prefix. The scheduler, the CRC slots and the
classifier follow the stored bit, never the register, so a change of the register with frames in
the buffer changes nothing for them.

CRC-16 unit
-----------

The CRC-16 is computed once per frame on link words in the rx domain, ahead of the link FIFO, where
a word never holds two frames. The unit ``pos_rx_fcs16`` watches the words that the decoder passes
to the link FIFO. A SOF sets its state to the CRC-16 of 0xFF, 0x03 and the SOF's protocol octets
from the initial value 0xFFFF, and each DATA word adds its payload octets, the zero fill of the last
DATA word excluded. Octets of one word are taken in two halves of 8 octets in the two ``rx_clk``
cycles of a link word, and the state of a last word that ends inside a half is taken back over the
zero octets of that half. The fill octets of the last DATA word are forced to zero before the step, whatever the
source sent. The unit writes the FCS-16 of the frame, as it is sent, into octets 0 and 1 of the EOF
entry (octet 0 the least significant), and the ones' complement of those two octets into octets 2
and 3, in place of the EOF signature, which the decoder has checked by then. Every entry passes
through the unit with the same delay of two ``rx_clk`` cycles (13.3 ns), so the order of entries in
the FIFO is kept. Because the unit may still hold two entries that the decoder has written, the
decoder sees the FIFO as full while fewer than 4 entries are free. Entries still in the unit when
the FIFO goes into reset are dropped, as the FIFO's own entries are. The unit runs whatever the mode and is reset
with the rx domain.

In FCS-16 mode the writer takes an EOF as good only if octets 2 and 3 are also the complement of
octets 0 and 1, and a mismatch closes the frame with an abort and counts a link CRC error, as any
EOF mismatch does. A runt edge that corrupts the link FIFO write of an EOF entry therefore cannot
store a frame with a wrong FCS-16. The writer stores octets 0 and 1 of a good EOF as the frame's
last two octets, and the end mark falls on the second of them. A frame closed by an abort, an EOF or CHECK mismatch, a
sequence error, an overflow or a loss stores no FCS-16 octets, and its end mark is an abort behind
its last stored payload octet, as in FCS-32 mode, so no damaged frame can carry a good FCS-16.

Scheduler and classifier
------------------------

The scheduler takes bit 14 from each frame's prefix and sets the core word field ``fcs16`` on the
last octet of a frame whose end mark is not an abort. An end with an abort mark, a length error, and
the abort word of a cut or a tx reset never carry ``fcs16``, so an aborted FCS-16 frame ends with
the abort sequence and its refund is that of an abort. The two FCS-16 octets are frame octets like the payload. They are issued, counted
in the credit reservation and escaped like payload, and no octet moves. The CRC slots compute their
CRC-32 over every frame as before. For an end with ``fcs16`` set, the classifier attaches no FCS
octets, only the closing flag, so the CRC-32 of that slot is not used. An aborted end is the same
in both modes.

An FCS-16 end reserves the 9 octets of any end, and the classifier returns 8 of them, because the
flag is its only octet. The length check compares the end mark with the stored length plus 4, as
in FCS-32 mode, since the stored length counts the two FCS-16 octets.

Frame sizes
-----------

=======================================  ==========  ==========
Shortest frame (4-octet payload)         FCS-32      FCS-16
=======================================  ==========  ==========
stored, with its prefix                  8 octets    10 octets
on the line, with one shared flag        13 octets   11 octets
=======================================  ==========  ==========

No stored frame is under 8 octets in either mode, so a buffer word still holds at most three frames
and two ends. A word with two FCS-16 ends puts at most 16 data octets, 14 of them escaped, and two
flags into the expansion network, 32 octets, against 48 with two FCS-32 ends. A frame cut before
any payload was stored is filled to 8 octets as in FCS-32 mode.

Resets
------

A reset of the register domain returns ``CONTROL.FCS16`` to 0, and the core takes FCS-32 for
frames opened after the defaults have reached it. A core reset clears the writer's copy of the mode
until the settings are sent again, and every stored frame is lost with the buffer. An rx reset
resets the CRC-16 unit. The frame open at that moment is closed by the loss with an abort, so its
FCS-16 is never stored. A tx reset does not touch the mode.

Size
----

The customer allows the CRC slots and the header unit to grow by a tenth with this option. Each
slot needs a 128-bit CRC-16 network beside its CRC-32 if the slots compute the FCS-16, about 340
LUTs for its XOR tree alone and 13 to 18 % of the slots and the scheduler with loops and selection.
The CRC-16 unit on link words is needed once, and it takes half a word a cycle, so its network is
64 bits wide. The sizes after synthesis are given in Sizes, FCS-16 option.


Model checking
==============

The replay rules of the link FIFO and the writer are checked with a Murphi model
(``formal/link_fifo.m``, run by ``make model`` outside CI). It has a FIFO of 4 entries, sequence
numbers modulo 8, frames of a SOF, one DATA and an EOF word, gray pointers whose synchronized copies
move to any value the other side really had, one runt edge that leaves the write pointer at any
value, up to 8 reads by the core before the clock monitor trips, the whole-FIFO reset and
retraining. The link CRC is abstracted as the identity of the frame that wrote each word, so stale
DATA in an open frame always fails its EOF. The model checks that no frame reaches the line twice or
out of order. It does not model the buffer, the scheduler or timing.

Two fault switches in the model must each give a counterexample. Without the sequence check a
whole frame of the previous lap is read after the runt and sent a second time. If a LOSS word
opened the window for any sequence number, the same stale frame would pass, which is why only
training opens it. Both counterexamples are scenarios of the top-level testbench (pulled clock
with runt edges at each point of a frame).

The line credit is checked with a second model (``formal/credit_loop.m``), cycle by cycle, at a
word of 4 octets: a packer ring of 16 octets taking up to 12 a cycle and writing up to two words, a
backlog limit of 13 and a decrement of 8, a window of 48 octets, an egress FIFO of 16 words, two
pipeline stages with the refund one stage after issue, flush charges, and line reads that return
credit two cycles later. Every issue size, refund and read pattern is explored, except that a
word always passes at least one octet to the packer. The model checks that the ring and the FIFO
never overflow, that the credit counter never goes below zero, and that while the loop runs C
equals the octets issued and not yet read back (pipeline, ring, FIFO and reads still crossing)
less the flush charges not yet added.

A tx reset may come in any cycle. It empties the egress FIFO with its copies of the read pointer
and stops the FIFO's core side. The scheduler halts for a cycle, then issues a 3-octet abort word
without a credit check if its frame may be open, and then nothing until the pipeline, the refunds
and charges in flight and the packer are empty. C and B are then cleared, and the FIFO resumes a
cycle later. Whether a word ends on a flag is left open, except that the last word in flight after
the halt always does. A drain in which the packer keeps octets with nothing behind them for three
cycles counts as a drain that never ends.

The model flushes the packer's last partial word when the FIFO level is at most one word, and a
stopped FIFO reports a level of zero. The RTL fills on its own rule instead (Packer section), which
counts the line of a stopped FIFO as near, so the drain ends as in the model. The model's result
therefore does not cover fills at other levels or in consecutive cycles. A fill rule
that followed the fetch-based starved state alone would never end the drain while frames wait: a
word of one octet issued just before the reset reaches the packer after the halt, closes its frame
and stays in the ring, so the packer is never empty and the FIFO never resumes. The
``STARVED_FLUSH`` switch gives that counterexample, and the top-level scenario
``tx_reset_escape_backlog`` (a tx reset inside an all-escape jumbo frame with frames queued behind
it) showed it on the RTL before the fill rule changed and passes since.

A cut on loss halts the issue for a cycle, issues an abort word against credit and discards the
rest of its frame, which issues nothing (Scheduler, Abort at once on loss). Every such sequence is
a sequence of ordinary cycles of the model, whose words take any size and refund and may be
followed by cycles without an issue, so the model needs no rule of its own for it. The
``CUT_UNCHECKED`` switch lets a 3-octet abort word skip the credit and backlog checks in any
cycle. Its counterexample stops the line with the window full and issues such words until C
passes the window by more than any flush can explain. The top-level scenario ``cut_behind_frame``
cuts a frame queued behind an all-escape jumbo frame, which keeps the scheduler credit-bound when
the abort is issued.

Each fault switch below must give a counterexample.

======================  ==========================================================  =============================
Switch                  Change                                                      Counterexample
======================  ==========================================================  =============================
``NO_BACKLOG_COUNTER``  no backlog counter                                          packer ring overflow
``NO_FLUSH_CHARGE``     fill flags are not charged                                  C below the octets in flight
``ONE_WORD_PACKER``     the packer writes one word a cycle                          packer ring overflow
``EARLY_CLEAR``         C and B cleared at the reset, before the drain              credit below zero, from the
                                                                                    refund of a word issued before
                                                                                    the reset
``EARLY_RESUME``        the FIFO's core side takes words during the drain           C below the octets in flight,
                                                                                    from the drain's fill word
                                                                                    left in the FIFO at the clear
``STARVED_FLUSH``       the packer flushes on the scheduler's starved state         the drain does not end
``CUT_UNCHECKED``       a cut's abort word skips the credit and backlog checks      C past its range, with the
                                                                                    line stopped and the window
                                                                                    full
======================  ==========================================================  =============================

The model does not include the escape and FCS contents behind each size, the tx side of the
FIFO (line reads are free in every cycle), the frame boundaries that decide when a discard ends,
or a second tx reset during a drain.

The results below are from ``make model`` on the models of commit 8371100, with rumur 2025.02.02
and two threads a check, on a machine shared with other jobs (load about 13 on 15 cores).

==========================================  ===============  ===========  =======  ===================================
Check                                       Result           States       Time     Property that failed
==========================================  ===============  ===========  =======  ===================================
``link_fifo``                               no error         1,108,582    6 s
``link_fifo`` ``NO_SEQUENCE_CHECK``         counterexample   6,786        0 s      frame sent twice or out of order
``link_fifo`` ``ACCEPT_ANY_AFTER_LOSS``     counterexample   16,326       0 s      frame sent twice or out of order
``credit_loop``                             no error         1,581,375    260 s
``credit_loop`` ``NO_BACKLOG_COUNTER``      counterexample   218,509      5 s      packer ring overflow
``credit_loop`` ``NO_FLUSH_CHARGE``         counterexample   5,377        0 s      credit counts every octet in flight
``credit_loop`` ``ONE_WORD_PACKER``         counterexample   224,062      3 s      packer ring overflow
``credit_loop`` ``EARLY_CLEAR``             counterexample   6,741        0 s      credit below zero
``credit_loop`` ``EARLY_RESUME``            counterexample   961,458      45 s     credit counts every octet in flight
``credit_loop`` ``STARVED_FLUSH``           counterexample   1,302,674    90 s     tx reset drain does not end
``credit_loop`` ``CUT_UNCHECKED``           counterexample   1,584,512    261 s    value out of range in credit
==========================================  ===============  ===========  =======  ===================================

The whole run took 11 minutes 29 s. The credit model without a switch, and with ``CUT_UNCHECKED``,
came within 40 s of the five-minute limit that ``flow/murphi.sh`` then had, and a slower machine
made the first of them time out, so the limit is now 30 minutes a check. A time-out is reported
as a failure. ``CUT_UNCHECKED`` finds its
counterexample of 12 cycles only after exploring about the whole state space. The state count of
the credit model without a switch is the same as at commit edb67e4, before the switch was added.
Without the tx reset, at commit 3f9eefe, it had 1,352,440 states.

Clock domain crossings
======================

``flow/crossings.py`` lists every crossing of the routed design of each seed and judges it. It runs
in the sign-off flow after the hold check, reads the routed netlist and the routed delays that
``flow/hold.sh`` writes, and takes the domain of every register from the clock net at its clock
pin. A path starts at a register, at an input pin (``pin``) or at a PLL lock output (``lock``) and
runs through logic to a flip-flop, block RAM port, IOLOGIC or clock control input of another
domain. Its delay is the clock to output, routing and logic and the setup of the destination, all
at their latest. Gearing control is bounded by one step of the gearing start, 16 cycles of the
clock that runs it (177.8 ns from ``core_clk`` for rx and 320 ns from ``reg_clk`` for tx, see
Clocks), and every other kind by one period of the destination clock. The check reads the step
from this sentence. It fails when one of these holds for a path.

* Its destination is not of its kind: the first flip-flop of a ``pos_sync2``, the asynchronous
  reset of a ``pos_reset_sync`` flip-flop, the capture register of a bundle, or for gearing
  control the ECLKSYNCB STOP, the CLKDIVF RST or the reset of an IDDRX2F or ODDRX2F.
* The logic ahead of the destination takes registers of two domains besides its own. The reset
  input of a reset synchronizer is exempt, because it is the OR of every source of that reset.
* Logic lies between a gray pointer register and its synchronizer.
* The delay is over its bound. A path from a pin or a lock output has no launch clock and no
  bound.
* The delays to the bits of one gray pointer, or to the capture registers of one bundle, spread
  by more than one destination period. This bound is the same as the delay's, so a spread over it
  always comes with a delay over it, and the spread is given as a figure.
* It matches no row of the table below, or more than one. A row that matches no path fails too.
* It is a reset crossing that ends elsewhere than at the first flip-flop of a ``pos_sync2`` of a
  level row or in a block RAM of the same FIFO.

A capture register of a bundle counts only if it has a clock enable, that enable is driven from its
own domain alone, and the logic of the enable includes the second flip-flop of a ``pos_sync2``
whose input comes from the bundle's source domain. The bundle's data may reach the register only
on its data input. A block RAM written on one clock and read on another crosses inside the block,
so it is listed without a delay. The ingress pads reach their IDDRX2F on the edge clock forwarded
with them and are timed by the link budget of the interface manual, so they are counted apart and
are not crossings.

A reset asserted asynchronously from another domain, a pin or a lock output also makes crossings
inside the clock that it resets. For every flip-flop with an asynchronous set or reset, the check
finds the launch points outside its clock that assert it. The walk goes back from the reset pin
through logic and global buffers, and on through flip-flops of the same clock that are themselves
set or cleared asynchronously, such as those of a reset synchronizer. Every path from such a
flip-flop to a register or block RAM of its clock whose reset does not come from the same launch
point is a reset crossing from that launch point's domain. A reset that clears both ends of a path
makes no crossing, because the destination is held in reset while the source changes, and both are
released on their clock. The core reset, for example, clears the egress FIFO's core side and the
scheduler alike, while the tx reset sets the FIFO's stop flag and clears no core register behind it.
A register without an asynchronous reset is judged as if it had its clock's own reset, which is made
of the launch points shared by every flip-flop of that clock that is reset from outside it. Its
value after that reset is undefined anyway, whereas a reset of only part of the clock, such as one
side of a FIFO, leaves it in use. A reset crossing must end at the first flip-flop of a
``pos_sync2`` named by a row of kind level, two flip-flops, or in a block RAM inside the instance
that holds the source's reset synchronizer, which is the storage of the same FIFO. Its delay to a
synchronizer is bounded by one period of the clock and starts with the clock to output of the
source, in place of the set or reset to output that the routed delays do not give. The summary
counts reset crossings apart from the other kinds.

As a check on the walk, nextpnr's own worst path of each clock pair must be in
the list with at least nextpnr's delay. A netlist input without a timing arc, an unparsed line or
a missing file stops the check with an error.

The check does not prove that a pointer is gray-coded, that a bundle is held stable until it is
captured, or the hold time of a crossing, and the IOLOGIC has only stand-in timing in nextpnr. A
register without a reset that must keep its value through its own clock's reset, such as a request
toggle, is not checked against that reset, and the reset of an IOLOGIC is gearing control and is
not followed into the fabric.

In the table, domains are named by their clock without the ``clk_`` prefix, and the last column
gives the instance of the synchronizer at the destination. The capture registers of a bundle are
named by the synchronizer of their toggle. An entry ending in ``.sv`` names the source file of
destination registers that have no synchronizer of their own.

=========================  ==========  ========  =====================  ==========================================
Signal                     From        To        Kind                   Destination
=========================  ==========  ========  =====================  ==========================================
link FIFO write pointer    rx          core      gray FIFO pointers     ``rx_path.link_fifo.wr_to_rd``
link FIFO read pointer     core        rx        gray FIFO pointers     ``rx_path.link_fifo.rd_to_wr``
link FIFO storage          rx          core      FIFO storage           ``rx_path.link_fifo.mem``
link FIFO rx reset         rx          core      level, two flip-flops  ``rx_path.link_fifo.rd_reset_sync``
link FIFO core reset       core        rx        level, two flip-flops  ``rx_path.link_fifo.wr_reset_sync``
link-lost flag             rx          core      level, two flip-flops  ``rx_path.link_lost_sync``
rx training done           rx          core      level, two flip-flops  ``rx_path.trained_sync``
rx clock monitor divider   rx          core      level, two flip-flops  ``rx_monitor.divider_sync``
rx gearing start           core        rx_eclk,  gearing control        ``clocks.rx_eclk_sync``, ``clocks.rx_divider``,
                                       rx                               ``rx_data_p``
rx reset                   core, pin,  rx        asynchronous assert,   ``clocks.rx_reset``
                           lock                  two-flop release
core reset                 reg, pin,   core      asynchronous assert,   ``clocks.core_reset``
                           lock                  two-flop release
register reset             pin, lock   reg       asynchronous assert,   ``clocks.reg_reset``
                                                 two-flop release
tx reset                   reg, pin,   tx        asynchronous assert,   ``clocks.tx_reset``
                           lock                  two-flop release
egress FIFO write pointer  core        tx        gray FIFO pointers     ``tx_path.fifo.wr_ptr_sync``
egress FIFO read pointer   tx          core      gray FIFO pointers     ``tx_path.fifo.rd_ptr_sync``
egress FIFO storage        core        tx        FIFO storage           ``tx_path.fifo.bank_blocks``
egress FIFO tx reset       tx          core      asynchronous assert,   ``tx_path.fifo.core_side_reset``
                                                 two-flop release
egress FIFO core reset     core        tx        level, two flip-flops  ``tx_path.fifo.tx_side_reset``
egress FIFO flush          core        tx        level, two flip-flops  ``tx_path.fifo.flush_sync``
egress FIFO stop flag      tx          core      level, two flip-flops  ``tx_path.fifo.stop_sync``
egress line training       tx          core      level, two flip-flops  ``core.training_sync``
tx gearing start           reg         tx_eclk,  gearing control        ``clocks.tx_eclk_sync``, ``clocks.tx_divider``,
                                       tx                               ``tx_data_p``, ``tx_clk_p``
tx PLL lock                lock        reg       level, two flip-flops  ``clocks.tx_start.lock_sync``
core settings              reg         core      bundle with toggle     ``core.settings_toggle_sync``
tx settings, tx retrain    reg         tx        bundle with toggle     ``tx_path.line.settings_sync``
rx retrain request         reg         core      level, two flip-flops  ``rx_retrain_toggle_sync``
rx soft reset              reg         core      level, two flip-flops  ``rx_soft_reset_sync``
counter snapshot, clear    reg         core, tx  bundle with toggle     ``core_counters``, ``tx_counters``
counter snapshots          core, tx    reg       bundle with toggle     ``regs.core_snapshot_sync``,
                                                                        ``regs.tx_snapshot_sync``
live status                core, tx,   reg       level, two flip-flops  ``live_status_sync``
                           lock
status LED inputs          core, tx,   reg       level, two flip-flops  ``led_sync``
                           lock
SPI pins                   pin         reg       level, two flip-flops  ``regs.spi.sync_pins``
=========================  ==========  ========  =====================  ==========================================

The egress FIFO's stop flag is set at once by a reset of either domain, so a tx reset alone sets
it asynchronously to ``core_clk``. The scheduler and the packer take it through ``stop_sync``. Only
the core reset clears ``stop_sync``, the read pointer's synchronizer and its binary copy.
The core settings are the lead, the stop and release thresholds, the stop force bit and the FCS
mode, and the tx
settings the scrambler enable. The counter snapshot and clear requests carry the clear index as
their bundle, which each bank loads into an index register of its own on the clear toggle and
clears from one cycle later. The counter snapshots return with the ready toggle of each bank.

Floorplan
=========

The tx domain (egress FIFO, egress line, egress lanes, tx counters and the tx error stretch) is
placed in a region of columns 92 to 125 and rows 56 to 94, beside the egress pins of bank 3 on the
right edge and with block RAM rows 70 and 82 inside it for the egress FIFO. ``flow/floorplan.py``
sets the region before placement. Without the region the placer drew the egress line and the tx
counters towards the register block at the top of the die and the tx clock missed
(runs/full_pnr.rst, runs 5 and 6).

The 96 blocks of the overflow buffer are placed by ``flow/floorplan.py`` as well, each group of four
banks on 16 adjacent sites, groups 0 to 2 in block RAM row 22 and groups 3 to 5 in row 46. Left to
the placer, the four blocks of a bank spanned 55 columns on average (release 1.0, seed 1) and the
design did not route on every seed (runs/routing.rst). Every other unit is placed freely. The
banks, clock resources and block RAM rows, and where each unit was placed, are given in the
floorplan document.
