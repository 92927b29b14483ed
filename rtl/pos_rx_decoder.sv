module pos_rx_decoder #(
  parameter int TRAIN_WORDS   = 64,
  parameter int WATCHDOG_LOG2 = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         aligned,
  input  logic [127:0] word,
  input  logic         word_valid,
  input  logic         fifo_ready,
  input  logic         fifo_full,
  output logic         fifo_write,
  output logic [130:0] fifo_data,
  output logic         realign,
  output logic         restart,
  output logic         trained,
  output logic         link_lost
);

  import pos_pkg::*;

  // stage 1: word patterns, signatures and the header check syndrome
  logic         valid1;
  logic [127:0] word1;
  logic         marker1, filler1, sof_sig1, check_sig1, eof_sig1, complement1, length_ok1, count_small1;
  logic [31:0]  syndrome1;

  function automatic logic all_octets(input logic [127:0] value, input logic [7:0] pattern);
    logic result;
    result = 1'b1;
    for (int k = 0; k < 16; k++) if (value[8*k +: 8] != pattern) result = 1'b0;
    return result;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid1 <= 1'b0;
    else     valid1 <= word_valid;
  end

  // header check as explicit XOR rows, so synthesis builds balanced trees
  function automatic logic [95:0] header_row(input int i);
    logic [95:0] row;
    logic [31:0] column;
    for (int j = 0; j < 96; j++) begin
      column = link_crc_step(32'h0, 128'(1) << j, 12);
      row[j] = column[i];
    end
    return row;
  endfunction

  localparam logic [31:0] HEADER_START = link_crc_step(32'hFFFF_FFFF, 128'h0, 12);

  // The received check (octets 12 to 15, bit i of the 32-bit value) joins each row, so a good
  // header leaves a zero syndrome and stage 2 needs no 32-bit comparison.
  logic [31:0] syndrome;

  for (genvar i = 0; i < 32; i++) begin : header_bit
    localparam logic [95:0] ROW = header_row(i);
    assign syndrome[i] = HEADER_START[i] ^ (^(word[95:0] & ROW)) ^ word[8 * (15 - i / 8) + i % 8];
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word1       <= word;
      marker1     <= all_octets(word, TRAIN_MARKER);
      filler1     <= all_octets(word, TRAIN_OCTET);
      sof_sig1    <= be32(word, 0) == SIG_SOF;
      check_sig1  <= be32(word, 0) == SIG_CHECK;
      eof_sig1    <= be32(word, 0) == SIG_EOF;
      complement1 <= be32(word, 12) == ~be32(word, 8);
      length_ok1   <= be16(word, 4) >= 16'(MIN_PAYLOAD) && be16(word, 4) <= 16'(MAX_PAYLOAD);
      count_small1 <= be16(word, 6) < 16'd32;
      syndrome1    <= syndrome;
    end
  end

  // Stage 2: header check, IDLE phase, CHECK count and the word's fit to the state. Words are
  // at least two cycles apart, so everything that stage 3 updates for one word is ready when
  // stage 2 takes the next. Only a loss in between can change the state, and stage 3 masks it.
  logic         valid2;
  logic [127:0] word2;
  logic         marker2, idle2, pass2, bad2;
  logic [2:0]   type2;
  logic [9:0]   data_words2;
  logic [15:0]  length1;
  logic [4:0]   count1;
  logic         idle1, sof1, check1, eof1;
  logic [1:0]   phase;
  logic [4:0]   check_number;
  logic         between, in_frame, expect_data, expect_check, expect_eof;

  assign length1 = be16(word1, 4);
  assign count1  = word1[60:56];
  assign idle1   = (phase == 2'd0) ? marker1 : filler1;
  assign sof1    = sof_sig1 && length_ok1 && syndrome1 == '0;
  assign check1  = check_sig1 && complement1 && count_small1 && count1 == check_number;
  assign eof1    = eof_sig1 && complement1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid2 <= 1'b0;
    else     valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      word2       <= word1;
      marker2     <= marker1;
      idle2       <= idle1;
      pass2       <= (between && sof1)
                     || (in_frame && (expect_data || (expect_check && check1) || (expect_eof && eof1)));
      bad2        <= (between && !sof1 && !idle1)
                     || (in_frame && ((expect_check && !check1) || (expect_eof && !eof1)));
      type2       <= between ? LINK_SOF : expect_data ? LINK_DATA : expect_check ? LINK_CHECK : LINK_EOF;
      data_words2 <= 10'((length1 + 16'd15) >> 4);
    end
  end

  // Stage 3: word typing. Every state is its own flip-flop and every count compare is a flag
  // registered a cycle ahead, so no decision into the state, the FIFO write or the trained flag
  // is more than a few LUTs deep.
  logic                     in_train, lost;
  logic [6:0]               good_words;
  logic                     train_full;
  logic [WATCHDOG_LOG2-1:0] watchdog;
  logic                     watchdog_done;
  logic [9:0]               data_left;
  logic [4:0]               since_check;
  logic                     last_data, check_due;
  logic                     loss_pending;
  logic                     accepted, pass, error, train_word, train_done;

  assign accepted   = fifo_ready && !fifo_full;
  assign pass       = valid2 && pass2 && !lost;
  assign error      = (valid2 && bad2 && !lost) || (trained && !aligned) || (pass && !accepted);
  assign train_word = in_train && valid2 && aligned && !watchdog_done;
  assign train_done = train_word && train_full && idle2;

  assign fifo_write = pass || loss_pending;
  assign fifo_data  = {loss_pending ? LINK_LOSS : type2, word2};
  assign link_lost  = lost;

  // training: 64 IDLE words in a row, the phase taken from the marker
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      good_words    <= '0;
      train_full    <= 1'b0;
      watchdog      <= '0;
      watchdog_done <= 1'b0;
      realign       <= 1'b0;
      restart       <= 1'b0;
    end else begin
      realign <= 1'b0;
      restart <= watchdog_done;
      if (in_train) begin
        watchdog      <= watchdog + 1'b1;
        watchdog_done <= watchdog == {{(WATCHDOG_LOG2 - 1){1'b1}}, 1'b0};
      end

      if (in_train && (watchdog_done || !aligned)) begin
        good_words <= '0;
        train_full <= 1'b0;
      end else if (train_word) begin
        // a marker out of phase sets the phase and counts as the first word
        if (idle2) begin
          good_words <= good_words + 1'b1;
          train_full <= good_words == 7'(TRAIN_WORDS - 2);
        end else if (marker2) begin
          good_words <= 7'd1;
          train_full <= 1'b0;
        end else begin
          good_words <= '0;
          train_full <= 1'b0;
          realign    <= 1'b1;
        end
      end
    end
  end

  // typing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_train     <= 1'b1;
      between      <= 1'b0;
      in_frame     <= 1'b0;
      lost         <= 1'b0;
      trained      <= 1'b0;
      expect_data  <= 1'b1;
      expect_check <= 1'b0;
      expect_eof   <= 1'b0;
      phase        <= '0;
      data_left    <= '0;
      since_check  <= '0;
      last_data    <= 1'b0;
      check_due    <= 1'b0;
      check_number <= 5'd1;
      loss_pending <= 1'b0;
    end else begin
      last_data <= data_left == 10'd1;
      check_due <= since_check == 5'd31;
      if (loss_pending && accepted) loss_pending <= 1'b0;
      if (valid2) phase <= phase + 1'b1;

      if (train_word && marker2) phase <= 2'd1;

      if (train_done) begin
        in_train <= 1'b0;
        between  <= 1'b1;
        trained  <= 1'b1;
      end

      if (pass) begin
        if (between) begin
          between      <= 1'b0;
          in_frame     <= 1'b1;
          expect_data  <= 1'b1;
          expect_check <= 1'b0;
          expect_eof   <= 1'b0;
          data_left    <= data_words2;
          since_check  <= '0;
          check_number <= 5'd1;
        end else if (expect_data) begin
          data_left   <= data_left - 1'b1;
          since_check <= since_check + 1'b1;
          if (last_data) begin
            expect_data <= 1'b0;
            expect_eof  <= 1'b1;
          end else if (check_due) begin
            expect_data  <= 1'b0;
            expect_check <= 1'b1;
          end
        end else if (expect_check) begin
          check_number <= check_number + 1'b1;
          expect_check <= 1'b0;
          expect_data  <= 1'b1;
        end else begin
          in_frame    <= 1'b0;
          between     <= 1'b1;
          expect_eof  <= 1'b0;
          expect_data <= 1'b1;
        end
      end

      if (error) begin
        between      <= 1'b0;
        in_frame     <= 1'b0;
        trained      <= 1'b0;
        lost         <= 1'b1;
        loss_pending <= 1'b1;
      end
    end
  end

endmodule
