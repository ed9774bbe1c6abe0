# Scan chain restitching by clock leaf
#
# The place stage stitches each chain by location alone (flow/lib/scan_stitch.tcl), before the clock tree exists, so
# neighbouring links of a chain often join registers of different leaf nets, and of different gated branches. Each such
# link sees the skew between the two branches, and hold repair fills it with delay cells. Once the tree is built, this
# step reorders the registers inside each of the level's own chains so that the registers of one leaf net follow one
# another, leaves in the serpentine order of their centres along the chain's stripe, and the registers of a leaf
# from the one nearest the last register linked. A chain keeps its registers, its first and last
# register and its ports, so its length and its connection to the ports stay as stitched; only scan-in pins move.

source scripts/scan_chains.tcl

# serpentine key of a point: bands of band_height from the top, alternate bands running east and west
proc restitch_key {x y die_top band_height} {
  set band [expr {int(($die_top - $y) / $band_height)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Count the links whose two registers share a leaf net; a link from a port counts as neither.
proc restitch_count {order} {
  set same 0
  set cross 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[restitch_leaf [lindex $order [expr {$i - 1}]]] eq [restitch_leaf [lindex $order $i]]} {
      incr same
    } else {
      incr cross
    }
  }
  return [list $same $cross]
}

# Remove the buffers and inverters that a disconnected scan-in net leaves with no load, from that net back.
proc restitch_remove_dead {block name} {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [scan_pass_kind [$driver getMaster]] eq ""} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The clock tree's drivers of a register, from the root down to its leaf buffer, through buffers, inverters and gates.
proc restitch_ancestors {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend drivers $cell
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [lreverse $drivers]
}

# Order leaf groups as a walk of the clock tree: the groups under one driver stay together, and the subtrees under a
# driver follow the serpentine order of their centres. Each group is {ancestors x y key members}.
proc restitch_tree_walk {groups depth die_top band} {
  if {[llength $groups] <= 1} {
    return $groups
  }
  set parts [dict create]
  foreach group $groups {
    set ancestors [lindex $group 0]
    set name [expr {$depth < [llength $ancestors] ? [[lindex $ancestors $depth] getName] : "leaf:[llength $parts]"}]
    dict lappend parts $name $group
  }
  if {[dict size $parts] == 1 && $depth >= [llength [lindex $groups 0 0]]} {
    return $groups
  }
  set keyed {}
  dict for {name members} $parts {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach group $members {
      set weight [llength [lindex $group 4]]
      set xs [expr {$xs + $weight * [lindex $group 1]}]
      set ys [expr {$ys + $weight * [lindex $group 2]}]
      incr count $weight
    }
    lappend keyed [concat [restitch_key [expr {$xs / $count}] [expr {$ys / $count}] $die_top $band] [list $members]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[restitch_tree_walk [lindex $entry 2] [expr {$depth + 1}] $die_top $band]
  }
  return $ordered
}

# The scan order of each of the level's own chains (those with no block), as stitched and as reordered by leaf.
proc restitch_orders {block band_height walk} {
  lassign [trace_scan_chains $block] chains visited errors
  if {[llength $errors]} {
    error "scan restitch: the chains do not trace: [join $errors {; }]"
  }
  set die_top [[$block getDieArea] yMax]
  set band [expr {int(round($band_height * [[$block getDataBase] getDbuPerMicron]))}]
  set orders {}
  foreach chain $chains {
    if {[dict get $chain block] ne "" || [dict get $chain flops] < 3} continue
    # the chain's registers in scan order
    set inst [$block findInst [dict get $chain first]]
    set order [list $inst]
    while {[llength $order] < [dict get $chain flops]} {
      set next ""
      foreach endpoint [scan_endpoints [[$inst findITerm QN] getNet]] {
        if {[lindex $endpoint 0] eq "si"} {
          set next [[lindex $endpoint 1] getInst]
        }
      }
      if {$next eq ""} {
        error "scan restitch: chain [dict get $chain input] ends early after [$inst getName]"
      }
      lappend order $next
      set inst $next
    }
    set first [lindex $order 0]
    set last [lindex $order end]
    set inner [lrange $order 1 end-1]

    # group the inner registers by leaf, and order the leaves by a walk of the clock tree (or by their centres alone)
    set groups [dict create]
    foreach inst $inner {
      dict lappend groups [restitch_leaf $inst] $inst
    }
    set keyed {}
    dict for {leaf members} $groups {
      set xs 0.0
      set ys 0.0
      foreach inst $members {
        lassign [restitch_centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set count [llength $members]
      set x [expr {$xs / $count}]
      set y [expr {$ys / $count}]
      set ancestors [expr {$walk eq "leaf" ? {} : [lrange [restitch_ancestors [lindex $members 0]] end-$walk end]}]
      lappend keyed [list $ancestors $x $y [restitch_key $x $y $die_top $band] $members]
    }
    if {$walk ne "leaf"} {
      set keyed [restitch_tree_walk $keyed 0 $die_top $band]
    } else {
      set keyed [lsort -command {apply {{a b} {
        set ka [lindex $a 3]
        set kb [lindex $b 3]
        if {[lindex $ka 0] != [lindex $kb 0]} { return [expr {[lindex $ka 0] < [lindex $kb 0] ? -1 : 1}] }
        return [expr {[lindex $ka 1] < [lindex $kb 1] ? -1 : ([lindex $ka 1] > [lindex $kb 1] ? 1 : 0)}]
      }}} $keyed]
    }
    # walk each leaf's registers from the one nearest the last register linked, to the nearest one left each time
    set new [list $first]
    foreach entry $keyed {
      set left [lindex $entry 4]
      while {[llength $left]} {
        lassign [restitch_centre [lindex $new end]] x0 y0
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [restitch_centre [lindex $left $i]] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lappend new [lindex $left $best]
        set left [lreplace $left $best $best]
      }
    }
    lappend new $last
    lappend orders [list $order $new]
  }
  return $orders
}

# Reorder the level's own chains by leaf; return the links sharing a leaf and not, before and after.
proc restitch_scan_chains {block band_height walk} {
  set before {0 0}
  set after {0 0}
  set dead {}
  foreach pair [restitch_orders $block $band_height $walk] {
    lassign $pair order new
    set before [lmap a $before b [restitch_count $order] {expr {$a + $b}}]
    set after [lmap a $after b [restitch_count $new] {expr {$a + $b}}]

    # link each register's scan-in pin straight to its new predecessor's QN net
    for {set i 1} {$i < [llength $new]} {incr i} {
      set iterm [[lindex $new $i] findITerm SI]
      set old [$iterm getNet]
      set want [[[lindex $new [expr {$i - 1}]] findITerm QN] getNet]
      if {$old eq $want} continue
      $iterm disconnect
      $iterm connect $want
      lappend dead [$old getName]
    }
  }
  foreach name [lsort -unique $dead] {
    restitch_remove_dead $block $name
  }
  return [list $before $after]
}
