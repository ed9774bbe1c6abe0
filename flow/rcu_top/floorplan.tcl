# Top floorplan

source flow/lib/pins.tcl
set block [ord::get_db_block]
lassign [site_size] site_width row_height

# find the slices by their index, and the line and log RAMs by name
set slices {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rcu_slice"} {
    regexp {\d+} [$inst getName] index
    lappend slices [list $index $inst]
  } elseif {[string match $line_ram_pattern [$inst getName]]} {
    dict set rams line $inst
  } elseif {[string match $log_ram_pattern [$inst getName]]} {
    dict set rams log $inst
  } else {
    error "[$inst getName] is a macro that the floorplan has no place for"
  }
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 4 || [dict size $rams] != 2} {
  error "the top needs four slices, a line RAM and a log RAM"
}

# derive the strip from the slice outline
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set band [expr {ceil($band_height / $row_height) * $row_height + [lindex $macro_halo 1]}]
set core_height [expr {ceil((2 * $band + $slice_height) / $row_height / 2) * 2 * $row_height}]

# Size the centre for the top's own cells with scan flops and growth, beside the two RAMs, counting the bands above and below it.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $kit_flop} {
    incr flops
  }
}
set db [ord::get_db]
set flop_master [$db findMaster $kit_flop]
set scan_master [$db findMaster $kit_scan_flop]
set scan_growth [expr {$flops * ([microns [$scan_master getWidth]] - [microns [$flop_master getWidth]]) * $row_height}]
set ram_area 0.0
dict for {use inst} $rams {
  set master [$inst getMaster]
  set ram_area [expr {$ram_area + ([microns [$master getWidth]] + 2 * [lindex $macro_halo 0]) * ([microns [$master getHeight]] + 2 * [lindex $macro_halo 1])}]
}
set centre_area [expr {($cell_area + $scan_growth) * $growth / $centre_utilization + $ram_area}]
set centre_width [expr {ceil($centre_area / ($slice_height + 2 * $band))}]
puts [format "top cells %.0f um2, scan growth %.0f um2, RAMs with halos %.0f um2: centre %.0f um wide" $cell_area $scan_growth $ram_area $centre_width]
set core_width [expr {ceil((4 * $slice_width + 2 * $channel_width + $centre_width) / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "slice %.2f x %.2f um: core %.2f x %.2f um" $slice_width $slice_height $core_width $core_height]

# draw the die and the rows
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit_tracks_script
set core_west $die_margin
set core_south $die_margin
set core_east [expr {$die_margin + $core_width}]

# place slice 0 | channel | slice 1 | centre | slice 2 | channel | slice 3 between the bands
set slice_y [snap [expr {$core_south + $band}] $row_height]
set slice_x [list \
  $core_west \
  [expr {$core_west + $slice_width + $channel_width}] \
  [expr {$core_east - 2 * $slice_width - $channel_width}] \
  [expr {$core_east - $slice_width}]]
foreach inst $slices x $slice_x {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# Block the channels between the outer slices, which carry wires only.
foreach x [list [expr {[lindex $slice_x 0] + $slice_width}] [expr {[lindex $slice_x 2] + $slice_width}]] {
  odb::dbBlockage_create $block [dbu $x] [dbu $slice_y] [dbu [expr {$x + $channel_width}]] [dbu [expr {$slice_y + $slice_height}]]
}

# Place the line RAM (MY) and the log RAM (R0) above the south band at the centre, facing each other across the apply
# logic, lifted off the band by ram_lift with a hard placement blockage under each, so that the band's wires under the
# RAMs get a routing channel of their own.
set centre_west [expr {[lindex $slice_x 1] + $slice_width + [lindex $macro_halo 0]}]
set centre_east [expr {[lindex $slice_x 2] - [lindex $macro_halo 0]}]
set ram_width [microns [[[dict get $rams log] getMaster] getWidth]]
set ram_y [snap [expr {$slice_y + $ram_lift}] $row_height]
place_macro -macro_name [[dict get $rams line] getName] -location [list $centre_west $ram_y] -orientation MY
place_macro -macro_name [[dict get $rams log] getName] -location [list [expr {$centre_east - $ram_width}] $ram_y] -orientation R0
set ram_channels {}
dict for {use inst} $rams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set channel [odb::dbBlockage_create $block [expr {[$box xMin] - [dbu [lindex $macro_halo 0]]}] \
    [dbu [expr {$slice_y - [lindex $macro_halo 1]}]] [expr {[$box xMax] + [dbu [lindex $macro_halo 0]]}] [$box yMin]]
  lappend ram_channels [$channel getBBox]
}

# Cut the rows around the macros, and drop the row pieces under 14 um, which would hold no tap.
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width

# Take out the taps that fell into the channels under the RAMs, which hold no cell: the placement check counts a cell
# in a hard blockage as out of the rows (71 taps on the first try).
set channel_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_tap} continue
  set box [$inst getBBox]
  foreach channel $ram_channels {
    if {[$box xMax] > [$channel xMin] && [$box xMin] < [$channel xMax] && [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
      odb::dbInst_destroy $inst
      incr channel_taps
      break
    }
  }
}
puts "taps taken out of the channels under the RAMs: $channel_taps"

# put clk at the centre of the north edge, the lanes, flush, AXI4-Lite and status around it, AXI4 and frees south
set centre [expr {$die_width / 2}]
place_edge_pin clk north $centre
place_pin_row [find_pins $north_pins] north $centre $north_pitch [list $centre]
place_pin_row [find_pins $south_pins] south $centre $south_pitch {}

# check that every signal pin has a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place on the floorplan"
  }
}
