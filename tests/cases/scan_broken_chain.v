// Scan chains with faults

module scan_broken_chain (clk, clk2, scan_en, scan_in, scan_out, d, q);
 input clk;
 input clk2;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input [5:0] d;
 output [5:0] q;

 wire q0_n;
 wire q1_n;
 wire q2_n;
 wire q3_n;
 wire q4_n;
 wire q5_n;
 wire q5_buffered;
 wire lockup0_q;
 wire tie;

 // Chain 0 is sound: two flops and a lockup latch
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0_n));
 SDFHx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(q0_n), .QN(q1_n));
 DLLx1_ASAP7_75t_R scan_lockup_0_end (.CLK(clk), .D(q1_n), .Q(lockup0_q));

 // Chain 1 passes from clk to clk2 and ends without a latch
 SDFHx1_ASAP7_75t_R \u_b.q[0]$_DFF_P_  (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q2_n));
 SDFHx1_ASAP7_75t_R \u_b.q[1]$_DFF_P_  (.CLK(clk2), .D(d[3]), .SE(scan_en), .SI(q2_n), .QN(q3_n));

 // Chain 2 stops at its first flop; the second still holds its own output
 // and scan_out[2] is still tied low
 SDFHx1_ASAP7_75t_R \u_c.q[0]$_DFF_P_  (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(scan_in[2]), .QN(q4_n));
 SDFHx1_ASAP7_75t_R \u_c.q[1]$_DFF_P_  (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(q5_buffered), .QN(q5_n));
 BUFx2_ASAP7_75t_R scan_hold (.A(q5_n), .Y(q5_buffered));
 TIELOx1_ASAP7_75t_R tie_scan_out (.L(tie));

 assign scan_out[0] = lockup0_q;
 assign scan_out[1] = q3_n;
 assign scan_out[2] = tie;
 assign q = {q5_n, q4_n, q3_n, q2_n, q1_n, q0_n};
endmodule
