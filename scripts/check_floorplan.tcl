# Floorplan and scan check

set passed 0
set failed 0

proc report_item {name pass figure} {
  global passed failed
  if {$pass} {
    incr passed
    puts [format "PASS %-22s %s" $name $figure]
  } else {
    incr failed
    puts [format "FAIL %-22s %s" $name $figure]
  }
}

# Run one item, and fail it when it cannot read what it needs.
proc check_item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item $name 0 "cannot be checked: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc area_of {box} {
  set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
  set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  return [expr {$width * $height}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Targets of the architecture for each level
set targets {
  rcu_slice {
    utilization 54.0
    utilization_tolerance 2.0
    routing {M1 M6}
    pin_layer M5
    north {upd_* walk_* cfg_* clk rst_n scan_in* scan_en test_mode}
    south {evict_* stat_* scan_out*}
    chain_constant SLICE_SCAN_CHAINS
  }
  rcu_top {
    routing {M1 M7}
    channel_max 12.0
    chain_constant TOP_SCAN_CHAINS
  }
}
set chain_limit 500
set slvt_limit 28.0

# Read the level's settings and database; SETUP, PACKAGE and DATABASE replace the defaults.
if {![info exists ::env(LEVEL)] || ![dict exists $targets $::env(LEVEL)]} {
  puts "FAIL read                   LEVEL must be rcu_slice or rcu_top"
  exit 1
}
set level $::env(LEVEL)
set target [dict get $targets $level]
if {![info exists ::env(OUT)]} {
  set ::env(OUT) build/checks/$level
}
if {![info exists ::env(PACKAGE)]} {
  set ::env(PACKAGE) rtl/rcu_pkg.sv
}
set setup_file [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_place.odb"}]
puts "checking $database against $setup_file"
if {[catch {
  source flow/lib/kit.tcl
  source flow/lib/stage.tcl
  source $setup_file
  source scripts/scan_chains.tcl
  if {![file readable $database]} {
    error "$database cannot be read"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no design"
  }
} message]} {
  puts "FAIL read                   [lindex [split $message \n] 0]"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances, with the fill of a routed database apart, since utilization counts cells without it.
set macros {}
set cells {}
set taps {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[matches_any [$master getName] $fill_patterns]} {
    lappend fill $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  } else {
    lappend taps $inst
  }
}
puts "[llength $cells] cells, [llength $taps] taps, [llength $fill] fill, [llength $macros] macros"

# Hold utilization at the floorplan's sizing: cells with the flow's allowance for the tree and hold buffers,
# taps and macros over the core.
if {$level eq "rcu_slice"} {
  check_item utilization {
    # Give GROWTH=1 for a database that already has its clock tree and hold buffers.
    set growth_used [expr {[info exists ::env(GROWTH)] ? $::env(GROWTH) : $growth}]
    set cell_area 0.0
    foreach inst $cells {
      set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
    }
    set tap_area 0.0
    foreach inst $taps {
      set tap_area [expr {$tap_area + [area_of [$inst getBBox]]}]
    }
    set macro_area 0.0
    foreach inst $macros {
      set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
    }
    set core_area [area_of $core]
    set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set sized [expr {100.0 * ($cell_area * $growth_used + $tap_area + $macro_area) / $core_area}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target utilization_tolerance]
    set setting [expr {100.0 * $utilization}]
    report_item utilization [expr {abs($sized - $goal) <= $tolerance && abs($setting - $goal) < 0.01}] \
      [format "%.1f%% with cells x %.2f, %.1f%% as placed, setting %.1f%% (target %.0f%% +- %.0f points)" \
        $sized $growth_used $placed $setting $goal $tolerance]
  }
}

# check the plain channels between the outer slices: width and a hard blockage with no cell in it
if {$level eq "rcu_top"} {
  check_item channels {
    set slices {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "rcu_slice"} {
        regexp {\d+} [$inst getName] index
        lappend slices [list $index $inst]
      }
    }
    if {[llength $slices] != 4} {
      error "the database holds [llength $slices] slices, not 4"
    }
    set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
    set widths {}
    set problems {}
    foreach {west east} [list [lindex $slices 0] [lindex $slices 1] [lindex $slices 2] [lindex $slices 3]] {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set x0 [$west_box xMax]
      set x1 [$east_box xMin]
      set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
      set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
      set width [ord::dbu_to_microns [expr {$x1 - $x0}]]
      lappend widths [format %.2f $width]
      if {$width <= 0 || $width > [dict get $target channel_max]} {
        lappend problems "[$west getName] to [$east getName] is $width um"
      }
      if {$y1 <= $y0} {
        lappend problems "[$west getName] and [$east getName] are not in a row"
        continue
      }
      # Accept a sliver narrower than a site beside the blockage, which holds no cell.
      set covered 0
      set sliver [ord::microns_to_dbu [lindex [site_size] 0]]
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] - $x0 < $sliver && $x1 - [$box xMax] < $sliver \
          && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend problems "no hard placement blockage covers the channel east of [$west getName]"
      }
      set inside 0
      foreach inst [concat $cells $taps $fill] {
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
          incr inside
        }
      }
      if {$inside} {
        lappend problems "$inside cells in the channel east of [$west getName]"
      }
    }
    set figure "widths [join $widths { and }] um (at most [dict get $target channel_max] um), blocked, empty"
    if {[llength $problems]} {
      set figure "widths [join $widths { and }] um: [join $problems {; }]"
    }
    report_item channels [expr {[llength $problems] == 0}] $figure
  }
}

