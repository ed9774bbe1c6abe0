# ECO stage

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/parasitics.tcl
source flow/$level/setup.tcl

# Take each ECO setting from the level's setup, else from the stage's default, and let the environment override it
# for a trial run (eco_hold_margin from ECO_HOLD_MARGIN).
foreach {name value} {
  eco_slew_margin 10
  eco_setup_margin 5
  eco_hold_margin 5
  eco_clock_repair 0
  eco_clock_slew_limit 100
  eco_clock_buffers {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  eco_reroute all
  eco_clock_wires route
  eco_setup_options {}
  eco_slow_net_buffer BUFx12f_ASAP7_75t_R
  eco_extracted_repair 0
} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  } elseif {![info exists $name]} {
    set $name $value
  }
  puts "$name = [set $name]"
}
if {$eco_reroute ni {all changed}} {
  error "eco_reroute must be all or changed"
}
if {$eco_clock_wires ni {keep route}} {
  error "eco_clock_wires must be keep or route"
}
if {$eco_clock_wires eq "keep" && $eco_clock_repair} {
  error "eco_clock_wires keep needs eco_clock_repair 0, since a repaired clock net loses its wires"
}

# One session repairs one mode, because the port budgets of each mode's constraints are taken at the mean clock
# arrival, which cannot be read while a second mode or its clocks are loaded. A make target chains func, shift and
# func again from the routed database, and only the last session routes (ECO_ROUTE=1).
set mode $::env(ECO_MODE)
set stage [file rootname $::env(ECO_OUT)]
set routing [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
set reference $out/[expr {[info exists ::env(ECO_REFERENCE)] ? $::env(ECO_REFERENCE) : "5_route.odb"}]
# Read the base's constraints of the mode, or those that ECO_CONSTRAINTS names with %s for the mode (the ECO revision's).
set sdc [format [expr {[info exists ::env(ECO_CONSTRAINTS)] ? $::env(ECO_CONSTRAINTS) : "constraints/${design}_%s.sdc"}] $mode]
if {$mode ni {func shift} || ![file exists $sdc]} {
  error "ECO_MODE must be func or shift, with its constraints in $sdc"
}
puts "ECO session: $mode from $::env(ECO_IN) to $::env(ECO_OUT), routing $routing, against $reference"

read_db $out/$::env(ECO_IN)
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
set clock_tree_built 1
read_sdc $sdc
set_max_transition -clock_path $clock_slew_limit [all_clocks]
source $kit_rc_script
source flow/$level/clock.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Take the fill out before the estimates, whose callbacks would otherwise count its supply pins as changes. Estimate
# from placement: the repairs' estimates from global routes on a routed database stopped on RSZ-0074 (a route that
# reaches one of a net's two pins).
remove_fillers
global_route -allow_congestion
estimate_parasitics -placement

# Extract the routed wires and give each corner the parasitics by its own read. The read drops the estimates, so
# estimate again each net that an earlier session left without wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/$stage.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/$stage.spef
}
set estimated 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {![$db_net isSpecial] && [$db_net getWire] eq "NULL"} {
    est::estimate_parasitic_net $net
    incr estimated
  }
}
puts "parasitics: $estimated nets without wires estimated from placement"
check_parasitics_read

