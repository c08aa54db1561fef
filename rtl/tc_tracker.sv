// ============================================================================
// tc_tracker.sv
// Outstanding pair fetches, fill link and fill install
// ============================================================================

module tc_tracker
  import tc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 12
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            link_up,
  input  logic                            link_rising,
  input  logic                            cfg_neighbor,

  // S2 request
  input  logic                            s2_live,
  input  request_t                        s2_request,
  output logic                            match_valid,
  output logic [4:0]                      match_entry,
  output logic                            match_busy,
  output logic [4:0]                      free_entry,
  input  logic                            s2_allocate,
  input  logic [1:0]                      s2_absent,
  input  logic                            s2_join,
  input  logic [4:0]                      s2_join_entry,
  input  logic                            s2_join_miss,

  // Replays before S2
  input  logic                            s1_replay,
  input  logic [4:0]                      s1_entry,
  input  logic                            s1_half,
  input  logic                            s2_replay,
  input  logic [4:0]                      s2_entry,

  // Replay lists
  input  logic [2*TRACKER_DEPTH-1:0]      list_waiting,
  output logic [2*TRACKER_DEPTH-1:0]      list_ready,

  // Fetch link
  output logic                            fetch_valid,
  output logic [17:0]                     fetch_addr,
  output logic [4:0]                      fetch_tag,
  input  logic                            fetch_credit,

  // Fill link
  input  logic                            fill_valid,
  input  logic [4:0]                      fill_tag,
  input  logic                            fill_half,
  output logic                            fill_credit,
  output logic                            credit_pending,
  output logic                            buffer_write,
  output logic [4:0]                      buffer_entry,
  output logic                            buffer_half,

  // Drain register
  input  logic                            drain_pending,
  input  logic [17:0]                     drain_pair,

  // Block-tag access
  input  logic                            s1_tag_busy,
  input  logic                            s1_tag_group,
  output logic                            tag_access,
  output logic                            tag_write,
  output logic [1:0]                      tag_bank,
  output logic [6:0]                      tag_set,
  output logic [24:0]                     tag_wdata,
  input  logic [3:0][24:0]                tag_rows,

  // Held ways of the install bank set
  output logic [1:0]                      hold_bank,
  output logic [6:0]                      hold_set,
  input  logic [SLICES-1:0][1:0]          slice_hold,
  input  logic [1:0]                      coalescer_hold,
  output logic                            urgent_drain,

  // Data write of the install
  output logic                            install_valid,
  output logic [1:0]                      install_bank,
  output logic [7:0]                      install_row,
  output logic [4:0]                      install_entry,
  output logic                            install_half,

  // Slot control
  output logic                            bubble,
  output logic                            starve_hold,

  // Status, events and errors
  output logic [5:0]                      free_count,
  output logic                            empty,
  output logic                            ev_fetch,
  output logic                            ev_fill,
  output logic                            fill_error,
  output logic [18:0]                     fill_error_index
);

  localparam int DEPTH      = TRACKER_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int HALVES     = 2 * DEPTH;

  // ==========================================================================
  // Round-robin choice
  // ==========================================================================

  // Lowest set bit, from an OR over all lower bits formed in log steps
  function automatic logic [HALVES-1:0] lowest(logic [HALVES-1:0] bits);
    logic [HALVES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < HALVES; step *= 2) begin
      below |= below << step;
    end
    return bits & ~below;
  endfunction

  // First request above the one served last, else the lowest
  function automatic logic [HALVES-1:0] round_robin(logic [HALVES-1:0] requests,
                                                    logic [HALVES-1:0] after);
    logic [HALVES-1:0] masked;
    masked = requests & after;
    return (|masked) ? lowest(masked) : lowest(requests);
  endfunction

  // Positions above the one served
  function automatic logic [HALVES-1:0] above(logic [5:0] served);
    logic [HALVES-1:0] mask;
    for (int position = 0; position < HALVES; position++) begin
      mask[position] = 6'(position) > served;
    end
    return mask;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  // absent:   half was not on chip when the entry was armed, so it may be installed
  // returned: fill of the half taken for the current fetch
  // buffered: fill data waits in the pair buffer for its install
  // written:  half installed, its waiters may replay
  logic [DEPTH-1:0]       entry_valid;
  logic [17:0]            entry_pair     [DEPTH];
  logic [DEPTH-1:0][1:0]  entry_absent;
  logic [DEPTH-1:0]       entry_fetch;
  logic [DEPTH-1:0][1:0]  entry_returned;
  logic [DEPTH-1:0][1:0]  entry_buffered;
  logic [DEPTH-1:0][1:0]  entry_written;
  logic [DEPTH-1:0][1:0]  entry_way;

  logic [DEPTH-1:0][1:0]  waiting;
  logic [DEPTH-1:0][1:0]  in_flight;
  logic [DEPTH-1:0]       free_now;
  logic [DEPTH-1:0]       rearm_now;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_status
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign waiting[entry][half]   = list_waiting[2*entry+half];
      assign in_flight[entry][half] = (s1_replay && s1_entry == 5'(entry) && s1_half == 1'(half))
                                   || (s2_replay && s2_entry == 5'(entry)
                                       && s2_request.address.bank[0] == 1'(half));
      assign list_ready[2*entry+half] = entry_valid[entry] && entry_written[entry][half];
    end
  end

  // ==========================================================================
  // S2 match and allocation
  // ==========================================================================

  logic [17:0]      s2_pair;
  logic [DEPTH-1:0] pair_match;

  assign s2_pair = pair_index(s2_request.address);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign pair_match[entry] = entry_valid[entry] && entry_pair[entry] == s2_pair;
  end

  // Entries are unique per pair, so at most one matches
  always_comb begin
    match_entry = 5'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pair_match[entry]) begin
        match_entry = 5'(entry);
      end
    end
  end

  assign match_valid = s2_live && |pair_match;
  assign match_busy  = waiting[INDEX_BITS'(match_entry)][s2_request.address.bank[0]]
                    || in_flight[INDEX_BITS'(match_entry)][s2_request.address.bank[0]];

  always_comb begin
    free_entry = 5'd0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = 5'(entry);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_count += 6'(!entry_valid[entry]);
    end
  end

  assign empty = !(|entry_valid);

  // ==========================================================================
  // Fetch link
  // ==========================================================================

  logic [4:0]       fetch_credits;
  logic [DEPTH-1:0] fetch_armed;
  logic [DEPTH-1:0] fetch_after;
  logic [DEPTH-1:0] fetch_grant;
  logic [4:0]       fetch_entry;
  logic [17:0]      fetch_pair;
  logic             fetch_any;
  logic             fetch_send;
  logic             chosen_valid;
  logic [4:0]       chosen_entry;
  logic [17:0]      chosen_pair;

  assign fetch_armed = entry_valid & entry_fetch;
  assign fetch_any   = |fetch_armed;
  assign fetch_grant = DEPTH'(round_robin(HALVES'(fetch_armed), HALVES'(fetch_after)));

  always_comb begin
    fetch_entry = 5'd0;
    fetch_pair  = 18'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fetch_entry |= fetch_grant[entry] ? 5'(entry) : 5'd0;
      fetch_pair  |= fetch_grant[entry] ? entry_pair[entry] : 18'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_after <= '0;
    end else if (fetch_send) begin
      fetch_after <= DEPTH'(above({1'b0, chosen_entry}));
    end
  end

  // The entry is chosen a cycle ahead, so that the send starts from flops.
  // The choice holds through the cycle after its send, where it drives the
  // link, and is made again after that, so fetches leave every other cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= fetch_any && !fetch_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_send) begin
      chosen_entry <= fetch_entry;
      chosen_pair  <= fetch_pair;
    end
  end

  // A fetch of the pair in the drain register waits until that drain has left
  assign fetch_send = link_up && chosen_valid && fetch_credits != 5'd0
                   && !(drain_pending && drain_pair == chosen_pair);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid   <= 1'b0;
      fetch_credits <= 5'd0;
    end else begin
      fetch_valid <= fetch_send;
      if (link_up) begin
        if (fetch_credit && !fetch_send && fetch_credits != 5'd31) begin
          fetch_credits <= fetch_credits + 5'd1;
        end else if (!fetch_credit && fetch_send) begin
          fetch_credits <= fetch_credits - 5'd1;
        end
      end
    end
  end

  assign fetch_addr = chosen_pair;
  assign fetch_tag  = chosen_entry;

  assign ev_fetch = fetch_valid;

  // Tag of a fetch on the link at the last edge or the next
  logic       fetch_recent;
  logic [4:0] recent_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_recent <= 1'b0;
    end else begin
      fetch_recent <= fetch_send || fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_tag <= chosen_entry;
  end

  // ==========================================================================
  // Fill link
  // ==========================================================================

  logic                  fill_take;
  logic                  fill_known;
  logic                  fill_accept;
  logic                  fill_keep;
  logic [1:0]            start_credit;
  logic                  taken_valid;
  logic [4:0]            taken_tag;
  logic                  taken_half;
  logic [INDEX_BITS-1:0] taken_slot;

  // The fill port is registered here and its data in the slices, so that the
  // checks, the entry state and the pair buffer clock gates start from flops.
  // Tags at or above the depth name idle entries.
  assign fill_take = link_up && fill_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag  <= fill_tag;
    taken_half <= fill_half;
  end

  // Tags past the depth read entry 0 rather than an undefined value. The
  // send clears entry_fetch an edge before the fetch is on the link, so a
  // fill taken at the send edge or at the next one passes the entry checks
  // although it left the scheduler before the fetch was seen. It is refused
  // through the tag of the recent fetch.
  assign taken_slot = taken_tag < 5'(DEPTH) ? INDEX_BITS'(taken_tag) : '0;
  assign fill_known = taken_tag < 5'(DEPTH) && entry_valid[taken_slot] && !entry_fetch[taken_slot]
                   && !entry_returned[taken_slot][taken_half]
                   && !(fetch_recent && recent_tag == taken_tag);

  assign fill_accept = taken_valid && fill_known;

  // A half that is dropped is written all the same, because no install reads it
  assign buffer_write = fill_accept;
  assign buffer_entry = taken_tag;
  assign buffer_half  = taken_half;

  // The neighbour half is kept without CTRL.NEIGHBOR only if a request waits on it
  assign fill_keep = entry_absent[taken_slot][taken_half]
                  && (cfg_neighbor || waiting[taken_slot][taken_half]);

  // Two credits after the link comes up, then one back for every fill
  // taken. The first start credit leaves one edge after dram_link_up rises,
  // because a scheduler clears its count at the rise and would lose a
  // credit that came with it.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_credit  <= 1'b0;
      start_credit <= 2'b00;
      ev_fill      <= 1'b0;
      fill_error   <= 1'b0;
    end else begin
      fill_credit  <= (|start_credit) || fill_take;
      start_credit <= {start_credit[0], link_rising};
      ev_fill      <= fill_take;
      fill_error   <= taken_valid && !fill_known;
    end
  end

  assign credit_pending = |start_credit;

  always_ff @(posedge clk) begin
    fill_error_index <= {13'd0, taken_half, taken_tag};
  end

  // ==========================================================================
  // Install
  // ==========================================================================

  typedef enum logic [2:0] {
    INSTALL_IDLE,
    INSTALL_READ,
    INSTALL_CAPTURE,
    INSTALL_DECIDE,
    INSTALL_DATA
  } install_state_t;

  install_state_t install_state;
  logic [4:0]     target_entry;
  logic [INDEX_BITS-1:0] target_slot;
  logic           target_half;
  logic [1:0]     target_bank;
  logic [6:0]     target_set;
  logic [9:0]     target_block_tag;
  logic [24:0]    target_row;
  logic           target_way;
  logic [4:0]     port_wait;
  logic [4:0]     hold_wait;

  logic [HALVES-1:0] install_wanted;
  logic [HALVES-1:0] install_after;
  logic [HALVES-1:0] pick_grant;
  logic [4:0]        pick_entry;
  logic [17:0]       pick_pair;
  logic              pick_half;
  logic              pick_any;

  // Halves are numbered {entry, half}
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_wanted
    assign install_wanted[2*entry +: 2] = {2{entry_valid[entry]}} & entry_buffered[entry];
  end

  assign pick_any   = |install_wanted;
  assign pick_grant = round_robin(install_wanted, install_after);

  always_comb begin
    pick_entry = 5'd0;
    pick_pair  = 18'd0;
    pick_half  = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pick_entry |= (|pick_grant[2*entry +: 2]) ? 5'(entry) : 5'd0;
      pick_pair  |= (|pick_grant[2*entry +: 2]) ? entry_pair[entry] : 18'd0;
      pick_half  |= pick_grant[2*entry+1];
    end
  end

  // Tag port is free when no request in S1 reads this bank pair
  logic port_free;

  assign port_free = !(s1_tag_busy && s1_tag_group == target_bank[1]);

  // Held ways: queued or draining blocks, updates in flight, waiters replaying
  logic [1:0] protect_hold;
  logic       s2_update_hold;
  logic [1:0] held;

  always_comb begin
    protect_hold = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int half = 0; half < 2; half++) begin
        if (entry_valid[entry] && entry_written[entry][half]
            && (waiting[entry][half] || in_flight[entry][half])
            && {entry_pair[entry][0], 1'(half)} == target_bank
            && entry_pair[entry][7:1] == target_set) begin
          protect_hold[entry_way[entry][half]] = 1'b1;
        end
      end
    end
  end

  // An update in S2 read the old tags and may still hit the victim
  assign s2_update_hold = s2_live && s2_request.update
                       && s2_request.address.bank == target_bank
                       && s2_request.address.bank_set == target_set;

  // The holds are registered, and a block can only become held in one cycle
  // through an update that is in S2 in the cycle before, which the
  // registered term covers. The update in S2 now is added directly.
  logic [1:0] held_q;

  always_ff @(posedge clk) begin
    held_q <= protect_hold | coalescer_hold | {2{s2_update_hold}}
            | slice_hold[0] | slice_hold[1] | slice_hold[2] | slice_hold[3];
  end

  assign held = held_q | {2{s2_update_hold}};

  assign hold_bank = target_bank;
  assign hold_set  = target_set;

  // Way choice: an invalid way (lowest first), else the way that is not MRU,
  // else the MRU way, skipping held ways
  logic [1:0] row_valid;
  logic       row_mru;
  logic       choice_ok;
  logic       choice_way;

  assign row_valid = {target_row[22], target_row[10]};
  assign row_mru   = target_row[24];

  always_comb begin
    choice_ok  = 1'b1;
    choice_way = 1'b0;
    if (!row_valid[0] && !held[0]) begin
      choice_way = 1'b0;
    end else if (!row_valid[1] && !held[1]) begin
      choice_way = 1'b1;
    end else if (!held[!row_mru]) begin
      choice_way = !row_mru;
    end else if (!held[row_mru]) begin
      choice_way = row_mru;
    end else begin
      choice_ok = 1'b0;
    end
  end

  logic [24:0] new_row;

  always_comb begin
    new_row     = target_row;
    new_row[24] = choice_way;
    if (choice_way) begin
      new_row[23:12] = make_tag_way(target_block_tag, 1'b1);
    end else begin
      new_row[11:0] = make_tag_way(target_block_tag, 1'b1);
    end
  end

  logic install_write;
  logic install_drop;
  logic decide_held;

  assign decide_held   = install_state == INSTALL_DECIDE && !choice_ok;
  assign install_write = install_state == INSTALL_DECIDE && choice_ok && port_free;

  // A held half that no request waits for is dropped
  assign target_slot  = target_entry < 5'(DEPTH) ? INDEX_BITS'(target_entry) : '0;
  assign install_drop = decide_held && !waiting[target_slot][target_half];

  assign tag_access = (install_state == INSTALL_READ && port_free) || install_write;
  assign tag_write  = install_state == INSTALL_DECIDE;
  assign tag_bank   = target_bank;
  assign tag_set    = target_set;
  assign tag_wdata  = new_row;

  assign urgent_drain = decide_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_state <= INSTALL_IDLE;
    end else begin
      case (install_state)
        INSTALL_IDLE: begin
          if (pick_any) begin
            install_state <= INSTALL_READ;
          end
        end
        INSTALL_READ: begin
          if (port_free) begin
            install_state <= INSTALL_CAPTURE;
          end
        end
        INSTALL_CAPTURE: begin
          install_state <= INSTALL_DECIDE;
        end
        INSTALL_DECIDE: begin
          if (install_write) begin
            install_state <= INSTALL_DATA;
          end else if (install_drop) begin
            install_state <= INSTALL_IDLE;
          end
        end
        INSTALL_DATA: begin
          install_state <= INSTALL_IDLE;
        end
        default: begin
          install_state <= INSTALL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_IDLE) begin
      target_entry     <= pick_entry;
      target_half      <= pick_half;
      target_bank      <= {pick_pair[0], pick_half};
      target_set       <= pick_pair[7:1];
      target_block_tag <= pick_pair[17:8];
    end
    if (install_state == INSTALL_CAPTURE) begin
      target_row <= tag_rows[target_bank];
    end
    if (install_write) begin
      target_way <= choice_way;
    end
  end

  // The next pick starts above the half being installed
  always_ff @(posedge clk) begin
    if (reset) begin
      install_after <= '0;
    end else if (install_state != INSTALL_IDLE) begin
      install_after <= above({target_entry, target_half});
    end
  end

  assign install_valid = install_state == INSTALL_DATA;
  assign install_bank  = target_bank;
  assign install_row   = {target_set, target_way};
  assign install_entry = target_entry;
  assign install_half  = target_half;

  // ==========================================================================
  // Waits for SRAMs and for held ways
  // ==========================================================================

  // After 16 cycles without a tag port the next slot is left empty. After
  // 16 cycles on held ways new requests stop until the install is done.
  logic port_blocked;

  assign port_blocked = (install_state == INSTALL_READ || (install_state == INSTALL_DECIDE
                        && choice_ok)) && !port_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_wait   <= 5'd0;
      hold_wait   <= 5'd0;
      bubble      <= 1'b0;
      starve_hold <= 1'b0;
    end else begin
      bubble <= 1'b0;
      if (!port_blocked) begin
        port_wait <= 5'd0;
      end else if (port_wait == 5'(WAIT_LIMIT - 1)) begin
        port_wait <= 5'd0;
        bubble    <= 1'b1;
      end else begin
        port_wait <= port_wait + 5'd1;
      end

      if (install_state != INSTALL_DECIDE || install_write || install_drop) begin
        hold_wait   <= 5'd0;
        starve_hold <= 1'b0;
      end else if (decide_held) begin
        if (hold_wait == 5'(WAIT_LIMIT - 1)) begin
          starve_hold <= 1'b1;
        end else begin
          hold_wait <= hold_wait + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  // An entry is freed once both halves are back and installed or dropped,
  // and no request waits on it or is being replayed before S2. Waiters on a
  // half that is not installed arm the same entry for a new fetch instead.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic settled;
    logic joined;

    assign settled = entry_valid[entry] && !entry_fetch[entry] && (&entry_returned[entry])
                  && !(|entry_buffered[entry])
                  && !(install_state != INSTALL_IDLE && target_entry == 5'(entry));
    assign joined  = s2_join && s2_join_entry == 5'(entry);

    assign free_now[entry]  = settled && !joined && !(|waiting[entry]) && !(|in_flight[entry]);
    assign rearm_now[entry] = settled && |(waiting[entry] & ~entry_written[entry]);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
      end else if (s2_allocate && free_entry == 5'(entry)) begin
        entry_valid[entry] <= 1'b1;
      end else if (free_now[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (s2_allocate && free_entry == 5'(entry)) begin
        entry_pair[entry]     <= s2_pair;
        entry_absent[entry]   <= s2_absent;
        entry_fetch[entry]    <= 1'b1;
        entry_returned[entry] <= 2'b00;
        entry_buffered[entry] <= 2'b00;
        entry_written[entry]  <= 2'b00;
      end else begin
        if (rearm_now[entry]) begin
          entry_absent[entry]   <= waiting[entry] & ~entry_written[entry];
          entry_fetch[entry]    <= 1'b1;
          entry_returned[entry] <= 2'b00;
        end
        if (fetch_send && chosen_entry == 5'(entry)) begin
          entry_fetch[entry] <= 1'b0;
        end

        for (int half = 0; half < 2; half++) begin
          if (fill_accept && taken_tag == 5'(entry) && taken_half == 1'(half)) begin
            entry_returned[entry][half] <= 1'b1;
            entry_buffered[entry][half] <= fill_keep;
          end
          if (target_entry == 5'(entry) && target_half == 1'(half)) begin
            if (install_valid) begin
              entry_buffered[entry][half] <= 1'b0;
              entry_written[entry][half]  <= 1'b1;
              entry_way[entry][half]      <= target_way;
            end
            if (install_drop) begin
              entry_buffered[entry][half] <= 1'b0;
            end
          end

          // A miss on a written half means it has been evicted since
          if (s2_join_miss && s2_join_entry == 5'(entry)
              && s2_request.address.bank[0] == 1'(half)) begin
            entry_written[entry][half] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
