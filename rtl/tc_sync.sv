// ============================================================================
// tc_sync.sv
// Two-flop synchronizer
// ============================================================================

module tc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The reset input is synchronous to clk. Tie it low where the synchronizer
  // must run through a reset of its own domain, as a reset synchronizer does.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
