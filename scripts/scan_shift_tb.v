// =============================================================================
// scan_shift_tb.v : random bits through every scan chain of srl
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 20;
  localparam integer CYCLES = 1100;
  localparam real    PERIOD = 10.0;

  reg               clk;
  reg               aclk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg  [CHAINS-1:0] sent     [0:CYCLES-1];
  reg  [CHAINS-1:0] received [0:CYCLES-1];
  reg  [31:0]       length   [0:CHAINS-1];

  reg  [1023:0]     lengths_file;
  integer           seed;
  integer           cycle;
  integer           chain;
  integer           errors;
  integer           failed;
  reg               expected;

  // Every other input floats, since shifting reads only scan_in.
  srl dut (
    .clk      (clk),
    .aclk     (aclk),
    .rst_n    (1'b1),
    .aresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, length);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Shift mode, both clocks at 10 ns and rising together
    clk     = 1'b0;
    aclk    = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
      scan_in     = sent[cycle];
      #(PERIOD / 2);
      clk  = 1'b1;
      aclk = 1'b1;
      #(PERIOD / 4);
      received[cycle] = scan_out;
      #(PERIOD / 4);
      clk  = 1'b0;
      aclk = 1'b0;
    end

    // A chain of n flops gives back the bit sent n - 1 cycles earlier,
    // inverted when n is odd, since each flop has only QN.
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      if (length[chain] < 1 || length[chain] >= CYCLES) begin
        errors = CYCLES;
      end else begin
        for (cycle = length[chain] - 1; cycle < CYCLES; cycle = cycle + 1) begin
          expected = sent[cycle - length[chain] + 1][chain] ^ length[chain][0];
          if (received[cycle][chain] !== expected) begin
            errors = errors + 1;
          end
        end
      end
      $display("chain %2d  flops %3d  bits checked %4d  mismatches %4d", chain, length[chain],
               CYCLES - length[chain] + 1, errors);
      if (errors != 0) begin
        failed = failed + 1;
      end
    end

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
