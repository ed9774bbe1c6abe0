# ECO stage: repair the routed design on its extracted wires, in one mode, and route it again from its guides.
#
# ECO_MODE names the constraints (func or shift), ECO_IN and ECO_OUT the databases, relative to the level's folder.
# In func the stage repairs slew, clock-net transitions, setup and hold; in shift it repairs hold alone, since the
# shift constraints say nothing of the functional clock's setup. Each round is one session with the slow and the
# fast corner, which is as sign-off times one mode at a time.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl
set mode $::env(ECO_MODE)
set stage [file rootname $::env(ECO_OUT)]
set sdc constraints/${design}_$mode.sdc
if {$mode ni {func shift} || ![file exists $sdc]} {
  error "ECO_MODE must be func or shift, with its constraints in $sdc"
}

read_db $out/$::env(ECO_IN)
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
read_sdc $sdc
set_max_transition -clock_path $clock_slew_limit [all_clocks]
source $kit_rc_script
source flow/$level/clock.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Extract the routed wires and give each corner the parasitics by its own read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/$stage.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/$stage.spef
}
check_parasitics_read

# Worst slew on the pins of clock nets, over both corners, as {ps pin net}.
proc worst_clock_net_slews {limit} {
  set found {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst > $limit} {
      lappend found [list $worst $worst_pin $db_net]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

proc report_eco {when} {
  set line [format "%s %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations" $when $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set clock [lindex [worst_clock_net_slews 0.0] 0]
  if {[llength $clock]} {
    append line [format ", clock nets at most %.1f ps at %s" [lindex $clock 0] [lindex $clock 1]]
  }
  puts $line
  set file [open $::out/reports/$::stage.rpt a]
  puts $file $line
  close $file
}

# Key each net by its pins, their cells and places, so that a net whose pins changed or moved loses its wires.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

close [open $out/reports/$stage.rpt w]
report_eco before
set before [net_signatures]

# Take the fill out, and open an incremental global route, which records every net that the repairs touch.
remove_fillers
global_route -start_incremental

if {$mode eq "func"} {
  # Repair slew and capacitance on the extracted wires, with a margin for the new wires' estimates.
  repair_design -slew_margin $eco_slew_margin
  # Drive each clock net whose pins are over the limit from the next stronger clock buffer.
  set ladder $eco_clock_buffers
  foreach entry [worst_clock_net_slews $eco_clock_slew_limit] {
    lassign $entry slew pin net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "clock net %s: %.1f ps at %s, driven by a port" [$net getName] $slew $pin]
      continue
    }
    set inst [$driver getInst]
    set index [lsearch $ladder [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      puts [format "clock net %s: %.1f ps at %s, driven by %s, which has no stronger step" [$net getName] $slew $pin [[$inst getMaster] getName]]
      continue
    }
    set stronger [lindex $ladder [expr {$index + 1}]]
    replace_cell [$inst getName] $stronger
    puts [format "clock net %s: %.1f ps at %s, driver %s now %s" [$net getName] $slew $pin [$inst getName] $stronger]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# Count the nets whose pins changed or moved, then take the wires off every signal net. Detailed routing in a
# session of its own broke nets when only the changed ones lost their wires, and routes the level from its guides.
set after [net_signatures]
set changed [llength [lmap name [dict keys $after] {if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue; set name}]]
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "$changed nets changed or are new; the wires of all $destroyed routed signal nets were taken off"
file delete {*}[glob -nocomplain $out/reports/${stage}_congestion.rpt]
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt
if {[file exists $out/reports/${stage}_congestion.rpt] && [file size $out/reports/${stage}_congestion.rpt] > 0} {
  error "the incremental global route left overflow, see $out/reports/${stage}_congestion.rpt"
}
estimate_parasitics -global_routing
report_eco "after repair, estimated"

# Fill again, then route every signal net in detail and repair antennas.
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
detailed_route -output_drc $out/reports/${stage}_drc.rpt -verbose 1
if {[check_antennas -report_file $out/reports/${stage}_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $out/reports/${stage}_drc.rpt -verbose 1
}
save_stage $stage
set violations [drt::detailed_route_num_drvs]
puts "ECO route left $violations violations"
if {$violations > 0 || ![design_is_routed]} {
  file rename -force $out/$stage.odb $out/${stage}_violations.odb
  error "the ECO route left $violations violations or unrouted nets, see $out/reports/${stage}_drc.rpt"
}
