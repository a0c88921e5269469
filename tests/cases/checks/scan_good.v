// Two short scan chains, one behind a clock gate
module scan_case (clk, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q0, q1, q2, q3, q4, gated, low;

  SDFHx1_ASAP7_75t_R \first[0]$_DFF_P_  (.CLK(clk), .D(q2), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L \first[1]$_DFF_P_  (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_SL \first[2]$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R out0 (.A(q2), .Y(scan_out[0]));

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(low), .SE(test_mode), .GCLK(gated));
  SDFHx1_ASAP7_75t_R \second[0]$_DFF_P_  (.CLK(gated), .D(q4), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R \second[1]$_DFF_P_  (.CLK(gated), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  assign scan_out[1] = q4;
endmodule
