// Scan bypass of a synchronized reset, for synthesis: an AND-OR of the kit's cells. Mapped
// from the behavioural model, the select became a consensus gate whose third term lets the
// raw reset through whatever test_mode is, so the synchronizer looked bypassed in every mode.
module fhr_reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic func_select;

  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (test_rst_n),
    .B1 (func_select),
    .B2 (func_rst_n),
    .Y  (rst_n)
  );

endmodule
