========================================
Clock crossings of runs 7, 8, 9 and 10
========================================

``flow/crossings.py`` at commit 94b3ca7 was first run on the routed designs of a build folder that
was taken to hold run 8 but holds run 7 (commit bb8caa9; its clock figures and its 34,419 LUTs are
run 7's). The sections Seed 1, Seeds and Failures below give those run 7 figures. The check was
then run again, at the same commit, on copies of run 8 (commit 7a4c184), seeds 1 to 4, whose
figures are in the section Run 8. Each seed was checked with::

    python3 flow/crossings.py build/run8/seed$SEED
    python3 flow/report.py --crossings build/run8/seed$SEED/crossings.json \
        build/run8/seed$SEED/report.json

Each seed took 7 to 9.5 s. The check fails on all four seeds of both runs. Two crossings of the
counter bank break the destination rules on every seed. On run 7 seed 1 the ECLKSYNCB STOP of the
rx gearing arrives 0.141 ns after one ``rx_eclk`` period; on run 8 it meets on every seed. Every
other crossing is of its kind, with one source domain, within its bound and matched to one row of
the specification's table. ``flow/full.sh`` itself was not run, so no sign-off summary of either
run carries these lines.

Run 8
=====

The crossing part of the summary of seed 1::

  FIFO storage                              0 paths  20 block RAMs  0 failing  met
  asynchronous assert, two-flop release    34 paths  worst 4.529 of 6.666 ns  from pins 8.543 ns  0 failing  met
  bundle with toggle                     1689 paths  worst 4.284 of 6.666 ns  skew 0.609 of 11.111 ns  1642 failing  MISSED
  gearing control                          37 paths  worst 2.436 of 3.333 ns  0 failing  met
  gray FIFO pointers                       39 paths  worst 1.227 of 6.666 ns  skew 0.741 of 11.111 ns  0 failing  met
  level, two flip-flops                    18 paths  worst 2.946 of 6.666 ns  from pins 5.651 ns  0 failing  met
  no row                                  292 paths  worst 4.220 of 20.000 ns  292 failing  MISSED

=====  ==============  ==============  ==============  =================
Seed   rx STOP         tx STOP         Gray pointers   Failing paths
=====  ==============  ==============  ==============  =================
1      2.436 ns        1.965 ns        1.227 ns        1,934
2      2.017 ns        2.209 ns        1.281 ns        1,934
3      3.096 ns        1.836 ns        1.331 ns        1,934
4      2.245 ns        2.214 ns        1.324 ns        1,934
=====  ==============  ==============  ==============  =================

The failing paths are the two counter bank crossings of the Failures section. In run 8, 292 of the
snapshot paths match both the counter snapshot row and the live status row, because Yosys named
their registers after a live status net, and they are listed as matching no single row.

Run 7, seed 1
=============

The crossing part of the summary::

  FIFO storage                              0 paths  20 block RAMs  0 failing  met
  asynchronous assert, two-flop release    34 paths  worst 4.781 of 6.666 ns  from pins 8.619 ns  0 failing  met
  bundle with toggle                     1981 paths  worst 3.903 of 6.666 ns  skew 0.969 of 11.111 ns  1934 failing  MISSED
  gearing control                          37 paths  worst 3.474 of 3.333 ns  1 failing  MISSED
  gray FIFO pointers                       39 paths  worst 1.293 of 6.666 ns  skew 0.375 of 6.666 ns  0 failing  met
  level, two flip-flops                    18 paths  worst 3.930 of 6.666 ns  from pins 6.045 ns  0 failing  met
  16 ingress pads on their forwarded edge clock, not crossings
  13 worst paths of nextpnr's report checked against the list

Reset paths from the ``reset_n`` pin and the PLL lock outputs have no launch clock and no bound,
and the worst of them is given as "from pins". All 13 worst cross-clock paths of nextpnr's report
are in the list with the same delay. A few lines of the list::

  link FIFO write pointer | rx -> core |  0.922  11.111 | rx_path.link_fifo.wr_gray_TRELLIS_FF_Q_5/Q (pos_async_fifo.sv:59) -> rx_path.link_fifo.wr_to_rd.meta_TRELLIS_FF_Q/M (pos_sync2.sv:13)
  egress FIFO write pointer | core -> tx |  0.973   6.666 | tx_path.fifo.wr_gray0_TRELLIS_FF_Q_3/Q (pos_egress_fifo.sv:97) -> tx_path.fifo.wr_ptr_sync.meta_TRELLIS_FF_Q/M (pos_sync2.sv:13)
  core settings | reg -> core |  1.528  11.111 | regs.release_words_TRELLIS_FF_Q_1/Q (pos_regs.sv:107) -> core.writer.drop_mode_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_B0_TRELLIS_FF_Q/M (pos_core.sv:50)
  tx reset | pin -> tx |  8.619       - | reset_n$tr_io/O (pin) -> clocks.rst_tx_TRELLIS_FF_Q/LSR (pos_reset_sync.sv:9)
  rx gearing start | core -> rx_eclk |  3.474   3.333 | rx_monitor.eclk_stop_TRELLIS_FF_Q/Q (pos_rx_monitor.sv:60) -> clocks.rx_eclk_sync/STOP (pos_clocks.sv:80) | FAILS: routed delay over one destination period
  link FIFO storage | rx -> core |      -       - | inside rx_path.link_fifo.mem.0.0

Register names are the netlist's, which Yosys often takes from a neighbouring net, so the RTL file
and line follow each name. The capture register of ``release_words`` above is one of them.

=========================  =====  =======  ==================  ==================
Kind                       Paths  Failing  Worst delay, bound  Worst skew, bound
=========================  =====  =======  ==================  ==================
gray FIFO pointers         39     0        1.293 of 6.666 ns   0.375 of 6.666 ns
level, two flip-flops      18     0        3.930 of 6.666 ns
bundle with toggle         1,981  1,934    3.903 of 6.666 ns   0.969 of 11.111 ns
reset synchronizers        34     0        4.781 of 6.666 ns
gearing control            37     1        3.474 of 3.333 ns
FIFO storage               20     0        in the block RAM
=========================  =====  =======  ==================  ==================

The worst passing bundle path is 2.113 of 6.666 ns, and the worst passing gearing path is the
CLKDIVF RST at 2.948 of 3.333 ns.

Run 7, seeds
============

=====  ==============  ==============  ==============  ================  =================
Seed   rx STOP         tx STOP         Gray pointers   Bundle skew       Failing paths
=====  ==============  ==============  ==============  ================  =================
1      3.474 ns        1.993 ns        1.293 ns        0.969 ns          1,935
2      2.323 ns        2.639 ns        1.379 ns        1.185 ns          1,934
3      3.224 ns        2.513 ns        1.600 ns        0.834 ns          1,934
4      1.890 ns        2.685 ns        1.313 ns        0.885 ns          1,934
=====  ==============  ==============  ==============  ================  =================

The paths and their destinations are the same on every seed.

Failures
========

**Counter snapshots to the register domain** (334 paths on every seed). The SPI target loads
``read_data`` into its shift register (``pos_spi_target.sv:38``) eight SCK edges after the
command octet, and for the fill and counter addresses ``read_data`` is the snapshot register of
the core or tx counter bank (``pos_counter_bank.sv:27``) through the read multiplexer of
``pos_regs``. The shift register is enabled by the SPI bit count and not by a toggle synchronized
from the core or tx domain, and its multiplexer takes registers of both domains. The snapshot is
stable by the time it is loaded only because eight SCK edges take far longer than the two-flop
crossing of the snapshot toggle and a few core cycles. No acknowledge comes back as the
specification's bundle kind requires. A fix needs a toggle from each bank back to the register
domain and a capture register per bank, which is more than a one-line change to a synchronizer.

**Clear index to the counters** (1,600 paths on every seed). ``clear_index`` (``pos_regs.sv:66``)
reaches each of the 256 core and 64 tx counter flip-flops through the clear logic of
``pos_counter_bank`` (``clear_sync != clear_seen && clear_index == i``). The counters have no
clock enable, so the index enters their data logic directly instead of a register loaded on the
synchronized toggle. The index changes only with the clear toggle and settles within 3.9 ns, long
before the toggle has crossed, so a clear takes the right counter, but the structure is not one
the rules accept. The fix is a register in each bank that takes ``clear_index`` on the
synchronized toggle, one cycle ahead of the clear.

**rx ECLKSYNCB STOP on seed 1** (1 path). ``rx_monitor.eclk_stop`` in the core domain reaches
``clocks.rx_eclk_sync/STOP`` at the left edge in 3.474 ns against one ``rx_eclk`` period of
3.333 ns, 3.079 ns of it routing. The STOP input is sampled by the ECLKSYNCB itself and changes
only in steps 16 core cycles apart, so a late STOP moves the stop of the edge clock by one cycle
and nothing else. Either the bound of gearing control is set to the step of the start sequence,
which is a decision on the specification's target, or the register is kept near the ECLKSYNCB in
the floorplan. Neither was done.

Fix of the counter and gearing crossings
========================================

The counter banks now copy their counters into a snapshot register without reset and flip a ready
toggle in the same cycle. The register block passes each bank's ready toggle through its own
``pos_sync2`` (``regs.core_snapshot_sync``, ``regs.tx_snapshot_sync``) and loads the snapshot into
a capture register on its edge, and the read multiplexer takes only the capture registers. Each
bank loads ``clear_index`` into an index register on the synchronized clear toggle and clears from
it one cycle later (commit 5c9874d). Gearing control is bounded by one step of the gearing start,
16 cycles of its sequencing clock, which the specification states and ``flow/crossings.py`` reads
from it, and ``tb_rx_monitor`` and the new ``tb_tx_start`` fail on a shorter step (commit 5cff7b9).
A lost tx lock also restarts the tx step timer. Without that, the short Icarus run of
``tb_tx_start`` saw STOP rise again 9, 14 and 15 ``reg_clk`` cycles after a lost lock had dropped it,
because the free-running timer could end the first step at any point.

``make synth`` and ``flow/full.sh build/full 1 figures`` were run on the RTL of commit 5c9874d with
the check and specification of commit 5cff7b9. Placement took 303 s and router1 2,244 s, about
46 minutes in all on a loaded machine, and the bitstream packed. The crossing part of the summary::

  FIFO storage                              0 paths  20 block RAMs  0 failing  met
  asynchronous assert, two-flop release    34 paths  worst 4.782 of 6.666 ns  from pins 9.900 ns  0 failing  met
  bundle with toggle                      394 paths  worst 1.496 of 6.666 ns  skew 0.361 of 6.666 ns  0 failing  met
  gearing control                          37 paths  worst 2.911 of 177.776 ns  0 failing  met
  gray FIFO pointers                       39 paths  worst 1.568 of 6.666 ns  skew 0.654 of 6.666 ns  0 failing  met
  level, two flip-flops                    18 paths  worst 2.873 of 6.666 ns  from pins 7.079 ns  0 failing  met

The snapshots reach 270 core and 64 tx capture registers in at most 1.644 ns against 20 ns, spread
by 0.873 ns, and the clear index reaches 5 core and 6 tx index registers in at most 1.485 ns.

=========================  ========================  ========================
Seed 1                     Run 8, commit 7a4c184     Commit 5c9874d
=========================  ========================  ========================
failing crossing paths     1,935                     0
bundle with toggle         1,981 paths, 1,934 fail   394 paths, 0 fail
gearing control, worst     3.474 of 3.333 ns         2.911 of 177.776 ns
gray pointers, worst       1.293 ns                  1.568 ns
``clk_core``               119.0 MHz                 89.8 MHz, missed
``clk_rx``                 174.4 MHz                 149.5 MHz, missed
``clk_tx``                 210.9 MHz                 213.7 MHz
``clk_reg``                150.1 MHz                 158.7 MHz
hold, worst fabric slack   0.349 ns                  0.349 ns
LUTs, flip-flops           34,419, 21,308            34,484, 21,676
=========================  ========================  ========================

Seed 1 met every crossing rule but missed two clocks in logic that the change does not touch. The
worst ``clk_core`` path (11.13 ns) runs from ``core.writer.used`` to ``core.writer.end_pos_c``
with 9.66 ns of routing, three routes of 2.3 to 3.3 ns between writer cells placed at columns 38
and 97 to 109, and the worst ``clk_rx`` path (6.69 ns) from the deskew to the decoder. The writer
was spread across the die by the placer, not lengthened by the register block.

Seed 2 of the same netlist (``flow/full.sh build/full 2 figures``) was stopped after 81 minutes,
with router1 at 4,364 s and 35,451 arcs still to route, falling by about 600 a minute, so it gives
no figures. Whether the two missed clocks of seed 1 come from the placement of that seed alone is
therefore not known.

The check of commit 5cff7b9 was also run on the routed design of run 8, seed 1, to see that its
change keeps the old figures: gearing control is met (3.474 of 177.776 ns), and the clear index
(1,600 paths) and the snapshot paths (334, now under no row because the table names the new
capture synchronizers) fail as before.

Runs 9 and 10
=============

``flow/full.sh`` runs the check in sign-off mode. On run 9 (commit e0aca8f) and on release 1.0
(run 10, commit aa4f63d, runs/release.rst), seeds 1 to 3, every crossing path is of its kind and
within its bound, 0 failing: 39 gray pointer paths (worst 1.331 to 1.402 ns of 6.666 ns, skew
0.475 to 0.524 ns), 394 bundle paths (1.559 to 1.678 ns of 6.666 ns), 34 reset paths (4.585 to
4.982 ns of 6.666 ns), 18 level paths (2.317 to 2.861 ns of 6.666 ns) and 37 gearing control paths
(2.905 to 3.240 ns against one step of the start sequence, 177.8 ns on rx and 320 ns on tx), with all 13 worst paths of nextpnr's report found in the
list. Seed 4 did not finish routing in either run and was not checked.

Reset crossings
===============

``flow/crossings.py`` ended a reset crossing at the reset pin of a reset synchronizer and did not
follow the reset into the registers that it sets or clears. The egress FIFO's core side is reset by
``core_side_reset``, whose input is ``rst_core || rst_tx``, so a tx reset alone sets
``core_stopped`` and clears ``rd_ptr_seen`` at any point of a ``core_clk`` cycle, and both reach the
scheduler, the packer and the core register ``fifo_seen`` without a synchronizer. The tx side is
reset by ``tx_side_reset`` from ``rst_tx || rst_core`` in the same way. No such path was listed,
so the statement that every crossing path is listed did not hold.

The check now finds, for every flip-flop with an asynchronous set or reset, the launch points
outside its clock that assert it, and lists each path from it to a register of its clock whose reset
does not come from the same launch point (specification, Clock domain crossings). A reset that
clears both ends, such as the core reset for the FIFO's core side and the scheduler, gives no path.
A register without reset is judged against the launch points that every reset flip-flop of its
clock shares. A reset crossing may end only at the first flip-flop of a ``pos_sync2`` of a level row
or in a block RAM of the same FIFO. The table gains the row of the egress FIFO's stop flag, tx to
core through ``tx_path.fifo.stop_sync``.

Small designs
-------------

The small design of the crossing tests gains a stop flag in ``ref_clk_p`` that ``osc_clk``'s reset
sets, taken through ``stop_sync``. It passes with one reset crossing, matched to its row, and six
reset synchronizer paths instead of two, because ``osc_clk`` now has a reset synchronizer of its
own and the flag another. The planted fault ``PLANT_RESET_LEAK`` feeds the flag into a register of
``ref_clk_p`` that only ``ref_clk_p``'s reset clears, and fails::

  FAILS: no row: destination not cleared by the reset from osc_clk, and neither a synchronizer nor the storage of the same FIFO, 1 path, for example stopped_TRELLIS_FF_Q/Q (two_clocks.sv:66) -> stopped_TRELLIS_FF_DI/M (two_clocks.sv:74)

The check of commit 66134a2 passes that netlist apart from the new table row, which it cannot
match. ``tests/test_crossings.py`` passes, 29 tests.

The egress FIFO of commit 66134a2 was also placed and routed alone in a wrapper with a core and a
tx reset and a few registers of each clock standing for the scheduler and the egress line, and
once more with ``stop_sync`` added and ``rd_ptr_sync`` and ``rd_ptr_seen`` cleared by ``rst_core``
alone. The wrapper stays outside the repository. In it ``osc_clk`` plays ``core_clk`` and
``ref_clk_p`` plays ``tx_clk``.

=====================================================  ==============  ==================
Reset crossing paths in the wrapper                    Commit 66134a2  With ``stop_sync``
=====================================================  ==============  ==================
core side into the blocks' write ports, allowed        400             400
tx side into the blocks' read addresses, allowed       320             320
``core_stopped`` to ``stop_sync``, allowed             0               1
``core_stopped`` to core registers, failing            2               0
``rd_ptr_seen`` to core registers, failing             14              0
``wr_ptr`` through ``level`` to a core register,       7               7
failing
tx side to tx registers, failing                       14              14
=====================================================  ==============  ==================

``level`` is left open at the top level, so its seven paths belong to the wrapper alone. With
``stop_sync`` the core side has no other failing path, and the stop flag reaches its synchronizer
in 0.939 ns (the copy of the FIFO was read as ``mended_fifo.sv``)::

  stop flag | ref_clk_p reset -> osc_clk |  0.939  40.000 | fifo.core_stopped_TRELLIS_FF_Q/Q (mended_fifo.sv:88) -> fifo.stop_sync.meta_TRELLIS_FF_Q/M (pos_sync2.sv:13)

The tx side fails in both. A core reset alone sets ``tx_reset`` and clears ``rd_ptr``, ``at_read``,
``at_next`` and ``popped`` at any point of a ``tx_clk`` cycle, and ``rd_valid``, ``rd_count`` and
``rd_data`` (through ``head_bank``) and the read request gate ``pop`` go straight into registers of
the egress line that only the tx reset clears.

Full design, seed 1
-------------------

The check was run on a copy of the routed design of ``flow/full.sh build/full 1 figures`` on commit
66134a2, whose own list (the check of that commit) has 0 failing paths. Router1 took about 95
minutes on a loaded machine. The check fails with 454 reset crossing paths and the new row, which
the RTL of that commit cannot match. Every other kind is as before::

  level, two flip-flops                    19 paths  worst 2.349 of 6.666 ns  from pins 6.057 ns  0 failing  met
  reset crossings                        1360 paths  worst 5.877 of 6.666 ns  454 failing  MISSED
  FAILS: row 'egress FIFO stop flag' of the crossing table matches no path
  FAILS: no row: destination not cleared by the reset from tx, and neither a synchronizer nor the storage of the same FIFO, 59 paths, for example tx_path.fifo.rd_ptr_seen_TRELLIS_FF_Q_1/Q (pos_egress_fifo.sv:127) -> core.scheduler.issue_starved_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_A_TRELLIS_FF_Q/DI (pos_scheduler.sv:1139)
  FAILS: no row: destination not cleared by the reset from core, and neither a synchronizer nor the storage of the same FIFO, 394 paths, for example tx_path.fifo.tx_reset_TRELLIS_FF_Q/Q (pos_reset_sync.sv:9) -> tx_path.fifo.flushed_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q/DI (pos_egress_line.sv:97)
  FAILS: no row: destination not cleared by the reset from rx, and neither a synchronizer nor the storage of the same FIFO, 1 path, for example rx_monitor.lf_hold_LUT4_B_Z_TRELLIS_FF_CE/Q (pos_async_fifo.sv:93) -> core.writer.in_valid_TRELLIS_FF_Q/DI (pos_writer.sv:94)

Before the routing ended, the same netlist was placed with ``--no-route`` and checked on estimated
delays, which gave the same 1,360 paths and 454 failing ones.

==========================================================  =====  =======
Reset crossings, commit 66134a2                             Paths  Failing
==========================================================  =====  =======
tx reset: ``rd_ptr_seen`` to the scheduler                  42     42
tx reset: ``core_stopped`` to the scheduler and the packer  17     17
tx reset: egress FIFO core side into its blocks             400    0
core reset: egress FIFO tx side to the egress line          311    311
core reset: egress FIFO tx side into its blocks             320    0
core reset: link FIFO write side to the decoder and the     83     83
CRC-16 unit
rx reset: link FIFO read side to the writer                 1      1
rx reset: link FIFO read side into its blocks               120    0
core reset: link FIFO write side into its blocks            66     0
Total                                                       1,360  454
==========================================================  =====  =======

The failing classes are the egress FIFO's core side, which the stop flag row fixes, its tx side, and
both sides of the link FIFO, which is reset the same way (``rd_rst | wr_rst`` on each side). Each
clock's own reset was found as the reset pin, the lock of a PLL (the tx PLL for tx, the core PLL
for the others) and the registers of other domains that request that reset (one for core and rx,
two for tx, none for reg).

