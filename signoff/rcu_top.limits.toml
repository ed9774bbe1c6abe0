# Bonin-RCU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 4.0

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.040]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.040]

# ingress lanes and flush
[[timing.port]]
name = ["ing*", "flush_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI4 master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# free stream
[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# AXI4-Lite slave, on the divided clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# other functional ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_updates_per_cycle_uniform"
min = 2.0

[[goal]]
figure = "bench_updates_per_cycle_single_id"
min = 1.0

# outline at RTL freeze: four slice outlines, two 10 um channels and the centre (die 798.98 x 162.54 um)
[[goal]]
figure = "die_area_um2"
max = 130500.0
