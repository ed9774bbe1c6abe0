# Worst pin transition of every signal net over 80 ps, with its pin count, on one routed database and its SPEF at SS,
# in func mode. A probe for run records (runs/clean_run.rst), not part of the flow or of sign-off.
# Environment: LEVEL, OUT, DATABASE, SPEF, OUTFILE (one line a net: name, worst transition in ps, pins), PACKAGE.
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl
read_db $::env(DATABASE)
read_kit_libraries SS $macro_libs
set clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(SPEF)
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set out [open $::env(OUTFILE) w]
set nets 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
  incr nets
  set worst 0.0
  set pins 0
  foreach pin [get_pins -of_objects $net] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst > 80} {
    puts $out [format "%s %.1f %d" [$db_net getName] $worst $pins]
  }
}
close $out
if {!$nets} {
  error "no signal net read"
}
puts "net_slew: $nets signal nets read, those over 80 ps in $::env(OUTFILE)"
