# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DB set

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
  puts "FAIL database $db_file cannot be read"
  exit 1
}
read_db $db_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- targets
set target_utilization 0.52
set utilization_margin 0.02
set target_aspect      1.30
set target_channel     32.0
set channel_tolerance  1.0
set min_halo           2.0
set min_row            14.0
set max_tap_gap        50.0
set max_slvt_share     0.32
set chain_count        16
set apb_chain          15
set signal_top_layer   M7
set supply_layers      {M1 M2 M5 M6 M7 M8 M9}
set supply_only_layers {M8 M9}

set failures 0
proc check {condition message} {
  global failures
  if {$condition} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_height / $core_width}]
check [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
  [format "core %.3f x %.3f um, aspect %.4f (target %.2f)" $core_width $core_height $aspect $target_aspect]
check [expr {[$die xMin] < [$core xMin] && [$die yMin] < [$core yMin] && [$die xMax] > [$core xMax] && [$die yMax] > [$core yMax]}] \
  [format "die %.3f x %.3f um holds the core with a margin" [um [$die dx]] [um [$die dy]]]

set synth_cells [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set synth_macros [odb::dbDoubleProperty_find $block synth_macro_area_um2]
if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
  check 0 "synthesized area recorded by the floorplan"
} else {
  set starting [expr {([$synth_cells getValue] + [$synth_macros getValue]) / $core_area}]
  # The outline is fixed since the RTL freeze, so a later netlist moves
  # the starting utilization, held to the outline check's margin.
  check [expr {abs($starting - $target_utilization) <= $utilization_margin}] \
    [format "starting utilization %.2f%% of synthesized cells and macros (target %.0f +-%.0f%%)" \
      [expr {100 * $starting}] [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "info utilization now %.1f%% (%d cells, %.1f um2, macros %.1f um2)" \
  [expr {100 * $utilization}] $cells $cell_area $macro_area]
check [expr {$slvt <= $max_slvt_share * $cells}] \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells \
    [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $max_slvt_share}]]

# ============================================================================
# Macros
# ============================================================================

set soft_buffer [dict create]
set parity {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
      if {[llength $indices] == 2} {
        dict set soft_buffer [lindex $indices 1] $inst
      }
    }
    fakeregfile_64x64 {
      lappend parity $inst
    }
  }
}
check [expr {[lsort -integer [dict keys $soft_buffer]] eq {0 1 2 3 4 5} && [llength $parity] == 1 && [llength $macros] == 7}] \
  "six soft-buffer macros 0 to 5 and one parity macro, nothing else"

# Pin side of a macro as placed, from the centre of its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count > $middle ? "east" : "west"}]
}

set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name lies inside the core"
  check [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name is not turned ([$inst getOrient]), so its M4 supply pins stay horizontal"
  lassign [$inst getOrigin] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name origin on the manufacturing grid"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $m4_tracks $center] < 0} {
      incr off_track
    }
  }
  check [expr {$off_track == 0}] "$name signal pins on M4 tracks ($off_track off track)"
  if {$halo eq "NULL"} {
    check 0 "$name has a halo"
  } else {
    check [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= round($min_halo * $dbu)}] \
      [format "%s halo at least %.1f um" $name $min_halo]
  }
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        check 0 "$name overlaps [$other getName]"
      }
    }
  }
}

