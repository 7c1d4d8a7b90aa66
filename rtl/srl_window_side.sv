// =============================================================================
// srl_window_side.sv : window slots of one side's four banks
// =============================================================================

module srl_window_side
  import srl_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16,
  parameter int SIDE           = 0
) (
  input  logic                                                        clk,
  input  logic                                                        reset,
  input  logic                                                        scan_en,

  // Allocation, broadcast to both sides
  input  logic [WINDOW_ENTRIES/2-1:0]                                 alloc_write,
  input  logic [WINDOW_ENTRIES/2-1:0]                                 alloc_lane,
  input  logic [WINDOW_ENTRIES-1:0]                                   alloc_write_all,
  input  logic [1:0][POS_BITS-1:0]                                    alloc_pos,
  input  logic [1:0]                                                  alloc_pos_parity,
  input  logic [1:0][ADDR_BITS-1:0]                                   alloc_addr,
  input  logic [1:0][DATA_BITS-1:0]                                   alloc_data,
  input  logic [1:0][MASK_BITS-1:0]                                   alloc_mask,
  input  logic [1:0][BUCKET_BITS-1:0]                                 alloc_bucket,
  input  logic [1:0]                                                  alloc_parity,
  input  logic [WINDOW_ENTRIES/2-1:0]                                 younger_next,
  input  logic [WINDOW_ENTRIES/2-1:0]                                 needed,

  // Checkpoint effects
  input  logic                                                        take_apply,
  input  logic [CKPT_TAG_BITS-1:0]                                    settle_tag,
  input  logic                                                        rewind_apply,
  input  logic [WINDOW_ENTRIES/2-1:0]                                 flush,

  // Settle, one cycle after allocation
  input  logic [1:0]                                                  settle_valid,
  input  logic [1:0][$clog2(WINDOW_ENTRIES)-1:0]                      settle_target,
  input  logic [1:0][BUCKET_BITS-1:0]                                 settle_bucket,
  input  logic                                                        settle_pair,
  output logic [1:0][WINDOW_ENTRIES/2-1:0]                            blockers,
  input  logic [1:0]                                                  block_found,
  input  logic [1:0][$clog2(WINDOW_ENTRIES)-1:0]                      block_slot_chosen,

  // Status of every slot, for cover and block slots on either side
  output logic [WINDOW_ENTRIES/2-1:0]                                 valid_out,
  output logic [WINDOW_ENTRIES/2-1:0]                                 written_out,
  input  logic [WINDOW_ENTRIES-1:0]                                   valid_all,
  input  logic [WINDOW_ENTRIES-1:0]                                   written_all,

  // Load search, address in cycle 1, youngest match of this side in cycle 2
  input  logic [LOAD_LANES-1:0][1:0]                                  retire_match,
  input  logic [LOAD_LANES-1:0][ADDR_BITS-1:0]                        search_addr,
  input  logic [LOAD_LANES-1:0][MASK_BITS-1:0]                        cam_mask,
  input  logic [WINDOW_ENTRIES/2-1:0]                                 drained_now,
  output logic [LOAD_LANES-1:0]                                       match_hit,
  output logic [LOAD_LANES-1:0]                                       match_younger,
  output logic [LOAD_LANES-1:0][$clog2(WINDOW_ENTRIES)-1:0]           match_slot,
  output logic [LOAD_LANES-1:0][POS_BITS-1:0]                         match_pos,
  output logic [LOAD_LANES-1:0]                                       match_cover,
  output logic [LOAD_LANES-1:0][DATA_BITS-1:0]                        match_data,

  // Position lookups
  input  logic [LOAD_LANES-1:0][POS_BITS-1:0]                         lookup_pos,
  output logic [LOAD_LANES-1:0]                                       lookup_hit,
  input  logic [POS_BITS-1:0]                                         drain_pos,
  output logic                                                        drain_hit,
  output logic [ADDR_BITS-1:0]                                        drain_addr,
  output logic [DATA_BITS-1:0]                                        drain_data,
  output logic [MASK_BITS-1:0]                                        drain_mask,

  // Log writes of this side's banks
  output logic [BANKS/2-1:0]                                          write_valid,
  output logic [BANKS/2-1:0]                                          write_forced,
  output logic [BANKS/2-1:0][ROW_BITS-1:0]                            write_row,
  output logic [BANKS/2-1:0][DATA_BITS-1:0]                           write_meta,
  output logic [BANKS/2-1:0][DATA_BITS-1:0]                           write_data,
  input  logic [BANKS/2-1:0]                                          write_grant,

  // Bucket writes of this side's slots and its oldest waiting row
  input  logic [INDEX_RAMS-1:0]                                       row_picked,
  input  logic [INDEX_RAMS-1:0][ROW_BITS-1:0]                         picked_row,
  input  logic [INDEX_RAMS-1:0]                                       index_ready,
  output logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]                  index_mask,
  output logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0][POS_BITS-1:0]    index_pos,
  output logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]                  index_pos_parity,
  output logic [INDEX_RAMS-1:0]                                       first_found,
  output logic [INDEX_RAMS-1:0]                                       first_younger,
  output logic [INDEX_RAMS-1:0][$clog2(WINDOW_ENTRIES)-1:0]           first_slot,
  output logic [INDEX_RAMS-1:0][ROW_BITS-1:0]                         first_row,

  // Dropped bucket writes, by retire lane
  output logic [1:0]                                                  drop_valid,
  output logic [1:0][INDEX_RAM_BITS-1:0]                              drop_ram,
  output logic [1:0][POS_BITS-1:0]                                    drop_pos
);

  localparam int SLOTS      = WINDOW_ENTRIES;
  localparam int SIDE_SLOTS = SLOTS / 2;
  localparam int SIDE_BANKS = BANKS / 2;
  localparam int GROUPS     = SLOTS / BANKS;
  localparam int SLOT_BITS  = $clog2(SLOTS);

  typedef logic [SIDE_SLOTS-1:0] side_vector_t;
  typedef logic [SLOT_BITS-1:0]  slot_index_t;

  // ===========================================================================
  // Slot arithmetic
  // ===========================================================================

  // Local slot j serves bank j mod 4 of the side, in group j / 4. Local order
  // follows the window's slot order, so the age rules of the whole window
  // hold within a side.
  function automatic slot_index_t global_of(input int local_slot);
    return slot_index_t'((local_slot / SIDE_BANKS) * BANKS + SIDE * SIDE_BANKS + local_slot % SIDE_BANKS);
  endfunction

  function automatic side_vector_t lowest_of(input side_vector_t search);
    side_vector_t choice;

    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      choice[slot] = search[slot] && ((search & ((side_vector_t'(1) << slot) - 1'b1)) == '0);
    end
    return choice;
  endfunction

  function automatic side_vector_t highest_of(input side_vector_t search);
    side_vector_t choice;

    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      choice[slot] = search[slot] && ((search >> slot) == side_vector_t'(1));
    end
    return choice;
  endfunction

  function automatic side_vector_t oldest_of(input side_vector_t candidates, input side_vector_t younger_half);
    side_vector_t upper;

    upper = candidates & ~younger_half;
    return lowest_of(upper) | (lowest_of(candidates) & {SIDE_SLOTS{upper == '0}});
  endfunction

  function automatic side_vector_t youngest_of(input side_vector_t candidates, input side_vector_t younger_half);
    side_vector_t lower;

    lower = candidates & younger_half;
    return highest_of(lower) | (highest_of(candidates) & {SIDE_SLOTS{lower == '0}});
  endfunction

  function automatic slot_index_t index_of(input side_vector_t one_hot);
    slot_index_t index;

    index = '0;
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      if (one_hot[slot]) begin
        index = index | global_of(slot);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Slot state
  // ===========================================================================

  logic [POS_BITS-1:0]                 slot_pos [SIDE_SLOTS];
  logic [ADDR_BITS-1:0]                slot_addr [SIDE_SLOTS];
  logic [DATA_BITS-1:0]                slot_data [SIDE_SLOTS];
  logic [MASK_BITS-1:0]                slot_mask [SIDE_SLOTS];
  logic [BUCKET_BITS-1:0]              slot_bucket [SIDE_SLOTS];
  side_vector_t                        slot_parity;
  side_vector_t                        slot_pos_parity;

  side_vector_t                        valid;
  side_vector_t                        settled;
  side_vector_t                        log_done;
  side_vector_t                        in_epoch;
  side_vector_t                        superseded;
  side_vector_t                        covered;
  side_vector_t                        blocked;
  side_vector_t                        bucket_written;
  slot_index_t [SIDE_SLOTS-1:0]        cover_slot;
  slot_index_t [SIDE_SLOTS-1:0]        block_slot;
  logic [CKPT_TAG_BITS-1:0]            slot_tag [SIDE_SLOTS];
  side_vector_t                        younger;

  assign valid_out   = valid;
  assign written_out = bucket_written;

  // Own copy of the younger half, so neither side waits on the other's
  always_ff @(posedge clk) begin
    if (reset) begin
      younger <= '0;
    end else begin
      younger <= younger_next;
    end
  end

  for (genvar slot = 0; slot < SIDE_SLOTS; slot++) begin : gen_slot
    logic                   slot_clock;
    logic                   lane;
    logic [POS_BITS-1:0]    pos_held;
    logic [ADDR_BITS-1:0]   addr_held;
    logic [DATA_BITS-1:0]   data_held;
    logic [MASK_BITS-1:0]   mask_held;
    logic [BUCKET_BITS-1:0] bucket_held;
    logic                   parity_held;
    logic                   pos_parity_held;

    assign lane = alloc_lane[slot];

    srl_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      pos_held        <= alloc_pos[lane];
      pos_parity_held <= alloc_pos_parity[lane];
      addr_held       <= alloc_addr[lane];
      data_held       <= alloc_data[lane];
      mask_held       <= alloc_mask[lane];
      bucket_held     <= alloc_bucket[lane];
      parity_held     <= alloc_parity[lane];
    end

    assign slot_pos[slot]        = pos_held;
    assign slot_addr[slot]       = addr_held;
    assign slot_data[slot]       = data_held;
    assign slot_mask[slot]       = mask_held;
    assign slot_bucket[slot]     = bucket_held;
    assign slot_parity[slot]     = parity_held;
    assign slot_pos_parity[slot] = pos_parity_held;
  end

  // ===========================================================================
  // Load search, cycle 1
  // ===========================================================================

  // The address compare is made one cycle ahead, against each slot as it
  // will stand in cycle 2, so a slot written on this edge is compared with
  // the store that enters it.
  side_vector_t search_next [LOAD_LANES];
  side_vector_t search_match [LOAD_LANES];

  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : gen_search_lane
    for (genvar slot = 0; slot < SIDE_SLOTS; slot++) begin : gen_search_slot
      assign search_next[lane][slot] = alloc_write[slot] ? retire_match[lane][alloc_lane[slot]]
                                                         : slot_addr[slot] == search_addr[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      search_match[lane] <= search_next[lane];
    end
  end

  // ===========================================================================
  // Settle
  // ===========================================================================

  side_vector_t settling;
  side_vector_t older_in_epoch;
  side_vector_t same_bucket [2];

  always_comb begin
    settling = '0;
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (settle_valid[lane] && (settle_target[lane] == global_of(slot))) begin
          settling[slot] = 1'b1;
        end
      end
    end
  end

  assign older_in_epoch = take_apply ? '0 : (in_epoch & ~settling);

  for (genvar lane = 0; lane < 2; lane++) begin : gen_settle_lane
    for (genvar slot = 0; slot < SIDE_SLOTS; slot++) begin : gen_settle_slot
      assign same_bucket[lane][slot] = valid[slot] && !settling[slot] && (slot_bucket[slot] == settle_bucket[lane]);
      assign blockers[lane][slot]    = same_bucket[lane][slot] && !older_in_epoch[slot] && !superseded[slot] &&
                                       !bucket_written[slot] && !alloc_write[slot];
    end
  end

  // ===========================================================================
  // Log writes
  // ===========================================================================

  side_vector_t log_candidates;
  side_vector_t log_choice;
  side_vector_t log_written_now;

  assign log_candidates = valid & settled & ~log_done;

  always_comb begin
    log_choice = '0;
    for (int bank = 0; bank < SIDE_BANKS; bank++) begin
      side_vector_t             in_bank;
      side_vector_t             choice;
      logic [ADDR_BITS-1:0]     chosen_addr;
      logic [MASK_BITS-1:0]     chosen_mask;
      logic [CKPT_TAG_BITS-1:0] chosen_tag;
      logic                     chosen_parity;
      logic [DATA_BITS-1:0]     meta;

      in_bank = '0;
      for (int group = 0; group < GROUPS; group++) begin
        in_bank[group * SIDE_BANKS + bank] = log_candidates[group * SIDE_BANKS + bank];
      end
      choice             = oldest_of(in_bank, younger);
      log_choice         = log_choice | choice;
      write_valid[bank]  = in_bank != '0;
      write_forced[bank] = (choice & needed) != '0;

      write_row[bank]  = '0;
      write_data[bank] = '0;
      chosen_addr      = '0;
      chosen_mask      = '0;
      chosen_tag       = '0;
      chosen_parity    = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (choice[group * SIDE_BANKS + bank]) begin
          write_row[bank]  = write_row[bank] | slot_pos[group * SIDE_BANKS + bank][ENTRY_BITS-1:BANK_BITS];
          write_data[bank] = write_data[bank] | slot_data[group * SIDE_BANKS + bank];
          chosen_addr      = chosen_addr | slot_addr[group * SIDE_BANKS + bank];
          chosen_mask      = chosen_mask | slot_mask[group * SIDE_BANKS + bank];
          chosen_tag       = chosen_tag | slot_tag[group * SIDE_BANKS + bank];
          chosen_parity    = chosen_parity | slot_parity[group * SIDE_BANKS + bank];
        end
      end

      // Meta word: address, mask, tag and parity over both words
      meta                                = '0;
      meta[META_ADDR_LSB +: ADDR_BITS]    = chosen_addr;
      meta[META_MASK_LSB +: MASK_BITS]    = chosen_mask;
      meta[META_TAG_LSB +: CKPT_TAG_BITS] = chosen_tag;
      meta[META_PARITY]                   = chosen_parity ^ (^chosen_tag);
      write_meta[bank]                    = meta;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      log_written_now[slot] = log_choice[slot] && write_grant[slot % SIDE_BANKS];
    end
  end

  // ===========================================================================
  // Bucket writes
  // ===========================================================================

  // Each index RAM writes the row that the centre picked, with this side's
  // waiting buckets of that row, and hears this side's oldest waiting row.
  side_vector_t bucket_candidates;
  side_vector_t bucket_written_now;
  side_vector_t still_blocked;
  side_vector_t written_by_ram [INDEX_RAMS];

  always_comb begin
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      still_blocked[slot] = blocked[slot] && valid_all[block_slot[slot]] && !written_all[block_slot[slot]];
    end
  end

  assign bucket_candidates = valid & settled & ~superseded & ~blocked & ~bucket_written;

  for (genvar ram = 0; ram < INDEX_RAMS; ram++) begin : gen_index_write
    side_vector_t               in_ram;
    side_vector_t               chosen;
    side_vector_t               first;
    logic [BUCKETS_PER_ROW-1:0] mask;
    logic [BUCKETS_PER_ROW-1:0] pos_parity;
    logic [POS_BITS-1:0]        pos [BUCKETS_PER_ROW];
    logic [ROW_BITS-1:0]        next_row;

    always_comb begin
      for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
        in_ram[slot] = bucket_candidates[slot] && (slot_bucket[slot][INDEX_RAM_BITS-1:0] == INDEX_RAM_BITS'(ram));
        chosen[slot] = in_ram[slot] && row_picked[ram] && (slot_bucket[slot][8:2] == picked_row[ram]);
      end
    end

    always_comb begin
      for (int entry = 0; entry < BUCKETS_PER_ROW; entry++) begin
        mask[entry]       = 1'b0;
        pos[entry]        = '0;
        pos_parity[entry] = 1'b0;
        for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
          if (chosen[slot] && (slot_bucket[slot][10:9] == 2'(entry))) begin
            mask[entry]       = 1'b1;
            pos[entry]        = pos[entry] | slot_pos[slot];
            pos_parity[entry] = pos_parity[entry] | slot_pos_parity[slot];
          end
        end
      end
    end

    // The next row leaves out the buckets written now
    always_comb begin
      if (index_ready[ram]) begin
        first = oldest_of(in_ram & ~chosen, younger);
      end else begin
        first = oldest_of(in_ram, younger);
      end
      next_row = '0;
      for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
        if (first[slot]) begin
          next_row = next_row | slot_bucket[slot][8:2];
        end
      end
    end

    assign index_mask[ram]       = mask;
    assign index_pos_parity[ram] = pos_parity;
    assign written_by_ram[ram]   = index_ready[ram] ? chosen : '0;
    assign first_found[ram]      = first != '0;
    assign first_younger[ram]    = (first & younger) != '0;
    assign first_slot[ram]       = index_of(first);
    assign first_row[ram]        = next_row;

    for (genvar entry = 0; entry < BUCKETS_PER_ROW; entry++) begin : gen_entry
      assign index_pos[ram][entry] = pos[entry];
    end
  end

  always_comb begin
    bucket_written_now = '0;
    for (int ram = 0; ram < INDEX_RAMS; ram++) begin
      bucket_written_now = bucket_written_now | written_by_ram[ram];
    end
  end

  // ===========================================================================
  // Leaving
  // ===========================================================================

  side_vector_t bucket_done;
  side_vector_t cover_done;
  side_vector_t leaving;
  side_vector_t dropped;

  always_comb begin
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      cover_done[slot]  = covered[slot] || written_all[cover_slot[slot]];
      bucket_done[slot] = bucket_written[slot] || (superseded[slot] && cover_done[slot]);
    end
  end

  assign leaving = valid & (log_done | log_written_now) & bucket_done;
  assign dropped = valid & alloc_write & ~bucket_done;

  always_comb begin
    drop_valid = '0;
    drop_ram   = '0;
    drop_pos   = '0;
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      if (dropped[slot]) begin
        drop_valid[alloc_lane[slot]] = 1'b1;
        drop_ram[alloc_lane[slot]]   = drop_ram[alloc_lane[slot]] | slot_bucket[slot][INDEX_RAM_BITS-1:0];
        drop_pos[alloc_lane[slot]]   = drop_pos[alloc_lane[slot]] | slot_pos[slot];
      end
    end
  end

  // ===========================================================================
  // Status registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= alloc_write | (valid & ~leaving & ~flush);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      if (alloc_write[slot]) begin
        settled[slot]        <= 1'b0;
        log_done[slot]       <= 1'b0;
        in_epoch[slot]       <= 1'b0;
        superseded[slot]     <= 1'b0;
        covered[slot]        <= 1'b0;
        blocked[slot]        <= 1'b0;
        bucket_written[slot] <= 1'b0;
      end else begin
        log_done[slot] <= log_done[slot] || log_written_now[slot];

        // Bucket written on this edge, visible to reads from the next
        bucket_written[slot] <= bucket_written[slot] || bucket_written_now[slot];

        // Covering store written, or replaced after a drop
        covered[slot] <= superseded[slot] && (cover_done[slot] || alloc_write_all[cover_slot[slot]]);

        // Blocker written, left or replaced
        blocked[slot] <= still_blocked[slot] && !alloc_write_all[block_slot[slot]];

        // Epochs
        if (rewind_apply) begin
          in_epoch[slot] <= 1'b0;
        end else if (settling[slot]) begin
          in_epoch[slot] <= 1'b1;
        end else begin
          in_epoch[slot] <= older_in_epoch[slot];
        end

        // Settling stores take their tag, blocker and covering store
        if (settling[slot]) begin
          settled[slot]  <= 1'b1;
          slot_tag[slot] <= settle_tag;
          for (int lane = 0; lane < 2; lane++) begin
            if (settle_valid[lane] && (settle_target[lane] == global_of(slot)) && block_found[lane]) begin
              blocked[slot]    <= 1'b1;
              block_slot[slot] <= block_slot_chosen[lane];
            end
          end
        end

        // The younger of two settling stores with one bucket covers the older
        for (int lane = 0; lane < 2; lane++) begin
          if (settle_valid[lane] && same_bucket[lane][slot] && older_in_epoch[slot]) begin
            superseded[slot] <= 1'b1;
            cover_slot[slot] <= settle_target[lane];
          end
        end
        if (settle_pair && (settle_target[0] == global_of(slot))) begin
          superseded[slot] <= 1'b1;
          cover_slot[slot] <= settle_target[1];
        end
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A slot is allocated again only once its store is in the log, because
  // the log write is the store's only way to the drain.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      if (!reset && alloc_write[slot] && valid[slot]) begin
        unwritten_reuse : assert (log_done[slot] || log_written_now[slot]);
      end
    end
  end

  // ===========================================================================
  // Load search, cycle 2
  // ===========================================================================

  side_vector_t drained_1;
  side_vector_t drained_2;
  side_vector_t drained_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      drained_1 <= '0;
      drained_2 <= '0;
      drained_3 <= '0;
    end else begin
      drained_1 <= (drained_1 | drained_now) & ~alloc_write;
      drained_2 <= drained_1 & ~alloc_write;
      drained_3 <= drained_2 & ~alloc_write;
    end
  end

  // The centre picks the younger of the two sides' matches
  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      side_vector_t matching;
      side_vector_t covering;
      side_vector_t youngest;

      for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
        matching[slot] = valid[slot] && !drained_3[slot] && search_match[lane][slot];
        covering[slot] = (cam_mask[lane] & ~slot_mask[slot]) == '0;
      end
      youngest = youngest_of(matching, younger);

      match_data[lane] = '0;
      match_pos[lane]  = '0;
      for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
        if (youngest[slot]) begin
          match_data[lane] = match_data[lane] | slot_data[slot];
          match_pos[lane]  = match_pos[lane] | slot_pos[slot];
        end
      end
      match_hit[lane]     = matching != '0;
      match_younger[lane] = (youngest & younger) != '0;
      match_slot[lane]    = index_of(youngest);
      match_cover[lane]   = (youngest & covering) != '0;
    end
  end

  // ===========================================================================
  // Position lookups
  // ===========================================================================

  // Each slot compares its own position, so no slot number is decoded from
  // the tail on the way. The positions in the window are distinct, and a
  // valid slot always lies within WINDOW_ENTRIES below the tail.
  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      side_vector_t found;

      for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
        found[slot] = valid[slot] && (slot_pos[slot] == lookup_pos[lane]);
      end
      lookup_hit[lane] = found != '0;
    end
  end

  side_vector_t drain_found;

  always_comb begin
    drain_addr = '0;
    drain_data = '0;
    drain_mask = '0;
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      drain_found[slot] = valid[slot] && (slot_pos[slot] == drain_pos);
      if (drain_found[slot]) begin
        drain_addr = drain_addr | slot_addr[slot];
        drain_data = drain_data | slot_data[slot];
        drain_mask = drain_mask | slot_mask[slot];
      end
    end
  end

  assign drain_hit = drain_found != '0;

endmodule
