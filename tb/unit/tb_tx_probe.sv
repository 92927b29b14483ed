// Timing probe of the egress path on the image's pins and clocks: pos_clocks,
// pos_tx_path and a core-side word source, placed with the project LPF. The
// source writes 0 to 2 pseudo-random words a cycle within a 48-word window.
module tb_tx_probe (
  input  logic        rx_clk_p,
  input  logic        ref_clk_p,
  output logic [15:0] tx_data_p,
  output logic        tx_clk_p,
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic [3:0]  status
);

  logic clk_core, clk_reg, clk_rx_eclk, clk_rx, clk_tx_eclk, clk_tx;
  logic rst_core, rst_reg, rst_rx, rst_tx;
  logic core_lock, tx_lock, tx_gearing_reset;

  pos_clocks clocks (
    .osc_clk(osc_clk), .ref_clk(ref_clk_p), .rx_clk_in(rx_clk_p), .reset_n(reset_n),
    .rx_eclk_stop(1'b0), .rx_div_reset(1'b0), .rx_reset_request(1'b0),
    .soft_reset(3'b000), .tx_gearing_reset(tx_gearing_reset),
    .clk_core(clk_core), .clk_reg(clk_reg), .clk_rx_eclk(clk_rx_eclk), .clk_rx(clk_rx),
    .clk_tx_eclk(clk_tx_eclk), .clk_tx(clk_tx), .core_lock(core_lock), .tx_lock(tx_lock),
    .rst_core(rst_core), .rst_reg(rst_reg), .rst_rx(rst_rx), .rst_tx(rst_tx));

  // word source
  logic [31:0]  state;
  logic [1:0]   wr_count;
  logic [128:0] wr_data0, wr_data1;
  logic [6:0]   level, rd_ptr_core;
  logic         stopped;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state    <= 32'h1;
      wr_count <= '0;
      wr_data0 <= '0;
      wr_data1 <= '0;
    end else begin
      state    <= {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      wr_count <= level > 7'd46 ? 2'd0 : state[1:0] == 2'd3 ? 2'd2 : {1'b0, state[0]};
      wr_data0 <= {state[5], {4{state}}};
      wr_data1 <= {state[9], {4{state ^ {state[15:0], state[31:16]}}}};
    end
  end

  pos_tx_path tx_path (
    .clk_core(clk_core), .rst_core(rst_core),
    .wr_count(wr_count), .wr_data0(wr_data0), .wr_data1(wr_data1),
    .level(level), .rd_ptr_core(rd_ptr_core), .stopped(stopped), .core_resume(1'b1),
    .clk_tx(clk_tx), .clk_tx_eclk(clk_tx_eclk), .rst_tx(rst_tx), .gear_rst(tx_gearing_reset),
    .settings_toggle(1'b0), .scramble(1'b1), .retrain_toggle(1'b0),
    .tx_data(tx_data_p), .tx_clk_out(tx_clk_p),
    .training(status[0]), .train_hold(), .frame_open(status[1]), .ev_underrun(status[2]), .ev_training(status[3]));

endmodule
