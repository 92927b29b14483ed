module pos_rx_lane (
  input  logic       clk_rx_eclk,
  input  logic       clk_rx,
  input  logic       rst,
  input  logic       gear_rst,
  input  logic       pad,

  input  logic       train_load,
  input  logic       train_move,
  input  logic [6:0] train_tap,
  input  logic       train_phase,
  input  logic       scan_clear,
  input  logic       scan_sample,
  input  logic       scan_judge,
  input  logic       centring,
  input  logic       slip_clear,
  input  logic       slip_sample,
  input  logic       slip_judge,

  output logic       eye_found,
  output logic       centred,
  output logic       slip_found,
  output logic [7:0] octet,
  output logic       octet_valid,
  output logic [2:0] slip
);

  logic delayed;
  logic delay_load, delay_move;
  logic [3:0] q;

  DELAYF #(
    .DEL_MODE ("USER_DEFINED"),
    .DEL_VALUE(0)
  ) delay (
    .A        (pad),
    .LOADN    (~delay_load),
    .MOVE     (delay_move),
    .DIRECTION(1'b0),
    .Z        (delayed),
    .CFLAG    ()
  );

  // Q0 is the earliest of the four bits
  IDDRX2F gearing (
    .D      (delayed),
    .SCLK   (clk_rx),
    .ECLK   (clk_rx_eclk),
    .RST    (gear_rst),
    .ALIGNWD(1'b0),
    .Q0     (q[3]),
    .Q1     (q[2]),
    .Q2     (q[1]),
    .Q3     (q[0])
  );

  pos_rx_lane_align align (
    .clk        (clk_rx),
    .rst        (rst),
    .nibble     (q),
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
    .delay_load (delay_load),
    .delay_move (delay_move),
    .eye_found  (eye_found),
    .centred    (centred),
    .slip_found (slip_found),
    .octet      (octet),
    .octet_valid(octet_valid),
    .slip       (slip)
  );

endmodule

// One lane's gearbox and training datapath. The steps are sequenced for all
// lanes at once by pos_rx_train, and every lane keeps its own eye and slip.
module pos_rx_lane_align #(
  parameter int MIN_EYE = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] nibble,

  input  logic       train_load,
  input  logic       train_move,
  input  logic [6:0] train_tap,
  input  logic       train_phase,
  input  logic       scan_clear,
  input  logic       scan_sample,
  input  logic       scan_judge,
  input  logic       centring,
  input  logic       slip_clear,
  input  logic       slip_sample,
  input  logic       slip_judge,

  output logic       delay_load,
  output logic       delay_move,
  output logic       eye_found,
  output logic       centred,
  output logic       slip_found,
  output logic [7:0] octet,
  output logic       octet_valid,
  output logic [2:0] slip
);

  import pos_pkg::*;

  // gearbox: bits[3:0] is the newest nibble, higher bits are older
  logic [35:0] bits;

  always_ff @(posedge clk) begin
    bits <= {bits[31:0], nibble};
    if (train_phase != slip[2]) octet <= bits[6'(slip[1:0]) +: 8];
  end

  // eye scan: the pattern repeats every 32 bits and changes every nibble
  logic       unstable, changing;
  logic [7:0] run_length, best_length;
  logic [6:0] best_end, target;

  // octet rotation
  logic seen_marker, seen_filler, bad_octet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      octet_valid <= 1'b0;
      delay_load  <= 1'b1;
      delay_move  <= 1'b0;
      unstable    <= 1'b0;
      changing    <= 1'b0;
      run_length  <= '0;
      best_length <= '0;
      best_end    <= '0;
      target      <= '0;
      centred     <= 1'b0;
      seen_marker <= 1'b0;
      seen_filler <= 1'b0;
      bad_octet   <= 1'b0;
      slip        <= '0;
      slip_found  <= 1'b0;
    end else begin
      octet_valid <= train_phase != slip[2];
      delay_load  <= train_load;
      delay_move  <= train_move && !(centring && centred);
      target      <= best_end - 7'((best_length - 1'b1) >> 1);

      if (scan_clear) begin
        unstable <= 1'b0;
        changing <= 1'b0;
      end else if (scan_sample) begin
        if (bits[3:0] != bits[35:32]) unstable <= 1'b1;
        if (bits[3:0] != bits[7:4])   changing <= 1'b1;
      end

      if (train_load && !centring) begin
        run_length  <= '0;
        best_length <= '0;
      end else if (scan_judge) begin
        if (!unstable && changing) begin
          run_length <= run_length + 1'b1;
          if (run_length >= best_length) begin
            best_length <= run_length + 1'b1;
            best_end    <= train_tap;
          end
        end else begin
          run_length <= '0;
        end
      end

      if (!centring)                   centred <= 1'b0;
      else if (train_tap == target)    centred <= 1'b1;

      if (slip_clear) begin
        seen_marker <= 1'b0;
        seen_filler <= 1'b0;
        bad_octet   <= 1'b0;
      end else if (slip_sample && octet_valid) begin
        if (octet == TRAIN_MARKER)     seen_marker <= 1'b1;
        else if (octet == TRAIN_OCTET) seen_filler <= 1'b1;
        else                           bad_octet   <= 1'b1;
      end

      if (train_load) begin
        slip       <= '0;
        slip_found <= 1'b0;
      end else if (slip_judge && !slip_found) begin
        if (!bad_octet && seen_marker && seen_filler) slip_found <= 1'b1;
        else                                          slip       <= slip + 1'b1;
      end
    end
  end

  assign eye_found = best_length >= 8'(MIN_EYE);