if {[dict size $soft_buffer] == 6 && [llength $parity] == 1} {
  # columns, orientation and pin sides
  foreach macro {0 1 2 3 4 5} {
    set inst [dict get $soft_buffer $macro]
    if {$macro < 3} {
      check [expr {[$inst getOrient] eq "MY" && [pin_side $inst] eq "east"}] \
        "soft-buffer macro $macro in the west column is mirrored (MY), pins facing east"
    } else {
      check [expr {[$inst getOrient] eq "R0" && [pin_side $inst] eq "west"}] \
        "soft-buffer macro $macro in the east column is R0, pins facing west"
    }
  }
  foreach column {{0 1 2} {3 4 5}} {
    set x {}
    set stacked 1
    set previous ""
    foreach macro $column {
      set box [[dict get $soft_buffer $macro] getBBox]
      lappend x [$box xMin]
      if {$previous ne "" && [$box yMin] < [$previous yMax]} {
        set stacked 0
      }
      set previous $box
    }
    check [expr {[llength [lsort -unique $x]] == 1 && $stacked}] \
      "macros $column stand in one column, south to north in macro order"
  }
  set west_box [[dict get $soft_buffer 0] getBBox]
  set east_box [[dict get $soft_buffer 3] getBBox]
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  check [expr {abs($channel - $target_channel) <= $channel_tolerance}] \
    [format "central channel %.2f um (target %.0f um)" $channel $target_channel]
  check [expr {[$west_box yMin] == [$east_box yMin]}] "the two columns start at one height"

  # The parity macro lies in the south band, below the middle of the columns.
  set parity_box [[lindex $parity 0] getBBox]
  set top_box [[dict get $soft_buffer 2] getBBox]
  check [expr {([$parity_box yMin] + [$parity_box yMax]) / 2 < ([$west_box yMin] + [$top_box yMax]) / 2 && [$parity_box yMin] - [$core yMin] < round(1.0 * $dbu)}] \
    "parity macro on the south edge of the core"

  # channel utilization, against the block's
  set channel_left [$west_box xMax]
  set channel_right [$east_box xMin]
  set channel_bottom [$west_box yMin]
  set channel_top [$top_box yMax]
  set channel_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $channel_left && $x < $channel_right && $y >= $channel_bottom && $y < $channel_top} {
      set channel_cells [expr {$channel_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set channel_free [expr {([um [expr {$channel_right - $channel_left}]] - 2 * $min_halo) * [um [expr {$channel_top - $channel_bottom}]]}]
  set channel_utilization [expr {$channel_cells / $channel_free}]
  set block_utilization [expr {$cell_area / ($core_area - $macro_area)}]
  puts [format "info channel holds %.1f um2 of cells, %.1f%% of its rows, against %.1f%% over the block's free area" \
    $channel_cells [expr {100 * $channel_utilization}] [expr {100 * $block_utilization}]]
  check [expr {$channel_utilization <= 1.25 * $block_utilization}] \
    "channel utilization within a quarter of the block's"
}

# ============================================================================
# Keep-outs, rows and taps
# ============================================================================

set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
# A legalized placement keeps every cell out of the halos. Global
# placement still lets cells overlap, so there only the rows, checked
# below, keep them out, and cells in a halo are counted for information.
set row_y [dict create]
foreach row [$block getRows] {
  dict set row_y [[$row getBBox] yMin] 1
}
set intruders 0
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_y [$box yMin]]} {
    incr off_row
  }
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "info [$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$off_row == 0} {
  check [expr {$intruders == 0}] "no standard cell in a macro halo ($intruders found)"
} else {
  puts "info placement not legalized ($off_row cells off the rows), $intruders cells overlap a halo"
}

set rows_in_halo 0
set short_rows 0
set untapped 0
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend tap_x $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round($min_row * $dbu)} {
    incr short_rows
  }
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr rows_in_halo
    }
  }
  set taps {}
  if {[dict exists $tap_x [$box yMin]]} {
    foreach x [lsort -integer [dict get $tap_x [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend taps $x
      }
    }
  }
  set gap 0
  set previous [$box xMin]
  foreach x [concat $taps [$box xMax]] {
    set gap [expr {max($gap, $x - $previous)}]
    set previous $x
  }
  if {[llength $taps] == 0 || $gap > round($max_tap_gap * $dbu)} {
    incr untapped
  }
}
check [expr {$rows_in_halo == 0}] "rows cut around every macro halo ($rows_in_halo rows inside)"
check [expr {$short_rows == 0}] [format "no row under %.0f um (%d found)" $min_row $short_rows]
check [expr {$untapped == 0}] [format "every row has taps at most %.0f um apart (%d rows without)" $max_tap_gap $untapped]

# ============================================================================
# Pins
# ============================================================================

set sides [dict create \
  rx_ west tx_ west fbi_ west fbo_ west \
  dec_ east vrd_ east enc_ east \
  apb_ north \
  core_clk south core_rst_n south scan_ south]

proc pin_box {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  return $box
}

proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set wrong_side {}
set high_pins {}
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set wanted ""
  dict for {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set wanted $side
    }
  }
  if {$wanted eq "" || [edge_of $box] ne $wanted} {
    lappend wrong_side "$name ([edge_of $box], not $wanted)"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend high_pins $name
  }
}
check [expr {[llength $wrong_side] == 0}] "every signal pin on its edge [lrange $wrong_side 0 5]"
check [expr {[llength $high_pins] == 0}] "signal pins on $signal_top_layer or below [lrange $high_pins 0 5]"

set clock_box [pin_box [$block findBTerm core_clk]]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
check [expr {abs($clock_x - $die_middle) <= $dbu}] \
  [format "core_clk %.3f um from the middle of the south edge" [um [expr {abs($clock_x - $die_middle)}]]]

# rx_llr in lane order, south to north
set previous -1
set ordered 1
for {set bit 0} {$bit < 256} {incr bit} {
  set box [pin_box [$block findBTerm "rx_llr\[$bit\]"]]
  if {$box eq "" || [$box yMin] <= $previous} {
    set ordered 0
    break
  }
  set previous [$box yMin]
}
check $ordered "rx_llr pins in lane order, south to north"

