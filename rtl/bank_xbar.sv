// Bank lane extractors
module bank_xbar
  import l1d_pkg::*;
(
  input  logic [NUM_SECTORS*SECTOR_BITS-1:0] line,
  input  logic [SECTOR_BITS-1:0]             fill_data,
  input  logic                               fill,
  input  logic [LANES*LANE_WORD_BITS-1:0]    words,
  output logic [LANES*32-1:0]                lane_data
);

  logic [NUM_SECTORS-1:0][LANES-1:0]    sector_lanes;
  logic [LANES*SECTOR_WORD_BITS-1:0]    sector_words;
  logic [NUM_SECTORS-1:0][LANES*32-1:0] sector_data;
  logic [LANES*32-1:0]                  fill_lane_data;

  // Split each word index into its sector and its word in the sector
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign sector_words[j*SECTOR_WORD_BITS +: SECTOR_WORD_BITS] = words[j*LANE_WORD_BITS +: SECTOR_WORD_BITS];

    for (genvar k = 0; k < NUM_SECTORS; k++) begin : g_sector
      assign sector_lanes[k][j] = words[j*LANE_WORD_BITS+SECTOR_WORD_BITS +: 2] == 2'(k);
    end
  end

  // Select each lane's word beside each sector's macros
  // Every sector and the fill data get a select of their own that stays a block through synthesis, so that the
  // placer keeps it beside its sector's group multiplexer and only lane words, not line bits, cross the band. A
  // fill zeroes its own sector of the line, and the lanes of the other sectors are masked at the response.
  for (genvar k = 0; k < NUM_SECTORS; k++) begin : g_sector
    (* keep_hierarchy *)
    bank_xbar_sector u_select (
      .sector_data(line[k*SECTOR_BITS +: SECTOR_BITS]),
      .lane_enable(sector_lanes[k]),
      .lane_word(sector_words),
      .lane_data(sector_data[k])
    );
  end

  (* keep_hierarchy *)
  bank_xbar_sector u_fill_select (
    .sector_data(fill_data),
    .lane_enable({LANES{fill}}),
    .lane_word(sector_words),
    .lane_data(fill_lane_data)
  );

  // Combine the sectors
  always_comb begin
    lane_data = fill_lane_data;
    for (int k = 0; k < NUM_SECTORS; k++) begin
      lane_data = lane_data | sector_data[k];
    end
  end

endmodule
