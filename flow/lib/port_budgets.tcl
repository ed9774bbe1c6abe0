# Port budgets for the flow's repairs

# Source a mode's constraints with every port delay that names a reference pin widened by margin ps, the maximum up
# and the minimum down. Sign-off derates the clock arrival at the reference pin, late for setup and early for hold,
# and the flow's timer does not, so the top's port paths read 22 to 26 ps worse at sign-off than in the flow.
proc source_widened {file margin} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flow_base_$command
    proc ::$command {args} "widen_port_delay ::flow_base_$command $margin {*}\$args"
  }
  try {
    uplevel #0 [list source $file]
  } finally {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::flow_base_$command ::$command
    }
  }
}

proc widen_port_delay {command margin args} {
  set flags {}
  set bounds {}
  set positional {}
  set referenced 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock - -reference_pin {
        if {$word eq "-reference_pin"} {
          set referenced 1
        }
        lappend flags $word [lindex $args [incr index]]
      }
      -max - -min {
        lappend bounds $word
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {!$referenced || [llength $positional] != 2} {
    return [$command {*}$args]
  }
  lassign $positional delay ports
  if {![llength $bounds]} {
    set bounds {-max -min}
  }
  foreach bound $bounds {
    set widened [expr {$bound eq "-max" ? $delay + $margin : $delay - $margin}]
    $command {*}$flags $bound $widened $ports
  }
}
