# Threshold-voltage swap for setup on the routed ECO database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

# The ECO judges setup on estimates of the nets that it changed, and its route lays every signal net again, so the
# extracted wires can leave a few endpoints short. Swap the combinational cells of each failing path to the next
# faster threshold voltage of the same cell (R to L to SL), whose layout is the same, so that no wire changes, in up to
# SETUP_SWAP_ROUNDS rounds. Registers, clock gates and clock buffers are left, so that no clock arrival moves. It
# reads the parasitics that the ECO's route extracted (SWAP_SPEF) in one mode's constraints (SWAP_MODE and
# SWAP_CONSTRAINTS with %s for the mode), the slow and the fast corner loaded, and stops if hold then misses.
set sdc_pattern $::env(SWAP_CONSTRAINTS)
set in $::env(SWAP_IN)
set spef $::env(SWAP_SPEF)
set mode $::env(SWAP_MODE)
set stage [file rootname $::env(SWAP_OUT)]
set rounds [expr {[info exists ::env(SETUP_SWAP_ROUNDS)] ? $::env(SETUP_SWAP_ROUNDS) : 4}]
set faster {R L L SL}

set report [open $out/reports/${stage}_setup_$mode.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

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

# The cells on the data part of a failing path that a faster flavour can replace, as instance names.
proc path_cells {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend names [$inst getName]
  }
  return $names
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "%s before: setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]
set swapped {}
set block [ord::get_db_block]
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} break
  set changed 0
  foreach path_end $ends {
    foreach name [path_cells $path_end] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base vt] || ![dict exists $faster $vt]} continue
      set to ${base}_ASAP7_75t_[dict get $faster $vt]
      if {[[ord::get_db] findMaster $to] eq "NULL"} continue
      replace_cell $name $to
      dict set swapped $name $to
      incr changed
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  say [format "%s, round %d: %d failing endpoints, %d cells swapped, setup %.1f ps, hold %.1f ps" $mode $round \
    [llength $ends] $changed $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$changed == 0} break
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "%s after: setup %.1f ps, hold %.1f ps, %d pins over the transition limit, %d cells swapped to a faster threshold voltage, no wire changed" \
  $mode $setup $hold [sta::max_slew_violation_count] [dict size $swapped]]
close $report
if {$hold < 0 && $hold < $hold_before} {
  error [format "%s: hold %.1f ps after the swaps (%.1f ps before)" $mode $hold $hold_before]
}
write_db $out/$stage.odb
