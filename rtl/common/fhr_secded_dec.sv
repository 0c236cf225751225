// (39,32) Hsiao SEC-DED decoder: corrects one bit, flags two
module fhr_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same check equations as the encoder
  localparam logic [31:0] ROW [7] = '{
    32'h0000_1FFF,
    32'h007F_E007,
    32'h1F81_E078,
    32'hE38E_2388,
    32'h6CB2_4C91,
    32'hB554_9522,
    32'hDA69_1A44
  };

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      syndrome[r] = code[32 + r] ^ ^(code[31:0] & ROW[r]);
    end
    for (int i = 0; i < 32; i++) begin
      flip[i] = 1'b1;
      for (int r = 0; r < 7; r++) begin
        if (ROW[r][i] != syndrome[r]) begin
          flip[i] = 1'b0;
        end
      end
    end
  end

  // a one-hot syndrome is an error in a check bit, with the data intact
  assign check_bit = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data = code[31:0] ^ flip;
  assign corrected = check_bit || (flip != 32'd0);
  assign uncorrectable = (syndrome != 7'd0) && !corrected;

endmodule
