module pos_async_fifo #(
  parameter int WIDTH      = 131,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_ptr,
  output logic [DEPTH_LOG2:0]   wr_rd_ptr,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid,
  output logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   rd_ptr,
  output logic [DEPTH_LOG2:0]   rd_wr_ptr
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Whole-fifo reset. A side's own reset stops it at once. The other side's reset reaches it
  // through two flip-flops of its own clock, so that every register this side feeds changes on
  // its clock. Each side leaves its stop two of its own cycles after both resets are released.
  // The other side's pointer reaches this side through two flip-flops too, so this side can see
  // it jump to zero at most one edge before its stop. What it loads at that edge is cleared by
  // the stop a clock to output later, before any register behind it takes it. Every output of a
  // side is a register.
  logic wr_stop, rd_stop;

  pos_sync2 #(.RESET_VALUE(1'b1)) wr_reset_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(wr_stop));
  pos_sync2 #(.RESET_VALUE(1'b1)) rd_reset_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(rd_stop));

  logic [WIDTH-1:0] mem [DEPTH];
  logic [PW-1:0]    wr_bin, wr_gray, wr_bin_ahead, wr_gray_ahead, wr_rd_gray, wr_full_mark;
  logic [PW-1:0]    rd_bin, rd_gray, rd_wr_gray;
  logic             wr_accept, rd_empty, rd_fetch;

  // Write side. Full is registered from the pointer after this cycle's write, so it can be late
  // to clear but never late to set. The pointer one step ahead is kept in registers, so the
  // write enable only selects between two compares that are ready early.
  pos_sync2 #(.WIDTH(PW)) rd_to_wr (.clk(wr_clk), .rst(wr_stop), .d(rd_gray), .q(wr_rd_gray));

  assign wr_accept    = wr_en && wr_ready && !wr_full;
  assign wr_full_mark = {~wr_rd_gray[PW-1:PW-2], wr_rd_gray[PW-3:0]};
  assign wr_ptr       = wr_bin;

  always_ff @(posedge wr_clk or posedge wr_stop) begin
    if (wr_stop) begin
      wr_ready      <= 1'b0;
      wr_full       <= 1'b0;
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_bin_ahead  <= PW'(1);
      wr_gray_ahead <= PW'(1);
      wr_rd_ptr     <= '0;
    end else begin
      wr_ready  <= 1'b1;
      wr_full   <= wr_accept ? wr_gray_ahead == wr_full_mark : wr_gray == wr_full_mark;
      wr_rd_ptr <= from_gray(wr_rd_gray);
      if (wr_accept) begin
        wr_bin        <= wr_bin_ahead;
        wr_gray       <= wr_gray_ahead;
        wr_bin_ahead  <= wr_bin_ahead + 1'b1;
        wr_gray_ahead <= to_gray(wr_bin_ahead + 1'b1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // read side, head word shown ahead of rd_en

  pos_sync2 #(.WIDTH(PW)) wr_to_rd (.clk(rd_clk), .rst(rd_stop), .d(wr_gray), .q(rd_wr_gray));

  assign rd_empty = rd_gray == rd_wr_gray;
  assign rd_fetch = !rd_empty && (!rd_valid || rd_en);
  assign rd_ptr   = rd_bin;

  always_ff @(posedge rd_clk or posedge rd_stop) begin
    if (rd_stop) begin
      rd_ready  <= 1'b0;
      rd_valid  <= 1'b0;
      rd_bin    <= '0;
      rd_gray   <= '0;
      rd_wr_ptr <= '0;
    end else begin
      rd_ready  <= 1'b1;
      rd_wr_ptr <= from_gray(rd_wr_gray);
      if (rd_fetch) begin
        rd_valid <= 1'b1;
        rd_bin   <= rd_bin + 1'b1;
        rd_gray  <= to_gray(rd_bin + 1'b1);
      end else if (rd_en) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
  end

`ifndef SYNTHESIS
  // A side may leave its stop only once the other side has stopped since this side's stop began,
  // or the other side would take a pointer that jumped to zero for a gray step (Resets). Both
  // stops rise together under a reset of both domains, and a reset of one domain alone must last
  // until the other side has seen it.
  logic rd_stopped_since_wr = 1'b1, wr_stopped_since_rd = 1'b1;

  always @(posedge wr_stop or posedge rd_stop) rd_stopped_since_wr <= rd_stop;
  always @(posedge wr_stop or posedge rd_stop) wr_stopped_since_rd <= wr_stop;

  always @(negedge wr_stop)
    assert (rd_stopped_since_wr) else $fatal(1, "fifo write side left its stop before the read side stopped");
  always @(negedge rd_stop)
    assert (wr_stopped_since_rd) else $fatal(1, "fifo read side left its stop before the write side stopped");
`endif

endmodule
