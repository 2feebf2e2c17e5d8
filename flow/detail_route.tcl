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
# Detailed route
# ============================================================================

detailed_route \
  -output_drc $flow_dir/5_2_route_drc.rpt \
  -output_maze $flow_dir/5_2_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# ASAP7 has no antenna rules, so there is no antenna repair.
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
write_db $flow_dir/5_2_route.odb
report_design_area
