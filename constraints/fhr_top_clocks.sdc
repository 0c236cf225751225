# Top clocks, in ps

# core clock, 1,036.8 MHz
create_clock -name core_clk -period 964.506 [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# forwarded port clocks, 777.6 MHz, one for each port
for {set port 0} {$port < 8} {incr port} {
  create_clock -name rx_fwd_clk_$port -period 1286.008 [get_ports "rx_fwd_clk\[$port\]"]
  set_clock_uncertainty -setup 39 [get_clocks rx_fwd_clk_$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_fwd_clk_$port]
}

# APB clock, 100 MHz
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 29 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan clock, 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 29 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation, and more on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram*}]
