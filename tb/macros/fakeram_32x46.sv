// Simulation model of fakeram_32x46
module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  import l1d_tb_faults_pkg::*;

  logic [45:0] memory [32];
  int upset_bit;

  // Take an upset that the bench armed for this word, and return its bit, or -1
  function automatic int take_upset(logic [4:0] address);
    for (int slot = 0; slot < TAG_UPSET_SLOTS; slot++) begin
      if (tag_upset_armed[slot] && tag_upset_address[slot] == address && tag_upset_word[slot] == memory[address]) begin
        tag_upset_armed[slot] = 1'b0;
        tag_upsets_taken++;
        return tag_upset_bit[slot];
      end
    end
    return -1;
  endfunction

  // Write replaces the word; a write cycle also reads the old word
  always @(posedge clk) begin
    if (ce_in) begin

      // Flip the stored bit before a read, so that this read and later ones see it
      if (!we_in) begin
        upset_bit = take_upset(addr_in);
        if (upset_bit >= 0) begin
          memory[addr_in][upset_bit] = ~memory[addr_in][upset_bit];
          $display("tag upset: word %0d bit %0d in %m", addr_in, upset_bit);
        end
      end

      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] = wd_in;
      end
    end
  end

endmodule
