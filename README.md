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
| tools/ | de-stuffer, link traffic generator, LPF and flow checkers, netlist depth report, planted-fault tool |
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
make mutants   # every planted fault, not only the CI rows (outside CI, about an hour)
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

- **Abort on loss over 1 µs in three cases.** A frame cut before its cut-through lead is stored
  starts on the line only once the writer closes it with the abort, and the line then sends every
  stored octet ahead of the abort: `abort_under_lead` measures 1,104 ns, `abort_closed_escaped`
  (a 432-octet all-escape frame cut at its EOF) 1,256 ns, and `lead_60_pull` (LEAD 60) 1,091 ns,
  against the 1 µs requirement (DR-18, DR-21). Raising the lead floor to 36 words to stop the
  underruns of DR-17 made the first case worse. The fix, not built, is to issue the abort at once
  when the writer closes a frame that is being sent or waits to start, and to discard the rest of it
  from the buffer as the tx reset drain does, which makes the abort time independent of the lead.
  The three scenarios stay as expected failures.
- **Hold is not checked on the 181 IOLOGIC endpoints.** nextpnr-ecp5 gives IOLOGIC cells stand-in
  timing, so `flow/hold.sh` cannot time them, and the sign-off summary reads MISSED for them; every
  register-to-register connection in the fabric meets hold (runs/hold.rst). For the same reason the
  edge-clock domains (300 MHz) and the I/O timing are not timed by nextpnr. The link budgets in
  doc/interface.rst use assumed figures, marked as such, among them the DELAYF tap step of 25 ps.
- **One line gap in the full-length all-escape run.** `long_all_escape` shows one idle gap of 12
  octets in 6,009 backlogged pairs, before the last frame of the backlog: the writer pads the last
  word of the buffer only once the scheduler waits on it, and that frame counts as closed only
  after. The cause was found by reading the pad rule against the run, not by a trace
  (runs/full_length_rates.rst).
- **Counter bank reset corners.** In the register unit test, a core or tx reset alone after an odd
  number of counter clears clears the last-cleared counter again after the release, and a
  register-domain reset alone clears `FRAMES_STORED` (`clear_then_domain_reset`, `reg_reset_alone`,
  expected failures). The second cannot happen at the top level, where every source of the register
  reset also resets the core.
- **FCS-16 option not built** (DR-7, DR-16). The specification fixes its rules: mode bit in the
  prefix, one CRC-16 unit ahead of the buffer.
- **Egress FIFO blocks are instantiated DP16KD.** The installed Yosys simulation library has DP16KD
  as an empty black box, so sim/ecp5/ebr.v models it, and the four-state Icarus run loads a copy of
  cells_sim.v without that black box. The model covers only the modes used.
- **Sizes differ from the customer's estimate.** The scheduler takes about 5,780 LUTs against 2,800
  and the writer and buffer about 4,200 against 2,500; the buffer's registered block outputs add
  3,456 flip-flops. The whole design is about 34,400 LUTs against 45,800.
- **Clock crossings** are judged from the worst routed path that nextpnr reports for each clock
  pair, not path by path.
- **Out-of-context placement of the egress FIFO** with the static placer does not finish on seeds 1
  and 2; its figures come from nextpnr's HeAP placer (runs/ooc_tx.rst).
- **The 512-octet fill limit** of the packer rests on estimated return and refund delays. A sweep of
  the limit in simulation put the boundary between 320 and 384 octets, and the Murphi credit model
  does not cover the fill rule's effect on underruns.
- **Release checks not made:** 90 % line coverage of the RTL by the testbench and the smoke test of
  the synthesized netlist.
- **De-stuffer with scrambling off** takes a payload word equal to a training word for training.
- **Rx training** takes about 130 µs, and one lane without an eye restarts all 16
  (specification, Ingress lanes and training).
