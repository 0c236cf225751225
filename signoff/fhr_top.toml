# Top level with eight hardened port partitions and nineteen SRAMs
include = "signoff/fhr_top.limits.toml"
design = "designs/fhr_top.json"
patience = 4

[files]
synth = "build/fhr_top/1_synth.v"
def = "build/fhr_top/final/fhr_top.def"
gds = "build/fhr_top/final/fhr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_top_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fhr_port_south"
lef = "build/fhr_port_south/views/fhr_port_south.lef"
gds = "build/fhr_port_south/final/fhr_port_south.gds"
lib = { slow = "build/fhr_port_south/views/fhr_port_south_SS.lib", typical = "build/fhr_port_south/views/fhr_port_south_TT.lib", fast = "build/fhr_port_south/views/fhr_port_south_FF.lib" }
report = "build/signoff/fhr_port-south/report.json"

[[macro]]
name = "fhr_port_west"
lef = "build/fhr_port_west/views/fhr_port_west.lef"
gds = "build/fhr_port_west/final/fhr_port_west.gds"
lib = { slow = "build/fhr_port_west/views/fhr_port_west_SS.lib", typical = "build/fhr_port_west/views/fhr_port_west_TT.lib", fast = "build/fhr_port_west/views/fhr_port_west_FF.lib" }
report = "build/signoff/fhr_port-west/report.json"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized for every domain that it clears"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops of the top's own chains are swapped in and stitched by the layout flow"

# Ports that the specification leaves to the implementation
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "pclk", "scan_clk", "core_rst_n", "presetn", "rx_rst_n*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# Shift mode: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
