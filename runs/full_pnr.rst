==========================
Full-size place and route
==========================

Each run places and routes the whole design on the LFE5U-85F-8 CABGA756 with the committed LPF
(``make pnr``: ``flow/full.sh``, nextpnr-ecp5 0.11.1 with ``--placer static``, router1, figures mode
with ``--timing-allow-fail``), then packs the bitstream with ecppack. The runs are listed oldest
first.

Run 1: first integration
========================

Source: the working tree at 08:41 on 2026-12-21, before the units were committed, with the
scheduler, CRC slots, writer and tx path still under development. Seed 1. Placement took about
6 minutes and router1 964 s. The bitstream packed.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       33,779     83,640
TRELLIS_FF         16,840     83,640
DP16KD             108        208
TRELLIS_IO         46         365
EHXPLLL            2          4
=================  =========  =========

===========  ==========  ========
Clock        Achieved    Target
===========  ==========  ========
clk_core     58.7 MHz    90 MHz
clk_rx       60.8 MHz    150 MHz
clk_tx       85.4 MHz    150 MHz
clk_reg      149.4 MHz   50 MHz
===========  ==========  ========

Worst paths, from the summary::

  clk_core: 17.03 ns, 10.73 ns of it routing, 85 steps
    from core.buffer.rd_data_TRELLIS_FF_Q_8
    to   core.scheduler.p1_marked_rem_TRELLIS_FF_Q_14
  clk_rx: 16.46 ns, 13.00 ns of it routing, 37 steps
    from rx_path.deskew.word_TRELLIS_FF_Q_117
    to   rx_path.decoder.header_crc1_TRELLIS_FF_Q_23

The core path is 85 steps of logic in the scheduler after the buffer's read data, and the rx path
is the SOF header check computed in one cycle behind the deskew. Both units were being timed out
of context when the run was made. Every clock crossing met one destination period, the worst being
the reset release into ``clk_rx`` at 6.19 ns against 6.67 ns.

This run decided two things. The summary first printed only nextpnr's single worst path per clock
pair, most of which are crossings, so ``flow/report.py`` now judges each crossing against its
destination period and lists each clock's own worst path separately. The placement picture now
colours cells by unit instead of by top-level instance.

Run 2: every unit in place
==========================

Source: the working tree at 10:45, with every unit of the main path integrated (the scheduler as
first delivered, before its start-gap fix). Seed 1, about 47 minutes in all, router1 most of it.
The bitstream packed. A second synthesis of the same tree with an ABC delay target
(``scratchpad -set abc9.D 1500``) gave the same netlist, cell for cell, and was stopped.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       32,912     83,640
TRELLIS_FF         17,229     83,640
TRELLIS_RAMW       160        10,455
DP16KD             108        208
=================  =========  =========

===========  ==========  ========  =====================================================
Clock        Achieved    Target    Worst path
===========  ==========  ========  =====================================================
clk_core     70.3 MHz    90 MHz    buffer read data to the scheduler, 63 steps, 14.23 ns
clk_rx       64.9 MHz    150 MHz   deskew word to the decoder's header CRC, 39 steps, 15.42 ns
clk_tx       123.6 MHz   150 MHz   egress FIFO flush flag into the write pointer sync, 8.09 ns
clk_reg      151.0 MHz   50 MHz    SPI address to the status synchronizer, 6.62 ns
===========  ==========  ========  =====================================================

The reset release from ``reset_n`` into ``clk_rx`` took 6.90 ns against the 6.67 ns bound. Every
other crossing met one destination period.

The rx decoder met 203 MHz out of context in 6 to 7 LUT levels, but here its header check is 39
steps deep with 11.8 ns of routing. The design is flattened before LUT mapping, and ABC then
relaxes every path towards the deepest one in the whole netlist, the scheduler's 63 steps, so
logic that closed alone comes out several levels deeper in context. The next run keeps the
hierarchy through synthesis (``synth_ecp5 -noflatten``, flattened only before nextpnr) so that
each module is mapped against its own critical path.

Run 3: hierarchy kept through synthesis
=======================================

Source: the tree of run 2 with the scheduler's fixes. Synthesis with ``synth_ecp5 -noflatten``,
flattened only before nextpnr, seeds 1 and 2. After placement nextpnr estimated clk_core at 74.2
and 73.9 MHz, clk_rx at 68.1 and 69.0 MHz and clk_tx at 117.7 and 89.7 MHz, no better than run 2,
so the run was stopped before routing and the flow keeps the flattened synthesis. The rx path
turned out to be a serial form of the header check, not the mapping (run 4).

