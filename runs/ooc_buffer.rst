=====================================================
Writer, buffer and scheduler, out-of-context timing
=====================================================

All three modules meet the 120 MHz target on every seed run. The final runs were made from the
working tree with the flow's own script, one module at a time and three seeds side by side::

    flow/ooc.sh pos_writer 120 build/buffer/ooc/pos_writer_sN N rtl/pos_pkg.sv rtl/pos_writer.sv
    flow/ooc.sh pos_buffer 120 build/buffer/ooc/pos_buffer_sN N rtl/pos_buffer.sv
    flow/ooc.sh pos_scheduler 120 build/buffer/ooc/pos_scheduler_sN N rtl/pos_pkg.sv rtl/pos_scheduler.sv

Results
=======

=============  ====  ============  ==========  ===  ============  ==========
Module         Seed  TRELLIS_COMB  TRELLIS_FF  EBR  TRELLIS_RAMW  Fmax (MHz)
=============  ====  ============  ==========  ===  ============  ==========
pos_writer     1     2,974         1,227       0    0             157.2
pos_writer     2     2,974         1,227       0    0             146.6
pos_writer     3     2,974         1,227       0    0             148.1
pos_buffer     1     1,241         2,202       96   0             151.0
pos_buffer     2     1,241         2,202       96   0             151.5
pos_buffer     3     1,241         2,202       96   0             149.9
pos_scheduler  1     4,448         3,306       0    112           126.1
pos_scheduler  2     4,448         3,306       0    112           128.9
pos_scheduler  3     4,448         3,306       0    112           129.1
pos_scheduler  4     4,448         3,306       0    112           130.3
pos_scheduler  5     4,448         3,306       0    112           128.8
pos_scheduler  6     4,448         3,306       0    112           126.3
=============  ====  ============  ==========  ===  ============  ==========

Yosys maps the buffer to exactly 96 DP16KD and no distributed RAM. The scheduler's 112
TRELLIS_RAMW are its prefetch queue (16 entries) and the copy of each entry's first unit.

The customer's estimate is 2,800 LUTs for the scheduler and 2,500 LUTs and 96 EBRs for the buffer
and stop control. The scheduler takes 4,448 LUT sites and the writer and buffer together 4,215,
both over the estimate. In the writer, the link CRC alone (32 rows over 128 data bits and 32 state
bits) is about 1,000 LUTs, and the octet rotator and merge about 900. In the buffer, the 24-to-1
word multiplexer is the 1,241 LUTs. In the scheduler, the parse stages and the queue hold most of
the logic, and the look-ahead of the issue decision adds about 400.

Worst paths
===========

The buffer is limited by the block RAM read, which has no output register, and the route from a
block to the register of its group of banks. From seed 3::

    Info:   clk-to-q  4.26  4.26 Source group[5].bank[2].mem.0.1.DOB14
    Info:    routing  2.11  6.38 Net bank_q[3236] (49,46) -> (48,25)
    Info:      logic  0.18  6.55 Source group_q_TRELLIS_FF_Q_DI_LUT4_Z_65.F
    Info: 4.44 ns logic, 2.23 ns routing
    Info: Max frequency for clock 'clk': 149.86 MHz (PASS at 120.00 MHz)

The 4.26 ns clock-to-output of the block is fixed, so the margin is set by how far the group
register is placed from its blocks, here 21 rows. In the full image the 96 blocks fill much of the
EBR rows and the groups will be further apart, so this is the path to watch there.

The writer is limited by the fill of the partial word plus the octets of a DATA word, the
comparison with a full word and the write enable of ``used`` and ``wcount``, 6.82 ns with
4.76 ns of routing (seed 2).

The scheduler is limited by the look-ahead of the issue decision: ``room - 10`` for the abort
word, the comparison with the unit at the cursor and the choice of the next ``go_now``, 7.93 ns
with 5.07 ns of routing (seed 1).

Cause and fix
=============

The first scheduler issued a range of segments chosen in the same cycle, compared its
reservation with both credit counters and updated them, 24 LUT levels in one loop, and reached
72.5 MHz. The range is now fixed when a word is parsed: a word is split into issue units only
before a frame start that is not yet closed, so the issue stage takes whole units. The decision
whether the next unit may go is made a cycle ahead for each way the cycle can end, and the
counters, the pairs of consecutive reservations and the unit at the cursor are registers. The
queue feeds two slot registers used in turn, so no load enable waits on the decision.

