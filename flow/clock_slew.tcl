# ============================================================================
# clock_slew.tcl : clock slew repair by upsizing and cloning tree drivers
# ============================================================================

# Sourced by cts.tcl after the tree, and by cts_post.tcl and cts_shift.tcl
# before their repairs,
# with the clocks propagated and placement parasitics. ::clock_slew_passes
# sets the number of passes.

# The builder ends its H-tree with up to 15 buffers on one net, spread
# over 40 um, which at SS gives those nets 50 to 60 ps of slew against the
# 35 ps limit. Each clock net over the target first gets a BUFx24 driver.
# If that is not enough and the net has two loads or more, its driver is
# cloned: the loads are cut into two groups by place, or four from eight
# loads, and each group gets a BUFx16f of its own, fed from the driver's
# own input net.
# The branch keeps its number of levels, so the skew between branches
# holds. An earlier version put a new buffer behind each half instead,
# which added a level to the branches that it touched: on the first routed
# layout, the latest register had three of them in its path, and that set
# both the insertion delay (373 ps) and the skew (116 ps). The target
# leaves room for the routed wire.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clone_count 0
set slew_target 25.0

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

# Loads sorted along one axis and cut in two
proc halves {loads axis} {
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
}

proc clone_driver {driver} {
  set block [ord::get_db_block]
  set net [output_net $driver]
  set feed [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  # Two groups across the longer side, or four for eight loads or more
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set groups [halves $loads $axis]
  if {[llength $loads] >= 8} {
    set other [expr {3 - $axis}]
    set split {}
    foreach group $groups {
      lappend split {*}[halves $group $other]
    }
    set groups $split
  }
  lassign [center [$driver getBBox]] driver_x driver_y
  # Each copy drives a part of the load, so the copies and the driver go
  # back to BUFx16f, whose input loads the feeding net less than BUFx24's.
  regexp {_ASAP7_75t_\w+$} [[$driver getMaster] getName] suffix
  set master [[ord::get_db] findMaster BUFx16f$suffix]
  $driver swapMaster $master
  set first 1
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    # Halfway from the old driver to the group's centre, so that neither
    # the feed nor the group's own wire is long
    set spot_x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
    set spot_y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
    if {$first} {
      # The driver itself takes the first group.
      $driver setLocation $spot_x $spot_y
      set first 0
      continue
    }
    # The next free number, since the stage after the tree runs this too
    while {[$block findInst "clkbuf_clone_[incr ::clone_count]"] ne "NULL"} {}
    set name "clkbuf_clone_$::clone_count"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clknet_clone_$::clone_count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
  }
}

# The trunk from a clock port's buffer to the root of its tree gets one
# repeater, halfway to the centre of the loads. Every register of the clock
# passes it, so it adds the same delay to each branch.
proc repeat_trunk {driver} {
  set block [ord::get_db_block]
  set net [output_net $driver]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
  }
  lassign [center [$driver getBBox]] driver_x driver_y
  regexp {_ASAP7_75t_\w+$} [[$driver getMaster] getName] suffix
  set name "[$driver getName]_trunk"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24$suffix] $name]
  $buffer setLocation [expr {($driver_x + $sum_x / [llength $loads]) / 2}] \
    [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  $buffer setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block "${name}_net"]
  $trunk setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
}

# Within one session, a pass did not always see the loads that the pass
# before had added to a feeding net: the root net of the register tree read
# 18.7 ps in each later pass and 51.9 ps in a new session. Invalidating the
# delays did not help, and sta::network_changed mended the slews but left
# every path unclocked. So the stages after the tree (cts_post.tcl and
# cts_shift.tcl) run the repair again, each in a session of its own, and a
# later session sees what the last pass of the one before changed.
for {set pass 1} {$pass <= $::clock_slew_passes} {incr pass} {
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
  set cloned 0
  set repeated 0
  set block [ord::get_db_block]
  foreach driver $failing {
    set net [output_net $driver]
    # A port buffer is not cloned, since a copy would hang on the port's
    # own net, whose driver is outside the block: its trunk gets a
    # repeater instead.
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    if {[worst_slew $net] <= $slew_target} {
      continue
    }
    if {[llength [$feed getBTerms]] > 0} {
      if {[$block findInst "[$driver getName]_trunk"] eq "NULL"} {
        repeat_trunk $driver
        incr repeated
      }
    } elseif {[llength [$net getITerms]] > 2} {
      clone_driver $driver
      incr cloned
    }
  }
  puts "cts: slew pass $pass, [llength $failing] nets over $slew_target ps, $upsized drivers upsized, $cloned drivers cloned, $repeated trunks repeated"
  detailed_placement
  if {[llength $failing] == 0} {
    break
  }
}

