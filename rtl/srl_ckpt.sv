// =============================================================================
// srl_ckpt.sv : checkpoint manager with tail and high mark
// =============================================================================

module srl_ckpt
  import srl_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // West port registers
  input  logic                     take_valid,
  input  logic [CKPT_TAG_BITS-1:0] take_tag,
  input  logic                     commit_valid,
  input  logic                     rewind_valid,
  input  logic [CKPT_TAG_BITS-1:0] rewind_tag,
  output logic                     rewind_mark,

  // Log positions
  input  logic [1:0]               retire_valid,
  input  logic [POS_BITS-1:0]      head,
  output logic [POS_BITS-1:0]      tail,
  output logic [POS_BITS-1:0]      high,
  output logic [POS_BITS-1:0]      commit_limit,
  output logic                     alloc_enable,

  // Effects on the window and index
  output logic                     rewind_apply,
  output logic [POS_BITS-1:0]      rewind_pos,
  output logic [POS_BITS-1:0]      rewind_span,
  output logic                     take_apply,
  output logic [CKPT_TAG_BITS-1:0] settle_tag,

  // Checkpoint requests
  input  logic [INTERVAL_BITS-1:0] interval,
  input  logic                     replay_request,
  output logic                     ckpt_req,

  // Errors
  output logic                     error_valid,
  output logic [2:0]               error_source,
  output logic [CKPT_TAG_BITS-1:0] error_tag
);

  localparam int SLOT_BITS  = CKPT_TAG_BITS;
  localparam int QUIET_BITS = $clog2(REWIND_DELAY);

  // ===========================================================================
  // Checkpoint table
  // ===========================================================================

  // Live checkpoints fill a ring from the oldest, in the order of their takes.
  logic [CKPTS-1:0]                     entry_live;
  logic [CKPTS-1:0][CKPT_TAG_BITS-1:0]  entry_tag;
  logic [CKPTS-1:0][POS_BITS-1:0]       entry_pos;
  logic [SLOT_BITS-1:0]                 oldest;
  logic [SLOT_BITS:0]                   live_count;
  logic [CKPT_TAG_BITS-1:0]             current_tag;

  // ===========================================================================
  // Rewind shadow
  // ===========================================================================

  // A rewind at the pins in cycle r reaches the port register in r + 1 and
  // shadows the next REWIND_DELAY - 1 pin cycles. Takes, commits and rewinds
  // of those cycles are refused, so the table needs no bypass while the
  // rewind is on its way. Every rewind at the pins opens a shadow, also one
  // that is ignored.
  logic [QUIET_BITS-1:0] quiet;
  logic                  shadowed;

  assign shadowed = quiet != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= '0;
    end else if (rewind_valid) begin
      quiet <= QUIET_BITS'(REWIND_DELAY - 1);
    end else if (shadowed) begin
      quiet <= quiet - 1'b1;
    end
  end

  // ===========================================================================
  // Decisions on the west port registers, in pin order
  // ===========================================================================

  // Commit
  logic                 commit_accept;
  logic [CKPTS-1:0]     live_after_commit;
  logic [SLOT_BITS-1:0] oldest_after_commit;
  logic [SLOT_BITS:0]   count_after_commit;

  assign commit_accept = commit_valid && !shadowed && (live_count != '0);

  always_comb begin
    live_after_commit   = entry_live;
    oldest_after_commit = oldest;
    count_after_commit  = live_count;
    if (commit_accept) begin
      live_after_commit[oldest] = 1'b0;
      oldest_after_commit       = oldest + 1'b1;
      count_after_commit        = live_count - 1'b1;
    end
  end

  // Rewind, judged after the commit of its own cycle
  logic [CKPTS-1:0]     rewind_candidates;
  logic                 rewind_accept;
  logic [SLOT_BITS-1:0] rewind_slot_found;
  logic [POS_BITS-1:0]  rewind_pos_found;

  always_comb begin
    rewind_slot_found = '0;
    rewind_pos_found  = '0;
    for (int slot = 0; slot < CKPTS; slot++) begin
      rewind_candidates[slot] = live_after_commit[slot] && (entry_tag[slot] == rewind_tag);
      if (rewind_candidates[slot]) begin
        rewind_slot_found = rewind_slot_found | SLOT_BITS'(slot);
        rewind_pos_found  = rewind_pos_found | entry_pos[slot];
      end
    end
  end

  assign rewind_accept = rewind_valid && !shadowed && (rewind_candidates != '0);

  // Take, refused beside a rewind, in its shadow, on a live tag and with a
  // full table
  logic                 take_tag_live;
  logic                 take_accept;
  logic [SLOT_BITS-1:0] take_slot;

  always_comb begin
    take_tag_live = 1'b0;
    for (int slot = 0; slot < CKPTS; slot++) begin
      if (live_after_commit[slot] && (entry_tag[slot] == take_tag)) begin
        take_tag_live = 1'b1;
      end
    end
  end

  assign take_accept = take_valid && !rewind_valid && !shadowed && !take_tag_live &&
                       (count_after_commit != (SLOT_BITS + 1)'(CKPTS));
  assign take_slot   = oldest_after_commit + count_after_commit[SLOT_BITS-1:0];

  // ===========================================================================
  // Rewind pipeline
  // ===========================================================================

  // Cycle r + 2: the decision is registered, loads in flight are marked and
  // the table frees the checkpoints younger than the restored one. Cycle
  // r + 3: the tail, the window and the index take the restored position.
  logic [SLOT_BITS-1:0]     restored_slot;
  logic [POS_BITS-1:0]      restored_pos;
  logic [CKPT_TAG_BITS-1:0] restored_tag;
  logic [POS_BITS-1:0]      tail_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind_mark  <= 1'b0;
      rewind_apply <= 1'b0;
    end else begin
      rewind_mark  <= rewind_accept;
      rewind_apply <= rewind_mark;
    end
  end

  always_ff @(posedge clk) begin
    restored_slot <= rewind_slot_found;
    restored_pos  <= rewind_pos_found;
    restored_tag  <= rewind_tag;
    rewind_pos    <= restored_pos;
    rewind_span   <= tail_next - restored_pos;
  end

  // Checkpoints younger than the restored one
  logic [SLOT_BITS-1:0] rewind_depth;
  logic [CKPTS-1:0]     freed;

  assign rewind_depth = restored_slot - oldest;

  always_comb begin
    for (int slot = 0; slot < CKPTS; slot++) begin
      freed[slot] = rewind_mark && (SLOT_BITS'(SLOT_BITS'(slot) - oldest) > rewind_depth);
    end
  end

  // ===========================================================================
  // Table registers
  // ===========================================================================

  // The shadow keeps commits and takes out of the cycle that frees.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_live  <= '0;
      oldest      <= '0;
      live_count  <= '0;
      current_tag <= '0;
    end else begin
      entry_live <= live_after_commit & ~freed;
      oldest     <= oldest_after_commit;
      live_count <= count_after_commit;
      if (take_accept) begin
        entry_live[take_slot] <= 1'b1;
        live_count            <= count_after_commit + 1'b1;
        current_tag           <= take_tag;
      end
      if (rewind_mark) begin
        live_count  <= {1'b0, rewind_depth} + 1'b1;
        current_tag <= restored_tag;
      end
    end
  end

  for (genvar slot = 0; slot < CKPTS; slot++) begin : gen_entry
    logic                     push;
    logic                     entry_clock;
    logic [CKPT_TAG_BITS-1:0] tag_held;
    logic [POS_BITS-1:0]      pos_held;

    assign push = take_accept && (take_slot == SLOT_BITS'(slot));

    srl_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // The tail of the take's cycle does not count that cycle's stores yet
    always_ff @(posedge entry_clock) begin
      tag_held <= take_tag;
      pos_held <= tail;
    end

    assign entry_tag[slot] = tag_held;
    assign entry_pos[slot] = pos_held;
  end

  // Stores of a take's pin cycle settle in the window one cycle after the
  // table took it, so the window gets the take then.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_apply <= 1'b0;
    end else begin
      take_apply <= take_accept;
    end
  end

  assign settle_tag = current_tag;

  // ===========================================================================
  // Tail and high mark
  // ===========================================================================

  logic [1:0]          retire_count;
  logic [POS_BITS-1:0] tail_span;
  logic [POS_BITS-1:0] high_span;

  assign alloc_enable = !rewind_apply;
  assign retire_count = {1'b0, retire_valid[0]} + {1'b0, retire_valid[1]};
  assign tail_next    = rewind_apply ? rewind_pos : tail + POS_BITS'(retire_count);
  assign tail_span    = tail_next - head;
  assign high_span    = high - head;

  // Loads judge discarded positions against the high mark of their request
  // cycle, so the mark restarts as soon as every store below it has drained.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      high <= '0;
    end else begin
      tail <= tail_next;
      if ((tail_next == head) || (tail_span >= high_span)) begin
        high <= tail_next;
      end
    end
  end

  // Registered, so the limit lags the table by one cycle and only delays
  // the drain. It never passes a store that is uncommitted at that time.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_limit <= '0;
    end else if (live_count != '0) begin
      commit_limit <= entry_pos[oldest];
    end else begin
      commit_limit <= tail;
    end
  end

  // ===========================================================================
  // Checkpoint request
  // ===========================================================================

  logic [INTERVAL_BITS-1:0] since_take;
  logic [INTERVAL_BITS:0]   since_take_next;
  logic                     interval_reached;
  logic                     uncommitted;

  always_comb begin
    if (take_accept) begin
      since_take_next = (INTERVAL_BITS + 1)'(retire_count);
    end else begin
      since_take_next = (INTERVAL_BITS + 1)'(since_take) + (INTERVAL_BITS + 1)'(retire_count);
    end
  end

  // Both conditions are taken from registers, one cycle late, which the
  // four cycles allowed for the request cover.
  assign interval_reached = (interval != '0) && (since_take >= interval);

  // Stores of the oldest epoch or younger exist
  always_ff @(posedge clk) begin
    if (reset) begin
      uncommitted <= 1'b0;
    end else begin
      uncommitted <= (live_count != '0) && (tail != entry_pos[oldest]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      since_take <= '0;
      ckpt_req   <= 1'b0;
    end else begin
      if (since_take_next[INTERVAL_BITS]) begin
        since_take <= '1;
      end else begin
        since_take <= since_take_next[INTERVAL_BITS-1:0];
      end
      ckpt_req <= ((ckpt_req || interval_reached) && !take_accept) || (replay_request && uncommitted);
    end
  end

  // ===========================================================================
  // Errors
  // ===========================================================================

  // The lowest source code of the cycle is kept.
  logic rewind_error;
  logic take_error;
  logic commit_error;

  assign rewind_error = rewind_valid && !rewind_accept;
  assign take_error   = take_valid && !take_accept;
  assign commit_error = commit_valid && !commit_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= rewind_error || take_error || commit_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_error) begin
      error_source <= PERR_REWIND;
      error_tag    <= rewind_tag;
    end else if (take_error) begin
      error_source <= PERR_TAKE;
      error_tag    <= take_tag;
    end else begin
      error_source <= PERR_COMMIT;
      error_tag    <= '0;
    end
  end

endmodule
