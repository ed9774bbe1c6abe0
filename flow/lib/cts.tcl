# Clock tree stage

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

# Read the placed design at the slow and the fast corner, so that hold repair sees the setup slack that it spends.
read_db $out/3_place.odb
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
set_dont_use $kit_dont_use
read_sdc $sdc_func
set_max_transition -clock_path $clock_slew_limit [all_clocks]
source $kit_rc_script
source flow/$level/clock.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock, since the tree builder would give them a tree of their own, apart from the registers.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[info exists hard_blocks] && [[$inst getMaster] getName] in $hard_blocks} continue
  set pin [$inst findITerm $sram_clock_pin]
  lappend srams [list $pin [$pin getNet]]
  $pin disconnect
}
puts "took [llength $srams] SRAM clock pins off the clock"

# Take the hardened blocks off the clock too, since the tree builder would balance the level's registers to their clock pins and not to their registers.
if {[info exists hard_blocks]} {
  source flow/lib/block_clock.tcl
  set block_pins [detach_block_clocks]
}

# Build the tree without dummy loads, since with two corners loaded the tree builder picks a fast-corner cell that has no layout (CTS-0118).
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Worst slew over the pins of a clock net, in ps.
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set clock_splits 0

# Give half of a clock net's loads, those farther along its wider side, to a copy of its driver on the same input.
proc split_clock_net {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
  set block [ord::get_db_block]
  set name clock_split_[incr ::clock_splits]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  if {$copy eq "NULL" || $copy_net eq "NULL"} {
    error "cannot create $name for [$net getName]"
  }
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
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
  estimate_parasitics -placement
  puts [format "%s: %d of its loads moved to %s, %.1f and %.1f ps" [$net getName] [llength $moved] [$copy getName] \
    [clock_net_slew $net] [clock_net_slew $copy_net]]
}

# Split long clock wires, and move each driver of a clock net over the target up the ladder of buffer strengths, or
# give half its loads to a copy of the driver at the top of the ladder. Nets that reach registers, gates or SRAMs have
# a target of their own, since a wire-bound slew is about the same at TT, where sign-off limits clock pins to 60 ps.
# The tree builder leaves nets of 140 um, or of 21 leaf buffers, that pass the limit once routed. Run it after balancing,
# since a repair ahead of it sped up the free tree by 34 ps and balancing then hung 125 late gates on upper nets.
proc repair_clock_slews {wires} {
  if {$wires && [info exists ::clock_max_wire_length]} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::clock_max_wire_length
  }
  if {![info exists ::clock_driver_ladder]} {
    return
  }
  estimate_parasitics -placement
  set strengthened 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    set step [lsearch $::clock_driver_ladder [[$inst getMaster] getName]]
    # A level that sets clock_ladder_any_buffer lets any other buffer on a clock net, such as the long-wire repair's
    # small ones, enter the ladder at its first step when its net misses the target.
    if {$step < 0 && !([info exists ::clock_ladder_any_buffer] && [string match BUF* [[$inst getMaster] getName]])} continue
    set target $::clock_driver_slew
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set target [expr {min($target, $::clock_sink_slew)}]
      }
    }
    set before [clock_net_slew $net]
    while {[clock_net_slew $net] > $target && $step < [llength $::clock_driver_ladder] - 1} {
      incr step
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_driver_ladder $step]]
      estimate_parasitics -placement
    }
    if {[clock_net_slew $net] > $target} {
      split_clock_net $net $inst
    }
    if {[clock_net_slew $net] < $before} {
      incr strengthened
      puts [format "%s: driver %s to %s, %.1f to %.1f ps" [$net getName] [$inst getName] \
        [[$inst getMaster] getName] $before [clock_net_slew $net]]
    }
  }
  puts "strengthened the drivers of $strengthened clock nets"
}

# Hang each SRAM on the leaf net of the register tree whose buffer is nearest its clock pin.
foreach pair $srams {
  lassign $pair pin root
  set pin_box [$pin getBBox]
  set best ""
  set best_distance inf
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {!$leaf || $net eq $root} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root getName] for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "hung %s on %s, %.1f um from its buffer" [[$pin getInst] getName] [$best getName] [microns $best_distance]]
}

set_propagated_clock [all_clocks]

# Find the clock gate above a register clock pin, or root for one on the free tree.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# The timer's pin of a database pin.
proc sta_pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

# Move a clock gate's clock pin up its tree past the buffers whose delay comes nearest to the given lateness, in ps,
# remove the buffers left without a load, and return the number of buffers passed.
proc hoist_clock_gate {gate late} {
  set clock_pin [$gate findITerm CLK]
  set start [get_property [sta_pin_of $clock_pin] arrival_max_rise]
  set chain {}
  set best 0
  set best_error $late
  set net [$clock_pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set passed [expr {$start - [get_property [sta_pin_of $input] arrival_max_rise]}]
    lappend chain $inst
    if {abs($late - $passed) < $best_error} {
      set best [llength $chain]
      set best_error [expr {abs($late - $passed)}]
    }
    set net [$input getNet]
  }
  foreach inst [lrange $chain 0 [expr {$best - 1}]] {
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$inst findITerm A] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  return $best
}