The first writer computed the link CRC with the package's serial function, which synthesis left
25 LUT levels deep, and reached 48.3 MHz. The CRC is now explicit XOR rows built at elaboration.
The remaining limits were the full-buffer test and the word completion in store control. The
full-buffer flag is now a register kept exact from the three neighbouring values of ``used``, and
the comparison with a full word is made for each possible amount before the amount is chosen.

The buffer met the target on its first run.

======================  ======================================================  ==================
Module                  Change                                                  Fmax (MHz)
======================  ======================================================  ==================
pos_writer              first version, serial link CRC                          48.3 (seed 1)
pos_writer              link CRC as XOR rows                                    82.5 (seed 1)
pos_writer              full flag, used update and flush without carry chains   129.9 (seed 1)
pos_writer              registered full flag, word completion compared ahead    146.6 to 157.2
pos_scheduler           first version, range chosen and charged in one cycle    72.5 (seed 1)
pos_scheduler           issue units fixed at parse time, credit after each      100.4 (seed 1)
                        issue worked out beside the decision
pos_scheduler           slot registers in turn, decision a cycle ahead          106.8 to 116.0
pos_scheduler           unit at the cursor in registers, tx state one-hot,      110.6 to 126.2
                        reservation sums in two stages
pos_scheduler           pairs and reservations of the cursor in registers       126.1 to 130.3
======================  ======================================================  ==================

Start rule for closed frames
============================

A closed frame used to start as soon as ``closed_count`` passed it, while the word holding its end
mark, written last, still had the whole fetch latency ahead of it. An isolated frame of 40 stored
octets issued its three words 0, 1 and 8 cycles after its start, and the egress line underran at
the last one. The start rule now waits until that word has reached the prefetch queue, or until
the queue is full for a closed frame longer than the queue, and a frame counts as closed at parse
time only when the fetch has not waited on the writer since its first word was fetched.

The same command was run from the working tree with three seeds side by side::

    flow/ooc.sh pos_scheduler 120 build/sched_fix/ooc/pos_scheduler_sN N rtl/pos_pkg.sv rtl/pos_scheduler.sv

=====================================  ====  ============  ==========  ============  ==========
Scheduler                              Seed  TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  Fmax (MHz)
=====================================  ====  ============  ==========  ============  ==========
new start rule                         1     4,555         3,355       112           127.9
new start rule                         2     4,555         3,355       112           114.5
new start rule, half-word end sum cut  1     4,540         3,355       112           126.6
new start rule, half-word end sum cut  2     4,540         3,355       112           133.3
new start rule, half-word end sum cut  3     4,540         3,355       112           130.2
=====================================  ====  ============  ==========  ============  ==========

The second seed of the first run missed the target on a parse path that the change does not
touch: ``prev_last`` through the 15-bit sum of the length of a frame starting on octet 15, its
saturation to 16 and the reset pin of ``p1_xh``, 8.74 ns with 5.73 ns of routing. That value now
comes from the low 4 bits of the length and a test of the upper bits, which gives the same result
for every one of the 65,536 prefix values (checked by enumeration). The worst paths of the final
runs are the sum of the issue unit reservations into ``p4_entry`` (7.90 ns on seed 1, 7.68 ns on
seed 3) and, as before the change, ``room - 10`` for the abort word compared ahead of
``go_now`` (7.50 ns on seed 2). The start rule costs about 90 LUTs and 49 flip-flops.

Tx reset discard
================

In the top-level scenario tx_reset a soft tx reset cut a frame on the line, and a monitor bound
into ``pos_core`` then showed the scheduler issuing words while the tx side was held::

    147,876,304 ps  A...............  abort word, as designed
    149,509,596 ps  vvvvvvvvvvvvvvvv  first octet 0x1c, no start, during the drain
    149,576,261 ps  vvvvvvvL........  first octet 0xcc, end on octet 7

The frame after the aborted one never reached the line whole, and the test reported
``frames [3] lost or out of order``. The octets issued during the drain were not the rest of the
aborted frame but the later words of that next frame, whose start had been dropped.

The discard takes a unit that only continues the aborted frame on the registered cursor ``cur``
alone, without ``go_now``. In the first cycle of a word loaded into an empty head, ``cur`` comes
from ``first_ahead``, which was read before the entry was written and so still describes an entry
16 places older. ``go_now`` is low in that cycle for the same reason, so an issue waits, but the
discard did not. While a frame that is cut through is discarded, every word arrives into an empty
head and the older entry is another middle word of the same frame, so the right words were
dropped by chance until the word with the frame's end and the start of the next frame arrived.
It was dropped whole, the discard ended, and the next frame's later words went out without their
start. The clearing of ``in_frame`` in the abort state plays no part, because the discard follows
the parsed segments and not ``in_frame``.

