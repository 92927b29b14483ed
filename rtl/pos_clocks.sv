module pos_clocks (
  input  logic osc_clk,
  input  logic ref_clk,
  input  logic rx_clk_in,
  input  logic reset_n,

  // rx gearing restart, sequenced from the core domain
  input  logic rx_eclk_stop,
  input  logic rx_div_reset,
  input  logic rx_reset_request,

  // soft resets from the register domain
  input  logic [2:0] soft_reset,

  // tx gearing start, sequenced from the register clock
  output logic tx_gearing_reset,

  output logic clk_core,
  output logic clk_reg,
  output logic clk_rx_eclk,
  output logic clk_rx,
  output logic clk_tx_eclk,
  output logic clk_tx,
  output logic core_lock,
  output logic tx_lock,

  output logic rst_core,
  output logic rst_reg,
  output logic rst_rx,
  output logic rst_tx
);

  logic core_feedback, tx_feedback;

  // 25 MHz in, VCO 450 MHz, 90 MHz core and 50 MHz register clocks
  (* FREQUENCY_PIN_CLKI = "25" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5), .CLKOS_DIV(9),
    .CLKOP_CPHASE(4), .CLKOS_CPHASE(8),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) core_pll (
    .CLKI(osc_clk), .CLKFB(core_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_feedback), .CLKOS(clk_reg), .CLKOS2(), .CLKOS3(),
    .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  assign clk_core = core_feedback;

  // framer reference 150 MHz in, VCO 600 MHz, 300 MHz edge clock
  logic tx_pll_out;

  (* FREQUENCY_PIN_CLKI = "150" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) tx_pll (
    .CLKI(ref_clk), .CLKFB(tx_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  assign tx_pll_out = tx_feedback;

  // the bridge feeds the edge clocks of bank 2 (forwarded clock) and bank 3 (lanes) alike;
  // CLK1 stays unconnected because nextpnr cannot route a constant there
  logic tx_bridge;

  ECLKBRIDGECS tx_eclk_bridge (.CLK0(tx_pll_out), .CLK1(), .SEL(1'b0), .ECSOUT(tx_bridge));
  logic tx_eclk_stop, tx_reset_request;

  ECLKSYNCB tx_eclk_sync (.ECLKI(tx_bridge), .STOP(tx_eclk_stop), .ECLKO(clk_tx_eclk));
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(clk_tx_eclk), .RST(tx_gearing_reset), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  // forwarded rx clock
  ECLKSYNCB rx_eclk_sync (.ECLKI(rx_clk_in), .STOP(rx_eclk_stop), .ECLKO(clk_rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(clk_rx_eclk), .RST(rx_div_reset), .ALIGNWD(1'b0), .CDIVX(clk_rx));

  // per-domain resets
  logic board_reset;
  assign board_reset = !reset_n || !core_lock;

  pos_reset_sync reg_reset  (.clk(clk_reg),  .rst_in(board_reset),                   .rst_out(rst_reg));
  pos_reset_sync core_reset (.clk(clk_core), .rst_in(board_reset || soft_reset[1]),  .rst_out(rst_core));
  // SOFT_RESET.RX reaches the rx reset through the rx sequencer, which adds the gearing restart
  pos_reset_sync rx_reset   (.clk(clk_rx),   .rst_in(board_reset || rx_reset_request), .rst_out(rst_rx));
  // the register domain has only the board reset, so a core reset alone leaves tx running
  pos_tx_start tx_start (
    .clk(clk_reg), .rst(rst_reg), .tx_lock(tx_lock), .soft_reset(soft_reset[2]),
    .eclk_stop(tx_eclk_stop), .divider_reset(tx_gearing_reset), .tx_reset_request(tx_reset_request));

  pos_reset_sync tx_reset   (.clk(clk_tx),
                             .rst_in(!reset_n || !tx_lock || soft_reset[2] || tx_reset_request),
                             .rst_out(rst_tx));

endmodule
