// =============================================================================
// srl_log_ram.sv : wrapper of one 128x64 log SRAM
// =============================================================================

module srl_log_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
