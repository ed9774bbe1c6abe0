# Block views for the level above

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
file mkdir $out/views

# Read the routed block at one corner only, since a session of several gives every view the slow corner's clock to output.
read_db $out/6_final.odb
read_kit_libraries $corner $macro_libs

# Leave out the input drivers, which write_timing_model would add to every arc, and time the built tree.
set timing_view 1
set clock_tree_built 1
read_sdc $sdc_func

# Extract the wires, write this corner's parasitics and time the block on them. Extraction alone leaves the timer
# without wires: views written so gave the slice a clock insertion of 188 to 251 ps at SS, where its registers see 321.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/views/${design}_$corner.spef
read_spef $out/views/${design}_$corner.spef
check_parasitics_read

# Write the mean clock insertion delay from the clock port to the registers, which the level above balances against.
source flow/lib/block_clock.tcl
set sources [get_property [lindex [all_clocks] 0] sources]
if {[llength $sources] != 1 || ![llength [get_ports -quiet [get_full_name $sources]]]} {
  error "the first clock has no single source port"
}
set clock_port [get_full_name $sources]
set port_arrival [get_property [lindex $sources 0] arrival_max_rise]
set mean [expr {[register_clock_mean] - $port_arrival}]
set file [open $out/views/${design}_$corner.clock w]
puts $file [format "register_insertion_ps %.1f from %s at %s, written by flow/lib/views.tcl" $mean $clock_port $corner]
close $file
puts [format "mean clock insertion delay at the registers: %.1f ps" $mean]

# write the timing model, and the abstract and the netlist once
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}
