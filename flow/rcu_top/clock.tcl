# Top clock settings

# Estimate clock nets on M5, since the platform's clock wire model is about three times too resistive.
set_wire_rc -clock -layer M5

# The tree stage's long-wire repair puts small buffers on clock wires. On placed wires they read under the targets, and
# routed they reached 152 ps (runs/top_route.rst, fifth route), so they enter the tree stage's driver ladder too.
set clock_ladder_any_buffer 1

# Clock nets are judged again on the global routes, which read within 10 ps of the routed wires (runs/top_clock.rst),
# against targets below the 110 ps that the ECO revision must meet with the tree frozen and the 60 ps that sign-off
# allows at clock pins at TT (a wire-bound slew is about the same at TT as at SS).
set route_clock_driver_slew 90
set route_clock_sink_slew 56
# A first try at 50 ps to clock pins stepped up wire-bound leaf drivers for 2 to 4 ps each, and their larger inputs and
# copies, several a round on one net, took clock-gate nets to 154 ps (runs/top_route.rst, sixth route). On the global
# routes each driver now changes only where the net into it reads under 85% of the driver target, one driver a round
# on each such net.
set route_clock_headroom 0.85
# Detailed routing starts only with every clock net under this, in ps.
set route_clock_stop 105
# Drive ladders by base name; a step keeps the threshold voltage of the cell that it replaces.
set route_clock_buffer_ladder {BUFx6f BUFx12f BUFx16f BUFx24}
set route_clock_gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4}

# Worst slew over the pins of a clock net, and its pin, in ps.
proc top_clock_net_slew {net} {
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

# The next step of a ladder above a master's drive strength, of the same threshold voltage, or "" at its top.
proc top_stronger {master ladder} {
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

# The clock nets over their targets: nets to buffers only against the driver target, others against the sink target.
proc top_slow_clock_nets {driver_target sink_target} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
    set target $driver_target
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set target [expr {min($target, $sink_target)}]
      }
    }
    lassign [top_clock_net_slew $net] slew pin
    if {$slew > $target} {
      lappend slow [list $net $slew $pin $target]
    }
  }
  return $slow
}

set top_clock_copies 0

# Give a clock net's farther half of loads, along its wider side, to a copy of its driver on the same inputs.
proc top_split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
  set name top_clock_split_[incr ::top_clock_copies]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  if {$copy eq "NULL" || $copy_net eq "NULL"} {
    error "cannot create $name for [$net getName]"
  }
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[[$net getFirstOutput] getMTerm] getName]] connect $copy_net
  set x 0
  set y 0
  foreach load $moved {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $copy_net
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return 1
}

# Whether the net into a buffer has room for a copy of it: its slew under 80% of the driver target. A copy on a clock
# gate's net at the top of its ladder would slow that net and every branch below it.
proc top_input_headroom {inst driver_target} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return 0
  }
  lassign [top_clock_net_slew $input] slew pin
  return [expr {$slew < 0.8 * $driver_target}]
}

# One round over the slow clock nets: a stronger driver where its ladder has one, else half the loads to a copy of the
# driver where the net into it has room. Returns the number of nets changed.
proc top_repair_clock_round {driver_target sink_target} {
  set changed 0
  foreach entry [top_slow_clock_nets $driver_target $sink_target] {
    lassign $entry net slew pin target
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set ladder [expr {[string match ICG* $master] ? $::route_clock_gate_ladder : $::route_clock_buffer_ladder}]
    set step [expr {[string match ICG* $master] || [string match BUF* $master] ? [top_stronger $master $ladder] : ""}]
    if {$step ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $step]
      set action "driver $master to $step"
    } elseif {[string match BUF* $master] && [top_input_headroom $inst $driver_target] && [top_split_clock_net $net]} {
      set action "half its loads to a copy of $master"
    } else {
      puts [format "clock net %s: %.1f ps at %s against %.0f, driver %s (%s), left as is" [$net getName] $slew $pin \
        $target [$inst getName] $master]
      continue
    }
    incr changed
    puts [format "clock net %s: %.1f ps at %s against %.0f, %s" [$net getName] $slew $pin $target $action]
  }
  return $changed
}

