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

set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set trunks [trunk_nets]

proc route_around_trunks {trunks layout report} {
  detailed_route -output_drc $report -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "drc_repair: $violations router violations remain, see $report"
  }
  if {![design_is_routed]} {
    error "drc_repair: the design has unrouted nets"
  }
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
# are never rerouted, and the other nets are checked against them.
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
# Pass over the routed nets
# ============================================================================

route_around_trunks $trunks $trunk_layout $flow_dir/5_6_repair_fixed_drc.rpt

# ============================================================================
# Nets beside the trunks routed again
# ============================================================================

# The router judges corner spacing only for a net that it is rerouting,
# so a miss between a fixed trunk and a net that stays as routed is never
# found (15 of them on run 12's ECO database after the pass above).
# Every net within 0.1 um of trunk wire on M2 to M5 is therefore routed
# again around the trunks.
set beside [nets_near_trunks $trunks {M2 M3 M4 M5} 100]
puts "drc_repair: [llength $beside] nets beside the trunks routed again"
foreach net $beside {
  odb::dbWire_destroy [$net getWire]
}
route_around_trunks $trunks $trunk_layout $flow_dir/5_6_repair_drc.rpt

foreach net $trunks {
  wire_set_type $net ROUTED
}
puts "drc_repair: [llength $trunks] trunk nets kept as routed,\
  [llength [trunk_off_layer_nets $trunks 1.0]] over the layer report's allowance"

global_connect
check_supply_pins
write_db $flow_dir/5_6_repair.odb
