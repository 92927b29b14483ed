# camelback-pos

Production FPGA image of a 9.6 Gb/s packet-over-SONET transmit card on the Lattice LFE5U-85F,
speed grade 8, CABGA756. Frames arrive from the network processor on a 16-lane LVDS link, wait in
a 192 KiB overflow buffer, get the PPP header, FCS-32 or, where `CONTROL.FCS16` is set, FCS-16,
escapes and flags at full line rate with several frames per 128-bit word at 90 MHz, are scrambled
with x^43+1 and leave for the SONET framer on a second 16-lane LVDS link.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, unit rules, resets, derived sizes, model checking |
| [doc/interface.rst](doc/interface.rst) | ports, pins, I/O timing budgets, SPI and register map |
| [doc/pins.rst](doc/pins.rst) | pin and bank plan, generated from the LPF |
| [doc/clocking.rst](doc/clocking.rst) | clock and reset plan: PLLs, edge clocks, resets, gearing start |
| [doc/floorplan.rst](doc/floorplan.rst) | banks, clock resources, block RAM rows and the buffer's blocks, tx region, placement |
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
make long      # full-length top-level runs in both FCS modes, the whole abort sweep and the
               # closed-rule sweep in Verilator (outside CI, about 25 minutes)
make coverage  # line coverage of rtl/ by the CI top-level scenarios, per unit and in total
               # (outside CI, about 9 minutes)
make netlist   # the mixed top-level scenario on the synthesized netlist, as CI runs it
make mutants   # every planted fault, not only the CI rows (outside CI, about 40 minutes on
               # two jobs; its work folder is build/mutants and CI's is build/mutants_ci)
