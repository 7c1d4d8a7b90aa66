// =============================================================================
// srl_return_tree.sv : OR chain of one side's bank results
// =============================================================================

module srl_return_tree
  import srl_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic [BANKS/2-1:0]            select,
  input  logic [BANKS/2-1:0][WIDTH-1:0] value,
  output logic [WIDTH-1:0]              merged
);

  // At most one bank serves a requester in a cycle, so an OR merges them.
  // Entry 0 is the outer bank, and each bank adds its result on the way in.
  always_comb begin
    merged = '0;
    for (int bank = 0; bank < BANKS / 2; bank++) begin
      merged = merged | (value[bank] & {WIDTH{select[bank]}});
    end
  end

endmodule
