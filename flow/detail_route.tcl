# ============================================================================
# detail_route.tcl : detailed route on the global-route guides
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_1_grt.odb
source $script_dir/corners.tcl
source $::env(LONGLIFE_TCL)

set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top

# ============================================================================
# Trunk guides
# ============================================================================

# route.tcl lifted the trunk nets into clock gates. The other trunk nets
# were left to the router's own layer choice, and on the first routed layout
# of the current RTL 74 of 323 trunk nets had wire off M6 and M7 (one clone
# net 55.7 um on M5), so their guides are lifted here.
source $script_dir/lift_guides.tcl
puts "detail_route: guides of [lift_trunk_guides others] further trunk nets lifted to M6 and M7"

# ============================================================================
# Detailed route: trunks first, then the rest around them
# ============================================================================

# specification 9.1: each trunk pin's window on M2 to M5 is its box grown
# by trunk_window_um on each side, cut back to leave trunk_window_gap_um
# between windows that would meet.
set trunk_window_um 0.45
set trunk_window_gap_um 0.1
source $script_dir/trunk_route.tcl
set trunks [trunk_nets]
puts "detail_route: [llength $trunks] clock trunk nets"

set guide_file $flow_dir/5_2_route.guide
set masked [trunk_mask_others $trunks $guide_file]
set obstructions [trunk_block_lower_layers $trunks $trunk_window_um $trunk_window_gap_um {M2 M3 M4 M5}]
detailed_route \
  -output_drc $flow_dir/5_2_route_trunks_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
trunk_unmask_others $masked $guide_file
set unrouted_trunks {}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted_trunks [$net getName]
  }
}
if {[llength $unrouted_trunks]} {
  error "detail_route: trunk nets unrouted after their own pass: [lrange $unrouted_trunks 0 9]"
}
if {![file exists $flow_dir/5_2_route_trunks_drc.rpt] || [file size $flow_dir/5_2_route_trunks_drc.rpt] > 0} {
  error "detail_route: the trunk pass left violations, see $flow_dir/5_2_route_trunks_drc.rpt"
}

puts "detail_route: [llength [trunk_off_layer_nets $trunks 1.0]] trunk nets over the layer report's allowance after their own pass"

set held [trunk_hold $trunks]
detailed_route \
  -output_drc $flow_dir/5_2_route_drc.rpt \
  -output_maze $flow_dir/5_2_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
trunk_release $trunks $held

# ASAP7 has no antenna rules, so there is no antenna repair.
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
write_db $flow_dir/5_2_route.odb
report_design_area
