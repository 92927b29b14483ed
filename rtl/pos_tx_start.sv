module pos_tx_start #(
  parameter int STEP_CYCLES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic tx_lock,
  input  logic soft_reset,
  output logic eclk_stop,
  output logic divider_reset,
  output logic tx_reset_request
);

  logic locked;

  pos_sync2 lock_sync (.clk(clk), .rst(rst), .d(tx_lock && !soft_reset), .q(locked));

  typedef enum logic [2:0] {HOLD, STOP, DIVIDER_RESET, DIVIDER_RELEASE, START, RUN} state_t;

  state_t state;
  logic [$clog2(STEP_CYCLES)-1:0] timer;
  logic step_done;

  assign step_done = timer == $bits(timer)'(STEP_CYCLES - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= HOLD;
      timer            <= '0;
      eclk_stop        <= 1'b0;
      divider_reset    <= 1'b0;
      tx_reset_request <= 1'b1;
    end else begin
      // A lost lock restarts the step timer, so that HOLD also lasts a full step and no control
      // changes twice within one step.
      timer <= (step_done || !locked) ? '0 : timer + 1'b1;

      if (!locked) begin
        state            <= HOLD;
        tx_reset_request <= 1'b1;
        eclk_stop        <= 1'b0;
        divider_reset    <= 1'b0;
      end else begin
        case (state)
          HOLD: if (step_done) begin
            eclk_stop <= 1'b1;
            state     <= STOP;
          end
          STOP: if (step_done) begin
            divider_reset <= 1'b1;
            state         <= DIVIDER_RESET;
          end
          DIVIDER_RESET: if (step_done) begin
            divider_reset <= 1'b0;
            state         <= DIVIDER_RELEASE;
          end
          DIVIDER_RELEASE: if (step_done) begin
            eclk_stop <= 1'b0;
            state     <= START;
          end
          START: if (step_done) begin
            tx_reset_request <= 1'b0;
            state            <= RUN;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
