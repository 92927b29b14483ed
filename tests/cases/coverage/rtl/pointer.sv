module pointer (
  input  logic       clk,
  input  logic       rst,
  output logic [4:0] ptr
);

  function automatic logic [4:0] next_ptr(input logic [4:0] value);
    if (value[3:0] == 4'd11)
      return {~value[4], 4'd0};
    return {value[4], value[3:0] + 4'd1};
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ptr <= '0;
    else
      ptr <= next_ptr(ptr);

endmodule
