module pos_rx_deskew #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,
  input  logic               realign,
  input  logic [LANES*8-1:0] octets,
  input  logic [LANES-1:0]   octet_valid,
  input  logic [LANES*2-1:0] lane_slip,
  output logic [LANES*8-1:0] word,
  output logic               word_valid,
  output logic               aligned
);

  import pos_pkg::*;

  typedef enum logic [2:0] {START, MEASURE, SCAN, ARM, RUN} state_t;

  state_t            state;
  logic [2:0]        cycle;
  logic [3:0]        count;
  logic [LANES-1:0]  marker_in, stamped;
  logic              all_stamped;
  logic [4:0]        stamp [LANES];
  logic [4:0]        scan_stamp, latest;
  logic [2:0]        start_cycle;
  logic signed [4:0] offset, latest_offset;
  logic [1:0]        scan_valid;
  logic [31:0]       offsets_seen;
  logic [7:0]        group_seen;
  logic [1:0]        group_top [8];
  logic signed [4:0] largest;

  // Largest offset marked in offsets_seen, whose bit k stands for offset k - 16, in two steps:
  // the highest mark in each group of four, registered, then the highest group.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_seen[g] <= |offsets_seen[4*g +: 4];
      group_top[g]  <= offsets_seen[4*g+3] ? 2'd3 : offsets_seen[4*g+2] ? 2'd2 : offsets_seen[4*g+1] ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    largest = '0;
    for (int g = 0; g < 8; g++) if (group_seen[g]) largest = $signed({3'(g), group_top[g]} ^ 5'b10000);
  end

  logic              flush, run, apply, take, overflow_seen;
  logic              ready_seen, marker_seen;
  logic [LANES-1:0]  nonempty, head_marker, lane_marker_seen, pop, overflow;

  assign flush = !enable || realign || overflow_seen;
  assign run   = state == RUN;
  assign apply = ready_seen;
  assign take  = apply && (aligned || marker_seen);

  // Marker completion time in bits, modulo the 32-bit pattern. A lane's octet
  // leaves the gearbox slip bits after its last bit arrived.
  always_comb begin
    for (int i = 0; i < LANES; i++)
      marker_in[i] = octet_valid[i] && octets[8*i +: 8] == TRAIN_MARKER;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      if (marker_in[i]) stamp[i] <= {cycle, 2'b00} - 5'(lane_slip[2*i +: 2]);
  end

  // The lane fifos start taking octets just after the latest lane's marker,
  // so all of them begin in the same word period. With the skew below 16
  // bits, the latest lane is the one furthest after lane 0.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= START;
      cycle         <= '0;
      count         <= '0;
      stamped       <= '0;
      all_stamped   <= 1'b0;
      latest_offset <= '0;
      latest        <= '0;
      start_cycle   <= '0;
      scan_valid    <= '0;
      offsets_seen  <= '0;
      scan_stamp    <= '0;
      offset        <= '0;
    end else begin
      cycle       <= cycle + 1'b1;
      count       <= count + 1'b1;
      stamped     <= stamped | marker_in;
      all_stamped <= &stamped;

      // Scan pipeline: lane stamp, offset to lane 0, and a mark per offset seen. Marking
      // instead of a running maximum keeps a compare out of a one-cycle loop.
      scan_valid <= {scan_valid[0], state == SCAN};
      scan_stamp <= stamp[count];
      offset     <= $signed(scan_stamp - stamp[0]);
      if (scan_valid[1]) offsets_seen[5'(offset) ^ 5'b10000] <= 1'b1;

      if (flush) begin
        state   <= START;
        stamped <= '0;
      end else begin
        case (state)
          START: begin
            stamped <= '0;
            count   <= '0;
            state   <= MEASURE;
          end

          // every lane stamped, then one more pattern period
          MEASURE: begin
            if (!all_stamped) count <= '0;
            if (count == 4'd15) begin
              offsets_seen <= '0;
              state        <= SCAN;
            end
          end

          SCAN: begin
            if (count == 4'(LANES - 1)) begin
              count <= '0;
              state <= ARM;
            end
          end

          // start in the cycle after the latest lane's marker, once the last marks of the
          // scan have passed through the group registers and the three below
          ARM: begin
            latest_offset <= largest;
            latest        <= stamp[0] + 5'(latest_offset);
            start_cycle   <= 3'((latest + 5'd7) >> 2);
            if (count > 4'd6 && cycle == start_cycle) state <= RUN;
          end

          default: ;
        endcase
      end
    end
  end

  // Per-lane fifo of 8 octets, each with its marker flag. The head and the
  // ready flag are registered from the read pointer after this cycle's pop
  // and count only entries written before this cycle, so they need no bypass.
  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [8:0] store [8];
    logic [3:0] write_ptr, read_ptr, read_next, read_after;
    logic [8:0] head;
    logic       full, write;

    assign full           = (write_ptr - read_ptr) == 4'd8;
    assign write          = octet_valid[i] && !full;
    assign pop[i]         = apply && (aligned || marker_seen || !lane_marker_seen[i]);
    assign read_after     = read_ptr + 1'b1;
    assign read_next      = pop[i] ? read_after : read_ptr;
    assign head_marker[i] = head[8];

    always_ff @(posedge clk) begin
      if (write) store[write_ptr[2:0]] <= {octets[8*i +: 8] == TRAIN_MARKER, octets[8*i +: 8]};
      head <= store[read_next[2:0]];
      if (apply) word[8*i +: 8] <= head[7:0];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        write_ptr   <= '0;
        read_ptr    <= '0;
        nonempty[i] <= 1'b0;
        overflow[i] <= 1'b0;
      end else if (flush || !run) begin
        write_ptr   <= '0;
        read_ptr    <= '0;
        nonempty[i] <= 1'b0;
        overflow[i] <= 1'b0;
      end else begin
        overflow[i] <= octet_valid[i] && full;
        if (write) write_ptr <= write_ptr + 1'b1;
        read_ptr    <= read_next;
        nonempty[i] <= pop[i] ? write_ptr != read_after : write_ptr != read_ptr;
      end
    end
  end

  // Decisions are taken on one cycle and applied on the next, so the heads
  // seen are still the heads popped. The cycle after a pop still shows the
  // heads from before it and takes no decision, so a word leaves at most every
  // other cycle, but as soon as the latest lane has its octet.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready_seen       <= 1'b0;
      marker_seen      <= 1'b0;
      lane_marker_seen <= '0;
      aligned          <= 1'b0;
      word_valid       <= 1'b0;
      overflow_seen    <= 1'b0;
    end else begin
      overflow_seen    <= |overflow;
      ready_seen       <= !ready_seen && &nonempty && run && !flush;
      marker_seen      <= &head_marker;
      lane_marker_seen <= head_marker;
      word_valid       <= take && !flush;
      if (flush || !run) aligned <= 1'b0;
      else if (take)     aligned <= 1'b1;
    end
  end

endmodule
