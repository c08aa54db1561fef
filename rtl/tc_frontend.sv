// ============================================================================
// tc_frontend.sv
// Request register, checks and slot arbitration
// ============================================================================

module tc_frontend
  import tc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Request port
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [1:0]              req_op,
  input  logic [51:0]             req_addr,
  input  logic [7:0]              req_id,
  input  logic [1:0]              req_way,
  input  logic                    req_entry_valid,
  input  logic                    req_entry_dirty,

  // Replay source
  input  logic                    replay_pending,
  input  request_t                replay_request,
  input  logic [4:0]              replay_entry,
  output logic                    replay_take,

  // Admission
  input  logic                    cfg_enable,
  input  logic                    hold_requests,
  input  logic                    bubble,

  // Room
  input  logic [5:0]              tracker_free,
  input  logic [5:0]              replay_free,
  input  logic [4:0]              coalescer_free,
  input  logic [1:0]              enqueue_pending,
  input  logic [SLICES-1:0][3:0]  queue_load,
  input  logic                    s2_valid,
  input  request_t                s2_request,
  input  logic [1:0]              s2_error,
  input  logic                    s2_replay,

  // S1 request
  output logic                    s1_valid,
  output request_t                s1_request,
  output logic [1:0]              s1_error,
  output logic                    s1_replay,
  output logic [4:0]              s1_entry,

  // Events
  output logic                    ev_lookup,
  output logic                    ev_update,
  output logic                    ev_replay,

  output logic                    busy
);

  // ==========================================================================
  // Port decode
  // ==========================================================================

  logic     accept;
  logic     slot_valid;
  request_t port_request;
  logic [1:0] port_error;

  assign accept = req_valid && req_ready;

  // Offset bits within the block are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_offset;
  assign unused_offset = ^req_addr[5:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign port_request.address     = req_addr[38:6];
  assign port_request.id          = req_id;
  assign port_request.update      = req_op == 2'd1;
  assign port_request.way         = req_way;
  assign port_request.entry_valid = req_entry_valid;
  assign port_request.entry_dirty = req_entry_dirty;

  // Range wins over op
  always_comb begin
    if (|req_addr[51:39]) begin
      port_error = ERROR_RANGE;
    end else if (req_op[1]) begin
      port_error = ERROR_OPCODE;
    end else begin
      port_error = ERROR_NONE;
    end
  end

  assign slot_valid = accept || replay_take;

  // ==========================================================================
  // S1 request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid  <= 1'b0;
      s1_replay <= 1'b0;
    end else begin
      s1_valid  <= slot_valid;
      s1_replay <= replay_take;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      s1_request <= replay_request;
      s1_error   <= ERROR_NONE;
    end else begin
      s1_request <= port_request;
      s1_error   <= port_error;
    end
    s1_entry <= replay_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_lookup <= 1'b0;
      ev_update <= 1'b0;
    end else begin
      ev_lookup <= accept && req_op == 2'd0;
      ev_update <= accept && req_op == 2'd1;
    end
  end

  assign ev_replay = s1_valid && s1_replay;

  // ==========================================================================
  // Room for requests not yet past S2
  // ==========================================================================

  // A request may take a tracker entry and a replay slot in S2, and an update
  // a coalescer slot in S4 and a row of its slice's write queue. Counted here
  // are the requests up to the claiming stage, the one entering S1 at this
  // edge, and the one that the next slot may admit, whose slice is not known.
  // The request entering S1 is counted without its address checks and
  // against every slice, which keeps the address pins off this path.
  // A new request taken at this edge is the only late term, so each check is
  // formed both without it and with it, and the port picks one at the end.
  logic       new_s2;
  logic       new_s1;
  logic       update_s2;
  logic       update_s1;
  logic       update_replay;
  logic [2:0] new_count;
  logic [3:0] update_count;
  logic [1:0] entry_room;
  logic [1:0] coalescer_room;
  logic [1:0] queue_room;

  assign new_s2        = s2_valid && !s2_replay && s2_error == ERROR_NONE;
  assign new_s1        = s1_valid && !s1_replay && s1_error == ERROR_NONE;
  assign update_s2     = s2_valid && s2_error == ERROR_NONE && s2_request.update;
  assign update_s1     = s1_valid && s1_error == ERROR_NONE && s1_request.update;
  assign update_replay = replay_take && replay_request.update;

  assign new_count    = 3'(new_s2) + 3'(new_s1) + 3'd1;
  assign update_count = 4'(enqueue_pending) + 4'(update_s2) + 4'(update_s1) + 4'(update_replay)
                      + 4'd1;

  // Index 0 without the request taken now, index 1 with it
  assign entry_room[0] = tracker_free >= 6'(new_count) && replay_free >= 6'(new_count);
  assign entry_room[1] = tracker_free > 6'(new_count) && replay_free > 6'(new_count);

  assign coalescer_room[0] = coalescer_free >= 5'(update_count);
  assign coalescer_room[1] = coalescer_free > 5'(update_count);

  always_comb begin
    queue_room = 2'b11;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [3:0] load;
      load = queue_load[slice] + 4'd1
           + 4'(update_s2 && s2_request.address.set[2:1] == 2'(slice))
           + 4'(update_s1 && s1_request.address.set[2:1] == 2'(slice))
           + 4'(update_replay);
      if (load > 4'(QUEUE_ROWS)) begin
        queue_room = 2'b00;
      end else if (load == 4'(QUEUE_ROWS)) begin
        queue_room[1] = 1'b0;
      end
    end
  end

  logic take_update;
  logic has_entry_room;
  logic has_write_room;

  assign take_update    = accept && port_request.update;
  assign has_entry_room = accept ? entry_room[1] : entry_room[0];
  assign has_write_room = take_update ? (coalescer_room[1] && queue_room[1])
                                      : (coalescer_room[0] && queue_room[0]);

  // ==========================================================================
  // Slot arbitration
  // ==========================================================================

  // Each slot goes to a waiting replay first, then to a new request. A bubble
  // leaves the slot empty so that a waiting fill or drain gets its SRAMs.
  // Replays never take a tracker entry or a replay slot, and must not wait
  // for them, because entries are freed only by their own replays.
  logic replay_next;
  logic ready_next;

  assign replay_next = replay_pending && has_write_room && !bubble;
  assign ready_next  = !replay_next && cfg_enable && !hold_requests && has_entry_room
                    && has_write_room && !bubble;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready   <= 1'b0;
      replay_take <= 1'b0;
    end else begin
      req_ready   <= ready_next;
      replay_take <= replay_next;
    end
  end

  assign busy = s1_valid || replay_take;

endmodule