# check that no row or cell lies within a macro's halo
check_item halos {
  lassign $macro_halo halo_x halo_y
  if {$halo_x <= 0 || $halo_y <= 0} {
    error "the setting macro_halo is $macro_halo"
  }
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  set rows_inside 0
  set cells_inside 0
  set offenders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $dx}]
    set y0 [expr {[$box yMin] - $dy}]
    set x1 [expr {[$box xMax] + $dx}]
    set y1 [expr {[$box yMax] + $dy}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
        incr rows_inside
        lappend offenders [$macro getName]
      }
    }
    foreach inst [concat $cells $taps $fill] {
      if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        incr cells_inside
        lappend offenders [$macro getName]
      }
    }
  }
  set figure [format "%d rows and %d cells within the %.1f x %.1f um halos of %d macros" \
    $rows_inside $cells_inside $halo_x $halo_y [llength $macros]]
  if {[llength $offenders]} {
    append figure " (at [join [lsort -unique $offenders] {, }])"
  }
  report_item halos [expr {$rows_inside == 0 && $cells_inside == 0 && [llength $macros] > 0}] $figure
}

# check the edge and layer of every signal pin
check_item "pin sides" {
  if {$level eq "rcu_slice"} {
    set north [dict get $target north]
    set south [dict get $target south]
    set layer [dict get $target pin_layer]
  } else {
    set north [concat clk $north_pins]
    set south $south_pins
    set layer $pin_layer
  }
  set counts {north 0 south 0}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edges {}
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box yMax] >= [$die yMax]} {
          lappend edges north
        } elseif {[$box yMin] <= [$die yMin]} {
          lappend edges south
        } elseif {[$box xMin] <= [$die xMin]} {
          lappend edges west
        } elseif {[$box xMax] >= [$die xMax]} {
          lappend edges east
        } else {
          lappend edges inside
        }
      }
    }
    set edges [lsort -unique $edges]
    set layers [lsort -unique $layers]
    if {[matches_any $name $north]} {
      set expected north
    } elseif {[matches_any $name $south]} {
      set expected south
    } else {
      set expected "no edge"
    }
    if {$edges ne $expected || $layers ne $layer} {
      lappend wrong "$name on [expr {[llength $edges] ? [join $edges /] : {nothing}}] [join $layers /], expected $expected $layer"
    } else {
      dict incr counts $expected
    }
  }
  set figure "[dict get $counts north] north, [dict get $counts south] south, on $layer"
  if {[llength $wrong]} {
    append figure ", [llength $wrong] misplaced: [join [lrange $wrong 0 4] {; }]"
  }
  report_item "pin sides" [expr {[llength $wrong] == 0}] $figure
}

# check each macro's orientation
check_item "macro orientation" {
  set expected {}
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$level eq "rcu_slice" && $master eq "fakeram_256x128" && [regexp {\d+} $name index] && $index < 4} {
      set want [lindex {MY R0 MY R0} $index]
    } elseif {$level eq "rcu_top" && $master eq "rcu_slice"} {
      set want R0
    } elseif {$level eq "rcu_top" && [string match $line_ram_pattern $name]} {
      set want MY
    } elseif {$level eq "rcu_top" && [string match $log_ram_pattern $name]} {
      set want R0
    } else {
      lappend wrong "$name ($master) has no planned place"
      continue
    }
    lappend expected $name
    if {[$inst getOrient] ne $want || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name is [$inst getOrient] [$inst getPlacementStatus], expected $want fixed"
    }
  }
  set planned [expr {$level eq "rcu_slice" ? 4 : 6}]
  if {[llength $expected] != $planned} {
    lappend wrong "[llength $expected] macros found, $planned planned"
  }
  set figure "[expr {[llength $expected] - [llength $wrong]}] of $planned macros as planned"
  if {[llength $wrong]} {
    append figure ": [join $wrong {; }]"
  }
  report_item "macro orientation" [expr {[llength $wrong] == 0}] $figure
}

