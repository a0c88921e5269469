// Configuration ring node
module l1d_ring
  import l1d_pkg::*;
(
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Main side
  input  logic        clk,
  input  logic        rst,
  output logic        parity_enable,
  output logic        invalidate_pending,
  input  logic        invalidate_issued,
  input  logic [7:0]  parity_count
);

  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CTRL = 8'h01;
  localparam logic [7:0]  REG_CMD = 8'h02;
  localparam logic [7:0]  REG_STATUS = 8'h03;
  localparam logic [15:0] ID_VALUE = 16'h4C31;

  // Ring word fields
  logic [5:0]  word_hop;
  logic        word_write;
  logic        word_done;
  logic [7:0]  word_register;
  logic [15:0] word_data;
  logic        serve;
  logic [15:0] read_data;
  logic [31:0] next_word;
  logic        forward_valid;

  // Ring registers
  logic        ctrl_parity_enable;
  logic        busy;
  logic        pending;
  logic        command_write;
  logic        request_invalidate;
  logic        release_invalidate;
  logic        complete;
  logic [7:0]  status_count;
  logic        count_request;

  // Crossings
  logic        invalidate_ack;
  logic        invalidate_ack_ring;
  logic        invalidate_request_main;
  logic        count_ack;
  logic        count_ack_ring;
  logic        count_request_main;
  logic [7:0]  count_hold;

  // Decode the arriving word
  assign word_hop = ring_in_data[31:26];
  assign word_write = ring_in_data[25];
  assign word_done = ring_in_data[24];
  assign word_register = ring_in_data[23:16];
  assign word_data = ring_in_data[15:0];
  assign serve = ring_in_valid && !word_done && word_hop == '0;
  assign command_write = serve && word_write && word_register == REG_CMD && word_data[0];

  // Read the addressed register
  always_comb begin
    case (word_register)
      REG_ID: read_data = ID_VALUE;
      REG_CTRL: read_data = {15'b0, ctrl_parity_enable};
      REG_STATUS: read_data = {status_count, 6'b0, pending, busy || invalidate_ack_ring};
      default: read_data = '0;
    endcase
  end

  // Forward, count down the hop, or serve the word here
  always_comb begin
    if (word_done) begin
      next_word = ring_in_data;
    end else if (word_hop != '0) begin
      next_word = {word_hop - 6'd1, ring_in_data[25:0]};
    end else if (word_write) begin
      next_word = {word_hop, word_write, 1'b1, word_register, word_data};
    end else begin
      next_word = {word_hop, word_write, 1'b1, word_register, read_data};
    end
  end

  // The reset asserts at once through the synchronizer, so the outgoing word
  // drops at the first ring_clk edge of a ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid) begin
      forward_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      forward_valid <= 1'b1;
      ring_out_data <= next_word;
    end
  end

  assign ring_out_valid = forward_valid;

  // Configuration
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_parity_enable <= 1'b1;
    end else if (serve && word_write && word_register == REG_CTRL) begin
      ctrl_parity_enable <= word_data[0];
    end
  end

  // Invalidate command: raise the request once the last acknowledge has fallen
  assign complete = release_invalidate && !invalidate_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      pending <= 1'b0;
      request_invalidate <= 1'b0;
      release_invalidate <= 1'b0;
    end else begin
      if (complete) begin
        busy <= pending || command_write;
        pending <= 1'b0;
      end else begin
        busy <= busy || command_write;
        pending <= pending || (command_write && busy);
      end
      if (busy && !request_invalidate && !release_invalidate && !invalidate_ack_ring) begin
        request_invalidate <= 1'b1;
      end else if (request_invalidate && invalidate_ack_ring) begin
        request_invalidate <= 1'b0;
        release_invalidate <= 1'b1;
      end else if (complete) begin
        release_invalidate <= 1'b0;
      end
    end
  end

  // Parity error count: request a fresh copy whenever the last one has landed
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      count_request <= 1'b0;
      status_count <= '0;
    end else if (count_request && count_ack_ring) begin
      count_request <= 1'b0;
      status_count <= count_hold;
    end else if (!count_request && !count_ack_ring) begin
      count_request <= 1'b1;
    end
  end

  // Crossings into the ring domain
  l1d_sync #(.WIDTH(2)) u_ring_sync (
    .clk(ring_clk),
    .d({invalidate_ack, count_ack}),
    .q({invalidate_ack_ring, count_ack_ring})
  );

  // Crossings into the main domain
  l1d_sync #(.WIDTH(3)) u_main_sync (
    .clk(clk),
    .d({request_invalidate, count_request, ctrl_parity_enable}),
    .q({invalidate_request_main, count_request_main, parity_enable})
  );

  // Acknowledge the invalidate once it has been issued to the banks
  // The command reaches SEL from a register of its own, cleared in the cycle
  // after the issue, so that the synchronizer's long wire stays off the loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_pending <= 1'b0;
      invalidate_ack <= 1'b0;
    end else begin
      invalidate_pending <= invalidate_request_main && !invalidate_ack && !invalidate_issued;
      invalidate_ack <= invalidate_request_main && (invalidate_ack || invalidate_issued);
    end
  end

  // Hold the count steady while its acknowledge is high
  always_ff @(posedge clk) begin
    if (rst) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_request_main;
    end
  end

  always_ff @(posedge clk) begin
    if (count_request_main && !count_ack && !rst) begin
      count_hold <= parity_count;
    end
  end

endmodule
