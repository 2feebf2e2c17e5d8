# ============================================================================
# eco.tcl : one ECO round on the routed database, rerouting changed nets
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

read_db $flow_dir/$eco_input.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl
source $script_dir/repair.tcl
source $::env(LONGLIFE_TCL)

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# ============================================================================
# Extracted timing
# ============================================================================

# Both corners read the one extraction, as sign-off does on ASAP7, with the
# same slew limit from the long-life set-up.
read_spef -corner slow $flow_dir/$eco_input.spef
read_spef -corner fast $flow_dir/$eco_input.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $script_dir/constraints.tcl
report_timing_summary "func $eco_input"

set misses 0
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < 0.0 \
      || [sta::worst_slack -corner $corner -min] < $eco_hold_margin} {
    incr misses
  }
}
# The last round (ECO_LAST=1), on the database that the DRC repair
# stages rerouted, counts slew and capacitance only: the clock leaf
# buffers' fanout is over the limit by design of the tree, and counted here
# it would make the round repair on every run.
set eco_last [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
if {$eco_last} {
  tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
} else {
  tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
set electrical_misses [regexp -all {VIOLATED} $electrical]
puts "eco: $electrical_misses slew, capacitance or fanout violations on the route"
incr misses $electrical_misses

# The names of the nets that the round changed go to a file, which the
# checks after the last round read (flow/corner_check.tcl).
set changed_file $flow_dir/${eco_output}_changed.txt
if {$misses == 0} {
  puts "eco: nothing to repair"
  close [open $changed_file w]
  file copy -force $flow_dir/$eco_input.odb $flow_dir/$eco_output.odb
  exit 0
}

# ============================================================================
# Repair
# ============================================================================

# Each net is fingerprinted by its pins and their places, so that the wires
# of every net that the repair changes or moves are dropped afterwards.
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
set masters [instance_masters]

# The scan flops are dont_use for the resizer (flow/optimization.tcl):
# the scan swap gives each one the drive that synthesis chose, and
# repair_design never sizes one up but buffers its output wire. In run 22
# the buffer that the last round put on such a net stood 14 um from its
# SDFHx1, whose QN still saw 67.2 ps at SS after the round's route, over
# the 60 ps limit, and a second SDFHx1 net ended at 60.8 ps. The last
# round therefore sizes up, one drive step at a time, each scan flop
# whose output net has a pin over the repair target of 20% below the
# limit, before repair_design. It sizes on the extraction alone, ahead of
# the estimates below: a replace_cell after them stopped repair_design
# with EST-0104 (inconsistent parasitics state).
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc size_up_scan_drivers {target} {
  set sized 0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ SDFHx*"] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set first [get_property $inst ref_name]
    set before_slew [net_worst_slew $net]
    set slew $before_slew
    while {$slew > $target} {
      if {![regexp {^SDFHx([1-4])_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> drive vt]} {
        error "eco: unexpected scan flop master [get_property $inst ref_name] of [get_full_name $inst]"
      }
      if {$drive == 4} {
        break
      }
      replace_cell $inst [lindex [get_lib_cells SDFHx[expr {$drive + 1}]_ASAP7_75t_$vt] 0]
      set slew [net_worst_slew $net]
    }
    if {[get_property $inst ref_name] ne $first} {
      incr sized
      puts [format "eco: %s %s -> %s, output net %.1f -> %.1f ps" [get_full_name $inst] $first \
        [get_property $inst ref_name] $before_slew $slew]
    }
  }
  return $sized
}

if {$eco_last} {
  set slew_target [expr {0.8 * $::longlife_max_transition_ps}]
  puts "eco: [size_up_scan_drivers $slew_target] scan flops sized up for the $slew_target ps target"
}

# The resizer estimates only the nets that it makes or changes, and only
# once a source of estimates is set. Without one it timed its new nets on
# wire-load models (EST-0027): in run 18 a slew repair of the second round
# put two buffers on a timer-to-read-enable path and left -10.5 ps at SS
# that its setup repair never saw. Placement estimates are set for every
# net and the extraction is then read again over them, so the unchanged
# nets keep their extracted parasitics and the changed nets are estimated.
# On run 18's second-round input this saw -10.6 ps after the slew repair
# and ended the setup repair at +18.0 ps (runs/19_eco_estimates.rst).
estimate_parasitics -placement
read_spef -corner slow $flow_dir/$eco_input.spef
read_spef -corner fast $flow_dir/$eco_input.spef

global_route -start_incremental
# The margin is 20%, as after global routing: in run 20 the two DRC
# repair stages rerouted 4,203 nets, and one clock gate's enable net grew
# from 13.1 to 16.1 fF and ended at 65.6 ps of slew at SS, over the 60 ps
# limit, after it had met the ECO rounds' 54 ps target.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent

# The first incremental route of the flow stopped with DRT-1231 on scan
# inputs of cells that the repair had not touched, beside new cells that
# the legalizer had put against them. A new or resized cell keeps one site
# clear on each side, so the pin access of its neighbours stays as routed.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] new or resized cells"
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
puts "eco: [legalize_repair $masters] cells locked while the repair was legalized"
check_placement -verbose

# ============================================================================
# Route the changed nets
# ============================================================================

set changed {}
set after [net_prints]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets changed, their wires dropped"
set channel [open $changed_file w]
foreach name [lsort $changed] {
  puts $channel $name
}
close $channel
global_route -end_incremental -congestion_report_file $flow_dir/${eco_output}_congestion.rpt
# The routed clock trunks are held as fixed wire, so that the router's
# repair does not move them off M6 and M7 (specification 9.1). A trunk net
# whose pins changed has lost its wire and is routed with the rest.
source $script_dir/trunk_route.tcl
set held_trunks {}
foreach net [trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    puts "eco: trunk net [$net getName] changed and is routed with the other nets"
  } else {
    lappend held_trunks $net
  }
}
set held_pins [trunk_hold $held_trunks]
puts "eco: [llength $held_trunks] trunk nets held"
detailed_route -output_drc $flow_dir/${eco_output}_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
puts "eco: $route_violations router violations after the incremental route"
trunk_release $held_trunks $held_pins
# The router's own count must end clean after the last round; the stages
# of flow/corner_check.tcl then look for the faults against the held
# trunks that it does not count.
if {$eco_last && $route_violations > 0} {
  error "eco: $route_violations router violations remain after the last round, see $flow_dir/${eco_output}_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
check_supply_pins
write_db $flow_dir/$eco_output.odb
