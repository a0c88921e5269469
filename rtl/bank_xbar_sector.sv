// Sector word select
module bank_xbar_sector
  import l1d_pkg::*;
(
  input  logic [SECTOR_BITS-1:0]            sector_data,
  input  logic [LANES-1:0]                  lane_enable,
  input  logic [LANES*SECTOR_WORD_BITS-1:0] lane_word,
  output logic [LANES*32-1:0]               lane_data
);

  localparam int SECTOR_WORDS = SECTOR_BITS / 32;

  // Decode each lane's word and OR the selected word
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [31:0] word;

    always_comb begin
      word = '0;
      for (int i = 0; i < SECTOR_WORDS; i++) begin
        if (lane_enable[j] && lane_word[j*SECTOR_WORD_BITS +: SECTOR_WORD_BITS] == SECTOR_WORD_BITS'(i)) begin
          word = word | sector_data[i*32 +: 32];
        end
      end
    end

    assign lane_data[j*32 +: 32] = word;
  end

endmodule
