# ============================================================================
# eco_test_controls.tcl : slew repair of the scan-enable and scan-mode nets
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_4_eco.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl
source $script_dir/repair.tcl
source $::env(LONGLIFE_TCL)

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

read_spef -corner slow $flow_dir/5_4_eco.spef
read_spef -corner fast $flow_dir/5_4_eco.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
report_timing_summary "func 5_4_eco"

# ============================================================================
# Test controls
# ============================================================================

# Both modes hold scan_en and scan_mode constant, and the resizer leaves
# constant nets alone, so no repair of the flow has seen their slews. In
# the rehearsal of d01e462 one scan_en net of 50 um drove two clock gates'
# SE pins at 64 ps at SS after both ECO rounds. The case analysis is lifted
# for this repair only.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
set misses [regexp -all {VIOLATED} $electrical]
puts "eco_test_controls: $misses slew or capacitance violations with the test controls free"

if {$misses == 0} {
  puts "eco_test_controls: nothing to repair"
  file copy -force $flow_dir/5_4_eco.odb $flow_dir/5_5_eco.odb
  exit 0
}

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

# As in flow/eco.tcl: placement estimates under the extraction, so that
# the nets that this repair makes or changes are timed on estimates and
# every other net on its extracted parasitics, not on wire-load models.
estimate_parasitics -placement
read_spef -corner slow $flow_dir/5_4_eco.spef
read_spef -corner fast $flow_dir/5_4_eco.spef

set before [net_prints]
set masters [instance_masters]
global_route -start_incremental
# The margin is 20%, as after global routing: in run 20 the two DRC
# repair stages rerouted 4,203 nets, and one clock gate's enable net grew
# from 13.1 to 16.1 fF and ended at 65.6 ps of slew at SS, over the 60 ps
# limit, after it had met the ECO rounds' 54 ps target.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
report_timing_summary "func after the test-control repair"

set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}
puts "eco_test_controls: [llength $new_cells] new or resized cells"
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
puts "eco_test_controls: [legalize_repair $masters] cells locked while the repair was legalized"
check_placement -verbose

# ============================================================================
# Route the changed nets
# ============================================================================

set changed 0
dict for {name pins} [net_prints] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco_test_controls: $changed nets changed, their wires dropped"
global_route -end_incremental -congestion_report_file $flow_dir/5_5_eco_congestion.rpt
# The routed clock trunks are held as fixed wire, so that the router's
# repair does not move them off M6 and M7 (specification 9.1). A trunk net
# whose pins changed has lost its wire and is routed with the rest.
source $script_dir/trunk_route.tcl
set held_trunks {}
foreach net [trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    puts "eco_test_controls: trunk net [$net getName] changed and is routed with the other nets"
  } else {
    lappend held_trunks $net
  }
}
set held_pins [trunk_hold $held_trunks]
puts "eco_test_controls: [llength $held_trunks] trunk nets held"
detailed_route -output_drc $flow_dir/5_5_eco_drc.rpt -verbose 1
trunk_release $held_trunks $held_pins
if {![design_is_routed]} {
  error "eco_test_controls: the design has unrouted nets"
}
global_connect
check_supply_pins
write_db $flow_dir/5_5_eco.odb
