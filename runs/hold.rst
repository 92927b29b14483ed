===========================================
Hold check of the full-size place and route
===========================================

On the routed designs of run 8 (commit 7a4c184, seeds 1 to 4) every register-to-register
connection within one clock meets hold with a worst slack of 0.349 ns in nextpnr's delay model, and
every connection between the fabric and an IOLOGIC cell meets setup and hold at ``rx_clk`` and
``tx_clk`` with the figures of the speed grade 8 cell timing table of the Project Trellis database.
The worst IOLOGIC hold slack is 0.611 ns and the worst IOLOGIC setup slack 2.671 ns. Where the table
has no figure an assumption is used, and the summary and the section on IOLOGIC cells below mark
each one. The method was first run on run 4 (commit 77e68cf), whose figures are kept below.

On release 1.0 (commit aa4f63d, run 10, seeds 1 to 3, runs/release.rst) the same check gives the
same fabric slack of 0.349 ns on every clock, and IOLOGIC worst slacks of 3.458 ns for setup (seed 2) and
0.502 ns for hold (seed 1, ``rx_clk``, IOLOGIC to the lane's bit register), with every one of the
181 IOLOGIC endpoints accounted for. Seed 4 did not finish routing and has no hold figures.

What nextpnr-ecp5 reports
=========================

nextpnr-ecp5 0.11.1 computes hold slack inside its timing analysis but gives no hold figure. The
evidence, from the installed binary, its outputs for run 4 and nextpnr's source (the JSON report
writer, the timing analyser and the ECP5 global router, read in the public repository, not at the
0.11.1 tag):

- ``--help`` has no option for hold, min delay or a timing corner.
- ``report.json`` has ``utilization``, ``fmax``, ``critical_paths`` (setup paths only) and, with
  ``--detailed-timing-report``, ``detailed_net_timings``. The last gives the earliest and latest
  data arrival at each endpoint but no required time and no slack.
- The log lists hold violations only when there are some (``N Hold/min time violations (showing
  10 worst paths)``). The log of run 4 seed 1 has no such line, which cannot be told apart from a
  check that did not run and gives no margin.
- Its hold analysis takes every route at its late delay, since it keeps one route delay per
  connection, and cell delays at their early value. The comparison below confirms this on run 4.
- The global router leaves three joins of each primary clock route without a bound pip (quadrant
  to spine, spine to row tap, row tap to tile), so the route delay to every pin of a primary clock
  reads 0. The SDF of run 4 has ``(0:0:0)`` on all 18,178 pins of ``clk_core``, ``clk_rx``,
  ``clk_tx`` and ``clk_reg``, and no clock skew enters nextpnr's hold or setup figures for them.
- Between two clocks with one common driver it adds the cell delays between them, without routes.
  In the small case below nextpnr's log has no hold line although the capture clock is 0.42 ns late.
  The upstream pull request *timing: Fix sign of related clock-to-clock delay* describes a sign
  error in this term. Whether 0.11.1 carries it was not checked.
- IOLOGIC cells have fixed stand-in figures (clock to output 0.5 ns, setup 0.1 ns, hold 0) and
  edge clock pins have no bound route.

Method
======

``flow/hold.sh`` runs on the outputs of one seed of ``flow/full.sh``. nextpnr reloads
``routed.json`` with its placement and routing (``--run flow/hold_routes.py``) and writes the SDF
it times with. On a small design the SDF of the reloaded design held the same lines as the SDF of
the original run. ``flow/hold_routes.py`` walks the bound pips of every connection from the pin
back to its driver. Where a walk ends at a primary clock row, it is joined by name to that row's
taps, the taps to the spine and the spine to the quadrant wires, and the earliest and latest
figures over the candidates are kept. In nextpnr's model every pip of the primary network is
50 ps with no spread, so the pins of a primary clock sit 0.324 to 0.334 ns after the clock buffer
(EBR pins less).

``flow/hold.py`` reads the SDF (clock to output, cell arcs, hold times and route delays, early and
late), puts the walked routes in place of the zeros, and traces each clock pin back through
combinational cells to its source. Pins whose clocks share all but the last route form a group,
and the shared part drops out of every comparison. From the register outputs of each group it
finds the earliest arrival at every pin with early cell and route delays. The hold slack of an
endpoint is that arrival, including the launch clock at its early value, less the capture clock
at its late value and the largest hold time. Endpoints reached only from another clock are counted
and not judged. The carry arc from FCI to FCO counts as 0, because nextpnr's own arrivals drop it
in one half of each split CCU2C while its SDF gives it to both.

As a check on the walk, it is repeated with routes at their late value and primary clock pins at
0, as nextpnr times. No earliest arrival in nextpnr's ``detailed_net_timings`` may then be earlier
than the walk's, or the walk has missed a path. ``flow/report.py --hold`` judges the figures. A
clock without a figure, a negative slack, untimed cells, an earlier nextpnr arrival or a missing
section is a miss, and ``flow/report.py`` without ``--hold`` reads MISSED for hold.

