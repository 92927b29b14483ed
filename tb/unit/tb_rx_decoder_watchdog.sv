`timescale 1ns / 1ps

// Training restarts only from the watchdog: none while the lanes train, one
// when training has not succeeded for 2^16 cycles, and none once IDLE words
// train the link.
module tb_rx_decoder_watchdog;

  import pos_pkg::*;

  localparam int WATCHDOG_CYCLES = 1 << 16;

  logic clk = 1'b0;
  always #3.333 clk = ~clk;

  logic         rst = 1'b1;
  logic         aligned = 1'b0;
  logic [127:0] word = '0;
  logic         word_valid = 1'b0;
  logic         fifo_write, realign, restart, trained, link_lost;
  logic [130:0] fifo_data;

  pos_rx_decoder dut (
    .clk       (clk),
    .rst       (rst),
    .aligned   (aligned),
    .word      (word),
    .word_valid(word_valid),
    .fifo_ready(1'b1),
    .fifo_full (1'b0),
    .fifo_write(fifo_write),
    .fifo_data (fifo_data),
    .realign   (realign),
    .restart   (restart),
    .trained   (trained),
    .link_lost (link_lost)
  );

  int errors = 0;
  longint cycle = 0;
  longint restarts[$];

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;
      if (restart) restarts.push_back(cycle);
    end
  end

  // IDLE words by phase, one every second cycle
  task automatic send_idle(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      word       <= (n % 4 == 0) ? {16{TRAIN_MARKER}} : {16{TRAIN_OCTET}};
      word_valid <= 1'b1;
      @(posedge clk);
      word_valid <= 1'b0;
    end
  endtask

  task automatic expect_restarts(input string phase, input int count, input longint from, input longint upto);
    int seen;
    seen = 0;
    foreach (restarts[i])
      if (restarts[i] >= from && restarts[i] <= upto) seen++;
    if (seen != count) begin
      $display("ERROR %s: %0d restarts between cycles %0d and %0d, expected %0d", phase, seen, from, upto,
               count);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst = 1'b0;

    // lanes never aligned: one restart when the watchdog runs out
    repeat (WATCHDOG_CYCLES + 16) @(posedge clk);
    expect_restarts("before the watchdog", 0, 0, WATCHDOG_CYCLES - 8);
    expect_restarts("at the watchdog", 1, WATCHDOG_CYCLES - 8, WATCHDOG_CYCLES + 8);

    // aligned IDLE words train the link with no further restart
    aligned = 1'b1;
    send_idle(100);
    if (!trained) begin
      $display("ERROR not trained after 100 IDLE words");
      errors++;
    end
    expect_restarts("while training", 0, WATCHDOG_CYCLES + 9, cycle);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    expect_restarts("once trained", 0, WATCHDOG_CYCLES + 9, cycle);

    $display("%0d restarts", restarts.size());
    if (errors == 0) $display("PASS tb_rx_decoder_watchdog");
    else             $display("FAIL tb_rx_decoder_watchdog with %0d errors", errors);
    $finish;
  end

endmodule
