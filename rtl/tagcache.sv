// ============================================================================
// tagcache.sv
// Tag cache top level
// ============================================================================

module tagcache
  import tc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 12
) (
  // Requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [51:0]  req_addr,
  input  logic [7:0]   req_id,
  input  logic [1:0]   req_way,
  input  logic         req_entry_valid,
  input  logic         req_entry_dirty,

  // Responses
  output logic         rsp_valid,
  output logic [7:0]   rsp_id,
  output logic         rsp_hit,
  output logic [1:0]   rsp_way,
  output logic         rsp_dirty,
  output logic         rsp_victim_valid,
  output logic [10:0]  rsp_victim_tag,
  output logic [1:0]   rsp_error,

  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Fetch link
  output logic         fetch_valid,
  output logic [17:0]  fetch_addr,
  output logic [4:0]   fetch_tag,
  input  logic         fetch_credit,

  // Fill link
  input  logic         fill_valid,
  input  logic [4:0]   fill_tag,
  input  logic         fill_half,
  input  logic [511:0] fill_data,
  output logic         fill_credit,

  // Drain link
  output logic         drain_valid,
  output logic [18:0]  drain_addr,
  output logic [511:0] drain_data,
  input  logic         drain_credit,

  output logic         dram_link_up,

  // APB3
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LISTS = 2 * TRACKER_DEPTH;

  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'd0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_n_sync;
  logic core_reset;

  tc_sync u_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  assign core_reset = !rst_n_sync;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Configuration and commands
  logic        cfg_enable;
  logic        cfg_neighbor;
  logic [15:0] cfg_drain_delay;
  logic [4:0]  cfg_watermark;
  logic        cmd_flush;
  logic        cmd_invalidate;

  // Initialization
  logic        clear_valid;
  logic [6:0]  clear_set;
  logic        link_rising;
  logic        init_done;
  logic        init_hold;
  logic        drain_all;
  logic        invalidate_busy;
  logic        quiet;
  logic        drained;

  // S1
  logic        s1_valid;
  request_t    s1_request;
  logic [1:0]  s1_error;
  logic        s1_replay;
  logic [4:0]  s1_entry;

  // S2
  logic        s2_valid;
  request_t    s2_request;
  logic [1:0]  s2_error;
  logic        s2_replay;
  logic [4:0]  s2_entry;
  logic        s2_live;
  logic        match_valid;
  logic [4:0]  match_entry;
  logic        match_busy;
  logic [4:0]  free_entry;
  logic        s2_allocate;
  logic [1:0]  s2_absent;
  logic        s2_join;
  logic [4:0]  s2_join_entry;
  logic        s2_join_miss;

  // Coalescer enqueue
  logic        enqueue_valid;
  logic [18:0] enqueue_index;
  logic        enqueue_way;
  logic [1:0]  enqueue_pending;

  // Slice read and results
  logic [SLICES-1:0]       read_valid;
  logic                    read_proceed;
  logic [7:0]              read_row;
  logic [SLICES-1:0]       result_hit;
  logic [SLICES-1:0][1:0]  result_way;
  logic [SLICES-1:0]       result_dirty;
  logic [SLICES-1:0]       result_victim_valid;
  logic [SLICES-1:0][10:0] result_victim_tag;
  logic [SLICES-1:0]       result_parity_error;
  logic [SLICES-1:0][3:0]  queue_load;
  logic [SLICES-1:0]       queue_empty;
  logic [SLICES-1:0][3:0]  retire_bank;

  // Block-tag port of the installer
  logic              tag_access;
  logic              tag_write;
  logic [1:0]        tag_bank;
  logic [6:0]        tag_set;
  logic [24:0]       tag_wdata;
  logic [3:0][24:0]  tag_rows;

  // Install and holds
  logic                    buffer_write;
  logic [4:0]              buffer_entry;
  logic                    buffer_half;
  logic                    install_valid;
  logic [1:0]              install_bank;
  logic [7:0]              install_row;
  logic [4:0]              install_entry;
  logic                    install_half;
  logic [1:0]              hold_bank;
  logic [6:0]              hold_set;
  logic [SLICES-1:0][1:0]  slice_hold;
  logic [1:0]              coalescer_hold;
  logic                    urgent_drain;

  // Drain
  logic [1:0]        check_bank;
  logic [7:0]        check_row;
  logic [SLICES-1:0] check_busy;
  logic              drain_read;
  logic [1:0]        drain_bank;
  logic [7:0]        drain_row;
  logic              drain_claim;
  logic              drain_pending;
  logic [17:0]       drain_pair;

  // Replay
  logic [LISTS-1:0]  list_ready;
  logic [LISTS-1:0]  list_waiting;
  logic              replay_pending;
  request_t          replay_request;
  logic [4:0]        replay_entry;
  logic              replay_take;

  // Slot control and status
  logic        tracker_bubble;
  logic        tracker_starve;
  logic        coalescer_bubble;
  logic        coalescer_starve;
  logic [5:0]  tracker_free;
  logic        tracker_empty;
  logic        credit_pending;
  logic [5:0]  replay_free;
  logic        replay_empty;
  logic [4:0]  coalescer_free;
  logic [4:0]  coalescer_used;
  logic        coalescer_empty;
  logic        flush_busy;
  logic        frontend_busy;
  logic        lookup_busy;
  logic        idle;

  // Events and errors
  logic        ev_lookup;
  logic        ev_update;
  logic        ev_replay;
  logic        ev_hit;
  logic        ev_miss;
  logic        ev_fetch;
  logic        ev_fill;
  logic        ev_drain;
  logic        request_error;
  logic [4:0]  request_error_kind;
  logic [18:0] request_error_index;
  logic        fill_error;
  logic [18:0] fill_error_index;

  assign s2_live = s2_valid && s2_error == ERROR_NONE;

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  tc_csr #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_csr (
    .pclk               (pclk),
    .presetn            (presetn),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_neighbor       (cfg_neighbor),
    .cfg_drain_delay    (cfg_drain_delay),
    .cfg_watermark      (cfg_watermark),
    .cmd_flush          (cmd_flush),
    .cmd_invalidate     (cmd_invalidate),
    .st_init_done       (init_done),
    .st_idle            (idle),
    .st_link_up         (dram_link_up),
    .st_flush_busy      (flush_busy),
    .st_invalidate_busy (invalidate_busy),
    .st_tracker_used    (5'(6'(TRACKER_DEPTH) - tracker_free)),
    .st_replay_used     (6'(REPLAY_SLOTS) - replay_free),
    .st_coalescer_used  (coalescer_used),
    .err_valid          (request_error || fill_error),
    .err_kind           ((request_error ? request_error_kind : 5'd0)
                         | (fill_error ? 5'(1 << KIND_FILL_TAG) : 5'd0)),
    .err_index          (request_error ? request_error_index : fill_error_index),
    .ev_lookup          (ev_lookup),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_update          (ev_update),
    .ev_fetch           (ev_fetch),
    .ev_fill            (ev_fill),
    .ev_drain           (ev_drain),
    .ev_replay          (ev_replay)
  );

  // ==========================================================================
  // Initialization and invalidate
  // ==========================================================================

  assign quiet   = !req_ready && !frontend_busy && !lookup_busy && tracker_empty && replay_empty;
  assign drained = coalescer_empty && !drain_pending && &queue_empty;
  assign idle    = !frontend_busy && !lookup_busy && tracker_empty && replay_empty && drained
                && !fetch_valid && !drain_valid && !fill_credit && !credit_pending;

  tc_init u_init (
    .clk             (clk),
    .reset           (core_reset),
    .cmd_invalidate  (cmd_invalidate),
    .quiet           (quiet),
    .drained         (drained),
    .clear_valid     (clear_valid),
    .clear_set       (clear_set),
    .link_up         (dram_link_up),
    .link_rising     (link_rising),
    .init_done       (init_done),
    .hold_requests   (init_hold),
    .drain_all       (drain_all),
    .invalidate_busy (invalidate_busy)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  tc_frontend u_frontend (
    .clk             (clk),
    .reset           (core_reset),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_addr        (req_addr),
    .req_id          (req_id),
    .req_way         (req_way),
    .req_entry_valid (req_entry_valid),
    .req_entry_dirty (req_entry_dirty),
    .replay_pending  (replay_pending),
    .replay_request  (replay_request),
    .replay_entry    (replay_entry),
    .replay_take     (replay_take),
    .cfg_enable      (cfg_enable),
    .hold_requests   (init_hold || tracker_starve || coalescer_starve),
    .bubble          (tracker_bubble || coalescer_bubble),
    .tracker_free    (tracker_free),
    .replay_free     (replay_free),
    .coalescer_free  (coalescer_free),
    .enqueue_pending (enqueue_pending),
    .queue_load      (queue_load),
    .s2_valid        (s2_valid),
    .s2_request      (s2_request),
    .s2_error        (s2_error),
    .s2_replay       (s2_replay),
    .s1_valid        (s1_valid),
    .s1_request      (s1_request),
    .s1_error        (s1_error),
    .s1_replay       (s1_replay),
    .s1_entry        (s1_entry),
    .ev_lookup       (ev_lookup),
    .ev_update       (ev_update),
    .ev_replay       (ev_replay),
    .busy            (frontend_busy)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  tc_lookup u_lookup (
    .clk                 (clk),
    .reset               (core_reset),
    .s1_valid            (s1_valid),
    .s1_request          (s1_request),
    .s1_error            (s1_error),
    .s1_replay           (s1_replay),
    .s1_entry            (s1_entry),
    .tag_access          (tag_access),
    .tag_write           (tag_write),
    .tag_bank            (tag_bank),
    .tag_set             (tag_set),
    .tag_wdata           (tag_wdata),
    .tag_rows            (tag_rows),
    .clear_valid         (clear_valid),
    .clear_set           (clear_set),
    .s2_valid            (s2_valid),
    .s2_request          (s2_request),
    .s2_error            (s2_error),
    .s2_replay           (s2_replay),
    .s2_entry            (s2_entry),
    .match_valid         (match_valid),
    .match_entry         (match_entry),
    .match_busy          (match_busy),
    .free_entry          (free_entry),
    .s2_allocate         (s2_allocate),
    .s2_absent           (s2_absent),
    .s2_join             (s2_join),
    .s2_join_entry       (s2_join_entry),
    .s2_join_miss        (s2_join_miss),
    .enqueue_valid       (enqueue_valid),
    .enqueue_index       (enqueue_index),
    .enqueue_way         (enqueue_way),
    .enqueue_pending     (enqueue_pending),
    .read_valid          (read_valid),
    .read_proceed        (read_proceed),
    .read_row            (read_row),
    .result_hit          (result_hit),
    .result_way          (result_way),
    .result_dirty        (result_dirty),
    .result_victim_valid (result_victim_valid),
    .result_victim_tag   (result_victim_tag),
    .result_parity_error (result_parity_error),
    .rsp_valid           (rsp_valid),
    .rsp_id              (rsp_id),
    .rsp_hit             (rsp_hit),
    .rsp_way             (rsp_way),
    .rsp_dirty           (rsp_dirty),
    .rsp_victim_valid    (rsp_victim_valid),
    .rsp_victim_tag      (rsp_victim_tag),
    .rsp_error           (rsp_error),
    .ev_hit              (ev_hit),
    .ev_miss             (ev_miss),
    .err_valid           (request_error),
    .err_kind            (request_error_kind),
    .err_index           (request_error_index),
    .busy                (lookup_busy)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  tc_slice #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_slice_0 (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .read_valid          (read_valid[0]),
    .read_proceed        (read_proceed),
    .read_bank           (s2_request.address.bank),
    .read_row            (read_row),
    .read_half           (s2_request.address.set[0]),
    .read_tag            (s2_request.address.tag),
    .read_update         (s2_request.update),
    .read_way            (s2_request.way),
    .read_entry_valid    (s2_request.entry_valid),
    .read_entry_dirty    (s2_request.entry_dirty),
    .result_hit          (result_hit[0]),
    .result_way          (result_way[0]),
    .result_dirty        (result_dirty[0]),
    .result_victim_valid (result_victim_valid[0]),
    .result_victim_tag   (result_victim_tag[0]),
    .result_parity_error (result_parity_error[0]),
    .queue_load          (queue_load[0]),
    .queue_empty         (queue_empty[0]),
    .retire_bank         (retire_bank[0]),
    .fill_valid          (fill_valid),
    .buffer_write        (buffer_write),
    .buffer_entry        (buffer_entry),
    .buffer_half         (buffer_half),
    .fill_data           (fill_data[127:0]),
    .install_valid       (install_valid),
    .install_bank        (install_bank),
    .install_row         (install_row),
    .install_entry       (install_entry),
    .install_half        (install_half),
    .drain_read          (drain_read),
    .drain_bank          (drain_bank),
    .drain_row           (drain_row),
    .drain_claim         (drain_claim),
    .drain_data          (drain_data[127:0]),
    .hold_bank           (hold_bank),
    .hold_set            (hold_set),
    .hold_way            (slice_hold[0]),
    .check_bank          (check_bank),
    .check_row           (check_row),
    .check_busy          (check_busy[0])
  );

  tc_slice #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_slice_1 (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .read_valid          (read_valid[1]),
    .read_proceed        (read_proceed),
    .read_bank           (s2_request.address.bank),
    .read_row            (read_row),
    .read_half           (s2_request.address.set[0]),
    .read_tag            (s2_request.address.tag),
    .read_update         (s2_request.update),
    .read_way            (s2_request.way),
    .read_entry_valid    (s2_request.entry_valid),
    .read_entry_dirty    (s2_request.entry_dirty),
    .result_hit          (result_hit[1]),
    .result_way          (result_way[1]),
    .result_dirty        (result_dirty[1]),
    .result_victim_valid (result_victim_valid[1]),
    .result_victim_tag   (result_victim_tag[1]),
    .result_parity_error (result_parity_error[1]),
    .queue_load          (queue_load[1]),
    .queue_empty         (queue_empty[1]),
    .retire_bank         (retire_bank[1]),
    .fill_valid          (fill_valid),
    .buffer_write        (buffer_write),
    .buffer_entry        (buffer_entry),
    .buffer_half         (buffer_half),
    .fill_data           (fill_data[255:128]),
    .install_valid       (install_valid),
    .install_bank        (install_bank),
    .install_row         (install_row),
    .install_entry       (install_entry),
    .install_half        (install_half),
    .drain_read          (drain_read),
    .drain_bank          (drain_bank),
    .drain_row           (drain_row),
    .drain_claim         (drain_claim),
    .drain_data          (drain_data[255:128]),
    .hold_bank           (hold_bank),
    .hold_set            (hold_set),
    .hold_way            (slice_hold[1]),
    .check_bank          (check_bank),
    .check_row           (check_row),
    .check_busy          (check_busy[1])
  );

  tc_slice #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_slice_2 (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .read_valid          (read_valid[2]),
    .read_proceed        (read_proceed),
    .read_bank           (s2_request.address.bank),
    .read_row            (read_row),
    .read_half           (s2_request.address.set[0]),
    .read_tag            (s2_request.address.tag),
    .read_update         (s2_request.update),
    .read_way            (s2_request.way),
    .read_entry_valid    (s2_request.entry_valid),
    .read_entry_dirty    (s2_request.entry_dirty),
    .result_hit          (result_hit[2]),
    .result_way          (result_way[2]),
    .result_dirty        (result_dirty[2]),
    .result_victim_valid (result_victim_valid[2]),
    .result_victim_tag   (result_victim_tag[2]),
    .result_parity_error (result_parity_error[2]),
    .queue_load          (queue_load[2]),
    .queue_empty         (queue_empty[2]),
    .retire_bank         (retire_bank[2]),
    .fill_valid          (fill_valid),
    .buffer_write        (buffer_write),
    .buffer_entry        (buffer_entry),
    .buffer_half         (buffer_half),
    .fill_data           (fill_data[383:256]),
    .install_valid       (install_valid),
    .install_bank        (install_bank),
    .install_row         (install_row),
    .install_entry       (install_entry),
    .install_half        (install_half),
    .drain_read          (drain_read),
    .drain_bank          (drain_bank),
    .drain_row           (drain_row),
    .drain_claim         (drain_claim),
    .drain_data          (drain_data[383:256]),
    .hold_bank           (hold_bank),
    .hold_set            (hold_set),
    .hold_way            (slice_hold[2]),
    .check_bank          (check_bank),
    .check_row           (check_row),
    .check_busy          (check_busy[2])
  );

  tc_slice #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_slice_3 (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .read_valid          (read_valid[3]),
    .read_proceed        (read_proceed),
    .read_bank           (s2_request.address.bank),
    .read_row            (read_row),
    .read_half           (s2_request.address.set[0]),
    .read_tag            (s2_request.address.tag),
    .read_update         (s2_request.update),
    .read_way            (s2_request.way),
    .read_entry_valid    (s2_request.entry_valid),
    .read_entry_dirty    (s2_request.entry_dirty),
    .result_hit          (result_hit[3]),
    .result_way          (result_way[3]),
    .result_dirty        (result_dirty[3]),
    .result_victim_valid (result_victim_valid[3]),
    .result_victim_tag   (result_victim_tag[3]),
    .result_parity_error (result_parity_error[3]),
    .queue_load          (queue_load[3]),
    .queue_empty         (queue_empty[3]),
    .retire_bank         (retire_bank[3]),
    .fill_valid          (fill_valid),
    .buffer_write        (buffer_write),
    .buffer_entry        (buffer_entry),
    .buffer_half         (buffer_half),
    .fill_data           (fill_data[511:384]),
    .install_valid       (install_valid),
    .install_bank        (install_bank),
    .install_row         (install_row),
    .install_entry       (install_entry),
    .install_half        (install_half),
    .drain_read          (drain_read),
    .drain_bank          (drain_bank),
    .drain_row           (drain_row),
    .drain_claim         (drain_claim),
    .drain_data          (drain_data[511:384]),
    .hold_bank           (hold_bank),
    .hold_set            (hold_set),
    .hold_way            (slice_hold[3]),
    .check_bank          (check_bank),
    .check_row           (check_row),
    .check_busy          (check_busy[3])
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  tc_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk              (clk),
    .reset            (core_reset),
    .link_up          (dram_link_up),
    .link_rising      (link_rising),
    .cfg_neighbor     (cfg_neighbor),
    .s2_live          (s2_live),
    .s2_request       (s2_request),
    .match_valid      (match_valid),
    .match_entry      (match_entry),
    .match_busy       (match_busy),
    .free_entry       (free_entry),
    .s2_allocate      (s2_allocate),
    .s2_absent        (s2_absent),
    .s2_join          (s2_join),
    .s2_join_entry    (s2_join_entry),
    .s2_join_miss     (s2_join_miss),
    .s1_replay        (s1_valid && s1_replay),
    .s1_entry         (s1_entry),
    .s1_half          (s1_request.address.bank[0]),
    .s2_replay        (s2_valid && s2_replay),
    .s2_entry         (s2_entry),
    .list_waiting     (list_waiting),
    .list_ready       (list_ready),
    .fetch_valid      (fetch_valid),
    .fetch_addr       (fetch_addr),
    .fetch_tag        (fetch_tag),
    .fetch_credit     (fetch_credit),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_half        (fill_half),
    .fill_credit      (fill_credit),
    .credit_pending   (credit_pending),
    .buffer_write     (buffer_write),
    .buffer_entry     (buffer_entry),
    .buffer_half      (buffer_half),
    .drain_pending    (drain_pending),
    .drain_pair       (drain_pair),
    .s1_tag_busy      (s1_valid && s1_error == ERROR_NONE),
    .s1_tag_group     (s1_request.address.bank[1]),
    .tag_access       (tag_access),
    .tag_write        (tag_write),
    .tag_bank         (tag_bank),
    .tag_set          (tag_set),
    .tag_wdata        (tag_wdata),
    .tag_rows         (tag_rows),
    .hold_bank        (hold_bank),
    .hold_set         (hold_set),
    .slice_hold       (slice_hold),
    .coalescer_hold   (coalescer_hold),
    .urgent_drain     (urgent_drain),
    .install_valid    (install_valid),
    .install_bank     (install_bank),
    .install_row      (install_row),
    .install_entry    (install_entry),
    .install_half     (install_half),
    .bubble           (tracker_bubble),
    .starve_hold      (tracker_starve),
    .free_count       (tracker_free),
    .empty            (tracker_empty),
    .ev_fetch         (ev_fetch),
    .ev_fill          (ev_fill),
    .fill_error       (fill_error),
    .fill_error_index (fill_error_index)
  );

  // ==========================================================================
  // Replay queue
  // ==========================================================================

  tc_replay #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_replay (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .join_valid    (s2_join),
    .join_entry    (s2_join_entry),
    .join_request  (s2_request),
    .list_ready    (list_ready),
    .list_waiting  (list_waiting),
    .pending       (replay_pending),
    .issue_request (replay_request),
    .issue_entry   (replay_entry),
    .take          (replay_take),
    .free_count    (replay_free),
    .empty         (replay_empty)
  );

  // ==========================================================================
  // Coalescer
  // ==========================================================================

  tc_coalescer u_coalescer (
    .clk             (clk),
    .reset           (core_reset),
    .link_up         (dram_link_up),
    .cfg_drain_delay (cfg_drain_delay),
    .cfg_watermark   (cfg_watermark),
    .cmd_flush       (cmd_flush),
    .drain_all       (drain_all),
    .enqueue_valid   (enqueue_valid),
    .enqueue_index   (enqueue_index),
    .enqueue_way     (enqueue_way),
    .enqueue_pending (enqueue_pending),
    .hold_bank       (hold_bank),
    .hold_set        (hold_set),
    .hold_way        (coalescer_hold),
    .urgent_drain    (urgent_drain),
    .s2_read         (s2_live),
    .s2_bank         (s2_request.address.bank),
    .install_valid   (install_valid),
    .install_bank    (install_bank),
    .retire_bank     (retire_bank[0] | retire_bank[1] | retire_bank[2] | retire_bank[3]),
    .check_bank      (check_bank),
    .check_row       (check_row),
    .check_busy      (check_busy),
    .drain_read      (drain_read),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_claim     (drain_claim),
    .drain_valid     (drain_valid),
    .drain_addr      (drain_addr),
    .drain_credit    (drain_credit),
    .drain_pending   (drain_pending),
    .drain_pair      (drain_pair),
    .bubble          (coalescer_bubble),
    .starve_hold     (coalescer_starve),
    .free_count      (coalescer_free),
    .used_count      (coalescer_used),
    .empty           (coalescer_empty),
    .flush_busy      (flush_busy),
    .ev_drain        (ev_drain)
  );

endmodule
