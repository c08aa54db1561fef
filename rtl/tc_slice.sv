// ============================================================================
// tc_slice.sv
// One 128-bit quarter of every tag block
// ============================================================================

module tc_slice
  import tc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 12
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Request read in S2
  input  logic                     read_valid,
  input  logic                     read_proceed,
  input  logic [1:0]               read_bank,
  input  logic [7:0]               read_row,
  input  logic                     read_half,
  input  logic [10:0]              read_tag,
  input  logic                     read_update,
  input  logic [1:0]               read_way,
  input  logic                     read_entry_valid,
  input  logic                     read_entry_dirty,

  // Result in S4
  output logic                     result_hit,
  output logic [1:0]               result_way,
  output logic                     result_dirty,
  output logic                     result_victim_valid,
  output logic [10:0]              result_victim_tag,
  output logic                     result_parity_error,

  // Write queue state
  output logic [3:0]               queue_load,
  output logic                     queue_empty,
  output logic [BANKS-1:0]         retire_bank,

  // Fill port and pair buffer write
  input  logic                     fill_valid,
  input  logic                     buffer_write,
  input  logic [4:0]               buffer_entry,
  input  logic                     buffer_half,
  input  logic [ROW_BITS-1:0]      fill_data,

  // Fill data write
  input  logic                     install_valid,
  input  logic [1:0]               install_bank,
  input  logic [7:0]               install_row,
  input  logic [4:0]               install_entry,
  input  logic                     install_half,

  // Drain read
  input  logic                     drain_read,
  input  logic [1:0]               drain_bank,
  input  logic [7:0]               drain_row,
  input  logic                     drain_claim,
  output logic [ROW_BITS-1:0]      drain_data,

  // Pending updates by location
  input  logic [1:0]               hold_bank,
  input  logic [6:0]               hold_set,
  output logic [1:0]               hold_way,
  input  logic [1:0]               check_bank,
  input  logic [7:0]               check_row,
  output logic                     check_busy
);

  localparam int BUFFER_ROWS = 2 * TRACKER_DEPTH;
  localparam int BUFFER_BITS = $clog2(BUFFER_ROWS);

  // ==========================================================================
  // S3 request register
  // ==========================================================================

  logic        s3_active;
  logic [1:0]  s3_bank;
  logic [7:0]  s3_row;
  logic        s3_half;
  logic [10:0] s3_tag;
  logic        s3_update;
  logic [1:0]  s3_way;
  logic        s3_entry_valid;
  logic        s3_entry_dirty;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_active <= 1'b0;
    end else begin
      s3_active <= read_valid && read_proceed;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      s3_bank        <= read_bank;
      s3_row         <= read_row;
      s3_half        <= read_half;
      s3_tag         <= read_tag;
      s3_update      <= read_update;
      s3_way         <= read_way;
      s3_entry_valid <= read_entry_valid;
      s3_entry_dirty <= read_entry_dirty;
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic                s4_active;
  logic [1:0]          s4_bank;
  logic [7:0]          s4_row;
  logic                s4_update;
  logic                s4_write;
  logic [ROW_BITS-1:0] s4_data;

  logic [QUEUE_ROWS-1:0] queue_valid;
  logic [1:0]            queue_bank [QUEUE_ROWS];
  logic [7:0]            queue_row  [QUEUE_ROWS];
  logic [ROW_BITS-1:0]   queue_data [QUEUE_ROWS];
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;
  logic [3:0]            queue_count;
  logic [QUEUE_ROWS-1:0] queue_merge;
  logic [QUEUE_ROWS-1:0] queue_load_row;
  logic                  queue_append;
  logic                  retire;
  logic [1:0]            head_bank;

  assign head_bank = queue_bank[queue_head];

  // The head row leaves in a cycle in which no read uses its SRAM and no fill
  // writes any bank, so that all four banks share one write bus. A drain
  // waits for it, except in the cycle that the drain claims after its
  // bubble, unless this slice holds a row of the drain's own block.
  assign retire = queue_valid[queue_head]
               && !(read_valid && read_bank == head_bank)
               && !install_valid
               && !(drain_claim && head_bank == check_bank && !check_busy);

  assign retire_bank = retire ? (BANKS'(1) << head_bank) : '0;

  // A second update to a queued row rewrites that row in place. The head row
  // that leaves in this cycle is not rewritten, so the update takes a new row.
  for (genvar row = 0; row < QUEUE_ROWS; row++) begin : g_merge
    assign queue_merge[row] = queue_valid[row]
                           && queue_bank[row] == s4_bank
                           && queue_row[row] == s4_row
                           && !(retire && queue_head == 3'(row));
  end

  assign queue_append = s4_write && !(|queue_merge);

  // Rows are loaded for every update in S4, before its parity is known. An
  // update that fails parity loads its row unchanged and appends nothing.
  logic s4_store;

  assign s4_store = s4_active && s4_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (retire) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 3'd1;
      end
      if (queue_append) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= queue_tail + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_append) - 4'(retire);
    end
  end

  for (genvar row = 0; row < QUEUE_ROWS; row++) begin : g_queue
    logic gated_clk;

    assign queue_load_row[row] = (s4_store && queue_merge[row])
                              || (s4_store && !(|queue_merge) && queue_tail == 3'(row));

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load_row[row]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [1:0]          bank_q;
    logic [7:0]          row_q;
    logic [ROW_BITS-1:0] data_q;

    always_ff @(posedge gated_clk) begin
      bank_q <= s4_bank;
      row_q  <= s4_row;
      data_q <= s4_data;
    end

    assign queue_bank[row] = bank_q;
    assign queue_row[row]  = row_q;
    assign queue_data[row] = data_q;
  end

  assign queue_load  = queue_count + 4'(s3_active && s3_update) + 4'(s4_active && s4_update);
  assign queue_empty = queue_count == 4'd0 && !(s3_active && s3_update)
                    && !(s4_active && s4_update);

  // ==========================================================================
  // Pair buffer
  // ==========================================================================

  logic [ROW_BITS-1:0] buffer [BUFFER_ROWS];
  logic [ROW_BITS-1:0] buffer_out;
  logic [ROW_BITS-1:0] install_data;
  logic [ROW_BITS-1:0] fill_held;
  logic                fill_clk;

  // The port data is held for the buffer write in the next cycle
  tc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held <= fill_data;
  end

  for (genvar row = 0; row < BUFFER_ROWS; row++) begin : g_buffer
    logic gated_clk;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write && {buffer_entry, buffer_half} == 6'(row)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ROW_BITS-1:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= fill_held;
    end

    assign buffer[row] = data_q;
  end

  // A row past the last entry reads row 0 rather than an undefined value
  assign buffer_out = {install_entry, install_half} < 6'(BUFFER_ROWS) ? buffer[BUFFER_BITS'({install_entry, install_half})]
                                                                      : buffer[0];

  // The install target is set at least three cycles before its data write,
  // so the wide read mux ends in a register rather than at the SRAM pins
  always_ff @(posedge clk) begin
    install_data <= buffer_out;
  end

  // ==========================================================================
  // Data SRAMs
  // ==========================================================================

  logic [ROW_BITS-1:0] bank_rdata [BANKS];
  logic [BANKS-1:0]    bank_ce;
  logic [BANKS-1:0]    bank_we;
  logic [7:0]          bank_addr  [BANKS];
  logic [ROW_BITS-1:0] write_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic read_select;
    logic install_select;
    logic drain_select;
    logic retire_select;

    assign read_select    = read_valid && read_bank == 2'(bank);
    assign install_select = install_valid && install_bank == 2'(bank);
    assign drain_select   = drain_read && drain_bank == 2'(bank);
    assign retire_select  = retire && head_bank == 2'(bank);

    assign bank_ce[bank] = read_select || install_select || drain_select || retire_select;
    assign bank_we[bank] = !read_select && (install_select || retire_select);

    // The read address comes from the block-tag compare, so it takes the last mux
    always_comb begin
      if (read_select) begin
        bank_addr[bank] = read_row;
      end else if (install_select) begin
        bank_addr[bank] = install_row;
      end else if (drain_select) begin
        bank_addr[bank] = drain_row;
      end else begin
        bank_addr[bank] = queue_row[queue_head];
      end
    end

  end

  assign write_data = install_valid ? install_data : queue_data[queue_head];

  tc_sram_256x128 u_data_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  tc_sram_256x128 u_data_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  tc_sram_256x128 u_data_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  tc_sram_256x128 u_data_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // S3 row select
  // ==========================================================================

  // A row that an older update has queued is taken from the queue. The update
  // one stage ahead is not queued yet and is forwarded in S4 instead.
  logic [QUEUE_ROWS-1:0] forward_queue;
  logic [ROW_BITS-1:0]   queue_forward_data;
  logic [ROW_BITS-1:0]   s3_data;

  for (genvar row = 0; row < QUEUE_ROWS; row++) begin : g_forward
    assign forward_queue[row] = queue_valid[row]
                             && queue_bank[row] == s3_bank
                             && queue_row[row] == s3_row;
  end

  always_comb begin
    queue_forward_data = '0;
    for (int row = 0; row < QUEUE_ROWS; row++) begin
      queue_forward_data |= {ROW_BITS{forward_queue[row]}} & queue_data[row];
    end
  end

  assign s3_data = (|forward_queue) ? queue_forward_data : bank_rdata[s3_bank];

  // ==========================================================================
  // S4 register
  // ==========================================================================

  logic                s4_half;
  logic [10:0]         s4_tag;
  logic [1:0]          s4_way;
  logic                s4_entry_valid;
  logic                s4_entry_dirty;
  logic [ROW_BITS-1:0] s4_read_data;
  logic                s4_follows;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_active <= 1'b0;
    end else begin
      s4_active <= s3_active;
    end
  end

  always_ff @(posedge clk) begin
    s4_bank        <= s3_bank;
    s4_row         <= s3_row;
    s4_half        <= s3_half;
    s4_tag         <= s3_tag;
    s4_update      <= s3_update;
    s4_way         <= s3_way;
    s4_entry_valid <= s3_entry_valid;
    s4_entry_dirty <= s3_entry_dirty;
    s4_read_data   <= s3_data;
    s4_follows     <= s4_active && s4_update && s4_bank == s3_bank && s4_row == s3_row;
  end

  // ==========================================================================
  // S4 forwarding, compare, victim and update
  // ==========================================================================

  logic                s5_valid;
  logic [ROW_BITS-1:0] s5_data;
  logic                forward_s5;
  logic [ROW_BITS-1:0] row_data;
  logic [63:0]         half_data;

  // The update that left S4 in the cycle before wrote this row. The address
  // compare is made a stage early, while both are one stage behind.
  assign forward_s5 = s5_valid && s4_follows;
  assign row_data   = forward_s5 ? s5_data : s4_read_data;
  assign half_data  = s4_half ? row_data[127:64] : row_data[63:0];

  logic [15:0]     entry       [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_parity_ok;
  logic [1:0]      hit_way;
  logic [1:0]      victim_way;
  logic [1:0]      chosen_way;
  logic            hit;
  logic [15:0]     new_entry   [WAYS];
  logic [63:0]     new_half;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign entry[way]         = half_data[16*way +: 16];
    assign way_valid[way]     = entry[way][11];
    assign way_hit[way]       = entry[way][11] && entry[way][10:0] == s4_tag;
    assign way_parity_ok[way] = !(^entry[way]);
  end

  assign hit = |way_hit;

  always_comb begin
    hit_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // Lowest invalid way, else the oldest, ties to the lowest number. Each way
  // is compared with all others at once, which keeps the chain short.
  logic [WAYS-1:0] oldest_way;
  logic [WAYS-1:0] victim_onehot;

  for (genvar way = 0; way < WAYS; way++) begin : g_oldest
    logic [WAYS-1:0] beats;

    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other < way) begin : g_lower
        assign beats[other] = entry[way][14:13] > entry[other][14:13];
      end else if (other > way) begin : g_higher
        assign beats[other] = entry[way][14:13] >= entry[other][14:13];
      end else begin : g_self
        assign beats[other] = 1'b1;
      end
    end

    assign oldest_way[way] = &beats;
  end

  always_comb begin
    victim_onehot = '0;
    if (&way_valid) begin
      victim_onehot = oldest_way;
    end else begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!way_valid[way]) begin
          victim_onehot = WAYS'(1) << way;
        end
      end
    end
  end

  always_comb begin
    victim_way = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (victim_onehot[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  assign chosen_way = hit ? hit_way : victim_way;

  // New set contents of an update
  for (genvar way = 0; way < WAYS; way++) begin : g_update
    logic [1:0] older_age;

    assign older_age = (entry[way][14:13] == 2'd3) ? 2'd3 : entry[way][14:13] + 2'd1;

    always_comb begin
      if (s4_way == 2'(way)) begin
        new_entry[way] = make_entry(s4_tag, s4_entry_valid, s4_entry_dirty, 2'd0);
      end else if (way_valid[way]) begin
        new_entry[way] = make_entry(entry[way][10:0], 1'b1, entry[way][12], older_age);
      end else begin
        new_entry[way] = entry[way];
      end
    end
  end

  assign new_half = {new_entry[3], new_entry[2], new_entry[1], new_entry[0]};
  assign s4_write = s4_active && s4_update && (&way_parity_ok);

  always_comb begin
    if (!(&way_parity_ok)) begin
      s4_data = row_data;
    end else if (s4_half) begin
      s4_data = {new_half, row_data[63:0]};
    end else begin
      s4_data = {row_data[127:64], new_half};
    end
  end

  // Results to the response mux
  assign result_hit          = hit;
  assign result_way          = chosen_way;
  assign result_dirty        = entry[chosen_way][12];
  assign result_victim_valid = !hit && entry[victim_way][11];
  assign result_victim_tag   = hit ? 11'd0 : entry[victim_way][10:0];
  assign result_parity_error = !(&way_parity_ok);

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_write;
    end
  end

  always_ff @(posedge clk) begin
    s5_data <= s4_data;
  end

  // ==========================================================================
  // Drain register
  // ==========================================================================

  logic       drain_capture;
  logic [1:0] drain_capture_bank;
  logic       drain_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_capture <= 1'b0;
    end else begin
      drain_capture <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_capture_bank <= drain_bank;
  end

  tc_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_capture),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= bank_rdata[drain_capture_bank];
  end

  // ==========================================================================
  // Pending updates by location
  // ==========================================================================

  logic [1:0] hold_s3;
  logic [1:0] hold_s4;
  logic [1:0] hold_queue;
  logic       check_queue;

  for (genvar way = 0; way < 2; way++) begin : g_hold
    logic [QUEUE_ROWS-1:0] row_match;

    assign hold_s3[way] = s3_active && s3_update && s3_bank == hold_bank
                       && s3_row == {hold_set, 1'(way)};
    assign hold_s4[way] = s4_active && s4_update && s4_bank == hold_bank
                       && s4_row == {hold_set, 1'(way)};

    for (genvar row = 0; row < QUEUE_ROWS; row++) begin : g_row
      assign row_match[row] = queue_valid[row] && queue_bank[row] == hold_bank
                           && queue_row[row] == {hold_set, 1'(way)};
    end

    assign hold_queue[way] = |row_match;
  end

  assign hold_way = hold_s3 | hold_s4 | hold_queue;

  always_comb begin
    check_queue = 1'b0;
    for (int row = 0; row < QUEUE_ROWS; row++) begin
      check_queue |= queue_valid[row] && queue_bank[row] == check_bank
                  && queue_row[row] == check_row;
    end
  end

  assign check_busy = check_queue
                   || (s3_active && s3_update && s3_bank == check_bank && s3_row == check_row)
                   || (s4_active && s4_update && s4_bank == check_bank && s4_row == check_row);

endmodule
