# Port partition, hardened twice from one RTL: -D variant=south or west
include = "signoff/fhr_port.limits.toml"
name = "fhr_port-$variant"
design = "designs/fhr_port_$variant.json"

[vars]
variant = "south"

[files]
synth = "build/fhr_port_$variant/1_synth.v"
def = "build/fhr_port_$variant/final/fhr_port_$variant.def"
gds = "build/fhr_port_$variant/final/fhr_port_$variant.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_port_shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized for every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n", "core_rst_n"]
reason = "each reset is also carried into the other clock domain through a synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Ports that the specification leaves to the implementation. The partition registers
# every link, grant, slot and cfg pin, so each side of the top's link gets half a period.
[[timing.port]]
name = ["sec_*", "grant_*", "slot_time*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "scan_clk", "core_rst_n", "rx_rst_n"]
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

# The SRAMs of the top, which the bench instantiates around the partition
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
