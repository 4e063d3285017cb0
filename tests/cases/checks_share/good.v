module share_good (clk_core, in, out);
  input clk_core;
  input in;
  output out;
  wire clk_root;
  wire clk_near;
  wire r0_q;
  wire r1_q;

  BUFx4_ASAP7_75t_R b_root (.A(clk_core), .Y(clk_root));
  BUFx4_ASAP7_75t_R b_near (.A(clk_root), .Y(clk_near));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_near), .D(in), .QN(r0_q));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_near), .D(r0_q), .QN(r1_q));
  INVx1_ASAP7_75t_R oi (.A(r1_q), .Y(out));
endmodule
