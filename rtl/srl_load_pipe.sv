// =============================================================================
// srl_load_pipe.sv : one load lane, cycles 1 to 6
// =============================================================================

module srl_load_pipe
  import srl_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [SEED_BITS-1:0]               seed,
  input  logic                               rewind_mark,
  input  logic                               index_ready,

  // Request from the port register, cycle 1
  input  logic                               request_valid,
  input  logic                               request_rewound,
  input  logic [ADDR_BITS-1:0]               request_addr,
  input  logic [MASK_BITS-1:0]               request_mask,
  input  logic [LOAD_TAG_BITS-1:0]           request_tag,
  output logic                               index_read_valid,
  output logic [BUCKET_BITS-1:0]             index_read_bucket,

  // Bucket and window search, cycle 2
  input  logic                               bucket_read,
  input  logic                               bucket_valid,
  input  logic [POS_BITS-1:0]                bucket_pos,
  input  logic                               bucket_parity_error,
  output logic                               cam_valid,
  output logic [MASK_BITS-1:0]               cam_mask,
  input  logic                               cam_hit,
  input  logic [POS_BITS-1:0]                cam_pos,
  input  logic                               cam_cover,
  input  logic [DATA_BITS-1:0]               cam_data,
  input  logic [POS_BITS-1:0]                head_view,
  input  logic [POS_BITS-1:0]                high_span,
  input  logic [POS_BITS-1:0]                tail,

  // Bank request, cycle 3
  output logic                               bank_valid,
  output logic [BANK_BITS-1:0]               bank_id,
  output logic [ROW_BITS-1:0]                bank_row,
  input  logic                               bank_grant,
  output logic [POS_BITS-1:0]                lookup_pos,
  input  logic                               lookup_hit,
  input  logic [POS_BITS-1:0]                head_view_3,
  input  logic [INDEX_RAMS-1:0]              record_valid,
  input  logic [INDEX_RAMS-1:0][POS_BITS-1:0] record_pos,

  // Bank compare, cycle 4
  output logic [ADDR_BITS-1:0]               compare_addr,
  output logic [MASK_BITS-1:0]               compare_mask,

  // Return, cycle 5
  input  logic [DATA_BITS+2:0]               return_value,

  // Answer, cycle 6
  output logic                               answer_valid,
  output logic [LOAD_TAG_BITS-1:0]           answer_tag,
  output logic [1:0]                         answer_status,
  output logic [2:0]                         answer_cause,
  output logic [DATA_BITS-1:0]               answer_data,
  output logic                               log_error_valid,
  output logic [POS_BITS-1:0]                log_error_pos,
  output logic                               index_conflict,
  output logic                               bank_conflict
);

  // Findings that travel with a load
  typedef struct packed {
    logic                     clearing;
    logic                     window_hit;
    logic                     window_cover;
    logic                     index_lost;
    logic                     bucket_error;
    logic                     bucket_valid;
    logic                     live;
    logic                     discarded;
    logic                     bank_request;
    logic                     in_window;
    logic                     pending;
    logic                     bank_lost;
    logic [POS_BITS-1:0]      pos;
    logic [LOAD_TAG_BITS-1:0] tag;
  } finding_t;

  // ===========================================================================
  // Cycle 1: hash and index read
  // ===========================================================================

  logic [BUCKET_BITS-1:0] bucket;

  srl_hash u_hash (
    .addr   (request_addr),
    .seed   (seed),
    .bucket (bucket)
  );

  assign index_read_valid  = request_valid && !request_rewound;
  assign index_read_bucket = bucket;

  // Stage 2 registers
  logic                      valid_2;
  logic                      rewound_2;
  logic                      clearing_2;
  logic [ADDR_BITS-1:0]      addr_2;
  logic [MASK_BITS-1:0]      mask_2;
  logic [LOAD_TAG_BITS-1:0]  tag_2;
  logic [INDEX_RAM_BITS-1:0] ram_2;
  logic                      clock_2;

  srl_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_2)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= request_valid;
    end
  end

  always_ff @(posedge clock_2) begin
    rewound_2  <= request_rewound || rewind_mark;
    clearing_2 <= !index_ready;
    addr_2     <= request_addr;
    mask_2     <= request_mask;
    tag_2      <= request_tag;
    ram_2      <= bucket[INDEX_RAM_BITS-1:0];
  end

  // ===========================================================================
  // Cycle 2: bucket decode and window search
  // ===========================================================================

  logic     live_2;
  logic     discarded_2;
  logic     bank_request_2;
  finding_t finding_2;

  assign cam_valid = valid_2;
  assign cam_mask  = mask_2;

  // Live positions lie from the head of the request cycle up to the tail,
  // and discarded ones from there up to the high mark of the request cycle.
  // The tail may have passed that high mark since, which leaves no
  // discarded position.
  always_comb begin
    logic [POS_BITS-1:0] above_head;
    logic [POS_BITS-1:0] live_span;

    above_head  = bucket_pos - head_view;
    live_span   = tail - head_view;
    live_2      = above_head < live_span;
    discarded_2 = !live_2 && (above_head < high_span);
  end

  // The log is read even on a window hit, since stores leave the window out
  // of order and a younger store to the address may only be in the log.
  assign bank_request_2 = valid_2 && !rewound_2 && !clearing_2 && bucket_read && !bucket_parity_error &&
                          bucket_valid && live_2;

  always_comb begin
    finding_2              = '0;
    finding_2.clearing     = clearing_2;
    finding_2.window_hit   = cam_hit;
    finding_2.window_cover = cam_cover;
    finding_2.index_lost   = !bucket_read;
    finding_2.bucket_error = bucket_parity_error;
    finding_2.bucket_valid = bucket_valid;
    finding_2.live         = live_2;
    finding_2.discarded    = discarded_2;
    finding_2.bank_request = bank_request_2;
    finding_2.pos          = bucket_pos;
    finding_2.tag          = tag_2;
  end

  // Stage 3 registers
  logic                      valid_3;
  logic                      rewound_3;
  logic                      bank_valid_3;
  finding_t                  finding_3;
  logic [ADDR_BITS-1:0]      addr_3;
  logic [MASK_BITS-1:0]      mask_3;
  logic [INDEX_RAM_BITS-1:0] ram_3;
  logic [POS_BITS-1:0]       window_pos_3;
  logic [DATA_BITS-1:0]      window_data_3;
  logic                      clock_3;

  srl_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clock_3)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3      <= 1'b0;
      bank_valid_3 <= 1'b0;
    end else begin
      valid_3      <= valid_2;
      bank_valid_3 <= bank_request_2;
    end
  end

  always_ff @(posedge clock_3) begin
    rewound_3     <= rewound_2 || rewind_mark;
    finding_3     <= finding_2;
    addr_3        <= addr_2;
    mask_3        <= mask_2;
    ram_3         <= ram_2;
    window_pos_3  <= cam_pos;
    window_data_3 <= cam_data;
  end

  // ===========================================================================
  // Cycle 3: bank request, window and drop checks
  // ===========================================================================

  logic     pending_3;
  finding_t finding_3_out;

  assign bank_valid = bank_valid_3;
  assign bank_id    = finding_3.pos[BANK_BITS-1:0];
  assign bank_row   = finding_3.pos[ENTRY_BITS-1:BANK_BITS];
  assign lookup_pos = finding_3.pos;

  // Positions are compared as distances above the head the load saw. A
  // dropped bucket write hides any store that an invalid bucket or an older
  // position would let through. A window match is stale when the bucket or a
  // dropped write names a younger position, as stores leave out of order.
  logic window_stale_3;
  logic window_record_3;

  always_comb begin
    logic [POS_BITS-1:0] bucket_age;
    logic [POS_BITS-1:0] window_age;
    logic [POS_BITS-1:0] record_age;
    logic                outside;

    bucket_age      = finding_3.pos - head_view_3;
    window_age      = window_pos_3 - head_view_3;
    record_age      = record_pos[ram_3] - head_view_3;
    outside         = !finding_3.live && !finding_3.discarded;
    window_stale_3  = finding_3.bank_request && (bucket_age > window_age);
    window_record_3 = record_valid[ram_3] && (record_age > window_age);
    pending_3       = record_valid[ram_3] &&
                      (!finding_3.bucket_valid || outside || (finding_3.live && (bucket_age < record_age)));
  end

  always_comb begin
    finding_3_out            = finding_3;
    finding_3_out.window_hit = finding_3.window_hit && !window_stale_3;
    finding_3_out.in_window  = lookup_hit;
    finding_3_out.bank_lost  = bank_valid_3 && !bank_grant;
    if (finding_3_out.window_hit) begin
      finding_3_out.pending = window_record_3;
    end else begin
      finding_3_out.pending = pending_3;
    end
  end

  // Stage 4 registers
  logic                 valid_4;
  logic                 rewound_4;
  finding_t             finding_4;
  logic [ADDR_BITS-1:0] addr_4;
  logic [MASK_BITS-1:0] mask_4;
  logic [DATA_BITS-1:0] window_data_4;
  logic                 clock_4;

  srl_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (clock_4)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clock_4) begin
    rewound_4     <= rewound_3 || rewind_mark;
    finding_4     <= finding_3_out;
    addr_4        <= addr_3;
    mask_4        <= mask_3;
    window_data_4 <= window_data_3;
  end

  // ===========================================================================
  // Cycle 4: compare in the bank
  // ===========================================================================

  assign compare_addr = addr_4;
  assign compare_mask = mask_4;

  // Stage 5 registers
  logic                 valid_5;
  logic                 rewound_5;
  finding_t             finding_5;
  logic [DATA_BITS-1:0] window_data_5;
  logic                 clock_5;

  srl_clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (clock_5)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clock_5) begin
    rewound_5     <= rewound_4 || rewind_mark;
    finding_5     <= finding_4;
    window_data_5 <= window_data_4;
  end

  // ===========================================================================
  // Cycle 5: return from the bank
  // ===========================================================================

  logic                 return_match;
  logic                 return_cover;
  logic                 return_parity_error;
  logic [DATA_BITS-1:0] return_data;

  assign {return_match, return_cover, return_parity_error, return_data} = return_value;

  // Stage 6 registers
  logic                 valid_6;
  logic                 rewound_6;
  finding_t             finding_6;
  logic                 match_6;
  logic                 cover_6;
  logic                 log_error_6;
  logic [DATA_BITS-1:0] data_6;
  logic                 clock_6;

  srl_clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (valid_5),
    .test_enable (scan_en),
    .gated_clk   (clock_6)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  // Window data and log data share one register
  always_ff @(posedge clock_6) begin
    rewound_6   <= rewound_5 || rewind_mark;
    finding_6   <= finding_5;
    match_6     <= return_match;
    cover_6     <= return_cover;
    log_error_6 <= return_parity_error;
    data_6      <= finding_5.window_hit ? window_data_5 : return_data;
  end

  // ===========================================================================
  // Cycle 6: answer
  // ===========================================================================

  logic log_read;

  assign log_read = finding_6.bank_request && !finding_6.window_hit && !finding_6.in_window && !finding_6.pending &&
                    !finding_6.bank_lost;

  always_comb begin
    answer_status  = STATUS_REPLAY;
    answer_cause   = CAUSE_NONE;
    index_conflict = 1'b0;
    bank_conflict  = 1'b0;

    if (!valid_6) begin
      answer_status = STATUS_MISS;
    end else if (rewound_6 || rewind_mark) begin
      answer_cause = CAUSE_REWIND;
    end else if (finding_6.clearing) begin
      answer_status = STATUS_MISS;
    end else if (finding_6.index_lost) begin
      answer_cause   = CAUSE_CONFLICT;
      index_conflict = 1'b1;
    end else if (finding_6.bucket_error) begin
      answer_cause = CAUSE_PARITY;
    end else if (finding_6.window_hit) begin
      if (finding_6.pending) begin
        answer_cause = CAUSE_PENDING;
      end else if (finding_6.window_cover) begin
        answer_status = STATUS_FORWARD;
      end else begin
        answer_cause = CAUSE_PARTIAL;
      end
    end else if (finding_6.pending) begin
      answer_cause = CAUSE_PENDING;
    end else if (!finding_6.bucket_valid) begin
      answer_status = STATUS_MISS;
    end else if (finding_6.discarded) begin
      answer_cause = CAUSE_DISCARDED;
    end else if (!finding_6.live) begin
      answer_status = STATUS_MISS;
    end else if (finding_6.in_window) begin
      answer_cause = CAUSE_PENDING;
    end else if (finding_6.bank_lost) begin
      answer_cause  = CAUSE_CONFLICT;
      bank_conflict = 1'b1;
    end else if (log_error_6) begin
      answer_cause = CAUSE_PARITY;
    end else if (!match_6) begin
      answer_cause = CAUSE_MISMATCH;
    end else if (cover_6) begin
      answer_status = STATUS_FORWARD;
    end else begin
      answer_cause = CAUSE_PARTIAL;
    end
  end

  assign answer_valid    = valid_6;
  assign answer_tag      = finding_6.tag;
  assign answer_data     = data_6;
  assign log_error_valid = valid_6 && log_read && log_error_6;
  assign log_error_pos   = finding_6.pos;

endmodule
