# Clock tree targets

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The specification's transition after the ECO binds every clock pin at SS, since the ECO keeps the tree.
# At TT, sign-off's clock-pin limit for ASAP7 binds the sinks.
switch $corner {
  SS {
    set sink_limit 110
    set network_limit 110
  }
  TT {
    set sink_limit 60
    set network_limit ""
  }
  default {
    error "no clock target at corner $corner"
  }
}

# Take the newest database with a clock tree in the level's build folder (BUILD, the base's by default), unless one is named.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database ""
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $build/$stage.odb]} {
      set database $build/$stage.odb
      break
    }
  }
}
if {$database eq ""} {
  fail "$build has no database with a clock tree; run make $level-cts"
}
if {![file exists $database]} {
  fail "$database is missing"
}
puts "clock targets: reading $database at $corner"
read_db $database
read_kit_libraries $corner $macro_libs
set block [ord::get_db_block]

# check that the tree is built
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
if {$tree_nets == 0} {
  fail "$database has no clock tree"
}

# Extract routed wires; estimate placed ones as the flow does.
if {$routed_nets > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules

  # The timer sees extracted parasitics only through a SPEF that it reads back.
  file mkdir $out
  write_spef $out/clock_targets_$corner.spef
  read_spef $out/clock_targets_$corner.spef
  set parasitics "extracted from $routed_nets routed nets"
} else {
  source $kit_rc_script
  source flow/$level/clock.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock targets: $tree_nets tree nets, parasitics $parasitics"

# Time the functional mode with propagated clocks, and take the derates off, so that latencies are nominal.
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_timing_derate

# Find each generated clock's source pin, which starts that clock's tree.
set generated {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    set master_clock [get_name $clock]
    continue
  }
  foreach pin [get_property $clock sources] {
    dict set generated [get_full_name $pin] [get_name $clock]
  }
}

# Walk up from a sink to its clock: the group it joins and the clock that reaches it.
proc clock_of {iterm} {
  global generated master_clock
  set gated 0
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source [$inst getName]/[[$driver getMTerm] getName]
      if {[dict exists $generated $source]} {
        return [list [dict get $generated $source] $gated]
      }
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock of [[$iterm getInst] getName]: [$inst getName] has no clock input that this walk knows"
    }
    set net [$input getNet]
  }
  return [list $master_clock $gated]
}

# Sort the sinks: register clock pins on the free tree, behind clock gates, and macro clock pins.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} continue
  lassign [clock_of $iterm] clock gated
  if {[$master isBlock]} {
    set group [expr {[string match fakeram* [$master getName]] ? "SRAM clocks" : "block clocks"}]
  } else {
    set group [expr {$gated ? "gated registers" : "registers"}]
  }
  set latency [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend sinks [list $clock $group] [list $latency $slew [get_full_name $pin]]
  if {$group ne "block clocks"} {
    dict lappend sinks [list $clock "all sinks"] [list $latency $slew [get_full_name $pin]]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins get no clock, such as [lrange $unclocked 0 2]"
}
if {![dict size $sinks]} {
  fail "no register clock pin was found"
}

# Find the worst transition on any pin of the clock network, tree buffers and clock gates included.
set pins_count 0
set worst_slew 0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins_count
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no transition at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

# print the table of sinks
set misses {}
puts ""
puts "$level, $database, $corner, parasitics $parasitics"
puts "Latencies are the late arrivals without derates, and skew is their spread in each row, in ps."
puts [format "%-9s %-16s %6s %8s %8s %7s %7s %6s  %s" clock sinks count latency latency skew worst limit "worst sink"]
puts [format "%-9s %-16s %6s %8s %8s %7s %7s %6s" "" "" "" min max "" slew ""]
set clocks [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]]
set keys {}
foreach clock $clocks {
  foreach group {registers "gated registers" "SRAM clocks" "block clocks" "all sinks"} {
    if {[dict exists $sinks [list $clock $group]]} {
      lappend keys [list $clock $group]
    }
  }
}
foreach key $keys {
  lassign $key clock group
  set rows [dict get $sinks $key]
  set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
  lassign [lindex [lsort -real -decreasing -index 1 $rows] 0] _ slew pin

  # Hold a hardened block's clock pin to the sink limit only where that limit covers every clock pin.
  set limit [expr {$group ne "block clocks" || $network_limit ne "" ? $sink_limit : "-"}]
  set verdict ""
  if {$limit ne "-" && $slew > $limit} {
    set verdict MISS
    lappend misses [format "%s %s: %.1f ps at %s, against %d" $clock $group $slew $pin $limit]
  }
  puts [format "%-9s %-16s %6d %8.1f %8.1f %7.1f %7.1f %6s  %s %s" $clock $group [llength $rows] $earliest $latest \
    [expr {$latest - $earliest}] $slew $limit $pin $verdict]
}
if {[dict size [dict filter $sinks key "*block clocks*"]]} {
  puts "A block's clock pin is the root of its own tree, so the rows of all sinks leave it out."
}

# Judge every clock pin where the limit covers the whole tree.
set verdict ""
if {$network_limit ne "" && $worst_slew > $network_limit} {
  set verdict MISS
  lappend misses [format "clock network: %.1f ps at %s, against %d" $worst_slew $worst_pin $network_limit]
}
puts [format "%-26s %6d %8s %8s %7s %7.1f %6s  %s %s" "every clock network pin" $pins_count "" "" "" $worst_slew \
  [expr {$network_limit eq "" ? "-" : $network_limit}] $worst_pin $verdict]

if {[llength $misses]} {
  foreach miss $misses {
    puts "CLOCK FAIL: $miss"
  }
  exit 1
}
puts "CLOCK PASS"
