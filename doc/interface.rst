===========================
camelback-pos interface
===========================

This manual gives every port of the image with its pin, the register map behind the SPI host port
and what a user sees at the ports and registers. The link formats are in the specification.


Ports
=====

================  ===  ========================  =====================================================
Port              Dir  Standard                  Function
================  ===  ========================  =====================================================
``rx_clk_p``      in   LVDS, 100 ohm on-chip     forwarded 300 MHz DDR clock of the ingress link
``rx_data_p[k]``  in   LVDS, 100 ohm on-chip     ingress lane k, 600 Mb/s, octet k of each link word
``stop_p``        out  LVDS                      stop level to the source, high for stop
``ref_clk_p``     in   LVDS, 100 ohm on-chip     150 MHz framer reference, source of the tx clocks
``tx_data_p[k]``  out  LVDS                      egress lane k, 600 Mb/s, octet k of each line word
``tx_clk_p``      out  LVDS                      forwarded 300 MHz DDR clock of the egress link
``osc_clk``       in   LVCMOS33                  25 MHz board oscillator
``reset_n``       in   LVCMOS33                  board reset, low active, asynchronous
``spi_sck``       in   LVCMOS33                  SPI clock, mode 0, at most 8 MHz
``spi_cs_n``      in   LVCMOS33                  SPI chip select, low active
``spi_mosi``      in   LVCMOS33                  SPI data in
``spi_miso``      out  LVCMOS33                  SPI data out, driven low when not reading
``status[0]``     out  LVCMOS33                  ingress link trained
``status[1]``     out  LVCMOS33                  egress line sending data (training done)
``status[2]``     out  LVCMOS33                  stop asserted
``status[3]``     out  LVCMOS33                  an error counter moved in the last 0.1 s
================  ===  ========================  =====================================================

Only the positive side of each LVDS pair is a port of the design. The negative side is the pair's
complement pin, given with the pin of each port in the pin table below.

.. include:: pins.rst


Link timing
===========

Both links are source-synchronous at 600 Mb/s a lane, with the clock edge-aligned with the data.
The ingress lanes centre their sampling point by DELAYF training, so the budget is the eye left
after skew and jitter. Figures marked *assumed* are not from a data sheet of this project and must
be confirmed when the board is laid out.

=======================================  ===========  ==========================================
Ingress budget item                      Figure       Note
=======================================  ===========  ==========================================
unit interval                            1,667 ps
lane-to-lane skew at the pins            1,667 ps     requirement, absorbed by deskew and DELAYF
source jitter and duty-cycle distortion  300 ps       *assumed*
board and package skew within a lane     100 ps       *assumed*
IDDRX2F setup and hold window            350 ps       *assumed*, ECP5 high-speed I/O figure
DELAYF tap step                          25 ps        *assumed*
eye left after centring                  892 ps
=======================================  ===========  ==========================================

=======================================  ===========  ==========================================
Egress budget item                       Figure       Note
=======================================  ===========  ==========================================
unit interval                            1,667 ps
ODDRX2F output skew across bank 3        200 ps       *assumed*
clock-to-data skew, bank 2 to bank 3     300 ps       *assumed*, bridged edge clock
framer capture window                    500 ps       *assumed*
margin                                   667 ps
=======================================  ===========  ==========================================


Egress link framing
===================

The egress link sends one line word per 13.33 ns, octet k on lane k, most significant bit first.
After a tx reset and after each ``TX_RETRAIN`` it sends a training sequence, unscrambled, and a
word of flags (specification, Egress line), and then the PPP stream in HDLC-like framing, scrambled
with x^43+1 while ``SCRAMBLE`` is set. Words are counted from the tx reset, and a training word sent
at a count that is a multiple of 4 is the marker word and any other is the filler word.

=======  =============  ==============
Word     Octets 0 to 7  Octets 8 to 15
=======  =============  ==============
marker   0x7D           0x3A
filler   0x3A           0x7D
=======  =============  ==============

A framer finds each lane's octet boundary where its octets are 0x7D or 0x3A, and aligns the lanes
with each other on the marker word, whose octet is the odd one of four on every lane. Once aligned,
it must follow two rules, which no payload can meet (specification, Egress link):

* A line word is training only when all 16 octets equal the marker or the filler word. Training
  ends any open frame as an abort.
* Lane octet boundaries and word alignment move only after the forwarded clock has stopped. Every
  gearing restart stops it for 48 ``reg_clk`` cycles (960 ns), and a tx soft reset or a return of
  tx PLL lock runs one. The pattern of a single lane is no evidence, because a payload can copy it.