Run 4: four seeds
=================

Source: commit 77e68cf, with the decoder's header check written as XOR rows and the scheduler's
start-gap and tx-discard fixes. ``make pnr``, seeds 1 to 4 side by side, figures mode. Synthesis
took about 3 minutes.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       32,948     83,640
TRELLIS_FF         17,289     83,640
TRELLIS_RAMW       160        10,455
DP16KD             108        208
TRELLIS_IO         46         365
EHXPLLL            2          4
=================  =========  =========

======  ==========  ==========  ==========  ==========  =========  ===========
Seed    clk_core    clk_rx      clk_tx      clk_reg     Router1    Bitstream
======  ==========  ==========  ==========  ==========  =========  ===========
1       84.3 MHz    154.0 MHz   121.4 MHz   144.9 MHz   666 s      packed
2       80.6 MHz    141.5 MHz   102.1 MHz   152.1 MHz   2,323 s    packed
3       80.6 MHz    148.3 MHz   112.2 MHz   135.0 MHz   1,012 s    packed
4       79.5 MHz    153.0 MHz   103.6 MHz   141.2 MHz   2,207 s    packed
target  90 MHz      150 MHz     150 MHz     50 MHz
======  ==========  ==========  ==========  ==========  =========  ===========

clk_rx met on seeds 1 and 4 and clk_reg on all four. clk_core and clk_tx missed on every seed.

Worst paths of seed 1::

  clk_core: 11.86 ns, 7.74 ns of it routing, 55 steps
    from core.buffer.rd_data_TRELLIS_FF_Q_68
    to   core.scheduler.p1_x2_TRELLIS_FF_Q_4
  clk_tx: 8.24 ns, 6.94 ns of it routing, 13 steps
    from tx_path.line.train_done_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
    to   tx_path.fifo.popped_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q
  clk_rx: 6.49 ns, 4.48 ns of it routing, 21 steps
    from rx_path.decoder.idle2_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q
    to   rx_path.trained_sync.d_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_Q

Every crossing between the design's clocks met one destination period on all four seeds.
The reset pin's path into the rx reset synchronizer, 9.00 ns on seed 1, is an asynchronous
assertion and is no longer judged against a period.

The header check as XOR rows took clk_rx from 64.9 MHz to 148 to 154 MHz. The core clock is still
limited by the buffer's read data feeding the scheduler's issue logic, 39 to 55 steps in one cycle,
with the buffer's 96 blocks spread over the die, and the tx clock by the egress line's read request
reaching the egress FIFO's pop logic in the other corner of the tx region, most of it routing.
Pipelining the scheduler's issue decision and registering the FIFO's read request are the fixes not
yet made. The placement of seed 1 was then in ``full/placement_seed1.png`` (now the picture of run 8): rx lanes red, rx deskew,
decoder and link FIFO green, buffer yellow, writer blue, scheduler orange, CRC slots purple,
stuffer cyan, tx path magenta, registers and counters lime, other grey.

``make pnr`` did not wait for the seeds in this run, because ``jobs -p`` returns nothing in make's
shell; the seeds ran on and were collected by hand, and the target now waits for each process id.

Run 5: read path and parse stages, registered egress reads
==========================================================

