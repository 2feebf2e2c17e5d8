# ============================================================================
# trunk_route.tcl : clock trunks routed first on M6 and M7, then held
# ============================================================================

# The detailed router takes the guides as a hint and has no layer range of
# its own for a net. With every net routed at once it took M2 to M5 for
# short trunk nets and beside the straps, however the guides were lifted
# (runs/08_closure_trials.rst, section 5). So the trunk nets are routed in
# a pass of their own, with M2 to M5 blocked outside a small window around
# each of their pins, and then held as fixed wire while every other net is
# routed around them (specification 9.1).
#
# A trunk net is a clock net whose loads are all buffers, inverters or
# clock-gate clock pins, as in scripts/layer_report.tcl, found from each
# port whose net is a clock net.

proc trunk_is_clock_cell {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(BUF|INV)} $name]} {
    return 1
  }
  return [expr {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc trunk_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      lappend queue $net
    }
  }
  if {[llength $queue] == 0} {
    error "trunk_route: no clock port"
  }
  set seen [dict create]
  set trunks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![trunk_is_clock_cell $iterm]} {
        set trunk 0
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$trunk && $loads > 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# ============================================================================
# Every other net out of the router's sight
# ============================================================================

# Their pins are disconnected and they are marked special without wire or
# guide, so that the router neither routes them nor takes their pins for
# obstacles of a net. (With the pins left on special nets, the router's
# write-back of access points crashed.) Their guides come back from the
# guide file. Ports stay connected.
proc trunk_mask_others {trunks guide_file} {
  set block [ord::get_db_block]
  write_guides $guide_file
  set keep [dict create]
  foreach net $trunks {
    dict set keep [$net getName] 1
  }
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      error "trunk_route: [$net getName] is already routed"
    }
    foreach iterm [$net getITerms] {
      lappend saved [list $iterm $net]
      $iterm disconnect
    }
    $net clearGuides
    $net setSpecial
  }
  return $saved
}

proc trunk_unmask_others {saved guide_file} {
  set nets [dict create]
  foreach item $saved {
    lassign $item iterm net
    $iterm connect $net
    dict set nets $net 1
  }
  foreach net [dict keys $nets] {
    $net clearSpecial
  }
  read_guides $guide_file
}

# ============================================================================
# M2 to M5 blocked outside the pin windows
# ============================================================================

