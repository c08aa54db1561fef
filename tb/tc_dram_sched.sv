// ============================================================================
// tc_dram_sched.sv
// Channel scheduler model on the three DRAM links
// ============================================================================

`timescale 1ns/1ps

module tc_dram_sched
  import tc_ref_pkg::*;
#(
  parameter int TAG_COUNT = 32
) (
  input  logic         clk,
  input  logic         link_up,

  input  logic         fetch_valid,
  input  logic [17:0]  fetch_addr,
  input  logic [4:0]   fetch_tag,
  output logic         fetch_credit,

  output logic         fill_valid,
  output logic [4:0]   fill_tag,
  output logic         fill_half,
  output logic [511:0] fill_data,
  input  logic         fill_credit,

  input  logic         drain_valid,
  input  logic [18:0]  drain_addr,
  input  logic [511:0] drain_data,
  output logic         drain_credit
);

  // ==========================================================================
  // Knobs
  // ==========================================================================

  tc_ref_model model;

  int  fetch_slots       = 8;     // fetch credits plus fetches being served
  int  drain_slots       = 8;     // drain credits plus drains being written
  int  credit_gap_pct    = 0;     // chance of skipping a credit pulse in a cycle
  bit  fetch_hold        = 0;     // grant no fetch credit
  bit  drain_hold        = 0;     // grant no drain credit
  int  drain_latency     = 4;     // cycles until a drain slot frees
  int  fill_latency_min  = 8;
  int  fill_latency_max  = 24;
  int  fill_gap_pct      = 0;     // chance of an idle fill cycle
  bit  fill_hold         = 0;     // send no fill
  bit  hold_second_half  = 0;     // keep the second half of each fetch until released
  int  half_order        = 2;     // 0 even first, 1 odd first, 2 random
  bit  snapshot_at_fetch = 1;     // read DRAM when the fetch arrives, not when served
  int  max_tag           = 16;    // fetch_tag must be below this
  bit  fill_oldest_first = 0;     // serve the oldest ready fetch, else any
  bit  verbose           = 0;
  bit  armed             = 0;     // set once the first reset has acted

  // Credits that come back a set time after their fetch or drain, from a
  // pool that starts full at every link start. A maximum of 0 keeps the
  // slot count above.
  int  fetch_pool_size   = 8;
  int  fetch_return_min  = 0;
  int  fetch_return_max  = 0;
  int  drain_pool_size   = 8;
  int  drain_return_min  = 0;
  int  drain_return_max  = 0;

  // Directed link events, each at one decision cycle. The port sees a value
  // decided at cycle c at edge c+1.
  longint fetch_credit_at = -1;   // one fetch credit, even while held
  longint timed_fill_at   = -1;   // the timed fill below, ahead of any other

  // ==========================================================================
  // Counts seen by the bench
  // ==========================================================================

  int unsigned fetch_count = 0;
  int unsigned fill_count  = 0;
  int unsigned drain_count = 0;
  longint      last_fill_cycle = 0;
  longint      cycle = 0;
  int unsigned link_starts = 0;
  int unsigned fill_credits_back = 0;
  longint      last_fetch_cycle = -1;
  bit [4:0]    last_fetch_tag = '0;
  longint      timed_fill_cycle = -1;
  int          fill_wait_max = 0;        // fetch to its last fill, in cycles

  // ==========================================================================
  // Fetches being served
  // ==========================================================================

  typedef struct {
    bit [17:0] pair;
    bit [4:0]  tag;
    longint    fetch_cycle;
    longint    ready_cycle;
    bit        first_half;
    int        halves_left;
    bit        second_released;
    bit        snapshot;
    block_t    data [2];
  } fetch_t;

  fetch_t serving [$];
  bit     tag_busy [TAG_COUNT];
  bit     pair_busy [bit [17:0]];

  int fetch_credits_out = 0;
  int drain_credits_out = 0;
  int drains_writing    = 0;
  int fill_credits      = 0;
  bit link_seen         = 0;
  longint link_rise_cycle = 0;
  longint credit_due [$];
  longint drain_free [$];
  int     fetch_pool = 0;
  int     drain_pool = 0;
  longint fetch_returns [$];
  longint drain_returns [$];

  // Extra fills injected by a directed case
  typedef struct {
    bit [4:0] tag;
    bit       half;
    block_t   data;
  } spurious_t;

  spurious_t spurious [$];
  spurious_t timed_fill;

  // Queue elements are copied out and back, because some simulators lose a
  // write to a field of a queued struct.
  function automatic void release_second_halves();
    fetch_t entry;
    foreach (serving[k]) begin
      entry = serving[k];
      entry.second_released = 1'b1;
      serving[k] = entry;
    end
  endfunction

  function automatic void link_down();
    serving.delete();
    spurious.delete();
    foreach (tag_busy[k])
      tag_busy[k] = 1'b0;
    pair_busy.delete();
    fetch_credits_out = 0;
    drain_credits_out = 0;
    drains_writing = 0;
    fill_credits = 0;
    credit_due.delete();
    drain_free.delete();
    fetch_returns.delete();
    drain_returns.delete();
  endfunction

  // Credit returns are kept in time order
  function automatic void schedule_return(ref longint returns [$], input longint due);
    int position;
    position = returns.size();
    while (position > 0 && returns[position - 1] > due)
      position--;
    returns.insert(position, due);
  endfunction

  function automatic int pick_fill();
    int candidates [$];
    foreach (serving[k]) begin
      if (serving[k].ready_cycle > cycle)
        continue;
      if (serving[k].halves_left == 1 && hold_second_half && !serving[k].second_released)
        continue;
      candidates.push_back(k);
    end
    if (candidates.size() == 0)
      return -1;
    if (fill_oldest_first)
      return candidates[0];
    return candidates[urange(candidates.size() - 1)];
  endfunction

  // ==========================================================================
  // Link process
  // ==========================================================================

  // Outputs change three quarters of a period after the clk edge that decides
  // them, so that no simulator can order them ahead of the design's reads at
  // the edge, and a flop on the wrong edge takes the old value.
  real drive_delay = 0.75;

  logic         fetch_credit_next = 1'b0;
  logic         drain_credit_next = 1'b0;
  logic         fill_valid_next   = 1'b0;
  logic [4:0]   fill_tag_next     = '0;
  logic         fill_half_next    = 1'b0;
  logic [511:0] fill_data_next    = '0;

  initial begin
    fetch_credit = 1'b0;
    drain_credit = 1'b0;
    fill_valid   = 1'b0;
    fill_tag     = '0;
    fill_half    = 1'b0;
    fill_data    = '0;
  end

  always @(posedge clk) begin
    #(drive_delay);
    fetch_credit = fetch_credit_next;
    drain_credit = drain_credit_next;
    fill_valid   = fill_valid_next;
    fill_tag     = fill_tag_next;
    fill_half    = fill_half_next;
    fill_data    = fill_data_next;
  end

  always @(posedge clk) begin
    int     chosen;
    bit     half;
    block_t data;
    index_t index;
    fetch_t entry;

    cycle <= cycle + 1;

    // Link state
    if (!armed) begin
      fetch_credit_next = 1'b0;
      drain_credit_next = 1'b0;
      fill_valid_next = 1'b0;
    end else if (!link_up) begin
      if (link_seen)
        link_down();
      link_seen = 1'b0;
      if (fetch_valid === 1'b1 || drain_valid === 1'b1 || fill_credit === 1'b1)
        tb_error("link traffic while dram_link_up is low");
      fetch_credit_next = 1'b0;
      drain_credit_next = 1'b0;
      fill_valid_next = 1'b0;
    end else begin
      // Every link starts with no credits on either side
      if (!link_seen) begin
        link_seen = 1'b1;
        link_rise_cycle = cycle;
        link_starts++;
        fetch_pool = fetch_pool_size;
        drain_pool = drain_pool_size;
      end

      if (verbose && (fetch_valid || drain_valid || fill_credit || fill_valid))
        $display("[%0d] link: fetch %b %05h tag %0d | fill %b tag %0d half %b | credit %b held %0d | drain %b %05h",
                 cycle, fetch_valid, fetch_addr, fetch_tag, fill_valid, fill_tag, fill_half,
                 fill_credit, fill_credits, drain_valid, drain_addr);

      // The two initial fill credits come at the two edges after the first
      // edge with dram_link_up high, and a pulse at that first edge is no
      // credit, because the link starts empty there.
      if (cycle == link_rise_cycle && fill_credit === 1'b1)
        tb_error($sformatf("link start %0d: fill_credit high at the first edge with dram_link_up",
                           link_starts));
      if (cycle > link_rise_cycle && cycle <= link_rise_cycle + 2 && fill_credit !== 1'b1)
        tb_error($sformatf("link start %0d: fill_credit low at edge %0d after the first edge with dram_link_up",
                           link_starts, cycle - link_rise_cycle));

      // Fill credits from the block
      if (fill_credit && cycle > link_rise_cycle) begin
        fill_credits++;
        if (cycle > link_rise_cycle + 2) begin
          if (credit_due.size() > 0) begin
            void'(credit_due.pop_front());
            fill_credits_back++;
          end else begin
            tb_error("fill_credit pulse with no fill taken");
          end
        end
        if (fill_credits > 2)
          tb_error($sformatf("fill credits held by the scheduler reach %0d", fill_credits));
      end
      if (credit_due.size() > 0 && credit_due[0] < cycle) begin
        tb_error("fill credit not returned within 2 cycles of a fill");
        void'(credit_due.pop_front());
      end

      // Drains
      if (drain_valid) begin
        drain_count++;
        if (drain_credits_out == 0)
          tb_error("drain_valid without a drain credit");
        else
          drain_credits_out--;
        drains_writing++;
        drain_free.push_back(cycle + drain_latency);
        if (drain_return_max > 0)
          schedule_return(drain_returns, cycle + urange(drain_return_max, drain_return_min));
        if (!model.drain(drain_addr, drain_data))
          tb_error($sformatf("drain of block %05h carries data that is no version of it",
                             drain_addr));
      end
      while (drain_free.size() > 0 && drain_free[0] <= cycle) begin
        void'(drain_free.pop_front());
        drains_writing--;
      end

      // Fetch requests
      if (fetch_valid) begin
        fetch_count++;
        last_fetch_cycle = cycle;
        last_fetch_tag = fetch_tag;
        if (fetch_return_max > 0)
          schedule_return(fetch_returns, cycle + urange(fetch_return_max, fetch_return_min));
        if (fetch_credits_out == 0)
          tb_error("fetch_valid without a fetch credit");
        else
          fetch_credits_out--;
        if (fetch_tag >= max_tag)
          tb_error($sformatf("fetch_tag %0d out of range", fetch_tag));
        else if (tag_busy[fetch_tag])
          tb_error($sformatf("fetch_tag %0d reused before both halves returned", fetch_tag));
        tag_busy[fetch_tag] = 1'b1;
        if (pair_busy.exists(fetch_addr))
          tb_error($sformatf("pair %05h fetched again before both fills of its last fetch",
                             fetch_addr));
        pair_busy[fetch_addr] = 1'b1;
        entry.pair = fetch_addr;
        entry.tag = fetch_tag;
        entry.fetch_cycle = cycle;
        entry.ready_cycle = cycle + urange(fill_latency_max, fill_latency_min);
        entry.first_half = (half_order == 2) ? 1'(urange(1)) : 1'(half_order);
        entry.halves_left = 2;
        entry.second_released = 1'b0;
        entry.snapshot = snapshot_at_fetch;
        entry.data[0] = model.dram_read({fetch_addr, 1'b0});
        entry.data[1] = model.dram_read({fetch_addr, 1'b1});
        serving.push_back(entry);
      end

      // Credit grants
      while (fetch_returns.size() > 0 && fetch_returns[0] <= cycle) begin
        void'(fetch_returns.pop_front());
        fetch_pool++;
      end
      while (drain_returns.size() > 0 && drain_returns[0] <= cycle) begin
        void'(drain_returns.pop_front());
        drain_pool++;
      end
      fetch_credit_next = 1'b0;
      if (cycle == fetch_credit_at) begin
        fetch_credit_next = 1'b1;
        fetch_credits_out++;
      end else if (fetch_return_max > 0) begin
        if (!fetch_hold && fetch_pool > 0) begin
          fetch_credit_next = 1'b1;
          fetch_credits_out++;
          fetch_pool--;
        end
      end else if (!fetch_hold && fetch_credits_out + serving.size() < fetch_slots
                   && urange(99) >= credit_gap_pct) begin
        fetch_credit_next = 1'b1;
        fetch_credits_out++;
      end
      drain_credit_next = 1'b0;
      if (drain_return_max > 0) begin
        if (!drain_hold && drain_pool > 0) begin
          drain_credit_next = 1'b1;
          drain_credits_out++;
          drain_pool--;
        end
      end else if (!drain_hold && drain_credits_out + drains_writing < drain_slots
                   && urange(99) >= credit_gap_pct) begin
        drain_credit_next = 1'b1;
        drain_credits_out++;
      end

      // Fill returns, one per credit
      fill_valid_next = 1'b0;
      if (cycle == timed_fill_at) begin
        if (fill_credits == 0) begin
          tb_error($sformatf("no fill credit for the timed fill at cycle %0d", cycle));
        end else begin
          fill_valid_next = 1'b1;
          fill_tag_next = timed_fill.tag;
          fill_half_next = timed_fill.half;
          fill_data_next = timed_fill.data;
          fill_credits--;
          fill_count++;
          last_fill_cycle = cycle + 1;
          timed_fill_cycle = cycle + 1;
          credit_due.push_back(cycle + 2);
        end
      end else if (fill_credits > 0 && urange(99) >= fill_gap_pct) begin
        if (spurious.size() > 0) begin
          fill_valid_next = 1'b1;
          fill_tag_next = spurious[0].tag;
          fill_half_next = spurious[0].half;
          fill_data_next = spurious[0].data;
          void'(spurious.pop_front());
          fill_credits--;
          fill_count++;
          last_fill_cycle = cycle + 1;
          credit_due.push_back(cycle + 2);
        end else if (!fill_hold) begin
          chosen = pick_fill();
          if (chosen >= 0) begin
            entry = serving[chosen];
            half = (entry.halves_left == 2) ? entry.first_half : !entry.first_half;
            index = {entry.pair, half};
            data = entry.snapshot ? entry.data[half] : model.dram_read(index);
            fill_valid_next = 1'b1;
            fill_tag_next = entry.tag;
            fill_half_next = half;
            fill_data_next = data;
            fill_credits--;
            fill_count++;
            last_fill_cycle = cycle + 1;
            credit_due.push_back(cycle + 2);
            entry.halves_left = entry.halves_left - 1;
            if (entry.halves_left == 0) begin
              if (cycle + 1 - entry.fetch_cycle > fill_wait_max)
                fill_wait_max = int'(cycle + 1 - entry.fetch_cycle);
              tag_busy[entry.tag] = 1'b0;
              pair_busy.delete(entry.pair);
              serving.delete(chosen);
            end else begin
              serving[chosen] = entry;
            end
          end
        end
      end
    end
  end

endmodule
