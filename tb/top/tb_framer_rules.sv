`timescale 1ps/1ps

module tb_framer_rules;

  localparam int BIT_PS = 1667;

  logic        tx_clk = 1'b0;
  logic [15:0] tx_data = '0;
  int          failures = 0;

  tb_framer framer (.tx_clk(tx_clk), .tx_data(tx_data));

  // octet 0 in the top bits, as the framer assembles its words
  function automatic logic [127:0] uniform(input logic [7:0] value);
    return {16{value}};
  endfunction

  function automatic logic [127:0] halves(input logic [7:0] left, input logic [7:0] right);
    return {{8{left}}, {8{right}}};
  endfunction

  function automatic logic [7:0] rotate_right(input logic [7:0] value, input int places);
    return 8'((value >> places) | (value << (8 - places)));
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  task automatic send_bit(input logic [15:0] lanes);
    tx_data = lanes;
    tx_clk = ~tx_clk;
    #BIT_PS;
  endtask

  task automatic send_word(input logic [127:0] word);
    logic [15:0] lanes;
    for (int b = 7; b >= 0; b--) begin
      for (int k = 0; k < 16; k++)
        lanes[k] = word[127 - 8 * k - (7 - b)];
      send_bit(lanes);
    end
  endtask

  task automatic send_training(input int count);
    for (int n = 0; n < count; n++)
      send_word(n % 4 == 0 ? halves(8'h7D, 8'h3A) : halves(8'h3A, 8'h7D));
  endtask

  task automatic send_flags(input int count);
    for (int n = 0; n < count; n++)
      send_word(uniform(8'h7E));
  endtask

  task automatic expect_state(input string step, input int realigns, input bit aligned);
    if (framer.realigns != realigns || framer.aligned != aligned)
      fail($sformatf("%s: %0d realigns, aligned %0d; %0d and %0d expected", step, framer.realigns,
                     framer.aligned, realigns, aligned));
    else
      $display("ok %s: %0d realigns, %0d training words, %0d words", step, framer.realigns,
               framer.training_words, framer.words_seen);
  endtask

  initial begin
    logic [127:0] copy;
    longint training_before;

    framer.descramble = 1'b0;

    // first alignment, after the clock starts
    for (int n = 0; n < 8; n++) send_word('0);
    send_training(256);
    send_flags(16);
    expect_state("training after start", 0, 1'b1);
    if (framer.training_words < 200) fail($sformatf("%0d training words counted", framer.training_words));

    // Payload that every lane reads as its filler octet 3 bits late. It holds no
    // 0x7D or 0x7E, so it goes on the line as it is.
    copy = halves(rotate_right(8'h3A, 3), rotate_right(8'h7D, 3));
    for (int n = 0; n < 64; n++) send_word(copy);
    send_flags(4);
    for (int n = 0; n < 4; n++) send_word(uniform(8'h3A));
    send_flags(16);
    expect_state("payload copying a lane pattern", 0, 1'b1);

    // a word of training octets right after a training word
    send_training(8);
    send_word(uniform(8'h7D));
    send_training(64);
    send_flags(16);
    expect_state("lanes out of step", 1, 1'b1);

    // a gearing restart stops the clock and may move every lane by some bits
    #1000000;
    for (int b = 0; b < 3; b++) send_bit('0);
    for (int n = 0; n < 8; n++) send_word('0);
    training_before = framer.training_words;
    send_training(256);
    send_flags(16);
    expect_state("training after a clock stop and a slip", 2, 1'b1);
    if (framer.training_words - training_before < 200)
      fail($sformatf("%0d training words counted after the slip", framer.training_words - training_before));

    if (failures == 0) $display("PASS");
    $finish;
  end

endmodule
