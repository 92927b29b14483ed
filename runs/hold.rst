===========================================
Hold check of the full-size place and route
===========================================

On the routed design of run 4 (commit 77e68cf, seed 1) every register-to-register connection
within one clock meets hold on all four clocks, with a worst slack of 0.349 ns in nextpnr's delay
model, and seeds 2 to 4 of the same run give the same figure within 2 ps. The check is not
complete. The 181 endpoints in IOLOGIC cells have no real timing in
nextpnr-ecp5 and were not checked, so the run summary reads MISSED for them and hold is not yet
signed off.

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

Runs
====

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

Results
=======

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

Not checked
===========

- The 181 IOLOGIC endpoints (gearing data, delay control and alignment inputs) and the edge
  clock domains, whose 33 ECLK pins have no bound route in nextpnr.
- Paths from input pins and to output pins.
- 498 endpoints reached from another clock. Hold has no meaning between unrelated clocks, and the
  run summary bounds the crossings against one destination period.
- Any run after run 4.
- ``flow/full.sh`` and ``make pnr`` do not run ``flow/hold.sh`` yet, so their summaries read MISSED
  for hold.
