=======================
Routing of release 1.0
=======================

Release 1.0 (commit aa4f63d) met every clock on seeds 1 to 3 of ``make pnr``, but router1 took
2,187 to 3,172 s on them and seed 4 never finished routing (runs/release.rst). Its worst core path
ran from the writer's fill counter into the writer's store control and back, about 80 % routing.
This record gives the cause from the routers' own figures, the fix, and the four seeds of the
fixed design.

Cause
=====

The release netlist (``/var/cache/camelback-pos/release/full``) was placed again on seeds 1 and 4
with the flow's options and routed with ``--router router2 --router2-heatmap``, whose heatmaps
count the overused wires by tile, net and wire type after each iteration. Router2 did not converge
either. Its overuse, the excess use summed over every wire, fell from 71,055 and 70,868 after the
first iteration to 14,507 and 18,516 after the tenth, then stayed there, and the runs were stopped
after 14 and 15 iterations (16,007 and 21,448). The router is therefore not the cause: neither router can resolve this
placement. ``flow/congestion.py`` gives the figures below from the seed 1 heatmap of iteration 9
and the routed design of the release run (the same placement, since the static placer is
deterministic)::

  router2 iteration 9: 29026 overused wire uses
    by unit of the net: stuffer 39%, buffer 32%, scheduler 11%, CRC slots 11%, other 3%, writer 2%
    by wire type: V02 3281, H02 2681, H06 2556, NONE 2487, V06 1237, H01 831, V01 628, H00 472

  hottest 8x8-tile regions by router2 overuse
      columns      rows  fill pins/tile wires/tile  overuse  units
      88-95     40-47     54%      21.4       53.5     1180  stuffer 99%, scheduler 1%, writer 1%
      80-87     40-47     61%      21.0       52.5     1152  stuffer 91%, other 7%, buffer 2%
      56-63     16-23     80%      30.9       54.9     1082  CRC slots 70%, scheduler 22%, buffer 8%
      88-95     48-55     72%      28.0       53.1     1055  stuffer 100%, writer 0%

The overuse gathers around block RAM rows 22 and 46. On iteration 10, rows 19 to 25 and 43 to 49
(14 of 96 rows) held 37 % of the overuse on seed 1 and 40 % on seed 4, and the busiest rows of
seed 4 were 42 to 48. Those two rows hold the 96 blocks of the overflow buffer, and the dense
units (stuffer, CRC slots, scheduler) were placed across them. The buffer's own nets were the
largest single load on the routing::

  placement by unit, release 1.0 seed 1
    unit                            cells   columns      rows  fill   nets  span  share  wires x0/x1  x2     x6
    buffer                           6763   12-57     18-61      7%  10219  13.3  44.0%    12726  28843  26138
    stuffer                         16739   72-115    31-86     63%  17963   3.9  22.8%    18994  45602  17098

  block RAM by unit: blocks, rows, memories and the mean column span of a memory's blocks
    buffer                           96  rows 22, 46, 70  24 memories, span 54.9 columns

The buffer holds 24 banks of 4 blocks, and the four blocks of a bank, which share an address, a
write data copy and a read OR, lay on average 55 columns apart. The static placer's block RAM
legalisation raised its wirelength estimate by 135,000 to 169,000 tiles on the four seeds, about
half of the final total. The buffer's nets made 44 % of the design's half-perimeter wirelength and
used 26,138 of the 59,939 six-tile wires, across the rows where the stuffer and the CRC slots were
densest.

Fix
===

``flow/floorplan.py`` now places the buffer's blocks before placement, each group of four banks on
16 adjacent sites, groups 0 to 2 in row 22 and 3 to 5 in row 46 (floorplan document, Overflow
buffer blocks). The block RAM legalisation then raises the estimate by 12,609 to 15,363 tiles on
the four seeds, a bank's blocks span 7 columns, and the buffer's part of the wirelength falls to
37 %.

The writer's ``fill`` output, which feeds only the core counter bank's gauge register, is now a
registered copy of the fill counter ``used``. The counter itself had been drawn towards the counter
bank at the right edge (column 109 on seed 1, 106 on seed 2) while the store control it feeds
through ``flush_c`` and ``write_c`` sat at columns 37 to 48, and the worst core path crossed that
distance twice. The copy adds 14 flip-flops and one cycle to ``FILL``, which is read through a
snapshot in any case.

