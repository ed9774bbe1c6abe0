# Bonin-RCU slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.040]

# outline at RTL freeze: 54% utilization over the core with the four SRAMs (die 166.97 x 126.90 um)
[[goal]]
figure = "die_area_um2"
max = 21200.0
