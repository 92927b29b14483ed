module pos_scheduler
  import pos_pkg::*;
#(
  parameter int READ_LATENCY = 6
) (
  input  logic         clk,
  input  logic         rst,

  output logic         rd_en,
  output logic [13:0]  rd_addr,
  input  logic [143:0] rd_data,

  input  logic [14:0]  wr_ptr,
  input  logic [15:0]  closed_count,
  input  logic         cut,
  input  logic [15:0]  cut_frame,
  output logic [14:0]  rd_ptr,
  output logic         sched_starved,
  output logic         line_near,

  input  logic [9:0]   lead_words,

  input  logic [6:0]   fifo_rd_ptr,
  input  logic         refund_valid,
  input  logic [4:0]   refund,
  input  logic         charge_valid,
  input  logic [3:0]   charge,

  input  logic         tx_stopped,
  input  logic         pipe_empty,
  output logic         pipe_clear,
  output logic         tx_ready_for_fifo,

  output logic         out_valid,
  output core_word_t   out_word,

  output logic [1:0]   ev_frame_sent,
  output logic [1:0]   ev_abort_sent,
  output logic [1:0]   ev_length_error,
  output logic         ev_discard
);

  // every word fetched and not yet issued fits the queue and its two slot registers, and the
  // fetch loop through the read latency and the parse stages is shorter than CAPACITY cycles
  localparam int RAM_DEPTH = 20;
  localparam int RAM_SIZE  = 32;
  localparam int CAPACITY  = RAM_DEPTH + 2;
  // landing, start and length stages ahead of the first parse stage
  localparam int FRONT_STAGES = 3;
  // pipe_empty is taken through a register, so the drain waits one cycle more than the 4 in which
  // the pipeline must report a new word
  localparam int SETTLE    = 5;
  localparam int FILL_CREDIT = 560;
  // an abort word for a cut waits for room for itself and one flush charge
  localparam int CUT_ROOM = END_RESERVE + 15;

  function automatic logic [14:0] next_ptr(input logic [14:0] ptr);
    if (ptr[13:0] == 14'(BUF_WORDS - 1))
      return {~ptr[14], 14'd0};
    return {ptr[14], ptr[13:0] + 14'd1};
  endfunction

  function automatic logic [14:0] advance(input logic [14:0] ptr, input logic [9:0] words);
    logic [14:0] sum;
    sum = {1'b0, ptr[13:0]} + 15'(words);
    if (sum >= 15'(BUF_WORDS))
      return {~ptr[14], 14'(sum - 15'(BUF_WORDS))};
    return {ptr[14], sum[13:0]};
  endfunction

  // payload length from a prefix, at least 4
  function automatic logic [14:0] payload_min(input logic [7:0] high, input logic [7:0] low);
    logic [13:0] length;
    length = {high[5:0], low};
    return length[13:2] == '0 ? 15'd4 : {1'b0, length};
  endfunction

  // last octet position seen from the next word
  function automatic logic [4:0] next_end(input logic [14:0] last);
    return last[14:5] != '0 ? 5'd16 : {1'b0, last[3:0]};
  endfunction

  // min(payload_min(high, low) + 2, 16) without the wide sum, which was a critical path
  function automatic logic [4:0] half_end(input logic long, input logic [7:0] low);
    if (long || low[3:0] == 4'd15)
      return 5'd16;
    if (low[3:2] == 2'b00)
      return 5'd6;
    return 5'(low[3:0]) + 5'd2;
  endfunction

  // registered inputs
  logic [14:0] wr_seen;
  logic [15:0] closed_seen;
  // frame counts less 0, 1 and 2, so that a frame number is compared with no subtraction behind it
  logic [2:0][15:0] closed_back, queued_back;
  logic [9:0]  lead;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_seen     <= '0;
      closed_seen <= '0;
      closed_back <= '0;
      lead        <= 10'(LEAD_DEFAULT);
    end else begin
      wr_seen     <= wr_ptr;
      closed_seen <= closed_count;
      for (int j = 0; j < 3; j++)
        closed_back[j] <= closed_count - 16'(j);
      lead        <= lead_words < 10'(LEAD_FLOOR) ? 10'(LEAD_FLOOR) : lead_words;
    end
  end

  // fetch
  logic [14:0] fetch_ptr, rd_index;
  logic [4:0]  outstanding;
  logic        fetch, pop, popped;
  logic [READ_LATENCY-1:0]        ret_valid;
  logic [READ_LATENCY-1:0][14:0]  ret_index;

  assign fetch = fetch_ptr != wr_seen && outstanding < 5'(CAPACITY);

  // A word fetched after a wait on the writer reaches the queue late. A frame therefore counts as
  // closed at parse time only if no such wait fell in the cycles from the fetch of its first word
  // to the p3 stage.
  localparam int QUIET_SPAN = READ_LATENCY + FRONT_STAGES + 3;

  logic [QUIET_SPAN-2:0] writer_wait;
  logic                  fetch_quiet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writer_wait <= '0;
      fetch_quiet <= 1'b1;
    end else begin
      writer_wait <= {writer_wait[QUIET_SPAN-3:0], fetch_ptr == wr_seen};
      fetch_quiet <= writer_wait == '0 && fetch_ptr != wr_seen;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch_ptr   <= '0;
      outstanding <= '0;
      rd_en       <= 1'b0;
      rd_addr     <= '0;
      rd_index    <= '0;
      ret_valid   <= '0;
    end else begin
      rd_en    <= fetch;
      rd_addr  <= fetch_ptr[13:0];
      rd_index <= fetch_ptr;
      if (fetch)
        fetch_ptr <= next_ptr(fetch_ptr);
      outstanding <= outstanding + 5'(fetch) - 5'(popped);
      ret_valid   <= {ret_valid[READ_LATENCY-2:0], rd_en};
    end
  end

  always_ff @(posedge clk) ret_index <= {ret_index[READ_LATENCY-2:0], rd_index};

  // landing register: the far route from the buffer ends here with no logic after it
  logic         land_valid;
  logic [143:0] land_data;
  logic [14:0]  land_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      land_valid <= 1'b0;
    else
      land_valid <= ret_valid[READ_LATENCY-1];
  end

  always_ff @(posedge clk) begin
    land_data  <= rd_data;
    land_index <= ret_index[READ_LATENCY-1];
  end

  // parse, start stage: frame starts as one-hot octet selects
  mark_t        land_mark;
  logic [127:0] land_word;
  logic [4:0]   land_s1, land_s2, land_tail_s;
  logic [3:0]   land_tail_pos;
  logic         land_tail_second;

  assign land_mark = mark_t'(land_data[143:128]);
  assign land_word = land_data[127:0];

  always_comb begin
    land_s1 = land_mark.first_valid ? 5'(land_mark.first_pos) + 5'd1 : 5'd16;
    land_s2 = land_mark.first_valid && land_mark.second_valid ? 5'(land_mark.second_pos) + 5'd1 : 5'd16;
    // state after a word with marks depends only on its last segment
    land_tail_second = land_mark.first_valid && land_mark.second_valid;
    land_tail_pos    = land_tail_second ? land_mark.second_pos : land_mark.first_pos;
    land_tail_s      = land_tail_second ? land_s2 : land_s1;
  end

  // octet position + offset modulo 16, or octet offset - 1 without a mark, as the 4-bit index of
  // a start at 16 would give
  function automatic logic [15:0] select_at(input logic valid, input logic [3:0] position,
                                            input int offset);
    logic [15:0] hot;
    for (int k = 0; k < 16; k++)
      hot[k] = valid ? position == 4'(k - offset) : k == offset - 1;
    return hot;
  endfunction

  logic         p0_valid;
  mark_t        p0_mark;
  logic [127:0] p0_word;
  logic [14:0]  p0_index;
  logic [4:0]   p0_s1, p0_s2, p0_tail_s;
  logic         p0_tail_seg;
  logic [15:0]  p0_escape;
  logic [15:0]  p0_high1, p0_low1, p0_high2, p0_low2, p0_high_tail, p0_low_tail;
  logic [7:0]   land_last, p0_prev_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p0_valid  <= 1'b0;
      land_last <= '0;
    end else begin
      p0_valid <= land_valid;
      if (land_valid)
        land_last <= octet(land_word, 15);
    end
  end

  always_ff @(posedge clk) begin
    p0_mark      <= land_mark;
    p0_word      <= land_word;
    p0_index     <= land_index;
    p0_s1        <= land_s1;
    p0_s2        <= land_s2;
    p0_tail_s    <= land_tail_s;
    p0_tail_seg  <= land_mark.first_valid && land_tail_s != 5'd16 && !land_mark.pad;
    p0_prev_last <= land_last;
    for (int k = 0; k < 16; k++)
      p0_escape[k] <= octet(land_word, k) == FLAG || octet(land_word, k) == ESCAPE;
    p0_high1     <= select_at(land_mark.first_valid, land_mark.first_pos, 1);
    p0_low1      <= select_at(land_mark.first_valid, land_mark.first_pos, 2);
    p0_high2     <= select_at(land_tail_second, land_mark.second_pos, 1);
    p0_low2      <= select_at(land_tail_second, land_mark.second_pos, 2);
    p0_high_tail <= select_at(land_mark.first_valid, land_tail_pos, 1);
    p0_low_tail  <= select_at(land_mark.first_valid, land_tail_pos, 2);
  end

  // parse, length stage: the length octets of each frame start
  function automatic logic [7:0] pick(input logic [127:0] word, input logic [15:0] hot);
    logic [7:0] value;
    value = '0;
    for (int k = 0; k < 16; k++)
      value = value | (hot[k] ? word[8*k +: 8] : 8'd0);
    return value;
  endfunction

  logic         q_valid;
  mark_t        q_mark;
  logic [127:0] q_word;
  logic [14:0]  q_index;
  logic [4:0]   q_s1, q_s2, q_tail_s;
  logic         q_tail_seg;
  logic [15:0]  q_escape, q_in1, q_in2;
  logic [15:0]  q_at1, q_after1, q_at2, q_after2;
  logic [7:0]   q_prev_last;
  logic [7:0]   len1_low, len2_low, len_tail_high, len_tail_low;
  logic         long1, long2, long_tail, long0, long_half;
  logic         q_fcs16_1, q_fcs16_2;

  // a payload length of 16 or more ends beyond the word wherever the frame starts
  function automatic logic long_length(input logic [7:0] high, input logic [7:0] low);
    return high[5:0] != '0 || low[7:4] != '0;
  endfunction

  // prefix bit 14, the frame's FCS-16 mode
  function automatic logic fcs16_bit(input logic [7:0] high);
    return high[6];
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      q_valid <= 1'b0;
    else
      q_valid <= p0_valid;
  end

  always_ff @(posedge clk) begin
    q_mark        <= p0_mark;
    q_word        <= p0_word;
    q_index       <= p0_index;
    q_s1          <= p0_s1;
    q_s2          <= p0_s2;
    q_tail_s      <= p0_tail_s;
    q_tail_seg    <= p0_tail_seg;
    q_escape      <= p0_escape;
    // octets of the segments after the first and second marks
    for (int k = 0; k < 16; k++) begin
      q_in1[k] <= 5'(k) >= p0_s1 && 5'(k) < p0_s2;
      // header octets of the frames starting after the marks
      q_at1[k]    <= 5'(k) == p0_s1;
      q_after1[k] <= 5'(k) == p0_s1 + 5'd1;
      q_at2[k]    <= 5'(k) == p0_s2;
      q_after2[k] <= 5'(k) == p0_s2 + 5'd1;
      q_in2[k] <= 5'(k) >= p0_s2;
    end
    q_prev_last   <= p0_prev_last;
    len1_low      <= pick(p0_word, p0_low1);
    len2_low      <= pick(p0_word, p0_low2);
    len_tail_high <= pick(p0_word, p0_high_tail);
    len_tail_low  <= pick(p0_word, p0_low_tail);
    long1         <= long_length(pick(p0_word, p0_high1), pick(p0_word, p0_low1));
    long2         <= long_length(pick(p0_word, p0_high2), pick(p0_word, p0_low2));
    long_tail     <= long_length(pick(p0_word, p0_high_tail), pick(p0_word, p0_low_tail));
    long0         <= long_length(octet(p0_word, 0), octet(p0_word, 1));
    long_half     <= long_length(p0_prev_last, octet(p0_word, 0));
    q_fcs16_1     <= fcs16_bit(pick(p0_word, p0_high1));
    q_fcs16_2     <= fcs16_bit(pick(p0_word, p0_high2));
  end

  // parse, end stage: expected ends of the frame starts
  // min(payload_min(high, low) + s + 3, 16) from the low length bits and a test of the rest
  function automatic logic [4:0] end_in_word(input logic long, input logic [7:0] low,
                                             input logic [4:0] s);
    logic [5:0] sum;
    if (long)
      return 5'd16;
    sum = 6'(low[3:2] == 2'b00 ? 4'd4 : low[3:0]) + 6'(s) + 6'd3;
    return sum > 6'd16 ? 5'd16 : sum[4:0];
  endfunction

  typedef enum logic [1:0] {M_START, M_FRAME, M_HALF, M_SKIP} mode_t;

  logic         p1_valid;
  mark_t        p1_mark;
  logic [127:0] p1_word;
  logic [14:0]  p1_index;
  logic [4:0]   p1_s1, p1_s2;
  logic [15:0]  p1_escape, p1_in1, p1_in2;
  logic [15:0]  p1_at1, p1_after1, p1_at2, p1_after2;
  logic [4:0]   p1_x0, p1_x1, p1_x2, p1_xh;
  mode_t        p1_marked_mode;
  logic [14:0]  p1_marked_last, p1_start_last, p1_half_last;
  logic         p1_fcs16_1, p1_fcs16_2, p1_fcs16_tail;
  logic [4:0]   tail_end;

  assign tail_end = end_in_word(long_tail, len_tail_low, q_tail_s);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= q_valid;
  end

  always_ff @(posedge clk) begin
    p1_mark   <= q_mark;
    p1_word   <= q_word;
    p1_index  <= q_index;
    p1_s1     <= q_s1;
    p1_s2     <= q_s2;
    p1_escape <= q_escape;
    p1_in1    <= q_in1;
    p1_at1    <= q_at1;
    p1_after1 <= q_after1;
    p1_at2    <= q_at2;
    p1_after2 <= q_after2;
    p1_in2    <= q_in2;
    p1_x0     <= end_in_word(long0, octet(q_word, 1), 5'd0);
    p1_x1     <= q_s1 == 5'd15 ? 5'd16 : end_in_word(long1, len1_low, q_s1);
    p1_x2     <= q_s2 == 5'd15 ? 5'd16 : end_in_word(long2, len2_low, q_s2);
    p1_xh     <= half_end(long_half, octet(q_word, 0));
    p1_fcs16_1    <= q_fcs16_1;
    p1_fcs16_2    <= q_fcs16_2;
    p1_fcs16_tail <= fcs16_bit(len_tail_high);
    if (!q_tail_seg)
      p1_marked_mode <= M_START;
    else if (q_tail_s == 5'd15)
      p1_marked_mode <= M_HALF;
    else if (!tail_end[4])
      p1_marked_mode <= M_SKIP;
    else
      p1_marked_mode <= M_FRAME;
    // last octet of a frame starting at s
    p1_marked_last <= payload_min(len_tail_high, len_tail_low) + 15'(q_tail_s + 5'd3);
    p1_start_last  <= payload_min(octet(q_word, 0), octet(q_word, 1)) + 15'd3;
    p1_half_last   <= payload_min(q_prev_last, octet(q_word, 0)) + 15'd2;
  end

  // parse, second stage: frame state across words and segment outcomes
  typedef enum logic [2:0] {K_NONE, K_NEW, K_CONT, K_SKIP, K_FILL} kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       has_end;
    logic [3:0] end_pos;
    logic       end_abort;
    logic       len_error;
  } segment_t;

  mode_t        mode;
  logic         mode_fcs16;
  logic [14:0]  rem;
  logic [4:0]   rem_end;
  logic [15:0]  marks_seen;

  function automatic segment_t outcome(input kind_t kind, input logic [4:0] x,
                                       input logic mark_valid, input logic [3:0] mark_pos,
                                       input logic mark_abort);
    segment_t s;
    s.kind      = kind;
    s.has_end   = 1'b0;
    s.end_pos   = x[3:0];
    s.end_abort = 1'b1;
    s.len_error = 1'b0;
    if (kind == K_NEW || kind == K_CONT) begin
      if (mark_valid) begin
        s.has_end = 1'b1;
        if (x < 5'(mark_pos)) begin
          s.len_error = 1'b1;
        end else if (x == 5'(mark_pos)) begin
          s.end_abort = mark_abort;
        end else begin
          s.end_pos   = mark_pos;
          s.len_error = !mark_abort;
        end
      end else if (x <= 5'd15) begin
        s.has_end   = 1'b1;
        s.len_error = 1'b1;
      end
    end
    return s;
  endfunction

  segment_t     seg0_c, seg1_c, seg2_c;
  logic [4:0]   x_cont;
  kind_t        kind0, kind1, kind2;

  always_comb begin
    case (mode)
      M_START: begin kind0 = K_NEW;  x_cont = p1_x0; end
      M_FRAME: begin kind0 = K_CONT; x_cont = rem_end; end
      M_HALF:  begin kind0 = K_CONT; x_cont = p1_xh; end
      default: begin kind0 = K_SKIP; x_cont = 5'd16; end
    endcase
    seg0_c = outcome(kind0, x_cont, p1_mark.first_valid, p1_mark.first_pos, p1_mark.first_abort);
    if (p1_s1 == 5'd16)
      kind1 = K_NONE;
    else if (p1_mark.pad && !p1_mark.second_valid)
      kind1 = K_FILL;
    else
      kind1 = K_NEW;
    if (p1_s2 == 5'd16)
      kind2 = K_NONE;
    else if (p1_mark.pad)
      kind2 = K_FILL;
    else
      kind2 = K_NEW;
    seg1_c = outcome(kind1, p1_x1, p1_mark.second_valid, p1_mark.second_pos, p1_mark.second_abort);
    seg2_c = outcome(kind2, p1_x2, 1'b0, 4'd0, 1'b0);
  end

  logic         p2_valid;
  logic [127:0] p2_word;
  logic [14:0]  p2_index;
  logic [15:0]  p2_marks;
  logic [1:0]   p2_mark_count;
  logic [15:0]  p2_escape, p2_in1, p2_in2;
  logic [15:0]  p2_at1, p2_after1, p2_at2, p2_after2;
  segment_t     p2_seg0, p2_seg1, p2_seg2;
  logic         p2_half;
  logic [2:0]   p2_fcs16;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p2_valid   <= 1'b0;
      mode       <= M_START;
      mode_fcs16 <= 1'b0;
      rem        <= '0;
      rem_end    <= '0;
      marks_seen <= '0;
    end else begin
      p2_valid <= p1_valid;
      if (p1_valid) begin
        marks_seen <= marks_seen + 16'(p1_mark.first_valid) + 16'(p1_mark.first_valid && p1_mark.second_valid);
        if (p1_mark.first_valid) begin
          mode <= p1_marked_mode;
          mode_fcs16 <= p1_fcs16_tail;
          rem     <= p1_marked_last - 15'd15;
          rem_end <= next_end(p1_marked_last);
        end else begin
          case (mode)
            M_START: begin
              mode <= mode_t'(p1_x0 <= 5'd15 ? M_SKIP : M_FRAME);
              mode_fcs16 <= fcs16_bit(octet(p1_word, 0));
              rem     <= p1_start_last - 15'd15;
              rem_end <= next_end(p1_start_last);
            end
            M_FRAME: begin
              mode <= mode_t'(rem <= 15'd16 ? M_SKIP : M_FRAME);
              rem     <= rem - 15'd16;
              rem_end <= rem[14:6] != '0 || rem[5:0] >= 6'd33 ? 5'd16 : {1'b0, 4'(rem[3:0] - 4'd1)};
            end
            M_HALF: begin
              mode <= mode_t'(p1_xh <= 5'd15 ? M_SKIP : M_FRAME);
              rem     <= p1_half_last - 15'd15;
              rem_end <= next_end(p1_half_last);
            end
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    p2_word  <= p1_word;
    p2_index <= p1_index;
    p2_marks <= marks_seen;
    p2_mark_count <= 2'(p1_mark.first_valid) + 2'(p1_mark.first_valid && p1_mark.second_valid);
    p2_escape <= p1_escape;
    p2_in1   <= p1_in1;
    p2_at1    <= p1_at1;
    p2_after1 <= p1_after1;
    p2_at2    <= p1_at2;
    p2_after2 <= p1_after2;
    p2_in2   <= p1_in2;
    p2_seg0  <= seg0_c;
    p2_seg1  <= seg1_c;
    p2_seg2  <= seg2_c;
    p2_half  <= mode == M_HALF;
    p2_fcs16 <= {p1_fcs16_2, p1_fcs16_1, mode == M_START ? fcs16_bit(octet(p1_word, 0)) : mode_fcs16};
  end

  // parse, third stage: octet flags, the header in place and the CRC slots
  function automatic logic [1:0] slot_step(input logic [1:0] slot_in, input logic step);
    if (!step)
      return slot_in;
    return slot_in == 2'd2 ? 2'd0 : slot_in + 2'd1;
  endfunction

  logic         p3_valid;
  logic [127:0] p3_data;
  logic [15:0]  p3_octet_valid, p3_start, p3_last, p3_fcs16, p3_abort, p3_escape;
  logic [15:0]  p3_in1, p3_in2;
  logic [31:0]  p3_slot;
  logic [14:0]  p3_index;
  logic [15:0]  p3_marks;
  logic [1:0]   p3_mark_count;
  segment_t     p3_seg0, p3_seg1, p3_seg2;
  logic [1:0]   p3_slot_end;
  logic [1:0]   slot_count;
  logic [1:0]   seg_slot [3];

  // every stored frame is sent, at least up to an abort, so slots follow the parse order
  always_comb begin
    seg_slot[0] = slot_step(slot_count, p2_seg0.kind == K_NEW);
    seg_slot[1] = slot_step(seg_slot[0], p2_seg1.kind == K_NEW);
    seg_slot[2] = slot_step(seg_slot[1], p2_seg2.kind == K_NEW);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p3_valid   <= 1'b0;
      slot_count <= 2'd2;
    end else begin
      p3_valid <= p2_valid;
      if (p2_valid)
        slot_count <= seg_slot[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      logic [2:0] own, frame, upto, start, second, ends, abort;
      logic [1:0] slot;
      logic       valid, header;
      // each segment's flags for this octet, then the segment that owns it picks them
      own    = {p2_in2[k], p2_in1[k], !p2_in1[k] && !p2_in2[k]};
      frame  = {p2_seg2.kind == K_NEW || p2_seg2.kind == K_CONT, p2_seg1.kind == K_NEW || p2_seg1.kind == K_CONT,
                p2_seg0.kind == K_NEW || p2_seg0.kind == K_CONT};
      upto   = {!p2_seg2.has_end || 4'(k) <= p2_seg2.end_pos, !p2_seg1.has_end || 4'(k) <= p2_seg1.end_pos,
                !p2_seg0.has_end || 4'(k) <= p2_seg0.end_pos};
      start  = {p2_seg2.kind == K_NEW && p2_at2[k], p2_seg1.kind == K_NEW && p2_at1[k],
                p2_seg0.kind == K_NEW && k == 0};
      second = {p2_seg2.kind == K_NEW && p2_after2[k], p2_seg1.kind == K_NEW && p2_after1[k],
                (p2_seg0.kind == K_NEW && k == 1) || (p2_seg0.kind == K_CONT && p2_half && k == 0)};
      ends   = {p2_seg2.has_end && 4'(k) == p2_seg2.end_pos, p2_seg1.has_end && 4'(k) == p2_seg1.end_pos,
                p2_seg0.has_end && 4'(k) == p2_seg0.end_pos};
      abort  = ends & {p2_seg2.end_abort, p2_seg1.end_abort, p2_seg0.end_abort};
      slot   = p2_in2[k] ? seg_slot[2] : (p2_in1[k] ? seg_slot[1] : seg_slot[0]);
      valid  = |(own & frame & upto);
      header = |(own & (start | second));
      p3_data[8*k +: 8]  <= |(own & start) ? 8'hFF : |(own & second) ? 8'h03 : octet(p2_word, k);
      p3_octet_valid[k]  <= valid;
      p3_start[k]        <= |(own & start);
      p3_last[k]         <= |(own & ends);
      p3_fcs16[k]        <= |(own & ends & ~abort & p2_fcs16);
      p3_abort[k]        <= |(own & abort);
      // the header octets 0xFF and 0x03 never need an escape
      p3_escape[k]       <= valid && !header && p2_escape[k];
      p3_in1[k]          <= p2_in1[k];
      p3_in2[k]          <= p2_in2[k];
      p3_slot[2*k +: 2]  <= slot;
    end
    p3_index    <= p2_index;
    p3_marks    <= p2_marks;
    p3_mark_count <= p2_mark_count;
    p3_seg0     <= p2_seg0;
    p3_seg1     <= p2_seg1;
    p3_seg2     <= p2_seg2;
    p3_slot_end <= seg_slot[2];
  end

  // octets reserved in half a word: each valid octet, and each escape once more
  function automatic logic [4:0] reserve_half(input logic [7:0] in_seg, input logic [7:0] valid,
                                              input logic [7:0] escape);
    logic [2:0] sum2 [4];
    logic [3:0] sum4 [2];
    for (int i = 0; i < 4; i++)
      sum2[i] = 3'(in_seg[2*i] && valid[2*i]) + 3'(in_seg[2*i] && escape[2*i])
              + 3'(in_seg[2*i+1] && valid[2*i+1]) + 3'(in_seg[2*i+1] && escape[2*i+1]);
    for (int i = 0; i < 2; i++)
      sum4[i] = 4'(sum2[2*i]) + 4'(sum2[2*i+1]);
    return 5'(sum4[0]) + 5'(sum4[1]);
  endfunction

  // parse, reservation stage
  logic         p35_valid;
  logic [127:0] p35_data;
  logic [15:0]  p35_octet_valid, p35_start, p35_last, p35_fcs16, p35_abort, p35_in1, p35_in2;
  logic [31:0]  p35_slot;
  logic [14:0]  p35_target;
  logic [15:0]  p35_marks;
  logic [1:0]   p35_mark_count;
  segment_t     p35_seg0, p35_seg1, p35_seg2;
  logic [1:0]   p35_slot_end;
  logic [1:0][4:0] p35_low [3];
  logic [2:0]   p35_closed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p35_valid <= 1'b0;
    else
      p35_valid <= p3_valid;
  end

  always_ff @(posedge clk) begin
    p35_data        <= p3_data;
    p35_octet_valid <= p3_octet_valid;
    p35_start       <= p3_start;
    p35_last        <= p3_last;
    p35_fcs16       <= p3_fcs16;
    p35_abort       <= p3_abort;
    p35_in1         <= p3_in1;
    p35_in2         <= p3_in2;
    p35_slot        <= p3_slot;
    p35_target      <= advance(p3_index, lead);
    p35_marks       <= p3_marks;
    p35_mark_count  <= p3_mark_count;
    p35_seg0        <= p3_seg0;
    p35_seg1        <= p3_seg1;
    p35_seg2        <= p3_seg2;
    p35_slot_end    <= p3_slot_end;
    for (int h = 0; h < 2; h++) begin
      p35_low[0][h] <= reserve_half(~(p3_in1[8*h +: 8] | p3_in2[8*h +: 8]), p3_octet_valid[8*h +: 8],
                                    p3_escape[8*h +: 8]);
      p35_low[1][h] <= reserve_half(p3_in1[8*h +: 8], p3_octet_valid[8*h +: 8], p3_escape[8*h +: 8]);
      p35_low[2][h] <= reserve_half(p3_in2[8*h +: 8], p3_octet_valid[8*h +: 8], p3_escape[8*h +: 8]);
    end
    for (int j = 0; j < 3; j++)
      p35_closed[j] <= closed_back[j] != p3_marks && fetch_quiet;
  end

  // parse, reservation total stage
  logic         p38_valid;
  logic [127:0] p38_data;
  logic [15:0]  p38_octet_valid, p38_start, p38_last, p38_fcs16, p38_abort, p38_in1, p38_in2;
  logic [31:0]  p38_slot;
  logic [14:0]  p38_target;
  logic [15:0]  p38_marks;
  logic [1:0]   p38_mark_count;
  segment_t     p38_seg0, p38_seg1, p38_seg2;
  logic [1:0]   p38_slot_end;
  logic [2:0]   p38_closed;
  logic [5:0]   p38_reserve [3];
  logic         p38_split1, p38_split2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p38_valid <= 1'b0;
    else
      p38_valid <= p35_valid;
  end

  always_ff @(posedge clk) begin
    p38_data        <= p35_data;
    p38_octet_valid <= p35_octet_valid;
    p38_start       <= p35_start;
    p38_last        <= p35_last;
    p38_fcs16       <= p35_fcs16;
    p38_abort       <= p35_abort;
    p38_in1         <= p35_in1;
    p38_in2         <= p35_in2;
    p38_slot        <= p35_slot;
    p38_target      <= p35_target;
    p38_marks       <= p35_marks;
    p38_mark_count  <= p35_mark_count;
    p38_seg0        <= p35_seg0;
    p38_seg1        <= p35_seg1;
    p38_seg2        <= p35_seg2;
    p38_slot_end    <= p35_slot_end;
    p38_closed      <= p35_closed;
    // split before an open start, and before the third end of a word
    p38_split1      <= p35_seg1.kind == K_NEW && !p35_closed[1];
    p38_split2      <= (p35_seg2.kind == K_NEW && !p35_closed[2])
                       || (!(p35_seg1.kind == K_NEW && !p35_closed[1])
                           && p35_seg0.has_end && p35_seg1.has_end && p35_seg2.has_end);
    p38_reserve[0]  <= 6'(p35_low[0][0]) + 6'(p35_low[0][1]) + (p35_seg0.has_end ? 6'(END_RESERVE) : 6'd0);
    p38_reserve[1]  <= 6'(p35_low[1][0]) + 6'(p35_low[1][1]) + (p35_seg1.has_end ? 6'(END_RESERVE) : 6'd0);
    p38_reserve[2]  <= 6'(p35_low[2][0]) + 6'(p35_low[2][1]) + (p35_seg2.has_end ? 6'(END_RESERVE) : 6'd0);
  end

  // parse, fourth stage: issue units
  // a unit boundary goes only before a frame start not yet closed, so a backlog word is one unit
  typedef struct packed {
    logic [5:0] r;
    logic       start;
    logic       check;
    logic [1:0] frame_offset;
    logic       empty;
    logic       open_after;
    logic [1:0] good_ends;
    logic [1:0] abort_ends;
    logic [1:0] length_errors;
  } unit_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  octet_valid;
    logic [15:0]  start;
    logic [15:0]  last;
    logic [15:0]  fcs16;
    logic [15:0]  abort;
    logic [31:0]  slot;
    logic [31:0]  unit_of;
    logic [15:0]  seg0;
    unit_t        unit0;
    unit_t        unit1;
    unit_t        unit2;
    logic [1:0]   last_unit;
    logic         cont_first;
    logic         cont_end;
    logic [5:0]   r_after_cont;
    logic         cont_empty;
    logic [5:0]   r_last;
    logic [6:0]   pair_first, pair_second, pair_cont, pair_in;
    logic         cont_good;
    logic         cont_abort;
    logic         cont_length_error;
    logic [1:0]   slot_open;
    logic [15:0]  frame_no;
    logic [14:0]  lead_target;
  } entry_t;


  function automatic logic seg_open_after(input segment_t sg);
    return (sg.kind == K_NEW || sg.kind == K_CONT) && !sg.has_end;
  endfunction

  logic        p4_valid;
  entry_t      p4_entry;
  logic [15:0] p4_marks_after;
  logic [5:0]  r_seg [3];
  logic [2:0]  open_through, seg_new, seg_closed, seg_end, seg_abort, seg_length;
  logic        split1, split2;
  logic [1:0]  seg_unit [3];
  logic [31:0] unit_of;
  logic [5:0]  last_before;
  entry_t      entry_c;
  logic [6:0]  r01, r12, r012, in0, in01, in012;
  logic [2:0]  zero;

  // sums of three and four small values with carry-save levels ahead of a single carry chain
  function automatic logic [6:0] add3(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic [6:0] sum, carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return sum + {carry[5:0], 1'b0};
  endfunction

  function automatic logic [6:0] add4(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c,
                                      input logic [6:0] d);
    logic [6:0] sum, carry;
    sum   = a ^ b ^ c;
    carry = {((a[5:0] & b[5:0]) | (a[5:0] & c[5:0]) | (b[5:0] & c[5:0])), 1'b0};
    return add3(sum, carry, d);
  endfunction

  function automatic unit_t add_segment(input unit_t u_in, input int j, input logic first_of_unit);
    unit_t u;
    u = u_in;
    u.start         = u.start || seg_new[j];
    u.good_ends     = u.good_ends + 2'(seg_end[j] && !seg_abort[j]);
    u.abort_ends    = u.abort_ends + 2'(seg_abort[j]);
    u.length_errors = u.length_errors + 2'(seg_length[j]);
    u.open_after    = open_through[j];
    if (first_of_unit) begin
      u.check        = seg_new[j] && !seg_closed[j];
      u.frame_offset = 2'(j);
    end
    return u;
  endfunction

  always_comb begin
    r_seg[0] = p38_reserve[0];
    r_seg[1] = p38_reserve[1];
    r_seg[2] = p38_reserve[2];

    // a frame is open after segment j, and an empty segment keeps the state before it
    open_through[0] = seg_open_after(p38_seg0);
    open_through[1] = p38_seg1.kind == K_NONE ? open_through[0] : seg_open_after(p38_seg1);
    open_through[2] = p38_seg2.kind == K_NONE ? open_through[1] : seg_open_after(p38_seg2);

    seg_new    = {p38_seg2.kind == K_NEW, p38_seg1.kind == K_NEW, p38_seg0.kind == K_NEW};
    seg_end    = {p38_seg2.has_end, p38_seg1.has_end, p38_seg0.has_end};
    seg_abort  = {p38_seg2.has_end && p38_seg2.end_abort, p38_seg1.has_end && p38_seg1.end_abort,
                  p38_seg0.has_end && p38_seg0.end_abort};
    seg_length = {p38_seg2.len_error, p38_seg1.len_error, p38_seg0.len_error};
    seg_closed = p38_closed;

    split1 = p38_split1;
    split2 = p38_split2;

    entry_c.data        = p38_data;
    entry_c.octet_valid = p38_octet_valid;
    entry_c.start       = p38_start;
    entry_c.last        = p38_last;
    entry_c.fcs16       = p38_fcs16;
    entry_c.abort       = p38_abort;
    entry_c.slot        = p38_slot;
    entry_c.seg0        = ~(p38_in1 | p38_in2);
    entry_c.slot_open   = p38_slot_end;
    entry_c.frame_no    = p38_marks;
    entry_c.lead_target = p38_target;

    // segment j belongs to unit seg_unit[j]
    seg_unit[0] = 2'd0;
    seg_unit[1] = 2'(split1);
    seg_unit[2] = 2'(split1) + 2'(split2);
    entry_c.last_unit = seg_unit[2];
    for (int k = 0; k < 16; k++)
      unit_of[2*k +: 2] = p38_in2[k] ? seg_unit[2] : (p38_in1[k] ? seg_unit[1] : 2'd0);
    entry_c.unit_of = unit_of;
    entry_c.unit0 = '0;
    entry_c.unit1 = '0;
    entry_c.unit2 = '0;
    for (int j = 0; j < 3; j++) begin
      logic first_of_unit;
      first_of_unit = j == 0 || seg_unit[j] != seg_unit[j == 0 ? 0 : j - 1];
      case (seg_unit[j])
        2'd0:    entry_c.unit0 = add_segment(entry_c.unit0, j, first_of_unit);
        2'd1:    entry_c.unit1 = add_segment(entry_c.unit1, j, first_of_unit);
        default: entry_c.unit2 = add_segment(entry_c.unit2, j, first_of_unit);
      endcase
    end

    // reservations of the units, every sum formed beside the others and picked by the splits
    r01   = 7'(r_seg[0]) + 7'(r_seg[1]);
    r12   = 7'(r_seg[1]) + 7'(r_seg[2]);
    r012  = add3(7'(r_seg[0]), 7'(r_seg[1]), 7'(r_seg[2]));
    in0   = 7'(last_before) + 7'(r_seg[0]);
    in01  = add3(7'(last_before), 7'(r_seg[0]), 7'(r_seg[1]));
    in012 = add4(7'(last_before), 7'(r_seg[0]), 7'(r_seg[1]), 7'(r_seg[2]));
    zero  = {r_seg[2] == '0, r_seg[1] == '0, r_seg[0] == '0};
    case ({split1, split2})
      2'b00: begin
        entry_c.unit0.r = 6'(r012);     entry_c.unit1.r = '0;           entry_c.unit2.r = '0;
        entry_c.unit0.empty = &zero;    entry_c.unit1.empty = 1'b1;     entry_c.unit2.empty = 1'b1;
        entry_c.r_after_cont = 6'(r12); entry_c.r_last = 6'(r012);
        entry_c.cont_empty = &zero[2:1];
        entry_c.pair_first = r012;      entry_c.pair_second = '0;       entry_c.pair_cont = r12;
        entry_c.pair_in = in012;
      end
      2'b01: begin
        entry_c.unit0.r = 6'(r01);      entry_c.unit1.r = r_seg[2];     entry_c.unit2.r = '0;
        entry_c.unit0.empty = &zero[1:0]; entry_c.unit1.empty = zero[2]; entry_c.unit2.empty = 1'b1;
        entry_c.r_after_cont = r_seg[1]; entry_c.r_last = r_seg[2];
        entry_c.cont_empty = zero[1];
        entry_c.pair_first = r012;      entry_c.pair_second = 7'(r_seg[2]); entry_c.pair_cont = r12;
        entry_c.pair_in = in01;
      end
      2'b10: begin
        entry_c.unit0.r = r_seg[0];     entry_c.unit1.r = 6'(r12);      entry_c.unit2.r = '0;
        entry_c.unit0.empty = zero[0];  entry_c.unit1.empty = &zero[2:1]; entry_c.unit2.empty = 1'b1;
        entry_c.r_after_cont = '0;      entry_c.r_last = 6'(r12);
        entry_c.cont_empty = 1'b1;
        entry_c.pair_first = r012;      entry_c.pair_second = r12;      entry_c.pair_cont = r12;
        entry_c.pair_in = in0;
      end
      default: begin
        entry_c.unit0.r = r_seg[0];     entry_c.unit1.r = r_seg[1];     entry_c.unit2.r = r_seg[2];
        entry_c.unit0.empty = zero[0];  entry_c.unit1.empty = zero[1];  entry_c.unit2.empty = zero[2];
        entry_c.r_after_cont = '0;      entry_c.r_last = r_seg[2];
        entry_c.cont_empty = 1'b1;
        entry_c.pair_first = r01;       entry_c.pair_second = r12;      entry_c.pair_cont = 7'(r_seg[1]);
        entry_c.pair_in = in0;
      end
    endcase

    // a tx reset discards the rest of the frame that continues into this word
    entry_c.cont_first        = p38_seg0.kind == K_CONT;
    entry_c.cont_end          = p38_seg0.has_end;
    entry_c.cont_good         = seg_end[0] && !seg_abort[0];
    entry_c.cont_abort        = seg_abort[0];
    entry_c.cont_length_error = seg_length[0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p4_valid <= 1'b0;
    else
      p4_valid <= p38_valid;
  end

  always_ff @(posedge clk) begin
    p4_entry       <= entry_c;
    p4_marks_after <= p38_marks + 16'(p38_mark_count);
  end

  // the last unit of each word, for the pair with the first unit of the word after it
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      last_before <= '0;
    else if (p38_valid)
      last_before <= entry_c.r_last;
  end

  // prefetch queue: distributed RAM behind two slot registers used in turn
  // a slot loads only while empty, so its enable never waits on the issue decision
  entry_t      queue [RAM_SIZE];
  logic [5:0]  queue_wp, queue_rp;
  entry_t      slot_a, slot_b, head;
  logic        valid_a, valid_b, head_sel, head_valid;
  logic        head_sel_ctl, head_sel_other;
  entry_t      head_ctl;
  logic        load_a, load_b, queue_ready;
  logic [15:0] queued_marks;
  logic        queue_full;

  always_ff @(posedge clk) begin
    if (p4_valid)
      queue[queue_wp[4:0]] <= p4_entry;
  end

  // a copy of each entry's first unit, read a cycle early at the entry to be loaded
  typedef struct packed {
    logic [5:0] r;
    logic [5:0] r_after_cont;
    logic       cont_empty;
    logic [5:0] r_second;
    logic [6:0] pair_in;
    logic [6:0] pair_first;
    logic [6:0] pair_cont;
    logic       check;
    logic       start;
    logic       empty;
    logic       cont_first;
    logic       single;
    logic [15:0]      frame_no;
    logic [2:0][1:0]  offset;
    logic [14:0]      lead_target;
  } first_t;

  first_t     queue_first [RAM_SIZE];
  first_t     first_ahead;
  logic       first_ahead_valid;

  always_ff @(posedge clk) begin
    if (p4_valid)
      queue_first[queue_wp[4:0]] <= {p4_entry.unit0.r, p4_entry.r_after_cont, p4_entry.cont_empty,
                                     p4_entry.unit1.r,
                                     p4_entry.pair_in, p4_entry.pair_first, p4_entry.pair_cont,
                                     p4_entry.unit0.check, p4_entry.unit0.start, p4_entry.unit0.empty,
                                     p4_entry.cont_first, p4_entry.last_unit == 2'd0, p4_entry.frame_no,
                                     offsets(p4_entry), p4_entry.lead_target};
    first_ahead <= queue_first[5'(queue_rp + 6'(load_a || load_b))];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      first_ahead_valid <= 1'b0;
    else
      first_ahead_valid <= queue_rp + 6'(load_a || load_b) != queue_wp;
  end

  always_comb begin
    head        = head_sel ? slot_b : slot_a;
    head_ctl    = head_sel_ctl ? slot_b : slot_a;
    head_valid  = head_sel ? valid_b : valid_a;
    // the head slot fills first, so the other slot never holds an older entry
    if (head_sel) begin
      load_b = queue_ready && !valid_b;
      load_a = queue_ready && valid_b && !valid_a;
    end else begin
      load_a = queue_ready && !valid_a;
      load_b = queue_ready && valid_a && !valid_b;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_wp <= '0;
      queue_rp <= '0;
      valid_a     <= 1'b0;
      valid_b     <= 1'b0;
      head_sel    <= 1'b0;
      queue_ready <= 1'b0;
      queued_marks <= '0;
      queued_back  <= '0;
      queue_full   <= 1'b0;
    end else begin
      if (p4_valid) begin
        queue_wp     <= queue_wp + 6'd1;
        queued_marks <= p4_marks_after;
        for (int j = 0; j < 3; j++)
          queued_back[j] <= p4_marks_after - 16'(j);
      end
      queue_full <= queue_wp - queue_rp == 6'(RAM_DEPTH) && valid_a && valid_b;
      if (load_a || load_b)
        queue_rp <= queue_rp + 6'd1;
      // at most one entry enters and one leaves per cycle
      queue_ready <= queue_wp + 6'(p4_valid) != queue_rp + 6'(load_a || load_b);
      if (load_a)
        valid_a <= 1'b1;
      else if (pop && !head_sel)
        valid_a <= 1'b0;
      if (load_b)
        valid_b <= 1'b1;
      else if (pop && head_sel)
        valid_b <= 1'b0;
      if (pop)
        head_sel <= !head_sel;
    end
  end

  // copies of head_sel for the issue decision, which would otherwise wait on its fanout
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_sel_ctl   <= 1'b0;
      head_sel_other <= 1'b0;
    end else if (pop) begin
      head_sel_ctl   <= !head_sel_ctl;
      head_sel_other <= !head_sel_other;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a)
      slot_a <= queue[queue_rp[4:0]];
    if (load_b)
      slot_b <= queue[queue_rp[4:0]];
  end

  // start rule, a cycle late per slot
  logic [2:0] ok_a, ok_b, start_ok;
  logic       fresh_a, fresh_b, head_fresh;
  logic       cut_force;

  // a closed frame starts once its end mark is in the queue, or once the queue is full when it is
  // longer, so that its words go back to back; the lead is reached once the write pointer is at or
  // past the entry's target
  function automatic logic [2:0] start_flags(input logic [15:0] frame_no, input logic [2:0][1:0] offset,
                                             input logic [14:0] lead_target, input logic [2:0][15:0] closed,
                                             input logic [2:0][15:0] queued, input logic full,
                                             input logic [14:0] written);
    logic        reached, beyond;
    logic [2:0]  flags, closed_ok, queued_other, closed_other;
    // each count is compared for every offset, and the offset of a unit then picks a result
    for (int j = 0; j < 3; j++) begin
      queued_other[j] = queued[j] != frame_no;
      closed_other[j] = closed[j] != frame_no;
    end
    if (written[14] == lead_target[14])
      reached = written[13:0] >= lead_target[13:0];
    else
      reached = written[13:0] < lead_target[13:0];
    beyond = reached && written != lead_target;
    for (int u = 0; u < 3; u++)
      closed_ok[u] = queued_other[offset[u]] || (full && closed_other[offset[u]]);
    // a unit after the first starts inside the word, so its frame needs one word more
    flags[0] = closed_ok[0] || reached;
    flags[1] = closed_ok[1] || beyond;
    flags[2] = closed_ok[2] || beyond;
    return flags;
  endfunction

  function automatic logic [2:0][1:0] offsets(input entry_t e);
    return {e.unit2.frame_offset, e.unit1.frame_offset, e.unit0.frame_offset};
  endfunction

  // The entry being loaded is judged from its look-ahead copy. At one word a cycle a slot reaches
  // the head a cycle after its load, and a frame that starts behind the end in its first unit
  // would otherwise wait a cycle there.
  logic [2:0] ok_load;

  assign ok_load = first_ahead_valid ? start_flags(first_ahead.frame_no, first_ahead.offset,
                                                   first_ahead.lead_target, closed_back, queued_back,
                                                   queue_full, wr_seen) : 3'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ok_a    <= '0;
      ok_b    <= '0;
      fresh_a <= 1'b0;
      fresh_b <= 1'b0;
    end else begin
      // a cut frame waiting at the head starts whatever its rule says
      ok_a    <= load_a ? ok_load : start_flags(slot_a.frame_no, offsets(slot_a), slot_a.lead_target,
                                            closed_back, queued_back, queue_full, wr_seen)
                                | {3{cut_force && !head_sel}};
      ok_b    <= load_b ? ok_load : start_flags(slot_b.frame_no, offsets(slot_b), slot_b.lead_target,
                                            closed_back, queued_back, queue_full, wr_seen)
                                | {3{cut_force && head_sel}};
      fresh_a <= load_a;
      fresh_b <= load_b;
    end
  end

  assign start_ok   = head_sel ? ok_b : ok_a;
  assign head_fresh = head_sel ? fresh_b : fresh_a;

  // line credit: room = 768 - C and the backlog B, returns taken a cycle after they arrive
  logic signed [11:0] room;
  logic [4:0]         backlog;
  logic [6:0]         fifo_seen;
  logic signed [11:0] room_return;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_seen   <= '0;
      room_return <= '0;
    end else begin
      fifo_seen   <= fifo_rd_ptr;
      room_return <= 12'(16 * int'(7'(fifo_rd_ptr - fifo_seen)))
                   + (refund_valid ? 12'(refund) : 12'd0) - (charge_valid ? 12'(charge) : 12'd0);
    end
  end

  // tx reset sequence, one-hot so that each state the issue decision reads is one flip-flop
  typedef enum logic [5:0] {
    S_RUN   = 6'b000001,
    S_HALT  = 6'b000010,
    S_ABORT = 6'b000100,
    S_DRAIN = 6'b001000,
    S_CLEAR = 6'b010000,
    S_READY = 6'b100000
  } tx_state_t;
  tx_state_t  tx_state;
  logic [2:0] settle;
  logic       pipe_empty_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pipe_empty_seen <= 1'b0;
    else     pipe_empty_seen <= pipe_empty;
  end

  // issue decision
  // whether the next unit may go is worked out a cycle ahead for each way a cycle can end, so
  // the decision itself reads registers only

  // unit at the cursor
  typedef struct packed {
    logic start;
    logic empty;
    logic first_cont;
    logic cont_only;
    logic cont_empty;
    logic last;
  } cursor_t;

  function automatic cursor_t cursor_first(input logic start, input logic empty, input logic cont_first,
                                           input logic single, input logic cont_empty,
                                           input logic known);
    cursor_t c;
    c.start      = start;
    c.empty      = empty;
    c.first_cont = cont_first;
    c.cont_only  = known && cont_first && single && !start;
    c.cont_empty = cont_empty;
    c.last       = single;
    return c;
  endfunction

  unit_t      unit, unit_step, other_first;
  cursor_t    cur, cur_hold, cur_step, cur_pop, cur_load;
  logic [1:0] pos, slot_open;
  logic       in_frame, discard, run, go_now;
  logic       discard_now, discard_only, take, send, abort_word, halt;
  logic [1:0] good_c, abort_c, length_c;

  // a + b + c + 1 with one carry-save level ahead of a single carry chain
  function automatic logic signed [11:0] sum3(input logic signed [11:0] a, input logic signed [11:0] b,
                                              input logic [11:0] c);
    logic [11:0] sum, carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return sum + {carry[10:0], 1'b1};
  endfunction

  // B = max(B + r - 32, 0), where B + r never exceeds 49
  function automatic logic [4:0] backlog_next(input logic [4:0] backlog_in, input logic [5:0] r);
    logic [5:0] sum;
    sum = 6'(backlog_in) + r;
    return sum[5] ? sum[4:0] : 5'd0;
  endfunction

  // room >= value for a value under 128, without a full-width comparison
  function automatic logic covers(input logic signed [11:0] room_in, input logic [6:0] value);
    logic [7:0] difference;
    // the borrow of a subtraction maps onto a carry chain, a comparison would not
    difference = {1'b0, room_in[6:0]} - {1'b0, value};
    return !room_in[11] && (room_in[10:7] != '0 || !difference[7]);
  endfunction

  logic signed [11:0] room_base, room_after, room_cont;
  logic [4:0]         backlog_after, backlog_cont;
  logic [5:0]         r_now, r_cont_now, r_pop, r_cont_pop, r_next_now, r_next_pop;
  logic [6:0]         pair_now, pair_cont_now, pair_pop, pair_cont_pop;
  logic signed [11:0] room_held, room_sent;
  logic [4:0]         backlog_held, backlog_sent;
  logic [5:0]         r_hold, r_step;
  logic               rule_hold, rule_step;
  logic               rule_pop_a, rule_pop_b, rule_pop_ahead;
  logic               pop_sent_a, pop_sent_b, pop_sent_ahead, pop_held_a, pop_held_b, pop_held_ahead;
  logic [6:0]         pair_limit, pair_step;
  logic signed [11:0] room_less_abort;
  logic               clear, other_loading;
  logic               go_hold, go_step_sent, go_step_held, go_pop_sent, go_pop_held;

  always_comb begin
    case (pos)
      2'd0:    begin unit = head_ctl.unit0; unit_step = head_ctl.unit1; end
      2'd1:    begin unit = head_ctl.unit1; unit_step = head_ctl.unit2; end
      default: begin unit = head_ctl.unit2; unit_step = head_ctl.unit2; end
    endcase
    other_first   = head_sel_other ? slot_a.unit0 : slot_b.unit0;
    other_loading = head_sel_other ? load_a : load_b;
    run         = tx_state[0];
    clear       = tx_state[4] || tx_state[5];

    // a tx reset discards what is left of the open frame in the first unit
    discard_now  = discard && cur.first_cont;
    discard_only = discard && cur.cont_only;

    // B never exceeds 17, so the abort word always fits the backlog limit
    abort_word = tx_state[2];
    halt       = tx_state[1];
    take = head_valid && !abort_word && !halt && (discard_only || (go_now && (!cur.start || run)));
    send = take && !discard_only && !(discard_now ? cur.cont_empty : cur.empty);
    pop  = take && cur.last;

    // cursor after a step, a move to the next word, or a load into an empty head
    cur_step.start      = unit_step.start;
    cur_step.empty      = unit_step.empty;
    cur_step.first_cont = 1'b0;
    cur_step.cont_only  = 1'b0;
    cur_step.cont_empty = 1'b1;
    cur_step.last       = pos + 2'd1 == head_ctl.last_unit;
    cur_hold.start      = unit.start;
    cur_hold.empty      = unit.empty;
    cur_hold.first_cont = pos == 2'd0 && head_ctl.cont_first;
    cur_hold.cont_only  = pos == 2'd0 && head_ctl.cont_first && head_ctl.last_unit == 2'd0
                          && !head_ctl.unit0.start;
    cur_hold.cont_empty = head_ctl.cont_empty;
    cur_hold.last       = pos == head_ctl.last_unit;
    // An entry written in the cycle of its look-ahead read is not in first_ahead yet, so the
    // cursor of its first cycle in the head describes an older entry. go_now is low then, and the
    // discard must not take the unit on that cursor either.
    cur_load = cursor_first(first_ahead.start, first_ahead.empty, first_ahead.cont_first,
                            first_ahead.single, first_ahead.cont_empty, first_ahead_valid);
    if (other_loading)
      cur_pop = cur_load;
    else if (head_sel_other)
      cur_pop = cursor_first(slot_a.unit0.start, slot_a.unit0.empty, slot_a.cont_first,
                             slot_a.last_unit == 2'd0, slot_a.cont_empty, 1'b1);
    else
      cur_pop = cursor_first(slot_b.unit0.start, slot_b.unit0.empty, slot_b.cont_first,
                             slot_b.last_unit == 2'd0, slot_b.cont_empty, 1'b1);

    good_c   = unit.good_ends - 2'(discard_now && head_ctl.cont_good);
    abort_c  = unit.abort_ends - 2'(discard_now && head_ctl.cont_abort);
    length_c = unit.length_errors - 2'(discard_now && head_ctl.cont_length_error);

    // credit after an issue or none
    room_base     = room + room_return;
    room_after    = sum3(room, room_return, ~12'(r_now));
    room_cont     = sum3(room, room_return, ~12'(r_cont_now));
    backlog_after = backlog_next(backlog, r_now);
    backlog_cont  = backlog_next(backlog, r_cont_now);
    if (clear) begin
      room_held    = 12'(CREDIT_WINDOW);
      backlog_held = '0;
    end else if (abort_word) begin
      room_held    = room_base - 12'(END_RESERVE);
      backlog_held = backlog_next(backlog, 6'(END_RESERVE));
    end else begin
      room_held    = room_base;
      backlog_held = '0;
    end
    room_sent    = discard_now ? room_cont : room_after;
    backlog_sent = discard_now ? backlog_cont : backlog_after;

    // next unit, where an entry that reached the queue a cycle ago waits one more cycle
    if (head_valid) begin
      r_hold     = r_now;
      rule_hold  = !unit.check || start_ok[pos];
    end else begin
      r_hold     = first_ahead.r;
      rule_hold  = first_ahead_valid && !first_ahead.check;
    end
    r_step     = r_next_now;
    rule_step  = !unit_step.check || start_ok[pos == 2'd0 ? 1 : 2];
    r_pop     = other_loading ? first_ahead.r : other_first.r;
    if (other_loading) begin
      pair_pop      = first_ahead.pair_first;
      pair_cont_pop = first_ahead.pair_cont;
      r_next_pop    = first_ahead.r_second;
    end else if (head_sel_other) begin
      pair_pop      = slot_a.pair_first;
      pair_cont_pop = slot_a.pair_cont;
      r_next_pop    = slot_a.unit1.r;
    end else begin
      pair_pop      = slot_b.pair_first;
      pair_cont_pop = slot_b.pair_cont;
      r_next_pop    = slot_b.unit1.r;
    end
    if (other_loading)
      r_cont_pop = first_ahead.r_after_cont;
    else
      r_cont_pop = head_sel_other ? slot_a.r_after_cont : slot_b.r_after_cont;

    // B never exceeds 17, so after a cycle without an issue any unit fits the backlog limit, and
    // after an issue of r the next unit fits when B and both units come to at most 81. A unit in
    // the discard is checked at its full size.
    room_less_abort = room - 12'(END_RESERVE);
    pair_step = discard_now ? pair_cont_now : pair_now;

    go_hold      = rule_hold && (clear || covers(abort_word ? room_less_abort : room, 7'(r_hold)));
    go_step_sent = rule_step && covers(room, pair_step) && pair_step <= pair_limit;
    go_step_held = rule_step && (clear || covers(room, 7'(r_step)));

    // the next word's first unit is judged in both slots and in the queue before one is picked
    rule_pop_a     = !slot_a.unit0.check || ok_a[0];
    rule_pop_b     = !slot_b.unit0.check || ok_b[0];
    rule_pop_ahead = first_ahead_valid && !first_ahead.check;
    pop_sent_a     = rule_pop_a && covers(room, slot_a.pair_in) && slot_a.pair_in <= pair_limit;
    pop_sent_b     = rule_pop_b && covers(room, slot_b.pair_in) && slot_b.pair_in <= pair_limit;
    pop_sent_ahead = rule_pop_ahead && covers(room, first_ahead.pair_in)
                     && first_ahead.pair_in <= pair_limit;
    pop_held_a     = rule_pop_a && (clear || covers(room, 7'(slot_a.unit0.r)));
    pop_held_b     = rule_pop_b && (clear || covers(room, 7'(slot_b.unit0.r)));
    pop_held_ahead = rule_pop_ahead && (clear || covers(room, 7'(first_ahead.r)));
    if (other_loading) begin
      go_pop_sent = pop_sent_ahead;
      go_pop_held = pop_held_ahead;
    end else if (head_sel_other) begin
      go_pop_sent = pop_sent_a;
      go_pop_held = pop_held_a;
    end else begin
      go_pop_sent = pop_sent_b;
      go_pop_held = pop_held_b;
    end
  end

  // state behind the issue follows a cycle later
  logic       taken, taken_open, taken_counts;
  logic [1:0] taken_good, taken_abort, taken_length, taken_slot_open;
  logic       frame_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      taken           <= 1'b0;
      popped          <= 1'b0;
      taken_open      <= 1'b0;
      taken_counts    <= 1'b0;
      taken_good      <= '0;
      taken_abort     <= '0;
      taken_length    <= '0;
      taken_slot_open <= 2'd2;
    end else begin
      taken           <= take;
      popped          <= pop;
      taken_open      <= unit.open_after;
      taken_counts    <= take && !discard_only;
      taken_good      <= good_c;
      taken_abort     <= abort_c;
      taken_length    <= length_c;
      taken_slot_open <= head_ctl.slot_open;
    end
  end

  // a frame is open behind the last unit taken
  assign frame_open = taken && taken_counts ? taken_open : in_frame;

  // frames ended at the issue point, which number the frames as the writer does; cut_ahead is
  // the cut number less the ends counted up to the unit taken a cycle ago, which taken_good and
  // taken_abort then bring up to date
  logic [15:0] ended, cut_ahead;
  logic [2:0]  ends_step;
  logic        cut_valid, cut_here, cut_passed, cutting, cut_abort;

  assign ends_step = (taken && taken_counts ? 3'(taken_good) + 3'(taken_abort) : 3'd0) + 3'(abort_word);

  // cut_here is read only in run and halt, where no abort word is issued; cut_ahead is compared
  // with each count of ends beside the others, and the ends of the unit taken pick one
  logic [2:0] cut_near;
  logic [1:0] ends_taken;

  always_comb begin
    for (int j = 0; j < 3; j++)
      cut_near[j] = cut_ahead == 16'(j);
    ends_taken = taken && taken_counts ? taken_good + taken_abort : 2'd0;
    cut_here   = cut_valid && !cut && (ends_taken == 2'd3 ? 1'b0 : cut_near[ends_taken]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pos               <= '0;
      slot_open         <= 2'd2;
      in_frame          <= 1'b0;
      discard           <= 1'b0;
      rd_ptr            <= '0;
      room              <= 12'(CREDIT_WINDOW);
      backlog           <= '0;
      pair_limit        <= 7'(BACKLOG_LIMIT + 32);
      go_now            <= 1'b0;
      cur               <= '0;
      r_now             <= '0;
      r_cont_now        <= '0;
      r_next_now        <= '0;
      pair_now          <= '0;
      pair_cont_now     <= '0;
      tx_state          <= S_READY;
      settle            <= '0;
      pipe_clear        <= 1'b0;
      tx_ready_for_fifo <= 1'b1;
      out_valid         <= 1'b0;
      ev_frame_sent     <= '0;
      ev_abort_sent     <= '0;
      ev_length_error   <= '0;
      ev_discard        <= 1'b0;
      sched_starved     <= 1'b0;
      line_near         <= 1'b1;
      ended             <= '0;
      cut_valid         <= 1'b0;
      cut_ahead         <= '0;
      cut_passed        <= 1'b0;
      cutting           <= 1'b0;
      cut_abort         <= 1'b0;
      cut_force         <= 1'b0;
    end else begin
      out_valid  <= send || abort_word;
      ev_discard <= 1'b0;
      pipe_clear <= 1'b0;

      if (take)
        pos <= pop ? 2'd0 : pos + 2'd1;

      // credit counters follow every issue, refund, charge and FIFO read
      room       <= send ? room_sent : room_held;
      backlog    <= send ? backlog_sent : backlog_held;
      pair_limit <= 7'(BACKLOG_LIMIT + 32) - 7'(send ? backlog_sent : backlog_held);
      // cursor
      if (pop) begin
        go_now        <= send ? go_pop_sent : go_pop_held;
        cur           <= cur_pop;
        r_now         <= r_pop;
        r_cont_now    <= r_cont_pop;
        r_next_now    <= r_next_pop;
        pair_now      <= pair_pop;
        pair_cont_now <= pair_cont_pop;
      end else if (take) begin
        go_now     <= send ? go_step_sent : go_step_held;
        cur        <= cur_step;
        r_now      <= r_step;
        r_next_now <= head_ctl.unit2.r;
        pair_now   <= head_ctl.pair_second;
      end else if (head_valid) begin
        go_now     <= go_hold;
        cur        <= cur_hold;
        r_now      <= unit.r;
        r_cont_now <= head_ctl.r_after_cont;
        r_next_now <= unit_step.r;
        pair_now   <= pos == 2'd0 ? head_ctl.pair_first : head_ctl.pair_second;
        pair_cont_now <= head_ctl.pair_cont;
      end else begin
        go_now        <= go_hold;
        cur           <= cur_load;
        r_now         <= first_ahead.r;
        r_cont_now    <= first_ahead.r_after_cont;
        r_next_now    <= first_ahead.r_second;
        pair_now      <= first_ahead.pair_first;
        pair_cont_now <= first_ahead.pair_cont;
      end

      if (send || abort_word)
        settle <= '0;
      else if (settle != 3'(SETTLE))
        settle <= settle + 3'd1;

      // state behind the issue
      in_frame        <= frame_open;
      ev_frame_sent   <= taken && taken_counts ? taken_good : 2'd0;
      ev_abort_sent   <= taken && taken_counts ? taken_abort : 2'(abort_word);
      ev_length_error <= taken && taken_counts ? taken_length : 2'd0;
      // the discard ends with the unit that ends the frame, before the next unit is judged
      if (take && discard_now && head_ctl.cont_end)
        discard <= 1'b0;
      if (popped) begin
        slot_open <= taken_slot_open;
        rd_ptr    <= next_ptr(rd_ptr);
      end

      // cut from the writer, compared from the next cycle on
      ended <= ended + 16'(ends_step);
      if (cut) begin
        cut_valid <= 1'b1;
        cut_ahead <= cut_frame - ended - 16'(ends_step);
      end else begin
        cut_ahead <= cut_ahead - 16'(ends_step);
      end
      cut_passed <= cut_valid && !cut && cut_ahead[15];
      if (!cut_valid)
        cut_force <= 1'b0;

      // A tx stop first halts the issue for a cycle so that the open frame is known. The fifo
      // resumes only from S_READY, so a stop that comes and goes is still seen, and a state that is
      // not one-hot starts the sequence again.
      if (tx_state == '0 || (tx_state & (tx_state - 6'd1)) != '0) begin
        tx_ready_for_fifo <= 1'b0;
        if (tx_stopped) tx_state <= S_HALT;
        else            tx_state <= S_RUN;
      end else begin
        case (1'b1)
          tx_state[0]: begin
            if (tx_stopped) begin
              tx_state <= S_HALT;
            end else if (cut_force ? take : cut_here) begin
              // a forced start halts behind its first unit, so that the abort follows it
              tx_state  <= S_HALT;
              cutting   <= 1'b1;
              cut_force <= 1'b0;
            end
            if (cut_passed && !cut)
              cut_valid <= 1'b0;
          end
          tx_state[1]: begin
            // a cut halts for a cycle, after which cut_here and frame_open take in every unit
            // issued before the halt
            if (cutting && !tx_stopped) begin
              if (!cut_here) begin
                cutting  <= 1'b0;
                tx_state <= S_RUN;
              end else if (!frame_open) begin
                cutting   <= 1'b0;
                cut_force <= 1'b1;
                tx_state  <= S_RUN;
              end else if (covers(room, 7'(CUT_ROOM))) begin
                cutting    <= 1'b0;
                cut_abort  <= 1'b1;
                cut_valid  <= 1'b0;
                tx_state   <= S_ABORT;
                discard    <= 1'b1;
                ev_discard <= 1'b1;
              end
            end else begin
              cutting <= 1'b0;
              if (frame_open) begin
                tx_state   <= S_ABORT;
                discard    <= 1'b1;
                ev_discard <= 1'b1;
              end else begin
                tx_state <= S_DRAIN;
              end
            end
          end
          tx_state[2]: begin
            in_frame  <= 1'b0;
            cut_abort <= 1'b0;
            if (cut_abort && !tx_stopped)
              tx_state <= S_RUN;
            else
              tx_state <= S_DRAIN;
          end
          tx_state[3]: begin
            if (settle == 3'(SETTLE) && pipe_empty_seen) begin
              pipe_clear <= 1'b1;
              tx_state   <= S_CLEAR;
            end
          end
          tx_state[4]: begin
            tx_ready_for_fifo <= 1'b1;
            tx_state          <= S_READY;
          end
          default: begin
            if (!tx_stopped) begin
              tx_ready_for_fifo <= 1'b0;
              tx_state          <= S_RUN;
            end
          end
        endcase
      end

      sched_starved <= fetch_ptr == wr_seen
                       || (head_valid && !head_fresh && unit.check && !start_ok[pos]);
      // The packer may fill a frame's last word with flags only while fewer than FILL_CREDIT
      // octets are on their way to the line ahead of it. With more, as in a backlog, the next frame
      // shares the word and its closing flag.
      line_near <= !run || room > $signed(12'(CREDIT_WINDOW - FILL_CREDIT));
    end
  end

  // core word
  logic [127:0] head_data;
  logic [15:0]  head_octet_valid, head_start, head_last, head_fcs16, head_abort, head_seg0;
  logic [31:0]  head_slot, head_unit_of;
  core_word_t   word_c;

  assign head_data        = head.data;
  assign head_octet_valid = head.octet_valid;
  assign head_start       = head.start;
  assign head_last        = head.last;
  assign head_fcs16       = head.fcs16;
  assign head_abort       = head.abort;
  assign head_seg0        = head.seg0;
  assign head_slot        = head.slot;
  assign head_unit_of     = head.unit_of;

  for (genvar k = 0; k < 16; k++) begin : octet_out
    logic v;

    always_comb begin
      v = send && head_octet_valid[k] && head_unit_of[2*k +: 2] == pos
          && !(discard_now && head_seg0[k]);
      word_c[k].data  = head_data[8*k +: 8];
      word_c[k].valid = v;
      word_c[k].start = v && head_start[k];
      word_c[k].last  = v && head_last[k];
      word_c[k].fcs16 = v && head_fcs16[k];
      word_c[k].abort = v && head_abort[k];
      word_c[k].slot  = head_slot[2*k +: 2];
      // An abort word ends the open frame with no octet of its own. Start and last together mark
      // it, because no frame is shorter than 8 octets.
      if (abort_word) begin
        word_c[k]       = '0;
        word_c[k].valid = k == 0;
        word_c[k].start = k == 0;
        word_c[k].last  = k == 0;
        word_c[k].abort = k == 0;
        word_c[k].slot  = slot_open;
      end
    end
  end

  always_ff @(posedge clk) out_word <= word_c;

`ifndef SYNTHESIS
  // A drain takes about 20 cycles, 12 of them in the pipeline. One that lasts far longer is a
  // packer holding a partial word it never flushes, which would stall the core for good.
  localparam int DRAIN_LIMIT = 64;

  int drain_cycles;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      drain_cycles <= 0;
    else if (!tx_state[3])
      drain_cycles <= 0;
    else begin
      drain_cycles <= drain_cycles + 1;
      assert (drain_cycles < DRAIN_LIMIT)
        else $fatal(1, "tx reset drain still waiting after %0d cycles", drain_cycles);
    end
  end
`endif

endmodule
