===========
Egress path
===========

The egress path takes the packed words that the stuffer writes in the core domain and sends them
on the 16 egress lanes with the forwarded clock. It is built from four modules, which
``pos_tx_path`` connects:

* ``pos_egress_fifo`` is the asynchronous egress FIFO, 64 words of 129 bits in two banks of eight
  DP16KD blocks.
* ``pos_egress_line`` chooses each line word: training, flags, a FIFO word, an abort or a word
  whose dropped octets are replaced by flags.
* ``pos_scrambler`` applies the x^43+1 scrambler to a whole word at once.
* ``pos_tx_lanes`` splits each word into nibbles for the 16 ODDRX2F of the lanes and drives the
  ODDRX2F of the forwarded clock.

Everything after the FIFO's write side runs on ``tx_clk``, and the ODDRX2F also take ``tx_eclk``.
The clock primitives (PLL, ECLKBRIDGECS, ECLKSYNCB and CLKDIVF) are in ``pos_clocks`` at the top
level. One ECLKSYNCB behind the bridge drives the edge clocks of bank 3 (lanes) and bank 2
(forwarded clock), so a single ``clk_tx_eclk`` serves all 17 ODDRX2F.


Ports
=====

``pos_tx_path``
---------------

===================  ===  =====  ==================================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==================================================================
``clk_core``         in   1      core clock
``rst_core``         in   1      core domain reset
``wr_count``         in   2      words written this cycle, 0 to 2 (3 counts as 2)
``wr_data0``         in   129    open mark (bit 128) and word, the earlier of two
``wr_data1``         in   129    open mark and word, the later of two
``level``            out  7      words in the FIFO as the core side sees it, 0 while stopped
``rd_ptr_core``      out  7      tx read pointer in words, modulo 128, in the core domain
``stopped``          out  1      the core side takes no write, see Reset
``core_resume``      in   1      the scheduler has drained its pipeline, the core side may run
``clk_tx``           in   1      CLKDIVF output, 150 MHz
``clk_tx_eclk``      in   1      edge clock, 300 MHz, the same net for bank 2 and bank 3
``rst_tx``           in   1      tx domain reset
``gear_rst``         in   1      RST of every ODDRX2F, the same net as the CLKDIVF RST
``settings_toggle``  in   1      register domain bundle toggle
``scramble``         in   1      scrambler enable, part of the bundle
``retrain_toggle``   in   1      each change requests a training sequence
``training``         out  1      the word on the output of the egress line is a training word
``frame_open``       out  1      that word leaves a frame open
``ev_underrun``      out  1      one-cycle pulse per frame ended by an underrun abort
``ev_training``      out  1      one-cycle pulse per training sequence started
``tx_data``          out  16     egress lane k carries octet k
``tx_clk_out``       out  1      forwarded 300 MHz clock
===================  ===  =====  ==================================================================

The scheduler counts credit from ``rd_ptr_core``: every step of it is one word read by the line,
16 octets. The pointer moves by gray steps, so a core cycle can see it advance by more than one.
The core reset clears it. After a tx reset it follows the tx pointer to zero through its
synchronizer, and the scheduler clears its own copy and its credit before the core side resumes.

FIFO read side
--------------

================  ===  =====  ===================================================================
Port              Dir  Width  Meaning
================  ===  =====  ===================================================================
``rd_valid``      out  1      the head word is shown on ``rd_data``
``rd_data``       out  129    open mark and head word
``rd_flag_seen``  out  15     bit k: one of octets 0 to k of the head word is 0x7E
``rd_en``         in   1      from a register: take the head shown in the cycle before, which
                              must have had ``rd_valid``
``rd_count``      out  2      words visible from the head, 3 meaning three or more
``flushed``       out  1      one-cycle pulse when a core reset has emptied the FIFO
================  ===  =====  ===================================================================

The outputs of a cycle in which ``rd_en`` is high already show the head and the count after that
read, and the read pointer moves at the end of that cycle.


Egress FIFO
===========

Bank 0 holds the even word addresses and bank 1 the odd ones, 32 words each. A write of two words
puts one in each bank, the earlier word in the bank of the write pointer. Each bank is eight
DP16KD blocks of 18 bits, written on port A with ``clk_core`` and read on port B with ``clk_tx``,
port B with REGMODE "OUTREG". Yosys infers blocks only without their output register, and the
inferred block's 4.26 ns clock-to-output with one routing hop missed 200 MHz on its own. With the
register nextpnr gives 0.72 ns (the single-block probe in ``runs/ooc_tx.rst``), and the 288
fabric registers that used to follow the blocks are gone.

