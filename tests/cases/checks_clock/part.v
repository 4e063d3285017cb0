module bad_part (clk_core, en, d, q);
  input clk_core;
  input en;
  input d;
  output q;
  wire gclk;
  wire n_q;

  ICGx1_ASAP7_75t_R u_root_gate (.CLK(clk_core), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(n_q));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk), .D(n_q), .QN(q));
endmodule
