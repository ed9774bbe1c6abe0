# Clock of hardened blocks

# Take the hardened blocks' clock pins off the clock before the tree is built, and return them with their net.
proc detach_block_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::hard_blocks} continue
    set pin [$inst findITerm $::hard_block_clock_pin]
    lappend pins [list $pin [$pin getNet]]
    $pin disconnect
  }
  puts "took [llength $pins] block clock pins off the clock"
  return $pins
}

# Read a block's mean clock insertion delay at its registers, in ps, from the file that its views stage wrote beside
# the slow timing view. The view's own clock tree arcs give only the earliest and latest register, whose midpoint
# was 24 ps short of the slice's mean at SS.
proc block_insertion_delay {library} {
  set name [file rootname $library].clock
  if {![file exists $name]} {
    error "$name is missing; the views stage writes it"
  }
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {^register_insertion_ps ([0-9.]+) } $text -> value]} {
    error "$name has no register_insertion_ps figure"
  }
  return $value
}

# Mean clock arrival at the level's own registers, clock gates and macros aside, in ps.
proc register_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Put one buffer ahead of an instance's input A, beside it, so that a delay stage comes before a strong driver.
proc insert_clock_stage_before {inst master prefix} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $master $prefix]
  set output [odb::dbNet_create $block ${prefix}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Put a chain of buffers between a net and all of its loads, and return the chain's last net.
proc insert_clock_chain {net master count prefix location} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $input
}

# Drive each block's clock pin from the root through its own buffer, then delay whichever side is early, so that the
# block's registers and the level's own registers see the clock at the same mean time.
proc balance_block_clocks {pins root library} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set delay_master [[ord::get_db] findMaster $::gate_delay_buffer]
  set inside [block_insertion_delay $library]

  # move the level's own tree behind one buffer of its own, where delay can be added later
  set own_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend own_loads $iterm
    }
  }
  set own_root [odb::dbNet_create $block own_clock_root]
  $own_root setSigType CLOCK
  foreach iterm $own_loads {
    $iterm disconnect
    $iterm connect $own_root
  }
  set location [[[lindex $own_loads 0] getInst] getLocation]
  set start [odb::dbInst_create $block $master own_clock_start]
  [$start findITerm A] connect $root
  [$start findITerm Y] connect $own_root
  $start setLocation {*}$location
  $start setPlacementStatus PLACED

  # buffer each block's clock pin beside the pin
  set block_nets {}
  foreach pair $pins {
    lassign $pair pin net
    set box [$pin getBBox]
    set name [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block $master block_clock_$name]
    set output [odb::dbNet_create $block block_clock_net_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    $pin connect $output
    lappend block_nets $output
  }

  # buffer the long wires from the root to the blocks
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets

  # delay the level's own registers one stage at a time while a block's registers come later than theirs
  estimate_parasitics -placement
  set own [register_clock_mean]
  set arrivals [block_pin_arrivals $pins]
  puts [format "block clock pins %s ps, inside the block %.1f ps, own registers %.1f ps" \
    [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $inside $own]
  set step $::gate_delay_step
  set stages 0
  while {[lindex [lsort -real $arrivals] end] + $inside - $own > $::block_balance_tolerance} {
    set before $own
    insert_clock_chain $own_root $master 1 own_clock_delay_$stages $location
    incr stages
    estimate_parasitics -placement
    set own [register_clock_mean]
    set step [expr {$own - $before}]
    set arrivals [block_pin_arrivals $pins]
  }
  if {$stages > 0} {
    puts [format "added %d delay stages before the own registers, now at %.1f ps, %.1f ps a stage" $stages $own $step]
  }

  # Then delay each block whose registers come early, one buffer at a time, since a delay buffer's stage differs from
  # a clock buffer's; a block takes another buffer while it is early by more than half the last measured stage. The
  # delay goes ahead of the block's own strong buffer: a delay buffer that drove the pin gave it an 89 ps transition,
  # which the view's insertion delay does not allow for.
  set target [expr {$own - $inside}]
  set counts [lrepeat [llength $pins] 0]
  set steps [lrepeat [llength $pins] $::gate_delay_step]
  for {set round 0} {$round < 40} {incr round} {
    set added 0
    foreach pair $pins arrival $arrivals index [lsearch -all $pins *] {
      set early [expr {$target - $arrival}]
      if {$early <= $::block_balance_tolerance || $early <= [lindex $steps $index] / 2.0} continue
      set net [lindex $block_nets $index]
      set driver [[$net getFirstOutput] getInst]
      set prefix block_clock_delay_${index}_[lindex $counts $index]
      insert_clock_stage_before $driver $delay_master $prefix
      lset counts $index [expr {[lindex $counts $index] + 1}]
      incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [block_pin_arrivals $pins]
    foreach old $before new $arrivals index [lsearch -all $pins *] {
      if {$new > $old + 1.0} {
        lset steps $index [expr {$new - $old}]
      }
    }
  }
  foreach pair $pins count $counts arrival $arrivals {
    if {$count > 0} {
      puts [format "added %d delay buffers before %s, now %.1f ps from the target" $count [[[lindex $pair 0] getInst] getName] [expr {$arrival - $target}]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "after balancing: own registers %.1f ps, block clock pins %s ps, target %.1f ps" [register_clock_mean] \
    [join [lmap arrival [block_pin_arrivals $pins] {format %.1f $arrival}] " "] $target]
}

# Clock arrival at each block's clock pin, in ps.
proc block_pin_arrivals {pins} {
  set arrivals {}
  foreach pair $pins {
    set pin [lindex $pair 0]
    lappend arrivals [get_property [get_pins [[$pin getInst] getName]/$::hard_block_clock_pin] arrival_max_rise]
  }
  return $arrivals
}
