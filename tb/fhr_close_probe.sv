// Probe of port 2's pins for the bench's last_close_returns phase (RTL only)
`timescale 1ns/1ps

// While the phase arms it, the probe takes the cycle of port 2's first message and of its
// first FREE, then the first page grant after that FREE, and prints the two spans in core
// cycles when the phase disarms it.
module fhr_close_probe;

  logic clk;
  logic armed;
  logic sec_valid;
  logic [1:0] sec_kind;
  logic grant_valid;
  logic grant_kind;

  assign clk = fhr_tb.core_clk;
  assign armed = fhr_tb.close_probe_armed;
  assign sec_valid = fhr_tb.dut.u_port_2.sec_valid;
  assign sec_kind = fhr_tb.dut.u_port_2.sec_kind;
  assign grant_valid = fhr_tb.dut.u_port_2.grant_valid;
  assign grant_kind = fhr_tb.dut.u_port_2.grant_kind;

  longint cycle = 0;
  longint first_cycle = -1;
  longint free_cycle = -1;
  longint grant_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      if (first_cycle < 0 && sec_valid === 1'b1)
        first_cycle = cycle;
      if (free_cycle < 0 && sec_valid === 1'b1 && sec_kind === 2'd3)
        free_cycle = cycle;
      else if (free_cycle >= 0 && grant_cycle < 0 && grant_valid === 1'b1 && grant_kind === 1'b0)
        grant_cycle = cycle;
    end
  end

  always @(negedge armed)
    if (free_cycle < 0 || grant_cycle < 0)
      $display("close_probe: port 2 showed %s while armed", free_cycle < 0 ? "no FREE" : "no page grant after its FREE");
    else
      $display("close_probe: port 2's page grant came %0d core cycles after the close's first message and %0d after its FREE",
               grant_cycle - first_cycle, grant_cycle - free_cycle);

endmodule

bind fhr_tb fhr_close_probe u_close_probe();