The two ports are 18 bits wide, the widest mode in which both ports of a DP16KD have the same
width. The earlier instances were PDPW16KD blocks with a 36-bit read port, which nextpnr builds
from the two 18-bit halves of a DP16KD in an order opposite to that of Yosys's own 36-bit mapping,
and no run here could tell which order the silicon has. With equal widths the question does not
arise. The ports follow Yosys's own mapping of an inferred 18-bit block: AD[13:4] is the word
address (bank address on AD[8:4], the rest tied low), ADA1 and ADA0 are the byte enables of the
write and are tied high, and ADB1 and ADB0 are tied low. The model in ``sim/ecp5/ebr.v`` serves
simulation. ``read_slang`` is given the ECP5 black boxes from ``cells_bb.v``, which leaves out
DP16KD, so ``pos_egress_fifo.sv`` declares an empty DP16KD for synthesis only, under
``SYNTHESIS``, and ``synth_ecp5`` replaces it by its own cell.

Each bank word is 144 bits: the 129 bits of the FIFO word and, in the spare width of the blocks,
the 15 bits of ``rd_flag_seen``, formed from the word on the write side. The egress line needs
the position of a word's first 0x7E in the one cycle between a read and its next decision. A search
there, a 16-way prefix behind the head multiplexer, is mapped by Yosys as a chain of LUTs whose
length follows the slowest logic elsewhere in the same netlist. On the write side it runs at the
core clock and off the line's path.

The write-side search is one step, a running OR of the 0x7E compares of octets 0 to 14 of each
incoming word, and the bank multiplexer takes the flags with their word. A word is written to its
block, with its flags, on the core edge on which the FIFO takes it from the packer, and the bank's
gray pointer counts it on that same edge, so the tx side never sees a pointer before its word is
written. ABC maps the running OR as a chain as long as the netlist's critical path allows. After
``make synth`` at commit 93dd082, ``tools/netlist_depth.py`` gives 10 LUT levels from the packer's
word register to the last flag bit (``DIA17`` of the eighth block of each bank), the deepest
``clk_core`` endpoint of the image, where the next units reach 8. The full-size place and route of
that commit, recorded in ``runs/full_pnr.rst``, is not limited on ``clk_core`` by this path.

A two-word step changes two bits of a gray pointer, and a synchronizer that catches one of them
can see a pointer beyond the words written. The FIFO therefore crosses one 6-bit gray pointer per
bank. Each moves by at most one a cycle, and the tx side rebuilds the word count from the pair,
which is never more than the words written. The tx read pointer moves by one and crosses as a
single 7-bit gray pointer.

Read side
---------

The read request comes from a register in the egress line, so the route between the two units
carries no logic of the line's decision. It takes the head that the FIFO showed in the cycle
before, and in the cycle in which it arrives the FIFO shows what follows the read:

* The head bank is the bank of the read pointer, flipped when ``rd_en`` is high. Its block output
  is ``rd_data`` and ``rd_flag_seen``, through one LUT per bit.
* Each bank registers whether its decoded write pointer equals its read pointer and the pointer
  after it, already for the pointers that follow the read of the cycle before. Each register is
  one 6-bit compare behind a two-way choice by the read. The flags for at least one and at least
  two words in the bank follow from them in one LUT. The head bank holds words 0, 2 and 4 from the
  head on and the other bank words 1, 3 and 5. A bank read in this cycle has lost its first word,
  so its flag for two words stands for one. This gives ``rd_count`` up to three.
* A bank read in this cycle is addressed at its next word at once, so its block shows that word
  two cycles later. After reads in two cycles in a row, the head is in the bank read the cycle
  before and ``rd_valid`` drops for one cycle. The egress line reads at most every second cycle and
  never meets this.

``rd_en`` is not checked against ``rd_valid`` inside the FIFO, because it selects the head word in
the same cycle and a check would add a LUT level to that path. The egress line takes a head only
from the registered look at ``rd_valid``, and ``tb_tx_line`` fails on any read without it.

A write reaches the tx side in four ``tx_clk`` edges after the core edge that writes it: the
synchronizer (two), the decode register and the pointer compares. The block read behind a newly
visible head is made on the third of these edges, two edges after the pointer was first sampled,
so it never races the write. The model returns unknown bits for a read less than 1 ns before or
after a write of the same word.

Reset
-----

