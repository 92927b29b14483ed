`timescale 1ns / 1ps

// The monitor declares the rx clock present after 16 toggles of its divider
// in a row, counted from the release of the core reset. The rx clock starts
// with the divider's watched bit low, so the reset value of the synchronizer
// is the true level and no toggle is missed or invented.
module tb_rx_monitor_count;

  logic clk_core = 1'b0;
  always #5.5555 clk_core = ~clk_core;

  logic clk_rx = 1'b0;
  logic rst_core = 1'b1;
  logic link_lost = 1'b0, loss_read = 1'b0, retrain = 1'b0, soft_reset = 1'b0;
  logic clock_present, lf_hold, rx_rst_req, eclk_stop, clkdiv_rst;

  pos_rx_monitor dut (.*);

  int errors = 0;

  // the divider's watched bit toggles every 4 rx cycles
  task automatic rx_cycles(input int count);
    repeat (count) begin
      #3.3333 clk_rx = 1'b1;
      #3.3333 clk_rx = 1'b0;
    end
  endtask

  task automatic core_reset();
    rst_core = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core) rst_core = 1'b0;
  endtask

  bit present_seen;
  always @(posedge clk_core) if (clock_present) present_seen = 1'b1;

  initial begin
    // 15 toggles right after the release: not yet present
    repeat (4) @(posedge clk_core);
    core_reset();
    present_seen = 1'b0;
    rx_cycles(4 * 15);
    repeat (6) @(posedge clk_core);
    if (present_seen) begin
      $display("ERROR present after 15 toggles");
      errors++;
    end

    // the clock stops, the count is lost, and 16 toggles after a second release make it present;
    // 4 more rx cycles bring the watched bit back low before the stop
    rx_cycles(4);
    repeat (20) @(posedge clk_core);
    core_reset();
    present_seen = 1'b0;
    rx_cycles(4 * 16);
    repeat (6) @(posedge clk_core);
    if (!present_seen) begin
      $display("ERROR not present after 16 toggles");
      errors++;
    end

    if (errors == 0) $display("PASS tb_rx_monitor_count");
    else             $display("FAIL tb_rx_monitor_count with %0d errors", errors);
    $finish;
  end

endmodule
