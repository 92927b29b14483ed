module camelback_pos_top (
  input  logic        rx_clk_p,
  input  logic [15:0] rx_data_p,
  output logic        stop_p,

  input  logic        ref_clk_p,
  output logic [15:0] tx_data_p,
  output logic        tx_clk_p,

  input  logic        osc_clk,
  input  logic        reset_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [3:0]  status
);

  logic clk_core, clk_reg, clk_rx_eclk, clk_rx, clk_tx_eclk, clk_tx;
  logic rst_core, rst_reg, rst_rx, rst_tx;
  logic core_lock, tx_lock;
  logic tx_gearing_reset;

  logic rx_eclk_stop, rx_gearing_reset, rx_reset_request;
  logic [2:0] soft_reset;

  pos_clocks clocks (
    .osc_clk(osc_clk), .ref_clk(ref_clk_p), .rx_clk_in(rx_clk_p), .reset_n(reset_n),
    .rx_eclk_stop(rx_eclk_stop), .rx_div_reset(rx_gearing_reset), .rx_reset_request(rx_reset_request),
    .soft_reset(soft_reset), .tx_gearing_reset(tx_gearing_reset),
    .clk_core(clk_core), .clk_reg(clk_reg), .clk_rx_eclk(clk_rx_eclk), .clk_rx(clk_rx),
    .clk_tx_eclk(clk_tx_eclk), .clk_tx(clk_tx), .core_lock(core_lock), .tx_lock(tx_lock),
    .rst_core(rst_core), .rst_reg(rst_reg), .rst_rx(rst_rx), .rst_tx(rst_tx));

  // register domain outputs
  logic        settings_toggle, stop_force, fcs16, scramble;
  logic [9:0]  lead_words;
  logic [13:0] stop_words, release_words;
  logic        rx_retrain_toggle, tx_retrain_toggle;
  logic        snapshot_toggle, clear_toggle;
  logic [4:0]  clear_index;

  // ingress
  logic         lf_hold, lf_pop, lf_valid, trained, link_lost, clock_present, loss_read;
  logic [2:0]   lf_type;
  logic [127:0] lf_word;
  logic         rx_retrain_sync, rx_retrain_seen, rx_retrain;

  pos_rx_path rx_path (
    .clk_rx_eclk(clk_rx_eclk), .clk_rx(clk_rx), .rst_rx(rst_rx), .gear_rst(rx_gearing_reset),
    .rx_data(rx_data_p),
    .clk_core(clk_core), .rst_core(rst_core), .lf_hold(lf_hold), .lf_pop(lf_pop),
    .lf_valid(lf_valid), .lf_type(lf_type), .lf_word(lf_word), .trained(trained), .link_lost(link_lost));

  pos_sync2 rx_retrain_toggle_sync (.clk(clk_core), .rst(rst_core), .d(rx_retrain_toggle), .q(rx_retrain_sync));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) rx_retrain_seen <= 1'b0;
    else          rx_retrain_seen <= rx_retrain_sync;
  end

  assign rx_retrain = rx_retrain_sync != rx_retrain_seen;

  logic rx_soft_reset;

  pos_sync2 rx_soft_reset_sync (.clk(clk_core), .rst(rst_core), .d(soft_reset[0]), .q(rx_soft_reset));

  pos_rx_monitor rx_monitor (
    .clk_rx(clk_rx), .clk_core(clk_core), .rst_core(rst_core),
    .link_lost(link_lost), .loss_read(loss_read), .retrain(rx_retrain), .soft_reset(rx_soft_reset), .clock_present(clock_present),
    .lf_hold(lf_hold), .rx_rst_req(rx_reset_request), .eclk_stop(rx_eclk_stop), .clkdiv_rst(rx_gearing_reset));

  // core
  logic [1:0]   fifo_wr_count;
  logic [128:0] fifo_wr_data0, fifo_wr_data1;
  logic [6:0]   fifo_rd_ptr;
  logic         fifo_stopped, fifo_resume;
  logic         core_stop, overflow;
  logic [13:0]  fill;
  logic         ev_frame_stored, ev_seq_error, ev_crc_error, ev_overflow_drop;
  logic [1:0]   ev_frame_sent, ev_abort_sent, ev_length_error;
  logic         lf_hold_seen, ev_link_loss;

  // egress line training hold, read by the packer's fill rule
  logic tx_train_hold;

  pos_core core (
    .clk(clk_core), .rst(rst_core),
    .lf_valid(lf_valid), .lf_type(lf_type), .lf_word(lf_word), .lf_pop(lf_pop), .trained(trained),
    .lf_hold(lf_hold), .loss_read(loss_read),
    .settings_toggle(settings_toggle), .lead_words_in(lead_words), .stop_words_in(stop_words),
    .release_words_in(release_words), .stop_force_in(stop_force), .fcs16_in(fcs16),
    .fifo_wr_count(fifo_wr_count), .fifo_wr_data0(fifo_wr_data0), .fifo_wr_data1(fifo_wr_data1),
    .fifo_rd_ptr(fifo_rd_ptr), .fifo_stopped(fifo_stopped),
    .fifo_resume(fifo_resume), .line_training(tx_train_hold),
    .stop(core_stop), .overflow(overflow), .fill(fill),
    .ev_frame_stored(ev_frame_stored), .ev_seq_error(ev_seq_error), .ev_crc_error(ev_crc_error),
    .ev_overflow_drop(ev_overflow_drop), .ev_frame_sent(ev_frame_sent), .ev_abort_sent(ev_abort_sent),
    .ev_length_error(ev_length_error));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) lf_hold_seen <= 1'b1;
    else          lf_hold_seen <= lf_hold;
  end

  // the hold of an rx soft reset is no link loss
  assign ev_link_loss = lf_hold && !lf_hold_seen && !rx_soft_reset;
  assign stop_p       = core_stop;

  // egress
  logic tx_training, tx_frame_open, ev_underrun, ev_training;

  pos_tx_path tx_path (
    .clk_core(clk_core), .rst_core(rst_core),
    .wr_count(fifo_wr_count), .wr_data0(fifo_wr_data0), .wr_data1(fifo_wr_data1),
    .level(), .rd_ptr_core(fifo_rd_ptr), .stopped(fifo_stopped), .core_resume(fifo_resume),
    .clk_tx(clk_tx), .clk_tx_eclk(clk_tx_eclk), .rst_tx(rst_tx), .gear_rst(tx_gearing_reset),
    .settings_toggle(settings_toggle), .scramble(scramble), .retrain_toggle(tx_retrain_toggle),
    .tx_data(tx_data_p), .tx_clk_out(tx_clk_p),
    .training(tx_training), .train_hold(tx_train_hold), .frame_open(tx_frame_open),
    .ev_underrun(ev_underrun), .ev_training(ev_training));

  // counters
  localparam int CORE_COUNTERS = 8;
  localparam int TX_COUNTERS   = 2;

  logic [32*CORE_COUNTERS-1:0] core_snapshot;
  logic [32*TX_COUNTERS-1:0]   tx_snapshot;
  logic [31:0]                 fill_snapshot;
  logic                        core_ready_toggle, tx_ready_toggle;

  pos_counter_bank #(.COUNT(CORE_COUNTERS)) core_counters (
    .clk(clk_core), .rst(rst_core),
    .increment({1'b0, ev_link_loss, ev_length_error, 1'b0, ev_overflow_drop, 1'b0, ev_crc_error,
                1'b0, ev_seq_error, ev_abort_sent, ev_frame_sent, 1'b0, ev_frame_stored}),
    .gauge(32'(fill)),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(clear_index),
    .snapshot(core_snapshot), .gauge_snapshot(fill_snapshot), .ready_toggle(core_ready_toggle));

  logic [4:0] tx_clear_index;

  // the tx bank numbers its counters from the first one after the core bank
  assign tx_clear_index = clear_index - 5'(CORE_COUNTERS);

  pos_counter_bank #(.COUNT(TX_COUNTERS)) tx_counters (
    .clk(clk_tx), .rst(rst_tx),
    .increment({1'b0, ev_training, 1'b0, ev_underrun}),
    .gauge('0),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(tx_clear_index),
    .snapshot(tx_snapshot), .gauge_snapshot(), .ready_toggle(tx_ready_toggle));

  // registers
  logic [6:0] live, live_sync;

  assign live = {overflow, tx_training, tx_lock, core_lock, core_stop, trained, clock_present};

  pos_sync2 #(.WIDTH(7)) live_status_sync (.clk(clk_reg), .rst(rst_reg), .d(live), .q(live_sync));

  pos_regs #(.CORE_COUNTERS(CORE_COUNTERS), .TX_COUNTERS(TX_COUNTERS)) regs (
    .clk(clk_reg), .rst(rst_reg),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .status(live_sync),
    .settings_toggle(settings_toggle), .lead_words(lead_words), .stop_words(stop_words),
    .release_words(release_words), .stop_force(stop_force), .fcs16(fcs16), .scramble(scramble),
    .rx_retrain_toggle(rx_retrain_toggle), .tx_retrain_toggle(tx_retrain_toggle), .soft_reset(soft_reset),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(clear_index),
    .core_snapshot(core_snapshot), .fill_snapshot(fill_snapshot), .core_ready_toggle(core_ready_toggle),
    .tx_snapshot(tx_snapshot), .tx_ready_toggle(tx_ready_toggle), .tx_locked(live_sync[4]));

  // status LEDs
  logic core_error, tx_error;

  pos_stretch core_error_stretch (
    .clk(clk_core), .rst(rst_core),
    .event_in(ev_seq_error || ev_crc_error || ev_overflow_drop || ev_length_error != 0 || ev_link_loss),
    .level(core_error));

  pos_stretch tx_error_stretch (.clk(clk_tx), .rst(rst_tx), .event_in(ev_underrun), .level(tx_error));

  logic core_error_sync, tx_error_sync, tx_lock_sync;

  pos_sync2 #(.WIDTH(3)) led_sync (.clk(clk_reg), .rst(rst_reg), .d({core_error, tx_error, tx_lock}),
                                   .q({core_error_sync, tx_error_sync, tx_lock_sync}));

  // initial value as loaded at configuration, for four-state simulation before the PLL locks
  logic [3:0] status_q = 4'b0100;

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) status_q <= 4'b0100;
    else         status_q <= {core_error_sync || tx_error_sync, live_sync[2], !live_sync[5] && tx_lock_sync,
                              live_sync[1]};
  end

  assign status = status_q;

endmodule
