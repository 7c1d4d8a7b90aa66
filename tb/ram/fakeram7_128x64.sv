// =============================================================================
// fakeram7_128x64.sv : behavioural model of the log SRAM
// =============================================================================

module fakeram7_128x64
  import srl_ram_fault::*;
(
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];
  logic [63:0] stored;

  // A write that meets an armed fault stores one bit inverted, to test parity.
  always_comb begin
    stored = wd_in;
    if (log_flips != 0) begin
      stored[log_flip_bit % 64] = ~wd_in[log_flip_bit % 64];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored;
        if (log_flips != 0) begin
          log_flips      <= log_flips - 1;
          log_flips_done <= log_flips_done + 1;
        end
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
