// Two-level timing case: a partition whose credit answers leave registers beside its pins
module credit_block (clk, req_valid, rst_in, rsp_valid, ack_entry_credit, ack_record_credit, ack_miss_entry);
  input clk;
  input req_valid;
  input rst_in;
  output rsp_valid;
  output ack_entry_credit;
  output ack_record_credit;
  output ack_miss_entry;

  wire request, reset, response_n, entry_n, record_n, miss_n;

  BUFx2_ASAP7_75t_R input0 (.A(req_valid), .Y(request));
  BUFx2_ASAP7_75t_R input1 (.A(rst_in), .Y(reset));
  DFFHQNx1_ASAP7_75t_R \rsp_valid$_DFF_P_  (.CLK(clk), .D(request), .QN(response_n));
  DFFHQNx1_ASAP7_75t_R \entry_credit$_DFF_P_  (.CLK(clk), .D(request), .QN(entry_n));
  DFFHQNx1_ASAP7_75t_R \record_credit$_DFF_P_  (.CLK(clk), .D(reset), .QN(record_n));
  DFFHQNx1_ASAP7_75t_R \miss_entry$_DFF_P_  (.CLK(clk), .D(reset), .QN(miss_n));
  INVx1_ASAP7_75t_R output0 (.A(response_n), .Y(rsp_valid));
  INVx1_ASAP7_75t_R output1 (.A(entry_n), .Y(ack_entry_credit));
  INVx1_ASAP7_75t_R output2 (.A(record_n), .Y(ack_record_credit));
  INVx1_ASAP7_75t_R output3 (.A(miss_n), .Y(ack_miss_entry));
endmodule
