// =============================================================================
// srl_store_window.sv : store window, load CAM and write selection
// =============================================================================

module srl_store_window
  import srl_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  input  logic                                                     clk,
  input  logic                                                     reset,
  input  logic                                                     scan_en,
  input  logic [SEED_BITS-1:0]                                     seed,

  // Allocation from the retire port register
  input  logic [1:0]                                               alloc_valid,
  input  logic [1:0][ADDR_BITS-1:0]                                alloc_addr,
  input  logic [1:0][DATA_BITS-1:0]                                alloc_data,
  input  logic [1:0][MASK_BITS-1:0]                                alloc_mask,
  input  logic [POS_BITS-1:0]                                      tail,

  // Checkpoint effects
  input  logic                                                     take_apply,
  input  logic [CKPT_TAG_BITS-1:0]                                 settle_tag,
  input  logic                                                     rewind_apply,
  input  logic [BANK_BITS-1:0]                                     rewind_bank,
  input  logic [POS_BITS-1:0]                                      rewind_span,

  // Load search, address in cycle 1, result in cycle 2
  input  logic [LOAD_LANES-1:0][ADDR_BITS-1:0]                     search_addr,
  input  logic [LOAD_LANES-1:0]                                    cam_valid,
  input  logic [LOAD_LANES-1:0][MASK_BITS-1:0]                     cam_mask,
  output logic [LOAD_LANES-1:0]                                    cam_hit,
  output logic [LOAD_LANES-1:0][POS_BITS-1:0]                      cam_pos,
  output logic [LOAD_LANES-1:0]                                    cam_cover,
  output logic [LOAD_LANES-1:0][DATA_BITS-1:0]                     cam_data,

  // Position lookup, cycle 3
  input  logic [LOAD_LANES-1:0][POS_BITS-1:0]                      lookup_pos,
  output logic [LOAD_LANES-1:0]                                    lookup_hit,

  // Drain lookup and transfers
  input  logic [POS_BITS-1:0]                                      drain_head,
  input  logic                                                     drain_transfer,
  input  logic [POS_BITS-1:0]                                      drain_pos,
  output logic                                                     drain_hit,
  output logic [ADDR_BITS-1:0]                                     drain_addr,
  output logic [DATA_BITS-1:0]                                     drain_data,
  output logic [MASK_BITS-1:0]                                     drain_mask,

  // Log writes
  output logic [BANKS-1:0]                                         write_valid,
  output logic [BANKS-1:0]                                         write_forced,
  output logic [BANKS-1:0][ROW_BITS-1:0]                           write_row,
  output logic [BANKS-1:0][DATA_BITS-1:0]                          write_meta,
  output logic [BANKS-1:0][DATA_BITS-1:0]                          write_data,
  input  logic [BANKS-1:0]                                         write_grant,

  // Bucket writes
  output logic [INDEX_RAMS-1:0]                                    index_valid,
  output logic [INDEX_RAMS-1:0][ROW_BITS-1:0]                      index_row,
  output logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]               index_mask,
  output logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0][POS_BITS-1:0] index_pos,
  output logic [INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]               index_pos_parity,
  input  logic [INDEX_RAMS-1:0]                                    index_ready,
  output logic [INDEX_RAMS-1:0]                                    drop_valid,
  output logic [INDEX_RAMS-1:0][POS_BITS-1:0]                      drop_pos,

  output logic                                                     empty
);

  localparam int SLOTS     = WINDOW_ENTRIES;
  localparam int GROUPS    = SLOTS / BANKS;
  localparam int SLOT_BITS = $clog2(SLOTS);


  typedef logic [SLOTS-1:0]     slot_vector_t;
  typedef logic [SLOT_BITS-1:0] slot_index_t;

  // ===========================================================================
  // Slot arithmetic
  // ===========================================================================

  // Slots are numbered in allocation order, as positions modulo SLOTS. The
  // 14-bit position wraps at a count that 24 does not divide, so a slot is
  // found from its distance below the tail, never from the position alone.
  // Slot and position always agree in their low three bits, the bank. A
  // rewind that empties the whole window restarts in group 0 of that bank.
  function automatic slot_index_t slot_back(input slot_index_t slot, input logic [POS_BITS-1:0] distance);
    int back;

    back = int'(slot) - int'(distance);
    if (back < 0) begin
      back = back + SLOTS;
    end
    return slot_index_t'(back);
  endfunction

  function automatic slot_index_t slot_add(input slot_index_t slot, input int step);
    int sum;

    sum = int'(slot) + step;
    if (sum >= SLOTS) begin
      sum = sum - SLOTS;
    end
    return slot_index_t'(sum);
  endfunction

  function automatic slot_index_t slot_distance(input slot_index_t from, input slot_index_t to);
    int difference;

    difference = int'(to) - int'(from);
    if (difference < 0) begin
      difference = difference + SLOTS;
    end
    return slot_index_t'(difference);
  endfunction

  // Slots below a pointer, which are younger than those at or above it
  function automatic slot_vector_t below(input slot_index_t pointer);
    slot_vector_t mask;

    for (int slot = 0; slot < SLOTS; slot++) begin
      mask[slot] = slot_index_t'(slot) < pointer;
    end
    return mask;
  endfunction

  // Lowest and highest set slot, each bit decided by its own OR tree
  function automatic slot_vector_t lowest_of(input slot_vector_t search);
    slot_vector_t choice;

    for (int slot = 0; slot < SLOTS; slot++) begin
      choice[slot] = search[slot] && ((search & ((slot_vector_t'(1) << slot) - 1'b1)) == '0);
    end
    return choice;
  endfunction

  function automatic slot_vector_t highest_of(input slot_vector_t search);
    slot_vector_t choice;

    for (int slot = 0; slot < SLOTS; slot++) begin
      choice[slot] = search[slot] && ((search >> slot) == slot_vector_t'(1));
    end
    return choice;
  endfunction

  // Oldest set slot, counting from the allocation slot upwards with wrap
  function automatic slot_vector_t oldest_of(input slot_vector_t candidates, input slot_vector_t younger_half);
    slot_vector_t upper;

    upper = candidates & ~younger_half;
    return lowest_of(upper) | (lowest_of(candidates) & {SLOTS{upper == '0}});
  endfunction

  // Youngest set slot, counting from the allocation slot downwards with wrap
  function automatic slot_vector_t youngest_of(input slot_vector_t candidates, input slot_vector_t younger_half);
    slot_vector_t lower;

    lower = candidates & younger_half;
    return highest_of(lower) | (highest_of(candidates) & {SLOTS{lower == '0}});
  endfunction

  function automatic slot_index_t index_of(input slot_vector_t one_hot);
    slot_index_t index;

    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (one_hot[slot]) begin
        index = index | slot_index_t'(slot);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Slot state
  // ===========================================================================

  // Written at allocation, behind a clock gate
  logic [POS_BITS-1:0]                 slot_pos [SLOTS];
  logic [ADDR_BITS-1:0]                slot_addr [SLOTS];
  logic [DATA_BITS-1:0]                slot_data [SLOTS];
  logic [MASK_BITS-1:0]                slot_mask [SLOTS];
  logic [BUCKET_BITS-1:0]              slot_bucket [SLOTS];
  logic [SLOTS-1:0]                    slot_parity;
  logic [SLOTS-1:0]                    slot_pos_parity;

  // Status
  slot_vector_t                        valid;
  slot_vector_t                        settled;
  slot_vector_t                        log_done;
  slot_vector_t                        in_epoch;
  slot_vector_t                        superseded;
  slot_vector_t                        covered;
  slot_vector_t                        blocked;
  slot_vector_t                        bucket_written;
  slot_index_t [SLOTS-1:0]             cover_slot;
  slot_index_t [SLOTS-1:0]             block_slot;
  logic [CKPT_TAG_BITS-1:0]            slot_tag [SLOTS];
  slot_index_t                         alloc_slot;
  slot_vector_t                        slot_lane;

  assign empty = valid == '0;

  // Distance of each slot's store below the tail, 1 to SLOTS
  logic [SLOTS-1:0][POS_BITS-1:0] slot_age;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_index_t distance;

      distance       = slot_distance(slot_index_t'(slot), alloc_slot);
      slot_age[slot] = (distance == '0) ? POS_BITS'(SLOTS) : POS_BITS'(distance);
    end
  end

  // ===========================================================================
  // Allocation
  // ===========================================================================

  logic [1:0][BUCKET_BITS-1:0] alloc_bucket;
  logic [1:0]                  alloc_parity;
  slot_index_t [1:0]           alloc_target;
  slot_vector_t                alloc_write;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_retire
    srl_hash u_hash (
      .addr   (alloc_addr[lane]),
      .seed   (seed),
      .bucket (alloc_bucket[lane])
    );

    assign alloc_parity[lane] = ^{alloc_addr[lane], alloc_mask[lane], alloc_data[lane]};
  end

  assign alloc_target[0] = alloc_slot;
  assign alloc_target[1] = slot_add(alloc_slot, 1);

  always_comb begin
    alloc_write = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (alloc_valid[lane]) begin
        alloc_write[alloc_target[lane]] = 1'b1;
      end
    end
  end

  slot_index_t                 alloc_slot_next;
  slot_vector_t                younger;

  always_comb begin
    if (rewind_apply) begin
      if (rewind_span < POS_BITS'(SLOTS)) begin
        alloc_slot_next = slot_back(alloc_slot, rewind_span);
      end else begin
        alloc_slot_next = slot_index_t'(rewind_bank);
      end
    end else begin
      alloc_slot_next = slot_add(alloc_slot, int'(alloc_valid[0]) + int'(alloc_valid[1]));
    end
  end

  // Slots below the allocation slot hold the younger half of the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= '0;
      younger    <= '0;
    end else begin
      alloc_slot <= alloc_slot_next;
      younger    <= below(alloc_slot_next);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic                   slot_clock;
    logic                   lane;
    logic [POS_BITS-1:0]    pos_held;
    logic [ADDR_BITS-1:0]   addr_held;
    logic [DATA_BITS-1:0]   data_held;
    logic [MASK_BITS-1:0]   mask_held;
    logic [BUCKET_BITS-1:0] bucket_held;
    logic                   parity_held;
    logic [POS_BITS-1:0]    pos_next;
    logic                   pos_parity_held;

    assign lane = alloc_valid[1] && (alloc_target[1] == slot_index_t'(slot));

    srl_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    assign pos_next = tail + POS_BITS'(lane);

    always_ff @(posedge slot_clock) begin
      pos_held        <= pos_next;
      pos_parity_held <= ^pos_next;
      addr_held       <= alloc_addr[lane];
      data_held       <= alloc_data[lane];
      mask_held       <= alloc_mask[lane];
      bucket_held     <= alloc_bucket[lane];
      parity_held     <= alloc_parity[lane];
    end

    assign slot_lane[slot]       = lane;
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
  logic [1:0]   retire_match [LOAD_LANES];
  slot_vector_t search_next [LOAD_LANES];
  slot_vector_t search_match [LOAD_LANES];

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      for (int retire = 0; retire < 2; retire++) begin
        retire_match[lane][retire] = alloc_addr[retire] == search_addr[lane];
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (alloc_write[slot]) begin
          search_next[lane][slot] = retire_match[lane][slot_lane[slot]];
        end else begin
          search_next[lane][slot] = slot_addr[slot] == search_addr[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      search_match[lane] <= search_next[lane];
    end
  end

  // ===========================================================================
  // Settle: final tag, epoch and bucket order, one cycle after allocation
  // ===========================================================================

  logic [1:0]                  settle_valid;
  slot_index_t [1:0]           settle_target;
  logic [1:0][BUCKET_BITS-1:0] settle_bucket;
  slot_vector_t                settling;
  slot_vector_t                older_in_epoch;
  slot_vector_t                same_bucket [2];
  slot_vector_t                blockers [2];
  slot_vector_t                youngest_blocker [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid <= '0;
    end else begin
      settle_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    settle_target <= alloc_target;
    settle_bucket <= alloc_bucket;
  end

  always_comb begin
    settling = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (settle_valid[lane]) begin
        settling[settle_target[lane]] = 1'b1;
      end
    end
  end

  // A take applied now sits between the settling stores and every older one
  assign older_in_epoch = take_apply ? '0 : (in_epoch & ~settling);

  for (genvar lane = 0; lane < 2; lane++) begin : gen_settle
    slot_vector_t lane_same;
    slot_vector_t lane_blockers;

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        lane_same[slot]     = valid[slot] && !settling[slot] && (slot_bucket[slot] == settle_bucket[lane]);
        lane_blockers[slot] = lane_same[slot] && !older_in_epoch[slot] && !superseded[slot] &&
                              !bucket_written[slot] && !alloc_write[slot];
      end
    end

    assign same_bucket[lane]      = lane_same;
    assign blockers[lane]         = lane_blockers;
    assign youngest_blocker[lane] = youngest_of(lane_blockers, below(settle_target[0]));
  end

  // ===========================================================================
  // Log writes
  // ===========================================================================

  slot_vector_t log_candidates;
  slot_vector_t log_choice;
  slot_vector_t needed;
  slot_vector_t log_written_now;

  assign log_candidates = valid & settled & ~log_done;

  // The next allocation's two slots take their bank ahead of loads
  always_comb begin
    needed                          = '0;
    needed[alloc_slot]              = 1'b1;
    needed[slot_add(alloc_slot, 1)] = 1'b1;
  end

  always_comb begin
    log_choice = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_vector_t         in_bank;
      slot_vector_t         choice;
      slot_index_t          chosen;
      logic [DATA_BITS-1:0] meta;

      in_bank = '0;
      for (int group = 0; group < GROUPS; group++) begin
        in_bank[group * BANKS + bank] = log_candidates[group * BANKS + bank];
      end
      choice             = oldest_of(in_bank, younger);
      chosen             = index_of(choice);
      log_choice         = log_choice | choice;
      write_valid[bank]  = in_bank != '0;
      write_forced[bank] = (choice & needed) != '0;
      write_row[bank]    = slot_pos[chosen][ENTRY_BITS-1:BANK_BITS];
      write_data[bank]   = slot_data[chosen];

      // Meta word: address, mask, tag and parity over both words
      meta                                = '0;
      meta[META_ADDR_LSB +: ADDR_BITS]    = slot_addr[chosen];
      meta[META_MASK_LSB +: MASK_BITS]    = slot_mask[chosen];
      meta[META_TAG_LSB +: CKPT_TAG_BITS] = slot_tag[chosen];
      meta[META_PARITY]                   = slot_parity[chosen] ^ (^slot_tag[chosen]);
      write_meta[bank]                    = meta;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      log_written_now[slot] = log_choice[slot] && write_grant[slot % BANKS];
    end
  end

  // ===========================================================================
  // Bucket writes
  // ===========================================================================

  // Each index RAM writes the row picked in the cycle before, with every
  // waiting bucket of that row in one masked write, and picks the row of the
  // oldest store left waiting for the next cycle.
  slot_vector_t                        bucket_candidates;
  slot_vector_t                        bucket_written_now;
  logic [INDEX_RAMS-1:0]               row_picked;
  logic [INDEX_RAMS-1:0][ROW_BITS-1:0] picked_row;
  logic [INDEX_RAMS-1:0]               row_picked_next;
  logic [INDEX_RAMS-1:0][ROW_BITS-1:0] picked_row_next;

  // A blocker that has written, left or been replaced no longer blocks. The
  // blocked register lags this by a cycle, which only delays a write.
  slot_vector_t still_blocked;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      still_blocked[slot] = blocked[slot] && valid[block_slot[slot]] && !bucket_written[block_slot[slot]];
    end
  end

  assign bucket_candidates = valid & settled & ~superseded & ~blocked & ~bucket_written;

  slot_vector_t written_by_ram [INDEX_RAMS];

  for (genvar ram = 0; ram < INDEX_RAMS; ram++) begin : gen_index_write
    slot_vector_t               in_ram;
    slot_vector_t               chosen;
    slot_vector_t               first;
    logic [BUCKETS_PER_ROW-1:0] mask;
    logic [BUCKETS_PER_ROW-1:0] pos_parity;
    logic [POS_BITS-1:0]        pos [BUCKETS_PER_ROW];
    logic [ROW_BITS-1:0]        next_row;

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        in_ram[slot] = bucket_candidates[slot] && (slot_bucket[slot][INDEX_RAM_BITS-1:0] == INDEX_RAM_BITS'(ram));
        chosen[slot] = in_ram[slot] && row_picked[ram] && (slot_bucket[slot][8:2] == picked_row[ram]);
      end
    end

    always_comb begin
      for (int entry = 0; entry < BUCKETS_PER_ROW; entry++) begin
        mask[entry]       = 1'b0;
        pos[entry]        = '0;
        pos_parity[entry] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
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
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (first[slot]) begin
          next_row = next_row | slot_bucket[slot][8:2];
        end
      end
    end

    assign index_valid[ram]      = chosen != '0;
    assign index_row[ram]        = picked_row[ram];
    assign index_mask[ram]       = mask;
    assign index_pos_parity[ram] = pos_parity;
    assign written_by_ram[ram]   = index_ready[ram] ? chosen : '0;
    assign row_picked_next[ram]  = first != '0;
    assign picked_row_next[ram]  = next_row;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      row_picked <= '0;
    end else begin
      row_picked <= row_picked_next;
    end
  end

  always_ff @(posedge clk) begin
    picked_row <= picked_row_next;
  end

  // ===========================================================================
  // Leaving
  // ===========================================================================

  slot_vector_t bucket_done;
  slot_vector_t cover_done;
  slot_vector_t leaving;
  slot_vector_t dropped;
  slot_vector_t flush;

  // A superseded store is done once the store that covers it has written
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      cover_done[slot]  = covered[slot] || bucket_written[cover_slot[slot]];
      bucket_done[slot] = bucket_written[slot] || (superseded[slot] && cover_done[slot]);
    end
  end

  assign leaving = valid & (log_done | log_written_now) & bucket_done;
  assign dropped = valid & alloc_write & ~bucket_done;

  always_comb begin
    drop_valid = '0;
    drop_pos   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      slot_index_t               target;
      logic [INDEX_RAM_BITS-1:0] ram;

      target = alloc_target[lane];
      ram    = slot_bucket[target][INDEX_RAM_BITS-1:0];
      if (dropped[target]) begin
        drop_valid[ram] = 1'b1;
        drop_pos[ram]   = slot_pos[target];
      end
    end
  end

  // A rewind empties the slots from the restored position up to the tail
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      flush[slot] = rewind_apply && (slot_age[slot] <= rewind_span);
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
    for (int slot = 0; slot < SLOTS; slot++) begin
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
        covered[slot] <= superseded[slot] && (cover_done[slot] || alloc_write[cover_slot[slot]]);

        // Blocker written, left or replaced
        blocked[slot] <= still_blocked[slot] && !alloc_write[block_slot[slot]];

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
            if (settle_valid[lane] && (settle_target[lane] == slot_index_t'(slot)) && (blockers[lane] != '0)) begin
              blocked[slot]    <= 1'b1;
              block_slot[slot] <= index_of(youngest_blocker[lane]);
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
        if (settle_valid[1] && settle_valid[0] && (settle_target[0] == slot_index_t'(slot)) &&
            (settle_bucket[1] == settle_bucket[0])) begin
          superseded[slot] <= 1'b1;
          cover_slot[slot] <= settle_target[1];
        end
      end
    end
  end

  // ===========================================================================
  // Load search, cycle 2
  // ===========================================================================

  // A store drained in cycle d is live for loads requested up to cycle d, so
  // the search of cycle t + 2 skips stores drained three or more cycles ago.
  slot_vector_t drained_now;
  slot_vector_t drained_1;
  slot_vector_t drained_2;
  slot_vector_t drained_3;

  always_comb begin
    logic [POS_BITS-1:0] distance;
    slot_index_t         head_slot;

    distance    = tail - drain_head;
    head_slot   = slot_back(alloc_slot, distance);
    drained_now = '0;
    if (drain_transfer && (distance != '0) && (distance <= POS_BITS'(SLOTS))) begin
      drained_now[head_slot] = 1'b1;
    end
  end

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

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      slot_vector_t matching;
      slot_vector_t covering;
      slot_vector_t youngest;

      for (int slot = 0; slot < SLOTS; slot++) begin
        matching[slot] = valid[slot] && !drained_3[slot] && search_match[lane][slot];
        covering[slot] = (cam_mask[lane] & ~slot_mask[slot]) == '0;
      end
      youngest = youngest_of(matching, younger);

      cam_data[lane] = '0;
      cam_pos[lane]  = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (youngest[slot]) begin
          cam_data[lane] = cam_data[lane] | slot_data[slot];
          cam_pos[lane]  = cam_pos[lane] | slot_pos[slot];
        end
      end
      cam_hit[lane]   = cam_valid[lane] && (matching != '0);
      cam_cover[lane] = (youngest & covering) != '0;
    end
  end

  // ===========================================================================
  // Position lookups
  // ===========================================================================

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      logic [POS_BITS-1:0] distance;
      slot_index_t         slot;

      distance         = tail - lookup_pos[lane];
      slot             = slot_back(alloc_slot, distance);
      lookup_hit[lane] = (distance != '0) && (distance <= POS_BITS'(SLOTS)) && valid[slot] &&
                         (slot_pos[slot] == lookup_pos[lane]);
    end
  end

  always_comb begin
    logic [POS_BITS-1:0] distance;
    slot_index_t         slot;

    distance   = tail - drain_pos;
    slot       = slot_back(alloc_slot, distance);
    drain_hit  = (distance != '0) && (distance <= POS_BITS'(SLOTS)) && valid[slot] && (slot_pos[slot] == drain_pos);
    drain_addr = slot_addr[slot];
    drain_data = slot_data[slot];
    drain_mask = slot_mask[slot];
  end

endmodule