# dec_data bits level with the macro that holds them
if {[dict size $soft_buffer] == 6} {
  set misplaced 0
  for {set bit 0} {$bit < 384} {incr bit} {
    set macro_box [[dict get $soft_buffer [expr {$bit / 64}]] getBBox]
    set box [pin_box [$block findBTerm "dec_data\[$bit\]"]]
    if {$box eq "" || [$box yMin] < [$macro_box yMin] || [$box yMax] > [$macro_box yMax]} {
      incr misplaced
    }
  }
  check [expr {$misplaced == 0}] "dec_data bits level with their macro ($misplaced outside)"
}

# ============================================================================
# Layers
# ============================================================================

check [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "signal routing layers end at $signal_top_layer (level [$block getMaxRoutingLayer])"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  set missing {}
  foreach layer $supply_layers {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  check [expr {[llength $missing] == 0}] "$supply straps on $supply_layers (missing: $missing)"
}

set supply_only_levels {}
foreach layer $supply_only_layers {
  lappend supply_only_levels [[$tech findLayer $layer] getRoutingLevel]
}
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr signal_high
      }
    }
  }
}
check [expr {$signal_high == 0}] "no signal wire above $signal_top_layer ($signal_high shapes); $supply_only_layers carry power only"

# ============================================================================
# Scan
# ============================================================================

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, through buffers and inverters: input pins and output ports
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [concat $found [loads [$pin getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Source of a net, back through buffers and inverters
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        return [source_of [$pin getNet]]
      }
    }
  }
  return $inst
}

# clock port of a register, back through buffers and clock gates
proc clock_port {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set port ""
  set source [source_of $net]
  if {$source ne ""} {
    if {[string match *BTerm* $source]} {
      set port [$source getName]
    } elseif {[string match ICG* [[$source getMaster] getName]]} {
      set port [clock_port [[$source findITerm CLK] getNet]]
    }
  }
  set clock_cache($net) $port
  return $port
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0}] "every flop without an asynchronous clear is a scan flop ($plain_flops plain)"

set scan_enable [$block findBTerm scan_en]
set bad_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_of $net] ne $scan_enable} {
      incr bad_enable
    }
  }
}
check [expr {$bad_enable == 0}] "scan_en drives every scan enable and clock-gate test enable ($bad_enable not)"

# Flops fed from the other clock through at most three gates: every
# synchronizer first stage, and the captures of held words
proc d_sources {net depth} {
  global d_cache
  if {[info exists d_cache($net,$depth)]} {
    return $d_cache($net,$depth)
  }
  set flops {}
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    set buffer [regexp {^(BUF|INV|HB)} $master_name]
    if {[regexp {^(SDFH|DFF)} $master_name]} {
      lappend flops $driver
    } elseif {$depth > 0 || $buffer} {
      set below [expr {$buffer ? $depth : $depth - 1}]
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set flops [concat $flops [d_sources [$pin getNet] $below]]
        }
      }
    }
  }
  set d_cache($net,$depth) [lsort -unique $flops]
  return $d_cache($net,$depth)
}

set first_stages 0
foreach flop $scan_flops {
  set domain($flop) [clock_port [[$flop findITerm CLK] getNet]]
}
foreach flop $scan_flops {
  foreach source [d_sources [[$flop findITerm D] getNet] 3] {
    if {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
      set first_stage($flop) 1
      incr first_stages
      break
    }
  }
}
puts "info $first_stages scan flops capture from the other clock"

set on_chain 0
set core_lengths {}
set chains_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check 0 "chain $chain has its ports"
    set chains_ok 0
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set broken ""
  while {1} {
    set next {}
    set ends 0
    foreach load [loads $net] {
      if {[string match *BTerm* $load]} {
        if {$load eq $scan_out} {
          incr ends
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ends == 1 && [llength $next] == 0} {
      break
    }
    if {$ends != 0 || [llength $next] != 1} {
      set broken "after $length flops: $ends ends, [llength $next] scan inputs"
      break
    }
    set last [lindex $next 0]
    if {[info exists seen($last)]} {
      set broken "loops at [$last getName]"
      break
    }
    set seen($last) $chain
    incr length
    lappend domains $domain($last)
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "ends open at [$last getName]"
      break
    }
  }
  if {$broken ne ""} {
    check 0 "chain $chain from scan_in to scan_out ($broken)"
    set chains_ok 0
    continue
  }
  incr on_chain $length
  set domains [lsort -unique $domains]
  set wanted [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  check [expr {$domains eq $wanted}] "chain $chain: $length flops, all on $wanted"
  check [expr {$last ne "" && ![info exists first_stage($last)]}] "chain $chain does not end on a synchronizer first stage"
  if {$chain != $apb_chain} {
    lappend core_lengths $length
  }
}
set core_lengths [lsort -integer $core_lengths]
check [expr {[llength $core_lengths] == $chain_count - 1 && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
  "core_clk chains balanced ([lindex $core_lengths 0] to [lindex $core_lengths end] flops)"
check [expr {$chains_ok && $on_chain == [llength $scan_flops]}] \
  "every scan flop on exactly one chain ($on_chain of [llength $scan_flops])"

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
