# Clock network repair ahead of the ECO

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

# On the extracted wires of the routed level, and before the ECO freezes the clock network:
#  1. move each clock gate whose registers clock later than the mean of all registers by more than the tolerance
#     (CLOCK_GATE_TOLERANCE, in ps) up its tree, past the buffers whose delay comes nearest to its lateness;
#  2. repair each clock net over its slew target: nets that reach only buffers against CLOCK_SLEW_LIMIT, nets that
#     reach registers, gates, SRAMs or blocks against CLOCK_SINK_SLEW (sign-off limits clock pins at TT, where a
#     wire-bound slew is about the same as at SS). A net whose driver switches fast but whose pins are slow is bound
#     by its wire: its far half of loads goes to a copy of its driver, or a single load gets a repeater half way.
#     Any other net's driver steps up one drive strength (CLOCK_LADDER, of any threshold voltage).
# Every decision is taken on the extracted wires before any change. Changed and new cells are legalized with all
# others locked, and the nets of changed cells lose their wires, which the ECO's route then routes again. Replacing a
# routed clock driver inside the ECO's incremental global route stopped repair_timing on GRT-0703, so this is a session
# of its own. CLOCK_DRY_RUN=1 reports the decisions and writes nothing.
set driver_limit $::env(CLOCK_SLEW_LIMIT)
set sink_limit [expr {[info exists ::env(CLOCK_SINK_SLEW)] ? $::env(CLOCK_SINK_SLEW) : $driver_limit}]
set gate_tolerance [expr {[info exists ::env(CLOCK_GATE_TOLERANCE)] ? $::env(CLOCK_GATE_TOLERANCE) : ""}]
set ladder $::env(CLOCK_LADDER)
set gate_ladder [expr {[info exists ::env(CLOCK_GATE_LADDER)] ? $::env(CLOCK_GATE_LADDER) : {}}]
set repeater_master $::env(CLOCK_REPEATER)
set dry_run [expr {[info exists ::env(CLOCK_DRY_RUN)] && $::env(CLOCK_DRY_RUN)}]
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
set block [ord::get_db_block]

# The timer's pin of a database pin.
proc sta_pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

# Worst slew over the pins of a clock net, and its pin, in ps.
proc net_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# The clock gate above a register clock pin, or root for one on the free tree.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return root
}

# 1. Late gated branches: decide, for each gate, how many buffers above its clock pin to pass.
set hoists {}
set hoist_nets {}
if {$gate_tolerance ne ""} {
  set arrivals [dict create]
  set all {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals [clock_gate_of $iterm] $arrival
    lappend all $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "register clock mean %.1f ps over %d registers, %d clock gates" $mean [llength $all] [expr {[dict size $arrivals] - 1}]]
  set dividers [expr {[info exists ::divider_gates] ? $::divider_gates : {}}]
  dict for {gate times} $arrivals {
    # a divider's gate hangs on the clock root and stays there
    if {$gate eq "root" || [$gate getName] in $dividers} continue
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$late <= $gate_tolerance} continue
    # walk up the buffers above the gate's clock pin, and pick the count whose delay comes nearest to the lateness
    set clock_pin [$gate findITerm CLK]
    set start [get_property [sta_pin_of $clock_pin] arrival_max_rise]
    set net [$clock_pin getNet]
    set count 0
    set best 0
    set best_error $late
    set passed_best 0.0
    set walked {}
    set walked_inputs {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      lappend walked [$net getName]
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      lappend walked_inputs [[$input getNet] getName]
      set passed [expr {$start - [get_property [sta_pin_of $input] arrival_max_rise]}]
      incr count
      if {abs($late - $passed) < $best_error} {
        set best $count
        set best_error [expr {abs($late - $passed)}]
        set passed_best $passed
      }
      set net [$input getNet]
    }
    puts [format "gate %s: %d registers %.1f ps late, to pass %d buffers (%.1f ps)" [$gate getName] [llength $times] \
      $late $best $passed_best]
    if {$best > 0} {
      lappend hoists [list $gate $best]
      lappend hoist_nets {*}[lrange $walked 0 [expr {$best - 1}]] [lindex $walked_inputs [expr {$best - 1}]]
    }
  }
}

