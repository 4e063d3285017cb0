module cross_part (clk_core, clk_ring, d, q);
  input clk_core;
  input clk_ring;
  input d;
  output q;
  wire ring_q;
  wire cross_1;
  wire cross_2;
  wire core_q;

  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(clk_ring), .D(d), .QN(ring_q));
  BUFx2_ASAP7_75t_R cross0 (.A(ring_q), .Y(cross_1));
  BUFx2_ASAP7_75t_R cross1 (.A(cross_1), .Y(cross_2));
  DFFHQNx1_ASAP7_75t_R core_reg (.CLK(clk_core), .D(cross_2), .QN(core_q));
  INVx1_ASAP7_75t_R qo (.A(core_q), .Y(q));
endmodule
