`timescale 1ns / 1ps

module tb_writer_sched_reset;
  import pos_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  logic         lf_valid = 1'b0;
  logic [2:0]   lf_type  = LINK_DATA;
  logic [127:0] lf_word  = '0;
  logic         lf_pop, buf_we, sched_starved, line_near, stop;
  logic [13:0]  buf_waddr, fill, rd_addr;
  logic [143:0] buf_wdata, rd_data;
  logic [14:0]  wr_ptr, rd_ptr;
  logic [15:0]  closed_count, cut_frame;
  logic         cut;
  logic         ev_frame_stored, ev_seq_error, ev_crc_error, ev_abort_closed, ev_overflow_drop;
  logic         rd_en, pipe_clear, tx_ready_for_fifo, out_valid, ev_discard;
  core_word_t   out_word;
  logic [1:0]   ev_frame_sent, ev_abort_sent, ev_length_error;

  pos_writer u_writer (
    .clk, .rst,
    .lf_valid, .lf_type, .lf_word, .lf_pop,
    .trained(1'b1), .hold(1'b0), .stop_words(14'(STOP_DEFAULT)), .release_words(14'(RELEASE_DEFAULT)),
    .stop_force(1'b0), .fcs16(1'b0),
    .buf_we, .buf_waddr, .buf_wdata,
    .wr_ptr, .closed_count, .cut, .cut_frame, .rd_ptr, .sched_starved,
    .stop, .fill,
    .ev_frame_stored, .ev_seq_error, .ev_crc_error, .ev_abort_closed, .ev_overflow_drop
  );

  pos_buffer u_buffer (
    .clk, .rst,
    .buf_we, .buf_waddr, .buf_wdata,
    .rd_en, .rd_addr, .rd_data
  );

  pos_scheduler u_sched (
    .clk, .rst,
    .rd_en, .rd_addr, .rd_data,
    .wr_ptr, .closed_count, .cut, .cut_frame, .rd_ptr, .sched_starved, .line_near,
    .lead_words(10'(LEAD_DEFAULT)),
    .fifo_rd_ptr(7'd0), .refund_valid(1'b0), .refund(5'd0), .charge_valid(1'b0), .charge(4'd0),
    .tx_stopped(1'b0), .pipe_empty(1'b1), .pipe_clear, .tx_ready_for_fifo,
    .out_valid, .out_word,
    .ev_frame_sent, .ev_abort_sent, .ev_length_error, .ev_discard
  );

  int errors = 0;
  int words_out = 0;

  // each signal is tested on its own: a concatenation of them is not always reliable in Icarus
  task automatic known(input string name, input logic [15:0] value, input string when);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("unknown %s %s", name, when);
    end
  endtask

  task automatic check_known(input string when);
    logic [15:0] valid_flags;
    known("lf_pop", 16'(lf_pop), when);
    known("buf_we", 16'(buf_we), when);
    known("wr_ptr", 16'(wr_ptr), when);
    known("closed_count", closed_count, when);
    known("sched_starved", 16'(sched_starved), when);
    known("line_near", 16'(line_near), when);
    known("stop", 16'(stop), when);
    known("fill", 16'(fill), when);
    known("writer events", 16'({ev_frame_stored, ev_seq_error, ev_crc_error, ev_abort_closed,
                                 ev_overflow_drop}), when);
    known("rd_en", 16'(rd_en), when);
    known("rd_ptr", 16'(rd_ptr), when);
    known("pipe_clear", 16'(pipe_clear), when);
    known("tx_ready_for_fifo", 16'(tx_ready_for_fifo), when);
    known("out_valid", 16'(out_valid), when);
    known("scheduler events", 16'({ev_frame_sent, ev_abort_sent, ev_length_error, ev_discard}), when);
    if (out_valid === 1'b1) begin
      for (int k = 0; k < 16; k++)
        valid_flags[k] = out_word[k].valid;
      known("octet valid flags", valid_flags, when);
    end
  endtask

  // one frame of 20 octets: SOF, two DATA words, EOF with the link CRC
  task automatic send_entry(input logic [2:0] kind, input logic [127:0] word);
    @(negedge clk);
    lf_valid = 1'b1;
    lf_type  = kind;
    lf_word  = word;
    @(negedge clk);
    lf_valid = 1'b0;
  endtask

  function automatic logic [127:0] field(input logic [127:0] word, input int at, input logic [31:0] value,
                                         input int octets);
    logic [127:0] w;
    w = word;
    for (int k = 0; k < octets; k++)
      w[8*(at+k) +: 8] = value[8*(octets-1-k) +: 8];
    return w;
  endfunction

  initial begin
    logic [127:0] sof, data0, data1, eof;
    logic [31:0]  crc;

    repeat (3) @(negedge clk);
    check_known("in reset");
    rst = 1'b0;
    repeat (40) begin
      @(negedge clk);
      check_known("after reset");
    end

    sof   = field(field(field(field('0, 0, SIG_SOF, 4), 4, 32'd20, 2), 6, 32'h0021, 2), 8, 32'd1, 2);
    data0 = {16{8'h5A}};
    data1 = {96'h0, {4{8'hA5}}};
    crc   = link_crc_word(link_crc_word(link_crc_word(32'hFFFFFFFF, sof), data0), data1);
    eof   = field(field(field(field(field('0, 0, SIG_EOF, 4), 4, 32'd1, 2), 6, 32'd20, 2), 8, crc, 4),
                  12, ~crc, 4);
    send_entry(LINK_SOF, sof);
    send_entry(LINK_DATA, data0);
    send_entry(LINK_DATA, data1);
    send_entry(LINK_EOF, eof);
    for (int cycle = 1; cycle <= 80; cycle++) begin
      @(negedge clk);
      check_known("with traffic");
      if (out_valid === 1'b1) begin
        if (words_out == 0)
          $display("first core word %0d cycles after the EOF entry", cycle);
        words_out++;
      end
    end

    if (words_out == 0) begin
      errors++;
      $display("the frame never left the scheduler");
    end
    if (errors == 0)
      $display("PASS reset");
    else
      $display("FAIL reset with %0d errors", errors);
    $finish;
  end

endmodule
