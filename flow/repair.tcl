# ============================================================================
# repair.tcl : repair margins and the per-corner slack summary
# ============================================================================

# ---------------------------------------------------------------- margins, ps
# Before detailed routing the hold margin covers the drift from global-route
# to extracted parasitics (4.4 ps at FF in run 08) and the up to 6 ps that a
# block loses in flat timing at the SoC level. After routing the extraction
# is sign-off's own, so the ECO keeps only the SoC allowance.
set setup_margin     10
set hold_margin      15
set eco_hold_margin  6

# About 4,700 scan and macro inputs need up to 60 ps more at FF, and one
# synchronizer stage takes thousands of tries before it gives. The stock
# cap of 20% of the instances stopped the repair there (RSZ-0060).
set hold_buffer_percent 40

# One line per corner with setup WNS and TNS and the worst hold slack
proc report_timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "timing: %-24s %-4s setup wns %8.1f tns %10.1f hold wns %7.1f tns %8.1f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# ---------------------------------------------------------------- legalizing
# Masters of every instance, taken before a repair
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the cells that a repair added or resized, with every other
# placed cell locked. Clock buffers and registers then keep their places,
# so an incremental global route leaves the clock nets as they were.
proc legalize_repair {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [llength $locked]
}
