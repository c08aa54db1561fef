// ============================================================================
// tagcache_reset_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tagcache_reset_tb;

  localparam realtime CLK_HALF   = 0.5208ns;
  localparam realtime PCLK_HALF  = 5ns;
  localparam int      SETTLE     = 5;
  localparam int      RESET_PCLK = 4;
  localparam int      LINK_LIMIT = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_op;
  logic [51:0]  req_addr;
  logic [7:0]   req_id;
  logic [1:0]   req_way;
  logic         req_entry_valid;
  logic         req_entry_dirty;

  logic         rsp_valid;
  logic [7:0]   rsp_id;
  logic         rsp_hit;
  logic [1:0]   rsp_way;
  logic         rsp_dirty;
  logic         rsp_victim_valid;
  logic [10:0]  rsp_victim_tag;
  logic [1:0]   rsp_error;

  logic         fetch_valid;
  logic [17:0]  fetch_addr;
  logic [4:0]   fetch_tag;
  logic         fetch_credit;
  logic         fill_valid;
  logic [4:0]   fill_tag;
  logic         fill_half;
  logic [511:0] fill_data;
  logic         fill_credit;
  logic         drain_valid;
  logic [18:0]  drain_addr;
  logic [511:0] drain_data;
  logic         drain_credit;
  logic         dram_link_up;

  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tagcache dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  // pclk starts off a clk edge so that the two clocks drift through every
  // phase during the run.
  initial begin
    pclk = 1'b0;
    #0.37ns;
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures;
  int  clk_edges_in_reset;
  int  pclk_edges_in_reset;
  bit  core_checked;
  bit  apb_checked;

  // A reset has acted from the fifth edge of its own clock after it falls.
  always @(posedge clk) begin
    if (!rst_n && clk_edges_in_reset < SETTLE) begin
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    end
    if (clk_edges_in_reset >= SETTLE - 1) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_edges_in_reset < SETTLE) begin
      pclk_edges_in_reset <= pclk_edges_in_reset + 1;
    end
    if (pclk_edges_in_reset >= SETTLE - 1) begin
      apb_checked <= 1'b1;
    end
  end

  task automatic report(input string what);
    failures++;
    $error("%s unknown at %0t", what, $realtime);
  endtask

  // Outputs are sampled at the falling edge, half a cycle after launch.
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(req_ready))    report("req_ready");
      if ($isunknown(rsp_valid))    report("rsp_valid");
      if ($isunknown(fetch_valid))  report("fetch_valid");
      if ($isunknown(fill_credit))  report("fill_credit");
      if ($isunknown(drain_valid))  report("drain_valid");
      if ($isunknown(dram_link_up)) report("dram_link_up");

      if (rsp_valid === 1'b1 && $isunknown({rsp_id, rsp_hit, rsp_way, rsp_dirty,
                                            rsp_victim_valid, rsp_victim_tag, rsp_error})) begin
        report("response field");
      end
      if (fetch_valid === 1'b1 && $isunknown({fetch_addr, fetch_tag})) begin
        report("fetch field");
      end
      if (drain_valid === 1'b1 && $isunknown({drain_addr, drain_data})) begin
        report("drain field");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      if ($isunknown(pready))  report("pready");
      if ($isunknown(pslverr)) report("pslverr");

      if (pready === 1'b1 && psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && $isunknown(prdata)) begin
        report("prdata");
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Data inputs are unknown whenever their valid is low.
  task automatic idle_inputs();
    req_valid       = 1'b0;
    req_op          = 'x;
    req_addr        = 'x;
    req_id          = 'x;
    req_way         = 'x;
    req_entry_valid = 1'bx;
    req_entry_dirty = 1'bx;
    fetch_credit    = 1'b0;
    fill_valid      = 1'b0;
    fill_tag        = 'x;
    fill_half       = 1'bx;
    fill_data       = 'x;
    drain_credit    = 1'b0;
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'bx;
    paddr           = 'x;
    pwdata          = 'x;
    scan_en         = 1'b0;
    scan_in         = 'x;
  endtask

  task automatic wait_link_up();
    int cycles;
    cycles = 0;
    while (dram_link_up !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > LINK_LIMIT) begin
        failures++;
        $error("dram_link_up did not rise within %0d cycles", LINK_LIMIT);
        return;
      end
    end
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1ns;
    psel    = 1'b1;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 'x;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    waits   = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && presetn === 1'b1 && waits < 20);

    // The master leaves an access that an APB reset cuts off.
    if (pready !== 1'b1 && presetn === 1'b1) begin
      failures++;
      $error("APB access to %h never completed", address);
    end
    #1ns;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'bx;
    paddr   = 'x;
    pwdata  = 'x;
  endtask

  // Requests carry an address with upper bits set, so that each is answered
  // with an error and fetches nothing.
  task automatic offer_request(input logic [7:0] id);
    int cycles;
    @(posedge clk);
    #0.1ns;
    req_valid = 1'b1;
    req_op    = 2'd0;
    req_addr  = {13'h1, 39'h0};
    req_id    = id;
    req_way   = 2'd0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (req_ready !== 1'b1 && cycles < LINK_LIMIT);
    if (req_ready !== 1'b1) begin
      failures++;
      $error("request %h never taken", id);
    end
    #0.1ns;
    req_valid = 1'b0;
    req_op    = 'x;
    req_addr  = 'x;
    req_id    = 'x;
    req_way   = 'x;
  endtask

  task automatic range_error_request(input logic [7:0] id);
    int cycles;
    offer_request(id);
    cycles = 0;
    while (rsp_valid !== 1'b1 && cycles < 10) begin
      @(posedge clk);
      cycles++;
    end
    if (rsp_valid !== 1'b1) begin
      failures++;
      $error("no response to request %h", id);
    end
  endtask

  task automatic hold_core_reset();
    rst_n = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    rst_n = 1'b1;
  endtask

  task automatic hold_apb_reset();
    presetn = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    presetn = 1'b1;
  endtask

  initial begin
    failures            = 0;
    clk_edges_in_reset  = 0;
    pclk_edges_in_reset = 0;
    core_checked        = 1'b0;
    apb_checked         = 1'b0;
    rst_n               = 1'b0;
    presetn             = 1'b0;
    idle_inputs();

    // Both resets from an unknown start
    repeat (2 * RESET_PCLK) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_link_up();

    // Every register read once after reset
    for (int offset = 0; offset <= 'h40; offset += 4) begin
      apb_access(1'b0, 12'(offset), 32'h0);
    end
    range_error_request(8'h11);

    // Core reset alone with a request and an APB access in flight
    fork
      offer_request(8'h22);
      apb_access(1'b0, 12'h000, 32'h0);
      hold_core_reset();
    join
    wait_link_up();

    // APB reset alone with an access in flight
    fork
      apb_access(1'b1, 12'h008, 32'h0000_0100);
      hold_apb_reset();
    join
    apb_access(1'b0, 12'h008, 32'h0);
    range_error_request(8'h33);

    repeat (20) @(posedge clk);
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL, %0d unknown values", failures);
    end
    $finish;
  end

endmodule
