# ============================================================================
# eco.tcl : last repairs on the routed database, incremental route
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

if {$misses == 0} {
  puts "eco: nothing to repair"
  write_db $flow_dir/5_3_eco.odb
  exit 0
}

# ============================================================================
# Repair
# ============================================================================

# Each net is fingerprinted by its pins and their places, so that the wires
# of every net that the repair changes or moves can be dropped afterwards.
proc net_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set prints [$net getName] [lsort $pins]
  }
  return $prints
}

set before [net_prints]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed, their wires dropped"
global_route -end_incremental

detailed_route \
  -output_drc $flow_dir/5_3_eco_drc.rpt \
  -verbose 1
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
