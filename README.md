# camelback-pos

Production FPGA image of a 9.6 Gb/s packet-over-SONET transmit card on the Lattice LFE5U-85F,
speed grade 8, CABGA756. Frames arrive from the network processor on a 16-lane LVDS link, wait in
a 192 KiB overflow buffer, get the PPP header, FCS-32, escapes and flags at full line rate with
several frames per 128-bit word at 90 MHz, are scrambled with x^43+1 and leave for the SONET
framer on a second 16-lane LVDS link.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, unit rules, resets, derived sizes, model checking |
| [doc/interface.rst](doc/interface.rst) | ports, pins, I/O timing budgets, SPI and register map |
| [doc/pins.rst](doc/pins.rst) | pin and bank plan, generated from the LPF |
| [doc/clocking.rst](doc/clocking.rst) | clock and reset plan: PLLs, edge clocks, resets, gearing start |
| [doc/floorplan.rst](doc/floorplan.rst) | banks, clock resources, block RAM rows, tx region, placement of run 8 |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/test_plan.rst](doc/test_plan.rst) | top-level testbench scenarios and their state |
| [doc/design/](doc/design/) | notes on each unit |
| [doc/ecp5_models.rst](doc/ecp5_models.rst) | simulation models of ECP5 primitives |
| [doc/mutation.rst](doc/mutation.rst) | planted-fault check |
| [runs/](runs/) | records of runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the image, top level `camelback_pos_top` |
| sim/ecp5/ | models of ECP5 primitives that the installed Yosys models have only as black boxes |
| tb/ | top-level, unit and model testbenches |
| model/ | C++ bit-exact reference model of the line output |
| tools/ | de-stuffer, link traffic generator, LPF and flow checkers, pin table, I/O and placement figures, netlist depth report, planted-fault tool |
| formal/ | Murphi models of the link FIFO replay rules and the line credit loop |
| constraints/ | LPF pin, bank and clock constraints |
| flow/ | out-of-context and full-size place-and-route scripts, tx floorplan, hold check, report summary, placement picture |
| tests/ | pytest suites, tests/cases/ for inputs written here, tests/fixtures/ for inputs taken from elsewhere (none yet) |

## Build and test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with pytest and pytest-xdist, g++, and rumur for the model check.

```
make ci        # the test command that .ci/run calls: lint, every pytest suite, synthesis, packing
make test      # pytest suites only
make pnr       # full-size place and route, seeds 1 to 4 in sign-off mode, with the hold check
               # (outside CI; MODE=figures keeps going past a missed clock)
make depth     # logic depth per clock and unit of the synthesized netlist
make long      # full-length top-level runs in Verilator (outside CI, about 15 minutes)
make coverage  # line coverage of rtl/ by the CI top-level scenarios, per unit and in total
               # (outside CI, about 9 minutes)
make netlist   # the mixed top-level scenario on the synthesized netlist (outside CI, about
               # 7 minutes after make synth)
make mutants   # every planted fault, not only the CI rows (outside CI, about an hour)
make model     # Murphi model checks (outside CI)
```

`build/` holds every output and may be a link to a cache folder. `.ci/run` installs the Debian and
Python packages that the tests use and runs `make ci`.

## Status

The timing figures below come from run 8 of the full-size place and route, commit 7a4c184
(runs/full_pnr.rst). Its flow and constraints are those of this commit. The RTL changed after it
in the counter banks and register block (commit 601fc8f), the buffer writer's pad rule (commits
cd04415 and 1ea74c6) and the abort at once on loss (commit 5d9c7bc, in the writer, the scheduler,
the classifier and the expansion network), and the full-size place and route has not been run on
the changed RTL (known issues). The simulation figures come from the commits named with them.

Met:

