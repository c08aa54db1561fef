// ============================================================================
// scan_shift_tb.sv
// Shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int CORE_CHAINS = 15;
  localparam int WINDOW      = 256;
  localparam int MAX_CYCLES  = 8192;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_op = '0;
  logic [51:0]  req_addr = '0;
  logic [7:0]   req_id = '0;
  logic [1:0]   req_way = '0;
  logic         req_entry_valid = 1'b0;
  logic         req_entry_dirty = 1'b0;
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
  logic         fetch_credit = 1'b0;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_tag = '0;
  logic         fill_half = 1'b0;
  logic [511:0] fill_data = '0;
  logic         fill_credit;
  logic         drain_valid;
  logic [18:0]  drain_addr;
  logic [511:0] drain_data;
  logic         drain_credit = 1'b0;
  logic         dram_link_up;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tagcache dut (.*);

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Both clocks run at the 10 ns shift period, in phase. Inputs change and
  // outputs are sampled at the falling edge.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // ==========================================================================
  // Pattern and capture
  // ==========================================================================

  logic sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  int flops;
  int cycles;

  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // ==========================================================================
  // Chain length and polarity
  // ==========================================================================

  // A chain of L inverting stages shows the bit sent in cycle t at the
  // sample of cycle t + L - 1, inverted when L is odd. The delay and polarity
  // under which the last WINDOW samples all match the pattern are the
  // chain's. None means a broken chain, the wrong polarity a wrongly
  // inverted one.
  function automatic void measure(int chain, output int length, output int polarity);
    length = 0;
    polarity = -1;
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int t = cycles - WINDOW; t < cycles; t++) begin
          if (received[chain][t] !== (sent[chain][t - delay + 1] ^ logic'(invert))) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          length = delay;
          polarity = invert;
          return;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int lengths [CHAINS];
    int polarities [CHAINS];
    int failures;
    int total;
    int shortest;
    int longest;

    failures = 0;
    total = 0;
    shortest = MAX_CYCLES;
    longest = 0;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan_shift: give the netlist's scan flop count as +flops=N");
    end
    cycles = (flops / CORE_CHAINS) * 5 / 4 + 2 * WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d flops need %0d cycles, over %0d", flops, cycles, MAX_CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][t] = scan_out[chain];
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_lfsr(lfsr[chain]);
      end
    end

    // The sample taken at the falling edge of cycle t shows the state after
    // the rising edge of cycle t - 1, so samples are moved one cycle back.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles - 1; t++) begin
        received[chain][t] = received[chain][t + 1];
      end
    end
    cycles = cycles - 1;

    $display("chain    length  polarity  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      measure(chain, lengths[chain], polarities[chain]);
      if (lengths[chain] == 0) begin
        result = "FAIL: broken, the pattern never comes out";
        failures++;
      end else if (polarities[chain] != lengths[chain] % 2) begin
        result = "FAIL: wrong polarity for the chain's length";
        failures++;
      end else begin
        result = "pass";
      end
      $display("%5d  %8d  %8s  %s", chain, lengths[chain],
               polarities[chain] < 0 ? "-" : (polarities[chain] ? "inverted" : "true"), result);
      total += lengths[chain];
      if (chain < CORE_CHAINS) begin
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest = lengths[chain] > longest ? lengths[chain] : longest;
      end
    end

    // Every scan flop sits on exactly one chain, and the core chains are
    // balanced within one flop.
    if (total != flops) begin
      $display("scan_shift: FAIL, the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (longest - shortest > 1) begin
      $display("scan_shift: FAIL, core chains range from %0d to %0d flops", shortest, longest);
      failures++;
    end

    if (failures) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan_shift: %0d failures", failures);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
