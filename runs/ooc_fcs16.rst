=============================================
FCS-16 option, out-of-context size and timing
=============================================

The FCS-16 option adds the CRC-16 unit ``pos_rx_fcs16`` in the rx domain and changes the buffer
writer, the scheduler, the CRC slots, the classifier and the register block. Each changed unit was
placed out of context at release 1.0 (commit aa4f63d) and with the option, on seeds 1 and 2, with
the flow's own script. The CRC-16 unit was placed at commit 90c47ab and the other units at commit
679e143, whose RTL of those units is the same::

    flow/ooc.sh pos_rx_fcs16 200 DIR N rtl/pos_pkg.sv rtl/pos_rx_fcs16.sv
    flow/ooc.sh pos_writer 120 DIR N rtl/pos_pkg.sv rtl/pos_writer.sv
    flow/ooc.sh pos_scheduler 120 DIR N rtl/pos_pkg.sv rtl/pos_scheduler.sv
    flow/ooc.sh pos_crc_slots 120 DIR N rtl/pos_pkg.sv rtl/pos_crc_slots.sv
    flow/ooc.sh pos_stuffer 120 DIR N rtl/pos_pkg.sv rtl/pos_classify.sv rtl/pos_expand.sv \
        rtl/pos_packer.sv rtl/pos_stuffer.sv
    flow/ooc.sh pos_regs 120 DIR N rtl/pos_pkg.sv rtl/pos_sync2.sv rtl/pos_reset_sync.sv \
        rtl/pos_spi_target.sv rtl/pos_counter_bank.sv rtl/pos_regs.sv

The classifier is measured inside ``pos_stuffer``, whose expansion network and packer did not
change.

Results
=======

TRELLIS_COMB is given for seed 1 and was the same on seed 2 for every unit. Fmax is given for
seeds 1 and 2.

=====================  ======  ======  ==========  ==============  ================
Unit                   1.0     After   Difference  Fmax 1.0 (MHz)  Fmax after (MHz)
=====================  ======  ======  ==========  ==============  ================
``pos_crc_slots``      4,509   4,496   -13         167.4, 156.8    159.9, 166.0
``pos_scheduler``      5,965   6,061   +96         139.0, 153.0    141.2, 149.9
``pos_writer``         3,062   3,128   +66         144.2, 141.6    157.8, 158.1
``pos_stuffer``        13,365  13,380  +15         133.1, 133.6    130.0, 130.3
``pos_regs``           554     568     +14         184.2, 192.3    186.1, 188.9
``pos_rx_fcs16``               588     +588                        214.1, 218.9
=====================  ======  ======  ==========  ==============  ================

The target is 120 MHz for the core units and 200 MHz for ``pos_rx_fcs16``, and every run meets
it.

The customer allows the CRC slots and the header unit to grow by a tenth. At release 1.0 the CRC
slots and the scheduler take 4,509 + 5,965 = 10,474 TRELLIS_COMB, so a tenth is 1,047.

=====================================================================  ============  ========
Growth with the option, seed 1                                         TRELLIS_COMB  Of 10,474
=====================================================================  ============  ========
CRC slots and scheduler                                                83            0.8 %
the same, with ``pos_rx_fcs16`` whole, writer, classifier and regs     766           7.3 %
=====================================================================  ============  ========

The slots lost 13 TRELLIS_COMB although they only carry one more flag bit down their delay line,
which is the mapper's choice and not a saving. Counted as zero, the two sums are 96 and 779.

The release commit
==================

Release 1.1 (commit d7d11ea, whose RTL is that of commit 609e9fb) adds a fix that is not part of the
option: the scheduler judges the start rule of each entry from a look-ahead copy as it is loaded,
and the packer flushes a last partial word behind a full word at once (DR-51). The same script on
seed 1 of commit 609e9fb gave:

=====================  ======  ==============  ===========
Unit                   1.1     Since 1.0       Fmax (MHz)
=====================  ======  ==============  ===========
``pos_crc_slots``      4,496   -13             159.9
``pos_scheduler``      6,337   +372            142.1
``pos_writer``         3,134   +72             146.4
=====================  ======  ==============  ===========

Counted at the release commit, the CRC slots and the scheduler have grown by 359 and, with the
CRC-16 unit and the option's share of the writer, classifier and register block (683), by 1,042,
within the tenth of 1,047 although the DR-51 part of the scheduler is not the option's. The packer
change of DR-51 is in neither sum. The writer's 6 further sites come from its registered fill
output (runs/routing.rst).

CRC-16 unit
===========

The unit takes 588 TRELLIS_COMB and 367 TRELLIS_FF. The data term of a half word (64 octet bits
through the octet selects into 16 XOR trees of 22 to 35 inputs) is the larger part. The state loop,
the take-back over one fill octet inside the loop and the take-back over 0, 2, 4 or 6 octets after
it follow. Synthesis of an earlier version with each take-back replaced by plain wiring gave 67
LUT4 for the one inside the loop and 82 for the one after it. The two stages of the entry delay
line are flip-flops only.

On both seeds the worst path ends in the data term, five LUT levels from a register of the half
selection (its ``src`` attribute gives ``rtl/pos_rx_fcs16.sv`` line 175 at commit 90c47ab). From
seed 1::

    Info:   clk-to-q  0.40  0.40 Source state_next_LUT4_Z_13_..._TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT...
    Info:    routing  0.95  1.34 Net state_next_LUT4_Z_13_D_LUT4_Z_1_B_LUT4_D_Z_LUT4_Z_1_D_...
    ...
    Info:      setup  0.00  4.67 Source term_TRELLIS_FF_Q_8.DI
    Info: 1.29 ns logic, 3.38 ns routing
    Info: Max frequency for clock 'clk': 214.09 MHz (PASS at 200.00 MHz)

A first version that selected the half word with one shared flop in front of all 64 octet bits
reached 206.1 and 202.1 MHz, with the fan-out of that flop as the first net of the worst path. Each
octet now has its own pair of select flops.

Not checked
===========

These runs time register-to-register paths inside each unit only. The unit's half-word select
takes the decoder's word from an input port, so that path is timed only in the placement of the
whole design, which was not run for this option. ``pos_rx_path`` cannot be placed out of context,
because its DELAYF cells must reach top-level pads, and was not run. Seed 3 was not run.
