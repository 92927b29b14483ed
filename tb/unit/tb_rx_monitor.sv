`timescale 1ns / 1ps

// The forwarded clock, the ECLKSYNCB stop and the CLKDIVF reset are stood in
// for by the testbench: the edge clock runs while the source is on and stop
// is low, and the divided clock holds while the divider reset is high.
module tb_rx_monitor;

  logic clk_core = 1'b0;
  always #5.5555 clk_core = ~clk_core;

  logic source_on = 1'b0;
  logic eclk = 1'b0;
  logic clk_rx = 1'b0;

  logic rst_core = 1'b1;
  logic link_lost = 1'b0, loss_read = 1'b0, retrain = 1'b0, soft_reset = 1'b0;
  logic clock_present, lf_hold, rx_rst_req, eclk_stop, clkdiv_rst;

  always #1.6667 if (source_on && !eclk_stop) eclk = ~eclk;
  always @(posedge eclk or posedge clkdiv_rst) begin
    if (clkdiv_rst) clk_rx <= 1'b0;
    else            clk_rx <= ~clk_rx;
  end

  pos_rx_monitor dut (.*);

  int errors = 0;

  realtime last_rx_edge = 0.0;
  always @(posedge clk_rx) last_rx_edge = $realtime;

  // the gearing restart, in order, with the rx reset held throughout
  typedef enum int {WAIT_STOP, WAIT_RESET, WAIT_RESET_END, WAIT_STOP_END, WAIT_RELEASE} step_t;
  step_t   step = WAIT_STOP;
  int      restarts = 0;
  realtime stop_time;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      if ((clkdiv_rst && !eclk_stop) || (eclk_stop && !rx_rst_req) || (!lf_hold && rx_rst_req)) begin
        $display("FAIL %t: stop %0d, divider reset %0d, rx reset %0d, hold %0d", $time, eclk_stop,
                 clkdiv_rst, rx_rst_req, lf_hold);
        errors++;
      end
      case (step)
        WAIT_STOP: if (eclk_stop) begin
          stop_time = $realtime;
          step = WAIT_RESET;
        end
        WAIT_RESET: if (clkdiv_rst) step = WAIT_RESET_END;
        WAIT_RESET_END: if (!clkdiv_rst) step = WAIT_STOP_END;
        WAIT_STOP_END: if (!eclk_stop) step = WAIT_RELEASE;
        WAIT_RELEASE: if (eclk_stop) begin
          step = WAIT_RESET;
        end else if (!rx_rst_req) begin
          if (!source_on || $realtime - last_rx_edge > 20.0) begin
            $display("FAIL %t: rx reset released without the rx clock", $time);
            errors++;
          end
          restarts++;
          step = WAIT_STOP;
        end
        default: ;
      endcase
      if (step != WAIT_STOP && step != WAIT_RELEASE && !eclk_stop) begin
        $display("FAIL %t: stop dropped before the divider reset was done", $time);
        errors++;
      end
    end
  end

  // Every gearing control holds each step for at least 16 core cycles (177.8 ns), the bound that
  // the crossing check takes for these paths. A core reset abandons the sequence and is not a step.
  localparam int MIN_STEP_CYCLES = 16;

  logic [1:0] gearing_last = 2'b00;
  int         step_cycles = 0;
  int         steps_checked = 0;
  int         shortest_step = 0;

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      gearing_last = {eclk_stop, clkdiv_rst};
      step_cycles = 0;
    end else begin
      step_cycles++;
      if ({eclk_stop, clkdiv_rst} != gearing_last) begin
        if (step_cycles < MIN_STEP_CYCLES) begin
          $display("FAIL %t: gearing step of %0d core cycles, stop %0d, divider reset %0d, under %0d",
                   $time, step_cycles, gearing_last[1], gearing_last[0], MIN_STEP_CYCLES);
          errors++;
        end
        if (steps_checked == 0 || step_cycles < shortest_step) shortest_step = step_cycles;
        steps_checked++;
        gearing_last = {eclk_stop, clkdiv_rst};
        step_cycles = 0;
      end
    end
  end

  task automatic expect_running(input string what, input realtime limit_ns);
    realtime start;
    start = $realtime;
    while (rx_rst_req && $realtime - start < limit_ns) @(posedge clk_core);
    if (rx_rst_req || lf_hold) begin
      $display("FAIL %t: %s: rx reset still requested after %0.0f ns", $time, what, limit_ns);
      errors++;
    end
  endtask

  task automatic expect_held(input string what, input realtime for_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < for_ns) begin
      @(posedge clk_core);
      if (!rx_rst_req || !lf_hold) begin
        $display("FAIL %t: %s: rx reset released", $time, what);
        errors++;
        break;
      end
    end
  endtask

  // the clock is declared lost within 8 core cycles, plus the synchronizer
  // and the divider's own period, of the last rx clock edge
  task automatic pull_clock(input string what);
    realtime start;
    source_on = 1'b0;
    start = $realtime;
    while (!lf_hold && $realtime - start < 1000.0) @(posedge clk_core);
    if (!lf_hold || $realtime - last_rx_edge > 4 * 6.667 + 11 * 11.111) begin
      $display("FAIL %t: %s: hold %0d, %0.1f ns after the last rx edge", $time, what, lf_hold,
               $realtime - last_rx_edge);
      errors++;
    end
    $display("%s: reading stopped %0.1f ns after the last rx clock edge", what, $realtime - last_rx_edge);
    @(posedge clk_core);
    #1;
    if (!rx_rst_req) begin
      $display("FAIL %t: %s: rx reset not requested a cycle after the hold", $time, what);
      errors++;
    end
  endtask

  // After a link error the reader goes on until the writer takes the LOSS word, and stops at once
  // on that word, a lost clock, a retrain or a soft reset. With none of them its last read is 8
  // cycles after the edge that first sees the error. Each case counts the edges after that one at
  // which the reader may still take an entry.
  localparam int DRAIN_CYCLES = 8;

  typedef enum int {BY_LOSS_WORD, BY_LIMIT, BY_RETRAIN, BY_SOFT_RESET, BY_LOST_CLOCK} drain_end_t;

  task automatic after_stop(input string what);
    @(posedge clk_core);
    #1;
    if (!rx_rst_req) begin
      $display("FAIL %t: %s: rx reset not requested a cycle after the hold", $time, what);
      errors++;
    end
    link_lost = 1'b0;
    if (soft_reset) begin
      expect_held(what, 2000.0);
      soft_reset <= 1'b0;
    end
    if (!source_on) begin
      expect_held(what, 2000.0);
      source_on = 1'b1;
    end
    expect_running(what, 5000.0);
    expect_held_off(2000.0);
  endtask

  task automatic link_error(input string what, input bit error, input drain_end_t cause, input int at_edge);
    int reads, expected_reads, lost_edge;
    int count;
    @(posedge clk_core);
    #1;
    if (lf_hold || !clock_present) begin
      $display("FAIL %t: %s: not running at the start", $time, what);
      errors++;
    end

    // a link error that follows a pulled clock, so the monitor trips inside the drain
    if (cause == BY_LOST_CLOCK) begin
      source_on = 1'b0;
      while ($realtime - last_rx_edge < 60.0) @(posedge clk_core);
      #1;
    end

    link_lost = error;
    reads     = -1;
    lost_edge = -1;
    for (count = 0; count <= 4 * DRAIN_CYCLES && !lf_hold; count++) begin
      if (count == at_edge) begin
        case (cause)
          BY_LOSS_WORD:  loss_read = 1'b1;
          BY_RETRAIN:    retrain = 1'b1;
          BY_SOFT_RESET: soft_reset = 1'b1;
          default: ;
        endcase
      end
      if (lost_edge < 0 && !clock_present) lost_edge = count;
      @(posedge clk_core);
      reads++;
      #1;
      loss_read = 1'b0;
      retrain   = 1'b0;
    end

    expected_reads = cause == BY_LIMIT ? DRAIN_CYCLES : cause == BY_LOST_CLOCK ? lost_edge : at_edge;
    if (cause == BY_LOST_CLOCK && (lost_edge < 1 || lost_edge >= DRAIN_CYCLES)) begin
      $display("FAIL %t: %s: clock lost at drain edge %0d, not inside the drain", $time, what, lost_edge);
      errors++;
    end
    if (!lf_hold || reads != expected_reads) begin
      $display("FAIL %t: %s: last read %0d edges after the first, expected %0d, hold %0d", $time, what,
               reads, expected_reads, lf_hold);
      errors++;
    end
    $display("%s: last read %0d edges after the first", what, reads);

    after_stop(what);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // configuration with the forwarded clock absent
    repeat (5) @(posedge clk_core);
    #1 rst_core = 1'b0;
    repeat (3) @(posedge clk_core);
    if ((^{clock_present, lf_hold, rx_rst_req, eclk_stop, clkdiv_rst}) === 1'bx) begin
      $display("FAIL: unknown control output after reset");
      errors++;
    end
    expect_held("no forwarded clock", 20000.0);
    if (clock_present || eclk_stop || clkdiv_rst) begin
      $display("FAIL: clock present or gearing touched without a clock");
      errors++;
    end

    // a few runt toggles never declare the clock present
    source_on = 1'b1;
    #40.0;
    source_on = 1'b0;
    expect_held("runt clock", 2000.0);
    if (clock_present) begin
      $display("FAIL: clock present after a runt burst");
      errors++;
    end

    // forwarded clock starts after configuration
    source_on = 1'b1;
    expect_running("clock start", 5000.0);
    expect_held_off(10000.0);

    // pulled clock, back after 50 us
    pull_clock("pulled clock");
    expect_held("clock away", 50000.0);
    source_on = 1'b1;
    expect_running("clock back", 5000.0);
    expect_held_off(5000.0);

    // link errors: reading goes on up to the LOSS word, the limit, or whatever comes first
    link_error("LOSS word with the link error", 1'b1, BY_LOSS_WORD, 0);
    link_error("LOSS word 3 cycles on", 1'b1, BY_LOSS_WORD, 3);
    link_error("LOSS word 7 cycles on", 1'b1, BY_LOSS_WORD, DRAIN_CYCLES - 1);
    link_error("no LOSS word", 1'b1, BY_LIMIT, -1);
    link_error("retrain in the drain", 1'b1, BY_RETRAIN, 2);
    link_error("soft reset in the drain", 1'b1, BY_SOFT_RESET, 4);
    link_error("clock lost in the drain", 1'b1, BY_LOST_CLOCK, -1);
    link_error("LOSS word alone", 1'b0, BY_LOSS_WORD, 0);

    // retrain request
    @(posedge clk_core);
    retrain <= 1'b1;
    @(posedge clk_core);
    retrain <= 1'b0;
    repeat (3) @(posedge clk_core);
    if (!rx_rst_req) begin
      $display("FAIL: retrain did not reset rx");
      errors++;
    end
    expect_running("retrain", 5000.0);

    // clock pulled during the restart itself
    retrain <= 1'b1;
    @(posedge clk_core);
    retrain <= 1'b0;
    wait (eclk_stop);
    source_on = 1'b0;
    expect_held("clock pulled in the restart", 60000.0);
    source_on = 1'b1;
    expect_running("clock back after the restart", 5000.0);

    // rx soft reset: held without touching the gearing while set, then the restart
    soft_reset <= 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    if (!lf_hold) begin
      $display("FAIL: soft reset did not stop reading");
      errors++;
    end
    @(posedge clk_core);
    #1;
    if (!rx_rst_req) begin
      $display("FAIL: soft reset did not reset rx a cycle after the hold");
      errors++;
    end
    expect_held("soft reset", 20000.0);
    if (eclk_stop || clkdiv_rst) begin
      $display("FAIL: gearing touched while the soft reset is set");
      errors++;
    end
    soft_reset <= 1'b0;
    expect_running("soft reset", 5000.0);

    // soft reset set while a retraining waits for the clock to come back
    retrain <= 1'b1;
    @(posedge clk_core);
    retrain <= 1'b0;
    wait (eclk_stop);
    wait (!eclk_stop);
    soft_reset <= 1'b1;
    expect_held("soft reset in the restart", 10000.0);
    soft_reset <= 1'b0;
    expect_running("soft reset in the restart", 5000.0);

    // core reset alone
    #3.3;
    rst_core = 1'b1;
    #0.1;
    if (!rx_rst_req || !lf_hold) begin
      $display("FAIL: core reset did not hold rx at once");
      errors++;
    end
    repeat (3) @(posedge clk_core);
    #1 rst_core = 1'b0;
    step = WAIT_STOP;
    expect_running("core reset", 5000.0);
    repeat (4) @(posedge clk_core);

    if (restarts != 15) begin
      $display("FAIL: %0d gearing restarts, expected 15", restarts);
      errors++;
    end
    $display("tb_rx_monitor: %0d gearing restarts checked", restarts);
    $display("tb_rx_monitor: %0d gearing steps, shortest %0d core cycles", steps_checked, shortest_step);
    if (errors != 0) $fatal(1, "FAIL tb_rx_monitor: %0d errors", errors);
    $display("PASS tb_rx_monitor");
    $finish;
  end

  task automatic expect_held_off(input realtime for_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < for_ns) begin
      @(posedge clk_core);
      if (rx_rst_req || lf_hold) begin
        $display("FAIL %t: rx reset requested with the clock running", $time);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    #1ms;
    $fatal(1, "FAIL tb_rx_monitor: time-out");
  end

endmodule
