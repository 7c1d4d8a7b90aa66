// =============================================================================
// srl.sv : speculative store redo log, top level
// =============================================================================

module srl
  import srl_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  // Clocks, resets and scan
  input  logic                      clk,
  input  logic                      aclk,
  input  logic                      rst_n,
  input  logic                      aresetn,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // Retire
  input  logic                      ret0_valid,
  input  logic [ADDR_BITS-1:0]      ret0_addr,
  input  logic [DATA_BITS-1:0]      ret0_data,
  input  logic [MASK_BITS-1:0]      ret0_mask,
  input  logic                      ret1_valid,
  input  logic [ADDR_BITS-1:0]      ret1_addr,
  input  logic [DATA_BITS-1:0]      ret1_data,
  input  logic [MASK_BITS-1:0]      ret1_mask,
  output logic                      ret_ready,

  // Load lane 0
  input  logic                      ld0_req_valid,
  input  logic [ADDR_BITS-1:0]      ld0_req_addr,
  input  logic [MASK_BITS-1:0]      ld0_req_mask,
  input  logic [LOAD_TAG_BITS-1:0]  ld0_req_tag,
  output logic                      ld0_rsp_valid,
  output logic [LOAD_TAG_BITS-1:0]  ld0_rsp_tag,
  output logic [1:0]                ld0_rsp_status,
  output logic [2:0]                ld0_rsp_cause,
  output logic [DATA_BITS-1:0]      ld0_rsp_data,

  // Load lane 1
  input  logic                      ld1_req_valid,
  input  logic [ADDR_BITS-1:0]      ld1_req_addr,
  input  logic [MASK_BITS-1:0]      ld1_req_mask,
  input  logic [LOAD_TAG_BITS-1:0]  ld1_req_tag,
  output logic                      ld1_rsp_valid,
  output logic [LOAD_TAG_BITS-1:0]  ld1_rsp_tag,
  output logic [1:0]                ld1_rsp_status,
  output logic [2:0]                ld1_rsp_cause,
  output logic [DATA_BITS-1:0]      ld1_rsp_data,

  // Drain
  output logic                      drn_valid,
  input  logic                      drn_ready,
  output logic [ADDR_BITS-1:0]      drn_addr,
  output logic [DATA_BITS-1:0]      drn_data,
  output logic [MASK_BITS-1:0]      drn_mask,

  // Checkpoints and rewind
  input  logic                      ckpt_take_valid,
  input  logic [CKPT_TAG_BITS-1:0]  ckpt_take_tag,
  input  logic                      ckpt_commit_valid,
  output logic                      ckpt_req,
  input  logic                      rwd_valid,
  input  logic [CKPT_TAG_BITS-1:0]  rwd_tag,

  // Parity and protocol errors
  output logic                      perr_valid,
  output logic [2:0]                perr_source,
  output logic [POS_BITS-1:0]       perr_pos,

  // AXI4-Lite control
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [5:0]                s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [5:0]                s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp
);

endmodule
