// Lane of the timing checks' bad case
module bad_lane (clk_core, d_in, d_out);
  input clk_core;
  input d_in;
  output d_out;

  wire clk_leaf;
  wire q_in;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q_out;

  BUFx2_ASAP7_75t_SL u_clock_buffer (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R r_in (.D(d_in), .CLK(clk_leaf), .QN(q_in));
  INVx1_ASAP7_75t_SL u_inv0 (.A(q_in), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_inv3 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R r_out (.D(n4), .CLK(clk_leaf), .QN(q_out));
  BUFx2_ASAP7_75t_SL u_out_buffer (.A(q_out), .Y(d_out));
endmodule
