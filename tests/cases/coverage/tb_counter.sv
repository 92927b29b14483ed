module tb_counter;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [1:0] mode = 2'd0;
  logic [7:0] count;

  counter dut (.clk, .rst, .mode, .count);

  always #5 clk = !clk;

  initial begin
    string selected;
    #12 rst = 1'b0;
    #40;
    if ($value$plusargs("mode=%s", selected) && selected == "down")
      mode = 2'd1;
    #40;
    $finish;
  end
endmodule
