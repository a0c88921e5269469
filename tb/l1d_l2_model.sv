// L2 link model
module l1d_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  input  logic         l2_req_write,
  input  logic [43:5]  l2_req_addr,
  input  logic [4:0]   l2_req_source,
  input  logic [255:0] l2_req_data,
  input  logic [7:0]   l2_req_mask,
  output logic         l2_req_credit,
  output logic         l2_fill_valid,
  output logic [4:0]   l2_fill_source,
  output logic [1:0]   l2_fill_sector,
  output logic [255:0] l2_fill_data,
  input  logic         l2_fill_credit
);

  localparam int REQUEST_CREDITS = 16;
  localparam int FILL_CREDITS = 19;

  typedef struct packed {
    logic [43:5]  address;
    logic [4:0]   source;
    logic [255:0] data;
    logic [63:0]  ready;
  } read_t;

  // Controls set by the test
  bit hold_all = 1'b0;
  bit hold_line [logic [43:7]];
  bit hold_sector [logic [43:5]];
  bit withhold_credits = 1'b0;
  int fill_spacing = 1;
  int fill_group = 1;
  int read_latency_min = 4;
  int read_latency_max = 4;
  int credit_latency_min = 2;
  int credit_latency_max = 2;
  int turnaround = 1;

  // Set a fixed read latency from +l2_read_latency, for runs against a slower L2
  initial begin
    if ($value$plusargs("l2_read_latency=%d", read_latency_min)) begin
      read_latency_max = read_latency_min;
    end
  end

  // Memory and link state
  logic [31:0] memory [logic [41:0]];
  read_t pending_reads [$];
  longint owed_credits [$];
  longint fill_credit_ready [$];
  longint last_fill_cycle = 0;
  int group_fills = 0;
  int block_credits = REQUEST_CREDITS;
  logic [3:0] outstanding_sectors [32];
  logic [43:7] outstanding_line [32];

  // Statistics read by the test
  longint cycle = 0;
  int errors = 0;
  int reads_total = 0;
  int writes_total = 0;
  int fills_delivered = 0;
  int min_fill_credits = FILL_CREDITS;
  int read_count [logic [43:5]];
  longint fill_log [$];
  logic [43:5] fill_address_log [$];
  longint credit_log [$];
  longint write_log [$];
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // Next outputs, driven at the falling edge
  logic         next_credit = 1'b0;
  logic         next_fill_valid = 1'b0;
  logic [4:0]   next_fill_source = '0;
  logic [1:0]   next_fill_sector = '0;
  logic [255:0] next_fill_data = '0;
  logic [43:5]  next_fill_address = '0;
  logic [43:5]  fill_address = '0;

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_source = '0;
    l2_fill_sector = '0;
    l2_fill_data = '0;
    reset_state();
  end

  function automatic logic [31:0] initial_word(logic [41:0] word);
    logic [63:0] product;
    product = {22'b0, word} * 64'h9E37_79B9_7F4A_7C15;
    return product[63:32] ^ product[31:0];
  endfunction

  function automatic logic [31:0] read_word(logic [41:0] word);
    if (memory.exists(word)) begin
      return memory[word];
    end
    return initial_word(word);
  endfunction

  function automatic void seed(longint unsigned value);
    random_state = value ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (high <= low) begin
      return low;
    end
    return low + int'(random_state % longint'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR l2 cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void external_write(logic [41:0] word, logic [31:0] value);
    memory[word] = value;
  endfunction

  function automatic void reset_state();
    pending_reads.delete();
    owed_credits.delete();
    fill_credit_ready.delete();
    for (int i = 0; i < FILL_CREDITS; i++) begin
      fill_credit_ready.push_back(0);
    end
    block_credits = REQUEST_CREDITS;
    for (int s = 0; s < 32; s++) begin
      outstanding_sectors[s] = '0;
      outstanding_line[s] = '0;
    end
    next_credit = 1'b0;
    next_fill_valid = 1'b0;
    next_fill_source = '0;
    next_fill_sector = '0;
    next_fill_data = '0;
  endfunction

  function automatic bit is_held(logic [43:5] address);
    return hold_all || hold_line.exists(address[43:7]) || hold_sector.exists(address);
  endfunction

  function automatic int outstanding_reads();
    return pending_reads.size();
  endfunction

  function automatic int fill_credits();
    return fill_credit_ready.size();
  endfunction

  // Take one request from the block
  function automatic void take_request();
    logic [2:0] bank;
    logic [1:0] sector;
    logic [4:0] source;
    read_t read;
    logic [63:0] ready;

    if (block_credits == 0) begin
      fail($sformatf("request to %h with no credit", {l2_req_addr, 5'b0}));
    end else begin
      block_credits--;
    end
    owed_credits.push_back(cycle + random_range(credit_latency_min, credit_latency_max));
    bank = {l2_req_addr[8:7], l2_req_addr[9]};
    sector = l2_req_addr[6:5];
    source = l2_req_source;

    // Apply a write-through
    if (l2_req_write) begin
      writes_total++;
      write_log.push_back(cycle);
      if (source != {bank, 2'b00}) begin
        fail($sformatf("write to %h has source %h, expected %h", {l2_req_addr, 5'b0}, source, {bank, 2'b00}));
      end
      if (l2_req_mask == 0) begin
        fail($sformatf("write to %h with an empty mask", {l2_req_addr, 5'b0}));
      end
      for (int w = 0; w < 8; w++) begin
        if (l2_req_mask[w]) begin
          memory[{l2_req_addr, 3'(w)}] = l2_req_data[32*w+:32];
        end
      end
      return;
    end

    // Check and queue a read
    reads_total++;
    if (read_count.exists(l2_req_addr)) begin
      read_count[l2_req_addr]++;
    end else begin
      read_count[l2_req_addr] = 1;
    end
    if (l2_req_data != 0 || l2_req_mask != 0) begin
      fail($sformatf("read of %h carries data or mask", {l2_req_addr, 5'b0}));
    end
    if (source[4:2] != bank) begin
      fail($sformatf("read of %h (bank %0d) has source %h", {l2_req_addr, 5'b0}, bank, source));
    end
    if (outstanding_sectors[source][sector]) begin
      fail($sformatf("second read of sector %0d by source %h before its fill", sector, source));
    end
    if (outstanding_sectors[source] != 0 && outstanding_line[source] != l2_req_addr[43:7]) begin
      fail($sformatf("source %h reads line %h while it waits on line %h", source,
                     {l2_req_addr[43:7], 7'b0}, {outstanding_line[source], 7'b0}));
    end
    outstanding_sectors[source][sector] = 1'b1;
    outstanding_line[source] = l2_req_addr[43:7];
    ready = 64'(cycle + random_range(read_latency_min, read_latency_max));
    foreach (pending_reads[i]) begin
      if (pending_reads[i].address == l2_req_addr && pending_reads[i].ready > ready) begin
        ready = pending_reads[i].ready;
      end
    end
    read.address = l2_req_addr;
    read.source = source;
    read.ready = ready;
    for (int w = 0; w < 8; w++) begin
      read.data[32*w+:32] = read_word({l2_req_addr, 3'(w)});
    end
    pending_reads.push_back(read);
  endfunction

  // Return one request credit when due
  function automatic void choose_credit();
    next_credit = 1'b0;
    if (withhold_credits) begin
      return;
    end
    foreach (owed_credits[i]) begin
      if (owed_credits[i] <= cycle + 1) begin
        owed_credits.delete(i);
        next_credit = 1'b1;
        return;
      end
    end
  endfunction

  // Send the oldest ready fill of a sector with nothing older waiting
  function automatic void choose_fill();
    bit blocked [logic [43:5]];
    read_t read;

    next_fill_valid = 1'b0;
    next_fill_source = '0;
    next_fill_sector = '0;
    next_fill_data = '0;
    if (fill_credit_ready.size() == 0 || fill_credit_ready[0] > cycle + 1) begin
      return;
    end
    // Send up to fill_group fills back to back, then keep fill_spacing from the last one
    if (cycle - last_fill_cycle != 0 || group_fills >= fill_group) begin
      if (cycle + 1 - last_fill_cycle < longint'(fill_spacing)) begin
        return;
      end
      group_fills = 0;
    end
    for (int i = 0; i < pending_reads.size(); i++) begin
      read = pending_reads[i];
      if (blocked.exists(read.address)) begin
        continue;
      end
      blocked[read.address] = 1'b1;
      if (is_held(read.address) || read.ready > 64'(cycle + 1)) begin
        continue;
      end
      pending_reads.delete(i);
      void'(fill_credit_ready.pop_front());
      if (fill_credit_ready.size() < min_fill_credits) begin
        min_fill_credits = fill_credit_ready.size();
      end
      outstanding_sectors[read.source][read.address[6:5]] = 1'b0;
      last_fill_cycle = cycle + 1;
      group_fills++;
      next_fill_valid = 1'b1;
      next_fill_source = read.source;
      next_fill_sector = read.address[6:5];
      next_fill_data = read.data;
      next_fill_address = read.address;
      return;
    end
  endfunction

  // Check that the link is idle with every credit home
  function automatic void check_idle();
    if (pending_reads.size() != 0) begin
      fail($sformatf("%0d reads never answered", pending_reads.size()));
    end
    if (block_credits != REQUEST_CREDITS) begin
      fail($sformatf("block holds %0d request credits at the end, expected %0d", block_credits, REQUEST_CREDITS));
    end
    if (fill_credit_ready.size() != FILL_CREDITS) begin
      fail($sformatf("L2 holds %0d fill credits at the end, expected %0d", fill_credit_ready.size(), FILL_CREDITS));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_state();
    end else begin

      // Count what the block took from the last outputs
      if (l2_req_credit) begin
        block_credits++;
        if (block_credits > REQUEST_CREDITS) begin
          fail("request credits above 16");
        end
      end
      if (l2_fill_valid) begin
        fills_delivered++;
        fill_log.push_back(cycle);
        fill_address_log.push_back(fill_address);
      end

      // Sample the block's credit and request
      if (l2_fill_credit) begin
        credit_log.push_back(cycle);
        fill_credit_ready.push_back(cycle + turnaround);
        if (fill_credit_ready.size() > FILL_CREDITS) begin
          fail("fill credit returned with no fill in the block");
        end
      end
      if (l2_req_valid) begin
        take_request();
      end

      // Decide the next outputs
      choose_credit();
      choose_fill();
    end
  end

  // Drive the link at the falling edge, so that flops behind the block's clock gates
  // never see an input change at the rising edge that clocks them
  always @(negedge clk) begin
    l2_req_credit = next_credit;
    l2_fill_valid = next_fill_valid;
    l2_fill_source = next_fill_source;
    l2_fill_sector = next_fill_sector;
    l2_fill_data = next_fill_data;
    fill_address = next_fill_address;
  end

endmodule
