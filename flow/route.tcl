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
set_global_routing_layer_adjustment M2-M5 0.25

# M6 and M7 are the only layers over the macros and the only clock trunk
# layers, and their straps already take 32% of them. At 0.25 more, two
# trunk nets went round the east macro column (125 um of guide for 20 um
# of pins), which gave 75 ps of clock slew at SS on the routed tree.
set_global_routing_layer_adjustment M6-M7 0.10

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

# Routed nets came out up to 15 ps over the 60 ps limit without a margin.
# Only new and resized cells move when a repair is legalized, so the
# incremental route changes their nets alone. In run 07 the legalizer also
# moved clock buffers, the incremental route gave their nets signal layers,
# and the full route after the hold repair left -13.6 ps at FF on about
# 700 endpoints.
set masters [instance_masters]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
puts "route: [legalize_repair $masters] cells locked while the slew repair was legalized"
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_timing_summary "func after slew repair"
set masters [instance_masters]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
puts "route: [legalize_repair $masters] cells locked while the timing repair was legalized"
global_route -end_incremental -congestion_report_file $congestion_report

# ============================================================================
# Trunk guides into clock gates
# ============================================================================

# The router takes a clock gate's CLK pin for a register clock, so a trunk
# net that feeds clock gates gets the signal layers. Its guides away from
# the pins are lifted onto the trunk layers, M2 and M4 onto M6 and M3 and
# M5 onto M7, and each pin's via stack is carried up to M6.
proc lifted {layer_name} {
  regexp {^M(\d)$} $layer_name -> level
  if {$level >= 6 || $level == 1} {
    return $layer_name
  }
  return [expr {$level % 2 == 0 ? "M6" : "M7"}]
}

proc box_key {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lifted_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set gates 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      incr gates
    } elseif {![regexp {^(BUF|INV)} $master_name]} {
      set trunk 0
    }
  }
  if {!$trunk || $gates == 0} {
    continue
  }

  # pin gcells and the top of each via stack there
  set stacks [dict create]
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      dict set stacks [box_key [$guide getBox]] 1
    }
  }
  set keep {}
  set lift {}
  foreach guide [$net getGuides] {
    set key [box_key [$guide getBox]]
    if {[dict exists $stacks $key]} {
      regexp {^M(\d)$} [[$guide getViaLayer] getName] -> top
      dict set stacks $key [expr {max([dict get $stacks $key], $top)}]
    } else {
      lappend lift [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$guide getBox]]
      odb::dbGuide_destroy $guide
    }
  }
  foreach item $lift {
    lassign $item layer_name via_name box
    set layers [lsort [list [lifted $layer_name] [lifted $via_name]]]
    odb::dbGuide_create $net [$tech findLayer [lindex $layers 0]] [$tech findLayer [lindex $layers 1]] $box 0
  }
  dict for {key top} $stacks {
    lassign $key x_min y_min x_max y_max
    set box [odb::new_Rect $x_min $y_min $x_max $y_max]
    for {set level $top} {$level < 6} {incr level} {
      odb::dbGuide_create $net [$tech findLayer M$level] [$tech findLayer M[expr {$level + 1}]] $box 0
    }
    odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M6] $box 0
  }
  incr lifted_nets
}
puts "route: guides of $lifted_nets trunk nets into clock gates lifted to M6 and M7"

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
