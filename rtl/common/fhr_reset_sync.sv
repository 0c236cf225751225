// Reset synchronizer: clears on the first edge, releases after STAGES edges
module fhr_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  // Only chain[0] can see arst_n rise near an edge, because the later stages
  // still hold zeros from the reset then.
  always_ff @(posedge clk) begin
    if (!arst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  fhr_reset_mux u_bypass (
    .func_rst_n (chain[STAGES - 1]),
    .test_rst_n (arst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
