module pos_rx_path #(
  parameter int LANES = 16
) (
  input  logic             clk_rx_eclk,
  input  logic             clk_rx,
  input  logic             rst_rx,
  input  logic             gear_rst,
  input  logic [LANES-1:0] rx_data,

  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             lf_hold,
  input  logic             lf_pop,
  output logic             lf_valid,
  output logic [2:0]       lf_type,
  output logic [127:0]     lf_word,
  output logic             trained,
  output logic             link_lost
);

  // lanes and their shared training sequence
  logic [LANES*8-1:0] octets;
  logic [LANES*2-1:0] lane_slip;
  logic [LANES-1:0]   octet_valid, eye_found, centred, slip_found;
  logic               restart, lanes_trained;
  logic               train_load, train_move, train_phase, centring;
  logic               scan_clear, scan_sample, scan_judge, slip_clear, slip_sample, slip_judge;
  logic [6:0]         train_tap;

  pos_rx_train #(.LANES(LANES)) train (
    .clk        (clk_rx),
    .rst        (rst_rx),
    .restart    (restart),
    .eye_found  (eye_found),
    .centred    (centred),
    .slip_found (slip_found),
    .train_load (train_load),
    .train_move (train_move),
    .train_tap  (train_tap),
    .train_phase(train_phase),
    .scan_clear (scan_clear),
    .scan_sample(scan_sample),
    .scan_judge (scan_judge),
    .centring   (centring),
    .slip_clear (slip_clear),
    .slip_sample(slip_sample),
    .slip_judge (slip_judge),
    .trained    (lanes_trained)
  );

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [2:0] slip;

    pos_rx_lane rx_lane (
      .clk_rx_eclk(clk_rx_eclk),
      .clk_rx     (clk_rx),
      .rst        (rst_rx),
      .gear_rst   (gear_rst),
      .pad        (rx_data[i]),
      .train_load (train_load),
      .train_move (train_move),
      .train_tap  (train_tap),
      .train_phase(train_phase),
      .scan_clear (scan_clear),
      .scan_sample(scan_sample),
      .scan_judge (scan_judge),
      .centring   (centring),
      .slip_clear (slip_clear),
      .slip_sample(slip_sample),
      .slip_judge (slip_judge),
      .eye_found  (eye_found[i]),
      .centred    (centred[i]),
      .slip_found (slip_found[i]),
      .octet      (octets[8*i +: 8]),
      .octet_valid(octet_valid[i]),
      .slip       (slip)
    );

    assign lane_slip[2*i +: 2] = slip[1:0];
  end

  // deskew and decoder
  logic [127:0] word;
  logic         word_valid, aligned, realign;
  logic         fifo_write, fifo_ready, fifo_full;
  logic [130:0] fifo_data;
  logic         link_write, link_ready, link_full;
  logic [130:0] link_data;
  logic [9:0]   link_wr_ptr, link_rd_ptr;
  logic         rx_trained, rx_link_lost;

  pos_rx_deskew #(.LANES(LANES)) deskew (
    .clk        (clk_rx),
    .rst        (rst_rx),
    .enable     (lanes_trained && !restart),
    .realign    (realign),
    .octets     (octets),
    .octet_valid(octet_valid),
    .lane_slip  (lane_slip),
    .word       (word),
    .word_valid (word_valid),
    .aligned    (aligned)
  );

  pos_rx_decoder decoder (
    .clk       (clk_rx),
    .rst       (rst_rx),
    .aligned   (aligned),
    .word      (word),
    .word_valid(word_valid),
    .fifo_ready(fifo_ready),
    .fifo_full (fifo_full),
    .fifo_write(fifo_write),
    .fifo_data (fifo_data),
    .realign   (realign),
    .restart   (restart),
    .trained   (rx_trained),
    .link_lost (rx_link_lost)
  );

  // FCS-16 of each frame into its EOF entry
  pos_rx_fcs16 #(.DEPTH_LOG2(9)) fcs16 (
    .clk       (clk_rx),
    .rst       (rst_rx),
    .in_write  (fifo_write),
    .in_data   (fifo_data),
    .in_ready  (fifo_ready),
    .in_full   (fifo_full),
    .out_write (link_write),
    .out_data  (link_data),
    .out_ready (link_ready),
    .out_ptr   (link_wr_ptr),
    .out_rd_ptr(link_rd_ptr)
  );

  // link fifo
  logic [130:0] head;
  logic         head_valid;

  pos_async_fifo #(.WIDTH(131), .DEPTH_LOG2(9)) link_fifo (
    .wr_clk   (clk_rx),
    .wr_rst   (rst_rx),
    .wr_en    (link_write),
    .wr_data  (link_data),
    .wr_ready (link_ready),
    .wr_full  (link_full),
    .wr_ptr   (link_wr_ptr),
    .wr_rd_ptr(link_rd_ptr),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_en    (lf_pop && !lf_hold),
    .rd_data  (head),
    .rd_valid (head_valid),
    .rd_ready (),
    .rd_ptr   (),
    .rd_wr_ptr()
  );

  assign lf_valid = head_valid && !lf_hold;
  assign lf_type  = head[130:128];
  assign lf_word  = head[127:0];

  // status levels to the core
  pos_sync2 trained_sync   (.clk(clk_core), .rst(rst_core), .d(rx_trained),   .q(trained));
  pos_sync2 link_lost_sync (.clk(clk_core), .rst(rst_core), .d(rx_link_lost), .q(link_lost));

endmodule
