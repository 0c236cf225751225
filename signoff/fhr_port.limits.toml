# Port partition: limits from the Ulua-FHR requirements (one layout for each of the
# two die edges; both are held to this file).
kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                 # the partition's share of the 3% rail budget

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
period_ns = 0.964506              # 1,036.8 MHz
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["rx_fwd_clk"]
modes = ["func", "shift"]
period_ns = 1.286008              # 777.6 MHz
uncertainty_ns = [0.008, 0.039]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Port bus: DDR, centre-aligned, data valid 170 ps before to 170 ps after each
# edge at the partition pins, at every corner.
[[timing.port]]
name = ["rx_data*", "rx_start", "rx_valid", "rx_fwd_clk"]
modes = ["func"]
input_ns = [0.170, 0.473]         # [valid after the edge, half period less valid before]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
