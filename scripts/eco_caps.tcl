# ECO revision caps

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$level/setup.tcl

proc fail {message} {
  puts "ECO CAPS FAIL: $message"
  exit 1
}

# The specification's caps of the ECO revision, in percent.
set changed_limit 4.0
set hold_limit 10.0

# Read a database of its own, and key each standard cell by name with its master, place, orientation and area.
proc cell_records {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
  }
  set block [$chip getBlock]
  set units [[$database getTech] getDbUnitsPerMicron]
  set records {}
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
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set records [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $area]
  }
  odb::dbDatabase_destroy $database
  puts "eco caps: [dict size $records] standard cells in $path"
  return $records
}

set base_path $::env(BASE)
set revision_path $::env(DATABASE)
set base [cell_records $base_path]
set revision [cell_records $revision_path]
if {![dict size $base] || ![dict size $revision]} {
  fail "a database holds no standard cell"
}

# Compare the revision with the base, cell by cell.
set added {}
set resized {}
set moved {}
set removed {}
foreach {name record} $revision {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master location orient
  if {$master ne [lindex $record 0]} {
    lappend resized $name
  } elseif {$location ne [lindex $record 1] || $orient ne [lindex $record 2]} {
    lappend moved $name
  }
}
foreach name [dict keys $base] {
  if {![dict exists $revision $name]} {
    lappend removed $name
  }
}

# Count a removed cell as a change too, since the cap counts cells of the base that the revision touched.
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set changed_pct [expr {100.0 * $changed / [dict size $base]}]

# Sum the hold buffers, named hold* by the repair, over the revision's standard-cell area.
set cell_area 0.0
set hold_area 0.0
set added_hold_area 0.0
foreach {name record} $revision {
  set area [lindex $record 3]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* $name]} {
    set hold_area [expr {$hold_area + $area}]
    if {$name in $added} {
      set added_hold_area [expr {$added_hold_area + $area}]
    }
  }
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]

# report and judge
file mkdir $::env(OUT)
set report [open $::env(OUT)/eco_caps.rpt w]
set lines [list \
  "$level ECO revision: $revision_path against $base_path" \
  [format "cells changed: %d added, %d resized, %d moved, %d removed, %d of %d base cells (%.2f%%, at most %.1f%%)" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] $changed [dict size $base] $changed_pct $changed_limit] \
  [format "hold buffers: %.1f um2 of %.1f um2 standard cells (%.2f%%, under %.1f%%), %.1f um2 of them added by the revision" \
    $hold_area $cell_area $hold_pct $hold_limit $added_hold_area]]
foreach line $lines {
  puts "eco caps: $line"
  puts $report $line
}
foreach {kind names} [list moved $moved removed $removed] {
  foreach name [lrange $names 0 9] {
    puts $report "$kind $name"
  }
}
close $report

set misses {}
if {$changed_pct > $changed_limit} {
  lappend misses [format "%.2f%% of the base's cells changed, over %.1f%%" $changed_pct $changed_limit]
}
if {$hold_pct >= $hold_limit} {
  lappend misses [format "hold buffers take %.2f%% of the standard-cell area, not under %.1f%%" $hold_pct $hold_limit]
}
if {[llength $misses]} {
  fail [join $misses "; "]
}
puts "ECO CAPS PASS"
