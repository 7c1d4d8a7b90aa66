// =============================================================================
// srl_index_ram.sv : wrapper of one 128x64 two-port index SRAM
// =============================================================================

module srl_index_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
