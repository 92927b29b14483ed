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
Icarus Verilog 13, Python 3.11 with pytest and pytest-xdist, g++, and rumur (Debian package
`rumur`) for the model check.

```
make ci        # the test command that .ci/run calls: lint, every pytest suite with the netlist
               # smoke test, synthesis, packing
make test      # pytest suites only, without the netlist smoke test
make pnr       # full-size place and route, seeds 1 to 4 in sign-off mode, with the hold check
               # (IOLOGIC included) and the crossing list (outside CI; MODE=figures keeps going
               # past a missed clock)
make depth     # logic depth per clock and unit of the synthesized netlist
make long      # full-length top-level runs in both FCS modes, the whole abort sweep and the
               # closed-rule sweep in Verilator (outside CI, about an hour)
make coverage  # line coverage of rtl/ by the CI top-level scenarios, per unit and in total
               # (outside CI, about half an hour)
make netlist   # the mixed top-level scenario on the synthesized netlist, as CI runs it
make mutants   # every planted fault, not only the CI rows (outside CI, about half an hour with
               # MUTANT_JOBS=4; its work folder is build/mutants and CI's is build/mutants_ci)
make model     # Murphi model checks (outside CI)
```

`build/` holds every output and may be a link to a cache folder. `.ci/run` installs the Debian and
Python packages that the tests use and runs `make ci`.

## Status

**The image is closed again at commit 4ad02d7** (RTL, constraints and flow). After a link error
the core reads the link FIFO up to the decoder's LOSS word, so a short frame whose SOF was passed
ends with its abort (DR-58), and the writer pads a partial word by the distance to the first frame
that ends in it, so every frame of a backlog shares a flag with the one before (DR-59). These come
on top of the synchronized FIFO stops (DR-57), the fill rule (DR-51) and the stop flag
synchronizer (DR-52). `make pnr` passes sign-off on all four seeds, the crossing check included.
Its runs (`make ci`, `make pnr`, `make long` in both FCS modes and `make coverage`) were made from
clean clones with empty build folders and are recorded in runs/link_error_closure.rst, with the
commit each was made on. Later commits change the writer's simulation-only check, tests and
documents, and none changes the synthesized logic.

**Release 1.1 is commit d7d11ea** (runs/release_1_1.rst), release 1.0 commit aa4f63d
(runs/release.rst). Figures below name their commit or run.

Met:

- **Every clock at full size, hold included, on seeds 1 (the committed seed) to 4.** `make pnr` in
  sign-off mode on commit 4ad02d7: clk_core 98.6 to 105.5 MHz against 90, clk_rx 160.5 to 180.7 MHz
  against 150, clk_tx 186.5 to 193.8 MHz against 150 and clk_reg 134.4 to 145.4 MHz against 50. Hold meets
  on every fabric endpoint (worst 0.349 ns) and on every connection to and from the 181 IOLOGIC
  cells, timed with the speed grade 8 cell timing table of the Trellis database. 36,213 LUT sites,
  22,548 flip-flops and 116 block RAMs; the bitstreams packed. The tx
  domain is placed in a region beside bank 3 and the buffer's blocks in rows 22 and 46
  (doc/floorplan.rst).
- **Crossings.** `flow/crossings.py` lists every crossing path of the routed design, matches it to
  the specification's crossing table and follows every asynchronously asserted reset into the
  registers of its domain that it does not clear. On every seed of commit 4ad02d7 every path meets
  its rule and bound, 0 failing, among them 401 reset crossing paths, of which 400 end in the
  egress FIFO's own block RAMs. On the routed base of commit 66134a2 the check found the 59 paths of
  DR-52 and the 395 of DR-57 (runs/crossings.rst).
- **A link error ends every frame the decoder started (DR-58).** On a link error the rx monitor
  keeps reading up to the decoder's LOSS word, for at most 9 core cycles, and stops two cycles
  after it, and a lost clock still stops reading at once (specification, Loss of the ingress
  link). `eof_loss_short_frames` sends 13 frames of 4 to 16 octets with a corrupt EOF signature or
  complement on an idle line: on commit 7cfdd01 10 were missing and 3 went out as header and zero
  fill, and now all 13 go out as their own octets and the abort, 680 to 693 ns after the EOF word.
