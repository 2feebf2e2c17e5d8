# ============================================================================
# outline_check.tcl : core aspect ratio and starting utilization
# ============================================================================

set aspect_target      1.3
set aspect_tolerance   0.01
set utilization_target 52.0
set utilization_margin 2.0

proc fail {message} {
  puts "outline-check: $message"
  puts "outline-check FAIL"
  exit 1
}

if {![info exists ::env(CHECK_FLOORPLAN_DB)] || ![file readable $::env(CHECK_FLOORPLAN_DB)]} {
  fail "cannot read floorplan database '[expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : {}}]'"
}
set floorplan_path $::env(CHECK_FLOORPLAN_DB)
set final_path [expr {[info exists ::env(CHECK_FINAL_DB)] ? $::env(CHECK_FINAL_DB) : ""}]

# ============================================================================
# Selftest copy
# ============================================================================

# With CHECK_BREAK_OUT set, the core loses its top tenth and the rows
# there, and the copy is written there.
if {[info exists ::env(CHECK_BREAK_OUT)] && $::env(CHECK_BREAK_OUT) ne ""} {
  read_db $floorplan_path
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cut [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 10}]
  set removed 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $cut} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
  write_db $::env(CHECK_BREAK_OUT)
  puts "outline-check selftest: core cut at y [expr {$cut / double([$block getDbUnitsPerMicron])}] um, $removed rows removed, in $::env(CHECK_BREAK_OUT)"
  exit 0
}

# ============================================================================
# Measurement
# ============================================================================

# Cell area counts logic cells and macros. Tap, fill and decap cells are
# given apart, since the starting figure is taken before they are placed.
proc measure {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "read_db $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
  set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
  if {$core_width <= 0 || $core_height <= 0} {
    fail "$path has no core area (no rows)"
  }
  set cells 0.0
  set macros 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {$core_width * $core_height}]
  set result [dict create \
    die [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    core [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \
    width $core_width height $core_height aspect [expr {$core_height / $core_width}] \
    cells $cells macros $macros physical $physical \
    utilization [expr {100.0 * ($cells + $macros) / $core_area}] \
    with_physical [expr {100.0 * ($cells + $macros + $physical) / $core_area}]]
  odb::dbDatabase_destroy $db
  return $result
}

proc describe {label path figures} {
  dict with figures {
    puts [format "outline-check %s %s: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f), height/width %.4f" \
      $label [file tail $path] [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] \
      $width $height [lindex $core 0] [lindex $core 1] $aspect]
    puts [format "outline-check %s %s: cells %.1f um2, macros %.1f um2, utilization %.2f%%, %.2f%% with %.1f um2 of tap, fill and decap" \
      $label [file tail $path] $cells $macros $utilization $with_physical $physical]
  }
}

# ============================================================================
# Floorplan and final layout
# ============================================================================

set reasons {}
set floorplan [measure $floorplan_path]
describe floorplan $floorplan_path $floorplan
set aspect [dict get $floorplan aspect]
set utilization [dict get $floorplan utilization]
if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
  lappend reasons [format "height/width %.4f is more than %.0f%% from %.2f" $aspect [expr {100 * $aspect_tolerance}] $aspect_target]
}
if {abs($utilization - $utilization_target) > $utilization_margin} {
  lappend reasons [format "starting utilization %.2f%% is more than %.1f points from %.1f%%" \
    $utilization $utilization_margin $utilization_target]
}

# The outline is fixed at RTL freeze, so the final layout must keep it.
if {$final_path eq ""} {
  puts "outline-check: no final database given, the floorplan alone is judged"
} elseif {![file readable $final_path]} {
  lappend reasons "cannot read final database $final_path"
} else {
  set final [measure $final_path]
  describe final $final_path $final
  foreach box {die core} {
    if {[dict get $final $box] ne [dict get $floorplan $box]} {
      lappend reasons "the final $box differs from the floorplan's"
    }
  }
}

foreach reason $reasons {
  puts "outline-check: $reason"
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
puts [format "outline-check core %.3f x %.3f um height/width %.4f (limit %.2f +-%.0f%%) starting utilization %.2f%% (%.0f +-%.0f) %s" \
  [dict get $floorplan width] [dict get $floorplan height] $aspect $aspect_target [expr {100 * $aspect_tolerance}] \
  $utilization $utilization_target $utilization_margin $verdict]
exit [expr {[llength $reasons] ? 1 : 0}]