# One window a pin: the pin's box grown by margin_um on each side, so that
# a pin under the M6 strap pair can still step clear of it on M5. Where the
# windows of two pins of one net would meet, both are cut back on the side
# that faces the other pin, to leave gap_um between them. Without the cut,
# the windows of pins a micron or so apart merged into a channel on M2 to
# M5, and the router joined those pins there. An empty gap_um leaves the
# windows uncut. The rest of the die is cut
# into bands at the windows' edges, and each band's gaps between windows
# become routing obstructions on each layer.
proc trunk_windows {boxes owners margin gap die} {
  lassign $die x_lo y_lo x_hi y_hi
  set windows {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    lappend windows [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                          [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  }
  if {$gap eq ""} {
    set count 0
  } else {
    set count [llength $boxes]
  }
  set order [lsort -integer -indices -index 0 $windows]
  for {set a 0} {$a < $count} {incr a} {
    set i [lindex $order $a]
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      set j [lindex $order $b]
      if {[lindex $windows $j 0] >= [lindex $windows $i 2] + $gap} {
        break
      }
      if {[lindex $owners $i] ne [lindex $owners $j]} {
        continue
      }
      set wi [lindex $windows $i]
      set wj [lindex $windows $j]
      if {[lindex $wj 0] >= [lindex $wi 2] + $gap || [lindex $wi 0] >= [lindex $wj 2] + $gap ||
          [lindex $wj 1] >= [lindex $wi 3] + $gap || [lindex $wi 1] >= [lindex $wj 3] + $gap} {
        continue
      }
      lassign [lindex $boxes $i] pxi0 pyi0 pxi1 pyi1
      lassign [lindex $boxes $j] pxj0 pyj0 pxj1 pyj1
      set dx [expr {max($pxj0 - $pxi1, $pxi0 - $pxj1)}]
      set dy [expr {max($pyj0 - $pyi1, $pyi0 - $pyj1)}]
      if {$dx < 0 && $dy < 0} {
        continue
      }
      # cut along the axis on which the pins stand further apart, never
      # into a pin's own box
      if {$dy >= $dx} {
        if {$pyi1 <= $pyj0} {
          set cut [expr {($pyi1 + $pyj0) / 2}]
          lset windows $i 3 [expr {max($pyi1, min([lindex $wi 3], $cut - $gap / 2))}]
          lset windows $j 1 [expr {min($pyj0, max([lindex $wj 1], $cut + $gap / 2))}]
        } else {
          set cut [expr {($pyj1 + $pyi0) / 2}]
          lset windows $j 3 [expr {max($pyj1, min([lindex $wj 3], $cut - $gap / 2))}]
          lset windows $i 1 [expr {min($pyi0, max([lindex $wi 1], $cut + $gap / 2))}]
        }
      } else {
        if {$pxi1 <= $pxj0} {
          set cut [expr {($pxi1 + $pxj0) / 2}]
          lset windows $i 2 [expr {max($pxi1, min([lindex $wi 2], $cut - $gap / 2))}]
          lset windows $j 0 [expr {min($pxj0, max([lindex $wj 0], $cut + $gap / 2))}]
        } else {
          set cut [expr {($pxj1 + $pxi0) / 2}]
          lset windows $j 2 [expr {max($pxj1, min([lindex $wj 2], $cut - $gap / 2))}]
          lset windows $i 0 [expr {min($pxi0, max([lindex $wi 0], $cut + $gap / 2))}]
        }
      }
    }
  }
  return [lmap window $windows {
    lassign $window a b c d
    list [expr {max($x_lo, $a)}] [expr {max($y_lo, $b)}] [expr {min($x_hi, $c)}] [expr {min($y_hi, $d)}]
  }]
}

proc trunk_obstruction_rects {windows die} {
  lassign $die x_lo y_lo x_hi y_hi
  set edges [list $y_lo $y_hi]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y_a [lindex $edges $i]
    set y_b [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      if {[lindex $window 1] <= $y_a && [lindex $window 3] >= $y_b} {
        lappend spans [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set x $x_lo
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {$a > $x} {
        lappend rects [list $x $y_a $a $y_b]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $x_hi} {
      lappend rects [list $x $y_a $x_hi $y_b]
    }
  }
  return $rects
}

proc trunk_block_lower_layers {trunks margin_um gap_um layer_names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set boxes {}
  set owners {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend owners [$net getName]
    }
  }
  set gap [expr {$gap_um eq "" ? "" : round($gap_um * $dbu)}]
  set windows [trunk_windows $boxes $owners [expr {round($margin_um * $dbu)}] $gap $die]
  set rects [trunk_obstruction_rects $windows $die]
  # Each obstruction counts as wire of the layer's minimum width, so that
  # the router keeps the plain spacing from it and not that of wide metal.
  set obstructions {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  puts "trunk_route: [llength $boxes] pin windows, [llength $rects] obstructions on each of $layer_names"
  return $obstructions
}

# ============================================================================
# Routed trunks held as fixed wire
# ============================================================================

# Each held net gets its wire copied shape for shape into a special wire,
# and its pins and guides are taken off, so that the router keeps clear of
# it and does not route it again. The router drops the regular wire of a
# special net when it writes its result, so the wire is detached from the
# net while the router runs. Release attaches it again, puts the pins and
# guides back and drops the copy.
set ::trunk_held_guides {}
set ::trunk_held_wires {}

proc trunk_hold {nets} {
  set saved {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk_route: [$net getName] has no wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
            [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach iterm [$net getITerms] {
      lappend saved [list $iterm $net]
      $iterm disconnect
    }
    foreach guide [$net getGuides] {
      lappend ::trunk_held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    lappend ::trunk_held_wires [list $net $wire]
    $wire detach
    $net setSpecial
  }
  return $saved
}

proc trunk_release {nets saved} {
  foreach item $::trunk_held_wires {
    lassign $item net wire
    $wire attach $net
  }
  set ::trunk_held_wires {}
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  foreach item $saved {
    lassign $item iterm net
    $iterm connect $net
  }
  foreach item $::trunk_held_guides {
    lassign $item net layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
  set ::trunk_held_guides {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "trunk_route: [$net getName] lost its wire while held"
    }
  }
}

# ============================================================================
# Trunk nets with too much wire below M6
# ============================================================================

# The layer report's rule (specification 9.1): off-layer wire over the
# net's pins, and the longest off-layer segment, each at most limit_um.
# Returns the nets that break it.
proc trunk_off_layer_nets {trunks limit_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set off_nets {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend off_nets $net
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    set off 0
    set longest 0
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                           $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $layer ni {M6 M7}} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          incr off $length
          set longest [expr {max($longest, $length)}]
        }
        set previous $point
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$off > $limit_um * $dbu * $pins || $longest > $limit_um * $dbu} {
      lappend off_nets $net
    }
  }
  return $off_nets
}
