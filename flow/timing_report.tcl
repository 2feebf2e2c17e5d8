# ============================================================================
# timing_report.tcl : timing of a database, one corner and mode
# ============================================================================

set script_dir [file dirname [info script]]
set mode   $::env(SIGNOFF_MODE)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report $::env(REPORT)
if {$mode ni {func shift}} {
  error "timing_report: SIGNOFF_MODE is func or shift, not $mode"
}
if {$corner ni {SS TT FF}} {
  error "timing_report: TIMING_CORNER is SS, TT or FF, not $corner"
}
if {$spef ne "" && ![file readable $spef]} {
  error "timing_report: cannot read $spef"
}

# Setup at SS, hold at FF, both at TT, as sign-off times them
set checks     [dict get {SS {max} TT {max min} FF {min}} $corner]
set check_name [dict create max setup min hold]
set condition  [dict get {SS "SS 0.63 V 100 C" TT "TT 0.70 V 25 C" FF "FF 0.77 V 0 C"} $corner]

# ============================================================================
# Database, Liberty and parasitics
# ============================================================================

read_db $::env(ODB)

# One corner in the session. The cells go first, so that the units are ps
# and fF, and the macros' typical view stands in at every corner. The
# sequential cells come from the long-life set-up's copy, whose clock gates
# pass the clock with scan_en cased to 1.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(ICG_LIBERTY_DIR)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set macro_cells {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}
source $script_dir/optimization.tcl

# The SPEF goes in ahead of the SDC, whose port budgets are taken from the
# clock arrival that it measures. Without one, as after placement, the
# database is timed on estimates with ideal clocks.
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  set parasitics "extracted, $spef"
  set clocks "propagated"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
  set clocks "ideal"
}

tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_messages message]} {
  error "timing_report: the SDC does not read cleanly: $message"
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Port groups
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups {rx tx fbi fbo dec vrd enc apb scan reset}
set reset_ports {core_rst_n apb_rst_n}
foreach group $port_groups {
  dict set group_inputs $group {}
  dict set group_outputs $group {}
}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  set group [expr {$name in $reset_ports ? "reset" : [lindex [split $name _] 0]}]
  if {$group ni $port_groups} {
    error "timing_report: port $name belongs to no port group"
  }
  if {[get_property $port direction] eq "input"} {
    dict lappend group_inputs $group $port
  } else {
    dict lappend group_outputs $group $port
  }
}

# ============================================================================
# Report lines
# ============================================================================

# Each proc appends to the report, so that report_checks can write there too.
proc write_lines {lines} {
  set channel [open $::report a]
  puts $channel [join $lines \n]
  close $channel
}

set section 0
proc write_title {title} {
  set rule [string repeat = 76]
  write_lines [list "" $rule "[incr ::section] $title" $rule ""]
}

