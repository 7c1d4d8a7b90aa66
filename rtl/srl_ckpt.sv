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
  output logic                     rewind_now,

  // Log positions
  input  logic [1:0]               retire_valid,
  input  logic [POS_BITS-1:0]      head,
  input  logic [POS_BITS-1:0]      head_view,
  output logic [POS_BITS-1:0]      tail,
  output logic [POS_BITS-1:0]      high,
  output logic [POS_BITS-1:0]      commit_limit,
  output logic                     alloc_enable,

  // Effects on the window and index
  output logic                     rewind_apply,
  output logic [POS_BITS-1:0]      rewind_pos,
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

  localparam int SLOT_BITS = CKPT_TAG_BITS;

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
  logic [POS_BITS-1:0]                  tail_before;

  // ===========================================================================
  // Flight registers
  // ===========================================================================

  // Events of pin cycle t are decided in cycle t + 1, against the table as the
  // events ahead of them leave it, and act in cycle t + 2.
  logic                     flight_take;
  logic                     flight_take_accept;
  logic [CKPT_TAG_BITS-1:0] flight_take_tag;
  logic                     flight_commit;
  logic                     flight_rewind;
  logic                     flight_rewind_live;
  logic [CKPT_TAG_BITS-1:0] flight_rewind_tag;
  logic [SLOT_BITS-1:0]     flight_rewind_slot;
  logic [POS_BITS-1:0]      flight_rewind_pos;
  logic                     take_accept;
  logic [SLOT_BITS-1:0]     rewind_slot_now;
  logic [POS_BITS-1:0]      rewind_pos_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_take        <= 1'b0;
      flight_take_accept <= 1'b0;
      flight_commit      <= 1'b0;
      flight_rewind      <= 1'b0;
      flight_rewind_live <= 1'b0;
    end else begin
      flight_take        <= take_valid;
      flight_take_accept <= take_accept;
      flight_commit      <= commit_valid;
      flight_rewind      <= rewind_valid;
      flight_rewind_live <= rewind_now;
    end
  end

  always_ff @(posedge clk) begin
    flight_take_tag    <= take_tag;
    flight_rewind_tag  <= rewind_tag;
    flight_rewind_slot <= rewind_slot_now;
    flight_rewind_pos  <= rewind_pos_now;
  end

  // ===========================================================================
  // Processing of the flight registers: commit, rewind, take
  // ===========================================================================

  logic [CKPTS-1:0]     live_after_commit;
  logic [SLOT_BITS-1:0] oldest_next;
  logic [SLOT_BITS:0]   count_after_commit;
  logic                 commit_error;

  always_comb begin
    live_after_commit  = entry_live;
    oldest_next        = oldest;
    count_after_commit = live_count;
    commit_error       = 1'b0;
    if (flight_commit) begin
      if (live_count == '0) begin
        commit_error = 1'b1;
      end else begin
        live_after_commit[oldest] = 1'b0;
        oldest_next               = oldest + 1'b1;
        count_after_commit        = live_count - 1'b1;
      end
    end
  end

  // Rewind: the restored entry stays live, every younger one is freed
  logic [SLOT_BITS-1:0] rewind_depth;
  logic [CKPTS-1:0]     live_after_rewind;
  logic [SLOT_BITS:0]   count_after_rewind;
  logic                 rewind_error;

  assign rewind_apply = flight_rewind && flight_rewind_live;
  assign rewind_error = flight_rewind && !flight_rewind_live;
  assign rewind_pos   = flight_rewind_pos;
  assign rewind_depth = flight_rewind_slot - oldest_next;

  always_comb begin
    live_after_rewind  = live_after_commit;
    count_after_rewind = count_after_commit;
    if (rewind_apply) begin
      for (int slot = 0; slot < CKPTS; slot++) begin
        if (SLOT_BITS'(SLOT_BITS'(slot) - oldest_next) > rewind_depth) begin
          live_after_rewind[slot] = 1'b0;
        end
      end
      count_after_rewind = {1'b0, rewind_depth} + 1'b1;
    end
  end

  // Take, accepted a cycle earlier
  logic [SLOT_BITS-1:0] take_slot;
  logic                 take_error;

  assign take_apply = flight_take_accept;
  assign take_error = flight_take && !flight_take_accept;
  assign take_slot  = oldest_next + count_after_rewind[SLOT_BITS-1:0];
  assign settle_tag = take_apply ? flight_take_tag : current_tag;

  logic [CKPTS-1:0]                    live_next;
  logic [SLOT_BITS:0]                  count_next;
  logic [CKPTS-1:0][CKPT_TAG_BITS-1:0] tag_next;
  logic [CKPTS-1:0][POS_BITS-1:0]      pos_next;

  always_comb begin
    live_next  = live_after_rewind;
    count_next = count_after_rewind;
    tag_next   = entry_tag;
    pos_next   = entry_pos;
    if (take_apply) begin
      live_next[take_slot] = 1'b1;
      tag_next[take_slot]  = flight_take_tag;
      pos_next[take_slot]  = tail_before;
      count_next           = count_after_rewind + 1'b1;
    end
  end

  // ===========================================================================
  // Table registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_live  <= '0;
      oldest      <= '0;
      live_count  <= '0;
      current_tag <= '0;
    end else begin
      entry_live <= live_next;
      oldest     <= oldest_next;
      live_count <= count_next;
      if (take_apply) begin
        current_tag <= flight_take_tag;
      end else if (rewind_apply) begin
        current_tag <= flight_rewind_tag;
      end
    end
  end

  for (genvar slot = 0; slot < CKPTS; slot++) begin : gen_entry
    logic                     push;
    logic                     entry_clock;
    logic [CKPT_TAG_BITS-1:0] tag_held;
    logic [POS_BITS-1:0]      pos_held;

    assign push = take_apply && (take_slot == SLOT_BITS'(slot));

    srl_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag_held <= flight_take_tag;
      pos_held <= tail_before;
    end

    assign entry_tag[slot] = tag_held;
    assign entry_pos[slot] = pos_held;
  end

  // ===========================================================================
  // Decisions on the west port registers
  // ===========================================================================

  // A commit in the same pin cycle goes first and frees the oldest entry.
  logic [CKPTS-1:0]   live_ahead;
  logic [SLOT_BITS:0] count_ahead;
  logic [CKPTS-1:0]   rewind_candidates;
  logic               take_tag_live;

  always_comb begin
    live_ahead  = live_next;
    count_ahead = count_next;
    if (commit_valid && (count_next != '0)) begin
      live_ahead[oldest_next] = 1'b0;
      count_ahead             = count_next - 1'b1;
    end
  end

  always_comb begin
    rewind_pos_now  = '0;
    rewind_slot_now = '0;
    take_tag_live   = 1'b0;
    for (int slot = 0; slot < CKPTS; slot++) begin
      rewind_candidates[slot] = live_ahead[slot] && (tag_next[slot] == rewind_tag);
      if (rewind_candidates[slot]) begin
        rewind_pos_now  = rewind_pos_now | pos_next[slot];
        rewind_slot_now = rewind_slot_now | SLOT_BITS'(slot);
      end
      if (live_ahead[slot] && (tag_next[slot] == take_tag)) begin
        take_tag_live = 1'b1;
      end
    end
  end

  assign rewind_now = rewind_valid && (rewind_candidates != '0);

  // A take is refused beside a rewind, in the pin cycle after one that takes
  // effect, on a live tag and with a full table.
  assign take_accept = take_valid && !rewind_valid && !rewind_apply && !take_tag_live &&
                       (count_ahead != (SLOT_BITS + 1)'(CKPTS));

  // ===========================================================================
  // Tail and high mark
  // ===========================================================================

  logic [1:0]          retire_count;
  logic [POS_BITS-1:0] tail_next;
  logic [POS_BITS-1:0] tail_span;
  logic [POS_BITS-1:0] high_span;

  assign alloc_enable = !rewind_apply;
  assign retire_count = {1'b0, retire_valid[0]} + {1'b0, retire_valid[1]};
  assign tail_next    = rewind_apply ? rewind_pos : tail + POS_BITS'(retire_count);
  assign tail_span    = tail_next - head;
  assign high_span    = high - head;

  // The high mark restarts only once the log is empty for every load in
  // flight, since a load judges discarded positions against its own head.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail        <= '0;
      high        <= '0;
      tail_before <= '0;
    end else begin
      tail        <= tail_next;
      tail_before <= tail;
      if ((tail_next == head_view) || (tail_span >= high_span)) begin
        high <= tail_next;
      end
    end
  end

  // Stores behind a take still in flight are not committed yet
  always_comb begin
    if (live_count != '0) begin
      commit_limit = entry_pos[oldest];
    end else if (flight_take) begin
      commit_limit = tail_before;
    end else begin
      commit_limit = tail;
    end
  end

  // ===========================================================================
  // Checkpoint request
  // ===========================================================================

  logic [1:0]               settle_count;
  logic [INTERVAL_BITS-1:0] since_take;
  logic [INTERVAL_BITS:0]   since_take_next;
  logic                     uncommitted;

  always_comb begin
    if (take_apply) begin
      since_take_next = (INTERVAL_BITS + 1)'(settle_count) + (INTERVAL_BITS + 1)'(retire_count);
    end else begin
      since_take_next = (INTERVAL_BITS + 1)'(since_take) + (INTERVAL_BITS + 1)'(retire_count);
    end
  end

  // Stores of the oldest epoch or younger exist
  always_ff @(posedge clk) begin
    if (reset) begin
      uncommitted <= 1'b0;
    end else begin
      uncommitted <= (count_next != '0) && (tail_next != pos_next[oldest_next]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
      since_take   <= '0;
      ckpt_req     <= 1'b0;
    end else begin
      settle_count <= retire_count;
      if (since_take_next[INTERVAL_BITS]) begin
        since_take <= '1;
      end else begin
        since_take <= since_take_next[INTERVAL_BITS-1:0];
      end
      ckpt_req <= (ckpt_req && !take_apply) ||
                  ((interval != '0) && (since_take_next >= (INTERVAL_BITS + 1)'(interval))) ||
                  (replay_request && uncommitted);
    end
  end

  // ===========================================================================
  // Errors
  // ===========================================================================

  always_comb begin
    error_valid  = rewind_error || take_error || commit_error;
    error_source = PERR_COMMIT;
    error_tag    = '0;
    if (rewind_error) begin
      error_source = PERR_REWIND;
      error_tag    = flight_rewind_tag;
    end else if (take_error) begin
      error_source = PERR_TAKE;
      error_tag    = flight_take_tag;
    end
  end

endmodule
