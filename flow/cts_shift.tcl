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

# The kit's clock gates pass no rising clock edge in OpenSTA with SE cased
# to 1, and this session reads the kit's Liberty, so scan_en is freed
# before any timing. The repair then times both the scan and the functional
# inputs of each flop at the shift period, which holds every path of shift
# as constrained. Setup is read from the SDC as it stands, since a free
# scan_en also starts false paths into the other clock's flops. The timing
# report times shift with scan_en cased, on the long-life set-up's copy of
# the Liberty.
unset_case_analysis [get_ports scan_en]
check_constraints

# ============================================================================
# Clock slew, then repair
# ============================================================================

# Clock nets over the slew target after the session before
set ::clock_slew_passes 2
source $script_dir/clock_slew.tcl

# A clone in the last slew pass leaves the parasitics stale, and
# repair_timing then stops with EST-0104.
estimate_parasitics -placement
report_timing_summary "shift hold before repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent

detailed_placement

# ============================================================================
# Trunk cells clear of the strap pairs and of each other
# ============================================================================

# Only with CLOCK_PLACE=1, as in cts.tcl
if {$::env(CLOCK_PLACE)} {
  source $script_dir/trunk_route.tcl
  source $script_dir/clock_place.tcl
  clock_place_clear [trunk_nets] $clock_place_gap_um $clock_place_margin_um
}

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