Ingress latency
===============

The specification's first-octet latency budget gives the ingress path two rows: 100 ns from the
first bit of a word at the pins to the word written into the link FIFO (ingress lanes, deskew,
decoder), and 60 ns from that write to the buffer writer taking the word (link FIFO). Counted
from the design, with the skew of the requirement:

=======================================================  ==============  ========================
Stage                                                    Cycles          Worst case
=======================================================  ==============  ========================
the word's 8 bits on the line                                            13.3 ns
skew between lanes at the pins                                           1.7 ns
DELAYF centring delay, 127 taps of 25 ps                                 3.2 ns (*assumed* tap)
wait for the nibble that holds the word's last bit                       5.0 ns
IDDRX2F                                                  2 ``rx_clk``    13.3 ns
gearbox: bit history, octet register                     2 ``rx_clk``    13.3 ns
deskew: lane FIFO, head, decision, word register         4 ``rx_clk``    26.7 ns
decoder: stages 1 to 3, the third writes the FIFO        3 ``rx_clk``    20.0 ns
**pins to the FIFO write**                               11 ``rx_clk``   **96.5 ns of 100 ns**
write to the first ``core_clk`` edge                     up to 1         11.1 ns
write pointer through two flip-flops, read register      3 ``core_clk``  33.3 ns
**FIFO write to the writer**                                             **44.4 ns of 60 ns**
total                                                                    140.9 ns of 160 ns
=======================================================  ==============  ========================

The routed delay of the pointer crossing is bounded at one core period like every crossing, which
can add up to 11.1 ns to the second row, 55.6 ns at worst. Skew beyond the requirement's bit adds
1.67 ns a bit to the first row.

The bit-level testbench of the ingress path (``tb_rx_path``, commit e7d511f, seeds 1 to 3, run by
``tests/test_unit_rx.py``) checks both rows. With up to one bit of skew, and up to 1.58 ns of
further phase per lane, it measures 86.7 to 96.7 ns to the FIFO write and 33.3 to 44.4 ns to the
writer, 120.0 to 141.1 ns in all. With 12 bits of skew the first row measures 113.3 ns, the same
stages and 11 bit times more, and the whole path 146.7 to 157.8 ns.

The budget was right and the design was not. Until commit 0983a5b the gearbox registered the
selected nibble before it formed the octet, and the deskew decided only on alternate cycles,
which ran free of the words, so a word could wait one more cycle. That came to 109.8 ns counted
and 103.3 ns measured for the first row with one bit of skew, and 153.3 to 170.0 ns for the whole
path with 12 bits. Both stages now take the octet as soon as it is complete.


SPI host port
=============

The port is an SPI target in mode 0, most significant bit first. The host changes ``spi_mosi`` on
the falling edge of ``spi_sck`` and both sides sample on the rising edge. The target samples all
three inputs in ``reg_clk`` through two flip-flops, so ``spi_sck`` must stay at or below 8 MHz with
each level at least 60 ns long. The target changes ``spi_miso`` between 40 ns and 100 ns after the
rising edge that ends the previous bit, which leaves at least 25 ns of setup before the next
rising edge at 8 MHz. Each transaction is framed by ``spi_cs_n`` low, and ``spi_cs_n`` must stay
high for at least 100 ns between transactions.

=========  ==============================================================================
Bits       Transaction
=========  ==============================================================================
write      command octet (bit 7 clear, bits 6 to 0 address), then 32 data bits
read       command octet (bit 7 set, bits 6 to 0 address), one dummy octet, then 32 data bits
           on ``spi_miso``
=========  ==============================================================================

A write takes effect after its 40th rising edge of ``spi_sck``. A write cut short by ``spi_cs_n``
is ignored. Extra clocks after the data are ignored. The dummy octet of a read gives the counter
snapshot time to cross from its domain. Addresses not listed read as zero and ignore writes.


Registers
=========

All registers are 32 bits. Bits not listed read as zero and must be written as zero.

