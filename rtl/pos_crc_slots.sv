module pos_crc_slots
  import pos_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  core_word_t  in_word,
  output logic        out_valid,
  output core_word_t  out_word,
  output logic [31:0] out_fcs_first,
  output logic [31:0] out_fcs_second
);

  localparam int LATENCY = 5;
  localparam int SLOTS = 3;

  // matrices of the reflected crc, built at elaboration

  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] push_zeros(input logic [31:0] state, input int bits);
    logic [31:0] x;
    x = state;
    for (int i = 0; i < bits; i++)
      x = {1'b0, x[31:1]} ^ (x[0] ? POLY : 32'h0);
    return x;
  endfunction

  // POLY[31] is set, so the bit shifted out is the top bit of the result
  function automatic logic [31:0] pop_zeros(input logic [31:0] state, input int bits);
    logic [31:0] x;
    logic        out;
    x = state;
    for (int i = 0; i < bits; i++) begin
      out = x[31];
      x   = x ^ (out ? POLY : 32'h0);
      x   = {x[30:0], out};
    end
    return x;
  endfunction

  function automatic logic [32*32-1:0] state_rows(input int bits, input logic inverse);
    logic [32*32-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int b = 0; b < 32; b++) begin
      column = inverse ? pop_zeros(32'h1 << b, bits) : push_zeros(32'h1 << b, bits);
      for (int j = 0; j < 32; j++)
        rows[32*j + b] = column[j];
    end
    return rows;
  endfunction

  // octet k of a word is followed by 15 - k octets, so it is pushed 16 - k octets in all
  function automatic logic [32*128-1:0] data_rows();
    logic [32*128-1:0] rows;
    logic [31:0]        column;
    rows = '0;
    for (int k = 0; k < 16; k++)
      for (int b = 0; b < 8; b++) begin
        column = push_zeros(32'h1 << b, 8 * (16 - k));
        for (int j = 0; j < 32; j++)
          rows[128*j + 8*k + b] = column[j];
      end
    return rows;
  endfunction

  // initial value of a frame started at octet s, pushed to the end of the word
  function automatic logic [32*16-1:0] start_rows();
    logic [32*16-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int s = 0; s < 16; s++) begin
      column = push_zeros(32'hFFFFFFFF, 8 * (16 - s));
      for (int j = 0; j < 32; j++)
        rows[16*j + s] = column[j];
    end
    return rows;
  endfunction

  localparam logic [32*32-1:0]   WORD_ROWS  = state_rows(128, 1'b0);
  localparam logic [32*128-1:0]  DATA_ROWS  = data_rows();
  localparam logic [32*16-1:0]   START_ROWS = start_rows();
  localparam logic [4*32*32-1:0] LOW_ROWS   = {state_rows(24, 1'b1), state_rows(16, 1'b1),
                                               state_rows(8, 1'b1), state_rows(0, 1'b1)};
  localparam logic [4*32*32-1:0] HIGH_ROWS  = {state_rows(96, 1'b1), state_rows(64, 1'b1),
                                               state_rows(32, 1'b1), state_rows(0, 1'b1)};

  // octet fields

  logic [127:0] in_data;
  logic [15:0]  in_octet;
  logic [15:0]  in_start;
  logic [15:0]  in_end;
  logic [15:0]  in_abort;
  logic [31:0]  in_slot;
  logic [111:0] in_flags;
  logic [127:0] out_data;
  logic [111:0] out_flags;

  for (genvar k = 0; k < 16; k++) begin : octet
    assign in_data[8*k +: 8]  = in_word[k].data;
    assign in_octet[k]        = in_valid && in_word[k].valid;
    assign in_start[k]        = in_word[k].start;
    assign in_end[k]          = in_word[k].last;
    assign in_abort[k]        = in_word[k].abort;
    assign in_slot[2*k +: 2]  = in_word[k].slot;
    assign in_flags[7*k +: 7] = {in_word[k].valid, in_word[k].start, in_word[k].last,
                                 in_word[k].fcs16, in_word[k].abort, in_word[k].slot};

    assign out_word[k].data = out_data[8*k +: 8];
    assign {out_word[k].valid, out_word[k].start, out_word[k].last,
            out_word[k].fcs16, out_word[k].abort, out_word[k].slot} = out_flags[7*k +: 7];
  end

  // slot contributions and state loops

  logic [SLOTS*32-1:0] state_3;

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic [15:0]  mine;
    logic [127:0] data_1;
    logic         lead_1;
    logic [15:0]  start_1;
    logic [31:0]  add_1;
    logic [31:0]  add_2;
    logic         start_2;
    logic         carry_2;
    logic [31:0]  state;
    logic [31:0]  shifted;

    for (genvar k = 0; k < 16; k++) begin : octet
      assign mine[k] = in_octet[k] && in_slot[2*k +: 2] == 2'(i);

      // the mask maps onto the flip-flop's synchronous reset
      always_ff @(posedge clk)
        data_1[8*k +: 8] <= mine[k] ? in_data[8*k +: 8] : 8'h00;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lead_1  <= 1'b0;
        start_1 <= '0;
      end else begin
        lead_1  <= mine[0];
        start_1 <= mine & in_start;
      end

    for (genvar j = 0; j < 32; j++) begin : row
      localparam logic [127:0] DATA_ROW  = DATA_ROWS[128*j +: 128];
      localparam logic [15:0]  START_ROW = START_ROWS[16*j +: 16];
      localparam logic [31:0]  WORD_ROW  = WORD_ROWS[32*j +: 32];

      assign add_1[j]   = ^(DATA_ROW & data_1) ^ ^(START_ROW & start_1);
      assign shifted[j] = ^(WORD_ROW & state);
    end

    // a frame that continues at octet 0 takes a whole word of shift, one that continues
    // further in (a word split by the scheduler) takes none
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        start_2 <= 1'b0;
        carry_2 <= 1'b0;
      end else begin
        start_2 <= |start_1;
        carry_2 <= lead_1 && !(|start_1);
      end

    always_ff @(posedge clk)
      add_2 <= add_1;

    // state as if the frame were padded with zeros to the end of the word
    always_ff @(posedge clk or posedge rst)
      if (rst)
        state <= '0;
      else
        state <= (carry_2 ? shifted : (start_2 ? 32'h0 : state)) ^ add_2;

    assign state_3[32*i +: 32] = state;
  end

  // ends in octet order

  logic [15:0] end_1;
  logic [15:0] abort_1;
  logic [31:0] slot_1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      end_1   <= '0;
      abort_1 <= '0;
      slot_1  <= '0;
    end else begin
      end_1   <= in_octet & in_end;
      abort_1 <= in_abort;
      slot_1  <= in_slot;
    end

  logic [15:0] first_end_1;
  logic [15:0] later_end_1;
  logic [15:0] second_end_1;
  logic [15:0] first_end_2;
  logic [15:0] second_end_2;
  logic [15:0] abort_2;
  logic [31:0] slot_2;

  for (genvar k = 0; k < 16; k++) begin : order
    localparam logic [15:0] BELOW = 16'((32'h1 << k) - 1);

    assign first_end_1[k]  = end_1[k] && !(|(end_1 & BELOW));
    assign second_end_1[k] = end_1[k] && |(first_end_1 & BELOW) && !(|(later_end_1 & BELOW));
  end

  assign later_end_1 = end_1 & ~first_end_1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_end_2  <= '0;
      second_end_2 <= '0;
      abort_2      <= '0;
      slot_2       <= '0;
    end else begin
      first_end_2  <= first_end_1;
      second_end_2 <= second_end_1;
      abort_2      <= abort_1;
      slot_2       <= slot_1;
    end

  logic [3:0] first_position_2;
  logic [3:0] second_position_2;
  logic [1:0] first_slot_2;
  logic [1:0] second_slot_2;
  logic       first_good_2;

  always_comb begin
    first_position_2  = '0;
    second_position_2 = '0;
    first_slot_2      = '0;
    second_slot_2     = '0;
    first_good_2      = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (first_end_2[k]) begin
        first_position_2 |= 4'(k);
        first_slot_2     |= slot_2[2*k +: 2];
        first_good_2     |= !abort_2[k];
      end
      if (second_end_2[k]) begin
        second_position_2 |= 4'(k);
        second_slot_2     |= slot_2[2*k +: 2];
      end
    end
  end

  // the first output skips an aborted first end, so it carries the first good fcs
  logic [1:0][SLOTS-1:0] select_3;
  logic [1:0][3:0]       back_3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      select_3 <= '0;
      back_3   <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        select_3[0][i] <= (first_good_2 ? first_slot_2 : second_slot_2) == 2'(i);
        select_3[1][i] <= second_slot_2 == 2'(i);
      end
      back_3[0] <= 4'd15 - (first_good_2 ? first_position_2 : second_position_2);
      back_3[1] <= 4'd15 - second_position_2;
    end

  // take back the zero octets after each end, 0 to 3 octets then 0 to 12

  for (genvar e = 0; e < 2; e++) begin : unpad
    logic [31:0] picked_3;
    logic [31:0] low_3;
    logic [31:0] low_4;
    logic [1:0]  high_back_4;
    logic [31:0] high_4;
    logic [31:0] fcs;

    always_comb begin
      picked_3 = '0;
      for (int i = 0; i < SLOTS; i++)
        picked_3 |= select_3[e][i] ? state_3[32*i +: 32] : 32'h0;
    end

    for (genvar j = 0; j < 32; j++) begin : row
      logic [3:0] low_choice;
      logic [3:0] high_choice;

      for (genvar c = 0; c < 4; c++) begin : choice
        localparam logic [31:0] LOW_ROW  = LOW_ROWS[1024*c + 32*j +: 32];
        localparam logic [31:0] HIGH_ROW = HIGH_ROWS[1024*c + 32*j +: 32];

        assign low_choice[c]  = ^(LOW_ROW & picked_3);
        assign high_choice[c] = ^(HIGH_ROW & low_4);
      end

      assign low_3[j]  = low_choice[back_3[e][1:0]];
      assign high_4[j] = high_choice[high_back_4];
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        low_4       <= '0;
        high_back_4 <= '0;
        fcs         <= '0;
      end else begin
        low_4       <= low_3;
        high_back_4 <= back_3[e][3:2];
        fcs         <= ~high_4;
      end
  end

  assign out_fcs_first  = unpad[0].fcs;
  assign out_fcs_second = unpad[1].fcs;

  // word delay line

  logic [LATENCY-1:0]     valid_line;
  logic [LATENCY*112-1:0] flag_line;
  logic [LATENCY*128-1:0] data_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_line <= '0;
      flag_line  <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
      flag_line  <= {flag_line[(LATENCY-1)*112-1:0], in_flags};
    end

  always_ff @(posedge clk)
    data_line <= {data_line[(LATENCY-1)*128-1:0], in_data};

  assign out_valid = valid_line[LATENCY-1];
  assign out_flags = flag_line[(LATENCY-1)*112 +: 112];
  assign out_data  = data_line[(LATENCY-1)*128 +: 128];

endmodule
