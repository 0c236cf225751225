# Partition clocks, in ps

# core clock, 1,036.8 MHz
create_clock -name core_clk -period 964.506 [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# forwarded port clock, 777.6 MHz
create_clock -name rx_fwd_clk -period 1286.008 [get_ports rx_fwd_clk]
set_clock_uncertainty -setup 39 [get_clocks rx_fwd_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_fwd_clk]

# scan clock, 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 29 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
