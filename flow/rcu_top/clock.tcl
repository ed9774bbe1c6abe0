# Top clock settings

# Estimate clock nets on M5, since the platform's clock wire model is about three times too resistive.
set_wire_rc -clock -layer M5

# The tree stage's long-wire repair puts small buffers on clock wires. On placed wires they read under the targets, and
# routed they reached 152 ps (runs/top_route.rst, fifth route), so they enter the tree stage's driver ladder too.
set clock_ladder_any_buffer 1

# Clock nets are judged again on the global routes, which read within 10 ps of the routed wires (runs/top_clock.rst),
# against targets below the 110 ps that the ECO revision must meet with the tree frozen and the 60 ps that sign-off
# allows at clock pins at TT (a wire-bound slew is about the same at TT as at SS). With 56 ps to clock pins on the
# global routes, the sixth route's final wires read up to 68.8 ps at TT on 14 pins (runs/top_route.rst), so 50.
set route_clock_driver_slew 90
set route_clock_sink_slew 50
# A first try at 50 ps to clock pins stepped up wire-bound leaf drivers for 2 to 4 ps each, and their larger inputs and
# copies, several a round on one net, took clock-gate nets to 154 ps (runs/top_route.rst, sixth route). On the global
# routes each driver now changes only where the net into it reads under 85% of the driver target, one driver a round
# on each such net.
set route_clock_headroom 0.85
# Detailed routing starts only with every clock net under this, in ps.
set route_clock_stop 105
# Rounds against the target for clock pins, which end early once a round changes nothing. In the clean run of
# df5070f the fifth and last of five rounds stepped a slot key gate's leaf driver to BUFx16f at 78.3 ps, and the net
# went to detailed routing at 74.2 ps on the global routes and read 65.6 ps at TT routed, over sign-off's 60 ps. With
# up to nine rounds a trial's sixth and seventh rounds changed 11 more nets and took it to 26.5 ps, and its eighth
# changed nothing (runs/clean_run.rst).
set route_clock_sink_rounds 9
# Detailed routing starts only with every register clock pin under this on the global routes, in ps at SS. In that run
# the pin that missed at TT read 74.2 ps on the global routes, and the worst pin that met 60 ps at TT read 67.5 ps.
set route_clock_sink_stop 70
# The last rounds' target for register clock pins that the earlier rounds left over it, in ps.
set route_clock_pin_target 65
# On the global routes a net at the top of its ladder is split only with at least this many loads. In the ninth build a
# net of four registers, wire-bound at 56.6 ps, was split twice with no change to its slew, and with a third copy the
# net into them, whose loads the copies had taken 30 to 70 um west of its driver, read 118.5 ps.
set route_split_min_loads 8
# Sign-off holds the registers on port paths within 62.5 ps (5% of the period) of their clock's mean arrival. In the
# sixth route's final build they spread from 81.8 ps early (free-tree leaves near the root) to 51.0 ps late (the read
# data's gate) on the extracted wires, 24 ps wider than on the tree stage's placed wires. On the global routes, the
# port registers of a leaf that clock more than this many ps early move to a copy of the leaf's driver behind delay
# buffers, so that they clock near the mean; the other registers of the leaf stay.
set route_port_tolerance 35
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

# The clock nets over their targets on the global routes: every pin against the driver target, and the pins of registers, gates and SRAMs
# against the sink target, as {net slew pin target} with the pin that misses by the most.
proc top_slow_clock_pins {driver_target sink_target} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
    set worst {}
    set worst_over 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
      set target [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $driver_target : $sink_target}]
      set slew [get_property $pin slew_max]
      if {$slew - $target > $worst_over} {
        set worst_over [expr {$slew - $target}]
        set worst [list $net $slew [get_full_name $pin] $target]
      }
    }
    if {[llength $worst]} {
      lappend slow $worst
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
  # Group the loads in two by place, from the two ends of the longer axis, and move the group whose centre lies
  # farther from the driver. Halves by coordinate alone gave the driver's nearest load to a copy 28 um away, wired on
  # M3, at 71.3 ps on the global routes (runs/apply_rebuild.rst).
  set sorted [lsort -integer -index $axis $loads]
  set centres [list [lrange [lindex $sorted 0] 0 1] [lrange [lindex $sorted end] 0 1]]
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups {{} {}}
    foreach load $loads {
      lassign $load x y
      set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return 0
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    }]
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [lmap centre $centres {expr {abs($driver_x - [lindex $centre 0]) + abs($driver_y - [lindex $centre 1])}}]
  set moved [lindex $groups [expr {[lindex $reach 1] >= [lindex $reach 0] ? 1 : 0}]]
  # The tree stage's copies keep their names, so take the next name that no cell or net has.
  set name top_clock_split_[incr ::top_clock_copies]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name top_clock_split_[incr ::top_clock_copies]
  }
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
  foreach entry [lsort -real -decreasing -index 1 [top_slow_clock_pins $driver_target $sink_target]] {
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
    } elseif {[string match BUF* $master] && [$net getITermCount] - 1 >= $::route_split_min_loads && [top_split_clock_net $net]} {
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

# The worst register clock pin, and it as text.
proc top_worst_clock_pin {} {
  set worst 0.0
  set text "no register"
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set text [format "%.1f ps at %s" $slew [get_full_name $pin]]
    }
  }
  return [list $worst $text]
}

