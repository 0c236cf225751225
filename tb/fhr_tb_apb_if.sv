// APB3 signals between the testbench's master and the DUT
interface fhr_tb_apb_if (input logic pclk);
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
endinterface
