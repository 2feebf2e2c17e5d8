# ============================================================================
# cells_per_unit.tcl : cell count per unit from the Yosys statistics
# ============================================================================

set stat_file [lindex $argv 0]
set channel [open $stat_file r]
set lines [split [read $channel] "\n"]
close $channel

# Yosys names a kept module TYPE$PARENT.INSTANCE and counts only its own
# cells in each module section, so summing by type counts every cell once.
set module ""
set hierarchy_total 0
set cells [dict create]
set areas [dict create]
set flops [dict create]
set instances [dict create]
foreach line $lines {
  if {$line eq "=== design hierarchy ==="} {
    set module design
    continue
  }
  if {[regexp {^=== (\S+) ===$} $line -> name]} {
    set module $name
    continue
  }
  if {$module eq "" || $module eq "design"} {
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count] && $module eq "design"} {
      set hierarchy_total $count
    }
    continue
  }
  set unit [lindex [split $module {$}] 0]
  if {[regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> count area]} {
    dict incr cells $unit $count
    dict incr instances $unit
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
      dict set flops $unit 0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(DFF|SDF|ICG)\S*$} $line -> count kind]} {
    if {$kind ne "ICG"} {
      dict incr flops $unit $count
    }
  }
}

# ---------------------------------------------------------------- table
set total 0
puts [format "%-16s %9s %9s %9s %11s" unit instances cells flops area_um2]
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  incr total $count
  puts [format "%-16s %9d %9d %9d %11.1f" $unit [dict get $instances $unit] $count \
    [dict get $flops $unit] [dict get $areas $unit]]
}
puts [format "%-16s %9s %9d" total "" $total]

if {$hierarchy_total != 0 && $hierarchy_total != $total} {
  puts stderr "cells_per_unit: sum $total differs from the hierarchy total $hierarchy_total"
  exit 1
}