proc write_summary {} {
  set lines {}
  foreach check $::checks {
    lappend lines [format "%-5s wns %9.1f  tns %10.1f  failing endpoints %d" [dict get $::check_name $check] \
      [sta::time_sta_ui [sta::worst_slack_cmd $check]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
      [sta::endpoint_violation_count $check]]
  }
  write_lines $lines
}

# The resets have a maximum delay in place of an input delay.
proc write_setup_check {} {
  tee -quiet -variable setup_report {check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock \
    -loops -generated_clocks -no_output_delay}
  set found [regexp -all -inline -line {^Warning: There (?:are|is) .*$} $setup_report]
  set scan_enables [llength [regexp -all -inline -line {^  \S+/SE$} $setup_report]]
  if {$scan_enables} {
    lappend found "$scan_enables of the unconstrained endpoints are scan enable pins (SE)"
  }
  tee -quiet -variable input_report {check_setup -verbose -no_input_delay}
  set missing {}
  foreach line [split $input_report \n] {
    set port [string trim $line]
    if {[string match "  *" $line] && $port ni $::reset_ports} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    lappend found "[llength $missing] inputs other than the resets have no input delay, e.g. [lindex $missing 0]"
  }
  if {[llength $found] == 0} {
    lappend found "clean"
  }
  write_lines [lmap line $found {string cat "check_setup  " [regsub {^Warning: } $line {}]}]
}

# A path through a macro pin rests on the typical-only Liberty.
proc macro_note {path_end} {
  foreach point [get_property $path_end points] {
    set instance [[get_property $point pin] instance]
    if {$instance ne "NULL" && [[$instance cell] name] in $::macro_cells} {
      return " estimate"
    }
  }
  return ""
}

proc path_row {label check path_ends} {
  if {[llength $path_ends] == 0} {
    return [format "%-10s %-6s %9s  %s" $label $check - "no constrained path"]
  }
  set path_end [lindex $path_ends 0]
  return [format "%-10s %-6s %9.1f  %s -> %s%s" $label $check [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [macro_note $path_end]]
}

proc group_label {path_end} {
  if {[$path_end is_path_delay]} {
    return "max_delay"
  }
  if {[$path_end is_gated_clock]} {
    return "clock_gate"
  }
  if {[$path_end check_role] in {recovery removal}} {
    return "async"
  }
  return [get_name [get_property $path_end endpoint_clock]]
}

proc write_path_groups {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
  set lines [list [format "%-10s %-6s %9s  %s" group check slack "startpoint -> endpoint"]]
  foreach check $::checks {
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] {
      lappend lines [path_row [group_label $path_end] [dict get $::check_name $check] [list $path_end]]
    }
    lappend lines [path_row "macro out" [dict get $::check_name $check] \
      [find_timing_paths -from $macros -path_delay $check -group_path_count 1 -sort_by_slack]]
    lappend lines [path_row "macro in" [dict get $::check_name $check] \
      [find_timing_paths -to $macros -path_delay $check -group_path_count 1 -sort_by_slack]]
  }
  write_lines $lines
}

proc write_port_groups {} {
  set lines [list [format "%-10s %-6s %9s  %s" ports check slack "startpoint -> endpoint"]]
  foreach check $::checks {
    foreach group $::port_groups {
      set inputs [dict get $::group_inputs $group]
      set outputs [dict get $::group_outputs $group]
      if {[llength $inputs]} {
        lappend lines [path_row "$group in" [dict get $::check_name $check] \
          [find_timing_paths -from $inputs -path_delay $check -group_path_count 1 -sort_by_slack]]
      }
      if {[llength $outputs]} {
        lappend lines [path_row "$group out" [dict get $::check_name $check] \
          [find_timing_paths -to $outputs -path_delay $check -group_path_count 1 -sort_by_slack]]
      }
    }
  }
  write_lines $lines
}

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $report]
close [open $report w]
write_lines [list "harq_engine timing, $mode mode, $condition, [join [lmap check $checks {dict get $check_name $check}] { and }], ps"]
write_summary
write_lines [list "" \
  "database     $::env(ODB)" \
  "parasitics   $parasitics" \
  "clocks       $clocks" \
  "constraints  $::env(FLOW_SDC), SIGNOFF_MODE $mode" \
  "long-life    [expr {[info exists ::env(LONGLIFE_SDC)] ? $::env(LONGLIFE_SDC) : {build/longlife/longlife.sdc}}]" \
  "Liberty      cells at $corner (sequential cells from $seq_dir), macros [join $macro_cells { and }] typical only" \
  "" \
  "Paths marked estimate pass a macro pin, whose timing rests on the typical-only" \
  "macro Liberty with the 10% macro derate of the long-life set-up." \
  ""]
write_setup_check

write_title "Worst path of each path group"
write_path_groups

write_title "Worst path of each port group"
write_port_groups

if {"max" in $checks} {
  write_title "Slew, capacitance and fanout"
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# ---------------------------------------------------------------- paths
write_title "Paths"
set fields {slew cap fanout}
foreach check $checks {
  write_lines [list "---------------------------------------------------------------- [dict get $check_name $check], path groups"]
  report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1 >> $report
  foreach group $port_groups {
    write_lines [list "" "---------------------------------------------------------------- [dict get $check_name $check], $group ports"]
    set inputs [dict get $group_inputs $group]
    set outputs [dict get $group_outputs $group]
    if {[llength $inputs]} {
      report_checks -from $inputs -path_delay $check -format full_clock_expanded -fields $fields -digits 1 >> $report
    }
    if {[llength $outputs]} {
      report_checks -to $outputs -path_delay $check -format full_clock_expanded -fields $fields -digits 1 >> $report
    }
  }
}

puts "timing_report: [exec head -n [expr {1 + [llength $checks]}] $report]"