- **Every frame of a backlog shares a flag with the one before (DR-59).** The writer pads a
  partial word once fewer than 32 unread words lie ahead of the first frame that ends in it
  (specification, Buffer writer). `backlog_shared_end_word` builds 24 backlogs while the egress
  line trains, each ending in a frame under the lead and a 4-octet frame stored in its last word:
  on commit 7cfdd01 14 of them put 1 to 14 flags ahead of the frame before last, and now none does.
- **Each FIFO side stops on the other domain's reset on its own clock (DR-57).** The link FIFO's two
  sides and the egress FIFO's tx side take the other domain's reset through a `pos_sync2`, so the
  egress line, the rx decoder, the CRC-16 unit and the writer see every change of a FIFO output on
  their clock. `test_unit_fifo_reset.py` resets one domain alone at swept phases with the other
  side's pointer synchronizer forced one edge ahead of its stop, one edge behind and in step, and
  every word at the ports is checked; it catches a side deaf to the other reset and a stop one
  edge late. Each FIFO stops a simulation in which a side leaves its stop before the other has
  stopped, and no top-level scenario does.
- **No underrun of short frames (DR-51).** The packer fills a flag-ended partial word while the line
  is near when nothing follows it, or when the egress FIFO holds fewer than 14 words and the word
  would reach it a cycle or more after the word ahead, and places the next octets behind the fill
  (specification, Packer, Fill). Scenarios built from the underruns of the two sweeps underran on
  commit 66134a2 (20, 11, 30 and 85 underruns) and pass, and so do `b2b_escape_sweep` and
  `fcs16_length_sweep`, expected failures before. A shared word with 14 or more words queued comes
  at most 111 ns after the decision, against 126.7 ns of line ahead of it. While the egress line
  trains no word is filled, so a tx reset no longer puts fill words between the frames that waited
  across it (DR-23, DR-53), and the fill limit of 560 octets leaves 34 ns of margin with FCS-16 ends
  (DR-56).
- **A tx reset at any phase of `core_clk` (DR-52).** The scheduler and the packer see the egress
  FIFO's stop flag through `stop_sync`, the core's copy of the tx read pointer is cleared by the
  core domain's reset alone, the FIFO resumes only while the scheduler waits in its ready state, and
  a tx sequence state that is not one-hot starts the sequence again. `tx_reset_illegal_state` forces
  the split state that the race could leave: on commit 66134a2 16 of 26 frames never left the
  buffer, and it passes now, as do 10 soft resets and 12 lock losses stepped across the `core_clk`
  period.
- **The FCS-16 option** (release 1.1): `CONTROL.FCS16` selects FCS-16 for the frames whose SOF the
  writer reads after the write, and every frame leaves with the FCS of the mode it was stored in.
  The CRC slots and the scheduler grew by 83 LUT sites and the whole option by 766 out of context,
  against a tenth of the two units' 1.0 size, 1,047 (runs/ooc_fcs16.rst).
- Every core unit times at 120 MHz or more out of context and every rx and tx unit at 200 MHz or
  more (runs/ooc_*.rst), except the stuffer at seed 1 with the fill rule and `pos_tx_path` at one
  seed (known issues).
- Every port of the interface manual is on its pin with its I/O standard; the LPF checker passes and
  fails on 17 bad copies. Every external interface has a timing budget in the interface manual (I/O
  timing), with the Trellis database's figures where it has them and every other figure marked as
  assumed. The clock and reset plan (doc/clocking.rst), the pin and bank plan (doc/pins.rst) and the
  floorplan (doc/floorplan.rst) are the hand-off documents.
- CI (`make ci`: lint, every pytest suite with the netlist smoke test, synthesis, packing) passes
  from a clean clone of commit b4fe09e in 21 min 58 s, beside `make long` and a place and route
  seed: 813 passed, 120 skipped (full-length runs and sweep cuts outside CI), 2 expected failures. The top-level
  testbench passes its CI scenarios, among them every DR case, resets of every domain, pulled clocks
  with runt edges at every point of a frame, the abort sweep's CI cuts, the review-row scenarios,
  every request meeting of the interface manual, overflow, lane skew and a dead lane, and checks
  line credit, refunds, reads and the early pad's premise in every cycle.
