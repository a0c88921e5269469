// Two-level timing case: credit answers and a miss descriptor over long top wires
module credit_case (clk, in_a, out_b);
  input clk;
  input in_a;
  output out_b;

  wire issue_n, issue, response, entry, record, miss, entry_wire, record_wire, miss_wire, entry_far, record_far, miss_far, merged, result_n;

  DFFHQNx1_ASAP7_75t_R \issue_valid$_DFF_P_  (.CLK(clk), .D(in_a), .QN(issue_n));
  INVx1_ASAP7_75t_R issue_invert (.A(issue_n), .Y(issue));
  credit_block \g_bank[0].u_bank  (.clk(clk), .req_valid(issue), .rst_in(issue), .rsp_valid(response), .ack_entry_credit(entry), .ack_record_credit(record), .ack_miss_entry(miss));
  BUFx2_ASAP7_75t_R entry_repeater (.A(entry), .Y(entry_wire));
  BUFx2_ASAP7_75t_R record_repeater (.A(record), .Y(record_wire));
  BUFx2_ASAP7_75t_R miss_repeater (.A(miss), .Y(miss_wire));
  BUFx2_ASAP7_75t_R entry_receiver (.A(entry_wire), .Y(entry_far));
  BUFx2_ASAP7_75t_R record_receiver (.A(record_wire), .Y(record_far));
  BUFx2_ASAP7_75t_R miss_receiver (.A(miss_wire), .Y(miss_far));
  OR4x1_ASAP7_75t_R merge (.A(response), .B(entry_far), .C(record_far), .D(miss_far), .Y(merged));
  DFFHQNx1_ASAP7_75t_R \out_valid$_DFF_P_  (.CLK(clk), .D(merged), .QN(result_n));
  INVx1_ASAP7_75t_R out_invert (.A(result_n), .Y(out_b));
endmodule
