# ============================================================================
# corner_check.tcl : faults against the trunks after the last round (5_8_check)
# ============================================================================

# The last ECO round (flow/eco.tcl, ECO_LAST=1) routes the nets that it
# changed with the trunks held as special wire, against which the router
# judges no corner spacing, and no DRC repair stage follows it. This
# stage, in a new openroad session on the last round's database, runs the
# router's checker over the area of every net that the round changed,
# with the trunks as routed wire. Each net in a fault against a trunk
# loses its wire, and the trunk wire near the fault gets keep-outs grown
# as in flow/drc_repair.tcl, for the next stage (flow/corner_keepout.tcl)
# to route the net again round them. The trunks are made FIXED wire here,
# as in the DRC repair stages, and their layout is written down so that
# the last stage (flow/corner_repair.tcl) can show that none moved.

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_7_eco.odb
source $script_dir/corners.tcl
source $script_dir/supplies.tcl
source $::env(LONGLIFE_TCL)
source $script_dir/trunk_route.tcl
source $script_dir/trunk_fix.tcl
source $script_dir/trunk_corner.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
if {[llength [$block getObstructions]] != 0} {
  error "corner_check: the input database already holds obstructions"
}
set trunks [trunk_nets]
set trunk_names [lmap net $trunks {$net getName}]

# ============================================================================
# The router's checker over the nets that the last round changed
# ============================================================================

set changed [corner_names_read $flow_dir/5_7_eco_changed.txt]
set boxes [corner_net_boxes $changed]
set faults [corner_check_boxes $boxes $flow_dir/5_8_check]
lassign [corner_split_faults $faults $trunk_names corner_check] against others
puts "corner_check: [llength $changed] nets changed by the last round, checked in\
  [llength $boxes] areas: [llength $against] faults against a trunk, [llength $others] of no trunk"

# ============================================================================
# Nets in faults against a trunk unrouted, keep-outs beside the faults
# ============================================================================

set repair {}
set keepouts 0
foreach fault $against {
  lassign $fault type layer box nets
  set routable {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "corner_check: fault names net $name, which is not in the design"
    }
    if {$name ni $trunk_names && ![$net isSpecial]} {
      lappend routable $name
    }
  }
  if {[llength $routable] == 0} {
    error "corner_check: a fault of the trunks alone, which no route of another net mends: $fault"
  }
  foreach name $routable {
    if {$name ni $repair} {
      lappend repair $name
    }
  }
  # Keep-outs over every trunk shape on M2 to M5 within 1 um of the fault
  lassign [lmap value $box {expr {round($value * $units)}}] f0 g0 f1 g1
  set window $units
  foreach trunk $trunks {
    foreach shape [wire_layer_boxes [$trunk getWire] [dict keys $::corner_keepout_grow]] {
      lassign $shape name x0 y0 x1 y1
      if {$x1 < $f0 - $window || $x0 > $f1 + $window || $y1 < $g0 - $window || $y0 > $g1 + $window} {
        continue
      }
      set metal [$tech findLayer $name]
      set grow [dict get $::corner_keepout_grow $name]
      set keepout [odb::dbObstruction_create $block $metal [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
                     [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      $keepout setEffectiveWidth [$metal getWidth]
      incr keepouts
    }
  }
}
foreach name $repair {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "corner_check: $name unrouted for the route round the keep-outs"
}
puts "corner_check: [llength $repair] nets to route again round $keepouts keep-outs on trunk wire"

# The trunks as FIXED wire, as in flow/drc_repair.tcl, and their layout
foreach net $trunks {
  $net setNonDefaultRule NULL
  wire_set_type $net FIXED 0
}
set channel [open $flow_dir/5_8_trunk_layout.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  puts $channel [list [$net getName] [wire_shapes [$net getWire]]]
}
close $channel

# The last stage checks the changed nets and the nets routed again here
corner_names_write $flow_dir/5_8_check_nets.txt [lsort -unique [concat $changed $repair]]
write_db $flow_dir/5_8_check.odb
