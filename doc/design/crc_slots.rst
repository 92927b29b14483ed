=========
CRC slots
=========

``pos_crc_slots`` computes the FCS-32 of every frame that the scheduler issues. It keeps one
32-bit state for each of the three slot numbers and passes each core word through unchanged,
``LATENCY`` = 5 cycles later, together with the FCS of the frames that end in that word. The
pipeline never stalls and takes one word every cycle.

State and loop
==============

Let A be the map that one zero octet applies to the reflected CRC register (eight shifts with the
polynomial 0xEDB88320). A is invertible because the top bit of the polynomial is set. Octet k of a
word (k = 0 first) has 15 - k octets after it in the word, so its contribution at the end of the
word is ``A^(16-k) x_k``, with the octet ``x_k`` placed in bits 7 to 0 of the register.

The state S of a slot is the register of its open frame as if the frame were followed by zero
octets up to the end of the last word that carried its octets. If the frame's last octet so far
sits at position e, ``S = A^(15-e) R``, where R is the real register.

Each cycle the slot's contribution ``D = sum of A^(16-k) x_k`` is formed over the octets that have
``valid`` set and the slot's number in a word with ``in_valid`` high. Every other octet counts as
zero. The loop then takes one of three steps.

=======  ==============================================  =====================================
Step     Condition                                       Next state
=======  ==============================================  =====================================
start    the slot has a ``start`` octet at position s    ``C_s xor D``
carry    octet 0 is the slot's and there is no start     ``A^16 S xor D``
keep     otherwise                                       ``S xor D``
=======  ==============================================  =====================================

``C_s = A^(16-s) 0xFFFFFFFF`` is the initial value carried to the end of the word. It is added to
D in the stage before the loop, so the loop holds only the product ``A^16 S``, a three-way select
and one XOR.

The keep step serves two cases. A word without the slot's octets has D = 0 and leaves S as it
is. A frame that continues at position a > 0, after a word that the scheduler split, left its
state padded with 16 - a zero octets, which are exactly the positions 0 to a - 1 that the new
word does not carry for it, so no shift is due.

A frame whose ``last`` octet is at position e is finished outside the loop. Its register is
``R = A^-(15-e) S`` and its FCS is the ones' complement of R, octet j in bits ``8j+7:8j``. The
15 - e octets are taken back in two stages, first 0 to 3 octets and then 0, 4, 8 or 12 octets. Each
stage forms the four candidate products and selects one.

Every matrix (``A^16``, the 128 data columns, the 16 start values and the inverse powers for 1, 2,
3, 4, 8 and 12 octets) is built at elaboration by functions that run the bitwise register over
unit vectors. The source holds no table.

Conditions on the input
=======================

The keep step relies on the scheduler never moving an octet. Consecutive octets of one frame must
lie at consecutive positions modulo 16, so an octet with ``valid`` clear or another slot's octet
may lie between frames and after a frame's run in a split word, but never inside the run of one
frame. A word must hold at most one frame of each slot (so at most three frames) and at most two
``last`` octets with ``valid`` set. A third end gets no FCS. Words with ``in_valid`` low and
octets with ``valid`` clear are ignored whatever their other fields hold.

Ends
====

The ends of a word are its octets with ``valid`` and ``last`` set, counted by octet index. The
outputs follow the specification's hand-over to the classifier, the first and the second end that
is not an abort.

==========================  =====================  ======================
Ends in the word            ``out_fcs_first``      ``out_fcs_second``
==========================  =====================  ======================
none                        don't care             don't care
one good end                its FCS                don't care
two good ends               FCS of the first       FCS of the second
first aborted, second good  FCS of the second      FCS of the second
first good, second aborted  FCS of the first       don't care
aborted ends only           don't care             don't care
==========================  =====================  ======================

An aborted end closes the frame in its slot like any other end, and its slot's next frame starts
from its own start octet. The scheduler's abort word has ``start`` and ``last`` on octet 0 in the
open frame's slot. The slot takes it as a one-octet frame that is aborted, which only restarts the
state of a frame that has no FCS.

Ports
=====

All ports are synchronous to ``clk`` (the core clock).

==================  =====  =====  ===============================================================
Port                Dir    Width  Meaning
==================  =====  =====  ===============================================================
``clk``             in     1      core clock
``rst``             in     1      reset, asynchronous assert, synchronous release
``in_valid``        in     1      a core word is present
``in_word``         in     224    ``pos_pkg::core_word_t``
``out_valid``       out    1      ``in_valid`` delayed by ``LATENCY`` cycles
``out_word``        out    224    ``in_word`` delayed by ``LATENCY`` cycles
``out_fcs_first``   out    32     FCS of the first good end of ``out_word``
``out_fcs_second``  out    32     FCS of the second good end of ``out_word``
==================  =====  =====  ===============================================================

Pipeline
========

=====  ======================================  =================================================
Stage  Registers                               Work
=====  ======================================  =================================================
1      ``data_1``, ``start_1``, ``lead_1``,    slot masks, applied to the data through the
       ``end_1``                               flip-flops' synchronous reset
2      ``add_2``, ``start_2``, ``carry_2``,    D and the start value of each slot, the first
       ``first_end_2``, ``second_end_2``       and second end as one-hot vectors
3      ``state`` (three loops), ``select_3``,  state loops, slot and octet count to take back
       ``back_3``                              for each output
4      ``low_4``                               slot selected, 0 to 3 octets taken back
5      ``fcs`` (the FCS outputs)               0, 4, 8 or 12 octets taken back, complement
=====  ======================================  =================================================

The word itself runs through a five-deep delay line beside the stages. Reset clears the states,
every control register and the ``valid`` and flag fields of the delay line. The data octets of
the delay line have no reset, and ``out_word`` data is undefined while ``out_valid`` is low after
a reset.

Resources and timing
====================

Out of context at 120 MHz with ``flow/ooc.sh`` (figures and paths in the run record
``runs/ooc_crc_slots.rst``):

================  ==============================================
Figure            Value
================  ==============================================
TRELLIS_COMB      4,509 (customer's estimate 7,800 LUTs)
TRELLIS_FF        1,951
EBR               0
Fmax, seeds 1-3   167.4, 156.8 and 162.7 MHz
================  ==============================================

The three data networks (XOR over 144 inputs for each of 32 bits) take about 1,750 LUTs and the
candidate products of the two end corrections about 1,200. The delay line holds 1,125 of the
flip-flops. The worst path on every seed is the first correction stage, never a state loop.

Verification
============

``tb/unit/tb_crc_slots.sv`` drives a model of the scheduler's numbering (frame counter modulo 3)
with back-to-back shortest frames, frames of 8 to 300 octets, one frame of 9,220 octets
(577 words), idle cycles and words of invalid octets inside frames, pads, aborts, random word
splits and a reset in mid-frame. Invalid octets and idle words carry random flags. The expected
FCS is a bitwise reflected CRC over each frame's octets, checked against the check values of
``00`` and ``123456789`` first. Every cycle compares ``out_valid`` and ``out_word`` with the
input ``LATENCY`` cycles before, and every good end's FCS. The run fails if the traffic misses
words with two ends, with three frames, split continuations, gaps inside frames or an aborted
first end followed by a good one.

``python3 -m pytest tests/test_unit_crc_slots.py`` lints the unit, runs the testbench in
Verilator on three seeds and a short four-state run in Icarus, and builds three copies of the unit
with a planted fault (a split continuation shifted by a word, an aborted first end not skipped,
idle words not masked), each of which must fail.