Full design with the stop flag synchronizer
-------------------------------------------

``make pnr`` in sign-off mode on commit 1fdd184 ran the extended check on seeds 1, 2 and 4
(runs/fill_rule_closure.rst). On each of them the stop flag (``tx_path.fifo.stop_sync``) and the
egress line's training hold (``core.training_sync``) match their rows, the 59 paths from the tx
reset into the scheduler and the packer are gone, and 1,302 reset crossing paths remain, of which
the 395 of the core and rx resets fail as on the base run (DR-57)::

  reset crossings                        1302 paths  worst 4.913 of 6.666 ns  395 failing  MISSED
  no row: destination not cleared by the reset from core, and neither a synchronizer nor the storage of the same FIFO, 394 paths
  no row: destination not cleared by the reset from rx, and neither a synchronizer nor the storage of the same FIFO, 1 path

The worst reset crossing was 4.913, 5.319 and 5.252 ns on seeds 1, 2 and 4 against 6.666 ns.

Full design with the synchronized FIFO stops
--------------------------------------------

``make pnr`` in sign-off mode on commit 05b59ae ran the check on all four seeds
(runs/reset_crossing_closure.rst), where each FIFO side takes the other domain's reset through a
``pos_sync2``. Every path meets its rule on every seed. The rows of the link FIFO's and the egress
FIFO's core and rx resets each match one level path, and the reset crossings fell to 401 paths, of
which 400 run from the tx reset into the egress FIFO's block RAMs and none fails::

  reset crossings                         401 paths  worst 0.915 of 11.111 ns  0 failing  met

The worst reset crossing was 0.915, 1.009, 1.388 and 1.616 ns on seeds 1 to 4.

Not checked
===========

- ``flow/full.sh`` and ``make pnr`` with the check; the check was run on the copied outputs.
- The gray coding of the pointers and the stability of a bundle until its capture, which the
  check takes from the RTL and its testbenches.
- Hold on crossings, and the IOLOGIC, whose nextpnr timing is a stand-in. The transfer between
  an edge clock and its divided clock inside each IDDRX2F and ODDRX2F is not listed.
- Any run other than runs 7 and 8 and seed 1 of commit 5c9874d. Seed 2 of that commit was stopped
  before routing ended, and seeds 3 and 4 and the sign-off mode were not run.
- Seed 3 of commit 1fdd184 (see runs/fill_rule_closure.rst), which did not finish routing.
- A register without reset that must keep its value through its own clock's reset, such as a
  request toggle, against that reset, and the reset of an IOLOGIC beyond the gearing control.
