// Bank data array
module bank_data
  import l1d_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_mode,

  // Access at DA from the TC register
  input  logic [NUM_SECTORS-1:0]              tc_access,
  input  logic                                tc_write,
  input  logic                                tc_merge,
  input  logic                                tc_fill,
  input  logic                                tc_data_group,
  input  logic [SET_BITS:0]                   tc_address,
  input  logic [1:0]                          tc_sector,
  input  logic [SECTOR_BITS-1:0]              tc_wdata,
  input  logic [SECTOR_BITS/32-1:0]           tc_wmask,

  // Line read and fill data at XB
  output logic [NUM_SECTORS*SECTOR_BITS-1:0]  line,
  output logic [SECTOR_BITS-1:0]              fill_data,
  output logic                                fill
);

  localparam int DATA_GROUPS = NUM_WAYS / 2;
  localparam int SECTOR_WORDS = SECTOR_BITS / 32;

  logic [NUM_SECTORS-1:0]                         tc_sector_select;
  logic [NUM_SECTORS-1:0]                         da_merge;
  logic [NUM_SECTORS-1:0]                         da_fill;
  logic [NUM_SECTORS-1:0]                         da_data_group;
  logic [SECTOR_BITS-1:0]                         da_data;
  logic                                           hold_clock;
  logic [NUM_SECTORS-1:0][SECTOR_BITS-1:0]        write_data;
  logic [DATA_GROUPS-1:0][NUM_SECTORS-1:0][SECTOR_BITS-1:0] read_data;

  // Register the DA control once per sector
  assign tc_sector_select = NUM_SECTORS'(1) << tc_sector;

  always_ff @(posedge clk) begin
    if (reset) begin
      da_merge <= '0;
      da_fill <= '0;
    end else begin
      da_merge <= tc_merge ? tc_sector_select : '0;
      da_fill <= tc_fill ? tc_sector_select : '0;
    end
  end

  // Keep one group select for each sector
  // A sector's copy loads only when that sector is accessed. The copies then differ in function, so synthesis
  // cannot merge them back into one register that drives every group multiplexer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SECTORS; k++) begin
      if (tc_access[k]) begin
        da_data_group[k] <= tc_data_group;
      end
    end
  end

  // Hold the fill data for XB
  l1d_clock_gate u_hold_gate (
    .clk(clk),
    .enable(tc_fill),
    .test_enable(test_mode),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    da_data <= tc_wdata;
  end

  // Merge each sector on its own write bus
  // The merge write takes the store's address, group, data and mask from the TC register, which still holds
  // them in the merge cycle because the store gap keeps the next operation out of the bank.
  for (genvar k = 0; k < NUM_SECTORS; k++) begin : g_merge
    for (genvar w = 0; w < SECTOR_WORDS; w++) begin : g_word
      logic keep;
      logic keep_group0;
      logic keep_group1;

      assign keep = da_merge[k] & ~tc_wmask[w];
      assign keep_group0 = keep & ~da_data_group[k];
      assign keep_group1 = keep & da_data_group[k];

      // Select the old word from its group or the store's word in one AND-OR
      assign write_data[k][w*32 +: 32] = ({32{keep_group0}} & read_data[0][k][w*32 +: 32])
          | ({32{keep_group1}} & read_data[1][k][w*32 +: 32])
          | ({32{~keep}} & tc_wdata[w*32 +: 32]);
    end
  end

  // Access the macros
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_group
    for (genvar k = 0; k < NUM_SECTORS; k++) begin : g_sector
      logic in_group;
      logic enable;
      logic write;

      assign in_group = tc_data_group == 1'(g);
      assign enable = in_group & (tc_access[k] | da_merge[k]);
      assign write = in_group & ((tc_access[k] & tc_write) | da_merge[k]);

      l1d_data_sram u_data (
        .clk(clk),
        .enable(enable),
        .write(write),
        .address(tc_address),
        .write_data(write_data[k]),
        .read_data(read_data[g][k])
      );
    end
  end

  // Select each sector of the line from its group
  // A filled sector reads as zero, since the crossbar takes the fill data on a path of its own. That keeps the
  // fill data out of the channels between the macros.
  for (genvar k = 0; k < NUM_SECTORS; k++) begin : g_line
    logic line_group0;
    logic line_group1;

    assign line_group0 = ~da_fill[k] & ~da_data_group[k];
    assign line_group1 = ~da_fill[k] & da_data_group[k];

    assign line[k*SECTOR_BITS +: SECTOR_BITS] = ({SECTOR_BITS{line_group0}} & read_data[0][k])
        | ({SECTOR_BITS{line_group1}} & read_data[1][k]);
  end

  assign fill_data = da_data;
  assign fill = |da_fill;

endmodule
