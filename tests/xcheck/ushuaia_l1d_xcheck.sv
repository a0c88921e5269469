// Four-state reset check
`timescale 1ns/1ps
module ushuaia_l1d_xcheck;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic in_valid = 0;
  logic in_ready;
  logic in_store = 0;
  logic [5:0] in_id = 0;
  logic [43:0] in_base = 0;
  logic [511:0] in_offset = 0;
  logic [15:0] in_mask = 0;
  logic [511:0] in_data = 0;
  logic out_valid;
  logic [5:0] out_id;
  logic [15:0] out_mask;
  logic [511:0] out_data;
  logic l2_req_valid;
  logic l2_req_write;
  logic [43:5] l2_req_addr;
  logic [4:0] l2_req_source;
  logic [255:0] l2_req_data;
  logic [7:0] l2_req_mask;
  logic l2_req_credit = 0;
  logic l2_fill_valid = 0;
  logic [4:0] l2_fill_source = 0;
  logic [1:0] l2_fill_sector = 0;
  logic [255:0] l2_fill_data = 0;
  logic l2_fill_credit;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [l1d_pkg::SCAN_CHAINS-1:0] scan_in = 0;
  logic [l1d_pkg::SCAN_CHAINS-1:0] scan_out;
  integer errors = 0;
  integer cycle = 0;
  integer lane;

  ushuaia_l1d dut (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_ready(in_ready), .in_store(in_store), .in_id(in_id),
    .in_base(in_base), .in_offset(in_offset), .in_mask(in_mask), .in_data(in_data),
    .out_valid(out_valid), .out_id(out_id), .out_mask(out_mask), .out_data(out_data),
    .l2_req_valid(l2_req_valid), .l2_req_write(l2_req_write), .l2_req_addr(l2_req_addr), .l2_req_source(l2_req_source),
    .l2_req_data(l2_req_data), .l2_req_mask(l2_req_mask), .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid), .l2_fill_source(l2_fill_source), .l2_fill_sector(l2_fill_sector),
    .l2_fill_data(l2_fill_data), .l2_fill_credit(l2_fill_credit),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Check control outputs once the resets have acted
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 12) begin
      if ((^{in_ready, out_valid, l2_req_valid, l2_fill_credit, ring_out_valid}) === 1'bx) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: unknown control output %b %b %b %b %b", cycle,
            in_ready, out_valid, l2_req_valid, l2_fill_credit, ring_out_valid);
      end
      if ((^{out_id, out_mask, out_data, l2_req_write, l2_req_addr, l2_req_source, l2_req_mask, l2_req_data, ring_out_data}) === 1'bx) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: unknown output field", cycle);
      end
      if ((^dut.issue_valid) === 1'bx) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: unknown bank request valid", cycle);
      end
    end
  end

  // Answer every read with a fill, and every request with a credit
  always @(negedge clk) begin
    l2_fill_valid <= 0;
    l2_req_credit <= 0;
    if (rst_n && l2_req_valid === 1'b1) begin
      l2_req_credit <= 1;
      if (l2_req_write === 1'b0) begin
        l2_fill_valid <= 1;
        l2_fill_source <= l2_req_source;
        l2_fill_sector <= l2_req_addr[6:5];
        l2_fill_data <= {8{32'h1234_5678}};
      end
    end
  end

  initial begin
    $display("xcheck: resets asserted from an unknown state");
    #10;
    ring_rst_n = 1;
    #10;
    rst_n = 1;
    @(negedge clk);
    while (in_ready !== 1'b1) @(negedge clk);
    $display("xcheck: out of reset at cycle %0d, sending a load and a store", cycle);
    for (lane = 0; lane < 16; lane = lane + 1) in_offset[32*lane +: 32] = 4 * lane;
    in_valid = 1;
    in_mask = 16'hFFFF;
    in_id = 6'd3;
    @(negedge clk);
    in_store = 1;
    in_data = {16{32'hCAFE_F00D}};
    @(negedge clk);
    in_store = 0;
    in_id = 6'd4;
    @(negedge clk);
    in_valid = 0;
    repeat (200) @(negedge clk);
    $display("xcheck: ring read of ID");
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = 32'h0000_0000;
    @(negedge ring_clk);
    ring_in_valid = 0;
    if (ring_out_data[15:0] !== 16'h4C31) begin
      errors = errors + 1;
      $display("ERROR ID read %h", ring_out_data);
    end
    repeat (20) @(negedge clk);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end
endmodule
