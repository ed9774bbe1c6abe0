# Bonin-RCU slice partition, ECO revision
include = "signoff/rcu_slice.limits.toml"
design = "designs/rcu_slice.json"
patience = 3

# the revision's build folder, which a trial may name with -D build=FOLDER
[vars]
build = "build/rcu_slice_eco"

# The revision is a script on the base's routed database, so its netlist must stay equal to the base's synthesis.
[files]
synth = "build/rcu_slice/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "build/rcu_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO revision adds and resizes cells for hold and transition only, on the base's floorplan, pins, power grid and clock tree"

# Hold uncertainty of 10 ps and the 110 ps transition limit over the base's constraints. The locked limits set
# max_slew_ns to 150 ps, which no other file may change, so electrical reads the tighter limit from these constraints.
[[mode]]
name = "func"
sdc = ["constraints/rcu_slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_slice_eco_shift.sdc"]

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

# at most 4% of the base's standard cells added, resized or moved
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
