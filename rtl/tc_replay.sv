// ============================================================================
// tc_replay.sv
// Replay queue of requests waiting on a fill
// ============================================================================

module tc_replay
  import tc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 12
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Join from S2
  input  logic                        join_valid,
  input  logic [4:0]                  join_entry,
  input  request_t                    join_request,

  // Lists by entry and half
  input  logic [2*TRACKER_DEPTH-1:0]  list_ready,
  output logic [2*TRACKER_DEPTH-1:0]  list_waiting,

  // Issue
  output logic                        pending,
  output request_t                    issue_request,
  output logic [4:0]                  issue_entry,
  input  logic                        take,

  output logic [5:0]                  free_count,
  output logic                        empty
);

  localparam int LISTS     = 2 * TRACKER_DEPTH;
  localparam int LIST_BITS = $clog2(LISTS);
  localparam int SLOTS = REPLAY_SLOTS;

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [SLOTS-1:0] slot_valid;
  request_t         slot_request [SLOTS];
  logic [4:0]       slot_next    [SLOTS];
  logic [4:0]       new_slot;
  logic [5:0]       used_count;

  logic [LISTS-1:0] list_nonempty;
  logic [4:0]       list_head [LISTS];
  logic [4:0]       list_tail [LISTS];

  logic [4:0]           candidate_slot;
  logic [LIST_BITS-1:0] candidate_list;
  logic                 join_append;

  // Joins are applied a cycle after S2, which keeps the late S2 decision off
  // the list pointers and the slot clock gates
  logic                 pending_valid;
  logic [LIST_BITS-2:0] pending_entry;
  logic [LIST_BITS-1:0] join_list;
  request_t             pending_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_entry   <= join_entry[LIST_BITS-2:0];
    pending_request <= join_request;
  end

  assign join_list = {pending_entry, pending_request.address.bank[0]};

  // The list count need not be a power of two, so a read at an index past
  // the last list takes list 0 rather than an undefined value
  logic [LIST_BITS-1:0] join_read;
  logic [LIST_BITS-1:0] candidate_read;

  assign join_read      = join_list < LIST_BITS'(LISTS) ? join_list : '0;
  assign candidate_read = candidate_list < LIST_BITS'(LISTS) ? candidate_list : '0;

  always_comb begin
    new_slot = 5'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        new_slot = 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      used_count <= '0;
    end else begin
      if (take) begin
        slot_valid[candidate_slot] <= 1'b0;
      end
      if (pending_valid) begin
        slot_valid[new_slot] <= 1'b1;
      end
      used_count <= used_count + 6'(pending_valid) - 6'(take);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic gated_clk;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_valid && new_slot == 5'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    request_t request_q;

    always_ff @(posedge gated_clk) begin
      request_q <= pending_request;
    end

    assign slot_request[slot] = request_q;

    always_ff @(posedge clk) begin
      if (join_append && list_tail[join_read] == 5'(slot)) begin
        slot_next[slot] <= new_slot;
      end
    end
  end

  assign free_count = 6'(SLOTS) - used_count - 6'(pending_valid);
  assign empty      = used_count == 6'd0 && !pending_valid;

  // ==========================================================================
  // Lists
  // ==========================================================================

  // Each list is a chain of slots in arrival order. A request joins at the
  // tail, and the head leaves when it is issued. Each list also keeps the
  // slot after its head and whether it holds a single request, so that the
  // next issue needs no link read behind the current one.
  logic [LISTS-1:0] list_single;
  logic [4:0]       list_second [LISTS];
  logic [LISTS-1:0] candidate_select;
  logic [LISTS-1:0] grant;
  logic [LISTS-1:0] taking;
  logic [LISTS-1:0] taking_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_select <= '0;
    end else begin
      candidate_select <= grant;
    end
  end

  assign taking      = take ? candidate_select : '0;
  assign taking_last = taking & list_single;

  // Link of the request that becomes the second of the list it is taken from
  logic [4:0] taken_second;
  logic [4:0] taken_second_next;
  logic       taken_second_last;

  assign taken_second      = list_second[candidate_read];
  assign taken_second_next = slot_next[taken_second];
  assign taken_second_last = taken_second == list_tail[candidate_read];

  assign join_append = pending_valid && list_nonempty[join_read] && !taking_last[join_read];

  for (genvar list = 0; list < LISTS; list++) begin : g_list
    logic joining;

    assign joining = pending_valid && join_list == LIST_BITS'(list);

    always_ff @(posedge clk) begin
      if (reset) begin
        list_nonempty[list] <= 1'b0;
      end else begin
        list_nonempty[list] <= joining || (list_nonempty[list] && !taking_last[list]);
      end
    end

    always_ff @(posedge clk) begin
      if (joining) begin
        list_tail[list] <= new_slot;
      end

      if (joining && (!list_nonempty[list] || taking_last[list])) begin
        list_head[list]   <= new_slot;
        list_single[list] <= 1'b1;
      end else if (taking[list]) begin
        list_head[list] <= list_second[list];
        if (taken_second_last) begin
          list_single[list] <= !joining;
          list_second[list] <= new_slot;
        end else begin
          list_second[list] <= taken_second_next;
        end
      end else if (joining && list_single[list]) begin
        list_single[list] <= 1'b0;
        list_second[list] <= new_slot;
      end
    end
  end

  always_comb begin
    list_waiting = list_nonempty;
    if (pending_valid) begin
      list_waiting[join_list] = 1'b1;
    end
  end

  // ==========================================================================
  // Next issue
  // ==========================================================================

  // The request for the next slot is chosen a cycle ahead, leaving out the
  // one issued in this cycle. Two grants are formed from flops, one over all
  // ready lists and one without the list being issued, and the issue in this
  // cycle only picks between them.
  logic [LISTS-1:0] ready_lists;
  logic [LISTS-1:0] other_lists;
  logic [LISTS-1:0] grant_all;
  logic [LISTS-1:0] grant_other;
  logic [4:0]       head_all;
  logic [4:0]       second_all;
  logic [4:0]       head_other;
  logic             same_list;
  logic             emptied;
  logic [4:0]       next_slot;

  // Lowest set bit, from an OR over all lower bits formed in log steps. The
  // usual x & -x builds a carry chain through every list.
  function automatic logic [LISTS-1:0] lowest(logic [LISTS-1:0] lists);
    logic [LISTS-1:0] below;
    below = lists << 1;
    for (int step = 1; step < LISTS; step *= 2) begin
      below |= below << step;
    end
    return lists & ~below;
  endfunction

  assign ready_lists = list_nonempty & list_ready;
  assign other_lists = ready_lists & ~candidate_select;
  assign grant_all   = lowest(ready_lists);
  assign grant_other = lowest(other_lists);

  always_comb begin
    head_all   = '0;
    second_all = '0;
    head_other = '0;
    for (int list = 0; list < LISTS; list++) begin
      head_all   |= grant_all[list] ? list_head[list] : '0;
      second_all |= grant_all[list] ? list_second[list] : '0;
      head_other |= grant_other[list] ? list_head[list] : '0;
    end
  end

  assign same_list = |(grant_all & candidate_select);
  assign emptied   = take && |(candidate_select & list_single);

  assign grant     = emptied ? grant_other : grant_all;
  assign pending   = emptied ? |other_lists : |ready_lists;
  assign next_slot = emptied ? head_other : ((take && same_list) ? second_all : head_all);

  always_ff @(posedge clk) begin
    candidate_slot <= next_slot;
  end

  always_comb begin
    candidate_list = '0;
    for (int list = 0; list < LISTS; list++) begin
      candidate_list |= candidate_select[list] ? LIST_BITS'(list) : '0;
    end
  end

  assign issue_request = slot_request[candidate_slot];
  assign issue_entry   = 5'(candidate_list[LIST_BITS-1:1]);

endmodule
