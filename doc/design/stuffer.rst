=======
Stuffer
=======

The stuffer takes the core words that leave the CRC slots and writes packed line words to the
egress FIFO. It attaches each frame's FCS and closing flag, escapes every 0x7E and 0x7D, routes
the result into a contiguous run of octets and packs those runs into 16-octet words. It is built
from three modules, chained by ``pos_stuffer``:

* ``pos_classify`` classifies the octets, attaches the tails and forms the prefix sum.
* ``pos_expand`` turns the sums into output positions and routes up to 26 elements into at most
  48 octets.
* ``pos_packer`` keeps the 64-octet ring, writes complete words to the egress FIFO and flushes.

The pipeline never stalls. Every register that steers data has a reset value, and data registers
are qualified by those.

Ports
=====

All ports are synchronous to ``clk`` (the core clock).

==================  =====  =========  ===============================================================
Port                Dir    Width      Meaning
==================  =====  =========  ===============================================================
``clk``             in     1          core clock
``rst``             in     1          reset, asynchronous assert, synchronous release
``in_valid``        in     1          a core word is present
``in_word``         in     224        ``pos_pkg::core_word_t``
``in_fcs_first``    in     32         FCS of the first non-abort end of the word
``in_fcs_second``   in     32         FCS of the second non-abort end of the word
``refund_valid``    out    1          the word had at least one end, ``refund`` is valid
``refund``          out    5          sum over the word's ends of 9 - s
``charge_valid``    out    1          a flush wrote a word, ``charge`` is valid
``charge``          out    4          fill flags of that word, 1 to 15
``starved``         in     1          the scheduler has no buffer word to issue (``sched_starved``)
``fifo_enable``     in     1          the egress FIFO accepts words
``clear``           in     1          empty the ring at once
``empty``           out    1          no octet in the classifier, expansion or ring
``fifo_wr_count``   out    2          words written this cycle, 0 to 2
``fifo_wr_data0``   out    129        open mark and word, the earlier of two
``fifo_wr_data1``   out    129        open mark and word, the later of two
==================  =====  =========  ===============================================================

The FCS inputs are in transmission order, octet j at bits ``8j+7:8j``. "First" and "second" count
only the ends without abort, in octet index order. A word whose first end is aborted and whose
second end is not therefore brings that second end's FCS on ``in_fcs_first``. Unused FCS inputs
are ignored.

``s`` is the size of an end's tail after escaping: the four FCS octets plus one for each escape
plus the flag (5 to 9), or 3 for an aborted end (0x7D, 0x7E and the flag).

Pipeline
========

=====  ==============  =========================================================================
Stage  Registers       Work
=====  ==============  =========================================================================
0      classify input  core word and FCS inputs
1      classify ``a``  octet classes (present, escape, end, abort), first end, escaped values,
                       octet lengths (0, 1 or 2), escapes of the FCS octets, last octet a flag
2      classify ``b``  second end, end kinds, prefix sum levels 1 and 2, FCS tail sizes
3      classify ``c``  tail sizes, tail elements and their places, prefix sum levels 3 and 4,
                       octets behind each end
4      classify out    shift of each octet by the tails in front of it, tail and flag offsets,
                       end positions, refund
5      expand ``q``    value positions of all 26 elements, decoded into one select per
                       element and output octet, output count
6      expand out      routing into 48 octets
7      packer ring     rotation by the tail pointer, ring write
8      packer out      head words, flush fill, open marks
=====  ==============  =========================================================================

A word sampled at a clock edge has its refund on ``refund`` 5 cycles later and, when it completes
a word, that word on ``fifo_wr_*`` 9 cycles later, as the egress FIFO samples it. Both figures
are measured by the unit testbench. ``empty`` covers stages 0 to 7.

Tails and positions
===================

The classifier gives each of the first two ends of a word a tail of four elements and a flag.
For a good end the elements are the four FCS octets, each escaped when it is 0x7E or 0x7D. For an
aborted end they are 0x7D and 0x7E, not escaped, and two empty elements. An element that is
escaped takes two positions, its 0x7D in front of its value.

The prefix sum runs over the octet lengths only, as a Kogge-Stone tree of four levels. Tails are
added afterwards as a shift per octet, because an octet has the first tail in front of it when it
follows the first end and both tails when it follows the second. A tail is placed from the
position that follows its end octet. The scheduler's abort word marks octet 0 with ``start`` and
``last`` together, which no frame octet carries. That octet is an end but not present, so its tail
starts at position 0, and the word counts as busy for its end alone. Every field of an octet with
``valid`` clear is ignored.

Routing ORs, for each output octet, every element whose select is set for it, and sets 0x7D where
an escaped element's select is set for the next octet. The selects are registered, so the routing
stage holds no comparator. The candidate set is cut by these bounds on an element's value
position, which the expansion never exceeds for any input. They leave 891 selects.