# Registers on port paths: those that an input port reaches, or that reach an output port, through combinational
# cells only, leaving out the clock, the scan ports and the test controls, which case analysis holds. As a dict of the
# registers' clock pins by instance name.
proc top_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set todo {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || $name in {clk scan_en test_mode} || [string match scan_* $name]} continue
    lappend todo [list [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] $net]
  }
  while {[llength $todo]} {
    lassign [lindex $todo end] way net
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $way,[$net getName]] || [$net getSigType] eq "CLOCK"} continue
    dict set seen $way,[$net getName] 1
    foreach iterm [$net getITerms] {
      if {($way eq "forward") == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {![string match ICG* [$master getName]]} {
          dict set found [$inst getName] $clock_pin
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} continue
        if {$way eq "forward" && [$other isOutputSignal] || $way eq "backward" && [$other isInputSignal]} {
          lappend todo [list $way [$other getNet]]
        }
      }
    }
  }
  return $found
}

# The clock that reaches a register clock pin: the generated clock whose source it passes, or the master clock.
proc top_clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set source [$inst getName]/[[$driver getMTerm] getName]
    if {[dict exists $::top_generated $source]} {
      return [dict get $::top_generated $source]
    }
    set net [top_clock_input $inst]
  }
  return $::top_master_clock
}

# Port registers' arrivals by clock, as {clock {{arrival iterm} ...}}, and the mean of each clock's.
proc top_port_arrivals {} {
  set ::top_generated {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      set ::top_master_clock [get_name $clock]
      continue
    }
    foreach pin [get_property $clock sources] {
      set iterm [sta::sta_to_db_pin $pin]
      dict set ::top_generated [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [get_name $clock]
    }
  }
  set ports [top_port_registers]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $ports [[$iterm getInst] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    dict lappend arrivals [top_clock_of $iterm] [list $arrival $iterm]
  }
  return $arrivals
}

set top_port_copies 0

# Move the given loads of a clock net to a copy of its driver, placed at their centre, whose input comes through a
# chain of delay buffers placed at the driver.
proc top_delay_loads {net loads stages} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set name top_port_leaf_[incr ::top_port_copies]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  set delay_master [[ord::get_db] findMaster $::gate_delay_buffer]
  set input [top_clock_input $driver]
  for {set index 0} {$index < $stages} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${name}_delay_$index]
    set output [odb::dbNet_create $block ${name}_delay_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $copy_net
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $copy setPlacementStatus PLACED
}

