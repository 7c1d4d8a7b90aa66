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

  import srl_ram_fault::*;

  logic [63:0] mem [0:127];
  bit          holds_meta;

  initial begin
    holds_meta = path_holds($sformatf("%m"), "u_meta");
  end

  // An armed fault inverts one bit of the next write to a RAM of the chosen
  // word. The count is taken with a blocking assignment, so that exactly one
  // of the RAMs written on that edge takes it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if ((log_flips != 0) && (holds_meta == (log_flip_word == WORD_META))) begin
          mem[addr_in]   <= wd_in ^ (64'd1 << (log_flip_bit % 64));
          log_flips      = log_flips - 1;
          log_flips_done = log_flips_done + 1;
        end
        else begin
          mem[addr_in] <= wd_in;
        end
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
