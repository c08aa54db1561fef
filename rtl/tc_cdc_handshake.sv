// ============================================================================
// tc_cdc_handshake.sv
// APB access crossing between pclk and clk
// ============================================================================

// Four-phase handshake: request rises with the access held in pclk flops,
// acknowledge rises with the response held in clk flops, and each side waits
// for the other level to fall before the next access. The synchronizers are
// never cleared, so each side always sees the true level of the other.
// A reset of either side clears only its own level, and the other side then
// finishes its half of the handshake on its own. The minimum reset length
// lets the clk side see request fall before a core reset ends.

module tc_cdc_handshake #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32
) (
  // pclk side
  input  logic                  pclk,
  input  logic                  pclk_clear,
  input  logic                  send,
  input  logic [ADDR_WIDTH-1:0] send_addr,
  input  logic [DATA_WIDTH-1:0] send_wdata,
  input  logic                  send_write,
  output logic                  idle,
  output logic                  done,
  output logic [DATA_WIDTH-1:0] done_rdata,
  output logic                  done_error,

  // clk side
  input  logic                  clk,
  input  logic                  clk_clear,
  output logic                  access_valid,
  output logic [ADDR_WIDTH-1:0] access_addr,
  output logic [DATA_WIDTH-1:0] access_wdata,
  output logic                  access_write,
  input  logic [DATA_WIDTH-1:0] access_rdata,
  input  logic                  access_error
);

  logic                  request;
  logic                  acknowledge_sync;
  logic [ADDR_WIDTH-1:0] held_addr;
  logic [DATA_WIDTH-1:0] held_wdata;
  logic                  held_write;

  logic                  request_sync;
  logic                  capture;
  logic                  pending;
  logic                  acknowledge;
  logic [DATA_WIDTH-1:0] response_rdata;
  logic                  response_error;

  // ==========================================================================
  // pclk half
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // Access payload
  always_ff @(posedge pclk) begin
    if (send) begin
      held_addr  <= send_addr;
      held_wdata <= send_wdata;
      held_write <= send_write;
    end
  end

  tc_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign idle = !request && !acknowledge_sync;
  assign done = request && acknowledge_sync;

  assign done_rdata = response_rdata;
  assign done_error = response_error;

  // ==========================================================================
  // clk half
  // ==========================================================================

  tc_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // The payload is copied into clk flops one cycle ahead of the access, so
  // that the register decode never reads a pclk flop.
  assign capture = request_sync && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (clk_clear) begin
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else if (capture) begin
      pending     <= 1'b1;
    end else if (pending) begin
      pending     <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The copy is reset, because the register decode reads it in every cycle
  // and would spread an unknown in a four-state netlist.
  always_ff @(posedge clk) begin
    if (clk_clear) begin
      access_addr  <= '0;
      access_wdata <= '0;
      access_write <= 1'b0;
    end else if (capture) begin
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
      access_write <= held_write;
    end
  end

  assign access_valid = pending;

  // Response is kept through a core reset, because the pclk side may still
  // take it after acknowledge was seen.
  always_ff @(posedge clk) begin
    if (pending) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
