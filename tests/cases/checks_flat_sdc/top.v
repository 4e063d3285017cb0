module cross_top (clk_core, clk_ring, in, out);
  input clk_core;
  input clk_ring;
  input in;
  output out;
  wire t0_q;
  wire p0_q;
  wire p1_q;
  wire t1_q;
  wire t2_q;

  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_ring), .D(in), .QN(t0_q));
  cross_part u_part0 (.clk_core(clk_core), .clk_ring(clk_ring), .d(t0_q), .q(p0_q));
  cross_part u_part1 (.clk_core(clk_core), .clk_ring(clk_ring), .d(t0_q), .q(p1_q));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_core), .D(p0_q), .QN(t1_q));
  DFFHQNx1_ASAP7_75t_R t2 (.CLK(clk_core), .D(p1_q), .QN(t2_q));
  NAND2xp33_ASAP7_75t_R oi (.A(t1_q), .B(t2_q), .Y(out));
endmodule