# Worst slew on the pins of clock nets, over both corners, as {ps pin net}.
proc worst_clock_net_slews {limit} {
  set found {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst > $limit} {
      lappend found [list $worst $worst_pin $db_net]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

proc report_eco {when} {
  set line [format "%s %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations" $when $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set clock [lindex [worst_clock_net_slews 0.0] 0]
  if {[llength $clock]} {
    append line [format ", clock nets at most %.1f ps at %s" [lindex $clock 0] [lindex $clock 1]]
  }
  report_line $line
}

proc report_line {line} {
  puts $line
  set file [open $::out/reports/$::stage.rpt a]
  puts $file $line
  close $file
}

# Key each net by its pins, their cells and places, so that a net whose pins changed or moved loses its wires.
proc net_signatures {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Key each standard cell by its master and place, fill aside.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set filler 0
    foreach pattern $::fill_patterns {
      if {[string match $pattern [$master getName]]} {
        set filler 1
      }
    }
    if {$filler} continue
    dict set places [$inst getName] [list [$master getName] [$inst getLocation]]
  }
  return $places
}

# Count the cells added, resized and moved from one record to the next, and the existing cells that moved unchanged.
proc compare_cells {before after} {
  set counts {added 0 removed 0 resized 0 moved_resized 0 moved_unchanged 0}
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [lindex $record 0]} {
      dict incr counts resized
      if {$location ne [lindex $record 1]} {
        dict incr counts moved_resized
      }
    } elseif {$location ne [lindex $record 1]} {
      dict incr counts moved_unchanged
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

# Count the signal nets that have wires.
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Decode a wire into the calls that encode it again: paths, branches at junctions, points, vias, patches and pins.
# A branch's first point is the junction's own, so it goes into the branch, with its extension if it has one.
proc wire_items {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set junction [expr {$opcode == $odb::dbWireDecoder_PATH ? "" : [$decoder getJunctionValue]}]
      set rule ""
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [$decoder getRule]
      }
      if {$opcode == $odb::dbWireDecoder_PATH} {
        lappend items [list path $layer $type $rule]
      } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
        lappend items [list short $junction $layer $type $rule]
      } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
        lappend items [list virtual $junction $layer $type $rule]
      } elseif {[$decoder next] == $odb::dbWireDecoder_POINT} {
        lappend items [list junction $junction $layer $type $rule {*}[$decoder getPoint]]
      } else {
        lappend items [list junction $junction $layer $type $rule {*}[$decoder getPoint_ext]]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # getRect has no Tcl binding, so take the patch's four offsets from the encoding after its opcode.
      set index [$decoder getJunctionId]
      lappend items [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$decoder getBTerm]]
    } else {
      odb::delete_dbWireDecoder $decoder
      error "net [[$wire getNet] getName]: its wire has a rule inside a path, which cannot be encoded again"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $items
}