# 2. Slow clock nets: decide a split, a repeater or a stronger driver for each.
# The next step of the ladder above a master's drive strength (BUFx10 steps to BUFx12f), of the same threshold voltage.
proc stronger {master ladder} {
  if {![regexp {^(.*)x(\d+)[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> family drive vt]} {
    return ""
  }
  foreach base $ladder {
    if {[regexp {^(.*)x(\d+)[a-z]*$} $base -> step_family step_drive] && $step_family eq $family && $step_drive > $drive} {
      return ${base}_ASAP7_75t_$vt
    }
  }
  return ""
}
set repairs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  # a net that a moving gate leaves or joins is judged after the ECO's route
  if {[$net getName] in $hoist_nets} continue
  set target $driver_limit
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set target [expr {min($target, $sink_limit)}]
    }
  }
  lassign [net_slew $net] slew pin
  if {$slew <= $target} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error [format "clock net %s reaches %.1f ps at %s and is driven by a port" [$net getName] $slew $pin]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set driver_slew [get_property [sta_pin_of $driver] slew_max]
  set step [stronger $master [expr {[string match ICG* $master] ? $gate_ladder : $ladder}]]
  if {$driver_slew < 0.5 * $slew && [llength $loads] > 1} {
    set action split
  } elseif {$driver_slew < 0.5 * $slew} {
    set action repeater
  } elseif {$step ne ""} {
    set action step
  } else {
    error [format "clock net %s reaches %.1f ps at %s, its driver %s (%s) switches in %.1f ps and has no stronger step" \
      [$net getName] $slew $pin [$inst getName] $master $driver_slew]
  }
  puts [format "clock net %s: %.1f ps at %s against %s, %d loads, driver %s (%s) at %.1f ps: %s %s" [$net getName] $slew \
    $pin $target [llength $loads] [$inst getName] $master $driver_slew $action [expr {$action eq "step" ? $step : ""}]]
  lappend repairs [list $action $net $inst $step $loads]
}
puts "decided: [llength $hoists] clock gates to move up, [llength $repairs] clock nets to repair"
if {$dry_run} {
  puts "dry run: nothing changed or written"
  exit 0
}

# Apply the decisions, and collect the cells whose places or nets change.
set changed {}
set planned {}
set touched_nets {}
foreach entry $hoists {
  lassign $entry gate count
  set clock_pin [$gate findITerm CLK]
  for {set i 0} {$i < $count} {incr i} {
    set net [$clock_pin getNet]
    set buffer [[$net getFirstOutput] getInst]
    set above [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $above
    lappend touched_nets [$above getName]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } else {
      lappend touched_nets [$net getName]
    }
  }
  lappend changed $gate
}

set copies 0
foreach entry $repairs {
  lassign $entry action net inst step loads
  switch $action {
    step {
      replace_cell [$inst getName] $step
      lappend changed $inst
      dict set planned $inst [$inst getLocation]
    }
    split {
      # the loads farther along the net's wider side go to a copy of the driver at their centre
      set points {}
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set moved [lrange [lsort -integer -index $axis $points] [expr {[llength $points] / 2}] end]
      set name eco_clock_split_[incr copies]
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          lappend touched_nets [[$iterm getNet] getName]
        }
      }
      [$copy findITerm [[[$net getFirstOutput] getMTerm] getName]] connect $copy_net
      set x 0
      set y 0
      foreach point $moved {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $copy_net
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
      $copy setPlacementStatus PLACED
      lappend changed $copy
      dict set planned $copy [$copy getLocation]
      lappend touched_nets [$net getName]
      puts "[$net getName]: [llength $moved] of [llength $loads] loads to $name"
    }
    repeater {
      set load [lindex $loads 0]
      set name eco_clock_repeater_[incr copies]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_master] $name]
      set repeater_net [odb::dbNet_create $block ${name}_net]
      $repeater_net setSigType CLOCK
      $load disconnect
      $load connect $repeater_net
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      lassign [$inst getLocation] x0 y0
      lassign [[$load getInst] getLocation] x1 y1
      $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $repeater setPlacementStatus PLACED
      lappend changed $repeater
      dict set planned $repeater [$repeater getLocation]
      lappend touched_nets [$net getName]
      puts "[$net getName]: $name ($repeater_master) half way to [[$load getInst] getName]"
    }
  }
}

# Legalize the changed and new cells with every cell on a clock net locked, so that the tree keeps its places and
# wires. Other cells may make room, and the nets of the cells that moved lose their wires. A new cell that lands far
# from its planned place (a repeater planned over a macro) is reported.
remove_fillers
set locked {}
set places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
      break
    }
  }
  if {$on_clock} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set places $inst [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
dict for {inst place} $places {
  if {[$inst getLocation] ne $place} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach inst $changed {
  set from [expr {[dict exists $planned $inst] ? [dict get $planned $inst] : ""}]
  if {$from ne ""} {
    lassign $from x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDefUnits])}]
    if {$distance > 10.0} {
      puts [format "warning: %s legalized %.1f um from its planned place" [$inst getName] $distance]
    }
  }
}
puts "legalization moved $moved cells off clock nets to make room"
global_connect

# Take the wires off the nets of the changed cells and off every net that gained or lost a pin, which the ECO's route
# then routes again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set unwired 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "[llength $hoists] clock gates moved up, [llength $repairs] clock nets repaired, [llength [lsort -unique $changed]] cells changed or added, $moved cells moved for room, $unwired nets left without wires"
save_stage [file rootname $::env(CLOCK_OUT)]
