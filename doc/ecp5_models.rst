ECP5 primitive simulation models
================================

The installed Yosys library has simulation models for the ECP5 logic and plain
I/O cells, but only black boxes for the clocking and high-speed I/O primitives
and the DP16KD block RAM that the image uses. The project's own behavioural
models of those primitives are in ``sim/ecp5``. Each keeps the module name,
port list and parameters of the Yosys black box, so the RTL instantiates the
primitive once for synthesis and simulation alike. DP16KD leaves out the pin
multiplexer parameters of its black box (``CLKAMUX``, ``DIA0MUX`` and the rest),
so an instance that sets one does not elaborate. The netlist smoke test removes the
``CLKAMUX`` and ``CLKBMUX`` settings that synth_ecp5 writes, which select the
plain clock as the default does, and fails on any other pin multiplexer setting. The models run in Icarus Verilog
(``-g2012``) and in Verilator 5 (``--binary --timing``), use
```timescale 1ps/1ps``, and start every register at zero, as the cells are
after configuration, so no model output is unknown once its inputs are known.

============================  ================================================
File                          Modules
============================  ================================================
``sim/ecp5/ehxplll.v``        EHXPLLL
``sim/ecp5/clocking.v``       ECLKSYNCB, CLKDIVF, ECLKBRIDGECS, DCCA, OSCG
``sim/ecp5/delay.v``          DELAYF, DELAYG, and the delay-line module ecp5_transport_delay
``sim/ecp5/gearing.v``        IDDRX2F, ODDRX2F
``sim/ecp5/ebr.v``            DP16KD
============================  ================================================

Using the models
----------------

List the five files with the design and, where the design needs the logic
cells, the installed ``cells_sim.v``. That file declares DP16KD as an empty
black box, which clashes with ``ebr.v``, so it must be given as a copy without
that module. The installed ``cells_sim.v`` needs ``-DNO_INCLUDES`` and ``-I`` of
its own folder in Icarus, because it includes ``cells_ff.vh`` and ``cells_io.vh``
a second time otherwise. Verilator stops with TIMESCALEMOD when a file without a
timescale comes before one with it, so either list the models first or pass
``--timescale 1ps/1ps``. The models are clean under ``verilator -Wall``.

The PLL lock count can be changed at run time with
``+ecp5_pll_lock_cycles=N`` (default 32, see below).

Clocking primitives
-------------------

EHXPLLL
~~~~~~~

The model measures every CLKI rising edge and every phase-detector edge (each
CLKI_DIV-th rising edge of CLKI). The VCO runs at
``f_CLKI / CLKI_DIV * CLKFB_DIV * D_fb``, where ``D_fb`` is the divider of the
output named by FEEDBK_PATH (CLKOS_DIV for ``CLKOS`` and ``INT_OS``, likewise
for CLKOS2 and CLKOS3, CLKOP_DIV for every other value). Output ``x`` runs at
``f_VCO / CLKx_DIV`` with a 50 % duty cycle, also for odd dividers. For the
core PLL (CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 5, CLKOS_DIV 9) this gives a VCO
of 450 MHz, 90 MHz on CLKOP and 50 MHz on CLKOS.

Outputs are generated one phase-detector period at a time. At the end of each
period the model compares its feedback edge with the matching CLKI_DIV-th CLKI
edge and plans the next period as the last measured reference period less the
phase error. The outputs therefore follow a drifting reference with no
accumulated phase error, and their average frequency is the ideal ratio of the
reference frequency. Edge times are kept as real numbers and rounded to 1 ps
only when an edge is scheduled.

==========================  ===================================================
Event                       Model behaviour
==========================  ===================================================
Start or restart            The first two phase-detector edges only start the
                            period measurement.
LOCK rises                  On the phase-detector edge that completes 32 periods
                            (``+ecp5_pll_lock_cycles``) each within 0.5 % of the
                            previous one, the 34th edge after the start. All
                            enabled outputs rise on that edge together.
Reference jump              A period more than 0.5 % off the previous one drops
                            LOCK and restarts the count.
CLKI stops                  LOCK falls at the first output edge that finds no
                            CLKI edge for two CLKI periods, that is within two
                            CLKI periods and one output half period.
RST                         With PLLRST_ENA "ENABLED", drops LOCK and stops the
                            outputs at once, and lock is acquired again after
                            release. With PLLRST_ENA "DISABLED" RST is ignored.
STDBY                       As RST, when STDBY_ENABLE is "ENABLED".
Unlocked                    CLKOP, CLKOS, CLKOS2, CLKOS3 and CLKINTFB are low.
==========================  ===================================================

An output runs when its CLKx_ENABLE parameter is "ENABLED" and its ENCLKx
input is not low (an unconnected ENCLKx enables it). Clearing ENCLKx stops
the output low from its next falling edge. INTLOCK equals LOCK, REFCLK is
CLKI and CLKINTFB is the feedback output. On lock the model prints a message
when the VCO is outside 400 to 800 MHz. CLKFB, the phase parameters and ports
(CPHASE, FPHASE, PHASESEL, PHASEDIR, PHASESTEP, PHASELOADREG), the trim
parameters, PLLWAKESYNC and the lock mode parameters have no effect.

ECLKSYNCB
~~~~~~~~~

STOP passes through two registers clocked on the falling edge of ECLKI. ECLKO
stops low after the second falling edge following the rise of STOP and
restarts with the rising edge after the second falling edge following its
fall. The gate only moves while ECLKI is low, so ECLKO never carries a
shortened pulse.

CLKDIVF
~~~~~~~

With DIV "2.0", CDIVX is low while RST is high and rises on the first CLKI
rising edge after RST falls, then toggles on every CLKI rising edge. A rising
edge on ALIGNWD, sampled on CLKI, holds CDIVX for one extra CLKI period once,
which moves the SCLK edges by one ECLK period. With DIV "3.5" CDIVX has a
period of seven CLKI half periods, four high and three low, and its rising
edge alternates between rising and falling CLKI edges. Other DIV values print
a message and leave CDIVX low.

The gearboxes below move a word from SCLK to ECLK, or back, on the ECLK rising
edges 2, 4, 6 and so on after their own RST falls, while CDIVX rises on edges
1, 3, 5. The two must therefore leave reset on the same ECLK edge. The
sequence that guarantees it is the one the architecture prescribes: stop the
edge clock with ECLKSYNCB STOP, pulse RST of CLKDIVF and of every IDDRX2F and
ODDRX2F on that clock, then release STOP. A gearbox whose word moves on an
SCLK rising edge prints one message after each reset (``CLKDIVF is out of
step``), which is how a missing or misordered reset step shows in simulation.
A CLKDIVF ALIGNWD slip has the same effect until the next reset.

ECLKBRIDGECS, DCCA and OSCG
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECLKBRIDGECS passes CLK1 when SEL is high and CLK0 otherwise, as a plain
multiplexer. DCCA gates CLKI with a latch that follows CE while CLKI is low, so
a change of CE never shortens a pulse. An unconnected CE enables the clock.
OSCG runs at 310 MHz divided by DIV.

I/O primitives
--------------

DELAYF and DELAYG
~~~~~~~~~~~~~~~~~

Z follows A after ``25 ps * tap``, with a transport delay, so every edge keeps
its own delay and pulses shorter than the delay pass. The tap counter has
seven bits (0 to 127) and starts at DEL_VALUE. For any DEL_MODE other than
"USER_DEFINED" the tap is 0, because those modes stand for factory settings
that cancel the clock injection delay, which is zero in this simulation.

==========  ===================================================================
Port        DELAYF behaviour
==========  ===================================================================
LOADN       While low, the tap is DEL_VALUE and MOVE is ignored.
MOVE        Each falling edge moves the tap by one, saturating at 0 and 127.
DIRECTION   Sampled on the falling edge of MOVE: low adds a tap, high removes one.
CFLAG       High while the tap is 127 and the last move was up, or the tap is 0
            and the last move was down. LOADN counts as an upward move.
==========  ===================================================================

A tap change applies to edges that arrive after it. Edges already in flight
keep their delay and leave in order, so a decrease never reorders them.

IDDRX2F
~~~~~~~

D is sampled on both ECLK edges. Q0 to Q3 change on the SCLK rising edge and
hold four consecutive bits with Q0 the earliest. After reset, Q0 is the bit
sampled on the ECLK rising edge four ECLK periods before that SCLK edge, Q1
the following falling edge, Q2 the next rising edge and Q3 the falling edge
2.5 ECLK periods before the SCLK edge.

Each rising edge of ALIGNWD moves the word boundary one bit later in the
stream, so four pulses return to the first boundary. ALIGNWD is sampled on
ECLK rising edges, and the slip takes effect two rising edges after the first
one that sees it high. Every second slip also holds the word counter for one
ECLK period, which adds one ECLK period of latency until the next slip. The
word that straddles a slip can appear twice. ALIGNWD must be high, and then
low, for at least one ECLK period each.

ODDRX2F
~~~~~~~

D0 to D3 are sampled on the SCLK rising edge and sent with D0 first. D0 and
D2 go out in ECLK high phases, D1 and D3 in low phases. D0 appears on Q at the
ECLK rising edge four ECLK periods (two SCLK periods) after the sampling SCLK
edge, followed by D1, D2 and D3 in the next three half periods. Q changes at
ECLK edges with no delay.

Through the pair, with Q looped back through a DELAYG of 33 taps, a word sent
on one SCLK edge comes back four SCLK periods later, after one ALIGNWD pulse
to find the word boundary.

Memory primitives
-----------------

DP16KD
~~~~~~

Only the modes that the image uses are modelled: 18-bit data on both ports (the
egress FIFO), 36-bit data on both ports (the pseudo dual-port mode that
synth_ecp5 gives the inferred buffer and link FIFO memories), WRITEMODE
"NORMAL", RESETMODE "SYNC" or "ASYNC", REGMODE "NOREG" or "OUTREG", and empty
initial contents. Any other width, write mode, reset mode or a non-zero INITVAL
stops the simulation at time zero. The address map of the 18-bit mode is the one
of the Yosys mapping of an inferred 18-bit block: the memory holds 1,024 words,
AD[13:4] is the word address and AD[3:2] is ignored.

In the 36-bit mode the memory holds 512 words. Port A only writes: ADA[13:5] is
the word address, ADA[3:0] enable the four 9-bit bytes, and DIA carries bits 17
to 0 and DIB bits 35 to 18. Port B only reads at ADB[13:5], with CEB, OCEB,
RSTB and REGMODE_B, and DOA gives bits 17 to 0 and DOB bits 35 to 18. WEB is
ignored, and both REGMODE values must be equal. This is the connection that
synth_ecp5 of the installed Yosys makes for an inferred 512 by 36 memory.

==============  ================================================================
Port            Behaviour on the rising edge of the port's clock
==============  ================================================================
CE, CS          The port acts only with CE high and CS equal to its CSDECODE
                (``"0bxyz"`` for CS2, CS1, CS0).
WE high         Writes DI. AD[1] enables bits 17 to 9 and AD[0] bits 8 to 0.
                The port's own output keeps its last read word.
WE low          Reads the word at AD into the port's output latch.
OCE             With REGMODE "OUTREG", loads the latch into the output
                register, so DO shows a word one edge after its read.
RST             Clears the latch and the output register. A write with RST
                high stops the simulation, because its effect is not modelled.
                With RESETMODE "ASYNC" the rising edge of RST clears them at
                once.
==============  ================================================================

Both ports may read and write. A read of a word within 1 ns of a write of the
same word on the other port, before or after it or on the same edge, gives
unknown bits in Icarus, and some fixed value in Verilator, which has two states
only. A design that reads a word too close to its write therefore fails in
simulation. The 1 ns window is a margin chosen here, not a data-sheet figure.

Timing assumptions
------------------

* The models have no propagation delays apart from DELAYF and DELAYG. A signal
  that changes exactly on the clock edge that samples it is a race, as in any
  zero-delay simulation. The testbenches never place a data edge on a
  sampling edge.
* SCLK must be the CDIVX of a CLKDIVF driven by the same ECLK. The SCLK
  register of IDDRX2F samples a copy of the word taken on the falling ECLK
  edge, so its result does not depend on the order in which a simulator
  updates ECLK and SCLK at a common edge.
* ALIGNWD and the DELAYF controls are asynchronous to the models and may come
  from any clock domain.
* Times are in picoseconds, enough for 600 Mb/s bits (1666.667 ps) and for
  ppm drift, because clock generators keep real-valued edge times.

Known differences from silicon
------------------------------

==================  ============================================================
Cell                Difference
==================  ============================================================
EHXPLLL             No loop dynamics: lock after a fixed count, far faster than
                    silicon, no jitter beyond 1 ps rounding, no overshoot on a
                    reference step. Phase settings and CLKFB are ignored and all
                    outputs rise together at lock. The outputs stop when CLKI
                    stops instead of drifting.
CLKDIVF             Reset phase and ALIGNWD slip are chosen (no source found).
                    DIV values other than "2.0" and "3.5" are not modelled.
ECLKBRIDGECS        Switching SEL while both clocks run can glitch.
DELAYF, DELAYG      Ideal 25 ps steps with no insertion delay and no process,
                    voltage or temperature spread.
IDDRX2F, ODDRX2F    No setup or hold checks. GSR is ignored.
OSCG                Nominal frequency only, no spread.
DP16KD              Zero clock-to-output. The collision window is fixed at 1 ns
                    on either side of a write. GSR and ASYNC_RESET_RELEASE are
                    ignored.
==================  ============================================================

Sources
-------

The behaviour was taken from the following, where the documents could be
read through the search available to the project.

* The vendor's behavioural simulation library for ECP5, cells IDDRX2F,
  ODDRX2F and DELAYF: Q0 as the earliest bit and D0 as the first bit sent,
  the latencies, the ALIGNWD edge detection and one-bit slip with the counter
  hold on every second pulse, the 25 ps tap step, the seven-bit tap counter,
  MOVE acting on its falling edge, LOADN and CFLAG. The models are written
  anew from this behaviour. CFLAG differs: the library ignores MOVE once
  CFLAG is set until LOADN, which the model does not copy.
* ECP5 and ECP5-5G High-Speed I/O Interface, sections on the receive aligned
  interface and the 7:1 word alignment module: the ECLKSYNCB, CLKDIVF and DDR
  register arrangement, and a statement that ALIGNWD rotates the IDDR71B word
  by two bits, which does not apply to IDDRX2F. The port tables of IDDRX2F,
  ODDRX2F, CLKDIVF and DELAYF could not be retrieved, and neither could the
  tap step in ECP5 and ECP5-5G Family Data Sheet.
* ECP5 FPGA Clock Generation (Project F): the PLL frequency relations and the
  VCO range of 400 to 800 MHz from ECP5 and ECP5-5G Family Data Sheet, sysCLOCK
  PLL Timing, as quoted there.
* A vendor-generated PLL netlist that uses the RST port sets
  PLLRST_ENA "ENABLED", which is the basis for ignoring RST otherwise. The
  sysCLOCK PLL/DLL Design and Usage Guide port table was not retrieved.
* The OSCG base frequency of 310 MHz was not checked against the data sheet.
* The Yosys memory mapping of the installed version (its DP16KD map for widths
  up to 18 bits): the word address on AD[13:4] and the byte enables on
  AD[1:0] in the 18-bit mode, and the NORMAL write mode as no change of the
  writing port's output. The 36-bit mode follows the connections that
  synth_ecp5 makes for an inferred 512 by 36 memory, read from its netlist, and
  so shares any error of that mapping. The ECP5 memory usage guide was not retrieved, so the
  collision behaviour of the silicon and its clock-to-clock limits were not
  checked.

Verification
------------

``tests/test_ecp5_models.py`` builds ``tb/ecp5/tb_ecp5_io.sv``,
``tb/ecp5/tb_ecp5_pll.sv`` and ``tb/ecp5/tb_ecp5_ebr.sv`` in both simulators
under ``build/ecp5`` and runs each in full. Every check is then run again in its
own section with a deliberately wrong expectation
(``+only=<section> +negative=<check>``), and must fail alone. A missing
simulator fails the tests. Further tests compare the module interfaces with
``cells_bb.v`` and DP16KD with the black box in ``cells_sim.v``, show that each
comparison catches a missing port or parameter, and elaborate the models
together with the installed ``cells_sim.v``. That last test fails because of the
DP16KD clash and is kept as an expected failure, beside a test that elaborates
them with a copy of ``cells_sim.v`` less its DP16KD.

Twelve faults are planted in copies of ``ebr.v`` (no output register, swapped
9-bit halves, the word address taken from AD[12:3], byte enables ignored, CEB
ignored, the written word shown on the writing port, RSTB ignored, no
collision check after or before a write, and in the 36-bit mode swapped 18-bit
halves, byte enables ignored and the asynchronous reset ignored), and
``tb_ecp5_ebr`` must fail on each in Icarus.

============================  =====================================================
Check                         What it shows
============================  =====================================================
io_no_unknown                 No X on any model output after reset
clkdivf_reset_low             CDIVX low during RST
clkdivf_phase                 First CDIVX rise on the first ECLK rise after RST
clkdivf_period                CDIVX period of two ECLK periods
clkdivf_alignwd               One ALIGNWD pulse stretches one CDIVX period to three
                              ECLK periods
gearing_step_warning          Gearboxes report a slipped CLKDIVF, and are clean
                              after the reset sequence
clkdivf_div35                 DIV 3.5 period and high time
eclksync_stop,                STOP stops and restarts ECLKO within three periods,
eclksync_restart,             without runt pulses
eclksync_glitch_free
dcca_gate, bridge_select      DCCA gate without runts, ECLKBRIDGECS selection
oddr_order, oddr_latency      D0 first, four ECLK periods from SCLK edge to Q
iddr_order, iddr_latency      Q0 earliest, sampled four ECLK periods before the
                              SCLK edge
iddr_alignwd                  Each of four ALIGNWD pulses moves the boundary one bit
loopback                      200 PRBS words through ODDRX2F, DELAYG and IDDRX2F at
                              300 MHz ECLK and 150 MHz SCLK, Qn equal to Dn
delayf_initial,               DEL_VALUE, 25 ps per MOVE in each direction, LOADN,
delayf_step,                  CFLAG at both ends
delayf_direction,
delayf_loadn, delayf_cflag
delayf_sample                 With data edges 110 ps ahead of ECLK, the sampled bit
                              changes between tap 4 and tap 5
pll_no_unknown                No X on LOCK or the PLL and OSCG clocks
pll_lock_time,                LOCK after 34 phase-detector periods, no output
pll_quiet_unlocked            edge before
pll_freq_clkop,               25 to 90 and 50 MHz and 150 to 300 MHz within 1 ppm
pll_freq_clkos,
pll_freq_tx
pll_track, pll_lock_hold      Output to input ratio within 1 ppm while both
                              references ramp over plus and minus 200 ppm, LOCK held
pll_loss, pll_quiet_lost,     LOCK falls and the outputs stop when CLKI stops, and
pll_relock,                   lock returns at the right frequency
pll_relock_frequency
pll_reset,                    RST drops LOCK and stops the outputs at once, and
pll_reset_relock              lock returns after release
oscg_frequency                OSCG period for DIV 128
ebr_write_a_read_b            64 words written on port A at addresses that differ in
                              every bit of AD[13:4] read back on port B
ebr_outreg_latency            With OUTREG, a word on DO one edge after its read
ebr_write_b_read_a            Words written on port B read back on port A
ebr_low_address_bits,         AD[3:2] ignored, AD[1:0] enable the two bytes
ebr_byte_enables
ebr_read_clock_enable,        CEB holds the latch, CEA blocks a write, OCEB holds the
ebr_write_clock_enable,       output register
ebr_output_clock_enable
ebr_normal_write_mode         DOA keeps its word through a write on port A
ebr_chip_select               CSDECODE 0b101 and 0b011 act on their own selects only
ebr_reset                     RSTB clears DOB with and without OUTREG
ebr_read_after_write,         A read 500 ps after, 500 ps before or on the edge of a
ebr_read_before_write,        write of its word gives neither word, 1,500 ps away the
ebr_read_with_write           right one
ebr_other_word                A read on the edge of a write of another word is clean
ebr_no_unknown                No X on any DP16KD output once reads are clear of writes
ebr_wide_transfer             36-bit words written on port A at addresses that differ
                              in every bit of AD[13:5] read back on DOA and DOB
ebr_wide_byte_enables         ADA[3:0] enable the four 9-bit bytes of a 36-bit write
ebr_wide_reset                RSTB clears DOA and DOB at its edge with RESETMODE
                              "ASYNC" and at the clock edge with "SYNC"
============================  =====================================================

Run the tests with ``python3 -m pytest tests/test_ecp5_models.py``. With
``-n 2`` they took 27 s from a clean build folder on a loaded machine, most of
it in the three Verilator builds of each worker.