Source: a merge of commit 56f6ec3 (buffer block outputs registered, the scheduler's first parse
stage split into landing, start, length and end stages) and commit 58d9b0b (egress FIFO blocks with
their output register, the line's read request from a register), synthesized as commit e6290e1.
Seeds 1 and 2 only, in figures mode, to learn what limits each clock once the scheduler is no
longer the deepest path. Router1 took 5,932 s and 2,914 s on a machine loaded by other runs. The
bitstreams packed.

``tools/netlist_depth.py`` on this netlist gave 9 LUT levels at most on clk_core, against 13 in
run 4, because ABC relaxes every path of the flattened design up to the deepest one and that is now
shallower.

======  ==========  ==========  ==========  ==========
Seed    clk_core    clk_rx      clk_tx      clk_reg
======  ==========  ==========  ==========  ==========
1       105.1 MHz   173.9 MHz   136.3 MHz   147.8 MHz
2       107.5 MHz   152.9 MHz   157.1 MHz   146.7 MHz
target  90 MHz      150 MHz     150 MHz     50 MHz
======  ==========  ==========  ==========  ==========

Worst paths::

  seed 1, clk_tx: 7.34 ns, 5.28 ns of it routing, 69 steps
    from tx_path.line.look_escape... at (94,83)
    to   tx_counters.counter_TRELLIS_FF_Q_4 at (60,23)
  seed 2, clk_core: 9.30 ns, 7.16 ns of it routing, 21 steps
    from core.stuffer.packer.fifo_wr_data1_TRELLIS_FF_Q_26
    to   tx_path.fifo.bank_blocks[0].ram[3].ebr

The core clock met on both seeds with its worst path now the packer's write into the egress FIFO,
and seed 2 met every clock. The tx clock missed on seed 1 by a single route of 4.58 ns from the
egress line, beside bank 3 at the bottom right, to the tx counters, which the placer had put near
the register block at the top of the die, followed by the counter's 32-bit carry chain. The egress
line's own cells were spread over rows 14 to 93. Two fixes followed: the counter banks take their
events through a register, and the tx domain is placed in a region beside bank 3 (run 7). Hold on
seed 2 (``flow/hold.sh``) met on every clock with 0.349 ns worst slack; 181 IOLOGIC endpoints were
not checked.

Run 6: stopped after placement
==============================

Source: commit 93dd082, with the rest of the scheduler's pipelining, the egress FIFO on 18-bit
block ports, the shallower ingress path and no floorplan. Seeds 1 to 4 in sign-off mode. The run was
stopped during routing, because the placer's estimates showed the tx clock placed badly on every
seed and the cause was already known from run 5. The estimates after placement, which the routed
figures of earlier runs bettered by about a seventh:

======  ==========  ==========  ==========  ==========
Seed    clk_core    clk_rx      clk_tx      clk_reg
======  ==========  ==========  ==========  ==========
1       74.0 MHz    127.0 MHz   130.1 MHz   149.3 MHz
2       100.9 MHz   155.1 MHz   79.4 MHz    144.4 MHz
3       114.6 MHz   179.1 MHz   68.9 MHz    142.0 MHz
4       104.1 MHz   120.4 MHz   104.7 MHz   163.6 MHz
======  ==========  ==========  ==========  ==========

No routed figure was taken. The next run adds the tx region of ``flow/floorplan.py`` and the counter
banks' event register.

Run 7: tx region and counter event registers
============================================

Source: commit bb8caa9, which adds to run 6 the tx region of ``flow/floorplan.py`` and the counter
banks' event register. ``make pnr`` in sign-off mode (no ``--timing-allow-fail``), seeds 1 to 4 side
by side, with the hold check of ``flow/hold.sh`` on each seed. Router1 took 2,506 to 3,674 s on a
loaded machine. The bitstreams packed.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       34,419     83,640
TRELLIS_FF         21,308     83,640
TRELLIS_RAMW       272        10,455
DP16KD             116        208
TRELLIS_IO         46         365
EHXPLLL            2          4
=================  =========  =========

======  ==========  ==========  ==========  ==========  ====================  ==========
Seed    clk_core    clk_rx      clk_tx      clk_reg     Hold, fabric          Router1
======  ==========  ==========  ==========  ==========  ====================  ==========
1       119.0 MHz   174.4 MHz   210.9 MHz   150.1 MHz   0.349 ns on each      3,252 s
2       119.1 MHz   171.7 MHz   216.2 MHz   164.0 MHz   0.349 ns on each      3,674 s
3       118.0 MHz   167.3 MHz   232.7 MHz   151.0 MHz   0.349 ns on each      6,939 s
4       116.7 MHz   169.6 MHz   209.6 MHz   159.1 MHz   0.349 ns on each      2,506 s
target  90 MHz      150 MHz     150 MHz     50 MHz      0 ns
======  ==========  ==========  ==========  ==========  ====================  ==========

Every clock met its target on all four seeds, and every crossing met one destination period. Seed 3
needed twice the routing time of the others. Hold met on every fabric endpoint of every clock, with the worst slack
0.349 ns in nextpnr's delay model (a register into its neighbour's M input). The 181 IOLOGIC
endpoints have stand-in timing in nextpnr-ecp5 and were not checked, so each summary reads MISSED
for them and the sign-off run exits with an error on that line alone.

