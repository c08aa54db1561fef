// ============================================================================
// tc_lookup.sv
// Block-tag SRAMs, pipeline control and response
// ============================================================================

module tc_lookup
  import tc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // S1 request
  input  logic              s1_valid,
  input  request_t          s1_request,
  input  logic [1:0]        s1_error,
  input  logic              s1_replay,
  input  logic [4:0]        s1_entry,

  // Block-tag access by the fill installer
  input  logic              tag_access,
  input  logic              tag_write,
  input  logic [1:0]        tag_bank,
  input  logic [6:0]        tag_set,
  input  logic [24:0]       tag_wdata,
  output logic [3:0][24:0]  tag_rows,

  // Block-tag clear
  input  logic              clear_valid,
  input  logic [6:0]        clear_set,

  // S2 stage
  output logic              s2_valid,
  output request_t          s2_request,
  output logic [1:0]        s2_error,
  output logic              s2_replay,
  output logic [4:0]        s2_entry,

  // Tracker match for the S2 request
  input  logic              match_valid,
  input  logic [4:0]        match_entry,
  input  logic              match_busy,
  input  logic [4:0]        free_entry,

  // S2 outcome
  output logic              s2_allocate,
  output logic [1:0]        s2_absent,
  output logic              s2_join,
  output logic [4:0]        s2_join_entry,
  output logic              s2_join_miss,

  // Coalescer enqueue in S4
  output logic              enqueue_valid,
  output logic [18:0]       enqueue_index,
  output logic              enqueue_way,
  output logic [1:0]        enqueue_pending,

  // Slice read in S2
  output logic [SLICES-1:0] read_valid,
  output logic              read_proceed,
  output logic [7:0]        read_row,

  // Slice results in S4
  input  logic [SLICES-1:0]       result_hit,
  input  logic [SLICES-1:0][1:0]  result_way,
  input  logic [SLICES-1:0]       result_dirty,
  input  logic [SLICES-1:0]       result_victim_valid,
  input  logic [SLICES-1:0][10:0] result_victim_tag,
  input  logic [SLICES-1:0]       result_parity_error,

  // Response
  output logic              rsp_valid,
  output logic [7:0]        rsp_id,
  output logic              rsp_hit,
  output logic [1:0]        rsp_way,
  output logic              rsp_dirty,
  output logic              rsp_victim_valid,
  output logic [10:0]       rsp_victim_tag,
  output logic [1:0]        rsp_error,

  // Events and errors
  output logic              ev_hit,
  output logic              ev_miss,
  output logic              err_valid,
  output logic [4:0]        err_kind,
  output logic [18:0]       err_index,

  output logic              busy
);

  // ==========================================================================
  // Block-tag SRAMs
  // ==========================================================================

  logic [63:0]      tag_rdata [BANKS];
  logic [BANKS-1:0] tag_ce;
  logic [BANKS-1:0] tag_we;
  logic [6:0]       tag_addr  [BANKS];
  logic [63:0]      tag_wdata_row [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_btag
    logic request_select;
    logic access_select;

    // A request reads both banks of its pair
    assign request_select = s1_valid && s1_error == ERROR_NONE
                         && s1_request.address.bank[1] == 1'(bank >> 1);
    assign access_select  = tag_access && tag_bank == 2'(bank);

    assign tag_ce[bank]   = request_select || access_select || clear_valid;
    assign tag_we[bank]   = !request_select && ((access_select && tag_write) || clear_valid);
    assign tag_addr[bank] = request_select ? s1_request.address.bank_set
                          : access_select ? tag_set : clear_set;

    assign tag_wdata_row[bank] = (access_select && !clear_valid) ? {39'd0, tag_wdata} : 64'd0;

    assign tag_rows[bank] = tag_rdata[bank][24:0];
  end

  tc_sram_128x64 u_btag_0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata_row[0]),
    .rdata (tag_rdata[0])
  );

  tc_sram_128x64 u_btag_1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata_row[1]),
    .rdata (tag_rdata[1])
  );

  tc_sram_128x64 u_btag_2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr[2]),
    .wdata (tag_wdata_row[2]),
    .rdata (tag_rdata[2])
  );

  tc_sram_128x64 u_btag_3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr[3]),
    .wdata (tag_wdata_row[3]),
    .rdata (tag_rdata[3])
  );

  // ==========================================================================
  // S2 register
  // ==========================================================================

  logic s2_stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_stage_valid <= 1'b0;
    end else begin
      s2_stage_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_request <= s1_request;
    s2_error   <= s1_error;
    s2_replay  <= s1_replay;
    s2_entry   <= s1_entry;
  end

  assign s2_valid = s2_stage_valid;

  // ==========================================================================
  // S2 block-tag compare
  // ==========================================================================

  logic [23:0] own_row;
  logic [23:0] neighbor_row;
  logic [1:0]  own_hit;
  logic [1:0]  own_parity_ok;
  logic [1:0]  neighbor_hit;
  logic [1:0]  neighbor_parity_ok;
  logic        block_hit;
  logic        s2_block_way;
  logic        tag_error;
  logic        neighbor_present;

  assign own_row      = tag_rdata[s2_request.address.bank][23:0];
  assign neighbor_row = tag_rdata[s2_request.address.bank ^ 2'b01][23:0];

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign own_hit[way]            = own_row[12*way+10]
                                  && own_row[12*way +: 10] == s2_request.address.block_tag;
    assign own_parity_ok[way]      = own_row[12*way+11] == ^own_row[12*way +: 11];
    assign neighbor_hit[way]       = neighbor_row[12*way+10]
                                  && neighbor_row[12*way +: 10] == s2_request.address.block_tag;
    assign neighbor_parity_ok[way] = neighbor_row[12*way+11] == ^neighbor_row[12*way +: 11];
  end

  assign block_hit    = |own_hit;
  assign s2_block_way = !own_hit[0];
  assign tag_error    = !(&own_parity_ok);

  // A neighbour row with a parity error counts as present, so that the fill
  // can never install a second copy of a block.
  assign neighbor_present = (|neighbor_hit) || !(&neighbor_parity_ok);

  // ==========================================================================
  // S2 outcome
  // ==========================================================================

  logic live;
  logic replay_miss;
  logic join_match;
  logic proceed;
  logic respond;
  logic [1:0] error_code;

  assign live = s2_stage_valid && s2_error == ERROR_NONE;

  // A replay always finds its half, which stays held until the list is done.
  // If it did not, it would wait on its own entry again.
  assign replay_miss = live && s2_replay && !block_hit && !tag_error;

  // A new request waits behind a matching entry on a miss, and on a hit while
  // older requests for that half are still waiting.
  assign join_match = live && !s2_replay && match_valid && (!block_hit || match_busy);

  assign s2_allocate = live && !s2_replay && !match_valid && !block_hit && !tag_error;
  assign s2_join     = join_match || replay_miss || s2_allocate;

  assign s2_join_entry = s2_allocate ? free_entry
                       : s2_replay ? s2_entry : match_entry;
  assign s2_join_miss  = s2_join && !block_hit;

  always_comb begin
    s2_absent = '0;
    s2_absent[s2_request.address.bank[0]]  = 1'b1;
    s2_absent[!s2_request.address.bank[0]] = !neighbor_present;
  end

  assign proceed    = live && !s2_join && block_hit && !tag_error;
  assign respond    = s2_stage_valid && !s2_join;

  always_comb begin
    if (s2_error != ERROR_NONE) begin
      error_code = s2_error;
    end else if (tag_error) begin
      error_code = ERROR_PARITY;
    end else begin
      error_code = ERROR_NONE;
    end
  end

  // Slice read
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read
    assign read_valid[slice] = live && s2_request.address.set[2:1] == 2'(slice);
  end

  assign read_proceed = proceed;
  assign read_row     = {s2_request.address.bank_set, s2_block_way};

  // ==========================================================================
  // S3 and S4 registers
  // ==========================================================================

  logic        s3_respond;
  logic        s3_enqueue;
  logic        s3_way;
  logic [1:0]  s3_error;
  logic        s3_data;
  logic [1:0]  s3_slice;
  logic [7:0]  s3_id;
  logic [18:0] s3_index;

  logic        s4_respond;
  logic        s4_enqueue;
  logic        s4_way;
  logic [1:0]  s4_error;
  logic        s4_data;
  logic [1:0]  s4_slice;
  logic [7:0]  s4_id;
  logic [18:0] s4_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_respond <= 1'b0;
      s4_respond <= 1'b0;
      s3_enqueue <= 1'b0;
      s4_enqueue <= 1'b0;
    end else begin
      s3_respond <= respond;
      s4_respond <= s3_respond;
      s3_enqueue <= proceed && s2_request.update;
      s4_enqueue <= s3_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    s3_error <= error_code;
    s3_data  <= proceed;
    s3_slice <= s2_request.address.set[2:1];
    s3_id    <= s2_request.id;
    s3_index <= block_index(s2_request.address);
    s3_way   <= s2_block_way;
    s4_way   <= s3_way;
    s4_error <= s3_error;
    s4_data  <= s3_data;
    s4_slice <= s3_slice;
    s4_id    <= s3_id;
    s4_index <= s3_index;
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic       entry_error;
  logic [1:0] final_error;
  logic       answer_hit;

  assign entry_error = s4_data && result_parity_error[s4_slice];
  assign final_error = entry_error ? ERROR_PARITY : s4_error;
  assign answer_hit  = final_error == ERROR_NONE && result_hit[s4_slice];

  // An update queues its block once its entries passed parity, so that an
  // update with an error queues nothing
  assign enqueue_valid   = s4_enqueue && !entry_error;
  assign enqueue_index   = s4_index;
  assign enqueue_way     = s4_way;
  assign enqueue_pending = 2'(s3_enqueue) + 2'(s4_enqueue);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      ev_hit    <= 1'b0;
      ev_miss   <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      rsp_valid <= s4_respond;
      ev_hit    <= s4_respond && answer_hit;
      ev_miss   <= s4_respond && final_error == ERROR_NONE && !result_hit[s4_slice];
      err_valid <= s4_respond && final_error != ERROR_NONE;
    end
  end

  always_ff @(posedge clk) begin
    err_index <= s4_index;
  end

  // Response fields are zero outside a response and on an error
  always_ff @(posedge clk) begin
    if (reset || !s4_respond) begin
      rsp_id           <= 8'd0;
      rsp_error        <= ERROR_NONE;
      rsp_hit          <= 1'b0;
      rsp_way          <= 2'd0;
      rsp_dirty        <= 1'b0;
      rsp_victim_valid <= 1'b0;
      rsp_victim_tag   <= 11'd0;
    end else if (final_error == ERROR_NONE) begin
      rsp_id           <= s4_id;
      rsp_error        <= ERROR_NONE;
      rsp_hit          <= result_hit[s4_slice];
      rsp_way          <= result_way[s4_slice];
      rsp_dirty        <= result_dirty[s4_slice];
      rsp_victim_valid <= result_victim_valid[s4_slice];
      rsp_victim_tag   <= result_victim_tag[s4_slice];
    end else begin
      rsp_id           <= s4_id;
      rsp_error        <= final_error;
      rsp_hit          <= 1'b0;
      rsp_way          <= 2'd0;
      rsp_dirty        <= 1'b0;
      rsp_victim_valid <= 1'b0;
      rsp_victim_tag   <= 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    err_kind[KIND_BLOCK_TAG_PARITY] <= final_error == ERROR_PARITY && !entry_error;
    err_kind[KIND_ENTRY_PARITY]     <= entry_error;
    err_kind[KIND_RANGE]            <= final_error == ERROR_RANGE;
    err_kind[KIND_OPCODE]           <= final_error == ERROR_OPCODE;
    err_kind[KIND_FILL_TAG]         <= 1'b0;
  end

  assign busy = s2_stage_valid || s3_respond || s4_respond || rsp_valid;

endmodule