IOLOGIC cells
=============

In nextpnr's SDF every IOLOGIC pin has a stand-in figure at CLK (clock to output 0.5 ns, setup
0.1 ns, hold 0). ``flow/hold_routes.py`` records the gearing mode of each IOLOGIC cell, and
``flow/hold.py --cell-timing`` puts the figures of that mode's entry in the cell timing table in
place of the stand-ins. The table is read from the database installed with ``ecppack`` at run time
and is not kept in the repository. The CLK pin of an IOLOGIC cell is traced like any other clock
pin, from the CLKDIVF through its DCCA and the walked primary route. That route is 0.300 ns, against
0.324 to 0.334 ns for the flip-flops of the same clock, and the part from the CLKDIVF to the primary
network is shared, so it drops out. Hold is then found as for the fabric. Setup is found from the
latest arrivals, with late cell and route delays and the launch clock at its late value, against
one period of the capture clock (6.667 ns) with the capture clock at its early value.

The table figures used:

======================  =============================================  =======================
Table entry             Arc                                            Figure
======================  =============================================  =======================
IOLOGIC:MODE=IDDRX2F    IOPath CLK to RXDATA0 to RXDATA3               353 ps
IOLOGIC:MODE=IDDRX2F    SetupHold DI at posedge ECLK                   284 ps setup, 98 ps hold
IOLOGIC:MODE=IDDRX2F    SetupHold posedge ECLK at posedge CLK          0 setup, 0 hold
IOLOGIC:MODE=ODDRX2F    SetupHold TXDATA0 to TXDATA3 at posedge CLK    92 ps setup, 0 hold
IOLOGIC:MODE=ODDRX2F    SetupHold posedge CLK at posedge ECLK          0 setup, 0 hold
IOLOGIC:MODE=IREG       SetupHold DI at posedge CLK                    317 ps setup, 258 ps hold
======================  =============================================  =======================

The table has no entry for ECLKSYNCB, CLKDIVF, ECLKBRIDGECS or DELAYF, and its interconnect table
holds fabric wires only, with no edge clock route. The assumptions, each marked *assumed* in the
summary:

- The DELAYF controls packed into each IDDRX2F cell (MOVE, LOADN, DIRECTION), its SLIP input and
  the gearbox reset (LSR) of both modes have no arc in the table. They take the largest setup and
  the largest hold of any IOLOGIC pin in the table, those of IREG DI (317 ps and 258 ps). Only
  MOVE and LOADN are timed with it, because the resets come from another clock and DIRECTION and
  SLIP are tied to a constant.
- DI of each IDDRX2F is sampled on the edge clock from its own pad through DELAYF, and training
  places the sample point. Its window of 382 ps belongs to the ingress link budget of the interface
  manual and is not timed here.
- The CLK-to-ECLK check inside each gearbox is taken as met, since there is no edge clock route,
  ECLKSYNCB or CLKDIVF figure to time it, and nextpnr binds no route to the 33 ECLK pins.
- ECLKSYNCB STOP and CLKDIVF RST are driven from ``clk_core`` on the rx side and ``clk_reg`` on the
  tx side and are switched only by the gearing start sequence of the specification.

Each of the 181 IOLOGIC endpoints in the SDF falls in one class, and the summary fails if they do
not add up or one has no figure:

