// L2 link queues
module l1d_link
  import l1d_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     port_rst,
  input  logic                                     test_mode,

  // Issue summary
  input  logic                                     summary_store_valid,
  input  logic [2:0]                               summary_store_bank,
  input  logic [TAG_BITS-1:0]                      summary_store_tag,
  input  logic [SET_BITS-1:0]                      summary_store_set,
  input  logic [1:0]                               summary_store_sector,
  input  logic                                     summary_fill_valid,

  // Store data from SEL, loaded with each store
  input  logic [SECTOR_BITS-1:0]                   store_wdata,
  input  logic [SECTOR_BITS/32-1:0]                store_wmask,

  // Bank answers captured beside the partitions at TC plus one
  input  logic [NUM_BANKS-1:0]                     miss_valid,
  input  logic [NUM_BANKS-1:0][1:0]                miss_entry,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]       miss_tag,
  input  logic [NUM_BANKS-1:0][SET_BITS-1:0]       miss_set,
  input  logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]    miss_sectors,
  input  logic [NUM_BANKS-1:0]                     fill_more,

  // Reservations returned to the select stage, registered
  output logic                                     queue_popped,
  output logic                                     store_slot_freed,

  // Fill head for SEL's copy, and the landing register's copy in each row
  output logic                                     fill_head_valid,
  output logic [2:0]                               fill_head_bank,
  output logic [NUM_PAIRS-1:0][1:0]                fill_row_entry,
  output logic [NUM_PAIRS-1:0][1:0]                fill_row_sector,
  output logic [NUM_PAIRS-1:0][SECTOR_BITS-1:0]    fill_row_data,

  // L2 requests
  output logic                                     l2_req_valid,
  output logic                                     l2_req_write,
  output logic [ADDR_BITS-1:SECTOR_LSB]            l2_req_addr,
  output logic [SOURCE_BITS-1:0]                   l2_req_source,
  output logic [SECTOR_BITS-1:0]                   l2_req_data,
  output logic [SECTOR_BITS/32-1:0]                l2_req_mask,
  input  logic                                     l2_req_credit,

  // L2 fills
  input  logic                                     l2_fill_valid,
  input  logic [SOURCE_BITS-1:0]                   l2_fill_source,
  input  logic [1:0]                               l2_fill_sector,
  input  logic [SECTOR_BITS-1:0]                   l2_fill_data,
  output logic                                     l2_fill_credit
);

  localparam int WORDS = SECTOR_BITS / 32;
  localparam int STORE_DEPTH = 5;
  localparam int FILL_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int PICK_COPIES = 8;
  localparam int COPY_BITS = SECTOR_BITS / PICK_COPIES;

  // Issue summary carried to the cycle of the landed answers
  logic [STORE_DEPTH-1:0]                  store_valid_stage;
  logic [STORE_DEPTH-1:0][2:0]             store_bank_stage;
  logic [STORE_DEPTH-1:0][TAG_BITS-1:0]    store_tag_stage;
  logic [STORE_DEPTH-1:0][SET_BITS-1:0]    store_set_stage;
  logic [STORE_DEPTH-1:0][1:0]             store_sector_stage;
  logic [FILL_DEPTH-1:0]                   fill_valid_stage;
  logic [FILL_DEPTH-1:0][SLOT_BITS-1:0]    fill_slot_stage;
  logic                                    pipe_clk;

  // Miss answers landed in the link, one register per bank
  logic [NUM_BANKS-1:0]                    landed_valid;
  logic [NUM_BANKS-1:0][1:0]               landed_entry;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]      landed_tag;
  logic [NUM_BANKS-1:0][SET_BITS-1:0]      landed_set;
  logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]   landed_sectors;
  logic [NUM_BANKS-1:0]                    landing_clk;

  // Descriptors entering the queue, one position per pair
  logic [NUM_PAIRS-1:0]                    enter;
  logic [NUM_PAIRS-1:0]                    enter_write;
  logic [NUM_PAIRS-1:0][LINE_BITS-1:0]     enter_line;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]   enter_sectors;
  logic [NUM_PAIRS-1:0][1:0]               enter_entry;
  logic [NUM_PAIRS-1:0][1:0]               enter_rank;
  logic [NUM_PAIRS-1:0]                    entered_above;

  // Request queue
  logic [QUEUE_DEPTH-1:0]                  queue_write;
  logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]   queue_line;
  logic [QUEUE_DEPTH-1:0][1:0]             queue_entry;
  logic [QUEUE_DEPTH-1:0][NUM_SECTORS-1:0] queue_sectors;
  logic [QUEUE_DEPTH-1:0]                  head_slot;
  logic [QUEUE_BITS:0]                     queue_count;
  logic [QUEUE_BITS-1:0]                   queue_tail;
  logic [QUEUE_BITS:0]                     tail_sum;
  logic [NUM_PAIRS-1:0][1:0]               column_rank;
  logic [QUEUE_DEPTH-1:0]                  slot_load;
  logic [NUM_PAIRS-1:0]                    column_write;
  logic [NUM_PAIRS-1:0][LINE_BITS-1:0]     column_line;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]   column_sectors;
  logic [NUM_PAIRS-1:0][1:0]               column_entry;
  logic [QUEUE_DEPTH-1:0]                  queue_clk;
  logic [2:0]                              entered;

  // Request sending
  logic [4:0]                              credit_count;
  (* keep *) logic [4:0]                   credit_kept;
  (* keep *) logic [4:0]                   credit_added;
  logic [NUM_SECTORS-1:0]                  head_sectors;
  logic [NUM_SECTORS-1:0]                  send_sector;
  logic [1:0]                              send_sector_index;
  logic                                    head_valid;
  logic                                    sending;
  logic                                    head_write;
  logic [LINE_BITS-1:0]                    head_line;
  logic [1:0]                              head_entry;
  logic                                    head_popped;
  logic                                    store_sent;
  logic                                    request_clk;
  logic [ADDR_BITS-1:SECTOR_LSB]           request_addr;
  logic [SOURCE_BITS-1:0]                  request_source;

  // Store data buffer
  logic [STORE_SLOTS-1:0][SECTOR_BITS-1:0] store_data;
  logic [STORE_SLOTS-1:0][WORDS-1:0]       store_mask;
  logic [1:0]                              store_write_pointer;
  logic [STORE_SLOTS-1:0]                  store_read_slot;
  logic [SECTOR_BITS-1:0]                  store_read_data;
  logic [WORDS-1:0]                        store_read_mask;
  logic [STORE_SLOTS-1:0]                  store_clk;

  // Fill queue
  logic [FILL_SLOTS-1:0]                   slot_valid;
  logic [FILL_SLOTS-1:0]                   slot_waiting;
  logic [FILL_SLOTS-1:0][2:0]              slot_bank;
  logic [FILL_SLOTS-1:0][1:0]              slot_entry;
  logic [FILL_SLOTS-1:0][1:0]              slot_sector;
  logic [FILL_SLOTS-1:0][SECTOR_BITS-1:0]  slot_data;
  logic [SLOT_PAIRS-1:0]                   fill_older;
  logic [FILL_SLOTS-1:0]                   free_pick;
  logic [FILL_SLOTS-1:0]                   arrive;
  logic [FILL_SLOTS-1:0]                   answer;
  logic [FILL_SLOTS-1:0]                   declined;
  logic [FILL_SLOTS-1:0]                   fill_waiting;
  logic                                    any_waiting;
  logic [FILL_SLOTS-1:0]                   oldest;
  logic [FILL_SLOTS-1:0]                   staying;
  logic                                    answer_joins;
  logic                                    arrival_waits;
  logic [FILL_SLOTS-1:0]                   oldest_kept;
  logic                                    any_kept;
  logic [FILL_SLOTS-1:0]                   oldest_next;
  logic                                    any_next;
  logic [FILL_SLOTS-1:0]                   valid_freed;
  logic [FILL_SLOTS-1:0]                   free_next;
  logic [FILL_SLOTS-1:0]                   pick_next;
  logic [SLOT_BITS-1:0]                    pick_slot_next;
  logic [2:0]                              pick_bank_next;
  logic [1:0]                              pick_entry_next;
  logic [1:0]                              pick_sector_next;
  logic                                    answer_more;
  logic                                    again;
  logic [2:0]                              answer_bank;
  logic [1:0]                              answer_entry;
  logic [1:0]                              answer_sector;
  logic [FILL_SLOTS-1:0]                   fill_clk;
  logic                                    age_clk;

  // Pick register, the slot that moves into the head at the next edge
  logic                                    pick_clk;
  logic                                    pick_valid;
  logic [SLOT_BITS-1:0]                    pick_slot;
  logic [2:0]                              pick_bank;
  logic [1:0]                              pick_entry;
  logic [1:0]                              pick_sector;

  // Fill head, the landing register, and the fill that SEL saw in the last cycle
  logic                                    head_clk;
  logic [SLOT_BITS-1:0]                    fill_head_slot;
  logic [1:0]                              fill_head_entry;
  logic [1:0]                              fill_head_sector;
  logic [SECTOR_BITS-1:0]                  fill_head_data;
  logic [NUM_PAIRS-1:0]                    fill_head_row;
  logic                                    fill_landing_clk;
  logic                                    landing_valid;
  logic [NUM_PAIRS-1:0]                    landing_row;
  logic [SLOT_BITS-1:0]                    landing_slot;
  logic [1:0]                              landing_entry;
  logic [1:0]                              landing_sector;
  logic [SECTOR_BITS-1:0]                  landing_data;
  logic                                    offered_clk;
  logic                                    offered_valid;
  logic [SLOT_BITS-1:0]                    offered_slot;
  logic                                    returned_valid;

  // Bit of slots low < high in the age matrix
  function automatic int slot_index(input int low, input int high);
    return low * (2 * FILL_SLOTS - low - 1) / 2 + high - low - 1;
  endfunction

  // Oldest of a set of fill slots, as a one-hot vector
  function automatic logic [FILL_SLOTS-1:0] oldest_of(
    input logic [FILL_SLOTS-1:0] slots,
    input logic [SLOT_PAIRS-1:0] older
  );
    logic [FILL_SLOTS-1:0] result;
    result = slots;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      for (int other = 0; other < FILL_SLOTS; other++) begin
        if (other < slot && slots[other] && older[slot_index(other, slot)]) begin
          result[slot] = 1'b0;
        end
        if (other > slot && slots[other] && !older[slot_index(slot, other)]) begin
          result[slot] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // Lowest slot that a set leaves free, as a one-hot vector
  function automatic logic [FILL_SLOTS-1:0] lowest_free(input logic [FILL_SLOTS-1:0] used);
    logic [FILL_SLOTS-1:0] below;
    below = ~used << 1;
    for (int shift = 1; shift < FILL_SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return ~used & ~below;
  endfunction

  // Distance of a queue slot from the tail, modulo the queue depth
  function automatic logic [QUEUE_BITS-1:0] tail_distance(
    input logic [QUEUE_BITS-1:0] slot,
    input logic [QUEUE_BITS-1:0] tail
  );
    logic [QUEUE_BITS:0] wrapped;
    wrapped = {1'b0, slot} + (QUEUE_BITS+1)'(QUEUE_DEPTH) - {1'b0, tail};
    if (wrapped >= (QUEUE_BITS+1)'(QUEUE_DEPTH)) begin
      wrapped = wrapped - (QUEUE_BITS+1)'(QUEUE_DEPTH);
    end
    return wrapped[QUEUE_BITS-1:0];
  endfunction

  // Shift the issue summary along
  // A granted fill takes its slot from the head that SEL saw. The summary
  // lands here from SEL's registers, and its stages clock while the head is
  // offered too, so that the first slot stage also marks a declined head.
  l1d_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(summary_store_valid || summary_fill_valid || offered_valid || store_valid_stage != '0
        || fill_valid_stage != '0 || rst),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      store_valid_stage <= '0;
      fill_valid_stage <= '0;
    end else begin
      store_valid_stage <= {store_valid_stage[STORE_DEPTH-2:0], summary_store_valid};
      fill_valid_stage <= {fill_valid_stage[FILL_DEPTH-2:0], summary_fill_valid};
    end
    store_bank_stage <= {store_bank_stage[STORE_DEPTH-2:0], summary_store_bank};
    store_tag_stage <= {store_tag_stage[STORE_DEPTH-2:0], summary_store_tag};
    store_set_stage <= {store_set_stage[STORE_DEPTH-2:0], summary_store_set};
    store_sector_stage <= {store_sector_stage[STORE_DEPTH-2:0], summary_store_sector};
    fill_slot_stage <= {fill_slot_stage[FILL_DEPTH-2:0], offered_slot};
  end

  // Land each bank's captured miss answer
  // The capture registers stand beside the partitions, up to 440 um away, so
  // the descriptor is formed only from these registers. The store's stage is
  // one longer to match, which keeps misses and write-throughs in program
  // order.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_landing
    logic                   valid;
    logic [1:0]             entry;
    logic [TAG_BITS-1:0]    tag;
    logic [SET_BITS-1:0]    set;
    logic [NUM_SECTORS-1:0] sectors;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= miss_valid[bank];
      end
    end

    l1d_clock_gate u_landing_gate (
      .clk(clk),
      .enable(miss_valid[bank] || rst),
      .test_enable(test_mode),
      .gated_clk(landing_clk[bank])
    );

    always_ff @(posedge landing_clk[bank]) begin
      entry <= miss_entry[bank];
      tag <= miss_tag[bank];
      set <= miss_set[bank];
      sectors <= miss_sectors[bank];
    end

    assign landed_valid[bank] = valid;
    assign landed_entry[bank] = entry;
    assign landed_tag[bank] = tag;
    assign landed_set[bank] = set;
    assign landed_sectors[bank] = sectors;
  end

  // Form one descriptor per pair from its miss or its write-through
  always_comb begin
    logic [2:0] store_bank;
    store_bank = store_bank_stage[STORE_DEPTH-1];
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic column;
      logic missed;
      column = landed_valid[2*pair+1];
      missed = landed_valid[2*pair] || landed_valid[2*pair+1];
      enter[pair] = missed || (store_valid_stage[STORE_DEPTH-1] && store_bank[2:1] == 2'(pair));
      enter_write[pair] = !missed;
      if (missed) begin
        enter_line[pair] = {landed_tag[2*pair+column], landed_set[2*pair+column], column, 2'(pair)};
        enter_sectors[pair] = landed_sectors[2*pair+column];
        enter_entry[pair] = landed_entry[2*pair+column];
      end else begin
        enter_line[pair] = {store_tag_stage[STORE_DEPTH-1], store_set_stage[STORE_DEPTH-1], store_bank[0], 2'(pair)};
        enter_sectors[pair] = NUM_SECTORS'(1) << store_sector_stage[STORE_DEPTH-1];
        enter_entry[pair] = '0;
      end
    end
  end

  // Rank the descriptors in bank order
  always_comb begin
    logic [2:0] position;
    position = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      enter_rank[pair] = position[1:0];
      position = position + {2'b00, enter[pair]};
    end
    entered = position;
    for (int rank = 0; rank < NUM_PAIRS; rank++) begin
      entered_above[rank] = position > 3'(rank);
    end
  end

  // Steer each descriptor to its queue slot, in bank order from the tail
  // Slots are written through four columns (slot modulo 4), so that each
  // slot needs only a write enable and the steering is one 4:1 choice. The
  // depth is a multiple of four, so a slot's column does not change when the
  // tail wraps.
  always_comb begin
    for (int column = 0; column < NUM_PAIRS; column++) begin
      column_rank[column] = 2'(column) - queue_tail[1:0];
    end
  end

  always_comb begin
    column_write = '0;
    column_line = '0;
    column_sectors = '0;
    column_entry = '0;
    for (int column = 0; column < NUM_PAIRS; column++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (enter[pair] && enter_rank[pair] == column_rank[column]) begin
          column_write[column] = enter_write[pair];
          column_line[column] = enter_line[pair];
          column_sectors[column] = enter_sectors[pair];
          column_entry[column] = enter_entry[pair];
        end
      end
    end
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [QUEUE_BITS-1:0] distance;
      distance = tail_distance(QUEUE_BITS'(slot), queue_tail);
      slot_load[slot] = distance < QUEUE_BITS'(NUM_PAIRS) && entered_above[distance[1:0]];
    end
  end

  // Queue slots
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    l1d_clock_gate u_queue_gate (
      .clk(clk),
      .enable(slot_load[slot] || rst),
      .test_enable(test_mode),
      .gated_clk(queue_clk[slot])
    );

    logic                 write;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           entry;

    always_ff @(posedge queue_clk[slot]) begin
      write <= column_write[slot % NUM_PAIRS];
      line <= column_line[slot % NUM_PAIRS];
      entry <= column_entry[slot % NUM_PAIRS];
    end

    assign queue_write[slot] = write;
    assign queue_line[slot] = line;
    assign queue_entry[slot] = entry;
  end

  // Send the head's sectors lowest first, one request per credit
  // The head is read through a one-hot copy of its pointer, so that the read
  // is one AND-OR level with no decoder in front of it.
  assign head_valid = queue_count != '0;

  always_comb begin
    head_sectors = '0;
    head_write = 1'b0;
    head_line = '0;
    head_entry = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (head_slot[slot]) begin
        head_sectors = head_sectors | queue_sectors[slot];
        head_write = head_write | queue_write[slot];
        head_line = head_line | queue_line[slot];
        head_entry = head_entry | queue_entry[slot];
      end
    end
  end
  assign send_sector = head_sectors & ~(head_sectors << 1) & ~(head_sectors << 2) & ~(head_sectors << 3);
  assign sending = head_valid && head_sectors != '0 && credit_count != '0;

  // Count request credits both ways, so that the credit returning from the
  // east edge only selects. keep holds the two counts apart, since synthesis
  // otherwise feeds the late credit through the adder.
  assign credit_kept = credit_count - {4'b0000, sending};
  assign credit_added = credit_kept + 5'd1;

  always_comb begin
    send_sector_index = '0;
    for (int sector = 0; sector < NUM_SECTORS; sector++) begin
      if (send_sector[sector]) begin
        send_sector_index = send_sector_index | 2'(sector);
      end
    end
  end

  // Retire the head after its last sector
  assign head_popped = head_valid && (head_sectors & ~send_sector) == '0 && (sending || head_sectors == '0);
  assign store_sent = sending && head_write;
  assign tail_sum = {1'b0, queue_tail} + (QUEUE_BITS+1)'(entered);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= QUEUE_DEPTH'(1);
      queue_tail <= '0;
      queue_count <= '0;
      queue_sectors <= '0;
      credit_count <= 5'(L2_REQ_CREDITS);
    end else begin
      if (head_popped) begin
        head_slot <= {head_slot[QUEUE_DEPTH-2:0], head_slot[QUEUE_DEPTH-1]};
      end
      if (tail_sum >= (QUEUE_BITS+1)'(QUEUE_DEPTH)) begin
        queue_tail <= QUEUE_BITS'(tail_sum - (QUEUE_BITS+1)'(QUEUE_DEPTH));
      end else begin
        queue_tail <= tail_sum[QUEUE_BITS-1:0];
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(entered) - (QUEUE_BITS+1)'(head_popped);
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (slot_load[slot]) begin
          queue_sectors[slot] <= column_sectors[slot % NUM_PAIRS];
        end else if (sending && head_slot[slot]) begin
          queue_sectors[slot] <= head_sectors & ~send_sector;
        end
      end
      credit_count <= l2_req_credit ? credit_added : credit_kept;
    end
  end

  // Return the queue room and the store slot from registers
  // SEL stands at the far side of the die, so both leave the link from flops,
  // one cycle after the request that frees them.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_popped <= 1'b0;
      store_slot_freed <= 1'b0;
    end else begin
      queue_popped <= head_popped;
      store_slot_freed <= store_sent;
    end
  end

  // Request valid, cleared at the edge at which the link enters reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= sending;
    end
  end

  // Request fields, loaded with each request
  // The fields take the link's own reset, one edge after the request valid,
  // because l2_req_valid alone marks a request. A read still loads zero data
  // and mask.
  assign request_addr = {head_line, send_sector_index};
  assign request_source = {head_line[1:0], head_line[2], head_write ? 2'b00 : head_entry};

  l1d_clock_gate u_request_gate (
    .clk(clk),
    .enable(sending || rst),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      l2_req_write <= 1'b0;
      l2_req_addr <= '0;
      l2_req_source <= '0;
      l2_req_data <= '0;
      l2_req_mask <= '0;
    end else begin
      l2_req_write <= head_write;
      l2_req_addr <= request_addr;
      l2_req_source <= request_source;
      l2_req_data <= head_write ? store_read_data : '0;
      l2_req_mask <= head_write ? store_read_mask : '0;
    end
  end

  // Store data buffer, written from SEL's store copy in program order
  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_pointer <= '0;
      store_read_slot <= STORE_SLOTS'(1);
    end else begin
      store_write_pointer <= store_write_pointer + {1'b0, summary_store_valid};
      if (store_sent) begin
        store_read_slot <= {store_read_slot[STORE_SLOTS-2:0], store_read_slot[STORE_SLOTS-1]};
      end
    end
  end

  always_comb begin
    store_read_data = '0;
    store_read_mask = '0;
    for (int slot = 0; slot < STORE_SLOTS; slot++) begin
      if (store_read_slot[slot]) begin
        store_read_data = store_read_data | store_data[slot];
        store_read_mask = store_read_mask | store_mask[slot];
      end
    end
  end

  for (genvar slot = 0; slot < STORE_SLOTS; slot++) begin : g_store
    l1d_clock_gate u_store_gate (
      .clk(clk),
      .enable((summary_store_valid && store_write_pointer == 2'(slot)) || rst),
      .test_enable(test_mode),
      .gated_clk(store_clk[slot])
    );

    logic [SECTOR_BITS-1:0] data;
    logic [WORDS-1:0]       mask;

    always_ff @(posedge store_clk[slot]) begin
      data <= store_wdata;
      mask <= store_wmask;
    end

    assign store_data[slot] = data;
    assign store_mask[slot] = mask;
  end

  // Take an arriving fill into the lowest free slot
  // The slot comes from a register (free_pick, below), so the fill's valid
  // bit, which arrives late from the east edge, is one gate.
  assign arrive = free_pick & {FILL_SLOTS{l2_fill_valid}};

  // Match the captured fill answer to its slot
  // Only a fill pass answers "more", and SEL issues one fill per cycle, so the
  // answer is the OR of the eight banks' capture registers.
  assign answer_more = fill_more != '0;
  assign again = fill_valid_stage[FILL_DEPTH-1] && answer_more;

  always_comb begin
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      answer[slot] = fill_valid_stage[FILL_DEPTH-1] && fill_slot_stage[FILL_DEPTH-1] == SLOT_BITS'(slot);
      declined[slot] = returned_valid && !fill_valid_stage[0] && fill_slot_stage[0] == SLOT_BITS'(slot);
    end
  end

  // Slot state: waiting for a pass, or a pass in flight
  // A slot leaves the waiting set when it moves into the pick register. A
  // slot whose pass answers "more", or else an arriving fill, goes straight
  // into the pick register when no other slot waits. SEL declines the head in
  // an invalidate's cycle, while the head's bank is in a store gap, or when it
  // yields to a load, and the slot then waits again. SEL's yield period
  // relies on the slot being back in SEL's copy six cycles after the decline,
  // which holds unless an older slot waits at that time. A slot with a pass in
  // flight neither waits nor is free, so its answer meets no other case, and
  // the answer comes first to keep the captured "more" at the end of the logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_waiting <= '0;
    end else begin
      for (int slot = 0; slot < FILL_SLOTS; slot++) begin
        if (answer[slot]) begin
          slot_valid[slot] <= answer_more;
          slot_waiting[slot] <= answer_more && any_waiting;
        end else if (arrive[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_waiting[slot] <= any_waiting || again;
        end else if (oldest[slot]) begin
          slot_waiting[slot] <= 1'b0;
        end else if (declined[slot]) begin
          slot_waiting[slot] <= 1'b1;
        end
      end
    end
  end

  // Return a fill credit for each freed slot, never once the link enters reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= fill_valid_stage[FILL_DEPTH-1] && !answer_more;
    end
  end

  // Age matrix: a new fill is younger than every other slot
  l1d_clock_gate u_age_gate (
    .clk(clk),
    .enable(l2_fill_valid || rst),
    .test_enable(test_mode),
    .gated_clk(age_clk)
  );

  for (genvar low = 0; low < FILL_SLOTS; low++) begin : g_age
    for (genvar high = low + 1; high < FILL_SLOTS; high++) begin : g_pair
      always_ff @(posedge age_clk) begin
        if (rst) begin
          fill_older[slot_index(low, high)] <= 1'b0;
        end else if (arrive[high]) begin
          fill_older[slot_index(low, high)] <= 1'b1;
        end else if (arrive[low]) begin
          fill_older[slot_index(low, high)] <= 1'b0;
        end
      end
    end
  end

  // Fill slots
  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_fill
    l1d_clock_gate u_fill_gate (
      .clk(clk),
      .enable(arrive[slot] || rst),
      .test_enable(test_mode),
      .gated_clk(fill_clk[slot])
    );

    logic [2:0]             bank;
    logic [1:0]             entry;
    logic [1:0]             sector;
    logic [SECTOR_BITS-1:0] data;

    always_ff @(posedge fill_clk[slot]) begin
      bank <= l2_fill_source[SOURCE_BITS-1:2];
      entry <= l2_fill_source[1:0];
      sector <= l2_fill_sector;
      data <= l2_fill_data;
    end

    assign slot_bank[slot] = bank;
    assign slot_entry[slot] = entry;
    assign slot_sector[slot] = sector;
    assign slot_data[slot] = data;
  end

  // Prepare the oldest waiting slot and the lowest free slot a cycle ahead
  // Both are registers, so the next pick is a short select of registers and
  // the age choice stays off the path into the head's select copies. The
  // next state is formed from registers first, and the late inputs (the
  // captured "more" and the fill's valid bit) only choose among the results.
  // An arriving fill is younger than every other slot, so it is the oldest
  // only when no other slot waits.
  assign fill_waiting = slot_valid & slot_waiting;
  assign answer_joins = again && any_waiting;
  assign arrival_waits = any_waiting || again;
  assign staying = ~answer & ((fill_waiting & ~oldest) | (declined & slot_valid));

  always_comb begin
    if (answer_joins) begin
      oldest_kept = oldest_of(staying | answer, fill_older);
    end else begin
      oldest_kept = oldest_of(staying, fill_older);
    end
  end

  assign any_kept = staying != '0 || answer_joins;
  assign oldest_next = any_kept ? oldest_kept : (l2_fill_valid && arrival_waits ? free_pick : '0);
  assign any_next = any_kept || (l2_fill_valid && arrival_waits);

  // Find the next free slot for each outcome of the answer and the arrival
  assign valid_freed = slot_valid & ~answer;

  always_comb begin
    if (l2_fill_valid) begin
      free_next = answer_more ? lowest_free(slot_valid | free_pick) : lowest_free(valid_freed | free_pick);
    end else begin
      free_next = answer_more ? free_pick : lowest_free(valid_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= '0;
      any_waiting <= 1'b0;
      free_pick <= FILL_SLOTS'(1);
    end else begin
      oldest <= oldest_next;
      any_waiting <= any_next;
      free_pick <= free_next;
    end
  end

  // Choose the oldest waiting slot, else the slot that makes a second pass,
  // else the slot that a fill arrives in
  // A second pass is older than any fill arriving in the same cycle.
  always_comb begin
    logic [SLOT_BITS-1:0] oldest_slot;
    logic [SLOT_BITS-1:0] free_slot;
    logic [2:0]           oldest_bank;
    logic [1:0]           oldest_entry;
    logic [1:0]           oldest_sector;
    oldest_slot = '0;
    free_slot = '0;
    oldest_bank = '0;
    oldest_entry = '0;
    oldest_sector = '0;
    answer_bank = '0;
    answer_entry = '0;
    answer_sector = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (oldest[slot]) begin
        oldest_slot = oldest_slot | SLOT_BITS'(slot);
        oldest_bank = oldest_bank | slot_bank[slot];
        oldest_entry = oldest_entry | slot_entry[slot];
        oldest_sector = oldest_sector | slot_sector[slot];
      end
      if (free_pick[slot]) begin
        free_slot = free_slot | SLOT_BITS'(slot);
      end
      if (answer[slot]) begin
        answer_bank = answer_bank | slot_bank[slot];
        answer_entry = answer_entry | slot_entry[slot];
        answer_sector = answer_sector | slot_sector[slot];
      end
    end
    if (any_waiting) begin
      pick_next = oldest;
      pick_slot_next = oldest_slot;
      pick_bank_next = oldest_bank;
      pick_entry_next = oldest_entry;
      pick_sector_next = oldest_sector;
    end else if (again) begin
      pick_next = answer;
      pick_slot_next = fill_slot_stage[FILL_DEPTH-1];
      pick_bank_next = answer_bank;
      pick_entry_next = answer_entry;
      pick_sector_next = answer_sector;
    end else begin
      pick_next = free_pick;
      pick_slot_next = free_slot;
      pick_bank_next = l2_fill_source[SOURCE_BITS-1:2];
      pick_entry_next = l2_fill_source[1:0];
      pick_sector_next = l2_fill_sector;
    end
  end

  // Pick register, loaded with the choice in the cycle before the head
  // The head then loads through a multiplexer whose select comes straight
  // from flops (g_head), so the age choice and the select's spread over the
  // strip get a cycle of their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= any_waiting || again || l2_fill_valid;
    end
  end

  l1d_clock_gate u_pick_gate (
    .clk(clk),
    .enable(any_waiting || again || l2_fill_valid || rst),
    .test_enable(test_mode),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_slot <= pick_slot_next;
    pick_bank <= pick_bank_next;
    pick_entry <= pick_entry_next;
    pick_sector <= pick_sector_next;
  end

  // Head register, a new fill every cycle while the pick register holds one
  // SEL keeps its own copy of the valid bit and the bank, loaded from the
  // head at the edge that loads the landing register. The head's row is kept
  // one-hot, so that the landing register's row bits and then each row copy
  // take their enables straight from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head_valid <= 1'b0;
      fill_head_row <= '0;
      landing_valid <= 1'b0;
      landing_row <= '0;
      offered_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      fill_head_valid <= pick_valid;
      fill_head_row <= pick_valid ? NUM_PAIRS'(1) << pick_bank[2:1] : '0;
      landing_valid <= fill_head_valid;
      landing_row <= fill_head_row;
      offered_valid <= landing_valid;
      returned_valid <= offered_valid;
    end
  end

  l1d_clock_gate u_head_gate (
    .clk(clk),
    .enable(pick_valid || rst),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    fill_head_slot <= pick_slot;
    fill_head_bank <= pick_bank;
    fill_head_entry <= pick_entry;
    fill_head_sector <= pick_sector;
  end

  // Read the picked slot's data, each eighth through its own select copy
  // Each copy of the one-hot pick drives 32 data bits. keep holds the copies
  // apart, since synthesis merges equal registers.
  for (genvar copy = 0; copy < PICK_COPIES; copy++) begin : g_head
    logic [FILL_SLOTS-1:0]                select;
    logic [FILL_SLOTS-1:0][COPY_BITS-1:0] part;
    logic [COPY_BITS-1:0]                 data;

    (* keep *)
    always_ff @(posedge pick_clk) begin
      select <= pick_next;
    end

    for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_slot
      assign part[slot] = slot_data[slot][COPY_BITS*copy +: COPY_BITS];
    end

    always_comb begin
      data = '0;
      for (int slot = 0; slot < FILL_SLOTS; slot++) begin
        if (select[slot]) begin
          data = data | part[slot];
        end
      end
    end

    always_ff @(posedge head_clk) begin
      fill_head_data[COPY_BITS*copy +: COPY_BITS] <= data;
    end
  end

  // Land the head in the west region, one cycle behind the head
  // The data crosses both partition columns with wire only, so the landing
  // register takes no logic in front of it.
  l1d_clock_gate u_landing_fill_gate (
    .clk(clk),
    .enable(fill_head_valid || rst),
    .test_enable(test_mode),
    .gated_clk(fill_landing_clk)
  );

  always_ff @(posedge fill_landing_clk) begin
    landing_slot <= fill_head_slot;
    landing_entry <= fill_head_entry;
    landing_sector <= fill_head_sector;
    landing_data <= fill_head_data;
  end

  // Copy the landing register into its row, one cycle behind it
  // A copy loads at the edge at which SEL's issue register takes the fill,
  // and the port registers take it one edge later, while the landing
  // register already holds the next fill. A fill that SEL declines still
  // loads its row copy, which no port register then reads.
  for (genvar row = 0; row < NUM_PAIRS; row++) begin : g_fill_row
    logic                   row_clk;
    logic [1:0]             entry;
    logic [1:0]             sector;
    logic [SECTOR_BITS-1:0] data;

    l1d_clock_gate u_row_gate (
      .clk(clk),
      .enable(landing_row[row] || rst),
      .test_enable(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= landing_entry;
      sector <= landing_sector;
      data <= landing_data;
    end

    assign fill_row_entry[row] = entry;
    assign fill_row_sector[row] = sector;
    assign fill_row_data[row] = data;
  end

  // Keep the fill that SEL saw, for its grant in the next cycle
  l1d_clock_gate u_offered_gate (
    .clk(clk),
    .enable(landing_valid || rst),
    .test_enable(test_mode),
    .gated_clk(offered_clk)
  );

  always_ff @(posedge offered_clk) begin
    offered_slot <= landing_slot;
  end

endmodule