- **Abort on loss within 1 µs.** The worst measured abort is 838 ns after the last rx edge
  (`lead_60_pull`), and 824 ns for an escape-dense credit-bound frame (`credit_escape_jumbo_pull`),
  both in the coverage run of commit 1563041, and 680 to 693 ns after a corrupt EOF word. The abort
  sweep's cuts outside CI give 491 to 557 ns, and the closed-rule sweep's 471 to 544 ns (`make long`,
  commit 1563041). No frame leaves with a
  good FCS on damaged content in any scenario.
- The full-length runs (`make long`, commit 1563041, 61 min 19 s, 117 of 117) carry all-escape,
  shortest, jumbo and mixed traffic and the source's full 64 KiB after stop in FCS-32 mode, and
  all-escape, shortest and 64 KiB after stop in FCS-16 mode, with every frame bit-exact, no underrun
  and no idle octet between backlogged frames, worst first-octet latency 1,130 ns;
  `long_tx_reset_repeat_100` passes with C at 0 at every quiet point of 100 tx resets.
- Line coverage of the RTL by the CI scenarios: 98.8 % of the counted lines (2,881 of 2,916), 95.6 %
  with every line counted (`make coverage`, commit 1563041, 137 runs merged). The netlist smoke test
  passes the mixed scenario on the synthesized netlist in CI, and the four-state Icarus run shows no
  unknown control output after reset.
- The C++ model and the independent de-stuffer agree on 1,000,000 random, all-escape and shortest
  frames in each of FCS-32, FCS-16 and mixed modes (runs/model_destuffer_agreement.rst).
- The Murphi models of the link FIFO replay rules and the line credit loop pass, and each of their
  nine fault switches gives its counterexample (`make model`, commit e6aa7dd, with a limit of 30
  minutes a check). The credit model keeps the old fill condition and does not cover the fill
  rule.
- The planted-fault table has rows in every design unit, the constraints and the flow. `make
  mutants` on commit 651db6a caught all 63 active rows, with 9 shown equivalent and 1 retired, in
  25 min 39 s on four jobs (runs/reset_crossing_closure.rst). The crossing check's planted reset
  leak fails it.
- The review table (doc/design_review.rst) names every finding, DR-1 to DR-59, with its scenario or
  run and its state. DR-53 to DR-56 come from a review of the fill rule and the stop flag made from
  the requirements and the specification before the last RTL change.

## Known issues

- **The FIFO stops rest on two untimed points (DR-57).** A reset of one domain alone must last
  three periods of the other side's clock, so that the other side stops before this one leaves
  reset. The reset sources are argued to hold it (specification, Resets) and each FIFO asserts it
  in simulation, but no hardware check exists. A side can see the other side's pointer jump to zero
  one edge before its own stop, and what it loads at that edge is then cleared asynchronously. The
  routed delays give no reset-to-output arc, so that clear is not timed against the next edge, and
  the skew benches are zero-delay. The Murphi link FIFO model still resets both sides in one step.
- **The link-error drain is not in the Murphi model, and one of its cases has no scenario.** The
  link FIFO model has no link error, drain or registered LOSS flag. Its bound of reads after a
  runt edge still holds, because a drain that a runt-edge error starts ends no later than the
  monitor's trip. The writer takes the entry read behind a LOSS word as a LOSS, but the core reads
  none behind it on a link error, and no scenario makes a runt edge leave a stale entry there. A
  clock lost after the error cannot end a drain before its 9-cycle limit, since the monitor needs 8
  cycles without a toggle to see it. The writer's unit test sees only the first of the LOSS
  entries it makes while reading is stopped. `eof_loss` takes each frame to be stored from octet 0
  of a buffer word, which holds on the idle line of its scenario, and does not read the layout.
- **`make mutants` and `make model` were not rerun** on the link-error fix. Every CI row of the
  planted-fault table ran in `make ci`, and the new unit faults ran in the unit tests.