# Write a net's wire again from its items. The calls repeat the encoding entry for entry, so that the junctions keep
# their indices.
proc encode_wire {net items} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    set values [lassign $item kind]
    switch $kind {
      path {
        lassign $values layer type rule
        $encoder newPath $layer $type {*}$rule
      }
      short {
        lassign $values junction layer type rule
        $encoder newPathShort $junction $layer $type {*}$rule
      }
      virtual {
        lassign $values junction layer type rule
        $encoder newPathVirtualWire $junction $layer $type {*}$rule
      }
      junction {
        lassign $values junction layer type rule x y extension
        if {$extension eq ""} {
          $encoder newPath $junction $type {*}$rule
        } else {
          $encoder newPathExt $junction $extension $type {*}$rule
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addVia {*}$values
      }
      tech_via {
        $encoder addTechVia {*}$values
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm {*}$values
      }
      bterm {
        $encoder addBTerm {*}$values
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Give every path of a wire's items one type.
proc typed_items {items type} {
  lmap item $items {
    switch [lindex $item 0] {
      path {
        lreplace $item 2 2 $type
      }
      short - virtual - junction {
        lreplace $item 3 3 $type
      }
      default {
        set item
      }
    }
  }
}

# The shapes of a wire as odb draws them: segments by layer and box, vias by name and place.
proc wire_shapes {wire} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  set shapes {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return [lsort $shapes]
}

# Lay a wire's items out as detailed_route writes its own wires, every segment, via and patch a path of its own. It
# reads no other encoding right: on a wire of junctions and vias inside paths, as extraction leaves them, it lost
# segments and stopped on DRT-0206.
proc flat_items {items} {
  set flat {}
  set current {}
  foreach item $items {
    set values [lassign $item kind]
    switch $kind {
      path {
        lassign $values layer type rule
        set current {}
      }
      short - virtual {
        lassign $values junction layer type rule
        set current {}
      }
      junction {
        lassign $values junction layer type rule x y extension
        set current [list $x $y {*}$extension]
      }
      point {
        lassign $values x y
        if {[llength $current] && ([lindex $current 0] != $x || [lindex $current 1] != $y)} {
          lappend flat [list path $layer $type [layer_rule $rule $layer]] [list point {*}$current] $item
        }
        if {[llength $values] == 3 || [llength $current] == 0 || [lindex $current 0] != $x || [lindex $current 1] != $y} {
          set current $values
        }
      }
      via - tech_via {
        set via [lindex $values 0]
        lappend flat [list path $layer $type [layer_rule $rule $layer]] [list point {*}[lrange $current 0 1]] $item
        set layer [expr {[[$via getTopLayer] getName] eq [$layer getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
        set current [lrange $current 0 1]
      }
      rect {
        lappend flat [list path $layer $type [layer_rule $rule $layer]] [list point {*}[lrange $current 0 1]] $item
      }
    }
  }
  return $flat
}

# A wire's items, decoded in another database, with each layer, rule, via and pin replaced by this block's own of the
# same name.
proc mapped_items {items block} {
  set tech [[ord::get_db] getTech]
  set mapped {}
  foreach item $items {
    set kind [lindex $item 0]
    switch $kind {
      path {
        set item [lreplace $item 1 1 [mapped_layer [lindex $item 1]]]
        set item [lreplace $item 3 3 [mapped_rule [lindex $item 3] $block]]
      }
      short - virtual - junction {
        set item [lreplace $item 2 2 [mapped_layer [lindex $item 2]]]
        set item [lreplace $item 4 4 [mapped_rule [lindex $item 4] $block]]
      }
      via {
        set item [list via [mapped_object [$block findVia [[lindex $item 1] getName]] "via [[lindex $item 1] getName]"]]
      }
      tech_via {
        set item [list tech_via [mapped_object [$tech findVia [[lindex $item 1] getName]] "via [[lindex $item 1] getName]"]]
      }
      iterm {
        set iterm [lindex $item 1]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set inst [$block findInst [[$iterm getInst] getName]]
        if {$inst eq "NULL"} {
          error "pin $name of the reference has no instance here"
        }
        set item [list iterm [mapped_object [$inst findITerm [[$iterm getMTerm] getName]] "pin $name"]]
      }
      bterm {
        set name [[lindex $item 1] getName]
        set item [list bterm [mapped_object [$block findBTerm $name] "port $name"]]
      }
    }
    lappend mapped $item
  }
  return $mapped
}

proc mapped_object {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "$what of the reference has no match here"
  }
  return $object
}

proc mapped_layer {layer} {
  mapped_object [[[ord::get_db] getTech] findLayer [$layer getName]] "layer [$layer getName]"
}

# A layer rule of a non-default rule, block or technology, by the rule's name and the layer's.
proc mapped_rule {rule block} {
  if {$rule eq ""} {
    return ""
  }
  set name [[$rule getNonDefaultRule] getName]
  set ndr [$block findNonDefaultRule $name]
  if {$ndr eq "NULL"} {
    set ndr [[[ord::get_db] getTech] findNonDefaultRule $name]
  }
  mapped_object $ndr "non-default rule $name"
  mapped_object [$ndr getLayerRule [mapped_layer [$rule getLayer]]] "rule $name on [[$rule getLayer] getName]"
}

# A non-default rule's rule for another layer.
proc layer_rule {rule layer} {
  if {$rule eq ""} {
    return ""
  }
  set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
  return [expr {$layer_rule eq "NULL" ? "" : $layer_rule}]
}

# A net's pins, their cells and places, as one sorted list.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The next stronger cell of a cell's family (same function and threshold voltage), or "" if there is none.
proc stronger_master {name} {
  if {![regexp {^(.*)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast suffix]} {
    return ""
  }
  set strength [string map {p .} $drive]
  set best ""
  set best_strength 0.0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set candidate [$master getName]
      if {![regexp {^(.*)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $candidate -> other_family other_drive other_fast other_suffix]} continue
      if {$other_family ne $family || $other_suffix ne $suffix} continue
      set allowed 1
      foreach pattern $::kit_dont_use {
        if {[string match $pattern $candidate]} {
          set allowed 0
        }
      }
      set other_strength [string map {p .} $other_drive]
      if {!$allowed || $other_strength <= $strength} continue
      if {$best eq "" || $other_strength < $best_strength} {
        set best $candidate
        set best_strength $other_strength
      }
    }
  }
  return $best
}

close [open $out/reports/$stage.rpt w]
report_eco before
report_line "[wired_nets] signal nets have wires"
set block [ord::get_db_block]
set nets_before [net_signatures]
set cells_before [cell_places $block]

# Freeze the clock network unless its repair is asked for: no tool may change a clock net, and the nets' signatures
# below show that their drivers and sinks kept their masters and places. Setting the sinks dont_touch as well stops
# hold repair on their outputs (RSZ-3009).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets [$net getName]
  }
}
set frozen {}
if {!$eco_clock_repair} {
  foreach name $clock_nets {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    lappend frozen $net
  }
  puts "clock network frozen: [llength $frozen] clock nets dont_touch"
}

# Take the clock nets' wires from the reference database (the base's final one), which the route must leave exactly as
# they are (eco_clock_wires keep), and write them into this one. This session's own wires will not do: extraction, in
# this session and in the earlier ones, has encoded them again and dropped shapes (the slice revision's clock nets read
# 4,378 M2 minimum-area violations at sign-off when kept so).
set clock_wires {}
if {$routing && $eco_clock_wires eq "keep"} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference
  set reference_block [[$reference_db getChip] getBlock]
  set reference_pins [net_signatures $reference_block]
  foreach name $clock_nets {
    set net [$block findNet $name]
    set reference_net [$reference_block findNet $name]
    if {$reference_net eq "NULL" || ![dict exists $reference_pins $name]
        || [dict get $reference_pins $name] ne [dict get $nets_before $name]} {
      error "clock net $name does not have the pins that it has in $reference"
    }
    if {[$reference_net getWire] eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        error "clock net $name has no wires in $reference to keep"
      }
      continue
    }
    set items [mapped_items [wire_items [$reference_net getWire]] $block]
    set shapes [wire_shapes [$reference_net getWire]]
    encode_wire $net $items
    if {[wire_items [$net getWire]] ne $items || [wire_shapes [$net getWire]] ne $shapes} {
      error "clock net $name: its wire in $reference, written into this database, has other shapes"
    }
    dict set clock_wires $name [list [dict get $nets_before $name] $items $shapes]
  }
  odb::dbDatabase_destroy $reference_db
  report_line "route: the wires of [dict size $clock_wires] clock nets taken from $reference"
}

# Open an incremental global route, which records every net that the repairs touch.
global_route -start_incremental

# Repair slew and capacitance on the extracted wires, with a margin for the new wires' estimates, in both modes: nets
# that only shift switches, such as the scan enable's to the clock gates' SE pins, are constant in func and left out.
# With eco_extracted_repair, also record the nets over the repair's target on the extracted wires, since
# repair_design times placement estimates, under which a net routed far longer than its estimate reads as met.
if {$eco_extracted_repair} {
  set extracted_target [expr {[sta::max_slew_check_limit] * (1.0 - $eco_slew_margin / 100.0)}]
  set extracted_slow {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $extracted_target} {
      lappend extracted_slow [list [$db_net getName] $worst [[$driver getInst] getName] [net_pins $db_net]]
    }
  }
  report_line [format "%d nets over %.1f ps on the extracted wires before repair_design" [llength $extracted_slow] $extracted_target]
}

