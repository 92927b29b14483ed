=========================================
Out-of-context timing of the egress units
=========================================

Every egress unit meets 200 MHz out of context on seeds 1 and 2, from commit 3e7156b. The egress
FIFO had missed it on ``clk_tx`` (192.2 to 194.8 MHz), limited by the clock-to-output of its
inferred block RAM, and the full-size run 4 of ``runs/full_pnr.rst`` had its worst ``clk_tx`` path
from the egress line's decision into the FIFO's read logic.

Runs
====

Each unit was run with the project script, two seeds side by side::

    sh flow/ooc.sh pos_egress_fifo 200 build/tx/ooc4/fifo-s$SEED $SEED rtl/pos_pkg.sv rtl/pos_sync2.sv \
        rtl/pos_reset_sync.sv rtl/pos_egress_fifo.sv
    sh flow/ooc.sh pos_egress_line 200 build/tx/ooc4/line-s$SEED $SEED rtl/pos_pkg.sv rtl/pos_sync2.sv \
        rtl/pos_egress_line.sv
    sh flow/ooc.sh pos_tx_path 200 build/tx/ooc4/path-s$SEED $SEED rtl/pos_pkg.sv rtl/pos_sync2.sv \
        rtl/pos_reset_sync.sv rtl/pos_egress_fifo.sv rtl/pos_egress_line.sv rtl/pos_scrambler.sv \
        tb/unit/tb_tx_lanes_stub.sv rtl/pos_tx_path.sv

