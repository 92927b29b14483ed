=========================================
Out-of-context timing of the egress units
=========================================

Every egress unit meets 200 MHz out of context on seeds 1 and 2. The egress FIFO's figures are from
commit 93dd082, which has 18-bit DP16KD blocks written on the core edge that takes each word. They
were placed with nextpnr's HeAP placer, because the static placer of ``flow/ooc.sh`` did not finish
on that FIFO (see Static placer). ``pos_tx_path`` is from the same commit with the script as it
stands, and the line's figures are from commit 3e7156b.

The egress FIFO had first missed 200 MHz on ``clk_tx`` (192.2 to 194.8 MHz), limited by the
clock-to-output of its inferred block RAM, and the full-size run 4 of ``runs/full_pnr.rst`` had its
worst ``clk_tx`` path from the egress line's decision into the FIFO's read logic.

Runs
====

Each unit was run with the project script on seeds 1 and 2::

    sh flow/ooc.sh pos_egress_fifo 200 build/ooc/fifo_s$SEED $SEED rtl/pos_pkg.sv rtl/pos_sync2.sv \
        rtl/pos_reset_sync.sv rtl/pos_egress_fifo.sv
    sh flow/ooc.sh pos_egress_line 200 build/tx/ooc4/line-s$SEED $SEED rtl/pos_pkg.sv rtl/pos_sync2.sv \
        rtl/pos_egress_line.sv
    sh flow/ooc.sh pos_tx_path 200 build/ooc/path_s$SEED $SEED rtl/pos_pkg.sv rtl/pos_sync2.sv \
        rtl/pos_reset_sync.sv rtl/pos_egress_fifo.sv rtl/pos_egress_line.sv rtl/pos_scrambler.sv \
        tb/unit/tb_tx_lanes_stub.sv rtl/pos_tx_path.sv

The FIFO at commit 93dd082 was then placed from the netlist that the script had written, with its
nextpnr options and ``--placer heap`` in place of ``--placer static``::

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 200 --placer heap \
        --seed $SEED --timing-allow-fail --json $NETLIST --report $OUT/report.json -l $OUT/pnr.log -q

``--freq 200`` applies to both clocks of the FIFO and of the path. nextpnr packs an ODDRX2F only
onto a pin-constrained output ("IOLOGIC functionality ... can only be used with pin-constrained
PIO"), so ``pos_tx_path`` with the real lanes cannot be placed out of context. Its run takes
``tb/unit/tb_tx_lanes_stub.sv`` in place of ``rtl/pos_tx_lanes.sv``: the same nibble register in the
fabric, ending in plain outputs instead of the 17 ODDRX2F.

Results
=======

=====================  ============  ==========  ===  ==============================  =======
Unit                   TRELLIS_COMB  TRELLIS_FF  EBR  Fmax MHz, seeds 1/2             Placer
=====================  ============  ==========  ===  ==============================  =======
``pos_egress_fifo``    735           149         16   core 217.5 / 218.2,             HeAP
                                                      tx 216.5 / 259.1
``pos_egress_line``    231           317         0    280.9 / 262.1                   static
``pos_tx_path``        1,204         675         16   core 241.6 / 235.9,             static
                                                      tx 227.0 / 218.5
=====================  ============  ==========  ===  ==============================  =======

The target is 200 MHz on every clock. The probe below is from the FIFO with PDPW16KD blocks and
was not run again.

In the FIFO alone the worst core path on both seeds runs from the ``stopped`` and ``level``
registers through the write enable of bank 0 and the increment of its pointer (a three-cell carry
chain) into the gray pointer register, which now takes the gray code of the incremented pointer in
the same cycle. On seed 1::

    Info: 1.51 ns logic, 3.08 ns routing
    Info: Max frequency for clock 'clk_core': 217.49 MHz (PASS at 200.00 MHz)

The flag search is not the worst core path out of context, where ABC maps it against the FIFO's own
critical path. The worst tx path is, on seed 1, the registered read into the read address of a
block of bank 0 (2 LUTs, 0.93 ns logic, 3.69 ns routing) and, on seed 2, the decode of a
synchronized write pointer into a bank flag register (4 LUTs, 1.12 ns logic, 2.74 ns routing). In
``pos_tx_path`` the core path is the same as in the FIFO alone. Its worst tx path is, on seed 1,
the FIFO's registered read of bank 1 through ``rd_valid`` into a register of the line (4 LUTs,
1.12 ns logic, 3.29 ns routing) and, on seed 2, the line's state through the word multiplexer into
the lanes' nibble register (4 LUTs, 1.12 ns logic, 3.46 ns routing). In the line alone it is the
decision into the word register (3 LUTs). The crossing paths are single gray pointer bits into the
first synchronizer flip-flop, at most 1.16 ns.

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