A second fault showed in the unit testbench with a frame stored whole and shortest frames behind
it. The discard ended one cycle after the unit with the frame's end was taken, so the unit taken
in the next cycle, which continued a frame started in that word, lost its first octets.

The cursor of a loaded entry now marks a unit as continuation only when ``first_ahead`` was
valid, so the discard waits one cycle as an issue does, and the discard ends in the cycle in which
the unit with the frame's end is taken. Both changes add a gate on paths that were not critical.
The txreset scenario of the unit testbench now stops the line in a frame that is cut through and
in one that is stored whole, and checks that no octet is issued after the abort word before the
0xFF of the next frame, and that this frame arrives whole.

=====================================================  ==========================================
Run                                                    Result
=====================================================  ==========================================
unit txreset, scheduler before the change              FAIL, 5,063 errors, first ``word issued
                                                       while the tx side is stopped`` and
                                                       ``octet 0 (0x00) issued after the abort
                                                       word of the tx stop`` (cut-through case)
unit txreset, only the cursor fix                      FAIL, 41 errors, first ``frame started
                                                       inside an open frame`` (stored whole case)
unit txreset, only the earlier end of the discard      FAIL, 5,068 errors, first as before the
                                                       change
unit txreset, both changes                             PASS, 90 good frames, 3 aborted
top tx_reset with the monitor, before                  FAIL, 320/322 whole, 1 dropped
top tx_reset with the monitor, after                   PASS, 321/322 whole, 1 aborted
=====================================================  ==========================================

The timing was run with the same flow from the working tree::

    flow/ooc.sh pos_scheduler 120 build/sched_fix2/ooc/pos_scheduler_sN N rtl/pos_pkg.sv rtl/pos_scheduler.sv

====  ============  ==========  ============  ==========
Seed  TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  Fmax (MHz)
====  ============  ==========  ============  ==========
1     4,548         3,354       112           129.0
2     4,548         3,354       112           124.7
3     4,548         3,354       112           126.0
====  ============  ==========  ============  ==========

Seed 1 is limited by the sum of the issue unit reservations into ``p4_entry`` (7.75 ns, 4.30 ns
of routing), seeds 2 and 3 by the start rule of a slot register, from the entry's frame number
through the subtraction and comparison with its frame offset (8.02 ns and 7.94 ns, over 5.3 ns of
routing). Neither path passes through the changed logic.

The top-level runs before and after were built in the build folder with the monitor bound in, run
with the traffic files and plusargs of the test and judged by the test's own checks. The monitor
is not kept in the repository.

Read path and parse stages for the full image
=============================================

Run 4 of the full-size place and route reached 79.5 to 84.3 MHz on ``clk_core``, and on every seed
the worst path ran from ``core.buffer.rd_data`` into the scheduler's first parse stage. The depth
report of the full netlist (``make synth BUILD=build``, then ``tools/netlist_depth.py
build/full/camelback_pos_top.json --list 6``, with the tool taken from the main tree) showed the
same path 13.1 levels deep, at commit 3f9eefe::

    clock clk_core: 22829 endpoints, deepest 14.0 levels
      core.scheduler                               13.1    321    117     16
      path to core.scheduler.p1_marked_mode_TRELLIS_FF_Q.DI, 13.1 levels:
        core.buf_rdata[134] <- core.buffer.rd_data_TRELLIS_FF_Q_68

The first parse stage picked the two length octets of each frame start with a 16:1 multiplexer
indexed by a sum of the mark position, added the length to the start, saturated the sum to 16 and
chose the frame state from it, all behind a register placed among the 96 blocks. ABC then relaxes
every other path of the flattened netlist towards that depth, which is why the unit met 120 MHz
alone but not in the image.

The fix moves every step of that stage into its own register stage and cuts the other deep paths
that the report showed once the first was gone:

* The buffer registers each block's read data in the fabric beside the block and then forms the
  word multiplexer in two registered levels, so a read takes 6 cycles instead of 5. The block's
  own output register (REGMODE OUTREG) is not used, for the reasons in the design notes.
