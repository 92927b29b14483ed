module two_clocks (
  input  logic       osc_clk,
  input  logic       ref_clk_p,
  input  logic       reset_n,
  input  logic       spi_mosi,
  output logic [3:0] status
);

  // osc_clk side
  logic [3:0] count, count_next, pointer, data;
  logic       mosi, flag, toggle;

  pos_sync2 mosi_sync (.clk(osc_clk), .rst(1'b0), .d(spi_mosi), .q(mosi));

  assign count_next = count + 4'd1;

  always_ff @(posedge osc_clk) begin
    count <= count_next;
    flag  <= mosi;
    if (count == 4'd15) begin
      data   <= count_next ^ {4{mosi}};
      toggle <= !toggle;
    end
  end

`ifdef PLANT_GRAY_LOGIC
  // the pointer is coded after its register
  assign pointer = count ^ (count >> 1);
`else
  always_ff @(posedge osc_clk) pointer <= count_next ^ (count_next >> 1);
`endif

  // ref_clk_p side
  logic       reset, level_seen, mixed_seen, toggle_seen, toggle_last, plain;
  logic [3:0] pointer_seen, captured;

  pos_reset_sync reset_sync (.clk(ref_clk_p), .rst_in(!reset_n), .rst_out(reset));

  pos_sync2 level_sync (.clk(ref_clk_p), .rst(reset), .d(flag), .q(level_seen));
  pos_sync2 #(.WIDTH(4)) pointer_sync (.clk(ref_clk_p), .rst(reset), .d(pointer), .q(pointer_seen));
  pos_sync2 toggle_sync (.clk(ref_clk_p), .rst(reset), .d(toggle), .q(toggle_seen));

`ifdef PLANT_MIXED
  pos_sync2 mixed_sync (.clk(ref_clk_p), .rst(reset), .d(data[0] ^ spi_mosi), .q(mixed_seen));
`else
  pos_sync2 mixed_sync (.clk(ref_clk_p), .rst(reset), .d(data[0]), .q(mixed_seen));
`endif

  always_ff @(posedge ref_clk_p or posedge reset) begin
    if (reset) begin
      toggle_last <= 1'b0;
      captured    <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) captured <= data;
    end
  end

`ifdef PLANT_DIRECT
  always_ff @(posedge ref_clk_p) plain <= data[1];
`else
  assign plain = 1'b0;
`endif

  always_ff @(posedge ref_clk_p) status <= {^pointer_seen, level_seen ^ plain, ^captured, mixed_seen};

endmodule