The blocks then became PDPW16KD instances with REGMODE "OUTREG", which a single-block probe, not
kept, had measured at 0.72 ns clock-to-output. The fabric head registers went with the change (288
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

Block ports
===========

nextpnr builds a PDPW16KD from a DP16KD whose read data bits 0 to 17 come from port B, while
Yosys's own 36-bit mapping of an inferred block reads the low half from port A. One of the two half
orders must be wrong in silicon, and no run here could tell which. The blocks are now DP16KD with
both ports 18 bits wide, written on port A and read on port B with REGMODE_B "OUTREG", as Yosys maps
an inferred block of up to 18 bits, so the bit order needs no assumption. Each bank takes eight
blocks instead of four, 16 in all, and ``make synth`` reports 116 DP16KD (96 buffer, 4 link FIFO, 16
egress FIFO) and no PDPW16KD.

Write stage, added and removed
==============================

At commit 1995e98 the write-side search for a word's first 0x7E was 14 LUT levels deep in the full
netlist (``tools/netlist_depth.py`` after ``make synth``), 0.1 level short of the scheduler, the
deepest unit then. Commit c2c935f split the search around a write stage that registered the bank
word and a prefix per group of four octets, which took the FIFO to 6 levels and delayed every word
by one core cycle. After the scheduler was pipelined, the full-size place and route recorded in
``runs/full_pnr.rst`` was not limited on ``clk_core`` by the FIFO's write side, and commit 93dd082
removed the stage. Words are again written, and the gray pointers count them, on the core edge that
takes them, with the one-step search ``flag_seen()``. After ``make synth`` at commit 93dd082 the
search is the deepest ``clk_core`` endpoint of the image, 10 levels, where the next units (CRC
slots, stuffer, writer) reach 8 and the scheduler 7.2::

    clock clk_core: 28217 endpoints, deepest 10.0 levels
      tx_path.fifo                                 10.0     24     14      2
      path to tx_path.fifo.bank_blocks[0].ram[7].ebr.DIA17, 10.0 levels:
        core.fifo_wr_data1[31] <- core.stuffer.packer.fifo_wr_data1_TRELLIS_FF_Q_113

==================================================  ====================  ====================
Figure                                              c2c935f, write stage  93dd082, no stage
==================================================  ====================  ====================
deepest ``clk_core`` endpoint of the FIFO, image    6.0 levels            10.0 levels
FIFO alone, TRELLIS_COMB / TRELLIS_FF               711 / 451             735 / 149
FIFO alone, HeAP, ``clk_core``, seeds 1/2           217.2 / 221.1 MHz     217.5 / 218.2 MHz
FIFO alone, HeAP, ``clk_tx``, seeds 1/2             237.9 / 239.4 MHz     216.5 / 259.1 MHz
FIFO alone, static placer, seeds 1/2                core 210.0 / 206.9,   did not finish
                                                    tx 253.9 / 279.3 MHz
``pos_tx_path`` synthesis, LUT4 / TRELLIS_FF        1,069 / 961           1,089 / 659
``tb_tx_path`` latency, seeds 1, 2 and 77           98.5 ns               85.1 ns
``decoder_loss``                                    expected failure      passes
==================================================  ====================  ====================

The c2c935f HeAP figures were placed here from a synthesis of that commit's FIFO with the same
command, and its static placer run on seed 1 was repeated and gave 210.0 and 253.9 MHz again. Out of
context the core clock keeps the same margin either way. The latency returns to its figure before
the stage, inside the specification's 115 ns for the egress FIFO, start rule, scrambler and lanes.

With the stage the top-level scenario ``decoder_loss`` underran its first frame after 32 of 36
octets, because the line started the frame with two words visible and the third was not visible in
time. Commit 93dd082 removes the scenario's expected-failure mark and adds
``decoder_loss_core_ppm``, the same traffic with the core oscillator at -10 ppm. Both pass at
that commit::

    POS_TB_JOBS=1 POS_TB_PARALLEL=1 python3 -m pytest -q -p no:cacheprovider -rxX tests/test_top.py \
        -k decoder_loss
    top decoder_loss: PASS frames 29/29 whole, 0 aborted, 0 dropped, underruns 0, 343 us in 9 s
    top decoder_loss_core_ppm: PASS frames 29/29 whole, 0 aborted, 0 dropped, underruns 0, 343 us in 9 s
    2 passed, 49 deselected in 111.14s (0:01:51)

Static placer
=============

On the FIFO of commit 93dd082 the static placer of ``flow/ooc.sh`` did not leave its analytic
loop on seeds 1 and 2. Seed 1 was stopped by a 20-minute time limit (``timeout 1200``) after 43,773
iterations, and seed 2 by hand after 3 minutes. The logic overlap settled at 21 to 23 % within
about 1,000 iterations and stayed there while the density penalty grew, and the placer moves on to
legalisation only below 10 %. The last lines of seed 1::

    Info: iter=43773 steplen=1.849271 a=21889.490234 penalty=[43417.62, 43417.62, 43417.62, 43417.62]
    Info: overlap: COMB=21.6%, FF=0.0%, RAM=0.0%, MUL=0.0%

Seed 3 of the same netlist finished after 559 iterations in 22 seconds, at 256.7 MHz on
``clk_core`` and 272.0 MHz on ``clk_tx``, with the same worst core path from ``stopped`` into a
gray pointer register. The same script placed ``pos_tx_path`` of commit 93dd082 on seeds 1 and 2 in
about 23 seconds each, and the FIFO of commit c2c935f on seed 1 in 20 seconds. The script has no
time limit, so a seed that meets this case holds its run until it is stopped by hand.

Training words
==============

Commit 3832f18 gave the egress training new words, with 0x7D and 0x3A halves in place of 0x2B and
0x35. Each octet of the word multiplexer still takes one of two constants by ``marker``. The line
and ``pos_tx_path`` (with the lane stand-in) were run again with the commands above on seeds 1 and
2, and their parent commit 3e7c326 with the same commands for comparison. ``make depth`` was run on
both commits as well.

========================================  ===========================  ===========================
Figure                                    3e7c326                      3832f18
========================================  ===========================  ===========================
line, LUT4 / TRELLIS_FF, synthesis        215 / 317                    199 / 317
line, TRELLIS_COMB placed                 231                          215
line, Fmax, seeds 1/2                     280.9 / 262.1 MHz            291.8 / 269.3 MHz
``pos_tx_path``, ``clk_tx``, seeds 1/2    227.0 / 218.5 MHz            231.6 / 209.2 MHz
``pos_tx_path``, ``clk_core``, seeds 1/2  241.6 / 235.9 MHz            231.0 / 226.7 MHz
image, deepest ``clk_tx`` endpoint        5.0 levels (line)            6.0 levels (line, one)
========================================  ===========================  ===========================

In the line alone the worst path of both commits on seed 1 runs from the flush request through the
decision into the word register, 3 LUTs, with 0.94 ns of logic and 2.49 ns of routing after the
change against 2.62 ns before. The worst ``clk_tx`` path of ``pos_tx_path`` on seed 2 is the one
described above for that seed, the line's state through the word multiplexer into the nibble
register, still 4 LUTs, now with 3.66 ns of routing. The core side of the path did not change and
moved by as much as the tx side, which puts both within the spread of placement.

In the synthesized image the new deepest ``clk_tx`` endpoint is a look-stage register of the line,
reached from the read register through the FIFO's pop and the head count, logic that this commit
does not touch. In the parent commit the line's deepest endpoint was also a look-stage register, at
5 levels. ABC maps the whole netlist anew on any change, and the register names it derives do not
tell whether the two are the same register. The full-size place and route was not run again, so
the image's ``clk_tx`` figure of 211.8 MHz or more comes from run 8 and the earlier RTL.


What was not checked
====================

* The full-size place and route was not run for this record. Whether the write side's 10 levels
  and ``clk_tx`` meet their clocks among the core's logic rests on ``runs/full_pnr.rst``.
* The FIFO's figures of commit 93dd082 come from the HeAP placer. The project script finished on
  that FIFO only on seed 3, and its static placer was not investigated further.
* The in-context probe was not run again with the DP16KD blocks.
* The decode of a synchronized write pointer reached 5 LUT levels in the FIFO alone at commit
  c2c935f and 4 on seed 2 here, where a balanced form needs 2. In the full image ABC relaxes every
  path towards the deepest one in the netlist, so the levels of the tx logic may grow there
  whatever its form.
* The lanes' ODDRX2F and the edge clock domain are not timed by any run here.
* The FIFO's 18-bit blocks follow Yosys's own map for the address and byte enable pins of the
  18-bit mode, which no run here can confirm for the silicon either, but the same map places every
  inferred block of 18 bits or less in the image.
* ``tools/netlist_depth.py`` charges a DP16KD read as 3.5 levels unless every REGMODE parameter is
  "OUTREG", so it reports the FIFO's read paths 3 levels deeper than they are (6.5 instead of 3.5)
  because REGMODE_A, the unused read port, is "NOREG".
* The scrambler was not changed and not run again (503.8 to 507.9 MHz on three seeds before).

Synchronized tx side stop
=========================

Commit 05b59ae stops the egress FIFO's tx side on a core reset through ``tx_side_reset``, a
``pos_sync2`` of ``clk_tx``, in place of a reset synchronizer that a core reset set at once.
``pos_tx_path`` was run again with the commands above, and on its parent commit 1fdd184 for
comparison.

==========  ============  ==========  ===================  ===================
Commit      TRELLIS_COMB  TRELLIS_FF  clk_core, seeds 1/2  clk_tx, seeds 1/2
==========  ============  ==========  ===================  ===================
1fdd184     1,192         678         241.7 / 247.4        202.7 / 184.2
05b59ae     1,192         678         236.6 / 251.3        178.1 / 202.7
==========  ============  ==========  ===================  ===================

One seed misses the 200 MHz target on both commits. The worst tx path of 05b59ae at seed 1 runs
from a register at an input of ``pop`` (the line's read request or the tx side's stop) through the
head bank select into ``look_escape`` of the line, 5.62 ns with 4.32 ns of routing, across 22 columns. The full design meets ``clk_tx`` at 181.8
to 212.9 MHz against 150 (runs/reset_crossing_closure.rst). The FIFO alone was not run again,
because the project script's static placer does not finish on it.
