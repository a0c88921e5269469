// Input stage
module l1d_input
  import l1d_pkg::*;
#(
  parameter int BASE_COPIES = 2
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_rst,
  input  logic                          test_mode,

  // Instruction port
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_store,
  input  logic [ID_BITS-1:0]            in_id,
  input  logic [ADDR_BITS-1:0]          in_base,
  input  logic [NUM_LANES*32-1:0]       in_offset,
  input  logic [NUM_LANES-1:0]          in_mask,
  input  logic [NUM_LANES*32-1:0]       in_data,

  // Front stage control
  input  logic                          stall_next,
  output logic                          stall,

  // IN register
  output logic                          in_stage_valid,
  output logic                          in_stage_store,
  output logic [ID_BITS-1:0]            in_stage_id,
  output logic [HIGH_BITS-1:0]          in_stage_high,
  output logic [BASE_COPIES-1:0][31:0]  in_stage_low,
  output logic [NUM_LANES*32-1:0]       in_stage_offset,
  output logic [NUM_LANES-1:0]          in_stage_mask,
  output logic [NUM_LANES*32-1:0]       in_stage_data
);

  logic accept;
  logic address_enable;
  logic data_enable;
  logic address_clk;
  logic data_clk;

  // Stall follows the held instruction and holds the front stages in reset
  // in_ready is a copy of its inverse, so that the port comes from a register
  // of its own beside the west edge.
  always_ff @(posedge clk) begin
    stall <= port_rst | stall_next;
    in_ready <= !(port_rst | stall_next);
  end

  assign accept = in_valid && !stall;

  // Stage valid
  always_ff @(posedge clk) begin
    if (rst) begin
      in_stage_valid <= 1'b0;
    end else if (!stall) begin
      in_stage_valid <= in_valid;
    end
  end

  // Gate the payload by the accepted instruction
  assign address_enable = accept || rst;
  assign data_enable = (accept && in_store) || rst;

  l1d_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_enable),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  l1d_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  // Instruction fields
  always_ff @(posedge address_clk) begin
    in_stage_store <= in_store;
    in_stage_id <= in_id;
    in_stage_high <= in_base[ADDR_BITS-1:32];
    in_stage_offset <= in_offset;
    in_stage_mask <= in_mask;
  end

  // Copy the base's low half for each group of lane adders
  // One copy fed all 48 adders through a buffer tree along the west strip. keep
  // holds the copies apart, since synthesis merges equal registers.
  for (genvar copy = 0; copy < BASE_COPIES; copy++) begin : g_base
    logic [31:0] low;

    (* keep *)
    always_ff @(posedge address_clk) begin
      low <= in_base[31:0];
    end

    assign in_stage_low[copy] = low;
  end

  // Store data, loaded for stores only
  always_ff @(posedge data_clk) begin
    in_stage_data <= in_data;
  end

endmodule
