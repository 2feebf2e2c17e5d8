# ============================================================================
# supplies.tcl : supply connections of every instance
# ============================================================================

# check_power_grid sees only the shapes and pins already on a net, so an
# instance whose supply pin is on no net passes it. Every power and ground
# pin must be on VDD or VSS. Before legalization the grid check takes only
# fixed cells (-floorplanning), since the others are not on their rails yet.
proc check_supply_pins {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins off VDD and VSS, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin on VDD or VSS"
}