repair_design -slew_margin $eco_slew_margin

# Step up the driver of each net that was over the target on the extracted wires and that repair_design left as it
# was, to the next stronger cell of its family.
if {$eco_extracted_repair} {
  set stepped 0
  set unchanged 0
  foreach entry $extracted_slow {
    lassign $entry name worst driver pins
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [net_pins $db_net] ne $pins} continue
    incr unchanged
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      puts [format "net %s: %.1f ps extracted, driver %s (%s) has no stronger step" $name $worst $driver $master]
      continue
    }
    replace_cell $driver $stronger
    incr stepped
    puts [format "net %s: %.1f ps extracted, driver %s now %s (was %s)" $name $worst $driver $stronger $master]
  }
  report_line "$unchanged of [llength $extracted_slow] nets over the target on the extracted wires were left by repair_design, and $stepped of them got a stronger driver"
}

# repair_design leaves out nets that hold a constant in the mode, such as the scan enable's to the clock gates under
# case analysis, but sign-off limits their transition too. Give the farther half of the loads of each signal net that
# is still over the repair's target a buffer of their own. Distances and the buffer's place are taken from the pins,
# not from the instances' origins: a slice's origin lies up to 170 um from its pins, and the clean run of 5130bff put
# a buffer for u_slice2/scan_en at the slice's corner, which left the net at 214 ps and its feed at 373 ps.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc repair_slow_nets {target buffer} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getITermCount] < 3} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    set loads {}
    lassign [pin_location $driver] x0 y0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [pin_location $iterm] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $pin $x $y]
    }
    if {$worst <= $target || [llength $loads] < 2} continue
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far]}]
    incr count
    insert_buffer -buffer_cell $buffer -load_pins [lmap load $far {lindex $load 1}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slow_net_[incr ::slow_net_buffers]_$::mode -net_name eco_slow_net_net_${::slow_net_buffers}_$::mode
    puts [format "net %s: %.1f ps over the target of %.1f ps, %d of its %d loads on a buffer" [$net getName] $worst $target \
      [llength $far] [llength $loads]]
  }
  return $count
}
set slow_net_buffers 0
set slew_target [expr {[sta::max_slew_check_limit] * (1.0 - $eco_slew_margin / 100.0)}]
report_line "[repair_slow_nets $slew_target $eco_slow_net_buffer] nets left over [format %.1f $slew_target] ps by repair_design got a buffer for their farther loads"
if {$mode eq "func"} {

  # Drive each clock net whose pins are over the limit from the next stronger clock buffer.
  if {$eco_clock_repair} {
    set ladder $eco_clock_buffers
    foreach entry [worst_clock_net_slews $eco_clock_slew_limit] {
      lassign $entry slew pin net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts [format "clock net %s: %.1f ps at %s, driven by a port" [$net getName] $slew $pin]
        continue
      }
      set inst [$driver getInst]
      set index [lsearch $ladder [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        puts [format "clock net %s: %.1f ps at %s, driven by %s, which has no stronger step" [$net getName] $slew $pin [[$inst getMaster] getName]]
        continue
      }
      set stronger [lindex $ladder [expr {$index + 1}]]
      replace_cell [$inst getName] $stronger
      puts [format "clock net %s: %.1f ps at %s, driver %s now %s" [$net getName] $slew $pin [$inst getName] $stronger]
    }
  }
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach object $frozen {
  $object setDoNotTouch 0
}

# Lock every cell that the repairs left as it was, so that legalization moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
  if {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count this session's changes, and all changes since the routed database for the 4% limit of the ECO revision.
set cells_after [cell_places $block]
set session [compare_cells $cells_before $cells_after]
report_line [format "cells in this %s session: %d added, %d resized (%d of them moved), %d removed, %d existing cells moved" $mode \
  [dict get $session added] [dict get $session resized] [dict get $session moved_resized] [dict get $session removed] \
  [dict get $session moved_unchanged]]
set routed [odb::dbDatabase_create]
odb::read_db $routed $reference
set cells_routed [cell_places [[$routed getChip] getBlock]]
odb::dbDatabase_destroy $routed
set total [compare_cells $cells_routed $cells_after]
set touched [expr {[dict get $total added] + [dict get $total resized] + [dict get $total moved_unchanged]}]
report_line [format "cells since the routed database: %d added, %d resized (%d of them moved), %d removed, %d existing cells moved, %d of %d standard cells (%.2f%%) added, resized or moved" \
  [dict get $total added] [dict get $total resized] [dict get $total moved_resized] [dict get $total removed] \
  [dict get $total moved_unchanged] $touched [dict size $cells_routed] [expr {100.0 * $touched / max([dict size $cells_routed], 1)}]]
if {[dict get $session moved_unchanged] > 0} {
  error "legalization moved [dict get $session moved_unchanged] cells that the repairs left unchanged"
}

# Take the wires off each net whose pins changed or moved, and stop if the frozen clock network changed.
set nets_after [net_signatures]
set changed {}
dict for {name signature} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
    dict set changed $name 1
  }
}
set clock_changed 0
foreach name $clock_nets {
  if {[dict exists $changed $name]} {
    incr clock_changed
  }
}
set unwired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
report_line "nets in this $mode session: [dict size $changed] changed or new, $clock_changed of them clock nets, $unwired still had wires, which were taken off, [wired_nets] signal nets keep theirs"
if {!$eco_clock_repair && $clock_changed > 0} {
  error "$clock_changed clock nets changed with the clock network frozen"
}
file delete {*}[glob -nocomplain $out/reports/${stage}_congestion.rpt]
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/${stage}_congestion.rpt
estimate_parasitics -placement
report_eco "after repair, estimated"
if {!$routing} {
  save_stage $stage
  exit
}
if {[file exists $out/reports/${stage}_congestion.rpt] && [file size $out/reports/${stage}_congestion.rpt] > 0} {
  error "the incremental global route left overflow, see $out/reports/${stage}_congestion.rpt"
}

