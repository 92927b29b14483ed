module pos_egress_line (
  input  logic         clk,
  input  logic         rst,

  input  logic         fifo_valid,
  input  logic [128:0] fifo_data,
  input  logic [14:0]  fifo_flag_seen,
  input  logic [1:0]   fifo_count,
  input  logic         fifo_flushed,
  output logic         fifo_read,

  input  logic         settings_toggle,
  input  logic         scramble,
  input  logic         retrain_toggle,

  output logic         word_load,
  output logic [127:0] word,
  output logic         word_plain,

  output logic         training,
  output logic         train_hold,
  output logic         frame_open,
  output logic         ev_underrun,
  output logic         ev_training
);
  import pos_pkg::*;

  // line state, one hot so that the word multiplexer sees it a level early
  // train: training words, flag_word: the flag word after them
  // idle: between frames, open: inside a frame, drop: dropping an underrun frame
  logic         in_train, in_flag_word, in_idle, in_open, in_drop;
  logic         turn;
  logic [9:0]   train_left;
  logic         train_first, marker;
  logic [1:0]   word_count;
  logic         last_escape, resume_drop;

  // settings from the register domain
  logic [2:0]   settle;
  logic         settings_seen, settings_last, retrain_seen, retrain_last;
  logic         scramble_on, retrain_pending, flush_pending;

  // fifo head, registered in the cycle before each decision
  logic         look_valid, look_whole, look_part, look_open, look_flag, look_escape;
  logic [127:0] look_data;
  logic [15:0]  look_keep;

  // decision
  logic         training_word, hold, take, underrun, train_done;
  logic         next_open, next_drop;
  logic [15:0]  take_octet;
  logic [127:0] pick_word;


  // settings crossing
  pos_sync2 #(.WIDTH(2)) settings_sync (
    .clk(clk), .rst(rst), .d({settings_toggle, retrain_toggle}), .q({settings_seen, retrain_seen}));

  // edges are ignored until the synchronizer shows the real levels after reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle          <= '0;
      settings_last   <= 1'b0;
      retrain_last    <= 1'b0;
      scramble_on     <= 1'b1;
      retrain_pending <= 1'b0;
      flush_pending   <= 1'b0;
    end else begin
      settle        <= {settle[1:0], 1'b1};
      settings_last <= settings_seen;
      retrain_last  <= retrain_seen;
      if (settle[2] && settings_seen != settings_last) scramble_on <= scramble;

      if (settle[2] && retrain_seen != retrain_last) retrain_pending <= 1'b1;
      else if (turn)                                 retrain_pending <= 1'b0;

      if (fifo_flushed) flush_pending <= 1'b1;
      else if (turn)    flush_pending <= 1'b0;
    end
  end


  // fifo head and the conditions that take it
  // Octet k of a dropped word is kept when a flag comes before it. The flag
  // itself would go out as a flag either way, and a clear open mark means that
  // octet 15 is a flag.
  always_ff @(posedge clk) begin
    look_keep   <= {fifo_flag_seen, 1'b0};
    look_flag   <= fifo_flag_seen[14] || !fifo_data[128];
    look_data   <= fifo_data[127:0];
    look_open   <= fifo_data[128];
    look_escape <= fifo_data[127:120] == ESCAPE;
  end

  // The state is settled in the cycle before a decision, so the conditions to
  // take the head whole, or from its first flag on, are formed there. A word
  // that may start a frame waits for a second word unless it closes the frame.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_whole <= 1'b0;
      look_part  <= 1'b0;
    end else begin
      look_valid <= fifo_valid;
      look_whole <= fifo_valid && (in_open || (in_idle && (fifo_count >= 2'd2 || !fifo_data[128])));
      look_part  <= fifo_valid && in_drop &&
                    (fifo_count >= 2'd2 || !fifo_data[128] || !fifo_flag_seen[14]);
    end
  end


  // one decision every second cycle
  always_comb begin
    training_word = retrain_pending || in_train;
    hold          = retrain_pending || flush_pending;
    take          = !hold && (look_whole || look_part);
    underrun      = !retrain_pending && in_open && (flush_pending || !look_valid);
    train_done    = in_train && !retrain_pending && train_left == 10'd0;

    // dropped octets before the first flag go out as flags
    for (int k = 0; k < 16; k++) begin
      take_octet[k] = !hold && (look_whole || (look_part && look_keep[k]));
      if (training_word)      pick_word[8*k +: 8] = octet(marker ? LINE_MARKER : LINE_FILLER, k);
      else if (take_octet[k]) pick_word[8*k +: 8] = look_data[8*k +: 8];
      else                    pick_word[8*k +: 8] = FLAG;
    end

    // a 0x7D already sent makes a single 0x7E the abort
    if (underrun && !last_escape) pick_word[7:0] = ESCAPE;

    next_open = take && look_open && (!in_drop || look_flag);
    next_drop = (underrun && !flush_pending) || (take && in_drop && !look_flag) ||
                (in_drop && !take && !flush_pending) || (in_flag_word && resume_drop && !flush_pending);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      turn         <= 1'b0;
      in_train     <= 1'b1;
      in_flag_word <= 1'b0;
      in_idle      <= 1'b0;
      in_open      <= 1'b0;
      in_drop      <= 1'b0;
      train_left   <= 10'd1023;
      train_first  <= 1'b1;
      word_count   <= '0;
      marker       <= 1'b1;
      last_escape  <= 1'b0;
      resume_drop  <= 1'b0;
      word_load    <= 1'b0;
      word         <= '0;
      word_plain   <= 1'b1;
      training     <= 1'b1;
      train_hold   <= 1'b1;
      frame_open   <= 1'b0;
      ev_underrun  <= 1'b0;
      ev_training  <= 1'b0;
      fifo_read    <= 1'b0;
    end else begin
      turn        <= !turn;

      // The read leaves from a register, so that no logic of the decision is on
      // the route to the fifo. The fifo shows the next head in the cycle that it
      // arrives, the cycle before the next decision.
      fifo_read   <= turn && take;

      word_load   <= turn;
      ev_underrun <= turn && underrun;
      ev_training <= turn && (retrain_pending ? !in_train : train_first);

      if (turn) begin
        in_train     <= training_word && !train_done;
        in_flag_word <= train_done;
        in_open      <= !training_word && next_open;
        in_drop      <= !training_word && next_drop;
        in_idle      <= !training_word && !next_open && !next_drop;

        if (retrain_pending) train_left <= 10'd1022;
        else if (in_train)   train_left <= train_left - 10'd1;
        else                 train_left <= 10'd1023;

        train_first <= 1'b0;
        word_count  <= word_count + 2'd1;
        marker      <= word_count == 2'd3;
        word        <= pick_word;
        word_plain  <= training_word || !scramble_on;
        last_escape <= !training_word && take_octet[15] && look_escape;
        training    <= training_word;
        // training with more than eight words to go, for the packer's fill rule
        train_hold  <= training_word && !(in_train && train_left < 10'd8);
        frame_open  <= !training_word && next_open;

        // a frame cut by training is dropped after it, unless a flush ended it
        if (flush_pending)
          resume_drop <= 1'b0;
        else if (retrain_pending && !in_train && !in_flag_word)
          resume_drop <= in_open || in_drop;
      end
    end
  end

endmodule
