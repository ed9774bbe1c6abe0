# Route stage's last violations, handed on to the ECO
#
# The route stage saves its database as 5_route_violations.odb and stops when detailed routing leaves violations. The
# ECO stage takes the wires off every signal net and routes them all again (eco_reroute all), so a violation on a signal
# net is mended there. This step takes the wires off the nets that the route stage's violations name and saves the rest
# as the routed database. It stops on a violation that names no net, on a net that it cannot take the wires off, on
# more than route_handoff_limit nets, and where the ECO routes only the changed nets.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

set reroute [expr {[info exists eco_reroute] ? $eco_reroute : "all"}]
if {$reroute ne "all"} {
  error "the ECO of $level routes only the changed nets, so the route stage's violations cannot be left to it"
}
set limit [expr {[info exists route_handoff_limit] ? $route_handoff_limit : 10}]

# the nets that the route stage's violations name
set report $out/reports/5_route_drc.rpt
if {![file exists $out/5_route_violations.odb] || ![file exists $report]} {
  error "no routed database with violations and no violation report in $out"
}
set violations 0
set names {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set found 0
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
        set found 1
      }
    }
    if {!$found} {
      close $file
      error "a violation in $report names no net: $line"
    }
  }
}
close $file
set names [lsort -unique $names]
if {$violations == 0} {
  error "$report lists no violation"
}
if {[llength $names] > $limit} {
  error "the route stage's $violations violations name [llength $names] nets, over $limit"
}

# take their wires off and save the routed database
read_db $out/5_route_violations.odb
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "net $name of $report is not a signal net of the routed database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route violations: the wires of $name taken off, for the ECO's route"
}
puts "route violations: $violations violations on [llength $names] nets handed on to the ECO's route"
save_stage 5_route
