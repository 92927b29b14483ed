module pos_expand (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_busy,
  input  logic [15:0]          in_present,
  input  logic [15:0]          in_escape,
  input  logic [15:0][7:0]     in_value,
  input  logic [15:0][5:0]     in_through,
  input  logic [15:0][4:0]     in_shift,
  input  logic [1:0][5:0]      in_end_through,
  input  logic [7:0]           in_tail_present,
  input  logic [7:0]           in_tail_escape,
  input  logic [7:0][7:0]      in_tail_value,
  input  logic [7:0][4:0]      in_tail_offset,
  input  logic [1:0]           in_flag_present,
  input  logic [1:0][4:0]      in_flag_offset,
  input  logic [4:0]           in_tail_total,
  input  logic                 in_last_flag,

  output logic                 busy,
  output logic [5:0]           out_count,
  output logic [5:0]           next_count,
  output logic [47:0][7:0]     out_data,
  output logic                 out_last_flag
);
  import pos_pkg::*;

  localparam int OUT_OCTETS = 48;

  // position bounds: every earlier octet takes at most two positions, at most two tails of
  // nine come earlier, and the first tail starts within the first 33 positions
  function automatic int octet_high(input int k);
    int high;
    high = 2 * k + 1 + 9 * ((k < 2) ? k : 2);
    return (high < OUT_OCTETS - 1) ? high : OUT_OCTETS - 1;
  endfunction

  // tail element e is octet e % 4 of tail e / 4, and the abort word's tail has no octet ahead
  // of it
  function automatic int tail_low(input int e);
    return e;
  endfunction

  function automatic int tail_high(input int e);
    return (e < 4) ? 33 + 2 * e : OUT_OCTETS - 1;
  endfunction

  // value positions; an escaped octet has its 0x7D one position earlier
  logic [15:0][6:0] octet_position;
  logic [7:0][6:0]  tail_position;
  logic [1:0][6:0]  flag_position;
  logic [6:0]       total;

  always_comb begin
    for (int k = 0; k < 16; k++)
      octet_position[k] = ((k == 0) ? 7'd0 : 7'(in_through[k - 1])) + 7'(in_shift[k]);
    for (int e = 0; e < 8; e++)
      tail_position[e] = 7'(in_end_through[e / 4]) + 7'(in_tail_offset[e]);
    for (int t = 0; t < 2; t++)
      flag_position[t] = 7'(in_end_through[t]) + 7'(in_flag_offset[t]);
    total = 7'(in_through[15]) + 7'(in_tail_total);
  end

  // one select per element and output octet, within the bounds above; element k of the flat
  // vectors owns bits 48k to 48k + 47
  logic [767:0] octet_select;
  logic [383:0] tail_select;
  logic [47:0]  flag_select;

  always_comb begin
    octet_select = '0;
    tail_select  = '0;
    for (int p = 0; p < OUT_OCTETS; p++) begin
      for (int k = 0; k < 16; k++)
        if (p <= octet_high(k))
          octet_select[48*k + p] = in_present[k] && octet_position[k] == 7'(p);
      for (int e = 0; e < 8; e++)
        if (p >= tail_low(e) && p <= tail_high(e))
          tail_select[48*e + p] = in_tail_present[e] && tail_position[e] == 7'(p);
      flag_select[p] = (in_flag_present[0] && flag_position[0] == 7'(p))
                    || (in_flag_present[1] && flag_position[1] == 7'(p));
    end
  end

  logic             q_busy;
  logic [5:0]       q_count;
  logic             q_last_flag;
  logic [15:0]      q_escape;
  logic [767:0]     q_octet_select;
  logic [15:0][7:0] q_value;
  logic [7:0]       q_tail_escape;
  logic [383:0]     q_tail_select;
  logic [7:0][7:0]  q_tail_value;
  logic [47:0]      q_flag_select;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q_busy         <= 1'b0;
      q_count        <= 6'd0;
      q_last_flag    <= 1'b0;
      q_escape       <= '0;
      q_octet_select <= '0;
      q_tail_escape  <= '0;
      q_tail_select  <= '0;
      q_flag_select  <= '0;
    end else begin
      q_busy         <= in_busy;
      q_count        <= (total > 7'(OUT_OCTETS)) ? 6'(OUT_OCTETS) : 6'(total);
      q_last_flag    <= in_last_flag;
      q_escape       <= in_escape;
      q_octet_select <= octet_select;
      q_tail_escape  <= in_tail_escape;
      q_tail_select  <= tail_select;
      q_flag_select  <= flag_select;
    end
  end

  always_ff @(posedge clk) begin
    q_value      <= in_value;
    q_tail_value <= in_tail_value;
  end

  // routing: every output octet ORs the elements that can land on it
  logic [47:0][7:0] route;

  always_comb begin
    for (int p = 0; p < OUT_OCTETS; p++) begin
      logic [7:0] value;
      logic       mark;
      value = q_flag_select[p] ? FLAG : 8'h00;
      mark  = 1'b0;

      for (int k = 0; k < 16; k++) begin
        if (p <= octet_high(k) && q_octet_select[48*k + p])
          value = value | q_value[k];
        if (p + 1 <= octet_high(k) && q_escape[k] && q_octet_select[48*k + p + 1])
          mark = 1'b1;
      end

      for (int e = 0; e < 8; e++) begin
        if (p >= tail_low(e) && p <= tail_high(e) && q_tail_select[48*e + p])
          value = value | q_tail_value[e];
        if (p + 1 >= tail_low(e) && p + 1 <= tail_high(e) && q_tail_escape[e]
            && q_tail_select[48*e + p + 1])
          mark = 1'b1;
      end

      route[p] = value | (mark ? ESCAPE : 8'h00);
    end
  end

  assign next_count = q_busy ? q_count : 6'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_count     <= 6'd0;
      out_last_flag <= 1'b0;
    end else begin
      out_count     <= next_count;
      out_last_flag <= q_last_flag;
    end
  end

  always_ff @(posedge clk)
    out_data <= route;

  assign busy = in_busy | q_busy | (out_count != 6'd0);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (in_busy)
      assert (total <= 7'(OUT_OCTETS))
        else $fatal(1, "word expands to %0d octets, more than 48", total);
`endif

endmodule
