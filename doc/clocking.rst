==================================
camelback-pos clock and reset plan
==================================

The image has three clock inputs and six clocks. Two PLLs make the core, register and egress
clocks, the ingress clock is forwarded by the source, and each link's 300 MHz edge clock is divided
by two for its 150 MHz fabric clock. Each of the four fabric domains has its own reset, asserted
asynchronously and released through two flip-flops of its clock. The rules that the design must
keep (domains, crossings, reset effects) are in the specification's Clocks and Resets sections.
This document gives the resources, settings and sequences behind them, with the sites of run 8
(commit 7a4c184, seed 1) where a site is named.


Clock inputs
============

=============  ====  ===============================  =========  =========  =====================
Port           Pin   Function                         Frequency  Tolerance  Standard
=============  ====  ===============================  =========  =========  =====================
``rx_clk_p``   R7    PCLKT6_0, bank 6 edge clock      300 MHz    100 ppm    LVDS, 100 ohm on-chip
``ref_clk_p``  AD32  LRC_GPLL0T_IN, lower-right PLL   150 MHz    100 ppm    LVDS, 100 ohm on-chip
``osc_clk``    B3    ULC_GPLL1T_IN, upper-left PLL    25 MHz     50 ppm     LVCMOS33
=============  ====  ===============================  =========  =========  =====================

The tolerances are the specification's. The source's forwarded clock and the framer reference
must each stay within 100 ppm of nominal, so that any two link clocks are within 200 ppm, the
figure from which the cut-through lead and the line credit are derived. The oscillator must stay
within 50 ppm. Each input reaches its PLL or edge clock on dedicated wires only from the pin named
above. The timing of each input at its pin is given in the interface manual, I/O timing.


Clocks
======

============  ==========  =========================================  ================================
Clock         Frequency   Made by                                    Network
============  ==========  =========================================  ================================
``core_clk``  90 MHz      core PLL CLKOP                             DCCA TDCC0, primary clock
``reg_clk``   50 MHz      core PLL CLKOS                             DCCA TDCC3, primary clock
``rx_eclk``   300 MHz     ``rx_clk_p`` through ECLKSYNCB             bank 6 edge clock
``rx_clk``    150 MHz     CLKDIVF of ``rx_eclk``, DIV 2.0            DCCA LDCC4, primary clock
``tx_eclk``   300 MHz     tx PLL CLKOP through ECLKBRIDGECS and      bank 2 and bank 3 edge clocks
                          ECLKSYNCB
``tx_clk``    150 MHz     CLKDIVF of ``tx_eclk``, DIV 2.0            DCCA RDCC4, primary clock
============  ==========  =========================================  ================================

nextpnr inserts the four DCCA global buffers itself. The RTL instantiates the PLLs, the
ECLKBRIDGECS, both ECLKSYNCB and both CLKDIVF in ``rtl/pos_clocks.sv``.

PLLs
----

Both PLLs are EHXPLLL with their feedback taken from CLKOP (FEEDBK_PATH "CLKOP"), whose net is
routed back to CLKFB through the fabric. The phase of an output against the reference is
therefore not controlled, and nothing depends on it, because every domain is asynchronous to every
other. Each CPHASE is set to its divider less one, and no fine phase (FPHASE) is set. The
PLL reset and standby inputs are tied inactive, so a PLL starts locking as soon as its reference
runs. Its lock output gates the resets and is shown in ``STATUS`` (``CORE_LOCK``, ``TX_LOCK``).

==================  ======================  ======================
Setting             Core PLL                tx PLL
==================  ======================  ======================
site                X1/Y4/EHXPLL_UL         X124/Y94/EHXPLL_LR
reference           ``osc_clk``, 25 MHz     ``ref_clk_p``, 150 MHz
CLKI_DIV            5                       1
PFD frequency       5 MHz                   150 MHz
CLKFB_DIV           18                      2
CLKOP_DIV           5                       2
VCO frequency       450 MHz                 600 MHz
CLKOP               90 MHz, ``core_clk``    300 MHz, ``tx_eclk``
CLKOP_CPHASE        4                       1
CLKOS_DIV           9                       not used
CLKOS               50 MHz, ``reg_clk``     not used
CLKOS_CPHASE        8                       not used
==================  ======================  ======================

CLKOP is the PFD frequency times CLKFB_DIV, and the VCO runs at CLKOP times CLKOP_DIV. Both PLLs
keep within the limits built into the Project Trellis ecppll tool: input 8 to 400 MHz, PFD 3.125
to 400 MHz, VCO 400 to 800 MHz and outputs 10 to 400 MHz. The core PLL's PFD is 1.9 MHz above its
minimum. The PLLs' jitter and lock time are not given by any source the project uses.

