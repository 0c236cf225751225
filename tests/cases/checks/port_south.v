module fhr_port_south (core_clk, in, out);
  input core_clk;
  input in;
  output out;
  wire n0;
  wire n1;
  DFFHQNx1_ASAP7_75t_SL u_cell_0 (.A(n0), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_cell_1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R u_cell_2 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R u_cell_3 (.A(n0), .Y(n1));
  NOR2xp33_ASAP7_75t_L u_cell_4 (.A(n0), .Y(n1));
  AND2x2_ASAP7_75t_R u_cell_5 (.A(n0), .Y(n1));
  XOR2xp5_ASAP7_75t_L u_cell_6 (.A(n0), .Y(n1));
  OA21x2_ASAP7_75t_L u_cell_7 (.A(n0), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_cell_8 (.A(n0), .Y(n1));
  AO21x1_ASAP7_75t_R u_cell_9 (.A(n0), .Y(n1));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
endmodule
