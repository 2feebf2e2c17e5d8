# ============================================================================
# detail_route.tcl : detailed route of every other net around the trunks
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_2_trunks.odb
source $script_dir/corners.tcl
source $::env(LONGLIFE_TCL)

set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top

# ============================================================================
# Detailed route around the held trunks
# ============================================================================

# route_trunks.tcl routed the clock trunk nets alone (specification 9.1).
# They are held as fixed wire while every other net is routed.
source $script_dir/trunk_route.tcl
set trunks [trunk_nets]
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
