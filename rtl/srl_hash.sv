// =============================================================================
// srl_hash.sv : bucket hash of a doubleword address
// =============================================================================

module srl_hash
  import srl_pkg::*;
(
  input  logic [ADDR_BITS-1:0]   addr,
  input  logic [SEED_BITS-1:0]   seed,
  output logic [BUCKET_BITS-1:0] bucket
);

  logic [ADDR_BITS-1:0] mixed;

  assign mixed = addr ^ {seed[12:0], seed[31:0]};

  // Bits [1:0] pick the index RAM, [8:2] the row, [10:9] the bucket in the row
  assign bucket = mixed[10:0] ^ mixed[21:11] ^ mixed[32:22] ^ mixed[43:33] ^ {10'd0, mixed[44]};

endmodule
