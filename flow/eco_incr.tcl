# ============================================================================
# eco_incr.tcl : setup and slew repair on the ECO's route, rerouting only
#                the nets that the repair changes
# ============================================================================

# Not yet a stage of flow/flow.mk. Run by hand on the route of run 07
# (FLOW_DIR holding its 5_3_eco.odb and 5_3_eco_after.spef), it repaired 83
# slew and 4 setup misses and changed 617 nets, and then each detailed
# route stopped in its second optimization iteration with DRT-1231 on a
# scan input that the repair had not touched (slot_nack[1], then
# add_beat[341]); the run was stopped before its last attempt. It also needs 5_3_eco_after.spef, which eco.tcl writes
# only when it repairs.
#
# The ECO stage before (eco.tcl) repairs hold and slew and routes the whole
# block again, which leaves new setup and slew misses of its own. This stage
# reads that route with the extraction that eco.tcl wrote after it, from
# file: extracting in this session would drop the router's patches from the
# database, and an incremental route over those wires once ended with over
# a million violations.

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_3_eco.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl
source $script_dir/repair.tcl
source $::env(LONGLIFE_TCL)

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set_global_routing_layer_adjustment M2-M7 0.25
read_spef -corner slow $flow_dir/5_3_eco_after.spef
read_spef -corner fast $flow_dir/5_3_eco_after.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
report_timing_summary "func before incremental eco"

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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent

# Only new and resized cells move: every other placed cell is locked while
# the repair is legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Route the changed nets
# ============================================================================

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
puts "eco_incr: $changed nets changed, their wires dropped"
global_route -end_incremental -congestion_report_file $flow_dir/5_4_eco_congestion.rpt

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch. The first run of this stage stopped so
# on a scan input. The wires of each net named in the
# stage's log are dropped, and the route runs again, up to three times.
set log_path $flow_dir/logs/5_4_eco.log
set seen_pins {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $flow_dir/5_4_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error "eco_incr: detailed_route stopped: $message"
  }
  flush stdout
  set channel [open $log_path]
  set text [read $channel]
  close $channel
  set dropped 0
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin_name in $seen_pins} {
      continue
    }
    lappend seen_pins $pin_name
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr dropped
    }
  }
  puts "eco_incr: route attempt $attempt stopped with DRT-1231, wires of $dropped more nets dropped"
  if {$dropped == 0} {
    error "eco_incr: DRT-1231 on pins whose nets have no wire to drop"
  }
}
if {![design_is_routed]} {
  error "eco_incr: the design has unrouted nets"
}
global_connect
check_supply_pins
write_db $flow_dir/5_4_eco.odb

# ============================================================================
# Reports
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_4_eco.spef
read_spef -corner slow $flow_dir/5_4_eco.spef
read_spef -corner fast $flow_dir/5_4_eco.spef
report_timing_summary "func after incremental eco"
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "eco_incr: [regexp -all {VIOLATED} $electrical] slew, capacitance or fanout violations after the route"
