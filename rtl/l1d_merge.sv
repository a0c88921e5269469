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

  // Stages from the issue summary to the capture registers' cycle
  localparam int DEPTH = 6;

  // Hold slot pointers, and a claim count up to every slot plus the fills on their way
  localparam int HOLD_BITS = $clog2(HOLD_SLOTS);
  localparam int CLAIM_BITS = $clog2(HOLD_SLOTS + DEPTH + 2);

  // Output slices of four lanes, each with its own copies of the selects
  localparam int COPIES = 4;
  localparam int COPY_LANES = NUM_LANES / COPIES;

  logic [DEPTH-1:0]                        fill_valid_stage;
  logic [DEPTH-1:0][NUM_BANKS-1:0]         fill_hit_stage;
  logic [DEPTH-1:0]                        reserved_stage;
  logic [DEPTH-1:0]                        load_valid_stage;
  logic [DEPTH-1:0][ID_BITS-1:0]           load_id_stage;
  logic                                    pipe_enable;
  logic                                    pipe_clk;

  // Capture registers, one per bank, and the OR of each row, all folded
  logic [NUM_BANKS-1:0]                    capture_valid;
  logic [NUM_BANKS-1:0][ID_BITS-1:0]       capture_id;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]     capture_mask;
  logic [NUM_BANKS-1:0][COPIES-1:0][GROUP_BITS-1:0] capture_group;
  logic [NUM_BANKS-1:0][LANES*32-1:0]      capture_data;
  logic [NUM_PAIRS-1:0]                    row_valid;
  logic [NUM_PAIRS-1:0][ID_BITS-1:0]       row_id;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]     row_mask;
  logic [NUM_PAIRS-1:0][COPIES-1:0][GROUP_BITS-1:0] row_group;
  logic [NUM_PAIRS-1:0][GROUP_BITS-1:0]    row_fill_group;
  logic [NUM_PAIRS-1:0][LANES*32-1:0]      row_data;
  logic [NUM_PAIRS-1:0]                    row_fill;
  logic [COPIES-1:0][NUM_PAIRS-1:0]        row_fill_copy;
  logic [COPIES-1:0]                       held_copy;
  logic [COPIES-1:0][HOLD_SLOTS-1:0]       head_copy;
  logic [COPIES-1:0]                       valid_copy;
  logic [CLAIM_BITS-1:0]                   claimed;

  logic                                    look_valid;
  logic                                    fill_beat;
  logic [NUM_LANES-1:0]                    look_mask;
  logic [NUM_LANES*32-1:0]                 look_data;
  logic [ID_BITS-1:0]                      fill_id;
  logic [NUM_LANES-1:0]                    fill_mask;
  logic [NUM_LANES*32-1:0]                 fill_data;
  logic [GROUP_BITS-1:0]                   fill_group;
  logic [LANES*32-1:0]                     fill_words;
  logic [LANES*32-1:0]                     head_words;

  logic [HOLD_SLOTS-1:0][ID_BITS-1:0]      hold_id;
  logic [HOLD_SLOTS-1:0][NUM_LANES-1:0]    hold_mask;
  logic [HOLD_SLOTS-1:0][GROUP_BITS-1:0]   hold_group;
  logic [HOLD_SLOTS-1:0][LANES*32-1:0]     hold_data;
  logic [HOLD_BITS-1:0]                    hold_head;
  logic [HOLD_BITS:0]                      hold_count;
  logic [HOLD_BITS:0]                      hold_count_next;
  logic                                    held_next;
  logic [HOLD_BITS-1:0]                    hold_tail;
  logic [HOLD_BITS:0]                      tail_sum;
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

  // Take the first group copy of each row for the fill beat's hold slot
  for (genvar row = 0; row < NUM_PAIRS; row++) begin : g_row_fill_group
    assign row_fill_group[row] = row_group[row][0];
  end

  // Mark the rows that carry the fill beat
  // SEL keeps lookups off both banks of a fill's pair, so a row carries
  // either the fill beat or its part of the lookup beat, never both.
  for (genvar row = 0; row < NUM_PAIRS; row++) begin : g_row_fill
    assign row_fill[row] = fill_hit_stage[DEPTH-1][2*row] || fill_hit_stage[DEPTH-1][2*row+1];
  end

  // Register the hold room that SEL sees in the next cycle
  // The count covers the slots in use and the fills reserved on their way, all
  // but the reservation that SEL makes in that cycle, which SEL adds itself
  // from its own register. The adder then stays off the select loop. It reads
  // the slot count before this cycle's beats and keeps the reservation of the
  // fill at MG, which counts that fill as held for one cycle more, because the
  // beat kinds come late from the rows.
  always_comb begin
    claimed = CLAIM_BITS'(hold_count) + CLAIM_BITS'(summary_fill_reserved);
    for (int stage = 0; stage < DEPTH; stage++) begin
      claimed = claimed + CLAIM_BITS'(reserved_stage[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_room <= 2'b11;
    end else begin
      hold_room[0] <= claimed < CLAIM_BITS'(HOLD_SLOTS);
      hold_room[1] <= claimed < CLAIM_BITS'(HOLD_SLOTS - 1);
    end
  end

  // Capture each bank's folded result at the bank's row
  // The banks' results are zero without a beat, so a capture register clears
  // itself in the cycle after its beat. A beat holds the lanes of one lane
  // group, so only that group's words are kept, with the group's index. The
  // fold is a module that synthesis keeps, so that its gates can stand at the
  // bank's result pins and only the folded beat crosses to the register. The
  // group index is kept once for each output slice, because each slice
  // places its lanes by it.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_capture
    logic                  capture_clk;
    logic                  valid;
    logic [ID_BITS-1:0]    id;
    logic [NUM_LANES-1:0]  mask;
    logic [LANES*32-1:0]   data;
    logic [GROUP_BITS-1:0] fold_group;
    logic [LANES*32-1:0]   fold_words;

    l1d_beat_fold u_fold (
      .rsp_mask(rsp_mask[bank]),
      .rsp_data(rsp_data[bank]),
      .group(fold_group),
      .words(fold_words)
    );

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
        data <= fold_words;
      end
    end

    // keep holds the copies apart, since synthesis merges equal registers
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_group_copy
      logic [GROUP_BITS-1:0] group_copy;

      (* keep *)
      always_ff @(posedge capture_clk) begin
        if (capture_rst[bank]) begin
          group_copy <= '0;
        end else begin
          group_copy <= rsp_valid[bank] ? fold_group : '0;
        end
      end

      assign capture_group[bank][copy] = group_copy;
    end

    assign capture_valid[bank] = valid;
    assign capture_id[bank] = id;
    assign capture_mask[bank] = mask;
    assign capture_data[bank] = data;
  end

  // OR each row's two capture registers beside the row
  // A row's two banks never both carry a beat, and a capture register without
  // a beat is zero, so the row sends one set of result wires to the middle.
  // The OR is a module that synthesis keeps, because flattened, MG's row
  // selects fold into the row's gates and every bit goes to the middle twice.
  for (genvar row = 0; row < NUM_PAIRS; row++) begin : g_row
    l1d_row_or #(
      .COPIES(COPIES)
    ) u_or (
      .capture_valid(capture_valid[2*row+1:2*row]),
      .capture_id(capture_id[2*row+1:2*row]),
      .capture_mask(capture_mask[2*row+1:2*row]),
      .capture_group(capture_group[2*row+1:2*row]),
      .capture_data(capture_data[2*row+1:2*row]),
      .row_valid(row_valid[row]),
      .row_id(row_id[row]),
      .row_mask(row_mask[row]),
      .row_group(row_group[row]),
      .row_data(row_data[row])
    );
  end

  // Sort the rows' beats by kind
  // The beat kinds come from the capture registers' valid bits, since the
  // partitions' rsp_valid pins may only reach registers beside them.
  always_comb begin
    look_valid = 1'b0;
    fill_beat = 1'b0;
    for (int row = 0; row < NUM_PAIRS; row++) begin
      look_valid = look_valid || (row_valid[row] && !row_fill[row]);
      fill_beat = fill_beat || (row_valid[row] && row_fill[row]);
    end
  end

  // Keep a copy of the registered output selects for each slice of four lanes
  // Each copy drives about 130 bits, so the selects need no long buffer tree
  // in the output cycle. keep holds the copies apart, since synthesis merges
  // equal registers.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [NUM_PAIRS-1:0]  fill_rows;
    logic                  held_beat;
    logic [HOLD_SLOTS-1:0] head;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_rows <= '0;
        held_beat <= 1'b0;
        head <= HOLD_SLOTS'(1);
      end else begin
        for (int row = 0; row < NUM_PAIRS; row++) begin
          fill_rows[row] <= fill_hit_stage[DEPTH-2][2*row] || fill_hit_stage[DEPTH-2][2*row+1];
        end
        held_beat <= held_next;
        if (pop) begin
          head <= {head[HOLD_SLOTS-2:0], head[HOLD_SLOTS-1]};
        end
      end
    end

    assign row_fill_copy[copy] = fill_rows;
    assign held_copy[copy] = held_beat;
    assign head_copy[copy] = head;
  end

  // Take the fill beat's id and lane group from its row
  always_comb begin
    fill_id = '0;
    fill_group = '0;
    for (int row = 0; row < NUM_PAIRS; row++) begin
      fill_id = fill_id | (row_fill[row] ? row_id[row] : '0);
      fill_group = fill_group | (row_fill[row] ? row_fill_group[row] : '0);
    end
  end

  // Fold the fill beat again for the hold slots, and read the head's words
  for (genvar word = 0; word < LANES; word++) begin : g_word
    localparam int COPY = word * COPIES / LANES;

    logic [HOLD_SLOTS-1:0][31:0] slot_words;

    for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_slot
      assign slot_words[slot] = hold_data[slot][32*word +: 32];
    end

    always_comb begin
      fill_words[32*word +: 32] = '0;
      for (int group = 0; group < LANE_GROUPS; group++) begin
        if (group * LANES + word < NUM_LANES) begin
          fill_words[32*word +: 32] = fill_words[32*word +: 32] | fill_data[32*(group*LANES+word) +: 32];
        end
      end
    end

    always_comb begin
      head_words[32*word +: 32] = '0;
      for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
        if (head_copy[COPY][slot]) begin
          head_words[32*word +: 32] = head_words[32*word +: 32] | slot_words[slot];
        end
      end
    end
  end

  // Place each row's words into their lanes by the row's own lane group
  // One SEL cycle's lookup beat can come from two rows in different lane
  // groups, so the words are placed before the lookup rows are ORed.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int COPY = lane / COPY_LANES;
    localparam int GROUP = lane / LANES;
    localparam int WORD = lane % LANES;

    logic [NUM_PAIRS-1:0]        fill_rows;
    logic [NUM_PAIRS-1:0]        in_group;
    logic [NUM_PAIRS-1:0]        row_bits;
    logic [NUM_PAIRS-1:0][31:0]  row_words;
    logic [HOLD_SLOTS-1:0]       slot_bits;
    logic [HOLD_SLOTS-1:0]       slot_in_group;
    logic                        head_bit;
    logic                        head_in_group;
    logic [31:0]                 head_word;
    logic                        alternate_bit;
    logic [31:0]                 alternate_word;

    assign fill_rows = row_fill_copy[COPY];

    for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_slot
      assign slot_bits[slot] = hold_mask[slot][lane];
      assign slot_in_group[slot] = hold_group[slot] == GROUP_BITS'(GROUP);
    end

    // Read the head slot with the slice's one-hot copy of the pointer
    always_comb begin
      head_bit = 1'b0;
      head_in_group = 1'b0;
      for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
        if (head_copy[COPY][slot]) begin
          head_bit = head_bit | slot_bits[slot];
          head_in_group = head_in_group | slot_in_group[slot];
        end
      end
    end

    assign head_word = head_in_group ? head_words[32*WORD +: 32] : '0;

    for (genvar row = 0; row < NUM_PAIRS; row++) begin : g_row
      assign in_group[row] = row_group[row][COPY] == GROUP_BITS'(GROUP);
      assign row_bits[row] = row_mask[row][lane];
      assign row_words[row] = row_data[row][32*WORD +: 32];
    end

    always_comb begin
      look_mask[lane] = 1'b0;
      look_data[32*lane +: 32] = '0;
      fill_mask[lane] = 1'b0;
      fill_data[32*lane +: 32] = '0;
      for (int row = 0; row < NUM_PAIRS; row++) begin
        if (fill_rows[row]) begin
          fill_mask[lane] = fill_mask[lane] | row_bits[row];
          if (in_group[row]) begin
            fill_data[32*lane +: 32] = fill_data[32*lane +: 32] | row_words[row];
          end
        end else begin
          look_mask[lane] = look_mask[lane] | row_bits[row];
          if (in_group[row]) begin
            look_data[32*lane +: 32] = look_data[32*lane +: 32] | row_words[row];
          end
        end
      end
    end

    // Pass the lookup beat, or else the held or the fill beat
    // A lookup part is zero without a lookup beat, so the late beat kind only
    // blocks the other two, and the registered held flag picks between them.
    assign alternate_bit = held_copy[COPY] ? head_bit : fill_mask[lane];
    assign alternate_word = held_copy[COPY] ? head_word : fill_data[32*lane +: 32];
    assign next_mask[lane] = look_mask[lane] | (alternate_bit & !look_valid);
    assign next_data[32*lane +: 32] = look_data[32*lane +: 32] | (alternate_word & {32{!look_valid}});
  end

  // Send the lookup beat first, then the oldest held beat, then the fill beat
  assign held = hold_count != '0;
  assign push = fill_beat && (look_valid || held);
  assign pop = !look_valid && held;
  assign tail_sum = {1'b0, hold_head} + hold_count;
  assign hold_tail = tail_sum >= (HOLD_BITS+1)'(HOLD_SLOTS) ? HOLD_BITS'(tail_sum - (HOLD_BITS+1)'(HOLD_SLOTS))
      : tail_sum[HOLD_BITS-1:0];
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
  // The late beat kinds only select among counts prepared from the register.
  always_comb begin
    if (push && !pop) begin
      hold_count_next = hold_count + (HOLD_BITS+1)'(1);
      held_next = 1'b1;
    end else if (pop && !push) begin
      hold_count_next = hold_count - (HOLD_BITS+1)'(1);
      held_next = hold_count != (HOLD_BITS+1)'(1);
    end else begin
      hold_count_next = hold_count;
      held_next = hold_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_head <= '0;
      hold_count <= '0;
    end else begin
      if (pop) begin
        hold_head <= hold_head == HOLD_BITS'(HOLD_SLOTS - 1) ? '0 : hold_head + HOLD_BITS'(1);
      end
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

  // Hold slots, the tail slot written in every cycle that expects a fill beat
  // The enable comes from registers, not from the late beat kinds. Writing a
  // slot that the count does not take is harmless, because the tail slot is
  // free, or is the head slot leaving in that cycle when the buffer is full.
  // A fill that shares its cycle with a lookup has a slot reserved, so a full
  // buffer always pops when a fill beat is expected.
  for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_hold
    l1d_clock_gate u_hold_gate (
      .clk(clk),
      .enable((fill_valid_stage[DEPTH-1] && hold_tail == HOLD_BITS'(slot)) || rst),
      .test_enable(test_mode),
      .gated_clk(hold_clk[slot])
    );

    logic [ID_BITS-1:0]    id;
    logic [NUM_LANES-1:0]  mask;
    logic [GROUP_BITS-1:0] group;
    logic [LANES*32-1:0]   data;

    always_ff @(posedge hold_clk[slot]) begin
      id <= fill_id;
      mask <= fill_mask;
      group <= fill_group;
      data <= fill_words;
    end

    assign hold_id[slot] = id;
    assign hold_mask[slot] = mask;
    assign hold_group[slot] = group;
    assign hold_data[slot] = data;
  end

  // Output valid, cleared one edge ahead of the merge's reset
  // It takes the first retiming register of the reset, so that out_valid is
  // low from the edge at which the merge enters reset. Each slice of four
  // lanes has a copy, which zeroes the slice's fields while no beat is out,
  // so the payload registers need no reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_valid
    logic valid;

    (* keep *)
    always_ff @(posedge clk) begin
      if (port_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= next_valid;
      end
    end

    assign valid_copy[copy] = valid;
  end

  // Output payload, loaded in every cycle that may carry a beat
  // The enable comes from registers, not from the late beat kinds, and the
  // valid copies zero the fields of a cycle without a beat.
  l1d_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_valid_stage[DEPTH-1] || fill_valid_stage[DEPTH-1] || held),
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
    localparam int COPY = lane / COPY_LANES;

    assign out_mask[lane] = valid_copy[COPY] && out_mask_word[lane];
    assign out_data[32*lane +: 32] = valid_copy[COPY] ? out_data_word[32*lane +: 32] : '0;
  end

endmodule
