// ============================================================================
// run_control.sv: run state machine and drain timer
// ============================================================================
module run_control #(
  parameter logic [15:0] DRAIN_LIMIT_RESET = 16'd4095
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        arm,
  input  logic        disarm,
  input  logic        quiet,
  input  logic [15:0] drain_limit,
  output logic [1:0]  run_state,
  output logic        slice_armed
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    ARMED    = 2'd1,
    DRAINING = 2'd2
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        reset_drain;
  logic [15:0] drain_timer;

  // ==========================================================================
  // State
  // ==========================================================================

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (arm) begin
          next_state = ARMED;
        end
      end
      ARMED: begin
        if (disarm) begin
          next_state = DRAINING;
        end
      end
      DRAINING: begin
        if ((quiet && !reset_drain) || (drain_timer <= 16'd1)) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // A core reset starts a drain of its own, because the die can still answer
  // requests whose slots the reset has cleared. Only the timer ends it, and
  // the slices stay disarmed so that they drop those answers unchecked.
  // The slices take armed straight from this flop, not from a decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= DRAINING;
      reset_drain <= 1'b1;
      slice_armed <= 1'b0;
    end else begin
      state       <= next_state;
      reset_drain <= reset_drain && next_state != IDLE;
      slice_armed <= next_state != IDLE && !reset_drain;
    end
  end

  assign run_state = state;

  // ==========================================================================
  // Drain timer
  // ==========================================================================

  // Loaded on entry to draining, so idle follows after drain_limit cycles
  // (after one cycle for a limit of zero). A core reset loads the reset value
  // of DRAIN_LIMIT, which the register itself is still taking.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_timer <= DRAIN_LIMIT_RESET;
    end else if (disarm) begin
      drain_timer <= drain_limit;
    end else if (state == DRAINING) begin
      drain_timer <= drain_timer - 16'd1;
    end
  end

endmodule