=====================  ===================================================================
Element                Value position
=====================  ===================================================================
octet k                0 to ``min(47, 2k + 1 + 9 min(k, 2))``
tail 0, element j      ``j`` to ``33 + 2j``
tail 1, element j      ``4 + j`` to 47
flags                  0 to 47
=====================  ===================================================================

A word that expands to more than 48 octets is cut at 48, and a simulation assertion reports it.
A word with more than two ends gets no tail for the third, and an assertion reports that too.

Packer
======

The ring holds four words. The loop state is the octet count, the head word, the last-octet-flag
bit and the tail pointer, which is kept in eight copies, one per group of eight ring octets, to
spread the rotator's fanout. The rotation of the 48 input octets to the tail is a six-level
barrel shifter from the tail registers into the ring registers, outside the loop. The write
window of the next word (ring octets ``tail`` up to ``tail + count``, modulo 64) is decoded one
cycle early into two bits per ring octet and a wrap bit. It is decoded both for the normal step
and for the jump to a word boundary after a flush or clear, and the flush decision selects
between the two. The expansion supplies the count of the next word a cycle ahead for this.

Every cycle the packer writes the complete words at the head, up to two, to the FIFO register
stage. A flush writes the head word with its free octets set to 0x7E when the ring holds 1 to 15
octets, the last of them a flag, no octets arrive in the cycle and ``starved`` is high. The tail
then moves to the next word boundary. The flush also reports its fill count on ``charge``, even
when ``fifo_enable`` is low.

The flush used to wait for the egress FIFO level to fall to one word. That level crossed back to
the core too late for the last word of an isolated frame, which the line then underran (see the
Packer section of the specification). ``starved`` is a register in the scheduler, so the flush
decision no longer depends on the FIFO pointers. It is low while the scheduler holds a word back
for credit, so no word is filled with flags in a backlog.

The last word of a frame is on ``fifo_wr_*`` one cycle after its last octets enter the ring when
fewer than 16 octets are left there, and two cycles after when 16 to 47 are left, because the
partial-ring bit is registered. With 48 octets or more left it follows in the cycle after the last
full word, because a flush writes one word and the packer writes at most two a cycle.

``fifo_enable`` is sampled in the cycle in which the words leave the ring. Words that leave while
it is low are dropped. ``clear`` empties the ring in the cycle it is asserted. The words leaving
in that cycle and the octets arriving in it are dropped.

The simulation assertion on the ring checks, every cycle, that the octets left after the words
written plus the octets arriving do not exceed 64.

Resources and timing
====================

Figures from ``flow/ooc.sh`` (Yosys ``synth_ecp5 -nowidelut``, nextpnr-ecp5 out of context,
static placer) at a 120 MHz constraint, recorded in ``runs/ooc_stuffer.rst``.

=====================  ============  ==========  ===========================
Unit                   TRELLIS_COMB  TRELLIS_FF  Fmax, seeds 1 and 2
=====================  ============  ==========  ===========================
``pos_stuffer``        13,339        4,220       133.3, 132.4 MHz
``pos_packer`` alone   5,806         972         143.1, 138.3 MHz
=====================  ============  ==========  ===========================

The classifier, prefix sum and expansion take 7,533 TRELLIS_COMB, the difference of the two, and
use no block RAM. The worst path of the stuffer is the write window or the rotation into the ring,
depending on the seed, and that of the packer alone is the write window.

Verification
============

``tests/test_unit_stuffer.py`` builds ``tb/unit/tb_stuffer.sv`` with Verilator and runs it with
three seeds, runs a short Icarus Verilog four-state run, lints the RTL with Verilator, and runs four
negative cases. In two of them a simulation assertion must fire (no backlog limit, and a word that
expands to 50 octets). In the other two the issuer reports ``starved`` always high or always low,
and the backlog check or the isolated-frame check below must fail.

The testbench issues words as the scheduler does, against the backlog counter (``B + r <= 49``)
and the credit window of 768 octets, with a model of the egress FIFO that the line empties at
5 words in 6 cycles. It builds the expected line octets with a plain escape-and-append loop and
compares the concatenated FIFO words with them, allowing only 0x7E between frames. It checks the
open mark of every word, that a flush only happens while ``starved`` is high as the packer sees
it and never while the issuer holds a word back, and that the reservations minus the refunds plus
the charges equal 16 octets per word written. The issuer drives ``starved`` as the scheduler does,
one cycle after its decision: high when it has no word for lack of data, low when it issues or
holds a word back for credit or the backlog rule. The traffic has back-to-back shortest frames,
all-escape payloads, frames up to 9,216 octets, aborts, idle gaps, octets with valid clear and FCS
values forced to contain 0x7E and 0x7D, followed by a phase with the FIFO disabled, a clear and
further traffic.

Two directed cases cover the flush. In the first, 80 isolated frames (plain, all-escape, aborted
and padded, 4 to 200 octets) arrive on an idle line, and the last word of each must be written
within the latency given in the Packer section. In the second, 800 back-to-back shortest frames
hold the issuer back for credit in at least 50 cycles, and no flush may happen before the issuer
runs out of frames.
