// (39,32) Hsiao SEC-DED encoder
module fhr_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Every data bit sits in exactly three check equations, and no two data
  // bits share all three, so a single error gives an odd syndrome that names
  // its bit and a double error gives an even one.
  localparam logic [31:0] ROW [7] = '{
    32'h0000_1FFF,
    32'h007F_E007,
    32'h1F81_E078,
    32'hE38E_2388,
    32'h6CB2_4C91,
    32'hB554_9522,
    32'hDA69_1A44
  };

  always_comb begin
    code[31:0] = data;
    for (int r = 0; r < 7; r++) begin
      code[32 + r] = ^(data & ROW[r]);
    end
  end

endmodule
