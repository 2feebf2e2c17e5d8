# ============================================================================
# drc_repair.tcl : a router pass over the final route with no net held
# ============================================================================

# The trunks are held as special wire while the other nets route and in
# each ECO round (specification 9.1). The router does not judge every rule
# of the deck against such wire: sign-off's DRC of run 12's first layout
# found M3 corner spacing and M4 and M5 end spacing misses, each beside a
# held trunk's via stack, where the router had reported none. This pass
# gives the router every net as a plain routed net, so that its own check
# sees the trunks too and repairs what it finds.

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]

read_db $flow_dir/5_5_eco.odb
source $script_dir/corners.tcl
source $script_dir/supplies.tcl
source $::env(LONGLIFE_TCL)

set_routing_layers -signal M2-M7 -clock $::longlife_clock_trunk_bottom-$::longlife_clock_trunk_top
detailed_route -output_drc $flow_dir/5_6_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "drc_repair: the design has unrouted nets"
}
global_connect
check_supply_pins
write_db $flow_dir/5_6_repair.odb
