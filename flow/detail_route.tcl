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