# Route every signal net again from its guides (eco_reroute all), or only the nets without wires. The clock nets keep
# their wires in either case with eco_clock_wires keep.
if {$eco_reroute eq "all"} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_wires [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  set others [expr {[dict size $clock_wires] ? " other than clock nets" : ""}]
  report_line "route: the wires of all $unwired routed signal nets$others were taken off"
} else {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  report_line "route: $unrouted signal nets without wires, the rest keep theirs"
}

# Fill again, then route in detail and repair antennas.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $fill_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend fill_cells [$master getName]
      }
    }
  }
}
filler_placement [lsort -unique $fill_cells]
global_connect
check_placement -verbose

# Hold the kept clock wires as FIXED: detailed_route writes every ROUTED wire again, those that it left in place
# included, but never rips up or writes a FIXED one. Lay them out as its own wires first, and check that their shapes
# stay. Take their guides off, so that no router follows new ones.
dict for {name record} $clock_wires {
  lassign $record pins items shapes
  set held [typed_items [flat_items $items] FIXED]
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "clock net $name lost its wires before the route"
  }
  encode_wire $net $held
  if {[wire_items [$net getWire]] ne $held || [wire_shapes [$net getWire]] ne $shapes} {
    error "clock net $name: its wire, laid out again as FIXED, has other shapes"
  }
  $net clearGuides
}
if {[dict size $clock_wires]} {
  report_line "route: the wires of [dict size $clock_wires] clock nets held as FIXED, their guides taken off"
}

