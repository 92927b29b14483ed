==========================================
Out-of-context timing of the ingress units
==========================================

Every ingress unit meets 200 MHz out of context, and the link FIFO meets it on both clocks. The rx
units run at 150 MHz in the image and the FIFO's read side at 90 MHz. Run 1 timed the units as
first built, on seeds 1, 2 and 3. Run 2 followed the full-size run 4, seeds 1 and 2.

Run 1: first runs
=================

Each unit was run with the project script, three seeds side by side::

    sh flow/ooc.sh pos_async_fifo    200 build/rx/ooc/fifo-s$SEED    $SEED rtl/pos_sync2.sv rtl/pos_reset_sync.sv rtl/pos_async_fifo.sv
    sh flow/ooc.sh pos_rx_decoder    200 build/rx/ooc/decoder-s$SEED $SEED rtl/pos_pkg.sv rtl/pos_rx_decoder.sv
    sh flow/ooc.sh pos_rx_deskew     200 build/rx/ooc/deskew-s$SEED  $SEED rtl/pos_pkg.sv rtl/pos_rx_deskew.sv
    sh flow/ooc.sh pos_rx_lane_align 200 build/rx/ooc/lane-s$SEED    $SEED --top pos_rx_lane_align rtl/pos_pkg.sv rtl/pos_rx_lane.sv
    sh flow/ooc.sh pos_rx_train      200 build/rx/ooc/train-s$SEED   $SEED --top pos_rx_train rtl/pos_pkg.sv rtl/pos_rx_lane.sv
    sh flow/ooc.sh pos_rx_monitor    200 build/rx/ooc/monitor-s$SEED $SEED rtl/pos_sync2.sv rtl/pos_rx_monitor.sv