endmodule

// Training sequence shared by the lanes: every DELAYF is stepped across its
// taps together, each lane keeps its own widest eye, the lanes are moved up to
// their own centres, and then every lane tries the eight slips.
module pos_rx_train #(
  parameter int LANES      = 16,
  parameter int SETTLE     = 16,
  parameter int SCAN_DWELL = 128,
  parameter int SLIP_DWELL = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic [LANES-1:0] eye_found,
  input  logic [LANES-1:0] centred,
  input  logic [LANES-1:0] slip_found,

  output logic             train_load,
  output logic             train_move,
  output logic [6:0]       train_tap,
  output logic             train_phase,
  output logic             scan_clear,
  output logic             scan_sample,
  output logic             scan_judge,
  output logic             centring,
  output logic             slip_clear,
  output logic             slip_sample,
  output logic             slip_judge,
  output logic             trained
);

  typedef enum logic [3:0] {
    LOAD, SETTLE_SCAN, SCAN, STEP, LOAD_CENTRE, CENTRE, CENTRE_WAIT, SETTLE_SLIP, SLIP, DONE
  } state_t;

  state_t     state;
  logic [6:0] timer;
  logic [2:0] tries;

  // The lane flags are ANDed a cycle ahead, so the 16-lane reductions stay out of the state
  // decisions. Every step waits at least 3 cycles after the lanes last changed them.
  logic all_eyes, all_centred, all_slips;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      all_eyes    <= 1'b0;
      all_centred <= 1'b0;
      all_slips   <= 1'b0;
    end else begin
      all_eyes    <= &eye_found;
      all_centred <= &centred;
      all_slips   <= &slip_found;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= LOAD;
      timer       <= '0;
      tries       <= '0;
      train_load  <= 1'b1;
      train_move  <= 1'b0;
      train_tap   <= '0;
      train_phase <= 1'b0;
      scan_clear  <= 1'b0;
      scan_sample <= 1'b0;
      scan_judge  <= 1'b0;
      centring    <= 1'b0;
      slip_clear  <= 1'b0;
      slip_sample <= 1'b0;
      slip_judge  <= 1'b0;
      trained     <= 1'b0;
    end else begin
      train_phase <= ~train_phase;
      timer       <= timer + 1'b1;
      train_move  <= 1'b0;
      scan_clear  <= 1'b0;
      scan_judge  <= 1'b0;
      slip_clear  <= 1'b0;
      slip_judge  <= 1'b0;

      if (restart) begin
        state       <= LOAD;
        timer       <= '0;
        train_load  <= 1'b1;
        centring    <= 1'b0;
        scan_sample <= 1'b0;
        slip_sample <= 1'b0;
        trained     <= 1'b0;
      end else begin
        case (state)
          // all delays to tap 0
          LOAD: begin
            train_load <= 1'b1;
            train_tap  <= '0;
            centring   <= 1'b0;
            if (timer == 7'd3) begin
              train_load <= 1'b0;
              timer      <= '0;
              state      <= SETTLE_SCAN;
            end
          end

          SETTLE_SCAN: begin
            scan_clear <= 1'b1;
            if (timer == 7'(SETTLE - 1)) begin
              timer       <= '0;
              scan_sample <= 1'b1;
              state       <= SCAN;
            end
          end

          // one dwell per tap
          SCAN: begin
            if (timer == 7'(SCAN_DWELL - 1)) begin
              scan_sample <= 1'b0;
              scan_judge  <= 1'b1;
              timer       <= '0;
              if (train_tap == 7'd127) state <= LOAD_CENTRE;
              else                     state <= STEP;
            end
          end

          STEP: begin
            train_move <= 1'b1;
            train_tap  <= train_tap + 1'b1;
            timer      <= '0;
            state      <= SETTLE_SCAN;
          end

          // back to tap 0, then up to each lane's centre
          LOAD_CENTRE: begin
            train_load <= 1'b1;
            train_tap  <= '0;
            centring   <= 1'b1;
            if (timer == 7'd3) begin
              train_load <= 1'b0;
              timer      <= '0;
              if (all_eyes) state <= CENTRE_WAIT;
              else            state <= LOAD;
            end
          end

          CENTRE: begin
            timer <= '0;
            if (all_centred) begin
              tries <= '0;
              state <= SETTLE_SLIP;
            end else if (train_tap == 7'd127) begin
              state <= LOAD;
            end else begin
              train_move <= 1'b1;
              train_tap  <= train_tap + 1'b1;
              state      <= CENTRE_WAIT;
            end
          end

          CENTRE_WAIT: begin
            if (timer == 7'd3) state <= CENTRE;
          end

          // the eight octet rotations, each lane keeping the first that fits
          SETTLE_SLIP: begin
            slip_clear <= 1'b1;
            if (timer == 7'(SETTLE - 1)) begin
              timer       <= '0;
              slip_sample <= 1'b1;
              state       <= SLIP;
            end
          end

          SLIP: begin
            if (timer == 7'(SLIP_DWELL - 1)) begin
              slip_sample <= 1'b0;
              slip_judge  <= 1'b1;
              timer       <= '0;
              tries       <= tries + 1'b1;
              if (tries == 3'd7) state <= DONE;
              else               state <= SETTLE_SLIP;
            end
          end

          DONE: begin
            if (timer == 7'd3) begin
              timer <= 7'd3;
              if (!all_slips) begin
                timer <= '0;
                state <= LOAD;
              end else begin
                trained <= 1'b1;
              end
            end
          end

          default: state <= LOAD;
        endcase
      end
    end
  end

endmodule
