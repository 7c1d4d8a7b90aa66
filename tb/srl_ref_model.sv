// =============================================================================
// srl_ref_model.sv : reference model of the srl interface
// =============================================================================

package srl_ref_model;

  import srl_pkg::*;

  // ---------------------------------------------------------------------------
  // Hash and byte masks
  // ---------------------------------------------------------------------------

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [ADDR_BITS-1:0] address,
                                                       input logic [SEED_BITS-1:0] seed);
    logic [ADDR_BITS-1:0]   folded;
    logic [BUCKET_BITS-1:0] bucket;

    folded = address ^ {seed[12:0], seed[31:0]};
    bucket = folded[10:0] ^ folded[21:11] ^ folded[32:22] ^ folded[43:33];
    bucket[0] = bucket[0] ^ folded[44];
    return bucket;
  endfunction

  function automatic int index_ram_of(input logic [BUCKET_BITS-1:0] bucket);
    return int'(bucket[1:0]);
  endfunction

  function automatic int index_row_of(input logic [BUCKET_BITS-1:0] bucket);
    return int'(bucket[8:2]);
  endfunction

  function automatic logic [DATA_BITS-1:0] byte_bits(input logic [MASK_BITS-1:0] mask);
    logic [DATA_BITS-1:0] bits;

    for (int lane = 0; lane < MASK_BITS; lane++) begin
      bits[lane*8 +: 8] = {8{mask[lane]}};
    end
    return bits;
  endfunction

  function automatic int bank_of(input logic [POS_BITS-1:0] position);
    return int'(position[2:0]);
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_MISS:    return "MISS";
      STATUS_FORWARD: return "FORWARD";
      STATUS_REPLAY:  return "REPLAY";
      default:        return "CODE3";
    endcase
  endfunction

  function automatic string cause_name(input logic [2:0] cause);
    case (cause)
      CAUSE_NONE:      return "none";
      CAUSE_REWIND:    return "REWIND";
      CAUSE_PARTIAL:   return "PARTIAL";
      CAUSE_PARITY:    return "PARITY";
      CAUSE_DISCARDED: return "DISCARDED";
      CAUSE_PENDING:   return "PENDING";
      CAUSE_MISMATCH:  return "MISMATCH";
      default:         return "CONFLICT";
    endcase
  endfunction

  function automatic string source_name(input logic [2:0] source);
    case (source)
      PERR_LOG:    return "LOG";
      PERR_INDEX:  return "INDEX";
      PERR_DRAIN:  return "DRAIN";
      PERR_REWIND: return "REWIND";
      PERR_TAKE:   return "TAKE";
      PERR_COMMIT: return "COMMIT";
      default:     return "UNUSED";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [ADDR_BITS-1:0]   address;
    logic [DATA_BITS-1:0]   data;
    logic [MASK_BITS-1:0]   mask;
    logic [POS_BITS-1:0]    position;
    logic [BUCKET_BITS-1:0] bucket;
    longint                 accepted;
    longint                 committed;
    longint                 discarded;
    longint                 drained;
    bit                     corrupt;
  } store_t;

  typedef struct {
    logic [CKPT_TAG_BITS-1:0] tag;
    logic [POS_BITS-1:0]      position;
    int                       first;
    longint                   taken;
  } checkpoint_t;

  typedef struct {
    longint                 requested;
    int                     lane;
    logic [ADDR_BITS-1:0]   address;
    logic [MASK_BITS-1:0]   mask;
    logic [LOAD_TAG_BITS-1:0] tag;
    int                     youngest;
    bit                     covers;
    bit                     fixed;
    logic [1:0]             fixed_status;
    logic [2:0]             fixed_cause;
    logic [2:0]             fixed_other;
    bit                     clearing;
    bit                     probe;
    bit                     drop_allowed;
  } load_t;

  typedef struct {
    logic [2:0]          source;
    logic [POS_BITS-1:0] position;
    longint              earliest;
    longint              latest;
    bit                  required;
    bit                  seen;
  } error_t;

  // ---------------------------------------------------------------------------
  // Store log, checkpoints and load answers
  // ---------------------------------------------------------------------------

  class srl_model;

    store_t      stores[$];
    int          order[$];
    int          by_address[logic [ADDR_BITS-1:0]][$];
    checkpoint_t checkpoints[$];
    error_t      errors[$];
    longint      rewinds[$];
    longint      ignored_rewinds[$];

    logic [POS_BITS-1:0]  tail;
    logic [SEED_BITS-1:0] seed;
    int                   interval;
    int                   committed_below;
    int                   reset_base;
    int                   stores_since_take;
    int                   discards;
    int                   peak;
    bit                   parity_armed;
    longint               restore_cycle;
    logic [POS_BITS-1:0]  restore_position;
    bit                   restore_pending;
    longint               rewind_cycle;
    longint               pin_rewind_cycle;
    longint               take_cycle;
    int                   accepted_since_take;
    bit                   rewound_since_take;

    function new();
      seed     = '0;
      interval = 64;
      parity_armed = 1'b0;
      clear();
    endfunction

    // Core reset: the log is empty and every checkpoint is free
    function void clear();
      order.delete();
      by_address.delete();
      checkpoints.delete();
      errors.delete();
      rewinds.delete();
      ignored_rewinds.delete();
      tail              = '0;
      committed_below   = stores.size();
      reset_base        = stores.size();
      stores_since_take = 0;
      discards          = 0;
      peak              = 0;
      restore_pending   = 1'b0;
      restore_cycle     = 0;
      restore_position  = '0;
      rewind_cycle      = -100;
      pin_rewind_cycle  = -100;
      take_cycle        = -100;
      accepted_since_take = 0;
      rewound_since_take  = 1'b0;
    endfunction

    function int live_checkpoints();
      return checkpoints.size();
    endfunction

    function bit tag_live(input logic [CKPT_TAG_BITS-1:0] tag);
      foreach (checkpoints[index]) begin
        if (checkpoints[index].tag == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int occupancy();
      return order.size();
    endfunction

    // Positions still held in the log, counting stores whose discard has not yet taken effect
    function int held(input longint now);
      int count;

      count = order.size();
      for (int id = stores.size() - 1; id >= reset_base; id--) begin
        if (stores[id].discarded >= 0 && stores[id].discarded + REWIND_DELAY > now) begin
          count++;
        end
        if (stores[id].accepted + REWIND_DELAY + 2 < now) begin
          break;
        end
      end
      return count;
    endfunction

    function int committed_waiting();
      int count;

      count = 0;
      foreach (order[index]) begin
        if (stores[order[index]].committed >= 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit uncommitted_exists();
      foreach (order[index]) begin
        if (stores[order[index]].committed < 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Expected error reports
    function void expect_error(input logic [2:0] source, input logic [POS_BITS-1:0] position,
                               input longint earliest, input longint latest, input bit required);
      error_t entry;

      entry.source   = source;
      entry.position = position;
      entry.earliest = earliest;
      entry.latest   = latest;
      entry.required = required;
      entry.seen     = 1'b0;

      // Of the errors of one cycle only the lowest source is reported
      foreach (errors[index]) begin
        if (errors[index].required && entry.required && errors[index].source != source &&
            errors[index].earliest == earliest) begin
          if (errors[index].source <= source) begin
            entry.required = 1'b0;
          end else begin
            errors[index].required = 1'b0;
          end
        end
      end
      errors.push_back(entry);
    endfunction

    function string error_seen(input logic [2:0] source, input logic [POS_BITS-1:0] position,
                               input longint now);
      // A required report not yet seen first, then any not yet seen, then a repeat
      for (int pass = 0; pass < 3; pass++) begin
        foreach (errors[index]) begin
          if (errors[index].source == source && errors[index].position == position &&
              now >= errors[index].earliest && now <= errors[index].latest &&
              (pass == 2 || !errors[index].seen && (pass == 1 || errors[index].required))) begin
            errors[index].seen = 1'b1;
            return "";
          end
        end
      end
      return $sformatf("unexpected perr_valid, source %s, position 0x%0h",
                       source_name(source), position);
    endfunction

    function string errors_due(input longint now);
      string text;

      text = "";
      for (int index = errors.size() - 1; index >= 0; index--) begin
        if (errors[index].latest < now) begin
          if (errors[index].required && !errors[index].seen && text == "") begin
            text = $sformatf("no perr_valid with source %s and position 0x%0h in cycles %0d to %0d",
                             source_name(errors[index].source), errors[index].position,
                             errors[index].earliest, errors[index].latest);
          end
          errors.delete(index);
        end
      end
      return text;
    endfunction

    // Cycle start: a rewind moves the tail REWIND_DELAY cycles after its pin cycle
    function void begin_cycle(input longint now);
      if (restore_pending && now >= restore_cycle) begin
        tail            = restore_position;
        restore_pending = 1'b0;
      end
    endfunction

    // Drain transfer, checked before the events of its own cycle
    function string drain(input longint now, input logic [ADDR_BITS-1:0] address,
                          input logic [DATA_BITS-1:0] data, input logic [MASK_BITS-1:0] mask,
                          output int id);
      store_t expected;
      int     flipped;

      id = -1;
      if (order.size() == 0) begin
        return $sformatf("drain of 0x%0h with no store waiting%s", address, match_text(address, data, mask));
      end
      id       = order[0];
      expected = stores[id];
      if (expected.committed < 0 || expected.committed >= now) begin
        return $sformatf("drain of store %0d (0x%0h), which is not committed", id - reset_base, expected.address);
      end
      if (expected.corrupt) begin
        flipped = $countones(expected.data ^ data) + $countones(expected.address ^ address) +
                  $countones(expected.mask ^ mask);
        if (flipped > 2) begin
          return $sformatf("drain of corrupted store %0d differs in %0d bits", id - reset_base, flipped);
        end
      end else if (expected.address != address || expected.data != data || expected.mask != mask) begin
        return $sformatf("drain 0x%0h/%016h/%02h, expected store %0d 0x%0h/%016h/%02h%s",
                         address, data, mask, id - reset_base, expected.address, expected.data,
                         expected.mask, match_text(address, data, mask));
      end
      stores[id].drained = now;
      void'(order.pop_front());
      return "";
    endfunction

    // Names the store that a wrong drain matches, for the report
    function string match_text(input logic [ADDR_BITS-1:0] address, input logic [DATA_BITS-1:0] data,
                               input logic [MASK_BITS-1:0] mask);
      for (int id = stores.size() - 1; id >= reset_base; id--) begin
        if (stores[id].address == address && stores[id].data == data && stores[id].mask == mask) begin
          if (stores[id].discarded >= 0) begin
            return $sformatf(" (store %0d, discarded by the rewind in cycle %0d)", id - reset_base,
                             stores[id].discarded);
          end
          if (stores[id].drained >= 0) begin
            return $sformatf(" (store %0d, drained before in cycle %0d)", id - reset_base, stores[id].drained);
          end
          return $sformatf(" (store %0d, out of order)", id - reset_base);
        end
      end
      return " (matches no store)";
    endfunction

    // A rewind at the pins in this cycle or the REWIND_DELAY - 1 cycles before it
    function bit rewind_window(input longint now);
      return pin_rewind_cycle >= now - (REWIND_DELAY - 1) && pin_rewind_cycle <= now;
    endfunction

    // Commit frees the oldest checkpoint; it comes before a rewind of its own cycle
    function bit commit(input longint now);
      int boundary;

      if (checkpoints.size() == 0 || pin_rewind_cycle < now && rewind_window(now)) begin
        expect_error(PERR_COMMIT, '0, now + 1, now + 10, 1'b1);
        return 1'b0;
      end
      void'(checkpoints.pop_front());
      boundary = (checkpoints.size() != 0) ? checkpoints[0].first : stores.size();
      for (int id = committed_below; id < boundary; id++) begin
        if (stores[id].discarded < 0 && stores[id].committed < 0) begin
          stores[id].committed = now;
        end
      end
      if (boundary > committed_below) begin
        committed_below = boundary;
      end
      return 1'b1;
    endfunction

    // Rewind to a live tag discards every younger store
    function bit rewind(input longint now, input logic [CKPT_TAG_BITS-1:0] tag);
      int found;

      found = -1;
      foreach (checkpoints[index]) begin
        if (checkpoints[index].tag == tag) begin
          found = index;
        end
      end

      // A second rewind while one is pending is ignored as well
      if (rewind_window(now)) begin
        found = -1;
      end
      pin_rewind_cycle = now;
      if (found < 0) begin
        expect_error(PERR_REWIND, POS_BITS'(tag), now + 1, now + 10, 1'b1);
        ignored_rewinds.push_back(now);
        return 1'b0;
      end
      while (checkpoints.size() > found + 1) begin
        void'(checkpoints.pop_back());
      end
      while (order.size() != 0 && order[order.size() - 1] >= checkpoints[found].first) begin
        stores[order[order.size() - 1]].discarded = now;
        discards++;
        void'(order.pop_back());
      end
      rewinds.push_back(now);
      restore_pending   = 1'b1;
      restore_cycle     = now + REWIND_DELAY;
      restore_position  = checkpoints[found].position;
      rewind_cycle      = now;
      stores_since_take = 0;
      rewound_since_take = 1'b1;
      return 1'b1;
    endfunction

    // Take records the tail before the stores of its cycle
    function bit take(input longint now, input logic [CKPT_TAG_BITS-1:0] tag);
      checkpoint_t entry;

      if (tag_live(tag) || checkpoints.size() >= CKPTS || rewind_window(now)) begin
        expect_error(PERR_TAKE, POS_BITS'(tag), now + 1, now + 10, 1'b1);
        return 1'b0;
      end
      entry.tag      = tag;
      entry.position = tail;
      entry.first    = stores.size();
      entry.taken    = now;
      checkpoints.push_back(entry);
      committed_below   = checkpoints[0].first;
      stores_since_take = 0;
      take_cycle          = now;
      accepted_since_take = 0;
      rewound_since_take  = 1'b0;
      return 1'b1;
    endfunction

    // Retire of one store
    function int retire(input longint now, input logic [ADDR_BITS-1:0] address,
                        input logic [DATA_BITS-1:0] data, input logic [MASK_BITS-1:0] mask);
      store_t entry;
      int     id;

      id              = stores.size();
      entry.address   = address;
      entry.data      = data;
      entry.mask      = mask;
      entry.position  = tail;
      entry.bucket    = bucket_of(address, seed);
      entry.accepted  = now;
      entry.committed = (checkpoints.size() == 0) ? now : -1;
      entry.discarded = -1;
      entry.drained   = -1;
      entry.corrupt   = 1'b0;
      if (rewind_cycle >= now - (REWIND_DELAY - 1) && rewind_cycle <= now) begin
        entry.discarded = rewind_cycle;
        discards++;
      end
      stores.push_back(entry);
      if (entry.discarded < 0) begin
        order.push_back(id);
      end
      if (checkpoints.size() == 0) begin
        committed_below = stores.size();
      end
      by_address[address].push_back(id);
      tail = tail + 1'b1;
      stores_since_take++;
      accepted_since_take++;
      if (order.size() > peak) begin
        peak = order.size();
      end
      return id;
    endfunction

    // A store is live for a load requested in cycle now
    function bit live(input int id, input longint now);
      store_t entry;

      entry = stores[id];
      if (id < reset_base || entry.accepted > now) begin
        return 1'b0;
      end
      if (entry.discarded >= 0 && entry.discarded + REWIND_DELAY <= now) begin
        return 1'b0;
      end
      if (entry.drained >= 0 && entry.drained < now) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function int youngest_live(input logic [ADDR_BITS-1:0] address, input longint now);
      if (!by_address.exists(address)) begin
        return -1;
      end
      for (int index = by_address[address].size() - 1; index >= 0; index--) begin
        if (live(by_address[address][index], now)) begin
          return by_address[address][index];
        end
      end
      return -1;
    endfunction

    // Stores to one address around a load's request, for a failure report
    function string history(input logic [ADDR_BITS-1:0] address, input longint requested);
      string text;
      int    older;
      int    younger;

      text    = "";
      older   = 0;
      younger = 0;
      for (int id = stores.size() - 1; id >= reset_base && older < 3; id--) begin
        if (stores[id].address == address && (stores[id].accepted <= requested || younger < 2)) begin
          text = {$sformatf("\n    store %0d position 0x%0h data %016h mask %02h accepted %0d committed %0d discarded %0d drained %0d",
                            id - reset_base, stores[id].position, stores[id].data, stores[id].mask, stores[id].accepted,
                            stores[id].committed, stores[id].discarded, stores[id].drained), text};
          if (stores[id].accepted <= requested) begin
            older++;
          end else begin
            younger++;
          end
        end
      end
      return text;
    endfunction

    // Drops stores that no load can see again from the address lists
    function void prune(input longint now);
      logic [ADDR_BITS-1:0] address;
      int                   id;

      if (by_address.first(address)) begin
        do begin
          while (by_address[address].size() != 0) begin
            id = by_address[address][0];
            if (stores[id].drained >= 0 && stores[id].drained + 2 < now ||
                stores[id].discarded >= 0 && stores[id].discarded + REWIND_DELAY + 2 < now) begin
              void'(by_address[address].pop_front());
            end else begin
              break;
            end
          end
        end while (by_address.next(address));
      end
    endfunction

    // Answer rules of a load requested in cycle now
    function load_t load(input longint now, input int lane, input logic [ADDR_BITS-1:0] address,
                         input logic [MASK_BITS-1:0] mask, input logic [LOAD_TAG_BITS-1:0] tag);
      load_t entry;

      entry.requested    = now;
      entry.lane         = lane;
      entry.address      = address;
      entry.mask         = mask;
      entry.tag          = tag;
      entry.youngest     = youngest_live(address, now);
      entry.covers       = (entry.youngest >= 0) && ((stores[entry.youngest].mask & mask) == mask);
      entry.fixed        = 1'b0;
      entry.fixed_status = STATUS_MISS;
      entry.fixed_cause  = CAUSE_NONE;
      entry.fixed_other  = CAUSE_NONE;
      entry.clearing     = 1'b0;
      entry.probe        = 1'b0;
      entry.drop_allowed = 1'b0;
      return entry;
    endfunction

    // Fixed answer of an isolated load, or 0 where the specification fixes none
    function bit isolated_answer(input logic [ADDR_BITS-1:0] address, input logic [MASK_BITS-1:0] mask,
                                 input longint now, output logic [1:0] status, output logic [2:0] cause);
      int                     youngest;
      logic [BUCKET_BITS-1:0] bucket;

      status   = STATUS_REPLAY;
      cause    = CAUSE_NONE;
      youngest = youngest_live(address, now);
      if (youngest >= 0) begin
        bucket = stores[youngest].bucket;
        for (int id = youngest + 1; id < stores.size(); id++) begin
          if (stores[id].bucket == bucket) begin
            return 1'b0;
          end
        end
        if ((stores[youngest].mask & mask) == mask) begin
          status = STATUS_FORWARD;
        end else begin
          cause = CAUSE_PARTIAL;
        end
        return 1'b1;
      end
      bucket = bucket_of(address, seed);
      for (int id = reset_base; id < stores.size(); id++) begin
        if (stores[id].bucket == bucket && (stores[id].drained < 0 || stores[id].drained >= now)) begin
          return 1'b0;
        end
      end
      status = STATUS_MISS;
      return 1'b1;
    endfunction

    // A rewind that took effect while the load was in flight: the load was
    // requested by r + REWIND_DELAY - 1 and is answered from r + REWIND_DELAY on
    function bit rewind_in_flight(input longint requested, input bit ignored_too);
      foreach (rewinds[index]) begin
        if (rewinds[index] >= requested - (REWIND_DELAY - 1) &&
            rewinds[index] <= requested + LOAD_LATENCY - REWIND_DELAY) begin
          return 1'b1;
        end
      end
      if (ignored_too) begin
        foreach (ignored_rewinds[index]) begin
          if (ignored_rewinds[index] >= requested - (REWIND_DELAY - 1) &&
              ignored_rewinds[index] <= requested + LOAD_LATENCY - REWIND_DELAY) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Response check; returns the fault or an empty string
    function string check(input load_t entry, input logic [1:0] status, input logic [2:0] cause,
                          input logic [DATA_BITS-1:0] data);
      string  about;
      store_t youngest;
      logic [DATA_BITS-1:0] bits;

      about = $sformatf("load of 0x%0h mask %02h requested in cycle %0d on lane %0d",
                        entry.address, entry.mask, entry.requested, entry.lane);
      if (entry.youngest >= 0) begin
        youngest = stores[entry.youngest];
        about = {about, $sformatf(" (youngest live store %0d at position 0x%0h, mask %02h)",
                                  entry.youngest - reset_base, youngest.position, youngest.mask)};
      end else begin
        about = {about, " (no live store)"};
      end

      // Codes
      if (status == 2'b11) begin
        return {"status 2'b11 for the ", about};
      end
      if (status != STATUS_REPLAY && cause != CAUSE_NONE) begin
        return $sformatf("%s with cause %0d for the %s", status_name(status), cause, about);
      end
      if (status == STATUS_REPLAY && cause == CAUSE_NONE) begin
        return {"REPLAY with cause 0 for the ", about};
      end

      // Rewind in flight
      if (rewind_in_flight(entry.requested, 1'b0)) begin
        if (status != STATUS_REPLAY || cause != CAUSE_REWIND) begin
          return $sformatf("%s %s, expected REPLAY REWIND, for the %s", status_name(status),
                           cause_name(cause), about);
        end
        return "";
      end
      if (status == STATUS_REPLAY && cause == CAUSE_REWIND && !rewind_in_flight(entry.requested, 1'b1)) begin
        return {"REPLAY REWIND with no rewind in flight for the ", about};
      end

      // Directed fixed answers; a dropped bucket write of the same index RAM
      // turns any of them into REPLAY PENDING (interface specification, 3.4)
      if (entry.fixed && !(entry.drop_allowed && status == STATUS_REPLAY && cause == CAUSE_PENDING) &&
          (status != entry.fixed_status ||
                          status == STATUS_REPLAY && cause != entry.fixed_cause && cause != entry.fixed_other)) begin
        return $sformatf("%s %s, expected %s %s, for the %s", status_name(status), cause_name(cause),
                         status_name(entry.fixed_status), cause_name(entry.fixed_cause), about);
      end

      // Causes that need a past event
      if (status == STATUS_REPLAY && cause == CAUSE_PARITY && !parity_armed) begin
        return {"REPLAY PARITY with no parity fault for the ", about};
      end
      if (status == STATUS_REPLAY && cause == CAUSE_DISCARDED && discards == 0) begin
        return {"REPLAY DISCARDED with no store discarded since reset for the ", about};
      end

      // Youngest live store
      if (status == STATUS_MISS && entry.youngest >= 0) begin
        return {"MISS for the ", about};
      end
      if (status == STATUS_FORWARD) begin
        if (entry.youngest < 0) begin
          return {"FORWARD for the ", about};
        end
        if (!entry.covers) begin
          return {"FORWARD of a store that does not cover the ", about};
        end
        bits = byte_bits(entry.mask);
        if (((data ^ youngest.data) & bits) != '0) begin
          return $sformatf("FORWARD data %016h, expected %016h on the bytes of the %s",
                           data & bits, youngest.data & bits, about);
        end
      end
      return "";
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  localparam logic [5:0] REG_SEED            = 6'h00;
  localparam logic [5:0] REG_CKPT_INTERVAL   = 6'h04;
  localparam logic [5:0] REG_OCCUPANCY       = 6'h08;
  localparam logic [5:0] REG_PEAK            = 6'h0C;
  localparam logic [5:0] REG_INDEX_CONFLICTS = 6'h10;
  localparam logic [5:0] REG_BANK_CONFLICTS  = 6'h14;
  localparam logic [5:0] REG_STATUS          = 6'h18;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  class srl_registers;

    logic [31:0] seed;
    logic [31:0] interval;
    bit          seed_pending;

    function new();
      reset();
    endfunction

    function void reset();
      seed         = '0;
      interval     = 32'd64;
      seed_pending = 1'b0;
    endfunction

    function bit mapped(input logic [5:0] address);
      return address[1:0] == 2'b00 && address <= REG_STATUS;
    endfunction

    function bit writable(input logic [5:0] address);
      return address == REG_SEED || address == REG_CKPT_INTERVAL;
    endfunction

    // Write response and its effect
    function logic [1:0] write(input logic [5:0] address, input logic [31:0] data, input logic [3:0] strobes);
      logic [31:0] bits;

      if (!mapped(address) || !writable(address)) begin
        return RESP_SLVERR;
      end
      for (int lane = 0; lane < 4; lane++) begin
        bits[lane*8 +: 8] = {8{strobes[lane]}};
      end
      if (address == REG_SEED) begin
        seed = (seed & ~bits) | (data & bits);
        seed_pending = 1'b1;
      end else begin
        interval = ((interval & ~bits) | (data & bits)) & 32'h0000_07FF;
      end
      return RESP_OKAY;
    endfunction

    // Bits that the register map does not name, which read 0
    function logic [31:0] unnamed(input logic [5:0] address);
      case (address)
        REG_CKPT_INTERVAL, REG_OCCUPANCY, REG_PEAK: return 32'hFFFF_F800;
        REG_STATUS:                                 return 32'hFFFF_FFF8;
        default:                                    return 32'h0000_0000;
      endcase
    endfunction

    // Read of a register that the model holds; counters and status are the bench's
    function logic [1:0] read(input logic [5:0] address, output logic [31:0] data, output logic [31:0] care);
      data = '0;
      care = '1;
      if (!mapped(address)) begin
        return RESP_SLVERR;
      end
      if (address == REG_SEED) begin
        data = seed;
      end else if (address == REG_CKPT_INTERVAL) begin
        data = interval;
      end else begin
        care = unnamed(address);
      end
      return RESP_OKAY;
    endfunction

  endclass

endpackage
