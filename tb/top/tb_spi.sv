`timescale 1ps/1ps

module tb_spi (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real mhz = 8.0;
  integer half_ps;
  integer gap_ps = 120000;
  real last_rise = 0.0;
  integer transfers = 0;
  integer unknown_bits = 0;
  integer high_bits = 0;
  integer last_high_bits = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    void'($value$plusargs("spi_mhz=%f", mhz));
    if (mhz <= 0.0 || mhz > 10.0) begin
      $display("FATAL spi: %0.2f MHz is outside the port's 10 MHz", mhz);
      $finish;
    end
    half_ps = $rtoi(1.0e6 / mhz / 2.0 + 0.999);
  end

  task automatic shift(input logic [7:0] out_bits, input int count, output logic [31:0] in_bits);
    in_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      mosi = (i < 8) ? out_bits[i] : 1'b0;
      #(half_ps);
      sck = 1'b1;
      last_rise = $realtime;
      if (miso !== 1'b0 && miso !== 1'b1)
        unknown_bits++;
      if (miso === 1'b1)
        high_bits++;
      in_bits = {in_bits[30:0], miso === 1'b1};
      #(half_ps);
      sck = 1'b0;
    end
  endtask

  task automatic begin_transfer();
    high_bits = 0;
    cs_n = 1'b0;
    #(half_ps);
  endtask

  task automatic end_transfer();
    #(half_ps);
    cs_n = 1'b1;
    mosi = 1'b0;
    transfers++;
    last_high_bits = high_bits;
    #(gap_ps);
  endtask

  // last_rise holds the 40th rising edge, where the write takes effect
  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    begin_transfer();
    shift({1'b0, address}, 8, unused);
    for (int i = 3; i >= 0; i--)
      shift(data[8 * i +: 8], 8, unused);
    end_transfer();
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    logic [31:0] unused;
    begin_transfer();
    shift({1'b1, address}, 8, unused);
    shift(8'h00, 8, unused);
    shift(8'h00, 32, data);
    end_transfer();
  endtask

  // a write that spi_cs_n cuts after the given number of bits
  task automatic cut_write(input logic [6:0] address, input logic [31:0] data, input int bits);
    logic [39:0] frame;
    logic [31:0] unused;
    frame = {1'b0, address, data};
    begin_transfer();
    for (int i = 39; i >= 40 - bits; i--)
      shift({7'd0, frame[i]}, 1, unused);
    end_transfer();
  endtask

endmodule