The FIFO is reset as a whole, as the specification requires. The core side's stop is a
``pos_reset_sync`` of ``rst_core`` or ``rst_tx``, so a tx reset stops it at once. The tx side's
stop, ``tx_side_reset``, is a ``pos_sync2`` of ``clk_tx`` set by ``rst_tx`` that takes ``rst_core``
at its input, so the egress line sees every change of ``rd_valid``, ``rd_count`` and ``rd_data`` on
its clock. The write pointers reach the tx side through two flip-flops and a decode register, so a
pointer that jumped to zero reaches the compares no earlier than the stop. Each side leaves reset
two of its own cycles after both are released, and the side that leaves first moves its pointer
by gray steps from zero while the other is still in reset.

After its reset ends the core side stays stopped until ``core_resume`` is high, so the scheduler
can drain its pipeline first. ``core_stopped`` rises with the reset, at once, and falls on the first
``clk_core`` edge after the release with ``core_resume`` high. The ``stopped`` output is
``core_stopped`` through ``stop_sync``, two ``clk_core`` flip-flops cleared by the core reset only.
While the core side is stopped, writes are dropped and ``level`` reads zero.

``flushed`` is the rising edge of ``rst_core`` seen through two ``clk_tx`` flip-flops
(``flush_sync``), so it comes within a cycle of the tx side's stop. It also pulses after a tx reset that
ends while the core is still in reset, which the egress line ignores because it is training.


Egress line
===========

The line sends one word every two cycles. In the cycle before a decision the FIFO's outputs are
registered together with the conditions under which the head will be taken, because the state is
settled then. The decision cycle only has to combine those with the pending flush and retrain
requests and drive the word multiplexer. The read leaves the line from a register at the end of the
decision cycle. In the next cycle the FIFO shows the head that follows the read, which the line
registers for the next decision.

The flag positions of a dropped word come from the FIFO. Octet k is kept when a flag comes before
it (the flag itself goes out as a flag either way), and a word holds a flag when one of octets 0
to 14 is a flag or its open mark is clear, because a clear open mark means that octet 15 is a
flag.

=============  ==========================================================================
State          Word sent and next state
=============  ==========================================================================
train          training word of the counter's phase, unscrambled. After 1,024 of them:
               flag word
flag word      16 flags, scrambled when enabled. Next: drop if training cut a frame,
               else idle
idle           the head word if two words are visible or its open mark is clear, else
               flags. A head whose open mark is set leads to open
open           the head word. Without one: the abort word, an underrun event, then drop
drop           the head word with every octet before its first 0x7E sent as 0x7E, taken
               when it has no 0x7E, has two words visible or its open mark is clear; else
               flags. A word with a 0x7E leads to open or idle by its open mark
=============  ==========================================================================

The abort word is 0x7D followed by 15 flags, or 16 flags when the last octet sent was 0x7D. A
retrain request takes effect at the next decision from any state, sends exactly 1,024 training
words and then the flag word. A request during training restarts the count without a second
``ev_training``. A frame cut by training is dropped up to its closing flag after the flag word.

The word counter that sets the training phase counts every word sent since the tx reset, so the
first word after reset is the marker word. The two training words are constants of ``pos_pkg``
(``LINE_MARKER``, ``LINE_FILLER``), and each octet of the word multiplexer takes one of them by
``marker``, which adds no logic level to its path.

A flush ends an open frame with the abort word and counts an underrun, as the specification
requires, and then goes to idle rather than drop. The core side restarts with a new frame at a
word boundary, so dropping up to the next 0x7E would discard that frame. Because ``flushed``
arrives after ``rd_valid`` has dropped, an open frame usually meets the empty FIFO first and
underruns, and the flush then only moves drop to idle. Either way the frame gets one abort and one
count.

The register settings cross as the specification lists them. ``scramble`` is taken when
``settings_toggle`` changes and applies from the next decision. The toggles are ignored for three
cycles after reset, until the synchronizers show the real levels, so a toggle left at 1 during a
reset is not taken as a request. After reset the scrambler is enabled until the register domain
sends the bundle again.

``training`` and ``frame_open`` are registered with the word, so they describe the word on the
egress line's output.


Scrambler
=========

Line bit j of a word, octet 0 first and most significant bit first, is vector bit ``j ^ 7``. The
state is the last 43 bits sent, which is the tail of the scrambler's own output register, so no
separate state register is kept. Each output bit is the XOR of at most three data bits and one bit
of the previous word, one LUT level. Training words and words sent with scrambling disabled pass
unchanged and still become the state. The output register resets to zero, which is the zero state
the specification requires, and the lanes send that zero word during reset.