- **DR-51 scenarios as first described.** `b2b_fcs16_shared_word` and `b2b_fcs16_escaped_fcs`,
  written from the two cases as described (a 44-octet frame followed by 4- and 5-octet frames, and
  escaped FCS-16 octets), passed on the RTL before the fix too, because the line read each word at
  least 40 ns after its write there. The scenarios that show the defect were built from the sweeps'
  underruns instead.
- **Out-of-context stuffer at seed 1.** With the fill rule the stuffer times at 118.4 MHz at seed 1
  against its 120 MHz target (122.5 at seed 2; runs/ooc_stuffer.rst). The fill decision adds a 6-bit
  sum of the held octets and the expansion's next count to the write window's select. A 4-bit
  comparison would do the same and was not tried.
- **Out-of-context tx path at one seed.** `pos_tx_path` times `clk_tx` at 178.1 and 202.7 MHz on
  seeds 1 and 2 of commit 05b59ae against its 200 MHz target, and at 202.7 and 184.2 MHz on commit
  1fdd184 (runs/ooc_tx.rst). The worst path runs from the FIFO's read into the head select and the
  line's look registers, 77 % routing. The full design meets `clk_tx` with 21 % or more to spare.
- **Router time.** Router1 took 3,339 to 5,755 s a seed on commit 4ad02d7, against 1,100 to 1,562 s
  at release 1.1. CI, the long runs and coverage also took two to three times as long on this
  machine as at release 1.1, so the machine accounts for much of it, but the release 1.1 netlist
  was not routed on this machine to separate the two.
- **Core margin and worst path.** clk_core is 98.6 to 105.5 MHz on the four seeds of commit 4ad02d7,
  and was 89.5 MHz on seed 3 of the first form of the link-error fix (dca5c58), so the margin moves
  by about 10 % with the placement and the writer's small changes. The worst core path of seed 1
  runs from the stuffer's classify stage into the packer's tail count (10.14 ns), and those of
  seeds 2 to 4 lie in the writer's store control (into the fill counter `used` or `e_sof_bad`),
  with 70 to 80 % routing. A floorplan region for the writer slowed the router on every seed it
  was tried on (runs/routing.rst), and a register stage in the store control was not tried.
- **CI time.** `make ci` took 21 min 58 s on commit b4fe09e beside `make long` and a place and
  route seed, 31 min 56 s on commit 7cc9b4a with nothing else running, and 25 min 56 s in the CI
  run of the previous landing, above the 20 minutes aimed at and within the 180-minute limit. Its longest item is the netlist smoke test, whose
  synthesis of the whole design runs on one core for about 17 minutes beside the other workers. At
  release 1.1 the same suite took 13 min 18 s on another machine.
- **Abort behind whole frames.** The specification reads the requirement so that whole frames stored
  ahead of a cut frame go out whole and the cut frame's abort follows them. The cut frame is closed
  within 1 µs (199 to 219 ns), but its abort reaches the line after the frames ahead: 957 ns behind
  a 720-octet frame at the default lead, 1,131 ns behind a 696-octet frame just under it, and
  1,171 ns behind a 1,000-octet frame at LEAD 60 (coverage run, commit 1808d98; specification, Sizes,
  Abort on loss). This reading is the project's and is not confirmed by the customer. A pull during
  a tx reset does not keep the 1 µs (`pull_in_tx_reset`), and a second loss while an earlier cut
  still waits replaces it.
- **Fills while a backlog builds up.** While fewer than 14 words are queued and the line is near, a
  frame's last word is filled with flags when the next frame's first unit would not complete it or
  no complete word lies ahead of it. A backlog that builds up from an idle line with frames whose
  starts were split from the end before (starts not closed when parsed) therefore carries up to 15
  idle flags between such frames until 14 words are queued. The full-line check passes in every
  scenario and full-length run.
- **The 560-octet fill limit** rests on bounds asserted in the testbench (reads 75 and refunds
  176 octets). The read bound holds in simulation, whose synchronizers never take an extra cycle, and is
  about 88 octets in hardware, which the 34 ns of margin covers. The Murphi credit model has the old
  fill condition and does not cover the fill rule.
