# ============================================================================
# constraints.tcl : strict SDC read and constraint checks
# ============================================================================

# Each stage sets SIGNOFF_MODE first. Placement, the tree and the setup
# and hold repairs run in func, where scan_en and scan_mode are held low,
# and shift mode gets its own hold repair and setup check after the tree.
# With both controls free, scan_en would be timed at 1 GHz into every scan
# flop and the repairs would chase paths that no mode has.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "constraints: set SIGNOFF_MODE to func or shift before reading the SDC"
}
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_messages message]} {
  error "constraints: the SDC does not read cleanly: $message"
}

# Fails on an unclocked register, an unconstrained endpoint, a loop or a
# port without a delay. The resets are asynchronous inputs, bounded by a
# maximum delay in place of an input delay.
proc check_constraints {} {
  tee -variable report {check_setup -verbose -no_clock -unconstrained_endpoints \
    -multiple_clock -loops -generated_clocks -no_output_delay}
  tee -variable input_report {check_setup -verbose -no_input_delay}
  set missing {}
  foreach line [split $input_report "\n"] {
    set port [string trim $line]
    if {[string match "  *" $line] && $port ni {core_rst_n apb_rst_n}} {
      lappend missing $port
    }
  }
  if {[string trim $report] ne "" || [llength $missing] > 0} {
    puts $report
    if {[llength $missing] > 0} {
      puts "Inputs without a delay: $missing"
    }
    error "constraints: check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}