Lanes
=====

The ODDRX2F model in ``sim/ecp5/gearing.v`` sends D0, D1, D2, D3 in that order, with D0 during
the high phase of ECLK after the load. Each octet therefore leaves as its high nibble, bit 7 on
D0, in the first ``tx_clk`` cycle of its word and its low nibble in the second. The nibble
register is in the fabric in front of the ODDRX2F's own SCLK register.

The forwarded clock is an ODDRX2F with D0 to D3 at 1, 0, 1, 0. It is high while ECLK is high and
low while it is low, so its edges fall on every bit boundary of the lanes and the framer samples a
quarter period after each edge.

All 17 ODDRX2F take ``gear_rst``, which must be the RST of the CLKDIVF that makes ``clk_tx``
(``tx_gearing_reset`` of ``pos_clocks``). The specification's start sequence raises and releases
it while the edge clock is stopped, so the gearboxes and the divider start on the same edge clock
cycle.


Latency
=======

========================================  ============  =========================================
Step                                      tx cycles     Register
========================================  ============  =========================================
write pointer synchronizer                2             ``wr_ptr_sync``
decode and pointer compares               2             ``wr_bank*_tx``, ``at_read``/``at_next``
look stage                                1             ``look_*``
wait for the decision cycle               0 or 1
decision                                  1             ``word``
scrambler                                 1             ``out_word``
nibble register                           1             ``nibble``
ODDRX2F to the first bit                  about 1.5     ODDRX2F internal registers
========================================  ============  =========================================

In ``tb_tx_path`` a two-word frame written one word per core cycle on an idle line leaves its
first bit 85.1 ns (commit 93dd082, Verilator, seeds 1, 2 and 77) after the core edge that writes
its first word. The second word is needed by the start rule and is written 11.1 ns after the
first. The specification's budget for the egress FIFO, start rule, scrambler and lanes is 115 ns.


Resources and timing
====================

Yosys (``synth_ecp5 -nowidelut``) on the whole ``pos_tx_path`` gives 1,089 LUT4, 29 CCU2C,
659 TRELLIS_FF, 16 DP16KD and 17 ODDRX2F at commit 93dd082. The customer's estimate for the
egress lanes and elastic FIFO is 4,000 LUTs and 4 block RAMs. The specification raised the FIFO to
8 blocks for its two banks, and the 18-bit ports of the blocks take 16.

=====================  ============  ==========  ===  ==========================================
Unit                   TRELLIS_COMB  TRELLIS_FF  EBR  Fmax MHz out of context, seeds 1/2
=====================  ============  ==========  ===  ==========================================
``pos_egress_fifo``    735           149         16   core 217.5 / 218.2, tx 216.5 / 259.1
``pos_egress_line``    215           317         0    291.8 / 269.3
``pos_tx_path``        1,204         675         16   core 241.6 / 235.9, tx 227.0 / 218.5
=====================  ============  ==========  ===  ==========================================

The FIFO and ``pos_tx_path`` rows are from commit 93dd082. The FIFO was placed with nextpnr's HeAP
placer, because the static placer of the project's out-of-context script did not finish on it on
seeds 1 and 2. The line's row is from commit 3832f18 (``runs/ooc_tx.rst``, Training words). The
``pos_tx_path`` run replaces the lanes by a stand-in with the same fabric register, because nextpnr
packs an ODDRX2F only onto a constrained pin. The scrambler was not changed and keeps its earlier
figures, 171 TRELLIS_COMB, 129 TRELLIS_FF and 503.8 to 507.9 MHz. With ``pos_clocks``, the real pins
and a core-side word source (``tb/unit/tb_tx_probe.sv``), ``clk_tx`` reaches 242.6 and 256.3 MHz on
seeds 1 and 2 against its 150 MHz. That probe had the FIFO of PDPW16KD blocks and was not run again.
``runs/ooc_tx.rst`` gives the commands and the paths.

Cells of the tx domain
----------------------

The tx domain holds the FIFO's read side, the egress line, the scrambler and the lanes. The totals
are from one synthesis of ``pos_tx_path`` at commit 93dd082, with each LUT counted in the domain of
the registers and block ports that it feeds (one LUT feeds both and is counted in tx, and the LUTs
of the core-side outputs are counted in core). The line, the scrambler and the lanes are from their
own synthesis, and the FIFO's read side is the rest of the domain.

