// =============================================================================
// scan_shift_cells.v : sequential cell and RAM models for the scan shift
// =============================================================================

`timescale 1ns/1ps

// The clock tree has no delay in this simulation, so each register output
// changes 50 ps after its edge. Every register then samples before any
// neighbour has moved, whatever its depth in the tree.

module srl_scan_flop (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  assign #0.05 QN = ~state;

endmodule

module srl_plain_flop (
  input  CLK,
  input  D,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign #0.05 QN = ~state;

endmodule

// Latch open while the clock is low, as in the kit's ICG cells
module srl_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

// Shifting never reads the RAMs, so they stand as shells with quiet outputs.
module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  assign rd_out = 64'b0;

endmodule

module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  assign rdata_out = 64'b0;

endmodule
