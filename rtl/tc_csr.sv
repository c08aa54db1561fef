// ============================================================================
// tc_csr.sv
// APB3 slave and configuration registers
// ============================================================================

module tc_csr #(
  parameter int TRACKER_DEPTH = 12
) (
  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core clock and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        scan_en,

  // Configuration
  output logic        cfg_enable,
  output logic        cfg_neighbor,
  output logic [15:0] cfg_drain_delay,
  output logic [4:0]  cfg_watermark,
  output logic        cmd_flush,
  output logic        cmd_invalidate,

  // Status
  input  logic        st_init_done,
  input  logic        st_idle,
  input  logic        st_link_up,
  input  logic        st_flush_busy,
  input  logic        st_invalidate_busy,
  input  logic [4:0]  st_tracker_used,
  input  logic [5:0]  st_replay_used,
  input  logic [4:0]  st_coalescer_used,

  // Errors
  input  logic        err_valid,
  input  logic [4:0]  err_kind,
  input  logic [18:0] err_index,

  // Events
  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_update,
  input  logic        ev_fetch,
  input  logic        ev_fill,
  input  logic        ev_drain,
  input  logic        ev_replay
);

  localparam int COUNTERS = 8;

  // Word offsets (paddr[11:2])
  localparam logic [9:0] OFFSET_CTRL            = 10'h000;
  localparam logic [9:0] OFFSET_COMMAND         = 10'h001;
  localparam logic [9:0] OFFSET_DRAIN_DELAY     = 10'h002;
  localparam logic [9:0] OFFSET_DRAIN_WATERMARK = 10'h003;
  localparam logic [9:0] OFFSET_STATUS          = 10'h004;
  localparam logic [9:0] OFFSET_ERROR           = 10'h005;
  localparam logic [9:0] OFFSET_ERROR_INDEX     = 10'h006;
  localparam logic [9:0] OFFSET_COUNTER_FIRST   = 10'h008;
  localparam logic [9:0] OFFSET_COUNTER_LAST    = 10'h00F;
  localparam logic [9:0] OFFSET_PARAMETERS      = 10'h010;

  localparam logic [7:0] REVISION = 8'h01;

  // Unused inputs
  // penable is not decoded, because pready is a flop that can only rise in
  // an access phase. scan_en has no clock gate to drive here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_en, penable, paddr[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Reset synchronizers into pclk
  // ==========================================================================

  logic presetn_sync;
  logic core_rst_n_sync;
  logic apb_reset;
  logic core_in_reset;

  tc_sync u_presetn_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (presetn),
    .q     (presetn_sync)
  );

  tc_sync u_core_rst_n_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_rst_n_sync)
  );

  assign apb_reset     = !presetn_sync;
  assign core_in_reset = !core_rst_n_sync;

  // ==========================================================================
  // APB slave
  // ==========================================================================

  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        send;
  logic        crossing_idle;
  logic        crossing_done;
  logic [31:0] crossing_rdata;
  logic        crossing_error;

  // An access starts across the crossing in its setup phase when the crossing
  // is free, else as soon as it frees.
  assign send = psel && !ready_q && !core_in_reset && crossing_idle;

  // While the core is seen in reset, an access completes at once with an
  // error and reads zero, so that the bus is never held.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else if (core_in_reset) begin
      ready_q <= psel && !ready_q;
      error_q <= psel && !ready_q;
      rdata_q <= '0;
    end else if (crossing_done) begin
      ready_q <= 1'b1;
      error_q <= crossing_error;
      rdata_q <= crossing_rdata;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end
  end

  assign pready  = ready_q;
  assign pslverr = error_q;
  assign prdata  = rdata_q;

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic        access_valid;
  logic [9:0]  access_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] access_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        access_write;
  logic [31:0] access_rdata;
  logic        access_error;

  tc_cdc_handshake #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_crossing (
    .pclk         (pclk),
    .pclk_clear   (apb_reset || core_in_reset),
    .send         (send),
    .send_addr    (paddr[11:2]),
    .send_wdata   (pwdata),
    .send_write   (pwrite),
    .idle         (crossing_idle),
    .done         (crossing_done),
    .done_rdata   (crossing_rdata),
    .done_error   (crossing_error),
    .clk          (clk),
    .clk_clear    (core_reset),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_write (access_write),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                ctrl_enable;
  logic                ctrl_neighbor;
  logic [15:0]         drain_delay;
  logic [4:0]          drain_watermark;
  logic [4:0]          error_flags;
  logic [18:0]         error_index;
  logic [31:0]         event_count [COUNTERS];
  logic [COUNTERS-1:0] events;
  logic [31:0]         status;
  logic [31:0]         read_value;
  logic                listed;
  logic                read_only;
  logic                write_enable;
  logic [4:0]          error_clear;
  logic [4:0]          error_kept;

  assign events = {ev_replay, ev_drain, ev_fill, ev_fetch, ev_update, ev_miss, ev_hit, ev_lookup};

  assign status = {3'b0, st_coalescer_used,
                   2'b0, st_replay_used,
                   3'b0, st_tracker_used,
                   3'b0, st_invalidate_busy, st_flush_busy, st_link_up, st_idle, st_init_done};

  // Read decode
  always_comb begin
    read_value = '0;
    listed     = 1'b1;
    read_only  = 1'b0;
    case (access_addr)
      OFFSET_CTRL: begin
        read_value = {30'b0, ctrl_neighbor, ctrl_enable};
      end
      OFFSET_COMMAND: begin
        read_value = '0;
      end
      OFFSET_DRAIN_DELAY: begin
        read_value = {16'b0, drain_delay};
      end
      OFFSET_DRAIN_WATERMARK: begin
        read_value = {27'b0, drain_watermark};
      end
      OFFSET_STATUS: begin
        read_value = status;
        read_only  = 1'b1;
      end
      OFFSET_ERROR: begin
        read_value = {27'b0, error_flags};
      end
      OFFSET_ERROR_INDEX: begin
        read_value = {|error_flags, 12'b0, error_index};
        read_only  = 1'b1;
      end
      OFFSET_PARAMETERS: begin
        read_value = {16'b0, REVISION, 3'b0, 5'(TRACKER_DEPTH)};
        read_only  = 1'b1;
      end
      default: begin
        if (access_addr >= OFFSET_COUNTER_FIRST && access_addr <= OFFSET_COUNTER_LAST) begin
          read_value = event_count[access_addr[2:0]];
        end else begin
          listed = 1'b0;
        end
      end
    endcase
  end

  assign access_error = !listed || (access_write && read_only);
  assign access_rdata = access_write ? '0 : read_value;
  assign write_enable = access_valid && access_write && !access_error;

  // Control and drain settings
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_enable     <= 1'b1;
      ctrl_neighbor   <= 1'b1;
      drain_delay     <= 16'd256;
      drain_watermark <= 5'd12;
    end else if (write_enable) begin
      if (access_addr == OFFSET_CTRL) begin
        ctrl_enable   <= access_wdata[0];
        ctrl_neighbor <= access_wdata[1];
      end
      if (access_addr == OFFSET_DRAIN_DELAY) begin
        drain_delay <= access_wdata[15:0];
      end
      if (access_addr == OFFSET_DRAIN_WATERMARK) begin
        drain_watermark <= access_wdata[4:0];
      end
    end
  end

  assign cfg_enable      = ctrl_enable;
  assign cfg_neighbor    = ctrl_neighbor;
  assign cfg_drain_delay = drain_delay;
  assign cfg_watermark   = drain_watermark;

  // Command pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_flush      <= 1'b0;
      cmd_invalidate <= 1'b0;
    end else begin
      cmd_flush      <= write_enable && access_addr == OFFSET_COMMAND && access_wdata[0];
      cmd_invalidate <= write_enable && access_addr == OFFSET_COMMAND && access_wdata[1];
    end
  end

  // Sticky errors
  // A new error wins over a clear of the same bit in the same cycle. The
  // index is taken when the flags, after this cycle's clear, are all zero,
  // and it returns to zero with them.
  assign error_clear = (write_enable && access_addr == OFFSET_ERROR) ? access_wdata[4:0] : 5'b0;
  assign error_kept  = error_flags & ~error_clear;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_flags <= '0;
      error_index <= '0;
    end else if (err_valid) begin
      error_flags <= error_kept | err_kind;
      if (error_kept == 5'b0) begin
        error_index <= err_index;
      end
    end else begin
      error_flags <= error_kept;
      if (error_kept == 5'b0) begin
        error_index <= '0;
      end
    end
  end

  // Event counters
  // A write clears the counter, and an event in the same cycle is lost.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_write;

    assign counter_write = write_enable && access_addr == OFFSET_COUNTER_FIRST + 10'(i);

    always_ff @(posedge clk) begin
      if (core_reset || counter_write) begin
        event_count[i] <= '0;
      end else if (events[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

endmodule
