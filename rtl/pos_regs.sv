module pos_regs #(
  parameter int CORE_COUNTERS = 8,
  parameter int TX_COUNTERS   = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // live state, already in this domain
  input  logic [6:0]  status,

  // settings to the core and tx domains, resent every 16 cycles
  output logic        settings_toggle,
  output logic [9:0]  lead_words,
  output logic [13:0] stop_words,
  output logic [13:0] release_words,
  output logic        stop_force,
  output logic        fcs16,
  output logic        scramble,
  output logic        rx_retrain_toggle = 1'b0,
  output logic        tx_retrain_toggle = 1'b0,
  output logic [2:0]  soft_reset,

  // counter banks
  output logic        snapshot_toggle = 1'b0,
  output logic        clear_toggle = 1'b0,
  output logic [4:0]  clear_index = '0,
  input  logic [32*CORE_COUNTERS-1:0] core_snapshot,
  input  logic [31:0]                 fill_snapshot,
  input  logic                        core_ready_toggle,
  input  logic [32*TX_COUNTERS-1:0]   tx_snapshot,
  input  logic                        tx_ready_toggle,
  input  logic                        tx_locked
);

  import pos_pkg::*;

  localparam logic [6:0] ADDR_ID       = 7'h00;
  localparam logic [6:0] ADDR_STATUS   = 7'h01;
  localparam logic [6:0] ADDR_CONTROL  = 7'h02;
  localparam logic [6:0] ADDR_RESET    = 7'h03;
  localparam logic [6:0] ADDR_LEAD     = 7'h04;
  localparam logic [6:0] ADDR_STOP     = 7'h05;
  localparam logic [6:0] ADDR_RELEASE  = 7'h06;
  localparam logic [6:0] ADDR_FILL     = 7'h07;
  localparam logic [6:0] ADDR_COUNTERS = 7'h10;

  localparam int COUNTERS = CORE_COUNTERS + TX_COUNTERS;

  logic        addr_valid, addr_read, write_valid;
  logic [6:0]  addr;
  logic [31:0] write_data, read_data;

  pos_spi_target spi (
    .clk(clk), .rst(rst),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .addr_valid(addr_valid), .addr_read(addr_read), .addr(addr),
    .write_valid(write_valid), .write_data(write_data), .read_data(read_data));

  // register file
  logic [3:0] resend;
  logic [9:0] lead_reg;
  logic [13:0] stop_reg, release_reg;
  logic       scramble_reg, stop_force_reg, fcs16_reg;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lead_reg          <= 10'(LEAD_DEFAULT);
      stop_reg          <= 14'(STOP_DEFAULT);
      release_reg       <= 14'(RELEASE_DEFAULT);
      scramble_reg      <= 1'b1;
      stop_force_reg    <= 1'b0;
      fcs16_reg         <= 1'b0;
      soft_reset        <= '0;
    end else if (write_valid) begin
      case (addr)
        ADDR_CONTROL: begin
          scramble_reg   <= write_data[0];
          stop_force_reg <= write_data[1];
          fcs16_reg      <= write_data[4];
        end
        ADDR_RESET:   soft_reset  <= write_data[2:0];
        ADDR_LEAD:    lead_reg    <= (write_data[9:0] < 10'(LEAD_FLOOR)) ? 10'(LEAD_FLOOR) : write_data[9:0];
        ADDR_STOP:    stop_reg    <= write_data[13:0];
        ADDR_RELEASE: release_reg <= write_data[13:0];
        default: ;
      endcase
    end
  end

  // The request toggles and the clear index keep their levels through a reset, so that a reset of
  // this domain alone makes no edge in the core or tx domains, which keep running. They change only
  // on a transfer, and the SPI target passes none in the reset.
  always_ff @(posedge clk) begin
    if (addr_valid && addr_read && (addr == ADDR_FILL || addr >= ADDR_COUNTERS))
      snapshot_toggle <= !snapshot_toggle;

    if (write_valid) begin
      if (addr == ADDR_CONTROL && write_data[2]) rx_retrain_toggle <= !rx_retrain_toggle;
      if (addr == ADDR_CONTROL && write_data[3]) tx_retrain_toggle <= !tx_retrain_toggle;

      if (addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 7'(COUNTERS)) begin
        clear_index  <= 5'(addr - ADDR_COUNTERS);
        clear_toggle <= !clear_toggle;
      end
    end
  end

  // settings bundle: loaded and toggled together, then held for 16 cycles
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      resend          <= '0;
      settings_toggle <= 1'b0;
      lead_words      <= 10'(LEAD_DEFAULT);
      stop_words      <= 14'(STOP_DEFAULT);
      release_words   <= 14'(RELEASE_DEFAULT);
      stop_force      <= 1'b0;
      fcs16           <= 1'b0;
      scramble        <= 1'b1;
    end else begin
      resend <= resend + 4'd1;
      if (resend == 4'd15) begin
        settings_toggle <= !settings_toggle;
        lead_words      <= lead_reg;
        stop_words      <= stop_reg;
        release_words   <= release_reg;
        stop_force      <= stop_force_reg;
        fcs16           <= fcs16_reg;
        scramble        <= scramble_reg;
      end
    end
  end

  // snapshot capture, one bundle per bank
  logic core_ready, tx_ready;
  logic core_ready_seen = 1'b0;
  logic tx_ready_seen = 1'b0;
  logic [32*CORE_COUNTERS-1:0] core_capture;
  logic [31:0]                 fill_capture;
  logic [32*TX_COUNTERS-1:0]   tx_capture;

  pos_sync2 core_snapshot_sync (.clk(clk), .rst(1'b0), .d(core_ready_toggle), .q(core_ready));
  pos_sync2 tx_snapshot_sync (.clk(clk), .rst(1'b0), .d(tx_ready_toggle), .q(tx_ready));

  always_ff @(posedge clk) begin
    core_ready_seen <= core_ready;
    tx_ready_seen   <= tx_ready;
  end

  // The tx clock can stop while its domain is in reset, and then no snapshot comes back. The tx
  // capture is therefore held at 0 while the tx domain is held in reset from this side.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      core_capture <= '0;
      fill_capture <= '0;
      tx_capture   <= '0;
    end else begin
      if (core_ready != core_ready_seen) begin
        core_capture <= core_snapshot;
        fill_capture <= fill_snapshot;
      end

      if (soft_reset[2] || !tx_locked)
        tx_capture <= '0;
      else if (tx_ready != tx_ready_seen)
        tx_capture <= tx_snapshot;
    end
  end

  // read multiplexer
  logic [32*COUNTERS-1:0] counters;
  assign counters = {tx_capture, core_capture};

  always_comb begin
    read_data = '0;
    case (addr)
      ADDR_ID:      read_data = 32'h504F5301;
      ADDR_STATUS:  read_data = 32'(status);
      ADDR_CONTROL: read_data = {27'd0, fcs16_reg, 2'b00, stop_force_reg, scramble_reg};
      ADDR_RESET:   read_data = {29'd0, soft_reset};
      ADDR_LEAD:    read_data = 32'(lead_reg);
      ADDR_STOP:    read_data = 32'(stop_reg);
      ADDR_RELEASE: read_data = 32'(release_reg);
      ADDR_FILL:    read_data = fill_capture;
      default: begin
        for (int i = 0; i < COUNTERS; i++)
          if (addr == ADDR_COUNTERS + 7'(i)) read_data = counters[32*i +: 32];
      end
    endcase
  end

endmodule