# Route in detail. A pin without access point (DRT-1231) can stop it on nets that kept their wires: take the wires off
# the nets that the error names, or off every signal net where it names none, and route again. Kept clock wires stay,
# and the stage stops if the error names a clock net.
if {[catch {detailed_route -output_drc $out/reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set named {}
  foreach {match name} [regexp -all -inline {[Nn]et ([^ ,;]+)} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      if {[dict exists $clock_wires $name]} {
        error "route: DRT-1231 names clock net $name, whose wires are kept"
      }
      lappend named $net
    }
  }
  if {![llength $named]} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $clock_wires [$net getName]]} {
        lappend named $net
      }
    }
  }
  foreach net $named {
    odb::dbWire_destroy [$net getWire]
  }
  report_line "route: DRT-1231, the wires of [llength $named] more nets taken off and detailed routing run again"
  detailed_route -output_drc $out/reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {[check_antennas -report_file $out/reports/${stage}_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $out/reports/${stage}_drc.rpt -verbose 1
}

# Write the kept clock wires back in their own encoding, and stop if the route changed any clock net's pins or wires.
if {[dict size $clock_wires]} {
  set nets_routed [net_signatures]
  set moved {}
  dict for {name record} $clock_wires {
    lassign $record pins items shapes
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict get $nets_routed $name] ne $pins
        || [wire_items [$net getWire]] ne [typed_items [flat_items $items] FIXED]} {
      lappend moved $name
      continue
    }
    encode_wire $net $items
    if {[wire_items [$net getWire]] ne $items || [wire_shapes [$net getWire]] ne $shapes} {
      lappend moved $name
    }
  }
  set kept [expr {[dict size $clock_wires] - [llength $moved]}]
  report_line "route: $kept of [dict size $clock_wires] clock nets kept their pins and wires exactly"
  if {[llength $moved]} {
    save_stage ${stage}_clock_wires
    error "the route changed [llength $moved] clock nets, such as [lrange $moved 0 4], see $out/${stage}_clock_wires.odb"
  }
}
save_stage $stage
set violations [drt::detailed_route_num_drvs]
report_line "ECO route left $violations violations"
if {$violations > 0 || ![design_is_routed]} {
  file rename -force $out/$stage.odb $out/${stage}_violations.odb
  error "the ECO route left $violations violations or unrouted nets, see $out/reports/${stage}_drc.rpt"
}

# Extract the new routes and report the mode on them.
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/$stage.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/$stage.spef
}
check_parasitics_read
report_eco "after route, extracted"