# trace the scan chains
puts "tracing scan chains"
check_item "scan chains" {
  lassign [trace_scan_chains $block] chains visited errors
  set own [rtl_constant [dict get $target chain_constant]]
  set through 0
  if {$level eq "rcu_top"} {
    set through [expr {4 * [rtl_constant SLICE_SCAN_CHAINS]}]
  }
  set own_count 0
  set through_count 0
  set longest 0
  set outputs {}
  set block_inputs {}
  foreach chain $chains {
    if {[dict get $chain broken]} continue
    if {[dict get $chain block] ne ""} {
      incr through_count
      set key "[dict get $chain block]/[dict get $chain block_input]"
      if {$key in $block_inputs} {
        lappend errors "$key is fed by two scan inputs"
      }
      lappend block_inputs $key
    } else {
      incr own_count
      set longest [expr {max($longest, [dict get $chain flops])}]
    }
    if {[dict get $chain output] in $outputs} {
      lappend errors "[dict get $chain output] ends two chains"
    }

    # The top joins a slice's scan_in[i] and scan_out[i] as one chain, so the slice must pair them.
    if {$level eq "rcu_slice" && [string map {scan_in scan_out} [dict get $chain input]] ne [dict get $chain output]} {
      lappend errors "[dict get $chain input] leads to [dict get $chain output]"
    }
    lappend outputs [dict get $chain output]
  }
  set figure "$own_count own chains of $own"
  if {$level eq "rcu_top"} {
    append figure ", $through_count through slices of $through"
  }
  set ok [expr {$own_count == $own && $through_count == $through && [llength $chains] == $own + $through}]
  if {[llength $chains] != $own + $through} {
    append figure ", [llength $chains] scan inputs"
  }
  if {[llength $errors]} {
    append figure ", [llength $errors] faults: [join [lrange $errors 0 3] {; }]"
    set ok 0
  }
  report_item "scan chains" $ok $figure

  report_item "scan chain length" [expr {$longest <= $chain_limit && $own_count > 0}] \
    "longest $longest flops (at most $chain_limit)"

  set storage 0
  set plain {}
  foreach inst $cells {
    if {[scan_storage_cell [$inst getMaster]]} {
      incr storage
      if {![dict exists $visited [$inst getName]]} {
        lappend plain [$inst getName]
      }
    }
  }
  set figure "[dict size $visited] of $storage flops on chains"
  if {[llength $plain]} {
    append figure ", off chains: [join [lrange $plain 0 4] {, }]"
  }
  report_item "scan coverage" [expr {[llength $plain] == 0 && $storage > 0}] $figure
}

# compare the flow's routing layers with the architecture
check_item "routing layers" {
  lassign [dict get $target routing] lowest highest
  set figures {}
  set ok 1
  foreach name {routing_layers clock_routing_layers} {
    if {![info exists $name]} {
      error "$setup_file sets no $name"
    }
    if {![regexp {^M(\d+)-M(\d+)$} [set $name] -> bottom top]} {
      error "$name is [set $name], not a range such as M2-M6"
    }
    lappend figures "[string map {_ { }} $name] [set $name]"

    # Let signals start on M2, because M1 holds the cell pins and rails.
    if {"M$top" ne $highest || $bottom < 1 || $bottom > 2 && $name eq "routing_layers" || $bottom > $top} {
      set ok 0
    }
  }
  report_item "routing layers" $ok "[join $figures {, }] (architecture $lowest to $highest)"
}

# count the SLVT share of the cells
check_item "SLVT share" {
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  if {![llength $cells]} {
    error "the database holds no standard cells"
  }
  set share [expr {100.0 * $slvt / [llength $cells]}]
  report_item "SLVT share" [expr {$share <= $slvt_limit}] \
    [format "%.1f%%, %d of %d cells (at most %.0f%%)" $share $slvt [llength $cells] $slvt_limit]
}

finish
