// =============================================================================
// srl_index.sv : hash index RAMs, arbitration, decode and clearing
// =============================================================================

module srl_index
  import srl_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     reset,
  output logic                                                     ready,

  // Bucket reads, cycle 1
  input  logic [LOAD_LANES-1:0]                                    read_valid,
  input  logic [LOAD_LANES-1:0][BUCKET_BITS-1:0]                   read_bucket,

  // Bucket contents, cycle 2
  output logic [LOAD_LANES-1:0]                                    bucket_read,
  output logic [LOAD_LANES-1:0]                                    bucket_valid,
  output logic [LOAD_LANES-1:0][POS_BITS-1:0]                      bucket_pos,
  output logic [LOAD_LANES-1:0]                                    bucket_parity_error,

  // Bucket writes of window stores
  input  logic [INDEX_RAMS-1:0]                                    write_valid,
  input  logic [INDEX_RAMS-1:0][ROW_BITS-1:0]                      write_row,
  input  logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]               write_mask,
  input  logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0][POS_BITS-1:0] write_pos,
  input  logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]               write_pos_parity,
  output logic [INDEX_RAMS-1:0]                                    write_ready,

  // Log positions
  input  logic [POS_BITS-1:0]                                      tail,
  input  logic [POS_BITS-1:0]                                      head,
  input  logic [POS_BITS-1:0]                                      head_view,
  input  logic                                                     rewind_apply,
  input  logic [POS_BITS-1:0]                                      rewind_pos,
  input  logic [POS_BITS-1:0]                                      rewind_span,

  // Dropped bucket writes
  input  logic [INDEX_RAMS-1:0]                                    drop_valid,
  input  logic [INDEX_RAMS-1:0][POS_BITS-1:0]                      drop_pos,
  output logic [INDEX_RAMS-1:0]                                    record_valid,
  output logic [INDEX_RAMS-1:0][POS_BITS-1:0]                      record_pos,

  // Bucket parity error
  output logic                                                     error_valid,
  output logic [BUCKET_BITS-1:0]                                   error_bucket
);

  localparam int WORD_BITS = BUCKETS_PER_ROW * BUCKET_WORD_BITS;

  // ---------------------------------------------------------------------------
  // Clearing after reset
  // ---------------------------------------------------------------------------

  logic                clearing;
  logic [ROW_BITS-1:0] clear_row;

  // Ready follows the last cleared row by a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      ready     <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == '1) begin
          clearing <= 1'b0;
        end
      end
      ready <= !clearing;
    end
  end

  // ---------------------------------------------------------------------------
  // Read arbitration, cycle 1
  // ---------------------------------------------------------------------------

  logic [INDEX_RAMS-1:0]                  ram_read;
  logic [ROW_BITS-1:0]                    ram_read_row [INDEX_RAMS];
  logic [LOAD_LANES-1:0]                  lane_granted;
  logic [INDEX_RAM_BITS-1:0]              lane_ram [LOAD_LANES];
  logic [ROW_BITS-1:0]                    lane_row [LOAD_LANES];
  logic                                   read_priority;
  logic                                   read_contest;

  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : gen_lane
    assign lane_ram[lane] = read_bucket[lane][INDEX_RAM_BITS-1:0];
    assign lane_row[lane] = read_bucket[lane][8:2];
  end

  // A row clash in one RAM goes to the lane that lost the last one
  assign read_contest = ready && (read_valid == '1) && (lane_ram[0] == lane_ram[1]) && (lane_row[0] != lane_row[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_priority <= 1'b0;
    end else if (read_contest) begin
      read_priority <= !read_priority;
    end
  end

  always_comb begin
    lane_granted = '0;
    for (int ram = 0; ram < INDEX_RAMS; ram++) begin
      logic [LOAD_LANES-1:0] request;
      logic                  second_first;

      for (int lane = 0; lane < LOAD_LANES; lane++) begin
        request[lane] = read_valid[lane] && (lane_ram[lane] == INDEX_RAM_BITS'(ram));
      end

      second_first      = request[1] && (read_priority || !request[0]);
      ram_read[ram]     = (request != '0) && ready;
      ram_read_row[ram] = second_first ? lane_row[1] : lane_row[0];

      for (int lane = 0; lane < LOAD_LANES; lane++) begin
        if (request[lane] && (lane_row[lane] == ram_read_row[ram])) begin
          lane_granted[lane] = ready;
        end
      end
    end
  end

  logic [BUCKET_BITS-1:0] read_bucket_q [LOAD_LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_read <= '0;
    end else begin
      bucket_read <= lane_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      read_bucket_q[lane] <= read_bucket[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  logic [INDEX_RAMS-1:0]                    rewrite_pending;
  logic [ROW_BITS-1:0]                      rewrite_row [INDEX_RAMS];
  logic [BUCKETS_PER_ROW-1:0]               rewrite_mask [INDEX_RAMS];
  logic [BUCKET_WORD_BITS-1:0]              rewrite_word;

  logic [INDEX_RAMS-1:0]                    ram_write;
  logic [ROW_BITS-1:0]                      ram_write_row [INDEX_RAMS];
  logic [WORD_BITS-1:0]                     ram_write_data [INDEX_RAMS];
  logic [WORD_BITS-1:0]                     ram_write_mask [INDEX_RAMS];

  // A repaired bucket names the youngest store, which no indexed store follows
  always_comb begin
    logic [POS_BITS-1:0] youngest;

    youngest     = tail - 1'b1;
    rewrite_word = '0;
    if (tail != head) begin
      rewrite_word[BUCKET_POS_LSB +: POS_BITS] = youngest;
      rewrite_word[BUCKET_VALID]               = 1'b1;
      rewrite_word[BUCKET_PARITY]              = ~^youngest;
    end
  end

  assign write_ready = clearing ? '0 : ~rewrite_pending;

  // Clearing, then repairs, then store buckets, which the window picked from
  // registers in the cycle before.
  for (genvar ram = 0; ram < INDEX_RAMS; ram++) begin : gen_write
    logic [WORD_BITS-1:0] store_data;
    logic [WORD_BITS-1:0] store_mask;
    logic [WORD_BITS-1:0] repair_mask;

    for (genvar entry = 0; entry < BUCKETS_PER_ROW; entry++) begin : gen_entry
      assign store_data[entry*BUCKET_WORD_BITS +: BUCKET_WORD_BITS]  = {~write_pos_parity[ram][entry], 1'b1,
                                                                        write_pos[ram][entry]};
      assign store_mask[entry*BUCKET_WORD_BITS +: BUCKET_WORD_BITS]  = {BUCKET_WORD_BITS{write_mask[ram][entry]}};
      assign repair_mask[entry*BUCKET_WORD_BITS +: BUCKET_WORD_BITS] = {BUCKET_WORD_BITS{rewrite_mask[ram][entry]}};
    end

    always_comb begin
      ram_write[ram] = !reset && (clearing || rewrite_pending[ram] || write_valid[ram]);
      if (clearing) begin
        ram_write_row[ram]  = clear_row;
        ram_write_data[ram] = '0;
        ram_write_mask[ram] = '1;
      end else if (rewrite_pending[ram]) begin
        ram_write_row[ram]  = rewrite_row[ram];
        ram_write_data[ram] = {BUCKETS_PER_ROW{rewrite_word}};
        ram_write_mask[ram] = repair_mask;
      end else begin
        ram_write_row[ram]  = write_row[ram];
        ram_write_data[ram] = store_data;
        ram_write_mask[ram] = store_mask;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index RAMs
  // ---------------------------------------------------------------------------

  logic [INDEX_RAMS-1:0][WORD_BITS-1:0] ram_read_data;

  for (genvar ram = 0; ram < INDEX_RAMS; ram++) begin : gen_ram
    srl_index_ram u_ram (
      .clk        (clk),
      .read       (ram_read[ram]),
      .read_row   (ram_read_row[ram]),
      .read_data  (ram_read_data[ram]),
      .write      (ram_write[ram]),
      .write_row  (ram_write_row[ram]),
      .write_data (ram_write_data[ram]),
      .write_mask (ram_write_mask[ram])
    );
  end

  // ---------------------------------------------------------------------------
  // Bucket decode, cycle 2
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      logic [WORD_BITS-1:0]        word;
      logic [BUCKET_WORD_BITS-1:0] entry;

      word                      = ram_read_data[read_bucket_q[lane][1:0]];
      entry                     = word[read_bucket_q[lane][10:9]*BUCKET_WORD_BITS +: BUCKET_WORD_BITS];
      bucket_valid[lane]        = entry[BUCKET_VALID];
      bucket_pos[lane]          = entry[BUCKET_POS_LSB +: POS_BITS];
      bucket_parity_error[lane] = bucket_read[lane] && (^entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Repair of buckets that failed parity
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < INDEX_RAMS; ram++) begin
      if (reset) begin
        rewrite_pending[ram] <= 1'b0;
      end else begin
        logic                       hit;
        logic [ROW_BITS-1:0]        row;
        logic [BUCKETS_PER_ROW-1:0] mask;

        hit  = 1'b0;
        row  = read_bucket_q[0][8:2];
        mask = '0;
        for (int lane = LOAD_LANES - 1; lane >= 0; lane--) begin
          if (bucket_parity_error[lane] && (read_bucket_q[lane][1:0] == INDEX_RAM_BITS'(ram))) begin
            hit                               = 1'b1;
            row                               = read_bucket_q[lane][8:2];
            mask[read_bucket_q[lane][10:9]]   = 1'b1;
          end
        end
        rewrite_pending[ram] <= hit;
        rewrite_row[ram]     <= row;
        rewrite_mask[ram]    <= mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= bucket_parity_error != '0;
    end
  end

  always_ff @(posedge clk) begin
    error_bucket <= bucket_parity_error[0] ? read_bucket_q[0] : read_bucket_q[1];
  end

  // ---------------------------------------------------------------------------
  // Records of dropped bucket writes
  // ---------------------------------------------------------------------------

  // Drops are registered on their way from the window, so a record takes
  // effect one cycle after the store left. A load that missed the store in
  // the window searched it one cycle after it left at the earliest, and
  // reads the record one cycle later still.
  logic [INDEX_RAMS-1:0]               drop_valid_q;
  logic [INDEX_RAMS-1:0][POS_BITS-1:0] drop_pos_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid_q <= '0;
    end else begin
      drop_valid_q <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_pos_q <= drop_pos;
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < INDEX_RAMS; ram++) begin
      if (reset) begin
        record_valid[ram] <= 1'b0;
      end else begin
        logic                held;
        logic [POS_BITS-1:0] held_pos;
        logic [POS_BITS-1:0] above_rewind;
        logic [POS_BITS-1:0] above_head;
        logic [POS_BITS-1:0] live_span;

        // A new drop is younger than the record it replaces
        held         = drop_valid_q[ram] || record_valid[ram];
        held_pos     = drop_valid_q[ram] ? drop_pos_q[ram] : record_pos[ram];
        above_rewind = held_pos - rewind_pos;
        above_head   = held_pos - head_view;
        live_span    = tail - head_view;

        record_valid[ram] <= held;
        record_pos[ram]   <= held_pos;

        // A discarded record moves down to the youngest kept store
        if (held && rewind_apply && (above_rewind < rewind_span)) begin
          if (rewind_pos == head) begin
            record_valid[ram] <= 1'b0;
          end else begin
            record_pos[ram] <= rewind_pos - 1'b1;
          end
        end else if (above_head >= live_span) begin
          record_valid[ram] <= 1'b0;
        end
      end
    end
  end

endmodule
