// Scan bypass of a synchronized reset
module fhr_reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  assign rst_n = test_mode ? test_rst_n : func_rst_n;

endmodule
