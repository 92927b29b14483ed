module two_clocks (
  input  logic       osc_clk,
  input  logic       ref_clk_p,
  input  logic       reset_n,
  input  logic       spi_mosi,
  output logic [3:0] status
);

  // osc_clk side
  logic [3:0] count, count_next, pointer, data;
  logic       mosi, flag, toggle, osc_reset;

  pos_reset_sync osc_reset_sync (.clk(osc_clk), .rst_in(!reset_n), .rst_out(osc_reset));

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
  logic       stop, stopped, stopped_seen, leak;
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

  // Either domain's reset sets the stop flag at once, as on one side of a fifo, so the flag
  // changes asynchronously to ref_clk_p when osc_clk's reset asserts alone.
  pos_reset_sync stop_reset (.clk(ref_clk_p), .rst_in(reset || osc_reset), .rst_out(stop));

  always_ff @(posedge ref_clk_p or posedge stop) begin
    if (stop)            stopped <= 1'b1;
    else if (level_seen) stopped <= 1'b0;
  end

  pos_sync2 #(.RESET_VALUE(1'b1)) stop_sync (.clk(ref_clk_p), .rst(reset), .d(stopped), .q(stopped_seen));

`ifdef PLANT_RESET_LEAK
  always_ff @(posedge ref_clk_p or posedge reset) begin
    if (reset) leak <= 1'b0;
    else       leak <= stopped;
  end
`else
  assign leak = 1'b0;
`endif

`ifdef PLANT_DIRECT
  always_ff @(posedge ref_clk_p) plain <= data[1];
`else
  assign plain = 1'b0;
`endif

  always_ff @(posedge ref_clk_p) status <= {^pointer_seen ^ leak, level_seen ^ plain, ^captured, mixed_seen ^ stopped_seen};

endmodule
