# ============================================================================
# corner_keepout.tcl : route round keep-outs on the trunks (5_8_keepout)
# ============================================================================

# A new openroad session on the database of flow/corner_check.tcl, since a
# second detailed_route in one session judged deleted keep-outs (run 15)
# and, after the last round's route, stopped with DRT-1231 far from every
# change (run 23's trial). The nets that fault against a trunk are routed
# again with the trunks as FIXED wire and the keep-outs in place; the
# keep-outs are then taken out. As in flow/drc_repair.tcl, the route
# stops after 16 router iterations, and a net in a fault that is left with
# the keep-outs is unrouted, for the fresh route of the last stage.

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_8_check.odb
source $script_dir/corners.tcl
source $script_dir/supplies.tcl
source $::env(LONGLIFE_TCL)
source $script_dir/trunk_route.tcl
source $script_dir/trunk_fix.tcl
source $script_dir/trunk_corner.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
set trunks [trunk_nets]
set trunk_names [lmap net $trunks {$net getName}]
set trunk_layout [trunk_layout_read $flow_dir/5_8_trunk_layout.txt]
trunk_layout_check $trunks $trunk_layout
foreach net $trunks {
  wire_check_type $net FIXED
}

set keepout_report $flow_dir/5_8_keepout_drc.rpt
file delete -force $keepout_report
if {[design_is_routed]} {
  puts "corner_keepout: every net is routed, nothing to route round keep-outs"
  set violations 0
} else {
  detailed_route -output_drc $keepout_report -verbose 1 -droute_end_iter 16
  set violations [detailed_route_num_drvs]
  puts "corner_keepout: $violations router violations with the keep-outs"
  if {![design_is_routed]} {
    error "corner_keepout: the design has unrouted nets"
  }
}
trunk_layout_check $trunks $trunk_layout

set removed 0
foreach keepout [$block getObstructions] {
  odb::dbObstruction_destroy $keepout
  incr removed
}
puts "corner_keepout: $removed keep-outs taken out"

# Each fault left with the keep-outs must name a net that the next stage
# can route afresh: not a trunk, and not a keep-out alone.
set faulty {}
if {$violations > 0} {
  set channel [open $keepout_report]
  set text [read $channel]
  close $channel
  set faults 0
  foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr faults
    set routable {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $record] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "corner_keepout: fault names net $name, which is not in the design"
      }
      if {$name ni $trunk_names && ![$net isSpecial]} {
        lappend routable $name
      }
    }
    if {[llength $routable] == 0} {
      error "corner_keepout: a fault with the keep-outs names no net that can be routed again:\n$record"
    }
    foreach name $routable {
      if {$name ni $faulty} {
        lappend faulty $name
      }
    }
  }
  if {$faults != $violations} {
    error "corner_keepout: $faults faults read from $keepout_report, the router counted $violations"
  }
  foreach name $faulty {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "corner_keepout: [llength $faulty] nets in faults with the keep-outs left for the next stage"

# The last stage checks these nets too
set names [corner_names_read $flow_dir/5_8_check_nets.txt]
corner_names_write $flow_dir/5_8_keepout_nets.txt [lsort -unique [concat $names $faulty]]
write_db $flow_dir/5_8_keepout.odb
