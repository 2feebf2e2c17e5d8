# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/2_floorplan.odb
source $script_dir/libraries.tcl
source $script_dir/optimization.tcl
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
source $script_dir/supplies.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Global placement
# ============================================================================

# The target density leaves the channel near the block's utilization.
global_placement -timing_driven -routability_driven -density 0.62
write_db $flow_dir/3_1_global_place.odb

# ============================================================================
# Scan chains
# ============================================================================

source $script_dir/scan_stitch.tcl
global_connect
check_supply_pins -floorplanning
check_constraints
write_db $flow_dir/3_2_scan_stitch.odb
