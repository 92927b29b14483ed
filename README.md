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
| [doc/floorplan.rst](doc/floorplan.rst) | banks, clock resources, block RAM rows, tx region, placement of release 1.0 |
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
| tools/ | de-stuffer, link traffic generator, LPF and flow checkers, pin table, I/O and placement figures, netlist depth report, coverage report, planted-fault tool |
| formal/ | Murphi models of the link FIFO replay rules and the line credit loop |
| constraints/ | LPF pin, bank and clock constraints |
| flow/ | out-of-context and full-size place-and-route scripts, tx floorplan, hold check with IOLOGIC timing, crossing list, report summary, placement picture |
| tests/ | pytest suites, tests/cases/ for inputs written here, tests/fixtures/ for inputs taken from elsewhere (none yet) |

## Build and test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with pytest and pytest-xdist, g++, and rumur for the model check.

```
make ci        # the test command that .ci/run calls: lint, every pytest suite with the netlist
               # smoke test, synthesis, packing
make test      # pytest suites only, without the netlist smoke test
make pnr       # full-size place and route, seeds 1 to 4 in sign-off mode, with the hold check
               # (IOLOGIC included) and the crossing list (outside CI; MODE=figures keeps going
               # past a missed clock)
make depth     # logic depth per clock and unit of the synthesized netlist
make long      # full-length top-level runs and the whole abort sweep in Verilator (outside CI,
               # about 15 minutes)
make coverage  # line coverage of rtl/ by the CI top-level scenarios, per unit and in total
               # (outside CI, about 9 minutes)
make netlist   # the mixed top-level scenario on the synthesized netlist, as CI runs it
make mutants   # every planted fault, not only the CI rows (outside CI, about an hour; not at
               # the same time as make ci in one build folder, which share build/mutants)
make model     # Murphi model checks (outside CI)
```

`build/` holds every output and may be a link to a cache folder. `.ci/run` installs the Debian and
Python packages that the tests use and runs `make ci`.

## Status

**Release 1.0 is commit aa4f63d.** Its release runs (`make ci`, `make pnr`, `make long`,
`make mutants` and `make model`) were made from a clean clone of that commit with an empty build
folder and are recorded in runs/release.rst; every figure below names its commit. Later commits
change documents and run records only. Seed 4 of the place and route did not finish routing
(known issues).

Met:

- **Every clock at full size, hold and crossings included.** `make pnr` in sign-off mode on commit
  aa4f63d passes on seeds 1 (the committed seed), 2 and 3: clk_core 99.5 to 104.3 MHz against 90,
  clk_rx 158.0 to 161.1 MHz against 150, clk_tx 213.8 to 224.0 MHz against 150 and clk_reg 147.0
  to 154.3 MHz against 50. Hold meets on every fabric endpoint (0.349 ns) and on every connection
  to and from the 181 IOLOGIC cells, timed with the speed grade 8 cell timing table of the Trellis
  database (worst hold 0.502 ns, runs/hold.rst). Every crossing path of the routed design is listed
  by `flow/crossings.py`, matched to the specification's crossing table and within its bound, 0
  failing on each seed. 34,702 LUT sites, 21,793 flip-flops and 116 block RAMs; the bitstreams
  packed (runs/release.rst, runs/full_pnr.rst, run 10). The tx domain is placed in a region beside
  bank 3 (doc/floorplan.rst).
- Every core unit times at 120 MHz or more out of context and every rx and tx unit at 200 MHz or
  more (runs/ooc_*.rst); the scheduler, writer and stuffer again on seed 1 of commit 1ed7bd5.
- Every port of the interface manual is on its pin with its I/O standard; the LPF checker passes
  and fails on 17 bad copies. Every external interface has a timing budget in the interface
  manual (I/O timing), with the Trellis database's figures where it has them and every other
  figure marked as assumed. The clock and reset plan (doc/clocking.rst), the pin and bank plan
  (doc/pins.rst) and the floorplan (doc/floorplan.rst) are the hand-off documents.
