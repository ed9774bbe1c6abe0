# Slice scan shift mode, ECO revision

# Read the base constraints of the mode, then tighten hold and transition to the ECO revision's limits.
source constraints/rcu_slice_shift.sdc

# hold uncertainty of every clock
set_clock_uncertainty -hold 10 [all_clocks]

# limits
set_max_transition 110 [current_design]
