// =============================================================================
// srl_tb_axi.svh : AXI4-Lite master of the srl testbench
// =============================================================================

function automatic int axi_queue(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 input logic [3:0] strobes);
  axi_command_t command;

  axi_serial++;
  command.id             = axi_serial;
  command.write          = write;
  command.address        = address;
  command.data           = data;
  command.strobes        = strobes;
  command.address_delay  = random_below(3);
  command.data_delay     = random_below(3);
  command.response_delay = random_below(3);
  command.given          = 1'b0;
  command.expected       = '0;
  command.care           = '0;
  command.expected_resp  = RESP_OKAY;
  axi_done[axi_serial]   = 1'b0;
  if (write) begin
    write_queue.push_back(command);
  end else begin
    read_queue.push_back(command);
  end
  return axi_serial;
endfunction

// A read whose value the test states
function automatic int axi_queue_check(input logic [5:0] address, input logic [31:0] expected,
                                       input logic [31:0] care);
  int id;

  id = axi_queue(1'b0, address, '0, '0);
  read_queue[read_queue.size() - 1].given    = 1'b1;
  read_queue[read_queue.size() - 1].expected = expected;
  read_queue[read_queue.size() - 1].care     = care;
  return id;
endfunction

function automatic void axi_random();
  int kind;

  if (axi_percent == 0 || write_busy || read_busy || write_queue.size() != 0 ||
      read_queue.size() != 0 || !chance(axi_percent)) begin
    return;
  end
  kind = random_below(10);
  if (kind < 6) begin
    void'(axi_queue(1'b0, 6'(random_below(16) * 4), '0, '0));
  end else if (kind < 7) begin
    void'(axi_queue(1'b0, 6'(random_below(64)), '0, '0));
  end else if (kind < 9) begin
    void'(axi_queue(1'b1, REG_CKPT_INTERVAL, 32'(16 + random_below(200)), 4'hF));
  end else begin
    void'(axi_queue(1'b1, 6'(8 + random_below(56)), random64(), 4'(random_below(16))));
  end
endfunction

// Drives the master for the aclk cycle that ends at the next rising edge
function automatic void axi_drive();
  if (axi_reset_left > 0) begin
    aresetn = 1'b0;
    axi_reset_left--;
  end else begin
    aresetn = 1'b1;
  end
  anow++;

  // The master leaves every transfer while its reset is low
  if (!aresetn) begin
    if (!master_reset) begin
      foreach (write_queue[index]) begin
        axi_done[write_queue[index].id] = 1'b1;
        axi_resp[write_queue[index].id] = 2'b11;
      end
      foreach (read_queue[index]) begin
        axi_done[read_queue[index].id] = 1'b1;
        axi_resp[read_queue[index].id] = 2'b11;
      end
      write_queue.delete();
      read_queue.delete();
    end
    master_reset = 1'b1;
    if (write_busy) begin
      axi_done[write_now.id] = 1'b1;
      axi_resp[write_now.id] = 2'b11;
    end
    if (read_busy) begin
      axi_done[read_now.id] = 1'b1;
      axi_resp[read_now.id] = 2'b11;
    end
    write_busy    = 1'b0;
    read_busy     = 1'b0;
    b_held        = 1'b0;
    r_held        = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    return;
  end
  master_reset = 1'b0;
  axi_random();

  // Write channel
  if (!write_busy && write_queue.size() != 0 && axi_judged && !axi_in_reset(anow)) begin
    write_now     = write_queue.pop_front();
    write_busy    = 1'b1;
    aw_done       = 1'b0;
    w_done        = 1'b0;
    write_applied = 1'b0;
    aw_wait       = write_now.address_delay;
    w_wait        = write_now.data_delay;
    write_age     = 0;
    b_age         = 0;
    b_wait        = 0;
  end
  if (write_busy) begin
    s_axi_awvalid = !aw_done && aw_wait == 0;
    s_axi_awaddr  = write_now.address;
    s_axi_wvalid  = !w_done && w_wait == 0;
    s_axi_wdata   = write_now.data;
    s_axi_wstrb   = write_now.strobes;
    s_axi_bready  = aw_done && w_done && (s_axi_bvalid ? b_age >= write_now.response_delay
                                                        : write_now.response_delay == 0);
    if (aw_wait > 0) begin
      aw_wait--;
    end
    if (w_wait > 0) begin
      w_wait--;
    end
  end else begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = chance(50);
  end

  // Read channel
  if (!read_busy && read_queue.size() != 0 && axi_judged && !axi_in_reset(anow)) begin
    read_now  = read_queue.pop_front();
    read_busy = 1'b1;
    ar_done   = 1'b0;
    ar_wait   = read_now.address_delay;
    read_age  = 0;
    r_age     = 0;
    r_wait    = 0;
  end
  if (read_busy) begin
    s_axi_arvalid = !ar_done && ar_wait == 0;
    s_axi_araddr  = read_now.address;
    s_axi_rready  = ar_done && (s_axi_rvalid ? r_age >= read_now.response_delay
                                             : read_now.response_delay == 0);
    if (ar_wait > 0) begin
      ar_wait--;
    end
  end else begin
    s_axi_arvalid = 1'b0;
    s_axi_rready  = chance(50);
  end
endfunction