* The scheduler lands the read word in a register with no logic in front of it, then finds the
  start positions as one-hot selects, then picks the length octets and tests whether each length
  reaches 16, and only then forms the expected ends, within the word from the low 4 length bits.
* The prefetch queue grows from 16 to 20 entries (a 32-entry distributed RAM), so 22 words may be
  outstanding. A word fetched into the room a pop leaves reaches the queue 19 cycles later, before
  the 21 words ahead of it are issued, which keeps one word a cycle. The quiet span of the start
  rule grows from 8 to 12 cycles, the distance from a fetch to the third parse stage.
* The reservations of the issue units are formed for every way a word can be split and picked by
  split flags registered a stage earlier. The start rule compares frame numbers with counts less
  0, 1 and 2 held in registers, instead of subtracting first. The segment masks are formed at the
  length stage. ``pipe_empty`` from the classifier enters through a register, and the tx reset
  drain waits 5 cycles instead of 4.

=================================  ==============  =====  =====  ======  ==============
Full netlist, ``clk_core``         core.scheduler  >= 6   >= 8   >= 10   core.buffer
=================================  ==============  =====  =====  ======  ==============
3f9eefe, before                    13.1            321    117    16      4.5
56f6ec3, read path and front end   8.0             259    1      0       3.5
3d43af9, unit sums and start rule  8.2             133    3      0       3.5
0c169d1, pipe_empty registered     8.2             185    2      0       3.5
ba6e4ee, octet flags per segment   7.4             127    0      0       3.5
=================================  ==============  =====  =====  ======  ==============

The figures are LUT levels, a carry chain counting one level where it is entered and a tenth per
cell. At 0c169d1 the deepest scheduler endpoints were the issue decision of the next word (8.2,
one carry chain and seven LUT levels from the slot registers through ``covers``, the pair limit
and the choice of slot into ``go_now``) and the octet flags of the third parse stage (8.0); the
flags are now formed per segment from header positions found two stages earlier. At ba6e4ee the
scheduler is no longer the deepest unit of ``clk_core``: its deepest endpoint is the fetch
decision at 7.4 levels, behind the CRC slots and the stuffer (8.0) and the egress FIFO's write
side (9.0). Synthesized alone, the scheduler's deepest endpoint is 7.1 levels, and simple
comparisons of the length stage come out as deep as that, because ABC relaxes paths with slack
towards the deepest endpoint. The figures of one unit in the full netlist therefore also depend on
the others, and units that this change does not touch moved between 7.3 and 10.0 levels from one
netlist to the next (the writer 7.3, 9.0, 8.0, 7.5; the egress FIFO 9.0, 10.0, 9.0). The whole
image packs with 34,164 TRELLIS_COMB, 21,622 TRELLIS_FF, 272 TRELLIS_RAMW and 108 DP16KD at
ba6e4ee, against 32,948, 17,289, 160 and 108 in run 4.

Out of context, with the same flow script and two seeds side by side, the scheduler at commit
ba6e4ee and the buffer at 0c169d1 (``rtl/pos_buffer.sv`` is the same since 56f6ec3)::

    flow/ooc.sh pos_scheduler 120 build/ooc/pos_scheduler_sN N rtl/pos_pkg.sv rtl/pos_scheduler.sv
    flow/ooc.sh pos_buffer 120 build/ooc/pos_buffer_sN N rtl/pos_buffer.sv

=============  ====  ============  ==========  ===  ============  ==========  ==========
Module         Seed  TRELLIS_COMB  TRELLIS_FF  EBR  TRELLIS_RAMW  Fmax (MHz)  Before
=============  ====  ============  ==========  ===  ============  ==========  ==========
pos_scheduler  1     5,779         4,306       0    224           144.2       129.0
pos_scheduler  2     5,779         4,306       0    224           152.9       124.7
pos_buffer     1     1,242         5,658       96   0             165.1       151.0
pos_buffer     2     1,242         5,658       96   0             173.5       151.5
=============  ====  ============  ==========  ===  ============  ==========  ==========

The buffer is now limited by the route from a block to its fabric register, 6.06 ns with 1.79 ns
of routing on seed 1 and 5.76 ns with 1.50 ns on seed 2 (block clock-to-output 4.26 ns), and no
longer by the multiplexer. Router1 took 1,766 s for the buffer on seed 1 and 348 s on seed 2. The
scheduler is limited on both seeds by the issue decision, from the run state through ``take`` and
``pop`` (6.93 ns with 4.90 ns of routing on seed 1, 6.54 ns with 4.43 ns on seed 2). At 0c169d1 it
met 148.6 and 143.2 MHz with 5,956 LUT sites and 4,124 flip-flops.

