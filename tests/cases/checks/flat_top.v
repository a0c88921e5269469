// Two-level timing case: a slow request wire and a late partition clock
module flat_case (clk, in_a, out_b);
  input clk;
  input in_a;
  output out_b;

  wire issue_n, issue, result_n, rsp0, rsp1, ack0, ack1, merged, wire0, wire1, wire2, wire3, wire4, wire5, wire6, wire7, wire8, wire9, wire10, wire11, wire12, wire13, wire14, wire15, wire16, wire17, wire18, wire19, wire20, wire21, wire22, wire23, clock0, clock1, clock2, clock3, clock4, clock5, clock6, clock7;

  DFFHQNx1_ASAP7_75t_R \issue_valid$_DFF_P_  (.CLK(clk), .D(in_a), .QN(issue_n));
  INVx1_ASAP7_75t_R issue_invert (.A(issue_n), .Y(issue));
  BUFx2_ASAP7_75t_R repeater0 (.A(issue), .Y(wire0));
  BUFx2_ASAP7_75t_R repeater1 (.A(wire0), .Y(wire1));
  BUFx2_ASAP7_75t_R repeater2 (.A(wire1), .Y(wire2));
  BUFx2_ASAP7_75t_R repeater3 (.A(wire2), .Y(wire3));
  BUFx2_ASAP7_75t_R repeater4 (.A(wire3), .Y(wire4));
  BUFx2_ASAP7_75t_R repeater5 (.A(wire4), .Y(wire5));
  BUFx2_ASAP7_75t_R repeater6 (.A(wire5), .Y(wire6));
  BUFx2_ASAP7_75t_R repeater7 (.A(wire6), .Y(wire7));
  BUFx2_ASAP7_75t_R repeater8 (.A(wire7), .Y(wire8));
  BUFx2_ASAP7_75t_R repeater9 (.A(wire8), .Y(wire9));
  BUFx2_ASAP7_75t_R repeater10 (.A(wire9), .Y(wire10));
  BUFx2_ASAP7_75t_R repeater11 (.A(wire10), .Y(wire11));
  BUFx2_ASAP7_75t_R repeater12 (.A(wire11), .Y(wire12));
  BUFx2_ASAP7_75t_R repeater13 (.A(wire12), .Y(wire13));
  BUFx2_ASAP7_75t_R repeater14 (.A(wire13), .Y(wire14));
  BUFx2_ASAP7_75t_R repeater15 (.A(wire14), .Y(wire15));
  BUFx2_ASAP7_75t_R repeater16 (.A(wire15), .Y(wire16));
  BUFx2_ASAP7_75t_R repeater17 (.A(wire16), .Y(wire17));
  BUFx2_ASAP7_75t_R repeater18 (.A(wire17), .Y(wire18));
  BUFx2_ASAP7_75t_R repeater19 (.A(wire18), .Y(wire19));
  BUFx2_ASAP7_75t_R repeater20 (.A(wire19), .Y(wire20));
  BUFx2_ASAP7_75t_R repeater21 (.A(wire20), .Y(wire21));
  BUFx2_ASAP7_75t_R repeater22 (.A(wire21), .Y(wire22));
  BUFx2_ASAP7_75t_R repeater23 (.A(wire22), .Y(wire23));
  BUFx2_ASAP7_75t_R clock_buffer0 (.A(clk), .Y(clock0));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(clock0), .Y(clock1));
  BUFx2_ASAP7_75t_R clock_buffer2 (.A(clock1), .Y(clock2));
  BUFx2_ASAP7_75t_R clock_buffer3 (.A(clock2), .Y(clock3));
  BUFx2_ASAP7_75t_R clock_buffer4 (.A(clock3), .Y(clock4));
  BUFx2_ASAP7_75t_R clock_buffer5 (.A(clock4), .Y(clock5));
  BUFx2_ASAP7_75t_R clock_buffer6 (.A(clock5), .Y(clock6));
  BUFx2_ASAP7_75t_R clock_buffer7 (.A(clock6), .Y(clock7));
  flat_block \g_bank[0].u_bank  (.clk(clock7), .req_valid(wire23), .rsp_valid(rsp0), .ack_credit(ack0));
  flat_block \g_bank[1].u_bank  (.clk(clock7), .req_valid(wire23), .rsp_valid(rsp1), .ack_credit(ack1));
  OR4x1_ASAP7_75t_R merge (.A(rsp0), .B(rsp1), .C(ack0), .D(ack1), .Y(merged));
  DFFHQNx1_ASAP7_75t_R \out_valid$_DFF_P_  (.CLK(clk), .D(merged), .QN(result_n));
  INVx1_ASAP7_75t_R out_invert (.A(result_n), .Y(out_b));
endmodule
