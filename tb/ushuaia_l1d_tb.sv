// Ushuaia-L1D top-level testbench
module ushuaia_l1d_tb;

  import l1d_pkg::LANES;
  import l1d_pkg::SCAN_CHAINS;

  // Keep every address in one 4 GB region, so that 32-bit lane offsets from one base reach them all
  localparam logic [11:0] REGION = 12'h5A3;
  localparam real RING_HALF_PERIOD_NS = 2.5;
  localparam real RING_PHASE_NS = 1.37;
  localparam int REQUEST_CREDITS = 16;
  localparam int REQUEST_QUEUE_DEPTH = 28;
  localparam int FILL_CREDITS = 19;
  localparam int HOLD_SLOTS = 9;
  localparam int REGISTER_ID = 8'h00;
  localparam int REGISTER_CTRL = 8'h01;
  localparam int REGISTER_CMD = 8'h02;
  localparam int REGISTER_STATUS = 8'h03;
  localparam logic [15:0] ID_VALUE = 16'h4C31;

  // Cycles from acceptance to the first beat of a lone hit, and the scheduler's limit
  localparam int FIRST_BEAT_LATENCY = 11;
  localparam int LOAD_HIT_LATENCY_LIMIT = 12;

  // Edges from an instruction's acceptance, and from a fill's arrival, to the SEL edge that issues it
  // A fill passes the head and then the landing register before SEL's copy of the head sees it.
  localparam int LOOKUP_ISSUE_EDGES = 3;
  localparam int FILL_ISSUE_EDGES = 3;

  // Fill loop as built, from the edge at which a fill arrives to the edge at which the L2 samples its credit
  localparam int FILL_LOOP_CREDIT = 9;

  // Cycles from a fill's first pass to its second, for a sector with two records
  localparam int SECOND_PASS_CYCLES = 8;

  // SEL cycles from a declined offer of a fill to its next offer, with no older fill waiting
  localparam int FILL_RETURN_CYCLES = 6;

  // SEL cycles from an issue to the decision that counts the credits its TC returns
  localparam int CREDIT_RETURN_CYCLES = 4;

  // Edges from an operation's SEL edge to its result beat as the bench sees it at out_*
  localparam int ISSUE_TO_BEAT = FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES;

  // Cycles of a hit stream that a held fill must survive after its release
  localparam int YIELD_STREAM_CYCLES = 1000;

  // L2 turnaround for the fill rates, the slowest at which the L2 still gives full fill bandwidth
  // It counts from the edge at which the L2 samples a credit to the edge at which the block takes the fill.
  localparam int L2_TURNAROUND = 2;

  // Ring cycles that the parity error count takes to reach STATUS
  localparam int PARITY_COUNT_RING_CYCLES = 8;

  // SEL cycles of a coalesced half-warp load, and the lanes of lane group 0
  // A load confined to group 0 is one lookup at every LANES, so scenarios that count entry and record credits use it.
  localparam int GROUP_CYCLES = (16 + LANES - 1) / LANES;
  localparam logic [15:0] FIRST_GROUP = LANES >= 16 ? 16'hFFFF : 16'((1 << LANES) - 1);

  // Load hit latency, counted to the last lane of a lone coalesced half-warp hit
  // Its lane groups issue in consecutive SEL cycles, so the last beat trails the first by a cycle a group.
  localparam int LOAD_HIT_LATENCY = FIRST_BEAT_LATENCY + GROUP_CYCLES - 1;

  // Clocks and resets
  // Both resets start high, so that the start-up's assertion is a falling edge, as at a power-on reset.
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // West edge
  logic         in_valid;
  logic         in_ready;
  logic         in_store;
  logic [5:0]   in_id;
  logic [43:0]  in_base;
  logic [511:0] in_offset;
  logic [15:0]  in_mask;
  logic [511:0] in_data;
  logic         out_valid;
  logic [5:0]   out_id;
  logic [15:0]  out_mask;
  logic [511:0] out_data;

  // East edge
  logic         l2_req_valid;
  logic         l2_req_write;
  logic [43:5]  l2_req_addr;
  logic [4:0]   l2_req_source;
  logic [255:0] l2_req_data;
  logic [7:0]   l2_req_mask;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [4:0]   l2_fill_source;
  logic [1:0]   l2_fill_sector;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;

  // North edge
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [63:0]  busy_ids;

  ushuaia_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_store       (in_store),
    .in_id          (in_id),
    .in_base        (in_base),
    .in_offset      (in_offset),
    .in_mask        (in_mask),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_id         (out_id),
    .out_mask       (out_mask),
    .out_data       (out_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_source  (l2_req_source),
    .l2_req_data    (l2_req_data),
    .l2_req_mask    (l2_req_mask),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_source (l2_fill_source),
    .l2_fill_sector (l2_fill_sector),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  l1d_core_driver u_driver (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_ready  (in_ready),
    .busy_ids  (busy_ids),
    .in_valid  (in_valid),
    .in_store  (in_store),
    .in_id     (in_id),
    .in_base   (in_base),
    .in_offset (in_offset),
    .in_mask   (in_mask),
    .in_data   (in_data)
  );

  l1d_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_store       (in_store),
    .in_id          (in_id),
    .in_base        (in_base),
    .in_offset      (in_offset),
    .in_mask        (in_mask),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_id         (out_id),
    .out_mask       (out_mask),
    .out_data       (out_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_data    (l2_req_data),
    .l2_req_mask    (l2_req_mask),
    .l2_fill_credit (l2_fill_credit),
    .busy_ids       (busy_ids)
  );

  l1d_l2_model u_l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_source  (l2_req_source),
    .l2_req_data    (l2_req_data),
    .l2_req_mask    (l2_req_mask),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_source (l2_fill_source),
    .l2_fill_sector (l2_fill_sector),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit)
  );

  l1d_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Run state
  string test_name = "loads";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  // Generate the main clock from the plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // Generate the ring clock at 5 ns with an odd phase
  initial begin
    #(RING_PHASE_NS * 1ns);
    forever begin
      #(RING_HALF_PERIOD_NS * 1ns);
      ring_clk = ~ring_clk;
    end
  end

  // Count cycles and guard the run
  always @(posedge clk) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      stop_run($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    end
    if (total_errors() >= 41) begin
      stop_run("too many errors");
    end
  end

  // Run reporting

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_l2.errors + u_ring.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR bench cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    int total;
    total = total_errors();
    $display("summary: %0d instructions (%0d loads, %0d stores), %0d beats, %0d lanes, %0d L2 reads, %0d writes, %0d fills",
             u_scoreboard.accepted, u_scoreboard.loads_accepted, u_scoreboard.stores_accepted, u_scoreboard.beats,
             u_scoreboard.lanes_returned, u_l2.reads_total, u_l2.writes_total, u_l2.fills_delivered);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endfunction

  function automatic void stop_run(string message);
    fail(message);
    $display("stopped: driver holds %0d, %0d loads in flight, %0d writes due, %0d reads at the L2, %0d fill credits, %0d request credits at the block",
             u_driver.waiting(), u_scoreboard.loads_in_flight, u_scoreboard.pending_writes(), u_l2.outstanding_reads(),
             u_l2.fill_credits(), u_l2.block_credits);
    finish_run();
  endfunction

  // Keep the steps in a class so that Verilator compiles each as a function of its own
  // instead of inlining every call into one process
  class bench_steps;

    longint unsigned random_state = 64'h0123_4567_89AB_CDEF;
    int next_free_tag = 16'h0100;
    int store_count = 0;
    bit vary_base = 1'b0;
    bit chaos_on = 1'b0;
    bit chaos_paused = 1'b0;
    bit traffic_on = 1'b0;

    function void seed_random(int value);
      random_state = 64'h0123_4567_89AB_CDEF ^ (longint'(value) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    // Stop the run and hold this process until the time step ends
    task abort(string message);
      stop_run(message);
      forever begin
        @(posedge clk);
      end
    endtask

    // Random numbers, tags and addresses

    function longint unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(next_random() % longint'(limit));
    endfunction

    function int fresh_tag(int count = 1);
      next_free_tag += count;
      return next_free_tag - count;
    endfunction

    function logic [43:0] address(int tag, int set, int bank, int sector, int word);
      logic [43:0] value;
      value = {REGION, 32'b0};
      value[31:15] = 17'(tag);
      value[14:10] = 5'(set);
      value[9] = 1'(bank);
      value[8:7] = 2'(bank >> 1);
      value[6:5] = 2'(sector);
      value[4:2] = 3'(word);
      return value;
    endfunction

    function void lanes_from(logic [43:0] start, int stride, output logic [43:0] lanes [16]);
      for (int i = 0; i < 16; i++) begin
        lanes[i] = start + 44'(stride * i);
      end
    endfunction

    // Put lane i on sector i % 4 of one line, so that every lane group of eight or more covers the whole line
    function void lanes_over_sectors(logic [43:0] line_address, output logic [43:0] lanes [16]);
      for (int i = 0; i < 16; i++) begin
        lanes[i] = {line_address[43:7], 7'b0} + 44'(32 * (i % 4) + 4 * (i / 4));
      end
    endfunction

    // Alternate two sectors every four lanes, so that lanes 0 to 7 alone need both in one lookup
    function void lanes_over_two_sectors(logic [43:0] sector_address, output logic [43:0] lanes [16]);
      for (int i = 0; i < 16; i++) begin
        lanes[i] = {sector_address[43:5], 5'b0} + 44'(32 * (i / 4 % 2) + 4 * (4 * (i / 8) + i % 4));
      end
    endfunction

    // Count the lookups of a load, one for each line and lane group that its active lanes touch
    function int lookups_of(logic [43:0] lanes [16], logic [15:0] mask);
      bit seen [logic [43:0]];
      for (int i = 0; i < 16; i++) begin
        if (mask[i]) begin
          seen[{lanes[i][43:7], 7'(i / LANES)}] = 1'b1;
        end
      end
      return seen.size();
    endfunction

    // L2 model counts and holds

    function int reads_of(logic [43:0] byte_address);
      if (u_l2.read_count.exists(byte_address[43:5])) begin
        return u_l2.read_count[byte_address[43:5]];
      end
      return 0;
    endfunction

    function void hold_line(logic [43:0] byte_address);
      u_l2.hold_line[byte_address[43:7]] = 1'b1;
    endfunction

    function void free_line(logic [43:0] byte_address);
      u_l2.hold_line.delete(byte_address[43:7]);
    endfunction

    // Queue an instruction with lane addresses, and store data unique to it
    function int send(bit store, logic [43:0] lanes [16], logic [15:0] mask);
      logic [43:0] base;
      logic [43:0] lowest;
      logic [511:0] offset;
      logic [511:0] data;
      base = {REGION, 32'b0};
      if (vary_base) begin
        lowest = lanes[0];
        for (int i = 1; i < 16; i++) begin
          if (lanes[i] < lowest) begin
            lowest = lanes[i];
          end
        end
        if (lowest[43:32] == REGION) begin
          base[31:0] = 32'(next_random() % (longint'(lowest[31:0]) + 1));
        end
      end
      for (int i = 0; i < 16; i++) begin
        offset[32*i+:32] = 32'(lanes[i] - base);
        data[32*i+:32] = {16'(store_count), 8'(i), 8'hC5};
      end
      if (store) begin
        store_count++;
      end
      return u_driver.push(store, base, offset, mask, data);
    endfunction

    // Waits with time limits

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_done(int sequence_number, int limit = 4000);
      int waited;
      waited = 0;
      while (!u_scoreboard.done(sequence_number)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          abort($sformatf("instruction %0d not complete after %0d cycles", sequence_number, limit));
        end
      end
    endtask

    function bit quiet();
      return u_driver.waiting() == 0 && u_scoreboard.loads_in_flight == 0 && u_scoreboard.pending_writes() == 0 &&
             u_l2.outstanding_reads() == 0 && u_l2.fill_credits() == FILL_CREDITS &&
             (u_l2.withhold_credits || u_l2.block_credits == REQUEST_CREDITS);
    endfunction

    task wait_quiet(int limit = 8000);
      int waited;
      waited = 0;
      while (!quiet()) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          abort($sformatf("block not idle after %0d cycles", limit));
        end
      end
      wait_cycles(4);
    endtask

    task wait_reads(int reads_start, int count, int limit = 2000);
      int waited;
      waited = 0;
      while (u_l2.reads_total - reads_start < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          abort($sformatf("%0d of %0d L2 reads after %0d cycles", u_l2.reads_total - reads_start, count, limit));
        end
      end
    endtask

    function void check_count(string label, int seen, int wanted);
      if (seen != wanted) begin
        fail($sformatf("%s: %0d, expected %0d", label, seen, wanted));
      end else begin
        $display("  %s: %0d", label, seen);
      end
    endfunction

    // Loads and stores with their L2 traffic checked

    // Send one load, wait for it and count the L2 reads that it caused
    task load_and_check(input string label, input logic [43:0] lanes [16], input logic [15:0] mask,
                                  input int reads_wanted, output int sequence_number);
      int reads_start;
      reads_start = u_l2.reads_total;
      sequence_number = send(1'b0, lanes, mask);
      wait_done(sequence_number);
      if (reads_wanted >= 0) begin
        check_count($sformatf("%s, L2 reads", label), u_l2.reads_total - reads_start, reads_wanted);
      end
    endtask

    task load_lanes(input string label, input logic [43:0] lanes [16], input logic [15:0] mask,
                              input int reads_wanted);
      int sequence_number;
      load_and_check(label, lanes, mask, reads_wanted, sequence_number);
    endtask

    // Send one store, wait until the block is idle and count its write-throughs
    task store_lanes(input string label, input logic [43:0] lanes [16], input logic [15:0] mask,
                               input int writes_wanted);
      int writes_start;
      writes_start = u_l2.writes_total;
      void'(send(1'b1, lanes, mask));
      wait_quiet();
      check_count($sformatf("%s, write-throughs", label), u_l2.writes_total - writes_start, writes_wanted);
    endtask

    // Load a whole line so that its four sectors are valid
    task install_line(logic [43:0] line_address);
      logic [43:0] lanes [16];
      int sequence_number;
      lanes_from(line_address, 8, lanes);
      sequence_number = send(1'b0, lanes, 16'hFFFF);
      wait_done(sequence_number);
    endtask

    // Find the first and last beat of a range of instructions
    function void beat_window(int first, int last, output longint start, output longint stop);
      start = u_scoreboard.first_beat_cycle[first];
      stop = u_scoreboard.last_beat_cycle[first];
      for (int i = first; i <= last; i++) begin
        if (u_scoreboard.first_beat_cycle[i] < start) begin
          start = u_scoreboard.first_beat_cycle[i];
        end
        if (u_scoreboard.last_beat_cycle[i] > stop) begin
          stop = u_scoreboard.last_beat_cycle[i];
        end
      end
    endfunction

    // Ring access

    task ring_read(input int register_address, output logic [15:0] data);
      u_ring.read_register(register_address, data);
    endtask

    task ring_write(input int register_address, input logic [15:0] data);
      u_ring.write_register(register_address, data);
    endtask

    task check_register(input int register_address, input logic [15:0] wanted, input string label);
      logic [15:0] data;
      ring_read(register_address, data);
      if (data != wanted) begin
        fail($sformatf("%s: register %0d reads %h, expected %h", label, register_address, data, wanted));
      end else begin
        $display("  %s: register %0d reads %h", label, register_address, data);
      end
    endtask

    // Poll STATUS until the invalidates are done
    task wait_not_busy(input string label);
      logic [15:0] status;
      int polls;
      polls = 0;
      status = 16'h1;
      while (status[1:0] != 0) begin
        ring_read(REGISTER_STATUS, status);
        polls++;
        if (polls > 200) begin
          abort($sformatf("%s: STATUS still %h after %0d reads", label, status, polls));
        end
      end
      u_scoreboard.invalidate_done();
      $display("  %s: STATUS idle after %0d reads", label, polls);
    endtask

    // Write CMD and read STATUS in the next ring cycle
    task start_invalidate(input string label, input int pending_wanted);
      logic [31:0] write_reply;
      logic [31:0] status_reply;
      u_ring.exchange_pair(u_ring.ring_word(0, 1'b1, 1'b0, REGISTER_CMD, 16'h1),
                           u_ring.ring_word(0, 1'b0, 1'b0, REGISTER_STATUS, 16'h0), write_reply, status_reply);
      if (!status_reply[0]) begin
        fail($sformatf("%s: STATUS %h in the cycle after the CMD write, busy expected", label, status_reply[15:0]));
      end
      if (pending_wanted >= 0 && int'(status_reply[1]) != pending_wanted) begin
        fail($sformatf("%s: STATUS %h, pending expected %0d", label, status_reply[15:0], pending_wanted));
      end
      $display("  %s: STATUS %h after the CMD write", label, status_reply[15:0]);
    endtask

    task invalidate_all(input string label);
      start_invalidate(label, 0);
      wait_not_busy(label);
    endtask

    // Tag upsets and the parity error count

    // Arm a flip of one bit of the tag word that holds a line, {16'b0, parity, tag}
    function void upset_tag(logic [43:0] line_address, int bit_index);
      for (int slot = 0; slot < l1d_tb_faults_pkg::TAG_UPSET_SLOTS; slot++) begin
        if (!l1d_tb_faults_pkg::tag_upset_armed[slot]) begin
          l1d_tb_faults_pkg::tag_upset_address[slot] = line_address[14:10];
          l1d_tb_faults_pkg::tag_upset_word[slot] = {16'b0, ^line_address[43:15], line_address[43:15]};
          l1d_tb_faults_pkg::tag_upset_bit[slot] = bit_index;
          l1d_tb_faults_pkg::tag_upset_armed[slot] = 1'b1;
          return;
        end
      end
      fail("no free slot to arm a tag upset");
    endfunction

    function void check_upsets_taken(string label);
      if (l1d_tb_faults_pkg::tag_upset_armed != 0) begin
        fail($sformatf("%s: %0d tag upsets were never read", label, $countones(l1d_tb_faults_pkg::tag_upset_armed)));
        l1d_tb_faults_pkg::tag_upset_armed = '0;
      end
    endfunction

    task check_parity_count(input string label, input int wanted);
      logic [15:0] status;
      repeat (PARITY_COUNT_RING_CYCLES) @(posedge ring_clk);
      ring_read(REGISTER_STATUS, status);
      if (int'(status[15:8]) != wanted) begin
        fail($sformatf("%s: STATUS %h, parity error count %0d expected", label, status, wanted));
      end else begin
        $display("  %s: parity error count %0d", label, status[15:8]);
      end
    endtask

    // Another core's write reaches the L2 only
    function void external_write(logic [43:0] byte_address, logic [31:0] value);
      u_l2.external_write(byte_address[43:2], value);
      u_scoreboard.external_write(byte_address[43:2], value);
    endfunction

    // Resets

    // Keep rst_n low for at least two edges, so that the driver and the scoreboard drop together whatever the
    // block takes at the first two edges after the fall
    task main_reset(int cycles);
      if (cycles < 2) begin
        abort("main reset shorter than two edges");
      end
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(cycles);
      @(negedge clk);
      rst_n = 1'b1;
    endtask

    task ring_reset(int cycles);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (cycles) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    endtask

    task start_up();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(6);
      repeat (4) @(posedge ring_clk);
      if (!in_ready) begin
        abort("in_ready still low after reset");
      end
      $display("bench: out of reset at cycle %0d", cycle);
    endtask

    // Random instructions over a small address pool
    function int random_instruction(int tag_base, int tags, int set_base, int sets, int store_percent);
      logic [43:0] lanes [16];
      logic [43:0] anchor;
      logic [43:0] words [3];
      logic [15:0] mask;
      int kind;
      int stride;
      int strides [5];
      bit store;

      strides = '{8, 32, 128, 1024, 36};
      anchor = address(tag_base + random_below(tags), set_base + random_below(sets), random_below(8), random_below(4),
                       random_below(8));
      kind = random_below(12);
      if (kind < 5) begin
        lanes_from(anchor, 4, lanes);
      end else if (kind < 7) begin
        stride = strides[random_below(5)];
        lanes_from(anchor, stride, lanes);
      end else if (kind < 9) begin
        for (int i = 0; i < 16; i++) begin
          lanes[i] = address(tag_base + random_below(tags), set_base + random_below(sets), random_below(8),
                             random_below(4), random_below(8));
        end
      end else if (kind < 10) begin
        for (int w = 0; w < 3; w++) begin
          words[w] = anchor + 44'(4 * random_below(40));
        end
        for (int i = 0; i < 16; i++) begin
          lanes[i] = words[random_below(3)];
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          lanes[i] = {anchor[43:7], 7'b0} + 44'(4 * random_below(32));
        end
      end

      // Set the ignored address bits now and then
      if (random_below(4) == 0) begin
        for (int i = 0; i < 16; i++) begin
          lanes[i][1:0] = 2'(random_below(4));
        end
      end

      kind = random_below(20);
      if (kind == 0) begin
        mask = '0;
      end else if (kind < 6) begin
        mask = 16'(next_random());
      end else begin
        mask = 16'hFFFF;
      end
      store = random_below(100) < store_percent;
      return send(store, lanes, mask);
    endfunction

    // Keep the driver fed with random traffic while traffic_on
    task background_traffic(int tag_base, int set_base, int store_percent);
      while (traffic_on) begin
        if (u_driver.waiting() < 4) begin
          void'(random_instruction(tag_base, 5, set_base, 4, store_percent));
        end else begin
          @(posedge clk);
        end
      end
    endtask

    // Change the L2's latencies, hold fills and withhold credits at random
    task l2_chaos();
      int pause;
      while (chaos_on) begin
        while (chaos_paused) begin
          u_l2.hold_all = 1'b0;
          u_l2.withhold_credits = 1'b0;
          @(posedge clk);
        end
        case (random_below(8))
          0: begin
            u_l2.hold_all = 1'b1;
            pause = 20 + random_below(150);
            while (!chaos_paused && pause > 0) begin
              @(posedge clk);
              pause--;
            end
            u_l2.hold_all = 1'b0;
          end
          1: begin
            u_l2.withhold_credits = 1'b1;
            pause = 20 + random_below(100);
            while (!chaos_paused && pause > 0) begin
              @(posedge clk);
              pause--;
            end
            u_l2.withhold_credits = 1'b0;
          end
          default: begin
            u_l2.read_latency_min = 1 + random_below(6);
            u_l2.read_latency_max = u_l2.read_latency_min + random_below(30);
            u_l2.credit_latency_min = 1 + random_below(2);
            u_l2.credit_latency_max = u_l2.credit_latency_min + random_below(10);
            u_l2.turnaround = 1 + random_below(3);
          end
        endcase
        pause = 50 + random_below(250);
        while (chaos_on && !chaos_paused && pause > 0) begin
          @(posedge clk);
          pause--;
        end
      end
      u_l2.hold_all = 1'b0;
      u_l2.withhold_credits = 1'b0;
    endtask

    // Measure a fill burst that the L2 releases at once
    task fill_burst(input bit two_records, output real bytes_per_cycle);
      logic [43:0] lanes [16];
      int tag;
      int reads_start;
      int log_start;
      int fills;
      longint first;
      longint last;

      wait_quiet();
      tag = fresh_tag(2);
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 16; k++) begin
        lanes_from(address(tag + k / 8, 9, k % 8, 0, 0), 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
        if (two_records) begin
          void'(send(1'b0, lanes, 16'hFFFF));
        end
      end
      wait_reads(reads_start, 64);
      wait_cycles(30);
      check_count("fill burst reads", u_l2.reads_total - reads_start, 64);
      log_start = u_l2.fill_log.size();
      u_l2.hold_all = 1'b0;
      wait_quiet();
      fills = u_l2.fill_log.size() - log_start;
      check_count("fill burst fills", fills, 64);
      first = u_l2.fill_log[log_start];
      last = u_l2.fill_log[u_l2.fill_log.size() - 1];
      bytes_per_cycle = 32.0 * real'(fills) / real'(last - first + 1);
      $display("  fill burst with %0d record(s) per sector: %0d fills in %0d cycles", two_records ? 2 : 1, fills,
               last - first + 1);
    endtask

    // Loads

    task test_loads();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      logic [43:0] other_line;
      int tag;
      int reads_start;
      int writes_start;
      int first;
      int last;
      int sequence_number;
      int numbers [4];
      longint start;
      longint stop;
      real cycles_per_warp;
      real ideal;

      $display("loads: miss, then hit");
      tag = fresh_tag();
      line_address = address(tag, 0, 0, 0, 0);
      lanes_from(line_address, 4, lanes);
      load_lanes("miss on sectors 0 and 1", lanes, 16'hFFFF, 2);
      wait_cycles(20);
      load_and_check("hit on sectors 0 and 1", lanes, 16'hFFFF, 0, sequence_number);
      check_count("lone hit, cycles to its first beat",
                  int'(u_scoreboard.first_beat_cycle[sequence_number] - u_scoreboard.accept_cycle[sequence_number]),
                  FIRST_BEAT_LATENCY);
      check_count("lone hit, cycles to its last lane",
                  int'(u_scoreboard.last_beat_cycle[sequence_number] - u_scoreboard.accept_cycle[sequence_number]),
                  LOAD_HIT_LATENCY);
      lanes_from(line_address + 64, 4, lanes);
      load_lanes("resident line, sectors 2 and 3 absent", lanes, 16'hFFFF, 2);
      lanes_from(line_address, 8, lanes);
      load_lanes("hit on the whole line", lanes, 16'hFFFF, 0);
      split_half_warps();

      $display("loads: merges into a pending entry");
      tag = fresh_tag();
      line_address = address(tag, 1, 3, 0, 0);
      // Hold the fill and merge two more loads into its entry
      hold_line(line_address);
      lanes_from(line_address, 4, lanes);
      reads_start = u_l2.reads_total;
      numbers[0] = send(1'b0, lanes, 16'h000F);
      wait_reads(reads_start, 1);
      numbers[1] = send(1'b0, lanes, 16'h00F0);
      numbers[2] = send(1'b0, lanes, 16'h00FF);
      wait_cycles(40);
      check_count("reads while three loads wait on one sector", u_l2.reads_total - reads_start, 1);
      if (u_scoreboard.done(numbers[0]) || u_scoreboard.done(numbers[2])) begin
        fail("a load completed while its fill was held");
      end
      free_line(line_address);
      for (int i = 0; i < 3; i++) begin
        wait_done(numbers[i]);
      end
      check_count("reads of the merged sector", reads_of(line_address), 1);

      $display("loads: sectors added to a pending line");
      tag = fresh_tag();
      line_address = address(tag, 2, 5, 0, 0);
      // Hold the fills, add sectors 2 and 3, then merge a load over sectors 1 and 2
      hold_line(line_address);
      reads_start = u_l2.reads_total;
      lanes_from(line_address, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 2);
      lanes_from(line_address + 64, 4, lanes);
      numbers[1] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 4);
      lanes_from(line_address + 32, 4, lanes);
      numbers[2] = send(1'b0, lanes, 16'hFFFF);
      wait_cycles(40);
      check_count("reads for three loads on one pending line", u_l2.reads_total - reads_start, 4);
      free_line(line_address);
      for (int i = 0; i < 3; i++) begin
        wait_done(numbers[i]);
      end
      for (int s = 0; s < 4; s++) begin
        check_count($sformatf("reads of sector %0d", s), reads_of(line_address + 44'(32 * s)), 1);
      end

      $display("loads: lines in all eight banks and four pairs");
      for (int column = 0; column < 2; column++) begin
        tag = fresh_tag();
        lanes_from(address(tag, 3, column, 0, 0), 32, lanes);
        load_lanes($sformatf("512-byte span, column %0d, miss", column), lanes, 16'hFFFF, 16);
        load_and_check($sformatf("512-byte span, column %0d, hit", column), lanes, 16'hFFFF, 0, sequence_number);
        check_count("beats of a 512-byte span hit", u_scoreboard.beat_count[sequence_number], 1);
      end

      $display("loads: uncoalesced lanes");
      tag = fresh_tag();
      for (int i = 0; i < 16; i++) begin
        lanes[i] = address(tag, 4 + i, i % 8, i % 4, i % 8);
      end
      load_lanes("sixteen lines over eight banks, miss", lanes, 16'hFFFF, 16);
      load_lanes("sixteen lines over eight banks, hit", lanes, 16'hFFFF, 0);
      tag = fresh_tag();
      for (int i = 0; i < 16; i++) begin
        lanes[i] = address(tag, 8 + i, 6, i % 4, 7 - i % 8);
      end
      load_lanes("sixteen lines in bank 6, miss", lanes, 16'hFFFF, 16);
      load_and_check("sixteen lines in bank 6, hit", lanes, 16'hFFFF, 0, sequence_number);
      check_count("beats of sixteen lines in one bank", u_scoreboard.beat_count[sequence_number], 16);

      $display("loads: partly coalesced lanes");
      tag = fresh_tag();
      line_address = address(tag, 5, 4, 0, 0);
      other_line = address(tag, 6, 4, 2, 0);
      for (int i = 0; i < 16; i++) begin
        lanes[i] = i < 8 ? line_address + 44'(4 * i) : other_line + 44'(4 * (i - 8));
      end
      load_lanes("two lines in one bank, miss", lanes, 16'hFFFF, 2);
      load_and_check("two lines in one bank, hit", lanes, 16'hFFFF, 0, sequence_number);
      check_count("beats of two lines in one bank", u_scoreboard.beat_count[sequence_number],
                  lookups_of(lanes, 16'hFFFF));

      $display("loads: lanes that share a word");
      tag = fresh_tag();
      for (int i = 0; i < 16; i++) begin
        lanes[i] = address(tag, 10, 1, 1, i % 4);
      end
      load_lanes("four lanes on each of four words, miss", lanes, 16'hFFFF, 1);
      load_lanes("four lanes on each of four words, hit", lanes, 16'hFFFF, 0);

      $display("loads: inactive lanes");
      tag = fresh_tag();
      for (int i = 0; i < 16; i++) begin
        lanes[i] = i % 2 == 1 ? address(tag, 11, 2, 1, i / 2) : address(tag + 1, 12 + i / 2, i % 8, 3, 1);
      end
      load_lanes("odd lanes active, even lanes elsewhere", lanes, 16'hAAAA, 1);
      load_lanes("a few active lanes", lanes, 16'h0280, 0);

      $display("loads: no active lane");
      reads_start = u_l2.reads_total;
      writes_start = u_l2.writes_total;
      void'(send(1'b0, lanes, 16'h0000));
      void'(send(1'b1, lanes, 16'h0000));
      wait_quiet();
      wait_cycles(30);
      check_count("L2 requests for instructions with no active lane",
                  u_l2.reads_total - reads_start + u_l2.writes_total - writes_start, 0);

      $display("loads: coalesced warp loads take two SEL cycles per lane group");
      tag = fresh_tag();
      for (int w = 0; w < 16; w++) begin
        lanes_from(address(tag, 13 + w / 8, w % 8, 0, 0), 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      wait_quiet();

      // Send sixteen warps back to back and time their beats
      reads_start = u_l2.reads_total;
      first = u_driver.pushed;
      for (int w = 0; w < 16; w++) begin
        line_address = address(tag, 13 + w / 8, w % 8, 0, 0);
        lanes_from(line_address, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
        lanes_from(line_address + 64, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      last = u_driver.pushed - 1;
      wait_quiet();
      check_count("L2 reads during the warp hit stream", u_l2.reads_total - reads_start, 0);
      beat_window(first, last, start, stop);
      cycles_per_warp = real'(stop - start + 1) / 16.0;
      ideal = 2.0 * real'(GROUP_CYCLES);
      $display("  LANES %0d: %0.2f cycles per warp load, %0.2f expected", LANES, cycles_per_warp, ideal);
      if (cycles_per_warp > ideal * 1.05 || cycles_per_warp < ideal - 0.01) begin
        fail($sformatf("warp loads take %0.2f cycles, expected %0.2f", cycles_per_warp, ideal));
      end
      for (int i = first; i <= last; i++) begin
        if (u_scoreboard.beat_count[i] != GROUP_CYCLES) begin
          fail($sformatf("half-warp hit %0d came in %0d beats, expected %0d", i, u_scoreboard.beat_count[i],
                         GROUP_CYCLES));
        end
      end

      consecutive_miss_stream();
      test_every_way();
      test_address_range();
    endtask

    // Send half-warps whose two lane groups fall in two pairs and so share one SEL cycle
    // From byte 96 of a line, lanes 0 to 7 read its last sector and lanes 8 to 15 the first sector of the next line,
    // one pair further on. Each beat then holds both groups from two rows, and a merge that ORs the rows before it
    // places their words returns lane j OR lane j+8 in both lanes.
    task split_half_warps();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      logic [31:0] low_word;
      logic [31:0] high_word;
      string place;
      string label;
      int tag;
      int sequence_number;
      int blind;
      int beats;
      int first_latency;
      int last_latency;

      $display("loads: unaligned half-warps over two pairs in one SEL cycle");
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        line_address = address(tag, 26, bank, 0, 0);
        install_line(line_address);
        install_line(line_address + 128);

        for (int order = 0; order < 2; order++) begin
          // Place group 0 at the end of the first line, or at the start of the second
          for (int i = 0; i < 16; i++) begin
            if (order == 0) begin
              lanes[i] = line_address + 44'(96 + 4 * i);
            end else begin
              lanes[i] = i < 8 ? line_address + 44'(128 + 4 * i) : line_address + 44'(96 + 4 * (i - 8));
            end
          end
          place = order == 0 ? "first" : "second";
          label = $sformatf("bank %0d and the next pair, group 0 in the %s line", bank, place);

          // Count the lanes that their partner lane's bits would leave unchanged
          blind = 0;
          for (int j = 0; j < 8; j++) begin
            low_word = u_scoreboard.predicted(lanes[j][43:2]);
            high_word = u_scoreboard.predicted(lanes[j + 8][43:2]);
            if ((low_word | high_word) == low_word || (low_word | high_word) == high_word) begin
              blind++;
            end
          end
          if (blind != 0) begin
            fail($sformatf("%s: %0d lane pairs would hide an OR of their words", label, blind));
          end

          // Load it and check that both groups came in one beat
          load_and_check(label, lanes, 16'hFFFF, 0, sequence_number);
          first_latency = int'(u_scoreboard.first_beat_cycle[sequence_number] -
                               u_scoreboard.accept_cycle[sequence_number]);
          last_latency = int'(u_scoreboard.last_beat_cycle[sequence_number] - u_scoreboard.accept_cycle[sequence_number]);
          beats = u_scoreboard.beat_count[sequence_number];
          if (beats != 1 || first_latency != FIRST_BEAT_LATENCY || last_latency != FIRST_BEAT_LATENCY) begin
            fail($sformatf("%s: %0d beats after %0d to %0d cycles, one beat after %0d expected", label, beats,
                           first_latency, last_latency, FIRST_BEAT_LATENCY));
          end else begin
            $display("  %s: one beat after %0d cycles", label, first_latency);
          end
        end
      end
    endtask

    // Stores

    task test_stores();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      int tag;
      int writes_start;
      int sequence_number;
      int reads_wanted;

      tag = fresh_tag(4);
      line_address = address(tag, 12, 2, 0, 0);
      install_line(line_address);

      $display("stores: partial and full sectors that hit");
      lanes_from(line_address + 12, 4, lanes);
      store_lanes("one word of sector 0", lanes, 16'h0001, 1);
      lanes_from(line_address, 4, lanes);
      load_lanes("sector 0 after the partial store", lanes, 16'h00FF, 0);
      lanes_from(line_address + 32, 4, lanes);
      store_lanes("all of sector 1", lanes, 16'h00FF, 1);
      load_lanes("sector 1 after the full store", lanes, 16'h00FF, 0);
      lanes_from(line_address + 64, 4, lanes);
      store_lanes("all of sector 2, then words 0 and 7 of sector 3", lanes, 16'h81FF, 2);
      lanes_from(line_address, 8, lanes);
      load_lanes("whole line after the stores", lanes, 16'hFFFF, 0);

      $display("stores: store to an absent line");
      line_address = address(tag + 1, 12, 2, 0, 0);
      lanes[0] = line_address + 8;
      lanes[1] = line_address + 20;
      store_lanes("two words of an absent sector", lanes, 16'h0003, 1);
      lanes_from(line_address, 4, lanes);
      load_lanes("the stored sector misses", lanes, 16'h00FF, 1);

      $display("stores: coalesced, two-sector and four-line stores, then loads of every lane");
      for (int resident = 1; resident >= 0; resident--) begin
        tag = fresh_tag(2);
        line_address = address(tag, 13, 4, 0, 0);
        if (resident == 1) begin
          install_line(line_address);
        end
        reads_wanted = resident == 1 ? 0 : 2;
        lanes_from(line_address, 4, lanes);
        store_lanes("64-byte coalesced store", lanes, 16'hFFFF, 2);
        load_lanes("every lane of the coalesced store", lanes, 16'hFFFF, reads_wanted);
        for (int i = 0; i < 16; i++) begin
          lanes[i] = line_address + 64 + 44'(32 * (i % 2) + 4 * (i / 2));
        end
        store_lanes("store over two sectors, lanes alternating", lanes, 16'hFFFF, 2);
        load_lanes("every lane of the two-sector store", lanes, 16'hFFFF, reads_wanted);
        line_address = address(tag + 1, 13, 1, 0, 0);
        if (resident == 1) begin
          lanes_from(line_address, 32, lanes);
          load_lanes("install four lines", lanes, 16'hFFFF, 16);
        end
        for (int i = 0; i < 16; i++) begin
          lanes[i] = line_address + 44'(128 * (i / 4) + 4 * (i % 4));
        end
        store_lanes("store over four lines", lanes, 16'hFFFF, 4);
        load_lanes("every lane of the four-line store", lanes, 16'hFFFF, resident == 1 ? 0 : 4);
        lanes_from(line_address + 4, 8, lanes);
        store_lanes("store over four sectors of one line", lanes, 16'hFFFF, 4);
        load_lanes("every lane of the four-sector store", lanes, 16'hFFFF, resident == 1 ? 0 : 3);
      end

      $display("stores: write-through order");
      tag = fresh_tag();
      line_address = address(tag, 14, 7, 0, 0);
      install_line(line_address);
      writes_start = u_l2.writes_total;
      for (int k = 0; k < 8; k++) begin
        lanes[0] = line_address + 4;
        lanes[1] = line_address + 44'(32 * (k % 2) + 8);
        void'(send(1'b1, lanes, 16'h0003));
      end
      wait_quiet();
      check_count("write-throughs of eight stores", u_l2.writes_total - writes_start, 12);
      lanes_from(line_address, 4, lanes);
      load_lanes("sectors 0 and 1 after the stores", lanes, 16'hFFFF, 0);
      line_address = address(tag + 1, 14, 7, 0, 0);
      writes_start = u_l2.writes_total;
      for (int k = 0; k < 6; k++) begin
        lanes_from(line_address + 44'(4 * k), 4, lanes);
        void'(send(1'b1, lanes, 16'h0007));
      end
      lanes_from(line_address, 4, lanes);
      load_lanes("absent sector after six stores", lanes, 16'h00FF, 1);
      wait_quiet();

      $display("stores: load after store and store after load on one word");
      tag = fresh_tag(3);
      line_address = address(tag, 15, 3, 1, 0);
      install_line({line_address[43:7], 7'b0});
      lanes_from(line_address + 8, 4, lanes);
      void'(send(1'b1, lanes, 16'h0001));
      load_and_check("hit right after a store", lanes, 16'h000F, 0, sequence_number);
      sequence_number = send(1'b0, lanes, 16'h0003);
      void'(send(1'b1, lanes, 16'h0001));
      wait_quiet();
      load_lanes("hit after the store that followed a load", lanes, 16'h0001, 0);
      line_address = address(tag + 1, 15, 3, 1, 0);
      lanes_from(line_address + 8, 4, lanes);
      void'(send(1'b1, lanes, 16'h0001));
      load_and_check("miss right after a store", lanes, 16'h000F, 1, sequence_number);
      line_address = address(tag + 2, 15, 3, 1, 0);
      lanes_from(line_address + 8, 4, lanes);
      sequence_number = send(1'b0, lanes, 16'h000F);
      void'(send(1'b1, lanes, 16'h0001));
      wait_quiet();
      load_lanes("miss after the store that followed a missing load", lanes, 16'h000F, 1);

      $display("stores: two lanes on one word");
      tag = fresh_tag();
      line_address = address(tag, 16, 5, 2, 0);
      install_line({line_address[43:7], 7'b0});
      lanes_from(line_address, 4, lanes);
      lanes[9] = line_address + 28;
      lanes[3] = line_address + 28;
      store_lanes("lanes 3 and 9 on word 7", lanes, 16'h020F, 1);
      lanes_from(line_address, 4, lanes);
      load_lanes("sector after the shared-word store", lanes, 16'h00FF, 0);

      $display("stores: inactive lanes");
      for (int i = 0; i < 16; i++) begin
        lanes[i] = i >= 4 && i < 8 ? line_address + 44'(4 * i) : address(tag + 1, 17 + i, i % 8, 0, 0);
      end
      store_lanes("four active lanes, the rest elsewhere", lanes, 16'h00F0, 1);
      lanes_from(line_address, 4, lanes);
      load_lanes("sector after the masked store", lanes, 16'h00FF, 0);

      test_fill_store_gap();
    endtask

    // Stale sectors

    task test_stale();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      int tag;
      int reads_start;
      int writes_start;
      int numbers [4];

      $display("stale: a line left with only superseded entries, in every bank");
      for (int bank = 0; bank < 8; bank++) begin
        only_superseded_entries(bank);
      end
      $display("stale: a superseded entry installs its sector that is not stale, in every bank");
      for (int bank = 0; bank < 8; bank++) begin
        superseded_entry_installs(bank);
      end

      $display("stale: R1, sector 0 valid, sector 1 pending, later store to lane 0's word");
      for (int variant = 0; variant < 2; variant++) begin
        tag = fresh_tag();
        line_address = address(tag, 14, 2, 0, 0);
        lanes_from(line_address, 4, lanes);
        load_lanes("install sector 0", lanes, 16'h00FF, 1);
        // Make sector 1 pending, then load both sectors and store behind the load
        hold_line(line_address);
        reads_start = u_l2.reads_total;
        lanes_from(line_address + 32, 4, lanes);
        numbers[0] = send(1'b0, lanes, 16'h00FF);
        wait_reads(reads_start, 1);
        lanes_over_two_sectors(line_address, lanes);
        numbers[1] = send(1'b0, lanes, 16'hFFFF);
        lanes[0] = variant == 0 ? line_address : line_address + 32;
        numbers[2] = send(1'b1, lanes, 16'h0001);
        wait_cycles(40);
        if (u_scoreboard.remaining_lanes[numbers[1]] != 16'hF0F0) begin
          fail($sformatf("two-sector load has lanes %h waiting, expected f0f0 (sector 1 only)",
                         u_scoreboard.remaining_lanes[numbers[1]]));
        end else begin
          $display("  sector-0 lanes returned in the lookup beat, sector-1 lanes wait");
        end
        check_count("reads while sector 1 is pending", u_l2.reads_total - reads_start, 1);
        free_line(line_address);
        wait_done(numbers[0]);
        wait_done(numbers[1]);
        wait_quiet();
        lanes_from(line_address, 4, lanes);
        load_lanes(variant == 0 ? "sector 0 after the store hits" : "sector 0 still hits", lanes, 16'h00FF, 0);
        lanes_from(line_address + 32, 4, lanes);
        load_lanes(variant == 0 ? "sector 1 was installed and hits" : "stale sector 1 was not installed", lanes,
                   16'h00FF, variant == 0 ? 0 : 1);
      end

      $display("stale: R1, stale sector 0 with pending sector 1");
      tag = fresh_tag();
      line_address = address(tag, 15, 6, 0, 0);
      hold_line(line_address);
      reads_start = u_l2.reads_total;
      writes_start = u_l2.writes_total;
      lanes_from(line_address, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 2);
      // Make sector 0 stale with a store, then load both sectors again in one lookup
      // A second lookup of the line would find sector 1 stale in the superseded entry and open a third entry.
      lanes[0] = line_address + 4;
      numbers[1] = send(1'b1, lanes, 16'h0001);
      lanes_over_two_sectors(line_address, lanes);
      numbers[2] = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 4);
      wait_cycles(30);
      check_count("write-throughs", u_l2.writes_total - writes_start, 1);
      check_count("reads of sector 0 by two entries", reads_of(line_address), 2);
      check_count("reads of sector 1 by two entries", reads_of(line_address + 32), 2);
      reads_start = u_l2.reads_total;
      numbers[3] = send(1'b0, lanes, 16'h0033);
      wait_cycles(40);
      $display("  a third load on the line while both entries wait made %0d reads", u_l2.reads_total - reads_start);
      free_line(line_address);
      for (int i = 0; i < 4; i++) begin
        wait_done(numbers[i]);
      end
      wait_quiet();
      load_lanes("the newer entry installed both sectors", lanes, 16'hFFFF, 0);

      $display("stale: store to a pending sector, then loads");
      tag = fresh_tag();
      line_address = address(tag, 16, 1, 3, 0);
      hold_line(line_address);
      reads_start = u_l2.reads_total;
      lanes_from(line_address, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 1);
      lanes[0] = line_address + 8;
      numbers[1] = send(1'b1, lanes, 16'h0001);
      wait_cycles(30);
      free_line(line_address);
      wait_done(numbers[0]);
      wait_quiet();
      lanes_from(line_address, 4, lanes);
      load_lanes("stale sector was not installed, next load misses", lanes, 16'h00FF, 1);
      load_lanes("then it hits", lanes, 16'h00FF, 0);

      $display("stale: stores and fills on one sector at every offset");
      u_l2.read_latency_min = 3;
      u_l2.read_latency_max = 3;
      for (int offset = 0; offset < 14; offset++) begin
        tag = fresh_tag();
        line_address = address(tag, 17 + offset % 8, offset % 8, offset % 4, 0);
        lanes_from(line_address, 4, lanes);
        numbers[0] = send(1'b0, lanes, 16'h00FF);
        wait_cycles(offset);
        lanes[0] = line_address + 44'(4 * (offset % 8));
        void'(send(1'b1, lanes, 16'h0001));
        lanes_from(line_address, 4, lanes);
        numbers[1] = send(1'b0, lanes, 16'h00FF);
        wait_quiet();
        load_lanes($sformatf("sector after a store %0d cycles behind its miss", offset), lanes, 16'h00FF, -1);
      end
      u_l2.read_latency_min = 4;
      u_l2.read_latency_max = 4;

      test_entry_limits();
    endtask

    // Wait until a load has only the given lanes left
    task wait_remaining(input string label, input int sequence_number, input logic [15:0] wanted);
      int waited;
      waited = 0;
      while (u_scoreboard.remaining_lanes[sequence_number] != wanted && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (u_scoreboard.remaining_lanes[sequence_number] != wanted) begin
        fail($sformatf("%s: lanes %h waiting, expected %h", label, u_scoreboard.remaining_lanes[sequence_number], wanted));
      end else begin
        $display("  %s: lanes %h waiting", label, wanted);
      end
    endtask

    // The model check's counterexample, load by load, from an empty set
    task only_superseded_entries(int bank);
      logic [43:0] line_address;
      logic [43:0] lanes [16];
      logic [43:0] others [3];
      logic [43:5] sector_0;
      logic [43:5] sector_1;
      int numbers [4];
      int reads_start;
      int tag;

      $display("  bank %0d", bank);
      tag = fresh_tag(4);
      line_address = address(tag, 21, bank, 0, 0);
      sector_0 = line_address[43:5];
      sector_1 = line_address[43:5] + 39'd1;
      u_l2.hold_sector[sector_0] = 1'b1;
      u_l2.hold_sector[sector_1] = 1'b1;

      // Load A on X.0 and X.1 opens E0
      reads_start = u_l2.reads_total;
      lanes_from(line_address, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 2);
      check_count("load A, reads of X.0 and X.1", u_l2.reads_total - reads_start, 2);

      // Make both sectors of E0 stale
      invalidate_all("first invalidate");

      // Load B on X.0 opens E1 on the same way and supersedes E0
      lanes_from(line_address + 4, 4, lanes);
      numbers[1] = send(1'b0, lanes, 16'h0001);
      wait_reads(reads_start, 3);
      wait_cycles(20);
      check_count("load B, reads of X.0 by E0 and E1", reads_of(line_address), 2);
      check_count("reads of X.1", reads_of(line_address + 32), 1);

      // Answer both reads of X.0 and keep A's read of X.1
      u_l2.hold_sector.delete(sector_0);
      wait_done(numbers[1]);
      wait_remaining("load A after both fills of X.0", numbers[0], 16'hFF00);
      wait_cycles(20);

      // Invalidate the X.0 that E1 installed, and leave E0 with X.1 pending and stale
      invalidate_all("second invalidate");

      // Load C on X.0 must take E0's way, since E0 still holds it
      lanes_from(line_address + 8, 4, lanes);
      load_and_check("load C of X.0", lanes, 16'h0001, 1, numbers[2]);

      // Load D on X.1 finds it pending and stale in E0
      reads_start = u_l2.reads_total;
      lanes_from(line_address + 44, 4, lanes);
      numbers[3] = send(1'b0, lanes, 16'h0001);
      wait_reads(reads_start, 1);
      wait_cycles(20);
      check_count("load D, reads of X.1 by E0 and a new entry", reads_of(line_address + 32), 2);

      // Answer A's and then D's read of X.1
      u_l2.hold_sector.delete(sector_1);
      wait_done(numbers[0]);
      wait_done(numbers[3]);
      wait_quiet();

      // Load, store and load both sectors, which must come from one way
      lanes_from(line_address, 4, lanes);
      load_lanes("X.0 and X.1 hit", lanes, 16'hFFFF, 0);
      store_lanes("store to X.0 and X.1", lanes, 16'hFFFF, 2);
      load_lanes("X.0 and X.1 hit with the stored data", lanes, 16'hFFFF, 0);

      // Fill the other three ways; a line held in two ways would leave room for two only
      for (int k = 0; k < 3; k++) begin
        others[k] = address(tag + 1 + k, 21, bank, 0, 0);
        lanes_from(others[k], 4, lanes);
        load_lanes($sformatf("install line %0d of the set", k + 2), lanes, 16'hFFFF, 2);
      end
      lanes_from(line_address, 4, lanes);
      load_lanes("X still hits with four lines in the set", lanes, 16'hFFFF, 0);
      for (int k = 0; k < 3; k++) begin
        lanes_from(others[k], 4, lanes);
        load_lanes($sformatf("line %0d of the set still hits", k + 2), lanes, 16'hFFFF, 0);
      end
    endtask

    // A superseded entry still installs a sector that it holds pending and not stale
    task superseded_entry_installs(int bank);
      logic [43:0] line_address;
      logic [43:0] lanes [16];
      logic [43:5] sector_1;
      logic [43:5] sector_2;
      int numbers [4];
      int reads_start;
      int latency;

      $display("  bank %0d", bank);
      line_address = address(fresh_tag(), 22, bank, 0, 0);
      sector_1 = line_address[43:5] + 39'd1;
      sector_2 = line_address[43:5] + 39'd2;
      lanes_from(line_address, 4, lanes);
      load_lanes("install Y.0", lanes, 16'h00FF, 1);

      // Load A on Y.1 and Y.2 opens E0 on the resident way, and a store makes Y.1 stale
      u_l2.hold_sector[sector_1] = 1'b1;
      u_l2.hold_sector[sector_2] = 1'b1;
      reads_start = u_l2.reads_total;
      lanes_from(line_address + 32, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 2);
      lanes[0] = line_address + 40;
      void'(send(1'b1, lanes, 16'h0001));

      // Load B on Y.0 and Y.1 hits Y.0 and supersedes E0 for Y.1, in one lookup
      lanes_over_two_sectors(line_address, lanes);
      numbers[1] = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 3);
      wait_remaining("load B after its lookup", numbers[1], 16'h00F0);
      check_count("reads of Y.1 by E0 and E1", reads_of(line_address + 32), 2);

      // Answer both reads of Y.1 and keep E0's read of Y.2
      u_l2.hold_sector.delete(sector_1);
      wait_done(numbers[1]);
      wait_remaining("load A after both fills of Y.1", numbers[0], 16'hFF00);
      wait_cycles(20);

      // Load C on Y.2 opens a new entry, whose read the L2 answers late
      u_l2.read_latency_min = 60;
      u_l2.read_latency_max = 60;
      reads_start = u_l2.reads_total;
      lanes_from(line_address + 64, 4, lanes);
      numbers[2] = send(1'b0, lanes, 16'h0003);
      wait_reads(reads_start, 1);
      u_l2.read_latency_min = 4;
      u_l2.read_latency_max = 4;
      check_count("reads of Y.2 by E0 and the new entry", reads_of(line_address + 64), 2);

      // Answer E0's read of Y.2, which installs the sector
      u_l2.hold_sector.delete(sector_2);
      wait_done(numbers[0]);

      // Load D on Y.2 hits before the new entry's fill arrives
      reads_start = u_l2.reads_total;
      numbers[3] = send(1'b0, lanes, 16'h00F0);
      wait_done(numbers[3]);
      latency = int'(u_scoreboard.first_beat_cycle[numbers[3]] - u_scoreboard.accept_cycle[numbers[3]]);
      check_count("load D of Y.2, reads", u_l2.reads_total - reads_start, 0);
      check_count("load D of Y.2, cycles to its beat", latency, FIRST_BEAT_LATENCY);
      if (u_scoreboard.done(numbers[2])) begin
        fail("load C completed before its late fill, so load D may not have been a hit");
      end
      wait_done(numbers[2]);
      wait_quiet();
      lanes_from(line_address, 8, lanes);
      load_lanes("whole line Y", lanes, 16'hFFFF, 1);
    endtask

    // Fills, queues and credits of the link

    task test_fills();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      logic [43:0] hit_line;
      int tag;
      int reads_start;
      int writes_start;
      int fills_start;
      int numbers [4];
      int sequence_number;
      longint stalls_start;
      real one_record;
      real two_records;

      $display("fills: several records on one sector");
      tag = fresh_tag();
      line_address = address(tag, 20, 3, 0, 0);
      hold_line(line_address);
      reads_start = u_l2.reads_total;
      fills_start = u_l2.fills_delivered;
      lanes_from(line_address, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'h0003);
      wait_reads(reads_start, 1);
      numbers[1] = send(1'b0, lanes, 16'h00F0);
      numbers[2] = send(1'b0, lanes, 16'h000C);
      numbers[3] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 2);
      wait_cycles(40);
      free_line(line_address);
      for (int i = 0; i < 4; i++) begin
        wait_done(numbers[i]);
      end
      wait_quiet();
      check_count("reads of sector 0 for four records", reads_of(line_address), 1);
      check_count("fills for four records on two sectors", u_l2.fills_delivered - fills_start, 2);

      $display("fills: fill queue full at %0d", FILL_CREDITS);
      // Queue a fill for every slot and more, four records each, so that slots drain slower than fills arrive
      tag = fresh_tag();
      u_l2.hold_all = 1'b1;
      u_l2.min_fill_credits = FILL_CREDITS;
      reads_start = u_l2.reads_total;
      for (int bank = 0; bank < (FILL_CREDITS + 3) / 4; bank++) begin
        lanes_from(address(tag, 21, bank, 0, 0), 8, lanes);
        for (int k = 0; k < 4; k++) begin
          void'(send(1'b0, lanes, 16'hFFFF));
        end
      end
      wait_reads(reads_start, 4 * ((FILL_CREDITS + 3) / 4));
      wait_cycles(40);
      u_l2.hold_all = 1'b0;
      wait_quiet();
      check_count("fill credits left at the L2 at the lowest point", u_l2.min_fill_credits, 0);

      $display("fills: request credits at zero");
      tag = fresh_tag(2);
      hit_line = address(tag + 1, 22, 4, 0, 0);
      install_line(hit_line);
      u_l2.withhold_credits = 1'b1;
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 20; k++) begin
        lanes_from(address(tag, 22 + k / 8, k % 8, 1, 0), 4, lanes);
        void'(send(1'b0, lanes, 16'h0001));
      end
      wait_reads(reads_start, REQUEST_CREDITS);
      wait_cycles(40);
      check_count("reads sent with credits withheld", u_l2.reads_total - reads_start, REQUEST_CREDITS);
      lanes_from(hit_line, 4, lanes);
      sequence_number = send(1'b0, lanes, 16'hFFFF);
      wait_done(sequence_number, 100);
      $display("  a hit completed while the block held no request credit");
      u_l2.withhold_credits = 1'b0;
      wait_quiet();

      $display("fills: request queue full");
      // Send whole-line misses, four on the request credits and one for every queue slot
      tag = fresh_tag(4);
      u_l2.withhold_credits = 1'b1;
      reads_start = u_l2.reads_total;
      stalls_start = u_driver.stalled_cycles;
      for (int k = 0; k < REQUEST_CREDITS / 4 + REQUEST_QUEUE_DEPTH; k++) begin
        lanes_from(address(tag + k / 8, 23, k % 8, 0, 0), 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      lanes_from(hit_line, 4, lanes);
      sequence_number = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, REQUEST_CREDITS);
      wait_cycles(200);
      check_count("reads sent with credits withheld", u_l2.reads_total - reads_start, REQUEST_CREDITS);
      if (u_driver.stalled_cycles == stalls_start) begin
        fail("in_ready never fell with the request queue full");
      end
      if (u_scoreboard.done(sequence_number)) begin
        fail("a load behind a full request queue completed");
      end
      u_l2.withhold_credits = 1'b0;
      wait_quiet();
      $display("  in_ready low for %0d cycles", u_driver.stalled_cycles - stalls_start);

      $display("fills: store data buffer full");
      tag = fresh_tag(2);
      u_l2.withhold_credits = 1'b1;
      reads_start = u_l2.reads_total;
      writes_start = u_l2.writes_total;
      for (int k = 0; k < 16; k++) begin
        lanes_from(address(tag, 24 + k / 8, k % 8, 2, 0), 4, lanes);
        void'(send(1'b0, lanes, 16'h0001));
      end
      wait_reads(reads_start, REQUEST_CREDITS);
      wait_quiet_loads();

      // Send eight stores with no credit left, then a hit behind them
      stalls_start = u_driver.stalled_cycles;
      for (int k = 0; k < 8; k++) begin
        lanes_from(address(tag + 1, 24, k, k % 4, 0), 4, lanes);
        void'(send(1'b1, lanes, 16'h0003));
      end
      lanes_from(hit_line, 4, lanes);
      sequence_number = send(1'b0, lanes, 16'hFFFF);
      wait_cycles(150);
      check_count("write-throughs sent with credits withheld", u_l2.writes_total - writes_start, 0);
      if (u_driver.stalled_cycles == stalls_start) begin
        fail("in_ready never fell with the store data buffer full");
      end
      if (u_scoreboard.done(sequence_number)) begin
        fail("a load behind a full store data buffer completed");
      end
      u_l2.withhold_credits = 1'b0;
      wait_quiet();
      check_count("write-throughs after the credits returned", u_l2.writes_total - writes_start, 8);
      for (int k = 0; k < 8; k++) begin
        lanes_from(address(tag + 1, 24, k, k % 4, 0), 4, lanes);
        load_lanes($sformatf("sector of store %0d", k), lanes, 16'h0003, 1);
      end

      fills_under_stream(8, 1);
      fills_under_stream(4, 20);

      $display("fills: R8 burst bandwidth");
      fill_burst(1'b0, one_record);
      fill_burst(1'b1, two_records);
      $display("FIGURE fill_bytes_per_cycle_one_record %0.2f", one_record);
      $display("FIGURE fill_bytes_per_cycle_two_records %0.2f", two_records);

      test_shared_fill_cycles();
      test_fill_rows();
      test_row_beats();
      test_pair_fills();
      test_fill_same_sector();
      test_fill_yield();
      second_pass_meets_arrival();
    endtask

    // Release a fill at every offset from one whose sector has two records
    // A fill that arrives in the cycle in which the other's "more" answer is captured must wait one cycle behind
    // its second pass, and at no other offset.
    task second_pass_meets_arrival();
      logic [43:0] lanes [16];
      logic [43:0] two_records;
      logic [43:0] one_record;
      int tag;
      int reads_start;
      int first;
      int second;
      int other;
      int behind;
      longint first_fill;
      longint other_fill;
      longint first_beat;
      longint second_beat;
      longint other_beat;
      longint wanted;

      $display("fills: a fill arrives at every offset from a fill that makes a second pass");
      behind = 0;
      for (int offset = 0; offset <= 10; offset++) begin
        wait_quiet();
        tag = fresh_tag();
        two_records = address(tag, 17, 0, 1, 0);
        one_record = address(tag, 17, 5, 2, 0);
        hold_line(two_records);
        hold_line(one_record);

        // Put two records on one sector of bank 0 and one record on a sector of bank 5
        reads_start = u_l2.reads_total;
        lanes_from(two_records, 4, lanes);
        first = send(1'b0, lanes, 16'h0001);
        wait_reads(reads_start, 1);
        lanes_from(two_records + 4, 4, lanes);
        second = send(1'b0, lanes, 16'h0001);
        lanes_from(one_record, 4, lanes);
        other = send(1'b0, lanes, 16'h0001);
        wait_reads(reads_start, 2);
        wait_cycles(20);

        // Release both fills the given number of cycles apart
        free_line(two_records);
        wait_cycles(offset);
        free_line(one_record);
        wait_done(first);
        wait_done(second);
        wait_done(other);
        first_fill = u_l2.fill_log[u_l2.fill_log.size() - 2];
        other_fill = u_l2.fill_log[u_l2.fill_log.size() - 1];
        first_beat = u_scoreboard.first_beat_cycle[first];
        second_beat = u_scoreboard.first_beat_cycle[second];
        other_beat = u_scoreboard.first_beat_cycle[other];

        // Check the two passes, then the other fill against the second pass
        wanted = first_fill + FILL_ISSUE_EDGES + FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES;
        if (first_beat != wanted || second_beat != wanted + SECOND_PASS_CYCLES) begin
          fail($sformatf("offset %0d: passes' beats %0d and %0d cycles after their fill, %0d and %0d expected", offset,
                         first_beat - first_fill, second_beat - first_fill, wanted - first_fill,
                         wanted + SECOND_PASS_CYCLES - first_fill));
        end
        wanted = other_fill + FILL_ISSUE_EDGES + FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES;
        if (wanted == second_beat) begin
          wanted++;
          behind++;
        end
        if (other_beat != wanted) begin
          fail($sformatf("second fill at +%0d: its beat %0d cycles after it, %0d expected",
                         other_fill - first_fill, other_beat - other_fill, wanted - other_fill));
        end else begin
          $display("  second fill at +%0d: its beat %0d cycles after it", other_fill - first_fill,
                   other_beat - other_fill);
        end
      end
      check_count("fills that met a second pass in the pick register", behind, 1);
    endtask

    // Release held fills under a hit stream into the other rows and time both
    // Every fill beat meets a lookup beat at MG and waits in the hold buffer. Fills spaced wider than the drain
    // wait leave each held beat alone in the buffer, where a drain request that fires twice costs a second cycle.
    task fills_under_stream(int loads, int spacing);
      logic [43:0] lanes [16];
      int tag;
      int reads_start;
      int first;
      int last;
      int fills;
      int stream_first;
      int stream_last;
      int log_start;
      int lost;
      longint fed_start;
      longint fed_stop;
      longint stream_start;
      longint stream_stop;
      longint last_fill;

      fills = 4 * loads;
      $display("fills: %0d fill beats meet a long lookup stream, a fill every %0d cycle(s)", fills, spacing);
      wait_quiet();
      tag = fresh_tag(2);
      for (int k = 0; k < 4; k++) begin
        install_line(address(tag, 25, k, 0, 0));
      end

      // Hold four fills for each load into banks 4 to 7, then release them under a hit stream into banks 0 to 3
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      first = u_driver.pushed;
      for (int k = 0; k < loads; k++) begin
        lanes_from(address(tag + 1, 25 + k / 4, 4 + k % 4, 0, 0), 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      last = u_driver.pushed - 1;
      wait_reads(reads_start, fills);
      wait_cycles(20);
      stream_first = u_driver.pushed;
      for (int k = 0; k < 240; k++) begin
        lanes_from(address(tag, 25, k % 4, 0, 0) + 44'(64 * (k / 4 % 2)), 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      stream_last = u_driver.pushed - 1;
      wait_cycles(30);
      log_start = u_l2.fill_log.size();
      u_l2.fill_spacing = spacing;
      u_l2.hold_all = 1'b0;
      wait_quiet();
      u_l2.fill_spacing = 1;

      // Check that held fill beats leave while the stream still runs
      beat_window(first, last, fed_start, fed_stop);
      beat_window(stream_first, stream_last, stream_start, stream_stop);
      last_fill = u_l2.fill_log[u_l2.fill_log.size() - 1];
      $display("  fills from cycle %0d to %0d, fill-fed beats from %0d to %0d, hit beats from %0d to %0d",
               u_l2.fill_log[log_start], last_fill, fed_start, fed_stop, stream_start, stream_stop);
      if (stream_stop < last_fill + 120) begin
        fail("hit stream ended before the fill beats could be starved");
      end

      // Allow the last fill's own latency, then a full hold buffer that drains one beat every nine cycles
      // The first drain cycle comes within sixteen cycles, because the oldest beat waits eight before MG asks for it.
      if (fed_stop > last_fill + FILL_ISSUE_EDGES + ISSUE_TO_BEAT + 16 + 9 * (HOLD_SLOTS - 1)) begin
        fail($sformatf("fill beats left %0d cycles after the last fill, while the hit stream ran to cycle %0d",
                       fed_stop - last_fill, stream_stop));
      end

      // Check that each held beat cost the stream one drain cycle at most
      lost = int'(stream_stop - stream_start + 1) - 240 * GROUP_CYCLES;
      $display("  hit stream of %0d lookups in %0d cycles, %0d given to %0d fill beats", 240 * GROUP_CYCLES,
               stream_stop - stream_start + 1, lost, fills);
      if (lost > fills) begin
        fail($sformatf("the hit stream lost %0d lookup cycles to %0d fill beats", lost, fills));
      end
    endtask

    task wait_quiet_loads(int limit = 4000);
      int waited;
      waited = 0;
      while (u_scoreboard.loads_in_flight != 0 || u_driver.waiting() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          abort("loads not complete");
        end
      end
    endtask

    // Entry and record credits

    task full_rate_lookups(input int tag, input int bank, input int sector, input string label);
      logic [43:0] lanes [16];
      int first;
      bit steady;

      first = u_driver.pushed;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 16; i++) begin
          lanes[i] = address(tag, 20 + k, bank, i < 4 ? 0 : sector, i % 4);
        end
        void'(send(1'b0, lanes, 16'h00FF));
      end
      wait_quiet();
      steady = 1'b1;
      for (int k = 1; k < 4; k++) begin
        if (u_scoreboard.accept_cycle[first + k] != u_scoreboard.accept_cycle[first] + k ||
            u_scoreboard.first_beat_cycle[first + k] != u_scoreboard.first_beat_cycle[first] + k) begin
          steady = 1'b0;
        end
      end
      if (!steady) begin
        fail($sformatf("%s: bank %0d took four miss lookups at %0d, %0d, %0d, %0d (hit beats), not back to back", label,
                       bank, u_scoreboard.first_beat_cycle[first], u_scoreboard.first_beat_cycle[first + 1],
                       u_scoreboard.first_beat_cycle[first + 2], u_scoreboard.first_beat_cycle[first + 3]));
      end else begin
        $display("  %s: bank %0d took four miss lookups in four cycles", label, bank);
      end
    endtask

    // Measure hit lookups into one bank and check every four-cycle window
    task hit_rate(input int tag, input int bank, input int lookups, input int most_in_four,
                            output real rate);
      logic [43:0] lanes [16];
      int first;
      int last;
      int in_window;
      longint start;
      longint stop;
      longint beat_cycles [$];

      first = u_driver.pushed;
      for (int k = 0; k < lookups; k++) begin
        lanes_from(address(tag, 20 + k % 4, bank, 0, 0), 4, lanes);
        void'(send(1'b0, lanes, 16'h00FF));
      end
      last = u_driver.pushed - 1;
      for (int k = first; k <= last; k++) begin
        wait_done(k);
      end
      start = u_scoreboard.first_beat_cycle[first];
      stop = start;
      for (int k = first; k <= last; k++) begin
        beat_cycles.push_back(u_scoreboard.first_beat_cycle[k]);
        if (u_scoreboard.first_beat_cycle[k] < start) begin
          start = u_scoreboard.first_beat_cycle[k];
        end
        if (u_scoreboard.first_beat_cycle[k] > stop) begin
          stop = u_scoreboard.first_beat_cycle[k];
        end
      end
      for (longint c = start; c <= stop; c++) begin
        in_window = 0;
        foreach (beat_cycles[i]) begin
          if (beat_cycles[i] >= c && beat_cycles[i] < c + 4) begin
            in_window++;
          end
        end
        if (in_window > most_in_four) begin
          fail($sformatf("bank %0d took %0d lookups in the four cycles from %0d, at most %0d allowed", bank, in_window,
                         c, most_in_four));
          break;
        end
      end
      rate = real'(lookups) / real'(stop - start + 1);
    endtask

    task test_credits();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      int prepared;
      int tag;
      int reads_start;
      int sequence_number;
      real rate;

      $display("credits: four lines with sector 0 valid in every bank");
      prepared = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        for (int k = 0; k < 4; k++) begin
          lanes_from(address(prepared, 20 + k, bank, 0, 0), 4, lanes);
          void'(send(1'b0, lanes, 16'h00FF));
        end
      end
      wait_quiet();

      $display("credits: four back-to-back miss lookups per bank before the stream");
      for (int bank = 0; bank < 8; bank++) begin
        full_rate_lookups(prepared, bank, 1, "before");
      end

      $display("credits: R2, a stream of twelve warp-load misses into bank 5");
      tag = fresh_tag(2);
      for (int w = 0; w < 12; w++) begin
        line_address = address(tag + w / 6, 24 + w % 6, 5, 0, 0);
        lanes_from(line_address, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
        lanes_from(line_address + 64, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      wait_quiet();
      $display("  stream complete");

      $display("credits: four back-to-back miss lookups per bank after the stream");
      for (int bank = 0; bank < 8; bank++) begin
        full_rate_lookups(prepared, bank, 2, "after");
      end

      $display("credits: R10, hits into bank 2 with no entry pending");
      hit_rate(prepared, 2, 48, 4, rate);
      $display("  %0.2f lookups per cycle", rate);
      if (rate < 0.95) begin
        fail($sformatf("hits into an idle bank at %0.2f lookups per cycle", rate));
      end

      $display("credits: R10, hits into bank 2 with one entry pending");
      tag = fresh_tag();
      line_address = address(tag, 28, 2, 0, 0);
      hold_line(line_address);
      reads_start = u_l2.reads_total;
      lanes_from(line_address, 4, lanes);
      sequence_number = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 1);
      wait_cycles(10);
      hit_rate(prepared, 2, 48, 3, rate);
      $display("FIGURE bank_hit_rate_one_pending %0.2f", rate);
      if (rate < 0.7) begin
        fail($sformatf("hits into a bank with one entry pending at %0.2f lookups per cycle, 0.75 expected", rate));
      end
      free_line(line_address);
      wait_quiet();

      $display("credits: R10, hits into bank 2 with four entries pending");
      tag = fresh_tag();
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 4; k++) begin
        line_address = address(tag, 28 + k, 2, 0, 0);
        hold_line(line_address);
        lanes_from(line_address, 4, lanes);
        void'(send(1'b0, lanes, 16'h00FF));
      end
      wait_reads(reads_start, 4);
      wait_cycles(10);
      // Load over banks 2 and 4 while bank 2 holds no entry credit
      for (int i = 0; i < 16; i++) begin
        lanes[i] = address(prepared, 20, i < 4 ? 2 : 4, 0, i % 4);
      end
      sequence_number = send(1'b0, lanes, 16'h00FF);
      wait_cycles(60);
      if (u_scoreboard.remaining_lanes[sequence_number] != 16'h000F) begin
        fail($sformatf("load over banks 2 and 4 has lanes %h waiting, expected 000f (bank 2 only)",
                       u_scoreboard.remaining_lanes[sequence_number]));
      end else begin
        $display("  bank 4 lanes returned, bank 2 lanes wait");
      end
      rate = (u_scoreboard.remaining_lanes[sequence_number] & 16'h000F) == 0 ? 1.0 / 60.0 : 0.0;
      $display("FIGURE bank_hit_rate_four_pending %0.2f", rate);
      for (int k = 0; k < 4; k++) begin
        free_line(address(tag, 28 + k, 2, 0, 0));
      end
      wait_done(sequence_number);
      wait_quiet();

      test_refused_room();
      test_record_limits();
    endtask

    // Queue room of a pair that its bank's credits refuse

    // Find the first beat of a load that returns the given lanes
    function longint beat_with(int sequence_number, logic [15:0] mask);
      for (int i = u_scoreboard.beat_log_cycle.size() - 1; i >= 0; i--) begin
        if (u_scoreboard.beat_log_sequence[i] == sequence_number && u_scoreboard.beat_log_mask[i] == mask) begin
          return u_scoreboard.beat_log_cycle[i];
        end
      end
      return -1;
    endfunction

    // Fill the request queue to all but free_rooms descriptors with request credits withheld, then keep a lookup
    // of bank 0 refused by its entry credits until a fill frees one of its entries
    // SEL reserves the pair's room in every cycle in which the pair is open, and the refused register hands it
    // back in the next cycle. The pair is then open in every cycle even with one descriptor free, so the lookup
    // issues in the first SEL cycle that counts the returned credit. A room that came back a cycle later would
    // leave the pair open only every other cycle, and one that never came back would leave it closed.
    task refused_room(input int free_rooms, input int offset);
      logic [43:0] lanes [16];
      logic [43:0] resident;
      logic [43:0] hit_line;
      logic [43:0] held [4];
      logic [43:0] others [6][2];
      int other_banks [6];
      int tag;
      int queued;
      int reads_start;
      int fills_start;
      int hit;
      int refused;
      int numbers [$];
      int waited;
      longint arrival;
      longint beat;
      longint wanted;
      string label;

      lanes_from({REGION, 32'b0}, 4, lanes);
      label = $sformatf("%0d descriptor(s) of room, fill %0d cycles into the refusals", free_rooms, 30 + offset);
      wait_quiet();
      tag = fresh_tag(4);
      other_banks = '{1, 2, 3, 4, 5, 7};
      queued = REQUEST_QUEUE_DEPTH - free_rooms;

      // Install sector 0 of the line that the refused lookup hits, and a line of bank 6 for hits
      resident = address(tag, 30, 0, 0, 0);
      hit_line = address(tag, 30, 6, 0, 0);
      lanes_from(resident, 4, lanes);
      load_lanes("install sector 0 of the refused line", lanes, 16'h00FF, 1);
      lanes_from(hit_line, 4, lanes);
      load_lanes("install sector 0 of the hit line", lanes, 16'h00FF, 1);
      wait_quiet();

      // Spend the sixteen request credits on four misses that take every entry of bank 0, and twelve more
      u_l2.withhold_credits = 1'b1;
      reads_start = u_l2.reads_total;
      for (int q = 0; q < 4; q++) begin
        held[q] = address(tag + 1 + q, 24 + q, 0, 0, 0);
        hold_line(held[q]);
        lanes[0] = held[q];
        numbers.push_back(send(1'b0, lanes, 16'h0001));
      end
      foreach (other_banks[i]) begin
        for (int k = 0; k < 2; k++) begin
          others[i][k] = address(tag + 1, 28 + k, other_banks[i], 0, 0);
          hold_line(others[i][k]);
        end
      end
      for (int n = 0; n < 12; n++) begin
        lanes[0] = others[n % 6][n / 6] + 44'(4 * (n % 8));
        numbers.push_back(send(1'b0, lanes, 16'h0001));
      end
      wait_reads(reads_start, REQUEST_CREDITS);

      // Queue one descriptor for each further sector of those twelve lines, up to the room wanted
      for (int s = 1; s < 4 && numbers.size() < REQUEST_CREDITS + queued; s++) begin
        for (int n = 0; n < 12 && numbers.size() < REQUEST_CREDITS + queued; n++) begin
          lanes[0] = others[n % 6][n / 6] + 44'(32 * s + 4 * (n % 8));
          numbers.push_back(send(1'b0, lanes, 16'h0001));
        end
      end
      wait_quiet_driver();
      wait_cycles(40);
      check_count($sformatf("%s, reads while the queue fills", label), u_l2.reads_total - reads_start,
                  REQUEST_CREDITS);
      check_count($sformatf("%s, descriptors queued", label), numbers.size() - REQUEST_CREDITS, queued);

      // Check that a hit still finds room
      lanes_from(hit_line, 4, lanes);
      hit = send(1'b0, lanes, 16'h00FF);
      wait_done(hit, 60);
      wait_cycles(20);

      // Offer the lookup that bank 0 refuses: lanes 0 to 3 hit sector 0 and lanes 4 to 7 miss on sector 1
      for (int i = 0; i < 8; i++) begin
        lanes[i] = resident + 44'(32 * (i / 4) + 4 * (i % 4));
      end
      refused = send(1'b0, lanes, 16'h00FF);
      waited = 0;
      while (!u_scoreboard.accept_cycle.exists(refused) && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(30 + offset);
      if (u_scoreboard.beat_count[refused] != 0) begin
        fail($sformatf("%s: bank 0 took a lookup with its four entries pending", label));
      end

      // Free one entry of bank 0 through its fill and time the lookup's beat
      fills_start = u_l2.fill_log.size();
      @(negedge clk);
      free_line(held[0]);
      waited = 0;
      while ((u_l2.fill_log.size() == fills_start || u_scoreboard.beat_count[refused] == 0) && waited < 60) begin
        @(posedge clk);
        waited++;
      end
      if (u_l2.fill_log.size() == fills_start) begin
        abort($sformatf("%s: the released fill never came", label));
      end
      arrival = u_l2.fill_log[fills_start];
      beat = beat_with(refused, 16'h000F);
      wanted = arrival + FILL_ISSUE_EDGES + CREDIT_RETURN_CYCLES + ISSUE_TO_BEAT;
      if (beat != wanted) begin
        fail($sformatf("%s: the refused lookup's beat came %0d cycles after the fill that freed its entry, %0d expected",
                       label, beat < 0 ? -1 : beat - arrival, wanted - arrival));
      end else begin
        $display("  %s: the refused lookup issued %0d SEL cycles after the fill that freed its entry", label,
                 wanted - arrival - ISSUE_TO_BEAT);
      end

      // Check that with the queue full no lookup finds room, and that no descriptor was lost
      wait_cycles(20);
      lanes_from(hit_line, 4, lanes);
      hit = send(1'b0, lanes, 16'h00FF);
      wait_cycles(100);
      if (queued + 1 == REQUEST_QUEUE_DEPTH && u_scoreboard.beat_count[hit] != 0) begin
        fail($sformatf("%s: a hit issued with %0d descriptors queued", label, REQUEST_QUEUE_DEPTH));
      end
      if (queued + 1 < REQUEST_QUEUE_DEPTH && u_scoreboard.beat_count[hit] == 0) begin
        fail($sformatf("%s: a hit found no room with %0d descriptors queued", label, queued + 1));
      end
      check_count($sformatf("%s, reads while the credits are withheld", label), u_l2.reads_total - reads_start,
                  REQUEST_CREDITS);
      reads_start = u_l2.reads_total;
      u_l2.withhold_credits = 1'b0;
      for (int q = 0; q < 4; q++) begin
        free_line(held[q]);
      end
      foreach (others[i, k]) begin
        free_line(others[i][k]);
      end
      wait_quiet();
      check_count($sformatf("%s, reads of the queued descriptors", label), u_l2.reads_total - reads_start,
                  queued + 1);
    endtask

    task wait_quiet_driver(int limit = 400);
      int waited;
      waited = 0;
      while (u_driver.waiting() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          abort("driver still holds instructions");
        end
      end
    endtask

    task test_refused_room();
      $display("credits: lookups refused by their credits with the request queue nearly full");
      refused_room(1, 0);
      refused_room(1, 1);
      refused_room(2, 0);
    endtask

    // Configuration ring and invalidate-all

    task test_ring();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      logic [43:0] lines [8];
      logic [31:0] word;
      logic [31:0] reply;
      logic [15:0] data;
      logic [31:0] value;
      int tag;
      int reads_start;
      int numbers [8];

      $display("ring: registers after reset");
      check_register(REGISTER_ID, ID_VALUE, "ID");
      check_register(REGISTER_CTRL, 16'h0001, "CTRL");
      check_register(REGISTER_CMD, 16'h0000, "CMD");
      check_register(REGISTER_STATUS, 16'h0000, "STATUS");
      check_register(8'h3C, 16'h0000, "unknown register");

      $display("ring: writes");
      ring_write(REGISTER_CTRL, 16'h0000);
      check_register(REGISTER_CTRL, 16'h0000, "CTRL after writing 0");
      ring_write(REGISTER_CTRL, 16'hFFFF);
      check_register(REGISTER_CTRL, 16'h0001, "CTRL after writing ffff");
      ring_write(REGISTER_ID, 16'h1234);
      check_register(REGISTER_ID, ID_VALUE, "ID after a write");
      ring_write(8'h77, 16'h5555);
      check_register(8'h77, 16'h0000, "unknown register after a write");

      $display("ring: words for later nodes and done words");
      for (int hop = 1; hop < 64; hop += 13) begin
        word = u_ring.ring_word(hop, 1'b1, 1'b0, REGISTER_CTRL, 16'h0000);
        u_ring.exchange(word, reply);
        if (reply != u_ring.forwarded(word)) begin
          fail($sformatf("word %h for hop %0d left as %h", word, hop, reply));
        end
        word = u_ring.ring_word(hop, 1'b0, 1'b1, REGISTER_ID, 16'hBEEF);
        u_ring.exchange(word, reply);
        if (reply != word) begin
          fail($sformatf("done word %h left as %h", word, reply));
        end
      end
      word = u_ring.ring_word(0, 1'b1, 1'b1, REGISTER_CTRL, 16'h0000);
      u_ring.exchange(word, reply);
      if (reply != word) begin
        fail($sformatf("done word %h at hop 0 left as %h", word, reply));
      end
      check_register(REGISTER_CTRL, 16'h0001, "CTRL after writes addressed elsewhere");
      for (int k = 0; k < 12; k++) begin
        u_ring.send(u_ring.ring_word(k % 3, k % 2 == 1 && k % 3 != 0, k % 5 == 0, REGISTER_ID + k % 4, 16'(k)));
      end
      repeat (16) @(posedge ring_clk);
      $display("  %0d ring words checked", u_ring.words_checked);
      check_register(REGISTER_CTRL, 16'h0001, "CTRL after a burst of words");

      $display("ring: invalidate-all with STATUS polling");
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        lines[bank] = address(tag, 18, bank, bank % 4, 0);
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("install a sector in bank %0d", bank), lanes, 16'h00FF, 1);
      end
      invalidate_all("invalidate");
      for (int bank = 0; bank < 8; bank++) begin
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("bank %0d misses after the invalidate", bank), lanes, 16'h00FF, 1);
      end
      ring_write(REGISTER_CMD, 16'h0000);
      check_register(REGISTER_STATUS, 16'h0000, "STATUS after writing CMD 0");
      check_register(REGISTER_CMD, 16'h0000, "CMD");
      for (int bank = 0; bank < 8; bank++) begin
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("bank %0d still hits after CMD 0", bank), lanes, 16'h00FF, 0);
      end

      $display("ring: second CMD while busy");
      tag = fresh_tag(2);
      reads_start = u_l2.reads_total;
      // Stall a load over five lines of bank 0 after four lookups, with a load behind it
      for (int i = 0; i < 16; i++) begin
        lanes[i] = address(tag, 5 + i % 5, 0, 0, i % 8);
      end
      for (int k = 0; k < 5; k++) begin
        hold_line(address(tag, 5 + k, 0, 0, 0));
      end
      numbers[0] = send(1'b0, lanes, 16'h001F);
      line_address = address(tag + 1, 10, 1, 0, 0);
      lanes_from(line_address, 4, lanes);
      numbers[1] = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 4);
      wait_cycles(20);
      check_count("reads of a load over five lines of bank 0, four entries", u_l2.reads_total - reads_start, 4);
      start_invalidate("first CMD behind a load in progress", 0);
      start_invalidate("second CMD", 1);
      repeat (10) @(posedge ring_clk);
      ring_read(REGISTER_STATUS, data);
      if (data[1:0] != 2'b11) begin
        fail($sformatf("STATUS %h while the first invalidate waits behind a load in progress, busy and pending expected",
                       data));
      end
      // Release the fills, so that the first invalidate runs before the load behind
      for (int k = 0; k < 5; k++) begin
        free_line(address(tag, 5 + k, 0, 0, 0));
      end
      wait_not_busy("both invalidates");
      wait_quiet();
      lanes_from(line_address, 4, lanes);
      load_lanes("line loaded between the two invalidates misses", lanes, 16'h00FF, 1);
      lanes_from(address(tag, 5, 0, 0, 0), 4, lanes);
      load_lanes("line filled before the first invalidate misses", lanes, 16'h00FF, 1);
      lanes_from(address(tag, 9, 0, 0, 0), 4, lanes);
      load_lanes("line of the last lane issued misses", lanes, 16'h00FF, 1);

      $display("ring: R5, a fill held across an invalidate while another core writes");
      for (int variant = 0; variant < 2; variant++) begin
        tag = fresh_tag();
        line_address = address(tag, 11, 3 + variant, 0, 0);
        hold_line(line_address);
        reads_start = u_l2.reads_total;
        lanes_from(line_address, 4, lanes);
        numbers[0] = send(1'b0, lanes, 16'h00FF);
        wait_reads(reads_start, 1);
        value = 32'hC0DE_0000 + 32'(variant);
        external_write(line_address + 20, value);
        invalidate_all("invalidate with a fill held");
        if (variant == 0) begin
          free_line(line_address);
          wait_done(numbers[0]);
          wait_cycles(20);
          load_lanes("load after the invalidate misses and sees the other core's write", lanes, 16'h00FF, 1);
        end else begin
          numbers[1] = send(1'b0, lanes, 16'h00FF);
          wait_reads(reads_start, 2);
          free_line(line_address);
          wait_done(numbers[0]);
          wait_done(numbers[1]);
          $display("  load during the held fill read the L2 again");
          load_lanes("and its fill was installed", lanes, 16'h00FF, 0);
        end
      end

      $display("ring: another core's write to a resident line");
      tag = fresh_tag();
      line_address = address(tag, 12, 7, 1, 0);
      lanes_from(line_address, 4, lanes);
      load_lanes("install", lanes, 16'h00FF, 1);
      external_write(line_address + 4, 32'hFEED_0001);
      load_lanes("hit before the invalidate", lanes, 16'h00FF, 0);
      invalidate_all("invalidate");
      load_lanes("miss after the invalidate", lanes, 16'h00FF, 1);

      $display("ring: invalidate during traffic");
      for (int k = 0; k < 40; k++) begin
        lanes_from(lines[k % 8], 4, lanes);
        void'(send(k % 7 == 3, lanes, k % 7 == 3 ? 16'h0001 : 16'h00FF));
      end
      invalidate_all("invalidate during traffic");
      wait_quiet();

      test_invalidate_stream();
      test_command_spacing();
    endtask

    // Resets

    task test_resets();
      logic [43:0] lanes [16];
      logic [43:0] lines [8];
      logic [15:0] data;
      int tag;
      int reads_start;
      int sequence_number;
      int polls;

      ring_write(REGISTER_CTRL, 16'h0000);

      $display("resets: main reset alone in mid-traffic");
      traffic_on = 1'b1;
      fork
        background_traffic(fresh_tag(5), 4, 25);
      join_none
      wait_cycles(300);
      main_reset(12);
      $display("  main reset released at cycle %0d", cycle);
      wait_cycles(300);
      traffic_on = 1'b0;
      wait_quiet();
      if (u_scoreboard.release_failures != 0) begin
        fail("the first instruction after the main reset was not taken at the fifth edge");
      end else begin
        $display("  the first instruction after the reset was taken at the fifth edge");
      end
      check_register(REGISTER_CTRL, 16'h0000, "CTRL kept across the main reset");

      $display("resets: main reset of two edges in mid-traffic");
      traffic_on = 1'b1;
      fork
        background_traffic(fresh_tag(5), 8, 30);
      join_none
      wait_cycles(200);
      main_reset(2);
      $display("  main reset released at cycle %0d", cycle);
      wait_cycles(200);
      traffic_on = 1'b0;
      wait_quiet();
      if (u_scoreboard.release_failures != 0) begin
        fail("the first instruction after the short main reset was not taken at the fifth edge");
      end else begin
        $display("  the first instruction after the short reset was taken at the fifth edge");
      end

      main_reset_in_fills();

      $display("resets: command written as the main reset starts");
      u_ring.send(u_ring.ring_word(0, 1'b1, 1'b0, REGISTER_CMD, 16'h0001));
      fork
        main_reset(80);
      join_none
      repeat (3) @(posedge ring_clk);
      ring_read(REGISTER_STATUS, data);
      if (!data[0]) begin
        fail($sformatf("STATUS %h during the main reset, busy expected until the main side runs the command", data));
      end else begin
        $display("  STATUS %h during the main reset", data);
      end
      wait_cycles(90);
      wait_not_busy("command across the main reset");
      wait_quiet();

      $display("resets: ring reset alone in mid-traffic");
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        lines[bank] = address(tag, 20, bank, 0, 0);
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("install a sector in bank %0d", bank), lanes, 16'h00FF, 1);
      end
      traffic_on = 1'b1;
      fork
        background_traffic(fresh_tag(5), 4, 25);
      join_none
      wait_cycles(50);

      // Reset the ring with words in flight, and send a word in its first cycle after
      for (int k = 0; k < 6; k++) begin
        u_ring.send(u_ring.ring_word(k % 2, 1'b0, 1'b0, REGISTER_ID, 16'h0));
      end
      repeat (2) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      u_ring.send_queue.delete();
      repeat (3) @(posedge ring_clk);
      u_ring.send(u_ring.ring_word(0, 1'b0, 1'b0, REGISTER_CTRL, 16'h0));
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      u_ring.received.delete();
      repeat (6) @(posedge ring_clk);
      if (u_ring.received.size() != 1) begin
        fail($sformatf("%0d words came back from the word sent in the first ring cycle after the ring reset",
                       u_ring.received.size()));
      end else if (u_ring.received[0][15:0] != 16'h0001) begin
        fail($sformatf("CTRL reads %h in the first ring cycle after the ring reset, 0001 expected",
                       u_ring.received[0][15:0]));
      end else begin
        $display("  CTRL read in the first ring cycle after the ring reset: 0001");
      end
      check_register(REGISTER_STATUS, 16'h0000, "STATUS after the ring reset");
      wait_cycles(200);
      traffic_on = 1'b0;
      wait_quiet();
      for (int bank = 0; bank < 8; bank++) begin
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("bank %0d still hits after the ring reset", bank), lanes, 16'h00FF, 0);
      end

      $display("resets: ring reset just after a CMD write");
      ring_write(REGISTER_CMD, 16'h0001);
      ring_reset(2);
      polls = 0;
      data = 16'h1;
      while (data[1:0] != 0 && polls < 100) begin
        ring_read(REGISTER_STATUS, data);
        polls++;
      end
      if (data[1:0] != 0) begin
        fail($sformatf("STATUS %h long after a ring reset", data));
      end else begin
        $display("  STATUS idle after %0d reads", polls);
      end
      check_register(REGISTER_CTRL, 16'h0001, "CTRL after the ring reset");
      wait_quiet();

      $display("resets: R4, reset while the banks are idle and hold lines");
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        lines[bank] = address(tag, 19, bank, 2, 0);
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("install a sector in bank %0d", bank), lanes, 16'h00FF, 1);
        load_lanes($sformatf("bank %0d hits", bank), lanes, 16'h00FF, 0);
      end
      wait_cycles(100);

      // Offer a load during the reset, so that it goes in the first cycle after
      reads_start = u_l2.reads_total;
      fork
        main_reset(20);
      join_none
      wait_cycles(3);
      lanes_from(lines[0], 4, lanes);
      sequence_number = send(1'b0, lanes, 16'h00FF);
      wait_done(sequence_number);
      if (u_scoreboard.release_failures != 0) begin
        fail("the load offered during the reset was not taken at the fifth edge after it");
      end
      check_count("bank 0 read again after the reset", u_l2.reads_total - reads_start, 1);
      for (int bank = 1; bank < 8; bank++) begin
        lanes_from(lines[bank], 4, lanes);
        load_lanes($sformatf("bank %0d misses after the reset", bank), lanes, 16'h00FF, 1);
      end
    endtask

    // Reset the block three fills into a burst of 32, with a load offered through the reset
    // The L2 sends a fill in every cycle until the reset, and the fills and reads in flight are lost with it.
    task main_reset_in_fills();
      logic [43:0] lanes [16];
      logic [43:0] lines [8];
      int tag;
      int reads_start;
      int fills_start;
      int sequence_number;
      int waited;

      $display("resets: main reset while a fill burst arrives");
      wait_quiet();
      tag = fresh_tag();
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      for (int bank = 0; bank < 8; bank++) begin
        lines[bank] = address(tag, 21, bank, 0, 0);
        lanes_from(lines[bank], 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      wait_reads(reads_start, 32);
      wait_cycles(20);
      fills_start = u_l2.fill_log.size();
      u_l2.hold_all = 1'b0;
      waited = 0;
      while (u_l2.fill_log.size() - fills_start < 3 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      fork
        main_reset(6);
      join_none
      wait_cycles(2);
      lanes_from(lines[0], 8, lanes);
      reads_start = u_l2.reads_total;
      sequence_number = send(1'b0, lanes, 16'hFFFF);
      wait_done(sequence_number);
      if (u_scoreboard.release_failures != 0) begin
        fail("the load offered during the reset in a fill burst was not taken at the fifth edge after it");
      end
      check_count("bank 0 line read again after the reset in a fill burst", u_l2.reads_total - reads_start, 4);
      reads_start = u_l2.reads_total;
      for (int bank = 1; bank < 8; bank++) begin
        lanes_from(lines[bank], 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      wait_quiet();
      check_count("lines of the cut burst read again", u_l2.reads_total - reads_start, 28);
    endtask

    // Tag parity errors

    // Upset the way of a line whose entry has written its tag, with lower entries held by other lines
    task upset_under_entry(input int bank, input int entry, inout int count);
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      logic [43:0] held [3];
      int held_numbers [3];
      int numbers [2];
      int reads_start;
      int tag;

      $display("  bank %0d, entry %0d", bank, entry);
      tag = fresh_tag(4);
      line_address = address(tag, 6, bank, 0, 0);
      lanes_from(line_address, 4, lanes);
      load_lanes("install sector 0", lanes, 16'h00FF, 1);

      // Take the lower entries with misses that wait
      reads_start = u_l2.reads_total;
      for (int k = 0; k < entry; k++) begin
        held[k] = address(tag + 1 + k, 10 + k, bank, 0, 0);
        hold_line(held[k]);
        lanes_from(held[k], 4, lanes);
        held_numbers[k] = send(1'b0, lanes, 16'h00FF);
      end
      wait_reads(reads_start, entry);

      // Open an entry on sectors 1 and 2, and let only the fill of sector 1 through
      u_l2.hold_sector[line_address[43:5] + 39'd2] = 1'b1;
      reads_start = u_l2.reads_total;
      lanes_from(line_address + 32, 4, lanes);
      numbers[0] = send(1'b0, lanes, 16'hFFFF);
      wait_reads(reads_start, 2);
      wait_remaining("load of sectors 1 and 2", numbers[0], 16'hFF00);

      // Free the lower entries again, since a lookup that joins an entry still needs an entry credit
      for (int k = 0; k < entry; k++) begin
        free_line(held[k]);
        wait_done(held_numbers[k]);
      end

      upset_tag(line_address, 13 * (4 * bank + entry) % 46);
      lanes_from(line_address, 4, lanes);
      load_and_check("sector 0 misses on the upset and joins the entry", lanes, 16'h00FF, 1, numbers[1]);
      check_upsets_taken("pending entry");
      count++;
      check_parity_count("upset under a pending entry", count);
      u_l2.hold_sector.delete(line_address[43:5] + 39'd2);
      wait_done(numbers[0]);
      wait_quiet();

      // Check that the first fill after the error wrote the tag again
      lanes_from(line_address, 4, lanes);
      load_lanes("sector 0 hits", lanes, 16'h00FF, 0);
      lanes_from(line_address + 64, 4, lanes);
      load_lanes("sector 2 hits", lanes, 16'h00FF, 0);
      check_parity_count("no error after the tag was written again", count);
      lanes_from(line_address + 32, 4, lanes);
      load_lanes("sector 1 was cleared with the way", lanes, 16'h00FF, 1);
    endtask

    task test_parity();
      logic [43:0] lanes [16];
      logic [43:0] lines [8];
      logic [43:0] line_address;
      logic [43:0] other_line;
      int bits [8];
      int tag;
      int count;
      int reads_start;
      int rounds;
      int numbers [2];

      bits = '{0, 28, 29, 45, 13, 30, 7, 21};
      count = 0;
      $display("parity: count after reset");
      check_parity_count("after reset", 0);

      $display("parity: upset in the way of the line looked up, in every bank");
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        line_address = address(tag, 3, bank, 0, 0);
        install_line(line_address);
        upset_tag(line_address, bits[bank]);
        lanes_from(line_address, 4, lanes);
        load_lanes($sformatf("bank %0d, sectors 0 and 1 with tag bit %0d flipped", bank, bits[bank]), lanes, 16'hFFFF,
                   2);
        check_upsets_taken("own way");
        count++;
        check_parity_count($sformatf("bank %0d", bank), count);
        load_lanes($sformatf("bank %0d, sectors 0 and 1 hit after the refetch", bank), lanes, 16'hFFFF, 0);
        lanes_from(line_address + 64, 4, lanes);
        load_lanes($sformatf("bank %0d, sectors 2 and 3 were cleared with the way", bank), lanes, 16'hFFFF, 2);
        check_parity_count($sformatf("bank %0d, no second error", bank), count);
      end

      $display("parity: upset in another way of the set");
      tag = fresh_tag(2);
      line_address = address(tag, 4, 5, 0, 0);
      other_line = address(tag + 1, 4, 5, 0, 0);
      lanes_from(line_address, 4, lanes);
      load_lanes("install the line looked up", lanes, 16'hFFFF, 2);
      lanes_from(other_line, 4, lanes);
      load_lanes("install the line with the upset", lanes, 16'hFFFF, 2);
      upset_tag(other_line, 29);
      lanes_from(line_address, 4, lanes);
      load_lanes("the line looked up still hits", lanes, 16'hFFFF, 0);
      check_upsets_taken("other way");
      count++;
      check_parity_count("upset in another way", count);
      lanes_from(other_line, 4, lanes);
      load_lanes("the line with the upset misses", lanes, 16'hFFFF, 2);
      load_lanes("and then hits", lanes, 16'hFFFF, 0);

      $display("parity: upsets in two ways count once");
      tag = fresh_tag(3);
      for (int k = 0; k < 3; k++) begin
        lines[k] = address(tag + k, 5, 6, 1, 0);
        lanes_from(lines[k], 4, lanes);
        load_lanes($sformatf("install line %0d", k), lanes, 16'h00FF, 1);
      end
      upset_tag(lines[0], 3);
      upset_tag(lines[1], 44);
      lanes_from(lines[2], 4, lanes);
      load_lanes("the third line hits", lanes, 16'h00FF, 0);
      check_upsets_taken("two ways");
      count++;
      check_parity_count("two ways in one lookup", count);
      for (int k = 0; k < 2; k++) begin
        lanes_from(lines[k], 4, lanes);
        load_lanes($sformatf("line %0d misses", k), lanes, 16'h00FF, 1);
      end

      $display("parity: upset under an entry that has written its tag, in every bank and entry");
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 4; entry++) begin
          upset_under_entry(bank, entry, count);
        end
      end

      $display("parity: a store meets an upset");
      tag = fresh_tag();
      line_address = address(tag, 7, 2, 0, 0);
      lanes_from(line_address, 4, lanes);
      load_lanes("install sector 0", lanes, 16'h00FF, 1);
      upset_tag(line_address, 17);
      lanes[0] = line_address + 12;
      store_lanes("store to a word of sector 0", lanes, 16'h0001, 1);
      check_upsets_taken("store");
      count++;
      check_parity_count("upset seen by a store", count);
      lanes_from(line_address, 4, lanes);
      load_lanes("sector 0 misses and reads the stored word", lanes, 16'h00FF, 1);
      load_lanes("and then hits", lanes, 16'h00FF, 0);

      $display("parity: counting switched off in CTRL");
      ring_write(REGISTER_CTRL, 16'h0000);
      wait_cycles(20);
      tag = fresh_tag();
      line_address = address(tag, 8, 7, 3, 0);
      lanes_from(line_address, 4, lanes);
      load_lanes("install sector 3", lanes, 16'h00FF, 1);
      upset_tag(line_address, 9);
      load_lanes("sector 3 misses on the upset", lanes, 16'h00FF, 1);
      check_upsets_taken("counting off");
      check_parity_count("error while counting is off", count);
      load_lanes("and then hits", lanes, 16'h00FF, 0);
      ring_write(REGISTER_CTRL, 16'h0001);
      wait_cycles(20);

      $display("parity: upsets in all eight banks at once until the count saturates");
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        lines[bank] = address(tag, 9, bank, 0, 0);
      end
      for (int i = 0; i < 16; i++) begin
        lanes[i] = lines[i % 8] + 44'(4 * (i / 8));
      end
      load_lanes("install sector 0 in every bank", lanes, 16'hFFFF, 8);
      rounds = (255 - count) / 8 + 2;
      for (int round = 0; round < rounds; round++) begin
        for (int bank = 0; bank < 8; bank++) begin
          upset_tag(lines[bank], (8 * round + bank) % 46);
        end
        reads_start = u_l2.reads_total;
        numbers[0] = send(1'b0, lanes, 16'hFFFF);
        wait_done(numbers[0]);
        if (u_l2.reads_total - reads_start != 8) begin
          fail($sformatf("round %0d: %0d reads after upsets in eight banks, expected 8", round,
                         u_l2.reads_total - reads_start));
        end
        check_upsets_taken("eight banks");
        count = count + 8 > 255 ? 255 : count + 8;
        if (round >= rounds - 3) begin
          check_parity_count($sformatf("round %0d of %0d", round + 1, rounds), count);
        end
      end

      $display("parity: the count across resets");
      ring_reset(4);
      check_register(REGISTER_CTRL, 16'h0001, "CTRL after the ring reset");
      check_parity_count("kept across a ring reset", count);
      main_reset(12);
      wait_cycles(10);
      check_parity_count("cleared by the main reset", 0);

      // Flip a tag that the reset left behind with no valid sector, which is no error
      upset_tag(lines[3], 11);
      for (int i = 0; i < 16; i++) begin
        lanes[i] = lines[3] + 44'(4 * (i % 8));
      end
      load_lanes("bank 3 misses after the reset", lanes, 16'h00FF, 1);
      check_upsets_taken("after the reset");
      load_lanes("and hits", lanes, 16'h00FF, 0);
      check_parity_count("bad parity in a way with no valid sector", 0);

      upset_then_victim(3);
      check_parity_count("upset before a victim choice", 1);
      $display("  %0d tag upsets taken", l1d_tb_faults_pkg::tag_upsets_taken);
    endtask

    // Load one sector of a line and check its L2 reads
    task load_sector(input string label, input logic [43:0] line_address, input int reads_wanted);
      logic [43:0] lanes [16];
      lanes_from(line_address, 4, lanes);
      load_lanes(label, lanes, 16'h00FF, reads_wanted);
    endtask

    // The victim after an upset is chosen from the valid bits as read, so the cleared way is not taken
    // The victim pointer is found first in a full set of the same bank and moved to way 0, because the
    // choice shows at the ports only once the pointer picks between the ways involved.
    task upset_then_victim(int bank);
      logic [43:0] full [4];
      logic [43:0] lines [6];
      int tag;
      int pointer;
      int reads_start;

      $display("parity: victim choice after an upset, bank %0d", bank);
      tag = fresh_tag(14);

      // Fill a set, so that ways 0 to 3 hold lines 0 to 3, then miss once more
      for (int k = 0; k < 4; k++) begin
        full[k] = address(tag + k, 26, bank, 0, 0);
        load_sector($sformatf("full set, line %0d", k), full[k], 1);
      end
      load_sector("full set, a fifth line", address(tag + 4, 26, bank, 0, 0), 1);

      // The first line that misses was in the pointer's way, and its refetch moves the pointer on again
      pointer = -1;
      for (int k = 0; k < 4 && pointer < 0; k++) begin
        reads_start = u_l2.reads_total;
        load_sector($sformatf("full set, line %0d again", k), full[k], -1);
        if (u_l2.reads_total != reads_start) begin
          pointer = k;
        end
      end
      if (pointer < 0) begin
        fail("no line of the full set was evicted");
        return;
      end
      $display("  victim pointer was at way %0d", pointer);
      pointer = (pointer + 2) % 4;
      for (int k = 0; pointer != 0; k++) begin
        load_sector("full set, move the pointer", address(tag + 5 + k, 26, bank, 0, 0), 1);
        pointer = (pointer + 1) % 4;
      end

      // Install lines 0 and 1 in ways 0 and 1 of a second set, and upset line 0
      for (int k = 0; k < 6; k++) begin
        lines[k] = address(tag + 8 + k, 27, bank, 0, 0);
      end
      load_sector("line 0", lines[0], 1);
      load_sector("line 1", lines[1], 1);
      upset_tag(lines[0], 5);

      // Line 2 misses beside the upset and takes way 2, line 3 takes the cleared way 0, line 4 way 3
      load_sector("line 2, beside the upset", lines[2], 1);
      check_upsets_taken("victim choice");
      load_sector("line 3", lines[3], 1);
      load_sector("line 4", lines[4], 1);

      // The pointer at way 0 then evicts line 3, not line 2
      load_sector("line 5, on the pointer's way", lines[5], 1);
      load_sector("line 2 still hits", lines[2], 0);
      load_sector("line 1 still hits", lines[1], 0);
      load_sector("line 4 still hits", lines[4], 0);
      load_sector("line 5 hits", lines[5], 0);
      load_sector("line 3 was evicted", lines[3], 1);
    endtask

    // Constrained random traffic

    task free_later(logic [43:0] held [$], int cycles);
      wait_cycles(cycles);
      foreach (held[k]) begin
        free_line(held[k]);
      end
    endtask

    task test_random();
      logic [43:0] lanes [16];
      logic [43:0] written [$];
      int tag;
      int count;
      int words;
      logic [43:0] byte_address;

      u_driver.scramble = 1'b1;
      u_driver.random_ids = 1'b1;
      vary_base = 1'b1;
      tag = fresh_tag(6);
      chaos_on = 1'b1;
      fork
        l2_chaos();
      join_none
      for (int round = 0; round < 8; round++) begin
        u_driver.gap_percent = random_below(3) * 15;
        $display("random: round %0d, %0d instructions so far, %0d errors", round, u_scoreboard.accepted, total_errors());
        for (count = 0; count < 300; count++) begin
          while (u_driver.waiting() >= 6) begin
            @(posedge clk);
          end
          void'(random_instruction(tag, 6, 0, 2, 30));
        end

        // Let another core write words that loads in flight wait for, then invalidate
        if (round % 2 == 1) begin
          written.delete();
          words = 2 + random_below(6);
          for (int k = 0; k < words; k++) begin
            byte_address = address(tag + random_below(6), random_below(2), random_below(8), random_below(4),
                                   random_below(8));
            for (int id = 0; id < 64; id++) begin
              if (u_scoreboard.flight_load[id] && random_below(3) == 0) begin
                for (int lane = 15; lane >= 0; lane--) begin
                  if (u_scoreboard.flight_remaining[id][lane]) begin
                    byte_address = {u_scoreboard.flight_word[id][lane], 2'b0};
                  end
                end
                break;
              end
            end
            if (!u_scoreboard.alternate.exists(byte_address[43:2])) begin
              hold_line(byte_address);
              external_write(byte_address, 32'(next_random()));
              written.push_back(byte_address);
            end
            wait_cycles(random_below(8));
          end
          fork
            free_later(written, 80);
          join_none
          if (random_below(2) == 0) begin
            start_invalidate("invalidate", 0);
            start_invalidate("second invalidate", -1);
            wait_not_busy("two invalidates");
          end else begin
            invalidate_all("invalidate");
          end
          foreach (written[k]) begin
            for (int i = 0; i < 16; i++) begin
              lanes[i] = written[k];
            end
            void'(send(1'b0, lanes, 16'h0001));
          end
        end
      end
      chaos_paused = 1'b1;
      wait_cycles(200);
      wait_quiet(20000);
      $display("random: %0d instructions, %0d loads completed", u_scoreboard.accepted, u_scoreboard.loads_completed);
    endtask

    // Sustained workload and figures

    task test_workload();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      int tag;
      int reads_start;
      int first;
      int last;
      int sequence_number;
      int first_latency;
      int latency;
      longint start;
      longint stop;
      real warp_cycles;
      real fill_rate;
      real miss_rate;
      real load_start;
      real idle_start;
      int resident_tag;
      int miss_tag;
      int choice;

      $display("workload: install 64 lines over all banks");
      tag = fresh_tag(6);
      resident_tag = tag;
      miss_tag = fresh_tag(64);
      for (int w = 0; w < 64; w++) begin
        lanes_from(address(tag, w / 8, w % 8, 0, 0), 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      wait_quiet();

      $display("workload: lone load hit");
      wait_cycles(30);
      lanes_from(address(tag, 0, 0, 0, 0), 4, lanes);
      load_and_check("lone hit", lanes, 16'hFFFF, 0, sequence_number);
      first_latency = int'(u_scoreboard.first_beat_cycle[sequence_number] - u_scoreboard.accept_cycle[sequence_number]);
      latency = int'(u_scoreboard.last_beat_cycle[sequence_number] - u_scoreboard.accept_cycle[sequence_number]);
      check_count("beats of the lone hit", u_scoreboard.beat_count[sequence_number], GROUP_CYCLES);
      if (latency > LOAD_HIT_LATENCY_LIMIT) begin
        fail($sformatf("load hit latency %0d cycles to the last lane, above the limit of %0d", latency,
                       LOAD_HIT_LATENCY_LIMIT));
      end else if (latency != LOAD_HIT_LATENCY) begin
        fail($sformatf("load hit latency %0d cycles to the last lane, the pipeline gives %0d", latency,
                       LOAD_HIT_LATENCY));
      end
      if (first_latency != FIRST_BEAT_LATENCY) begin
        fail($sformatf("lone hit's first beat after %0d cycles, the pipeline gives %0d", first_latency,
                       FIRST_BEAT_LATENCY));
      end
      $display("FIGURE load_hit_first_beat_latency %0d", first_latency);
      $display("FIGURE load_hit_latency %0d", latency);

      $display("workload: sustained warp hit stream");
      reads_start = u_l2.reads_total;
      first = u_driver.pushed;
      for (int w = 0; w < 128; w++) begin
        line_address = address(tag, (w % 64) / 8, w % 8, 0, 0);
        lanes_from(line_address, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
        lanes_from(line_address + 64, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      last = u_driver.pushed - 1;
      wait_quiet();
      check_count("L2 reads during the hit stream", u_l2.reads_total - reads_start, 0);
      beat_window(first, last, start, stop);
      warp_cycles = real'(stop - start + 1) / 128.0;
      $display("FIGURE warp_load_cycles %0.3f", warp_cycles);
      $display("FIGURE bank_lanes %0d", LANES);

      $display("workload: fill burst");
      fill_burst(1'b0, fill_rate);
      $display("FIGURE fill_bytes_per_cycle %0.2f", fill_rate);

      $display("workload: coalesced miss stream");
      wait_quiet();
      tag = fresh_tag(2);
      first = u_driver.pushed;
      for (int w = 0; w < 128; w++) begin
        line_address = address(tag + w / 64, (w / 8) % 8 + 8, w % 8, 0, 0);
        lanes_from(line_address, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
        lanes_from(line_address + 64, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      last = u_driver.pushed - 1;
      wait_quiet();
      beat_window(first, last, start, stop);
      miss_rate = 64.0 * real'(last - first + 1) / real'(stop - start + 1);
      $display("  %0d half-warps returned in %0d cycles", last - first + 1, stop - start + 1);
      $display("FIGURE miss_stream_bytes_per_cycle %0.2f", miss_rate);

      $display("workload: full load on all banks for 2 us");
      u_l2.read_latency_min = 4;
      u_l2.read_latency_max = 12;
      first = u_driver.pushed;
      reads_start = u_l2.reads_total;
      load_start = $realtime / 1ns;
      $display("FIGURE load_start_ns %0.1f", load_start);
      while ($realtime / 1ns - load_start < 2000.0) begin
        if (u_driver.waiting() >= 3) begin
          @(posedge clk);
          continue;
        end
        choice = random_below(100);
        line_address = address(resident_tag, random_below(8), random_below(8), 0, 0);
        if (choice < 55) begin
          lanes_from(line_address + 44'(64 * random_below(2)), 4, lanes);
          void'(send(1'b0, lanes, 16'hFFFF));
        end else if (choice < 70) begin
          lanes_from(line_address + 44'(4 * random_below(32)), 4, lanes);
          void'(send(1'b1, lanes, choice < 62 ? 16'hFFFF : 16'(next_random())));
        end else if (choice < 85) begin
          lanes_from(address(miss_tag + random_below(64), 16 + random_below(16), random_below(8), 0, 0) +
                     44'(64 * random_below(2)), 4, lanes);
          void'(send(1'b0, lanes, 16'hFFFF));
        end else begin
          void'(random_instruction(resident_tag, 1, 0, 8, 0));
        end
      end
      $display("FIGURE load_end_ns %0.1f", $realtime / 1ns);
      $display("  %0d instructions and %0d L2 reads in the load phase", u_driver.pushed - first,
               u_l2.reads_total - reads_start);
      wait_quiet();
      wait_cycles(50);

      $display("workload: idle for 1 us");
      idle_start = $realtime / 1ns;
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      while ($realtime / 1ns - idle_start < 1000.0) begin
        @(posedge clk);
      end
      $display("FIGURE idle_end_ns %0.1f", $realtime / 1ns);
    endtask

    // Addresses over the whole 44-bit range

    function logic [28:0] random_tag();
      return 29'(next_random());
    endfunction

    function logic [43:0] line_of(logic [28:0] tag, int set, int bank);
      return {tag, 5'(set), 1'(bank), 2'(bank >> 1), 7'b0};
    endfunction

    // Queue an instruction whose base lies a random distance below its lowest lane, so that lanes may carry past 4 GB
    function int send_any(bit store, logic [43:0] lanes [16], logic [15:0] mask);
      logic signed [43:0] distance;
      logic signed [43:0] lowest;
      logic signed [43:0] highest;
      longint unsigned room;
      logic [43:0] base;
      logic [43:0] offset;
      logic [511:0] offsets;
      logic [511:0] data;

      lowest = '0;
      highest = '0;
      for (int i = 1; i < 16; i++) begin
        distance = lanes[i] - lanes[0];
        if (distance < lowest) begin
          lowest = distance;
        end
        if (distance > highest) begin
          highest = distance;
        end
      end
      room = 64'hFFFF_FFFF - longint'(highest - lowest);
      base = lanes[0] + lowest - 44'(next_random() % (room + 1));
      for (int i = 0; i < 16; i++) begin
        offset = lanes[i] - base;
        if (offset[43:32] != 0) begin
          fail($sformatf("lane %0d at %h is out of reach of base %h", i, lanes[i], base));
        end
        offsets[32*i+:32] = offset[31:0];
        data[32*i+:32] = {16'(store_count), 8'(i), 8'hC5};
      end
      if (store) begin
        store_count++;
      end
      return u_driver.push(store, base, offsets, mask, data);
    endfunction

    task load_any(input string label, input logic [43:0] lanes [16], input logic [15:0] mask, input int reads_wanted);
      int reads_start;
      int sequence_number;
      reads_start = u_l2.reads_total;
      sequence_number = send_any(1'b0, lanes, mask);
      wait_done(sequence_number);
      if (reads_wanted >= 0) begin
        check_count($sformatf("%s, L2 reads", label), u_l2.reads_total - reads_start, reads_wanted);
      end
    endtask

    // Four lines of one set and column, lane i on sector i % 4 of the line in pair i / 4
    function void span_lanes(logic [28:0] tag, int set, int column, output logic [43:0] lanes [16]);
      for (int i = 0; i < 16; i++) begin
        lanes[i] = line_of(tag, set, 2 * (i / 4) + column) + 44'(32 * (i % 4) + 4 * ((3 * i + set) % 8));
      end
    endfunction

    function int beats_other_than(int first, int last, int wanted);
      int count;
      count = 0;
      for (int i = first; i <= last; i++) begin
        if (u_scoreboard.beat_count[i] != wanted) begin
          count++;
        end
      end
      return count;
    endfunction

    // Every set and way of every bank

    task test_every_way();
      logic [43:0] lanes [16];
      logic [28:0] tags [32][2][5];
      logic [28:0] tag;
      int reads_start;
      int first;
      int last;

      $display("loads: four lines in every set of every bank");

      // Empty the cache first, so that the four lines of each set take its four ways
      invalidate_all("empty every set");
      for (int set = 0; set < 32; set++) begin
        for (int column = 0; column < 2; column++) begin
          for (int k = 0; k < 5; k++) begin
            tag = random_tag();
            tags[set][column][k] = {tag[28:3], 3'(k)};
          end
        end
      end

      // Fill the four ways of each set one line at a time
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 4; k++) begin
        for (int set = 0; set < 32; set++) begin
          for (int column = 0; column < 2; column++) begin
            span_lanes(tags[set][column][k], set, column, lanes);
            void'(send_any(1'b0, lanes, 16'hFFFF));
          end
        end
      end
      wait_quiet(40000);
      check_count("reads to fill 1024 lines", u_l2.reads_total - reads_start, 4096);

      // Load all of them again, each span in one beat
      reads_start = u_l2.reads_total;
      first = u_driver.pushed;
      for (int set = 0; set < 32; set++) begin
        for (int column = 0; column < 2; column++) begin
          for (int k = 0; k < 4; k++) begin
            span_lanes(tags[set][column][k], set, column, lanes);
            void'(send_any(1'b0, lanes, 16'hFFFF));
          end
        end
      end
      last = u_driver.pushed - 1;
      wait_quiet(20000);
      check_count("reads to load the 1024 lines again", u_l2.reads_total - reads_start, 0);
      check_count("spans of four resident lines in more than one beat", beats_other_than(first, last, 1), 0);

      // Put a fifth line in every set, sector 0 first, so that the evicted line must leave no valid sector
      $display("loads: a fifth line in every set");
      reads_start = u_l2.reads_total;
      for (int set = 0; set < 32; set++) begin
        for (int column = 0; column < 2; column++) begin
          for (int i = 0; i < 16; i++) begin
            lanes[i] = line_of(tags[set][column][4], set, 2 * (i % 4) + column) + 44'(4 * ((i + set) % 8));
          end
          void'(send_any(1'b0, lanes, 16'h000F));
        end
      end
      wait_quiet(20000);
      check_count("reads of sector 0 of 256 fifth lines", u_l2.reads_total - reads_start, 256);
      reads_start = u_l2.reads_total;
      for (int set = 0; set < 32; set++) begin
        for (int column = 0; column < 2; column++) begin
          for (int i = 0; i < 16; i++) begin
            lanes[i] = line_of(tags[set][column][4], set, 2 * (i / 3 % 4) + column) + 44'(32 * (1 + i % 3) +
                                                                                          4 * ((5 * i + set) % 8));
          end
          void'(send_any(1'b0, lanes, 16'h0FFF));
        end
      end
      wait_quiet(20000);
      check_count("reads of sectors 1 to 3 of the fifth lines", u_l2.reads_total - reads_start, 768);
      reads_start = u_l2.reads_total;
      for (int set = 0; set < 32; set++) begin
        for (int column = 0; column < 2; column++) begin
          span_lanes(tags[set][column][4], set, column, lanes);
          void'(send_any(1'b0, lanes, 16'hFFFF));
        end
      end
      wait_quiet(20000);
      check_count("reads to load the fifth lines again", u_l2.reads_total - reads_start, 0);
    endtask

    // Sixteen lines of one bank from the top 8 KB of one 4 GB region into the next
    function void range_lanes(logic [11:0] region, int bank, int variant, output logic [43:0] lanes [16]);
      logic [43:0] start;
      start = {region, 32'hFFFF_E000} + 44'(((bank & 1) << 9) | ((bank >> 1) << 7));
      for (int j = 0; j < 16; j++) begin
        lanes[j] = start + 44'(1024 * j + 32 * (j % 4) + 4 * ((3 * j + bank + variant) % 8));
      end
    endfunction

    task test_address_range();
      logic [43:0] lanes [16];
      logic [11:0] regions [8];
      int reads_start;
      int writes_start;
      int first;
      int last;

      $display("loads: lanes across a 4 GB boundary, with every high address bit, held in the skid register");
      for (int round = 0; round < 2; round++) begin
        for (int n = 0; n < 8; n++) begin
          regions[n] = round == 0 ? 12'(next_random()) : ~regions[n];
        end
        if (round == 0) begin
          regions[0] = 12'hFFF;
        end

        // Miss on sixteen lines of each bank, instructions back to back
        reads_start = u_l2.reads_total;
        for (int n = 0; n < 8; n++) begin
          range_lanes(regions[n], n, 0, lanes);
          void'(send_any(1'b0, lanes, 16'hFFFF));
        end
        wait_quiet(20000);
        check_count($sformatf("round %0d, reads of 128 lines in 16 regions", round), u_l2.reads_total - reads_start,
                    128);

        // Hit on other words of the same sectors
        reads_start = u_l2.reads_total;
        first = u_driver.pushed;
        for (int n = 0; n < 8; n++) begin
          range_lanes(regions[n], n, 1, lanes);
          void'(send_any(1'b0, lanes, 16'hFFFF));
        end
        last = u_driver.pushed - 1;
        wait_quiet(20000);
        check_count($sformatf("round %0d, reads when they hit", round), u_l2.reads_total - reads_start, 0);
        check_count("sixteen-line hits in other than sixteen beats", beats_other_than(first, last, 16), 0);

        // Store into them and load the stored words
        writes_start = u_l2.writes_total;
        for (int n = 0; n < 8; n++) begin
          range_lanes(regions[n], n, 2, lanes);
          void'(send_any(1'b1, lanes, 16'hFFFF));
        end
        wait_quiet(20000);
        $display("  round %0d, %0d write-throughs of sixteen-line stores", round, u_l2.writes_total - writes_start);
        reads_start = u_l2.reads_total;
        for (int n = 0; n < 8; n++) begin
          range_lanes(regions[n], n, 2, lanes);
          void'(send_any(1'b0, lanes, 16'hFFFF));
        end
        wait_quiet(20000);
        check_count($sformatf("round %0d, reads when the stored words are loaded", round),
                    u_l2.reads_total - reads_start, 0);
      end
    endtask

    // Eight records and four entries of one bank at once

    task eight_records(int bank, int round);
      logic [43:0] lines [4];
      logic [43:0] lanes [16];
      logic [3:0] waits [8];
      int numbers [9];
      int sectors [4];
      int count;
      int sector;
      int reads_start;
      int line_indices [8];
      int line_index;
      int release_line;
      int release_sector;
      int orders [2][4];
      logic [15:0] miss_lanes;

      // The load that takes the fourth entry comes last, since no lookup passes four pending entries.
      // Keep every load in lane group 0, because each lookup that leaves lanes waiting takes a record of its own.
      waits = '{4'b0110, 4'b1110, 4'b0100, 4'b1000, 4'b0100, 4'b1111, 4'b0100, 4'b0101};
      line_indices = '{0, 0, 0, 1, 1, 2, 2, 3};
      orders = '{'{1, 3, 0, 2}, '{2, 0, 3, 1}};
      for (int q = 0; q < 4; q++) begin
        lines[q] = line_of(random_tag(), 8 + q, bank);
      end

      // Install sector 0 of the first two lines
      for (int q = 0; q < 2; q++) begin
        lanes_from(lines[q], 4, lanes);
        numbers[0] = send_any(1'b0, lanes, 16'h00FF);
        wait_done(numbers[0]);
      end

      // Hold every sector and send eight loads that each leave a record, and a hit behind them
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < 4; s++) begin
          u_l2.hold_sector[lines[q][43:5] + 39'(s)] = 1'b1;
        end
      end
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 8; k++) begin
        line_index = line_indices[k];
        count = 0;
        for (int s = 0; s < 4; s++) begin
          if (waits[k][s]) begin
            sectors[count] = s;
            count++;
          end
        end
        for (int j = 0; j < 16; j++) begin
          sector = line_index < 2 && j % 4 == 3 ? 0 : sectors[j % count];
          lanes[j] = lines[line_index] + 44'(32 * sector + 4 * ((j + k + 4 * round) % 8));
        end
        numbers[k] = send_any(1'b0, lanes, FIRST_GROUP);
      end
      lanes_from(lines[0], 4, lanes);
      numbers[8] = send_any(1'b0, lanes, 16'h00FF);
      wait_cycles(80);

      // Check that every lookup went through while the fills are held
      if (u_l2.reads_total - reads_start != 11) begin
        fail($sformatf("bank %0d: %0d reads for eight records, expected 11", bank, u_l2.reads_total - reads_start));
      end
      for (int k = 0; k < 8; k++) begin
        miss_lanes = line_indices[k] < 2 ? 16'h7777 & FIRST_GROUP : FIRST_GROUP;
        if (!u_scoreboard.accept_cycle.exists(numbers[k]) || u_scoreboard.remaining_lanes[numbers[k]] != miss_lanes) begin
          fail($sformatf("bank %0d: load %0d of eight waits on lanes %h, expected %h", bank, k,
                         u_scoreboard.accept_cycle.exists(numbers[k]) ? u_scoreboard.remaining_lanes[numbers[k]] : FIRST_GROUP,
                         miss_lanes));
        end
      end
      if (u_scoreboard.done(numbers[8])) begin
        fail($sformatf("bank %0d: a hit completed while four entries and eight records were taken", bank));
      end

      // Release the sectors one at a time, in an order that differs by round
      for (int step = 0; step < 16; step++) begin
        release_line = round == 0 ? step % 4 : 3 - step / 4;
        release_sector = round == 0 ? orders[0][step / 4] : orders[1][step % 4];
        u_l2.hold_sector.delete(lines[release_line][43:5] + 39'(release_sector));
        wait_cycles(3);
      end
      for (int k = 0; k < 9; k++) begin
        wait_done(numbers[k]);
      end
      wait_quiet();
    endtask

    task test_record_limits();
      $display("credits: eight records on four entries in every bank, twice, fills in two orders");
      for (int bank = 0; bank < 8; bank++) begin
        for (int round = 0; round < 2; round++) begin
          eight_records(bank, round);
        end
        $display("  bank %0d: sixteen loads over two rounds complete", bank);
      end
    endtask

    // Stale sectors in all four entries of a bank

    task four_stale_entries(int bank);
      logic [43:0] lines [4];
      logic [43:0] lanes [16];
      int numbers [4];
      int reads_start;

      for (int q = 0; q < 4; q++) begin
        lines[q] = line_of(random_tag(), 16 + q, bank);
        hold_line(lines[q]);
      end
      // Keep each load to one lookup, since a bank with four entries pending takes no further lookup
      reads_start = u_l2.reads_total;
      for (int q = 0; q < 4; q++) begin
        lanes_over_sectors(lines[q], lanes);
        numbers[q] = send_any(1'b0, lanes, FIRST_GROUP);
      end
      wait_reads(reads_start, 16);

      // Store to sector 0 and one other sector of every pending line, and let the stale bits sit
      for (int q = 0; q < 4; q++) begin
        lanes[0] = lines[q] + 44'(4 * (1 + q));
        lanes[1] = lines[q] + 44'(32 * (1 + q % 3) + 4 * (7 - q));
        for (int i = 2; i < 16; i++) begin
          lanes[i] = lanes[0];
        end
        void'(send_any(1'b1, lanes, 16'h0003));
      end
      wait_cycles(30);
      for (int q = 0; q < 4; q++) begin
        free_line(lines[q]);
      end
      for (int q = 0; q < 4; q++) begin
        wait_done(numbers[q]);
      end
      wait_quiet();

      // Load the lines again, which miss on the stored sectors only
      reads_start = u_l2.reads_total;
      for (int q = 0; q < 4; q++) begin
        lanes_from(lines[q], 8, lanes);
        void'(send_any(1'b0, lanes, 16'hFFFF));
      end
      wait_quiet();
      check_count($sformatf("bank %0d, reads of eight stale sectors in four entries", bank),
                  u_l2.reads_total - reads_start, 8);
    endtask

    // Store, load, store and load again on a pending line, so that entries supersede one another
    task superseded_chain(int bank);
      logic [43:0] line;
      logic [43:0] lanes [16];
      logic [43:0] store_lanes [16];
      int numbers [3];
      int reads_start;

      line = line_of(random_tag(), 20, bank);
      lanes_from(line + 96, 4, lanes);
      load_any("install sector 3", lanes, 16'h00FF, 1);
      hold_line(line);
      reads_start = u_l2.reads_total;

      // Keep each load to one lookup over both sectors, so that every entry reads both at any LANES
      lanes_over_two_sectors(line, lanes);
      for (int i = 0; i < 16; i++) begin
        store_lanes[i] = line + 12;
      end
      numbers[0] = send_any(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 2);
      void'(send_any(1'b1, store_lanes, 16'h0001));
      numbers[1] = send_any(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 4);
      store_lanes[0] = line + 52;
      void'(send_any(1'b1, store_lanes, 16'h0001));
      numbers[2] = send_any(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 6);
      wait_cycles(20);
      check_count($sformatf("bank %0d, reads of sector 0 by three entries", bank), reads_of(line), 3);
      check_count($sformatf("bank %0d, reads of sector 1 by three entries", bank), reads_of(line + 32), 3);
      free_line(line);
      for (int i = 0; i < 3; i++) begin
        wait_done(numbers[i]);
      end
      wait_quiet();
      load_any("the newest entry installed both sectors", lanes, 16'hFFFF, 0);
    endtask

    task test_entry_limits();
      $display("stale: stores to pending sectors of four entries in every bank");
      for (int bank = 0; bank < 8; bank++) begin
        four_stale_entries(bank);
      end
      $display("stale: superseded entries in every bank, fills held until all three wait");
      for (int bank = 0; bank < 8; bank++) begin
        superseded_chain(bank);
      end
    endtask

    // Fills for banks 4 to 7 share SEL cycles with a paced hit stream into banks 0 to 3
    task test_shared_fill_cycles();
      logic [43:0] lanes [16];
      logic [43:0] hit_lines [4];
      int reads_start;
      int log_start;
      int first;
      int last;
      int late;
      int overlapped;
      int sequence_number;
      longint latency;
      longint last_latency;

      $display("fills: fills share SEL cycles with a paced hit stream");
      wait_quiet();
      for (int bank = 0; bank < 4; bank++) begin
        hit_lines[bank] = line_of(random_tag(), 3, bank);
        lanes_from(hit_lines[bank], 8, lanes);
        load_any($sformatf("install a line in bank %0d", bank), lanes, 16'hFFFF, 4);
      end

      // Take four entries in each of banks 4 to 7, one lookup per line
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 16; k++) begin
        lanes_over_sectors(line_of(random_tag(), 4 + k / 4, 4 + k % 4), lanes);
        void'(send_any(1'b0, lanes, FIRST_GROUP));
      end
      wait_reads(reads_start, 64);
      wait_cycles(20);

      // Release the fills one every three cycles under the stream
      // Offer each hit a fixed time after the one before was accepted. A hit accepted while the one before still
      // issues its second lane group is held a cycle by stall, and that delay is not the fill's.
      log_start = u_l2.fill_log.size();
      u_l2.fill_spacing = 3;
      u_l2.hold_all = 1'b0;
      first = u_driver.pushed;
      for (int k = 0; k < 150; k++) begin
        lanes_from(hit_lines[k % 4], 8, lanes);
        sequence_number = send_any(1'b0, lanes, 16'hFFFF);
        while (!u_scoreboard.accept_cycle.exists(sequence_number)) begin
          @(posedge clk);
        end
        wait_cycles(2 * GROUP_CYCLES - 2);
      end
      last = u_driver.pushed - 1;
      wait_quiet();
      u_l2.fill_spacing = 1;
      $display("  %0d hits of %0d lookups each accepted in %0d cycles", last - first + 1, GROUP_CYCLES,
               u_scoreboard.accept_cycle[last] - u_scoreboard.accept_cycle[first] + 1);

      // Check that no lookup of a hit lost a cycle to a fill
      // The pacing absorbs a delay to a later lane group, so the last beat is checked as well as the first.
      late = 0;
      for (int i = first; i <= last; i++) begin
        latency = u_scoreboard.first_beat_cycle[i] - u_scoreboard.accept_cycle[i];
        last_latency = u_scoreboard.last_beat_cycle[i] - u_scoreboard.accept_cycle[i];
        if (latency != FIRST_BEAT_LATENCY || last_latency != FIRST_BEAT_LATENCY + GROUP_CYCLES - 1) begin
          late++;
          if (late <= 3) begin
            $display("  hit %0d, accepted at cycle %0d, took %0d cycles to its first beat and %0d to its last",
                     i - first, u_scoreboard.accept_cycle[i], latency, last_latency);
          end
        end
      end
      overlapped = 0;
      for (int i = log_start; i < u_l2.fill_log.size(); i++) begin
        if (u_l2.fill_log[i] > u_scoreboard.accept_cycle[first] && u_l2.fill_log[i] < u_scoreboard.accept_cycle[last]) begin
          overlapped++;
        end
      end
      if (overlapped < 56) begin
        fail($sformatf("only %0d of 64 fills arrived during the stream", overlapped));
      end else begin
        $display("  %0d of 64 fills arrived during the stream", overlapped);
      end
      check_count($sformatf("hits of the stream with beats at other than %0d to %0d cycles", FIRST_BEAT_LATENCY,
                            FIRST_BEAT_LATENCY + GROUP_CYCLES - 1), late, 0);
    endtask

    // Fills back to back into banks of different rows

    // Each fill feeds a one-lane record, so that the hits that follow are the only reads of most of its words
    // The fills come in the order of their reads: sector by sector over the banks, or bank by bank.
    task fill_row_burst(input string label, input int banks [8], input int bank_count, input int sectors,
                        input int set, input bit bank_major, output real bytes_per_cycle);
      logic [43:0] lanes [16];
      logic [43:0] sector_address;
      int record_of [logic [43:5]];
      int tag;
      int bank;
      int sector;
      int reads_start;
      int log_start;
      int credits_start;
      int fills;
      int gaps;
      int late_beats;
      int late_credits;
      longint arrival;
      longint beat;
      longint credit;
      longint first;
      longint last;

      wait_quiet();
      tag = fresh_tag();
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      for (int k = 0; k < sectors * bank_count; k++) begin
        bank = bank_major ? banks[k / sectors] : banks[k % bank_count];
        sector = bank_major ? k % sectors : k / bank_count;
        sector_address = address(tag, set, bank, sector, (k + sector) % 8);
        lanes_from(sector_address, 4, lanes);
        record_of[sector_address[43:5]] = send(1'b0, lanes, 16'h0001);
      end
      wait_reads(reads_start, bank_count * sectors);
      wait_cycles(30);
      log_start = u_l2.fill_log.size();
      credits_start = u_l2.credit_log.size();
      u_l2.hold_all = 1'b0;
      wait_quiet();

      // Check that the fills came back to back
      fills = u_l2.fill_log.size() - log_start;
      check_count($sformatf("%s, fills", label), fills, bank_count * sectors);
      gaps = 0;
      for (int i = log_start + 1; i < u_l2.fill_log.size(); i++) begin
        if (u_l2.fill_log[i] != u_l2.fill_log[i - 1] + 1) begin
          gaps++;
        end
      end
      check_count($sformatf("%s, gaps between fills", label), gaps, 0);
      first = u_l2.fill_log[log_start];
      last = u_l2.fill_log[u_l2.fill_log.size() - 1];
      bytes_per_cycle = 32.0 * real'(fills) / real'(last - first + 1);

      // Time each fill's record beat and slot credit from the fill's own arrival
      // With no slot waiting, SEL issues each pass at A+3 and the bank's port registers present it at A+4, so its
      // beat follows ISSUE_TO_BEAT edges after the SEL edge, and its slot's credit reaches the L2 at A+9. A row
      // copy that took a neighbour's fill would also put that fill's word in this record's lane.
      late_beats = 0;
      late_credits = 0;
      for (int j = 0; j < fills; j++) begin
        arrival = u_l2.fill_log[log_start + j];
        beat = -1;
        if (record_of.exists(u_l2.fill_address_log[log_start + j])) begin
          beat = u_scoreboard.first_beat_cycle[record_of[u_l2.fill_address_log[log_start + j]]];
        end
        credit = credits_start + j < u_l2.credit_log.size() ? u_l2.credit_log[credits_start + j] : -1;
        if (beat != arrival + FILL_ISSUE_EDGES + ISSUE_TO_BEAT) begin
          late_beats++;
          if (late_beats <= 3) begin
            $display("  %s: fill %0d at %h, record beat %0d cycles after it", label, j,
                     {u_l2.fill_address_log[log_start + j], 5'b0}, beat - arrival);
          end
        end
        if (credit != arrival + FILL_LOOP_CREDIT) begin
          late_credits++;
          if (late_credits <= 3) begin
            $display("  %s: fill %0d, its credit sampled %0d edges after it", label, j, credit - arrival);
          end
        end
      end
      check_count($sformatf("%s, record beats not %0d cycles after their fill", label,
                            FILL_ISSUE_EDGES + ISSUE_TO_BEAT), late_beats, 0);
      check_count($sformatf("%s, credits not sampled %0d edges after their fill", label, FILL_LOOP_CREDIT),
                  late_credits, 0);

      // Read every word of every filled sector, which must all hit
      reads_start = u_l2.reads_total;
      for (int i = 0; i < bank_count; i++) begin
        for (int s = 0; s < sectors; s += 2) begin
          lanes_from(address(tag, set, banks[i], s, 0), 4, lanes);
          void'(send(1'b0, lanes, sectors - s >= 2 ? 16'hFFFF : 16'h00FF));
        end
      end
      wait_quiet();
      check_count($sformatf("%s, L2 reads while every installed word is loaded", label),
                  u_l2.reads_total - reads_start, 0);
    endtask

    task test_fill_rows();
      int banks [8];
      real rate;
      real worst;

      $display("fills: fills for banks 2 and 5 on consecutive cycles");
      banks = '{2, 5, 0, 0, 0, 0, 0, 0};
      fill_row_burst("banks 2 and 5", banks, 2, 1, 13, 1'b0, rate);

      $display("fills: fills for banks 4 and 5, in one row, on consecutive cycles");
      banks = '{4, 5, 0, 0, 0, 0, 0, 0};
      fill_row_burst("banks 4 and 5", banks, 2, 1, 13, 1'b0, rate);

      // Burst into every bank of every row in three orders, each fill timed through the landing register
      $display("fills: 32 back-to-back fills, each into another row than the one before");
      banks = '{0, 2, 4, 6, 1, 3, 5, 7};
      fill_row_burst("all rows", banks, 8, 4, 14, 1'b0, rate);
      worst = rate;
      $display("fills: 32 back-to-back fills, the two banks of each row in turn");
      banks = '{0, 1, 2, 3, 4, 5, 6, 7};
      fill_row_burst("row by row", banks, 8, 4, 18, 1'b0, rate);
      worst = rate < worst ? rate : worst;
      $display("fills: 32 back-to-back fills, four into each bank in turn");
      banks = '{0, 2, 4, 6, 1, 3, 5, 7};
      fill_row_burst("bank by bank", banks, 8, 4, 19, 1'b1, rate);
      worst = rate < worst ? rate : worst;
      $display("FIGURE fill_rows_bytes_per_cycle %0.2f", worst);
      if (worst < 32.0 / 1.05) begin
        fail($sformatf("fill bursts over all rows at %0.2f bytes per cycle, below 32 by more than 5%%", worst));
      end
    endtask

    // A fill and another instruction's hit in adjacent rows

    // Release the held fill at a given offset from the hit's acceptance, and check both beats at out_*
    task row_beat_round(input int fill_bank, input logic [43:0] hit_line, input int offset, inout int shared_rounds,
                        inout string offsets);
      logic [43:0] lanes [16];
      logic [43:0] miss_line;
      int reads_start;
      int waiting;
      int hit;
      int sel_offset;
      longint arrival;
      longint accepted;
      longint hit_beat;
      longint fill_beat;
      longint fill_beat_wanted;

      miss_line = address(fresh_tag(), 16, fill_bank, 0, 0);
      hold_line(miss_line);
      reads_start = u_l2.reads_total;
      lanes_from(miss_line, 4, lanes);
      waiting = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 1);
      wait_cycles(20);

      // Free the fill at a falling edge, so that it arrives two edges later, and offer the hit after a rising edge
      lanes_from(hit_line, 4, lanes);
      for (int c = 0; c < 6; c++) begin
        @(negedge clk);
        if (c == offset + 2) begin
          free_line(miss_line);
        end
        @(posedge clk);
        if (c == 2) begin
          hit = send(1'b0, lanes, 16'h00FF);
        end
      end
      wait_done(waiting, 200);
      wait_done(hit, 200);

      arrival = u_l2.fill_log[u_l2.fill_log.size() - 1];
      accepted = u_scoreboard.accept_cycle[hit];
      hit_beat = u_scoreboard.first_beat_cycle[hit];
      fill_beat = u_scoreboard.first_beat_cycle[waiting];
      sel_offset = int'(arrival + FILL_ISSUE_EDGES - (accepted + LOOKUP_ISSUE_EDGES));
      offsets = $sformatf("%s %0d", offsets, sel_offset);

      // Expect the lookup beat on time, and the fill beat one cycle behind it when both left SEL together
      fill_beat_wanted = arrival + FILL_ISSUE_EDGES + FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES;
      if (sel_offset == 0) begin
        fill_beat_wanted = hit_beat + 1;
        shared_rounds++;
      end
      if (u_scoreboard.beat_count[hit] != 1 || u_scoreboard.beat_count[waiting] != 1) begin
        fail($sformatf("bank %0d fill at SEL offset %0d: hit in %0d beats, fill in %0d, one each expected", fill_bank,
                       sel_offset, u_scoreboard.beat_count[hit], u_scoreboard.beat_count[waiting]));
      end
      if (hit_beat - accepted != FIRST_BEAT_LATENCY || fill_beat != fill_beat_wanted) begin
        fail($sformatf("bank %0d fill at SEL offset %0d: hit beat after %0d cycles, fill beat at %0d, expected %0d",
                       fill_bank, sel_offset, hit_beat - accepted, fill_beat - accepted, fill_beat_wanted - accepted));
      end
    endtask

    task test_row_beats();
      logic [43:0] hit_lines [8];
      int fill_banks [6];
      int hit_banks [6];
      int tag;
      int shared_rounds;
      string offsets;

      $display("fills: a fill and another instruction's hit from adjacent rows");
      wait_quiet();
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        hit_lines[bank] = address(tag, 15, bank, 0, 0);
        install_line(hit_lines[bank]);
      end
      wait_quiet();

      // Pair rows 0 and 1, 1 and 2, 2 and 3 both ways, over both columns
      fill_banks = '{0, 2, 3, 5, 4, 7};
      hit_banks = '{2, 0, 5, 3, 7, 4};
      for (int p = 0; p < 6; p++) begin
        shared_rounds = 0;
        offsets = "";
        for (int offset = -2; offset <= 3; offset++) begin
          row_beat_round(fill_banks[p], hit_lines[hit_banks[p]], offset, shared_rounds, offsets);
        end
        if (shared_rounds == 0) begin
          fail($sformatf("fill to bank %0d and hit in bank %0d never left SEL in one cycle", fill_banks[p],
                         hit_banks[p]));
        end else begin
          $display("  fill to bank %0d (row %0d), hit in bank %0d (row %0d), fill issued at SEL offsets%s: beats checked",
                   fill_banks[p], fill_banks[p] / 2, hit_banks[p], hit_banks[p] / 2, offsets);
        end
      end
    endtask

    // A fill and another instruction's hit in the other bank of the fill's pair

    // Release the held fill at a given offset from the hit's acceptance and check every beat at out_*
    // Rule 8 keeps the two out of one SEL cycle, because both beats would meet in the row's OR. A load that also
    // needs another pair issues there beside the fill and takes the fill's pair a cycle later, and the fill beat
    // waits at MG behind both lookup beats. A load that needs only the other bank takes the yield instead, and
    // the fill comes back R cycles later.
    task pair_fill_round(input int fill_bank, input int second_bank, input logic [43:0] hit_lines [8],
                         input int offset, input int set, inout int shared_rounds, inout logic [43:0] filled [$]);
      logic [43:0] lanes [16];
      logic [43:0] miss_line;
      logic [15:0] masks [2];
      longint cycles [2];
      int lookup_bank;
      int reads_start;
      int waiting;
      int hit;
      int sel_offset;
      int beats;
      longint arrival;
      longint accepted;
      longint fill_wanted;
      string label;

      lookup_bank = fill_bank ^ 1;
      miss_line = address(fresh_tag(), set, fill_bank, 0, 0);
      filled.push_back(miss_line);
      hold_line(miss_line);
      reads_start = u_l2.reads_total;
      lanes_from(miss_line, 4, lanes);
      waiting = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 1);
      wait_cycles(20);

      // Put lanes 0 to 7 in the other bank of the pair, or lanes 4 to 7 in the second bank
      for (int i = 0; i < 8; i++) begin
        if (second_bank >= 0 && i >= 4) begin
          lanes[i] = hit_lines[second_bank] + 44'(4 * (i - 4));
        end else begin
          lanes[i] = hit_lines[lookup_bank] + 44'(4 * i);
        end
      end

      // Free the fill at a falling edge, so that it arrives two edges later, and offer the hit after a rising edge
      for (int c = 0; c < 6; c++) begin
        @(negedge clk);
        if (c == offset + 2) begin
          free_line(miss_line);
        end
        @(posedge clk);
        if (c == 2) begin
          hit = send(1'b0, lanes, 16'h00FF);
        end
      end
      wait_done(waiting, 200);
      wait_done(hit, 200);

      // Work out the beats that the SEL offset gives
      arrival = u_l2.fill_log[u_l2.fill_log.size() - 1];
      accepted = u_scoreboard.accept_cycle[hit];
      sel_offset = int'(arrival + FILL_ISSUE_EDGES - (accepted + LOOKUP_ISSUE_EDGES));
      label = $sformatf("fill to bank %0d, hit in bank %0d%s, fill at SEL offset %0d", fill_bank, lookup_bank,
                        second_bank >= 0 ? $sformatf(" and bank %0d", second_bank) : "", sel_offset);
      fill_wanted = arrival + FILL_ISSUE_EDGES + ISSUE_TO_BEAT;
      beats = 1;
      masks[0] = 16'h00FF;
      cycles[0] = accepted + FIRST_BEAT_LATENCY;
      if (sel_offset == 0) begin
        shared_rounds++;
        if (second_bank >= 0) begin
          beats = 2;
          masks = '{16'h00F0, 16'h000F};
          cycles[1] = cycles[0] + 1;
          fill_wanted = cycles[1] + 1;
        end else begin
          fill_wanted += FILL_RETURN_CYCLES;
        end
      end

      // Check the hit's beats in order, then the fill's
      if (u_scoreboard.beat_count[hit] != beats) begin
        fail($sformatf("%s: hit in %0d beats, %0d expected", label, u_scoreboard.beat_count[hit], beats));
      end else begin
        for (int b = 0; b < beats; b++) begin
          if (beat_with(hit, masks[b]) != cycles[b]) begin
            fail($sformatf("%s: hit beat with lanes %h after %0d cycles, %0d expected", label, masks[b],
                           beat_with(hit, masks[b]) - accepted, cycles[b] - accepted));
          end
        end
      end
      if (u_scoreboard.beat_count[waiting] != 1 || u_scoreboard.first_beat_cycle[waiting] != fill_wanted) begin
        fail($sformatf("%s: fill beat %0d cycles after the fill in %0d beat(s), one after %0d expected", label,
                       u_scoreboard.first_beat_cycle[waiting] - arrival, u_scoreboard.beat_count[waiting],
                       fill_wanted - arrival));
      end
    endtask

    task test_pair_fills();
      logic [43:0] hit_lines [8];
      logic [43:0] lanes [16];
      logic [43:0] filled [$];
      int fill_banks [3];
      int second_banks [3];
      int tag;
      int reads_start;
      int shared_rounds;

      $display("fills: R8, a fill beside another instruction's hit in the other bank of its pair");
      wait_quiet();
      tag = fresh_tag();
      for (int bank = 0; bank < 8; bank++) begin
        hit_lines[bank] = address(tag, 15, bank, 0, 0);
        install_line(hit_lines[bank]);
      end
      wait_quiet();

      // Pair 0 both ways and pair 3, each with a load that needs another pair too and with one that does not
      fill_banks = '{1, 0, 6};
      second_banks = '{2, 3, 4};
      foreach (fill_banks[p]) begin
        for (int alone = 0; alone < 2; alone++) begin
          shared_rounds = 0;
          for (int offset = -1; offset <= 1; offset++) begin
            pair_fill_round(fill_banks[p], alone == 1 ? -1 : second_banks[p], hit_lines, offset,
                            9 + 3 * alone + offset, shared_rounds, filled);
          end
          if (shared_rounds == 0) begin
            fail($sformatf("fill to bank %0d never met the hit at SEL", fill_banks[p]));
          end else begin
            $display("  fill to bank %0d, hit in bank %0d%s: beats checked at SEL offsets -1 to 1", fill_banks[p],
                     fill_banks[p] ^ 1, alone == 1 ? " alone" : $sformatf(" and bank %0d", second_banks[p]));
          end
        end
      end

      // Load every filled sector and every hit line again, which must all hit with the data they hold
      wait_quiet();
      reads_start = u_l2.reads_total;
      foreach (filled[i]) begin
        lanes_from(filled[i], 4, lanes);
        void'(send(1'b0, lanes, 16'h00FF));
      end
      for (int bank = 0; bank < 8; bank++) begin
        lanes_from(hit_lines[bank], 8, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      wait_quiet();
      check_count("L2 reads when the filled sectors and hit lines are loaded again", u_l2.reads_total - reads_start, 0);
    endtask

    // Fills that a load or a store keeps waiting at SEL

    int stream_count = 0;
    int declined_fills = 0;

    // Keep the driver fed with coalesced half-warp hits on one line while traffic_on
    // Every group of half-warps is followed by idle instructions with no active lane, one SEL cycle each.
    task stream_half_warps(logic [43:0] line_address, int group, int idle);
      logic [43:0] lanes [16];
      while (traffic_on) begin
        if (u_driver.waiting() < 4) begin
          for (int k = 0; k < group; k++) begin
            lanes_from(line_address + 44'(64 * (k % 2)), 4, lanes);
            void'(send(1'b0, lanes, 16'hFFFF));
          end
          for (int k = 0; k < idle; k++) begin
            void'(send(1'b0, lanes, 16'h0000));
          end
          stream_count += group;
        end else begin
          @(posedge clk);
        end
      end
    endtask

    // Keep the driver fed with stores that renew the store gap of one bank every period cycles while traffic_on
    // Period 2 is a half-warp store with lanes 1 KB apart, so that each lane is one sector of the bank in the next
    // set. Period 5 is a sector store followed by four instructions with no active lane, one SEL cycle each.
    task stream_stores(int period, logic [43:0] store_line);
      logic [43:0] lanes [16];
      while (traffic_on) begin
        if (u_driver.waiting() < 4) begin
          if (period == 2) begin
            lanes_from(store_line + 44'(4 * (stream_count % 8)), 1024, lanes);
            void'(send(1'b1, lanes, 16'hFFFF));
          end else begin
            lanes_from(store_line + 44'(32 * (stream_count % 4)), 4, lanes);
            void'(send(1'b1, lanes, 16'h00FF));
            for (int k = 0; k < period - 1; k++) begin
              void'(send(1'b0, lanes, 16'h0000));
            end
          end
          stream_count++;
        end else begin
          @(posedge clk);
        end
      end
    endtask

    // Check the beat of a load that waits on one fill, and count the fill if it was declined first
    // A lone pass issues at its first offer or exactly one return later. A pass with older fills beside it may
    // lose one more cycle to each of them on its return.
    function void check_fill_beat(string label, int waiting, longint arrival, int older_fills);
      longint beat;
      longint direct;
      longint latest;
      if (!u_scoreboard.first_beat_cycle.exists(waiting)) begin
        fail($sformatf("%s: the load on the fill never returned", label));
        return;
      end
      beat = u_scoreboard.first_beat_cycle[waiting];
      direct = arrival + FILL_ISSUE_EDGES + FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES;
      latest = direct + FILL_RETURN_CYCLES + older_fills;
      if (u_scoreboard.beat_count[waiting] != 1) begin
        fail($sformatf("%s: the load on the fill returned in %0d beats, one expected", label,
                       u_scoreboard.beat_count[waiting]));
      end
      if (beat < direct || beat > latest || (older_fills == 0 && beat != direct && beat != latest)) begin
        fail($sformatf("%s: the load's beat came %0d cycles after its fill, expected %0d or at most %0d", label,
                       beat - arrival, direct - arrival, latest - arrival));
      end else begin
        $display("  %s: beat %0d cycles after the fill (%0s)", label, beat - arrival,
                 beat == direct ? "issued at its first offer" : "declined first");
      end
      if (beat > direct) begin
        declined_fills++;
      end
    endfunction

    // Hold misses of one bank, run a hit stream into the other bank of its pair, and release the fills into it
    task yield_round(int fill_bank, int fills, int group, int idle, int phase);
      logic [43:0] lanes [16];
      logic [43:0] miss_lines [3];
      logic [43:0] hit_line;
      int waiting [3];
      int tag;
      int reads_start;
      int log_start;
      int stream_start;
      longint stream_cycles;
      longint released;
      string label;

      wait_quiet();
      tag = fresh_tag(2);
      hit_line = address(tag, 19, fill_bank ^ 1, 0, 0);
      install_line(hit_line);
      reads_start = u_l2.reads_total;
      for (int m = 0; m < fills; m++) begin
        miss_lines[m] = address(tag + 1, 20 + m, fill_bank, m, 0);
        hold_line(miss_lines[m]);
        lanes_from(miss_lines[m], 4, lanes);
        waiting[m] = send(1'b0, lanes, 16'h00FF);
      end
      wait_reads(reads_start, fills);
      wait_cycles(20);

      // Start the stream, release the fills into it and keep it up for the whole stream time
      stream_start = stream_count;
      stream_cycles = cycle;
      traffic_on = 1'b1;
      fork
        stream_half_warps(hit_line, group, idle);
      join_none
      wait_cycles(40 + phase);
      log_start = u_l2.fill_log.size();
      @(negedge clk);
      for (int m = 0; m < fills; m++) begin
        free_line(miss_lines[m]);
      end
      released = cycle;
      wait_cycles(YIELD_STREAM_CYCLES);
      traffic_on = 1'b0;
      stream_cycles = cycle - stream_cycles;
      wait_quiet();

      // Check that the stream kept its rate
      label = $sformatf("bank %0d, %0d fill(s), %0d idle after %0d half-warp(s), release phase %0d", fill_bank, fills,
                        idle, group, phase);
      $display("  %s: %0d half-warp hits into bank %0d in %0d cycles", label, stream_count - stream_start,
               fill_bank ^ 1, stream_cycles);
      if ((stream_count - stream_start) * (group * GROUP_CYCLES + idle) < int'(stream_cycles) * group * 9 / 10) begin
        fail($sformatf("%s: the hit stream fell below %0d half-warp(s) every %0d cycles", label, group,
                       group * GROUP_CYCLES + idle));
      end

      // Check each record's beat against its own fill, then load the filled sectors again, which must hit
      check_count($sformatf("%s, fills", label), u_l2.fill_log.size() - log_start, fills);
      for (int m = 0; m < fills && log_start + m < u_l2.fill_log.size(); m++) begin
        if (u_l2.fill_log[log_start + m] < released) begin
          fail($sformatf("%s: fill %0d arrived before its release", label, m));
        end
        check_fill_beat($sformatf("%s, fill %0d", label, m), waiting[m], u_l2.fill_log[log_start + m], m);
      end
      reads_start = u_l2.reads_total;
      for (int m = 0; m < fills; m++) begin
        lanes_from(miss_lines[m], 4, lanes);
        void'(send(1'b0, lanes, 16'h00FF));
      end
      wait_quiet();
      check_count($sformatf("%s, L2 reads when the filled sectors are loaded again", label),
                  u_l2.reads_total - reads_start, 0);
    endtask

    // Run three hit streams: at full rate, with an idle SEL cycle after each half-warp, and with a pattern as long
    // as a fill's return, which meets every return of a declined fill at the same point of the pattern
    // At full rate the bank's registered credits can be short in the fill's cycle, and then the fill does not yield.
    task test_fill_yield();
      int groups [3];
      int idles [3];
      int pattern;
      int declines;

      groups = '{1, 1, (FILL_RETURN_CYCLES - 1) / GROUP_CYCLES};
      idles = '{0, 1, FILL_RETURN_CYCLES - (FILL_RETURN_CYCLES - 1) / GROUP_CYCLES * GROUP_CYCLES};
      declines = declined_fills;
      foreach (groups[s]) begin
        pattern = groups[s] * GROUP_CYCLES + idles[s];
        $display("fills: a held fill released into a hit stream on the other bank of its pair, %0d-cycle pattern",
                 pattern);
        for (int phase = 0; phase < pattern; phase++) begin
          yield_round(phase % 2 == 0 ? 2 : 5, 1, groups[s], idles[s], phase);
        end
      end
      if (declined_fills == declines) begin
        fail("no lone fill was declined for the hit stream, so the bound was never tested");
      end

      declines = declined_fills;
      foreach (groups[s]) begin
        $display("fills: three held fills of one bank released into a hit stream on the other bank, %0d-cycle pattern",
                 groups[s] * GROUP_CYCLES + idles[s]);
        for (int round = 0; round < 2; round++) begin
          yield_round(round == 0 ? 2 : 5, 3, groups[s], idles[s], round);
        end
      end
      if (declined_fills == declines) begin
        fail("no fill of three was declined for the hit stream, so the bound was never tested");
      end
      test_yield_period();
    endtask

    // Two lone fills of bank 2, each reaching SEL with a one-lookup hit of bank 3, k SEL cycles apart
    // The first yields and starts the pair's period. The second yields only while the period is open (phase
    // below 32/LANES) or after the period has ended, and otherwise issues at once while its hit waits a cycle.
    task yield_period_round(input int spacing);
      logic [43:0] lanes [16];
      logic [43:0] hit_line;
      logic [43:0] miss_lines [2];
      int waiting [2];
      int hits [2];
      int tag;
      int reads_start;
      int log_start;
      int period;
      int delay;
      int hit_wait;
      bit yields;
      longint arrival [2];
      longint accepted [2];
      longint wanted;
      string label;

      wait_quiet();
      period = 32 / LANES + FILL_RETURN_CYCLES;
      tag = fresh_tag(3);
      hit_line = address(tag, 19, 3, 0, 0);
      install_line(hit_line);
      reads_start = u_l2.reads_total;
      for (int m = 0; m < 2; m++) begin
        miss_lines[m] = address(tag + 1 + m, 20 + m, 2, m, 0);
        hold_line(miss_lines[m]);
        lanes_from(miss_lines[m], 4, lanes);
        waiting[m] = send(1'b0, lanes, 16'h00FF);
      end
      wait_reads(reads_start, 2);
      wait_cycles(30);

      // Free each fill at a falling edge and offer its hit after a rising edge, so that the two meet at SEL
      log_start = u_l2.fill_log.size();
      lanes_from(hit_line, 4, lanes);
      delay = LOOKUP_ISSUE_EDGES - FILL_ISSUE_EDGES;
      for (int c = 0; c <= spacing + delay; c++) begin
        @(negedge clk);
        if (c == delay || c == spacing + delay) begin
          free_line(miss_lines[c == delay ? 0 : 1]);
        end
        @(posedge clk);
        if (c == 0 || c == spacing) begin
          hits[c == 0 ? 0 : 1] = send(1'b0, lanes, 16'h00FF);
        end
      end
      wait_done(waiting[0], 200);
      wait_done(waiting[1], 200);
      wait_done(hits[1], 200);
      for (int m = 0; m < 2; m++) begin
        arrival[m] = u_l2.fill_log[log_start + m];
        accepted[m] = u_scoreboard.accept_cycle[hits[m]];
      end
      label = $sformatf("second fill %0d SEL cycles after the first", spacing);
      if (arrival[0] - accepted[0] != delay || arrival[1] - accepted[1] != delay || arrival[1] - arrival[0] != spacing)
          begin
        fail($sformatf("%s: fills at %0d and %0d, hits accepted at %0d and %0d, so the case was not set up", label,
                       arrival[0], arrival[1], accepted[0], accepted[1]));
        return;
      end

      // Check the first pair, then the second against the phase at which it meets SEL
      if (u_scoreboard.first_beat_cycle[hits[0]] != accepted[0] + FIRST_BEAT_LATENCY ||
          u_scoreboard.first_beat_cycle[waiting[0]] != arrival[0] + FILL_ISSUE_EDGES + FILL_RETURN_CYCLES + ISSUE_TO_BEAT)
          begin
        fail($sformatf("%s: first hit's beat after %0d cycles and first fill's beat %0d cycles after the fill, %0d and %0d expected",
                       label, u_scoreboard.first_beat_cycle[hits[0]] - accepted[0],
                       u_scoreboard.first_beat_cycle[waiting[0]] - arrival[0], FIRST_BEAT_LATENCY,
                       FILL_ISSUE_EDGES + FILL_RETURN_CYCLES + ISSUE_TO_BEAT));
      end
      // A hit kept back by the second fill also waits out the first fill's return if that comes next
      yields = spacing % period < 32 / LANES;
      wanted = arrival[1] + FILL_ISSUE_EDGES + (yields ? FILL_RETURN_CYCLES : 0) + ISSUE_TO_BEAT;
      hit_wait = yields ? 0 : spacing + 1 == FILL_RETURN_CYCLES ? 2 : 1;
      if (u_scoreboard.first_beat_cycle[waiting[1]] != wanted ||
          u_scoreboard.first_beat_cycle[hits[1]] != accepted[1] + FIRST_BEAT_LATENCY + hit_wait) begin
        fail($sformatf("%s: second fill's beat %0d cycles after it and its hit's beat after %0d, %0d and %0d expected",
                       label, u_scoreboard.first_beat_cycle[waiting[1]] - arrival[1],
                       u_scoreboard.first_beat_cycle[hits[1]] - accepted[1], wanted - arrival[1],
                       FIRST_BEAT_LATENCY + hit_wait));
      end else if (yields) begin
        $display("  %s: it yields too", label);
      end else begin
        $display("  %s: it issues at once and its hit waits %0d cycle(s)", label, hit_wait);
      end
    endtask

    task test_yield_period();
      int spacings [6];

      $display("fills: R6, the yield period of %0d SEL cycles, open for the first %0d", 32 / LANES + FILL_RETURN_CYCLES,
               32 / LANES);
      spacings = '{3, 4, 8, 9, 10, 11};
      foreach (spacings[i]) begin
        yield_period_round(spacings[i]);
      end
    endtask

    // Hold a miss of bank 2, run a store stream into bank 2, and release the fill at one phase of the stream
    task store_gap_round(int period, int phase);
      logic [43:0] lanes [16];
      logic [43:0] fill_line;
      logic [43:0] store_line;
      int waiting;
      int tag;
      int reads_start;
      int log_start;
      int writes_start;
      int spacing;
      int widest;
      string spacings;
      longint released;
      string label;

      wait_quiet();
      tag = fresh_tag(2);
      fill_line = address(tag, 30, 2, 1, 0);
      store_line = address(tag + 1, 0, 2, 0, 0);
      if (period == 2) begin
        for (int i = 0; i < 16; i++) begin
          install_line(store_line + 44'(1024 * i));
        end
      end else begin
        install_line(store_line);
      end
      hold_line(fill_line);
      reads_start = u_l2.reads_total;
      lanes_from(fill_line, 4, lanes);
      waiting = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 1);
      wait_cycles(20);

      // Start the stream and release the fill into it
      writes_start = u_l2.write_log.size();
      traffic_on = 1'b1;
      fork
        stream_stores(period, store_line);
      join_none
      wait_cycles(60 + phase);
      log_start = u_l2.fill_log.size();
      @(negedge clk);
      free_line(fill_line);
      released = cycle;
      wait_cycles(300);
      traffic_on = 1'b0;
      wait_quiet();

      // Check that the write-throughs before the release kept to the stream's period
      // At period 2 the four store data slots add a cycle after every fourth store.
      label = $sformatf("stores every %0d cycles into bank 2, release phase %0d", period, phase);
      spacings = "";
      widest = 0;
      spacing = 0;
      for (int i = u_l2.write_log.size() - 1; i > writes_start && spacing < 8; i--) begin
        if (u_l2.write_log[i] < released) begin
          spacings = $sformatf(" %0d%s", u_l2.write_log[i] - u_l2.write_log[i - 1], spacings);
          if (u_l2.write_log[i] - u_l2.write_log[i - 1] > longint'(widest)) begin
            widest = int'(u_l2.write_log[i] - u_l2.write_log[i - 1]);
          end
          spacing++;
        end
      end
      $display("  %s: write-throughs before the release%s cycles apart", label, spacings);
      if (spacing < 8 || widest > period + 1) begin
        fail($sformatf("%s: the store stream did not keep its period before the release", label));
      end

      // Check the fill's record, then load every stored word, which must hit
      check_count($sformatf("%s, fills", label), u_l2.fill_log.size() - log_start, 1);
      if (u_l2.fill_log.size() > log_start) begin
        check_fill_beat(label, waiting, u_l2.fill_log[log_start], 0);
      end
      reads_start = u_l2.reads_total;
      if (period == 2) begin
        for (int w = 0; w < 8; w++) begin
          lanes_from(store_line + 44'(4 * w), 1024, lanes);
          void'(send(1'b0, lanes, 16'hFFFF));
        end
      end else begin
        for (int half = 0; half < 2; half++) begin
          lanes_from(store_line + 44'(64 * half), 4, lanes);
          void'(send(1'b0, lanes, 16'hFFFF));
        end
      end
      lanes_from(fill_line, 4, lanes);
      void'(send(1'b0, lanes, 16'h00FF));
      wait_quiet();
      check_count($sformatf("%s, L2 reads when the stored and filled words are loaded", label),
                  u_l2.reads_total - reads_start, 0);
    endtask

    task test_fill_store_gap();
      int periods [2];
      int declines;

      periods = '{2, 5};
      foreach (periods[p]) begin
        $display("stores: a held fill of bank 2 released into stores that renew its store gap every %0d cycles",
                 periods[p]);
        declines = declined_fills;
        for (int phase = 0; phase < (periods[p] == 2 ? 4 : periods[p]); phase++) begin
          store_gap_round(periods[p], phase);
        end
        if (declined_fills == declines) begin
          fail($sformatf("no fill met the store gap of the %0d-cycle stream, so the bound was never tested",
                         periods[p]));
        end
      end
    endtask

    // A second load of a sector reaches SEL in the cycle that the sector's fill is offered
    task same_sector_round(input int bank, input int offset, inout int shared_rounds, inout string offsets);
      logic [43:0] lanes [16];
      logic [43:0] miss_line;
      int reads_start;
      int credits_start;
      int first;
      int second;
      int sel_offset;
      int latency_wanted;
      longint arrival;
      longint accepted;
      string label;

      wait_quiet();
      miss_line = address(fresh_tag(), 17, bank, 0, 0);
      hold_line(miss_line);
      reads_start = u_l2.reads_total;
      credits_start = u_l2.credit_log.size();
      lanes_from(miss_line, 4, lanes);
      first = send(1'b0, lanes, 16'h00FF);
      wait_reads(reads_start, 1);
      wait_cycles(20);

      // Free the fill at a falling edge, so that it arrives two edges later, and offer the second load after a
      // rising edge
      lanes_from(miss_line + 28, -4, lanes);
      for (int c = 0; c < 6; c++) begin
        @(negedge clk);
        if (c == offset + 2) begin
          free_line(miss_line);
        end
        @(posedge clk);
        if (c == 2) begin
          second = send(1'b0, lanes, 16'h00FF);
        end
      end
      wait_done(first, 200);
      wait_done(second, 200);
      wait_quiet();

      arrival = u_l2.fill_log[u_l2.fill_log.size() - 1];
      accepted = u_scoreboard.accept_cycle[second];
      sel_offset = int'(arrival + FILL_ISSUE_EDGES - (accepted + LOOKUP_ISSUE_EDGES));
      offsets = $sformatf("%s %0d", offsets, sel_offset);
      label = $sformatf("bank %0d, fill at SEL offset %0d from the second load", bank, sel_offset);
      check_count($sformatf("%s, L2 reads of the sector", label), reads_of(miss_line), 1);
      check_count($sformatf("%s, fill credits returned", label), u_l2.credit_log.size() - credits_start, 1);

      // Expect one pass of the fill when it reaches SEL first or together with the second load
      // Together, the fill issues and the second load follows in the next cycle and hits.
      if (sel_offset <= 0) begin
        latency_wanted = FIRST_BEAT_LATENCY + (sel_offset == 0 ? 1 : 0);
        if (sel_offset == 0) begin
          shared_rounds++;
        end
        if (u_scoreboard.beat_count[second] != 1 ||
            u_scoreboard.first_beat_cycle[second] - accepted != longint'(latency_wanted)) begin
          fail($sformatf("%s: second load in %0d beat(s) after %0d cycles, one beat after %0d expected", label,
                         u_scoreboard.beat_count[second], u_scoreboard.first_beat_cycle[second] - accepted,
                         latency_wanted));
        end
        if (u_scoreboard.first_beat_cycle[first] !=
            arrival + FILL_ISSUE_EDGES + FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES) begin
          fail($sformatf("%s: first load's beat %0d cycles after its fill, %0d expected", label,
                         u_scoreboard.first_beat_cycle[first] - arrival,
                         FILL_ISSUE_EDGES + FIRST_BEAT_LATENCY - LOOKUP_ISSUE_EDGES));
        end
        if (u_l2.credit_log.size() > credits_start &&
            u_l2.credit_log[u_l2.credit_log.size() - 1] - arrival != longint'(FILL_LOOP_CREDIT)) begin
          fail($sformatf("%s: fill credit sampled %0d edges after the fill, %0d expected for one pass", label,
                         u_l2.credit_log[u_l2.credit_log.size() - 1] - arrival, FILL_LOOP_CREDIT));
        end
        $display("  %s: second load after %0d cycles, first load's beat %0d and credit %0d cycles after the fill",
                 label, u_scoreboard.first_beat_cycle[second] - accepted,
                 u_scoreboard.first_beat_cycle[first] - arrival,
                 u_l2.credit_log[u_l2.credit_log.size() - 1] - arrival);
      end
    endtask

    task test_fill_same_sector();
      int banks [2];
      int shared_rounds;
      string offsets;

      $display("fills: a second load of a sector at SEL together with the sector's fill");
      banks = '{2, 5};
      foreach (banks[b]) begin
        shared_rounds = 0;
        offsets = "";
        for (int offset = -2; offset <= 3; offset++) begin
          same_sector_round(banks[b], offset, shared_rounds, offsets);
        end
        if (shared_rounds == 0) begin
          fail($sformatf("bank %0d: the fill and the second load never reached SEL together", banks[b]));
        end else begin
          $display("  bank %0d: fill at SEL offsets%s from the second load, beats and credits checked", banks[b],
                   offsets);
        end
      end
    endtask

    // Invalidate-all under a stream of lookups

    task stream_hits(logic [28:0] tag, int column);
      logic [43:0] lanes [16];
      int count;
      count = 0;
      while (traffic_on) begin
        if (u_driver.waiting() < 4) begin
          for (int i = 0; i < 16; i++) begin
            lanes[i] = line_of(tag, 0, 2 * (i / 4) + column) + 44'(32 * (i % 4) + 4 * ((i + count) % 8));
          end
          void'(send_any(1'b0, lanes, 16'hFFFF));
          count++;
        end else begin
          @(posedge clk);
        end
      end
    endtask

    task test_invalidate_stream();
      logic [43:0] lanes [16];
      logic [28:0] tags [32][2];
      logic [43:0] held [8];
      int numbers [8];
      int reads_before [4][4];
      int reads_start;
      int reads;
      int extra;

      $display("ring: one line in every set of every bank");
      for (int set = 0; set < 32; set++) begin
        for (int column = 0; column < 2; column++) begin
          tags[set][column] = random_tag();
          span_lanes(tags[set][column], set, column, lanes);
          void'(send_any(1'b0, lanes, 16'hFFFF));
        end
      end
      wait_quiet(20000);

      for (int column = 0; column < 2; column++) begin
        $display("ring: invalidate while a hit stream keeps the banks of column %0d busy", column);
        span_lanes(tags[0][column], 0, column, lanes);
        load_any("lines of the stream", lanes, 16'hFFFF, -1);
        for (int pair = 0; pair < 4; pair++) begin
          for (int s = 0; s < 4; s++) begin
            reads_before[pair][s] = reads_of(line_of(tags[0][column], 0, 2 * pair + column) + 44'(32 * s));
          end
        end

        // Hold a fill in every bank, and let another core write its line
        reads_start = u_l2.reads_total;
        for (int bank = 0; bank < 8; bank++) begin
          held[bank] = line_of(random_tag(), 31, bank);
          hold_line(held[bank]);
          lanes_from(held[bank], 4, lanes);
          void'(send_any(1'b0, lanes, 16'h00FF));
        end
        wait_reads(reads_start, 8);
        for (int bank = 0; bank < 8; bank++) begin
          external_write(held[bank] + 44'(4 * bank), 32'hA110_0000 + 32'(16 * column + bank));
        end

        // Run the stream across the command
        traffic_on = 1'b1;
        fork
          stream_hits(tags[0][column], column);
        join_none
        wait_cycles(40);
        invalidate_all("invalidate under the stream");
        traffic_on = 1'b0;
        wait_cycles(2);

        // Load the held lines, which must read the other core's data
        reads_start = u_l2.reads_total;
        for (int bank = 0; bank < 8; bank++) begin
          lanes_from(held[bank], 4, lanes);
          numbers[bank] = send_any(1'b0, lanes, 16'h00FF);
        end
        wait_reads(reads_start, 8);
        for (int bank = 0; bank < 8; bank++) begin
          free_line(held[bank]);
        end
        wait_quiet();

        // Check that the one invalidate cost each sector of the stream one read at most
        extra = 0;
        for (int pair = 0; pair < 4; pair++) begin
          for (int s = 0; s < 4; s++) begin
            reads = reads_of(line_of(tags[0][column], 0, 2 * pair + column) + 44'(32 * s)) - reads_before[pair][s];
            if (reads > 1) begin
              extra++;
              if (extra <= 3) begin
                $display("  bank %0d sector %0d read %0d times", 2 * pair + column, s, reads);
              end
            end
          end
        end
        check_count("sectors of the stream read more than once across one invalidate", extra, 0);

        // Every other line was valid when the command was written, and must miss
        reads_start = u_l2.reads_total;
        for (int set = 1; set < 32; set++) begin
          for (int other = 0; other < 2; other++) begin
            span_lanes(tags[set][other], set, other, lanes);
            void'(send_any(1'b0, lanes, 16'hFFFF));
          end
        end
        wait_quiet(20000);
        check_count("reads of 248 lines after the invalidate", u_l2.reads_total - reads_start, 992);
      end
    endtask

    // A second command at every spacing after the first
    task test_command_spacing();
      logic [43:0] lanes [16];
      logic [43:0] line;
      logic [15:0] data;

      $display("ring: a second CMD at every spacing after the first");
      line = line_of(random_tag(), 2, 3);
      lanes_from(line, 4, lanes);
      for (int spacing = 0; spacing < 8; spacing++) begin
        load_any("install", lanes, 16'hFFFF, -1);
        load_any("hit", lanes, 16'hFFFF, 0);
        ring_write(REGISTER_CMD, 16'h0001);
        repeat (spacing) @(posedge ring_clk);
        start_invalidate($sformatf("second CMD %0d ring cycles after the first", spacing), -1);
        wait_not_busy("both commands");
        load_any("miss after both", lanes, 16'hFFFF, 2);
      end
    endtask

    // Rates of the select loop

    task test_rates();
      one_line_warp_streams();
      fill_loop();
      split_fill_bursts();
      lookups_beside_fills();
    endtask

    // Send warp loads that all hit one line, so that every lookup goes to one bank
    // The rate holds only if each credit is back at SEL four cycles after its lookup.
    task one_line_warp_streams();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      int tag;
      int reads_start;
      int first;
      int last;
      longint start;
      longint stop;
      real cycles_per_warp;
      real worst;
      real ideal;

      $display("rates: warp-load stream into one line, in every bank");
      tag = fresh_tag();
      ideal = 2.0 * real'(GROUP_CYCLES);
      worst = 0.0;
      for (int bank = 0; bank < 8; bank++) begin
        line_address = address(tag, 6, bank, 0, 0);
        install_line(line_address);
        wait_quiet();
        reads_start = u_l2.reads_total;
        first = u_driver.pushed;
        for (int w = 0; w < 64; w++) begin
          lanes_from(line_address, 4, lanes);
          void'(send(1'b0, lanes, 16'hFFFF));
          lanes_from(line_address + 64, 4, lanes);
          void'(send(1'b0, lanes, 16'hFFFF));
        end
        last = u_driver.pushed - 1;
        wait_quiet();
        check_count($sformatf("bank %0d, L2 reads during the stream", bank), u_l2.reads_total - reads_start, 0);
        beat_window(first, last, start, stop);
        cycles_per_warp = real'(stop - start + 1) / 64.0;
        $display("  bank %0d: %0.3f cycles per warp load, %0.2f expected", bank, cycles_per_warp, ideal);
        if (cycles_per_warp > worst) begin
          worst = cycles_per_warp;
        end
        for (int i = first; i <= last; i++) begin
          if (u_scoreboard.beat_count[i] != GROUP_CYCLES) begin
            fail($sformatf("bank %0d: half-warp %0d came in %0d beats, expected %0d", bank, i - first,
                           u_scoreboard.beat_count[i], GROUP_CYCLES));
            break;
          end
        end
      end
      $display("FIGURE one_line_warp_load_cycles %0.3f", worst);
      if (worst > ideal * 1.05) begin
        fail($sformatf("warp loads into one line take %0.3f cycles, above %0.2f by more than 5%%", worst, ideal));
      end
    endtask

    // Walk consecutive lines with warp loads that miss
    // Pair p's fills then return while lookups go to pair p again four lines on, and rule 8 keeps those lookups back.
    task consecutive_miss_stream();
      logic [43:0] lanes [16];
      logic [43:0] line_address;
      int tag;
      int first;
      int last;
      longint start;
      longint stop;
      real miss_rate;

      $display("loads: coalesced miss stream over consecutive lines");
      wait_quiet();
      tag = fresh_tag();
      first = u_driver.pushed;
      for (int w = 0; w < 128; w++) begin
        line_address = address(tag, 16 + w / 8, 2 * (w % 4) + (w / 4) % 2, 0, 0);
        lanes_from(line_address, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
        lanes_from(line_address + 64, 4, lanes);
        void'(send(1'b0, lanes, 16'hFFFF));
      end
      last = u_driver.pushed - 1;
      wait_quiet();
      beat_window(first, last, start, stop);
      miss_rate = 64.0 * real'(last - first + 1) / real'(stop - start + 1);
      $display("  %0d half-warps returned in %0d cycles", last - first + 1, stop - start + 1);
      $display("FIGURE miss_stream_consecutive_bytes_per_cycle %0.2f", miss_rate);
      if (miss_rate < 30.0) begin
        fail($sformatf("coalesced miss stream over consecutive lines at %0.2f bytes per cycle, below 30", miss_rate));
      end
    endtask

    // Measure a fill burst with one or two records on every sector
    // The second load of a line takes the lanes that the first leaves out, so each sector gets two records with
    // different lanes.
    task split_fill_burst(input int records, output real bytes_per_cycle);
      logic [43:0] lanes [16];
      logic [15:0] masks [2];
      int tag;
      int reads_start;
      int log_start;
      int fills;
      longint first;
      longint last;

      wait_quiet();
      masks = records == 1 ? '{16'hFFFF, 16'h0000} : '{16'h5555, 16'hAAAA};
      tag = fresh_tag(2);
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 16; k++) begin
        lanes_from(address(tag + k / 8, 11, k % 8, 0, 0), 8, lanes);
        for (int r = 0; r < records; r++) begin
          void'(send(1'b0, lanes, masks[r]));
        end
      end
      wait_reads(reads_start, 64);
      wait_cycles(30);
      check_count($sformatf("reads for %0d record(s) per sector", records), u_l2.reads_total - reads_start, 64);
      log_start = u_l2.fill_log.size();
      u_l2.hold_all = 1'b0;
      wait_quiet();
      fills = u_l2.fill_log.size() - log_start;
      check_count($sformatf("fills for %0d record(s) per sector", records), fills, 64);
      first = u_l2.fill_log[log_start];
      last = u_l2.fill_log[u_l2.fill_log.size() - 1];
      bytes_per_cycle = 32.0 * real'(fills) / real'(last - first + 1);
      $display("  %0d record(s) per sector: %0d fills in %0d cycles", records, fills, last - first + 1);
    endtask

    // Time a lone fill from its arrival to the edge at which the L2 samples its credit
    task fill_loop();
      logic [43:0] lanes [16];
      int credits_start;
      longint arrival;

      $display("rates: fill loop of a lone fill with one record");
      wait_quiet();
      credits_start = u_l2.credit_log.size();
      lanes_from(address(fresh_tag(), 10, 6, 2, 0), 4, lanes);
      load_lanes("lone miss", lanes, 16'h0001, 1);
      wait_quiet();
      check_count("fill credits returned", u_l2.credit_log.size() - credits_start, 1);
      arrival = u_l2.fill_log[u_l2.fill_log.size() - 1];
      check_count("edges from the fill to the L2's sample of its credit",
                  int'(u_l2.credit_log[u_l2.credit_log.size() - 1] - arrival), FILL_LOOP_CREDIT);
    endtask

    task split_fill_bursts();
      real one_record;
      real two_records;

      $display("rates: fill bursts with one and two records per sector, L2 turnaround %0d", L2_TURNAROUND);
      u_l2.turnaround = L2_TURNAROUND;
      split_fill_burst(1, one_record);
      split_fill_burst(2, two_records);
      u_l2.turnaround = 1;
      $display("FIGURE fill_rate_one_record %0.2f", one_record);
      $display("FIGURE fill_rate_two_records %0.2f", two_records);
      if (one_record < 32.0 / 1.05) begin
        fail($sformatf("fill burst with one record per sector at %0.2f bytes per cycle, below 32 by more than 5%%",
                       one_record));
      end
    endtask

    // Count the lookups that SEL holds back while fills pass beside them with hold slots free
    // Fills come in back-to-back pairs under a paced hit stream, so that at most two hold slots are ever claimed.
    // Each hit is six lookups into bank 0, short enough that no held fill beat waits for a drain cycle.
    task lookups_beside_fills();
      logic [43:0] hits [16];
      logic [43:0] lanes [16];
      int tag;
      int reads_start;
      int log_start;
      int first;
      int last;
      int sequence_number;
      int held_back;
      int pairs;
      longint latency;
      longint fill_cycle;

      $display("rates: lookups beside pairs of fills, with hold slots free");
      wait_quiet();
      tag = fresh_tag();
      for (int i = 0; i < 16; i++) begin
        hits[i] = address(tag, 12 + i % 6, 0, 0, i / 6);
      end
      for (int i = 0; i < 6; i++) begin
        install_line(hits[i]);
      end

      // Take four entries in each of banks 4 to 7, with four sector reads each
      wait_quiet();
      u_l2.hold_all = 1'b1;
      reads_start = u_l2.reads_total;
      for (int k = 0; k < 16; k++) begin
        lanes_over_sectors(address(fresh_tag(), 12 + k / 4, 4 + k % 4, 0, 0), lanes);
        void'(send(1'b0, lanes, FIRST_GROUP));
      end
      wait_reads(reads_start, 64);
      wait_cycles(20);

      // Release the fills two at a time, every eleven cycles, and pace the hits thirteen cycles apart
      log_start = u_l2.fill_log.size();
      u_l2.fill_group = 2;
      u_l2.fill_spacing = 11;
      u_l2.hold_all = 1'b0;
      first = u_driver.pushed;
      while (u_l2.fill_log.size() - log_start < 64) begin
        sequence_number = send(1'b0, hits, 16'h003F);
        while (!u_scoreboard.accept_cycle.exists(sequence_number)) begin
          @(posedge clk);
        end
        wait_cycles(12);
      end
      last = u_driver.pushed - 1;
      wait_quiet();
      u_l2.fill_group = 1;
      u_l2.fill_spacing = 1;

      // Count the pairs that arrived while a hit was in flight, so that the case is known to meet them
      pairs = 0;
      for (int i = log_start + 1; i < u_l2.fill_log.size(); i++) begin
        fill_cycle = u_l2.fill_log[i];
        if (fill_cycle != u_l2.fill_log[i - 1] + 1) begin
          continue;
        end
        for (int k = first; k <= last; k++) begin
          if (fill_cycle > u_scoreboard.accept_cycle[k] && fill_cycle < u_scoreboard.accept_cycle[k] + 8) begin
            pairs++;
            break;
          end
        end
      end

      // Each cycle that SEL holds a lookup back delays the hit's last beat by one
      held_back = 0;
      for (int k = first; k <= last; k++) begin
        latency = u_scoreboard.last_beat_cycle[k] - u_scoreboard.accept_cycle[k];
        if (u_scoreboard.first_beat_cycle[k] - u_scoreboard.accept_cycle[k] != FIRST_BEAT_LATENCY ||
            u_scoreboard.beat_count[k] != 6 || latency < FIRST_BEAT_LATENCY + 5) begin
          fail($sformatf("hit %0d: first beat after %0d cycles, last after %0d, %0d beats", k - first,
                         u_scoreboard.first_beat_cycle[k] - u_scoreboard.accept_cycle[k], latency,
                         u_scoreboard.beat_count[k]));
        end
        held_back += int'(latency - (FIRST_BEAT_LATENCY + 5));
      end
      $display("  %0d hits of six lookups, %0d fill pairs arrived beside them", last - first + 1, pairs);
      if (pairs < 8) begin
        fail($sformatf("only %0d fill pairs met the hits", pairs));
      end
      check_count("lookups held back beside fills with a hold slot free", held_back, 0);
    endtask

  endclass

  // Run the test named by the plusargs
  initial begin
    bench_steps steps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    steps = new();
    steps.seed_random(seed);
    u_driver.seed(longint'(seed) + 17);
    u_l2.seed(longint'(seed) + 29);
    $display("bench: test %s, seed %0d, clk %0.3f ns, ring_clk 5.0 ns, LANES %0d", test_name, seed, period_ns, LANES);
    steps.start_up();
    case (test_name)
      "loads": steps.test_loads();
      "stores": steps.test_stores();
      "stale": steps.test_stale();
      "fills": steps.test_fills();
      "credits": steps.test_credits();
      "ring": steps.test_ring();
      "resets": steps.test_resets();
      "random": steps.test_random();
      "workload": steps.test_workload();
      "parity": steps.test_parity();
      "rates": steps.test_rates();
      "fill_rows": steps.test_fill_rows();
      "row_beats": steps.test_row_beats();
      "fill_yield": steps.test_fill_yield();
      "fill_store_gap": steps.test_fill_store_gap();
      "fill_same_sector": steps.test_fill_same_sector();
      default: steps.abort($sformatf("unknown test %s", test_name));
    endcase
    steps.wait_quiet();
    u_l2.check_idle();
    u_scoreboard.check_idle();
    finish_run();
  end

endmodule
