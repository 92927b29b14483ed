module tb_pointer;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [4:0] ptr;
  int wraps = 0;

  pointer dut (.clk, .rst, .ptr);

  always #5 clk = !clk;

  always @(posedge clk)
    if (ptr == 5'b10000)
      wraps++;

  initial begin
    #12 rst = 1'b0;
    #400;
    if (wraps == 0)
      $fatal(1, "the pointer never wrapped");
    $finish;
  end
endmodule
