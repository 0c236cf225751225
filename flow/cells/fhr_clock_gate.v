// Clock gate wrapper as the kit's integrated clock gate; synthesis reads it in place of the
// behavioural model of rtl/common, which simulation keeps
module fhr_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
