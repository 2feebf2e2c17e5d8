# ============================================================================
# clock_tree_check.tcl : insertion delay, skew and slew of each clock
# ============================================================================

# Limits in ps
set insertion_limit 350.0
set skew_limit      80.0
set slew_limit      35.0
set worst_count     10

proc fail {message} {
  puts "clock-check: $message"
  puts "clock-check FAIL"
  exit 1
}

foreach name {CHECK_DB CHECK_MODE CHECK_CORNER CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_path $::env(CHECK_DB)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set sdc     $::env(CHECK_SDC)
set spef    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$mode ni {func shift}} {
  fail "CHECK_MODE is func or shift, not $mode"
}
if {$corner ni {SS TT FF}} {
  fail "CHECK_CORNER is SS, TT or FF, not $corner"
}
foreach path [list $db_path $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set tag "$mode $corner"

# ============================================================================
# Database and libraries
# ============================================================================

if {[catch {read_db $db_path} message]} {
  fail "read_db $db_path: $message"
}
set block [ord::get_db_block]

# ============================================================================
# Selftest copy
# ============================================================================

# With CHECK_BREAK_OUT set, the clock buffer that drives the most pins of
# core_clk is replaced by BUFx2 (or INVx1), and the copy is written there.
if {[info exists ::env(CHECK_BREAK_OUT)] && $::env(CHECK_BREAK_OUT) ne ""} {
  set port_net [[$block findBTerm core_clk] getNet]
  set queue [list $port_net]
  set seen [dict create]
  set victim ""
  set victim_loads 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [llength [[$output getNet] getITerms]]
          if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $loads > $victim_loads} {
            set victim $inst
            set victim_loads $loads
          }
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$victim eq ""} {
    fail "selftest: no clock buffer on core_clk"
  }
  set old_master [[$victim getMaster] getName]
  regexp {_ASAP7_75t_\w+$} $old_master suffix
  set weak [expr {[string match INV* $old_master] ? "INVx1$suffix" : "BUFx2$suffix"}]
  $victim swapMaster [[ord::get_db] findMaster $weak]
  write_db $::env(CHECK_BREAK_OUT)
  set note [open $::env(CHECK_BREAK_OUT).victim w]
  puts $note [$victim getName]
  close $note
  puts "clock-check selftest: [$victim getName] ($old_master, [expr {$victim_loads - 1}] loads) replaced by $weak in $::env(CHECK_BREAK_OUT)"
  exit 0
}

# One corner per run, for the Vt flavours that the layout uses. The
# cell libraries go first, so that time and load units are ps and fF. The
# sequential cells come from the long-life set-up's copy, whose clock gates
# pass the clock with scan_en cased to 1.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists ::env(ICG_LIBERTY_DIR)] || ![file isdirectory $::env(ICG_LIBERTY_DIR)]} {
  fail "ICG_LIBERTY_DIR does not name the long-life set-up's sequential Liberty"
}
set seq_dir $::env(ICG_LIBERTY_DIR)
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
foreach vt [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set dir [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    set files [lsort [glob -nocomplain $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      fail "no $group $vt $corner Liberty in $dir"
    }
    read_liberty [lindex $files 0]
  }
}

# The macros have a typical view only, read at every corner.
foreach macro [dict keys $macros] {
  if {![file readable $lib_dir/$macro.lib]} {
    fail "no Liberty for macro $macro"
  }
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]

if {$spef ne "" && [file readable $spef]} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  set parasitics "extracted ($spef)"
  set estimate ""
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement, no SPEF at '$spef'"
  set estimate " on estimated parasitics"
}
puts "clock-check $tag: $db_path, parasitics $parasitics"

# ============================================================================
# Clock networks
# ============================================================================

# The network of a clock is every net reached from its source port through
# buffers, inverters, clock gates and other logic whose input is on it. A
# sink is a register clock pin or a macro pin. The port itself is left out
# of the slews, since its driver is outside the block.
proc trace_clock {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -code error "no net on clock port $port_name"
  }
  set result [dict create nets {} pins {} sinks {} buffers 0 gates 0 logic 0 data {}]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend result nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        continue
      }
      dict lappend result pins $name
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        return -code error "no timing pin for $name"
      }
      set master [$inst getMaster]
      if {[get_property $pin is_register_clock] || [$master isBlock]} {
        dict lappend result sinks $name
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$lib_cell eq ""} {
        return -code error "no Liberty cell for [$master getName]"
      }
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict incr result buffers
      } elseif {[get_property $pin is_clock]} {
        dict incr result gates
      } else {
        set registered 0
        foreach other [$inst getITerms] {
          set other_pin [sta::find_pin "[$inst getName]/[[$other getMTerm] getName]"]
          if {$other_pin ne "NULL" && [get_property $other_pin is_register_clock]} {
            set registered 1
          }
        }
        if {$registered} {
          dict lappend result data $name
          continue
        }
        dict incr result logic
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend result pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $result
}

