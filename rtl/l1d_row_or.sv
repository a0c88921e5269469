// Row result OR
(* keep_hierarchy *)
module l1d_row_or
  import l1d_pkg::*;
#(
  parameter int COPIES = 4
)
(
  input  logic [1:0]                              capture_valid,
  input  logic [1:0][ID_BITS-1:0]                 capture_id,
  input  logic [1:0][NUM_LANES-1:0]               capture_mask,
  input  logic [1:0][COPIES-1:0][GROUP_BITS-1:0]  capture_group,
  input  logic [1:0][LANES*32-1:0]                capture_data,
  output logic                                    row_valid,
  output logic [ID_BITS-1:0]                      row_id,
  output logic [NUM_LANES-1:0]                    row_mask,
  output logic [COPIES-1:0][GROUP_BITS-1:0]       row_group,
  output logic [LANES*32-1:0]                     row_data
);

  assign row_valid = capture_valid[0] || capture_valid[1];
  assign row_id = capture_id[0] | capture_id[1];
  assign row_mask = capture_mask[0] | capture_mask[1];
  assign row_group = capture_group[0] | capture_group[1];
  assign row_data = capture_data[0] | capture_data[1];

endmodule
