# ============================================================================
# route.tcl : global route and repair on its parasitics
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/4_cts.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl
source $script_dir/repair.tcl
source $::env(LONGLIFE_TCL)

set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
check_constraints

# ============================================================================
# Global route
# ============================================================================

# Signals on M2 to M7, clock trunks on M6 and M7 only. M1 carries the cell
# pins and rails, and M8 and M9 the supply straps.
set trunk_layers "$::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top"
set_routing_layers -signal M2-M7 -clock $trunk_layers
set_global_routing_layer_adjustment M2-M7 0.25

# The run fails with overflow left after its congestion iterations, so a
# placement that does not route stops here.
set congestion_report $flow_dir/5_1_grt_congestion.rpt
pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
write_db $flow_dir/5_1_grt_unrepaired.odb

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
report_timing_summary "func global route"

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

check_placement -verbose
global_connect
check_supply_pins
write_db $flow_dir/5_1_grt.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_timing_summary "func global route repaired"
report_clock_skew -digits 1
report_design_area
