module bad_part (a, y);
  input a;
  output y;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u2 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
