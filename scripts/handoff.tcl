# Hand-off constraints

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

# Read the routed level at the slow corner with its extracted wires, so that the port budgets find the tree's mean.
read_db $::env(DATABASE)
read_kit_libraries SS $macro_libs
read_spef $::env(SPEF)
check_parasitics_read
set clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(TARGET)
puts "handoff: wrote $::env(TARGET) from $::env(SDC)"
