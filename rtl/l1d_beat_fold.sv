// Beat fold
(* keep_hierarchy *)
module l1d_beat_fold
  import l1d_pkg::*;
(
  input  logic [NUM_LANES-1:0]    rsp_mask,
  input  logic [NUM_LANES*32-1:0] rsp_data,
  output logic [GROUP_BITS-1:0]   group,
  output logic [LANES*32-1:0]     words
);

  localparam int PADDED_LANES = LANE_GROUPS * LANES;

  logic [PADDED_LANES-1:0]    padded_mask;
  logic [PADDED_LANES*32-1:0] padded_data;

  assign padded_mask = PADDED_LANES'(rsp_mask);
  assign padded_data = (PADDED_LANES*32)'(rsp_data);

  // Name the group that holds the beat's lanes
  always_comb begin
    group = '0;
    for (int g = 1; g < LANE_GROUPS; g++) begin
      if (padded_mask[g*LANES +: LANES] != '0) begin
        group = group | GROUP_BITS'(g);
      end
    end
  end

  // OR the groups' words, since the port is zero outside the beat's lanes
  always_comb begin
    words = '0;
    for (int g = 0; g < LANE_GROUPS; g++) begin
      words = words | padded_data[g*LANES*32 +: LANES*32];
    end
  end

endmodule
