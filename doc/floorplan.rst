=========================
camelback-pos floorplan
=========================

The LFE5U-85F is a grid of 127 columns and 96 rows of tiles, numbered from the top left corner as
nextpnr names its sites (``X`` column, ``Y`` row). The I/O banks lie around the edge, in column 0,
column 126, row 0 and row 95, and four rows of block RAM cross the logic at rows 22, 46, 70 and 82.
The network processor is on the left of the board and the framer on the right, so the ingress link
and the stop pair take the left banks and the egress link and the framer reference the right banks.
The tx domain is held in a region and the overflow buffer's blocks are placed by the floorplan.
Every other unit is placed freely.


I/O banks
=========

======  ======  =========================  ================================================================
Bank    Side    Tiles                      Use
======  ======  =========================  ================================================================
0       top     columns 4 to 65, row 0     oscillator, reset, SPI host port, status outputs
1       top     columns 69 to 121, row 0   unused
2       right   rows 11 to 44, column 126  egress clock ``tx_clk_p`` (row 38)
3       right   rows 47 to 92, column 126  16 egress lanes (rows 47 to 92), framer reference (row 92)
4       bottom  columns 96 to 121, row 95  unused
6       left    rows 47 to 92, column 0    ingress clock ``rx_clk_p`` (row 47), 16 ingress lanes (rows 53
                                           to 77)
7       left    rows 11 to 44, column 0    stop pair (row 38)
8       bottom  columns 4 to 18, row 95    configuration pins, no port
======  ======  =========================  ================================================================

The tiles are those of each bank's pins in the CABGA756 package (Trellis package database), and the
rows of the ports are the sites of run 8 (commit 7a4c184, seed 1). The package has no pins of bank
5. The pins, pairs and supplies are given in the pin and bank plan.


Clock resources
===============

The two PLLs sit in opposite corners, each beside its reference pin, and the edge-clock resources
at the middle of the left and right edges, between banks 7 and 6 and between banks 2 and 3. All
sites are those of run 8, seed 1.

=====================================  ====================================  ============================
Resource                               Site                                  Fed by
=====================================  ====================================  ============================
core PLL                               X1/Y4/EHXPLL_UL, upper left           ``osc_clk``, pin B3, top edge
tx PLL                                 X124/Y94/EHXPLL_LR, lower right       ``ref_clk_p``, pin AD32,
                                                                             bank 3 row 92
rx ECLKSYNCB                           X0/Y47/ECLKSYNC0_BK6                  ``rx_clk_p``, PCLKT6_0
rx edge-clock buffer                   X0/Y47/ECLKBUF0                       rx ECLKSYNCB
rx CLKDIVF                             X0/Y46/CLKDIV0                        bank 6 edge clock
tx ECLKBRIDGECS                        X126/Y46/ECLKBRIDGECS0                tx PLL CLKOP
tx ECLKSYNCB                           X126/Y46/BRGECLKSYNC0                 bridge
tx edge-clock buffers                  X126/Y46/ECLKBUF0 (bank 2),           tx ECLKSYNCB, bridge wire
                                       X126/Y47/ECLKBUF0 (bank 3)
tx CLKDIVF                             X126/Y46/CLKDIV0                      bank 2 edge clock
DCCA of ``core_clk`` and ``reg_clk``   X67/Y0/TDCC0 and TDCC3, top centre    core PLL CLKOP and CLKOS
DCCA of ``rx_clk``                     X3/Y46/LDCC4, left centre             rx CLKDIVF
DCCA of ``tx_clk``                     X123/Y46/RDCC4, right centre          tx CLKDIVF
=====================================  ====================================  ============================

The tx PLL is in the corner next to the framer reference, 48 rows below the bridge, and its output
reaches the bridge on a dedicated wire. The settings of these resources are in the clock and reset
plan.


Block RAM
=========

The four block RAM rows hold 52 sites each, 208 in all, of which the image uses 116.

==================  ======  ==================================================
Memory              Blocks  Sites
==================  ======  ==================================================
overflow buffer     96      48 in row 22 and 48 in row 46, columns 8 to 116,
                            fixed by ``flow/floorplan.py``
link FIFO           4       placed freely, columns 4 to 28
egress FIFO         16      rows 70 and 82, columns 96 to 120, inside the tx
                            region
==================  ======  ==================================================

The buffer's blocks span two rows and most of their width, which is why its address, write data
and read multiplexer are pipelined (specification, Overflow buffer). The link and egress FIFO
sites are those of the run recorded in runs/routing.rst, seed 1.


Overflow buffer blocks
======================

The buffer is built of 6 groups of 4 banks, and each bank of 4 blocks side by side (512 words of
144 bits, 36 bits a block). A group has its own copy of the address and write data, and ORs the
read data of its four banks before the last level of the word multiplexer. ``flow/floorplan.py``
puts every group on 16 adjacent sites, its banks in order and the blocks of a bank side by side,
in the middle 48 sites of a row. The four sites left at the ends of each row are free for the link
FIFO.

