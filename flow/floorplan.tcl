# ============================================================================
# floorplan.tcl : outline, macro placement, rows, taps and pins
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Netlist
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
source [file dirname [info script]]/libraries.tcl

read_verilog $flow_dir/1_synth.v
link_design harq_engine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# synthesized area, cells plus macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at the RTL freeze, from the synthesized area of
# that netlist at 52% starting utilization with the core 1.3 times as tall
# as wide: 1,770 sites by 460 rows, core 95.580 x 124.200 um. It is not
# derived again from a later netlist, whose area moves the die; the
# outline check holds the starting utilization within 52 +-2%.
set aspect_ratio 1.3
set site_width 0.054
set row_height 0.270
set core_sites 1770
set core_rows 460
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]

# The die keeps the core's 1.3 ratio: ten rows of margin east and west, and
# north and south the whole number of rows that comes nearest to 1.3.
set margin_x [expr {10 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set margin_y [expr {$row_height * round(($aspect_ratio * $die_width - $core_height) / 2 / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.2f%%, aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_height / $core_width}]]

# The check reads these back from the database.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

# ============================================================================
# Macros
# ============================================================================

# soft-buffer macro m holds row bits 64m+63 to 64m, taken from its
# generate index
set soft_buffer [dict create]
set parity_store {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
    if {[llength $indices] != 2} {
      error "floorplan: no single generate index in [$inst getName]"
    }
    dict set soft_buffer [lindex $indices 1] $inst
  } elseif {$master_name eq "fakeregfile_64x64"} {
    lappend parity_store $inst
  }
}
if {[lsort -integer [dict keys $soft_buffer]] ne {0 1 2 3 4 5} || [llength $parity_store] != 1} {
  error "floorplan: expected soft-buffer macros 0 to 5 and one parity macro"
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_middle [expr {$core_left + $core_width / 2}]

set soft_master [[dict get $soft_buffer 0] getMaster]
set soft_width [expr {double([$soft_master getWidth]) / $dbu}]
set soft_height [expr {double([$soft_master getHeight]) / $dbu}]
set parity_master [[lindex $parity_store 0] getMaster]
set parity_width [expr {double([$parity_master getWidth]) / $dbu}]
set parity_height [expr {double([$parity_master getHeight]) / $dbu}]

# Every macro keeps 2 um clear of rows for pin escape, enough for a via
# stack and a hold buffer's reach without crowding the channel.
set halo 2.0

# Macros 0 to 2 (lanes 0 to 31) form the west column, mirrored so that their
# pins face east. Macros 3 to 5 form the east column facing west. Each
# column is stacked south to north in macro order, with the 32 um channel
# between the two, and the columns are centered in the core.
set channel 32.0
set row_min 14.0
set column_bottom [expr {$core_bottom + ($core_height - 3 * $soft_height) / 2}]
set west_x [expr {$core_middle - $channel / 2 - $soft_width}]

# The parity macro sits on the south edge of the core beside the west
# column, pins west toward the tx pins, its halo overlapping the column's.
# Its west side keeps a run of rows long enough for taps, which moves the
# columns east when the west band is narrower than that.
set west_band_min [expr {$row_min + 0.5 + $halo + $parity_width + $halo}]
set west_x [expr {max($west_x, $core_left + $west_band_min)}]
set east_x [expr {$west_x + $soft_width + $channel}]
set parity_x [expr {$west_x - $halo - $parity_width}]

place_macro -macro_name [[lindex $parity_store 0] getName] \
  -location [list $parity_x $core_bottom] -orientation R0

foreach macro {0 1 2 3 4 5} {
  set level [expr {$macro % 3}]
  set y [expr {$column_bottom + $level * $soft_height}]
  if {$macro < 3} {
    set x $west_x
    set orientation MY
  } else {
    set x $east_x
    set orientation R0
  }
  place_macro -macro_name [[dict get $soft_buffer $macro] getName] \
    -location [list $x $y] -orientation $orientation
}

# The halo is stored on each macro as its four offsets.
set pad [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $soft_buffer] $parity_store] {
  odb::dbBox_create $inst $pad $pad $pad $pad
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-60s %-3s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows are cut one halo around every macro. Rows under 14 um would get no
# tap, so none is kept. The tap cell is also the end cap, 25 um apart.
set tap_cell TAPCELL_ASAP7_75t_L
cut_rows -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ============================================================================
# Pins
# ============================================================================

source [file dirname [info script]]/pins.tcl

write_db $flow_dir/2_1_floorplan.odb
