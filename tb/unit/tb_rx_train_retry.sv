`timescale 1ns / 1ps

// Lane training sequence with lanes that find no eye on the first sweep. The
// sequence must go back to tap 0 with every DELAYF loaded before each sweep,
// and train on the second.
module tb_rx_train_retry;

  localparam int LANES = 4;

  logic clk = 1'b0;
  always #3.333 clk = ~clk;

  logic             rst = 1'b1;
  logic [LANES-1:0] eye_found, centred, slip_found;
  logic             train_load, train_move, train_phase, centring;
  logic             scan_clear, scan_sample, scan_judge, slip_clear, slip_sample, slip_judge, trained;
  logic [6:0]       train_tap;

  pos_rx_train #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .restart    (1'b0),
    .eye_found  (eye_found),
    .centred    (centred),
    .slip_found (slip_found),
    .train_load (train_load),
    .train_move (train_move),
    .train_tap  (train_tap),
    .train_phase(train_phase),
    .scan_clear (scan_clear),
    .scan_sample(scan_sample),
    .scan_judge (scan_judge),
    .centring   (centring),
    .slip_clear (slip_clear),
    .slip_sample(slip_sample),
    .slip_judge (slip_judge),
    .trained    (trained)
  );

  // lanes: no eye after the first sweep, an eye after the second, centred a few taps up, every
  // slip found
  int sweeps = 0;
  assign eye_found  = (sweeps >= 2) ? '1 : '0;
  assign centred    = (centring && train_tap >= 7'd5) ? '1 : '0;
  assign slip_found = '1;

  // every sweep starts from tap 0 with the delays loaded since the sweep before
  int  errors = 0;
  bit  loaded = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (train_load && !centring) loaded = 1'b1;
      if (scan_judge && train_tap == 7'd0) begin
        if (!loaded) begin
          $display("ERROR sweep %0d starts without a delay load", sweeps + 1);
          errors++;
        end
        loaded = 1'b0;
      end
      if (scan_judge && train_tap == 7'd127) sweeps++;
    end
  end

  initial begin
    int cycles;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    cycles = 0;
    while (!trained && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    if (!trained) begin
      $display("ERROR not trained after %0d cycles", cycles);
      errors++;
    end
    if (sweeps != 2) begin
      $display("ERROR %0d sweeps, expected 2", sweeps);
      errors++;
    end
    $display("trained after %0d cycles and %0d sweeps", cycles, sweeps);
    if (errors == 0) $display("PASS tb_rx_train_retry");
    else             $display("FAIL tb_rx_train_retry with %0d errors", errors);
    $finish;
  end

endmodule
