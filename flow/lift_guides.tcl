# ============================================================================
# lift_guides.tcl : global-route guides of clock trunk nets onto M6 and M7
# ============================================================================

# A trunk net is a clock net whose loads are all buffers, inverters or clock
# gates. Its guides away from the pins are lifted onto the trunk layers, M2
# and M4 onto M6 and M3 and M5 onto M7, and each pin's via stack is carried
# up to M6. route.tcl keeps its own copy of this for the trunk nets into
# clock gates, and detail_route.tcl calls it for the other trunk nets.

proc lifted_layer {layer_name} {
  regexp {^M(\d)$} $layer_name -> level
  if {$level >= 6 || $level == 1} {
    return $layer_name
  }
  return [expr {$level % 2 == 0 ? "M6" : "M7"}]
}

proc guide_box_key {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# which: "gates" lifts the trunk nets that feed a clock gate, "others" the
# rest. Returns the number of nets lifted.
proc lift_trunk_guides {which} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lifted_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set gates 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master_name]} {
        incr gates
      } elseif {![regexp {^(BUF|INV)} $master_name]} {
        set trunk 0
      }
    }
    if {!$trunk || ($which eq "gates") != ($gates > 0)} {
      continue
    }

    # pin gcells and the top of each via stack there
    set stacks [dict create]
    foreach guide [$net getGuides] {
      if {[$guide isConnectedToTerm]} {
        dict set stacks [guide_box_key [$guide getBox]] 1
      }
    }
    set lift {}
    foreach guide [$net getGuides] {
      set key [guide_box_key [$guide getBox]]
      if {[dict exists $stacks $key]} {
        regexp {^M(\d)$} [[$guide getViaLayer] getName] -> top
        dict set stacks $key [expr {max([dict get $stacks $key], $top)}]
      } else {
        lappend lift [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$guide getBox]]
        odb::dbGuide_destroy $guide
      }
    }
    foreach item $lift {
      lassign $item layer_name via_name box
      set layers [lsort [list [lifted_layer $layer_name] [lifted_layer $via_name]]]
      odb::dbGuide_create $net [$tech findLayer [lindex $layers 0]] [$tech findLayer [lindex $layers 1]] $box 0
    }
    dict for {key top} $stacks {
      lassign $key x_min y_min x_max y_max
      set box [odb::new_Rect $x_min $y_min $x_max $y_max]
      for {set level $top} {$level < 6} {incr level} {
        odb::dbGuide_create $net [$tech findLayer M$level] [$tech findLayer M[expr {$level + 1}]] $box 0
      }
      odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M6] $box 0
    }
    incr lifted_nets
  }
  return $lifted_nets
}
