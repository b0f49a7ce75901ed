// Top netlist with one flop ahead of each lane chain
module trombone_rcu (clk_core,
    clk_noc,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input clk_noc;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire s0;
 wire l0;
 wire s1;
 wire l1;
 wire s2;
 wire l2;
 wire s3;
 wire l3;
 wire s4;
 wire l4;
 wire s5;
 wire l5;
 wire s6;
 wire l6;
 wire s7;
 wire l7;

 SDFHx1_ASAP7_75t_R t0 (.CLK(clk_core),
    .D(s0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(s0));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk_noc),
    .D(s1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(s1));
 SDFHx1_ASAP7_75t_R t2 (.CLK(clk_core),
    .D(s2),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(s2));
 SDFHx1_ASAP7_75t_R t3 (.CLK(clk_noc),
    .D(s3),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(s3));
 SDFHx1_ASAP7_75t_R t4 (.CLK(clk_core),
    .D(s4),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(s4));
 SDFHx1_ASAP7_75t_R t5 (.CLK(clk_noc),
    .D(s5),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(s5));
 SDFHx1_ASAP7_75t_R t6 (.CLK(clk_core),
    .D(s6),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(s6));
 SDFHx1_ASAP7_75t_R t7 (.CLK(clk_noc),
    .D(s7),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(s7));
 rcu_lane u_lane0 (.clk_core(clk_core),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({s1,
    s0}),
    .scan_out({l1,
    l0}));
 rcu_lane u_lane1 (.clk_core(clk_core),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({s3,
    s2}),
    .scan_out({l3,
    l2}));
 rcu_lane u_lane2 (.clk_core(clk_core),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({s5,
    s4}),
    .scan_out({l5,
    l4}));
 rcu_lane u_lane3 (.clk_core(clk_core),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({s7,
    s6}),
    .scan_out({l7,
    l6}));
 BUFx2_ASAP7_75t_R o0 (.A(l0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R o1 (.A(l1),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R o2 (.A(l2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R o3 (.A(l3),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R o4 (.A(l4),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R o5 (.A(l5),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R o6 (.A(l6),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R o7 (.A(l7),
    .Y(scan_out[7]));
endmodule
