# ============================================================================
# eco.tcl : last repairs on the routed database and a new route
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $flow_dir/5_2_route.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl
source $script_dir/repair.tcl
source $::env(LONGLIFE_TCL)

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top

# ============================================================================
# Extracted timing
# ============================================================================

# Both corners read the one extraction, as sign-off does on ASAP7.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
read_spef -corner slow $flow_dir/5_3_eco_before.spef
read_spef -corner fast $flow_dir/5_3_eco_before.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
report_timing_summary "func routed"

# Setup and hold misses, and slew, capacitance and fanout misses
set misses 0
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < 0.0 || [sta::worst_slack -corner $corner -min] < 0.0} {
    incr misses
  }
}
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string match *VIOLATED* $electrical]} {
  incr misses
}

# The extraction drops the router's patches from this session's database,
# so a clean run keeps the routed file as it is.
if {$misses == 0} {
  puts "eco: nothing to repair"
  file copy -force $flow_dir/5_2_route.odb $flow_dir/5_3_eco.odb
  exit 0
}

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# ============================================================================
# Route again
# ============================================================================

# An incremental route on a database read from file rerouted every net
# over the old wires and ended with over a million violations. Every
# signal wire is dropped and the block is routed again from new guides.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: wires of $dropped nets dropped"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/5_3_eco_congestion.rpt

# The new guides of the clock trunk nets are lifted onto M6 and M7, as
# route.tcl and detail_route.tcl do for the first route.
source $script_dir/lift_guides.tcl
puts "eco: guides of [lift_trunk_guides gates] trunk nets into clock gates and [lift_trunk_guides others] other trunk nets lifted"
detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
check_supply_pins
write_db $flow_dir/5_3_eco.odb

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_after.spef
read_spef -corner slow $flow_dir/5_3_eco_after.spef
read_spef -corner fast $flow_dir/5_3_eco_after.spef
report_timing_summary "func routed after eco"
tee -variable electrical_after {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "eco: [regexp -all {VIOLATED} $electrical_after] slew, capacitance or fanout violations after the new route"
