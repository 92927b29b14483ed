`timescale 1ps/1ps

module tb_tx_start;

  // Every gearing control holds each step for at least 16 reg_clk cycles (320 ns), the bound that
  // the crossing check takes for these paths. A lost lock abandons the sequence, so the drop that
  // it causes is not a step, but the next change is counted from it.
  localparam int MIN_STEP_CYCLES = 16;

  logic clk = 1'b0;
  always #10000 clk = !clk;

  logic rst = 1'b1;
  logic tx_lock = 1'b0;
  logic soft_reset = 1'b0;
  logic eclk_stop, divider_reset, tx_reset_request;

  pos_tx_start dut (.*);

  int errors = 0;
  int seed = 1;

  task automatic fail(input string what);
    $display("FAIL %t: %s", $time, what);
    errors++;
  endtask

  function automatic int random(input int n);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >>> 17);
    seed = seed ^ (seed << 5);
    return int'(unsigned'(seed) % unsigned'(n));
  endfunction

  // step lengths
  logic [1:0] gearing_last = 2'b00;
  int         step_cycles = 0;
  int         since_lock_lost = 1000;
  int         steps_checked = 0;
  int         shortest_step = 0;
  int         sequences = 0;
  logic       request_last = 1'b1;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      gearing_last = {eclk_stop, divider_reset};
      step_cycles = 0;
      request_last = 1'b1;
    end else begin
      step_cycles++;
      since_lock_lost++;
      if ({eclk_stop, divider_reset} != gearing_last) begin
        if ({eclk_stop, divider_reset} == 2'b00 && since_lock_lost <= 5) begin
          // abandoned by the lost lock
        end else begin
          if (step_cycles < MIN_STEP_CYCLES)
            fail($sformatf("gearing step of %0d reg cycles, stop %0d, divider reset %0d, under %0d",
                           step_cycles, gearing_last[1], gearing_last[0], MIN_STEP_CYCLES));
          if (steps_checked == 0 || step_cycles < shortest_step) shortest_step = step_cycles;
          steps_checked++;
        end
        gearing_last = {eclk_stop, divider_reset};
        step_cycles = 0;
      end

      // order of the sequence
      if (divider_reset && !eclk_stop) fail("divider reset without stop");
      if (!tx_reset_request && (eclk_stop || divider_reset)) fail("tx reset released inside the sequence");
      if (request_last && !tx_reset_request) begin
        if (step_cycles < MIN_STEP_CYCLES) fail("tx reset released less than a step after stop");
        sequences++;
      end
      request_last = tx_reset_request;
    end
  end

  always @(negedge tx_lock or posedge soft_reset) since_lock_lost = 0;

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #1000;
  endtask

  task automatic expect_started;
    int waited;
    waited = 0;
    while (tx_reset_request && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (tx_reset_request) fail("gearing start did not finish within 200 cycles");
  endtask

  initial begin
    bit short_run;
    int points;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    short_run = $test$plusargs("short");

    cycles(4);
    rst = 1'b0;
    cycles(2);
    if ((^{eclk_stop, divider_reset, tx_reset_request}) === 1'bx) fail("unknown control output after reset");

    // lock at power-up
    tx_lock = 1'b1;
    expect_started();
    cycles(20);

    // lock lost at every cycle of the sequence, for one cycle or for a while
    points = short_run ? 12 : 100;
    for (int i = 0; i < points; i++) begin
      tx_lock = 1'b0;
      cycles(1 + random(2) * random(40));
      tx_lock = 1'b1;
      cycles(random(90));
      if (random(4) == 0) begin
        tx_lock = 1'b0;
        cycles(1);
        tx_lock = 1'b1;
      end
      expect_started();
    end

    // soft reset, held and released
    soft_reset = 1'b1;
    cycles(10);
    soft_reset = 1'b0;
    expect_started();

    // register domain reset in the middle of a sequence
    tx_lock = 1'b0;
    cycles(2);
    tx_lock = 1'b1;
    cycles(30);
    rst = 1'b1;
    cycles(3);
    rst = 1'b0;
    expect_started();

    if (steps_checked < 4 * sequences) fail($sformatf("%0d steps in %0d sequences", steps_checked, sequences));
    $display("tb_tx_start: %0d sequences, %0d gearing steps, shortest %0d reg cycles", sequences,
             steps_checked, shortest_step);
    if (errors == 0) $display("PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
