// =============================================================================
// srl_counters.sv : occupancy and conflict counters
// =============================================================================

module srl_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [10:0] occupancy,
  input  logic [1:0]  index_conflict,
  input  logic [1:0]  bank_conflict,
  output logic [10:0] occupancy_count,
  output logic [10:0] peak_count,
  output logic [31:0] index_conflict_count,
  output logic [31:0] bank_conflict_count
);

  logic [1:0]  index_increment;
  logic [1:0]  bank_increment;
  logic [32:0] index_sum;
  logic [32:0] bank_sum;

  // Events this cycle
  assign index_increment = {1'b0, index_conflict[0]} + {1'b0, index_conflict[1]};
  assign bank_increment  = {1'b0, bank_conflict[0]} + {1'b0, bank_conflict[1]};

  // Sums with carry out
  assign index_sum = {1'b0, index_conflict_count} + {31'd0, index_increment};
  assign bank_sum  = {1'b0, bank_conflict_count} + {31'd0, bank_increment};

  // Occupancy and peak
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_count <= '0;
      peak_count      <= '0;
    end else begin
      occupancy_count <= occupancy;
      if (occupancy > peak_count) begin
        peak_count <= occupancy;
      end
    end
  end

  // Saturating conflict counters
  always_ff @(posedge clk) begin
    if (reset) begin
      index_conflict_count <= '0;
      bank_conflict_count  <= '0;
    end else begin
      if (index_sum[32]) begin
        index_conflict_count <= '1;
      end else begin
        index_conflict_count <= index_sum[31:0];
      end

      if (bank_sum[32]) begin
        bank_conflict_count <= '1;
      end else begin
        bank_conflict_count <= bank_sum[31:0];
      end
    end
  end

endmodule
