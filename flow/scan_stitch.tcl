# ============================================================================
# scan_stitch.tcl : 16 scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domain of every scan flop
# ============================================================================

# Walks a clock net back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_source {net} {
  global clock_port
  if {[info exists clock_port($net)]} {
    return $clock_port($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  set iterm [$net getFirstOutput]
  if {$source eq "" && $iterm ne "NULL"} {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set source [clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set source [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  set clock_port($net) $source
  return $source
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_source [[$inst findITerm CLK] getNet]]
  }
}

# ============================================================================
# Synchronizer first stages
# ============================================================================

# A first stage takes its D from a flop of the other clock, through at most
# three gates besides buffers (the synchronous reset adds one). Captures of
# held words look alike and are treated the same, which costs nothing. No
# chain may end on such a flop, or its output would reach a port.
proc d_sources {net depth} {
  global d_cache
  if {[info exists d_cache($net,$depth)]} {
    return $d_cache($net,$depth)
  }
  set flops {}
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    set buffer [regexp {^(BUF|INV|HB)} $master_name]
    if {[regexp {^(SDFH|DFF)} $master_name]} {
      lappend flops $driver
    } elseif {$depth > 0 || $buffer} {
      set below [expr {$buffer ? $depth : $depth - 1}]
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set flops [concat $flops [d_sources [$pin getNet] $below]]
        }
      }
    }
  }
  set d_cache($net,$depth) [lsort -unique $flops]
  return $d_cache($net,$depth)
}

set first_stages {}
foreach flop $flops {
  foreach source [d_sources [[$flop findITerm D] getNet] 3] {
    if {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
      lappend first_stages $flop
      set first_stage($flop) 1
      break
    }
  }
}
puts "scan_stitch: [llength $first_stages] flops capture from the other clock"

# The flop that a first stage feeds, when it feeds exactly one D pin
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$iterm getInst]
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# ============================================================================
# Chain order
# ============================================================================

foreach flop $flops {
  set box [$flop getBBox]
  set x($flop) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y($flop) [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
  global x
  return [expr {$x($a) - $x($b)}]
}

proc by_y {a b} {
  global y
  return [expr {$y($a) - $y($b)}]
}

# A chain runs north along the west half of its stripe and back south
# along the east half, so both of its ends lie near its pins.
proc u_order {stripe} {
  set sorted [lsort -command by_x $stripe]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command by_y [lrange $sorted $half end]]
  return [concat $west $east]
}

# A first stage goes just ahead of the stage that it feeds when both are on
# the chain, so it feeds nothing else. Any other is moved off the end.
proc place_first_stages {chain} {
  global first_stage
  foreach flop $chain {
    if {![info exists first_stage($flop)]} {
      continue
    }
    set next [next_stage $flop]
    if {$next ne "" && [lsearch -exact $chain $next] >= 0} {
      set chain [lsearch -all -inline -not -exact $chain $flop]
      set chain [linsert $chain [lsearch -exact $chain $next] $flop]
    }
  }
  if {[info exists first_stage([lindex $chain end])]} {
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $chain $index]
      if {![info exists first_stage($flop)]} {
        set chain [concat [lreplace $chain $index $index] [list $flop]]
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: every flop of a chain captures from the other clock"
    }
  }
  return $chain
}

set core_flops {}
set apb_flops {}
foreach flop $flops {
  switch $domain($flop) {
    core_clk { lappend core_flops $flop }
    apb_clk  { lappend apb_flops $flop }
    default  { error "scan_stitch: [$flop getName] has no clock from core_clk or apb_clk" }
  }
}

# Chain 15 holds the apb_clk flops. Chains 0 to 14 take equal stripes of
# the core_clk flops by x, matched to their pins from west to east.
set apb_chain 15
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $apb_chain} {
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend core_chains [list $chain [$pin_box xMin]]
  }
}
set core_chains [lsort -integer -index 1 $core_chains]

set sorted [lsort -command by_x $core_flops]
set count [llength $sorted]
set stripe_index 0
foreach entry $core_chains {
  set chain [lindex $entry 0]
  set first [expr {$stripe_index * $count / 15}]
  set next [expr {($stripe_index + 1) * $count / 15}]
  set order($chain) [place_first_stages [u_order [lrange $sorted $first [expr {$next - 1}]]]]
  incr stripe_index
}

# The APB flops lie along the north edge: the chain sweeps them in 10 um
# columns from the east, alternating north and south.
set columns [dict create]
foreach flop $apb_flops {
  dict lappend columns [expr {-($x($flop) / (10 * $dbu))}] $flop
}
set apb_order {}
set upward 1
foreach column [lsort -integer [dict keys $columns]] {
  if {$upward} {
    set apb_order [concat $apb_order [lsort -command by_y [dict get $columns $column]]]
  } else {
    set apb_order [concat $apb_order [lsort -decreasing -command by_y [dict get $columns $column]]]
  }
  set upward [expr {!$upward}]
}
set order($apb_chain) [place_first_stages $apb_order]

# ============================================================================
# Stitch
# ============================================================================

proc output_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan_out low through its own buffer from one tie
# cell. Left in place, those buffers keep driving the port nets after the
# chain ends join them, so each scan_out net would have two drivers.
set tie_cells {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match TIELO* $master_name]} {
      lappend tie_cells $driver
      continue
    }
    if {![string match BUF* $master_name]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName] ($master_name), not a tie buffer"
    }
    set input_net [[$driver findITerm A] getNet]
    set tie_iterm [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
    if {$tie_iterm eq "NULL" || ![string match TIELO* [[[$tie_iterm getInst] getMaster] getName]]} {
      error "scan_stitch: the buffer on scan_out\[$chain\] is not fed by a tie-low cell"
    }
    lappend tie_cells [$tie_iterm getInst]
    odb::dbInst_destroy $driver
  }
  $scan_out disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A tie cell goes once nothing else reads it.
set removed 0
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan_stitch: scan_out tie buffers removed, $removed tie cells with them"

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock length, then each flop from scan_in to scan_out"
puts $chain_file "# SDFH has only QN, so every stage inverts the shifted bit"

for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order($chain) {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  $scan_out connect $net

  set clock [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  puts $chain_file "chain $chain $clock [llength $order($chain)]"
  foreach flop $order($chain) {
    puts $chain_file "  [$flop getName]"
  }
  puts [format "scan_stitch: chain %2d on %-8s %4d flops" $chain $clock [llength $order($chain)]]
}
close $chain_file
