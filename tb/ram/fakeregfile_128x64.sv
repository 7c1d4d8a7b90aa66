// =============================================================================
// fakeregfile_128x64.sv : behavioural model of the index SRAM
// =============================================================================

module fakeregfile_128x64
  import srl_ram_fault::*;
(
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

  logic [63:0] mem [0:127];
  logic [63:0] stored;
  int          first_bit;

  // The fault goes into the lowest written 16-bit bucket.
  always_comb begin
    stored    = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    first_bit = 0;
    for (int bucket = 3; bucket >= 0; bucket--) begin
      if (wmask_in[bucket*16 +: 16] != 16'd0) begin
        first_bit = bucket * 16;
      end
    end
    if (index_flips != 0) begin
      stored[first_bit + (index_flip_bit % 16)] =
        ~stored[first_bit + (index_flip_bit % 16)];
    end
  end

  // No write-through: a read of the row being written returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= stored;
      if (index_flips != 0) begin
        index_flips      <= index_flips - 1;
        index_flips_done <= index_flips_done + 1;
      end
    end
  end

endmodule
