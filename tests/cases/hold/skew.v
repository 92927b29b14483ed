module skew (
  input  logic       osc_clk,
  input  logic       spi_mosi,
  output logic [3:0] status
);
  logic [7:0] chain;
  logic       capture;
  logic       capture_clock;

  always_ff @(posedge osc_clk) chain <= {chain[6:0], spi_mosi};

`ifdef LATE_CAPTURE
  // six LUTs in the capture clock delay its edge past the arrival of the launched value
  logic [6:0] late;
  assign late[0] = osc_clk;
  for (genvar i = 0; i < 6; i++) begin : delay
    LUT4 #(.INIT(16'hAAAA)) buffer (.A(late[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[i + 1]));
  end
  assign capture_clock = late[6];
`else
  assign capture_clock = osc_clk;
`endif

  always_ff @(posedge capture_clock) capture <= chain[7];

  assign status = {chain[7], chain[3], chain[0], capture};
endmodule

`ifdef LATE_CAPTURE
(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (input logic A, B, C, D, output logic Z);
endmodule
`endif
