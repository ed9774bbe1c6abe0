# ECO load on a routed level

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set run ${level}_${mode}_$corner
set database $::env(DATABASE)
set spef $::env(SPEF)
set sdc constraints/${design}_$mode.sdc
set result_file $out/$run.txt
set cells_file $out/$run.cells
file delete -force $result_file $cells_file
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
puts "eco load: $run from $database and $spef"

# Write one figure of the result, which the shell script reads.
proc record {key value} {
  set file [open $::result_file a]
  puts $file "$key $value"
  close $file
  puts "eco load: $key $value"
}

# Read the routed level at one corner only, since a session of several corners gives the fast corner wrong clock latencies.
read_db $database
read_kit_libraries $corner $macro_libs
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Estimate every net from placement first, so that the repairs estimate the nets that they change, then replace the
# estimates with the extracted wires. Read these ahead of the constraints, whose port budgets count from the clock
# arrival on real wires.
source $kit_rc_script
source flow/$level/clock.tcl
estimate_parasitics -placement
read_spef $spef
set clock_tree_built 1
read_sdc $sdc

# Apply the ECO revision's limits: 10 ps of hold uncertainty on every clock and 110 ps of transition on every pin.
foreach clock [all_clocks] {
  set_clock_uncertainty -hold 10 $clock
}
set_max_transition 110 [current_design]
set_max_transition -clock_path 110 [all_clocks]
set_max_transition -data_path 110 [all_clocks]

# Read the wires again, since a load that the constraints set after the first read is timed wrongly until then.
read_spef $spef
check_parasitics_read

# Count clock-network pins and data pins over a transition, with the worst of each, as a dict.
proc transitions {} {
  set counts {clock_count 0 clock_110 0 clock_150 0 clock_worst 0.0 clock_worst_pin - data_count 0 data_110 0 data_150 0 data_worst 0.0 data_worst_pin -}
  set over {}
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no transition at [get_full_name $pin]"
    }
    set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    dict incr counts ${kind}_count
    if {$slew > 110.0} {
      dict incr counts ${kind}_110
      dict lappend over $kind [list $slew [get_full_name $pin]]
    }
    if {$slew > 150.0} {
      dict incr counts ${kind}_150
    }
    if {$slew > [dict get $counts ${kind}_worst]} {
      dict set counts ${kind}_worst $slew
      dict set counts ${kind}_worst_pin [get_full_name $pin]
    }
  }
  foreach kind {clock data} {
    dict set counts ${kind}_over [expr {[dict exists $over $kind] ? [lsort -real -decreasing -index 0 [dict get $over $kind]] : {}}]
  }
  return $counts
}

# Record setup, hold and transitions under a prefix, with the ten worst pins over 110 ps of each kind.
proc measure {prefix} {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      error "no $check path is timed in $::run"
    }
    record ${prefix}_${check}_wns [format %.2f $worst]
    record ${prefix}_${check}_tns [format %.2f [total_negative_slack -$side]]
    record ${prefix}_${check}_failing [sta::endpoint_violation_count $side]
  }
  set counts [transitions]
  foreach kind {data clock} {
    record ${prefix}_${kind}_pins [dict get $counts ${kind}_count]
    record ${prefix}_${kind}_over_110 [dict get $counts ${kind}_110]
    record ${prefix}_${kind}_over_150 [dict get $counts ${kind}_150]
    record ${prefix}_${kind}_worst_slew [format %.1f [dict get $counts ${kind}_worst]]
    record ${prefix}_${kind}_worst_pin [dict get $counts ${kind}_worst_pin]
    foreach entry [lrange [dict get $counts ${kind}_over] 0 9] {
      record ${prefix}_${kind}_pin_over_110 [format "%.1f %s" {*}$entry]
    }
  }
}

# Snapshot every instance as {master location}.
proc instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $found
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Key an inserted cell by the original driver and loads that it sits between, through any other inserted cells, so
# that runs which insert on the same connection can be joined.
proc connection {inst original} {
  set driver "-"
  set here $inst
  for {set step 0} {$step < 100} {incr step} {
    set input ""
    foreach iterm [$here getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [$bterm getName]
        }
      }
      break
    }
    set here [$output getInst]
    if {[dict exists $original [$here getName]]} {
      set driver [$here getName]/[[$output getMTerm] getName]
      break
    }
  }
  set loads {}
  set pending [list $inst]
  set visited {}
  while {[llength $pending] && [llength $visited] < 1000} {
    set pending [lassign $pending cell]
    lappend visited $cell
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $original [$next getName]]} {
          lappend loads [$next getName]/[[$load getMTerm] getName]
        } elseif {$next ni $visited} {
          lappend pending $next
        }
      }
    }
  }
  return $driver>[join [lsort -unique $loads] ,]
}

# Count the level's standard cells: LEF class CORE alone, so macros, blocks, fill, decap, taps and ties are left out.
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cell_count
  set cell_area [expr {$cell_area + [master_area $master]}]
}
record cells $cell_count
record cell_area [format %.2f $cell_area]

# measure the base under the ECO's limits
measure before
set original [instances]

# Repair transitions and hold on the extracted wires, with no limit on the buffer count, so that the figure is the whole need.
puts "eco load: repairing transitions"
repair_design
set after_design [instances]
puts "eco load: repairing hold"
repair_timing -hold -max_buffer_percent 100
set after_hold [instances]
measure after

# Legalize the new cells beside the old, with the fill taken out, and never save the result. Incremental legalization
# moves only what the new cells displace; the whole placer, as the ECO stage runs it now, is then run from the same
# start for comparison.
remove_fillers
detailed_placement -incremental
if {[catch {check_placement} message]} {
  error "incremental legalization left an illegal placement: $message"
}
set placed [instances]
set full_moved 0
dict for {name entry} $after_hold {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setLocation {*}[lindex $entry 1]
  }
}
detailed_placement
dict for {name entry} [instances] {
  if {[dict exists $original $name] && [lindex [dict get $original $name] 1] ne [lindex $entry 1]} {
    set master [[$block findInst $name] getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      incr full_moved
    }
  }
}

# list the inserted, resized, moved and removed cells
set inserted 0
set hold_count 0
set hold_area 0.0
set resized 0
set moved 0
set removed 0
set file [open $cells_file w]
dict for {name entry} $placed {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [master_area $master]
  if {![dict exists $original $name]} {
    set step [expr {[dict exists $after_design $name] ? "design" : "hold"}]
    puts $file [format "inserted %s %s %.4f %s %s" $name [$master getName] $area $step [connection $inst $original]]
    incr inserted
    if {$step eq "hold"} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    continue
  }
  lassign [dict get $original $name] old_master old_location
  if {$old_master ne [$master getName]} {
    puts $file "resized $name $old_master [$master getName]"
    incr resized
  }
  if {$old_location ne [lindex $entry 1]} {
    puts $file "moved $name"
    incr moved
  }
}
dict for {name entry} $original {
  set master [[ord::get_db] findMaster [lindex $entry 0]]
  if {![dict exists $placed $name] && ![$master isBlock] && [$master getType] eq "CORE"} {
    puts $file "removed $name [lindex $entry 0]"
    incr removed
  }
}
close $file
record inserted $inserted
record hold_buffers $hold_count
record hold_area [format %.2f $hold_area]
record resized $resized
record moved $moved
record moved_full_placement $full_moved
record removed $removed
record complete 1
