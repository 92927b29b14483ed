module pos_rx_fcs16
  import pos_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_write,
  input  logic [130:0]        in_data,
  output logic                in_ready,
  output logic                in_full,

  output logic                out_write,
  output logic [130:0]        out_data,
  input  logic                out_ready,
  input  logic [DEPTH_LOG2:0] out_ptr,
  input  logic [DEPTH_LOG2:0] out_rd_ptr
);

  // reflected crc-ccitt, one octet at a time from bit 0
  localparam logic [15:0] POLY = 16'h8408;

  function automatic logic [15:0] push_octets(input logic [15:0] state, input logic [63:0] data,
                                              input int octets);
    logic [15:0] x;
    x = state;
    for (int k = 0; k < octets; k++)
      for (int b = 0; b < 8; b++)
        x = {1'b0, x[15:1]} ^ ((x[0] ^ data[8*k + b]) ? POLY : 16'h0);
    return x;
  endfunction

  // POLY[15] is set, so the bit shifted out is the top bit of the result
  function automatic logic [15:0] pop_zeros(input logic [15:0] state, input int octets);
    logic [15:0] x;
    logic        out;
    x = state;
    for (int i = 0; i < 8 * octets; i++) begin
      out = x[15];
      x   = x ^ (out ? POLY : 16'h0);
      x   = {x[14:0], out};
    end
    return x;
  endfunction

  // row i of a state map, bit j the weight of state bit j
  function automatic logic [16*16-1:0] state_rows(input int octets, input logic inverse);
    logic [16*16-1:0] rows;
    logic [15:0]      column;
    rows = '0;
    for (int j = 0; j < 16; j++) begin
      column = inverse ? pop_zeros(16'h1 << j, octets) : push_octets(16'h1 << j, 64'h0, octets);
      for (int i = 0; i < 16; i++)
        rows[16*i + j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [16*64-1:0] data_rows();
    logic [16*64-1:0] rows;
    logic [15:0]      column;
    rows = '0;
    for (int j = 0; j < 64; j++) begin
      column = push_octets(16'h0, 64'h1 << j, 8);
      for (int i = 0; i < 16; i++)
        rows[64*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [16*16-1:0] HALF_ROWS  = state_rows(8, 1'b0);
  localparam logic [16*16-1:0] SHORT_ROWS = state_rows(7, 1'b0);
  localparam logic [16*16-1:0] BACK1_ROWS = state_rows(1, 1'b1);
  localparam logic [16*16-1:0] BACK2_ROWS = state_rows(2, 1'b1);
  localparam logic [16*16-1:0] BACK4_ROWS = state_rows(4, 1'b1);
  localparam logic [16*64-1:0] DATA_ROWS  = data_rows();

  // The SOF half keeps only the protocol octets, so the address, control and two zero octets
  // ahead of them are a constant start.
  localparam logic [15:0] SOF_START = push_octets(16'hFFFF, 64'h03FF, 4);
  localparam logic [7:0]  SOF_KEEP  = 8'b1100_0000;

  // fifo room: the decoder sees full while fewer entries are free than the unit may still write
  localparam int RESERVE = 4;

  logic [DEPTH_LOG2:0] used;
  logic                take;
  logic [2:0]          in_type;

  assign used     = out_ptr - out_rd_ptr;
  assign in_ready = out_ready;
  assign in_type  = in_data[130:128];
  assign take     = in_write && in_ready && !in_full;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_full <= 1'b1;
    else     in_full <= used >= (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - RESERVE);
  end

  // entry delay line; a fifo that is not ready has lost its contents, and so do the stages
  logic         valid1, valid2;
  logic [130:0] entry1, entry2;
  logic         eof2;
  logic [15:0]  fcs;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      eof2   <= 1'b0;
    end else begin
      valid1 <= take;
      valid2 <= valid1 && out_ready;
      eof2   <= valid1 && entry1[130:128] == LINK_EOF;
    end
  end

  always_ff @(posedge clk) begin
    entry1 <= in_data;
    entry2 <= entry1;
  end

  assign out_write = valid2;
  // the FCS-16 and its complement in place of the EOF signature
  assign out_data  = {entry2[130:32], eof2 ? {~fcs, fcs} : entry2[31:0]};

  // frame state, taken from the SOF's length
  logic        open, last_word, last_low;
  logic [9:0]  words_left;
  logic [7:0]  low_keep, high_keep;
  logic [2:0]  tail;
  logic [15:0] length;

  assign length = be16(in_data[127:0], 4);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open       <= 1'b0;
      last_word  <= 1'b0;
      last_low   <= 1'b0;
      words_left <= '0;
      low_keep   <= '1;
      high_keep  <= '1;
      tail       <= '0;
    end else if (take) begin
      case (in_type)
        LINK_SOF: begin
          open       <= 1'b1;
          words_left <= 10'((length + 16'd15) >> 4);
          last_word  <= length <= 16'd16;
          last_low   <= length[3:0] != 4'd0 && length[3:0] <= 4'd8;
          tail       <= 3'd0 - length[2:0];
          for (int k = 0; k < 8; k++) begin
            low_keep[k]  <= length[3:0] == 4'd0 || length[3:0] > 4'(k);
            high_keep[k] <= length[3:0] == 4'd0 || length[3:0] > 4'(k + 8);
          end
        end
        LINK_DATA: begin
          words_left <= words_left - 10'd1;
          last_word  <= words_left == 10'd2;
        end
        LINK_CHECK: ;
        default: open <= 1'b0;
      endcase
    end
  end

  // Half selection. The decoder's word gives the first half in the cycle of its write and the
  // delay line the second half in the next; writes of words are at least two cycles apart. Each
  // octet has its own select flops, which keeps the fan-out off the data tree.
  logic       second, last1;
  logic [7:0] take_low, take_high;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      second    <= 1'b0;
      last1     <= 1'b0;
      take_low  <= SOF_KEEP;
      take_high <= '0;
    end else begin
      second <= take && in_type == LINK_DATA;
      last1  <= take && in_type == LINK_DATA && last_word;
      if (take && in_type == LINK_DATA) begin
        take_low  <= '0;
        take_high <= (last_word && !last_low) ? high_keep : 8'hFF;
      end else begin
        take_low  <= !open ? SOF_KEEP : (last_word && last_low) ? low_keep : 8'hFF;
        take_high <= '0;
      end
    end
  end

  logic [63:0] half;

  always_comb begin
    for (int k = 0; k < 8; k++)
      half[8*k +: 8] = (take_low[k] ? in_data[8*k +: 8] : 8'h00)
                     | (take_high[k] ? entry1[64 + 8*k +: 8] : 8'h00);
  end

  // data term of the half, with what the state loop does with it
  logic [15:0] term;
  logic        term_sof, term_add, term_back;

  for (genvar i = 0; i < 16; i++) begin : data_bit
    localparam logic [63:0] DATA_ROW = DATA_ROWS[64*i +: 64];
    always_ff @(posedge clk) term[i] <= ^(half & DATA_ROW);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      term_sof  <= 1'b0;
      term_add  <= 1'b0;
      term_back <= 1'b0;
    end else begin
      term_sof  <= !second && take && in_type == LINK_SOF;
      term_add  <= second ? !(last1 && last_low) : take && in_type == LINK_DATA;
      term_back <= tail[0] && (second ? last1 && !last_low
                                      : take && in_type == LINK_DATA && last_word && last_low);
    end
  end

  // State loop. The last half of a frame with an odd number of fill octets in it is taken back
  // over one of them here, and the rest of the fill after the loop.
  logic [15:0] state, state_next;

  for (genvar i = 0; i < 16; i++) begin : state_bit
    localparam logic [15:0] HALF_ROW  = HALF_ROWS[16*i +: 16];
    localparam logic [15:0] SHORT_ROW = SHORT_ROWS[16*i +: 16];
    localparam logic [15:0] BACK_ROW  = BACK1_ROWS[16*i +: 16];

    always_comb begin
      if (term_sof)
        state_next[i] = SOF_START[i] ^ term[i];
      else if (term_add && term_back)
        state_next[i] = ^(state & SHORT_ROW) ^ ^(term & BACK_ROW);
      else if (term_add)
        state_next[i] = ^(state & HALF_ROW) ^ term[i];
      else
        state_next[i] = state[i];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '1;
    else     state <= state_next;
  end

  // rest of the fill: 4 and 2 octets back as the tail asks, then the complement as sent
  logic [15:0] back4, result;

  for (genvar i = 0; i < 16; i++) begin : tail_bit
    localparam logic [15:0] ROW4 = BACK4_ROWS[16*i +: 16];
    localparam logic [15:0] ROW2 = BACK2_ROWS[16*i +: 16];
    assign back4[i] = tail[2] ? ^(state & ROW4) : state[i];
    always_ff @(posedge clk) result[i] <= tail[1] ? ^(back4 & ROW2) : back4[i];
  end

  assign fcs = ~result;

endmodule
