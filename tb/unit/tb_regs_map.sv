`timescale 1ps/1ps

// Register file behind the SPI target, read and written through its pins with
// fixed live inputs, against the register map of the interface manual.
module tb_regs_map;

  localparam int CORE_COUNTERS = 8;
  localparam int TX_COUNTERS   = 2;

  logic clk = 1'b0;
  always #10000 clk = ~clk;

  logic rst = 1'b1;
  logic sck, cs_n, mosi, miso;

  tb_spi spi (.sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso));

  // live inputs with a distinct value per register
  logic [6:0]                  status = 7'h5A;
  logic [32*CORE_COUNTERS-1:0] core_snapshot;
  logic [31:0]                 fill_snapshot = 32'h0000_1234;
  logic [32*TX_COUNTERS-1:0]   tx_snapshot;

  initial begin
    for (int i = 0; i < CORE_COUNTERS; i++) core_snapshot[32*i +: 32] = 32'hC0DE_0000 + i;
    for (int i = 0; i < TX_COUNTERS; i++)   tx_snapshot[32*i +: 32]   = 32'h7E57_0000 + i;
  end

  logic        settings_toggle, stop_force, fcs16, scramble, rx_retrain_toggle, tx_retrain_toggle;
  logic        snapshot_toggle, clear_toggle;
  logic [9:0]  lead_words;
  logic [13:0] stop_words, release_words;
  logic [2:0]  soft_reset;
  logic [4:0]  clear_index;

  pos_regs #(.CORE_COUNTERS(CORE_COUNTERS), .TX_COUNTERS(TX_COUNTERS)) dut (
    .clk              (clk),
    .rst              (rst),
    .spi_sck          (sck),
    .spi_cs_n         (cs_n),
    .spi_mosi         (mosi),
    .spi_miso         (miso),
    .status           (status),
    .settings_toggle  (settings_toggle),
    .lead_words       (lead_words),
    .stop_words       (stop_words),
    .release_words    (release_words),
    .stop_force       (stop_force),
    .fcs16            (fcs16),
    .scramble         (scramble),
    .rx_retrain_toggle(rx_retrain_toggle),
    .tx_retrain_toggle(tx_retrain_toggle),
    .soft_reset       (soft_reset),
    .snapshot_toggle  (snapshot_toggle),
    .clear_toggle     (clear_toggle),
    .clear_index      (clear_index),
    .core_snapshot    (core_snapshot),
    .fill_snapshot    (fill_snapshot),
    .core_ready_toggle(snapshot_toggle),
    .tx_snapshot      (tx_snapshot),
    .tx_ready_toggle  (snapshot_toggle),
    .tx_locked        (1'b1)
  );

  int errors = 0;

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    spi.read(address, value);
    expect_value($sformatf("read 0x%02h", address), value, expected);
  endtask

  // a read snapshots the counters exactly when it addresses FILL or a counter
  task automatic expect_snapshot(input logic [6:0] address, input bit snapshot);
    logic previous;
    logic [31:0] value;
    previous = snapshot_toggle;
    spi.read(address, value);
    if ((snapshot_toggle != previous) != snapshot) begin
      $display("ERROR read 0x%02h %s the snapshot toggle", address, snapshot ? "did not move" : "moved");
      errors++;
    end
  endtask

  // the settings bundle is resent every 16 cycles
  task automatic settle();
    repeat (40) @(posedge clk);
  endtask

  logic [6:0] unlisted [4] = '{7'h08, 7'h0F, 7'h1A, 7'h7F};

  initial begin
    logic previous;

    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // reset values and live inputs
    expect_read(7'h00, 32'h504F_5301);
    expect_read(7'h01, 32'h0000_005A);
    expect_read(7'h02, 32'h0000_0001);
    expect_read(7'h03, 32'h0000_0000);
    expect_read(7'h04, 32'd44);
    expect_read(7'h05, 32'd7616);
    expect_read(7'h06, 32'd4096);
    expect_read(7'h07, 32'h0000_1234);
    for (int i = 0; i < CORE_COUNTERS; i++) expect_read(7'h10 + 7'(i), 32'hC0DE_0000 + i);
    for (int i = 0; i < TX_COUNTERS; i++)   expect_read(7'h18 + 7'(i), 32'h7E57_0000 + i);
    foreach (unlisted[i]) expect_read(unlisted[i], 32'h0);

    expect_snapshot(7'h00, 1'b0);
    expect_snapshot(7'h04, 1'b0);
    expect_snapshot(7'h07, 1'b1);
    expect_snapshot(7'h10, 1'b1);
    expect_snapshot(7'h19, 1'b1);

    // settings and their bundle
    spi.write(7'h04, 32'd10);
    expect_read(7'h04, 32'd36);
    spi.write(7'h04, 32'd100);
    spi.write(7'h05, 32'd5000);
    spi.write(7'h06, 32'd3000);
    spi.write(7'h02, 32'h0000_0002);
    expect_read(7'h04, 32'd100);
    expect_read(7'h05, 32'd5000);
    expect_read(7'h06, 32'd3000);
    expect_read(7'h02, 32'h0000_0002);
    settle();
    expect_value("lead_words", 32'(lead_words), 32'd100);
    expect_value("stop_words", 32'(stop_words), 32'd5000);
    expect_value("release_words", 32'(release_words), 32'd3000);
    expect_value("stop_force, scramble", {30'd0, stop_force, scramble}, 32'h2);

    // retrain requests toggle and read back as zero
    previous = rx_retrain_toggle;
    spi.write(7'h02, 32'h0000_0005);
    expect_value("rx retrain toggle", 32'(rx_retrain_toggle != previous), 32'd1);
    previous = tx_retrain_toggle;
    spi.write(7'h02, 32'h0000_0009);
    expect_value("tx retrain toggle", 32'(tx_retrain_toggle != previous), 32'd1);
    expect_read(7'h02, 32'h0000_0001);

    // soft reset bits
    spi.write(7'h03, 32'h0000_0005);
    expect_read(7'h03, 32'h0000_0005);
    expect_value("soft_reset", 32'(soft_reset), 32'h5);
    spi.write(7'h03, 32'h0000_0000);

    // a counter clear names its counter; other writes clear nothing
    previous = clear_toggle;
    spi.write(7'h13, 32'h0);
    expect_value("clear toggle", 32'(clear_toggle != previous), 32'd1);
    expect_value("clear index", 32'(clear_index), 32'd3);
    previous = clear_toggle;
    spi.write(7'h19, 32'h0);
    expect_value("clear index", 32'(clear_index), 32'd9);
    expect_value("clear toggle", 32'(clear_toggle != previous), 32'd1);
    previous = clear_toggle;
    spi.write(7'h1A, 32'h0);
    spi.write(7'h07, 32'h0);
    expect_value("clear toggle after other writes", 32'(clear_toggle != previous), 32'd0);

    // a reset restores the defaults and sends them
    rst = 1'b1;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    expect_read(7'h04, 32'd44);
    expect_read(7'h02, 32'h0000_0001);
    settle();
    expect_value("lead_words after reset", 32'(lead_words), 32'd44);

    if (spi.unknown_bits != 0) begin
      $display("ERROR %0d unknown bits on spi_miso", spi.unknown_bits);
      errors++;
    end
    if (errors == 0) $display("PASS tb_regs_map");
    else             $display("FAIL tb_regs_map with %0d errors", errors);
    $finish;
  end

endmodule
