// =============================================================================
// fakeram7_128x64.sv : behavioural model of the log SRAM
// =============================================================================

module fakeram7_128x64 (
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
    if (srl_ram_fault::log_flips != 0) begin
      stored[srl_ram_fault::log_flip_bit % 64] = ~wd_in[srl_ram_fault::log_flip_bit % 64];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored;
        if (srl_ram_fault::log_flips != 0) begin
          srl_ram_fault::log_flips      <= srl_ram_fault::log_flips - 1;
          srl_ram_fault::log_flips_done <= srl_ram_fault::log_flips_done + 1;
        end
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
