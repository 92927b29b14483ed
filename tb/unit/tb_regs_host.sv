`timescale 1ps/1ps

module tb_regs_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // 8 MHz with the shortest spi_cs_n high time of the interface manual
  int high_ps = 62500;
  int low_ps  = 62500;
  int lead_ps = 62500;
  int lag_ps  = 62500;
  int gap_ps  = 100000;

  // random wait ahead of each transaction, so that the edges meet reg_clk at every phase
  int jitter_ps = 20000;

  int errors = 0;
  int transfers = 0;

  // state of the transaction under way
  bit          active = 1'b0;
  bit          is_read = 1'b0;
  bit          quiet = 1'b0;
  int          count = 0;
  int          rise_count = 0;
  logic [63:0] bits = '0;
  longint      rise_time [1:64];
  logic        sample [1:64];
  longint      last_rise = -1;
  int          miso_moves = 0;

  logic [31:0] seed = 32'h2545F491;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL %0t ps: spi: %s", $time, message);
  endtask

  function automatic int random(input int n);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(n));
  endfunction

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // count bits go out msb first from bit count-1; spi_cs_n rises after keep rising edges
  task automatic transfer(input logic [63:0] frame, input int frame_bits, input int keep, input bit read);
    if (jitter_ps > 0) #(random(jitter_ps));
    bits = frame;
    count = frame_bits;
    is_read = read;
    rise_count = 0;
    for (int i = 1; i <= 64; i++) sample[i] = 1'b0;
    active = 1'b1;
    cs_n = 1'b0;
    mosi = bits[count - 1];
    #(lead_ps);

    for (int i = 1; i <= keep; i++) begin
      sck = 1'b1;
      rise_time[i] = $time;
      last_rise = $time;
      sample[i] = miso;
      if (miso !== 1'b0 && miso !== 1'b1)
        fail($sformatf("spi_miso unknown at rising edge %0d", i));
      else if (miso !== 1'b0 && (!read || quiet || i <= 8 || i > 48))
        fail($sformatf("spi_miso high at rising edge %0d of a transaction%s", i,
                       quiet ? " that must be ignored" : ""));
      rise_count = i;
      #(high_ps);
      sck = 1'b0;
      if (i < count) mosi = bits[count - 1 - i];
      #(low_ps);
    end

    #(lag_ps - low_ps > 0 ? lag_ps - low_ps : 0);
    cs_n = 1'b1;
    mosi = 1'b0;
    active = 1'b0;
    transfers++;
    #(gap_ps);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    transfer({24'd0, 1'b0, address, data}, 40, 40, 1'b0);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    transfer({16'd0, 1'b1, address, 8'h00, 32'd0}, 48, 48, 1'b1);
    for (int k = 0; k < 32; k++) data[31 - k] = sample[17 + k];
  endtask

  // spi_miso may move only 40 to 100 ns after the rising edge that ends a bit of a read
  always @(miso) begin
    miso_moves++;
    if (miso !== 1'b0 && miso !== 1'b1)
      fail("spi_miso unknown");
    else if (cs_n || !active || quiet) begin
      if (miso !== 1'b0) fail("spi_miso rose outside the data of a read");
    end else if (!is_read)
      fail($sformatf("spi_miso moved in a write after rising edge %0d", rise_count));
    else if (rise_count < 16)
      fail($sformatf("spi_miso moved after rising edge %0d of a read, before the data", rise_count));
    else if ($time - last_rise < 40000 || $time - last_rise > 100000)
      fail($sformatf("spi_miso moved %0d ps after rising edge %0d", $time - last_rise, rise_count));
  end

endmodule
