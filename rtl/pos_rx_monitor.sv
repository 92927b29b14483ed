module pos_rx_monitor #(
  parameter int LOST_CYCLES     = 8,
  parameter int PRESENT_TOGGLES = 16,
  parameter int STEP_CYCLES     = 16,
  parameter int START_TIMEOUT   = 4096,
  parameter int DRAIN_CYCLES    = 8
) (
  input  logic clk_rx,
  input  logic clk_core,
  input  logic rst_core,
  input  logic link_lost,
  input  logic loss_read,
  input  logic retrain,
  input  logic soft_reset,
  output logic clock_present,
  output logic lf_hold,
  output logic rx_rst_req,
  output logic eclk_stop,
  output logic clkdiv_rst
);

  // The divider is never reset, so a held rx reset cannot look like a lost
  // clock. Its initial value only serves simulation.
  logic [2:0] divider = 3'd0;

  always_ff @(posedge clk_rx) divider <= divider + 1'b1;

  logic toggle_level, toggle_last;

  pos_sync2 divider_sync (.clk(clk_core), .rst(rst_core), .d(divider[2]), .q(toggle_level));

  // clock monitor
  logic [$clog2(LOST_CYCLES)-1:0]     gap;
  logic [$clog2(PRESENT_TOGGLES)-1:0] toggles;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      toggle_last   <= 1'b0;
      gap           <= '0;
      toggles       <= '0;
      clock_present <= 1'b0;
    end else begin
      toggle_last <= toggle_level;
      if (toggle_level != toggle_last) begin
        gap <= '0;
        if (toggles == $bits(toggles)'(PRESENT_TOGGLES - 1)) clock_present <= 1'b1;
        else                                                  toggles <= toggles + 1'b1;
      end else if (gap == $bits(gap)'(LOST_CYCLES - 1)) begin
        toggles       <= '0;
        clock_present <= 1'b0;
      end else begin
        gap <= gap + 1'b1;
      end
    end
  end

  // gearing restart sequencer, monitor ignored outside RUN
  // SOFT_RESET.RX stops reading and resets rx as a loss does, holds the sequencer in HOLD while it
  // is set and leaves it through the same gearing restart.
  typedef enum logic [2:0] {HOLD, STOP, DIVIDER_RESET, DIVIDER_RELEASE, START, RUN, DRAIN, HALT} state_t;

  state_t state;
  logic [$clog2(START_TIMEOUT)-1:0] timer;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state      <= HOLD;
      timer      <= '0;
      lf_hold    <= 1'b1;
      rx_rst_req <= 1'b1;
      eclk_stop  <= 1'b0;
      clkdiv_rst <= 1'b0;
    end else begin
      timer <= timer + 1'b1;

      case (state)
        HOLD: begin
          timer <= '0;
          if (clock_present && !soft_reset) begin
            eclk_stop <= 1'b1;
            state     <= STOP;
          end
        end

        STOP: begin
          if (timer == $bits(timer)'(STEP_CYCLES - 1)) begin
            timer      <= '0;
            clkdiv_rst <= 1'b1;
            state      <= DIVIDER_RESET;
          end
        end

        DIVIDER_RESET: begin
          if (timer == $bits(timer)'(STEP_CYCLES - 1)) begin
            timer      <= '0;
            clkdiv_rst <= 1'b0;
            state      <= DIVIDER_RELEASE;
          end
        end

        DIVIDER_RELEASE: begin
          if (timer == $bits(timer)'(STEP_CYCLES - 1)) begin
            timer     <= '0;
            eclk_stop <= 1'b0;
            state     <= START;
          end
        end

        // the divided clock must come back before the rx reset is released
        START: begin
          // a soft reset waits out the step, so that STOP cannot rise again within 16 cycles
          if (soft_reset) begin
            if (timer >= $bits(timer)'(STEP_CYCLES - 1)) state <= HOLD;
          end else if (timer >= $bits(timer)'(STEP_CYCLES - 1) && clock_present) begin
            rx_rst_req <= 1'b0;
            lf_hold    <= 1'b0;
            state      <= RUN;
          end else if (&timer) begin
            state <= HOLD;
          end
        end

        RUN: begin
          timer <= '0;
          if (!clock_present || loss_read || retrain || soft_reset) begin
            lf_hold <= 1'b1;
            state   <= HALT;
          end else if (link_lost) begin
            state <= DRAIN;
          end
        end

        // After a link error the words ahead of the decoder's LOSS word are good, so reading goes
        // on until the writer takes that word. A lost clock or the limit stops it at once.
        DRAIN: begin
          if (!clock_present || loss_read || retrain || soft_reset
              || timer == $bits(timer)'(DRAIN_CYCLES - 1)) begin
            lf_hold <= 1'b1;
            state   <= HALT;
          end
        end

        // reading stops one cycle ahead of the rx reset
        HALT: begin
          rx_rst_req <= 1'b1;
          state      <= HOLD;
        end

        default: state <= HOLD;
      endcase
    end
  end

endmodule
