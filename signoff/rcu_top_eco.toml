# Bonin-RCU top level, ECO revision
include = "signoff/rcu_top.limits.toml"
design = "designs/rcu_top.json"
patience = 4

# the build folders of the revision's top and slice, which a trial may name with -D build=FOLDER
[vars]
build = "build/rcu_top_eco"
slice = "build/rcu_slice_eco"

# The revision is a script on the base's routed database, so its netlist must stay equal to the base's synthesis.
[files]
synth = "build/rcu_top/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "build/rcu_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO revision adds and resizes cells for hold and transition only, on the base's floorplan, pins, power grid and clock tree"

# Hold uncertainty of 10 ps and the 110 ps transition limit over the base's constraints. The locked limits set
# max_slew_ns to 150 ps, which no other file may change, so electrical reads the tighter limit from these constraints.
[[mode]]
name = "func"
sdc = ["constraints/rcu_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_top_eco_shift.sdc"]

# The slice of the ECO revision, with its own whole run.
[[macro]]
name = "rcu_slice"
lef = "$slice/views/rcu_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/views/rcu_slice_SS.lib", typical = "$slice/views/rcu_slice_TT.lib", fast = "$slice/views/rcu_slice_FF.lib" }
report = "build/signoff/rcu_slice_eco/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AXI4 fields that the interface fixes: 32-byte aligned lines, one-beat reads, log bursts of at most four beats, INCR, 32-byte beats
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awsize", "m_axi_awburst",
  "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
  "m_axi_arid[5]"]
reason = "the interface fixes these AXI4 fields: lines and log bursts start on 32 bytes, reads are one 32-byte INCR beat, log writes have at most four beats, and only the log writer (ID 32) sets ID bit 5, which never reads"

# AXI4-Lite responses are OKAY or SLVERR
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is 0"

# inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ing0_data[54]", "ing0_data[55]", "ing0_data[56]", "ing0_data[57]", "ing0_data[58]",
  "ing0_data[59]", "ing0_data[60]", "ing0_data[61]", "ing0_data[62]", "ing0_data[63]",
  "ing1_data[54]", "ing1_data[55]", "ing1_data[56]", "ing1_data[57]", "ing1_data[58]",
  "ing1_data[59]", "ing1_data[60]", "ing1_data[61]", "ing1_data[62]", "ing1_data[63]",
  "m_axi_rid[5]", "m_axi_rlast", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "lane bits 63:54 are ignored, reads use slot IDs 0 to 31 only and are one beat long, and the registers are 32-bit words"

# The AXI4-Lite reset into the core domain, which only starts the divider's hold at power-on
[[crossing]]
scheme = "synchroniser"
from = ["s_axil_aresetn"]
to = ["u_clocks/u_lite_reset_sync/stage_first_reg"]
reason = "two core_clk registers take s_axil_aresetn, whose assertion the AXI protocol lets arrive at any time; the result only starts the divider's hold while rst_core is set, and rst_lite_first on lite_clk stays the reset of the lite domain"

# at most 4% of the base's standard cells added, resized or moved
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