=======  ===================  ====  ===========  =====================================================
Address  Name                 Type  Reset        Contents
=======  ===================  ====  ===========  =====================================================
0x00     ``ID``               RO    0x504F5301   image identifier and version
0x01     ``STATUS``           RO    see below    live state
0x02     ``CONTROL``          RW    0x00000001   scrambler enable, stop force, retrain requests
0x03     ``SOFT_RESET``       RW    0x00000000   per-domain reset bits
0x04     ``LEAD``             RW    44           cut-through lead in words, 36 to 1,023
0x05     ``STOP_LEVEL``       RW    7,616        stop threshold in buffer words
0x06     ``RELEASE_LEVEL``    RW    4,096        release threshold in buffer words
0x07     ``FILL``             RO    0            buffer fill in words, snapshot at the read
0x10     ``FRAMES_STORED``    RC    0            frames closed good in the buffer
0x11     ``FRAMES_SENT``      RC    0            frames sent with FCS and flag
0x12     ``ABORTS_SENT``      RC    0            frames ended with an abort by the scheduler, the
                                                 frame being issued at a tx reset included
0x13     ``SEQUENCE_ERRORS``  RC    0            SOF words refused for their sequence number
0x14     ``LINK_CRC_ERRORS``  RC    0            CHECK or EOF mismatches
0x15     ``OVERFLOW_DROPS``   RC    0            frames closed or dropped by the overflow policy
0x16     ``LENGTH_ERRORS``    RC    0            frames whose marks disagree with their prefix
0x17     ``LINK_LOSSES``      RC    0            retrains: lost clock, link error or ``RX_RETRAIN``
0x18     ``UNDERRUNS``        RC    0            frames aborted by the egress line
0x19     ``TX_TRAININGS``     RC    0            egress training sequences sent
=======  ===================  ====  ===========  =====================================================

RC counters are 32 bits, wrap at 2^32 and are cleared by a write of any value. Counters 0x10 to
0x17 and ``FILL`` live in the core domain and counters 0x18 and 0x19 in the tx domain, and each is
cleared by its domain's reset.

=====  ====================  ===========================================================
Bit    ``STATUS``            Meaning
=====  ====================  ===========================================================
0      ``RX_CLOCK``          rx clock present (monitor)
1      ``LINK_TRAINED``      ingress link trained
2      ``STOP``              stop pair asserted
3      ``CORE_LOCK``         core PLL locked
4      ``TX_LOCK``           tx PLL locked
5      ``TX_TRAINING``       egress line sending training words
6      ``OVERFLOW``          writer dropping frames by the overflow policy, from the first
                             dropped frame until the fill is below ``RELEASE_LEVEL``
=====  ====================  ===========================================================

=====  ====================  ===========================================================
Bit    ``CONTROL``           Meaning
=====  ====================  ===========================================================
0      ``SCRAMBLE``          scrambler enable
1      ``STOP_FORCE``        hold the stop pair asserted
2      ``RX_RETRAIN``        write 1 to retrain the ingress link, reads 0
3      ``TX_RETRAIN``        write 1 to send training words on the egress link, reads 0
=====  ====================  ===========================================================

=====  ====================  ===========================================================
Bit    ``SOFT_RESET``        Meaning
=====  ====================  ===========================================================
0      ``RX``                hold the rx domain in reset
1      ``CORE``              hold the core domain in reset
2      ``TX``                hold the tx domain in reset
=====  ====================  ===========================================================

A ``LEAD`` value below 36 is stored as 36 and reads back as 36.


Behaviour where requests meet
=============================

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
counter read while it counts                    the value at one core, rx or tx cycle between
                                                the end of the command octet and the end of the
                                                dummy octet; all 32 bits from that one cycle
counter clear while it counts                   the clear takes effect in one cycle of the
                                                counter's domain; events of that cycle count
                                                after the clear
counter read and clear of one counter           impossible, one transaction at a time
counter whose domain is in reset                reads 0; the domain's reset clears its counters
``FILL`` read                                   snapshot as for a counter
``LEAD`` write during a frame                   the frame being sent keeps the old lead; the
                                                value applies from the next frame start
``STOP_LEVEL``/``RELEASE_LEVEL`` write          applies within 1 µs, at once to the comparison
``SCRAMBLE`` change                             applies at a line word boundary within 1 µs;
                                                the framer must expect a burst of errors
``TX_RETRAIN`` during a frame                   the frame on the line is cut by training words
                                                (the framer drops it); frames behind it wait
``SOFT_RESET`` bits                             see the reset table of the specification
access while ``reg_clk`` is in reset            ignored, ``spi_miso`` low
transaction begun during a reset                ignored up to the next ``spi_cs_n`` high
first transaction after the reset ends          accepted normally
settings right after a core or tx reset         the register values are sent again after the
                                                release; the first frame uses them
==============================================  =================================================
