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
# add up to 11 fF to a trunk net. Clusters of at most 12 sinks within 15 um
# keep the leaf nets short.
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 15 \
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

# Each macro clock pin gets a BUFx16f of its own beside the pin, fed from
# the output of the register leaf buffer nearest the pin. Fed one level
# higher, the macros were clocked 15 ps ahead of the earliest register and
# set the skew. Only buffers are followed, so no macro clock passes a
# clock gate.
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

set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach item $macro_pins {
  lassign $item iterm net_name
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  lassign [center [$iterm getBBox]] pin_x pin_y

  # a spot 1.5 um outside the halo, on the pin's side
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set spot_x [expr {[$macro_box xMin] - round(3.5 * $dbu) - [$leaf_master getWidth]}]
  } else {
    set spot_x [expr {[$macro_box xMax] + round(3.5 * $dbu)}]
  }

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
  set feed [[$nearest findITerm Y] getNet]

  set name "[$macro getName]_[[$iterm getMTerm] getName]_leaf"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation $spot_x $pin_y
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

# The builder ends its H-tree with up to 15 buffers on one net, which at SS
# gives those nets 50 to 80 ps of slew against the 35 ps limit. Each clock
# net over the target gets a BUFx24 driver, and if that is not enough and
# it has four loads or more, they are split in two halves, each behind a
# BUFx16f of its own. A split does nothing for a net whose slew comes from
# one long wire. The target leaves room for the routed wire, which at 28 ps
# still left eight pins between 35 and 50 ps.
set slew_target 25.0
set split_count 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc clock_drivers {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {core_clk apb_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set drivers {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master_name]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend drivers $inst
        lappend queue [$output getNet]
      }
    }
  }
  return $drivers
}

proc output_net {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  return [$output getNet]
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc split_loads {driver} {
  set block [ord::get_db_block]
  set net [output_net $driver]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set name "clkbuf_split_[incr ::split_count]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clknet_split_$::split_count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
  }
}

for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set failing {}
  foreach driver [clock_drivers] {
    if {[worst_slew [output_net $driver]] > $slew_target} {
      lappend failing $driver
    }
  }
  set upsized 0
  foreach driver $failing {
    set master_name [[$driver getMaster] getName]
    if {[regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $master_name -> size suffix] && $size < 24} {
      $driver swapMaster [[ord::get_db] findMaster BUFx24$suffix]
      incr upsized
    }
  }
  estimate_parasitics -placement
  set split 0
  foreach driver $failing {
    set net [output_net $driver]
    if {[worst_slew $net] > $slew_target && [llength [$net getITerms]] > 4} {
      split_loads $driver
      incr split
    }
  }
  puts "cts: slew pass $pass, [llength $failing] nets over $slew_target ps, $upsized drivers upsized, $split nets split"
  detailed_placement
  if {[llength $failing] == 0} {
    break
  }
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
