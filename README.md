# camelback-pos

Production FPGA image of a 9.6 Gb/s packet-over-SONET transmit card on the Lattice LFE5U-85F,
speed grade 8, CABGA756. Frames arrive from the network processor on a 16-lane LVDS link, wait in
a 192 KiB overflow buffer, get the PPP header, FCS-32, escapes and flags at full line rate with
several frames per 128-bit word at 90 MHz, are scrambled with x^43+1 and leave for the SONET
framer on a second 16-lane LVDS link.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, unit rules, resets, derived sizes, model checking |
| [doc/interface.rst](doc/interface.rst) | ports, pins, link budgets, SPI and register map |
| [doc/pins.rst](doc/pins.rst) | pin and bank plan, generated from the LPF |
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
| tools/ | de-stuffer, link traffic generator, LPF and flow checkers, planted-fault tool |
| formal/ | Murphi models of the link FIFO replay rules and the line credit loop |
| constraints/ | LPF pin, bank and clock constraints |
| flow/ | out-of-context and full-size place-and-route scripts, report summary, placement picture |
| tests/ | pytest suites, tests/cases/ for inputs written here, tests/fixtures/ for inputs taken from elsewhere (none yet) |

## Build and test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with pytest and pytest-xdist, g++, and rumur for the model check.

```
make ci        # the test command that .ci/run calls: lint, every pytest suite, synthesis, packing
make test      # pytest suites only
make pnr       # full-size place and route, seeds 1 to 4 in sign-off mode (outside CI;
               # MODE=figures keeps the reports of a missed clock)
make depth     # logic depth per clock and unit of the synthesized netlist
make model     # Murphi model checks (outside CI)
```

`build/` holds every output and may be a link to a cache folder. `.ci/run` installs the Debian and
Python packages that the tests use and runs `make ci`.

## Status

The figures below come from commit 77e68cf (RTL, flow and constraints); later commits change
documents, the testbench expectations and the initial values of three output registers.

Met:

- Every port of the interface manual is on its pin with its I/O standard; the LPF checker passes
  and fails on 17 bad copies.
- The whole design, at full size (16 lanes each way, 128-bit words, three CRC slots, 96 buffer
  blocks), synthesizes, places, routes and packs to a bitstream on the LFE5U-85F-8 CABGA756
  (`make pnr`, runs/full_pnr.rst).
- The C++ model and the independent de-stuffer agree on 1,000,000 random, all-escape and shortest
  frames (runs/model_destuffer_agreement.rst).
- The top-level testbench passes 20 scenarios: mixed, shortest back-to-back, jumbo cut-through,
  backlog, DR-2, DR-3, DR-4, DR-10, DR-14, link CRC error, decoder loss, IDLE error, late rx clock,
  pulled clock, rx, core, tx and board resets, with SPI accesses right after each reset. The
  64 KiB-after-stop run passes. Worst first-octet latency 854 ns against 2 µs; abort on the line
  561 ns after a pulled clock against 1 µs. The four-state Icarus run shows no unknown control
  output.
- Every core unit times above 120 MHz out of context, every rx and tx unit above 200 MHz except
  the egress FIFO's tx side (runs/ooc_*.rst).
- The Murphi models of the link FIFO replay rules and the line credit loop pass, and each fault
  switch gives its counterexample (`make model`).
- CI runs lint, every pytest suite (unit, model, de-stuffer, generator, LPF, planted faults, top
  level), synthesis and packing in about 6 minutes from a clean clone.

Open: timing closure at full size, the items below, and the release checks (four seeds met, 90 %
line coverage, netlist smoke test), none of which is done yet.

## Known issues

- **Clocks miss their targets at full size.** Run 4 (commit 77e68cf, four seeds, runs/full_pnr.rst):
  clk_core 79.5 to 84.3 MHz against 90, clk_tx 102.1 to 121.4 MHz against 150, clk_rx 141.5 to
  154.0 MHz against 150 (met on seeds 1 and 4), clk_reg met on all. The core clock is limited by the path from
  the buffer's read data through the scheduler's issue logic, 60 or more steps deep; the tx clock
  by the egress FIFO's read side; the rx clock came close after the decoder's header check was
  rewritten. Every unit meets its target alone, so the causes are deep logic that ABC relaxes in the
  flattened netlist and the spread of the 96 buffer blocks. Not yet attempted: pipelining the
  scheduler's issue decision, registering the block RAM outputs, and floorplanning.
- **Egress FIFO tx side at 192 to 195 MHz out of context** against the 200 MHz unit target, because
  the inferred block RAM has no output register (runs/ooc_tx.rst).
- **Line gaps in a backlog.** `all_escape` shows a 2-octet gap and the full-length `long_backlog`
  one 8-octet gap in 3,274 pairs, although every frame is whole and nothing underruns. The packer
  fills a frame's last word when the scheduler has fetched every written word, even if the next
  frame is still in its prefetch queue. Using "nothing left to issue" instead removed the gap but
  caused underruns of shortest frames, so it was reverted. Both scenarios stay as expected failures.
- **Repeated pulled clocks.** `long_dr5_pulls` (six pulls with runt edges at each point of a frame,
  outside CI) fails: 5 of 14 frames end aborted, 1 is missing and frames after a retrain are not all
  whole. No frame leaves with a good FCS over damage. Not yet analysed.
- **FCS-16 option not built** (DR-7, DR-16). The specification fixes its rules: mode bit in the
  prefix, one CRC-16 unit ahead of the buffer.
- **The edge-clock domains (300 MHz) and the I/O timing are not timed by nextpnr.** The link budgets
  in doc/interface.rst use assumed figures, marked as such, among them the DELAYF tap step of
  25 ps, which is not confirmed by a data sheet.
- **Sizes differ from the customer's estimate.** The scheduler takes about 4,550 LUTs against
  2,800, and the writer and buffer 4,215 against 2,500; the whole design is about 33,000 LUTs
  against 45,800.
- **Ingress latency** from the pins to the link FIFO output measures 147 to 164 ns against the
  160 ns of its budget rows; a closed frame waits about 100 ns more for its last word to be fetched.
  The total stays well inside 2 µs.
- **Register block without its own unit test.** It is exercised only through the top-level
  testbench's SPI reads and writes. `STOP_FORCE`, a `SCRAMBLE` change, `TX_RETRAIN` during a frame,
  thresholds below their defaults and a transaction begun during a reset are driven by no test.
- **Clock crossings** are judged from the worst routed path that nextpnr reports for each clock
  pair, not path by path; on all four seeds of run 4 every pair met one destination period.
- **Murphi credit model** does not cover a tx reset; the tx reset drain is covered by simulation only.
- **Planted faults**: four rows run in CI (two in the stuffer, one in the LPF, one in the flow
  settings); no row is drawn yet in the CRC slots, scheduler, writer or rx and tx paths.
- **De-stuffer with scrambling off** takes a payload word equal to a training word for training.
- **Rx training** takes about 133 µs, and one lane without an eye restarts all 16.
