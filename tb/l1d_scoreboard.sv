// Load and store scoreboard
module l1d_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic         in_store,
  input  logic [5:0]   in_id,
  input  logic [43:0]  in_base,
  input  logic [511:0] in_offset,
  input  logic [15:0]  in_mask,
  input  logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [5:0]   out_id,
  input  logic [15:0]  out_mask,
  input  logic [511:0] out_data,
  input  logic         l2_req_valid,
  input  logic         l2_req_write,
  input  logic [43:5]  l2_req_addr,
  input  logic [255:0] l2_req_data,
  input  logic [7:0]   l2_req_mask,
  input  logic         l2_fill_credit,
  output logic [63:0]  busy_ids
);

  // Keep the id of a store or an empty load out of use for a while, so that a stray beat with it is caught
  localparam int ID_HOLD_CYCLES = 24;

  // Edges at which the port registers clear after the fall of rst_n, and at which in_ready rises after its release
  // The first instruction after a reset is taken at the edge after in_ready rises.
  localparam int PORT_CLEAR_EDGE = 2;
  localparam int READY_RISE_EDGE = 4;

  typedef struct packed {
    logic [43:5]  address;
    logic [7:0]   mask;
    logic [255:0] data;
    logic [31:0]  sequence_number;
  } write_t;

  // Reference memory at acceptance, another core's writes, L2 contents
  logic [31:0] reference [logic [41:0]];
  logic [31:0] alternate [logic [41:0]];
  logic [31:0] l2_shadow [logic [41:0]];
  write_t expected_writes [$];

  // Loads in flight by id
  bit          flight_load [64];
  logic [15:0] flight_remaining [64];
  logic [31:0] flight_expected [64][16];
  logic [31:0] flight_alternate [64][16];
  logic [15:0] flight_has_alternate [64];
  logic [41:0] flight_word [64][16];
  int          flight_sequence [64];
  longint      id_free_cycle [64];

  // Records by sequence number, read by the test
  longint accept_cycle [int];
  longint first_beat_cycle [int];
  longint last_beat_cycle [int];
  int     beat_count [int];
  logic [15:0] remaining_lanes [int];

  // Every beat in order, read by the test
  longint      beat_log_cycle [$];
  int          beat_log_sequence [$];
  logic [15:0] beat_log_mask [$];

  // Counters
  longint cycle = 0;
  int errors = 0;
  int accepted = 0;
  int loads_accepted = 0;
  int stores_accepted = 0;
  int loads_completed = 0;
  int loads_in_flight = 0;
  int beats = 0;
  int lanes_returned = 0;
  int reset_edges = 0;
  int run_edges = 0;
  bit reset_seen = 1'b0;
  bit strict_release = 1'b1;
  int release_failures = 0;

  initial begin
    busy_ids = '0;
    for (int i = 0; i < 64; i++) begin
      flight_load[i] = 1'b0;
      flight_remaining[i] = '0;
      flight_has_alternate[i] = '0;
      flight_sequence[i] = 0;
      id_free_cycle[i] = 0;
    end
  end

  function automatic logic [31:0] initial_word(logic [41:0] word);
    logic [63:0] product;
    product = {22'b0, word} * 64'h9E37_79B9_7F4A_7C15;
    return product[63:32] ^ product[31:0];
  endfunction

  function automatic logic [31:0] predicted(logic [41:0] word);
    if (reference.exists(word)) begin
      return reference[word];
    end
    return initial_word(word);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR scoreboard cycle %0d: %s", cycle, message);
    end
  endfunction

  // Record another core's write, seen only after an invalidate
  function automatic void external_write(logic [41:0] word, logic [31:0] value);
    bit overwritten;
    l2_shadow[word] = value;

    // Let loads in flight see either value, since their reads may reach the L2 later
    for (int id = 0; id < 64; id++) begin
      if (!flight_load[id]) begin
        continue;
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (flight_remaining[id][lane] && flight_word[id][lane] == word) begin
          flight_has_alternate[id][lane] = 1'b1;
          flight_alternate[id][lane] = value;
        end
      end
    end

    // A store still on its way to the L2 hides the write from every later load
    overwritten = 1'b0;
    foreach (expected_writes[i]) begin
      if (expected_writes[i].address == word[41:3] && expected_writes[i].mask[word[2:0]]) begin
        overwritten = 1'b1;
      end
    end
    if (!overwritten) begin
      alternate[word] = value;
    end
  endfunction

  // Make other cores' writes the only answer once an invalidate completed
  function automatic void invalidate_done();
    foreach (alternate[word]) begin
      reference[word] = alternate[word];
    end
    alternate.delete();
  endfunction

  function automatic int pending_writes();
    return expected_writes.size();
  endfunction

  function automatic bit done(int sequence_number);
    if (!accept_cycle.exists(sequence_number)) begin
      return 1'b0;
    end
    return remaining_lanes[sequence_number] == 0;
  endfunction

  // Drop what a main reset loses and rebuild the reference from the L2
  function automatic void main_reset();
    for (int i = 0; i < 64; i++) begin
      flight_load[i] = 1'b0;
      flight_remaining[i] = '0;
      id_free_cycle[i] = 0;
    end
    loads_in_flight = 0;
    expected_writes.delete();
    reference.delete();
    foreach (l2_shadow[word]) begin
      reference[word] = l2_shadow[word];
    end
    alternate.delete();
  endfunction

  // Check one result beat
  function automatic void take_beat();
    int id;
    int sequence_number;
    logic [31:0] value;

    id = int'(out_id);
    beats++;
    if (!flight_load[id]) begin
      fail($sformatf("beat with id %0d, mask %h, and no load in flight under that id", id, out_mask));
      return;
    end
    sequence_number = flight_sequence[id];
    if (out_mask == 0) begin
      fail($sformatf("beat for id %0d with an empty out_mask", id));
    end
    if ((out_mask & ~flight_remaining[id]) != 0) begin
      fail($sformatf("id %0d returns lanes %h that are not waiting (waiting %h)", id, out_mask, flight_remaining[id]));
    end
    for (int lane = 0; lane < 16; lane++) begin
      value = out_data[32*lane+:32];
      if (!out_mask[lane]) begin
        if (value != 0) begin
          fail($sformatf("id %0d lane %0d outside out_mask carries %h", id, lane, value));
        end
        continue;
      end
      lanes_returned++;
      if (value != flight_expected[id][lane] &&
          !(flight_has_alternate[id][lane] && value == flight_alternate[id][lane])) begin
        fail($sformatf("id %0d lane %0d at %h returned %h, expected %h", id, lane,
                       {flight_word[id][lane], 2'b0}, value, flight_expected[id][lane]));
      end
    end
    if (!first_beat_cycle.exists(sequence_number)) begin
      first_beat_cycle[sequence_number] = cycle;
    end
    last_beat_cycle[sequence_number] = cycle;
    beat_count[sequence_number]++;
    beat_log_cycle.push_back(cycle);
    beat_log_sequence.push_back(sequence_number);
    beat_log_mask.push_back(out_mask);
    flight_remaining[id] &= ~out_mask;
    remaining_lanes[sequence_number] = flight_remaining[id];
    if (flight_remaining[id] == 0) begin
      flight_load[id] = 1'b0;
      loads_in_flight--;
      loads_completed++;
    end
  endfunction

  // Predict a load or apply a store at its acceptance
  function automatic void take_instruction();
    int id;
    int sequence_number;
    logic [43:0] address;
    logic [41:0] word;
    write_t sector_writes [$];
    int found;

    id = int'(in_id);
    sequence_number = accepted;
    accepted++;
    accept_cycle[sequence_number] = cycle;
    beat_count[sequence_number] = 0;
    if (flight_load[id] || cycle < id_free_cycle[id]) begin
      fail($sformatf("id %0d offered again while in flight", id));
    end
    if (in_store || in_mask == 0) begin
      remaining_lanes[sequence_number] = '0;
      id_free_cycle[id] = cycle + ID_HOLD_CYCLES;
      if (in_store) begin
        stores_accepted++;
      end else begin
        loads_accepted++;
        loads_completed++;
      end
    end

    // Apply a store lane by lane so that the higher lane wins
    if (in_store) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (!in_mask[lane]) begin
          continue;
        end
        address = in_base + {12'b0, in_offset[32*lane+:32]};
        word = address[43:2];
        reference[word] = in_data[32*lane+:32];
        alternate.delete(word);
        found = -1;
        foreach (sector_writes[i]) begin
          if (sector_writes[i].address == address[43:5]) begin
            found = i;
          end
        end
        if (found < 0) begin
          sector_writes.push_back('{address: address[43:5], mask: 8'b0, data: 256'b0,
                                    sequence_number: 32'(sequence_number)});
          found = sector_writes.size() - 1;
        end
        sector_writes[found].mask[address[4:2]] = 1'b1;
        sector_writes[found].data[32*address[4:2]+:32] = in_data[32*lane+:32];
      end
      foreach (sector_writes[i]) begin
        expected_writes.push_back(sector_writes[i]);
      end
      return;
    end
    if (in_mask == 0) begin
      return;
    end

    // Predict every active lane of a load
    loads_accepted++;
    loads_in_flight++;
    flight_load[id] = 1'b1;
    flight_remaining[id] = in_mask;
    flight_has_alternate[id] = '0;
    flight_sequence[id] = sequence_number;
    remaining_lanes[sequence_number] = in_mask;
    for (int lane = 0; lane < 16; lane++) begin
      address = in_base + {12'b0, in_offset[32*lane+:32]};
      word = address[43:2];
      flight_word[id][lane] = word;
      flight_expected[id][lane] = predicted(word);
      flight_alternate[id][lane] = '0;
      if (alternate.exists(word)) begin
        flight_has_alternate[id][lane] = 1'b1;
        flight_alternate[id][lane] = alternate[word];
      end
    end
  endfunction

  // Check that no port of the retimed reset offers or takes a transfer
  // Each value seen at an edge was launched at the edge before, so a register that clears at edge n of the
  // reset reads low from edge n + 1, and one that rises at edge n of the release reads low up to edge n.
  function automatic void check_ports_low(string when);
    if (in_ready) begin
      fail($sformatf("in_ready high %s", when));
    end
    if (out_valid) begin
      fail($sformatf("out_valid high %s", when));
    end
    if (l2_req_valid) begin
      fail($sformatf("l2_req_valid high %s", when));
    end
    if (l2_fill_credit) begin
      fail($sformatf("l2_fill_credit high %s", when));
    end
  endfunction

  // Check a write-through against the oldest store of its sector
  function automatic void take_write();
    int found;
    write_t expected;

    found = -1;
    for (int i = 0; i < expected_writes.size(); i++) begin
      if (expected_writes[i].address == l2_req_addr) begin
        found = i;
        break;
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (l2_req_mask[w]) begin
        l2_shadow[{l2_req_addr, 3'(w)}] = l2_req_data[32*w+:32];
      end
    end
    if (found < 0) begin
      fail($sformatf("write-through to %h that no store is waiting for", {l2_req_addr, 5'b0}));
      return;
    end
    expected = expected_writes[found];
    expected_writes.delete(found);
    if (l2_req_mask != expected.mask) begin
      fail($sformatf("write-through to %h of store %0d has mask %h, expected %h", {l2_req_addr, 5'b0},
                     expected.sequence_number, l2_req_mask, expected.mask));
    end
    for (int w = 0; w < 8; w++) begin
      if (expected.mask[w] && l2_req_data[32*w+:32] != expected.data[32*w+:32]) begin
        fail($sformatf("write-through to %h word %0d of store %0d carries %h, expected %h", {l2_req_addr, 5'b0},
                       w, expected.sequence_number, l2_req_data[32*w+:32], expected.data[32*w+:32]));
      end
    end
  endfunction

  // Check that a read fetches a sector that some waiting lane needs
  function automatic void take_read();
    for (int id = 0; id < 64; id++) begin
      if (!flight_load[id]) begin
        continue;
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (flight_remaining[id][lane] && flight_word[id][lane][41:3] == l2_req_addr) begin
          return;
        end
      end
    end
    fail($sformatf("read of %h, which no waiting lane needs", {l2_req_addr, 5'b0}));
  endfunction

  // Check that nothing is left at the end of a run
  function automatic void check_idle();
    if (loads_in_flight != 0) begin
      for (int i = 0; i < 64; i++) begin
        if (flight_load[i]) begin
          fail($sformatf("load %0d (id %0d) never completed, lanes %h missing", flight_sequence[i], i,
                         flight_remaining[i]));
        end
      end
    end
    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d write-throughs never reached the L2, first to %h", expected_writes.size(),
                     {expected_writes[0].address, 5'b0}));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Check the ports that the retimed reset clears, from the edge after they clear
    // Until then the block may still accept, and an instruction taken then is lost with the reset.
    if (!rst_n) begin
      if (run_edges != 0) begin
        reset_edges = 0;
      end
      reset_edges++;
      run_edges = 0;
      if (reset_edges == 1) begin
        main_reset();
        reset_seen = 1'b1;
      end
      if (reset_edges > PORT_CLEAR_EDGE) begin
        check_ports_low($sformatf("at edge %0d after the fall of rst_n", reset_edges));
      end
    end else if (reset_seen) begin
      run_edges++;

      // Check the release sequence
      if (run_edges <= READY_RISE_EDGE && reset_edges + run_edges > PORT_CLEAR_EDGE) begin
        check_ports_low($sformatf("at edge %0d after the release of rst_n", run_edges));
      end
      if (strict_release && run_edges == READY_RISE_EDGE + 1 && !in_ready) begin
        fail($sformatf("in_ready low at edge %0d after the release of rst_n", READY_RISE_EDGE + 1));
        release_failures++;
      end

      // Check the result port
      if (!out_valid) begin
        if (out_mask != 0 || out_data != 0) begin
          fail($sformatf("out_mask %h or out_data nonzero while out_valid is low", out_mask));
        end
      end else begin
        take_beat();
      end

      // Check the L2 request port
      if (l2_req_valid && l2_req_write) begin
        take_write();
      end
      if (l2_req_valid && !l2_req_write) begin
        take_read();
      end

      // Take an accepted instruction
      if (in_valid && in_ready) begin
        take_instruction();
      end
    end

    // Publish the ids in use
    for (int i = 0; i < 64; i++) begin
      busy_ids[i] = flight_load[i] || cycle < id_free_cycle[i];
    end
  end

endmodule
