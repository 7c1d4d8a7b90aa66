// =============================================================================
// srl_store_window.sv : store window allocation, side merge and row pick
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

  localparam int SLOTS      = WINDOW_ENTRIES;
  localparam int SIDES      = 2;
  localparam int SIDE_SLOTS = SLOTS / SIDES;
  localparam int SIDE_BANKS = BANKS / SIDES;
  localparam int SLOT_BITS  = $clog2(SLOTS);

  typedef logic [SLOTS-1:0]      slot_vector_t;
  typedef logic [SIDE_SLOTS-1:0] side_vector_t;
  typedef logic [SLOT_BITS-1:0]  slot_index_t;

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

  function automatic slot_vector_t highest_of(input slot_vector_t search);
    slot_vector_t choice;

    for (int slot = 0; slot < SLOTS; slot++) begin
      choice[slot] = search[slot] && ((search >> slot) == slot_vector_t'(1));
    end
    return choice;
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

  // Slot of a side's local slot: banks 0 to 3 west, 4 to 7 east
  function automatic int global_of(input int side, input int local_slot);
    return (local_slot / SIDE_BANKS) * BANKS + side * SIDE_BANKS + local_slot % SIDE_BANKS;
  endfunction

  // ===========================================================================
  // Allocation
  // ===========================================================================

  slot_index_t                 alloc_slot;
  slot_index_t                 alloc_slot_next;
  logic [1:0][BUCKET_BITS-1:0] alloc_bucket;
  logic [1:0]                  alloc_parity;
  logic [1:0][POS_BITS-1:0]    alloc_pos;
  logic [1:0]                  alloc_pos_parity;
  slot_index_t [1:0]           alloc_target;
  slot_vector_t                alloc_write;
  slot_vector_t                slot_lane;
  slot_vector_t                needed;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_retire
    srl_hash u_hash (
      .addr   (alloc_addr[lane]),
      .seed   (seed),
      .bucket (alloc_bucket[lane])
    );

    assign alloc_parity[lane]     = ^{alloc_addr[lane], alloc_mask[lane], alloc_data[lane]};
    assign alloc_pos[lane]        = tail + POS_BITS'(lane);
    assign alloc_pos_parity[lane] = ^alloc_pos[lane];
  end

  assign alloc_target[0] = alloc_slot;
  assign alloc_target[1] = slot_add(alloc_slot, 1);

  always_comb begin
    alloc_write = '0;
    slot_lane   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (alloc_valid[lane]) begin
        alloc_write[alloc_target[lane]] = 1'b1;
      end
    end
    if (alloc_valid[1]) begin
      slot_lane[alloc_target[1]] = 1'b1;
    end
  end

  // The next allocation's two slots take their bank ahead of loads
  always_comb begin
    needed                          = '0;
    needed[alloc_slot]              = 1'b1;
    needed[slot_add(alloc_slot, 1)] = 1'b1;
  end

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

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= '0;
    end else begin
      alloc_slot <= alloc_slot_next;
    end
  end

  // Each retire store against each load address, for slots written now
  logic [LOAD_LANES-1:0][1:0] retire_match;

  for (genvar lane = 0; lane < LOAD_LANES; lane++) begin : gen_retire_match
    for (genvar retire = 0; retire < 2; retire++) begin : gen_retire_lane
      assign retire_match[lane][retire] = alloc_addr[retire] == search_addr[lane];
    end
  end

  // ===========================================================================
  // Settle: final tag, epoch and bucket order, one cycle after allocation
  // ===========================================================================

  logic [1:0]                  settle_valid;
  slot_index_t [1:0]           settle_target;
  logic [1:0][BUCKET_BITS-1:0] settle_bucket;
  logic                        settle_pair;
  slot_vector_t                blockers [2];
  logic [1:0]                  block_found;
  slot_index_t [1:0]           block_slot;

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

  assign settle_pair = settle_valid[1] && settle_valid[0] && (settle_bucket[1] == settle_bucket[0]);

  // The youngest blocker over both sides
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      block_found[lane] = blockers[lane] != '0;
      block_slot[lane]  = index_of(youngest_of(blockers[lane], below(settle_target[0])));
    end
  end

  // ===========================================================================
  // Slots leaving by rewind and drain
  // ===========================================================================

  // A rewind empties the slots from the restored position up to the tail
  slot_vector_t flush;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_index_t         distance;
      logic [POS_BITS-1:0] age;

      distance    = slot_distance(slot_index_t'(slot), alloc_slot);
      age         = (distance == '0) ? POS_BITS'(SLOTS) : POS_BITS'(distance);
      flush[slot] = rewind_apply && (age <= rewind_span);
    end
  end

  // A store drained in cycle d is live for loads requested up to cycle d, so
  // the search of cycle t + 2 skips stores drained three or more cycles ago.
  slot_vector_t drained_now;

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

  // ===========================================================================
  // Sides
  // ===========================================================================

  // Slot vectors cut into each side's slots and joined again
  side_vector_t [SIDES-1:0]                 side_alloc_write;
  side_vector_t [SIDES-1:0]                 side_alloc_lane;
  side_vector_t [SIDES-1:0]                 side_younger_next;
  side_vector_t [SIDES-1:0]                 side_needed;
  side_vector_t [SIDES-1:0]                 side_flush;
  side_vector_t [SIDES-1:0]                 side_drained_now;
  side_vector_t [SIDES-1:0][1:0]            side_blockers;
  side_vector_t [SIDES-1:0]                 side_valid;
  side_vector_t [SIDES-1:0]                 side_written;
  slot_vector_t                             valid_all;
  slot_vector_t                             written_all;
  slot_vector_t                             younger_next;

  assign younger_next = below(alloc_slot_next);

  // Constant indices throughout, which four-state simulators need here
  for (genvar side = 0; side < SIDES; side++) begin : gen_side_map
    for (genvar slot = 0; slot < SIDE_SLOTS; slot++) begin : gen_slot_map
      localparam int WINDOW_SLOT = global_of(side, slot);

      assign side_alloc_write[side][slot]  = alloc_write[WINDOW_SLOT];
      assign side_alloc_lane[side][slot]   = slot_lane[WINDOW_SLOT];
      assign side_younger_next[side][slot] = younger_next[WINDOW_SLOT];
      assign side_needed[side][slot]       = needed[WINDOW_SLOT];
      assign side_flush[side][slot]        = flush[WINDOW_SLOT];
      assign side_drained_now[side][slot]  = drained_now[WINDOW_SLOT];
      assign valid_all[WINDOW_SLOT]        = side_valid[side][slot];
      assign written_all[WINDOW_SLOT]      = side_written[side][slot];
      assign blockers[0][WINDOW_SLOT]      = side_blockers[side][0][slot];
      assign blockers[1][WINDOW_SLOT]      = side_blockers[side][1][slot];
    end
  end

  assign empty = valid_all == '0;

  logic [SIDES-1:0][LOAD_LANES-1:0]                                    match_hit;
  logic [SIDES-1:0][LOAD_LANES-1:0]                                    match_younger;
  logic [SIDES-1:0][LOAD_LANES-1:0][SLOT_BITS-1:0]                     match_slot;
  logic [SIDES-1:0][LOAD_LANES-1:0][POS_BITS-1:0]                      match_pos;
  logic [SIDES-1:0][LOAD_LANES-1:0]                                    match_cover;
  logic [SIDES-1:0][LOAD_LANES-1:0][DATA_BITS-1:0]                     match_data;
  logic [SIDES-1:0][LOAD_LANES-1:0]                                    side_lookup_hit;
  logic [SIDES-1:0]                                                    side_drain_hit;
  logic [SIDES-1:0][ADDR_BITS-1:0]                                     side_drain_addr;
  logic [SIDES-1:0][DATA_BITS-1:0]                                     side_drain_data;
  logic [SIDES-1:0][MASK_BITS-1:0]                                     side_drain_mask;
  logic [SIDES-1:0][INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]               side_index_mask;
  logic [SIDES-1:0][INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0][POS_BITS-1:0] side_index_pos;
  logic [SIDES-1:0][INDEX_RAMS-1:0][BUCKETS_PER_ROW-1:0]               side_index_pos_parity;
  logic [SIDES-1:0][INDEX_RAMS-1:0]                                    first_found;
  logic [SIDES-1:0][INDEX_RAMS-1:0]                                    first_younger;
  logic [SIDES-1:0][INDEX_RAMS-1:0][SLOT_BITS-1:0]                     first_slot;
  logic [SIDES-1:0][INDEX_RAMS-1:0][ROW_BITS-1:0]                      first_row;
  logic [SIDES-1:0][1:0]                                               side_drop_valid;
  logic [SIDES-1:0][1:0][INDEX_RAM_BITS-1:0]                           side_drop_ram;
  logic [SIDES-1:0][1:0][POS_BITS-1:0]                                 side_drop_pos;
  logic [INDEX_RAMS-1:0]                                               row_picked;
  logic [INDEX_RAMS-1:0][ROW_BITS-1:0]                                 picked_row;

  // West side gen_side[0] with banks 0 to 3, east side gen_side[1] with 4 to 7
  for (genvar side = 0; side < SIDES; side++) begin : gen_side
    srl_window_side #(
      .WINDOW_ENTRIES (WINDOW_ENTRIES),
      .SIDE           (side)
    ) u_side (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .alloc_write       (side_alloc_write[side]),
      .alloc_lane        (side_alloc_lane[side]),
      .alloc_write_all   (alloc_write),
      .alloc_pos         (alloc_pos),
      .alloc_pos_parity  (alloc_pos_parity),
      .alloc_addr        (alloc_addr),
      .alloc_data        (alloc_data),
      .alloc_mask        (alloc_mask),
      .alloc_bucket      (alloc_bucket),
      .alloc_parity      (alloc_parity),
      .younger_next      (side_younger_next[side]),
      .needed            (side_needed[side]),
      .take_apply        (take_apply),
      .settle_tag        (settle_tag),
      .rewind_apply      (rewind_apply),
      .flush             (side_flush[side]),
      .settle_valid      (settle_valid),
      .settle_target     (settle_target),
      .settle_bucket     (settle_bucket),
      .settle_pair       (settle_pair),
      .blockers          (side_blockers[side]),
      .block_found       (block_found),
      .block_slot_chosen (block_slot),
      .valid_out         (side_valid[side]),
      .written_out       (side_written[side]),
      .valid_all         (valid_all),
      .written_all       (written_all),
      .retire_match      (retire_match),
      .search_addr       (search_addr),
      .cam_mask          (cam_mask),
      .drained_now       (side_drained_now[side]),
      .match_hit         (match_hit[side]),
      .match_younger     (match_younger[side]),
      .match_slot        (match_slot[side]),
      .match_pos         (match_pos[side]),
      .match_cover       (match_cover[side]),
      .match_data        (match_data[side]),
      .lookup_pos        (lookup_pos),
      .lookup_hit        (side_lookup_hit[side]),
      .drain_pos         (drain_pos),
      .drain_hit         (side_drain_hit[side]),
      .drain_addr        (side_drain_addr[side]),
      .drain_data        (side_drain_data[side]),
      .drain_mask        (side_drain_mask[side]),
      .write_valid       (write_valid[side * SIDE_BANKS +: SIDE_BANKS]),
      .write_forced      (write_forced[side * SIDE_BANKS +: SIDE_BANKS]),
      .write_row         (write_row[side * SIDE_BANKS +: SIDE_BANKS]),
      .write_meta        (write_meta[side * SIDE_BANKS +: SIDE_BANKS]),
      .write_data        (write_data[side * SIDE_BANKS +: SIDE_BANKS]),
      .write_grant       (write_grant[side * SIDE_BANKS +: SIDE_BANKS]),
      .row_picked        (row_picked),
      .picked_row        (picked_row),
      .index_ready       (index_ready),
      .index_mask        (side_index_mask[side]),
      .index_pos         (side_index_pos[side]),
      .index_pos_parity  (side_index_pos_parity[side]),
      .first_found       (first_found[side]),
      .first_younger     (first_younger[side]),
      .first_slot        (first_slot[side]),
      .first_row         (first_row[side]),
      .drop_valid        (side_drop_valid[side]),
      .drop_ram          (side_drop_ram[side]),
      .drop_pos          (side_drop_pos[side])
    );
  end

  // ===========================================================================
  // Youngest match of the two sides, cycle 2
  // ===========================================================================

  // A slot in the younger half is younger than any other, and within a half
  // the higher slot is younger.
  always_comb begin
    for (int lane = 0; lane < LOAD_LANES; lane++) begin
      logic east_younger;
      logic pick_east;

      east_younger    = {match_younger[1][lane], match_slot[1][lane]} > {match_younger[0][lane], match_slot[0][lane]};
      pick_east       = match_hit[1][lane] && (!match_hit[0][lane] || east_younger);
      cam_hit[lane]   = cam_valid[lane] && (match_hit[0][lane] || match_hit[1][lane]);
      cam_pos[lane]   = pick_east ? match_pos[1][lane] : match_pos[0][lane];
      cam_cover[lane] = pick_east ? match_cover[1][lane] : match_cover[0][lane];
      cam_data[lane]  = pick_east ? match_data[1][lane] : match_data[0][lane];
    end
  end

  assign lookup_hit = side_lookup_hit[0] | side_lookup_hit[1];
  assign drain_hit  = side_drain_hit[0] || side_drain_hit[1];
  assign drain_addr = side_drain_addr[0] | side_drain_addr[1];
  assign drain_data = side_drain_data[0] | side_drain_data[1];
  assign drain_mask = side_drain_mask[0] | side_drain_mask[1];

  // ===========================================================================
  // Bucket writes
  // ===========================================================================

  // Each index RAM writes the row picked in the cycle before, with every
  // waiting bucket of that row in one masked write, and picks the row of the
  // oldest store left waiting on either side for the next cycle.
  logic [INDEX_RAMS-1:0]               row_picked_next;
  logic [INDEX_RAMS-1:0][ROW_BITS-1:0] picked_row_next;

  always_comb begin
    for (int ram = 0; ram < INDEX_RAMS; ram++) begin
      logic east_older;

      index_mask[ram]       = side_index_mask[0][ram] | side_index_mask[1][ram];
      index_pos_parity[ram] = side_index_pos_parity[0][ram] | side_index_pos_parity[1][ram];
      index_valid[ram] = index_mask[ram] != '0;
      index_row[ram]   = picked_row[ram];

      east_older = first_found[1][ram] &&
                   (!first_found[0][ram] ||
                    ({first_younger[1][ram], first_slot[1][ram]} < {first_younger[0][ram], first_slot[0][ram]}));
      row_picked_next[ram] = first_found[0][ram] || first_found[1][ram];
      picked_row_next[ram] = east_older ? first_row[1][ram] : first_row[0][ram];
    end
  end

  for (genvar ram = 0; ram < INDEX_RAMS; ram++) begin : gen_index_pos
    for (genvar entry = 0; entry < BUCKETS_PER_ROW; entry++) begin : gen_index_entry
      assign index_pos[ram][entry] = side_index_pos[0][ram][entry] | side_index_pos[1][ram][entry];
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

  // Dropped writes in lane order, lane 1 last
  always_comb begin
    drop_valid = '0;
    drop_pos   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [INDEX_RAM_BITS-1:0] ram;

      ram = side_drop_ram[0][lane] | side_drop_ram[1][lane];
      if (side_drop_valid[0][lane] || side_drop_valid[1][lane]) begin
        drop_valid[ram] = 1'b1;
        drop_pos[ram]   = side_drop_pos[0][lane] | side_drop_pos[1][lane];
      end
    end
  end

endmodule