=====================================================================  =========
Class                                                                  Endpoints
=====================================================================  =========
timed at ``rx_clk`` (MOVE, LOADN of 16 IDDRX2F)                        32
timed at ``tx_clk`` (TXDATA0 to TXDATA3 of 16 ODDRX2F)                 64
reached from another clock (LSR of 33 cells)                           33
tied to a constant (DIRECTION, SLIP; the clock ODDRX2F's TXDATA)       36
on the edge clock (DI of 16 IDDRX2F)                                   16
=====================================================================  =========

The 64 connections from RXDATA0 to RXDATA3 into the lanes' flip-flops are timed as well, as
IOLOGIC-to-fabric paths. A missing table, mode or used arc, an IOLOGIC mode the check does not map
and a timed arc for one of the clock cells stop ``flow/hold.py`` with an error.

Run 4, fabric only
==================

The outputs of run 4 (``routed.json``, ``report.json``) were copied to ``build/run4/seed1`` to
``seed4`` and each seed was checked in turn with::

    flow/hold.sh build/run4/seed$SEED

Seed 1 took 2 minutes 6 seconds, of which 11 seconds were the walk, and seeds 2 to 4 took 2 to
2.7 minutes each. The hold part of the seed-1 summary::

  hold, worst slack of each clock from the routed minimum delays
    clk_core    0.349 ns  0 of 29445 endpoints below zero  met
      to   core.buffer.waddr_a_TRELLIS_FF_Q_8/M
    clk_reg     0.349 ns  0 of 593 endpoints below zero  met
    ...
    IOLOGIC: 181 endpoints not checked, nextpnr-ecp5 has stand-in timing for this cell  MISSED
    498 endpoints reached from another clock, not judged for hold
    0 of 38812 arrivals in nextpnr's report earlier than the walk  met

Results of run 4
================

========  =========  ===========  ===========================  ===========  ===========
Clock     Endpoints  Worst slack  Worst endpoint               DP16KD       Slice RAM
========  =========  ===========  ===========================  ===========  ===========
clk_core  29,445     0.349 ns     flip-flop M input            0.529 ns     0.446 ns
clk_rx    5,942      0.349 ns     flip-flop M input            0.704 ns     0.423 ns
clk_tx    2,104      0.349 ns     flip-flop M input            1.093 ns
clk_reg   593        0.349 ns     flip-flop M input
========  =========  ===========  ===========================  ===========  ===========

The last two columns are the worst slack at block RAM inputs and at the write ports of slice RAM.
The other seeds:

======  ========  ========  ========  ========  ===================
Seed    clk_core  clk_rx    clk_tx    clk_reg   DP16KD, core/rx/tx
======  ========  ========  ========  ========  ===================
2       0.349 ns  0.349 ns  0.349 ns  0.349 ns  0.472/0.713/0.837 ns
3       0.349 ns  0.349 ns  0.349 ns  0.351 ns  0.472/0.537/0.862 ns
4       0.349 ns  0.349 ns  0.349 ns  0.349 ns  0.529/0.626/1.070 ns
======  ========  ========  ========  ========  ===================

Every seed had 181 IOLOGIC endpoints unchecked, 498 endpoints reached from another clock and none
of its 38,812 report arrivals earlier than the walk, and no hold line in its ``pnr.log``.

The worst connection is the same on every clock, one flip-flop straight into the M input of a
neighbour (``core.writer.buf_waddr_TRELLIS_FF_Q_3`` to ``core.buffer.waddr_a_TRELLIS_FF_Q_8`` on
``clk_core``):

=====================================  ========
Launch clock, early                    0.324 ns
Clock to output, early                 0.329 ns
Route, early                           0.261 ns
Capture clock, late                    0.334 ns
Hold time                              0.231 ns
Slack                                  0.349 ns
=====================================  ========

By nextpnr's own rules this connection has 0.408 ns (route at 0.310 ns, clocks at 0). The
0.349 ns is the margin left for skew and variation that nextpnr's model does not hold, the
primary network above all. None of the 38,812 arrivals of ``detailed_net_timings`` is earlier
than the walk. A first version of the walk without the carry rule had 207 earlier by up to
0.150 ns, all behind carry chains.

The check was seen to fail on a small design (``tests/cases/hold/skew.v``) whose capture
flip-flop is clocked through six LUTs from the oscillator pin. Placed and routed with seed 1, the
plain design meets hold with 0.351 ns and the delayed one misses with -0.419 ns at
``capture_TRELLIS_FF_Q/M``, while nextpnr's log for it has no hold line. ``tests/test_hold.py``
runs both and the bad inputs of the judge and of ``flow/hold.py``.

Run 8 with the IOLOGIC cells
============================

The outputs of run 8 (``routed.json``, ``report.json``, commit 7a4c184) were copied to
``build/run8/seed1`` to ``seed4``. Each seed was reloaded with the nextpnr command of
``flow/hold.sh`` (2.9 to 3.4 minutes a seed on a loaded machine, SDF identical to the one of the
run) and checked with ``flow/hold.py`` and ``flow/report.py`` as ``flow/hold.sh`` calls them, with the
flow of commit 7a4fa90, in 15 seconds a seed. Seed 1 was then run again through ``flow/hold.sh`` itself,
which wrote the same figures and exited 0.
The IOLOGIC part of the seed-1 summary::

    IOLOGIC, setup and hold at the fabric clocks from the cell timing table ...
      clk_rx     setup  2.888 ns  0 of 32 fabric to IOLOGIC below zero  met
        to   rx_data_p[15]$tr_io$IOL/LOADN
      clk_rx     hold   1.075 ns  0 of 32 fabric to IOLOGIC below zero  met
      clk_rx     setup  3.797 ns  0 of 64 IOLOGIC to fabric below zero  met
      clk_rx     hold   0.738 ns  0 of 64 IOLOGIC to fabric below zero  met
      clk_tx     setup  4.258 ns  0 of 64 fabric to IOLOGIC below zero  met
      clk_tx     hold   0.743 ns  0 of 64 fabric to IOLOGIC below zero  met
      181 IOLOGIC endpoints: 96 timed, 33 from another clock, 36 tied to a constant, 16 at the edge clock  met
      assumed: IDDRX2F DIRECTION (16), LOADN (16), LSR (16), MOVE (16), SLIP (16) have no arc in the table, ...
      ...
    0 of 45855 arrivals in nextpnr's report earlier than the walk  met

Worst IOLOGIC slack of each seed, over the connections into and out of the cells (lane numbers in
brackets):

====  ========  =========  ============================  =========  ============================
Seed  Clock     Setup      Endpoint                      Hold       Endpoint
====  ========  =========  ============================  =========  ============================
1     clk_rx    2.888 ns   ``rx_data_p[15]`` LOADN       0.738 ns   lane [0] RXDATA2 to M
1     clk_tx    4.258 ns   ``tx_data_p[12]`` TXDATA2     0.743 ns   ``tx_data_p[10]`` TXDATA3
2     clk_rx    3.889 ns   ``rx_data_p[10]`` LOADN       0.611 ns   lane [5] RXDATA1 to M
2     clk_tx    4.073 ns   ``tx_data_p[0]`` TXDATA0      0.901 ns   ``tx_data_p[7]`` TXDATA1
3     clk_rx    2.975 ns   ``rx_data_p[15]`` LOADN       0.713 ns   ``rx_data_p[3]`` MOVE
3     clk_tx    4.121 ns   ``tx_data_p[3]`` TXDATA3      0.893 ns   ``tx_data_p[10]`` TXDATA3
4     clk_rx    2.671 ns   ``rx_data_p[13]`` LOADN       0.858 ns   lane [8] RXDATA2 to M
4     clk_tx    4.172 ns   ``tx_data_p[12]`` TXDATA3     0.850 ns   ``tx_data_p[7]`` TXDATA2
====  ========  =========  ============================  =========  ============================

The worst setup is on LOADN, whose one LUT of lane 0 drives all 16 lanes, and its 317 ps setup is
assumed. The worst hold of seed 2 is an IDDRX2F output into the flip-flop beside it
(``rx_data_p[5]`` RXDATA1 to ``rx_path.lane[5].rx_lane.align.bits_TRELLIS_FF_Q_7/M``):

=====================================  ========
Launch clock (IOLOGIC CLK), early      0.300 ns
CLK to RXDATA1, table                  0.353 ns
Route, early                           0.523 ns
Capture clock, late                    0.334 ns
Hold time                              0.231 ns
Slack                                  0.611 ns
=====================================  ========

Summary before and after, each seed of run 8:

===============================  ===========================  ===========================
Item                             Before                       After
===============================  ===========================  ===========================
IOLOGIC endpoints                181 not checked, MISSED      181 accounted for, met
IOLOGIC connections timed        none                         96 in, 64 out, setup and hold
``clk_rx`` and ``clk_tx`` hold   6,023 and 1,864 endpoints    6,119 and 1,928 endpoints
endpoints from another clock     498                          531 (with the 33 LSR pins)
sign-off summary                 exits 1 on the IOLOGIC line  exits 0
===============================  ===========================  ===========================

The fabric figures did not change (0.349 ns on every clock of every seed). The report comparison
covers 45,855 arrivals instead of 45,871, because the 16 DI pins, which nextpnr reaches through the
stand-in CLK to INDD arc, are now left to the link budget.

The same check, on an earlier version of that flow, met everywhere on the four routed designs of
run 7 (commit bb8caa9). Its worst IOLOGIC hold was 0.219 ns (seed 3, MOVE of ``rx_data_p[0]``,
driven from a flip-flop 0.124 ns of route away, against the assumed hold of 0.258 ns) and its worst
setup 3.115 ns (seed 1, LOADN).

The check was seen to fail on a bad input at full size. With a copy of the table whose ODDRX2F
TXDATA hold is raised to 1,000 ps, seed 1 of run 8 reads
``clk_tx -0.257 ns 18 of 64 fabric to IOLOGIC below zero MISSED`` and ``flow/report.py`` exits 1.
``tests/test_hold_iologic.py`` does the same in CI on a small hand-written excerpt
(``tests/cases/hold/iologic``), with copies of the table made at run time, and checks that a
missing table, mode or arc stops the check.

Not checked
===========

- The IDDRX2F DI inputs on the edge clock (16), the CLK-to-ECLK alignment of the 33 gearboxes and
  the edge clock domains, for want of edge clock route, ECLKSYNCB and CLKDIVF figures.
- Real figures for the DELAYF controls and the gearbox resets, which use the assumed 317 ps setup
  and 258 ps hold.
- Paths from input pins and to output pins.
- 531 endpoints reached from another clock. Hold has no meaning between unrelated clocks, and the
  run summary bounds the crossings against one destination period.
- ``make pnr`` itself was not run again; its seeds were checked from the outputs of run 8.
