# Parasitics helpers

# Stop unless every driver that feeds a wire has parasitics, since the timer otherwise times wires as zero.
proc check_parasitics_read {} {
  set text [sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
  set missing {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      continue
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
      } else {
        error "no pin or port $name, which report_parasitic_annotation lists"
      }
      # a driver whose net has no other pin, such as an unread output, has no wire to annotate
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing "$name ($section)"
        if {[llength $missing] >= 5} break
      }
    } elseif {$line ne "" && ![string match "*annotated*" $line]} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {[llength $missing]} {
    error "drivers with a load but no parasitics, such as [join $missing {, }]"
  }
  puts "parasitics: every driver with a load is annotated"
}
