# ============================================================================
# drc_repair.tcl : keep-out pass of the last router stage (5_6_keepout)
# ============================================================================

# The last router work runs in two stages, each in its own openroad
# session. This one holds the trunks as FIXED wire, covers their M2 to M5
# shapes with keep-outs and routes the nets beside them again. The next
# (flow/drc_repair_fresh.tcl) routes once more without the keep-outs.
# Run 15 found that a second detailed_route in the session of the
# keep-outs still stalls at the boxes of the deleted keep-outs, with one
# net as the only source of each fault, so the two passes are split.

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
if {[llength [$block getObstructions]] != 0} {
  error "drc_repair: the input database already holds obstructions"
}

# ============================================================================
# Trunks as FIXED wire
# ============================================================================

# The trunks are held as special wire while the other nets route and in
# each ECO round (specification 9.1), and the router does not judge
# end-of-line or corner spacing against special wire. As FIXED wire they
# are never rerouted, and the router checks every rule against them.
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

# The trunk layout goes to a file, so that the next stage can show that
# no trunk moved in either stage.
set layout_file $flow_dir/5_6_trunk_layout.txt
set channel [open $layout_file w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  puts $channel [list [$net getName] [wire_shapes [$net getWire]]]
}
close $channel
set trunk_layout [trunk_layout_read $layout_file]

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
# to them clears its keep-out; those faults are left to the next stage.
set beside [nets_near_trunks $trunks [dict keys $keepout_layers] 100]
puts "drc_repair: [llength $beside] nets beside the trunks routed again"
foreach net $beside {
  odb::dbWire_destroy [$net getWire]
}
# The pass stops after 16 router iterations. In run 20 its count went
# 9857, 845, 448, 47, 11, 10, 8, 8 and 6 in iterations 0 to 8, about 23
# minutes, and then stayed at 6 through iteration 64 for another 85
# minutes; the fresh pass of the next stage mended those 6.
set keepout_report $flow_dir/5_6_keepout_drc.rpt
detailed_route -output_drc $keepout_report -verbose 1 -droute_end_iter 16
puts "drc_repair: [detailed_route_num_drvs] router violations with the keep-outs"
trunk_layout_check $trunks $trunk_layout
if {![design_is_routed]} {
  error "drc_repair: the design has unrouted nets"
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Each fault left with the keep-outs must name a net that the next stage
# can route afresh: not a trunk, and not a keep-out alone. Such a net is
# unrouted here, since a route squeezed round a keep-out can leave the
# router no repair once the trunk beside it is fixed. A fault that names
# no such net stops the stage.
set trunk_names [lmap net $trunks {$net getName}]
set channel [open $keepout_report]
set text [read $channel]
close $channel
set faulty [dict create]
set faults 0
foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  incr faults
  set routable {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $record] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "drc_repair: fault names net $name, which is not in the design"
    }
    if {$name ni $trunk_names && ![$net isSpecial]} {
      lappend routable $name
    }
  }
  if {[llength $routable] == 0} {
    error "drc_repair: a fault with the keep-outs names no net that can be routed again:\n$record"
  }
  foreach name $routable {
    dict set faulty $name 1
  }
}
if {$faults != [detailed_route_num_drvs]} {
  error "drc_repair: $faults faults read from $keepout_report, the router counted [detailed_route_num_drvs]"
}
foreach name [dict keys $faulty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "drc_repair: [dict size $faulty] nets in $faults faults with the keep-outs left for the next stage"

write_db $flow_dir/5_6_keepout.odb
