// Clock gate and counter for the idle power case
module power_case (clk, enable, data_in, data_out);
  input clk;
  input enable;
  input data_in;
  output data_out;

  wire gated, low, q0, q1, q2, q3, d0, d1, d2, d3;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(low), .GCLK(gated));
  SDFHx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(gated), .D(d0), .SE(low), .SI(low), .QN(q0));
  SDFHx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(gated), .D(d1), .SE(low), .SI(low), .QN(q1));
  SDFHx1_ASAP7_75t_R \count[2]$_DFF_P_  (.CLK(gated), .D(d2), .SE(low), .SI(low), .QN(q2));
  SDFHx1_ASAP7_75t_R \count[3]$_DFF_P_  (.CLK(gated), .D(d3), .SE(low), .SI(low), .QN(q3));
  XOR2xp5_ASAP7_75t_R next0 (.A(q0), .B(data_in), .Y(d0));
  XOR2xp5_ASAP7_75t_R next1 (.A(q1), .B(q0), .Y(d1));
  XOR2xp5_ASAP7_75t_R next2 (.A(q2), .B(q1), .Y(d2));
  XOR2xp5_ASAP7_75t_R next3 (.A(q3), .B(q2), .Y(d3));
  BUFx2_ASAP7_75t_R out0 (.A(q3), .Y(data_out));
endmodule
