# ============================================================================
# repair.tcl : repair margins and the per-corner slack summary
# ============================================================================

# ---------------------------------------------------------------- margins, ps
# Sign-off extracts its own parasitics and times one corner at a time, so
# the flow keeps a little slack in hand. The hold margin also covers the
# 4 to 6 ps that a block loses in flat timing at the SoC level.
set setup_margin 10
set hold_margin  15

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
