module fhr_port_south (core_clk, in, out);
  input core_clk;
  input in;
  output out;
  wire n0;
  wire n1;
  DFFHQNx1_ASAP7_75t_SL u_cell_0 (.A(n0), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_cell_1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R u_cell_2 (.A(n0), .Y(n1));
