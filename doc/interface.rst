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
snapshot time to cross from its domain and back (specification, Resets, Counters). Addresses not
listed read as zero and ignore writes.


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
cleared by its domain's reset. The value of each after a reset of each domain is given in the
specification (Resets, Counters).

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
3      ``TX_RETRAIN``        write 1 to send a training sequence on the egress link, reads 0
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

The table gives the outcome wherever two requests can meet on one register, counter or port, and
the test that shows it. A test marked *to be written* does not exist yet. Tests of
``tests/test_unit_regs.py`` are named by their section (``test_section[clear]``) and tests of
``tests/test_top.py`` by their scenario (``test_scenario[stop_force]``).

Only one SPI transaction is in progress at a time, and a write takes at least 40 ``spi_sck``
periods (5 µs at 8 MHz). A counter request acts within five ``reg_clk`` cycles and four cycles of
the counter's clock, five for a clear (under 160 ns), after the ``spi_sck`` edge that ends the command octet of a read
or the data of a clear, so it has taken effect long before the next transaction can end.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Requests
     - Outcome
     - Test
   * - counter read while it counts
     - The value of one cycle of the counter's domain between the end of the command octet and the
       end of the dummy octet, all 32 bits from that one cycle.
     - ``test_section[snapshot]``
   * - counter event in the cycle of the snapshot
     - The snapshot holds the count before that cycle's events, which show in the next read. No
       event is lost.
     - ``test_section[snapshot]``
   * - counter event in the cycle of its clear
     - The events of that cycle are the counter's new value.
     - ``test_section[clear]``
   * - two clears in a row, of one counter or of two
     - Each clear is applied in its own cycle, in the order written. The first has taken effect
       before the second write ends, so neither is lost or merged. A bank ignores a clear of a
       counter in the other bank.
     - ``test_section[back_to_back]``, ``test_scenario[counters_clear]``
   * - read and clear of one counter
     - Impossible at once. A read after a clear shows the count from the clear on.
     - ``test_section[clear]``
   * - ``FILL`` read
     - Snapshot as for a counter. Every read of ``FILL`` or of an address from 0x10 up takes a new
       snapshot of every counter and ``FILL``, each bank in a cycle of its own clock.
     - ``test_section[snapshot]``
   * - counter or ``FILL`` read while its domain is in reset
     - Reads 0.
     - ``test_section[domain_reset]``
   * - counter's domain enters reset between the snapshot and the end of the dummy octet
     - Reads the snapshot, taken before the reset, because the reset does not clear the snapshot
       register. A tx counter reads 0 instead when the lost tx lock has reached the register domain
       before the end of the dummy octet.
     - *to be written*: ``test_section[reset_in_read]``
   * - tx PLL loss of lock during a read of ``UNDERRUNS`` or ``TX_TRAININGS``, also within one
       ``reg_clk`` cycle of the end of the dummy octet
     - Reads the whole snapshot or 0, never a mix. The tx reset does not clear the snapshot
       register, and the register domain captures it only on the ready toggle, which the reset
       cannot flip, and clears its capture only in a ``reg_clk`` cycle of its own. A loss of lock
       within the setup and hold window of the ``tx_clk`` edge that takes the snapshot can still
       load a counter that the reset is clearing. Every other source of a tx or core reset is
       either timed by ``reg_clk`` or also resets the register domain.
     - none, a timing hazard that RTL simulation cannot show
   * - counter clear written while its domain is in reset
     - Dropped. The counter reads 0 and counts from the release.
     - ``test_section[clear_then_domain_reset]``
   * - counter clear before a reset of its domain alone
     - Applied once. The release does not repeat it.
     - ``test_section[clear_then_domain_reset]``
   * - counter request in the first cycle after its domain's reset ends
     - Taken normally. A request that arrives earlier is dropped.
     - *to be written*: ``test_section[first_after_domain_reset]``
   * - register domain reset after counter requests or retrain requests
     - No counter changes and no request is repeated. The core and tx domains keep their counters.
     - ``test_section[reg_reset_alone]``
   * - write to ``ID``, ``STATUS`` or ``FILL``
     - Ignored. It takes no snapshot and clears nothing.
     - ``test_section[access]``
   * - write to an unlisted address, or of reserved bits
     - Ignored. Unlisted addresses and reserved bits read 0.
     - ``test_section[access]``
   * - ``STATUS`` read while its bits change
     - Each bit is the level of one ``reg_clk`` cycle, synchronized alone, so two bits can come from
       different cycles.
     - *to be written*: ``test_section[status_moving]``
   * - ``LEAD`` write while a frame waits for its lead or is being sent
     - A frame keeps the lead that was in force when the scheduler read its prefix. The new value
       applies to frames read after it arrives, within 1 µs. A value below 36 is stored as 36.
     - *to be written*: ``test_scenario[lead_during_frame]``
   * - ``STOP_LEVEL`` or ``RELEASE_LEVEL`` write while the fill crosses it
     - The writer compares the fill with the values it holds every core cycle. The new value
       arrives with the next settings bundle, within 16 ``reg_clk`` and 3 ``core_clk`` cycles, and
       every comparison uses either the whole old value or the whole new one. Stop follows the fill
       three core cycles later.
     - ``test_scenario[thresholds_limits]``
   * - ``STOP_LEVEL`` below ``RELEASE_LEVEL``, also between two writes that change both
     - Stop is asserted exactly while the fill is above ``STOP_LEVEL``, with no hysteresis. The
       overflow policy still drops until the fill is below ``RELEASE_LEVEL``.
     - ``test_scenario[thresholds_limits]``
   * - ``STOP_FORCE`` set against the hardware stop
     - The stop pair is asserted while any of ``STOP_FORCE``, the fill above the stop threshold, the
       overflow policy, an untrained link or the core reset holds it. Setting ``STOP_FORCE`` asserts
       stop within 1 µs.
     - ``test_scenario[stop_force]``
   * - ``STOP_FORCE`` cleared while the fill or the link holds stop
     - Stop stays asserted while any other cause in the row above holds it, so a fill above the
       stop threshold keeps it until the fill is below ``RELEASE_LEVEL``.
     - *to be written*: ``test_scenario[stop_force_over_fill]``
   * - ``STOP_FORCE``, ``LEAD`` or a threshold written while the core is in reset
     - Stored, and sent to the core after its release. The first frame after the release uses them.
     - ``test_settings_after_domain_reset``, ``test_scenario[core_reset_lead]``
   * - ``SCRAMBLE`` change
     - Applies at a line word boundary within 1 µs. The framer must expect a burst of errors.
     - ``test_scenario[scramble_change]``
   * - ``SCRAMBLE`` written while tx is in reset
     - Applies from the first word after training.
     - ``test_scenario[tx_reset_scramble]``
   * - ``TX_RETRAIN`` during a frame
     - The frame on the line is cut by training words, with no abort sequence and no count in
       ``UNDERRUNS``, and the framer drops it. After training and one word of flags the rest of that
       frame is dropped from the egress FIFO and the frames behind it are sent whole.
       ``TX_TRAININGS`` counts one.
     - ``test_scenario[tx_retrain_frame]``
   * - ``TX_RETRAIN`` during training
     - Training restarts its count, so at least 1,024 training words follow the request.
       ``TX_TRAININGS`` does not count it again.
     - *to be written*: ``test_scenario[tx_retrain_in_training]``
   * - ``TX_RETRAIN`` while tx is in reset
     - Dropped. The egress line trains after the release anyway.
     - *to be written*: ``test_scenario[tx_retrain_in_reset]``
   * - ``RX_RETRAIN`` on a running link
     - The core stops reading the link FIFO, the writer closes an open frame with an abort, the rx
       domain is reset and the link retrains. ``LINK_LOSSES`` counts one.
     - *to be written*: ``test_scenario[rx_retrain]``
   * - ``RX_RETRAIN`` during the gearing restart that follows a loss or a core reset, or while the
       core is in reset
     - Dropped. The link is already retraining.
     - *to be written*: ``test_scenario[rx_retrain_in_restart]``
   * - one ``CONTROL`` write that changes ``SCRAMBLE`` or ``STOP_FORCE`` and requests a retrain
     - Each part acts as if written alone. The order between them is free.
     - *to be written*: ``test_scenario[control_combined]``
   * - ``SOFT_RESET`` bit written during traffic and SPI accesses
     - The reset starts at the 40th rising edge of the write, so it never begins inside another
       transaction, and the register domain is not reset by it. Transactions while the domain is in
       reset are accepted. Its counters read 0 and clears of them are dropped, ``TX_RETRAIN`` is
       dropped while tx is in reset and ``RX_RETRAIN`` while the core is, and settings are stored
       and sent after the release.
     - ``test_section[domain_reset]``, ``test_scenario[core_reset_lead]``,
       ``test_scenario[tx_reset_scramble]``
   * - ``SOFT_RESET`` bits of several domains
     - See the reset table of the specification. Several bits act as the union of their rows.
     - ``test_section[domain_reset]``
   * - access while ``reg_clk`` is in reset
     - Ignored, ``spi_miso`` low.
     - ``test_section[board_reset_mid]``
   * - transaction begun during a reset
     - Ignored up to the next ``spi_cs_n`` high.
     - ``test_section[begun_in_reset]``, ``test_scenario[spi_reset_edges]``
   * - first transaction after the reset ends
     - Accepted normally.
     - ``test_section[first_after_reset]``
   * - settings right after a core or tx reset
     - The register values are sent again after the release, and the first frame uses them.
     - ``test_settings_after_domain_reset``
