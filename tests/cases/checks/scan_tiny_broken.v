// The same two chains with the scan input of flop1 tied low, so chain 0 is broken after its first flop.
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

  TIELOx1_ASAP7_75t_L tie0 (.L(tie_low));

  SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0_n));
  AND2x2_ASAP7_75t_R gate0 (.A(q0_n), .B(rst_n), .Y(d1));
  SDFHx1_ASAP7_75t_SL flop1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(tie_low), .QN(q1_n));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(clk), .D(q1_n), .SE(scan_en), .SI(q1_n), .QN(q2_n));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(q2_n), .SE(scan_en), .SI(scan_in[1]), .QN(q3_n));
  BUFx2_ASAP7_75t_L buffer0 (.A(q3_n), .Y(q3_buffered));
  SDFHx1_ASAP7_75t_L flop4 (.CLK(clk), .D(q3_n), .SE(scan_en), .SI(q3_buffered), .QN(scan_out[1]));
  assign scan_out[0] = q2_n;
  assign data_out = scan_out[1];
endmodule
