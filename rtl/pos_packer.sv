module pos_packer (
  input  logic               clk,
  input  logic               rst,

  input  logic [5:0]         in_count,
  input  logic [5:0]         next_count,
  input  logic [47:0][7:0]   in_data,
  input  logic               in_last_flag,

  input  logic               starved,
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

  // head words and flush; a partial ring and an idle input are registered to keep the flush
  // decision short
  logic [1:0]   words;
  logic         partial, arriving;
  logic         flush, flush_behind;
  logic [127:0] word0, word1;

  always_comb begin
    words = (count >= 7'd32) ? 2'd2 : (count >= 7'd16) ? 2'd1 : 2'd0;
    flush = partial && last_flag && !arriving && starved && !clear;
    // A partial word behind a full one is filled and written beside it in the same cycle. A cycle
    // later the flush would follow the wrong starved cycle, and a frame issued one cycle behind
    // would complete the word too late for the line.
    flush_behind = flush && count[4];
    case (head)
      2'd0:    begin word0 = ring[15:0];  word1 = ring[31:16]; end
      2'd1:    begin word0 = ring[31:16]; word1 = ring[47:32]; end
      2'd2:    begin word0 = ring[47:32]; word1 = ring[63:48]; end
      default: begin word0 = ring[63:48]; word1 = ring[15:0];  end
    endcase
    for (int k = 0; k < 16; k++) begin
      if (flush && !flush_behind && 4'(k) >= count[3:0])
        word0[8*k +: 8] = FLAG;
      if (flush_behind && 4'(k) >= count[3:0])
        word1[8*k +: 8] = FLAG;
    end
  end

  // ring state
  logic [6:0]             count_next;
  logic [COPIES-1:0][5:0] tail_next;
  logic [1:0]             head_after_flush;

  assign head_after_flush = head + 2'd1 + 2'(count[4]);

  always_comb begin
    count_next = (clear || flush) ? 7'd0 : count - {words, 4'd0} + 7'(in_count);
    for (int c = 0; c < COPIES; c++)
      tail_next[c] = clear ? 6'd0 : flush ? {head_after_flush, 4'd0} : tail[c] + 6'(in_count);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count     <= 7'd0;
      head      <= 2'd0;
      tail      <= '0;
      last_flag <= 1'b0;
      partial   <= 1'b0;
      arriving  <= 1'b0;
    end else begin
      count    <= count_next;
      tail     <= tail_next;
      // 1 to 15 octets left once the head words of the next cycle are written
      partial  <= (count_next[6:5] == 2'd0) && (count_next[3:0] != 4'd0);
      arriving <= next_count != 6'd0;
      if (clear) begin
        head      <= 2'd0;
        last_flag <= 1'b0;
      end else if (flush) begin
        head      <= head_after_flush;
      end else begin
        head      <= head + words;
        if (in_count != 6'd0)
          last_flag <= in_last_flag;
      end
    end
  end

  // write window of the next word, decoded a cycle ahead for both tails that can follow so
  // that the flush decision only selects between them
  logic [63:0]       above, below;
  logic [COPIES-1:0] wrap;
  logic              jump;
  logic [5:0]        tail_jump;
  logic [6:0]        stop_jump;

  assign jump      = clear || flush;
  assign tail_jump = clear ? 6'd0 : {head_after_flush, 4'd0};
  assign stop_jump = 7'(tail_jump) + 7'(next_count);

  for (genvar c = 0; c < COPIES; c++) begin : windows
    logic [5:0] tail_step;
    logic [6:0] stop_step;
    assign tail_step = tail[c] + 6'(in_count);
    assign stop_step = 7'(tail_step) + 7'(next_count);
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

  // fifo write and flush charge
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_wr_count <= 2'd0;
      charge_valid  <= 1'b0;
      charge        <= 4'd0;
    end else begin
      fifo_wr_count <= (!fifo_enable || clear) ? 2'd0 : flush ? 2'd1 + 2'(flush_behind) : words;
      charge_valid  <= flush;
      charge        <= 4'd0 - count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    fifo_wr_data0 <= {word0[127:120] != FLAG, word0};
    fifo_wr_data1 <= {word1[127:120] != FLAG, word1};
  end

  assign empty = (count == 7'd0);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!clear)
      assert (int'(count) - 16 * int'(words) + int'(in_count) <= RING_OCTETS)
        else $fatal(1, "packer ring bound exceeded: %0d octets held and %0d arriving",
                    int'(count) - 16 * int'(words), in_count);
`endif

endmodule
