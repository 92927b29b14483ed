module pos_tx_path (
  // core side of the egress fifo
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic [1:0]   wr_count,
  input  logic [128:0] wr_data0,
  input  logic [128:0] wr_data1,
  output logic [6:0]   level,
  output logic [6:0]   rd_ptr_core,
  output logic         stopped,
  input  logic         core_resume,

  input  logic         clk_tx,
  input  logic         clk_tx_eclk,
  input  logic         rst_tx,
  input  logic         gear_rst,

  // settings from the register domain
  input  logic         settings_toggle,
  input  logic         scramble,
  input  logic         retrain_toggle,

  output logic         training,
  output logic         train_hold,
  output logic         frame_open,
  output logic         ev_underrun,
  output logic         ev_training,

  output logic [15:0]  tx_data,
  output logic         tx_clk_out
);

  logic         fifo_valid, fifo_read, fifo_flushed;
  logic [128:0] fifo_data;
  logic [14:0]  fifo_flag_seen;
  logic [1:0]   fifo_count;
  logic         plain_load, plain, line_load;
  logic [127:0] plain_word, line_word;

  pos_egress_fifo fifo (
    .clk_core(clk_core), .rst_core(rst_core), .wr_count(wr_count), .wr_data0(wr_data0),
    .wr_data1(wr_data1), .level(level), .rd_ptr_core(rd_ptr_core), .stopped(stopped),
    .core_resume(core_resume),
    .clk_tx(clk_tx), .rst_tx(rst_tx), .rd_valid(fifo_valid), .rd_data(fifo_data),
    .rd_flag_seen(fifo_flag_seen), .rd_en(fifo_read), .rd_count(fifo_count), .flushed(fifo_flushed));

  pos_egress_line line (
    .clk(clk_tx), .rst(rst_tx),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_flag_seen(fifo_flag_seen),
    .fifo_count(fifo_count), .fifo_flushed(fifo_flushed), .fifo_read(fifo_read),
    .settings_toggle(settings_toggle), .scramble(scramble), .retrain_toggle(retrain_toggle),
    .word_load(plain_load), .word(plain_word), .word_plain(plain),
    .training(training), .train_hold(train_hold), .frame_open(frame_open), .ev_underrun(ev_underrun), .ev_training(ev_training));

  pos_scrambler scrambler (
    .clk(clk_tx), .rst(rst_tx),
    .in_load(plain_load), .in_word(plain_word), .in_plain(plain),
    .out_load(line_load), .out_word(line_word));

  pos_tx_lanes lanes (
    .clk_tx(clk_tx), .clk_tx_eclk(clk_tx_eclk), .rst_tx(rst_tx), .gear_rst(gear_rst),
    .word_load(line_load), .word(line_word),
    .tx_data(tx_data), .tx_clk_out(tx_clk_out));

endmodule
