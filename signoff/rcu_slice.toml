# Bonin-RCU slice partition
include = "signoff/rcu_slice.limits.toml"
design = "designs/rcu_slice.json"
patience = 3

[files]
synth = "build/rcu_slice/1_synth.v"
odb = "build/rcu_slice/6_final.odb"
gds = "build/rcu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The slice's port budgets, from the slice boundary of the specification: every input is registered at its pin and every output comes from a register.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, as the top's bands give them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The slice's bench runs inside the top's bench, which also holds the line and log RAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The slice's own bench, with rcu_slice as its design, checks stat_busy and the evictions at the slice's pins.
[[extra_bench]]
top = "rcu_slice_tb"
files = ["tb/slice/rcu_slice_tb.sv"]
plusargs = ["+test=walk", "+test=walk +seed=3", "+test=backpressure", "+test=reset", "+test=single"]
