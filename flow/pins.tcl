# ============================================================================
# pins.tcl : pin order on every edge, following the data flow
# ============================================================================

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {$die_width / 2}]

# soft-buffer column span and parity macro top, from the placed macros
set column_bottom Inf
set column_top -Inf
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set column_bottom [expr {min($column_bottom, double([$box yMin]) / $dbu)}]
      set column_top [expr {max($column_top, double([$box yMax]) / $dbu)}]
    }
    fakeregfile_64x64 {
      set parity_top [expr {double([$box yMax]) / $dbu}]
    }
  }
}
set level_height [expr {($column_top - $column_bottom) / 3}]

# The west and east edges carry over 350 pins each, so their buses
# alternate between M4 and M6.
set side_layers {M4 M6}

# ---------------------------------------------------------------- procedures
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads the pins evenly from low to high along one edge, in list order
# (south to north, or west to east). Pins take the layers in turn, each pin
# on its own track of its layer.
proc place_edge {edge layers pins low high} {
  global block tech dbu die_width die_height
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {west east}} {
      set tracks($layer) [$grid getGridY]
    } else {
      set tracks($layer) [$grid getGridX]
    }
    set last($layer) -Inf
  }
  set count [llength $pins]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set length 0.192
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {round(($low + $step * $index) * $dbu)}]
    incr index
    set track_index [lsearch -bisect -integer $tracks($layer) $wanted]
    set track [lindex $tracks($layer) $track_index]
    while {$track <= $last($layer)} {
      incr track_index
      set track [lindex $tracks($layer) $track_index]
    }
    set last($layer) $track
    set position [expr {double($track) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$die_width - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $position [expr {$die_height - $length / 2}]]; set size [list $width $length] }
    }
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pins: no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
  }
}

# ============================================================================
# West: modulator level with the parity macro, demodulator beside the
# columns, feedback toward the process tables
# ============================================================================

set tx_pins [concat [bits tx_data 0 63] [bits tx_beat 0 3] [bits tx_rv 0 1] \
  [bits tx_pid 0 2] tx_ndi tx_valid]
place_edge west $side_layers $tx_pins [expr {$core_bottom + 1}] $parity_top

set rx_pins [concat [bits rx_llr 0 255] [bits rx_weight 0 3] rx_erased rx_ndi \
  [bits rx_beat 0 3] [bits rx_rv 0 1] [bits rx_pid 0 2] rx_valid]
place_edge west $side_layers $rx_pins [expr {$parity_top + 1}] $column_top

set feedback_pins [concat fbo_valid [bits fbo_pid 0 2] [bits fbo_rv 0 1] fbo_nack fbo_ndi \
  fbi_valid [bits fbi_pid 0 2] [bits fbi_rv 0 1] fbi_nack fbi_ndi]
place_edge west $side_layers $feedback_pins [expr {$column_top + 1}] [expr {$core_top - 1}]

# ============================================================================
# East: encoder in the south band, decoder data level with the macro rows
# it comes from, decoder control and verdict to the north
# ============================================================================

set enc_pins [concat [bits enc_data 0 63] [bits enc_beat 0 3] enc_valid enc_ready]
place_edge east $side_layers $enc_pins [expr {$core_bottom + 1}] [expr {$column_bottom - 1}]

# Level k holds macro k of the west column and macro k+3 of the east one.
foreach level {0 1 2} {
  set west_macro $level
  set east_macro [expr {$level + 3}]
  set level_pins [concat [bits dec_data [expr {64 * $west_macro}] [expr {64 * $west_macro + 63}]] \
    [bits dec_data [expr {64 * $east_macro}] [expr {64 * $east_macro + 63}]]]
  set low [expr {$column_bottom + $level * $level_height + 0.5}]
  place_edge east $side_layers $level_pins $low [expr {$low + $level_height - 1}]
}

set decoder_pins [concat dec_valid dec_ready [bits dec_pid 0 2] [bits dec_row 0 3] \
  [bits dec_tag 0 1] dec_last dec_abort vrd_valid [bits vrd_pid 0 2] [bits vrd_tag 0 1] vrd_pass]
place_edge east $side_layers $decoder_pins [expr {$column_top + 1}] [expr {$core_top - 1}]

# ============================================================================
# North: APB, with its clock in the middle on M7
# ============================================================================

set apb_in_pins [concat [bits apb_paddr 0 11] apb_psel apb_penable apb_pwrite \
  [bits apb_pwdata 0 31] apb_rst_n]
set apb_out_pins [concat [bits apb_prdata 0 31] apb_pready apb_pslverr apb_irq]
place_edge north M5 $apb_in_pins [expr {$core_left + 1}] [expr {$middle - 2}]
place_edge north M7 apb_clk $middle $middle
place_edge north M5 $apb_out_pins [expr {$middle + 2}] [expr {$core_right - 1}]

# ============================================================================
# South: core clock in the middle on M7, reset and scan controls beside it,
# one scan pair under each of the 15 core chain stripes, the APB chain east
# ============================================================================

place_edge south M7 core_clk $middle $middle
place_edge south M5 {core_rst_n scan_mode} [expr {$middle - 1.5}] [expr {$middle - 1.0}]
place_edge south M5 scan_en [expr {$middle + 1.0}] [expr {$middle + 1.0}]

set stripe_width [expr {($core_right - $core_left) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set center [expr {$core_left + ($chain + 0.5) * $stripe_width}]
  if {abs($center - $middle) < 3} {
    set center [expr {$middle + 3}]
  }
  place_edge south M5 [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [expr {$center - 0.3}] [expr {$center + 0.3}]
}
place_edge south M5 {scan_in[15] scan_out[15]} [expr {$core_right - 1.6}] [expr {$core_right - 1.0}]
