module pos_core
  import pos_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // link FIFO read side
  input  logic         lf_valid,
  input  logic [2:0]   lf_type,
  input  logic [127:0] lf_word,
  output logic         lf_pop,
  input  logic         trained,
  input  logic         lf_hold,
  output logic         loss_read,

  // settings bundle from the register domain
  input  logic         settings_toggle,
  input  logic [9:0]   lead_words_in,
  input  logic [13:0]  stop_words_in,
  input  logic [13:0]  release_words_in,
  input  logic         stop_force_in,
  input  logic         fcs16_in,

  // egress FIFO core side
  output logic [1:0]   fifo_wr_count,
  output logic [128:0] fifo_wr_data0,
  output logic [128:0] fifo_wr_data1,
  input  logic [6:0]   fifo_rd_ptr,
  input  logic         fifo_stopped,
  output logic         fifo_resume,
  input  logic         line_training,

  output logic         stop,
  output logic         overflow,
  output logic [13:0]  fill,

  output logic         ev_frame_stored,
  output logic         ev_seq_error,
  output logic         ev_crc_error,
  output logic         ev_overflow_drop,
  output logic [1:0]   ev_frame_sent,
  output logic [1:0]   ev_abort_sent,
  output logic [1:0]   ev_length_error
);

  // settings
  logic       settings_sync, settings_seen;
  logic [9:0]  lead_words;
  logic [13:0] stop_words, release_words;
  logic        stop_force, fcs16;

  pos_sync2 settings_toggle_sync (.clk(clk), .rst(rst), .d(settings_toggle), .q(settings_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settings_seen <= 1'b0;
      lead_words    <= 10'(LEAD_DEFAULT);
      stop_words    <= 14'(STOP_DEFAULT);
      release_words <= 14'(RELEASE_DEFAULT);
      stop_force    <= 1'b0;
      fcs16         <= 1'b0;
    end else begin
      settings_seen <= settings_sync;
      // the bundle has been stable for at least two cycles when its toggle is seen
      if (settings_sync != settings_seen) begin
        lead_words    <= lead_words_in;
        stop_words    <= stop_words_in;
        release_words <= release_words_in;
        stop_force    <= stop_force_in;
        fcs16         <= fcs16_in;
      end
    end
  end

  // writer and buffer
  logic         buf_we;
  logic [13:0]  buf_waddr;
  logic [143:0] buf_wdata;
  logic         buf_re;
  logic [13:0]  buf_raddr;
  logic [143:0] buf_rdata;
  logic [14:0]  wr_ptr, rd_ptr;
  logic [15:0]  closed_count;
  logic         cut;
  logic [15:0]  cut_frame;
  logic         sched_starved, line_near;
  logic         writer_stop;
  logic         ev_abort_closed, writer_dropping;

  pos_writer writer (
    .clk(clk), .rst(rst),
    .lf_valid(lf_valid), .lf_type(lf_type), .lf_word(lf_word), .lf_pop(lf_pop),
    .trained(trained), .hold(lf_hold), .loss_read(loss_read), .stop_words(stop_words), .release_words(release_words), .stop_force(stop_force),
    .fcs16(fcs16),
    .buf_we(buf_we), .buf_waddr(buf_waddr), .buf_wdata(buf_wdata),
    .wr_ptr(wr_ptr), .closed_count(closed_count), .cut(cut), .cut_frame(cut_frame), .rd_ptr(rd_ptr),
    .sched_starved(sched_starved), .stop(writer_stop), .fill(fill),
    .ev_frame_stored(ev_frame_stored), .ev_seq_error(ev_seq_error), .ev_crc_error(ev_crc_error),
    .ev_abort_closed(ev_abort_closed), .ev_overflow_drop(ev_overflow_drop),
    .dropping(writer_dropping));

  pos_buffer buffer (
    .clk(clk), .rst(rst),
    .buf_we(buf_we), .buf_waddr(buf_waddr), .buf_wdata(buf_wdata),
    .rd_en(buf_re), .rd_addr(buf_raddr), .rd_data(buf_rdata));

  // scheduler, CRC slots and stuffer
  logic        sched_valid, crc_valid;
  core_word_t  sched_word, crc_word;
  logic [31:0] fcs_first, fcs_second;
  logic        refund_valid, charge_valid;
  logic [4:0]  refund;
  logic [3:0]  charge;
  logic        pipe_clear, pipe_empty;

  pos_scheduler scheduler (
    .clk(clk), .rst(rst),
    .rd_en(buf_re), .rd_addr(buf_raddr), .rd_data(buf_rdata),
    .wr_ptr(wr_ptr), .closed_count(closed_count), .cut(cut), .cut_frame(cut_frame), .rd_ptr(rd_ptr),
    .sched_starved(sched_starved), .line_near(line_near), .lead_words(lead_words),
    .fifo_rd_ptr(fifo_rd_ptr), .refund_valid(refund_valid), .refund(refund),
    .charge_valid(charge_valid), .charge(charge),
    .tx_stopped(fifo_stopped), .pipe_empty(pipe_empty), .pipe_clear(pipe_clear),
    .tx_ready_for_fifo(fifo_resume),
    .out_valid(sched_valid), .out_word(sched_word),
    .ev_frame_sent(ev_frame_sent), .ev_abort_sent(ev_abort_sent), .ev_length_error(ev_length_error),
    .ev_discard());

  // The packer holds octets issued 12 cycles earlier (5 in the CRC slots, 7 in the classifier and
  // expansion) and decides a cycle ahead whether to fill the word they leave, so it takes the credit
  // state of the cycle after their issue.
  localparam int NEAR_DELAY = 11;

  logic [NEAR_DELAY-1:0] near_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) near_line <= '1;
    else     near_line <= {near_line[NEAR_DELAY-2:0], line_near};
  end

  // egress line still training, from the tx domain
  logic line_training_seen;

  pos_sync2 #(.RESET_VALUE(1'b1)) training_sync (
    .clk(clk), .rst(rst), .d(line_training), .q(line_training_seen));

  pos_crc_slots crc_slots (
    .clk(clk), .rst(rst),
    .in_valid(sched_valid), .in_word(sched_word),
    .out_valid(crc_valid), .out_word(crc_word),
    .out_fcs_first(fcs_first), .out_fcs_second(fcs_second));

  pos_stuffer stuffer (
    .clk(clk), .rst(rst),
    .in_valid(crc_valid), .in_word(crc_word), .in_fcs_first(fcs_first), .in_fcs_second(fcs_second),
    .refund_valid(refund_valid), .refund(refund), .charge_valid(charge_valid), .charge(charge),
    .near(near_line[NEAR_DELAY-1]), .fifo_rd_ptr(fifo_rd_ptr), .line_training(line_training_seen),
    .fifo_enable(!fifo_stopped), .clear(pipe_clear), .empty(pipe_empty),
    .fifo_wr_count(fifo_wr_count), .fifo_wr_data0(fifo_wr_data0), .fifo_wr_data1(fifo_wr_data1));

  // stop is high in reset and until the link has trained; the initial value is the one the
  // device loads at configuration, which a four-state simulation otherwise lacks until a clock runs
  logic stop_q = 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stop_q <= 1'b1;
    else     stop_q <= writer_stop || !trained;
  end

  assign stop = stop_q;

  assign overflow = writer_dropping;

endmodule
