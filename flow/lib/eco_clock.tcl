# Clock drivers ahead of the ECO

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

# Step up the driver of each clock net whose extracted wires are over the limit, one step of the ladder, before the
# ECO freezes the clock network. Replacing a routed clock driver inside the ECO's incremental global route stopped
# repair_timing on GRT-0703, so this runs as a session of its own and leaves the changed nets without wires.
set limit $::env(CLOCK_SLEW_LIMIT)
set ladder $::env(CLOCK_LADDER)
read_db $out/$::env(CLOCK_IN)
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
set clock_tree_built 1
read_sdc $sdc_func
source $kit_rc_script
source flow/$level/clock.tcl

# extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
set spef $out/[file rootname $::env(CLOCK_OUT)].spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
check_parasitics_read

# Find the clock nets over the limit at either corner.
set block [ord::get_db_block]
set slow {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $limit} {
    lappend slow [list $worst $db_net]
  }
}

# Step up each driver, and take the wires off the nets of each cell that changed.
set changed {}
foreach entry [lsort -real -decreasing -index 0 $slow] {
  lassign $entry slew net
  set driver [$net getFirstOutput]
  set index [expr {$driver eq "NULL" ? -1 : [lsearch $ladder [[[$driver getInst] getMaster] getName]]}]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    error [format "clock net %s reaches %.1f ps and its driver has no stronger step" [$net getName] $slew]
  }
  set inst [$driver getInst]
  replace_cell [$inst getName] [lindex $ladder [expr {$index + 1}]]
  lappend changed $inst
  puts [format "clock net %s: %.1f ps, driver %s now %s" [$net getName] $slew [$inst getName] [[$inst getMaster] getName]]
}

# Legalize the changed drivers with every other cell locked, the fill taken out as the ECO takes it.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the nets of the changed cells, which the ECO's route then routes again.
set unwired 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
puts "[llength $changed] clock drivers stepped up, $unwired nets left without wires"
save_stage [file rootname $::env(CLOCK_OUT)]
