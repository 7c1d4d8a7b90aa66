// =============================================================================
// srl_drain.sv : drain sequencer and queue
// =============================================================================

module srl_drain
  import srl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [POS_BITS-1:0]        commit_limit,
  output logic [POS_BITS-1:0]        head,

  // Bank reads
  output logic                       read_valid,
  output logic                       read_forced,
  output logic [BANK_BITS-1:0]       read_bank,
  output logic [ROW_BITS-1:0]        read_row,
  input  logic                       read_grant,
  input  logic [ADDR_BITS+MASK_BITS+DATA_BITS:0] return_value,

  // Window reads
  output logic [POS_BITS-1:0]        lookup_pos,
  input  logic                       lookup_hit,
  input  logic [ADDR_BITS-1:0]       lookup_addr,
  input  logic [DATA_BITS-1:0]       lookup_data,
  input  logic [MASK_BITS-1:0]       lookup_mask,

  // Drain port
  output logic                       drn_valid,
  input  logic                       drn_ready,
  output logic [ADDR_BITS-1:0]       drn_addr,
  output logic [DATA_BITS-1:0]       drn_data,
  output logic [MASK_BITS-1:0]       drn_mask,

  // Parity error
  output logic                       error_valid,
  output logic [POS_BITS-1:0]        error_pos
);

  localparam int QUEUE_BITS = $clog2(DRAIN_QUEUE);

  // A bank read takes four cycles to reach the port register, so it takes
  // the bank ahead of loads once no more than four stores are ahead of it.
  localparam int URGENT_DEPTH = 5;

  // ===========================================================================
  // Fetch
  // ===========================================================================

  // Stores from the head up to the fetch pointer are in the port register, in
  // the queue or on their way from a bank.
  logic [POS_BITS-1:0] fetch;
  logic [POS_BITS-1:0] fetched;
  logic [POS_BITS-1:0] committed;
  logic                can_fetch;
  logic                request_free;
  logic                take_window;
  logic                take_bank;
  logic [POS_BITS-1:0] request_pos;

  assign fetched      = fetch - head;
  assign committed    = commit_limit - head;
  assign can_fetch    = (fetched < committed) && (fetched < POS_BITS'(DRAIN_QUEUE));
  assign request_free = !read_valid || read_grant;
  assign lookup_pos   = fetch;
  assign take_window  = can_fetch && lookup_hit;
  assign take_bank    = can_fetch && !lookup_hit && request_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch      <= '0;
      read_valid <= 1'b0;
    end else begin
      if (take_window || take_bank) begin
        fetch <= fetch + 1'b1;
      end

      if (take_bank) begin
        read_valid <= 1'b1;
      end else if (read_grant) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Urgency is judged against the head of this cycle, one transfer behind at
  // most, so the bound allows one more store.
  logic [POS_BITS-1:0] request_depth;
  logic [POS_BITS-1:0] fetch_depth;

  assign request_depth = request_pos - head;
  assign fetch_depth   = fetch - head;

  always_ff @(posedge clk) begin
    if (take_bank) begin
      request_pos <= fetch;
      read_forced <= fetch_depth <= POS_BITS'(URGENT_DEPTH);
    end else begin
      read_forced <= request_depth <= POS_BITS'(URGENT_DEPTH);
    end
  end

  assign read_bank = request_pos[BANK_BITS-1:0];
  assign read_row  = request_pos[ENTRY_BITS-1:BANK_BITS];

  // ===========================================================================
  // Bank reads in flight
  // ===========================================================================

  logic                  flight_valid_1;
  logic                  flight_valid_2;
  logic [QUEUE_BITS-1:0] flight_entry_1;
  logic [QUEUE_BITS-1:0] flight_entry_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
    end else begin
      flight_valid_1 <= read_valid && read_grant;
      flight_valid_2 <= flight_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    flight_entry_1 <= request_pos[QUEUE_BITS-1:0];
    flight_entry_2 <= flight_entry_1;
  end

  // ===========================================================================
  // Window takes
  // ===========================================================================

  // A store taken from the window is held here for one cycle and fills the
  // queue from these registers, because the queue sits above the south pins
  // and the window in the spine. The copy stays right when the slot is
  // reused on the same edge.
  logic                  window_fill;
  logic [QUEUE_BITS-1:0] window_entry;
  logic [ADDR_BITS-1:0]  window_addr;
  logic [DATA_BITS-1:0]  window_data;
  logic [MASK_BITS-1:0]  window_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_fill <= 1'b0;
    end else begin
      window_fill <= take_window;
    end
  end

  always_ff @(posedge clk) begin
    window_entry <= fetch[QUEUE_BITS-1:0];
    window_addr  <= lookup_addr;
    window_data  <= lookup_data;
    window_mask  <= lookup_mask;
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  logic [DRAIN_QUEUE-1:0]                filled;
  logic [DRAIN_QUEUE-1:0][ADDR_BITS-1:0] queue_addr;
  logic [DRAIN_QUEUE-1:0][DATA_BITS-1:0] queue_data;
  logic [DRAIN_QUEUE-1:0][MASK_BITS-1:0] queue_mask;
  logic [DRAIN_QUEUE-1:0]                queue_error;

  logic                 return_error;
  logic [MASK_BITS-1:0] return_mask;
  logic [ADDR_BITS-1:0] return_addr;
  logic [DATA_BITS-1:0] return_data;

  assign {return_error, return_mask, return_addr, return_data} = return_value;

  logic                  transfer;
  logic [QUEUE_BITS-1:0] next_entry;
  logic                  load_port;

  assign transfer   = drn_valid && drn_ready;
  assign next_entry = head[QUEUE_BITS-1:0] + QUEUE_BITS'(drn_valid);
  assign load_port  = (!drn_valid || drn_ready) && filled[next_entry];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DRAIN_QUEUE; entry++) begin
      if (reset) begin
        filled[entry] <= 1'b0;
      end else if (window_fill && (window_entry == QUEUE_BITS'(entry))) begin
        filled[entry] <= 1'b1;
      end else if (flight_valid_2 && (flight_entry_2 == QUEUE_BITS'(entry))) begin
        filled[entry] <= 1'b1;
      end else if (load_port && (next_entry == QUEUE_BITS'(entry))) begin
        filled[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DRAIN_QUEUE; entry++) begin
      if (window_fill && (window_entry == QUEUE_BITS'(entry))) begin
        queue_addr[entry]  <= window_addr;
        queue_data[entry]  <= window_data;
        queue_mask[entry]  <= window_mask;
        queue_error[entry] <= 1'b0;
      end else if (flight_valid_2 && (flight_entry_2 == QUEUE_BITS'(entry))) begin
        queue_addr[entry]  <= return_addr;
        queue_data[entry]  <= return_data;
        queue_mask[entry]  <= return_mask;
        queue_error[entry] <= return_error;
      end
    end
  end

  // ===========================================================================
  // Drain port register
  // ===========================================================================

  logic output_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid <= 1'b0;
      head      <= '0;
    end else begin
      if (load_port) begin
        drn_valid <= 1'b1;
      end else if (drn_ready) begin
        drn_valid <= 1'b0;
      end

      if (transfer) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      drn_addr     <= queue_addr[next_entry];
      drn_data     <= queue_data[next_entry];
      drn_mask     <= queue_mask[next_entry];
      output_error <= queue_error[next_entry];
    end
  end

  assign error_valid = transfer && output_error;
  assign error_pos   = head;

endmodule
