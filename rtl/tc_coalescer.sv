// ============================================================================
// tc_coalescer.sv
// Drain queue, drain timing and drain link
// ============================================================================

module tc_coalescer
  import tc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    link_up,
  input  logic [15:0]             cfg_drain_delay,
  input  logic [4:0]              cfg_watermark,
  input  logic                    cmd_flush,
  input  logic                    drain_all,

  // Enqueue from S4
  input  logic                    enqueue_valid,
  input  logic [18:0]             enqueue_index,
  input  logic                    enqueue_way,
  input  logic [1:0]              enqueue_pending,

  // Held ways of the install bank set
  input  logic [1:0]              hold_bank,
  input  logic [6:0]              hold_set,
  output logic [1:0]              hold_way,
  input  logic                    urgent_drain,

  // Data SRAM use in this cycle
  input  logic                    s2_read,
  input  logic [1:0]              s2_bank,
  input  logic                    install_valid,
  input  logic [1:0]              install_bank,
  input  logic [3:0]              retire_bank,

  // Drain read
  output logic [1:0]              check_bank,
  output logic [7:0]              check_row,
  input  logic [SLICES-1:0]       check_busy,
  output logic                    drain_read,
  output logic [1:0]              drain_bank,
  output logic [7:0]              drain_row,
  output logic                    drain_claim,

  // Drain link
  output logic                    drain_valid,
  output logic [18:0]             drain_addr,
  input  logic                    drain_credit,
  output logic                    drain_pending,
  output logic [17:0]             drain_pair,

  // Slot control
  output logic                    bubble,
  output logic                    starve_hold,

  // Status
  output logic [4:0]              free_count,
  output logic [4:0]              used_count,
  output logic                    empty,
  output logic                    flush_busy,
  output logic                    ev_drain
);

  localparam int SLOTS = COALESCER_SLOTS;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // older[i][j]: slot i was queued before slot j
  logic [SLOTS-1:0]            slot_valid;
  logic [18:0]                 slot_index    [SLOTS];
  logic [SLOTS-1:0]            slot_way;
  logic [15:0]                 slot_deadline [SLOTS];
  logic [SLOTS-1:0]            slot_due;
  logic [SLOTS-1:0]            slot_flagged;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  logic [15:0]      now;
  logic [SLOTS-1:0] index_match;
  logic             queued;
  logic             enqueue_new;
  logic [3:0]       new_slot;
  logic             remove;
  logic [3:0]       remove_slot;
  logic             flush_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign index_match[slot] = slot_valid[slot] && slot_index[slot] == enqueue_index;
  end

  assign queued      = |index_match;
  assign enqueue_new = enqueue_valid && !queued;

  always_comb begin
    new_slot = 4'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        new_slot = 4'(slot);
      end
    end
  end

  assign flush_start = cmd_flush && !flush_busy;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic filling;
    logic leaving;

    assign filling = enqueue_new && new_slot == 4'(slot);
    assign leaving = remove && remove_slot == 4'(slot);

    // Expired, flushed or invalidating slots are due. The state is kept in
    // one flop, so that the drain choice does not start from the invalidate
    // sequence.
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[slot]   <= 1'b0;
        slot_due[slot]     <= 1'b0;
        slot_flagged[slot] <= 1'b0;
      end else if (filling) begin
        slot_valid[slot]   <= 1'b1;
        slot_due[slot]     <= cfg_drain_delay == 16'd0 || drain_all;
        slot_flagged[slot] <= 1'b0;
      end else begin
        if (leaving) begin
          slot_valid[slot] <= 1'b0;
        end
        if (now == slot_deadline[slot] || (flush_start && slot_valid[slot]) || drain_all) begin
          slot_due[slot] <= 1'b1;
        end
        if (flush_start && slot_valid[slot]) begin
          slot_flagged[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (filling) begin
        slot_index[slot]    <= enqueue_index;
        slot_way[slot]      <= enqueue_way;
        slot_deadline[slot] <= now + cfg_drain_delay;
      end
    end

    // A new block is younger than every block already queued
    for (genvar other = 0; other < SLOTS; other++) begin : g_order
      if (other != slot) begin : g_pair
        always_ff @(posedge clk) begin
          if (filling) begin
            older[slot][other] <= 1'b0;
          end else if (enqueue_new && new_slot == 4'(other)) begin
            older[slot][other] <= slot_valid[slot];
          end
        end
      end else begin : g_self
        assign older[slot][other] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used_count <= 5'd0;
    end else begin
      used_count <= used_count + 5'(enqueue_new) - 5'(remove);
    end
  end

  assign free_count = 5'(SLOTS) - used_count;
  assign empty      = !(|slot_valid);

  // ==========================================================================
  // Drain choice
  // ==========================================================================

  // A fill held on its bank set drains the blocks there first. Otherwise the
  // oldest block that is due goes: expired, flushed or invalidating. With
  // none due, the oldest block is kept ready for the watermark, which is
  // checked again in the cycle of the read. A second choice leaves out the
  // current candidate and takes over when the candidate is read, so that
  // drains can follow each other in every cycle.
  logic [SLOTS-1:0][SLOTS-1:0] younger;
  logic [SLOTS-1:0]            candidate_mask;
  logic                        watermark_hit;
  logic [1:0]                  choice_any;
  logic [1:0]                  choice_due;
  logic [1:0][3:0]             choice_slot;

  // younger[i][j]: slot j was queued before slot i
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_younger
    for (genvar other = 0; other < SLOTS; other++) begin : g_other
      assign younger[slot][other] = older[other][slot];
    end
  end

  // The bank set of a held fill is compared a cycle ahead. A block queued in
  // that cycle is drained under the usual rules, and its way is held anyway.
  logic [SLOTS-1:0] set_match;
  logic [SLOTS-1:0] set_match_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_set
    assign set_match[slot] = slot_valid[slot] && slot_index[slot][1:0] == hold_bank
                          && slot_index[slot][8:2] == hold_set;
  end

  // A slot that is refilled at this edge holds another block from then on
  always_ff @(posedge clk) begin
    set_match_q <= set_match & ~(SLOTS'(enqueue_new) << new_slot);
  end

  for (genvar choice = 0; choice < 2; choice++) begin : g_choice
    logic [SLOTS-1:0] present;
    logic [SLOTS-1:0] location_match;
    logic [SLOTS-1:0] oldest;
    logic [SLOTS-1:0] due;
    logic [SLOTS-1:0] due_oldest;

    assign present = (choice == 0) ? slot_valid : (slot_valid & ~candidate_mask);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign location_match[slot] = present[slot] && set_match_q[slot];
      assign oldest[slot]         = present[slot] && !(|(present & younger[slot]));
      assign due[slot]            = present[slot] && slot_due[slot];
      assign due_oldest[slot]     = due[slot] && !(|(due & younger[slot]));
    end

    always_comb begin
      choice_any[choice]  = 1'b0;
      choice_due[choice]  = 1'b1;
      choice_slot[choice] = 4'd0;
      if (urgent_drain && |location_match) begin
        choice_any[choice] = 1'b1;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
          if (location_match[slot]) begin
            choice_slot[choice] = 4'(slot);
          end
        end
      end else if (|due) begin
        choice_any[choice] = 1'b1;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
          if (due_oldest[slot]) begin
            choice_slot[choice] = 4'(slot);
          end
        end
      end else begin
        choice_due[choice] = 1'b0;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
          if (oldest[slot]) begin
            choice_any[choice]  = 1'b1;
            choice_slot[choice] = 4'(slot);
          end
        end
      end
    end
  end

  // Updates between S2 and S4 count as queued, because their blocks are
  // queued once they pass entry parity
  logic [5:0] queue_level;

  assign queue_level   = 6'(used_count) + 6'(enqueue_pending);
  assign watermark_hit = cfg_watermark != 5'd0 && queue_level >= 6'(cfg_watermark);

  logic       candidate_valid;
  logic       candidate_due;
  logic [3:0] candidate_slot;
  logic       candidate_ready;
  logic       next_choice;

  assign candidate_mask = SLOTS'(candidate_valid) << candidate_slot;
  assign next_choice    = remove;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= choice_any[next_choice];
    end
  end

  logic [18:0] candidate_index;
  logic        candidate_way;

  // The candidate's block is registered with it, so that the checks in the
  // slices start from flops
  always_ff @(posedge clk) begin
    candidate_slot  <= choice_slot[next_choice];
    candidate_due   <= choice_due[next_choice];
    candidate_index <= slot_index[choice_slot[next_choice]];
    candidate_way   <= slot_way[choice_slot[next_choice]];
  end

  assign candidate_ready = candidate_valid && (candidate_due || watermark_hit);

  // ==========================================================================
  // Drain read
  // ==========================================================================

  logic        register_valid;
  logic        register_flagged;
  logic [18:0] register_index;
  logic        register_way;
  logic        bank_busy;
  logic        update_busy;
  logic        send;
  logic [4:0]  drain_credits;

  assign check_bank = candidate_index[1:0];
  assign check_row  = {candidate_index[8:2], candidate_way};

  // A drain needs the four data SRAMs of its bank, free of reads, fills and
  // queued writes, and no update to the block between S2 and its row write
  assign bank_busy   = (s2_read && s2_bank == check_bank)
                    || (install_valid && install_bank == check_bank)
                    || retire_bank[check_bank];
  assign update_busy = |check_busy;

  // The next read may go in the cycle the register is sent, because the
  // slices capture its data only at the following edge
  assign drain_read  = candidate_ready && (!register_valid || send) && !bank_busy && !update_busy;
  assign remove      = drain_read;
  assign remove_slot = candidate_slot;
  assign drain_bank  = check_bank;
  assign drain_row   = check_row;

  // Drain register: valid from the read until drain_valid leaves. The slices
  // capture the data at the edge that raises drain_valid, so a drain can be
  // sent in the cycle after its read.
  assign send = register_valid && link_up && drain_credits != 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      register_valid  <= 1'b0;
      drain_valid     <= 1'b0;
      drain_credits   <= 5'd0;
    end else begin
      if (drain_read) begin
        register_valid <= 1'b1;
      end else if (send) begin
        register_valid <= 1'b0;
      end
      drain_valid <= send;
      if (link_up) begin
        if (drain_credit && !send && drain_credits != 5'd31) begin
          drain_credits <= drain_credits + 5'd1;
        end else if (!drain_credit && send) begin
          drain_credits <= drain_credits - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      register_index   <= candidate_index;
      register_way     <= candidate_way;
      register_flagged <= slot_flagged[candidate_slot] || flush_start;
    end
    if (send) begin
      drain_addr <= register_index;
    end
  end

  assign drain_pending = register_valid;
  assign drain_pair    = register_index[18:1];
  assign ev_drain      = drain_valid;

  // ==========================================================================
  // Held ways
  // ==========================================================================

  for (genvar way = 0; way < 2; way++) begin : g_hold
    logic [SLOTS-1:0] slot_hold;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_hold
      assign slot_hold[slot] = set_match[slot] && slot_way[slot] == 1'(way);
    end

    assign hold_way[way] = |slot_hold
                        || (register_valid && register_index[1:0] == hold_bank
                            && register_index[8:2] == hold_set && register_way == 1'(way));
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  logic flush_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_running <= 1'b0;
    end else if (flush_start) begin
      flush_running <= 1'b1;
    end else if (!(|(slot_valid & slot_flagged)) && !(register_valid && register_flagged)) begin
      flush_running <= 1'b0;
    end
  end

  assign flush_busy = flush_running;

  // ==========================================================================
  // Waits for SRAMs and for updates
  // ==========================================================================

  // After 16 cycles without its SRAMs the next slot is left empty. After 16
  // cycles on updates in flight new requests stop until the drain is read.
  logic [4:0] bank_wait;
  logic [4:0] update_wait;
  logic [2:0] bubble_age;

  // The data SRAMs are free of S2 reads three cycles after the bubble. The
  // drain claims them then, and the slices hold back queued rows of other
  // blocks on its bank for that cycle, because a queued row would otherwise
  // take every such cycle in an update stream. The claim is a flop, so that
  // the retire decision in the slices does not wait for the drain's own.
  always_ff @(posedge clk) begin
    if (reset) begin
      bubble_age <= 3'd0;
    end else begin
      bubble_age <= {bubble_age[1:0], bubble};
    end
  end

  assign drain_claim = bubble_age[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wait   <= 5'd0;
      update_wait <= 5'd0;
      bubble      <= 1'b0;
      starve_hold <= 1'b0;
    end else begin
      bubble <= 1'b0;
      if (!(candidate_ready && (!register_valid || send) && bank_busy && !update_busy)) begin
        bank_wait <= 5'd0;
      end else if (bank_wait == 5'(WAIT_LIMIT - 1)) begin
        bank_wait <= 5'd0;
        bubble    <= 1'b1;
      end else begin
        bank_wait <= bank_wait + 5'd1;
      end

      if (!candidate_ready || drain_read || (register_valid && !send)) begin
        update_wait <= 5'd0;
        starve_hold <= 1'b0;
      end else if (update_busy) begin
        if (update_wait == 5'(WAIT_LIMIT - 1)) begin
          starve_hold <= 1'b1;
        end else begin
          update_wait <= update_wait + 5'd1;
        end
      end
    end
  end

endmodule
