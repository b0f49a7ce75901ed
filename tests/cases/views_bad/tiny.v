module tiny (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(a),
    .QN(n1));
 INVx1_ASAP7_75t_R u1 (.A(n1),
    .Y(y));
 BUFx2_ASAP7_75t_R u2 (.A(n1),
    .Y(n2));
endmodule