- **Tx reset phases in simulation.** The phase scenarios are zero-delay, so they cannot show a flag
  reaching some flip-flops and not others; the injected illegal state stands in for it. The lock
  loss scenario forces only the lock net, so the tx clock keeps running.
- **FCS-16 after runt edges in the CRC-16 unit.** The complement in EOF octets 2 and 3 catches a
  corrupted link FIFO write, but a runt edge that corrupts the unit's own state before the EOF gives
  a consistent wrong pair, and that complete frame leaves with a bad FCS-16, which the framer drops.
  No frame with damaged content can get a good FCS-16, because the link CRC is checked in the core.
- **FCS-16 checks not made.** An FCS-16 frame ended by a length error and the abort word of a tx
  reset in FCS-16 mode cannot be driven from the pins and are not covered. The write "in the first
  cycle after each domain's reset" is the first SPI transaction after the release (about 5.2 µs) for
  rx, core and tx resets, and the first `reg_clk` cycle only after the board reset and in
  `rx_reset_gearing`. The mode window of 400 ns from the pins to the writer is taken from the
  existing tests' ingress reach, not measured with the unit in place. The CRC-16 unit's reserve of 4
  FIFO entries is argued, and its FIFO-full case and a reset with entries inside it are not
  exercised. The planted fault "the slots reading the register" is stood in for by the scheduler
  reading prefix bit 13, because the fixed operator list cannot rewire a unit to the register.
- **IOLOGIC timing rests on assumed figures where the timing table has none.** `flow/hold.py` times
  the fabric-to-IOLOGIC and IOLOGIC-to-fabric connections with the speed grade 8 cell timing table
  of the Trellis database. The table has no arc for the DELAYF controls or the gearbox reset, which
  take its largest IOLOGIC setup and hold as an assumption, and no figure for ECLKSYNCB, CLKDIVF,
  ECLKBRIDGECS or the edge-clock routes, so the IDDRX2F data inputs on the edge clock, the
  CLK-to-ECLK alignment in each gearbox and the 300 MHz edge clocks are not timed. The egress
  clock-to-data skew through the bank 2 to bank 3 bridge keeps an assumed 300 ps term, and the
  DELAYF tap step of 25 ps is assumed (interface manual, I/O timing). The new crossing of the rx
  soft reset bit into the core was first listed by `flow/crossings.py` in the release run.
- **Counter read at a tx PLL loss of lock.** A loss of lock within the setup and hold window of the
  `tx_clk` edge that takes a snapshot can load a counter that the reset is clearing (interface
  manual, Behaviour where requests meet). RTL simulation cannot show it, and the threshold test
  cannot show a metastable read of a threshold.
- **Egress FIFO blocks are instantiated DP16KD.** The installed Yosys simulation library has DP16KD
  as an empty black box, so sim/ecp5/ebr.v models it, in the modes used, and the four-state Icarus
  and netlist runs load a copy of cells_sim.v without that black box. Its 36-bit mode follows the
  Yosys mapping, not the vendor's memory guide. The netlist run is zero-delay and before place and
  route.
- **Coverage blind spot.** Verilator never counts a `return` inside a branch of a function, so the
  buffer pointer wraps show as missed lines although they run.
- **Sizes differ from the customer's estimate.** The scheduler takes about 6,340 LUT sites against
  2,800 and the writer and buffer about 4,200 against 2,500; the buffer's registered block outputs
  add 3,456 flip-flops. The whole design is 36,102 LUT sites against 45,800.
- **Out-of-context placement of the egress FIFO** with the static placer does not finish on seeds 1
  and 2; its figures come from nextpnr's HeAP placer (runs/ooc_tx.rst).
- **Testbench seeds.** Verilator 5.046 moved the declared values of the source's seed variables into
  its initial process and zeroed them in the plain build only; they are now set in that process, and
  nothing guards other testbench variables against the same behaviour.
- **Rx soft reset** now asserts the rx reset within about five core cycles of the bit, through the
  sequencer, instead of at once.
- **Rx training** takes about 130 µs, and one lane without an eye restarts all 16 (specification,
  Ingress lanes and training).