Edge clocks, bridge and dividers
--------------------------------

The ingress side needs no PLL. ``rx_clk_p`` reaches the ECLKSYNCB of bank 6 (X0/Y47/ECLKSYNC0_BK6)
from PCLKT6_0 on dedicated wires. Its output drives the bank 6 edge clock, which clocks the 16
IDDRX2F, and the CLKDIVF (X0/Y46/CLKDIV0) that makes ``rx_clk``.

The egress side uses one edge clock for two banks, so that the forwarded clock in bank 2 and the
lanes in bank 3 take the same ECLKSYNCB. The tx PLL output enters the ECLKBRIDGECS
(X126/Y46/ECLKBRIDGECS0) on CLK0, with SEL tied to 0 and CLK1 left unconnected because nextpnr
cannot route a constant there. The bridge feeds the ECLKSYNCB beside it (X126/Y46/BRGECLKSYNC0),
whose output reaches the edge-clock buffers of bank 2 (row 46) and bank 3 (row 47) over the bridge
wire. The bank 2 edge clock clocks the ODDRX2F of ``tx_clk_p`` and the CLKDIVF (X126/Y46/CLKDIV0)
that makes ``tx_clk``, and the bank 3 edge clock the 16 lane ODDRX2F. How far this structure
bounds the clock-to-data skew is derived in the interface manual, I/O timing.

Each CLKDIVF divides by 2 with ALIGNWD tied low. Its RST input and the RST of every IDDRX2F or
ODDRX2F of the same side are one signal, so the divider and the gearboxes leave reset together
(see Gearing start below). nextpnr times neither edge clock. The IDDRX2F and ODDRX2F need the
edge clock high and low for at least 1,250 ps each (Project Trellis database, speed grade 8 cell
timing, cells ``IOLOGIC:MODE=IDDRX2F`` and ``IOLOGIC:MODE=ODDRX2F``, arc ECLK minimum width),
against 1,667 ps at 300 MHz with an ideal duty cycle.


Resets
======

Every reset is built by ``pos_reset_sync`` in ``rtl/pos_clocks.sv``: two flip-flops of the domain's
clock, set asynchronously by the OR of the sources and cleared by shifting in zero. The reset
therefore asserts at once and releases on the second clock edge after the last source clears,
provided that the clock runs. The specification lists the sources of each reset and what a reset
of one domain alone does. The signals behind those sources are these.

==============  ===============  ==========================================================================
Reset           Clock            Set by
==============  ===============  ==========================================================================
``rst_reg``     ``reg_clk``      ``reset_n`` low, core PLL not locked
``rst_core``    ``core_clk``     ``reset_n`` low, core PLL not locked, ``SOFT_RESET.CORE``
``rst_rx``      ``rx_clk``       ``reset_n`` low, core PLL not locked, the rx sequencer's reset
                                 request (clock lost, link lost, retraining, ``SOFT_RESET.RX``, or the
                                 sequencer itself in reset with the core)
``rst_tx``      ``tx_clk``       ``reset_n`` low, tx PLL not locked, ``SOFT_RESET.TX``, the tx
                                 sequencer's reset request
==============  ===============  ==========================================================================

The board reset and the core PLL lock are joined into one board reset before the synchronizers of
the register, core and rx domains. The tx reset takes ``reset_n`` and the tx PLL lock directly,
and the core PLL lock through the register domain, which holds the tx sequencer in reset. The
soft reset bits are register outputs in ``reg_clk``. ``SOFT_RESET.RX`` reaches the rx sequencer
through two ``core_clk`` flip-flops and does not drive the rx reset synchronizer itself. Each
asynchronous FIFO side is also stopped by the other side's domain reset, as the specification's
Resets section gives.

Release order
-------------

After configuration the PLLs lock in their own time and ``reset_n`` may rise before or after
them. The domains then leave reset in this order.

#. ``rst_reg`` and ``rst_core`` release two ``reg_clk`` and two ``core_clk`` edges after the
   core PLL locks and ``reset_n`` is high.
#. The rx sequencer, in the core domain, holds the link FIFO's reader and the rx reset until the
   clock monitor has seen ``rx_clk`` toggle (see Clock monitor), then runs the rx gearing start.
   ``rst_rx`` releases two ``rx_clk`` edges after the end of that sequence, and the lanes then
   train.
#. The tx sequencer, in the register domain, runs the tx gearing start once the tx PLL lock has
   passed its two flip-flops. ``rst_tx`` releases two ``tx_clk`` edges after the end of that
   sequence, and the egress line then sends its training words.

