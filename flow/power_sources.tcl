# ============================================================================
# power_sources.tcl : M9 feed points under the SoC bumps, as TOML
# ============================================================================

# openroad -exit -no_init flow/power_sources.tcl, with FLOW_DIR set
#
# The SoC's bumps stand 50 um apart for each rail, the two rails offset by
# 25 um in x and y, on a grid that starts 25 um from the block's lower left
# corner, so the points stay on their straps while the outline grows. A
# bump's 16 um pad feeds every M9 strap of its rail beneath it, at four
# points along the strap.
read_db $::env(FLOW_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 50.0
set first 25.0
set pad 16.0
set offsets {-6.0 -2.0 2.0 6.0}

foreach {net shift} {VDD 0.0 VSS 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      }
    }
  }
  set points {}
  set bumps 0
  for {set i 0} {$i < 6} {incr i} {
    for {set j 0} {$j < 6} {incr j} {
      set bump_x [expr {$first + $shift + $i * $pitch}]
      set bump_y [expr {$first + $shift + $j * $pitch}]
      set fed 0
      foreach strap $straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > $pad / 2} {
          continue
        }
        foreach offset $offsets {
          set y [expr {$bump_y + $offset}]
          if {$y > $low && $y < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  puts "# $net: $bumps bumps, [llength $points] points"
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
