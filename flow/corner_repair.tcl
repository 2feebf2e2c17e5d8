# ============================================================================
# corner_repair.tcl : fresh route and check against the trunks (5_8_repair)
# ============================================================================

# A new openroad session on the database of flow/corner_keepout.tcl, which
# holds the trunks as FIXED wire and no keep-out. Nets left unrouted there
# are routed here without keep-outs, as in flow/drc_repair_fresh.tcl. The
# trunks then go back to routed wire, and the router's checker runs again
# over every net that the last round changed and every net that these
# stages routed again. The stage prints each fault and the number left,
# and stops the make if any fault against a trunk is left.

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_8_keepout.odb
source $script_dir/corners.tcl
source $script_dir/supplies.tcl
source $::env(LONGLIFE_TCL)
source $script_dir/trunk_route.tcl
source $script_dir/trunk_fix.tcl
source $script_dir/trunk_corner.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set trunks [trunk_nets]
set trunk_names [lmap net $trunks {$net getName}]
set trunk_layout [trunk_layout_read $flow_dir/5_8_trunk_layout.txt]
if {[llength [$block getObstructions]] != 0} {
  error "corner_repair: the keep-out stage left [llength [$block getObstructions]] obstructions"
}
trunk_layout_check $trunks $trunk_layout
foreach net $trunks {
  wire_check_type $net FIXED
}

if {[design_is_routed]} {
  puts "corner_repair: every net is routed, no fresh route"
} else {
  detailed_route -output_drc $flow_dir/5_8_repair_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "corner_repair: $violations router violations remain, see $flow_dir/5_8_repair_drc.rpt"
  }
  if {![design_is_routed]} {
    error "corner_repair: the design has unrouted nets"
  }
}
trunk_layout_check $trunks $trunk_layout
foreach net $trunks {
  wire_set_type $net ROUTED
}

# ============================================================================
# The router's checker again
# ============================================================================

set names [corner_names_read $flow_dir/5_8_keepout_nets.txt]
set boxes [corner_net_boxes $names]
set faults [corner_check_boxes $boxes $flow_dir/5_8_repair_check]
lassign [corner_split_faults $faults $trunk_names corner_repair] against others
puts "corner_repair: [llength $names] nets checked in [llength $boxes] areas:\
  [llength $against] faults against a trunk left, [llength $others] of no trunk"
if {[llength $against] > 0} {
  error "corner_repair: [llength $against] faults against a trunk left"
}
puts "corner_repair: [llength $trunks] trunk nets kept as routed,\
  [llength [trunk_off_layer_nets $trunks 1.0]] over the layer report's allowance"

global_connect
check_supply_pins
write_db $flow_dir/5_8_repair.odb
