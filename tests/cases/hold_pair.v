module hold_pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire first_q;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(first_q));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(first_q), .QN(q));
endmodule

module hold_pair_buffered (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_delayed;
  wire first_q;
  wire first_q_delayed;

  HB1xp67_ASAP7_75t_L hold1 (.A(d), .Y(d_delayed));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d_delayed), .QN(first_q));
  HB1xp67_ASAP7_75t_L hold2 (.A(first_q), .Y(first_q_delayed));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(first_q_delayed), .QN(q));
endmodule
