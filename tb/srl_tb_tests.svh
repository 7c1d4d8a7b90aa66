// =============================================================================
// srl_tb_tests.svh : runs of the srl testbench
// =============================================================================

// Sustained workload: two loads, one store in and one out each cycle
task automatic test_workload();
  real rate;

  rob_random     = 1'b1;
  rob_on_request = 1'b1;
  take_percent   = 0;
  commit_percent = 0;
  rewind_percent = 0;
  most_live      = 3;
  commit_delay   = 6;
  lsu_stores     = 1'b1;
  store_percent  = 100;
  pair_percent   = 0;
  lsu_loads      = 1'b1;
  load_percent   = 100;

  // Warm-up builds a backlog of committed stores
  drain_mode = READY_LOW;
  run_cycles(240);
  drain_mode = READY_HIGH;
  run_cycles(40);

  measuring      = 1'b1;
  measure_start  = now;
  measure_end    = now + 2000;
  run_cycles(2000);
  run_cycles(LOAD_LATENCY + 2);
  measuring = 1'b0;

  rate = real'(measured_loads) / 2000.0;
  $display("FIGURE load_searches_per_cycle %0.3f", rate);
  if (rate < 2.0) begin
    fail($sformatf("load searches per cycle %0.3f, at least 2 required", rate));
  end
  rate = real'(measured_stores) / 2000.0;
  $display("FIGURE stores_in_per_cycle %0.3f", rate);
  if (rate < 1.0) begin
    fail($sformatf("stores in per cycle %0.3f, at least 1 required", rate));
  end
  rate = real'(measured_drains) / 2000.0;
  $display("FIGURE stores_out_per_cycle %0.3f", rate);
  if (rate < 1.0) begin
    fail($sformatf("stores out per cycle %0.3f, at least 1 required", rate));
  end
  for (int cause = 1; cause < 8; cause++) begin
    $display("FIGURE replays_%s %0d", cause_name(3'(cause)).tolower(), replays[cause]);
  end

  // Random traffic with rewinds and stalls
  pair_percent   = 40;
  store_percent  = 70;
  load_percent   = 80;
  rewind_percent = 2;
  take_percent   = 4;
  commit_percent = 3;
  most_live      = 8;
  lsu_reissue    = 1'b1;
  drain_mode     = READY_RANDOM;
  drain_percent  = 80;
  axi_percent    = 20;
  run_cycles(2500);
  finish_test();
endtask

// Retire bursts from empty to a full log
task automatic burst_once(input int mode, input string name, input bit fresh, inout real worst);
  longint first;
  longint last;
  longint start;
  longint previous;
  int     waited;
  real    rate;

  quiet();
  drain_mode = READY_LOW;
  if (!fresh) begin
    core_reset(6);
    while (now < core_rise + RESET_DELAY) begin
      cycle();
    end
  end
  take(4'd0);
  wait_ready(300);

  store_mode       = mode;
  single_address   = random_address();
  sequence_address = random_address();
  lsu_stores       = 1'b1;
  store_percent    = 100;
  pair_percent     = 100;
  lsu_loads        = 1'b1;
  load_percent     = 100;
  load_mode        = LOADS_RECENT;
  start            = stores_accepted;
  first            = -1;
  last             = -1;
  waited           = 0;
  while (stores_accepted - start < LOG_ENTRIES) begin
    previous = stores_accepted;
    cycle();
    if (stores_accepted != previous) begin
      if (first < 0) begin
        first = now - 1;
      end
      last = now - 1;
    end
    waited++;
    if (waited == 4 * LOG_ENTRIES) begin
      fail($sformatf("burst %s stalled after %0d stores", name, stores_accepted - start));
      finish_run();
    end
  end
  rate = real'(LOG_ENTRIES) / real'(last - first + 1);
  $display("FIGURE burst_%s_stores_per_cycle %0.3f", name, rate);
  if (rate < worst) begin
    worst = rate;
  end

  // A full log takes no more stores
  run_cycles(24);
  if (model.occupancy() != LOG_ENTRIES) begin
    fail($sformatf("burst %s: %0d stores in the log, expected %0d", name, model.occupancy(), LOG_ENTRIES));
  end
  lsu_stores = 1'b0;
  run_cycles(12);
endtask

task automatic test_burst();
  real worst;

  note("directed case 4");

  worst = 2.0;
  burst_once(STORES_RANDOM, "random", 1'b1, worst);
  rewind(4'd0);
  run_cycles(4);
  lsu_loads = 1'b1;
  run_cycles(40);
  burst_once(STORES_SEQUENTIAL, "sequential", 1'b0, worst);
  drain_all(1300);
  burst_once(STORES_SINGLE, "single", 1'b0, worst);
  burst_once(STORES_SAME_RAM, "same_ram", 1'b0, worst);
  rewind(4'd0);
  run_cycles(40);
  $display("FIGURE burst_stores_per_cycle %0.3f", worst);
  if (worst < 2.0) begin
    fail($sformatf("burst stores per cycle %0.3f, at least 2 required", worst));
  end
  finish_test();
endtask

// Load latency from each bank, and store then load to one doubleword
task automatic test_latency();
  logic [ADDR_BITS-1:0] base;
  logic [ADDR_BITS-1:0] address;
  int                   id;

  latency_report = 1'b1;
  base = random_address() & ~ADDR_BITS'(63);
  take(4'd1);

  // One store in each bank
  for (int bank = 0; bank < BANKS; bank++) begin
    store(base + ADDR_BITS'(bank), random64(), 8'hFF, id);
    run_cycles(2);
  end
  store(base + ADDR_BITS'(8), random64(), 8'h0F, id);
  run_cycles(14);

  for (int bank = 0; bank < BANKS; bank++) begin
    for (int lane = 0; lane < 2; lane++) begin
      probe(lane, base + ADDR_BITS'(bank), (lane == 0) ? 8'hFF : 8'h3C, STATUS_FORWARD, CAUSE_NONE);
    end
  end
  probe(0, base + ADDR_BITS'(8), 8'hFF, STATUS_REPLAY, CAUSE_PARTIAL);
  probe(1, base + ADDR_BITS'(8), 8'h03, STATUS_FORWARD, CAUSE_NONE);
  probe(0, base + ADDR_BITS'(40), 8'hFF, STATUS_MISS, CAUSE_NONE);

  // Both lanes together, different banks
  for (int bank = 0; bank < BANKS; bank++) begin
    void'(put_load(0, base + ADDR_BITS'(bank), 8'hFF));
    void'(put_load(1, base + ADDR_BITS'((bank + 3) % 8), 8'hFF));
    cycle();
  end
  run_cycles(12);

  // Directed case 2: store and load to one doubleword, back to back, with idle banks and index
  note("directed case 2");
  for (int gap = 0; gap < 4; gap++) begin
    address = base + ADDR_BITS'(gap + 2);
    put_store(0, address, random64(), 8'hFF);
    if (gap == 0) begin
      void'(put_load(0, address, 8'hFF));
    end
    cycle();
    for (int step = 1; step <= gap; step++) begin
      if (step == gap) begin
        void'(put_load(0, address, 8'hFF));
      end
      cycle();
    end
    run_cycles(16);
  end
  for (int gap = 0; gap < 3; gap++) begin
    address = base + ADDR_BITS'(16 + gap);
    put_store(0, address, random64(), 8'hF0);
    cycle();
    void'(put_load(0, address, 8'hF0));
    void'(put_load(1, address, 8'h0F));
    cycle();
    run_cycles(gap);
    void'(put_load(0, address, 8'h30));
    cycle();
    run_cycles(16);
  end
  finish_test();
endtask

// Both load lanes on one bank while stores retire and drain at one a cycle
task automatic test_hammer();
  real                  rate;
  logic [ADDR_BITS-1:0] address;

  note("directed case 3");

  rob_random     = 1'b1;
  rob_on_request = 1'b1;
  take_percent   = 0;
  commit_percent = 0;
  rewind_percent = 0;
  most_live      = 3;
  commit_delay   = 6;
  lsu_stores     = 1'b1;
  store_percent  = 100;
  pair_percent   = 0;
  drain_mode     = READY_LOW;
  run_cycles(200);

  for (int bank = 3; bank < 5; bank++) begin
    hammer_bank = bank;
    lsu_loads    = 1'b1;
    load_percent = 100;
    load_mode    = LOADS_BANK;
    drain_mode   = READY_HIGH;
    run_cycles(100);
    measuring       = 1'b1;
    measure_start   = now;
    measure_end     = now + 800;
    measured_stores = 0;
    measured_drains = 0;
    measured_loads  = 0;
    for (int cause = 0; cause < 8; cause++) begin
      replays[cause] = 0;
    end
    run_cycles(800 + LOAD_LATENCY + 2);
    measuring = 1'b0;
    rate = real'(measured_stores) / 800.0;
    $display("FIGURE hammer_bank%0d_stores_in_per_cycle %0.3f", bank, rate);
    if (rate < 1.0) begin
      fail($sformatf("stores in per cycle %0.3f with bank %0d hammered", rate, bank));
    end
    rate = real'(measured_drains) / 800.0;
    $display("FIGURE hammer_bank%0d_stores_out_per_cycle %0.3f", bank, rate);
    if (rate < 1.0) begin
      fail($sformatf("stores out per cycle %0.3f with bank %0d hammered", rate, bank));
    end
    $display("FIGURE hammer_bank%0d_conflicts %0d", bank, replays[CAUSE_CONFLICT]);
  end

  // Two stores to one doubleword in consecutive cycles, the older one in the hammered bank
  hammer_bank = 3;
  for (int round = 0; round < 24; round++) begin
    while (model.tail[2:0] != 3'(hammer_bank) || !ret_ready) begin
      cycle();
    end
    address = random_address();
    put_store(0, address, random64(), (round % 3 == 2) ? 8'h0F : 8'hFF);
    void'(put_load(0, address, 8'hFF));
    cycle();
    put_store(0, address, random64(), (round % 3 == 1) ? 8'hF0 : 8'hFF);
    cycle();
    for (int step = 0; step < 12; step++) begin
      void'(put_load(0, address, load_mask()));
      cycle();
    end
  end
  finish_test();
endtask

// Rewinds, takes and commits
task automatic test_rewind();
  logic [ADDR_BITS-1:0] a;
  logic [ADDR_BITS-1:0] b;
  logic [ADDR_BITS-1:0] hammer_address;
  int                   id;
  int                   waited;
  longint               accepted;

  // Directed case 1: a position reused after a rewind while the bucket of A still names it
  note("directed case 1");
  for (int variant = 0; variant < 3; variant++) begin
    quiet();
    drain_mode = READY_LOW;
    a = random_address();
    b = a ^ ADDR_BITS'(1);
    hammer_address = random_address();
    store(hammer_address, random64(), 8'hFF, id);
    if (variant == 2) begin
      store(a, random64(), 8'hFF, id);
    end else begin
      store(random_address(), random64(), 8'hFF, id);
    end
    for (int step = 0; step < 6; step++) begin
      store(random_address(), random64(), 8'hFF, id);
    end
    run_cycles(12);
    take(4'd2);
    store(a, random64(), 8'hFF, id);
    run_cycles(14);
    rewind(4'd2);
    run_cycles(2);
    for (int step = 0; step < 30; step++) begin
      if (step == 0) begin
        put_store(0, b, random64(), 8'hFF);
      end
      void'(put_load(0, a, 8'hFF));
      void'(put_load(1, (variant == 1) ? hammer_address : a, 8'hFF));
      cycle();
    end
    run_cycles(10);
    rewind(4'd2);
    run_cycles(4);
    commit();
    drain_all(200);
  end

  // Directed case 6: two rewinds to one tag with stores between
  note("directed case 6");
  quiet();
  drain_mode = READY_HIGH;
  take(4'd5);
  for (int step = 0; step < 4; step++) begin
    store(random_address(), random64(), 8'hFF, id);
  end
  run_cycles(6);
  rewind(4'd5);
  run_cycles(3);
  for (int step = 0; step < 4; step++) begin
    store(random_address(), random64(), 8'hFF, id);
  end
  run_cycles(6);
  rewind(4'd5);
  run_cycles(6);
  for (int step = 0; step < 8; step++) begin
    void'(put_load(step % 2, model.stores[model.stores.size() - 1 - step].address, 8'hFF));
    cycle();
  end
  commit();
  run_cycles(40);

  // Refused requests, each reported
  rewind(4'd5);
  run_cycles(12);
  take(4'd6);
  take(4'd6);
  run_cycles(12);
  put_take(4'd7);
  put_rewind(4'd6);
  cycle();
  run_cycles(12);
  commit();
  commit();
  run_cycles(12);

  // Directed case 12: a take in the cycle of two retired stores, then a rewind to it
  note("directed case 12");
  a = random_address();
  b = random_address();
  while (!ret_ready) begin
    cycle();
  end
  put_take(4'd7);
  put_store(0, a, random64(), 8'hFF);
  put_store(1, b, random64(), 8'hFF);
  cycle();
  run_cycles(5);
  rewind(4'd7);
  run_cycles(4);
  commit();
  for (int step = 0; step < 20; step++) begin
    void'(put_load(0, a, 8'hFF));
    void'(put_load(1, b, 8'hFF));
    cycle();
  end
  run_cycles(20);

  // Directed case 13: commit of tag 0, a new take of tag 0, a store to the bucket of A, a rewind
  note("directed case 13");
  for (int variant = 0; variant < 2; variant++) begin
    quiet();
    drain_mode = READY_LOW;
    a = random_address();
    b = colliding(a, 3 + variant);
    while (!ret_ready) begin
      cycle();
    end
    if (variant == 0) begin
      take(4'd0);
      store(a, random64(), 8'hFF, id);
      commit();
      take(4'd0);
      store(b, random64(), 8'hFF, id);
      rewind(4'd0);
    end else begin
      // The same in two cycles: A with the first take, B with the commit and the second take
      put_take(4'd0);
      put_store(0, a, random64(), 8'hFF);
      cycle();
      put_commit();
      put_take(4'd0);
      put_store(0, b, random64(), 8'hFF);
      cycle();
      rewind(4'd0);
    end
    for (int step = 0; step < 40; step++) begin
      void'(put_load(0, a, 8'hFF));
      void'(put_load(1, (step % 4 == 3) ? b : a, 8'hFF));
      cycle();
    end

    // Retire goes on: no slot stays blocked
    accepted = stores_accepted;
    waited   = 0;
    lsu_stores    = 1'b1;
    store_percent = 100;
    pair_percent  = 100;
    while (stores_accepted < accepted + 48) begin
      cycle();
      waited++;
      if (waited == 60) begin
        fail("retire blocked after the rewind to a reused tag");
        break;
      end
    end
    lsu_stores = 1'b0;
    rewind(4'd0);
    run_cycles(4);
    commit();
    drain_all(200);
  end

  // Directed case 9: rewinds while stores and loads arrive every cycle
  note("directed case 9");
  rob_random     = 1'b1;
  rob_on_request = 1'b1;
  take_percent   = 12;
  commit_percent = 4;
  rewind_percent = 5;
  most_live      = 10;
  commit_delay   = 20;
  lsu_stores     = 1'b1;
  store_percent  = 100;
  pair_percent   = 50;
  lsu_loads      = 1'b1;
  load_percent   = 100;
  lsu_reissue    = 1'b1;
  drain_mode     = READY_RANDOM;
  drain_percent  = 90;
  run_cycles(1500);
  finish_test();
endtask

// Each reset alone, in mid-traffic
task automatic test_reset();
  logic [31:0] value;
  logic [1:0]  resp;
  int          id;

  note("directed case 8");

  rob_random     = 1'b1;
  rob_on_request = 1'b1;
  take_percent   = 5;
  commit_percent = 3;
  rewind_percent = 1;
  most_live      = 6;
  commit_delay   = 10;
  lsu_stores     = 1'b1;
  store_percent  = 70;
  pair_percent   = 50;
  lsu_loads      = 1'b1;
  load_percent   = 80;
  drain_mode     = READY_RANDOM;
  drain_percent  = 60;
  axi_percent    = 30;
  run_cycles(300);

  // Core reset alone, with the LSU and L1D still driving their ports
  for (int round = 0; round < 2; round++) begin
    rob_random  = 1'b0;
    axi_percent = 0;
    core_reset_left = 100;
    run_cycles(8);
    axi_expect(REG_OCCUPANCY, 32'd0, 32'h0000_07FF);
    axi_expect(REG_PEAK, 32'd0, 32'h0000_07FF);
    axi_expect(REG_INDEX_CONFLICTS, 32'd0, '1);
    axi_expect(REG_BANK_CONFLICTS, 32'd0, '1);
    axi_expect(REG_STATUS, 32'd2, 32'h0000_0002);
    while (core_low || now < core_rise + RESET_DELAY - 2) begin
      cycle();
    end

    // Requests before the ports accept are ignored; the first allowed cycle is R + 4
    if (round == 0) begin
      put_rewind(4'd11);
      cycle();
      put_take(4'd9);
      cycle();
      put_take(4'd9);
      void'(put_load(0, random_address(), 8'hFF));
      void'(put_load(1, random_address(), 8'hFF));
      cycle();
    end else begin
      put_take(4'd3);
      cycle();
      cycle();
      put_rewind(4'd3);
      void'(put_load(0, random_address(), 8'hFF));
      void'(put_load(1, random_address(), 8'hFF));
      cycle();
    end
    axi_expect(REG_STATUS, 32'd2, 32'h0000_0002);
    wait_ready(300);
    axi_expect(REG_STATUS, 32'd0, 32'h0000_0002);

    // Stores behind the take of the first allowed cycle wait for its commit
    if (round == 0) begin
      run_cycles(100);
      rewind(4'd9);
      run_cycles(4);
      commit();
    end
    rob_random  = 1'b1;
    axi_percent = 30;
    run_cycles(300);
  end

  // AXI reset alone, with the core busy and a seed write pending
  axi_percent = 0;
  run_cycles(20);
  axi_write(REG_CKPT_INTERVAL, 32'd20, 4'hF);
  axi_write(REG_SEED, 32'h1357_9BDF, 4'hF);
  axi_percent = 50;
  run_cycles(11);
  axi_reset_left = 5;
  while (!axi_low) begin
    cycle();
  end
  axi_percent = 0;
  id = axi_queue_check(REG_SEED, 32'd0, '1);
  axi_wait(id);
  axi_expect(REG_CKPT_INTERVAL, 32'd64, 32'h0000_07FF);
  axi_expect(REG_STATUS, 32'd0, 32'h0000_0001);
  run_cycles(400);

  // Counters of the core survive an AXI reset
  quiet();
  drain_all(1200);
  axi_read(REG_PEAK, value, resp);
  axi_reset_left = 3;
  while (!axi_low) begin
    cycle();
  end
  axi_expect(REG_PEAK, value, '1);
  finish_test();
endtask

// Parity faults in a bucket and in the data and meta words of a log entry
task automatic test_parity();
  logic [ADDR_BITS-1:0] address;
  int                   id;
  int                   done;
  int                   waited;
  int                   index_bits [3];
  int                   log_bits [6];
  int                   log_words [6];
  logic [2:0]           other;

  note("directed case 7");

  // A flip in the address field may be answered MISMATCH, since the entry then holds another address
  index_bits = '{3, 14, 15};
  log_bits   = '{5, 40, 63, META_TAG_LSB + 1, META_PARITY, META_ADDR_LSB + 5};
  log_words  = '{0, 0, 0, 1, 1, 1};
  drain_mode = READY_HIGH;
  model.parity_armed = 1'b1;

  // Bucket
  for (int round = 0; round < 3; round++) begin
    take(4'd2);
    run_cycles(12);
    address = random_address();
    done = srl_ram_fault::index_flips_done;
    srl_ram_fault::index_flip_bit = index_bits[round];
    srl_ram_fault::index_flips    = 1;
    store(address, random64(), 8'hFF, id);
    waited = 0;
    while (srl_ram_fault::index_flips_done == done) begin
      cycle();
      waited++;
      if (waited == 100) begin
        fail("the store never reached an index RAM");
        finish_run();
      end
    end
    run_cycles(12);
    model.expect_error(PERR_INDEX, POS_BITS'(model.stores[id].bucket), now + 1, now + 12, 1'b1);
    void'(put_forced(0, address, 8'hFF, STATUS_REPLAY, CAUSE_PARITY, CAUSE_PARITY));
    run_cycles(18);
    probe(1, address, 8'hFF, STATUS_FORWARD, CAUSE_NONE);
    commit();
    run_cycles(20);
  end

  // Log entry, one word at a time
  for (int round = 0; round < 6; round++) begin
    take(4'd1);
    run_cycles(12);
    address = random_address();
    done = srl_ram_fault::log_flips_done;
    srl_ram_fault::log_flip_bit  = log_bits[round];
    srl_ram_fault::log_flip_word = log_words[round];
    srl_ram_fault::log_flips     = 1;
    store(address, random64(), 8'hFF, id);
    waited = 0;
    while (srl_ram_fault::log_flips_done == done) begin
      cycle();
      waited++;
      if (waited == 100) begin
        fail("the store never reached a log RAM");
        finish_run();
      end
    end
    note($sformatf("log fault in bit %0d of the %s word at position 0x%0h", log_bits[round],
                   (log_words[round] == 0) ? "data" : "meta", model.stores[id].position));
    model.stores[id].corrupt = 1'b1;
    corrupt_address[address] = 1'b1;
    run_cycles(12);
    model.expect_error(PERR_LOG, model.stores[id].position, now + 1, now + 12, 1'b1);
    model.expect_error(PERR_LOG, model.stores[id].position, now + 1, now + 300, 1'b0);
    other = (round == 5) ? CAUSE_MISMATCH : CAUSE_PARITY;
    void'(put_forced(0, address, 8'hFF, STATUS_REPLAY, CAUSE_PARITY, other));
    run_cycles(18);
    void'(put_load(1, address, 8'hFF));
    run_cycles(18);

    // A younger store to the address is then forwarded
    store(address, random64(), 8'hFF, id);
    run_cycles(12);
    probe(0, address, 8'hFF, STATUS_FORWARD, CAUSE_NONE);
    model.expect_error(PERR_DRAIN, model.stores[id - 1].position, now, now + 30, 1'b1);
    commit();
    run_cycles(30);
  end
  model.parity_armed = 1'b0;
  finish_test();
endtask

// Reissue after PARTIAL, drain beside a load, old buckets
task automatic test_review();
  logic [ADDR_BITS-1:0]   a;
  logic [ADDR_BITS-1:0]   a2;
  logic [ADDR_BITS-1:0]   b;
  logic [ADDR_BITS-1:0]   filler;
  logic [BUCKET_BITS-1:0] avoid_a;
  logic [BUCKET_BITS-1:0] avoid_a2;
  logic [1:0]             status;
  logic [2:0]             cause;
  int                     id;
  int                     tries;
  int                     waited;
  bit                     b_stored;
  logic [ADDR_BITS-1:0]   hammer [$];

  // Directed case 10: one-byte store, whole-doubleword load, one live checkpoint
  note("directed case 10");
  drain_mode = READY_HIGH;
  take(4'd4);
  a = random_address();
  store(a, random64(), 8'h01, id);
  run_cycles(12);
  probe(0, a, 8'hFF, STATUS_REPLAY, CAUSE_PARTIAL);
  if (!ckpt_req) begin
    fail("ckpt_req low after a PARTIAL replay with an uncommitted store");
  end
  tries  = 0;
  status = STATUS_REPLAY;
  while (status == STATUS_REPLAY) begin
    if (ckpt_req && model.live_checkpoints() == 1) begin
      take(4'd5);
      run_cycles(2);
      commit();
    end
    load_wait(0, a, 8'hFF, status, cause);
    tries++;
    if (tries == 12) begin
      fail("the load after a one-byte store is never answered");
      break;
    end
  end
  note($sformatf("the load after a one-byte store was answered %s after %0d tries", status_name(status), tries));
  drain_all(100);

  // Directed case 11: a drain in the cycle before, in and after the request of a load of its address
  note("directed case 11");
  for (int offset = -1; offset <= 1; offset++) begin
    drain_mode = READY_LOW;
    a = random_address();
    store(a, random64(), 8'hFF, id);
    waited = 0;
    while (!(drn_valid && drn_addr == a)) begin
      put_ready(drn_valid && drn_addr != a);
      cycle();
      waited++;
      if (waited == 40) begin
        fail("the committed store was never presented on the drain port");
        break;
      end
    end
    run_cycles(12);
    if (offset == -1) begin
      put_ready(1'b1);
      cycle();
      void'(put_load(0, a, 8'hFF));
      cycle();
    end else if (offset == 0) begin
      put_ready(1'b1);
      void'(put_load(0, a, 8'hFF));
      cycle();
    end else begin
      void'(put_load(0, a, 8'hFF));
      cycle();
      put_ready(1'b1);
      cycle();
    end
    run_cycles(16);
  end

  // Directed case 5, and case 1 one lap later: old buckets after 1,024 and 2,048 stores
  note("directed case 5");
  quiet();
  core_reset(6);
  wait_ready(300);
  drain_mode = READY_HIGH;
  a  = random_address();
  a2 = random_address();
  b  = colliding(a, 5);
  avoid_a  = bucket_of(a, model.seed);
  avoid_a2 = bucket_of(a2, model.seed);
  store(a, random64(), 8'hFF, id);
  store(a2, random64(), 8'hFF, id);
  filler = random_address();
  while (model.tail != POS_BITS'(2 * LOG_ENTRIES + 12)) begin
    if (model.tail == POS_BITS'(LOG_ENTRIES - 30) || model.tail == POS_BITS'(2 * LOG_ENTRIES - 4)) begin
      take(4'd6);
    end
    if (model.tail == POS_BITS'(LOG_ENTRIES)) begin
      // B reuses the row of A one lap later, with bank 0 kept busy by the other lane
      hammer.delete();
      foreach (model.order[index]) begin
        if (model.stores[model.order[index]].position[2:0] == 3'd0) begin
          hammer.push_back(model.stores[model.order[index]].address);
        end
      end
      if (hammer.size() == 0) begin
        hammer.push_back(a);
      end
      b_stored = 1'b0;
      for (int step = 0; step < 40; step++) begin
        if (step >= 4 && !b_stored && ret_ready) begin
          put_store(0, b, random64(), 8'hFF);
          b_stored = 1'b1;
        end
        void'(put_load(0, a, 8'hFF));
        void'(put_load(1, hammer[step % hammer.size()], 8'hFF));
        cycle();
      end
      commit();
      take(4'd6);
      continue;
    end
    if (model.tail == POS_BITS'(LOG_ENTRIES + 8) || model.tail == POS_BITS'(2 * LOG_ENTRIES + 8)) begin
      // Position 1 of the next lap is live, and the bucket of A2 still names position 1
      waited = 0;
      while (model.committed_waiting() != 0 && waited < 1200) begin
        cycle();
        waited++;
      end
      run_cycles(12);
      probe(0, a2, 8'hFF, STATUS_MISS, CAUSE_NONE);
      probe(1, a, 8'hFF, STATUS_MISS, CAUSE_NONE);
      commit();
      run_cycles(4);
    end
    filler = filler + 1'b1;
    while (bucket_of(filler, model.seed) == avoid_a || bucket_of(filler, model.seed) == avoid_a2) begin
      filler = filler + 1'b1;
    end
    if (ret_ready) begin
      put_store(0, filler, random64(), 8'hFF);
    end
    cycle();
  end
  finish_test();
endtask

// Control registers
task automatic test_axi();
  logic [31:0] value;
  logic [1:0]  resp;
  logic [ADDR_BITS-1:0] a;
  int          id;
  int          write_id;
  int          read_id;
  int          conflicts;
  logic [5:0]  refused [6];

  refused = '{6'h1C, 6'h20, 6'h3C, 6'h01, 6'h06, 6'h13};

  // Reset values
  axi_expect(REG_SEED, 32'd0, '1);
  axi_expect(REG_CKPT_INTERVAL, 32'd64, 32'h0000_07FF);
  axi_expect(REG_OCCUPANCY, 32'd0, 32'h0000_07FF);
  axi_expect(REG_PEAK, 32'd0, 32'h0000_07FF);
  axi_expect(REG_INDEX_CONFLICTS, 32'd0, '1);
  axi_expect(REG_BANK_CONFLICTS, 32'd0, '1);
  axi_expect(REG_STATUS, 32'd4, 32'h0000_0007);

  // Unmapped, unaligned and read-only
  foreach (refused[index]) begin
    axi_read(refused[index], value, resp);
  end
  axi_write(REG_OCCUPANCY, 32'h0000_0123, 4'hF);
  axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
  axi_write(6'h24, 32'hFFFF_FFFF, 4'hF);
  axi_write(6'h02, 32'hFFFF_FFFF, 4'hF);
  axi_expect(REG_OCCUPANCY, 32'd0, 32'h0000_07FF);

  // Read-write registers and strobes
  axi_write(REG_SEED, 32'hDEAD_BEEF, 4'hF);
  axi_read(REG_SEED, value, resp);
  axi_write(REG_SEED, 32'h1122_3344, 4'b0101);
  axi_read(REG_SEED, value, resp);
  axi_write(REG_SEED, 32'h5566_7788, 4'b1000);
  axi_read(REG_SEED, value, resp);
  axi_write(REG_CKPT_INTERVAL, 32'hFFFF_FFFF, 4'hF);
  axi_read(REG_CKPT_INTERVAL, value, resp);
  axi_write(REG_CKPT_INTERVAL, 32'h0000_0300, 4'b0001);
  axi_read(REG_CKPT_INTERVAL, value, resp);
  run_cycles(20);
  model.seed = registers.seed;
  axi_expect(REG_STATUS, 32'd4, 32'h0000_0007);

  // Read and write of one register in one aclk cycle
  for (int round = 0; round < 4; round++) begin
    write_id = axi_queue(1'b1, REG_SEED, random64(), 4'hF);
    read_id  = axi_queue(1'b0, REG_SEED, '0, '0);
    write_queue[write_queue.size() - 1].address_delay = 0;
    write_queue[write_queue.size() - 1].data_delay    = 0;
    read_queue[read_queue.size() - 1].address_delay   = round % 2;
    axi_wait(write_id);
    axi_wait(read_id);
  end
  note($sformatf("a read and a write of SEED accepted on one aclk edge %0d times", same_edge_reads));
  run_cycles(20);
  model.seed = registers.seed;

  // Checkpoint requests from the interval
  axi_write(REG_CKPT_INTERVAL, 32'd8, 4'hF);
  take(4'd1);
  run_cycles(6);
  for (int step = 0; step < 12; step++) begin
    store(random_address(), random64(), 8'hFF, id);
    run_cycles(3);
    if (step < 7 && ckpt_req) begin
      fail($sformatf("ckpt_req high after %0d stores with the interval at 8", step + 1));
    end
    if (step >= 9 && !ckpt_req) begin
      fail($sformatf("ckpt_req low after %0d stores with the interval at 8", step + 1));
    end
  end
  take(4'd2);
  run_cycles(4);
  if (ckpt_req) begin
    fail("ckpt_req still high after the take");
  end
  axi_write(REG_CKPT_INTERVAL, 32'd0, 4'hF);
  for (int step = 0; step < 20; step++) begin
    store(random_address(), random64(), 8'hFF, id);
    if (ckpt_req) begin
      fail("ckpt_req high with the interval at 0");
      break;
    end
  end

  // Occupancy and peak
  run_cycles(12);
  axi_expect(REG_OCCUPANCY, 32'(model.occupancy()), 32'h0000_07FF);
  axi_expect(REG_PEAK, 32'(model.occupancy()), 32'h0000_07FF);
  axi_expect(REG_STATUS, 32'd0, 32'h0000_0007);
  drain_all(300);
  axi_expect(REG_OCCUPANCY, 32'd0, 32'h0000_07FF);
  axi_expect(REG_PEAK, 32'd32, 32'h0000_07FF);
  axi_expect(REG_STATUS, 32'd4, 32'h0000_0007);

  // Conflict counters against the CONFLICT replays seen
  take(4'd3);
  a = random_address();
  for (int step = 0; step < 16; step++) begin
    store(a + ADDR_BITS'(step), random64(), 8'hFF, id);
  end
  run_cycles(12);
  for (int step = 0; step < 64; step++) begin
    void'(put_load(0, a + ADDR_BITS'(step % 16), 8'hFF));
    void'(put_load(1, same_ram(a + ADDR_BITS'(step % 16)), 8'hFF));
    cycle();
    void'(put_load(0, a + ADDR_BITS'(step % 16), 8'hFF));
    void'(put_load(1, a + ADDR_BITS'((step + 8) % 16), 8'hFF));
    cycle();
  end
  run_cycles(12);
  conflicts = int'(conflicts_seen);
  axi_read(REG_INDEX_CONFLICTS, value, resp);
  id = int'(value);
  axi_read(REG_BANK_CONFLICTS, value, resp);
  if (id + int'(value) != conflicts) begin
    fail($sformatf("conflict counters %0d + %0d, but %0d CONFLICT replays were answered", id, value, conflicts));
  end
  $display("conflict counters: index %0d, bank %0d", id, value);
  axi_write(REG_INDEX_CONFLICTS, 32'd0, 4'hF);

  // Random accesses beside traffic
  axi_write(REG_CKPT_INTERVAL, 32'd64, 4'hF);
  rob_random     = 1'b1;
  rob_on_request = 1'b1;
  take_percent   = 3;
  commit_percent = 3;
  rewind_percent = 1;
  most_live      = 6;
  commit_delay   = 10;
  lsu_stores     = 1'b1;
  store_percent  = 60;
  pair_percent   = 30;
  lsu_loads      = 1'b1;
  load_percent   = 60;
  drain_mode     = READY_RANDOM;
  drain_percent  = 70;
  axi_percent    = 60;
  run_cycles(600);
  finish_test();
endtask

// A new seed with stores live, applied only once the log is empty
task automatic test_seed();
  logic [ADDR_BITS-1:0]   addresses [$];
  logic [BUCKET_BITS-1:0] used [$];
  logic [ADDR_BITS-1:0]   address;
  int                     id;
  int                     waited;
  logic [31:0]            value;
  logic [1:0]             resp;

  note("directed case 14");

  // Addresses of distinct buckets, so that each store has its own
  while (addresses.size() < 24) begin
    address = random_address();
    if (!(bucket_of(address, 32'd0) inside {used})) begin
      used.push_back(bucket_of(address, 32'd0));
      addresses.push_back(address);
    end
  end

  drain_mode = READY_HIGH;
  for (int round = 0; round < 2; round++) begin
    take(4'd1);
    for (int step = 0; step < 24; step++) begin
      store(addresses[step], random64(), 8'hFF, id);
    end
    run_cycles(12);
    axi_write(REG_SEED, 32'h0BAD_5EED + 32'(round), 4'hF);
    axi_expect(REG_STATUS, 32'd1, 32'h0000_0007);

    // Loads of the live stores with the seed pending
    for (int step = 0; step < 200; step++) begin
      void'(put_load(0, addresses[step % 24], 8'hFF));
      void'(put_load(1, addresses[(step + 7) % 24], 8'hFF));
      if (step % 4 == 0) begin
        put_store(0, random_address(), random64(), 8'hFF);
      end
      cycle();
      if (step == 60 && round == 0) begin
        axi_write(REG_SEED, 32'hC0FF_EE00, 4'hF);
      end
      if (step == 60 && round == 1) begin
        axi_reset_left = 3;
        while (!axi_low) begin
          cycle();
        end
        axi_expect(REG_STATUS, 32'd0, 32'h0000_0001);
        axi_expect(REG_SEED, 32'd0, '1);
      end
    end
    if (round == 0) begin
      axi_expect(REG_STATUS, 32'd1, 32'h0000_0007);
    end

    // Empty the log, then a pending seed is applied
    drain_all(400);
    waited = 0;
    value  = 32'd1;
    while (value[0]) begin
      axi_read(REG_STATUS, value, resp);
      waited++;
      if (waited == 10) begin
        fail("the pending seed was not applied with the log empty");
        break;
      end
    end
    if (round == 0) begin
      model.seed = registers.seed;
    end

    // Traffic on the seed now in use
    take(4'd1);
    for (int step = 0; step < 24; step++) begin
      store(addresses[step], random64(), 8'hFF, id);
    end
    run_cycles(12);
    for (int step = 0; step < 8; step++) begin
      probe(step % 2, addresses[23 - step], 8'hFF, STATUS_FORWARD, CAUSE_NONE);
    end
    drain_all(200);
  end
  finish_test();
endtask

// Random traffic of every kind
task automatic test_random();
  rob_random     = 1'b1;
  rob_on_request = 1'b1;
  take_percent   = 6;
  commit_percent = 4;
  rewind_percent = 3;
  most_live      = 12;
  commit_delay   = 12;
  lsu_stores     = 1'b1;
  store_percent  = 75;
  pair_percent   = 50;
  lsu_loads      = 1'b1;
  load_percent   = 85;
  lsu_reissue    = 1'b1;
  drain_mode     = READY_RANDOM;
  drain_percent  = 75;
  axi_percent    = 20;
  for (int phase = 0; phase < 4; phase++) begin
    store_mode = (phase == 2) ? STORES_SINGLE : STORES_MIXED;
    single_address = random_address();
    drain_percent = (phase == 1) ? 20 : 75;
    run_cycles(1000);
  end
  finish_test();
endtask
