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

  // Bank answers captured at TC plus one
  input  logic [NUM_BANKS-1:0]                     miss_valid,
  input  logic [NUM_BANKS-1:0][1:0]                miss_entry,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]       miss_tag,
  input  logic [NUM_BANKS-1:0][SET_BITS-1:0]       miss_set,
  input  logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]    miss_sectors,
  input  logic [NUM_BANKS-1:0]                     fill_more,

  // Reservations returned to the select stage
  output logic                                     queue_popped,
  output logic                                     store_slot_freed,

  // Fill head, and the choice that loads it for SEL's copy
  output logic                                     fill_next_valid,
  output logic [2:0]                               fill_next_bank,
  output logic [1:0]                               fill_head_entry,
  output logic [1:0]                               fill_head_sector,
  output logic [SECTOR_BITS-1:0]                   fill_head_data,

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
  localparam int DEPTH = 3;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Issue summary carried to the cycle of the captured answers
  logic [DEPTH-1:0]                        store_valid_stage;
  logic [DEPTH-1:0][2:0]                   store_bank_stage;
  logic [DEPTH-1:0][TAG_BITS-1:0]          store_tag_stage;
  logic [DEPTH-1:0][SET_BITS-1:0]          store_set_stage;
  logic [DEPTH-1:0][1:0]                   store_sector_stage;
  logic [DEPTH-1:0]                        fill_valid_stage;
  logic [DEPTH-1:0][SLOT_BITS-1:0]         fill_slot_stage;
  logic [DEPTH-1:0][2:0]                   fill_bank_stage;
  logic                                    pipe_clk;

  // Descriptors entering the queue, one position per pair
  logic [NUM_PAIRS-1:0]                    enter;
  logic [NUM_PAIRS-1:0]                    enter_write;
  logic [NUM_PAIRS-1:0][LINE_BITS-1:0]     enter_line;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]   enter_sectors;
  logic [NUM_PAIRS-1:0][1:0]               enter_entry;
  logic [NUM_PAIRS-1:0][1:0]               enter_rank;
  logic [NUM_PAIRS-1:0]                    entered_above;
  logic [NUM_PAIRS-1:0]                    held_enter;
  logic [NUM_PAIRS-1:0]                    held_write;
  logic [NUM_PAIRS-1:0][LINE_BITS-1:0]     held_line;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]   held_sectors;
  logic [NUM_PAIRS-1:0][1:0]               held_entry;
  logic [NUM_PAIRS-1:0]                    descriptor_clk;

  // Request queue
  logic [QUEUE_DEPTH-1:0]                  queue_write;
  logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]   queue_line;
  logic [QUEUE_DEPTH-1:0][1:0]             queue_entry;
  logic [QUEUE_DEPTH-1:0][NUM_SECTORS-1:0] queue_sectors;
  logic [QUEUE_DEPTH-1:0]                  head_slot;
  logic [QUEUE_BITS:0]                     queue_count;
  logic [QUEUE_BITS-1:0]                   queue_tail;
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
  (* keep *) logic [FILL_SLOTS-1:0]        free_pick;
  logic [FILL_SLOTS-1:0]                   arrive;
  logic [FILL_SLOTS-1:0]                   answer;
  logic [FILL_SLOTS-1:0]                   declined;
  logic [FILL_SLOTS-1:0]                   fill_waiting;
  logic [FILL_SLOTS-1:0]                   fill_choice;
  logic [SLOT_BITS-1:0]                    next_slot;
  logic [1:0]                              next_entry;
  logic [1:0]                              next_sector;
  logic [SECTOR_BITS-1:0]                  next_data;
  logic                                    answer_more;
  logic [FILL_SLOTS-1:0]                   fill_clk;
  logic                                    age_clk;

  // Fill head, and the head that SEL saw in the last cycle
  logic                                    head_clk;
  logic                                    fill_head_valid;
  logic [SLOT_BITS-1:0]                    fill_head_slot;
  logic [2:0]                              fill_head_bank;
  logic                                    offered_clk;
  logic                                    offered_valid;
  logic [SLOT_BITS-1:0]                    offered_slot;
  logic [2:0]                              offered_bank;

  // Bit of slots low < high in the age matrix
  function automatic int slot_index(input int low, input int high);
    return low * (2 * FILL_SLOTS - low - 1) / 2 + high - low - 1;
  endfunction

  // Shift the issue summary along
  // A granted fill takes its slot and bank from the head that SEL saw.
  l1d_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(summary_store_valid || summary_fill_valid || store_valid_stage != '0 || fill_valid_stage != '0 || rst),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      store_valid_stage <= '0;
      fill_valid_stage <= '0;
    end else begin
      store_valid_stage <= {store_valid_stage[DEPTH-2:0], summary_store_valid};
      fill_valid_stage <= {fill_valid_stage[DEPTH-2:0], summary_fill_valid};
    end
    store_bank_stage <= {store_bank_stage[DEPTH-2:0], summary_store_bank};
    store_tag_stage <= {store_tag_stage[DEPTH-2:0], summary_store_tag};
    store_set_stage <= {store_set_stage[DEPTH-2:0], summary_store_set};
    store_sector_stage <= {store_sector_stage[DEPTH-2:0], summary_store_sector};
    fill_slot_stage <= {fill_slot_stage[DEPTH-2:0], offered_slot};
    fill_bank_stage <= {fill_bank_stage[DEPTH-2:0], offered_bank};
  end

  // Form one descriptor per pair from its miss or its write-through
  always_comb begin
    logic [2:0] store_bank;
    store_bank = store_bank_stage[DEPTH-1];
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic column;
      logic missed;
      column = miss_valid[2*pair+1];
      missed = miss_valid[2*pair] || miss_valid[2*pair+1];
      enter[pair] = missed || (store_valid_stage[DEPTH-1] && store_bank[2:1] == 2'(pair));
      enter_write[pair] = !missed;
      if (missed) begin
        enter_line[pair] = {miss_tag[2*pair+column], miss_set[2*pair+column], column, 2'(pair)};
        enter_sectors[pair] = miss_sectors[2*pair+column];
        enter_entry[pair] = miss_entry[2*pair+column];
      end else begin
        enter_line[pair] = {store_tag_stage[DEPTH-1], store_set_stage[DEPTH-1], store_bank[0], 2'(pair)};
        enter_sectors[pair] = NUM_SECTORS'(1) << store_sector_stage[DEPTH-1];
        enter_entry[pair] = '0;
      end
    end
  end

  // Hold the descriptors for one cycle before they enter the queue
  // The captured answers stand beside their rows and the queue in the east
  // strip, so the wire between them gets a cycle of its own. Misses and
  // write-throughs pass the same register, which keeps their program order.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_enter <= '0;
    end else begin
      held_enter <= enter;
    end
  end

  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_descriptor
    l1d_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(enter[pair] || rst),
      .test_enable(test_mode),
      .gated_clk(descriptor_clk[pair])
    );

    logic                   write;
    logic [LINE_BITS-1:0]   line;
    logic [NUM_SECTORS-1:0] sectors;
    logic [1:0]             entry;

    always_ff @(posedge descriptor_clk[pair]) begin
      write <= enter_write[pair];
      line <= enter_line[pair];
      sectors <= enter_sectors[pair];
      entry <= enter_entry[pair];
    end

    assign held_write[pair] = write;
    assign held_line[pair] = line;
    assign held_sectors[pair] = sectors;
    assign held_entry[pair] = entry;
  end

  // Rank the held descriptors in bank order
  always_comb begin
    logic [2:0] position;
    position = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      enter_rank[pair] = position[1:0];
      position = position + {2'b00, held_enter[pair]};
    end
    entered = position;
    for (int rank = 0; rank < NUM_PAIRS; rank++) begin
      entered_above[rank] = position > 3'(rank);
    end
  end

  // Steer each descriptor to its queue slot, in bank order from the tail
  // Slots are written through four columns (slot modulo 4), so that each
  // slot needs only a write enable and the steering is one 4:1 choice. The
  // tail is a register of its own, and each column and slot knows its
  // distance from it before the descriptors arrive.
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
        if (held_enter[pair] && enter_rank[pair] == column_rank[column]) begin
          column_write[column] = held_write[pair];
          column_line[column] = held_line[pair];
          column_sectors[column] = held_sectors[pair];
          column_entry[column] = held_entry[pair];
        end
      end
    end
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [QUEUE_BITS-1:0] distance;
      distance = QUEUE_BITS'(slot) - queue_tail;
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
  assign queue_popped = head_valid && (head_sectors & ~send_sector) == '0 && (sending || head_sectors == '0);
  assign store_slot_freed = sending && head_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= QUEUE_DEPTH'(1);
      queue_tail <= '0;
      queue_count <= '0;
      queue_sectors <= '0;
      credit_count <= 5'(L2_REQ_CREDITS);
    end else begin
      if (queue_popped) begin
        head_slot <= {head_slot[QUEUE_DEPTH-2:0], head_slot[QUEUE_DEPTH-1]};
      end
      queue_tail <= queue_tail + QUEUE_BITS'(entered);
      queue_count <= queue_count + (QUEUE_BITS+1)'(entered) - (QUEUE_BITS+1)'(queue_popped);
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

  // Request valid, cleared from the first edge of a reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= sending;
    end
  end

  // Request fields, loaded with each request
  // The fields take the link's own reset, one edge after the synchronizer,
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

  // Store data buffer, written from the issue register in program order
  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_pointer <= '0;
      store_read_slot <= STORE_SLOTS'(1);
    end else begin
      store_write_pointer <= store_write_pointer + {1'b0, summary_store_valid};
      if (store_slot_freed) begin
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
  // The slot is found from registers alone, and keep holds that logic apart,
  // so that the fill's valid bit, which arrives late from the east edge, is
  // one gate. Synthesis otherwise folds it into a chain through every slot.
  always_comb begin
    logic [FILL_SLOTS-1:0] below;
    below = ~slot_valid << 1;
    for (int shift = 1; shift < FILL_SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    free_pick = ~slot_valid & ~below;
  end

  assign arrive = free_pick & {FILL_SLOTS{l2_fill_valid}};

  // Match the captured fill answer to its slot
  assign answer_more = fill_more[fill_bank_stage[DEPTH-1]];

  always_comb begin
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      answer[slot] = fill_valid_stage[DEPTH-1] && fill_slot_stage[DEPTH-1] == SLOT_BITS'(slot);
      declined[slot] = offered_valid && !summary_fill_valid && offered_slot == SLOT_BITS'(slot);
    end
  end

  // Slot state: waiting for a pass, or a pass in flight
  // A slot leaves the waiting set when it moves into the head register. SEL
  // declines the head in an invalidate's cycle or while the head's bank is in
  // a store gap, and the slot then waits again.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_waiting <= '0;
    end else begin
      for (int slot = 0; slot < FILL_SLOTS; slot++) begin
        if (arrive[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_waiting[slot] <= 1'b1;
        end else if (fill_choice[slot]) begin
          slot_waiting[slot] <= 1'b0;
        end else if (declined[slot]) begin
          slot_waiting[slot] <= 1'b1;
        end else if (answer[slot]) begin
          slot_valid[slot] <= answer_more;
          slot_waiting[slot] <= answer_more;
        end
      end
    end
  end

  // Return a fill credit for each freed slot, never from the first edge of a reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= fill_valid_stage[DEPTH-1] && !answer_more;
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

  // Choose the oldest waiting slot for the head register
  assign fill_waiting = slot_valid & slot_waiting;

  always_comb begin
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      fill_choice[slot] = fill_waiting[slot];
      for (int other = 0; other < FILL_SLOTS; other++) begin
        if (other < slot) begin
          if (fill_waiting[other] && fill_older[slot_index(other, slot)]) begin
            fill_choice[slot] = 1'b0;
          end
        end else if (other > slot) begin
          if (fill_waiting[other] && !fill_older[slot_index(slot, other)]) begin
            fill_choice[slot] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    next_slot = '0;
    fill_next_bank = '0;
    next_entry = '0;
    next_sector = '0;
    next_data = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (fill_choice[slot]) begin
        next_slot = next_slot | SLOT_BITS'(slot);
        fill_next_bank = fill_next_bank | slot_bank[slot];
        next_entry = next_entry | slot_entry[slot];
        next_sector = next_sector | slot_sector[slot];
        next_data = next_data | slot_data[slot];
      end
    end
  end

  assign fill_next_valid = fill_waiting != '0;

  // Head register, a new fill every cycle while any slot waits
  // SEL keeps its own copy of the valid bit and the bank, loaded from the same
  // choice, so that only the data crosses to the issue registers from here.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head_valid <= 1'b0;
      offered_valid <= 1'b0;
    end else begin
      fill_head_valid <= fill_next_valid;
      offered_valid <= fill_head_valid;
    end
  end

  l1d_clock_gate u_head_gate (
    .clk(clk),
    .enable(fill_next_valid || rst),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    fill_head_slot <= next_slot;
    fill_head_bank <= fill_next_bank;
    fill_head_entry <= next_entry;
    fill_head_sector <= next_sector;
    fill_head_data <= next_data;
  end

  // Keep the head that SEL saw, for its grant in the next cycle
  l1d_clock_gate u_offered_gate (
    .clk(clk),
    .enable(fill_head_valid || rst),
    .test_enable(test_mode),
    .gated_clk(offered_clk)
  );

  always_ff @(posedge offered_clk) begin
    offered_slot <= fill_head_slot;
    offered_bank <= fill_head_bank;
  end

endmodule