- CI (`make ci`: lint, every pytest suite with the netlist smoke test, synthesis, packing) passes
  from a clean clone in 12 min 53 s on commit aa4f63d, on a machine shared with place and route.
  The top-level testbench passes all of its CI scenarios, among them every DR case, resets of every
  domain, pulled clocks with runt edges at every point of a frame, the abort sweep's CI cuts,
  training words as payload with the scrambler off, every request meeting of the interface manual
  that has a top-level test, overflow, lane skew and a dead lane. Worst first-octet latency
  1,080 ns against 2 µs (`dr4_idle_line`).
- **Abort on loss within 1 µs.** The scheduler ends a cut frame at once behind the octets already
  issued and discards its rest (specification, Abort at once on loss). The worst measured abort is
  838 ns after the last rx edge (`lead_60_pull`, LEAD 60 with the credit window full), and about
  899 ns with the slowest clock monitor by the specification's arithmetic (Sizes, Abort on loss).
  The abort sweep of 68 cuts across link words 40 to 62 of a jumbo frame (to 68 at LEAD 60) and
  across the last words of a 696-octet frame, at the default lead and at LEAD 60, gives 491 to
  557 ns, worst `abort_sweep_jumbo_lead44_word48` (`make long`, commit aa4f63d). No frame leaves with a good FCS
  on damaged content in any scenario.
- The full-length runs (`make long`, commit aa4f63d, 14 min 56 s) carry all-escape, shortest,
  jumbo and mixed traffic and the source's full 64 KiB after stop with every frame bit-exact, no
  underrun and no idle octet between backlogged frames (0 gaps in 6,009 all-escape pairs), worst
  first-octet latency 1,130 ns; `long_dr5_pulls` passes with aborts 285 to 543 ns
  (runs/full_length_rates.rst).
- Line coverage of the RTL by the CI scenarios: 98.8 % of the counted lines, 96.5 % with every
  line counted (`make coverage`, commit aa4f63d, runs/coverage.rst). The netlist smoke test passes
  the mixed scenario on the synthesized netlist in CI, and the four-state Icarus run shows no
  unknown control output after reset.
- The C++ model and the independent de-stuffer agree on 1,000,000 random, all-escape and shortest
  frames with the egress training words of the interface manual (runs/model_destuffer_agreement.rst).
- The Murphi models of the link FIFO replay rules and the line credit loop, the tx reset drain and
  the abort at once included, pass, and each of their fault switches gives its counterexample
  (`make model`, commit aa4f63d).
- The planted-fault table has rows in every design unit, the constraints and the flow. `make
  mutants` on commit aa4f63d caught all 58 active rows, with 9 shown equivalent and 1 retired, and
  CI runs at least one row per unit (doc/mutation.rst).
- The review table (doc/design_review.rst) names every finding, DR-1 to DR-41, with its scenario
  or run and its state; DR-29 to DR-36 come from a review of the abort at once.

## Known issues

- **Seed 4 does not finish routing.** In runs 9 and 10 router1 was still working on seed 4 when
  the runs were stopped at the end of the working session, with 46,435 of 148,424 arcs left after
  7,247 s (run 9) and 59,261 after 4,552 s (run 10); seeds 1 to 3 took 2,187 to 3,172 s. Seed 4 is reported without
  figures or bitstream (runs/release.rst). Its placement estimate (clk_core 89.2 MHz, clk_rx
  133.3 MHz) shows no timing problem that routing would not usually recover, and why router1 slows
  on this placement was not examined.
- **Core clock margin.** Run 9 meets `clk_core` at 99.5 to 104.3 MHz against 90, less than the
  110.0 to 118.5 MHz of run 8. The worst core paths are in the writer's fill counter and its path
  into the scheduler, 80 % routing. The out-of-context target of 120 MHz for the core units is met.