- **Every clock at full size.** `make pnr` in sign-off mode: clk_core 110.0 to 118.5 MHz against
  90, clk_rx 154.7 to 182.6 MHz against 150, clk_tx 211.8 to 226.1 MHz against 150 and clk_reg
  149.4 to 155.5 MHz against 50 on all four seeds. Every clock crossing met one
  destination period. Hold met on every fabric endpoint of every clock, worst slack 0.349 ns
  (runs/hold.rst); the IOLOGIC endpoints are not checked (known issues). 34,412 LUT sites, 21,308
  flip-flops and 116 block RAMs; every bitstream packed. The tx domain is placed in a region beside
  bank 3 (specification, Floorplan).
- Every core unit times at 120 MHz or more out of context and every rx and tx unit at 200 MHz or
  more (runs/ooc_*.rst).
- Every port of the interface manual is on its pin with its I/O standard; the LPF checker passes
  and fails on 17 bad copies.
- The top-level testbench (`tests/test_top.py`) passes all 64 of its CI scenarios (commit
  1ed7bd5), among them the DR cases, resets of every domain, pulled clocks with runt edges at every point of a frame (`dr5_pulls`),
  control bits, thresholds, counters against the traffic, overflow, lane skew and a dead lane, and
  the credit-loop review's cases. Worst first-octet latency 1,080 ns against 2 µs
  (`dr4_idle_line`). The abort after a pulled clock is on the line 388 to 838 ns after the last rx
  edge against 1 µs, the longest at LEAD 60 with the credit window full (`lead_60_pull`).
- The full-length runs (`make long`, runs/full_length_rates.rst, commit 75be04e) carry
  all-escape, shortest, jumbo and mixed traffic and the source's full 64 KiB after stop with every
  frame bit-exact, no underrun and no idle octet between backlogged frames, worst first-octet
  latency 1,130 ns. The six-pull run `long_dr5_pulls` passes (again at commit 1ed7bd5, aborts 285
  to 543 ns after the last rx edge).
- The C++ model and the independent de-stuffer agree on 1,000,000 random, all-escape and shortest
  frames (runs/model_destuffer_agreement.rst).
- The register block has its own unit tests (SPI timing at 8 MHz, reset values, access types,
  snapshots, wrap, clears, resets at its edges).
- The Murphi models of the link FIFO replay rules and the line credit loop, tx reset drain
  included, pass, and each of their nine fault switches gives its counterexample (`make model`,
  commit 8371100).
- The planted-fault table has rows in every design unit, the constraints and the flow. CI runs at
  least one row per unit and caught each on commit be9dd1d, and again on the RTL of commit 1ed7bd5
  (`tools/mutate.py run --ci`, 15 caught, 2 equivalent); the last run of every row was on commit
  2484325, where each active row was caught once the test for M068 was added (doc/mutation.rst).
- CI (lint, every pytest suite, synthesis, packing) passes from a clean clone in about
  11 minutes (commit be9dd1d, with the system Python 3.13 and pytest from Debian).

Open: the items below, and the release checks of line coverage and the netlist smoke test.

## Known issues

- **Timing not closed again on the changed RTL.** The counter banks, the register block, the
  writer, the scheduler, the classifier and the expansion network changed after the last full-size place and route (commit
  7a4c184), and `make pnr` has not been run on the new RTL. At commit 1ed7bd5 `make depth` keeps
  the deepest core endpoint at 9.0 levels (scheduler 7.2), synthesis gives 27,655 LUT4 and 21,393
  flip-flops (27,504 and 21,308 before), and `flow/ooc.sh` on seed 1 alone gives the scheduler
  139.0 MHz, the writer 143.7 MHz and the stuffer 133.1 MHz against 120.
- **Abort margin on loss.** With the credit window full the abort takes 838 ns in `lead_60_pull`
  and up to about 899 ns with the slowest clock monitor, 101 ns inside 1 µs; the egress line and
  lanes after the FIFO read are not derived (specification, Sizes, Abort on loss).
