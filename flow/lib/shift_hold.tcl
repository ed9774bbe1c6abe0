# Shift hold stage

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

# read the clock tree at the slow and the fast corner, with the shift constraints alone
read_db $out/4_cts.odb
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
read_sdc $sdc_shift
source $kit_rc_script
source flow/$level/clock.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair hold in shift in a session of its own, since a session holds one set of constraints. The shift ports count
# from the mean clock arrival of every register, so registers on a late branch, such as the divided clock's, miss
# hold from ports that meet it in func.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report and save
estimate_parasitics -placement
report_stage 4_1_shift
save_stage 4_1_shift
