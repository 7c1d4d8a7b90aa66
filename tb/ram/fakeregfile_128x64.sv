// =============================================================================
// fakeregfile_128x64.sv : behavioural model of the index SRAM
// =============================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  import srl_ram_fault::*;

  logic [63:0] mem [0:127];
  logic [63:0] merged;
  logic [63:0] flip;

  // Masked write, and the fault bit in the lowest written 16-bit bucket
  always_comb begin
    merged = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    flip   = '0;
    for (int bucket = 3; bucket >= 0; bucket--) begin
      if (wmask_in[bucket*16 +: 16] != 16'd0) begin
        flip = 64'd1 << (bucket * 16 + (index_flip_bit % 16));
      end
    end
  end

  // No write-through: a read of the row being written returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // The fault count is taken with a blocking assignment, so that exactly one
  // of the RAMs written on that edge takes it.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if (index_flips != 0) begin
        mem[waddr_in]    <= merged ^ flip;
        index_flips      = index_flips - 1;
        index_flips_done = index_flips_done + 1;
      end
      else begin
        mem[waddr_in] <= merged;
      end
    end
  end

endmodule