Worst paths of seed 1::

  clk_core: 8.40 ns, 6.28 ns of it routing, 19 steps
    to   core.writer.end_pos_c...
  clk_rx: 5.74 ns, 3.97 ns of it routing, 15 steps
    to   rx_path.decoder.filler1_TRELLIS_FF_Q
  clk_tx: 4.74 ns, 3.63 ns of it routing, 11 steps
    to   tx_path.line.look_escape_TRELLIS_FF_Q

=========  ================  ================  ================
Clock      Run 4 (77e68cf)   Run 5 (e6290e1)   Run 7 (bb8caa9)
=========  ================  ================  ================
clk_core   79.5 - 84.3 MHz   105.1 - 107.5     116.7 - 119.1
clk_rx     141.5 - 154.0     152.9 - 173.9     167.3 - 174.4
clk_tx     102.1 - 121.4     136.3 - 157.1     209.6 - 232.7
=========  ================  ================  ================

``tools/netlist_depth.py`` on this netlist gives at most 9 LUT levels on clk_core (the egress FIFO's
write side), 7 on clk_rx and 5 on clk_tx. With the tx domain held beside bank 3 the worst tx path
fell from 7.34 ns, most of it one route across the die, to under 4.8 ns. The placement of seed 1 is
shown with the tx path (magenta) in its region at the bottom right.

After this run only the lead constants of ``rtl/pos_pkg.sv`` changed in the RTL (floor 36 and
default 44 words, commit 6182a7e); run 8 places and routes that commit.

Run 8: first closure
====================

Source: commit 7a4c184, the RTL of run 7 with the lead's floor and default raised to 36 and 44
words. ``make pnr`` in sign-off mode, seeds 1 to 4 side by side, with the hold check. Router1 took
1,667 to 5,819 s. The bitstreams packed.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       34,412     83,640
TRELLIS_FF         21,308     83,640
TRELLIS_RAMW       272        10,455
DP16KD             116        208
=================  =========  =========

======  ==========  ==========  ==========  ==========  ====================  ==========
Seed    clk_core    clk_rx      clk_tx      clk_reg     Hold, fabric          Router1
======  ==========  ==========  ==========  ==========  ====================  ==========
1       115.9 MHz   172.7 MHz   211.8 MHz   154.4 MHz   0.349 ns on each      1,921 s
2       118.5 MHz   182.6 MHz   219.9 MHz   149.9 MHz   0.349 ns on each      1,780 s
3       113.7 MHz   154.8 MHz   214.8 MHz   149.4 MHz   0.349 ns on each      5,819 s
4       110.0 MHz   154.7 MHz   226.1 MHz   155.5 MHz   0.349 ns on each      1,667 s
target  90 MHz      150 MHz     150 MHz     50 MHz      0 ns
======  ==========  ==========  ==========  ==========  ====================  ==========

Every clock met on all four seeds and every crossing met one destination period; hold met on
every fabric endpoint, and the 181 IOLOGIC endpoints were not checked, as in run 7. The worst core
path is the writer's end position logic or the packer's write into the egress FIFO, 8.4 to 9.1 ns
of the 11.1 ns period, about three quarters of it routing. The worst rx path, 5.5 to 6.5 ns, ends
in the decoder's header check, and the worst tx path, 4.4 to 4.7 ns, in the lanes' nibble
register. The placement of seed 1 is in ``full/placement_seed1.png``: rx lanes red, rx deskew,
decoder and link FIFO green, buffer yellow, writer blue, scheduler orange, CRC slots purple,
stuffer cyan, tx path magenta, registers and counters lime, other grey.


Trial runs between runs 8 and 9
===============================

Two single-seed runs were made while the RTL below was being merged. Seed 1 of commit 372396b
(counter bank reset fix, before the crossing fixes), in sign-off mode, met every clock (clk_core
109.7 MHz) and failed only the new crossing check on the counter bank (1,620 bundle paths and 314
paths matching no single row). Seed 1 of commit 5c9874d (the crossing fixes alone), in figures
mode, met every crossing rule but missed ``clk_core`` at 89.8 MHz and ``clk_rx`` at 149.5 MHz, in
the writer and the deskew, which that commit does not touch (runs/crossings.rst). Its seed 2 was
stopped unrouted. In run 9, on the merged RTL, seed 1 meets both clocks.

Run 9: abort at once, training words, crossing fixes
====================================================

