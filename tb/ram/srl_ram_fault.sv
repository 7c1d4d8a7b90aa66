// =============================================================================
// srl_ram_fault.sv : parity fault injection into the RAM models
// =============================================================================

package srl_ram_fault;

  // Armed faults, set by a testbench
  int unsigned log_flips        = 0;
  int unsigned log_flip_bit     = 0;
  int unsigned log_flip_word    = 0;
  int unsigned index_flips      = 0;
  int unsigned index_flip_bit   = 0;

  // Faults applied so far
  int unsigned log_flips_done   = 0;
  int unsigned index_flips_done = 0;

  // Word kinds of log_flip_word
  localparam int unsigned WORD_DATA = 0;
  localparam int unsigned WORD_META = 1;

  // The log RAM instance path names its word, as u_data or u_meta.
  function automatic bit path_holds(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
