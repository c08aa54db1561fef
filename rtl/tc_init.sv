// ============================================================================
// tc_init.sv
// Block-tag clear after reset and invalidate sequence
// ============================================================================

module tc_init (
  input  logic       clk,
  input  logic       reset,

  input  logic       cmd_invalidate,
  input  logic       quiet,
  input  logic       drained,

  output logic       clear_valid,
  output logic [6:0] clear_set,
  output logic       link_up,
  output logic       link_rising,
  output logic       init_done,
  output logic       hold_requests,
  output logic       drain_all,
  output logic       invalidate_busy
);

  typedef enum logic [1:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_QUIESCE,
    STATE_DRAIN
  } state_t;

  state_t state;
  logic   invalidating;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // After reset every row is cleared once. An invalidate first stops new
  // requests and waits for fills and replays to finish, then drains every
  // queued block, and only then clears the rows.
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= STATE_CLEAR;
      clear_set    <= 7'd0;
      invalidating <= 1'b0;
      link_up      <= 1'b0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          clear_set <= clear_set + 7'd1;
          if (clear_set == 7'd127) begin
            state        <= STATE_IDLE;
            invalidating <= 1'b0;
            link_up      <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (cmd_invalidate) begin
            state        <= STATE_QUIESCE;
            invalidating <= 1'b1;
          end
        end
        STATE_QUIESCE: begin
          if (quiet) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_CLEAR;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  logic clear_last;

  assign clear_last = state == STATE_CLEAR && clear_set == 7'd127;

  assign clear_valid     = state == STATE_CLEAR;
  assign link_rising     = clear_last && !link_up;
  assign init_done       = link_up;
  assign drain_all       = state == STATE_DRAIN;
  assign invalidate_busy = invalidating;

  // Requests stop in the cycle an invalidate arrives and start again with
  // the last row of a clear, so that req_ready moves with the status bits
  assign hold_requests = (state == STATE_IDLE) ? cmd_invalidate : !clear_last;

endmodule
