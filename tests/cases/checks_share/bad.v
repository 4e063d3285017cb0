module share_bad (clk_core, in, out);
  input clk_core;
  input in;
  output out;
  wire clk_root;
  wire clk_near;
  wire r0_q;
  wire r1_q;
  wire clk_far0;
  wire clk_far1;
  wire clk_far2;
  wire clk_far3;
  wire clk_far4;

  BUFx4_ASAP7_75t_R b_root (.A(clk_core), .Y(clk_root));
  BUFx4_ASAP7_75t_R b_near (.A(clk_root), .Y(clk_near));
  BUFx2_ASAP7_75t_R b_far0 (.A(clk_root), .Y(clk_far0));
  BUFx2_ASAP7_75t_R b_far1 (.A(clk_far0), .Y(clk_far1));
  BUFx2_ASAP7_75t_R b_far2 (.A(clk_far1), .Y(clk_far2));
  BUFx2_ASAP7_75t_R b_far3 (.A(clk_far2), .Y(clk_far3));
  BUFx2_ASAP7_75t_R b_far4 (.A(clk_far3), .Y(clk_far4));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_near), .D(in), .QN(r0_q));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_far4), .D(r0_q), .QN(r1_q));
  INVx1_ASAP7_75t_R oi (.A(r1_q), .Y(out));
endmodule