# Delay each clock gate whose registers clock early, and move up the tree each one whose registers clock late (the
# tree builder chains delay buffers ahead of the divider's gate), until its branch is within the tolerance of the free
# tree's mean.
set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
if {![info exists gate_hoist]} {
  set gate_hoist 0
}
if {![info exists divider_gates]} {
  set divider_gates {}
}
set delayed_total 0
for {set pass 0} {$pass < $gate_balance_passes} {incr pass} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    dict lappend arrivals [clock_gate_of $iterm] [get_property $pin arrival_max_rise]
  }
  set free [dict get $arrivals root]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set delayed 0
  set hoisted 0
  dict for {gate times} $arrivals {
    if {$gate eq "root" || [$gate getName] in $divider_gates} continue
    set early [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$gate_hoist && -$early > $gate_balance_tolerance} {
      set hops [hoist_clock_gate $gate [expr {-$early}]]
      puts [format "pass %d: %s clocks %.1f ps late, moved up past %d buffers" $pass [$gate getName] [expr {-$early}] $hops]
      incr hoisted $hops
      continue
    }
    set count [expr {int(floor(($early + $gate_balance_tolerance) / $gate_delay_step))}]
    if {$early <= $gate_balance_tolerance || $count < 1} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr delayed
      set buffer [odb::dbInst_create $block $delay_master gate_delay_${pass}_$delayed]
      set next [odb::dbNet_create $block gate_delay_net_${pass}_$delayed]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $next
    }
    $clock_pin connect $net
  }
  puts [format "pass %d: free tree mean %.1f ps, %d delay buffers added at clock gates, %d buffers passed by late ones" \
    $pass $target $delayed $hoisted]
  set delayed_total [expr {$delayed_total + $delayed}]
}

# balance the hardened blocks' registers to the level's own
if {[info exists hard_blocks]} {
  balance_block_clocks $block_pins [$block findNet clk] [format [lsearch -inline $macro_libs *[lindex $hard_blocks 0]*] SS]
}

# Hang each divider's gate on the clock root, and give its branch the delay after the gate. With the slow and the fast
# corner loaded, the timer gives a divided clock the slow corner's latency up to its divider at the fast corner too,
# so the divided registers would clock up to 200 ps late at the fast corner, and hold repair would mend misses that
# one corner at a time does not have. With the gate at the root that latency is only the root wire.
proc divided_register_mean {gate} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set own [expr {[clock_gate_of $iterm] eq $gate}]
    dict lappend sums $own [get_property $pin arrival_max_rise]
  }
  return [lmap own {1 0} {expr {[tcl::mathop::+ {*}[dict get $sums $own]] / [llength [dict get $sums $own]]}}]
}
foreach name $divider_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no divider gate $name"
  }
  set passed [hoist_clock_gate $gate 1e9]
  set root_driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$root_driver ne "NULL"} {
    error "divider gate $name is not on the clock root after passing $passed buffers"
  }
  estimate_parasitics -placement
  lassign [divided_register_mean $gate] divided own
  puts [format "divider gate %s moved to the root past %d buffers: its registers %.1f ps, the others %.1f ps" $name $passed $divided $own]
  set end [[$gate findITerm GCLK] getNet]
  set step $gate_delay_step
  set stages 0
  while {$own - $divided > $step / 2.0 && $stages < 60} {
    set driver [[$end getFirstOutput] getInst]
    set end [insert_clock_chain $end $delay_master 1 divider_delay_$stages [$driver getLocation]]
    incr stages
    estimate_parasitics -placement
    set before $divided
    lassign [divided_register_mean $gate] divided own
    if {$divided > $before + 1.0} {
      set step [expr {$divided - $before}]
    }
  }
  puts [format "added %d delay buffers after %s: its registers %.1f ps, the others %.1f ps" $stages $name $divided $own]
}
if {[llength $divider_gates]} {
  detailed_placement
}

# repair the clock slews
repair_clock_slews 1
detailed_placement

# Read the constraints again, so that the port delays count from the registers' mean clock arrival.
set clock_tree_built 1
read_sdc $sdc_func
set_max_transition -clock_path $clock_slew_limit [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# legalize the tree
detailed_placement
estimate_parasitics -placement

# repair slew, setup at the slow corner and hold at both, with a margin for routing
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
repair_design {*}$wire_limit
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Strengthen the clock nets that legalizing the repairs stretched, with no new stage in the tree, since hold is repaired.
repair_clock_slews 0
detailed_placement
# A level's own last clock repair, where its clock settings define one.
if {[llength [info procs ::level_clock_stage]]} {
  level_clock_stage
}
optimize_mirroring
global_connect
check_placement -verbose

# report the tree and save
estimate_parasitics -placement
report_stage 4_cts
foreach command {
  {report_clock_skew -setup -digits 1}
  {report_clock_skew -hold -digits 1}
  {report_clock_latency -digits 1}
  {report_cts}
  {report_check_types -max_slew -violators -max_count 20}
} {
  tee -file $out/reports/4_cts.rpt -append $command
}
save_image -web -width 1000 $out/reports/4_cts.png
save_stage 4_cts
