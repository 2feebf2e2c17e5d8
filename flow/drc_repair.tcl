# ============================================================================
# drc_repair.tcl : last router passes around the fixed trunks
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_5_eco.odb
source $script_dir/corners.tcl
source $script_dir/supplies.tcl
source $::env(LONGLIFE_TCL)
source $script_dir/trunk_route.tcl
source $script_dir/trunk_fix.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set trunks [trunk_nets]

proc check_trunks {trunks layout} {
  foreach net $trunks {
    if {[wire_shapes [$net getWire]] ne [dict get $layout [$net getName]]} {
      error "drc_repair: fixed trunk [$net getName] was rerouted"
    }
  }
}

# ============================================================================
# Trunks as FIXED wire
# ============================================================================

# The trunks are held as special wire while the other nets route and in
# each ECO round (specification 9.1), and the router does not judge
# end-of-line or corner spacing against special wire. As FIXED wire they
# are never rerouted.
#
# The tree builder gave the upper trunk levels a rule of doubled spacing
# (CTS_NDR_*, at the layers' own widths). Held wire carries no rule, so the
# other nets were routed at the LEF's spacing beside the trunks, and a pass
# that restores the rule moved 57 trunk nets off M6 and M7 (runs 12 and
# 13). The rule is dropped here. Sign-off holds every net to the LEF's
# spacing.
foreach net $trunks {
  $net setNonDefaultRule NULL
  wire_set_type $net FIXED 0
}
set trunk_layout [dict create]
foreach net $trunks {
  dict set trunk_layout [$net getName] [wire_shapes [$net getWire]]
}

# ============================================================================
# Keep-outs round the trunk wire
# ============================================================================

# The router misses corner-spacing faults between a fixed trunk and a net
# that it reroutes beside it (3 on M3 in run 14, 15 on M2 to M4 in trial A
# of run 13, and no other kind of fault), but it keeps the plain spacing
# from an obstruction. Each trunk shape on M2 to M5 is therefore covered by
# an obstruction grown so that a neighbour kept at the plain spacing from
# it, even diagonally, stands clear of the corner rule: 8 + 18 / sqrt(2) >
# 20 nm on M2 and M3, 24 + 24 / sqrt(2) > 40 nm on M4 and M5. The
# obstructions count as wire of the layer's minimum width, so that the
# router keeps the plain spacing from them and not that of wide metal.
set keepout_layers {M2 8 M3 8 M4 24 M5 24}
set keepouts {}
foreach net $trunks {
  foreach box [wire_layer_boxes [$net getWire] [dict keys $keepout_layers]] {
    lassign $box name x_min y_min x_max y_max
    set layer [$tech findLayer $name]
    set grow [dict get $keepout_layers $name]
    set keepout [odb::dbObstruction_create $block $layer [expr {$x_min - $grow}] [expr {$y_min - $grow}] \
                   [expr {$x_max + $grow}] [expr {$y_max + $grow}]]
    $keepout setEffectiveWidth [$layer getWidth]
    lappend keepouts $keepout
  }
}
puts "drc_repair: [llength $keepouts] keep-outs round trunk wire on [dict keys $keepout_layers]"

# ============================================================================
# Nets beside the trunks routed again
# ============================================================================

# Every net within 0.1 um of trunk wire on M2 to M5 is routed again round
# the keep-outs. Some pins stand so close to a trunk stub that no access
# to them clears its keep-out; those faults are left to the next pass.
set beside [nets_near_trunks $trunks [dict keys $keepout_layers] 100]
puts "drc_repair: [llength $beside] nets beside the trunks routed again"
foreach net $beside {
  odb::dbWire_destroy [$net getWire]
}
set keepout_report $flow_dir/5_6_repair_keepout_drc.rpt
detailed_route -output_drc $keepout_report -verbose 1
puts "drc_repair: [detailed_route_num_drvs] router violations with the keep-outs"
check_trunks $trunks $trunk_layout

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# A net still in a fault is routed again from scratch in the next pass,
# since a route squeezed round a keep-out can leave the router no repair
# once the trunk beside it is fixed.
set channel [open $keepout_report]
set faulty [dict create]
foreach line [split [read $channel] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    dict set faulty $name 1
  }
}
close $channel
set trunk_names [lmap net $trunks {$net getName}]
set rerouted 0
foreach name [dict keys $faulty] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $trunk_names || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "drc_repair: $rerouted nets in faults with the keep-outs routed again"

# ============================================================================
# Pass without the keep-outs
# ============================================================================

# The router mends what is left against the trunks themselves, and must
# end clean.
detailed_route -output_drc $flow_dir/5_6_repair_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "drc_repair: $violations router violations remain, see $flow_dir/5_6_repair_drc.rpt"
}
if {![design_is_routed]} {
  error "drc_repair: the design has unrouted nets"
}
check_trunks $trunks $trunk_layout

foreach net $trunks {
  wire_set_type $net ROUTED
}
puts "drc_repair: [llength $trunks] trunk nets kept as routed,\
  [llength [trunk_off_layer_nets $trunks 1.0]] over the layer report's allowance"

global_connect
check_supply_pins
write_db $flow_dir/5_6_repair.odb
