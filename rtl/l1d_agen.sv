// Lane address generation
module l1d_agen
  import l1d_pkg::*;
#(
  parameter int BASE_COPIES = 2
)
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_mode,
  input  logic                                 stall,

  // IN register
  input  logic                                 in_stage_valid,
  input  logic                                 in_stage_store,
  input  logic [ID_BITS-1:0]                   in_stage_id,
  input  logic [HIGH_BITS-1:0]                 in_stage_high,
  input  logic [BASE_COPIES-1:0][31:0]         in_stage_low,
  input  logic [NUM_LANES*32-1:0]              in_stage_offset,
  input  logic [NUM_LANES-1:0]                 in_stage_mask,
  input  logic [NUM_LANES*32-1:0]              in_stage_data,

  // AG register
  output logic                                 ag_valid,
  output logic                                 ag_store,
  output logic [ID_BITS-1:0]                   ag_id,
  output logic [NUM_LANES-1:0]                 ag_mask,
  output logic [NUM_LANES*32-1:0]              ag_data,
  output logic [HIGH_BITS-1:0]                 ag_high,
  output logic [HIGH_BITS-1:0]                 ag_high_next,
  output logic [NUM_LANES-1:0]                 ag_carry,
  output logic [NUM_LANES-1:0][31:WORD_LSB]    ag_address
);

  logic                                  advance;
  logic                                  address_enable;
  logic                                  data_enable;
  logic                                  address_clk;
  logic                                  data_clk;
  logic [NUM_LANES-1:0]                  carry;
  logic [NUM_LANES-1:0][31:WORD_LSB]     address;

  // Lane adders
  // Each 44-bit lane address is the 32-bit sum of base and offset, with the
  // carry selecting base[43:32] or base[43:32] + 1 further down the pipeline.
  // The upper half is added both ways and chosen by the lower half's carry.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [31:0] base;
    logic [15:0] offset_low;
    logic [15:0] offset_high;
    // verilator lint_off UNUSEDSIGNAL
    logic [16:0] low;
    // verilator lint_on UNUSEDSIGNAL
    logic [16:0] high;
    logic [16:0] high_carried;

    assign offset_low = in_stage_offset[32*lane +: 16];
    assign offset_high = in_stage_offset[32*lane+16 +: 16];
    assign base = in_stage_low[lane * BASE_COPIES / NUM_LANES];
    assign low = {1'b0, base[15:0]} + {1'b0, offset_low};
    assign high = {1'b0, base[31:16]} + {1'b0, offset_high};
    assign high_carried = {1'b0, base[31:16]} + {1'b0, offset_high} + 17'd1;
    assign {carry[lane], address[lane][31:16]} = low[16] ? high_carried : high;
    assign address[lane][15:WORD_LSB] = low[15:WORD_LSB];
  end

  // Stage valid
  assign advance = !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      ag_valid <= 1'b0;
    end else if (advance) begin
      ag_valid <= in_stage_valid;
    end
  end

  // Gate the payload by the stage valid
  assign address_enable = (advance && in_stage_valid) || rst;
  assign data_enable = (advance && in_stage_valid && in_stage_store) || rst;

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

  // Lane addresses
  always_ff @(posedge address_clk) begin
    ag_store <= in_stage_store;
    ag_id <= in_stage_id;
    ag_mask <= in_stage_mask;
    ag_high <= in_stage_high;
    ag_high_next <= in_stage_high + 1'b1;
    ag_carry <= carry;
    ag_address <= address;
  end

  // Store data
  always_ff @(posedge data_clk) begin
    ag_data <= in_stage_data;
  end

endmodule