- **IOLOGIC timing rests on assumed figures where the timing table has none.** nextpnr-ecp5 gives
  IOLOGIC cells stand-in timing, so `flow/hold.py` times the 96 fabric-to-IOLOGIC and 64
  IOLOGIC-to-fabric connections at `rx_clk` and `tx_clk` with the speed grade 8 cell timing table
  of the Trellis database, and on the four seeds of run 8 they meet setup and hold with at least
  0.611 ns of hold slack (runs/hold.rst). The table has no arc for the DELAYF controls or the
  gearbox reset, which take its largest IOLOGIC setup and hold as an assumption, and no figure for
  ECLKSYNCB, CLKDIVF or the edge clock routes, so the IDDRX2F data inputs on the edge clock, the
  CLK-to-ECLK alignment in each gearbox and the edge-clock domains (300 MHz) are not timed. The link
  budgets in doc/interface.rst use assumed figures, marked as such, among them the DELAYF tap step
  of 25 ps.
- **Counter read at a tx PLL loss of lock.** A loss of lock during a read of `UNDERRUNS` or
  `TX_TRAININGS` gives the whole snapshot or 0, except within the setup and hold window of the
  `tx_clk` edge that takes the snapshot, where the snapshot can load a counter that the reset is
  clearing (interface manual, Behaviour where requests meet). RTL simulation cannot show it. The
  rows of that table do not test an overflow with `RELEASE_LEVEL` above `STOP_LEVEL`, that a
  threshold written while the fill crosses it is used whole and not torn, or the three-cycle lag of
  stop behind the fill.
- **FCS-16 option not built** (DR-7, DR-16). The specification fixes its rules: mode bit in the
  prefix, one CRC-16 unit ahead of the buffer.
- **Egress FIFO blocks are instantiated DP16KD.** The installed Yosys simulation library has DP16KD
  as an empty black box, so sim/ecp5/ebr.v models it, and the four-state Icarus run loads a copy of
  cells_sim.v without that black box. The model covers only the modes used.
- **Sizes differ from the customer's estimate.** The scheduler takes about 5,780 LUTs against 2,800
  and the writer and buffer about 4,200 against 2,500; the buffer's registered block outputs add
  3,456 flip-flops. The whole design is about 34,400 LUTs against 45,800.
- **Clock crossings** broke the crossing rules in the counter bank on every seed of run 8. Commit
  5c9874d returns each counter snapshot with a ready toggle into capture registers of the register
  domain and loads the clear index into a register of each bank, and gearing control is now
  bounded by one step of its start sequence (specification, Clock domain crossings). Seed 1 of that
  RTL, in figures mode, meets every crossing rule but misses `clk_core` (89.8 MHz) and `clk_rx`
  (149.5 MHz) in the writer and the deskew, which the change does not touch (runs/crossings.rst).
  Seed 2 was stopped unrouted after 81 minutes, and seeds 3 and 4 and the sign-off run have not
  been made, so whether the misses belong to seed 1 alone is not known.
- **Out-of-context placement of the egress FIFO** with the static placer does not finish on seeds 1
  and 2; its figures come from nextpnr's HeAP placer (runs/ooc_tx.rst).
- **The 512-octet fill limit** of the packer rests on estimated return and refund delays. A sweep of
  the limit in simulation put the boundary between 320 and 384 octets, and the Murphi credit model
  does not cover the fill rule's effect on underruns.
- **Coverage and netlist checks outside CI.** `make coverage` gives 98.6 % of the counted RTL lines
  (96.3 % with every line counted) and `make netlist` passes the mixed scenario on the synthesized
  netlist, both on commit b688199 (runs/coverage.rst), but neither runs in CI. Verilator never
  counts a return inside a branch of a function, so the buffer pointer wraps show as missed. The
  netlist run is zero-delay, before place and route, without the ports-in-reset check, and its
  DP16KD 36-bit mode is modelled from the Yosys mapping, not from the vendor's memory guide.
- **Rx training** takes about 130 µs, and one lane without an eye restarts all 16
  (specification, Ingress lanes and training).