# Spread of each clock's port registers around their mean, as text.
proc top_port_spread {arrivals} {
  set lines {}
  dict for {clock rows} $arrivals {
    set times [lmap row $rows {lindex $row 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%s: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps" $clock [llength $times] $mean \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  }
  return [join $lines "; "]
}

# On the global routes: in up to two rounds, give the port registers of each leaf net that clock more than
# route_port_tolerance early a copy of the leaf's buffer behind delay buffers of gate_delay_step each, enough to bring
# them to the mean, then legalize and route again incrementally.
proc top_balance_port_registers {} {
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [top_port_arrivals]
    puts "port registers on the global routes, round $round: [top_port_spread $arrivals]"
    global_route -start_incremental
    set moved 0
    dict for {clock rows} $arrivals {
      set times [lmap row $rows {lindex $row 0}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set leaves {}
      foreach row $rows {
        lassign $row arrival iterm
        if {$arrival < $mean - $::route_port_tolerance} {
          dict lappend leaves [[$iterm getNet] getName] $row
        }
      }
      dict for {name early} $leaves {
        set net [[ord::get_db_block] findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set times [lmap row $early {lindex $row 0}]
        set lateness [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        set stages [expr {int(round($lateness / $::gate_delay_step))}]
        if {![string match BUF* $master] || $stages < 1} {
          puts [format "%s: %d port registers %.1f ps early on %s, driver %s, left as is" $clock [llength $early] \
            $lateness $name $master]
          continue
        }
        top_delay_loads $net [lmap row $early {lindex $row 1}] $stages
        incr moved [llength $early]
        puts [format "%s: %d port registers %.1f ps early on %s moved to a copy of %s behind %d delay buffers" $clock \
          [llength $early] $lateness $name $master $stages]
      }
    }
    detailed_placement
    file delete {*}[glob -nocomplain $::out/reports/5_congestion*.rpt]
    global_route -end_incremental -allow_congestion -congestion_report_file $::out/reports/5_congestion_ports.rpt
    estimate_parasitics -global_routing
    if {$moved == 0} break
  }
  puts "port registers on the global routes after balancing: [top_port_spread [top_port_arrivals]]"
}

# Route stage, on the global routes and ahead of the signal repairs: repair the clock nets in rounds, each legalized and routed again
# incrementally, and stop before detailed routing if a clock net is still over route_clock_stop or a register clock pin
# over route_clock_sink_stop.
proc level_global_route {} {
  global out
  estimate_parasitics -global_routing
  lassign [top_worst_clock_net] worst text
  puts "clock nets on the global routes before their repair: worst $text"
  # Up to route_clock_sink_rounds rounds against both targets, then up to two against the driver target alone, which
  # step up the drivers of the nets that the last rounds' larger or copied loads slowed (a trial with 50 ps to clock
  # pins ended its fifth round at 110.8 ps on such a net, runs/top_route.rst).
  set sink_rounds $::route_clock_sink_rounds
  for {set round 0} {$round < $sink_rounds + 2} {incr round} {
    set sink_target [expr {$round < $sink_rounds ? $::route_clock_sink_slew : 1e9}]
    if {$round >= $sink_rounds && $worst <= $::route_clock_driver_slew} break
    global_route -start_incremental
    set changed [top_repair_routed_round $::route_clock_driver_slew $sink_target]
    detailed_placement
    file delete {*}[glob -nocomplain $out/reports/5_congestion*.rpt]
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_congestion_clock.rpt
    estimate_parasitics -global_routing
    lassign [top_worst_clock_net] worst text
    puts "clock repair round $round on the global routes: $changed nets changed, worst $text"
    if {$changed == 0 && $round < $sink_rounds} {
      set round [expr {$sink_rounds - 1}]
    }
  }
  top_balance_port_registers
  lassign [top_worst_clock_net] worst text
  puts "clock nets on the global routes after the port registers' balance: worst $text"
  # The delay chains load the nets into the leaves that they serve: in the ninth build (restitched chains) that took
  # one such net to 118.5 ps, so up to three rounds against the driver target alone follow the balance.
  for {set round 0} {$round < 3 && $worst > $::route_clock_driver_slew} {incr round} {
    global_route -start_incremental
    set changed [top_repair_routed_round $::route_clock_driver_slew 1e9]
    detailed_placement
    file delete {*}[glob -nocomplain $out/reports/5_congestion*.rpt]
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_congestion_clock.rpt
    estimate_parasitics -global_routing
    lassign [top_worst_clock_net] worst text
    puts "clock repair round $round after the balance: $changed nets changed, worst $text"
    if {$changed == 0} break
  }
  # A round changes one driver on each input net and passes over the others without a word, and copies made on that
  # input load it further. In the rebuilt top's fifth pass the leaf of slot_line[925]_reg/CLK, on a slot gate's output
  # beside a leaf split in the first round, was stepped to BUFx24 in the second and not named again, and its pin ended
  # at 71.3 ps (runs/apply_rebuild.rst). Up to three last rounds take only the nets with register clock pins over
  # route_clock_pin_target.
  for {set round 0} {$round < 3} {incr round} {
    lassign [top_worst_clock_pin] worst_pin text
    if {$worst_pin <= $::route_clock_pin_target} break
    global_route -start_incremental
    set changed [top_repair_routed_round $::route_clock_driver_slew $::route_clock_pin_target]
    detailed_placement
    file delete {*}[glob -nocomplain $out/reports/5_congestion*.rpt]
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_congestion_clock.rpt
    estimate_parasitics -global_routing
    lassign [top_worst_clock_net] worst text
    lassign [top_worst_clock_pin] worst_pin pin_text
    puts "clock repair round $round for register clock pins: $changed nets changed, worst net $text, worst pin $pin_text"
    if {$changed == 0} break
  }
  puts "port registers on the global routes after the repair: [top_port_spread [top_port_arrivals]]"
  report_clock_skew -setup -digits 1
  if {$worst > $::route_clock_stop} {
    error "a clock net reads $text on the global routes, over $::route_clock_stop ps"
  }
  lassign [top_worst_clock_pin] worst_pin text
  puts "register clock pins on the global routes: worst $text"
  if {$worst_pin > $::route_clock_sink_stop} {
    error "a register clock pin reads $text on the global routes, over $::route_clock_sink_stop ps"
  }
  # Estimate the placed wires once before the route stage estimates the global routes again: without it, its
  # repair_design stopped on EST-0104 (inconsistent parasitics state) after these edits, in the top's route and in a
  # trial on the slice's tree, and with it the trial's repair_design ran.
  estimate_parasitics -placement
}

# A clock net whose pins lie both south and north of the row of slices can only cross them on M7, and a buffer cannot
# stand over a slice, so its wire runs around them. Hang the subtree at its south end on the input net of the nearest
# leaf buffer of the same clock south of the slices, past the repeaters in between, and remove the buffers left idle.
proc top_rehang_crossing_nets {} {
  set block [ord::get_db_block]
  set bottom 1e12
  set top -1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }

  # find the crossing nets and the south loads of each
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set south {}
    set north 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$box yMax] <= $bottom && ![$iterm isOutputSignal]} {
        lappend south [[$iterm getInst] getName]
      } elseif {[$box yMin] >= $top} {
        set north 1
      }
    }
    if {$north && [llength $south]} {
      lappend crossings [list [$net getName] $south]
    }
  }

  set rehung 0
  foreach crossing $crossings {
    lassign $crossing name south
    foreach load_name $south {
      # follow single-load buffers down to the buffer that drives the subtree
      set inst [$block findInst $load_name]
      if {$inst eq "NULL"} continue
      while {[string match BUF* [[$inst getMaster] getName]]} {
        set loads [top_net_loads [[$inst findITerm Y] getNet]]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set inst [[lindex $loads 0] getInst]
      }
      set root $inst
      if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$root getName] -> suffix]} {
        puts "clock net $name crosses the slices to [$root getName], which is no leaf buffer, left as is"
        continue
      }
      set input [[$root findITerm A] getNet]
      lassign [pin_box_centre [$root findITerm A]] x0 y0
      set best ""
      set best_distance 1e12
      foreach other [$block getInsts] {
        if {$other eq $root || ![string match clkbuf_leaf_*_$suffix [$other getName]]} continue
        if {[[$other getBBox] yMax] > $bottom} continue
        set other_input [[$other findITerm A] getNet]
        if {$other_input eq "NULL" || $other_input eq $input} continue
        lassign [pin_box_centre [$other findITerm A]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "clock net $name crosses the slices to [$root getName], no leaf buffer of its clock south of them, left as is"
        continue
      }
      set target [[$best findITerm A] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $target
      incr rehung
      puts [format "clock net %s crosses the slices: %s now on %s, the input of %s %.1f um away" $name [$root getName] \
        [$target getName] [$best getName] [expr {$best_distance / 1000.0}]]
    }
  }
  puts "clock buffers left without loads and removed: [top_remove_idle_clock_buffers]"
  return $rehung
}

