`timescale 1ns / 1ps

// Deskew fed with whole octets, one per lane every second cycle. The lanes are
// aligned, one lane then slips by an octet, and a realign pulse must make the
// deskew measure the lanes again.
module tb_rx_deskew_realign;

  import pos_pkg::*;

  localparam int LANES = 16;

  logic clk = 1'b0;
  always #3.333 clk = ~clk;

  logic                  rst = 1'b1;
  logic                  realign = 1'b0;
  logic [LANES*8-1:0]    octets;
  logic [LANES-1:0]      octet_valid;
  logic [LANES*8-1:0]    word;
  logic                  word_valid, aligned;

  pos_rx_deskew #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .enable     (!rst),
    .realign    (realign),
    .octets     (octets),
    .octet_valid(octet_valid),
    .lane_slip  ('0),
    .word       (word),
    .word_valid (word_valid),
    .aligned    (aligned)
  );

  // source words: IDLE by phase, or a count in every octet
  bit       data_mode = 1'b0;
  int       delay [LANES];
  logic [7:0] history [16];
  longint   sent = 0;
  logic     tick = 1'b0;

  function automatic logic [7:0] source_octet(input longint index);
    if (data_mode) return 8'(index);
    return (index % 4 == 0) ? TRAIN_MARKER : TRAIN_OCTET;
  endfunction

  always @(posedge clk) begin
    tick <= !tick;
    octet_valid <= '0;
    if (!rst && tick) begin
      history[sent % 16] = source_octet(sent);
      for (int k = 0; k < LANES; k++)
        octets[8*k +: 8] <= history[(sent - delay[k]) % 16];
      octet_valid <= '1;
      sent++;
    end
  end

  // every word out of the deskew carries one source octet on all lanes
  int errors = 0, words = 0;
  logic [7:0] last_octet;
  bit         continuing = 1'b0;
  bit         checking = 1'b1;

  always @(posedge clk) begin
    if (!rst && word_valid && checking) begin
      words++;
      for (int k = 1; k < LANES; k++)
        if (word[8*k +: 8] !== word[7:0]) begin
          if (errors < 5)
            $display("ERROR word %0d: lane %0d has %02x, lane 0 has %02x", words, k, word[8*k +: 8], word[7:0]);
          errors++;
          break;
        end
      if (data_mode && continuing && word[7:0] != 8'(last_octet + 1'b1) && word[7:0] != TRAIN_MARKER &&
          word[7:0] != TRAIN_OCTET) begin
        if (errors < 5)
          $display("ERROR word %0d: %02x follows %02x", words, word[7:0], last_octet);
        errors++;
      end
      last_octet = word[7:0];
      continuing = data_mode && word[7:0] != TRAIN_MARKER && word[7:0] != TRAIN_OCTET;
    end
  end

  task automatic wait_aligned(input string phase);
    int limit;
    limit = 0;
    while (!aligned && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    if (!aligned) begin
      $display("ERROR %s: not aligned after %0d cycles", phase, limit);
      errors++;
    end
  endtask

  task automatic run_data(input int cycles);
    int start_words;
    start_words = words;
    data_mode = 1'b1;
    repeat (cycles) @(posedge clk);
    data_mode = 1'b0;
    if (words - start_words < cycles / 2 - 8) begin
      $display("ERROR %0d words in %0d cycles", words - start_words, cycles);
      errors++;
    end
  endtask

  initial begin
    for (int k = 0; k < LANES; k++) delay[k] = k % 2;
    repeat (8) @(posedge clk);
    rst = 1'b0;

    // first alignment, then data
    wait_aligned("first alignment");
    repeat (40) @(posedge clk);
    run_data(400);

    // lane 4 slips by one octet behind IDLE words, and realign is pulsed; the words
    // between the slip and the pulse are misaligned
    repeat (40) @(posedge clk);
    checking = 1'b0;
    delay[4] = delay[4] + 1;
    repeat (20) @(posedge clk);
    @(posedge clk) realign <= 1'b1;
    @(posedge clk) realign <= 1'b0;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    if (aligned) begin
      $display("ERROR still aligned after the realign pulse");
      errors++;
    end
    wait_aligned("realignment");
    repeat (40) @(posedge clk);
    run_data(400);
    repeat (20) @(posedge clk);

    $display("%0d words", words);
    if (errors == 0) $display("PASS tb_rx_deskew_realign");
    else             $display("FAIL tb_rx_deskew_realign with %0d errors", errors);
    $finish;
  end

endmodule
