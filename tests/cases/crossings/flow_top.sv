module camelback_pos_top (
  input  logic       osc_clk,
  input  logic       ref_clk_p,
  input  logic       reset_n,
  input  logic       spi_mosi,
  output logic [3:0] status
);

  // named as the tx unit, so that the floorplan of the full-size flow finds its cells
  two_clocks tx_path (.*);

endmodule
