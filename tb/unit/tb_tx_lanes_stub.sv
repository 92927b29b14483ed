// Stand-in for pos_tx_lanes in out-of-context runs of pos_tx_path. nextpnr packs
// an ODDRX2F only onto a pin-constrained output, so the stand-in keeps the
// fabric nibble register of the real module and ends in plain outputs.
module pos_tx_lanes (
  input  logic         clk_tx,
  input  logic         clk_tx_eclk,
  input  logic         rst_tx,
  input  logic         gear_rst,

  input  logic         word_load,
  input  logic [127:0] word,

  output logic [15:0]  tx_data,
  output logic         tx_clk_out
);

  (* keep *) logic [15:0][3:0] nibble;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      nibble <= '0;
    end else begin
      for (int k = 0; k < 16; k++)
        nibble[k] <= word_load ? word[8*k+4 +: 4] : word[8*k +: 4];
    end
  end

  always_ff @(posedge clk_tx) begin
    for (int k = 0; k < 16; k++)
      tx_data[k] <= ^nibble[k];
  end

  assign tx_clk_out = clk_tx_eclk ^ gear_rst;

endmodule