=====  ===  ===============
Group  Row  Columns
=====  ===  ===============
0      22   8 to 42
1      22   44 to 80
2      22   82 to 116
3      46   8 to 42
4      46   44 to 80
5      46   82 to 116
=====  ===  ===============

Left to the static placer, the blocks were placed by its block RAM legalisation, which raised the
estimated wirelength by 135,000 to 169,000 tiles on the four seeds of release 1.0, and the four
blocks of a bank spanned 55 columns on average (seed 1). The buffer's nets then made 44 % of the design's half-perimeter
wirelength, crossed the scheduler, CRC slots and stuffer, and the routing overuse gathered around
rows 22 and 46. With the blocks fixed a bank spans 7 columns, and every seed routes in less time
(runs/routing.rst).


tx region
==================  ======  ==================================================

The buffer's blocks are spread across two rows and most of their width, which is why its address,
write data and read multiplexer are pipelined (specification, Overflow buffer).


tx region
=========

``flow/floorplan.py`` confines every cell of the tx domain (``tx_path``, ``tx_counters`` and
``tx_error_stretch``) to the rectangle of columns 92 to 125 and rows 56 to 94 before placement.
The region lies against the right edge beside bank 3, whose egress lanes occupy rows 47 to 92,
and it contains block RAM rows 70 and 82 for the egress FIFO and the tx PLL at row 94. The lanes'
IOLOGIC are fixed by their pins and are not in the region.

The region was added after run 5, in which the placer drew the egress line and the tx counters
towards the register block at the top of the die. The worst tx path of seed 1 was then a single
route of 4.58 ns from the egress line beside bank 3 to a tx counter, and ``clk_tx`` missed
150 MHz. With the region the worst tx path fell to under 4.8 ns, and ``clk_tx`` reached at least
209 MHz on every seed of runs 7 and 8 (runs/full_pnr.rst). The rule that the tx domain is
placed in this region is the specification's Floorplan section.


Placement with the synchronized FIFO stops
==========================================

``tools/io_figures.py placement`` gives where the placer put each unit in seed 1 of commit 05b59ae
(runs/reset_crossing_closure.rst), with the packer's fill rule, the stop flag's synchronizer and
the FIFO sides that take the other domain's reset through two flip-flops. The columns and rows are
the 5th and 95th percentiles of the unit's cell sites.

=============================  ======  ==========  ========  ==================
Unit                           Cells   Columns     Rows      Block RAMs by row
=============================  ======  ==========  ========  ==================
rx lanes                       1,242   4 to 22     31 to 63  none
rx deskew, decoder, link FIFO  6,029   4 to 44     26 to 63  1 in 22, 3 in 70
buffer                         6,857   19 to 102   20 to 48  48 in 22, 48 in 46
writer                         4,429   48 to 113   9 to 45   none
scheduler                      11,011  60 to 114   18 to 48  none
CRC slots                      6,329   29 to 87    36 to 61  none
stuffer                        17,010  47 to 108   53 to 89  none
tx path                        1,961   101 to 122  56 to 80  9 in 70, 7 in 82
registers and counters         1,661   101 to 115  38 to 57  none
other                          2,596   5 to 121    21 to 92  none
=============================  ======  ==========  ========  ==================

The picture of this placement is ``runs/full/placement_seed1.png``, coloured as in Placement of
release 1.0 below. The units lie where they lay at release 1.1. Seed 1 of commit 1fdd184 counted
5,501 cells for the writer and 9,984 for the scheduler, with the RTL of both as here. Units are told
apart by the names of their cells, and the cause of the shift was not traced. The worst core path of seed 1 runs from the packer's write data into the egress FIFO's
block RAMs in rows 70 and 82, across the tx path's region boundary.


Placement of release 1.1
========================

``tools/io_figures.py placement`` gives where the placer put each unit in seed 1 of release 1.1
(commit d7d11ea, runs/release_1_1.rst), with the FCS-16 option and the buffer blocks fixed as in
the next section. The columns and rows are the 5th and 95th percentiles of the unit's cell sites.

=============================  ======  ==========  ========  ==================
Unit                           Cells   Columns     Rows      Block RAMs by row
=============================  ======  ==========  ========  ==================
rx lanes                       1,247   5 to 24     33 to 61  none
rx deskew, decoder, link FIFO  6,029   5 to 48     27 to 59  4 in 70
buffer                         6,859   18 to 104   20 to 48  48 in 22, 48 in 46
writer                         4,497   50 to 111   9 to 45   none
scheduler                      10,939  58 to 110   18 to 49  none
CRC slots                      6,350   32 to 80    39 to 63  none
stuffer                        16,866  50 to 110   56 to 91  none
tx path                        1,897   100 to 123  56 to 85  5 in 70, 11 in 82
registers and counters         1,101   96 to 114   39 to 57  none
other                          3,203   8 to 121    24 to 67  none
=============================  ======  ==========  ========  ==================