// Handshakes at the coming aclk edge, and the slave's answers
function automatic void axi_observe();
  bit          aw_shake;
  bit          w_shake;
  bit          b_shake;
  bit          ar_shake;
  bit          r_shake;
  logic [31:0] value;
  logic [31:0] care;
  logic [1:0]  resp;
  logic [31:0] seen;

  // Reset tracking in aclk cycles
  if (!aresetn && !axi_low) begin
    axi_low     = 1'b1;
    axi_fall    = anow;
    axi_cleared = 1'b0;
  end
  if (aresetn && axi_low) begin
    axi_low  = 1'b0;
    axi_rise = anow;
  end
  if (!axi_cleared && anow >= axi_fall + ARESET_DELAY) begin
    axi_cleared = 1'b1;
    axi_judged  = 1'b1;
    registers.reset();
  end
  if (!axi_judged) begin
    return;
  end
  if (axi_in_reset(anow)) begin
    if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
      fail($sformatf("AXI ready or valid high in aclk cycle %0d of the AXI reset", anow - axi_fall));
    end
    return;
  end
  if (axi_low) begin
    b_held = 1'b0;
    r_held = 1'b0;
    return;
  end

  aw_shake = s_axi_awvalid && s_axi_awready;
  w_shake  = s_axi_wvalid && s_axi_wready;
  b_shake  = s_axi_bvalid && s_axi_bready;
  ar_shake = s_axi_arvalid && s_axi_arready;
  read_now_accepted = 1'b0;
  r_shake  = s_axi_rvalid && s_axi_rready;

  // Responses only for accepted accesses, held until taken
  if (s_axi_bvalid && !(write_busy && write_applied)) begin
    fail("bvalid with no write accepted");
  end
  if (s_axi_rvalid && !(read_busy && ar_done)) begin
    fail("rvalid with no read accepted");
  end
  if (b_held && (!s_axi_bvalid || s_axi_bresp != b_held_resp)) begin
    fail("bvalid or bresp changed before bready");
  end
  if (r_held && (!s_axi_rvalid || s_axi_rdata != r_held_data || s_axi_rresp != r_held_resp)) begin
    fail("rvalid, rdata or rresp changed before rready");
  end
  b_held      = s_axi_bvalid && !s_axi_bready;
  b_held_resp = s_axi_bresp;
  r_held      = s_axi_rvalid && !s_axi_rready;
  r_held_data = s_axi_rdata;
  r_held_resp = s_axi_rresp;

  // Read answers
  if (read_busy && ar_done) begin
    if (s_axi_rvalid) begin
      r_age++;
    end else begin
      r_wait++;
      if (r_wait == 4) begin
        fail($sformatf("no rvalid within four aclk cycles of the read of 0x%02h", read_now.address));
      end
    end
  end
  if (r_shake && read_busy && ar_done) begin
    seen = s_axi_rdata;
    if (s_axi_rresp != read_resp) begin
      fail($sformatf("read of 0x%02h answered rresp %0d, expected %0d", read_now.address, s_axi_rresp, read_resp));
    end else if (((seen ^ read_expected) & read_care) != '0 &&
                 !(read_either && ((seen ^ read_other) & read_care) == '0)) begin
      fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", read_now.address, seen, read_expected));
    end
    axi_data[read_now.id] = seen;
    axi_resp[read_now.id] = s_axi_rresp;
    axi_done[read_now.id] = 1'b1;
    read_busy = 1'b0;
  end

  // Read accepted: the value before a write accepted on the same edge
  if (ar_shake && read_busy && !ar_done) begin
    read_now_accepted = 1'b1;
    ar_done   = 1'b1;
    read_resp = registers.read(read_now.address, value, care);
    if (read_now.given) begin
      value = read_now.expected & ~registers.unnamed(read_now.address);
      care  = read_now.care | registers.unnamed(read_now.address);
    end
    if (read_resp == RESP_SLVERR) begin
      care = '1;
    end
    read_expected = value;
    read_care     = care;
    read_either   = 1'b0;
    if (read_now.address == last_write_address && anow - last_write_edge <= 2) begin
      read_either = 1'b1;
      read_other  = last_write_before;
    end
  end else if (read_busy && !ar_done) begin
    read_age++;
    if (read_age == 17) begin
      fail($sformatf("arready not given in 16 aclk cycles for 0x%02h", read_now.address));
    end
  end

  // Write answers
  if (write_busy && write_applied) begin
    if (s_axi_bvalid) begin
      b_age++;
    end else begin
      b_wait++;
      if (b_wait == 4) begin
        fail($sformatf("no bvalid within four aclk cycles of the write of 0x%02h", write_now.address));
      end
    end
  end
  if (b_shake && write_busy && write_applied) begin
    if (s_axi_bresp != write_resp) begin
      fail($sformatf("write of 0x%02h answered bresp %0d, expected %0d", write_now.address, s_axi_bresp, write_resp));
    end
    axi_resp[write_now.id] = s_axi_bresp;
    axi_done[write_now.id] = 1'b1;
    write_busy = 1'b0;
  end

  // Write accepted once both its address and data are
  if (write_busy && !write_applied) begin
    if (aw_shake) begin
      aw_done = 1'b1;
    end
    if (w_shake) begin
      w_done = 1'b1;
    end
    if (aw_done && w_done) begin
      write_applied = 1'b1;
      if (read_now_accepted && read_now.address == write_now.address) begin
        same_edge_reads++;
      end
      void'(registers.read(write_now.address, last_write_before, care));
      last_write_address = write_now.address;
      last_write_edge    = anow;
      write_resp         = registers.write(write_now.address, write_now.data, write_now.strobes);
    end else begin
      write_age++;
      if (write_age == 17) begin
        fail($sformatf("awready or wready not given in 16 aclk cycles for 0x%02h", write_now.address));
      end
    end
  end
endfunction
