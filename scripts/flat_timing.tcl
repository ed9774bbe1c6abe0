# Flat timing across the levels

source flow/lib/kit.tcl
set out $::env(OUT)

# Print a line for the shell script, which reads only lines that begin with "flat".
proc say {text} {
  puts "flat $text"
}

# export: write one level's netlist and parasitics from its database (openroad)
if {$::env(FLAT_STEP) eq "export"} {
  set design $::env(DESIGN)
  set database $::env(DATABASE)
  read_db $database
  read_kit_libraries SS $::env(MACRO_LIBS)
  set block [ord::get_db_block]

  # Leave out taps and fill, which have no timing view and would link as black boxes.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  say "export $design netlist $out/$design.v, [llength $physical] physical masters left out"

  # count clock tree nets and routed nets
  set tree_nets 0
  set routed_nets 0
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
      incr tree_nets
    }
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  say "export $design tree_nets $tree_nets routed_nets $routed_nets"

  # Extract a routed database; estimate a placed one only when asked, since sign-off needs extracted wires.
  if {$routed_nets > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $out/$design.spef
    set parasitics extracted
  } elseif {$::env(ESTIMATE)} {
    source $kit_rc_script
    source flow/$design/clock.tcl
    estimate_parasitics -placement -spef_file $out/$design.spef
    set parasitics estimated
  } else {
    error "$database has no routed nets to extract; use --no-spef for an estimate while developing"
  }
  set file [open $out/parasitics.txt w]
  puts $file $parasitics
  close $file
  say "export $design parasitics $parasitics $out/$design.spef"
  exit
}

# timing: one mode at one corner (sta)
set mode $::env(MODE)
set corner $::env(CORNER)
set propagated $::env(PROPAGATED)
set run ${mode}_$corner
set report $out/$run.rpt
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Read one corner of the kit and both SRAMs, but no slice view, so that the slice links as its netlist.
suppress_msg 1212
foreach lib [kit_libraries $corner $kit_flavours] {
  read_liberty $lib
}
read_liberty $kit_lib_dir/fakeram_256x128.lib
read_liberty $kit_lib_dir/fakeram7_64x256.lib

# link the top over the slice's netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rcu_top
foreach name $slices {
  set cell [get_cells $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rcu_slice"} {
    error "$name is not one instance of rcu_slice"
  }
  if {![llength [get_cells -quiet $name/*]]} {
    error "$name is empty, since the slice's netlist does not define rcu_slice"
  }
}
if {[llength [get_cells -filter "ref_name == rcu_slice" *]] != [llength $slices]} {
  error "the top does not hold exactly [llength $slices] slices"
}
say "link rcu_top with [llength $slices] copies of rcu_slice"

# read the top's parasitics, and the slice's once for each copy
read_spef $::env(TOP_SPEF)
foreach name $slices {
  read_spef -path $name $::env(SLICE_SPEF)
}
say "parasitics $::env(PARASITICS) top $::env(TOP_SPEF) slice $::env(SLICE_SPEF)"

# Count the wires that a driver feeds; a port or pin without a vertex feeds none.
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Count unannotated drivers. One that drives nothing, such as an unread input port, has no wire to annotate.
report_parasitic_annotation -report_unannotated > $out/$run.annotation.rpt
set counts {unannotated 0 partial 0 unloaded 0}
set section ""
set file [open $out/$run.annotation.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name, which $out/$run.annotation.rpt lists"
    }
    if {[wire_loads $pin] == 0} {
      dict incr counts unloaded
    } else {
      dict incr counts $section
    }
  } elseif {$line ne ""} {
    error "unparsed line in $out/$run.annotation.rpt: $line"
  }
}
close $file
lassign [dict values $counts] unannotated partial unloaded
say "annotation unannotated $unannotated partial $partial, and $unloaded drivers without a load (listed in $out/$run.annotation.rpt)"

# constrain the mode, with propagated clocks once both levels have their tree
if {$propagated} {
  set ::clock_tree_built 1
}
# The top's sign-off reads each slice by its Liberty view, so the port budgets of the top's constraints count from the
# mean clock arrival at the top's own registers. Here the slices link as netlists, and the constraints' helper would take
# the mean over the slices' registers too (about 68 ps later at SS). Once the constraints have sourced that helper, its
# list of register clock pins leaves out those inside the slices, so that the budgets count from the same registers.
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""
      && [info commands ::clock_arrival::latencies_with_slices] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_with_slices
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [latencies_with_slices $skip] {
        dict for {pin corners} $pins {
          if {![regexp {^u_slice[0-9]+/} [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    say "port budgets count from the top's own registers, the slices' left out"
  }
  return $result
}
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rcu_top_$mode.sdc"}]
rename source {}
rename flat_source source
if {[info commands ::clock_arrival::latencies_with_slices] eq ""} {
  error "the constraints did not source the port budget helper, so the slices' registers could not be left out"
}

# Derate the bank SRAMs as the slice's constraints do, because the top's constraints name only its own RAMs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
if {$propagated} {
  set_propagated_clock [all_clocks]
  say "clocks propagated"
} else {
  say "clocks ideal, since a level has no clock tree"
}

# measure setup and hold
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "no $check path is timed in $run"
  }
  dict set figures ${check}_wns $worst
  dict set figures ${check}_tns [total_negative_slack -$side]
  dict set figures ${check}_failing [sta::endpoint_violation_count $side]
}

# list the ten worst paths of this corner's check
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
say [format "paths %s, the ten worst at %s in %s:" $check $corner $mode]
say [format "paths %9s  %-10s  %s" slack clock "startpoint -> endpoint"]
foreach end [lrange $ends 0 9] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set clock [get_name [get_property $end endpoint_clock]]
  say [format "paths %9.1f  %-10s  %s -> %s" [get_property $end slack] $clock $start $finish]
}

# write the worst paths in full
report_checks -path_delay $side -group_path_count 10 -format summary > $report
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
say "report $report"

say [format "result %s %s setup_wns %.1f setup_tns %.1f setup_failing %d hold_wns %.1f hold_tns %.1f hold_failing %d unannotated %d partial %d unloaded %d" \
  $mode $corner {*}[dict values $figures] $unannotated $partial $unloaded]
