module pos_writer
  import pos_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         lf_valid,
  input  logic [2:0]   lf_type,
  input  logic [127:0] lf_word,
  output logic         lf_pop,

  input  logic         trained,
  input  logic         hold,
  output logic         loss_read,
  input  logic [13:0]  stop_words,
  input  logic [13:0]  release_words,
  input  logic         stop_force,
  input  logic         fcs16,

  output logic         buf_we,
  output logic [13:0]  buf_waddr,
  output logic [143:0] buf_wdata,

  output logic [14:0]  wr_ptr,
  output logic [15:0]  closed_count,
  output logic         cut,
  output logic [15:0]  cut_frame,
  input  logic [14:0]  rd_ptr,
  input  logic         sched_starved,

  output logic         stop,
  output logic [13:0]  fill,

  output logic         ev_frame_stored,
  output logic         ev_seq_error,
  output logic         ev_crc_error,
  output logic         ev_abort_closed,
  output logic         ev_overflow_drop,
  output logic         dropping
);

  // the scheduler's starved flag reflects a write 6 cycles late
  localparam int QUIET_CYCLES = 6;

  function automatic logic [14:0] next_ptr(input logic [14:0] ptr);
    if (ptr[13:0] == 14'(BUF_WORDS - 1))
      return {~ptr[14], 14'd0};
    return {ptr[14], ptr[13:0] + 14'd1};
  endfunction

  function automatic mark_t add_end(input mark_t mark, input logic [3:0] pos, input logic abort);
    mark_t m;
    m = mark;
    if (!m.first_valid) begin
      m.first_valid = 1'b1;
      m.first_pos   = pos;
      m.first_abort = abort;
    end else begin
      m.second_valid = 1'b1;
      m.second_pos   = pos;
      m.second_abort = abort;
    end
    return m;
  endfunction

  // link CRC as explicit XOR rows, so synthesis builds balanced trees
  function automatic logic [31:0] crc_state_row(input logic [4:0] i);
    logic [31:0] row;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = link_crc_word(32'(1) << j, 128'h0);
      row[j] = column[i];
    end
    return row;
  endfunction

  function automatic logic [127:0] crc_data_row(input logic [4:0] i);
    logic [127:0] row;
    logic [31:0]  column;
    for (int j = 0; j < 128; j++) begin
      column = link_crc_word(32'h0, 128'(1) << j);
      row[j] = column[i];
    end
    return row;
  endfunction

  localparam logic [31:0] CRC_SOF_START = link_crc_word(32'hFFFFFFFF, 128'h0);

  // link FIFO entry, taken every cycle, and LOSS while reading is stopped and the link is down
  logic         in_valid;
  logic [2:0]   in_type;
  logic [127:0] in_word;
  logic         force_loss;

  assign lf_pop = lf_valid;

  // Reading stops two cycles after a LOSS word is read, and the entry read in between is taken
  // as a LOSS too, so that no word behind a LOSS reaches the checks.
  assign force_loss = (hold && !trained) || loss_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_valid  <= 1'b0;
      in_type   <= LINK_LOSS;
      loss_read <= 1'b0;
    end else begin
      in_valid  <= lf_valid || force_loss;
      in_type   <= force_loss ? LINK_LOSS : lf_type;
      loss_read <= lf_valid && lf_type == LINK_LOSS;
    end
  end

  always_ff @(posedge clk) in_word <= lf_word;

  // decode: data part of the link CRC, complement check
  logic         dec_valid;
  logic [2:0]   dec_type;
  logic [127:0] dec_word;
  logic [31:0]  dec_crc_data;
  logic [31:0]  crc_shifted;
  logic         dec_complement_ok, dec_fcs16_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_type  <= LINK_LOSS;
    end else begin
      dec_valid <= in_valid;
      dec_type  <= in_type;
    end
  end

  always_ff @(posedge clk) begin
    dec_word          <= in_word;
    dec_complement_ok <= be32(in_word, 12) == ~be32(in_word, 8);
    dec_fcs16_ok      <= in_word[31:16] == ~in_word[15:0];
  end

  // link checks: running CRC, sequence, CHECK count, length
  logic [31:0]  link_crc;
  logic [15:0]  expect_seq, frame_seq;
  logic         seq_any;
  logic [13:0]  frame_len, remaining;
  logic [4:0]   check_count;

  logic         crc_match;
  logic [4:0]   data_octets;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  sof_len;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] data_masked;

  for (genvar i = 0; i < 32; i++) begin : crc_row
    localparam logic [127:0] DATA_ROW  = crc_data_row(5'(i));
    localparam logic [31:0]  STATE_ROW = crc_state_row(5'(i));

    always_ff @(posedge clk) dec_crc_data[i] <= ^(in_word & DATA_ROW);
    assign crc_shifted[i] = ^(link_crc & STATE_ROW);
  end

  always_comb begin
    sof_len     = be16(dec_word, 4);
    crc_match   = link_crc == be32(dec_word, 8) && dec_complement_ok;
    data_octets = remaining >= 14'd16 ? 5'd16 : remaining[4:0];
    for (int k = 0; k < 16; k++)
      data_masked[8*k +: 8] = (5'(k) < data_octets) ? dec_word[8*k +: 8] : 8'h00;
  end

  // decoded entry for store control
  logic         e_sof_ok, e_sof_bad, e_data, e_check_bad, e_eof_good, e_eof_bad, e_end_link, e_loss;
  logic [4:0]   e_octets;
  logic [127:0] e_word;
  logic         e_fcs16;
  logic [13:0]  e_stored_len;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_sof_ok    <= 1'b0;
      e_sof_bad   <= 1'b0;
      e_data      <= 1'b0;
      e_check_bad <= 1'b0;
      e_eof_good  <= 1'b0;
      e_eof_bad   <= 1'b0;
      e_end_link  <= 1'b0;
      e_loss      <= 1'b0;
      e_octets    <= '0;
      e_fcs16     <= 1'b0;
      e_stored_len <= '0;
      link_crc    <= '1;
      expect_seq  <= '0;
      frame_seq   <= '0;
      seq_any     <= 1'b1;
      frame_len   <= '0;
      remaining   <= '0;
      check_count <= '0;
    end else begin
      e_sof_ok    <= 1'b0;
      e_sof_bad   <= 1'b0;
      e_data      <= 1'b0;
      e_check_bad <= 1'b0;
      e_eof_good  <= 1'b0;
      e_eof_bad   <= 1'b0;
      e_end_link  <= 1'b0;
      e_loss      <= 1'b0;
      e_octets    <= data_octets;
      if (dec_valid) begin
        case (dec_type)
          LINK_SOF: begin
            e_sof_ok    <= seq_any || be16(dec_word, 8) == expect_seq;
            e_sof_bad   <= !(seq_any || be16(dec_word, 8) == expect_seq);
            expect_seq  <= be16(dec_word, 8) + 16'd1;
            frame_seq   <= be16(dec_word, 8);
            seq_any     <= 1'b0;
            // bits 15 and 14 are zero on a legal SOF
            frame_len   <= sof_len[13:0];
            remaining   <= sof_len[13:0];
            check_count <= '0;
            link_crc    <= CRC_SOF_START ^ dec_crc_data;
            // the FCS mode of the frame, and its length as stored with the FCS-16 octets
            e_fcs16      <= fcs16;
            e_stored_len <= sof_len[13:0] + (fcs16 ? 14'd2 : 14'd0);
          end
          LINK_DATA: begin
            e_data    <= data_octets != '0;
            remaining <= remaining - 14'(data_octets);
            link_crc  <= crc_shifted ^ dec_crc_data;
          end
          LINK_CHECK: begin
            e_check_bad <= !(crc_match && be16(dec_word, 6) == 16'(check_count + 5'd1)
                             && be16(dec_word, 4) == frame_seq);
            check_count <= check_count + 5'd1;
          end
          LINK_EOF: begin
            // an FCS-16 frame also needs the complement of its FCS-16 in octets 2 and 3
            e_eof_good <= crc_match && be16(dec_word, 6) == {2'b00, frame_len}
                          && be16(dec_word, 4) == frame_seq && remaining == '0
                          && (dec_fcs16_ok || !e_fcs16);
            e_eof_bad  <= !(crc_match && be16(dec_word, 6) == {2'b00, frame_len}
                            && be16(dec_word, 4) == frame_seq && remaining == '0
                            && (dec_fcs16_ok || !e_fcs16));
            e_end_link <= 1'b1;
          end
          default: begin
            seq_any    <= 1'b1;
            e_end_link <= 1'b1;
            e_loss     <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) e_word <= dec_type == LINK_DATA ? data_masked : dec_word;

  // store control
  typedef enum logic [1:0] {IDLE, OPEN, DROP} frame_state_t;
  typedef enum logic [1:0] {END_NONE, END_HELD, END_CUR, END_NEXT} end_where_t;
  typedef enum logic [1:0] {WR_NONE, WR_HELD, WR_CUR, WR_FLUSH} write_sel_t;

  frame_state_t frame_state;
  logic         has_data;
  logic         held;
  logic [3:0]   part_fill;
  logic         drop_mode;
  logic [14:0]  wcount;
  logic [13:0]  used;
  logic [14:0]  rd_seen;
  logic [3:0]   quiet;
  logic [13:0]  frame_ahead, st_frame_ahead, end_ahead;
  logic         st_part_out, st_end_in_part;
  logic         read;
  logic         end_pending;
  logic         reader_near;
  logic         stop_level;
  logic [15:0]  frame_ends, fault_frame;
  logic         fault_end;

  logic         open, near_full, closing, overflow_abort, overflow_sof;
  logic         act_zeros, act_prefix, act_data, act_end, act_fcs;
  logic         frame_fcs16;
  frame_state_t state_next;
  logic [3:0]   total_fill;
  logic [3:0]   fill_plus4, fill_plus8;
  logic [5:0]   fill_plus_data;
  logic         over_word, full_word, data_over_word, data_full_word;
  logic [13:0]  used_up, used_down;
  logic [2:0]   used_ge;
  logic         write_c, hold_c, flush_c;
  write_sel_t   wsel_c;
  end_where_t   end_where_c;
  logic [3:0]   end_pos_c;
  logic [3:0]   fill_next;
  logic         held_next;
  logic [127:0] prefix_word, src_c;

  // data path stage registers
  logic         st_write, st_hold, st_abort;
  write_sel_t   st_wsel;
  end_where_t   st_end_where;
  logic [3:0]   st_end_pos;
  logic [3:0]   st_fill;
  logic [127:0] st_src;
  logic [13:0]  st_addr;

  assign fill_plus4     = part_fill + 4'd4;
  assign fill_plus8     = part_fill + 4'd8;
  assign fill_plus_data = 6'(part_fill) + 6'(e_octets);
  assign data_over_word = fill_plus_data > 6'd16;
  assign data_full_word = fill_plus_data == 6'd16;
  assign read           = rd_ptr != rd_seen;
  assign used_up        = used + 14'd1;
  assign used_down      = used - 14'd1;
  assign used_ge[0]     = used >= 14'(BUF_WORDS - 2);
  assign used_ge[1]     = used >= 14'(BUF_WORDS - 1);
  assign used_ge[2]     = used >= 14'(BUF_WORDS);

  always_comb begin
    open = frame_state == OPEN;

    // a frame still open is closed with an abort by anything but DATA, CHECK or a good EOF, and
    // at the last free word new octets are refused and the frame is aborted instead
    closing        = open && (e_sof_ok || e_sof_bad || e_check_bad || e_eof_bad
                              || (e_end_link && !e_eof_good));
    overflow_abort = open && e_data && near_full;
    overflow_sof   = e_sof_ok && (drop_mode || near_full);
    act_prefix     = e_sof_ok && !drop_mode && !near_full;
    act_data       = open && e_data && !near_full;
    act_zeros      = (closing || overflow_abort) && !has_data;
    act_end        = closing || overflow_abort || (open && e_eof_good);
    act_fcs        = open && e_eof_good && frame_fcs16;

    if (act_prefix)
      state_next = OPEN;
    else if (e_sof_bad || overflow_sof || overflow_abort || (open && e_check_bad))
      state_next = DROP;
    else if (e_end_link)
      state_next = IDLE;
    else
      state_next = frame_state;

    // the comparisons with a full word are made for every amount before the amount is known
    if (act_prefix && act_zeros) begin
      total_fill = fill_plus8;
      over_word  = part_fill > 4'd8;
      full_word  = part_fill == 4'd8;
    end else if (act_prefix || act_zeros) begin
      total_fill = fill_plus4;
      over_word  = part_fill > 4'd12;
      full_word  = part_fill == 4'd12;
    end else if (act_data) begin
      total_fill = fill_plus_data[3:0];
      over_word  = data_over_word;
      full_word  = data_full_word;
    end else if (act_fcs) begin
      total_fill = part_fill + 4'd2;
      over_word  = part_fill == 4'd15;
      full_word  = part_fill == 4'd14;
    end else begin
      total_fill = part_fill;
      over_word  = 1'b0;
      full_word  = 1'b0;
    end

    // word completion, where a held word is full and waits for the next octet or its end
    write_c     = 1'b0;
    hold_c      = 1'b0;
    wsel_c      = WR_NONE;
    end_where_c = END_NONE;
    end_pos_c   = 4'(part_fill - 4'd1);
    fill_next   = total_fill;
    held_next   = held;
    if (held) begin
      if (act_prefix || act_zeros || act_data || act_end) begin
        write_c   = 1'b1;
        wsel_c    = WR_HELD;
        hold_c    = act_data && e_octets[4];
        held_next = act_data && e_octets[4];
      end
      if (act_end && act_zeros) begin
        end_where_c = END_CUR;
        end_pos_c   = 4'd3;
      end else if (act_fcs) begin
        end_where_c = END_CUR;
        end_pos_c   = 4'd1;
      end else if (act_end) begin
        end_where_c = END_HELD;
        end_pos_c   = 4'd15;
      end
    end else begin
      if (act_end && act_zeros) begin
        if (part_fill >= 4'd13)
          end_where_c = END_NEXT;
        else
          end_where_c = END_CUR;
        end_pos_c = part_fill + 4'd3;
      end else if (act_fcs) begin
        if (part_fill == 4'd15)
          end_where_c = END_NEXT;
        else
          end_where_c = END_CUR;
        end_pos_c = part_fill + 4'd1;
      end else if (act_end) begin
        end_where_c = END_CUR;
      end
      if (over_word || (act_zeros && !act_prefix && part_fill == 4'd12)
          || (act_fcs && part_fill == 4'd14)) begin
        write_c = 1'b1;
        wsel_c  = WR_CUR;
      end else if (full_word) begin
        hold_c    = 1'b1;
        held_next = 1'b1;
      end
    end

    // pad the partial word when the scheduler waits on it or is about to read its frame; the
    // distance of a frame that ended in the step before is not yet in reader_near
    flush_c = !open && !e_sof_ok && part_fill != '0
              && (sched_starved || (reader_near && st_end_where == END_NONE))
              && quiet == 4'(QUIET_CYCLES) && !(used[13] && used[12]);
    if (flush_c) begin
      write_c   = 1'b1;
      wsel_c    = WR_FLUSH;
      fill_next = '0;
    end

    prefix_word = '0;
    prefix_word[7:0]   = {1'b0, e_fcs16, e_stored_len[13:8]};
    prefix_word[15:8]  = e_stored_len[7:0];
    prefix_word[23:16] = e_word[55:48];
    prefix_word[31:24] = e_word[63:56];
    if (act_data)
      src_c = e_word;
    else if (act_prefix && act_zeros)
      src_c = prefix_word << 32;
    else if (act_prefix)
      src_c = prefix_word;
    else if (act_fcs)
      src_c = {112'd0, e_word[15:0]};
    else
      src_c = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_state      <= IDLE;
      frame_fcs16      <= 1'b0;
      has_data         <= 1'b0;
      held             <= 1'b0;
      part_fill        <= '0;
      drop_mode        <= 1'b0;
      wcount           <= '0;
      used             <= '0;
      near_full        <= 1'b0;
      rd_seen          <= '0;
      quiet            <= '0;
      frame_ahead      <= '0;
      st_frame_ahead   <= '0;
      end_ahead        <= '0;
      end_pending      <= 1'b0;
      reader_near      <= 1'b1;
      stop_level       <= 1'b0;
      stop             <= 1'b1;
      st_write         <= 1'b0;
      st_hold          <= 1'b0;
      st_abort         <= 1'b0;
      st_wsel          <= WR_NONE;
      st_end_where     <= END_NONE;
      st_end_pos       <= '0;
      st_fill          <= '0;
      st_addr          <= '0;
      ev_frame_stored  <= 1'b0;
      ev_seq_error     <= 1'b0;
      ev_crc_error     <= 1'b0;
      ev_abort_closed  <= 1'b0;
      ev_overflow_drop <= 1'b0;
      frame_ends       <= '0;
      fault_frame      <= '0;
      fault_end        <= 1'b0;
      cut              <= 1'b0;
      cut_frame        <= '0;
    end else begin
      frame_state <= state_next;
      if (act_prefix) begin
        has_data    <= 1'b0;
        frame_fcs16 <= e_fcs16;
      end else if (act_data) begin
        has_data <= 1'b1;
      end
      held      <= held_next;
      part_fill <= fill_next;
      drop_mode <= (drop_mode && used >= release_words) || overflow_abort || overflow_sof;
      rd_seen   <= rd_ptr;
      if (write_c)
        wcount <= next_ptr(wcount);
      // near_full is used >= 12,287 for the value being written
      case ({write_c, read})
        2'b10: begin
          used      <= used_up;
          near_full <= used_ge[0];
        end
        2'b01: begin
          used      <= used_down;
          near_full <= used_ge[2];
        end
        default: near_full <= used_ge[1];
      endcase
      quiet <= write_c ? 4'd0 : (quiet == 4'(QUIET_CYCLES) ? quiet : quiet + 4'd1);

      // The partial word is also padded once fewer than 32 words are unread ahead of the first
      // frame that ends in it, so that every frame ending there counts as closed when its first
      // word is parsed. The prefetch reads up to 22 words ahead of rd_ptr and parses a word about
      // 13 cycles after its read, and the pad takes 6 cycles to be counted. The ends are followed
      // a cycle late from the stage registers, to keep this off the store control's paths.
      if (act_prefix)
        frame_ahead <= used;
      else if (read && frame_ahead != '0)
        frame_ahead <= frame_ahead - 14'd1;
      st_frame_ahead <= (read && frame_ahead != '0) ? frame_ahead - 14'd1 : frame_ahead;
      if (st_part_out || (st_end_in_part && !end_pending)) begin
        end_pending <= st_end_in_part;
        end_ahead   <= (read && st_frame_ahead != '0) ? st_frame_ahead - 14'd1 : st_frame_ahead;
        reader_near <= read ? (st_frame_ahead <= 14'd32) : (st_frame_ahead < 14'd32);
      end else begin
        if (read && end_ahead != '0)
          end_ahead <= end_ahead - 14'd1;
        reader_near <= read ? (end_ahead <= 14'd32) : (end_ahead < 14'd32);
      end

      if (used > stop_words)
        stop_level <= 1'b1;
      else if (used < release_words)
        stop_level <= 1'b0;
      stop <= stop_level || drop_mode || stop_force;

      st_write     <= write_c;
      st_hold      <= hold_c;
      st_abort     <= !(open && e_eof_good);
      st_wsel      <= wsel_c;
      st_end_where <= end_where_c;
      st_end_pos   <= end_pos_c;
      st_fill      <= part_fill;
      st_addr      <= wcount[13:0];

      ev_frame_stored  <= open && e_eof_good;
      ev_seq_error     <= e_sof_bad;
      ev_crc_error     <= open && (e_check_bad || e_eof_bad);
      ev_abort_closed  <= closing || overflow_abort;
      ev_overflow_drop <= overflow_abort || overflow_sof;

      // frames are numbered by the ends made before them, as the scheduler counts them
      if (act_end)
        frame_ends <= frame_ends + 16'd1;

      // A runt edge can make the core read an earlier lap before the loss is seen, and a stale
      // word then closes the frame on a fault. The first LOSS behind such a close still passes
      // that frame's number, so that it is cut as on a loss.
      if (act_end) begin
        fault_end   <= !(open && e_eof_good) && !e_loss;
        fault_frame <= frame_ends;
      end else if (act_prefix || e_loss) begin
        fault_end <= 1'b0;
      end
      cut       <= e_loss && (open || fault_end);
      cut_frame <= open ? frame_ends : fault_frame;
    end
  end

  always_ff @(posedge clk) st_src <= src_c;

  // whether the partial word left by the step before holds the end of a frame
  assign st_part_out    = st_write && (st_wsel == WR_CUR || st_wsel == WR_FLUSH);
  assign st_end_in_part = st_end_where == END_NEXT || (st_end_where == END_CUR && !st_part_out);

`ifndef SYNTHESIS
  // a pad is only ever decided for a partial word that holds a frame's end
  always_ff @(posedge clk) begin
    if (flush_c && !(end_pending || st_end_in_part))
      $fatal(1, "pos_writer: pad of a partial word with no frame end in it");
  end
`endif

  // The gauge copy is registered, so that the counter stays beside the store control and only
  // the copy is drawn towards the counter bank.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fill <= '0;
    else
      fill <= used;
  end

  // data path: rotate the new octets behind the partial word and merge
  logic [127:0] part_data, held_data;
  mark_t        part_mark, held_mark;
  logic [127:0] rotated, merged, spill;
  mark_t        mark_cur, mark_held, mark_spill, mark_pad;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rotated[8*j +: 8] = st_src[8*((j - int'(st_fill)) & 15) +: 8];
      merged[8*j +: 8]  = (4'(j) < st_fill) ? part_data[8*j +: 8] : rotated[8*j +: 8];
      spill[8*j +: 8]   = (4'(j) < st_fill) ? rotated[8*j +: 8] : 8'h00;
    end
    mark_cur   = part_mark;
    mark_held  = held_mark;
    mark_spill = '0;
    mark_pad   = part_mark;
    mark_pad.pad = 1'b1;
    case (st_end_where)
      END_HELD: mark_held  = add_end(held_mark, st_end_pos, st_abort);
      END_CUR:  mark_cur   = add_end(part_mark, st_end_pos, st_abort);
      END_NEXT: mark_spill = add_end('0, st_end_pos, st_abort);
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buf_we    <= 1'b0;
      part_mark <= '0;
      held_mark <= '0;
    end else begin
      buf_we <= st_write;
      case (st_wsel)
        WR_HELD: begin
          held_mark <= '0;
          part_mark <= st_hold ? mark_t'(0) : mark_cur;
        end
        WR_CUR:   part_mark <= mark_spill;
        WR_FLUSH: part_mark <= '0;
        default: begin
          if (st_hold) begin
            held_mark <= mark_cur;
            part_mark <= '0;
          end else begin
            part_mark <= mark_cur;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    buf_waddr <= st_addr;
    case (st_wsel)
      WR_HELD: begin
        buf_wdata <= {mark_held, held_data};
        if (st_hold)
          held_data <= st_src;
        else
          part_data <= st_src;
      end
      WR_CUR: begin
        buf_wdata <= {mark_cur, merged};
        part_data <= spill;
      end
      WR_FLUSH: buf_wdata <= {mark_pad, part_data};
      default: begin
        if (st_hold)
          held_data <= merged;
        else
          part_data <= merged;
      end
    endcase
  end

  // published pointers follow the write by one cycle so a read never meets its own write
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr       <= '0;
      closed_count <= '0;
    end else if (buf_we) begin
      wr_ptr       <= next_ptr(wr_ptr);
      closed_count <= closed_count + 16'(buf_wdata[132]) + 16'(buf_wdata[138]);
    end
  end

  assign dropping = drop_mode;

endmodule
