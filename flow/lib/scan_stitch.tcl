# Scan chain stitching

set block [ord::get_db_block]
set chain_limit 500
set band_height 2.16

# Tell whether a net is driven by a tie cell, directly or through buffers.
proc driven_by_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {[string match BUF* [$master getName]]} {
      return [driven_by_constant [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}

# Remove the buffers and tie cells that drive nothing, from the outputs back.
proc remove_dead_cells {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# find this level's own chain ports: scan inputs that drive nothing, scan outputs tied low
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match scan_in* [$bterm getName]] && [llength [$net getITerms]] == 0} {
    lappend inputs [list [microns [[$bterm getBBox] xMin]] $bterm]
  }
  if {[string match scan_out* [$bterm getName]] && [driven_by_constant $net]} {
    lappend outputs [list [microns [[$bterm getBBox] xMin]] $bterm]
  }
}
if {[llength $inputs] != $scan_chains || [llength $outputs] != $scan_chains} {
  error "rcu_pkg gives $scan_chains chains, but the netlist has [llength $inputs] free scan inputs and [llength $outputs] tied scan outputs"
}
set inputs [lmap pair [lsort -real -index 0 $inputs] {lindex $pair 1}]
set outputs [lmap pair [lsort -real -index 0 $outputs] {lindex $pair 1}]

# find the scan flops that no chain holds yet
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_scan_flop} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}
set flop_count [llength $flops]
set least [expr {int(ceil($flop_count / double($chain_limit)))}]
if {$flop_count > $scan_chains * $chain_limit} {
  error "$flop_count flops need at least $least chains of at most $chain_limit, and rcu_pkg gives $scan_chains"
}
puts "stitching $flop_count flops into $scan_chains chains, at least $least needed"

# Cut the flops into stripes of equal count from west to east, and run each stripe north to south in bands.
set flops [lsort -real -index 0 $flops]
set die_top [microns [[$block getDieArea] yMax]]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $scan_chains}]
  set stripe {}
  foreach flop [lrange $flops $first [expr {$last - 1}]] {
    lassign $flop x y inst
    set band [expr {int(($die_top - $y) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend stripe [list $band $key $inst]
  }
  set stripe [lsort -integer -index 0 [lsort -real -index 1 $stripe]]
  set first $last

  # Keep a synchronizer's first stage off the chain's end, since its output would then reach a port.
  set end [lindex $stripe end 2]
  if {[string match *sync/stage_first* [$end getName]] && [llength $stripe] > 1} {
    set stripe [lreplace $stripe end-1 end [lindex $stripe end] [lindex $stripe end-1]]
    puts "moved [$end getName] off the end of chain $chain"
  }

  # link scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set net [[lindex $inputs $chain] getNet]
  foreach entry $stripe {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output [lindex $outputs $chain]
  $output disconnect
  $output connect $net
  puts "chain $chain: [llength $stripe] flops from [[lindex $inputs $chain] getName] to [$output getName]"
}
remove_dead_cells
