# Threshold-voltage swap on the routed ECO database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

# The ECO's route can leave a pin or two just over the transition limit, since every signal net is routed again after
# the repair judged the estimates. Swap the driver of each net over SWAP_TARGET_PCT percent of the limit to the next
# faster threshold voltage of the same cell (R to L to SL), whose layout is the same, so that no wire changes. It reads
# the parasitics that the ECO's route extracted (SWAP_SPEF), in one mode's constraints a session (SWAP_MODE, and
# SWAP_CONSTRAINTS with %s for the mode), since each mode's port budgets are read alone. A driver without a faster
# flavour, or a net still over after two rounds, stops the stage.
set target_pct [expr {[info exists ::env(SWAP_TARGET_PCT)] ? $::env(SWAP_TARGET_PCT) : 98}]
set sdc_pattern $::env(SWAP_CONSTRAINTS)
set in $::env(SWAP_IN)
set spef $::env(SWAP_SPEF)
set mode $::env(SWAP_MODE)
set stage [file rootname $::env(SWAP_OUT)]
set faster {R L L SL}

set report [open $out/reports/${stage}_$mode.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# The drivers of the nets whose pins are over the target, as {inst slew pin}.
proc slow_drivers {target} {
  set found {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial]} continue
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst > $target} {
      set driver [$db_net getFirstOutput]
      if {$driver eq "NULL"} {
        error [format "net %s reaches %.1f ps at %s and is driven by a port" [$db_net getName] $worst $worst_pin]
      }
      lappend found [list [$driver getInst] $worst $worst_pin]
    }
  }
  return $found
}

set swapped {}
if 1 {
  read_db $out/$in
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
  read_sdc [format $sdc_pattern $mode]
  source flow/$level/clock.tcl
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  set limit [sta::max_slew_check_limit]
  set target [expr {$limit * $target_pct / 100.0}]
  for {set round 1} {$round <= 2} {incr round} {
    set slow [slow_drivers $target]
    say [format "%s, round %d: %d nets over %.1f ps (%.0f%% of %.1f ps)" $mode $round [llength $slow] $target $target_pct $limit]
    if {![llength $slow]} break
    foreach entry $slow {
      lassign $entry inst slew pin
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base vt] || ![dict exists $faster $vt]} {
        error [format "%s reaches %.1f ps and its driver %s (%s) has no faster flavour" $pin $slew [$inst getName] $master]
      }
      set to ${base}_ASAP7_75t_[dict get $faster $vt]
      if {[[ord::get_db] findMaster $to] eq "NULL"} {
        error [format "%s reaches %.1f ps and %s has no master %s" $pin $slew [$inst getName] $to]
      }
      replace_cell [$inst getName] $to
      dict set swapped [$inst getName] $to
      say [format "%s: %.1f ps at %s, driver %s from %s to %s" $mode $slew $pin [$inst getName] $master $to]
    }
  }
  if {[llength [slow_drivers $target]]} {
    error "$mode: nets stay over $target ps after two rounds of swaps"
  }
  say [format "%s: setup %.1f ps, hold %.1f ps, %d pins over %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] $limit]
  write_db $out/$stage.odb
}
say "[dict size $swapped] drivers swapped to a faster threshold voltage, no wire changed"
close $report
