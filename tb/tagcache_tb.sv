// ============================================================================
// tagcache_tb.sv
// Self-checking top-level testbench of the tag cache
// ============================================================================

`timescale 1ns/1ps

module tagcache_tb;

  import tc_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int    DEPTH_MIN     = 12;       // legal TRACKER_DEPTH
  localparam int    DEPTH_MAX     = 24;
  localparam real   PCLK_NS       = 10.0;
  localparam real   RESET_MIN_NS  = 40.0;     // 4 pclk cycles, for both resets
  localparam int    INIT_CYCLES   = 128;
  localparam int    HIT_LATENCY   = 5;
  localparam int    SETTLE_CYCLES = 64;

  string   test_name = "random";
  int      seed      = 1;
  real     period_ns = 1.0416;
  longint  watchdog_cycles = 400000;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_CTRL         = 12'h000;
  localparam bit [11:0] REG_COMMAND      = 12'h004;
  localparam bit [11:0] REG_DRAIN_DELAY  = 12'h008;
  localparam bit [11:0] REG_WATERMARK    = 12'h00C;
  localparam bit [11:0] REG_STATUS       = 12'h010;
  localparam bit [11:0] REG_ERROR        = 12'h014;
  localparam bit [11:0] REG_ERROR_INDEX  = 12'h018;
  localparam bit [11:0] REG_LOOKUPS      = 12'h020;
  localparam bit [11:0] REG_HITS         = 12'h024;
  localparam bit [11:0] REG_MISSES       = 12'h028;
  localparam bit [11:0] REG_UPDATES      = 12'h02C;
  localparam bit [11:0] REG_FETCHES      = 12'h030;
  localparam bit [11:0] REG_FILLS        = 12'h034;
  localparam bit [11:0] REG_DRAINS       = 12'h038;
  localparam bit [11:0] REG_REPLAYS      = 12'h03C;
  localparam bit [11:0] REG_PARAMETERS   = 12'h040;

  localparam int ST_INIT_DONE  = 0;
  localparam int ST_IDLE       = 1;
  localparam int ST_LINK_UP    = 2;
  localparam int ST_FLUSH      = 3;
  localparam int ST_INVALIDATE = 4;

  localparam bit [31:0] CMD_FLUSH      = 32'h1;
  localparam bit [31:0] CMD_INVALIDATE = 32'h2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk     = 1'b0;
  logic   pclk    = 1'b0;
  logic   rst_n   = 1'b0;
  logic   presetn = 1'b0;
  longint cycle   = 0;

  initial begin
    #0.01;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // pclk starts at a seeded phase so that the crossings see varied alignments.
  initial begin
    #0.01;
    #(real'(urange(9999)) / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         req_valid;
  wire          req_ready;
  logic [1:0]   req_op;
  logic [51:0]  req_addr;
  logic [7:0]   req_id;
  logic [1:0]   req_way;
  logic         req_entry_valid;
  logic         req_entry_dirty;

  wire          rsp_valid;
  wire  [7:0]   rsp_id;
  wire          rsp_hit;
  wire  [1:0]   rsp_way;
  wire          rsp_dirty;
  wire          rsp_victim_valid;
  wire  [10:0]  rsp_victim_tag;
  wire  [1:0]   rsp_error;

  wire          fetch_valid;
  wire  [17:0]  fetch_addr;
  wire  [4:0]   fetch_tag;
  wire          fetch_credit;
  wire          fill_valid;
  wire  [4:0]   fill_tag;
  wire          fill_half;
  wire  [511:0] fill_data;
  wire          fill_credit;
  wire          drain_valid;
  wire  [18:0]  drain_addr;
  wire  [511:0] drain_data;
  wire          drain_credit;
  wire          dram_link_up;

  wire  [11:0]  paddr;
  wire          psel;
  wire          penable;
  wire          pwrite;
  wire  [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  tagcache dut (
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_addr         (req_addr),
    .req_id           (req_id),
    .req_way          (req_way),
    .req_entry_valid  (req_entry_valid),
    .req_entry_dirty  (req_entry_dirty),
    .rsp_valid        (rsp_valid),
    .rsp_id           (rsp_id),
    .rsp_hit          (rsp_hit),
    .rsp_way          (rsp_way),
    .rsp_dirty        (rsp_dirty),
    .rsp_victim_valid (rsp_victim_valid),
    .rsp_victim_tag   (rsp_victim_tag),
    .rsp_error        (rsp_error),
    .clk              (clk),
    .rst_n            (rst_n),
    .fetch_valid      (fetch_valid),
    .fetch_addr       (fetch_addr),
    .fetch_tag        (fetch_tag),
    .fetch_credit     (fetch_credit),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .drain_valid      (drain_valid),
    .drain_addr       (drain_addr),
    .drain_data       (drain_data),
    .drain_credit     (drain_credit),
    .dram_link_up     (dram_link_up),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tc_dram_sched u_sched (
    .clk          (clk),
    .link_up      (dram_link_up),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_tag    (fetch_tag),
    .fetch_credit (fetch_credit),
    .fill_valid   (fill_valid),
    .fill_tag     (fill_tag),
    .fill_half    (fill_half),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .drain_valid  (drain_valid),
    .drain_addr   (drain_addr),
    .drain_data   (drain_data),
    .drain_credit (drain_credit)
  );

  tc_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  tc_ref_model model;

  // ==========================================================================
  // Reset state
  // ==========================================================================

  localparam int RESET_TAKES    = 5;        // clk edges until outputs must be low
  localparam int LINK_UP_LATEST = 140;      // clk edge after rst_n rises by which the link is up

  int     reset_edges = 0;
  bit     reset_acted = 1'b0;               // outputs mean nothing before this
  longint reset_release_cycle = 0;
  longint init_end_cycle = 0;
  bit     first_reset_done = 1'b0;
  bit     link_was_up = 1'b0;
  bit     link_checked = 1'b1;
  int     core_resets = 0;

  bit [31:0] drain_delay_value;

  // ==========================================================================
  // Request driver
  // ==========================================================================

  typedef struct {
    bit [7:0]  id;
    longint    seq;
    bit [1:0]  op;
    bit [51:0] address;
    bit [1:0]  way;
    bit        entry_valid;
    bit        entry_dirty;
  } request_t;

  typedef struct {
    request_t request;
    result_t  expected;
    longint   accept_cycle;
    longint   fill_epoch;
    bit       exempt;
    bit       on_chip;
    bit       must_fill;
  } pending_t;

  request_t send_queue [$];
  request_t driven;
  bit [7:0] free_ids [$];
  longint   next_seq = 1;

  pending_t pending [256];
  bit       pending_valid [256];
  bit [7:0] block_queue [index_t][$];
  int       outstanding = 0;
  int       queued_updates [bit [21:0]];

  longint   accept_cycle_of [longint];
  longint   last_update_cycle [index_t];
  longint   response_cycle_of [longint];

  // Counts since the last core reset or counter clear
  int unsigned lookups_accepted = 0;
  int unsigned updates_accepted = 0;
  int unsigned hits_seen        = 0;
  int unsigned replays_seen     = 0;
  int unsigned misses_seen      = 0;
  int unsigned errors_seen [4];
  int unsigned accepted_total   = 0;
  int unsigned responses_total  = 0;
  int          latency_max_on_chip = 0;
  int          ready_low_cycles = 0;

  // Answer bound of the runs whose scheduler keeps to the limits under
  // which the bound holds, 0 elsewhere
  int          answer_bound = 0;
  int          answer_worst = 0;
  longint      answer_worst_seq = 0;
  bit          answer_late [256];
  int          answer_late_count = 0;

  // The first few late requests are listed, the rest only counted, so that
  // the run goes on to its end
  function automatic void report_late(string message);
    answer_late_count++;
    if (answer_late_count <= 4)
      tb_error(message);
  endfunction

  initial begin
    req_valid       = 1'b0;
    req_op          = '0;
    req_addr        = '0;
    req_id          = '0;
    req_way         = '0;
    req_entry_valid = 1'b0;
    req_entry_dirty = 1'b0;
    for (int id = 0; id < 256; id++) begin
      free_ids.push_back(8'(id));
      pending_valid[id] = 1'b0;
    end
    foreach (errors_seen[k])
      errors_seen[k] = 0;
  end

  // Cycles with no request accepted and unanswered, counted between edges
  longint   empty_cycles = 0;

  always @(negedge clk)
    if (outstanding == 0)
      empty_cycles++;

  // Requests still waiting past the bound are reported before they answer,
  // so that a request that never answers shows too.
  always @(posedge clk)
    if (answer_bound > 0 && cycle % 64 == 0)
      for (int id = 0; id < 256; id++)
        if (pending_valid[id] && !pending[id].exempt && !answer_late[id]
            && cycle - pending[id].accept_cycle > answer_bound) begin
          answer_late[id] = 1'b1;
          report_late($sformatf("request %0d to block %05h unanswered %0d cycles after acceptance, bound %0d",
                                pending[id].request.seq, block_index(pending[id].request.address),
                                cycle - pending[id].accept_cycle, answer_bound));
        end

  function automatic bit [21:0] set_key(bit [51:0] address);
    return {block_index(address), set_of(address)};
  endfunction

  // Queue one request; the driver presents it when earlier ones are taken.
  task automatic send(bit [1:0] op, bit [51:0] address, bit [1:0] way = 2'd0,
                      bit entry_valid = 1'b1, bit entry_dirty = 1'b0);
    request_t request;

    while (free_ids.size() == 0)
      @(negedge clk);
    request.id = free_ids.pop_front();
    request.seq = next_seq++;
    request.op = op;
    request.address = address;
    request.way = way;
    request.entry_valid = entry_valid;
    request.entry_dirty = entry_dirty;
    if (op == OP_UPDATE) begin
      if (!queued_updates.exists(set_key(address)))
        queued_updates[set_key(address)] = 0;
      queued_updates[set_key(address)]++;
    end
    send_queue.push_back(request);
  endtask

  function automatic longint last_seq();
    return next_seq - 1;
  endfunction

  task automatic lookup(index_t index, int set, bit [10:0] tag);
    send(OP_LOOKUP, make_address(index, 3'(set), tag, 6'(urange(63))));
  endtask

  task automatic update(index_t index, int set, bit [10:0] tag, bit [1:0] way,
                        bit entry_valid = 1'b1, bit entry_dirty = 1'b1);
    send(OP_UPDATE, make_address(index, 3'(set), tag, 6'(urange(63))),
         way, entry_valid, entry_dirty);
  endtask

  // Lookup meant to hit in a valid way of the set.
  task automatic lookup_hit(index_t index, int set);
    lookup(index, set, model.valid_tag(index, set, urange(3)));
  endtask

  // Update that keeps the set free of repeated tags.
  task automatic update_fresh(index_t index, int set, bit entry_dirty = 1'b1);
    bit [10:0] tag;
    tag = fresh_tag(index, set);
    update(index, set, tag, model.update_way(index, set, tag), 1'b1, entry_dirty);
  endtask

  function automatic bit [10:0] fresh_tag(index_t index, int set);
    bit [10:0] tag;
    bit        clash;
    block_t    block;

    block = model.content(index);
    do begin
      tag = 11'(urand());
      clash = 1'b0;
      for (int way = 0; way < 4; way++)
        if (get_entry(block, set, way)[10:0] == tag)
          clash = 1'b1;
    end while (clash);
    return tag;
  endfunction

  // Tag with all bits set but at most one, absent from the set, so that a
  // stuck-at-zero bit of the row shows as a parity error.
  function automatic bit [10:0] dense_tag(index_t index, int set);
    bit [10:0] tag;
    bit        clash;
    block_t    block;

    block = model.content(index);
    for (int cleared = -1; cleared < 11; cleared++) begin
      tag = (cleared < 0) ? 11'h7ff : 11'h7ff & ~(11'd1 << cleared);
      clash = 1'b0;
      for (int way = 0; way < 4; way++)
        if (get_entry(block, set, way)[10:0] == tag)
          clash = 1'b1;
      if (!clash)
        return tag;
    end
    return fresh_tag(index, set);
  endfunction

  // The request port changes three quarters of a period after the edge that
  // decides it, as the scheduler model's outputs do.
  real      drive_delay = 0.75;
  request_t next_request;
  bit       next_valid = 1'b0;

  always @(posedge clk) begin
    if (reset_acted && rsp_valid === 1'b1)
      check_response();

    if (req_valid && req_ready === 1'b1)
      accept(driven);
    else if (req_valid && rst_n)
      ready_low_cycles++;

    if (!req_valid || req_ready === 1'b1) begin
      if (send_queue.size() > 0) begin
        next_request = send_queue.pop_front();
        next_valid = 1'b1;
      end else begin
        next_valid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    #(drive_delay);
    driven          = next_request;
    req_valid       = next_valid;
    req_op          = next_request.op;
    req_addr        = next_request.address;
    req_id          = next_request.id;
    req_way         = next_request.way;
    req_entry_valid = next_request.entry_valid;
    req_entry_dirty = next_request.entry_dirty;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Trace of one bank set, for debugging a run
  int trace_bank_set = -1;

  function automatic bit traced(index_t index);
    return trace_bank_set >= 0 && int'(bank_set_of(index)) == trace_bank_set;
  endfunction

  function automatic void accept(request_t request);
    pending_t entry;
    index_t   index;

    if (reset_edges >= RESET_TAKES)
      tb_error($sformatf("request %0d accepted while the core is in reset", request.seq));
    if (cycle < init_end_cycle)
      tb_error($sformatf("request %0d accepted %0d cycles after reset, during initialization",
                         request.seq, cycle - reset_release_cycle));

    index = block_index(request.address);
    entry.request = request;
    entry.accept_cycle = cycle;
    entry.exempt = request_error(request.op, request.address) != ERR_NONE;
    entry.on_chip = !entry.exempt && known_on_chip(index);
    entry.must_fill = !entry.exempt && !filled_in_epoch(index);
    entry.fill_epoch = epoch_start;
    entry.expected = model.apply(request.op, request.address, request.way,
                                 request.entry_valid, request.entry_dirty);

    entry.must_fill = entry.must_fill && residency_open;
    if (pending_valid[request.id])
      tb_error($sformatf("bench reused id %0d", request.id));
    pending[request.id] = entry;
    pending_valid[request.id] = 1'b1;
    answer_late[request.id] = 1'b0;
    outstanding++;
    if (!entry.exempt)
      block_queue[index].push_back(request.id);
    accept_cycle_of[request.seq] = cycle;
    if (traced(index))
      $display("[%0d] take %0d id %0d op %0d block %05h set %0d tag %03h way %0d v%0d d%0d on_chip %0d expect hit %0d way %0d",
               cycle, request.seq, request.id, request.op, index, set_of(request.address),
               tag_of(request.address), request.way, request.entry_valid, request.entry_dirty,
               entry.on_chip, entry.expected.hit, entry.expected.way);

    if (request.op == OP_UPDATE) begin
      queued_updates[set_key(request.address)]--;
      last_update_cycle[index] = cycle;
      updates_accepted++;
    end else if (request.op == OP_LOOKUP) begin
      lookups_accepted++;
    end
    accepted_total++;
  endfunction

  function automatic void check_response();
    pending_t entry;
    index_t   index;
    int       latency;
    bit [7:0] id;
    result_t  seen;
    int       position;
    bit [7:0] queue [$];

    id = rsp_id;
    if ($isunknown(rsp_id) || !pending_valid[id]) begin
      tb_error($sformatf("response with id %0h that is not outstanding", rsp_id));
      return;
    end
    entry = pending[id];
    index = block_index(entry.request.address);
    latency = int'(cycle - entry.accept_cycle);

    seen.hit = rsp_hit;
    seen.way = rsp_way;
    seen.dirty = rsp_dirty;
    seen.victim_valid = rsp_victim_valid;
    seen.victim_tag = rsp_victim_tag;
    seen.error = rsp_error;

    // Order within one tag block
    if (!entry.exempt) begin
      queue = block_queue[index];
      position = -1;
      foreach (queue[k])
        if (position < 0 && queue[k] == id)
          position = k;
      if (position != 0)
        tb_error($sformatf("request %0d to block %05h answered ahead of %0d older ones",
                           entry.request.seq, index, position));
      if (position >= 0)
        block_queue[index].delete(position);
    end

    if (traced(index))
      $display("[%0d] answer %0d block %05h after %0d: hit %0d way %0d dirty %0d vvalid %0d vtag %03h error %0d",
               cycle, entry.request.seq, index, latency, seen.hit, seen.way, seen.dirty,
               seen.victim_valid, seen.victim_tag, seen.error);

    // Fields
    if (seen !== entry.expected)
      tb_error($sformatf("request %0d (op %0d addr %013h way %0d v%0d d%0d) answered hit %0d way %0d dirty %0d vvalid %0d vtag %03h error %0d, expected hit %0d way %0d dirty %0d vvalid %0d vtag %03h error %0d",
                         entry.request.seq, entry.request.op, entry.request.address,
                         entry.request.way, entry.request.entry_valid, entry.request.entry_dirty,
                         seen.hit, seen.way, seen.dirty, seen.victim_valid, seen.victim_tag,
                         seen.error, entry.expected.hit, entry.expected.way,
                         entry.expected.dirty, entry.expected.victim_valid,
                         entry.expected.victim_tag, entry.expected.error));
    if (seen !== entry.expected && !entry.exempt)
      $display("  block %05h: the response %s", index,
               model.stale_by(entry.request.address, seen) < 0
                 ? "matches no kept state of the block"
                 : $sformatf("matches the block as it was %0d updates earlier",
                             model.stale_by(entry.request.address, seen)));
    if (seen !== entry.expected && !entry.exempt
        && model.alias_of(entry.request.address, seen) != "")
      $display("  and the current state of block(s)%s of its bank set",
               model.alias_of(entry.request.address, seen));

    // Latency
    if (latency < HIT_LATENCY)
      tb_error($sformatf("request %0d answered %0d cycles after acceptance", entry.request.seq,
                         latency));
    if (entry.exempt && latency != HIT_LATENCY)
      tb_error($sformatf("request %0d with error %0d answered after %0d cycles",
                         entry.request.seq, entry.expected.error, latency));
    if (entry.on_chip) begin
      if (latency != HIT_LATENCY)
        tb_error($sformatf("request %0d to on-chip block %05h answered after %0d cycles",
                           entry.request.seq, index, latency));
      if (latency > latency_max_on_chip)
        latency_max_on_chip = latency;
    end
    if (answer_bound > 0 && !entry.exempt) begin
      if (latency > answer_worst) begin
        answer_worst = latency;
        answer_worst_seq = entry.request.seq;
      end
      if (latency > answer_bound && !answer_late[id])
        report_late($sformatf("request %0d to block %05h answered %0d cycles after acceptance, bound %0d",
                              entry.request.seq, index, latency, answer_bound));
    end
    if (entry.must_fill && !(fill_cycle.exists(index) && fill_cycle[index] >= entry.fill_epoch))
      tb_error($sformatf("request %0d to block %05h answered with no fill of the block",
                         entry.request.seq, index));

    // Bookkeeping
    if (!entry.exempt && residency_open)
      confirm(index);
    if (entry.expected.error == ERR_NONE) begin
      if (seen.hit)
        hits_seen++;
      else
        misses_seen++;
    end
    errors_seen[entry.expected.error]++;
    if (!entry.exempt && latency != HIT_LATENCY)
      replays_seen++;
    response_cycle_of[entry.request.seq] = cycle;
    pending_valid[id] = 1'b0;
    free_ids.push_back(id);
    outstanding--;
    responses_total++;
  endfunction

  // Every request accepted and not answered is dropped by a core reset.
  function automatic void drop_outstanding();
    for (int id = 0; id < 256; id++) begin
      if (pending_valid[id]) begin
        pending_valid[id] = 1'b0;
        free_ids.push_back(8'(id));
      end
    end
    block_queue.delete();
    outstanding = 0;
  endfunction

  function automatic void clear_counts();
    lookups_accepted = 0;
    updates_accepted = 0;
    hits_seen = 0;
    misses_seen = 0;
    replays_seen = 0;
    u_sched.fetch_count = 0;
    u_sched.fill_count = 0;
    u_sched.drain_count = 0;
  endfunction

  // ==========================================================================
  // Residency seen from the ports
  // ==========================================================================

  // A block that has answered once since the last reset or invalidate stays
  // on chip while at most two pairs of its group (index bits [8:1]) have been
  // fetched, so it then answers at n+5 unless an earlier request to it waits.
  longint fill_cycle [index_t];
  bit     answered [index_t];
  bit     group_pairs [bit [7:0]][bit [17:0]];
  longint epoch_start = 0;
  bit     residency_open = 1'b1;

  bit [17:0] tag_pair [32];
  int        fetches_of_pair [bit [17:0]];
  longint    fetch_cycle_of_pair [bit [17:0]];
  int        drains_of [index_t];
  longint    drain_cycle_of [index_t];

  function automatic bit known_on_chip(index_t index);
    return residency_open && answered.exists(index)
           && (!group_pairs.exists(index[8:1]) || group_pairs[index[8:1]].num() <= 2)
           && !(block_queue.exists(index) && block_queue[index].size() > 0);
  endfunction

  function automatic void confirm(index_t index);
    answered[index] = 1'b1;
  endfunction

  function automatic bit filled_in_epoch(index_t index);
    return fill_cycle.exists(index) && fill_cycle[index] >= epoch_start;
  endfunction

  // Forget what is on chip; the pair counts restart only with an empty block.
  function automatic void forget_residency(bit restart_pairs = 1'b1);
    answered.delete();
    if (restart_pairs)
      group_pairs.delete();
  endfunction

  function automatic void note_fill(index_t index);
    fill_cycle[index] = cycle;
  endfunction

  always @(posedge clk) begin
    if (reset_acted && dram_link_up === 1'b1) begin
      if (fetch_valid === 1'b1) begin
        tag_pair[fetch_tag] = fetch_addr;
        group_pairs[fetch_addr[7:0]][fetch_addr] = 1'b1;
        if (!fetches_of_pair.exists(fetch_addr))
          fetches_of_pair[fetch_addr] = 0;
        fetches_of_pair[fetch_addr]++;
        fetch_cycle_of_pair[fetch_addr] = cycle;
      end
      if (fill_valid === 1'b1) begin
        note_fill({tag_pair[fill_tag], fill_half});
        if (traced({tag_pair[fill_tag], fill_half}))
          $display("[%0d] fill tag %0d block %05h", cycle, fill_tag, {tag_pair[fill_tag], fill_half});
      end
      if (fetch_valid === 1'b1 && traced({fetch_addr, 1'b0}))
        $display("[%0d] fetch tag %0d pair %05h", cycle, fetch_tag, fetch_addr);
      if (drain_valid === 1'b1 && traced(drain_addr))
        $display("[%0d] drain block %05h", cycle, drain_addr);
      if (drain_valid === 1'b1) begin
        if (!drains_of.exists(drain_addr))
          drains_of[drain_addr] = 0;
        drains_of[drain_addr]++;
        drain_cycle_of[drain_addr] = cycle;
      end
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================


  function automatic void config_defaults();
    drain_delay_value = 32'd256;
  endfunction

  initial
    config_defaults();

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges == 1) begin
        residency_open = 1'b0;
        forget_residency();
      end
      if (reset_edges == RESET_TAKES) begin
        drop_outstanding();
        model.core_reset();
        reset_acted = 1'b1;
        u_sched.armed = 1'b1;
      end
      if (reset_edges >= RESET_TAKES && first_reset_done
          && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || fetch_valid !== 1'b0
              || drain_valid !== 1'b0 || fill_credit !== 1'b0 || dram_link_up !== 1'b0))
        tb_error($sformatf("outputs active %0d cycles into a core reset: ready %b rsp %b fetch %b drain %b credit %b link %b",
                           reset_edges, req_ready, rsp_valid, fetch_valid, drain_valid,
                           fill_credit, dram_link_up));
      link_was_up = 1'b0;
    end else begin
      if (reset_edges > 0) begin
        if (reset_edges < RESET_TAKES) begin
          drop_outstanding();
          model.core_reset();
        end
        reset_release_cycle = cycle;
        init_end_cycle = cycle + INIT_CYCLES;
        epoch_start = cycle;
        residency_open = 1'b1;
        link_checked = 1'b0;
        clear_counts();
        config_defaults();
        first_reset_done = 1'b1;
        core_resets++;
      end
      reset_edges = 0;

      // Link after initialization
      if (dram_link_up === 1'b1 && !link_was_up && cycle < init_end_cycle)
        tb_error($sformatf("dram_link_up rose %0d cycles after reset, before initialization ended",
                           cycle - reset_release_cycle));
      if (!link_checked && dram_link_up !== 1'b1
          && cycle - reset_release_cycle + 1 >= LINK_UP_LATEST) begin
        tb_error("dram_link_up did not rise after initialization");
        link_checked = 1'b1;
      end
      if (dram_link_up === 1'b1)
        link_checked = 1'b1;
      if (link_was_up && dram_link_up !== 1'b1)
        tb_error("dram_link_up fell without a core reset");
      link_was_up = (dram_link_up === 1'b1);

      // Known outputs after reset
      if (first_reset_done) begin
        if ($isunknown({req_ready, rsp_valid, fetch_valid, drain_valid, fill_credit, dram_link_up}))
          tb_error($sformatf("unknown control output: ready %b rsp %b fetch %b drain %b credit %b link %b",
                             req_ready, rsp_valid, fetch_valid, drain_valid, fill_credit,
                             dram_link_up));
        if (rsp_valid === 1'b1 && $isunknown({rsp_id, rsp_hit, rsp_way, rsp_dirty,
                                              rsp_victim_valid, rsp_victim_tag, rsp_error}))
          tb_error("unknown response field");
        if (fetch_valid === 1'b1 && $isunknown({fetch_addr, fetch_tag}))
          tb_error("unknown fetch field");
        if (drain_valid === 1'b1 && $isunknown({drain_addr, drain_data}))
          tb_error("unknown drain field");
      end
    end
  end

  // A reset takes effect at the third or fourth edge of its clock, so the APB
  // outputs are held to zero from the fifth edge of an APB reset on.
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    apb_reset_edges = (presetn === 1'b1) ? 0 : apb_reset_edges + 1;
    if (presetn === 1'b1 && first_reset_done && $isunknown({pready, pslverr}))
      tb_error("unknown pready or pslverr");
    if (apb_reset_edges >= RESET_TAKES && first_reset_done && {pready, pslverr, prdata} !== '0)
      tb_error($sformatf("APB outputs during an APB reset: pready %b pslverr %b prdata %08h",
                         pready, pslverr, prdata));
  end

  // Both resets from time zero; later resets come from the tests.
  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS + 10.0 + real'(urange(1000)) / 100.0);
    rst_n = 1'b1;
    #(real'(urange(1000)) / 100.0);
    presetn = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(rst_n === 1'b1 && dram_link_up === 1'b1 && cycle > init_end_cycle)) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * INIT_CYCLES + 200) begin
        tb_error("core did not come out of initialization");
        return;
      end
    end
    repeat (4)
      @(posedge clk);
  endtask

  task automatic core_reset_pulse(real length_ns = RESET_MIN_NS);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns = RESET_MIN_NS);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    u_apb.access(1'b0, address, 32'h0, data, error, aborted);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error);
    bit [31:0] unused;
    bit        aborted;
    u_apb.access(1'b1, address, data, unused, error, aborted);
    if (!error && !aborted && address[11:2] == REG_DRAIN_DELAY[11:2])
      drain_delay_value = data & 32'hffff;
  endtask

  // Wait states of an access with both sides out of reset
  localparam int APB_WAIT_MIN = 3;
  localparam int APB_WAIT_MAX = 5;

  bit apb_timing_checked = 1'b1;

  task automatic check_wait_states(bit [11:0] address);
    if (apb_timing_checked && !u_apb.last_aborted
        && (u_apb.wait_cycles < APB_WAIT_MIN || u_apb.wait_cycles > APB_WAIT_MAX))
      tb_error($sformatf("APB access to %03h took %0d wait states", address, u_apb.wait_cycles));
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      tb_error($sformatf("APB write of %03h got pslverr", address));
    check_wait_states(address);
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      tb_error($sformatf("APB read of %03h got pslverr", address));
    check_wait_states(address);
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask,
                            string name);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      tb_error($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // Poll STATUS until the masked bits match.
  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit_cycles, string what);
    bit [31:0] status;
    longint    start;
    start = cycle;
    forever begin
      read_status(status);
      if ((status & mask) == (value & mask))
        return;
      if (cycle - start > limit_cycles) begin
        tb_error($sformatf("%s: STATUS %08h after %0d cycles", what, status, cycle - start));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // The bench cannot see the parameter, so it takes TRACKER_DEPTH from
  // PARAMETERS and holds the tracker's behaviour to that value.
  int tracker_depth = DEPTH_MIN;

  task automatic read_parameters();
    bit [31:0] data;
    read_reg(REG_PARAMETERS, data);
    tracker_depth = int'(data[4:0]);
    if (tracker_depth < DEPTH_MIN || tracker_depth > DEPTH_MAX || data[31:5] !== {16'd0, 8'h01, 3'd0})
      tb_error($sformatf("PARAMETERS reads %08h", data));
    u_sched.max_tag = tracker_depth;
    $display("TRACKER_DEPTH %0d", tracker_depth);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Wait until every queued request is taken and answered.
  task automatic wait_quiet(int limit_cycles = 20000, string what = "traffic");
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || outstanding > 0 || req_valid || next_valid) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        tb_error($sformatf("%s: %0d queued and %0d outstanding requests after %0d cycles",
                           what, send_queue.size(), outstanding, limit_cycles));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic links_open();
    u_sched.fetch_hold = 1'b0;
    u_sched.drain_hold = 1'b0;
    u_sched.fill_hold = 1'b0;
    u_sched.hold_second_half = 1'b0;
    u_sched.release_second_halves();
    u_sched.credit_gap_pct = 0;
    u_sched.fill_gap_pct = 0;
  endtask

  // Flush, wait for an idle block, and hold DRAM to the model.
  task automatic settle_and_compare();
    index_t list [$];

    links_open();
    wait_quiet(40000, "final drain of requests");
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_status((1 << ST_FLUSH) | (1 << ST_IDLE), (1 << ST_IDLE), 40000, "flush before the end");
    if (model.undrained(list) > 0)
      foreach (list[k])
        if (k < 8)
          tb_error($sformatf("block %05h: updates never reached DRAM after a flush", list[k]));
  endtask

  task automatic check_counters(bit check_events = 1'b1);
    expect_reg(REG_LOOKUPS, lookups_accepted, 32'hffffffff, "LOOKUPS");
    expect_reg(REG_UPDATES, updates_accepted, 32'hffffffff, "UPDATES");
    expect_reg(REG_HITS, hits_seen, 32'hffffffff, "HITS");
    expect_reg(REG_MISSES, misses_seen, 32'hffffffff, "MISSES");
    expect_reg(REG_REPLAYS, replays_seen, 32'hffffffff, "REPLAYS");
    if (check_events) begin
      expect_reg(REG_FETCHES, u_sched.fetch_count, 32'hffffffff, "FETCHES");
      expect_reg(REG_FILLS, u_sched.fill_count, 32'hffffffff, "FILLS");
      expect_reg(REG_DRAINS, u_sched.drain_count, 32'hffffffff, "DRAINS");
    end
  endtask

  // ==========================================================================
  // Block choice
  // ==========================================================================

  bit touched [index_t];

  function automatic index_t fresh_block(int bank = -1, int bank_set = -1);
    index_t index;
    do begin
      index = index_t'(urand());
      if (bank >= 0)
        index[1:0] = 2'(bank);
      if (bank_set >= 0)
        index[8:2] = 7'(bank_set);
    end while (touched.exists(index) || touched.exists(index ^ 19'd1));
    touched[index] = 1'b1;
    touched[index ^ 19'd1] = 1'b1;
    return index;
  endfunction

  function automatic index_t neighbour(index_t index);
    return index ^ 19'd1;
  endfunction

  // Look up a block and wait for it to be on chip.
  task automatic make_resident(index_t index);
    lookup_hit(index, urange(7));
    wait_quiet(4000, "making a block resident");
  endtask

  task automatic expect_answered_before(longint seq, longint limit, string what);
    if (!response_cycle_of.exists(seq))
      tb_error($sformatf("%s: request %0d not answered by cycle %0d", what, seq, limit));
    else if (response_cycle_of[seq] > limit)
      tb_error($sformatf("%s: request %0d answered at cycle %0d, later than %0d", what, seq,
                         response_cycle_of[seq], limit));
  endtask

  task automatic wait_answered(longint seq, int limit_cycles, string what);
    longint start;
    start = cycle;
    while (!response_cycle_of.exists(seq)) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        tb_error($sformatf("%s: request %0d not answered in %0d cycles", what, seq,
                           limit_cycles));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  index_t pool [$];
  bit     background_on = 1'b0;
  int     background_threads = 0;

  // Blocks of a few bank sets, more per bank set than it has ways, plus a
  // spread of others.
  task automatic build_pool(int bank_sets, int tags_per_set, int spread);
    int        sets [$];
    int        bank_set;
    bit [9:0]  block_tag;
    index_t    index;

    pool.delete();
    while (sets.size() < bank_sets) begin
      bank_set = urange(127);
      if (!(bank_set inside {sets}))
        sets.push_back(bank_set);
    end
    foreach (sets[k]) begin
      for (int t = 0; t < tags_per_set; t++) begin
        index = fresh_block(0, sets[k]);
        for (int bank = 0; bank < 4; bank++) begin
          index[1:0] = 2'(bank);
          touched[index] = 1'b1;
          pool.push_back(index);
        end
      end
    end
    for (int k = 0; k < spread; k++)
      pool.push_back(fresh_block());
  endtask

  int traffic_update_pct = 30;
  int traffic_hit_pct    = 60;
  int traffic_idle_pct   = 10;
  int traffic_depth      = 2;

  task automatic random_request(index_t index);
    int        set;
    bit [10:0] tag;
    bit [1:0]  way;
    bit        fresh;

    set = urange(7);
    if (urange(99) < traffic_update_pct) begin
      for (int retry = 0; retry < 8 && queued_updates.exists({index, 3'(set)})
                          && queued_updates[{index, 3'(set)}] > 0; retry++)
        set = urange(7);
      if (!(queued_updates.exists({index, 3'(set)}) && queued_updates[{index, 3'(set)}] > 0)) begin
        fresh = urange(1);
        tag = fresh ? fresh_tag(index, set) : model.valid_tag(index, set, urange(3));
        way = model.update_way(index, set, tag);
        if (urange(99) < 25)
          way = 2'(urange(3));
        update(index, set, tag, way, urange(99) < 90, 1'(urange(1)));
        return;
      end
    end
    if (urange(99) < traffic_hit_pct)
      lookup_hit(index, set);
    else
      lookup(index, set, 11'(urand()));
  endtask

  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++) begin
      while (send_queue.size() >= traffic_depth)
        @(negedge clk);
      if (urange(99) < traffic_idle_pct)
        wait_cycles(urange(6, 1));
      random_request(pool[urange(pool.size() - 1)]);
    end
  endtask

  // Credit and latency changes while traffic runs.
  task automatic throttle_thread(bit heavy);
    background_threads++;
    while (background_on) begin
      wait_cycles(urange(heavy ? 400 : 800, 100));
      if (!background_on)
        break;
      u_sched.fill_latency_min = urange(heavy ? 40 : 16, 4);
      u_sched.fill_latency_max = u_sched.fill_latency_min + urange(heavy ? 120 : 40);
      u_sched.credit_gap_pct = urange(heavy ? 70 : 20);
      u_sched.fill_gap_pct = urange(heavy ? 60 : 20);
      u_sched.fetch_slots = urange(16, heavy ? 1 : 4);
      u_sched.drain_slots = urange(8, 1);
      u_sched.drain_latency = urange(heavy ? 60 : 10, 1);
      u_sched.snapshot_at_fetch = urange(1);
      case (urange(heavy ? 4 : 8))
        0: u_sched.fetch_hold = 1'b1;
        1: u_sched.drain_hold = 1'b1;
        2: u_sched.fill_hold = 1'b1;
        default: begin
          u_sched.fetch_hold = 1'b0;
          u_sched.drain_hold = 1'b0;
          u_sched.fill_hold = 1'b0;
        end
      endcase
    end
    links_open();
    background_threads--;
  endtask

  // Configuration changes and status checks over APB while traffic runs.
  task automatic config_thread(bit neighbour_toggle);
    bit [31:0] status;

    background_threads++;
    while (background_on) begin
      wait_cycles(urange(600, 150));
      if (!background_on)
        break;
      case (urange(3))
        0: write_reg(REG_DRAIN_DELAY, urange(300, 1));
        1: write_reg(REG_WATERMARK, urange(16));
        2: if (neighbour_toggle)
             write_reg(REG_CTRL, {30'd0, 1'(urange(1)), 1'b1});
        default: ;
      endcase
      read_status(status);
      if (status[ST_INIT_DONE] !== 1'b1 || status[ST_LINK_UP] !== 1'b1)
        tb_error($sformatf("STATUS %08h in mid-traffic lacks INIT_DONE or LINK_UP", status));
      if (status[12:8] > tracker_depth || status[21:16] > 32 || status[28:24] > 16)
        tb_error($sformatf("STATUS %08h shows an occupancy above its size", status));
    end
    background_threads--;
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_threads > 0)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Sustained streams
  // ==========================================================================

  index_t stream_blocks [$];
  int     stream_update_every = 0;
  longint stream_until = 0;

  task automatic stream_thread();
    int        count;
    index_t    index;
    int        set;
    bit [10:0] tag;

    count = 0;
    while (cycle < stream_until) begin
      while (send_queue.size() >= 4 && cycle < stream_until)
        @(negedge clk);
      if (cycle >= stream_until)
        break;
      count++;
      index = stream_blocks[urange(stream_blocks.size() - 1)];
      set = urange(7);
      if (stream_update_every > 0 && count % stream_update_every == 0) begin
        while (queued_updates.exists({index, 3'(set)}) && queued_updates[{index, 3'(set)}] > 0) begin
          index = stream_blocks[urange(stream_blocks.size() - 1)];
          set = urange(7);
        end
        tag = urange(3) == 0 ? fresh_tag(index, set) : model.valid_tag(index, set, urange(3));
        update(index, set, tag, model.update_way(index, set, tag), 1'b1, 1'b1);
      end else begin
        lookup_hit(index, set);
      end
    end
  endtask

  // Lookups per cycle over a window of full-rate requests.
  task automatic measure(int update_every, int window, output real rate);
    int unsigned lookups_before;
    longint      start;

    stream_update_every = update_every;
    stream_until = cycle + 300 + window + 20;
    fork
      stream_thread();
    join_none
    wait_cycles(300);
    lookups_before = lookups_accepted;
    start = cycle;
    wait_cycles(window);
    rate = real'(lookups_accepted - lookups_before) / real'(cycle - start);
    wait (cycle >= stream_until);
    wait_quiet(4000, "end of a stream");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    bit [9:0] block_tag;
    real      hit_rate;
    real      mixed_rate;
    index_t   index;

    u_sched.fetch_slots = 16;
    u_sched.fill_latency_min = 20;
    u_sched.fill_latency_max = 40;
    u_sched.drain_slots = 8;
    u_sched.drain_latency = 8;

    // One block per bank and bank set, 512 in all, fetched as 256 pairs
    block_tag = 10'(urand());
    stream_blocks.delete();
    for (int bank_set = 0; bank_set < 128; bank_set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        index = make_index(block_tag, 7'(bank_set), 2'(bank));
        touched[index] = 1'b1;
        stream_blocks.push_back(index);
      end
    end
    for (int bank_set = 0; bank_set < 128; bank_set++) begin
      lookup_hit(make_index(block_tag, 7'(bank_set), 2'd0), urange(7));
      lookup_hit(make_index(block_tag, 7'(bank_set), 2'd3), urange(7));
    end
    wait_quiet(20000, "warming the workload blocks");
    wait_cycles(SETTLE_CYCLES + 4);
    foreach (stream_blocks[k])
      lookup_hit(stream_blocks[k], urange(7));
    wait_quiet(4000, "confirming the workload blocks");

    measure(0, 10000, hit_rate);
    $display("FIGURE hit_throughput %0.4f", hit_rate);
    measure(5, 10000, mixed_rate);
    $display("FIGURE mixed_throughput %0.4f", mixed_rate);
    $display("on-chip latency at most %0d cycles", latency_max_on_chip);

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    bit heavy;

    heavy = (seed % 2) == 0;
    build_pool(heavy ? 2 : 3, 3, 16);
    traffic_update_pct = heavy ? 40 : 30;
    traffic_idle_pct = heavy ? 5 : 15;
    write_reg(REG_DRAIN_DELAY, heavy ? 8 : 64);

    background_on = 1'b1;
    fork
      throttle_thread(heavy);
      config_thread(heavy);
    join_none
    random_traffic(heavy ? 5000 : 4000);
    stop_background();

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run: collide
  // ==========================================================================

  task automatic run_collide();
    index_t    x;
    index_t    blocks [$];
    longint    seq_first;
    longint    seq_second;
    longint    released;
    bit [10:0] tag;
    int        bank_set;
    index_t    a;
    index_t    b;
    index_t    y;
    index_t    c;
    index_t    d;

    // Chain on one missing block, mixed sets and ops
    x = fresh_block();
    for (int k = 0; k < 12; k++) begin
      if (k % 3 == 1)
        update_fresh(x, k % 2);
      else
        lookup_hit(x, k % 2);
    end
    wait_quiet(4000, "chain on a missing block");

    // Read-modify-write hazards on one row: sets 2 and 3 share a slice row
    for (int k = 0; k < 24; k++) begin
      if (k % 2 == 0)
        update_fresh(x, 2 + (k / 2) % 2, 1'(urange(1)));
      else
        lookup_hit(x, 2 + urange(1));
    end
    wait_quiet(4000, "updates on one row");
    for (int k = 0; k < 16; k++) begin
      if (queued_updates.exists({x, 3'd5}) && queued_updates[{x, 3'd5}] > 0)
        lookup_hit(x, 5);
      else
        update(x, 5, model.valid_tag(x, 5, urange(3)),
               model.update_way(x, 5, model.valid_tag(x, 5, 0)), 1'b1, 1'(urange(1)));
    end
    wait_quiet(4000, "updates on one set");

    // Three blocks on one bank and bank set, two ways
    bank_set = urange(127);
    blocks.delete();
    for (int k = 0; k < 3; k++)
      blocks.push_back(fresh_block(1, bank_set));
    for (int k = 0; k < 60; k++) begin
      if (k % 4 == 3 && !(queued_updates.exists({blocks[k % 3], 3'd1})
                          && queued_updates[{blocks[k % 3], 3'd1}] > 0))
        update_fresh(blocks[k % 3], 1);
      else
        lookup_hit(blocks[k % 3], urange(7));
    end
    wait_quiet(8000, "three blocks on one bank set");

    // Both halves of one pair missing in consecutive cycles: one fetch
    x = fresh_block(0);
    lookup_hit(x, 0);
    lookup_hit(neighbour(x), 0);
    wait_quiet(4000, "both halves of a pair");
    if (fetches_of_pair[pair_of(x)] != 1)
      tb_error($sformatf("pair %05h fetched %0d times for two back-to-back misses",
                         pair_of(x), fetches_of_pair[pair_of(x)]));

    // New request to a pending block in every cycle around its fill
    for (int order = 0; order < 2; order++) begin
      for (int offset = -4; offset <= 12; offset++) begin
        x = fresh_block();
        u_sched.half_order = order == 0 ? int'(x[0]) : int'(~x[0]);
        u_sched.fill_hold = 1'b1;
        update_fresh(x, 3);
        wait_quiet_queue();
        wait_cycles(u_sched.fill_latency_max + 8);
        if (offset < 0) begin
          lookup_hit(x, 3);
          wait_cycles(-offset);
          u_sched.fill_hold = 1'b0;
        end else begin
          u_sched.fill_hold = 1'b0;
          wait_cycles(offset);
          lookup_hit(x, 3);
          update_fresh(neighbour(x), 3);
        end
        wait_quiet(4000, "request around a fill");
      end
    end
    u_sched.half_order = 2;

    // Replays of a half start before the other half arrives
    x = fresh_block(2);
    u_sched.half_order = 0;
    u_sched.hold_second_half = 1'b1;
    lookup_hit(x & ~19'd1, 4);
    seq_first = last_seq();
    lookup_hit(x | 19'd1, 4);
    seq_second = last_seq();
    wait_quiet_queue();
    wait_cycles(u_sched.fill_latency_max + 60);
    released = cycle;
    u_sched.release_second_halves();
    u_sched.hold_second_half = 1'b0;
    wait_quiet(4000, "split halves");
    expect_answered_before(seq_first, released, "even half answered while the odd half was held");
    if (response_cycle_of.exists(seq_second) && response_cycle_of[seq_second] <= released)
      tb_error("odd half answered before its fill was sent");
    u_sched.half_order = 2;

    // A filled half with waiters is not evicted by the next fill into its bank set
    bank_set = urange(127);
    a = fresh_block(1, bank_set);
    b = fresh_block(1, bank_set);
    make_resident(a);
    make_resident(b);
    x = fresh_block(1, bank_set);
    y = fresh_block(1, bank_set);
    u_sched.fill_hold = 1'b1;
    u_sched.half_order = 1;
    for (int k = 0; k < 6; k++) begin
      lookup_hit(x, k);
      lookup_hit(y, k);
    end
    wait_quiet_queue();
    wait_cycles(u_sched.fill_latency_max + 8);
    u_sched.fill_hold = 1'b0;
    wait_quiet(4000, "two fills into one full bank set");
    u_sched.half_order = 2;
    if (fetches_of_pair[pair_of(x)] != 1 || fetches_of_pair[pair_of(y)] != 1)
      tb_error("a block with waiting requests was fetched twice");

    // Neighbour half installed when the neighbour row holds blocks whose tags
    // set most bits of the row
    for (int round = 0; round < 4; round++) begin
      bit [9:0] tags [2];
      tags = (round == 0) ? '{10'h3ff, 10'h3fe} : (round == 1) ? '{10'h3fe, 10'h3ff}
           : (round == 2) ? '{10'h2aa, 10'h155} : '{10'h155, 10'h2aa};
      do begin
        bank_set = urange(127);
        a = make_index(tags[0], 7'(bank_set), 2'(round));
        b = make_index(tags[1], 7'(bank_set), 2'(round));
      end while (touched.exists(a) || touched.exists(b));
      touched[a] = 1'b1;
      touched[b] = 1'b1;
      touched[neighbour(a)] = 1'b1;
      touched[neighbour(b)] = 1'b1;
      make_resident(a);
      make_resident(b);
      x = fresh_block(round ^ 1, bank_set);
      lookup_hit(x, 0);
      wait_quiet(2000, "miss beside a full neighbour row");
      wait_cycles(SETTLE_CYCLES);
      lookup_hit(neighbour(x), 1);
      wait_quiet(2000, "neighbour beside a full row");
      if (fetches_of_pair[pair_of(x)] != 1)
        tb_error($sformatf("neighbour of block %05h not installed beside blocks %05h and %05h",
                           x, a, b));
    end

    // Fills into one bank set whose other way is held by a queued block,
    // while a slice keeps a row of another bank at the same row address in
    // its write queue: lookups of that bank stop the row from retiring until
    // the fill has replayed. Each slice takes eight rounds of one row each,
    // so that the row meets every slot of the queue, first on way 1 and then
    // on way 0. The held block is neither drained nor replaced.
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    write_reg(REG_WATERMARK, 0);
    do
      bank_set = urange(127);
    while (group_pairs.exists({7'(bank_set), 1'b0}) || group_pairs.exists({7'(bank_set), 1'b1}));
    a = fresh_block(0, bank_set);
    c = fresh_block(2, bank_set);
    d = fresh_block(2, bank_set);
    make_resident(a);
    make_resident(c);
    make_resident(d);
    b = a;
    for (int way = 1; way >= 0; way--) begin
      update_fresh(b, urange(7));
      wait_quiet(1000, "update of the held block");
      for (int slice = 0; slice < 4; slice++) begin
        for (int round = 0; round < 8; round++) begin
          int drains_before;
          int count;

          drains_before = drains_of.exists(b) ? drains_of[b] : 0;
          y = fresh_block(0, bank_set);
          lookup_hit(y, urange(7));
          seq_first = last_seq();
          update_fresh((way == 1) ? d : c, 2 * slice + urange(1));
          count = 0;
          while (!response_cycle_of.exists(seq_first) && count < 400) begin
            while (send_queue.size() >= 2)
              @(negedge clk);
            lookup_hit((count % 2 == 0) ? c : d, 2 * slice + urange(1));
            count++;
          end
          wait_quiet(2000, "fill beside a queued row of another bank");
          lookup_hit(b, urange(7));
          wait_quiet(1000, "held block after a fill into its bank set");
          if (response_cycle_of[last_seq()] - accept_cycle_of[last_seq()] != HIT_LATENCY)
            tb_error($sformatf("held block %05h left the chip at a fill while slice %0d queued a row of bank 2 on way %0d",
                               b, slice, way));
          if ((drains_of.exists(b) ? drains_of[b] : 0) != drains_before)
            tb_error($sformatf("held block %05h drained for a fill that had a free way", b));
        end
      end

      // Hold way 1 instead, with the last block filled there
      write_reg(REG_COMMAND, CMD_FLUSH);
      wait_status((1 << ST_FLUSH) | (1 << ST_IDLE), 1 << ST_IDLE, 4000, "flush between the ways");
      b = y;
    end
    write_reg(REG_DRAIN_DELAY, 256);
    write_reg(REG_WATERMARK, 12);

    // Lookup after an update of its set, with every gap up to the write-queue drain
    x = fresh_block(3);
    make_resident(x);
    for (int gap = 0; gap <= 8; gap++) begin
      update_fresh(x, gap % 8);
      wait_quiet_queue();
      wait_cycles(gap);
      lookup_hit(x, gap % 8);
      wait_quiet(500, "lookup after an update");
    end

    // Other half returning after its entry's wanted half has replayed
    x = fresh_block(0);
    write_reg(REG_CTRL, 32'h1);
    make_resident(x);
    write_reg(REG_CTRL, 32'h3);
    write_reg(REG_ERROR, 32'h1f);
    u_sched.half_order = 1;
    u_sched.hold_second_half = 1'b1;
    lookup_hit(neighbour(x), 2);
    seq_first = last_seq();
    wait_quiet_queue();
    wait_cycles(u_sched.fill_latency_max + 60);
    released = cycle;
    u_sched.release_second_halves();
    u_sched.hold_second_half = 1'b0;
    u_sched.half_order = 2;
    wait_quiet(2000, "late other half");
    expect_answered_before(seq_first, released, "odd half answered while the even half was held");
    expect_reg(REG_ERROR, 32'h0, 32'h1f, "ERROR after a late other half");

    // Update of the victim way in each cycle around a fill that evicts
    for (int offset = -4; offset <= 12; offset++) begin
      bank_set = urange(127);
      a = fresh_block(2, bank_set);
      b = fresh_block(2, bank_set);
      make_resident(a);
      make_resident(b);
      y = fresh_block(2, bank_set);
      u_sched.fill_hold = 1'b1;
      u_sched.half_order = int'(y[0]);
      lookup_hit(y, 0);
      wait_quiet_queue();
      wait_cycles(u_sched.fill_latency_max + 8);
      if (offset < 0) begin
        update_fresh(a, 1);
        wait_cycles(-offset);
        u_sched.fill_hold = 1'b0;
      end else begin
        u_sched.fill_hold = 1'b0;
        wait_cycles(offset);
        update_fresh(a, 1);
      end
      lookup_hit(a, 1);
      lookup_hit(b, 1);
      wait_quiet(4000, "update of a victim around a fill");
      lookup_hit(a, 1);
      lookup_hit(y, 0);
      wait_quiet(4000, "lookups after an evicting fill");
    end
    u_sched.half_order = 2;

    // Drain picking a block under a stream of updates to it
    write_reg(REG_DRAIN_DELAY, 1);
    x = fresh_block();
    update_fresh(x, 0);
    for (int k = 1; k < 40; k++)
      update_fresh(x, k % 8);
    wait_quiet(4000, "updates under a short drain delay");

    // Two pairs on one bank set with few entries and small queues
    bank_set = urange(127);
    pool.delete();
    for (int k = 0; k < 3; k++) begin
      x = fresh_block(0, bank_set);
      pool.push_back(x);
      pool.push_back(neighbour(x));
    end
    u_sched.fetch_slots = 2;
    u_sched.drain_slots = 2;
    write_reg(REG_DRAIN_DELAY, 4);
    write_reg(REG_WATERMARK, 2);
    traffic_update_pct = 40;
    traffic_idle_pct = 20;
    background_on = 1'b1;
    fork
      throttle_thread(1'b1);
    join_none
    random_traffic(1500);
    stop_background();

    settle_and_compare();
    check_counters();
  endtask

  task automatic wait_quiet_queue();
    while (send_queue.size() > 0 || req_valid || next_valid)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Run: pressure
  // ==========================================================================

  task automatic run_pressure();
    int unsigned accepted_before;
    bit [31:0]   status;
    index_t      x;
    index_t      blocks [$];
    int          bank_set;
    int          low_before;
    index_t      spare [$];
    longint      seq;

    // Every tracker entry busy: the next misses wait at the port
    u_sched.fetch_hold = 1'b1;
    u_sched.fill_hold = 1'b1;
    accepted_before = accepted_total;
    for (int k = 0; k < tracker_depth + 8; k++)
      lookup_hit(fresh_block(), urange(7));
    wait_cycles(300);
    if (accepted_total - accepted_before != tracker_depth)
      tb_error($sformatf("%0d misses to new pairs accepted with %0d tracker entries",
                         accepted_total - accepted_before, tracker_depth));
    read_status(status);
    if (status[12:8] != tracker_depth)
      tb_error($sformatf("STATUS.TRACKER_USED is %0d with every entry busy", status[12:8]));
    u_sched.fetch_hold = 1'b0;
    u_sched.fill_hold = 1'b0;
    wait_quiet(8000, "misses behind a full tracker");

    // Replay queue full
    x = fresh_block();
    u_sched.fill_hold = 1'b1;
    accepted_before = accepted_total;
    for (int k = 0; k < 40; k++) begin
      if (k % 5 == 4 && !(queued_updates.exists({x, 3'(k % 8)}) && queued_updates[{x, 3'(k % 8)}] > 0))
        update_fresh(x, k % 8);
      else
        lookup_hit(x, k % 8);
    end
    wait_cycles(300);
    read_status(status);
    $display("replay queue full: %0d accepted, STATUS %08h", accepted_total - accepted_before, status);
    if (accepted_total - accepted_before != 32)
      tb_error($sformatf("%0d requests to one pending block accepted with 32 replay entries",
                         accepted_total - accepted_before));
    if (status[21:16] != 32)
      tb_error($sformatf("STATUS.REPLAY_USED is %0d with the replay queue full", status[21:16]));
    u_sched.fill_hold = 1'b0;
    wait_quiet(8000, "requests behind a full replay queue");

    // Drain queue full behind a drain register that holds a block and no
    // credit. Updates to on-chip blocks offered in every cycle stop at the
    // queue's 16 entries.
    blocks.delete();
    for (int k = 0; k < 20; k++) begin
      blocks.push_back(fresh_block());
      lookup_hit(blocks[k], 0);
    end
    for (int k = 0; k < 9; k++) begin
      spare.push_back(fresh_block());
      lookup_hit(spare[k], 0);
    end
    wait_quiet(8000, "blocks for the drain queue");
    u_sched.drain_slots = 2;
    write_reg(REG_WATERMARK, 0);
    write_reg(REG_DRAIN_DELAY, 4);
    u_sched.drain_hold = 1'b1;
    exhaust_drain_credits(spare);
    update_fresh(spare[8], 0);
    wait_quiet(1000, "update for the drain register");
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    read_status(status);
    if (status[28:24] != 0 || (drains_of.exists(spare[8]) && drain_cycle_of[spare[8]] > accept_cycle_of[last_seq()]))
      tb_error($sformatf("STATUS %08h: block not held in the drain register without a credit", status));
    accepted_before = accepted_total;
    foreach (blocks[k])
      update_fresh(blocks[k], 1);
    wait_cycles(200);
    read_status(status);
    if (accepted_total - accepted_before != 16)
      tb_error($sformatf("%0d updates to new blocks accepted with the drain register held and 16 drain queue entries",
                         accepted_total - accepted_before));
    if (status[28:24] != 16)
      tb_error($sformatf("STATUS.COALESCER_USED is %0d with the drain queue full", status[28:24]));
    u_sched.drain_hold = 1'b0;
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_quiet(4000, "updates behind a full drain queue");
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_status((1 << ST_FLUSH) | (1 << ST_IDLE), 1 << ST_IDLE, 4000, "flush of the drain queue");

    // Updates waiting on a fill give up their write queue rows and drain
    // queue entries, so requests to on-chip blocks of the same slice go on
    // at full rate until the fill arrives
    x = fresh_block();
    u_sched.fill_hold = 1'b1;
    lookup_hit(x, 2);
    for (int k = 0; k < 20; k++) begin
      wait_quiet_queue();
      update_fresh(x, 2 + k % 2);
    end
    wait_quiet_queue();
    wait_cycles(20);
    read_status(status);
    if (status[21:16] != 21)
      tb_error($sformatf("STATUS.REPLAY_USED is %0d with 21 requests waiting on a fill", status[21:16]));
    low_before = ready_low_cycles;
    for (int k = 0; k < 300; k++) begin
      index_t target;
      int     set;

      while (send_queue.size() >= 3)
        @(negedge clk);
      target = blocks[urange(5)];
      set = 2 + urange(1);
      if (k % 2 == 0 && !(queued_updates.exists({target, 3'(set)}) && queued_updates[{target, 3'(set)}] > 0))
        update_fresh(target, set);
      else
        lookup_hit(target, set);
    end
    seq = last_seq();
    wait_answered(seq, 400, "requests to on-chip blocks with updates waiting on a fill");
    if (ready_low_cycles != low_before)
      tb_error($sformatf("req_ready low for %0d cycles under requests to on-chip blocks while updates waited on a fill",
                         ready_low_cycles - low_before));
    u_sched.fill_hold = 1'b0;
    wait_quiet(4000, "replays of the waiting updates");
    write_reg(REG_DRAIN_DELAY, 256);
    write_reg(REG_WATERMARK, 12);
    u_sched.drain_slots = 8;

    // Updates and lookups on one data SRAM in every cycle fill its write queue
    blocks.delete();
    for (int k = 0; k < 12; k++) begin
      x = fresh_block(0);
      blocks.push_back(x);
      lookup_hit(x, 0);
    end
    wait_quiet(8000, "resident blocks of bank 0");
    wait_cycles(SETTLE_CYCLES + 4);
    low_before = ready_low_cycles;
    for (int k = 0; k < 600; k++) begin
      x = blocks[urange(blocks.size() - 1)];
      bank_set = urange(1);
      while (send_queue.size() >= 3)
        @(negedge clk);
      if (k % 2 == 0 && !(queued_updates.exists({x, 3'(bank_set)}) && queued_updates[{x, 3'(bank_set)}] > 0))
        update_fresh(x, bank_set);
      else
        lookup_hit(x, bank_set);
    end
    wait_quiet(8000, "write queue pressure");
    $display("write queue pressure: req_ready low for %0d cycles", ready_low_cycles - low_before);

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run: drain
  // ==========================================================================

  // Use up the drain credits that the block holds, with drains of spare blocks.
  task automatic exhaust_drain_credits(ref index_t spare [$]);
    int k;
    k = 0;
    while (u_sched.drain_credits_out > 0 && k < spare.size()) begin
      update_fresh(spare[k], 0);
      k++;
      wait_quiet(4000, "using drain credits");
      wait_cycles(int'(drain_delay_value) + 40);
    end
    if (u_sched.drain_credits_out > 0)
      tb_error("could not use up the drain credits");
  endtask

  task automatic run_drain();
    index_t x;
    index_t w;
    index_t y;
    index_t z;
    index_t spare [$];
    int     bank_set;
    longint accepted;
    longint drained;
    int     drains_before;
    int     fetches_before;
    bit [31:0] status;
    int     delays [11];
    longint base;

    // At most two drain credits with the block, so that holding them back
    // stops a flush
    u_sched.drain_slots = 2;

    // Drain waits for its credit while its bank set fills around it
    for (int k = 0; k < 12; k++) begin
      spare.push_back(fresh_block(2));
      lookup_hit(spare[k], 0);
    end
    wait_quiet(8000, "spare blocks");
    write_reg(REG_DRAIN_DELAY, 4);
    u_sched.drain_hold = 1'b1;
    exhaust_drain_credits(spare);

    bank_set = urange(127);
    x = fresh_block(1, bank_set);
    w = fresh_block(1, bank_set);
    make_resident(w);
    make_resident(x);
    update_fresh(x, 6);
    wait_quiet(2000, "update of the draining block");
    wait_cycles(40);
    y = fresh_block(1, bank_set);
    z = fresh_block(1, bank_set);
    fetches_before = fetches_of_pair[pair_of(x)];
    lookup_hit(y, 1);
    lookup_hit(z, 2);
    lookup_hit(neighbour(x), 3);
    lookup_hit(x, 6);
    wait_cycles(300);
    if (fetches_of_pair[pair_of(x)] != fetches_before)
      tb_error("pair of a block in the drain register fetched before its drain left");
    u_sched.drain_hold = 1'b0;
    wait_quiet(8000, "requests behind a held drain");
    if (fetches_of_pair[pair_of(x)] != fetches_before
        && !(drain_cycle_of.exists(x) && drain_cycle_of[x] <= fetch_cycle_of_pair[pair_of(x)]))
      tb_error("pair of a held drain fetched before the drain left");
    lookup_hit(x, 6);
    lookup_hit(neighbour(x), 3);
    wait_quiet(4000, "lookups after the held drain");

    // Miss whose neighbour is resident with an undrained update
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    write_reg(REG_WATERMARK, 0);
    write_reg(REG_CTRL, 32'h1);
    x = fresh_block(0);
    make_resident(neighbour(x));
    update_fresh(neighbour(x), 2);
    update_fresh(neighbour(x), 5);
    wait_quiet(2000, "dirty neighbour");
    write_reg(REG_CTRL, 32'h3);
    u_sched.snapshot_at_fetch = 1'b1;
    lookup_hit(x, 2);
    wait_quiet(4000, "miss next to a dirty neighbour");
    lookup_hit(neighbour(x), 2);
    lookup_hit(neighbour(x), 5);
    lookup_hit(x, 5);
    wait_quiet(4000, "lookups of both halves");
    if (fetches_of_pair[pair_of(x)] != 2)
      tb_error($sformatf("pair %05h fetched %0d times, expected twice", pair_of(x),
                         fetches_of_pair[pair_of(x)]));
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_status(1 << ST_FLUSH, 0, 4000, "flush of the dirty neighbour");

    // Drain delay: no sooner than DRAIN_DELAY, and one cycle later for each
    // cycle more, with every bit up to 10 set once
    x = spare[11];
    delays = '{64, 65, 66, 68, 72, 80, 96, 192, 320, 576, 1088};
    foreach (delays[k]) begin
      write_reg(REG_DRAIN_DELAY, delays[k]);
      update_fresh(x, k % 8);
      wait_quiet(2000, "update before the drain delay");
      accepted = accept_cycle_of[last_seq()];
      wait_cycles(delays[k] + 60);
      drained = drain_cycle_of.exists(x) ? drain_cycle_of[x] : 0;
      if (drained < accepted + delays[k] || drained > accepted + delays[k] + 40)
        tb_error($sformatf("block drained %0d cycles after its update with DRAIN_DELAY %0d",
                           drained - accepted, delays[k]));
      if (k == 0)
        base = drained - accepted - delays[0];
      else if (drained - accepted - delays[k] != base)
        tb_error($sformatf("drain %0d cycles after an update with DRAIN_DELAY %0d, but %0d with %0d",
                           drained - accepted, delays[k], base + delays[0], delays[0]));
    end

    // Repeated updates of one block drain once
    write_reg(REG_DRAIN_DELAY, 100);
    drains_before = drains_of.exists(spare[10]) ? drains_of[spare[10]] : 0;
    for (int k = 0; k < 5; k++) begin
      update_fresh(spare[10], k);
      wait_quiet(1000, "coalesced updates");
    end
    wait_cycles(200);
    if (drains_of[spare[10]] - drains_before != 1)
      tb_error($sformatf("five updates inside the drain delay gave %0d drains",
                         drains_of[spare[10]] - drains_before));

    // Watermark
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    write_reg(REG_WATERMARK, 4);
    drains_before = u_sched.drain_count;
    for (int k = 0; k < 3; k++) begin
      update_fresh(spare[k], 1);
      wait_quiet(1000, "updates below the watermark");
    end
    wait_cycles(100);
    if (u_sched.drain_count != drains_before)
      tb_error("a drain left below the watermark");
    update_fresh(spare[3], 1);
    wait_quiet(1000, "update reaching the watermark");
    wait_cycles(40);
    if (u_sched.drain_count != drains_before + 1)
      tb_error($sformatf("%0d drains at the watermark, expected one",
                         u_sched.drain_count - drains_before));
    if (!drains_of.exists(spare[0]) || drain_cycle_of[spare[0]] <= accept_cycle_of[last_seq()])
      tb_error("the oldest queued block did not drain at the watermark");

    // Watermark 0 disables it; flush drains the rest, as credits come
    write_reg(REG_WATERMARK, 0);
    for (int k = 4; k < 9; k++) begin
      update_fresh(spare[k], 2);
      wait_quiet(1000, "updates with the watermark off");
    end
    wait_cycles(100);
    if (u_sched.drain_count != drains_before + 1)
      tb_error("a drain left with the watermark off and a long delay");
    u_sched.drain_hold = 1'b1;
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_cycles(100);
    read_status(status);
    if (!status[ST_FLUSH] || status[28:24] == 0)
      tb_error($sformatf("STATUS %08h during a flush held by drain credits", status));
    u_sched.drain_hold = 1'b0;
    wait_status(1 << ST_FLUSH, 0, 4000, "flush");
    if (u_sched.drain_count != drains_before + 1 + 8)
      tb_error($sformatf("flush drained %0d blocks, expected 8",
                         u_sched.drain_count - drains_before - 1));
    for (int k = 2; k < 9; k++)
      if (drain_cycle_of[spare[k]] <= drain_cycle_of[spare[k - 1]])
        tb_error($sformatf("flush drained queued block %0d before block %0d", k, k - 1));

    // A flush stays busy until its last block has left, not when it is read
    write_reg(REG_DRAIN_DELAY, 4);
    write_reg(REG_WATERMARK, 12);
    u_sched.drain_hold = 1'b1;
    exhaust_drain_credits(spare);
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    update_fresh(spare[9], 5);
    wait_quiet(1000, "update before a flush without credits");
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_cycles(100);
    read_status(status);
    if (!status[ST_FLUSH])
      tb_error($sformatf("STATUS %08h: flush over with its block not sent", status));
    u_sched.drain_hold = 1'b0;
    wait_status(1 << ST_FLUSH, 0, 2000, "flush of a block waiting for a credit");

    drain_slots_and_order(base);

    settle_and_compare();
    check_counters();
  endtask

  // Each queue slot keeps its own deadline, so the drain delay is checked in
  // every slot. Slot s is reached by queueing s blocks ahead with the longest
  // delay, since a new block takes the lowest free slot.
  task automatic drain_slots_and_order(longint base);
    index_t    x;
    index_t    held [$];
    index_t    late [$];
    index_t    order [$];
    int        slot_delays [2];
    int        first_bank_set;
    int        drains_before;
    longint    accepted;
    longint    drained;
    longint    start;

    first_bank_set = urange(127);
    for (int k = 0; k < 19; k++) begin
      x = fresh_block(k % 4, (first_bank_set + k / 4) % 128);
      lookup_hit(x, urange(7));
      if (k < 15)
        held.push_back(x);
      else if (k < 18)
        late.push_back(x);
    end
    wait_quiet(8000, "blocks for the slot checks");
    write_reg(REG_WATERMARK, 0);

    // Drain delay in each slot
    slot_delays = '{85, 170};
    for (int slot = 0; slot < 16; slot++) begin
      foreach (slot_delays[j]) begin
        write_reg(REG_DRAIN_DELAY, slot_delays[j]);
        update_fresh(x, j + 1);
        wait_quiet(2000, "update before the drain delay");
        accepted = accept_cycle_of[last_seq()];
        wait_cycles(slot_delays[j] + 60);
        drained = drain_cycle_of.exists(x) ? drain_cycle_of[x] : 0;
        if (drained - accepted - slot_delays[j] != base)
          tb_error($sformatf("queue slot %0d: drain %0d cycles after an update with DRAIN_DELAY %0d, expected %0d",
                             slot, drained - accepted, slot_delays[j], base + slot_delays[j]));
      end
      if (slot < 15) begin
        write_reg(REG_DRAIN_DELAY, 16'hffff);
        update_fresh(held[slot], 0);
        wait_quiet(1000, "block queued ahead");
      end
    end

    // Oldest first at the watermark. Draining the 13 oldest leaves the two
    // youngest in slots 13 and 14, and three newer blocks then take slots 0
    // to 2, so age no longer follows slot order.
    u_sched.drain_slots = 8;
    drains_before = u_sched.drain_count;
    write_reg(REG_WATERMARK, 3);
    start = cycle;
    while (u_sched.drain_count < drains_before + 13 && cycle - start < 2000)
      @(posedge clk);
    wait_cycles(100);
    if (u_sched.drain_count != drains_before + 13)
      tb_error($sformatf("%0d drains with 15 blocks queued and watermark 3, expected 13",
                         u_sched.drain_count - drains_before));
    write_reg(REG_WATERMARK, 0);
    foreach (late[k]) begin
      update_fresh(late[k], 4);
      wait_quiet(1000, "blocks queued behind older ones");
    end

    drains_before = u_sched.drain_count;
    write_reg(REG_WATERMARK, 1);
    start = cycle;
    while (u_sched.drain_count < drains_before + 5 && cycle - start < 2000)
      @(posedge clk);
    wait_cycles(100);
    if (u_sched.drain_count != drains_before + 5)
      tb_error($sformatf("%0d drains with 5 blocks queued and watermark 1, expected 5",
                         u_sched.drain_count - drains_before));

    order = held;
    order.push_back(late[0]);
    order.push_back(late[1]);
    order.push_back(late[2]);
    foreach (order[k])
      if (!drain_cycle_of.exists(order[k]))
        tb_error($sformatf("queued block %05h never drained at the watermark", order[k]));
      else if (k > 0 && drain_cycle_of.exists(order[k - 1])
               && drain_cycle_of[order[k]] <= drain_cycle_of[order[k - 1]])
        tb_error($sformatf("watermark drained block %05h (queued %0d) before block %05h (queued %0d)",
                           order[k], k, order[k - 1], k - 1));

    write_reg(REG_DRAIN_DELAY, 16'hffff);
    u_sched.drain_slots = 2;
  endtask

  // ==========================================================================
  // Run: starve
  // ==========================================================================

  // Bound on a fill that competes with a request stream for its SRAMs. The
  // specification bounds only the whole wait (2,000 cycles), so this bound is
  // loose against the 16-cycle bubble rule and still catches starvation.
  localparam int STARVE_BOUND = 200;

  // A drain whose SRAMs stay busy waits 16 cycles, takes a one-cycle bubble
  // and claims its SRAMs two cycles later, when the bubble has passed S1 and
  // S2. It then leaves 19 cycles later than on idle SRAMs, and the bound
  // allows a few more. A drain that loses its claim to a queued row waits
  // for the next bubble, about 20 cycles on.
  localparam int DRAIN_BUBBLE_BOUND = 24;

  task automatic run_starve();
    index_t blocks [$];
    index_t x;
    index_t b;
    index_t c;
    longint seq;
    int     bank_set;
    bit [31:0] status;
    longint flush_start;
    longint accepted;
    longint idle_time;
    longint due [4];

    // Hit stream on one bank with a fill waiting for it
    for (int k = 0; k < 24; k++) begin
      blocks.push_back(fresh_block(2));
      lookup_hit(blocks[k], 0);
    end
    wait_quiet(8000, "resident blocks of bank 2");
    x = fresh_block(2);
    for (int k = 0; k < 400; k++) begin
      while (send_queue.size() >= 3)
        @(negedge clk);
      if (k == 20) begin
        lookup_hit(x, 1);
        seq = last_seq();
      end else begin
        lookup_hit(blocks[urange(blocks.size() - 1)], urange(7));
      end
    end
    wait_quiet(4000, "hit stream on one bank");
    if (!fill_cycle.exists(x))
      tb_error("block missed in a hit stream was never filled");
    else
      expect_answered_before(seq, fill_cycle[x] + STARVE_BOUND, "miss inside a hit stream on its bank");

    // Held fill drains its bank set at once
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    write_reg(REG_WATERMARK, 0);
    bank_set = urange(127);
    b = fresh_block(3, bank_set);
    c = fresh_block(3, bank_set);
    make_resident(b);
    make_resident(c);
    update_fresh(b, 0);
    update_fresh(c, 0);
    wait_quiet(2000, "dirty ways of one bank set");
    wait_cycles(100);
    x = fresh_block(3, bank_set);
    lookup_hit(x, 2);
    seq = last_seq();
    wait_answered(seq, 2000, "fill held by two dirty ways");
    if (fill_cycle.exists(x))
      expect_answered_before(seq, fill_cycle[x] + 200, "fill held by two dirty ways");
    if (!drains_of.exists(b) && !drains_of.exists(c))
      tb_error("held fill installed with no drain of its bank set");

    // Updates to both ways every other cycle with a miss into the set
    write_reg(REG_DRAIN_DELAY, 16);
    bank_set = urange(127);
    b = fresh_block(1, bank_set);
    c = fresh_block(1, bank_set);
    make_resident(b);
    make_resident(c);
    wait_cycles(SETTLE_CYCLES);
    blocks.delete();
    for (int k = 0; k < 8; k++) begin
      blocks.push_back(fresh_block(0));
      lookup_hit(blocks[k], 0);
    end
    wait_quiet(4000, "other blocks");
    x = fresh_block(1, bank_set);
    fork
      begin
        wait_cycles(200);
        write_reg(REG_COMMAND, CMD_FLUSH);
        flush_start = cycle;
        wait_status(1 << ST_FLUSH, 0, 3000, "flush under a stream of updates");
      end
    join_none
    for (int k = 0; k < 2400; k++) begin
      while (send_queue.size() >= 2)
        @(negedge clk);
      if (k == 100) begin
        lookup_hit(x, 3);
        seq = last_seq();
        lookup_hit(x, 4);
        update_fresh(x, 5);
      end else if (k % 2 == 0) begin
        index_t target;
        target = (k % 4 == 0) ? b : c;
        if (queued_updates.exists({target, 3'(k % 8)}) && queued_updates[{target, 3'(k % 8)}] > 0)
          lookup_hit(target, k % 8);
        else
          update_fresh(target, k % 8);
      end else begin
        lookup_hit(blocks[urange(blocks.size() - 1)], urange(7));
      end
    end
    wait_quiet(8000, "update stream on both ways");
    expect_answered_before(seq, accept_cycle_of[seq] + 600, "miss into a bank set under updates");

    // Drains of bank 0 blocks while updates to other bank 0 blocks reach all
    // four slices in every cycle, so that a queued row of some slice is
    // ready for the free cycle after each bubble
    wait_cycles(200);
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_status((1 << ST_FLUSH) | (1 << ST_IDLE), 1 << ST_IDLE, 4000, "flush before the bank 0 drains");
    write_reg(REG_WATERMARK, 0);
    blocks.delete();
    for (int k = 0; k < 9; k++) begin
      blocks.push_back(fresh_block(0));
      lookup_hit(blocks[k], 0);
    end
    wait_quiet(8000, "blocks of bank 0");
    write_reg(REG_DRAIN_DELAY, 40);
    update_fresh(blocks[8], 0);
    wait_quiet(1000, "update drained on idle SRAMs");
    accepted = accept_cycle_of[last_seq()];
    wait_cycles(100);
    idle_time = 0;
    if (drain_cycle_of.exists(blocks[8]))
      idle_time = drain_cycle_of[blocks[8]] - accepted - 40;
    else
      tb_error("block not drained on idle SRAMs");
    write_reg(REG_DRAIN_DELAY, 400);
    for (int k = 0; k < 4; k++) begin
      update_fresh(blocks[4 + k], 1);
      wait_quiet(1000, "update of a block to drain");
      due[k] = accept_cycle_of[last_seq()] + 400 + idle_time;
      wait_cycles(40);
    end
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    for (int k = 0; cycle < due[3] + 100; k++) begin
      index_t target;
      int     set;

      while (send_queue.size() >= 2)
        @(negedge clk);
      do begin
        target = blocks[urange(3)];
        set = 2 * (k % 4) + urange(1);
      end while (queued_updates.exists({target, 3'(set)}) && queued_updates[{target, 3'(set)}] > 0);
      update_fresh(target, set);
    end
    wait_quiet(4000, "update stream on bank 0");
    for (int k = 0; k < 4; k++)
      if (!drain_cycle_of.exists(blocks[4 + k]) || drain_cycle_of[blocks[4 + k]] > due[k] + DRAIN_BUBBLE_BOUND)
        tb_error($sformatf("drain of block %05h left %0d cycles after it was due, under updates to its bank",
                           blocks[4 + k], drain_cycle_of.exists(blocks[4 + k]) ? drain_cycle_of[blocks[4 + k]] - due[k] : -1));
      else
        $display("bank 0 drain %0d left %0d cycles after it was due", k, drain_cycle_of[blocks[4 + k]] - due[k]);

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic expect_error_index(index_t index, string what);
    expect_reg(REG_ERROR_INDEX, {1'b1, 12'd0, index}, 32'h8007ffff, what);
  endtask

  task automatic run_errors();
    index_t    x;
    index_t    e;
    bit [31:0] data;
    bit [4:0]  tag;
    block_t    garbage;

    run_soft_errors();
    write_reg(REG_ERROR, 32'h1f);
    expect_reg(REG_ERROR, 0, 32'h1f, "ERROR after clearing");

    // Range error, first error recorded
    x = fresh_block();
    send(OP_LOOKUP, {13'h0400, 11'h12, x, 3'd1, 6'd0});
    wait_quiet(200, "range error");
    expect_reg(REG_ERROR, 32'h4, 32'h1f, "ERROR after a range error");
    expect_error_index(x, "ERROR_INDEX after a range error");

    // Reserved ops, and range winning over op
    send(2'd2, make_address(fresh_block(), 3'd0, 11'h1));
    send(2'd3, make_address(fresh_block(), 3'd7, 11'h2));
    send(2'd3, {13'h1fff, 11'h3, fresh_block(), 3'd2, 6'd0});
    send(OP_UPDATE, {13'h0001, 11'h4, x, 3'd1, 6'd0}, 2'd2, 1'b1, 1'b1);
    wait_quiet(200, "reserved ops");
    expect_reg(REG_ERROR, 32'hc, 32'h1f, "ERROR after reserved ops");
    expect_error_index(x, "ERROR_INDEX keeps the first error");

    // RW1C, one bit at a time
    write_reg(REG_ERROR, 32'h4);
    expect_reg(REG_ERROR, 32'h8, 32'h1f, "ERROR after clearing RANGE");
    write_reg(REG_ERROR, 32'h8);
    expect_reg(REG_ERROR, 32'h0, 32'h1f, "ERROR after clearing OPCODE");
    expect_reg(REG_ERROR_INDEX, 32'h0, 32'hffffffff, "ERROR_INDEX once ERROR is all zero");

    // Entry parity from bad fill data
    e = fresh_block();
    model.corrupt(e, 3, 1);
    lookup_hit(e, 3);
    lookup_hit(e, 2);
    update_fresh(e, 3);
    update_fresh(e, 4);
    lookup_hit(e, 3);
    wait_quiet(2000, "parity error after a fill");
    expect_reg(REG_ERROR, 32'h2, 32'h1f, "ERROR after an entry parity error");
    expect_error_index(e, "ERROR_INDEX after an entry parity error");
    wait_cycles(SETTLE_CYCLES);
    lookup_hit(e, 4);
    lookup_hit(e, 3);
    lookup_hit(e, 3);
    wait_quiet(2000, "parity error on chip");
    write_reg(REG_ERROR, 32'h1f);

    // Neighbour half with bad parity, found later
    e = fresh_block();
    model.corrupt(neighbour(e), 0, 3);
    lookup_hit(e, 0);
    wait_quiet(2000, "pair with a bad neighbour");
    wait_cycles(SETTLE_CYCLES);
    lookup_hit(neighbour(e), 0);
    lookup_hit(neighbour(e), 1);
    wait_quiet(2000, "bad neighbour on chip");
    expect_reg(REG_ERROR, 32'h2, 32'h1f, "ERROR after a bad neighbour");
    expect_error_index(neighbour(e), "ERROR_INDEX after a bad neighbour");
    write_reg(REG_ERROR, 32'h1f);

    // Update failing parity right behind an update of the other set of its
    // row. The failing update reloads the queued row unchanged, and the
    // lookups that follow keep the row from its SRAM meanwhile.
    for (int slice = 0; slice < 4; slice++) begin
      for (int half = 0; half < 2; half++) begin
        int        good_set;
        bit [10:0] tag;

        good_set = 2 * slice + half;
        e = fresh_block();
        model.corrupt(e, good_set ^ 1, urange(3));
        lookup_hit(e, good_set);
        wait_quiet(2000, "block with a bad set");
        wait_cycles(SETTLE_CYCLES);
        tag = dense_tag(e, good_set);
        update(e, good_set, tag, 2'd1, 1'b1, 1'b1);
        update(e, good_set ^ 1, 11'(urand()), 2'(urange(3)), 1'b1, 1'b1);
        for (int k = 0; k < 4; k++)
          lookup(e, good_set, tag);
        wait_quiet(2000, "update failing parity behind a queued row");
        wait_cycles(SETTLE_CYCLES);
        lookup(e, good_set, tag);
        lookup_hit(e, good_set);
        wait_quiet(2000, "row after a failed update");
      end
    end
    expect_reg(REG_ERROR, 32'h2, 32'h1f, "ERROR after updates failing parity");
    write_reg(REG_ERROR, 32'h1f);

    // Fill for an idle tag
    garbage = '1;
    u_sched.spurious.push_back('{tag: 5'd7, half: 1'b1, data: garbage});
    wait_cycles(20);
    expect_reg(REG_ERROR, 32'h10, 32'h1f, "ERROR after a fill for an idle tag");
    expect_reg(REG_ERROR_INDEX, {1'b1, 12'd0, 13'd0, 1'b1, 5'd7}, 32'hffffffff,
               "ERROR_INDEX after a fill for an idle tag");
    write_reg(REG_ERROR, 32'h1f);
    u_sched.spurious.push_back('{tag: 5'(tracker_depth), half: 1'b0, data: garbage});
    wait_cycles(20);
    expect_reg(REG_ERROR, 32'h10, 32'h1f, "ERROR after a fill for a tag above the tracker");
    expect_reg(REG_ERROR_INDEX, {1'b1, 12'd0, 13'd0, 1'b0, 5'(tracker_depth)}, 32'hffffffff,
               "ERROR_INDEX after a fill for a tag above the tracker");
    write_reg(REG_ERROR, 32'h1f);

    // Fill of a half that already returned
    x = fresh_block();
    u_sched.half_order = int'(x[0]);
    u_sched.hold_second_half = 1'b1;
    lookup_hit(x, 6);
    wait_quiet_queue();
    wait (fill_cycle.exists(x));
    tag = 5'd0;
    for (int k = 0; k < 32; k++)
      if (tag_pair[k] == pair_of(x))
        tag = 5'(k);
    u_sched.spurious.push_back('{tag: tag, half: x[0], data: garbage});
    wait_cycles(20);
    u_sched.release_second_halves();
    u_sched.hold_second_half = 1'b0;
    u_sched.half_order = 2;
    wait_quiet(2000, "repeated half");
    lookup_hit(x, 6);
    lookup_hit(neighbour(x), 6);
    lookup_hit(x, 1);
    wait_quiet(2000, "lookups after a repeated half");
    expect_reg(REG_ERROR, 32'h10, 32'h1f, "ERROR after a repeated half");

    // Errors mixed into ordinary traffic on one block
    x = fresh_block();
    for (int k = 0; k < 12; k++) begin
      case (k % 4)
        0: lookup_hit(x, k % 8);
        1: send(2'd2, make_address(x, 3'(k % 8), 11'h5));
        2: send(OP_LOOKUP, {13'h0010, 11'h5, x, 3'(k % 8), 6'd0});
        default: update_fresh(x, k % 8);
      endcase
    end
    wait_quiet(4000, "errors among requests to one block");
    write_reg(REG_ERROR, 32'h1f);

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Soft errors
  // ==========================================================================

  // Block-tag upset
  // The row is found by its contents, in either way, because instance names
  // differ between RTL and netlists. Exactly one instance must take the flip.
  task automatic upset_block_tag(index_t index, int tag_bit);
    int unsigned earlier;

    earlier = fakeram7_128x64_upset::flips;
    for (int way = 0; way < 2 && fakeram7_128x64_upset::flips == earlier; way++) begin
      fakeram7_128x64_upset::row   = int'(bank_set_of(index));
      fakeram7_128x64_upset::mask  = 64'h7ff << (12 * way);
      fakeram7_128x64_upset::value = 64'({1'b1, index[18:9]}) << (12 * way);
      fakeram7_128x64_upset::flip  = 64'd1 << (12 * way + tag_bit);
      fakeram7_128x64_upset::request++;
      @(negedge clk);
      @(posedge clk);
    end
    if (fakeram7_128x64_upset::flips != earlier + 1)
      tb_error($sformatf("block-tag upset of block %05h flipped %0d rows", index,
                         fakeram7_128x64_upset::flips - earlier));
    model.upset_tag_row(index);
  endtask

  // Entry upset
  task automatic upset_entry(index_t index, int set, int way, int entry_bit);
    int unsigned earlier;
    block_t      block;
    int          slice;

    block = model.content(index);
    slice = set / 2;
    earlier = fakeram_256x128_upset::flips;
    for (int block_way = 0; block_way < 2 && fakeram_256x128_upset::flips == earlier;
         block_way++) begin
      fakeram_256x128_upset::row   = {bank_set_of(index), 1'(block_way)};
      fakeram_256x128_upset::mask  = '1;
      fakeram_256x128_upset::value = block[128 * slice +: 128];
      fakeram_256x128_upset::flip  = 128'd1 << (64 * (set % 2) + 16 * way + entry_bit);
      fakeram_256x128_upset::request++;
      @(negedge clk);
      @(posedge clk);
    end
    if (fakeram_256x128_upset::flips != earlier + 1)
      tb_error($sformatf("entry upset of block %05h flipped %0d rows", index,
                         fakeram_256x128_upset::flips - earlier));
    model.upset_entry(index, set);
  endtask

  // Invalidate and wait
  task automatic invalidate_all();
    residency_open = 1'b0;
    forget_residency();
    epoch_start = cycle;
    write_reg(REG_COMMAND, CMD_INVALIDATE);
    wait_status(1 << ST_INVALIDATE, 0, 6000, "invalidate");
    forget_residency(1'b0);
    residency_open = 1'b1;
  endtask

  // CTRL.NEIGHBOR is cleared so that a fetch places only the demanded half,
  // and a block-tag row then matches in one bank alone.
  task automatic run_soft_errors();
    index_t x;
    index_t e;
    int     set;

    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_ERROR, 32'h1f);

    // Block-tag row
    x = fresh_block();
    make_resident(x);
    upset_block_tag(x, urange(9));
    lookup_hit(x, 0);
    update_fresh(x, 5);
    lookup_hit(x, 5);
    wait_quiet(200, "block-tag upset");
    expect_reg(REG_ERROR, 32'h1, 32'h1f, "ERROR after a block-tag upset");
    expect_error_index(x, "ERROR_INDEX after a block-tag upset");

    // Neighbour fetched past the bad row, which counts as present
    lookup_hit(neighbour(x), 2);
    wait_quiet(2000, "neighbour of a bad block-tag row");
    wait_cycles(SETTLE_CYCLES);
    lookup_hit(x, 2);
    lookup_hit(neighbour(x), 2);
    wait_quiet(200, "block-tag upset after the neighbour's fill");

    // Later error of another block
    send(OP_LOOKUP, {13'h0002, 11'h7, fresh_block(), 3'd4, 6'd0});
    wait_quiet(200, "range error behind a block-tag error");
    expect_reg(REG_ERROR, 32'h5, 32'h1f, "ERROR after the neighbour's fill and a range error");
    expect_error_index(x, "ERROR_INDEX keeps a block-tag error");
    write_reg(REG_ERROR, 32'h1f);

    // Entry of a data row
    e = fresh_block();
    make_resident(e);
    set = urange(7);
    upset_entry(e, set, urange(3), urange(15));
    lookup_hit(e, set);
    update_fresh(e, set);
    lookup_hit(e, set ^ 1);
    lookup_hit(e, set);
    wait_quiet(200, "entry upset");
    expect_reg(REG_ERROR, 32'h2, 32'h1f, "ERROR after an entry upset");
    expect_error_index(e, "ERROR_INDEX after an entry upset");
    send(2'd3, make_address(fresh_block(), 3'd1, 11'h9));
    wait_quiet(200, "opcode error behind an entry error");
    expect_reg(REG_ERROR, 32'ha, 32'h1f, "ERROR after an entry upset and an opcode error");
    expect_error_index(e, "ERROR_INDEX keeps an entry error");
    write_reg(REG_ERROR, 32'h1f);

    // Blocks fetched whole after an invalidate
    invalidate_all();
    model.clear_upsets();
    write_reg(REG_CTRL, 32'h3);
    lookup_hit(x, 0);
    lookup_hit(e, set);
    wait_quiet(2000, "blocks fetched again after soft errors");
    expect_reg(REG_ERROR, 32'h0, 32'h1f, "ERROR after the blocks were fetched again");
  endtask

  // ==========================================================================
  // Runs: bound
  // ==========================================================================

  // Both blocks of several pairs in each of a few bank sets, so that most
  // requests miss and evict
  task automatic build_shared_pool(int bank_sets, int pairs_per_set);
    int     sets [$];
    int     bank_set;
    index_t index;

    pool.delete();
    while (sets.size() < bank_sets) begin
      bank_set = urange(127);
      if (!(bank_set inside {sets}))
        sets.push_back(bank_set);
    end
    foreach (sets[k]) begin
      for (int pair = 0; pair < pairs_per_set; pair++) begin
        index = fresh_block(2 * urange(1), sets[k]);
        pool.push_back(index);
        pool.push_back(neighbour(index));
      end
    end
  endtask

  localparam int ANSWER_BOUND = 2000;
  localparam int SCHED_LIMIT  = 100;        // fill and credit returns of the bound

  // Rounds of requests in every cycle, each round on new bank sets, under a
  // scheduler that answers every fetch and returns every credit within
  // SCHED_LIMIT cycles. The first case fills in any order, the second oldest
  // first with four fetch credits.
  task automatic run_bound(bit oldest_first);
    int bank_sets;
    int pairs_per_set;
    int rounds;

    if (oldest_first) begin
      u_sched.fill_latency_min = 12;
      u_sched.fill_latency_max = 59;
      u_sched.fill_oldest_first = 1'b1;
      u_sched.fetch_pool_size = 4;
      u_sched.fetch_return_min = 5;
      u_sched.fetch_return_max = 64;
      u_sched.drain_return_min = 5;
      u_sched.drain_return_max = 17;
      bank_sets = 3;
      pairs_per_set = 10;
      rounds = 2;
    end else begin
      u_sched.fill_latency_min = 2;
      u_sched.fill_latency_max = 22;
      u_sched.fetch_pool_size = 8;
      u_sched.fetch_return_min = 4;
      u_sched.fetch_return_max = 45;
      u_sched.drain_return_min = 9;
      u_sched.drain_return_max = 11;
      bank_sets = 3;
      pairs_per_set = 7;
      rounds = 3;
    end
    u_sched.drain_pool_size = 8;

    // The credit pools start with the link, and nothing of an earlier case
    // is held or counted
    core_reset_pulse();
    wait_ready();
    links_open();
    u_sched.half_order = 2;
    u_sched.fill_wait_max = 0;
    answer_worst = 0;
    answer_worst_seq = 0;
    answer_late_count = 0;
    answer_late = '{default: 1'b0};

    traffic_hit_pct = 60;
    traffic_idle_pct = 0;
    traffic_depth = 2;
    answer_bound = ANSWER_BOUND;
    for (int round = 0; round < rounds; round++) begin
      build_shared_pool(bank_sets, pairs_per_set);
      for (int chunk = 0; chunk < 8; chunk++) begin
        traffic_update_pct = oldest_first ? urange(80, 20) : 50;
        random_traffic(1000);
      end
    end
    wait_quiet(4 * ANSWER_BOUND, "misses under the answer bound");
    answer_bound = 0;
    $display("worst answer %0d cycles after acceptance (request %0d), fetch to last fill at most %0d cycles",
             answer_worst, answer_worst_seq, u_sched.fill_wait_max);
    if (answer_late_count > 0)
      tb_error($sformatf("%0d requests waited more than %0d cycles, the worst %0d", answer_late_count,
                         ANSWER_BOUND, answer_worst));
    if (u_sched.fill_wait_max > SCHED_LIMIT)
      tb_error($sformatf("scheduler answered a fetch %0d cycles after it, beyond the %0d that the bound assumes",
                         u_sched.fill_wait_max, SCHED_LIMIT));

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run: fill_edge
  // ==========================================================================

  // Fills for an idle tag at set edges before the fetch that uses the tag
  // again. Fetch credits are held at zero, so that each fetch leaves a fixed
  // number of edges after the one credit given to it.
  task automatic run_fill_edge();
    index_t    x;
    index_t    pair;
    int        lag;
    bit [4:0]  tag;
    longint    credit_cycle;
    longint    fetch_edge;
    int        credits_before;
    int        offsets [7];

    write_reg(REG_ERROR, 32'h1f);

    // Use up the fetch credits that the block holds
    u_sched.fetch_hold = 1'b1;
    while (u_sched.fetch_credits_out > 0) begin
      lookup_hit(fresh_block(), 0);
      wait_quiet(2000, "using fetch credits");
    end

    // Edges from the decision of a credit to the fetch that waited for it
    x = fresh_block();
    lookup_hit(x, 0);
    wait_quiet_queue();
    wait_cycles(40);
    if (fetches_of_pair.exists(pair_of(x)))
      tb_error("fetch sent with no fetch credit held");
    credit_cycle = cycle + 4;
    u_sched.fetch_credit_at = credit_cycle;
    wait_quiet(2000, "fetch after one credit");
    if (!fetches_of_pair.exists(pair_of(x))) begin
      tb_error("no fetch after one fetch credit");
      return;
    end
    lag = int'(fetch_cycle_of_pair[pair_of(x)] - credit_cycle);
    tag = u_sched.last_fetch_tag;
    $display("fetch with tag %0d %0d edges after the decision of its credit", tag, lag);

    // Fills at the fetch's own edge and one edge before it are the cases
    // that matter. The others fall while the fetch waits for its credit.
    offsets = '{0, -1, -2, -3, -5, -12, -30};
    foreach (offsets[k]) begin
      x = fresh_block();
      pair = pair_of(x);
      u_sched.fill_hold = 1'b1;
      lookup_hit(x, 1);
      lookup_hit(neighbour(x), 2);
      wait_quiet_queue();
      wait_cycles(40);
      credit_cycle = cycle + 40;
      fetch_edge = credit_cycle + lag;
      u_sched.fetch_credit_at = credit_cycle;
      u_sched.timed_fill = '{tag: tag, half: x[0], data: ~model.dram_read(x)};
      u_sched.timed_fill_at = fetch_edge + offsets[k] - 1;
      credits_before = u_sched.fill_credits_back;
      wait_cycles(int'(fetch_edge - cycle) + 8);
      if (!fetches_of_pair.exists(pair) || fetch_cycle_of_pair[pair] != fetch_edge
          || u_sched.last_fetch_tag != tag || u_sched.timed_fill_cycle != fetch_edge + offsets[k])
        tb_error($sformatf("fill for tag %0d meant for %0d edges before its fetch: fetch of tag %0d at %0d, fill at %0d, expected %0d and %0d",
                           tag, -offsets[k], u_sched.last_fetch_tag,
                           fetches_of_pair.exists(pair) ? fetch_cycle_of_pair[pair] : -1,
                           u_sched.timed_fill_cycle, fetch_edge, fetch_edge + offsets[k]));
      if (u_sched.fill_credits_back != credits_before + 1)
        tb_error($sformatf("no fill credit back for the fill for idle tag %0d, %0d edges before its fetch",
                           tag, -offsets[k]));
      expect_reg(REG_ERROR, 32'h10, 32'h1f,
                 $sformatf("ERROR after a fill for idle tag %0d, %0d edges before its fetch", tag,
                           -offsets[k]));
      expect_reg(REG_ERROR_INDEX, {1'b1, 12'd0, 13'd0, x[0], tag}, 32'hffffffff,
                 $sformatf("ERROR_INDEX after a fill for idle tag %0d, %0d edges before its fetch",
                           tag, -offsets[k]));
      write_reg(REG_ERROR, 32'h1f);

      // The pair's own fills, and lookups of both blocks on chip
      u_sched.fill_hold = 1'b0;
      wait_quiet(2000, "requests waiting on their own fills");
      for (int set = 0; set < 8; set += 2) begin
        lookup_hit(x, set);
        lookup_hit(neighbour(x), set);
      end
      wait_quiet(2000, "lookups of a pair filled after a dropped fill");
      expect_reg(REG_ERROR, 32'h0, 32'h1f,
                 $sformatf("ERROR after the own fills of a pair, the dropped fill %0d edges before its fetch",
                           -offsets[k]));
      write_reg(REG_ERROR, 32'h1f);
    end

    // Both halves of the idle tag with no fetch waiting
    for (int half = 0; half < 2; half++) begin
      u_sched.timed_fill = '{tag: tag, half: 1'(half), data: '1};
      u_sched.timed_fill_at = cycle + 4;
      credits_before = u_sched.fill_credits_back;
      wait_cycles(12);
      if (u_sched.fill_credits_back != credits_before + 1)
        tb_error($sformatf("no fill credit back for a fill for idle tag %0d", tag));
      expect_reg(REG_ERROR, 32'h10, 32'h1f, "ERROR after a fill for an idle tag");
      expect_reg(REG_ERROR_INDEX, {1'b1, 12'd0, 13'd0, 1'(half), tag}, 32'hffffffff,
                 "ERROR_INDEX after a fill for an idle tag");
      write_reg(REG_ERROR, 32'h1f);
    end

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================

  task automatic expect_slverr(bit write, bit [11:0] address, bit [31:0] data, string what);
    bit [31:0] read_data;
    bit        error;
    if (write)
      apb_write(address, data, error);
    else
      apb_read(address, read_data, error);
    if (!error)
      tb_error($sformatf("%s: no pslverr", what));
    if (!write && read_data !== 0)
      tb_error($sformatf("%s: reads %08h", what, read_data));
  endtask

  bit sparse_on = 1'b0;

  task automatic run_apb();
    bit [31:0]   data;
    bit [31:0]   status;
    bit          error;
    index_t      x;
    index_t      blocks [$];
    int unsigned accepted_before;
    longint      issued;
    int          fetches_before;
    index_t      list [$];
    bit [11:0]   unlisted [5];

    unlisted = '{12'h01c, 12'h044, 12'h080, 12'h400, 12'hffc};

    // Values after reset
    expect_reg(REG_CTRL, 32'h3, 32'hffffffff, "CTRL after reset");
    expect_reg(REG_COMMAND, 32'h0, 32'hffffffff, "COMMAND after reset");
    expect_reg(REG_DRAIN_DELAY, 32'd256, 32'hffffffff, "DRAIN_DELAY after reset");
    expect_reg(REG_WATERMARK, 32'd12, 32'hffffffff, "DRAIN_WATERMARK after reset");
    expect_reg(REG_STATUS, 32'h7, 32'hffffffff, "STATUS after reset");
    expect_reg(REG_ERROR, 32'h0, 32'hffffffff, "ERROR after reset");
    expect_reg(REG_ERROR_INDEX, 32'h0, 32'hffffffff, "ERROR_INDEX after reset");
    for (int k = 0; k < 8; k++)
      expect_reg(REG_LOOKUPS + 12'(4 * k), 32'h0, 32'hffffffff, "counter after reset");
    expect_reg(REG_PARAMETERS, {16'd0, 8'h01, 3'd0, 5'(tracker_depth)}, 32'hffffffff, "PARAMETERS");

    // Writable fields
    write_reg(REG_DRAIN_DELAY, 32'ha5a51234);
    expect_reg(REG_DRAIN_DELAY, 32'h1234, 32'hffffffff, "DRAIN_DELAY field");
    write_reg(REG_WATERMARK, 32'hfffffff3);
    expect_reg(REG_WATERMARK, 32'h13, 32'hffffffff, "DRAIN_WATERMARK field");
    write_reg(REG_CTRL, 32'hfffffffe);
    expect_reg(REG_CTRL, 32'h2, 32'hffffffff, "CTRL field");
    write_reg(REG_CTRL, 32'h3);
    write_reg(REG_DRAIN_DELAY + 12'h2, 32'd77);
    expect_reg(REG_DRAIN_DELAY + 12'h3, 32'd77, 32'hffffffff, "paddr[1:0] ignored");
    write_reg(REG_DRAIN_DELAY, 32'd256);
    write_reg(REG_WATERMARK, 32'd12);

    // Read-only and unlisted offsets
    expect_slverr(1'b1, REG_STATUS, 32'hffffffff, "write to STATUS");
    expect_slverr(1'b1, REG_ERROR_INDEX, 32'hffffffff, "write to ERROR_INDEX");
    expect_slverr(1'b1, REG_PARAMETERS, 32'hffffffff, "write to PARAMETERS");
    expect_reg(REG_PARAMETERS, {16'd0, 8'h01, 3'd0, 5'(tracker_depth)}, 32'hffffffff,
               "PARAMETERS after a write");
    foreach (unlisted[k]) begin
      expect_slverr(1'b0, unlisted[k], 0, "read of an unlisted offset");
      expect_slverr(1'b1, unlisted[k], 32'h1, "write to an unlisted offset");
    end
    apb_read(REG_COMMAND, data, error);
    if (error || data != 0)
      tb_error($sformatf("COMMAND reads %08h with pslverr %0d", data, error));

    // Counters against the bench's own counts, and clearing by any write
    pool.delete();
    for (int k = 0; k < 8; k++)
      pool.push_back(fresh_block());
    random_traffic(300);
    wait_quiet(8000, "traffic for the counters");
    check_counters();
    read_reg(REG_REPLAYS, data);
    write_reg(REG_LOOKUPS, 32'h12345678);
    expect_reg(REG_LOOKUPS, 0, 32'hffffffff, "LOOKUPS after a write");
    expect_reg(REG_UPDATES, updates_accepted, 32'hffffffff, "UPDATES after writing LOOKUPS");
    for (int k = 0; k < 8; k++)
      write_reg(REG_LOOKUPS + 12'(4 * k), 32'h0);
    clear_counts();
    for (int k = 0; k < 8; k++)
      expect_reg(REG_LOOKUPS + 12'(4 * k), 32'h0, 32'hffffffff, "counter after a write");

    // ENABLE off holds requests at the port
    write_reg(REG_CTRL, 32'h2);
    wait_cycles(4);
    accepted_before = accepted_total;
    for (int k = 0; k < 4; k++)
      lookup_hit(pool[k], k);
    wait_cycles(300);
    if (accepted_total != accepted_before)
      tb_error("request accepted with CTRL.ENABLE off");
    write_reg(REG_CTRL, 32'h3);
    wait_quiet(2000, "requests after CTRL.ENABLE on");

    // NEIGHBOR off: the other half is not installed
    write_reg(REG_CTRL, 32'h1);
    x = fresh_block();
    lookup_hit(x, 0);
    wait_quiet(2000, "miss with NEIGHBOR off");
    lookup_hit(neighbour(x), 0);
    wait_quiet(2000, "neighbour with NEIGHBOR off");
    if (fetches_of_pair[pair_of(x)] != 2)
      tb_error($sformatf("NEIGHBOR off: pair fetched %0d times, expected twice",
                         fetches_of_pair[pair_of(x)]));
    write_reg(REG_CTRL, 32'h3);
    x = fresh_block();
    lookup_hit(x, 0);
    wait_quiet(2000, "miss with NEIGHBOR on");
    wait_cycles(SETTLE_CYCLES);
    lookup_hit(neighbour(x), 0);
    wait_quiet(2000, "neighbour with NEIGHBOR on");
    if (fetches_of_pair[pair_of(x)] != 1)
      tb_error($sformatf("NEIGHBOR on: pair fetched %0d times, expected once",
                         fetches_of_pair[pair_of(x)]));

    // Occupancies in STATUS
    u_sched.fetch_hold = 1'b1;
    u_sched.fill_hold = 1'b1;
    wait_cycles(20);
    for (int k = 0; k < 5; k++) begin
      x = fresh_block();
      blocks.push_back(x);
      lookup_hit(x, k);
    end
    lookup_hit(blocks[0], 6);
    lookup_hit(blocks[0], 7);
    wait_quiet_queue();
    wait_cycles(20);
    read_status(status);
    if (status[12:8] != 5)
      tb_error($sformatf("STATUS.TRACKER_USED %0d with five pairs pending", status[12:8]));
    if (status[21:16] != 7)
      tb_error($sformatf("STATUS.REPLAY_USED %0d with seven requests waiting", status[21:16]));
    if (status[ST_IDLE])
      tb_error("STATUS.IDLE with fetches pending");
    links_open();
    wait_quiet(4000, "pending pairs");
    write_reg(REG_DRAIN_DELAY, 16'hffff);
    write_reg(REG_WATERMARK, 0);
    for (int k = 0; k < 3; k++)
      update_fresh(blocks[k], 0);
    wait_quiet(2000, "queued updates");
    wait_cycles(20);
    read_status(status);
    if (status[28:24] != 3)
      tb_error($sformatf("STATUS.COALESCER_USED %0d with three blocks queued", status[28:24]));
    if (status[ST_IDLE])
      tb_error("STATUS.IDLE with blocks queued");
    write_reg(REG_COMMAND, CMD_FLUSH);
    wait_status((1 << ST_FLUSH) | (1 << ST_IDLE) | (32'h1f << 24), 1 << ST_IDLE, 2000,
                "flush of three blocks");

    // IDLE under a sparse stream of hits, one every fourth cycle, so that
    // some cycles hold a request in S2 and nowhere else. A read counts only
    // if a request was in flight in every cycle of its access.
    sparse_on = 1'b1;
    fork
      while (sparse_on) begin
        lookup_hit(pool[urange(7)], urange(7));
        wait_cycles(4);
      end
    join_none
    wait_cycles(20);
    for (int k = 0; k < 24; k++) begin
      longint empty_before;
      empty_before = empty_cycles;
      read_status(status);
      if (status[ST_IDLE] && empty_cycles == empty_before)
        tb_error($sformatf("STATUS %08h shows IDLE with a request in flight in every cycle of the read",
                           status));
    end
    sparse_on = 1'b0;
    wait_quiet(2000, "sparse stream");

    write_reg(REG_DRAIN_DELAY, 32'd20);
    write_reg(REG_WATERMARK, 32'd12);

    // Invalidate in mid-traffic
    build_pool(2, 3, 8);
    traffic_update_pct = 40;
    traffic_idle_pct = 5;
    background_on = 1'b1;
    fork
      begin
        background_threads++;
        random_traffic(600);
        background_threads--;
      end
    join_none
    wait_cycles(1500);
    residency_open = 1'b0;
    forget_residency();
    epoch_start = cycle;
    issued = cycle;
    write_reg(REG_COMMAND, CMD_INVALIDATE);
    write_reg(REG_COMMAND, CMD_INVALIDATE);
    read_status(status);
    if (!status[ST_INVALIDATE])
      tb_error("STATUS.INVALIDATE_BUSY low right after INVALIDATE");
    wait_status(1 << ST_INVALIDATE, 0, 6000, "invalidate");
    forget_residency(1'b0);
    residency_open = 1'b1;
    void'(model.undrained(list));
    foreach (list[k])
      if (last_update_cycle[list[k]] < issued)
        tb_error($sformatf("block %05h: update before INVALIDATE not drained by it", list[k]));
    stop_background();
    wait_quiet(20000, "traffic across an invalidate");
    blocks.delete();
    foreach (pool[k])
      if (pool[k][0] == 1'b0 && blocks.size() < 6)
        blocks.push_back(pool[k]);
    foreach (blocks[k]) begin
      fetches_before = fetches_of_pair[pair_of(blocks[k])];
      lookup_hit(blocks[k], 0);
      wait_quiet(2000, "lookup after invalidate");
      if (fetches_of_pair[pair_of(blocks[k])] == fetches_before
          && fill_cycle[blocks[k]] < issued)
        tb_error($sformatf("block %05h still on chip after INVALIDATE", blocks[k]));
    end

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  task automatic traffic_loop();
    background_threads++;
    while (background_on)
      random_traffic(20);
    background_threads--;
  endtask

  task automatic start_traffic(int update_pct = 40);
    traffic_update_pct = update_pct;
    traffic_idle_pct = 10;
    background_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  // A register access in the first pclk cycle after a reset ends either
  // completes with pslverr or returns the value given.
  task automatic first_access_after(bit [11:0] address, bit [31:0] expected, bit alternative_ok,
                                    bit [31:0] alternative, string what, bit error_ok = 1'b1);
    bit [31:0] data;
    bit        error;
    apb_read(address, data, error);
    if (u_apb.last_aborted)
      tb_error($sformatf("%s: access aborted", what));
    else if (error && !error_ok)
      tb_error($sformatf("%s: pslverr", what));
    else if (error && data !== 0)
      tb_error($sformatf("%s: pslverr with data %08h", what, data));
    else if (!error && data !== expected && !(alternative_ok && data === alternative))
      tb_error($sformatf("%s: reads %08h, expected %08h", what, data, expected));
  endtask

  task automatic expect_defaults(string what);
    expect_reg(REG_CTRL, 32'h3, 32'hffffffff, {"CTRL ", what});
    expect_reg(REG_DRAIN_DELAY, 32'd256, 32'hffffffff, {"DRAIN_DELAY ", what});
    expect_reg(REG_WATERMARK, 32'd12, 32'hffffffff, {"DRAIN_WATERMARK ", what});
    expect_reg(REG_ERROR, 32'h0, 32'hffffffff, {"ERROR ", what});
  endtask

  // An access that was under way when the core reset started must end, and
  // with pslverr once the pclk side can have seen the reset.
  real flight_end;
  bit  flight_error;
  bit  flight_aborted;

  task automatic write_in_flight(bit [11:0] address, bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    flight_end = u_apb.end_time;
    flight_error = u_apb.last_error;
    flight_aborted = u_apb.last_aborted;
  endtask

  task automatic check_access_across_core_reset(real asserted, string what);
    if (flight_aborted)
      tb_error($sformatf("%s: access in flight did not complete", what));
    else if (flight_end > asserted + 4.0 * PCLK_NS + 0.5 && !flight_error)
      tb_error($sformatf("%s: access ending %0.1f ns into a core reset had no pslverr", what,
                         flight_end - asserted));
    if (flight_end > asserted + 8.0 * PCLK_NS)
      tb_error($sformatf("%s: access in flight took %0.1f ns to end after the core reset",
                         what, flight_end - asserted));
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    bit        error;
    real       asserted;
    int unsigned accepted_before;

    apb_timing_checked = 1'b0;
    build_pool(3, 3, 16);
    u_sched.fill_latency_min = 30;
    u_sched.fill_latency_max = 90;
    for (int round = 0; round < 4; round++) begin
      write_reg(REG_DRAIN_DELAY, 16'h4000 + round);
      write_reg(REG_WATERMARK, 0);
      if (round == 1)
        write_reg(REG_CTRL, 32'h1);
      start_traffic();
      wait_cycles(urange(1500, 400));

      // Reset with a register write under way
      asserted = 0.0;
      fork
        write_in_flight(REG_DRAIN_DELAY, 32'h55);
        begin
          wait (u_apb.in_access);
          #(real'(urange(400)) / 10.0);
          asserted = $realtime;
          if (round == 3) begin
            rst_n = 1'b0;

            // Accesses while the pclk side sees the core in reset
            #(3.0 * PCLK_NS);
            for (int k = 0; k < 3; k++) begin
              while (u_apb.busy)
                @(posedge pclk);
              apb_read(REG_CTRL, data, error);
              if (!error || data !== 0 || u_apb.wait_cycles != 0)
                tb_error($sformatf("read during a core reset: data %08h pslverr %0d after %0d wait cycles",
                                   data, error, u_apb.wait_cycles));
              apb_write(REG_WATERMARK, 32'h3, error);
              if (!error || u_apb.wait_cycles != 0)
                tb_error("write during a core reset did not end at once with pslverr");
            end
            rst_n = 1'b1;
          end else begin
            core_reset_pulse();
          end
        end
      join
      check_access_across_core_reset(asserted, "core reset");

      // Request and register access in the first cycle after the reset
      first_access_after(REG_CTRL, 32'h3, 1'b0, 0, "CTRL read right after a core reset");
      apb_read(REG_STATUS, data, error);
      if (!error && cycle < reset_release_cycle + INIT_CYCLES && data !== 32'h2)
        tb_error($sformatf("STATUS %08h during the block-tag clear after a core reset", data));
      stop_background();
      wait_ready();
      accepted_before = accepted_total;
      lookup_hit(pool[urange(pool.size() - 1)], 0);
      wait_quiet(2000, "request after a core reset");
      expect_defaults("after a core reset");
    end

    settle_and_compare();
    check_counters();
  endtask


  task automatic run_reset_apb();
    bit [31:0] value;
    bit [31:0] next;
    bit [31:0] data;
    bit        error;
    int unsigned accepted_before;

    apb_timing_checked = 1'b0;
    build_pool(3, 3, 16);
    value = 32'd300;
    write_reg(REG_DRAIN_DELAY, value);
    write_reg(REG_WATERMARK, 5);
    start_traffic();
    wait_cycles(500);
    for (int round = 0; round < 6; round++) begin
      next = 32'd1000 + 32'(round);
      accepted_before = accepted_total;
      fork
        write_in_flight(REG_DRAIN_DELAY, next);
        begin
          wait (u_apb.in_access);
          #(real'(urange(500)) / 10.0);
          apb_reset_pulse(round == 5 ? 3.0 * RESET_MIN_NS : RESET_MIN_NS);
        end
      join
      first_access_after(REG_DRAIN_DELAY, value, 1'b1, next, "DRAIN_DELAY right after an APB reset",
                         1'b0);
      read_reg(REG_DRAIN_DELAY, data);
      if (data != value && data != next)
        tb_error($sformatf("DRAIN_DELAY %0d after an APB reset, expected %0d or %0d", data,
                           value, next));
      value = data;
      expect_reg(REG_WATERMARK, 5, 32'hffffffff, "DRAIN_WATERMARK kept by an APB reset");
      if (accepted_total == accepted_before)
        tb_error("core took no request across an APB reset");
      wait_cycles(urange(300, 50));
    end
    // Long APB reset just after a read starts, so that the crossing answers
    // inside the reset
    for (int round = 0; round < 3; round++) begin
      fork
        read_in_flight(REG_DRAIN_DELAY);
        begin
          wait (u_apb.in_access);
          #(real'(round) * 5.0 + 1.0);
          apb_reset_pulse(5.0 * RESET_MIN_NS);
        end
      join
      first_access_after(REG_DRAIN_DELAY, value, 1'b0, 0, "DRAIN_DELAY after a long APB reset",
                         1'b0);
    end
    stop_background();

    settle_and_compare();
    check_counters();
  endtask

  task automatic read_in_flight(bit [11:0] address);
    bit [31:0] data;
    bit        error;
    apb_read(address, data, error);
  endtask

  // Reset kinds for the sweep: 0 core, 1 APB, 2 both
  task automatic reset_of_kind(int kind);
    case (kind)
      0: core_reset_pulse();
      1: apb_reset_pulse();
      default: begin
        rst_n = 1'b0;
        presetn = 1'b0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    endcase
  endtask

  task automatic run_reset_both();
    bit [31:0] data;
    bit [31:0] value;
    bit        error;
    real       asserted;
    longint    start;
    int        length;
    string     kind_name [3];

    kind_name = '{"core", "APB", "both"};
    apb_timing_checked = 1'b0;

    // From random start states, in each order
    build_pool(3, 3, 16);
    for (int round = 0; round < 4; round++) begin
      write_reg(REG_DRAIN_DELAY, urange(400, 1));
      write_reg(REG_WATERMARK, urange(16));
      write_reg(REG_CTRL, {30'd0, 1'(urange(1)), 1'b1});
      start_traffic(urange(60, 10));
      wait_cycles(urange(2000, 200));
      case (round)
        0: begin
          rst_n = 1'b0;
          presetn = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
        1: begin
          rst_n = 1'b0;
          #(RESET_MIN_NS / 2.0);
          presetn = 1'b0;
          #(RESET_MIN_NS / 2.0);
          rst_n = 1'b1;
          #(RESET_MIN_NS / 2.0);
          presetn = 1'b1;
        end
        2: begin
          presetn = 1'b0;
          #(RESET_MIN_NS / 4.0);
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
          rst_n = 1'b1;
        end
        default: begin
          presetn = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
        end
      endcase
      first_access_after(REG_CTRL, 32'h3, 1'b0, 0, "CTRL read right after both resets");
      stop_background();
      wait_ready();
      expect_defaults("after both resets");
    end
    settle_and_compare();
    check_counters();

    // Each reset started in each clk cycle of a register write
    start = cycle;
    write_reg(REG_DRAIN_DELAY, 32'd500);
    length = int'(cycle - start);
    value = 32'd500;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) begin
        asserted = 0.0;
        fork
          write_in_flight(REG_DRAIN_DELAY, 32'd2000 + 32'(offset));
          begin
            wait (u_apb.in_access);
            repeat (offset)
              @(posedge clk);
            #(period_ns / 4.0);
            asserted = $realtime;
            reset_of_kind(kind);
          end
        join
        if (kind == 0)
          check_access_across_core_reset(asserted, "core reset in a transfer");
        if (kind == 1) begin
          first_access_after(REG_DRAIN_DELAY, value, 1'b1, 32'd2000 + 32'(offset),
                             "DRAIN_DELAY right after an APB reset in a transfer", 1'b0);
        end else begin
          first_access_after(REG_CTRL, 32'h3, 1'b0, 0, "CTRL right after a reset in a transfer");
          wait_ready();
          value = 32'd256;
        end
        read_reg(REG_DRAIN_DELAY, data);
        if (kind != 1 && data != 256)
          tb_error($sformatf("DRAIN_DELAY %0d after a %s reset in a transfer", data,
                             kind_name[kind]));
        if (kind == 1 && data != value && data != 32'd2000 + 32'(offset))
          tb_error($sformatf("DRAIN_DELAY %0d after an APB reset in a transfer", data));
        value = data;
        lookup_hit(fresh_block(), 0);
        wait_quiet(2000, "request after a reset in a transfer");
      end
    end

    settle_and_compare();
    check_counters();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    if (u_sched.link_starts != core_resets)
      tb_error($sformatf("%0d link starts checked for %0d core resets", u_sched.link_starts,
                         core_resets));
    $display("test %s seed %0d: %0d requests, %0d responses, %0d hits, %0d misses, errors %0d/%0d/%0d, %0d fetches, %0d fills, %0d drains, %0d core resets, %0d cycles",
             test_name, seed, accepted_total, responses_total, hits_seen, misses_seen,
             errors_seen[1], errors_seen[2], errors_seen[3], u_sched.fetch_count,
             u_sched.fill_count, u_sched.drain_count, core_resets, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0416;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_bank_set=%d", trace_bank_set));
    if ($test$plusargs("verbose"))
      u_sched.verbose = 1'b1;
    if ($test$plusargs("apb_verbose"))
      u_apb.verbose = 1'b1;
    seed_random(seed);
    model = new(32'(seed) * 32'h2545f491 + 32'h1234567);
    u_sched.model = model;
    u_sched.drive_delay = 0.75 * period_ns;
    drive_delay = 0.75 * period_ns;
    u_sched.max_tag = DEPTH_MAX;
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    power_on_reset();
    read_parameters();
    // Sign-off allows twelve runs, so the answer bound cases follow the
    // pressure run and the fill edges follow the errors run. Each can also
    // run alone.
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "collide":      run_collide();
      "pressure":     begin
                        run_pressure();
                        run_bound(1'b0);
                        run_bound(1'b1);
                      end
      "drain":        run_drain();
      "starve":       run_starve();
      "errors":       begin
                        run_errors();
                        run_fill_edge();
                      end
      "softerror":    run_soft_errors();
      "apb":          run_apb();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "bound":        run_bound(1'b0);
      "bound_oldest": run_bound(1'b1);
      "fill_edge":    run_fill_edge();
      default:        tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        tb_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (error_count >= error_limit) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
    end
  end

endmodule
