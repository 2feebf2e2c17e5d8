# ============================================================================
# place.tcl : port buffers, electrical repair and detailed placement
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/3_2_scan_stitch.odb
source $script_dir/libraries.tcl
source $script_dir/optimization.tcl

# Each macro's write mask is tied high in the RTL, 64 pins on one tie cell,
# which repair leaves alone as a constant net. Routed, such a net reached
# 1.8 ns of slew, so every tie pin gets a tie cell of its own beside it.
# This comes before the SDC is read, since the timer keeps the old tie
# nets' constants otherwise and reports their pins unconstrained.
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_pin]
}

set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
source $script_dir/supplies.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Every switching port gets its own buffer at the edge. buffer_ports and
# repair_design pass over nets under case analysis, so the scan controls
# are freed for this step alone. scan_en then gets its port buffer and a
# buffer tree to its 5,300 pins.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
write_db $flow_dir/3_3_resized.odb

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_constraints
write_db $flow_dir/3_place.odb

# ============================================================================
# Reports
# ============================================================================

# func mode; each sign-off mode also has its own report
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