``--freq 200`` applies to both clocks of the FIFO and of the path. nextpnr packs an ODDRX2F only
onto a pin-constrained output ("IOLOGIC functionality ... can only be used with pin-constrained
PIO"), so ``pos_tx_path`` with the real lanes cannot be placed out of context. Its run takes
``tb/unit/tb_tx_lanes_stub.sv`` in place of ``rtl/pos_tx_lanes.sv``: the same nibble register in the
fabric, ending in plain outputs instead of the 17 ODDRX2F.

Results
=======

=====================  ============  ==========  ===  ==============================================
Unit                   TRELLIS_COMB  TRELLIS_FF  EBR  Fmax MHz, seeds 1/2 (target 200)
=====================  ============  ==========  ===  ==============================================
``pos_egress_fifo``    731           149         8    core 253.8 / 258.1, tx 282.2 / 287.1
``pos_egress_line``    231           317         0    280.9 / 262.1
``pos_tx_path``        1,203         675         8    core 269.5 / 253.4, tx 219.8 / 215.9
=====================  ============  ==========  ===  ==============================================

The worst ``clk_tx`` path of the whole path on both seeds runs from the line's state through the
decision into the word register, 4 LUTs, on seed 1::

    Info: 1.12 ns logic, 3.43 ns routing
    Info: Max frequency for clock   'clk_tx': 219.80 MHz (PASS at 200.00 MHz)

In the FIFO alone the worst tx path starts at the bank bit of the read pointer and goes through the
read logic on seed 1 (4 LUTs, 1.12 ns logic, 2.43 ns routing), and is the decode of a synchronized
write pointer on seed 2 (5 LUTs, 1.29 ns logic, 2.19 ns routing). In the line alone it is the
decision into the word register (3 LUTs). The crossing paths are single gray pointer bits into the
first synchronizer flip-flop, at most 1.06 ns.

In context
==========

``tb/unit/tb_tx_probe.sv`` places ``pos_clocks``, ``pos_tx_path`` and a core-side word source on the
image's own pins and PLLs, with the project LPF (all of its ports have constraints there)::

    yosys -q -p "read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v rtl/pos_pkg.sv \
        rtl/pos_sync2.sv rtl/pos_reset_sync.sv rtl/pos_tx_start.sv rtl/pos_clocks.sv \
        rtl/pos_egress_fifo.sv rtl/pos_egress_line.sv rtl/pos_scrambler.sv rtl/pos_tx_lanes.sv \
        rtl/pos_tx_path.sv tb/unit/tb_tx_probe.sv; hierarchy -top tb_tx_probe; \
        synth_ecp5 -top tb_tx_probe -nowidelut -json build/tx/probe/probe.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/camelback_pos.lpf --placer static \
        --seed $SEED --timing-allow-fail --json build/tx/probe/probe.json --report build/tx/probe/report-s$SEED.json

============  =====================  =====================  ======
Clock         Seed 1, MHz            Seed 2, MHz            Target
============  =====================  =====================  ======
``clk_tx``    242.6                  256.3                  150
``clk_core``  179.8                  203.4                  90
============  =====================  =====================  ======

The worst ``clk_tx`` path on seed 1 runs from the bank bit of the FIFO's read pointer through the
head multiplexer into the line's look stage (4 LUTs, 1.12 ns logic, 3.01 ns routing), on seed 2 from
a synchronized write pointer into a pointer compare (4 LUTs). The previous version of this record
had 184.4 to 186.3 MHz for ``clk_tx`` from a similar probe that is not in the repository. The
source's words repeat one 32-bit value, so the write side's flag search is smaller than in the image
and the ``clk_core`` figures say little.

Cause and fix
=============

The FIFO's blocks were inferred, and Yosys maps an inferred ECP5 block without its output register.
The clock-to-output of 4.26 ns and one routing hop into the fabric register behind it were the
FIFO's worst path on every seed::

    Info:   clk-to-q  4.26  4.26 Source bank0.0.0.DOB11
    Info:    routing  0.87  5.13 Net ram0[29]
    Info:      setup  0.00  5.13 Source head0_TRELLIS_FF_Q_29.M

The blocks are now PDPW16KD instances with REGMODE "OUTREG", which a single-block probe, not kept,
had measured at 0.72 ns clock-to-output. The fabric head registers went with the change (288
TRELLIS_FF fewer).

The egress line's read went combinationally from its decision into the FIFO's pop logic, which
updated the bank flags, pointers and block addresses in the same cycle. In run 4 that path had 13
steps and 6.94 ns of routing. The read now leaves the line from a register. The FIFO shows the
head and count after the read in the cycle in which it arrives, which costs one LUT per bit of the
head multiplexer, and its pointers move at the end of that cycle. A read bank is addressed at its
next word at once, so the data still arrives in time for the line's next decision, and the
visibility of new words did not change.

With these two changes (commit 58d9b0b) the FIFO reached 233.4 and 242.0 MHz on ``clk_tx`` and the
whole path 212.9 and 215.4 MHz, but the FIFO's bank flag update still took 6 LUTs: each flag
compared the write pointer with two read pointers and chose by the read, 26 inputs that the mapper
chained. Each bank now registers only whether the write pointer equals the read pointer and the
one after it, one 6-bit compare each, and forms its flags from those in one LUT, with the same
number of registers between a write and its visibility.

=============================  ==================================  ==================================
Unit (seeds)                   Before, MHz                         After, MHz
=============================  ==================================  ==================================
FIFO, ``clk_tx`` (1/2/3, 1/2)  194.7 / 194.8 / 192.2               282.2 / 287.1
FIFO, ``clk_core``             261.8 / 264.1 / 266.8               253.8 / 258.1
line                           288.5 / 278.8 / 291.7               280.9 / 262.1
FIFO, line and scrambler,      190.7 / 186.4 / 190.6 (probe        219.8 / 215.9 (``pos_tx_path``
``clk_tx``                     without the lanes)                  with the lane stand-in)
=============================  ==================================  ==================================

The earlier figures are those of this record's previous version, the FIFO from three seeds and the
combined probe from a wrapper that is not in the repository.

What was not checked
====================

* The full-size place and route was not run. The probe above has the egress path alone on the
  die, so whether ``clk_tx`` meets 150 MHz among the core's logic is for the next full-size run.
* The decode of a synchronized write pointer reaches 5 LUT levels in the FIFO alone, above the 4
  aimed at, where a balanced form needs 2. In the full image ABC relaxes every path towards the
  deepest one in the netlist, so the levels of the tx logic may grow there whatever its form.
* The lanes' ODDRX2F and the edge clock domain are not timed by any run here.
* nextpnr lowers each PDPW16KD to a DP16KD with its ``DO`` halves on the opposite ports from
  Yosys's own 36-bit mapping. The simulation model takes ``DO`` bit k as ``DI`` bit k, which no run
  can confirm for the silicon.
* The scrambler was not changed and not run again (503.8 to 507.9 MHz on three seeds before).
