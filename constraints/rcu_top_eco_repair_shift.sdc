# Top scan shift mode, ECO revision, for the flow's repairs

# Read the ECO revision's constraints with each port budget 26 ps tighter, as the base's repairs do, because sign-off
# derates the clock arrival at the budgets' reference pins and the flow's timer does not.
source flow/lib/port_budgets.tcl
source_widened constraints/rcu_top_eco_shift.sdc 26

# The slice's timing view gives each output one clock-to-output table, and its early arcs read later than the flat
# netlist: at FF, u_slice1/stat_misses[1] reads 250.9 ps in the view at its smallest load where flat timing gives
# 228.0 ps before derating, so the top's hold at the slices' outputs read about 21 ps better than flat timing
# (runs/top_route.rst, eighth build; the cause inside the view's writer was not traced). The flow's repairs derate the
# slices' early arcs to 0.86 (216.6 / 250.9) so that hold repair sees those paths no better than flat timing does.
set_timing_derate -early -cell_delay 0.86 [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
