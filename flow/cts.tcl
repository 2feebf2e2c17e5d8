# ============================================================================
# cts.tcl : clock trees of core_clk and apb_clk
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/3_place.odb
# The tree is built at the slow corner alone. With the fast Liberty loaded
# as well, the builder finds no master for its dummy loads (CTS-0118).
source $script_dir/libraries.tcl
source $script_dir/optimization.tcl
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
source $script_dir/supplies.tcl
source $::env(LONGLIFE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- layers
# Non-leaf clock nets take the trunk layers of the long-life set-up, and
# leaf nets the signal layers.
set trunk_layers "$::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top"
set_routing_layers -signal M2-M7 -clock $trunk_layers

# The platform estimates clock wire at 51 ohm/um. Most clock wire is trunk
# on M6 and M7 (12 ohm/um), and the leaf nets are short, so the estimate
# takes those two layers.
set_wire_rc -clock -layers {M6 M7}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their pins are taken off now and hung on the
# register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin_name is on no net"
    }
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# ============================================================================
# Tree
# ============================================================================

# SLVT buffers keep the insertion delay under 350 ps at SS with the aging
# derate, about 40 ps less than LVT. Dummy loads are left out, since they
# add up to 11 fF to a trunk net. The builder sizes the sink clusters
# itself: with clusters of at most 12 sinks within 15 um it built a tree
# 4 ps later at the latest register and 7 ps wider in skew (placement
# estimates with trunk wire on M6 and M7, same placement).
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -distance_between_buffers 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ============================================================================
# Port buffers
# ============================================================================

# A strong buffer right at each clock pin takes the long wire to the root
# of the tree, which the port's own driver would give a slow edge. It goes
# in after the tree, since the builder leaves a net that a buffer already
# drives unbuffered (CTS-0105).
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_box [$block getCoreArea]
foreach port {core_clk apb_clk} {
  lassign [center [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] x y
  set y [expr {min(max($y, [$core_box yMin] + $dbu), [$core_box yMax] - 2 * $dbu)}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets $port] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# ============================================================================
# Macro leaf buffers
# ============================================================================

# Each macro clock pin gets a BUFx24 of its own, placed halfway to the
# register leaf buffer nearest the pin and fed from that buffer's input net,
# so that it stands beside the leaf buffer in the tree. Fed from the leaf
# buffer's output, the BUFx24 stage (about 35 ps at SS) put the macro pins
# at 306 to 320 ps, behind every register (at most 287 ps), and set a skew
# of 90 ps against the 80 ps limit (run 20, final extraction). Only buffers
# are followed, so no macro clock passes a clock gate.
proc leaf_buffers {net_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set registers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $inst
      } else {
        lappend queue $output
      }
    }
  }
  return $leaves
}

set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach item $macro_pins {
  lassign $item iterm net_name
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  lassign [center [$iterm getBBox]] pin_x pin_y

  set nearest ""
  set best Inf
  foreach leaf [leaf_buffers $net_name] {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf buffer on $net_name for [$macro getName]"
  }
  set feed [[$nearest findITerm A] getNet]

  # Halfway between the feeding buffer and the pin, so neither wire is long
  lassign [center [$nearest getBBox]] feed_x feed_y
  set spot_x [expr {($feed_x + $pin_x) / 2}]
  set spot_y [expr {($feed_y + $pin_y) / 2}]

  set name "[$macro getName]_[[$iterm getMTerm] getName]_leaf"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation $spot_x $spot_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  puts [format "cts: %s/%s on %s from %s (%.1f um from %s)" [$macro getName] [[$iterm getMTerm] getName] \
    $name [$feed getName] [expr {$best / double($dbu)}] [$nearest getName]]
}

detailed_placement

# ============================================================================
# Clock slew repair
# ============================================================================

# Slew repair by flow/clock_slew.tcl. cts_post.tcl and cts_shift.tcl run it
# again, each in a session of its own, which catches what the last pass of
# the session before changed.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set ::clock_slew_passes 6
source $script_dir/clock_slew.tcl

# ============================================================================
# Trunk cells clear of the strap pairs and of each other
# ============================================================================

# Only with CLOCK_PLACE=1. It leaves 6 of 328 trunk nets over at the trunk
# pass against 25, but on that placement the keep-out stage stopped with
# DRT-1231 on a scan input away from every trunk (run 17).
if {$::env(CLOCK_PLACE)} {
  source $script_dir/trunk_route.tcl
  source $script_dir/clock_place.tcl
  clock_place_clear [trunk_nets] $clock_place_gap_um $clock_place_margin_um
}

global_connect
check_placement -verbose
check_supply_pins
write_db $flow_dir/4_1_cts.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set worst 0.0
set over 0
foreach driver [clock_drivers] {
  set slew [worst_slew [output_net $driver]]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 35.0} {
    incr over
  }
}
puts [format "cts: worst clock net slew %.1f ps, %d nets over 35 ps" $worst $over]
report_clock_skew -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
