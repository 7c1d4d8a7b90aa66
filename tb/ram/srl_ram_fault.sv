// =============================================================================
// srl_ram_fault.sv : parity fault injection into the RAM models
// =============================================================================

package srl_ram_fault;

  // Armed faults, set by a testbench
  int unsigned log_flips        = 0;
  int unsigned log_flip_bit     = 0;
  int unsigned index_flips      = 0;
  int unsigned index_flip_bit   = 0;

  // Faults applied so far
  int unsigned log_flips_done   = 0;
  int unsigned index_flips_done = 0;

endpackage