Source: commit e0aca8f, with the abort at once on loss, the writer's early pad, the egress
training words, the counter bank reset and crossing fixes, and the sign-off checks of IOLOGIC
timing and of every crossing path in ``flow/full.sh``. ``make pnr`` in sign-off mode from a clean
clone with an empty build folder, seeds 1 to 4 side by side on a machine shared with simulations.
The bitstreams packed. The RTL of the later commits differs from it only in a comment.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       34,702     83,640
TRELLIS_FF         21,793     83,640
DP16KD             116        208
=================  =========  =========

======  ==========  ==========  ==========  ==========  ===========  ===========  ==========
Seed    clk_core    clk_rx      clk_tx      clk_reg     Hold,        Hold,        Router1
                                                        fabric       IOLOGIC
======  ==========  ==========  ==========  ==========  ===========  ===========  ==========
1       104.3 MHz   160.5 MHz   216.7 MHz   152.5 MHz   0.349 ns     0.502 ns     3,042 s
2       99.5 MHz    158.0 MHz   213.8 MHz   154.3 MHz   0.349 ns     0.569 ns     2,792 s
3       104.2 MHz   161.1 MHz   224.0 MHz   147.0 MHz   0.349 ns     0.611 ns     2,106 s
4       unrouted    unrouted    unrouted    unrouted                              stopped
target  90 MHz      150 MHz     150 MHz     50 MHz      0 ns         0 ns
======  ==========  ==========  ==========  ==========  ===========  ===========  ==========

Seeds 1 to 3 passed sign-off: every clock, hold on every fabric endpoint and on every connection
to and from the IOLOGIC cells, and every crossing path within its bound (0 failing of 39 gray
pointer, 394 bundle, 34 reset, 18 level and 37 gearing paths on each). The core margin is smaller
than in run 8. The worst core path, 9.6 to 10.1 ns, now runs through the writer's fill counter
and into the scheduler, with 7.5 to 8.6 ns of routing. Seed 4 was still in router1 after
7,247 s, with 46,435 of 148,424 arcs left, when it was stopped. Its placement had
estimated clk_core at 89.2 MHz and clk_rx at 133.3 MHz, against 71.8 and 159.7 MHz for seed 1,
which routed to 104.3 and 160.5 MHz.

Run 10: release 1.0
===================

Source: commit aa4f63d, whose RTL differs from run 9 only in a comment. ``make pnr`` in sign-off
mode from a clean clone with an empty build folder, with the other release targets (runs/release.rst).
Seeds 1 to 3 gave exactly the figures of run 9 and passed sign-off, and seed 4 again did not
finish routing. ``full/placement_seed1.png`` is now the placement of seed 1 of this run.

Run 11: buffer blocks fixed
===========================

Source: commit 6e0ad07, with the overflow buffer's blocks placed by ``flow/floorplan.py`` and the
writer's gauge output registered. ``make pnr`` in sign-off mode, seeds 1 to 4. Every seed passed
sign-off, seed 4 included, with router1 taking 1,222 to 1,760 s and ``clk_core`` at 106.6 to
117.3 MHz. The cause, the fix and the figures are in runs/routing.rst.

Run 12: FCS-16 option, before release 1.1
=========================================

Source: commit 245de49, the FCS-16 option with the floorplan of run 11, before the DR-51 fix of
the scheduler and packer. ``make pnr`` in sign-off mode, seeds 1 to 4, on a machine loaded with
the release's other runs (load 17 to 27 on 15 cores). Seed 1 passed sign-off with router1 taking
1,172 s: ``clk_core`` 115.9, ``clk_rx`` 163.7, ``clk_tx`` 193.2 and ``clk_reg`` 152.8 MHz. Its worst
``clk_tx`` path is new, from the egress FIFO's tx reset flip-flop, which now gates the read request,
to a block RAM, 5.17 ns. Seeds 2 to 4 still had 4,440 to 5,646 arcs to route after about 2,150 s of
router1 when they were stopped to free the machine for the release run, so they gave no figures.
The run showed that the FCS-16 option fits the floorplan and meets every clock on the committed
seed before the release was started.

Run 13: release 1.1
===================

Source: commit d7d11ea. ``make pnr`` in sign-off mode from a clean clone with an empty build
folder, with the other release targets, after a first set on commit 609e9fb, whose RTL is the same
and whose summaries were identical line for line. Every seed passed sign-off, with ``clk_core``
at 112.7 to 122.7 MHz and router1 taking 1,100 to 1,562 s. The figures are in
runs/release_1_1.rst, and ``full/placement_seed1.png`` is now the placement of seed 1 of this run.
