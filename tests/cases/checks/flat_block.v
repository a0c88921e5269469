// Two-level timing case: a slow request wire and a late partition clock
module flat_block (clk, req_valid, rsp_valid, ack_credit);
  input clk;
  input req_valid;
  output rsp_valid;
  output ack_credit;

  wire request, response_n, credit_n, response, credit;

  BUFx2_ASAP7_75t_R input0 (.A(req_valid), .Y(request));
  DFFHQNx1_ASAP7_75t_R \port_valid$_DFF_P_  (.CLK(clk), .D(request), .QN(response_n));
  INVx1_ASAP7_75t_R invert0 (.A(response_n), .Y(response));
  DFFHQNx1_ASAP7_75t_R \rsp_valid$_DFF_P_  (.CLK(clk), .D(response), .QN(credit_n));
  INVx1_ASAP7_75t_R invert1 (.A(credit_n), .Y(credit));
  BUFx2_ASAP7_75t_R output0 (.A(credit), .Y(rsp_valid));
  BUFx2_ASAP7_75t_R output1 (.A(credit), .Y(ack_credit));
endmodule
