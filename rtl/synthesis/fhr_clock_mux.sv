// Scan clock select for synthesis: an AND-OR of the kit's cells. Mapped from the behavioural
// model, the select becomes a consensus gate whose third term passes both clocks whatever
// test_mode is, so timing could not hold either clock off in its mode.
module fhr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (scan_clk),
    .B1 (func_select),
    .B2 (func_clk),
    .Y  (clk_out)
  );

endmodule