# The input net of a clock buffer or gate.
proc top_clock_input {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# One round on the global routes: as top_repair_clock_round, but a driver changes only where the net into it has
# headroom, and only one driver a round on each input net, so that the loads added upstream stay known.
proc top_repair_routed_round {driver_target sink_target} {
  set changed 0
  set used {}
  foreach entry [lsort -real -decreasing -index 1 [top_slow_clock_nets $driver_target $sink_target]] {
    lassign $entry net slew pin target
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set input [top_clock_input $inst]
    if {$input eq "NULL" || ![string match BUF* $master] && ![string match ICG* $master]} {
      puts [format "clock net %s: %.1f ps at %s against %.0f, driver %s (%s), left as is" [$net getName] $slew $pin \
        $target [$inst getName] $master]
      continue
    }
    if {[$input getName] in $used} continue
    lassign [top_clock_net_slew $input] input_slew input_pin
    if {$input_slew >= $::route_clock_headroom * $driver_target} {
      puts [format "clock net %s: %.1f ps at %s against %.0f, left as is: its input net %s reads %.1f ps" [$net getName] \
        $slew $pin $target [$input getName] $input_slew]
      continue
    }
    set ladder [expr {[string match ICG* $master] ? $::route_clock_gate_ladder : $::route_clock_buffer_ladder}]
    set step [top_stronger $master $ladder]
    if {$step ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $step]
      set action "driver $master to $step"
    } elseif {[string match BUF* $master] && [top_split_clock_net $net]} {
      set action "half its loads to a copy of $master"
    } else {
      puts [format "clock net %s: %.1f ps at %s against %.0f, driver %s (%s) at the top of its ladder, left as is" \
        [$net getName] $slew $pin $target [$inst getName] $master]
      continue
    }
    lappend used [$input getName]
    incr changed
    puts [format "clock net %s: %.1f ps at %s against %.0f, %s" [$net getName] $slew $pin $target $action]
  }
  return $changed
}

# The worst clock net, as text.
proc top_worst_clock_net {} {
  set worst 0.0
  set text "no clock net"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
    lassign [top_clock_net_slew $net] slew pin
    if {$slew > $worst} {
      set worst $slew
      set text [format "%.1f ps at %s (net %s)" $slew $pin [$net getName]]
    }
  }
  return [list $worst $text]
}

# Route stage, on the global routes and ahead of the signal repairs: repair the clock nets in up to five rounds, each legalized and routed again
# incrementally, and stop before detailed routing if a clock net is still over route_clock_stop.
proc level_global_route {} {
  global out
  estimate_parasitics -global_routing
  lassign [top_worst_clock_net] worst text
  puts "clock nets on the global routes before their repair: worst $text"
  for {set round 0} {$round < 5} {incr round} {
    global_route -start_incremental
    set changed [top_repair_routed_round $::route_clock_driver_slew $::route_clock_sink_slew]
    detailed_placement
    file delete {*}[glob -nocomplain $out/reports/5_congestion*.rpt]
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_congestion_clock.rpt
    estimate_parasitics -global_routing
    lassign [top_worst_clock_net] worst text
    puts "clock repair round $round on the global routes: $changed nets changed, worst $text"
    if {$changed == 0} break
  }
  report_clock_skew -setup -digits 1
  if {$worst > $::route_clock_stop} {
    error "a clock net reads $text on the global routes, over $::route_clock_stop ps"
  }
  # Estimate the placed wires once before the route stage estimates the global routes again: without it, its
  # repair_design stopped on EST-0104 (inconsistent parasitics state) after these edits, in the top's route and in a
  # trial on the slice's tree, and with it the trial's repair_design ran.
  estimate_parasitics -placement
}

# Tree stage, after its last slew repair, on placed wires: the same rounds against the tree stage's own targets, so
# that clock gates driving their registers directly step up too, which the tree stage's buffer ladder leaves.
proc level_clock_stage {} {
  estimate_parasitics -placement
  for {set round 0} {$round < 5} {incr round} {
    set changed [top_repair_clock_round $::clock_driver_slew $::clock_sink_slew]
    detailed_placement
    estimate_parasitics -placement
    lassign [top_worst_clock_net] worst text
    puts "clock repair round $round on placed wires: $changed nets changed, worst $text"
    if {$changed == 0} break
  }
}