The rx and tx sides do not wait for each other. Stop stays asserted until the link has trained
(specification, Ingress link).

Gearing start
-------------

An IDDRX2F or ODDRX2F must leave reset on the same edge-clock cycle as the CLKDIVF that makes its
``SCLK``, or it moves its words by one edge-clock cycle. Each side therefore stops its edge clock at
the ECLKSYNCB, pulses the common CLKDIVF and gearbox reset while the edge clock is stopped, and
starts the edge clock again before it releases the domain reset. Each step is counted in the
sequencer's clock, which does not depend on the link clock.

================================  ==================================  ==================================
Step                              rx side, ``pos_rx_monitor``         tx side, ``pos_tx_start``
================================  ==================================  ==================================
sequencer clock                   ``core_clk``, 11.1 ns               ``reg_clk``, 20 ns
starts when                       the clock monitor reports the       the tx PLL lock, less
                                  clock present and                   ``SOFT_RESET.TX``, is high after
                                  ``SOFT_RESET.RX`` is clear after    two flip-flops
                                  two flip-flops
wait before STOP                  none                                1 to 16 cycles
ECLKSYNCB STOP raised             16 cycles                           16 cycles
CLKDIVF and gearbox RST raised    16 cycles                           16 cycles
RST released, STOP held           16 cycles                           16 cycles
STOP released                     at least 16 cycles, and until the   16 cycles
                                  monitor again reports the clock
                                  present
domain reset request released     with the link FIFO reader           at the end of the last step
total                             at least 64 cycles, about 90        65 to 80 cycles, 1.30 to
                                  (1.0 µs) with the clock running     1.60 µs
================================  ==================================  ==================================

The tx sequencer's step timer runs freely, so its first step is 1 to 16 cycles long and every later
step exactly 16. The rx sequencer restarts its timer at every step. The edge clock stops with
STOP, so ``rx_clk`` stops too, and the clock monitor drops its clock-present flag after 8 core
cycles. After STOP is released, the monitor needs 16 toggles of its divider, 64 ``rx_clk`` cycles
or 427 ns, before the rx reset is released. If the clock does not come back within 4,096 core
cycles (45.5 µs) of the release of STOP, the rx sequencer returns to its first state and waits for
the clock again.

The rx side runs the sequence after every rx reset that the core requests: at the release of the
core reset, after a lost clock returns, after a link loss, on ``RX_RETRAIN`` and at the end of
``SOFT_RESET.RX``. In its running state a lost clock, a link loss, a retraining request or the
soft reset bit makes the rx sequencer stop reading the link FIFO, and one core cycle later raise
the rx reset request. While the bit is set the sequencer waits in its first state with the rx
reset requested and STOP and the divider reset low, and a bit set during the sequence sends it
back there once its last step has lasted 16 cycles. Once the bit is clear the sequence runs as after a loss, and in
``rx_reset_gearing`` the rx reset was released 1.04 µs after the bit cleared. The tx side runs
the sequence when the tx PLL locks and at the end of a tx soft reset. A loss of the tx PLL lock, or ``SOFT_RESET.TX``, returns it at once to
its first state with the tx reset requested and STOP and the gearbox reset low.

Clock monitor
-------------

A three-bit counter in ``rx_clk`` that is never reset toggles its top bit every 4 ``rx_clk``
cycles. The core domain samples that bit through two flip-flops. It declares the clock lost after
8 core cycles without a change (89 ns) and present again after 16 changes in a row. The monitor is
reset with the core and starts with the clock absent. Because the counter has no reset, a held rx
reset never looks like a lost clock. The sequencer ignores the monitor while it stops the edge
clock and pulses the divider reset, and looks at it again only after STOP is released.


Board requirements
==================

* ``osc_clk`` 25 MHz within 50 ppm, LVCMOS33 at the 3.3 V of bank 0, running before the image is
  expected to respond on the SPI port.
* ``ref_clk_p`` 150 MHz within 100 ppm, LVDS. The egress link starts when it runs and retrains by
  itself when its PLL loses and regains lock.
* ``rx_clk_p`` 300 MHz within 100 ppm, LVDS, edge-aligned with the ingress lanes. It may start,
  stop and return at any time, and the image retrains on its own.
* ``reset_n`` may be released at any time. No clock needs to run while it is held.
* The jitter, duty cycle and lock-time figures of the PLLs and edge clocks are not known to the
  project, so the clock sources' jitter and duty cycle are *assumed* to suit them and must be
  confirmed on the board (interface manual, I/O timing).
