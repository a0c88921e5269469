// Ushuaia-L1D bank partition
module l1d_bank
  import l1d_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_in,

  // Request
  input  logic                                req_valid,
  input  logic [1:0]                          req_op,
  input  logic [ID_BITS-1:0]                  req_id,
  input  logic [SET_BITS-1:0]                 req_set,
  input  logic [TAG_BITS-1:0]                 req_tag,
  input  logic [NUM_SECTORS-1:0]              req_sectors,
  input  logic [NUM_LANES-1:0]                req_lanes,
  input  logic [NUM_LANES*LANE_WORD_BITS-1:0] req_words,
  input  logic [1:0]                          req_entry,
  input  logic [1:0]                          req_sector,
  input  logic [SECTOR_BITS-1:0]              req_wdata,
  input  logic [SECTOR_BITS/32-1:0]           req_wmask,

  // Response
  output logic                                rsp_valid,
  output logic [ID_BITS-1:0]                  rsp_id,
  output logic [NUM_LANES-1:0]                rsp_mask,
  output logic [NUM_LANES*32-1:0]             rsp_data,

  // Acknowledgements
  output logic                                ack_entry_credit,
  output logic                                ack_record_credit,
  output logic                                ack_fill_more,
  output logic                                ack_miss_valid,
  output logic [1:0]                          ack_miss_entry,
  output logic [TAG_BITS-1:0]                 ack_miss_tag,
  output logic [SET_BITS-1:0]                 ack_miss_set,
  output logic [NUM_SECTORS-1:0]              ack_miss_sectors,
  output logic                                ack_parity_error,

  // Test
  input  logic                                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_SCAN_CHAINS-1:0]         scan_out
);

  // Lanes 0 to LANES-1 form group 0 and the rest group 1, because LANES is at least 8
  localparam int PADDED_LANES = 2 * LANES;
  localparam int WORDS_BITS = LANES * LANE_WORD_BITS;
  localparam int SECTOR_WORDS = SECTOR_BITS / 32;

  logic                                root_enable;
  logic                                root_clock;
  logic                                reset;
  logic                                busy;

  // Port flops
  logic                                port_clock;
  logic                                port_data_enable;
  logic                                port_data_clock;
  logic                                tg_valid;
  logic [1:0]                          tg_op;
  logic [ID_BITS-1:0]                  tg_id;
  logic [SET_BITS-1:0]                 tg_set;
  logic [TAG_BITS-1:0]                 tg_tag;
  logic [NUM_SECTORS-1:0]              tg_sectors;
  logic [NUM_LANES-1:0]                tg_lanes;
  logic [NUM_LANES*LANE_WORD_BITS-1:0] tg_words;
  logic [1:0]                          tg_entry;
  logic [1:0]                          tg_sector;
  logic [SECTOR_BITS-1:0]              tg_wdata;
  logic [SECTOR_WORDS-1:0]             tg_wmask;

  // Tag macro access
  logic                                req_lookup;
  logic                                req_fill;
  logic                                tag_write;
  logic [1:0]                          tag_write_way;
  logic [SET_BITS-1:0]                 tag_write_set;
  logic [TAG_BITS-1:0]                 tag_write_tag;
  logic                                tag_write_parity;

  // TC decision
  logic                                tg_load;
  logic                                tg_store;
  logic                                tg_fill;
  logic                                tg_invalidate;
  logic                                tg_lookup;
  logic [PADDED_LANES-1:0]             padded_lanes;
  logic [PADDED_LANES*LANE_WORD_BITS-1:0] padded_words;
  logic                                tg_lane_group;
  logic [LANES-1:0]                    tg_group_lanes;
  logic [WORDS_BITS-1:0]               tg_group_words;
  logic [NUM_SECTORS-1:0]              sector_select;
  logic [NUM_WAYS-1:0]                 hit;
  logic [1:0]                          hit_way;
  logic [NUM_WAYS-1:0][NUM_SECTORS-1:0] set_valid;
  logic [1:0]                          victim_way;
  logic [NUM_WAYS-1:0]                 parity_ways;
  logic                                parity_error;
  logic [NUM_WAYS-1:0]                 held_other;
  logic [NUM_WAYS-1:0]                 held_in_set;
  logic                                victim_clear;
  logic [NUM_SECTORS-1:0]              hit_sectors;
  logic                                lookup_beat;
  logic                                install;
  logic [SET_BITS-1:0]                 fill_set;
  logic [1:0]                          fill_way;
  logic                                fill_beat;
  logic [ID_BITS-1:0]                  fill_id;
  logic                                fill_lane_group;
  logic [LANES-1:0]                    fill_lanes;
  logic [WORDS_BITS-1:0]               fill_words;
  logic                                entry_credit;
  logic                                record_credit;
  logic                                fill_more;
  logic                                miss_valid;
  logic [1:0]                          miss_entry;
  logic [NUM_SECTORS-1:0]              miss_sectors;
  logic                                mshr_busy;
  logic                                store_hit;
  logic                                store_write;
  logic                                full_sector;
  logic [1:0]                          data_way;
  logic [SET_BITS-1:0]                 data_set;

  // TC register
  logic                                tc_enable;
  logic                                tc_clock;
  logic                                tc_data_enable;
  logic                                tc_data_clock;
  logic                                tc_valid;
  logic                                tc_beat;
  logic [NUM_SECTORS-1:0]              tc_access;
  logic                                tc_write;
  logic                                tc_merge;
  logic                                tc_fill;
  logic [ID_BITS-1:0]                  tc_id;
  logic                                tc_lane_group;
  logic [LANES-1:0]                    tc_lanes;
  logic [WORDS_BITS-1:0]               tc_words;
  logic [NUM_SECTORS-1:0]              tc_beat_sectors;
  logic                                tc_data_group;
  logic [SET_BITS:0]                   tc_address;
  logic [1:0]                          tc_sector;
  logic [SECTOR_BITS-1:0]              tc_wdata;
  logic [SECTOR_WORDS-1:0]             tc_wmask;

  // DA register
  logic                                da_clock;
  logic                                da_valid;
  logic                                da_beat;
  logic [ID_BITS-1:0]                  da_id;
  logic                                da_lane_group;
  logic [LANES-1:0]                    da_mask;
  logic [WORDS_BITS-1:0]               da_words;

  // XB
  logic [NUM_SECTORS*SECTOR_BITS-1:0]  line;
  logic [SECTOR_BITS-1:0]              da_fill_data;
  logic                                da_fill;
  logic [LANES*32-1:0]                 lane_data;
  logic [PADDED_LANES-1:0]             padded_mask;
  logic [PADDED_LANES*32-1:0]          padded_data;
  logic                                rsp_enable;
  logic                                rsp_clock;

  // Gate the partition clock
  assign root_enable = req_valid | busy | rst_in | reset;

  l1d_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(test_mode),
    .gated_clk(root_clock)
  );

  // Retime the reset
  always_ff @(posedge root_clock) begin
    reset <= rst_in;
  end

  assign busy = tg_valid | tc_valid | da_valid | rsp_valid | mshr_busy;

  // Capture the request in the port flops
  always_ff @(posedge root_clock) begin
    if (reset) begin
      tg_valid <= 1'b0;
    end else begin
      tg_valid <= req_valid;
    end
  end

  l1d_clock_gate u_port_gate (
    .clk(root_clock),
    .enable(req_valid),
    .test_enable(test_mode),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    tg_op <= req_op;
    tg_id <= req_id;
    tg_set <= req_set;
    tg_tag <= req_tag;
    tg_sectors <= req_sectors;
    tg_lanes <= req_lanes;
    tg_words <= req_words;
    tg_entry <= req_entry;
    tg_sector <= req_sector;
  end

  assign port_data_enable = req_valid & (req_op == OP_STORE || req_op == OP_FILL);

  l1d_clock_gate u_port_data_gate (
    .clk(root_clock),
    .enable(port_data_enable),
    .test_enable(test_mode),
    .gated_clk(port_data_clock)
  );

  always_ff @(posedge port_data_clock) begin
    tg_wdata <= req_wdata;
    tg_wmask <= req_wmask;
  end

  // Send lookups and first fills straight to the tag macros
  assign req_lookup = req_valid & (req_op == OP_LOAD || req_op == OP_STORE);
  assign req_fill = req_valid & (req_op == OP_FILL);

  // Decode the operation at TC
  assign tg_load = tg_valid & (tg_op == OP_LOAD);
  assign tg_store = tg_valid & (tg_op == OP_STORE);
  assign tg_fill = tg_valid & (tg_op == OP_FILL);
  assign tg_invalidate = tg_valid & (tg_op == OP_INVALIDATE);
  assign tg_lookup = tg_load | tg_store;
  assign sector_select = NUM_SECTORS'(1) << tg_sector;

  // Fold the served lanes into their lane group
  assign padded_lanes = PADDED_LANES'(tg_lanes);
  assign padded_words = (PADDED_LANES*LANE_WORD_BITS)'(tg_words);
  assign tg_lane_group = |padded_lanes[PADDED_LANES-1:LANES];
  assign tg_group_lanes = tg_lane_group ? padded_lanes[PADDED_LANES-1:LANES] : padded_lanes[LANES-1:0];
  assign tg_group_words = tg_lane_group ? padded_words[PADDED_LANES*LANE_WORD_BITS-1:WORDS_BITS] : padded_words[WORDS_BITS-1:0];

  // Look up the tags and sector state
  bank_tag u_tag (
    .clk(root_clock),
    .reset(reset),
    .test_mode(test_mode),
    .req_lookup(req_lookup),
    .req_set(req_set),
    .tag_write(tag_write),
    .tag_write_way(tag_write_way),
    .tag_write_set(tag_write_set),
    .tag_write_tag(tag_write_tag),
    .tag_write_parity(tag_write_parity),
    .tg_lookup(tg_lookup),
    .tg_invalidate(tg_invalidate),
    .tg_set(tg_set),
    .tg_tag(tg_tag),
    .held_other(held_other),
    .held_in_set(held_in_set),
    .victim_clear(victim_clear),
    .install(install),
    .install_set(fill_set),
    .install_way(fill_way),
    .install_sector(tg_sector),
    .hit(hit),
    .hit_way(hit_way),
    .set_valid(set_valid),
    .victim_way(victim_way),
    .parity_ways(parity_ways),
    .parity_error(parity_error)
  );

  // Decide the operation against the entries and records
  bank_mshr u_mshr (
    .clk(root_clock),
    .reset(reset),
    .test_mode(test_mode),
    .req_fill(req_fill),
    .req_entry(req_entry),
    .tag_write(tag_write),
    .tag_write_way(tag_write_way),
    .tag_write_set(tag_write_set),
    .tag_write_tag(tag_write_tag),
    .tag_write_parity(tag_write_parity),
    .tg_load(tg_load),
    .tg_store(tg_store),
    .tg_fill(tg_fill),
    .tg_invalidate(tg_invalidate),
    .tg_id(tg_id),
    .tg_set(tg_set),
    .tg_tag(tg_tag),
    .tg_sectors(tg_sectors),
    .tg_entry(tg_entry),
    .tg_sector(tg_sector),
    .tg_lane_group(tg_lane_group),
    .tg_lanes(tg_group_lanes),
    .tg_words(tg_group_words),
    .hit(hit),
    .set_valid(set_valid),
    .victim_way(victim_way),
    .parity_ways(parity_ways),
    .held_other(held_other),
    .held_in_set(held_in_set),
    .victim_clear(victim_clear),
    .hit_sectors(hit_sectors),
    .lookup_beat(lookup_beat),
    .install(install),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_beat(fill_beat),
    .fill_id(fill_id),
    .fill_lane_group(fill_lane_group),
    .fill_lanes(fill_lanes),
    .fill_words(fill_words),
    .entry_credit(entry_credit),
    .record_credit(record_credit),
    .fill_more(fill_more),
    .miss_valid(miss_valid),
    .miss_entry(miss_entry),
    .miss_sectors(miss_sectors),
    .busy(mshr_busy)
  );

  // Write a store only into a valid sector of the way that hit
  always_comb begin
    store_hit = 1'b0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      store_hit = store_hit | (hit[w] & (|(set_valid[w] & sector_select)));
    end
  end

  assign store_write = tg_store & store_hit;
  assign full_sector = &tg_wmask;
  assign data_way = tg_fill ? fill_way : hit_way;
  assign data_set = tg_fill ? fill_set : tg_set;

  // Register the outcome for DA
  always_ff @(posedge root_clock) begin
    if (reset) begin
      tc_valid <= 1'b0;
      tc_beat <= 1'b0;
      tc_access <= '0;
      tc_write <= 1'b0;
      tc_merge <= 1'b0;
      tc_fill <= 1'b0;
    end else begin
      tc_valid <= tg_valid;
      tc_beat <= lookup_beat | fill_beat;
      tc_access <= (store_write || install) ? sector_select : hit_sectors;
      tc_write <= (store_write & full_sector) | install;
      tc_merge <= store_write & ~full_sector;
      tc_fill <= fill_beat;
    end
  end

  assign tc_enable = tg_load | tg_store | tg_fill;

  l1d_clock_gate u_tc_gate (
    .clk(root_clock),
    .enable(tc_enable),
    .test_enable(test_mode),
    .gated_clk(tc_clock)
  );

  always_ff @(posedge tc_clock) begin
    tc_id <= tg_fill ? fill_id : tg_id;
    tc_lane_group <= tg_fill ? fill_lane_group : tg_lane_group;
    tc_lanes <= tg_fill ? fill_lanes : tg_group_lanes;
    tc_words <= tg_fill ? fill_words : tg_group_words;
    tc_beat_sectors <= tg_fill ? sector_select : hit_sectors;
    tc_data_group <= data_way[1];
    tc_address <= {data_way[0], data_set};
    tc_sector <= tg_sector;
  end

  assign tc_data_enable = tg_store | tg_fill;

  l1d_clock_gate u_tc_data_gate (
    .clk(root_clock),
    .enable(tc_data_enable),
    .test_enable(test_mode),
    .gated_clk(tc_data_clock)
  );

  always_ff @(posedge tc_data_clock) begin
    tc_wdata <= tg_wdata;
    tc_wmask <= tg_wmask;
  end

  // Register the acknowledgements
  always_ff @(posedge root_clock) begin
    if (reset) begin
      ack_entry_credit <= 1'b0;
      ack_record_credit <= 1'b0;
      ack_fill_more <= 1'b0;
      ack_miss_valid <= 1'b0;
      ack_miss_entry <= '0;
      ack_miss_tag <= '0;
      ack_miss_set <= '0;
      ack_miss_sectors <= '0;
      ack_parity_error <= 1'b0;
    end else begin
      ack_entry_credit <= entry_credit;
      ack_record_credit <= record_credit;
      ack_fill_more <= fill_more;
      ack_miss_valid <= miss_valid;
      ack_miss_entry <= tg_load ? miss_entry : '0;
      ack_miss_tag <= tg_load ? tg_tag : '0;
      ack_miss_set <= tg_load ? tg_set : '0;
      ack_miss_sectors <= miss_sectors;
      ack_parity_error <= parity_error;
    end
  end

  // Access the data macros
  bank_data u_data (
    .clk(root_clock),
    .reset(reset),
    .test_mode(test_mode),
    .tc_access(tc_access),
    .tc_write(tc_write),
    .tc_merge(tc_merge),
    .tc_fill(tc_fill),
    .tc_data_group(tc_data_group),
    .tc_address(tc_address),
    .tc_sector(tc_sector),
    .tc_wdata(tc_wdata),
    .tc_wmask(tc_wmask),
    .line(line),
    .fill_data(da_fill_data),
    .fill(da_fill)
  );

  // Register the beat for XB
  always_ff @(posedge root_clock) begin
    if (reset) begin
      da_valid <= 1'b0;
      da_beat <= 1'b0;
    end else begin
      da_valid <= tc_valid;
      da_beat <= tc_beat;
    end
  end

  l1d_clock_gate u_da_gate (
    .clk(root_clock),
    .enable(tc_beat),
    .test_enable(test_mode),
    .gated_clk(da_clock)
  );

  always_ff @(posedge da_clock) begin
    da_id <= tc_id;
    da_lane_group <= tc_lane_group;
    da_words <= tc_words;
    for (int j = 0; j < LANES; j++) begin
      da_mask[j] <= tc_lanes[j] & tc_beat_sectors[tc_words[j*LANE_WORD_BITS+3 +: 2]];
    end
  end

  // Extract the lane words
  bank_xbar u_xbar (
    .line(line),
    .fill_data(da_fill_data),
    .fill(da_fill),
    .words(da_words),
    .lane_data(lane_data)
  );

  // Spread the lane group over the sixteen response lanes
  assign padded_mask = da_lane_group ? {da_mask, LANES'(0)} : PADDED_LANES'(da_mask);
  assign padded_data = da_lane_group ? {lane_data, (LANES*32)'(0)} : (PADDED_LANES*32)'(lane_data);

  assign rsp_enable = da_beat | rsp_valid | reset;

  l1d_clock_gate u_rsp_gate (
    .clk(root_clock),
    .enable(rsp_enable),
    .test_enable(test_mode),
    .gated_clk(rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_mask <= '0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= da_beat;
      rsp_id <= da_beat ? da_id : '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        rsp_mask[i] <= da_beat & padded_mask[i];
        rsp_data[i*32 +: 32] <= (da_beat && padded_mask[i]) ? padded_data[i*32 +: 32] : 32'd0;
      end
    end
  end

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
