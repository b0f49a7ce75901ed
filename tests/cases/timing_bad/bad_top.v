// Top of the timing checks' bad case
module bad_top (clk_core, in_data, out_data);
  input clk_core;
  input in_data;
  output out_data;

  wire t_in_q;
  wire lane0_out;
  wire lane1_out;
  wire joined;
  wire t_out_q;

  DFFHQNx1_ASAP7_75t_R t_in (.D(in_data), .CLK(clk_core), .QN(t_in_q));
  bad_lane u_lane0 (.clk_core(clk_core), .d_in(t_in_q), .d_out(lane0_out));
  bad_lane u_lane1 (.clk_core(clk_core), .d_in(t_in_q), .d_out(lane1_out));
  AND2x2_ASAP7_75t_R u_and (.A(lane0_out), .B(lane1_out), .Y(joined));
  DFFHQNx1_ASAP7_75t_R t_out (.D(joined), .CLK(clk_core), .QN(t_out_q));
  BUFx2_ASAP7_75t_R u_port_buffer (.A(t_out_q), .Y(out_data));
endmodule
