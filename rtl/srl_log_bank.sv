// =============================================================================
// srl_log_bank.sv : one log bank with arbitration and compare
// =============================================================================

module srl_log_bank
  import srl_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                 clk,

  // Load requests, cycle 3
  input  logic [LOAD_LANES-1:0]                load_valid,
  input  logic [LOAD_LANES-1:0][BANK_BITS-1:0] load_bank,
  input  logic [LOAD_LANES-1:0][ROW_BITS-1:0]  load_row,
  input  logic                                 load_priority,
  output logic [LOAD_LANES-1:0]                load_grant,

  // Load compare, cycle 4
  input  logic [LOAD_LANES-1:0][ADDR_BITS-1:0] load_addr,
  input  logic [LOAD_LANES-1:0][MASK_BITS-1:0] load_mask,

  // Store write
  input  logic                                 write_valid,
  input  logic                                 write_forced,
  input  logic [ROW_BITS-1:0]                  write_row,
  input  logic [DATA_BITS-1:0]                 write_meta,
  input  logic [DATA_BITS-1:0]                 write_data,
  output logic                                 write_grant,

  // Drain read
  input  logic                                 drain_valid,
  input  logic                                 drain_forced,
  input  logic [BANK_BITS-1:0]                 drain_bank,
  input  logic [ROW_BITS-1:0]                  drain_row,
  output logic                                 drain_grant,

  // Result, cycle 5
  output logic [LOAD_LANES-1:0]                result_load,
  output logic [LOAD_LANES-1:0]                result_match,
  output logic [LOAD_LANES-1:0]                result_cover,
  output logic                                 result_drain,
  output logic                                 result_parity_error,
  output logic [DATA_BITS-1:0]                 result_meta,
  output logic [DATA_BITS-1:0]                 result_data
);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  logic [LOAD_LANES-1:0] lane_request;
  logic                  drain_request;
  logic                  forced_drain;
  logic                  lane_first;
  logic [ROW_BITS-1:0]   lane_row;
  logic [ROW_BITS-1:0]   read_row;
  logic                  read_any;
  logic                  ram_enable;
  logic [ROW_BITS-1:0]   ram_row;

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      lane_request[lane] = load_valid[lane] && (load_bank[lane] == BANK_BITS'(BANK));
    end
    drain_request = drain_valid && (drain_bank == BANK_BITS'(BANK));
    forced_drain  = drain_request && drain_forced;
  end

  // Order: forced write, forced drain read, loads, write, drain read
  assign write_grant = write_valid && (write_forced || (!forced_drain && (lane_request == '0)));

  // A row clash between the lanes goes to the preferred lane
  always_comb begin
    lane_first = lane_request[1] && (load_priority || !lane_request[0]);
    lane_row   = lane_first ? load_row[1] : load_row[0];
  end

  always_comb begin
    if (forced_drain || (lane_request == '0)) begin
      read_row = drain_row;
    end else begin
      read_row = lane_row;
    end
  end

  assign read_any = (lane_request != '0) || drain_request;

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      load_grant[lane] = lane_request[lane] && !write_grant && (load_row[lane] == read_row);
    end
  end

  assign drain_grant = drain_request && !write_grant && (drain_row == read_row);

  assign ram_enable = write_grant || read_any;
  assign ram_row    = write_grant ? write_row : read_row;

  // ---------------------------------------------------------------------------
  // Log RAMs
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] meta_word;
  logic [DATA_BITS-1:0] data_word;

  srl_log_ram u_meta (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_grant),
    .row        (ram_row),
    .write_data (write_meta),
    .read_data  (meta_word)
  );

  srl_log_ram u_data (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_grant),
    .row        (ram_row),
    .write_data (write_data),
    .read_data  (data_word)
  );

  // ---------------------------------------------------------------------------
  // Read owners
  // ---------------------------------------------------------------------------

  logic [LOAD_LANES-1:0] load_read;
  logic                  drain_read;

  always_ff @(posedge clk) begin
    load_read  <= load_grant;
    drain_read <= drain_grant;
  end

  // ---------------------------------------------------------------------------
  // Compare and result
  // ---------------------------------------------------------------------------

  logic [ADDR_BITS-1:0]  entry_addr;
  logic [MASK_BITS-1:0]  entry_mask;
  logic [LOAD_LANES-1:0] match;
  logic [LOAD_LANES-1:0] covered;
  logic                  parity_error;

  assign entry_addr = meta_word[META_ADDR_LSB +: ADDR_BITS];
  assign entry_mask = meta_word[META_MASK_LSB +: MASK_BITS];

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      match[lane] = entry_addr == load_addr[lane];
      covered[lane] = (load_mask[lane] & ~entry_mask) == '0;
    end
    parity_error = ^{meta_word, data_word};
  end

  always_ff @(posedge clk) begin
    result_load         <= load_read;
    result_match        <= match;
    result_cover        <= covered;
    result_drain        <= drain_read;
    result_parity_error <= parity_error;
    result_meta         <= meta_word;
    result_data         <= data_word;
  end

endmodule
