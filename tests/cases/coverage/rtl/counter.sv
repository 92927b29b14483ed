module counter (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] mode,
  output logic [7:0] count
);

  function automatic logic [7:0] table_step(input int bits);
    logic [7:0] x;
    x = 8'd1;
    for (int i = 0; i < bits; i++)
      x = {x[6:0], x[7]};
    return x;
  endfunction

  localparam logic [7:0] STEP = table_step(2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      count <= '0;
    else begin
      case (mode)
        2'd0: count <= count + 8'd1;
        2'd1: count <= count - 8'd1;
        2'd2: count <= count + STEP;
        default: count <= '0;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && count == 8'hff)
      $display("count wrapped");
`endif

endmodule
