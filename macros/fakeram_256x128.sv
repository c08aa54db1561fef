// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256 x 128 SRAM macro
// ============================================================================

// Upset hook
// A testbench stands for a soft error by setting the fields and then raising
// request by one. At the next falling clock edge each instance whose row
// matches value under mask flips the bits of flip and counts it in flips.
// While request stays at zero the hook changes nothing in the model.
package fakeram_256x128_upset;
  int unsigned request = 0;
  int unsigned row     = 0;
  bit [127:0]  mask    = '0;
  bit [127:0]  value   = '0;
  bit [127:0]  flip    = '0;
  int unsigned flips   = 0;
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] storage [256];

  logic read_enable;
  logic write_certain;
  logic write_possible;

  assign read_enable    = (ce_in === 1'b1) && (we_in === 1'b0);
  assign write_certain  = (ce_in === 1'b1) && (we_in === 1'b1);
  assign write_possible = (ce_in !== 1'b0) && (we_in !== 1'b0);

  // Read port
  // The Liberty view gives rd_out one unconditional arc from the rising clock
  // and says nothing of its value after a write or an idle edge. The model
  // drives X after both, so that read data is good only in the cycle after a
  // read edge.
  always @(posedge clk) begin
    if (read_enable) begin
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Write port
  // A write replaces the row. An unknown enable or address spoils what it
  // might have written.
  always @(posedge clk) begin
    if (write_possible) begin
      if (^addr_in === 1'bx) begin
        for (int row = 0; row < 256; row++) begin
          storage[row] <= 'x;
        end
      end else if (write_certain) begin
        storage[addr_in] <= wd_in;
      end else begin
        storage[addr_in] <= 'x;
      end
    end
  end

  // Upset hook
  int unsigned upset_seen = 0;

  always @(negedge clk) begin
    if (fakeram_256x128_upset::request != upset_seen) begin
      upset_seen = fakeram_256x128_upset::request;
      if ((storage[fakeram_256x128_upset::row] & fakeram_256x128_upset::mask)
          == fakeram_256x128_upset::value) begin
        storage[fakeram_256x128_upset::row] <= storage[fakeram_256x128_upset::row] ^ fakeram_256x128_upset::flip;
        fakeram_256x128_upset::flips++;
      end
    end
  end

endmodule
