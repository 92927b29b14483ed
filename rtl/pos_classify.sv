module pos_classify (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  pos_pkg::core_word_t  in_word,
  input  logic [31:0]          in_fcs_first,
  input  logic [31:0]          in_fcs_second,

  output logic                 refund_valid,
  output logic [4:0]           refund,

  output logic                 busy,
  output logic                 out_busy,
  output logic [15:0]          out_present,
  output logic [15:0]          out_escape,
  output logic [15:0][7:0]     out_value,
  output logic [15:0][5:0]     out_through,
  output logic [15:0][4:0]     out_shift,
  output logic [1:0][5:0]      out_end_through,
  output logic [7:0]           out_tail_present,
  output logic [7:0]           out_tail_escape,
  output logic [7:0][7:0]      out_tail_value,
  output logic [7:0][4:0]      out_tail_offset,
  output logic [1:0]           out_flag_present,
  output logic [1:0][4:0]      out_flag_offset,
  output logic [4:0]           out_tail_total,
  output logic                 out_last_flag
);
  import pos_pkg::*;

  function automatic logic [15:0] below(input int k);
    return 16'((32'd1 << k) - 1);
  endfunction

  // input register
  logic        word_valid;
  core_word_t  word;
  logic [31:0] fcs_first, fcs_second;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) word_valid <= 1'b0;
    else     word_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    word       <= in_word;
    fcs_first  <= in_fcs_first;
    fcs_second <= in_fcs_second;
  end

  // stage 1: octet classes and the first end
  logic [15:0]      present, escape, ends, aborts, short_ends, first_end;
  logic [15:0][7:0] value;
  logic [15:0][1:0] length;
  logic [3:0]       fcs_first_escape, fcs_second_escape;
  logic             last_flag;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      // the abort word marks octet 0 with start and last together and sends no octet for it
      present[k] = word_valid & word[k].valid & (k != 0 || !(word[k].start & word[k].last));
      escape[k]  = present[k] & (word[k].data == FLAG || word[k].data == ESCAPE);
      value[k]   = word[k].data ^ {2'b00, escape[k], 5'b00000};
      ends[k]    = word_valid & word[k].valid & word[k].last;
      aborts[k]  = ends[k] & word[k].abort;
      short_ends[k] = ends[k] & word[k].fcs16 & ~word[k].abort;
      length[k]  = {escape[k], present[k] & ~escape[k]};
    end
    for (int k = 0; k < 16; k++)
      first_end[k] = ends[k] & ~|(ends & below(k));

    // the word ends on a flag when its last present octet is an end
    last_flag = 1'b0;
    for (int k = 0; k < 16; k++)
      last_flag = last_flag | (ends[k] & ~|(present & ~below(k + 1)));

    for (int j = 0; j < 4; j++) begin
      fcs_first_escape[j]  = fcs_first[8*j +: 8] == FLAG || fcs_first[8*j +: 8] == ESCAPE;
      fcs_second_escape[j] = fcs_second[8*j +: 8] == FLAG || fcs_second[8*j +: 8] == ESCAPE;
    end
  end

  logic             a_busy, a_last_flag;
  logic [15:0]      a_present, a_escape, a_ends, a_aborts, a_short_ends, a_first_end;
  logic [15:0][7:0] a_value;
  logic [15:0][1:0] a_length;
  logic [31:0]      a_fcs_first, a_fcs_second;
  logic [3:0]       a_fcs_first_escape, a_fcs_second_escape;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_busy      <= 1'b0;
      a_last_flag <= 1'b0;
      a_present   <= '0;
      a_escape    <= '0;
      a_ends      <= '0;
      a_aborts    <= '0;
      a_short_ends <= '0;
      a_first_end <= '0;
      a_length    <= '0;
    end else begin
      a_busy      <= |(present | ends);
      a_last_flag <= last_flag;
      a_present   <= present;
      a_escape    <= escape;
      a_ends      <= ends;
      a_aborts    <= aborts;
      a_short_ends <= short_ends;
      a_first_end <= first_end;
      a_length    <= length;
    end
  end

  always_ff @(posedge clk) begin
    a_value             <= value;
    a_fcs_first         <= fcs_first;
    a_fcs_second        <= fcs_second;
    a_fcs_first_escape  <= fcs_first_escape;
    a_fcs_second_escape <= fcs_second_escape;
  end

  // stage 2: the second end, end kinds, first half of the length prefix sum
  logic [15:0]      second_end;
  logic [1:0]       have, aborted, short;
  logic [15:0][3:0] window;
  logic [3:0]       fcs_first_size, fcs_second_size;

  always_comb begin
    logic [15:0]      later_ends;
    logic [15:0][2:0] pair;
    later_ends = a_ends & ~a_first_end;
    for (int k = 0; k < 16; k++)
      second_end[k] = later_ends[k] & ~|(later_ends & below(k));

    have[0]    = |a_first_end;
    have[1]    = |second_end;
    aborted[0] = |(a_first_end & a_aborts);
    aborted[1] = |(second_end & a_aborts);
    short[0]   = |(a_first_end & a_short_ends);
    short[1]   = |(second_end & a_short_ends);

    for (int k = 0; k < 16; k++)
      pair[k] = 3'(a_length[k]) + ((k >= 1) ? 3'(a_length[k - 1]) : 3'd0);
    for (int k = 0; k < 16; k++)
      window[k] = 4'(pair[k]) + ((k >= 2) ? 4'(pair[k - 2]) : 4'd0);

    // four FCS octets and the flag, one more for each escape
    fcs_first_size  = 4'd5 + 4'(a_fcs_first_escape[0]) + 4'(a_fcs_first_escape[1])
                    + 4'(a_fcs_first_escape[2]) + 4'(a_fcs_first_escape[3]);
    fcs_second_size = 4'd5 + 4'(a_fcs_second_escape[0]) + 4'(a_fcs_second_escape[1])
                    + 4'(a_fcs_second_escape[2]) + 4'(a_fcs_second_escape[3]);
  end

  logic             b_busy, b_last_flag;
  logic [15:0]      b_present, b_escape, b_first_end, b_second_end;
  logic [15:0][7:0] b_value;
  logic [15:0][3:0] b_window;
  logic [1:0]       b_have, b_aborted, b_short;
  logic [3:0]       b_fcs_first_size, b_fcs_second_size;
  logic [31:0]      b_fcs_first, b_fcs_second;
  logic [3:0]       b_fcs_first_escape, b_fcs_second_escape;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_busy            <= 1'b0;
      b_last_flag       <= 1'b0;
      b_present         <= '0;
      b_escape          <= '0;
      b_first_end       <= '0;
      b_second_end      <= '0;
      b_window          <= '0;
      b_have            <= '0;
      b_aborted         <= '0;
      b_short           <= '0;
      b_fcs_first_size  <= '0;
      b_fcs_second_size <= '0;
    end else begin
      b_busy            <= a_busy;
      b_last_flag       <= a_last_flag;
      b_present         <= a_present;
      b_escape          <= a_escape;
      b_first_end       <= a_first_end;
      b_second_end      <= second_end;
      b_window          <= window;
      b_have            <= have;
      b_aborted         <= aborted;
      b_short           <= short;
      b_fcs_first_size  <= fcs_first_size;
      b_fcs_second_size <= fcs_second_size;
    end
  end

  always_ff @(posedge clk) begin
    b_value             <= a_value;
    b_fcs_first         <= a_fcs_first;
    b_fcs_second        <= a_fcs_second;
    b_fcs_first_escape  <= a_fcs_first_escape;
    b_fcs_second_escape <= a_fcs_second_escape;
  end

  // stage 3: tails, their sizes and the rest of the prefix sum
  logic [1:0][3:0]  size, size_less, unused;
  logic [4:0]       tail_total;
  logic [7:0]       tail_present, tail_escape;
  logic [7:0][7:0]  tail_value;
  logic [7:0][2:0]  tail_place;
  logic [15:0][5:0] through;
  logic [15:0]      after_first, after_second;

  // The FCS inputs follow the non-abort ends only. An FCS-16 end carries its FCS in its own
  // octets, so it takes its FCS input but sends the flag alone.
  always_comb begin
    size[0] = !b_have[0] ? 4'd0 : b_aborted[0] ? 4'd3 : b_short[0] ? 4'd1 : b_fcs_first_size;
    size[1] = !b_have[1] ? 4'd0 : b_aborted[1] ? 4'd3 : b_short[1] ? 4'd1
            : b_aborted[0] ? b_fcs_first_size : b_fcs_second_size;
    tail_total = 5'(size[0]) + 5'(size[1]);
    for (int t = 0; t < 2; t++) begin
      size_less[t] = size[t] - 4'd1;
      unused[t]    = b_have[t] ? 4'(END_RESERVE) - size[t] : 4'd0;
    end
  end

  // element 4t + j is octet j of tail t, placed from the first position of its tail
  for (genvar t = 0; t < 2; t++) begin : tails
    logic [31:0] fcs;
    logic [3:0]  fcs_escape;

    assign fcs        = (t == 1 && !b_aborted[0]) ? b_fcs_second : b_fcs_first;
    assign fcs_escape = (t == 1 && !b_aborted[0]) ? b_fcs_second_escape : b_fcs_first_escape;

    always_comb begin
      logic [2:0] used;
      used = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (b_aborted[t]) begin
          tail_present[4*t + j] = b_have[t] & (j < 2);
          tail_escape[4*t + j]  = 1'b0;
          tail_value[4*t + j]   = (j == 0) ? ESCAPE : FLAG;
          tail_place[4*t + j]   = 3'(j);
        end else if (b_short[t]) begin
          tail_present[4*t + j] = 1'b0;
          tail_escape[4*t + j]  = 1'b0;
          tail_value[4*t + j]   = FLAG;
          tail_place[4*t + j]   = 3'(j);
        end else begin
          tail_present[4*t + j] = b_have[t];
          tail_escape[4*t + j]  = b_have[t] & fcs_escape[j];
          tail_value[4*t + j]   = fcs[8*j +: 8] ^ {2'b00, fcs_escape[j], 5'b00000};
          tail_place[4*t + j]   = 3'(j) + used + 3'(fcs_escape[j]);
        end
        used = used + 3'(fcs_escape[j]);
      end
    end
  end

  always_comb begin
    logic [15:0][4:0] quad;
    for (int k = 0; k < 16; k++)
      quad[k] = 5'(b_window[k]) + ((k >= 4) ? 5'(b_window[k - 4]) : 5'd0);
    for (int k = 0; k < 16; k++)
      through[k] = 6'(quad[k]) + ((k >= 8) ? 6'(quad[k - 8]) : 6'd0);

    for (int k = 0; k < 16; k++) begin
      after_first[k]  = |(b_first_end & below(k));
      after_second[k] = |(b_second_end & below(k));
    end
  end

  logic             c_busy, c_last_flag;
  logic [15:0]      c_present, c_escape, c_first_end, c_second_end, c_after_first, c_after_second;
  logic [15:0][7:0] c_value;
  logic [15:0][5:0] c_through;
  logic [1:0]       c_have;
  logic [1:0][3:0]  c_size_less, c_unused;
  logic [3:0]       c_size_first;
  logic [4:0]       c_tail_total;
  logic [7:0]       c_tail_present, c_tail_escape;
  logic [7:0][7:0]  c_tail_value;
  logic [7:0][2:0]  c_tail_place;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_busy         <= 1'b0;
      c_last_flag    <= 1'b0;
      c_present      <= '0;
      c_escape       <= '0;
      c_first_end    <= '0;
      c_second_end   <= '0;
      c_after_first  <= '0;
      c_after_second <= '0;
      c_through      <= '0;
      c_have         <= '0;
      c_size_less    <= '0;
      c_unused       <= '0;
      c_size_first   <= '0;
      c_tail_total   <= '0;
      c_tail_present <= '0;
      c_tail_escape  <= '0;
      c_tail_place   <= '0;
    end else begin
      c_busy         <= b_busy;
      c_last_flag    <= b_last_flag;
      c_present      <= b_present;
      c_escape       <= b_escape;
      c_first_end    <= b_first_end;
      c_second_end   <= b_second_end;
      c_after_first  <= after_first;
      c_after_second <= after_second;
      c_through      <= through;
      c_have         <= b_have;
      c_size_less    <= size_less;
      c_unused       <= unused;
      c_size_first   <= size[0];
      c_tail_total   <= tail_total;
      c_tail_present <= tail_present;
      c_tail_escape  <= tail_escape;
      c_tail_place   <= tail_place;
    end
  end

  always_ff @(posedge clk) begin
    c_value      <= b_value;
    c_tail_value <= tail_value;
  end

  // stage 4: offsets from the tails in front, end positions and the refund
  logic [15:0][4:0] shift;
  logic [7:0][4:0]  tail_offset;
  logic [1:0][4:0]  flag_offset;
  logic [1:0][5:0]  end_through;
  logic [4:0]       refund_next;

  always_comb begin
    // tails that come before each octet, and its own 0x7D
    for (int k = 0; k < 16; k++)
      shift[k] = (c_after_second[k] ? c_tail_total : c_after_first[k] ? 5'(c_size_first) : 5'd0)
               + 5'(c_escape[k]);

    for (int e = 0; e < 8; e++)
      tail_offset[e] = ((e >= 4) ? 5'(c_size_first) : 5'd0) + 5'(c_tail_place[e]);
    flag_offset[0] = 5'(c_size_less[0]);
    flag_offset[1] = 5'(c_size_first) + 5'(c_size_less[1]);

    end_through = '0;
    for (int k = 0; k < 16; k++) begin
      if (c_first_end[k])  end_through[0] = end_through[0] | c_through[k];
      if (c_second_end[k]) end_through[1] = end_through[1] | c_through[k];
    end

    refund_next = 5'(c_unused[0]) + 5'(c_unused[1]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refund_valid     <= 1'b0;
      refund           <= 5'd0;
      out_busy         <= 1'b0;
      out_last_flag    <= 1'b0;
      out_present      <= '0;
      out_escape       <= '0;
      out_through      <= '0;
      out_shift        <= '0;
      out_end_through  <= '0;
      out_tail_present <= '0;
      out_tail_escape  <= '0;
      out_tail_offset  <= '0;
      out_flag_present <= '0;
      out_flag_offset  <= '0;
      out_tail_total   <= '0;
    end else begin
      refund_valid     <= c_have[0];
      refund           <= refund_next;
      out_busy         <= c_busy;
      out_last_flag    <= c_last_flag;
      out_present      <= c_present;
      out_escape       <= c_escape;
      out_through      <= c_through;
      out_shift        <= shift;
      out_end_through  <= end_through;
      out_tail_present <= c_tail_present;
      out_tail_escape  <= c_tail_escape;
      out_tail_offset  <= tail_offset;
      out_flag_present <= c_have;
      out_flag_offset  <= flag_offset;
      out_tail_total   <= c_tail_total;
    end
  end

  always_ff @(posedge clk) begin
    out_value      <= c_value;
    out_tail_value <= c_tail_value;
  end

  assign busy = (|(present | ends)) | a_busy | b_busy | c_busy | out_busy;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (word_valid)
      assert ($countones(ends) <= 2) else $fatal(1, "core word with more than two ends");
`endif

endmodule
