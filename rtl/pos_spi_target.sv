module pos_spi_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // register side
  output logic        addr_valid,
  output logic        addr_read,
  output logic [6:0]  addr,
  output logic        write_valid,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // initial value as loaded at configuration, for four-state simulation before the PLL locks
  logic miso_q = 1'b0;
  logic sck, cs_n, mosi;
  logic sck_last;

  // The pins are sampled through the reset, so that a transaction under way at the release shows
  // spi_cs_n low and stays blocked. A synchronizer reset to the idle level would show it high.
  pos_sync2 #(.WIDTH(3), .RESET_VALUE(3'b010)) sync_pins (
    .clk(clk), .rst(1'b0), .d({spi_sck, spi_cs_n, spi_mosi}), .q({sck, cs_n, mosi}));

  logic        rise;
  logic [5:0]  count;
  logic [39:0] shift_in;
  logic [31:0] shift_out;
  logic        reading;
  logic        blocked;

  assign rise = sck && !sck_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sck_last    <= 1'b0;
      count       <= '0;
      shift_in    <= '0;
      shift_out   <= '0;
      reading     <= 1'b0;
      addr_valid  <= 1'b0;
      addr_read   <= 1'b0;
      addr        <= '0;
      write_valid <= 1'b0;
      write_data  <= '0;
      miso_q    <= 1'b0;
      // a transaction already under way at release is ignored up to chip select high
      blocked     <= 1'b1;
    end else begin
      sck_last    <= sck;
      addr_valid  <= 1'b0;
      write_valid <= 1'b0;

      if (cs_n) begin
        count    <= '0;
        reading  <= 1'b0;
        blocked  <= 1'b0;
        miso_q <= 1'b0;
      end else if (rise && !blocked) begin
        shift_in <= {shift_in[38:0], mosi};
        if (count != 6'd63) count <= count + 6'd1;

        // command octet complete
        if (count == 6'd7) begin
          addr_valid <= 1'b1;
          addr_read  <= shift_in[6];
          addr       <= {shift_in[5:0], mosi};
          reading    <= shift_in[6];
        end

        if (count == 6'd39 && !reading) begin
          write_valid <= 1'b1;
          write_data  <= {shift_in[30:0], mosi};
        end

        // read data goes out after the dummy octet, one bit per rising edge
        if (reading) begin
          if (count == 6'd15) begin
            miso_q  <= read_data[31];
            shift_out <= {read_data[30:0], 1'b0};
          end else if (count > 6'd15 && count < 6'd47) begin
            miso_q  <= shift_out[31];
            shift_out <= {shift_out[30:0], 1'b0};
          end else if (count >= 6'd47) begin
            miso_q <= 1'b0;
          end
        end
      end
    end
  end

  assign spi_miso = miso_q;

endmodule
