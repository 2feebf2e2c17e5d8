# ============================================================================
# cts_shift.tcl : hold repair and setup check in shift mode
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/4_2_repair.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl
source $script_dir/repair.tcl
source $::env(LONGLIFE_TCL)

set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
source $script_dir/constraints.tcl
report_timing_summary "shift as constrained"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked here. scan_en is freed for the
# repair, which then times both the scan and the functional inputs of each
# flop at the shift period. Setup is read from the SDC as it stands, since
# a free scan_en also starts false paths into the other clock's flops.
unset_case_analysis [get_ports scan_en]
check_constraints

# ============================================================================
# Clock slew, then repair
# ============================================================================

# Clock nets over the slew target after the session before
set ::clock_slew_passes 2
source $script_dir/clock_slew.tcl

report_timing_summary "shift hold before repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
global_connect
check_supply_pins
write_db $flow_dir/4_cts.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_timing_summary "shift hold after repair"
report_design_area
