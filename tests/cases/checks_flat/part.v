module bad_part (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire n_d;
  wire n_q;

  BUFx2_ASAP7_75t_R ck0 (.A(clk_core), .Y(clk_1));
  BUFx2_ASAP7_75t_R ck1 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R ck2 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R ck3 (.A(clk_3), .Y(clk_4));
  INVx1_ASAP7_75t_R di (.A(d), .Y(n_d));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_4), .D(n_d), .QN(n_q));
  INVx1_ASAP7_75t_R qo (.A(n_q), .Y(q));
endmodule