=====================================  ======  ======  =====  ===============================
Unit                                   LUT4    CCU2C   FF     Other
=====================================  ======  ======  =====  ===============================
egress FIFO, read side                 209     10      96     port B of 16 DP16KD
egress line                            215     5       317
scrambler                              170     0       129
lanes                                  64      0       64     17 ODDRX2F
tx domain in all                       658     15      606
egress FIFO, write side (core)         431     14      53     port A of 16 DP16KD
=====================================  ======  ======  =====  ===============================

Most of the FIFO's read side is the head multiplexer (144 LUTs). Most of the line's registers are
the look stage and the word register, 128 bits each, and the scrambler's are its output word. The
write side's registers are its pointers and the synchronizers of the read pointer and the reset.
Its LUTs are nearly all the bank multiplexers and the flag search, 404 of them feeding only the
blocks' data inputs.


Verification
============

Three self-checking testbenches in ``tb/unit`` are built and run by ``tests/test_unit_tx.py``.

``tb_tx_fifo`` drives the FIFO with two drifting, unrelated clocks and random writes of 0, 1 or 2
words. Its reader takes a valid head on the falling edge and raises ``rd_en`` from the next rising
edge, as the line does from its register, at random rates up to a read in every cycle. Every word
carries its sequence number, an epoch that changes at every reset and a check pattern, one word in
three with a 0x7E in it and one in seven with another. The check pattern takes the low octets of a
word whose open mark is clear and the high octets of one whose mark is set, so its flags fall at
every octet position. The reader checks that no word is damaged, replayed
or reordered, that its flag positions match its octets, that each epoch starts
with its first word written, and that the final epoch arrives whole. It checks the credit
contract at every core cycle (``level`` equals words written minus words credited, and credit never
runs ahead of reads), exact counts 0 to 3 with an idle reader, each side reset alone in mid-traffic
(one short and three longer resets each), both resets overlapping, a write and a read in the first
cycle after each reset, ``stopped`` within five core cycles of a tx reset and never released
before ``core_resume``, and one ``flushed`` pulse per core reset and none per tx reset.

``tb_tx_line`` runs the egress line and the scrambler against a FIFO model that follows the
registered read, and fails on a read whose head was not valid in the cycle before. It checks the
training length and phase and the flag word after it, with frames queued during training; every
frame on the line against the frames queued; the start rule with one open word and with one closed
word; underruns after a word ending in 0x7D (the next word must be 16 flags) and after another octet
(0x7D 0x7E and flags); the drop up to the next flag with the following frame in the same word; a
flush inside a frame; scrambling switched off and on; a retrain inside a frame; and random
starvation, with one underrun event per aborted frame. Every output word is compared bit by bit with
a scrambler written bit-serially in the testbench, and every scrambled word is descrambled
bit-serially and compared with the plain word.

``tb_tx_path`` runs the whole path with the ECLKSYNCB, CLKDIVF and ODDRX2F models, the gearing
start sequence and a framer that samples the pins a quarter bit after each forwarded clock edge.
It finds the marker word, checks 1,024 training words at the pins, descrambles every later bit and
decodes every frame, checks the forwarded clock period and that the data moves only on its edges,
and measures the latency above. The Icarus run of each testbench also fails on any unknown control
output after reset.

``tb_tx_start`` runs the gearing start sequencer alone. It locks at power-up, then loses the lock
at random points of the sequence for one cycle or up to 40, with a second one-cycle loss after a
quarter of them, and applies the tx soft reset and a register domain reset in mid-sequence. Every
level of STOP and the divider reset must last at least 16 ``reg_clk`` cycles, except the drop that
a lost lock causes, from which the next change is counted. The divider reset must never be high
without STOP, and the tx reset request must be released only a full step after STOP falls. A
divider reset cut to 3 cycles and a step timer kept through a lost lock must both fail on the step
length.

The test file also plants faults in copies of the RTL and in the testbenches' own checks and
requires each to be caught, lints every unit with ``-Wall`` and checks that Yosys keeps the FIFO's
16 DP16KD, each 18 bits wide on both ports with the port B output register and no write on port
B, and infers no other block or distributed RAM. Among the planted faults are a head bank that
ignores the read of the cycle, a bank read addressed at its next word a cycle late, a valid head
after two reads in a row, a two-word flag taken from one compare, flags that are not a prefix, a
second flag that cancels the first, the low byte enable tied off, two read address bits swapped
and bank 1 written with the later word whatever the write pointer (``write_banks_swapped``), each
caught by ``tb_tx_fifo``, and a line that reads without a valid head, marker and filler words swapped, and training words
made of the ingress link's 0x2B and 0x35, caught by ``tb_tx_line``.
