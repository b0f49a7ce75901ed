// Lane netlist with a clock gate that ignores test mode
module rcu_lane (clk_core,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire n1;
 wire q2;
 wire q3;
 wire q4;
 wire low;
 wire gated;

 // Chain 0
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk_core),
    .D(q0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk_core),
    .D(q1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 INVx2_ASAP7_75t_R i1 (.A(q1),
    .Y(n1));
 SDFHx2_ASAP7_75t_SL f2 (.CLK(clk_core),
    .D(n1),
    .SE(scan_en),
    .SI(n1),
    .QN(q2));
 BUFx2_ASAP7_75t_R o0 (.A(q2),
    .Y(scan_out[0]));

 // Chain 1, whose second flop sits behind a gate with its test enable tied low
 TIELOx1_ASAP7_75t_R t0 (.L(low));
 ICGx1_ASAP7_75t_R g0 (.CLK(clk_core),
    .ENA(low),
    .SE(low),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk_core),
    .D(q3),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q3));
 SDFHx1_ASAP7_75t_R f4 (.CLK(gated),
    .D(q4),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 BUFx2_ASAP7_75t_R o1 (.A(q4),
    .Y(scan_out[1]));
endmodule
