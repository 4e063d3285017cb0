module bad_top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  BUFx2_ASAP7_75t_R u0 (.A(a), .Y(n1));
  bad_part u_part0 (.a(n1), .y(n2));
  bad_part u_part1 (.a(n2), .y(n3));
  BUFx2_ASAP7_75t_L u1 (.A(n3), .Y(y));
endmodule