Two floorplan alternatives were tried on the fixed netlist in figures mode and dropped. A region
for the writer (columns 10 to 60, rows 26 to 68) slowed router1 on every run that had it. With the
buffer blocks fixed, seed 4 had 122,443 arcs left after 247 s against 83,804 after 325 s without
the region, and seed 1 had 119,212 left after 275 s against 106,356 after 216 s. Sites on
three rows of every four for the stuffer (with the writer region, buffer blocks free) left 5,828
arcs after 2,135 s, better than release 1.0 but slower than the buffer blocks alone, and made the
placer's refinement slower, so it was not kept. ``flow/full.sh`` now gives nextpnr ``--threads 1``,
so that a seed uses one core in the placer as well, which leaves the placement unchanged (seed 1 of
the release netlist gave the same refinement figures with one thread and with the default).

Results
=======

``make pnr`` in sign-off mode, ``SEEDS="1 2 3 4"``, on commit 6e0ad07 (RTL of commit 0e825e5),
seeds side by side on a machine loaded by other simulations (load average 10 to 32 on 15 cores).
Every seed passed sign-off: every clock, hold on every fabric and IOLOGIC endpoint and every
crossing path within its bound (0 failing of 39 gray pointer, 394 bundle, 34 reset, 18 level and
37 gearing paths on each), and every bitstream packed. The branch's later commits change the
floorplan script only for designs without a core (it gives the same 96 buffer sites on this
netlist, compared before and after) and revert a trial RTL change, so this run stands for the
branch.

=================  =========  =========
Resource           Used       Available
=================  =========  =========
TRELLIS_COMB       34,785     83,640
TRELLIS_FF         21,807     83,640
TRELLIS_RAMW       272        10,455
DP16KD             116        208
=================  =========  =========

Release 1.0 (commit aa4f63d) against this run:

====  ===========  =========  ===========  ===========  ===========  ===========
Seed  Run          Router1    clk_core     clk_rx       clk_tx       clk_reg
====  ===========  =========  ===========  ===========  ===========  ===========
1     release 1.0  3,172 s    104.3 MHz    160.5 MHz    216.7 MHz    152.5 MHz
1     this run     1,330 s    117.3 MHz    169.4 MHz    205.5 MHz    147.6 MHz
2     release 1.0  2,986 s    99.5 MHz     158.0 MHz    213.8 MHz    154.3 MHz
2     this run     1,760 s    113.0 MHz    167.8 MHz    238.5 MHz    144.2 MHz
3     release 1.0  2,187 s    104.2 MHz    161.1 MHz    224.0 MHz    147.0 MHz
3     this run     1,222 s    106.6 MHz    170.6 MHz    235.4 MHz    147.8 MHz
4     release 1.0  stopped    unrouted     unrouted     unrouted     unrouted
4     this run     1,418 s    116.7 MHz    171.6 MHz    221.5 MHz    148.1 MHz
====  ===========  =========  ===========  ===========  ===========  ===========

Seed 4 of release 1.0 had 59,261 of 148,424 arcs left after 4,552 s of router1. Router1 needed
128,775 to 150,353 rip-ups here, against 127,869 to 169,418 on the release seeds that finished.
The worst hold slack was 0.349 ns on every seed but seed 1, where an ingress gearbox MOVE input
held 0.219 ns, and the worst IOLOGIC setup slack 3.271 to 3.396 ns.

The worst core path of each seed:

====  =======  =======  ====================================================================
Seed  Path     Routing  Start and end
====  =======  =======  ====================================================================
1     8.52 ns  6.33 ns  packer write data ``fifo_wr_data1`` to an egress FIFO block
2     8.85 ns  6.69 ns  writer store control (``hold_c``, ``flush_c``) at columns 40 to 53,
                        one route of 1.99 ns to column 75, ending in a flip-flop at column
                        73 that synthesis named after a scheduler net
3     9.38 ns  7.72 ns  writer ``e_sof_bad`` to the enable of ``used``, through the store
                        control at columns 46 to 76
4     8.57 ns  6.38 ns  packer write data ``fifo_wr_data0`` to an egress FIFO block
====  =======  =======  ====================================================================

On seeds 1 and 4 the worst core path is again the packer's write into the egress FIFO, as in run 8.
On seeds 2 and 3 it is still the writer's store control ahead of the fill counter, shorter than in
release 1.0 but with routes of 1.0 to 2.0 ns across it, because the writer's control is still
drawn towards the scheduler (columns 72 to 119 on seed 1) while its data path lies at columns 16
to 55.

