module pos_counter_bank #(
  parameter int COUNT = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2*COUNT-1:0]    increment,
  input  logic [31:0]           gauge,

  // from the register domain: toggles and a bundle held stable around them
  input  logic                  snapshot_toggle,
  input  logic                  clear_toggle,
  input  logic [4:0]            clear_index,

  // to the register domain: snapshot bundle and its toggle
  output logic [32*COUNT-1:0]   snapshot = '0,
  output logic [31:0]           gauge_snapshot = '0,
  output logic                  ready_toggle = 1'b0
);

  logic        snapshot_seen = 1'b0;
  logic        clear_seen = 1'b0;
  logic        snapshot_sync, clear_sync;
  logic [4:0]  clear_target = '0;
  logic        clear_due;
  logic [31:0] counter [COUNT];
  logic [31:0] gauge_seen;
  logic [2*COUNT-1:0] event_seen;

  // The toggles are sampled through the reset, so that the release shows no edge that the register
  // domain did not make. A clear that arrives during the reset is dropped, and the counters are
  // held at 0 meanwhile.
  pos_sync2 #(.WIDTH(2)) sync_toggles (
    .clk(clk), .rst(1'b0), .d({snapshot_toggle, clear_toggle}), .q({snapshot_sync, clear_sync}));

  // The snapshot and its toggle have no reset, so that a reset of this domain cannot change the
  // snapshot while the register domain captures it. A snapshot taken in the reset reads 0 because
  // the counters and the gauge register are held at 0.
  always_ff @(posedge clk) begin
    snapshot_seen <= snapshot_sync;
    clear_seen    <= clear_sync;

    if (clear_sync != clear_seen) clear_target <= clear_index;

    if (snapshot_sync != snapshot_seen) begin
      for (int i = 0; i < COUNT; i++) snapshot[32*i +: 32] <= counter[i];
      gauge_snapshot <= gauge_seen;
      ready_toggle   <= !ready_toggle;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_seen <= '0;
      gauge_seen <= '0;
      clear_due  <= 1'b0;
      for (int i = 0; i < COUNT; i++) counter[i] <= '0;
    end else begin
      // Events are taken through a register, so that the logic that raises them in the line or
      // the writer is not in series with the counter's carry chain.
      event_seen <= increment;
      gauge_seen <= gauge;

      // the clear acts one cycle after its index is captured
      clear_due <= clear_sync != clear_seen;

      for (int i = 0; i < COUNT; i++) begin
        // events of the clearing cycle count after the clear
        if (clear_due && clear_target == 5'(i))
          counter[i] <= 32'(event_seen[2*i +: 2]);
        else
          counter[i] <= counter[i] + 32'(event_seen[2*i +: 2]);
      end
    end
  end

endmodule
