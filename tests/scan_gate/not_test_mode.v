// Scan trace case: chain 0 is gated by rst_n, which the shift bench holds at 1
// as it holds test_mode, but which is not test_mode. Expected: the trace
module not_test_mode (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire se;
  wire tm;
  wire tm2;
  wire q0;
  wire q1;
  wire q2;
  wire q2n;
  wire q3;
  wire q4;
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
  BUFx2_ASAP7_75t_R tm_buffer (.A(test_mode), .Y(tm));
  BUFx4_ASAP7_75t_L tm_buffer2 (.A(tm), .Y(tm2));
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(1'b0), .SE(se), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(1'b0), .SE(se), .SI(q0), .QN(q1));
  AND2x4_ASAP7_75t_L scan_out_gate_0 (.A(q1), .B(rst_n), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(1'b0), .SE(se), .SI(scan_in[1]), .QN(q2));
  INVx2_ASAP7_75t_R i2 (.A(q2), .Y(q2n));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(tm), .B(q2n), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(1'b0), .SE(se), .SI(scan_in[2]), .QN(q3));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(1'b0), .SE(se), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(q4), .Y(scan_out[2]));
endmodule