The router's figures for the fixed placement of seed 4 come from the same placement routed again
with router2 and its heatmap. After iteration 10 its overuse was 8,410 against 18,516 on the
release placement of seed 4, and 16,696 uses of overused wires against 36,466, of which 37 %
against 40 % in rows 19 to 25 and 43 to 49::

  router2 iteration 10: 16696 overused wire uses
    by unit of the net: buffer 31%, stuffer 31%, CRC slots 18%, scheduler 10%, other 5%
    by wire type: V02 1894, NONE 1704, H02 1433, H06 1226, V06 688, H01 509, V01 397, H00 306

Router2 still did not converge on it (an overuse of 7,884 after 18 iterations, when it was
stopped), so router1 stays the flow's router. The congestion left is around row 46 between columns
48 and 71, where the CRC slots now sit beside the buffer's registers.

One more change was tried after this run and reverted. With the stop and drop thresholds compared
against the registered copy ``fill`` instead of ``used`` (commit 1b87012), so that the counter would
have no load towards the register block, the unit tests and 14 top-level scenarios (``thresholds``,
``stop``, ``overflow``, ``mixed``, ``backlog``) passed, but the counter stayed at columns 72 to 74
beside the scheduler. The four sign-off seeds routed in 823 to 986 s on a less loaded machine, with
``clk_core`` at 102.8, 107.3, 104.6 and 107.7 MHz, the writer path still worst on seeds 2 and 4
(9.32 and 9.28 ns), and seed 4 missed ``clk_rx`` at 147.3 MHz in the deskew to decoder path, so
the sign-off run failed. A writer region of columns 14 to 64 and rows 10 to 58 with the buffer
blocks fixed left 91,857 and 94,082 arcs after 586 and 550 s on seeds 3 and 2, against 18,156 to
31,661 after about 530 s in the run above, and was stopped.

``flow/congestion.py`` on seed 1 of this run::

  placement by unit
    unit                            cells   columns      rows  fill   nets  span  share  wires x0/x1  x2     x6
    buffer                           6762   19-104    20-47      6%  10218  10.6  37.2%    11928  27119  21343
    stuffer                         16780   49-110    55-91     68%  18008   4.2  25.8%    18264  45264  17157
  block RAM by unit
    buffer                           96  rows 22, 46  24 memories, span 7.2 columns
  device: 34785 LUTs in 6172 tiles, 5.64 a used tile; 2272 tiles with all 8 LUTs;
    half-perimeter wirelength 291039 tiles; 252750 routed wires

against 309,470 tiles and 263,787 routed wires on release 1.0, seed 1. The placement of seed 1 is
``full/placement_routing_seed1.png`` at commit 75a2eee, coloured as in runs/full_pnr.rst; the
committed picture is now that of release 1.1 (runs/release_1_1.rst). The buffer's blocks and
registers lie along rows 22 and 46, the scheduler above row 46 on the right, the CRC slots between
the rows in the centre and the stuffer below row 46.

The writer out of context (``flow/ooc.sh pos_writer 120``) met 152.8, 133.1 and 151.7 MHz on seeds
1 to 3 with 3,058 LUTs and 1,307 flip-flops, against 144.2 MHz and 1,293 flip-flops for the writer
of release 1.0 on seed 1. ``tests/test_unit_writer_sched.py`` and
``tests/test_unit_writer_sched_events.py`` gave 33 passed, and ``tests/test_top.py -k "mixed or
backlog"`` 6 passed and 2 skipped (the long scenarios, which run only under ``make long``).

What was not checked
====================

- The worst core path of seeds 2 and 3 still runs through the writer's store control ahead of its
  fill counter, with routes of up to 2 ns between the control and the counter. The threshold
  change above did not remove it, the writer region slowed routing and was stopped before its
  paths were known, and the store control itself was left alone.
- Router1 times were taken on a machine shared with simulations of other work (load average 10 to
  32 on 15 cores). They compare with release 1.0's, which were taken under load as well, but are
  not reproducible to the second.
- Router2 converged on neither placement. Whether more iterations or ``--router2-alt-weights`` would
  finish it was not tried.
- The link FIFO's four blocks are free and were placed in three rows (columns 4 to 28). It met
  every crossing rule, but it is not held together.
- The heatmaps of release seeds 2 and 3 were not made, and the writer region and the stuffer row
  cap were each tried on one or two seeds, in figures mode, with their routing stopped early.
- ``make ci`` was not run on this branch. The tests named above, ``tests/test_congestion.py``,
  ``make lint`` and the four sign-off seeds were.
