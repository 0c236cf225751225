# Port partition, hardened twice from one RTL: -D variant=south or west
include = "signoff/fhr_port.limits.toml"
name = "fhr_port-$variant"
design = "designs/fhr_port_$variant.json"

[vars]
variant = "south"

[files]
synth = "build/fhr_port_$variant/synth/netlist.v"
def = "build/fhr_port_$variant/final/final.def"
gds = "build/fhr_port_$variant/final/final.gds"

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
