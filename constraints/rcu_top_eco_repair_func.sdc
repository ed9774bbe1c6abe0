# Top functional mode, ECO revision, for the flow's repairs

# Read the ECO revision's constraints with each port budget 26 ps tighter, as the base's repairs do, because sign-off
# derates the clock arrival at the budgets' reference pins and the flow's timer does not.
source flow/lib/port_budgets.tcl
source_widened constraints/rcu_top_eco_func.sdc 26
