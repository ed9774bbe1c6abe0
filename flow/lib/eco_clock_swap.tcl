# Threshold-voltage swap of clock drivers on the routed ECO database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

# The route stage balances the clock on global routes, so the extracted wires of the ECO's route can leave a register
# clock pin just over sign-off's clock-pin limit at TT, or a register on a port path just over sign-off's window
# around the clock's mean register arrival at SS. Swap the driver of each such pin's clock net to the next faster
# threshold voltage of the same cell (R to L to SL), whose layout is the same, so that no wire changes, in up to two
# rounds. One corner a session (CLOCK_SWAP_CORNER):
#  TT: register clock pins over CLOCK_PIN_TARGET ps (default 98% of sign-off's 60 ps for ASAP7);
#  SS: port registers later than the clock's mean register arrival by more than CLOCK_PORT_TARGET ps (default 90% of
#      sign-off's 5% of the period). Arrivals and mean are taken as the constraints' port budgets take them
#      (::clock_arrival, midway between early and late, clock gates and hardened blocks left out); port registers as
#      the route stage finds them (top_port_registers). A port register earlier than the window stops the stage,
#      since a faster driver cannot mend it.
# It reads the ECO route's parasitics (SWAP_SPEF) in the func constraints (SWAP_CONSTRAINTS with %s for the mode), and
# stops if a driver has no faster flavour, if a pin stays over after two rounds, or, at SS, if the swaps leave a
# setup or hold miss at SS or FF (the FF corner is loaded beside SS there).
set sdc_pattern $::env(SWAP_CONSTRAINTS)
set in $::env(SWAP_IN)
set spef $::env(SWAP_SPEF)
set stage [file rootname $::env(SWAP_OUT)]
set corner $::env(CLOCK_SWAP_CORNER)
set pin_target [expr {[info exists ::env(CLOCK_PIN_TARGET)] ? $::env(CLOCK_PIN_TARGET) : 0.98 * 60}]
set faster {R L L SL}
if {$corner ni {TT SS}} {
  error "CLOCK_SWAP_CORNER is $corner; TT or SS"
}

set report [open $out/reports/${stage}_clock_$corner.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

read_db $out/$in
set corners [expr {$corner eq "SS" ? {SS FF} : {TT}}]
define_corners {*}$corners
source $kit_platform/liberty_suppressions.tcl
foreach name $corners {
  foreach lib [kit_libraries $name $kit_flavours] {
    read_liberty -corner $name $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $name [format $lib $name]
  }
}
set clock_tree_built 1
read_sdc [format $sdc_pattern func]
source flow/$level/clock.tcl
foreach name $corners {
  read_spef -corner $name $spef
}
set_propagated_clock [all_clocks]
set period [get_property [lindex [all_clocks] 0] period]
set port_target [expr {[info exists ::env(CLOCK_PORT_TARGET)] ? $::env(CLOCK_PORT_TARGET) : 0.9 * 0.05 * $period}]

# Swap the driver of a clock net to the next faster flavour; return the new master, or stop if there is none.
proc swap_driver {net why} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$why: net [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base vt] || ![dict exists $::faster $vt]} {
    error "$why: driver [$inst getName] ($master) of [$net getName] has no faster flavour"
  }
  set to ${base}_ASAP7_75t_[dict get $::faster $vt]
  if {[[ord::get_db] findMaster $to] eq "NULL"} {
    error "$why: no master $to for [$inst getName]"
  }
  replace_cell [$inst getName] $to
  dict set ::swapped [$inst getName] $to
  say "$why: driver [$inst getName] of [$net getName] from $master to $to"
}

# TT: the clock nets with a register clock pin over the target, as {net {slew pin}}, hardened blocks aside.
proc slow_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::pin_target} continue
    set net [$iterm getNet]
    if {![dict exists $found $net] || [lindex [dict get $found $net] 0] < $slew} {
      dict set found $net [list $slew [get_full_name $pin]]
    }
  }
  return $found
}

# SS: port registers outside the window around their clock's mean, as {late|early net offset pin} with the
# offset in ps, and a summary line of each clock.
proc port_offsets {} {
  set ports [top_port_registers]
  set found {}
  set lines {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means SS]} continue
    set mean [sta::time_sta_ui [dict get $means SS]]
    set offsets {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $ports [[$iterm getInst] getName]] || ![dict exists $corners SS]} continue
      set offset [expr {[sta::time_sta_ui [dict get $corners SS]] - $mean}]
      lappend offsets $offset
      if {abs($offset) > $::port_target} {
        lappend found [list [expr {$offset > 0 ? "late" : "early"}] [$iterm getNet] $offset [get_full_name $pin]]
      }
    }
    if {[llength $offsets]} {
      lappend lines [format "%s: mean %.1f ps, %d port registers from %+.1f to %+.1f ps" $name $mean [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  return [list $found [join $lines "; "]]
}

set swapped {}
set left 0
if {$corner eq "TT"} {
  for {set round 1} {$round <= 2} {incr round} {
    set slow [slow_clock_pins]
    say [format "TT, round %d: %d clock nets with a register clock pin over %.1f ps" $round [dict size $slow] $pin_target]
    if {![dict size $slow]} break
    dict for {net entry} $slow {
      lassign $entry slew pin
      swap_driver $net [format "%s at %.1f ps" $pin $slew]
    }
  }
  set left [dict size [slow_clock_pins]]
  if {$left} {
    error "clock pins stay over $pin_target ps at TT after two rounds of swaps"
  }
} else {
  for {set round 1} {$round <= 2} {incr round} {
    lassign [port_offsets] outside summary
    say [format "SS, round %d: %s; %d outside %.1f ps" $round $summary [llength $outside] $port_target]
    if {![llength $outside]} break
    set nets {}
    foreach entry $outside {
      lassign $entry side net offset pin
      if {$side eq "early"} {
        error [format "%s clocks %.1f ps before the mean, which a faster driver cannot mend" $pin [expr {-$offset}]]
      }
      if {![dict exists $nets $net]} {
        dict set nets $net [format "%s %+.1f ps" $pin $offset]
      }
    }
    dict for {net why} $nets {
      swap_driver $net $why
    }
  }
  lassign [port_offsets] outside summary
  if {[llength $outside]} {
    error "port registers stay outside $port_target ps of the mean after two rounds of swaps: $summary"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  say [format "SS and FF after: setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "the clock swaps leave setup $setup ps, hold $hold ps"
  }
}
write_db $out/$stage.odb
say "[dict size $swapped] clock drivers swapped to a faster threshold voltage at $corner, no wire changed"
close $report
