module pos_packer (
  input  logic               clk,
  input  logic               rst,

  input  logic [5:0]         in_count,
  input  logic [5:0]         next_count,
  input  logic [47:0][7:0]   in_data,
  input  logic               in_last_flag,

  input  logic               near,
  input  logic [6:0]         fifo_rd_ptr,
  input  logic               line_training,
  input  logic               fifo_enable,
  input  logic               clear,

  output logic               charge_valid,
  output logic [3:0]         charge,
  output logic               empty,
  output logic [1:0]         fifo_wr_count,
  output logic [128:0]       fifo_wr_data0,
  output logic [128:0]       fifo_wr_data1
);
  import pos_pkg::*;

  localparam int RING_OCTETS = 64;
  localparam int COPIES      = 8;

  logic [63:0][7:0] ring;
  logic [6:0]       count;
  logic [1:0]       head;
  logic             last_flag;

  // ring tail, one copy per group of 8 ring octets to spread the rotator fanout
  logic [COPIES-1:0][5:0] tail;

  // octets held once this cycle's words are written and its input is placed, worked out a cycle
  // ahead so that the fill decision reads registers only
  logic [6:0] held;

  // ring words completed with flags, and the octet each fill starts at
  logic [3:0]      fill_valid;
  logic [3:0][3:0] fill_from;

  // head words
  logic [1:0]   words;
  logic [127:0] word0, word1;

  always_comb begin
    words = (count >= 7'd32) ? 2'd2 : (count >= 7'd16) ? 2'd1 : 2'd0;
    case (head)
      2'd0:    begin word0 = ring[15:0];  word1 = ring[31:16]; end
      2'd1:    begin word0 = ring[31:16]; word1 = ring[47:32]; end
      2'd2:    begin word0 = ring[47:32]; word1 = ring[63:48]; end
      default: begin word0 = ring[63:48]; word1 = ring[15:0];  end
    endcase
    for (int k = 0; k < 16; k++) begin
      if (fill_valid[head] && 4'(k) >= fill_from[head])
        word0[8*k +: 8] = FLAG;
      if (fill_valid[head + 2'd1] && 4'(k) >= fill_from[head + 2'd1])
        word1[8*k +: 8] = FLAG;
    end
  end

  // words in the egress fifo, as far as the crossed read pointer shows them
  localparam int LOW_WORDS = 14;

  logic [6:0] written;
  logic       fifo_low;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written  <= '0;
      fifo_low <= 1'b1;
    end else begin
      written  <= clear ? 7'd0 : written + 7'(fifo_wr_count);
      fifo_low <= 7'(written - fifo_rd_ptr) < 7'(LOW_WORDS);
    end
  end

  // Fill. A partial word whose last octet is a flag is completed with flags while the line is near
  // when no octets follow next cycle, and also when the fifo runs low and the word would reach it
  // a cycle or more after the word ahead: nothing complete is written next cycle, or next cycle's
  // octets would not complete it. Next cycle's octets then start the word after. The line cannot
  // tell frames apart inside a word, so a word shared with a frame that follows a cycle late would
  // keep the line's frame open and underrun it. At most two complete words may lie ahead, so that
  // the filled word never adds to the ring's peak.
  logic       flagged, fill, fill_near;
  logic [1:0] fill_word;
  logic [5:0] fill_sum;

  // A training line reads nothing, so a word filled then only puts idle octets between frames that
  // wait in the buffer. A stopped fifo still counts as near, or the drain of a tx reset would not end.
  assign fill_near = near && !(line_training && fifo_enable);
  assign flagged   = (in_count != 6'd0) ? in_last_flag : last_flag;
  assign fill_sum  = 6'(held[3:0]) + next_count;
  assign fill_word = 2'((tail[0] + 6'(in_count)) >> 4);
  assign fill      = fill_near && flagged && !clear && held[3:0] != 4'd0 && held < 7'd48
                     && (next_count == 6'd0 || (fifo_low && (held < 7'd16 || fill_sum < 6'd16)));

  // ring state
  logic [6:0]             count_next, held_base;
  logic [1:0]             words_next;
  logic [COPIES-1:0][5:0] tail_next;

  always_comb begin
    count_next = clear ? 7'd0 : fill ? {held[6:4] + 3'd1, 4'd0} : held;
    words_next = (count_next >= 7'd32) ? 2'd2 : (count_next >= 7'd16) ? 2'd1 : 2'd0;
    held_base  = count_next - {words_next, 4'd0};
    for (int c = 0; c < COPIES; c++) begin
      logic [5:0] step;
      step = tail[c] + 6'(in_count);
      tail_next[c] = clear ? 6'd0 : fill ? {step[5:4] + 2'd1, 4'd0} : step;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count      <= 7'd0;
      held       <= 7'd0;
      head       <= 2'd0;
      tail       <= '0;
      last_flag  <= 1'b0;
      fill_valid <= '0;
      fill_from  <= '0;
    end else begin
      count <= count_next;
      held  <= held_base + 7'(next_count);
      tail  <= tail_next;
      if (clear) begin
        head       <= 2'd0;
        last_flag  <= 1'b0;
        fill_valid <= '0;
      end else begin
        head <= head + words;
        if (in_count != 6'd0)
          last_flag <= in_last_flag;
        if (fill)
          last_flag <= 1'b1;
        for (int w = 0; w < 4; w++)
          if ((words != 2'd0 && 2'(w) == head) || (words == 2'd2 && 2'(w) == head + 2'd1))
            fill_valid[w] <= 1'b0;
        if (fill) begin
          fill_valid[fill_word] <= 1'b1;
          fill_from[fill_word]  <= held[3:0];
        end
      end
    end
  end

  // write window of the next word, decoded a cycle ahead for both tails that can follow so
  // that the fill decision only selects between them
  logic [63:0]       above, below;
  logic [COPIES-1:0] wrap;
  logic              jump;

  assign jump = clear || fill;

  for (genvar c = 0; c < COPIES; c++) begin : windows
    logic [5:0] tail_step, tail_jump;
    logic [6:0] stop_step, stop_jump;
    assign tail_step = tail[c] + 6'(in_count);
    assign stop_step = 7'(tail_step) + 7'(next_count);
    assign tail_jump = clear ? 6'd0 : {tail_step[5:4] + 2'd1, 4'd0};
    assign stop_jump = 7'(tail_jump) + 7'(next_count);
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        above[8*c +: 8] <= '0;
        below[8*c +: 8] <= '0;
        wrap[c]         <= 1'b0;
      end else begin
        for (int q = 8 * c; q < 8 * c + 8; q++) begin
          above[q] <= jump ? 6'(q) >= tail_jump : 6'(q) >= tail_step;
          below[q] <= jump ? 6'(q) < stop_jump[5:0] : 6'(q) < stop_step[5:0];
        end
        wrap[c] <= jump ? stop_jump[6] : stop_step[6];
      end
    end
  end

  // input rotated to the ring tail and written there
  logic [6:0][63:0][7:0] stage;

  assign stage[0] = {128'd0, in_data};

  for (genvar s = 0; s < 6; s++) begin : rotator
    for (genvar q = 0; q < RING_OCTETS; q++) begin : octets
      assign stage[s + 1][q] = tail[q / 8][s] ? stage[s][(q - (1 << s)) & 63] : stage[s][q];
    end
  end

  for (genvar q = 0; q < RING_OCTETS; q++) begin : writers
    always_ff @(posedge clk)
      if (wrap[q / 8] ? above[q] | below[q] : above[q] & below[q])
        ring[q] <= stage[6][q];
  end

  // fifo write and fill charge
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_wr_count <= 2'd0;
      charge_valid  <= 1'b0;
      charge        <= 4'd0;
    end else begin
      fifo_wr_count <= (!fifo_enable || clear) ? 2'd0 : words;
      charge_valid  <= fill;
      charge        <= 4'd0 - held[3:0];
    end
  end

  always_ff @(posedge clk) begin
    fifo_wr_data0 <= {word0[127:120] != FLAG, word0};
    fifo_wr_data1 <= {word1[127:120] != FLAG, word1};
  end

  assign empty = (count == 7'd0);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!clear) begin
      assert (int'(count) - 16 * int'(words) + int'(in_count) <= RING_OCTETS)
        else $fatal(1, "packer ring bound exceeded: %0d octets held and %0d arriving",
                    int'(count) - 16 * int'(words), in_count);
      assert (int'(held) == int'(count) - 16 * int'(words) + int'(in_count))
        else $fatal(1, "packer held count %0d, ring holds %0d", held,
                    int'(count) - 16 * int'(words) + int'(in_count));
    end
`endif

endmodule