``--top`` goes to ``read_slang`` through the file list. Without it slang elaborates
``pos_rx_lane``, whose DELAYF and IDDRX2F it does not know. Those two cells sit in the I/O logic
and nextpnr cannot place them out of context ("DELAYF must be connected directly to top level
input or output"), so the lane is timed without them and the whole path only has Yosys figures.

Results
-------

================================  ============  ==========  =====  ======  ===============================
Unit                              TRELLIS_COMB  TRELLIS_FF  EBR    RAMW    Fmax MHz, seeds 1/2/3
================================  ============  ==========  =====  ======  ===============================
``pos_rx_lane_align`` (one lane)  128           95          0      0       275.5 / 270.3 / 269.4
``pos_rx_train``                  117           38          0      0       261.9 / 260.3 / 271.9
``pos_rx_deskew``                 1,177         587         0      48      220.7 / 208.5 / 222.8
``pos_rx_decoder``                950           365         0      0       227.4 / 221.9 / 203.2
``pos_async_fifo`` 512 x 131      91            107         4      0       wr 225.3 / 211.1 / 224.3,
                                                                           rd 230.7 / 234.8 / 222.1
``pos_rx_monitor``                88            37          0      0       core 245.9 / 261.1 / 261.2
================================  ============  ==========  =====  ======  ===============================

The monitor's rx clock only drives the 3-bit divider (736 MHz and above). Yosys on the whole
``pos_rx_path`` (cells library black boxes for DELAYF and IDDRX2F) gives 2,614 LUT4, 422 CCU2C,
48 TRELLIS_DPR16X4, 2,585 TRELLIS_FF and 4 DP16KD. Against the estimate, the lanes, training and
deskew take 3,342 TRELLIS_COMB (16 x 128 + 117 + 1,177) for 3,200 estimated, and the decoder and
FIFO 1,041 for 3,000 with 4 EBRs of the 8 allowed.

Worst paths at the end:

* decoder, seed 3 (203.2 MHz): ``fifo_full`` input through the stage-3 typing (``sof2``,
  ``error``) into the state register enables, 1.48 ns logic and 3.45 ns routing.
* deskew, seed 2 (208.5 MHz): the ARM start check, ``stamp[0] + latest_offset`` and the start
  cycle on carry chains into the state register.
* FIFO write side, seed 2 (211.1 MHz): ``wr_bin + 1`` on the carry chain, its gray code and the
  registered full compare.

Cause and fix
-------------

The first runs missed on four units.

* Lanes: with a full training state machine per lane, a lane took 228 TRELLIS_COMB (3,650 for
  16) and reached 181.5 MHz, limited by the slip counter feeding the tap and eye arithmetic. The
  steps are now sequenced once for all lanes by ``pos_rx_train`` and each lane only keeps its
  eye, centre and slip, at 128 TRELLIS_COMB.
* Deskew: the stamp scan took a 16:1 multiplexer, a subtraction and a signed compare in one cycle
  (124.4 MHz). It is now a three-stage pipeline. The FIFO overflow check depended on the pop and
  fed the flush of every pointer; it is registered per lane and ORed a cycle later. The AND of
  the 16 lanes' non-empty flags then limited it (194.6 MHz on seed 1), so each lane's head and
  ready flag are registered from the pointer after the pop, and the apply strobe is a register.
* Decoder: the CHECK count compare (with its +1) and the IDLE phase select sat in the typing
  stage (143.1 MHz). Both moved to stage 2, which is possible because words are at least two
  cycles apart, and the expected CHECK number is kept as a register.
* FIFO: the full compare on the synchronized gray pointer fed the block RAM write enable
  directly (194.4 MHz on seed 2). Full is now registered from the next pointer.

==============================  ====================  ====================
Unit (seed)                     Before, MHz           After, MHz
==============================  ====================  ====================
lane (1)                        181.5                 275.5
deskew (1)                      124.4                 220.7
decoder (1)                     143.1                 227.4
FIFO write side (2)             194.4                 211.1
==============================  ====================  ====================

Not checked here
----------------

Out of context, nextpnr does not time the paths between the two FIFO clocks, the asynchronous
set of each side's stop from the other domain, or the DELAYF and IDDRX2F cells. Those belong to
the full-image run and its crossing report.

Run 2: shallow decoder logic and two cycles less latency
========================================================

Run 4 of the full-size place and route reached clk_rx at 141.5 to 154.0 MHz, missing 150 MHz on
seeds 2 and 3. Its worst rx path on seed 1 ran from the decoder's IDLE flag through the training
count and the state into the state register, 6.49 ns in 21 steps. Alone, the decoder met 243 MHz
in 5 LUT levels. The design is flattened before LUT mapping, and there the same logic came out
deeper. A count of LUT levels between flip-flops of the ``make synth`` netlist (a script outside
the repository over its JSON) gave 9 levels from the decoder's state into the link FIFO's write
pointer, 7 in the decoder's own state loop, the training sequencer and the deskew start.

Fix, at commit e7d511f, timed with the commands of run 1 on seeds 1 and 2 side by side:

* Decoder: each state and each expected word type is a flip-flop, the end-of-data and CHECK-due
  compares are registered a cycle ahead, stage 2 types the word against the state, and stage 3
  only writes and updates. The header check folds the received check into the XOR rows, so
  stage 2 tests a zero syndrome. ``trained`` and ``link_lost`` are flip-flops.
* Link FIFO: the write pointer one step ahead is kept in registers, so the write enable selects
  between two compares that are ready early.
* Training sequencer: the 16-lane ANDs of eye, centre and slip flags are registered.
* Deskew: the offset scan marks each offset in a vector instead of a running maximum, whose signed
  compare sat in a one-cycle loop, and the all-stamped flag is registered.
* Gearbox and deskew lost a cycle each of latency (interface manual, Ingress latency), which the
  gearbox pays for with 7 more LUTs a lane.

===========================  ===================  ===================  ====================
Unit                         Before, MHz          After, MHz           TRELLIS_COMB after
===========================  ===================  ===================  ====================
``pos_rx_decoder``           243.8 / 243.5        257.9 / 233.3        815 (828 before)
``pos_async_fifo`` write     225.3 / 211.1        304.6 / 267.6        97 (91)
``pos_async_fifo`` read      230.7 / 234.8        250.5 / 242.1
``pos_rx_deskew``            220.7 / 208.5        236.3 / 233.2        1,233 (1,177)
``pos_rx_train``             261.9 / 260.3        265.1 / 277.3        123 (117)
``pos_rx_lane_align``        275.5 / 270.3        269.4 / 266.5        135 (128)
``pos_rx_monitor``           245.9 / 261.1        245.9 / 261.1        88 (88)
===========================  ===================  ===================  ====================

The decoder's "before" is a run of commit 3f9eefe; the other units' are from run 1, whose RTL of
those units had not changed since. Worst paths after, from the report::

  decoder, seed 2: 4.29 ns, 3.17 ns of it routing, 4 logic steps, syndrome1 to bad2
  deskew, seed 2:  4.29 ns, 3.17 ns routing, 4 logic steps, aligned to a lane's head
  fifo, seed 2:    write 3.74 ns, wr_full to wr_full; read 4.13 ns, rd_gray to the block RAM
  lane, seed 2:    3.75 ns, scan_judge through the run length carry chain to centred

In the flattened ``make synth`` netlist of commit e7d511f the deepest rx path is 6 LUT levels
(the deskew's lane pointers, the decoder's stage-1 syndrome, stage 2 into the typing registers and
the training sequencer), and the decoder's state no longer reaches the FIFO in more than 4. Out
of context every rx unit is at most 5 levels deep (the decoder's data counter with its carry).

Not run here: the full-size place and route, so clk_rx on four seeds is still to be measured. The
LUT level counts come from a script that is not part of the repository. The 6-level paths of the
flattened netlist are ABC's mapping of logic that is 4 levels out of context, and no flow setting
was changed to hold them there.

Synchronized FIFO stops
=======================

Commit 05b59ae stops each side of ``pos_async_fifo`` on the other domain's reset through a
``pos_sync2`` of its own clock. The FIFO at the link size, run with the command above on seeds 1 and
2, takes 97 TRELLIS_COMB, 125 TRELLIS_FF and 4 DP16KD and times at 324.3 / 335.8 MHz on the write
clock and 259.8 / 266.7 MHz on the read clock against 200.