The scheduler grew by about 1,230 LUT sites and 950 flip-flops. The larger queue and its read
multiplexer are most of it, and the new stages carry the word and its flags. The buffer gained
3,456 flip-flops, one per read data bit of every bank.

Packer fill rule
================

With the read path 4 cycles longer, the top-level scenario ``decoder_loss`` aborted its first
frame on the line (32 of 36 octets sent, one underrun), and ``all_escape`` still showed its 2-octet
line gap. A monitor bound into ``pos_core`` printed, for each core cycle, the issue, both starved
flags, the packer ring and the egress FIFO writes. In ``decoder_loss`` the frame's last word sat
in the ring for 5 cycles before it was filled, because ``sched_starved`` (``st``, and 12 cycles
later ``st12``) fell while the next frame's words were fetched::

    c12018 issue=1 vvvvvvvvvvvvvL.. st=1 st12=1 ring=0  flush=0
    c12019 issue=0 ................ st=0 st12=1 ring=0  flush=0
    c12031 issue=0 ................ st=1 st12=0 ring=21 flush=0 wr=1
    c12036 issue=0 ................ st=1 st12=1 ring=5  flush=1

In ``all_escape`` the same flag was high while the next frame already waited in the prefetch
queue, so the packer filled a word that the next frame would have completed.

The scheduler now gives the packer a flag of its own, high when it issues no core word in a cycle
and fewer than 512 octets are counted in C, and in every cycle outside run. The writer keeps the
fetch-based flag for its pad decision. The limit is derived in the Packer section of the
specification. Two rules tried on the way each failed a scenario. A flag high when no unit was at
the head or the head unit waited on its start rule left ``dr3_pattern_13`` with 3 underruns,
because a frame that followed one cycle late shared a word that the line needed first. A flag high
unless a unit went in the next cycle or waited only for credit brought back the 2-octet gap of
``all_escape``, where the next frame passed its start rule one cycle late with 742 octets ahead of
the word. The sweep of the limit on the scenarios most sensitive to it, with the RTL of commit
e345627 for 0, 256, 512, 640 and 768 and of commit 0c169d1 for 320, 384 and 448 (the limit changed
in a copy of the RTL, ``POS_TB_DUT`` pointing at it):

=================  ======================================================================
FILL_CREDIT        Outcome
=================  ======================================================================
0 (never fill)     underruns in all 7 scenarios run, 180 in ``shortest_b2b``
256                underruns in 6 of 7 (``mixed``, ``all_escape``, ``backlog``, ``dr14``,
                   ``dr3_pattern_13``, ``decoder_loss``)
320                underruns in ``dr14_isolated_then_backlog`` (1) and ``decoder_loss`` (2)
384                all 7 pass
448                all 7 pass
512                all 7 pass
640                all 7 pass
768 (always fill)  ``all_escape`` line gap of 2 octets, the other 6 pass
=================  ======================================================================

The simulated boundary lies between 320 and 384 octets, close to the 388 derived in the
specification, so the limit of 512 keeps about a third in hand. With 512, every top-level scenario
passes, ``all_escape`` included, and the full-length
``long_backlog`` run (``POS_LONG=1``) passes with 20,252 frames whole and no line gap in 3,274
backlogged frame pairs, in 54 s of wall time at 0c169d1 and again at ba6e4ee. ``long_after_stop``
passes, and ``long_dr5_pulls`` still fails as before (5 of 14 frames aborted, 1 dropped). Both expected failures, ``all_escape``
and ``long_backlog``, were removed.

Tx reset sequence
=================

The scheduler's tx reset sequence now resumes the egress FIFO only from its ready state and leaves
any state that is not one-hot, and its fill output became ``line_near`` (DR-52, DR-51). Placed on
commit 1fdd184 with the flow's own script, seed 1 only: 6,341 TRELLIS_COMB, 4,499 TRELLIS_FF, 250
TRELLIS_RAMW and 148.0 MHz against 120.

Not checked
===========

These are out-of-context figures: the ports are not timed and the modules are placed alone. The
route between the writer and the buffer ports and between the buffer and the scheduler, and the
spread of the 96 blocks among the other units, are only seen in the full image. The full-size
place and route of these changes has not been run. The depth report is a count of levels from
the synthesized netlist and gives no delay.