# The loads of a net, its driver aside.
proc top_net_loads {net} {
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Remove clock buffers whose output drives nothing, until none is left.
proc top_remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      set output [[$inst findITerm Y] getNet]
      if {[llength [top_net_loads $output]] || ($output ne "NULL" && [llength [$output getBTerms]])} continue
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

proc pin_box_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree stage, after its last slew repair, on placed wires: first the top's own scan chains are restitched by clock
# leaf (flow/lib/scan_restitch.tcl), since on the sixth route every one of the 6,424 hold buffers on scan-in pins sat on
# a link between two leaves (runs/eco_revision.rst); then the same rounds against the tree stage's own targets, so
# that clock gates driving their registers directly step up too, which the tree stage's buffer ladder leaves.
proc level_clock_stage {} {
  source flow/lib/scan_restitch.tcl
  # bands of 2.16 um, as the place stage stitches (flow/lib/scan_stitch.tcl)
  lassign [restitch_scan_chains [ord::get_db_block] 2.16 leaf] before after
  puts "scan restitch: links within one leaf and across leaves, stitched [join $before /], restitched [join $after /]"
  # Buffer the long clock wires that the last repairs made: a split's copy sits among the loads that it took, so its
  # input can run far (131 um from its driver in the build after the apply-unit change, 545.7 ps on the global routes).
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::clock_max_wire_length
  detailed_placement
  puts "clock nets across the slices: [top_rehang_crossing_nets] subtrees hung on a net south of them"
  detailed_placement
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
