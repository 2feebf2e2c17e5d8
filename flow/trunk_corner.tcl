# ============================================================================
# trunk_corner.tcl : the router's checker over the nets of the last round
# ============================================================================

# Procedures of the three stages that follow the last ECO round
# (flow/corner_check.tcl, flow/corner_keepout.tcl, flow/corner_repair.tcl).
# The router does not judge corner spacing against a held trunk, so a net
# that the last round routes beside one can keep a fault that its own
# count never shows. drt::check_drc, run over an area with the trunks as
# routed wire, reports it.

# Keep-outs round trunk wire, grown as in flow/drc_repair.tcl: a
# neighbour kept at the plain spacing from one, even diagonally, stands
# clear of the corner rule.
set ::corner_keepout_grow {M2 8 M3 8 M4 24 M5 24}

# The router's checker runs over each net's wire box grown by this margin
# (in um), which covers any fault that names the net and the nearby
# stretches of the neighbours that the router's repair may have ripped up
# and routed again beside it. It does not cover a neighbour's stretch
# that was routed again further away.
set ::corner_check_margin_um 2.0

set ::corner_metal_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Nets listed one name a line, as flow/eco.tcl writes them
proc corner_names_read {file} {
  if {![file exists $file]} {
    error "trunk_corner: $file is missing"
  }
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

proc corner_names_write {file names} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

# Boxes {x_min y_min x_max y_max} (database units) of the wires of the
# named nets, each grown by the margin, merged where they overlap. A named
# net that is not in the design stops the stage; one without wire has no
# box.
proc corner_net_boxes {names} {
  set block [ord::get_db_block]
  set margin [expr {round($::corner_check_margin_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_corner: net $name is not in the design"
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set shapes [wire_layer_boxes [$net getWire] $::corner_metal_layers]
    if {[llength $shapes] == 0} {
      continue
    }
    lassign [lindex $shapes 0] - x_min y_min x_max y_max
    foreach shape $shapes {
      lassign $shape - x0 y0 x1 y1
      set x_min [expr {min($x_min, $x0)}]
      set y_min [expr {min($y_min, $y0)}]
      set x_max [expr {max($x_max, $x1)}]
      set y_max [expr {max($y_max, $y1)}]
    }
    lappend boxes [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                        [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset result $index [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                                   [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# The router's checker over each box. Returns the faults as
# {type layer {x0 y0 x1 y1 (um)} nets}, with the nets named as in the
# database. A missing report or a line that does not parse stops the
# stage. The checker's marker categories are taken out of the database
# again, so that no written database holds them.
proc corner_check_boxes {boxes report_stem} {
  set block [ord::get_db_block]
  set faults {}
  set index 0
  foreach box $boxes {
    set report ${report_stem}_$index.rpt
    set marker corner_check_$index
    file delete -force $report
    drt::check_drc -box $box -output_file $report -marker_name $marker
    if {![file exists $report]} {
      error "trunk_corner: the router's checker wrote no report for box $box"
    }
    set category [$block findMarkerCategory $marker]
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set type {}
    set nets {}
    foreach line $lines {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set nets {}
      } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
          }
        }
      } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
                  $line -> x0 y0 x1 y1 layer]} {
        lappend faults [list $type $layer [list $x0 $y0 $x1 $y1] $nets]
      } elseif {[string trim $line] ne ""} {
        error "trunk_corner: unparsed line in $report: $line"
      }
    }
    incr index
  }
  return $faults
}

# Splits the faults into those that name a trunk (against another net or
# alone) and the rest, and prints each.
proc corner_split_faults {faults trunk_names stage} {
  set against {}
  set others {}
  foreach fault $faults {
    lassign $fault type layer box nets
    set trunk 0
    foreach name $nets {
      if {$name in $trunk_names} {
        set trunk 1
      }
    }
    if {$trunk} {
      lappend against $fault
      puts "$stage: fault against a trunk: $type on $layer at $box um, nets $nets"
    } else {
      lappend others $fault
      puts "$stage: fault of no trunk: $type on $layer at $box um, nets $nets"
    }
  }
  return [list $against $others]
}
