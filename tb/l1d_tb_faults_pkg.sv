// Testbench fault controls
package l1d_tb_faults_pkg;

  localparam int TAG_UPSET_SLOTS = 16;

  // Upsets armed by the bench: flip one bit of the tag word at an address that holds exactly the given word
  logic [TAG_UPSET_SLOTS-1:0] tag_upset_armed = '0;
  logic [4:0]                 tag_upset_address [TAG_UPSET_SLOTS];
  logic [45:0]                tag_upset_word [TAG_UPSET_SLOTS];
  int                         tag_upset_bit [TAG_UPSET_SLOTS];
  int                         tag_upsets_taken = 0;

endpackage
