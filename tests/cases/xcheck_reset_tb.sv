// =============================================================================
// xcheck_reset_tb.sv : unknown control outputs of srl after reset
// =============================================================================

`timescale 1ps/1ps

module xcheck_reset_tb;

  localparam int RESET_CYCLES   = 10;
  localparam int RELEASE_CYCLES = 200;

  // Clocks and resets
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  // Inputs, idle
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic        ret0_valid = 1'b0;
  logic [44:0] ret0_addr = '0;
  logic [63:0] ret0_data = '0;
  logic [7:0]  ret0_mask = '0;
  logic        ret1_valid = 1'b0;
  logic [44:0] ret1_addr = '0;
  logic [63:0] ret1_data = '0;
  logic [7:0]  ret1_mask = '0;
  logic        ld0_req_valid = 1'b0;
  logic [44:0] ld0_req_addr = '0;
  logic [7:0]  ld0_req_mask = '0;
  logic [7:0]  ld0_req_tag = '0;
  logic        ld1_req_valid = 1'b0;
  logic [44:0] ld1_req_addr = '0;
  logic [7:0]  ld1_req_mask = '0;
  logic [7:0]  ld1_req_tag = '0;
  logic        drn_ready = 1'b1;
  logic        ckpt_take_valid = 1'b0;
  logic [3:0]  ckpt_take_tag = '0;
  logic        ckpt_commit_valid = 1'b0;
  logic        rwd_valid = 1'b0;
  logic [3:0]  rwd_tag = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [5:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b1;
  logic        s_axi_arvalid = 1'b0;
  logic [5:0]  s_axi_araddr = '0;
  logic        s_axi_rready = 1'b1;

  // Outputs
  wire  [19:0] scan_out;
  wire         ret_ready;
  wire         ld0_rsp_valid;
  wire  [7:0]  ld0_rsp_tag;
  wire  [1:0]  ld0_rsp_status;
  wire  [2:0]  ld0_rsp_cause;
  wire  [63:0] ld0_rsp_data;
  wire         ld1_rsp_valid;
  wire  [7:0]  ld1_rsp_tag;
  wire  [1:0]  ld1_rsp_status;
  wire  [2:0]  ld1_rsp_cause;
  wire  [63:0] ld1_rsp_data;
  wire         drn_valid;
  wire  [44:0] drn_addr;
  wire  [63:0] drn_data;
  wire  [7:0]  drn_mask;
  wire         ckpt_req;
  wire         perr_valid;
  wire  [2:0]  perr_source;
  wire  [13:0] perr_pos;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  srl dut (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ret0_valid        (ret0_valid),
    .ret0_addr         (ret0_addr),
    .ret0_data         (ret0_data),
    .ret0_mask         (ret0_mask),
    .ret1_valid        (ret1_valid),
    .ret1_addr         (ret1_addr),
    .ret1_data         (ret1_data),
    .ret1_mask         (ret1_mask),
    .ret_ready         (ret_ready),
    .ld0_req_valid     (ld0_req_valid),
    .ld0_req_addr      (ld0_req_addr),
    .ld0_req_mask      (ld0_req_mask),
    .ld0_req_tag       (ld0_req_tag),
    .ld0_rsp_valid     (ld0_rsp_valid),
    .ld0_rsp_tag       (ld0_rsp_tag),
    .ld0_rsp_status    (ld0_rsp_status),
    .ld0_rsp_cause     (ld0_rsp_cause),
    .ld0_rsp_data      (ld0_rsp_data),
    .ld1_req_valid     (ld1_req_valid),
    .ld1_req_addr      (ld1_req_addr),
    .ld1_req_mask      (ld1_req_mask),
    .ld1_req_tag       (ld1_req_tag),
    .ld1_rsp_valid     (ld1_rsp_valid),
    .ld1_rsp_tag       (ld1_rsp_tag),
    .ld1_rsp_status    (ld1_rsp_status),
    .ld1_rsp_cause     (ld1_rsp_cause),
    .ld1_rsp_data      (ld1_rsp_data),
    .drn_valid         (drn_valid),
    .drn_ready         (drn_ready),
    .drn_addr          (drn_addr),
    .drn_data          (drn_data),
    .drn_mask          (drn_mask),
    .ckpt_take_valid   (ckpt_take_valid),
    .ckpt_take_tag     (ckpt_take_tag),
    .ckpt_commit_valid (ckpt_commit_valid),
    .ckpt_req          (ckpt_req),
    .rwd_valid         (rwd_valid),
    .rwd_tag           (rwd_tag),
    .perr_valid        (perr_valid),
    .perr_source       (perr_source),
    .perr_pos          (perr_pos),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp)
  );

  // Both clocks from one process, so that their rising edges coincide.
  initial begin
    forever begin
      #556;
      clk  = 1'b1;
      aclk = 1'b1;
      #555;
      clk = 1'b0;
      #556;
      clk = 1'b1;
      #555;
      clk  = 1'b0;
      aclk = 1'b0;
    end
  end

  // Control outputs
  int unknown_count = 0;
  bit reported [0:12];

  task automatic check_one(input int number, input string name, input logic [1:0] value,
                           input string phase, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported[number]) begin
        reported[number] = 1'b1;
        $display("XCHECK UNKNOWN %s = %b, %s, clk cycle %0d", name, value, phase, cycle);
      end
    end
  endtask

  task automatic check_outputs(input string phase, input int cycle);
    check_one(0,  "ret_ready",      {1'b0, ret_ready},      phase, cycle);
    check_one(1,  "ld0_rsp_valid",  {1'b0, ld0_rsp_valid},  phase, cycle);
    check_one(2,  "ld0_rsp_status", ld0_rsp_status,         phase, cycle);
    check_one(3,  "ld1_rsp_valid",  {1'b0, ld1_rsp_valid},  phase, cycle);
    check_one(4,  "ld1_rsp_status", ld1_rsp_status,         phase, cycle);
    check_one(5,  "drn_valid",      {1'b0, drn_valid},      phase, cycle);
    check_one(6,  "ckpt_req",       {1'b0, ckpt_req},       phase, cycle);
    check_one(7,  "perr_valid",     {1'b0, perr_valid},     phase, cycle);
    check_one(8,  "s_axi_awready",  {1'b0, s_axi_awready},  phase, cycle);
    check_one(9,  "s_axi_wready",   {1'b0, s_axi_wready},   phase, cycle);
    check_one(10, "s_axi_bvalid",   {1'b0, s_axi_bvalid},   phase, cycle);
    check_one(11, "s_axi_arready",  {1'b0, s_axi_arready},  phase, cycle);
    check_one(12, "s_axi_rvalid",   {1'b0, s_axi_rvalid},   phase, cycle);
  endtask

  // Sequence
  initial begin
    repeat (RESET_CYCLES) begin
      @(posedge aclk);
    end

    @(negedge aclk);
    check_outputs("in reset", 2 * RESET_CYCLES);

    // Outputs are also held known while idle after release and the index clear.
    rst_n   = 1'b1;
    aresetn = 1'b1;
    for (int cycle = 1; cycle <= RELEASE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs("after release", 2 * RESET_CYCLES + cycle);
    end

    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
