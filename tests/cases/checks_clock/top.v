module bad_top (clk_core, in, out);
  input clk_core;
  input in;
  output out;
  wire t0_q;
  wire p0_q;
  wire p1_q;
  wire out_n;

  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_core), .D(in), .QN(t0_q));
  bad_block u_part0 (.clk_core(clk_core), .d(t0_q), .q(p0_q));
  bad_block u_part1 (.clk_core(clk_core), .d(p0_q), .q(p1_q));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_core), .D(p1_q), .QN(out_n));
  INVx1_ASAP7_75t_R oi (.A(out_n), .Y(out));
endmodule