# ============================================================================
# Measurement
# ============================================================================

proc pin_value {name property} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Every tree pin's slew and every sink's latency go to CHECK_REPORT.
set report ""
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report "# $tag $db_path, parasitics $parasitics, ps"
}

set failed 0
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "the SDC defines no clock"
}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "$clock_name has [llength $sources] sources"
  }
  set port_name [get_full_name [lindex $sources 0]]
  if {[catch {trace_clock $port_name} network]} {
    fail "$clock_name: $network"
  }
  set sinks [dict get $network sinks]
  set reasons {}
  puts [format "clock-check %s %s: %d nets, %d sinks, %d buffers and inverters, %d clock gates, %d other cells" \
    $clock_name $tag [llength [dict get $network nets]] [llength $sinks] [dict get $network buffers] \
    [dict get $network gates] [dict get $network logic]]
  foreach name [lrange [dict get $network data] 0 4] {
    puts "clock-check $clock_name $tag: clock reaches non-clock pin $name"
  }
  if {[llength [dict get $network data]]} {
    lappend reasons "clock on [llength [dict get $network data]] non-clock pins"
  }
  if {[llength $sinks] == 0} {
    lappend reasons "no sink"
  }
  if {[dict get $network buffers] == 0} {
    lappend reasons "no clock tree (no buffer or inverter on the network)"
  }

  # latency at the sinks, late rising arrival with the corner's derates
  set latencies {}
  set unclocked {}
  foreach name $sinks {
    set arrival [pin_value $name arrival_max_rise]
    if {$arrival eq ""} {
      lappend unclocked $name
    } else {
      lappend latencies [list $arrival $name]
    }
  }
  if {[llength $unclocked]} {
    lappend reasons "[llength $unclocked] sinks without a clock arrival, e.g. [lindex $unclocked 0]"
  }
  set insertion 0.0
  set skew 0.0
  if {[llength $latencies]} {
    set latencies [lsort -real -index 0 $latencies]
    set earliest [lindex $latencies 0]
    set latest [lindex $latencies end]
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts [format "clock-check %s %s: latest sink %s %.1f ps, earliest %s %.1f ps" $clock_name $tag \
      [lindex $latest 1] $insertion [lindex $earliest 1] [lindex $earliest 0]]
  }

  # slew at every pin of the tree
  set slews {}
  foreach name [lsort -unique [dict get $network pins]] {
    set slew [pin_value $name slew_max]
    if {$slew eq ""} {
      lappend reasons "no slew at $name"
      continue
    }
    lappend slews [list $slew $name]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  if {$report ne ""} {
    foreach item $slews {
      puts $report [format "%s slew %8.2f %s%s" $clock_name {*}$item [expr {[lindex $item 0] > $slew_limit ? " over" : ""}]]
    }
    foreach item $latencies {
      puts $report [format "%s latency %8.2f %s" $clock_name {*}$item]
    }
  }
  set slew [expr {[llength $slews] ? [lindex $slews 0 0] : 0.0}]
  set over 0
  foreach item $slews {
    if {[lindex $item 0] > $slew_limit} {
      incr over
    }
  }
  foreach item [lrange $slews 0 [expr {$worst_count - 1}]] {
    puts [format "clock-check %s %s: slew %6.1f ps at %s" $clock_name $tag {*}$item]
  }
  if {$over} {
    lappend reasons "$over of [llength $slews] tree pins over the slew limit"
  }

  # verdict
  if {$insertion > $insertion_limit} {
    lappend reasons "insertion delay over the limit"
  }
  if {$skew > $skew_limit} {
    lappend reasons "skew over the limit"
  }
  set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  foreach reason $reasons {
    puts "clock-check $clock_name $tag: $reason"
  }
  puts [format "clock-check %s %s insertion %.3f ns (limit %.3f) skew %.3f (%.3f) slew %.3f (%.3f)%s %s" \
    $clock_name $tag [expr {$insertion / 1000}] [expr {$insertion_limit / 1000}] [expr {$skew / 1000}] \
    [expr {$skew_limit / 1000}] [expr {$slew / 1000}] [expr {$slew_limit / 1000}] $estimate $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

if {$report ne ""} {
  close $report
}
exit [expr {$failed ? 1 : 0}]
