# Top shift mode for the flow's repairs

# Read the sign-off constraints with each port budget 26 ps tighter, 5% of the mean register clock arrival at SS,
# which sign-off takes off port paths by derating the reference clock and the flow's timer does not.
source flow/lib/port_budgets.tcl
source_widened constraints/rcu_top_shift.sdc 26