The picture of this placement was ``runs/full/placement_seed1.png`` at commit 091303d, coloured as
in Placement of release 1.0 below. The buffer's blocks lie along rows 22 and 46 as before. The writer now sits
above row 22 between columns 50 and 111, beside the scheduler, and the rx deskew, decoder and the
new CRC-16 unit fill the left side between the rx lanes and the buffer. The worst core path of
seeds 1, 2 and 4 lies inside the writer's store control, and that of seed 3 runs from the packer
into the egress FIFO.


Placement with the buffer blocks fixed
======================================

``tools/io_figures.py placement`` gives where the placer put each unit in seed 1 of the run in
runs/routing.rst (commit 6e0ad07, the first with the buffer blocks fixed), by the unit names of
``flow/placement_png.py``. The columns and rows are the 5th and 95th percentiles of the unit's cell
sites, so a few stray cells fall outside them.

=============================  ======  =========  ========  =========================
Unit                           Cells   Columns    Rows      Block RAMs by row
=============================  ======  =========  ========  =========================
rx lanes                       1,240   3 to 18    40 to 64  none
rx deskew, decoder, link FIFO  5,087   3 to 29    36 to 67  2 in 22, 1 in 46, 1 in 70
buffer                         6,858   19 to 105  20 to 47  48 in 22, 48 in 46
writer                         4,507   25 to 112  17 to 53  none
scheduler                      10,291  60 to 113  18 to 47  none
CRC slots                      6,226   35 to 73   33 to 59  none
stuffer                        16,780  49 to 110  55 to 91  none
tx path                        1,921   96 to 123  57 to 85  4 in 70, 12 in 82
registers and counters         1,063   78 to 100  47 to 61  none
other                          3,100   6 to 119   26 to 68  none
=============================  ======  =========  ========  =========================

The picture of this placement was ``runs/full/placement_routing_seed1.png`` at commit 75a2eee. The
buffer's blocks and the registers beside them lie along rows 22 and 46, the scheduler above row 46
on the right, the CRC slots between the two rows in the centre and the stuffer below row 46, with
the tx path in its region. The writer's data path lies beside the ingress logic between columns 16
and 55, and its frame control is drawn towards the scheduler, so its 95th percentile reaches
column 112. All four seeds of that run routed and met every clock.


Placement of release 1.0
========================

``tools/io_figures.py placement`` gives where the placer put each unit in seed 1 of release 1.0
(run 10, commit aa4f63d), by the unit names of ``flow/placement_png.py``. The columns and rows are
the 5th and 95th percentiles of the unit's cell sites, so a few stray cells fall outside them.

=============================  ======  ==========  ========  ============================
Unit                           Cells   Columns     Rows      Block RAMs by row
=============================  ======  ==========  ========  ============================
rx lanes                       1,241   4 to 19     53 to 76  none
rx deskew, decoder, link FIFO  5,125   4 to 35     53 to 76  4 in 70
buffer                         6,859   12 to 58    18 to 61  42 in 22, 43 in 46, 11 in 70
writer                         4,486   22 to 115   33 to 62  none
scheduler                      10,271  42 to 68    20 to 75  none
CRC slots                      6,216   60 to 92    8 to 35   none
stuffer                        16,739  72 to 115   31 to 86  none
tx path                        1,923   102 to 124  59 to 90  3 in 70, 13 in 82
registers and counters         1,058   109 to 123  45 to 62  none
other                          3,058   5 to 123    41 to 90  none
=============================  ======  ==========  ========  ============================

The picture of the same placement was ``runs/full/placement_seed1.png`` at commit 290339e (one pixel block a tile,
row 0 at the top), coloured as ``flow/placement_png.py`` prints in its legend: rx lanes red, rx
deskew, decoder and link FIFO green, buffer yellow, writer blue, scheduler orange, CRC slots
purple, stuffer cyan, tx path magenta, registers and counters lime, other grey.

The ingress logic sits at the left edge between rows 53 and 76, beside bank 6. The buffer's blocks
and register trees span the upper left of the die around block RAM rows 22 and 46, and the
scheduler lies to their right, between the buffer and the stuffer. The CRC slots take the top
centre, the stuffer the right half below them, and the tx path its region at the right edge. The
writer is spread from column 22 to column 115, and its fill counter and the path from it into the
scheduler are the worst core paths of this seed (9.6 ns, about 80 % routing). The registers and
counters are at the right edge, away from the SPI pins in bank 0 at the top left (interface
manual, I/O timing). Seeds 1 to 3 met every clock with their placements, and seed 4 did not finish
routing (runs/release.rst).

Run 8 (commit 7a4c184) placed the units differently, with the ingress logic between rows 23 and
61, the buffer and writer across the upper half and the CRC slots in the centre, and met every
clock on all four seeds.
