// Result merge
module l1d_merge
  import l1d_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic [NUM_BANKS-1:0]                     capture_rst,
  input  logic                                     port_rst,
  input  logic                                     test_mode,

  // Issue summary
  input  logic                                     summary_fill_valid,
  input  logic [2:0]                               summary_fill_bank,
  input  logic                                     summary_fill_reserved,
  input  logic                                     summary_load_valid,
  input  logic [ID_BITS-1:0]                       summary_load_id,

  // Bank results
  input  logic [NUM_BANKS-1:0]                     rsp_valid,
  input  logic [NUM_BANKS-1:0][ID_BITS-1:0]        rsp_id,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0]      rsp_mask,
  input  logic [NUM_BANKS-1:0][NUM_LANES*32-1:0]   rsp_data,

  // Hold slot room for the next cycle, and a request for a cycle without lookups
  output logic [1:0]                               hold_room,
  output logic                                     drain_request,

  // Result port
  output logic                                     out_valid,
  output logic [ID_BITS-1:0]                       out_id,
  output logic [NUM_LANES-1:0]                     out_mask,
  output logic [NUM_LANES*32-1:0]                  out_data
);

  // Stages from the issue summary to the output register's input
  localparam int DEPTH = 5;

  // Hold slot pointers, and a claim count up to every slot plus the fills on their way
  localparam int HOLD_BITS = $clog2(HOLD_SLOTS);
  localparam int CLAIM_BITS = $clog2(HOLD_SLOTS + DEPTH + 1);

  // Lane groups, each with its own copies of the output selects
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = NUM_LANES / GROUPS;

  logic [DEPTH-1:0]                        fill_valid_stage;
  logic [DEPTH-1:0][NUM_BANKS-1:0]         fill_hit_stage;
  logic [DEPTH-1:0]                        reserved_stage;
  logic [DEPTH-1:0]                        load_valid_stage;
  logic [DEPTH-1:0][ID_BITS-1:0]           load_id_stage;
  logic                                    pipe_enable;
  logic                                    pipe_clk;

  // Capture registers, one per bank
  logic [NUM_BANKS-1:0]                    capture_fill_next;
  logic                                    look_next;
  logic                                    fill_next;
  logic [NUM_BANKS-1:0][ID_BITS-1:0]       capture_id;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]     capture_mask;
  logic [NUM_BANKS-1:0][NUM_LANES*32-1:0]  capture_data;
  logic [NUM_BANKS-1:0]                    capture_fill;
  logic [GROUPS-1:0]                       look_copy;
  logic [GROUPS-1:0][NUM_BANKS-1:0]        fill_bank_copy;
  logic [GROUPS-1:0]                       held_copy;
  logic [GROUPS-1:0][HOLD_SLOTS-1:0]       head_copy;
  logic [GROUPS-1:0]                       valid_copy;
  logic [CLAIM_BITS-1:0]                   claimed_next;

  (* keep *) logic                         look_valid;
  (* keep *) logic                         fill_beat;
  logic [NUM_LANES-1:0]                    look_mask;
  logic [NUM_LANES*32-1:0]                 look_data;
  logic [ID_BITS-1:0]                      fill_id;
  logic [NUM_LANES-1:0]                    fill_mask;
  logic [NUM_LANES*32-1:0]                 fill_data;

  logic [HOLD_SLOTS-1:0][ID_BITS-1:0]      hold_id;
  logic [HOLD_SLOTS-1:0][NUM_LANES-1:0]    hold_mask;
  logic [HOLD_SLOTS-1:0][NUM_LANES*32-1:0] hold_data;
  logic [HOLD_BITS-1:0]                    hold_head;
  logic [HOLD_BITS:0]                      hold_count;
  logic [HOLD_BITS:0]                      hold_count_next;
  logic [HOLD_BITS-1:0]                    hold_tail;
  logic [HOLD_SLOTS-1:0][2:0]              hold_wait;
  logic                                    held;
  logic                                    push;
  logic                                    pop;
  logic [HOLD_SLOTS-1:0]                   hold_clk;

  logic                                    next_valid;
  logic [ID_BITS-1:0]                      next_id;
  logic [NUM_LANES-1:0]                    next_mask;
  logic [NUM_LANES*32-1:0]                 next_data;
  logic                                    out_clk;
  logic [ID_BITS-1:0]                      out_id_word;
  logic [NUM_LANES-1:0]                    out_mask_word;
  logic [NUM_LANES*32-1:0]                 out_data_word;

  // Carry each cycle's fill bank and lookup id to the result cycle
  assign pipe_enable = summary_fill_valid || summary_load_valid
      || fill_valid_stage != '0 || load_valid_stage != '0 || rst;

  l1d_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      fill_valid_stage <= '0;
      fill_hit_stage <= '0;
      reserved_stage <= '0;
      load_valid_stage <= '0;
    end else begin
      fill_valid_stage <= {fill_valid_stage[DEPTH-2:0], summary_fill_valid};
      fill_hit_stage <= {fill_hit_stage[DEPTH-2:0], summary_fill_valid ? NUM_BANKS'(1) << summary_fill_bank : '0};
      reserved_stage <= {reserved_stage[DEPTH-2:0], summary_fill_reserved};
      load_valid_stage <= {load_valid_stage[DEPTH-2:0], summary_load_valid};
    end
    load_id_stage <= {load_id_stage[DEPTH-2:0], summary_load_id};
  end

  // Mark the fill's bank at the capture registers and at the output
  assign capture_fill_next = fill_hit_stage[DEPTH-2];
  assign capture_fill = fill_hit_stage[DEPTH-1];

  // Register the hold room that SEL sees in the next cycle
  // The count covers the slots in use and the fills reserved on their way, all
  // but the reservation that SEL makes in that cycle, which SEL adds itself
  // from its own register. The adder then stays off the select loop.
  always_comb begin
    claimed_next = CLAIM_BITS'(hold_count_next) + CLAIM_BITS'(summary_fill_reserved);
    for (int stage = 0; stage < DEPTH - 1; stage++) begin
      claimed_next = claimed_next + CLAIM_BITS'(reserved_stage[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_room <= 2'b11;
    end else begin
      hold_room[0] <= claimed_next < CLAIM_BITS'(HOLD_SLOTS);
      hold_room[1] <= claimed_next < CLAIM_BITS'(HOLD_SLOTS - 1);
    end
  end

  // Sort the banks' beats by kind
  always_comb begin
    look_next = 1'b0;
    fill_next = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      look_next = look_next || (rsp_valid[bank] && !capture_fill_next[bank]);
      fill_next = fill_next || (rsp_valid[bank] && capture_fill_next[bank]);
    end
  end

  // Register the beat kinds beside the hold buffer
  // They equal the OR over the capture registers in the next cycle, but come from
  // flops of their own, so that the hold buffer's control does not wait for
  // wires from all eight banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      fill_beat <= 1'b0;
    end else begin
      look_valid <= look_next;
      fill_beat <= fill_next;
    end
  end

  // Capture each bank's result beside the bank's pins
  // The banks' results are zero without a beat, so a capture register clears
  // itself in the cycle after its beat.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_capture
    logic                    capture_clk;
    logic                    valid;
    logic [ID_BITS-1:0]      id;
    logic [NUM_LANES-1:0]    mask;
    logic [NUM_LANES*32-1:0] data;

    l1d_clock_gate u_capture_gate (
      .clk(clk),
      .enable(rsp_valid[bank] || valid || capture_rst[bank]),
      .test_enable(test_mode),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (capture_rst[bank]) begin
        valid <= 1'b0;
        id <= '0;
        mask <= '0;
        data <= '0;
      end else begin
        valid <= rsp_valid[bank];
        id <= rsp_valid[bank] ? rsp_id[bank] : '0;
        mask <= rsp_valid[bank] ? rsp_mask[bank] : '0;
        data <= rsp_data[bank];
      end
    end

    assign capture_id[bank] = id;
    assign capture_mask[bank] = mask;
    assign capture_data[bank] = data;
  end

  // Keep a copy of the output selects for each lane group
  // Each copy drives about 130 bits, so the selects need no long buffer tree
  // in the output cycle. keep holds the copies apart, since synthesis merges
  // equal registers.
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    logic                  look;
    logic [NUM_BANKS-1:0]  fill_banks;
    logic                  held_beat;
    logic [HOLD_SLOTS-1:0] head;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        look <= 1'b0;
        fill_banks <= '0;
        held_beat <= 1'b0;
        head <= HOLD_SLOTS'(1);
      end else begin
        look <= look_next;
        fill_banks <= capture_fill_next;
        held_beat <= hold_count_next != '0;
        if (pop) begin
          head <= {head[HOLD_SLOTS-2:0], head[HOLD_SLOTS-1]};
        end
      end
    end

    assign look_copy[group] = look;
    assign fill_bank_copy[group] = fill_banks;
    assign held_copy[group] = held_beat;
    assign head_copy[group] = head;
  end

  // Take the fill beat's id from its bank
  always_comb begin
    fill_id = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_id = fill_id | (capture_fill[bank] ? capture_id[bank] : '0);
    end
  end

  // Split each lane by bank with its group's copies of the selects
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    logic [NUM_BANKS-1:0]        fill_banks;
    logic [NUM_BANKS-1:0]        bank_bits;
    logic [NUM_BANKS-1:0][31:0]  bank_words;
    logic [HOLD_SLOTS-1:0]       slot_bits;
    logic [HOLD_SLOTS-1:0][31:0] slot_words;
    logic                        head_bit;
    logic [31:0]                 head_word;

    assign fill_banks = fill_bank_copy[GROUP];

    for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_slot
      assign slot_bits[slot] = hold_mask[slot][lane];
      assign slot_words[slot] = hold_data[slot][32*lane +: 32];
    end

    // Read the head slot with the group's one-hot copy of the pointer
    always_comb begin
      head_bit = 1'b0;
      head_word = '0;
      for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
        if (head_copy[GROUP][slot]) begin
          head_bit = head_bit | slot_bits[slot];
          head_word = head_word | slot_words[slot];
        end
      end
    end

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      assign bank_bits[bank] = capture_mask[bank][lane];
      assign bank_words[bank] = capture_data[bank][32*lane +: 32];
    end

    always_comb begin
      look_mask[lane] = 1'b0;
      look_data[32*lane +: 32] = '0;
      fill_mask[lane] = 1'b0;
      fill_data[32*lane +: 32] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (fill_banks[bank]) begin
          fill_mask[lane] = fill_mask[lane] | bank_bits[bank];
          fill_data[32*lane +: 32] = fill_data[32*lane +: 32] | bank_words[bank];
        end else begin
          look_mask[lane] = look_mask[lane] | bank_bits[bank];
          look_data[32*lane +: 32] = look_data[32*lane +: 32] | bank_words[bank];
        end
      end
    end

    always_comb begin
      if (look_copy[GROUP]) begin
        next_mask[lane] = look_mask[lane];
        next_data[32*lane +: 32] = look_data[32*lane +: 32];
      end else if (held_copy[GROUP]) begin
        next_mask[lane] = head_bit;
        next_data[32*lane +: 32] = head_word;
      end else begin
        next_mask[lane] = fill_mask[lane];
        next_data[32*lane +: 32] = fill_data[32*lane +: 32];
      end
    end
  end

  // Send the lookup beat first, then the oldest held beat, then the fill beat
  assign held = hold_count != '0;
  assign push = fill_beat && (look_valid || held);
  assign pop = !look_valid && held;
  assign hold_tail = hold_head + hold_count[HOLD_BITS-1:0];
  assign next_valid = look_valid || held || fill_beat;

  always_comb begin
    if (look_valid) begin
      next_id = load_id_stage[DEPTH-1];
    end else if (held) begin
      next_id = hold_id[hold_head];
    end else begin
      next_id = fill_id;
    end
  end

  // Hold buffer pointers
  assign hold_count_next = hold_count + (HOLD_BITS+1)'(push) - (HOLD_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_head <= '0;
      hold_count <= '0;
    end else begin
      hold_head <= hold_head + HOLD_BITS'(pop);
      hold_count <= hold_count_next;
    end
  end

  // Request a drain cycle after every eight cycles of waiting at the head
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_wait <= '0;
      drain_request <= 1'b0;
    end else begin
      for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
        if (push && hold_tail == HOLD_BITS'(slot)) begin
          hold_wait[slot] <= '0;
        end else if (held) begin
          hold_wait[slot] <= hold_wait[slot] + 3'd1;
        end
      end
      drain_request <= held && !pop && hold_wait[hold_head] == 3'd7;
    end
  end

  // Hold slots, each written only by a waiting fill beat
  for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_hold
    l1d_clock_gate u_hold_gate (
      .clk(clk),
      .enable((push && hold_tail == HOLD_BITS'(slot)) || rst),
      .test_enable(test_mode),
      .gated_clk(hold_clk[slot])
    );

    logic [ID_BITS-1:0]      id;
    logic [NUM_LANES-1:0]    mask;
    logic [NUM_LANES*32-1:0] data;

    always_ff @(posedge hold_clk[slot]) begin
      id <= fill_id;
      mask <= fill_mask;
      data <= fill_data;
    end

    assign hold_id[slot] = id;
    assign hold_mask[slot] = mask;
    assign hold_data[slot] = data;
  end

  // Output valid, cleared from the first edge of a reset
  // It takes the reset straight from the synchronizer, so that out_valid is
  // low from the first edge of a reset. Each lane group has a copy, which
  // zeroes the group's fields while no beat is out, so the payload registers
  // need no reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_valid
    logic valid;

    (* keep *)
    always_ff @(posedge clk) begin
      if (port_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= next_valid;
      end
    end

    assign valid_copy[group] = valid;
  end

  // Output payload, loaded with each beat
  l1d_clock_gate u_out_gate (
    .clk(clk),
    .enable(next_valid),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_id_word <= next_id;
    out_mask_word <= next_mask;
    out_data_word <= next_data;
  end

  // Zero the fields between beats
  assign out_id = valid_copy[0] ? out_id_word : '0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_out
    localparam int GROUP = lane / GROUP_LANES;

    assign out_mask[lane] = valid_copy[GROUP] && out_mask_word[lane];
    assign out_data[32*lane +: 32] = valid_copy[GROUP] ? out_data_word[32*lane +: 32] : '0;
  end

endmodule
