// Round-robin arbiter with a one-hot grant
module round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // requesters above the last winner go first
  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] pick;

  assign masked = request & above;
  assign pick = (masked != '0) ? masked : request;
  assign grant = pick & (~pick + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && grant != '0) begin
      for (int i = 0; i < N; i++) begin
        above[i] <= 1'b0;
        for (int j = 0; j < i; j++) begin
          if (grant[j]) begin
            above[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
