// The same two chains with flop4 clocked through a clock gate whose test enable is tied low, so shift never reaches it.
module scan_tiny (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q0_n;
  wire q1_n;
  wire q2_n;
  wire q3_n;
  wire q3_buffered;
  wire d1;
  wire tie_low;
  wire gated_clk;

  TIELOx1_ASAP7_75t_L tie0 (.L(tie_low));
  ICGx1_ASAP7_75t_L gate1 (.CLK(clk), .ENA(data_in), .SE(tie_low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0_n));
  AND2x2_ASAP7_75t_R gate0 (.A(q0_n), .B(rst_n), .Y(d1));
  SDFHx1_ASAP7_75t_SL flop1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0_n), .QN(q1_n));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(clk), .D(q1_n), .SE(scan_en), .SI(q1_n), .QN(q2_n));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(q2_n), .SE(scan_en), .SI(scan_in[1]), .QN(q3_n));
  BUFx2_ASAP7_75t_L buffer0 (.A(q3_n), .Y(q3_buffered));
  SDFHx1_ASAP7_75t_L flop4 (.CLK(gated_clk), .D(q3_n), .SE(scan_en), .SI(q3_buffered), .QN(scan_out[1]));
  assign scan_out[0] = q2_n;
  assign data_out = scan_out[1];
endmodule