- **Abort behind whole frames.** The specification reads the requirement so that whole frames
  stored ahead of a cut frame go out whole and the cut frame's abort follows them. The cut frame is
  closed within 1 µs (199 to 219 ns), but its abort reaches the line after the frames ahead: 957 ns
  behind a 720-octet frame at the default lead, 1,104 ns behind a 696-octet frame just under it,
  and 1,171 ns behind a 1,000-octet frame at LEAD 60 (specification, Sizes, Abort on loss). Behind
  a frame started on its lead the abort passes 1 µs above LEAD 47. This reading is the project's
  and is not confirmed by the customer. A pull during a tx reset does not keep the 1 µs, and a
  second loss while an earlier cut still waits replaces it.
- **IOLOGIC timing rests on assumed figures where the timing table has none.** `flow/hold.py`
  times the fabric-to-IOLOGIC and IOLOGIC-to-fabric connections with the speed grade 8 cell timing
  table of the Trellis database. The table has no arc for the DELAYF controls or the gearbox
  reset, which take its largest IOLOGIC setup and hold as an assumption, and no figure for
  ECLKSYNCB, CLKDIVF, ECLKBRIDGECS or the edge-clock routes, so the IDDRX2F data inputs on the edge
  clock, the CLK-to-ECLK alignment in each gearbox and the 300 MHz edge clocks are not timed. The
  egress clock-to-data skew through the bank 2 to bank 3 bridge keeps an assumed 300 ps term, and
  the DELAYF tap step of 25 ps is assumed (interface manual, I/O timing).
- **Counter read at a tx PLL loss of lock.** A loss of lock within the setup and hold window of
  the `tx_clk` edge that takes a snapshot can load a counter that the reset is clearing
  (interface manual, Behaviour where requests meet). RTL simulation cannot show it. The rows of
  that table do not test an overflow with `RELEASE_LEVEL` above `STOP_LEVEL`, that a threshold
  written while the fill crosses it is used whole, or the three-cycle lag of stop behind the fill.
- **FCS-16 option not built** (DR-7, DR-16). The specification fixes its rules: mode bit in the
  prefix, one CRC-16 unit ahead of the buffer.
- **Egress FIFO blocks are instantiated DP16KD.** The installed Yosys simulation library has DP16KD
  as an empty black box, so sim/ecp5/ebr.v models it, in the modes used, and the four-state Icarus
  and netlist runs load a copy of cells_sim.v without that black box. Its 36-bit mode follows the
  Yosys mapping, not the vendor's memory guide. The netlist run is zero-delay and before place and
  route.
- **Coverage blind spot.** Verilator never counts a `return` inside a branch of a function, so
  the buffer pointer wraps show as missed lines although they run.
- **Sizes differ from the customer's estimate.** The scheduler takes about 5,780 LUTs against 2,800
  and the writer and buffer about 4,200 against 2,500; the buffer's registered block outputs add
  3,456 flip-flops. The whole design is about 34,700 LUTs against 45,800.
- **Out-of-context placement of the egress FIFO** with the static placer does not finish on seeds 1
  and 2; its figures come from nextpnr's HeAP placer (runs/ooc_tx.rst).
- **The 512-octet fill limit** of the packer rests on estimated return and refund delays. A sweep of
  the limit in simulation put the boundary between 320 and 384 octets, and the Murphi credit model
  does not cover the fill rule's effect on underruns. The writer's early pad rests on estimated
  prefetch and parse latencies, with no assertion.
- **Pull scenarios differ between builds.** The scenarios with runt pulses give different abort
  times in the coverage build than in the plain build (`dr5_pulls` 748 against 645 ns before the
  abort at once), so their outcome depends on the event order within one time step. All stay
  under 1 µs in both; the cause was not traced.
- **Rx soft reset without the gearing sequence.** `SOFT_RESET.RX` resets the rx domain without
  restarting the gearing, unlike a retraining; the divider and gearboxes keep running in step, so
  no fault is known, but it differs from the specification's wording.
- **Rx training** takes about 130 µs, and one lane without an eye restarts all 16
  (specification, Ingress lanes and training).
