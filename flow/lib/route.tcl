# Routing stage

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

# read the clock tree, repaired for shift hold, at the slow and the fast corner
read_db $out/4_1_shift.odb
define_corners SS FF
source $kit_platform/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach lib [kit_libraries $corner $kit_flavours] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner [format $lib $corner]
  }
}
set_dont_use $kit_dont_use
set clock_tree_built 1
read_sdc $sdc_func
set_max_transition -clock_path $clock_slew_limit [all_clocks]
source $kit_rc_script
source flow/$level/clock.tcl

# Route signals on M2 to M6 and clocks on M4 to M6, so that M7 stays free for the level above.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_congestion.rpt -verbose

# A level's own repair on the global routes ahead of the signal repairs, where its clock settings define one (the
# top's clock nets), so that slew, setup and hold repair see the clock that detailed routing gets.
if {[llength [info procs ::level_global_route]]} {
  level_global_route
}

# Repair slew and timing on the global routes, with a slew margin for the extracted wires, which came out up to 1% over the limit without it.
estimate_parasitics -global_routing
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
repair_design -slew_margin $route_slew_margin {*}$wire_limit
# Let the repair's routes pass with overflow, which the last incremental route must clear.
global_route -start_incremental
detailed_placement
file delete {*}[glob -nocomplain $out/reports/5_congestion*.rpt]
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
file delete {*}[glob -nocomplain $out/reports/5_congestion*.rpt]
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_congestion_timing.rpt

# report the global routes, and stop short of detailed routing while setup is far from met
estimate_parasitics -global_routing
report_stage 5_global
save_image -web -width 1000 $out/reports/5_global.png
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$slack < $route_setup_floor} {
  error "setup slack is $slack ps at global route, below $route_setup_floor ps"
}
# The router writes its congestion report only where overflow is left, and to the first file named.
foreach congestion [glob -nocomplain $out/reports/5_congestion*.rpt] {
  if {[file size $congestion] > 0} {
    error "global route left overflow, see $congestion"
  }
}

# Fill every gap before detailed routing, so that the router sees the fill and decap cells.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $fill_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend fill_cells [$master getName]
      }
    }
  }
}
filler_placement [lsort -unique $fill_cells]
global_connect
check_placement -verbose

# route in detail
detailed_route -output_drc $out/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# repair antennas, and route the changed nets again
if {[check_antennas -report_file $out/reports/5_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $out/reports/5_route_drc.rpt -verbose 1
}

# Save the routed design even with violations left, so that an ECO can start from it, and then stop on them.
save_stage 5_route
set violations [drt::detailed_route_num_drvs]
puts "detailed route left $violations violations"
if {$violations > 0 || ![design_is_routed]} {
  file rename -force $out/5_route.odb $out/5_route_violations.odb
  error "detailed routing left $violations violations or unrouted nets, see $out/reports/5_route_drc.rpt"
}
