// Scan order test: one chain of four flops on two clock nets, whose second
// link passes through an inverter, which the trace does not follow, so the
// chain seems to stop short of its scan_out port.
// Written by hand for scripts/test_scan_order.tcl.
module scan_order_case (clk_a, clk_b, d, scan_en, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0, q1, q1_buf, q2;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk_b), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx2_ASAP7_75t_R inverter (.A(q1), .Y(q1_buf));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk_a), .D(q1), .SE(scan_en), .SI(q1_buf), .QN(q2));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk_b), .D(q2), .SE(scan_en), .SI(q2), .QN(scan_out[0]));
endmodule
