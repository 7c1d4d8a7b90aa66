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
  input  logic [POS_BITS-1:0]                                      rewind_pos,

  // Load search, cycle 2
  input  logic [LOAD_LANES-1:0]                                    cam_valid,
  input  logic [LOAD_LANES-1:0][ADDR_BITS-1:0]                     cam_addr,
  input  logic [LOAD_LANES-1:0][MASK_BITS-1:0]                     cam_mask,
  input  logic [POS_BITS-1:0]                                      cam_head,
  input  logic [LOAD_LANES-1:0]                                    cam_bucket_live,
  input  logic [LOAD_LANES-1:0][POS_BITS-1:0]                      cam_bucket_pos,
  output logic [LOAD_LANES-1:0]                                    cam_hit,
  output logic [LOAD_LANES-1:0]                                    cam_stale,
  output logic [LOAD_LANES-1:0][POS_BITS-1:0]                      cam_pos,
  output logic [LOAD_LANES-1:0]                                    cam_cover,
  output logic [LOAD_LANES-1:0][DATA_BITS-1:0]                     cam_data,

  // Position lookup, cycle 3
  input  logic [LOAD_LANES-1:0][POS_BITS-1:0]                      lookup_pos,
  output logic [LOAD_LANES-1:0]                                    lookup_hit,

  // Drain lookup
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

  // Bucket write progress
  localparam logic [1:0] BUCKET_WAITING = 2'd0;
  localparam logic [1:0] BUCKET_SENT    = 2'd1;
  localparam logic [1:0] BUCKET_WRITTEN = 2'd2;

  typedef logic [SLOTS-1:0]     slot_vector_t;
  typedef logic [SLOT_BITS-1:0] slot_index_t;

  // ===========================================================================
  // Slot arithmetic
  // ===========================================================================

  // Position p lives in slot p mod SLOTS, which is bank p[2:0] of group
  // p[13:3] mod GROUPS.
  function automatic slot_index_t slot_of(input logic [POS_BITS-1:0] pos);
    logic [POS_BITS-BANK_BITS-1:0] line;
    logic [3:0]                    even_ones;
    logic [3:0]                    odd_ones;
    logic [4:0]                    weight;
    int                            group;

    line      = pos[POS_BITS-1:BANK_BITS];
    even_ones = '0;
    odd_ones  = '0;
    for (int bit_index = 0; bit_index < POS_BITS - BANK_BITS; bit_index++) begin
      if (bit_index % 2 == 0) begin
        even_ones = even_ones + 4'(line[bit_index]);
      end else begin
        odd_ones = odd_ones + 4'(line[bit_index]);
      end
    end

    // Even powers of two are 1 mod 3 and odd ones are 2 mod 3
    weight = 5'(even_ones) + {odd_ones, 1'b0};
    if (GROUPS == 3) begin
      group = int'(weight) % 3;
    end else if (GROUPS == 2) begin
      group = int'(line[0]);
    end else begin
      group = 0;
    end
    return slot_index_t'(group * BANKS + int'(pos[BANK_BITS-1:0]));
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

  // Oldest set slot, counting from the pointer upwards with wrap
  function automatic slot_vector_t oldest_of(input slot_vector_t candidates, input slot_index_t pointer);
    slot_vector_t upper;

    upper = candidates & ~below(pointer);
    return (upper != '0) ? lowest_of(upper) : lowest_of(candidates);
  endfunction

  // Youngest set slot, counting from the pointer downwards with wrap
  function automatic slot_vector_t youngest_of(input slot_vector_t candidates, input slot_index_t pointer);
    slot_vector_t lower;

    lower = candidates & below(pointer);
    return (lower != '0) ? highest_of(lower) : highest_of(candidates);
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
  logic [SLOTS-1:0][POS_BITS-1:0]    slot_pos;
  logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_addr;
  logic [SLOTS-1:0][DATA_BITS-1:0]   slot_data;
  logic [SLOTS-1:0][MASK_BITS-1:0]   slot_mask;
  logic [SLOTS-1:0][BUCKET_BITS-1:0] slot_bucket;
  logic [SLOTS-1:0]                  slot_parity;
  logic [SLOTS-1:0]                  slot_pos_parity;

  // Status
  slot_vector_t                      valid;
  slot_vector_t                      settled;
  slot_vector_t                      log_done;
  slot_vector_t                      in_epoch;
  slot_vector_t                      superseded;
  slot_vector_t                      covered;
  slot_vector_t                      blocked;
  logic [SLOTS-1:0][1:0]             bucket_state;
  logic [SLOTS-1:0][SLOT_BITS-1:0]   cover_slot;
  logic [SLOTS-1:0][SLOT_BITS-1:0]   block_slot;
  logic [SLOTS-1:0][CKPT_TAG_BITS-1:0] slot_tag;

  slot_index_t                       alloc_slot;

  assign empty = valid == '0;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= '0;
    end else if (rewind_apply) begin
      alloc_slot <= slot_of(rewind_pos);
    end else begin
      alloc_slot <= slot_add(alloc_slot, int'(alloc_valid[0]) + int'(alloc_valid[1]));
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
      addr_held   <= alloc_addr[lane];
      data_held   <= alloc_data[lane];
      mask_held   <= alloc_mask[lane];
      bucket_held <= alloc_bucket[lane];
      parity_held <= alloc_parity[lane];
    end

    assign slot_pos[slot]    = pos_held;
    assign slot_addr[slot]   = addr_held;
    assign slot_data[slot]   = data_held;
    assign slot_mask[slot]   = mask_held;
    assign slot_bucket[slot] = bucket_held;
    assign slot_parity[slot]     = parity_held;
    assign slot_pos_parity[slot] = pos_parity_held;
  end

  // ===========================================================================
  // Settle: final tag, epoch and bucket order, one cycle after allocation
  // ===========================================================================

  logic [1:0]                  settle_valid;
  slot_index_t [1:0]           settle_target;
  logic [1:0][BUCKET_BITS-1:0] settle_bucket;
  slot_vector_t       settling;
  slot_vector_t       older_in_epoch;
  slot_vector_t [1:0] same_bucket;
  slot_vector_t [1:0] blockers;
  slot_vector_t [1:0] youngest_blocker;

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

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        same_bucket[lane][slot] = valid[slot] && !settling[slot] && (slot_bucket[slot] == settle_bucket[lane]);
        blockers[lane][slot]    = same_bucket[lane][slot] && !older_in_epoch[slot] && !superseded[slot] &&
                                  (bucket_state[slot] == BUCKET_WAITING) && !alloc_write[slot];
      end
      youngest_blocker[lane] = youngest_of(blockers[lane], settle_target[0]);
    end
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
    needed                                = '0;
    needed[alloc_slot]                    = 1'b1;
    needed[slot_add(alloc_slot, 1)]       = 1'b1;
  end

  always_comb begin
    log_choice = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_vector_t in_bank;
      slot_vector_t choice;
      slot_index_t  chosen;

      in_bank = '0;
      for (int group = 0; group < GROUPS; group++) begin
        in_bank[group * BANKS + bank] = log_candidates[group * BANKS + bank];
      end
      choice             = oldest_of(in_bank, alloc_slot);
      chosen             = index_of(choice);
      log_choice         = log_choice | choice;
      write_valid[bank]  = in_bank != '0;
      write_forced[bank] = (choice & needed) != '0;
      write_row[bank]    = slot_pos[chosen][ENTRY_BITS-1:BANK_BITS];
      write_data[bank]   = slot_data[chosen];
      write_meta[bank]   = '0;
      write_meta[bank][META_ADDR_LSB +: ADDR_BITS]    = slot_addr[chosen];
      write_meta[bank][META_MASK_LSB +: MASK_BITS]    = slot_mask[chosen];
      write_meta[bank][META_TAG_LSB +: CKPT_TAG_BITS] = slot_tag[chosen];
      write_meta[bank][META_PARITY]                   = slot_parity[chosen] ^ (^slot_tag[chosen]);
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

  slot_vector_t still_blocked;
  slot_vector_t bucket_candidates;
  slot_vector_t bucket_sent_now;

  // A blocker that has sent its write, left or been replaced no longer blocks
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      still_blocked[slot] = blocked[slot] && valid[block_slot[slot]] &&
                            (bucket_state[block_slot[slot]] == BUCKET_WAITING);
    end
  end

  assign bucket_candidates = valid & settled & ~superseded & ~still_blocked;

  always_comb begin
    bucket_sent_now = '0;
    for (int ram = 0; ram < INDEX_RAMS; ram++) begin
      slot_vector_t in_ram;
      slot_vector_t first;
      slot_vector_t chosen;

      for (int slot = 0; slot < SLOTS; slot++) begin
        in_ram[slot] = bucket_candidates[slot] && (bucket_state[slot] == BUCKET_WAITING) &&
                       (slot_bucket[slot][INDEX_RAM_BITS-1:0] == INDEX_RAM_BITS'(ram));
      end
      first          = oldest_of(in_ram, alloc_slot);
      index_row[ram] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (first[slot]) begin
          index_row[ram] = index_row[ram] | slot_bucket[slot][8:2];
        end
      end

      // Every waiting bucket of the chosen row goes in one masked write
      for (int slot = 0; slot < SLOTS; slot++) begin
        chosen[slot] = in_ram[slot] && (slot_bucket[slot][8:2] == index_row[ram]);
      end

      index_valid[ram] = in_ram != '0;
      for (int entry = 0; entry < BUCKETS_PER_ROW; entry++) begin
        index_mask[ram][entry]       = 1'b0;
        index_pos[ram][entry]        = '0;
        index_pos_parity[ram][entry] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (chosen[slot] && (slot_bucket[slot][10:9] == 2'(entry))) begin
            index_mask[ram][entry]       = 1'b1;
            index_pos[ram][entry]        = index_pos[ram][entry] | slot_pos[slot];
            index_pos_parity[ram][entry] = index_pos_parity[ram][entry] | slot_pos_parity[slot];
          end
        end
      end
      if (index_ready[ram]) begin
        bucket_sent_now = bucket_sent_now | chosen;
      end
    end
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
      cover_done[slot]  = covered[slot] || (bucket_state[cover_slot[slot]] == BUCKET_WRITTEN);
      bucket_done[slot] = (bucket_state[slot] == BUCKET_WRITTEN) || (superseded[slot] && cover_done[slot]);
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
    slot_index_t         restored;
    slot_index_t         span;
    logic [POS_BITS-1:0] discarded;

    restored  = slot_of(rewind_pos);
    span      = slot_distance(restored, alloc_slot);
    discarded = tail - rewind_pos;
    for (int slot = 0; slot < SLOTS; slot++) begin
      flush[slot] = rewind_apply &&
                    ((discarded >= POS_BITS'(SLOTS)) || (slot_distance(restored, slot_index_t'(slot)) < span));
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
        settled[slot]      <= 1'b0;
        log_done[slot]     <= 1'b0;
        in_epoch[slot]     <= 1'b0;
        superseded[slot]   <= 1'b0;
        covered[slot]      <= 1'b0;
        blocked[slot]      <= 1'b0;
        bucket_state[slot] <= BUCKET_WAITING;
      end else begin
        log_done[slot] <= log_done[slot] || log_written_now[slot];

        // Bucket write progress
        if (bucket_sent_now[slot]) begin
          bucket_state[slot] <= BUCKET_SENT;
        end else if (bucket_state[slot] == BUCKET_SENT) begin
          bucket_state[slot] <= BUCKET_WRITTEN;
        end

        // Covering store written, or replaced after a drop
        covered[slot] <= superseded[slot] && (cover_done[slot] || alloc_write[cover_slot[slot]]);

        // Blocker sent, left or replaced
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
          settled[slot] <= 1'b1;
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

  // A slot holds the store allocated that many positions below the tail.
  slot_index_t [SLOTS-1:0] slot_age;
  logic [POS_BITS-1:0]     live_span;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_age[slot] = slot_distance(slot_index_t'(slot), alloc_slot);
    end
  end

  assign live_span = tail - cam_head;

  // A store drained before the load was requested is no longer live. Stores
  // can leave the window out of order, so a match is stale when the bucket
  // names a younger live position, and the load then goes to the log.
  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      slot_vector_t         matching;
      slot_vector_t         youngest;
      slot_vector_t         younger_bucket;
      logic [POS_BITS-1:0]  bucket_back;
      logic [MASK_BITS-1:0] store_mask;

      bucket_back = tail - cam_bucket_pos[lane];
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [POS_BITS-1:0] age;

        age                  = (slot_age[slot] == '0) ? POS_BITS'(SLOTS) : POS_BITS'(slot_age[slot]);
        matching[slot]       = valid[slot] && (age <= live_span) && (slot_addr[slot] == cam_addr[lane]);
        younger_bucket[slot] = bucket_back < age;
      end
      youngest       = youngest_of(matching, alloc_slot);
      store_mask     = '0;
      cam_data[lane] = '0;
      cam_pos[lane]  = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (youngest[slot]) begin
          store_mask     = store_mask | slot_mask[slot];
          cam_data[lane] = cam_data[lane] | slot_data[slot];
          cam_pos[lane]  = cam_pos[lane] | slot_pos[slot];
        end
      end
      cam_hit[lane]   = cam_valid[lane] && (matching != '0);
      cam_stale[lane] = cam_bucket_live[lane] && ((youngest & younger_bucket) != '0);
      cam_cover[lane] = (cam_mask[lane] & ~store_mask) == '0;
    end
  end

  // ===========================================================================
  // Position lookups
  // ===========================================================================

  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      slot_index_t slot;

      slot             = slot_of(lookup_pos[lane]);
      lookup_hit[lane] = valid[slot] && (slot_pos[slot] == lookup_pos[lane]);
    end
  end

  always_comb begin
    slot_index_t slot;

    slot       = slot_of(drain_pos);
    drain_hit  = valid[slot] && (slot_pos[slot] == drain_pos);
    drain_addr = slot_addr[slot];
    drain_data = slot_data[slot];
    drain_mask = slot_mask[slot];
  end

endmodule
