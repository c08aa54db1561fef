// ============================================================================
// tc_apb_master.sv
// APB3 master for the register runs
// ============================================================================

`timescale 1ns/1ps

module tc_apb_master
  import tc_ref_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Inputs change three quarters of a period after the pclk edge and are
  // sampled at it. No simulator can then order a change ahead of the design's
  // read at the edge, and a flop on the wrong edge takes the old value.
  localparam real DRIVE_DELAY = 7.5;

  int  timeout_cycles = 64;
  bit  busy           = 0;
  bit  in_access      = 0;      // setup or access phase under way
  int  wait_cycles    = 0;      // access-phase cycles with pready low, last access
  real start_time     = 0.0;    // setup phase of the last access
  real end_time       = 0.0;    // completion or abort of the last access
  bit  last_error     = 0;
  bit  last_aborted   = 0;
  bit  verbose        = 0;

  always @(posedge pclk)
    if (verbose && psel)
      $display("[%0t] apb: psel %b penable %b pwrite %b paddr %03h pready %b pslverr %b prdata %08h presetn %b",
               $realtime, psel, penable, pwrite, paddr, pready, pslverr, prdata, presetn);

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
  end

  // The bus goes idle at once when the master is reset.
  always @(negedge presetn) begin
    psel    = 1'b0;
    penable = 1'b0;
  end

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                        output bit [31:0] read_data, output bit error, output bit aborted);
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;

    while (busy)
      @(posedge pclk);
    busy = 1'b1;

    @(posedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      last_aborted = 1'b1;
      end_time = $realtime;
      busy = 1'b0;
      return;
    end

    // Setup phase
    in_access = 1'b1;
    start_time = $realtime;
    #(DRIVE_DELAY);
    if (presetn === 1'b1) begin
      paddr   = address;
      pwrite  = write;
      pwdata  = write ? write_data : 32'h0;
      psel    = 1'b1;
      penable = 1'b0;
    end
    @(posedge pclk);

    // Access phase
    #(DRIVE_DELAY);
    if (presetn === 1'b1)
      penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (verbose)
        $display("[%0t] apb master: sample pready %b wait %0d", $realtime, pready, wait_cycles);
      if (pready === 1'b1) begin
        read_data = prdata;
        error = (pslverr === 1'b1);
        if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
          tb_error($sformatf("APB %s of %03h completed with unknown data or pslverr",
                             write ? "write" : "read", address));
        break;
      end
      wait_cycles++;
      if (wait_cycles > timeout_cycles) begin
        tb_error($sformatf("APB %s of %03h got no pready in %0d cycles",
                           write ? "write" : "read", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end

    end_time = $realtime;
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
    in_access = 1'b0;
    last_error = error;
    last_aborted = aborted;
    busy = 1'b0;
  endtask

endmodule