make model     # Murphi model checks (outside CI)
```

`build/` holds every output and may be a link to a cache folder. `.ci/run` installs the Debian and
Python packages that the tests use and runs `make ci`.

## Status

**Release 1.1 is commit d7d11ea.** It adds the FCS-16 option, routes on every seed, settles the
open review rows and fixes the defects of release 1.0 listed below. Its release runs (`make ci`,
`make pnr` with seeds 1 to 4, `make long` in both FCS modes, `make mutants`, `make model` and
`make coverage`) were made from clean clones of that commit with empty build folders and are
recorded in runs/release_1_1.rst beside those of release 1.0 (commit aa4f63d, runs/release.rst); every figure below
names its commit or run. Later commits change documents and run records only.

Met:

- **Every clock at full size on all four seeds, hold and crossings included.** `make pnr` in
  sign-off mode on commit d7d11ea passes on seeds 1 (the committed seed) to 4: clk_core 112.7 to
  122.7 MHz against 90, clk_rx 161.2 to 168.1 MHz against 150, clk_tx 165.0 to 192.3 MHz against
  150 and clk_reg 145.5 to 149.9 MHz against 50. Hold meets on every fabric endpoint (worst
  0.219 ns) and on every connection to and from the 181 IOLOGIC cells, timed with the speed grade
  8 cell timing table of the Trellis database (worst setup 2.951 ns, hold 0.219 ns).
  Every crossing path of the routed design is listed by `flow/crossings.py`, matched to the
  specification's crossing table and within its bound, 0 failing on each seed. 36,002 LUT sites,
  22,479 flip-flops and 116 block RAMs; the bitstreams packed (runs/release_1_1.rst). The tx
  domain is placed in a region beside bank 3 and the buffer's blocks in rows 22 and 46
  (doc/floorplan.rst).
- **Routing.** The congestion of release 1.0 came from the overflow buffer's 96 block RAMs, which
  the static placer scattered across the die, so that the buffer's nets took 44 % of the
  wirelength through the densest areas. `flow/floorplan.py` now places each group of four banks
  on adjacent sites of rows 22 and 46, and `flow/congestion.py` gives the figures by unit and
  region (runs/routing.rst). Router1 takes 1,100 to 1,562 s a seed at release 1.1, against
  2,187 to 3,172 s and seed 4 unrouted at release 1.0.
- **FCS-16 option.** `CONTROL.FCS16` selects FCS-16 (PPP in HDLC-like Framing, 16-bit FCS) for
  the frames whose SOF the writer reads after the write, and every frame leaves with the FCS of the
  mode it was stored in (specification, FCS-16 option). A CRC-16 unit on link words in the rx
  domain writes the FCS-16 and its complement into the EOF entry, and the writer stores it behind
  the payload. Out of context (runs/ooc_fcs16.rst) the CRC slots and the scheduler grow by 83 LUT
  sites and the whole option by 766, against a tenth of the two units' 1.0 size, 1,047. Counted at
  the release commit, with the DR-51 fix of the scheduler that is not part of the option, they are
  359 and 1,042. The CRC-16 unit times at 214 and 219 MHz against 200 and every changed core unit
  above 120 MHz. The design review of the option (DR-42 to DR-50) was made from the requirements
  and the specification before the RTL, and each finding is fixed and has its scenario.
- **Tests of the option.** The C++ model and the de-stuffer agree on 1,000,000 frames in FCS-16
  mode and 1,000,000 in mixed modes (runs/model_destuffer_agreement.rst). CI runs FCS-16 scenarios
  of back-to-back shortest frames with three frames in a word, all-escape frames with both FCS-16
  octets escaped, a jumbo frame, mixed lengths, pulls mid-frame (aborts 494 and 522 ns), a
  corrupted FCS-16 in the EOF entry, mode flips with about 120 KB stored in the other mode, flips
  during traffic, and writes after each domain's reset. `make long` runs all-escape, shortest and
  the source's full 64 KiB after stop in FCS-16 mode. Five planted faults in the option (M069 to
  M073) are caught, M069 in CI.
- **The core's worst path** no longer runs from the writer's fill counter into the scheduler: the
  writer's gauge output is a register, and `clk_core` is 112.7 to 122.7 MHz against 99.5 to
  104.3 MHz at release 1.0. On seeds 1, 2 and 4 the worst core path is inside the writer's store
  control (known issues), and on seed 3 from the packer into the egress FIFO.
- Every core unit times at 120 MHz or more out of context and every rx and tx unit at 200 MHz or
  more (runs/ooc_*.rst).
- Every port of the interface manual is on its pin with its I/O standard; the LPF checker passes
  and fails on 17 bad copies. Every external interface has a timing budget in the interface
  manual (I/O timing), with the Trellis database's figures where it has them and every other
  figure marked as assumed. The clock and reset plan (doc/clocking.rst), the pin and bank plan
  (doc/pins.rst) and the floorplan (doc/floorplan.rst) are the hand-off documents.
- CI (`make ci`: lint, every pytest suite with the netlist smoke test, synthesis, packing) passes
  from a clean clone in 13 min 18 s on commit d7d11ea, on a machine shared with the other release
  runs: 751 passed, 120 skipped (full-length runs and sweep cuts outside CI), 5 expected failures.
  The top-level testbench passes its CI scenarios, among them every DR case, resets of every
  domain, pulled clocks with runt edges at every point of a frame, the abort sweep's CI cuts, the
  review-row scenarios, every request meeting of the interface manual, overflow, lane skew and a
  dead lane, and checks line credit, refunds, reads and the early pad's premise in every cycle.
- **Abort on loss within 1 µs.** The scheduler ends a cut frame at once behind the octets already
  issued and discards its rest. The worst measured abort is 838 ns after the last rx edge
  (`lead_60_pull`), and 824 ns for an escape-dense credit-bound frame
  (`credit_escape_jumbo_pull`), both in the coverage run of commit d7d11ea, which since the
  testbench seed fix gives the figures of the plain build. The abort sweep's 61 cuts outside CI give 491 to 557 ns, worst
  `abort_sweep_jumbo_lead44_word48`, and the 44 cuts of the closed-rule sweep outside CI 471 to
  544 ns (`make long`, commit d7d11ea). No frame leaves with a good FCS on damaged content in
  any scenario.
- The full-length runs (`make long`, commit d7d11ea, 23 min 10 s, 117 of 117) carry all-escape,
  shortest, jumbo and mixed traffic and the source's full 64 KiB after stop in FCS-32 mode, and
  all-escape, shortest and 64 KiB after stop in FCS-16 mode, with every frame bit-exact, no
  underrun and no idle octet between backlogged frames (0 gaps in 6,009 all-escape pairs), worst
  first-octet latency 1,130 ns; `long_dr5_pulls` passes with aborts 232 to 364 ns and
  `long_tx_reset_repeat_100` with C at 0 at every quiet point of 100 tx resets
  (runs/release_1_1.rst).
- Line coverage of the RTL by the CI scenarios: 98.8 % of the counted lines, 95.6 % with every
  line counted, every line of the CRC-16 unit among them (`make coverage`, commit d7d11ea,
  runs/coverage.rst). The netlist smoke test passes the mixed scenario on the synthesized netlist in CI,
  and the four-state Icarus run shows no unknown control output after reset.
- The C++ model and the independent de-stuffer agree on 1,000,000 random, all-escape and shortest
  frames in each of FCS-32, FCS-16 and mixed modes (runs/model_destuffer_agreement.rst).
- The Murphi models of the link FIFO replay rules and the line credit loop, the tx reset drain and
  the abort at once included, pass, and each of their nine fault switches gives its
  counterexample (`make model`, commit d7d11ea). The FCS-16 option changes no ordering or replay
  rule, so it has no model of its own.
- The planted-fault table has rows in every design unit, the CRC-16 unit, the constraints and the
  flow. `make mutants` on commit d7d11ea caught all 63 active rows, with 9 shown equivalent and 1
  retired, in 40 min 7 s, and CI runs at least one row per unit (doc/mutation.rst).
- The review table (doc/design_review.rst) names every finding, DR-1 to DR-51, with its scenario
  or run and its state. DR-19, DR-22, DR-24 to DR-26 and DR-28 are settled with tests, runs or
  specification changes. The test plan's scenarios that were not run have run (a cut frame started
  a cycle or a few before its halt, a second loss behind stored frames, a pull during a tx reset, a
  cut across the wrap of the frame count), and the three request meetings without a test have one.
- Fixed since release 1.0: the pull scenarios give the same figures in the coverage and plain
  builds (the testbench's seeds were not set alike); `SOFT_RESET.RX` runs the gearing restart as a
  retraining does; the writer's early pad has a testbench check of its premise; `make mutants` and
  CI use their own work folders; the egress FIFO refuses a read request while a core reset holds
  its tx side; back-to-back frames of 20 to 40 octets no longer underrun on a line without a
  backlog (DR-51, 84 underruns in 2,720 36-octet frames before).

## Known issues

- **Underrun of short escaped frames (DR-51, not all fixed).** A frame whose escaped last unit
  leaves two complete words ahead of its partial word in the packer gets that word flushed a cycle
  late, and on a line without a backlog the egress line can underrun there. `b2b_escape_sweep`
  (all-escape frames of 4 to 48 octets) gives 3 underruns in 2,700 frames and `fcs16_length_sweep`
  5 in 1,248, both strict expected failures in CI. The fix needs the packer to take arriving octets
  in a flush cycle, which its write window, decoded a cycle ahead, does not allow. This breaks the
  requirement never to underrun the line for that traffic. No backlogged run underran.
- **Core worst path inside the writer.** On seeds 1, 2 and 4 of release 1.1 the worst core
  path runs inside the writer's store control (its SOF decode or end position into the fill
  counter `used`), 8.15 to 8.87 ns with 6.0 to 6.7 ns of routing, because the store control is
  drawn towards the scheduler while the data path sits beside the ingress logic. A floorplan
  region for the writer slowed the router on every seed it was tried on (runs/routing.rst), and
  a register stage in the store control was not tried. The clock meets with 25 % margin or more.
- **Abort behind whole frames.** The specification reads the requirement so that whole frames
  stored ahead of a cut frame go out whole and the cut frame's abort follows them. The cut frame is
  closed within 1 µs (199 to 221 ns), but its abort reaches the line after the frames ahead: 957 ns
  behind a 720-octet frame at the default lead, 1,117 ns behind a 696-octet frame just under it,
  and 1,171 ns behind a 1,000-octet frame at LEAD 60 (commit d7d11ea; specification, Sizes, Abort
  on loss). This
  reading is the project's and is not confirmed by the customer. A pull during a tx reset does not
  keep the 1 µs (the cut frame leaves 16.7 µs after the reset ends, `pull_in_tx_reset`), and a
  second loss while an earlier cut still waits replaces it.
- **Fill words after a tx reset (DR-23).** After a tx reset C starts again from 0 with frames
  waiting, and a closed frame can wait a few cycles for its parse while C is under the fill limit,
  so the packer fills a word with flags between two backlogged frames: 42 of 171 fills in 100
  resets (`long_tx_reset_repeat_100`, release 1.1),
  `fill_after_tx_reset` a strict expected failure. Up to 15 flags sit between two frames, and the
  line never underran.
- **The 512-octet fill limit** rests on bounds asserted in the testbench (reads 75 and refunds 176
  octets) and keeps 6 octets of margin with FCS-16 ends, 50 without. The Murphi credit model still
  has the old fill condition and does not cover the rule's effect on underruns.
- **FCS-16 after runt edges in the CRC-16 unit.** The complement in EOF octets 2 and 3 catches a
  corrupted link FIFO write, but a runt edge that corrupts the unit's own state before the EOF
  gives a consistent wrong pair, and that complete frame leaves with a bad FCS-16, which the framer
  drops. No frame with damaged content can get a good FCS-16, because the link CRC is checked in
  the core.
- **FCS-16 checks not made.** An FCS-16 frame ended by a length error and the abort word of a tx
  reset in FCS-16 mode cannot be driven from the pins and are not covered. The write "in the first
  cycle after each domain's reset" is the first SPI transaction after the release (about 5.2 µs)
  for rx, core and tx resets, and the first `reg_clk` cycle only after the board reset and in
  `rx_reset_gearing`. The mode window of 400 ns from the pins to the writer is taken from the
  existing tests' ingress reach, not measured with the unit in place. The CRC-16 unit's reserve of
  4 FIFO entries is argued, and its FIFO-full case and a reset with entries inside it are not
  exercised. The planted fault "the slots reading the register" is stood in for by the scheduler
  reading prefix bit 13, because the fixed operator list cannot rewire a unit to the register.
- **IOLOGIC timing rests on assumed figures where the timing table has none.** `flow/hold.py`
  times the fabric-to-IOLOGIC and IOLOGIC-to-fabric connections with the speed grade 8 cell timing
  table of the Trellis database. The table has no arc for the DELAYF controls or the gearbox
  reset, which take its largest IOLOGIC setup and hold as an assumption, and no figure for
  ECLKSYNCB, CLKDIVF, ECLKBRIDGECS or the edge-clock routes, so the IDDRX2F data inputs on the edge
  clock, the CLK-to-ECLK alignment in each gearbox and the 300 MHz edge clocks are not timed. The
  egress clock-to-data skew through the bank 2 to bank 3 bridge keeps an assumed 300 ps term, and
  the DELAYF tap step of 25 ps is assumed (interface manual, I/O timing). The new crossing of the
  rx soft reset bit into the core was first listed by `flow/crossings.py` in the release run.
- **Counter read at a tx PLL loss of lock.** A loss of lock within the setup and hold window of
  the `tx_clk` edge that takes a snapshot can load a counter that the reset is clearing
  (interface manual, Behaviour where requests meet). RTL simulation cannot show it, and the
  threshold test cannot show a metastable read of a threshold.
- **Egress FIFO blocks are instantiated DP16KD.** The installed Yosys simulation library has DP16KD
  as an empty black box, so sim/ecp5/ebr.v models it, in the modes used, and the four-state Icarus
  and netlist runs load a copy of cells_sim.v without that black box. Its 36-bit mode follows the
  Yosys mapping, not the vendor's memory guide. The netlist run is zero-delay and before place and
  route.
- **Coverage blind spot.** Verilator never counts a `return` inside a branch of a function, so
  the buffer pointer wraps show as missed lines although they run.
- **Sizes differ from the customer's estimate.** The scheduler takes about 6,340 LUT sites against
  2,800 and the writer and buffer about 4,200 against 2,500; the buffer's registered block outputs
  add 3,456 flip-flops. The whole design is 36,002 LUT sites against 45,800.
- **Out-of-context placement of the egress FIFO** with the static placer does not finish on seeds 1
  and 2; its figures come from nextpnr's HeAP placer (runs/ooc_tx.rst).
- **Testbench seeds.** Verilator 5.046 moved the declared values of the source's seed variables
  into its initial process and zeroed them in the plain build only; they are now set in that
  process, and nothing guards other testbench variables against the same behaviour.
- **Rx soft reset** now asserts the rx reset within about five core cycles of the bit, through the
  sequencer, instead of at once.
- **Jumbo frame after stop.** The design review of the FCS-16 option noted that a stored jumbo
  frame takes 577 words against a 576-word term of the buffer bound unless the 64 KiB after stop
  includes the frame in progress; it was not examined further.
- **Rx training** takes about 130 µs, and one lane without an eye restarts all 16
  (specification, Ingress lanes and training).
