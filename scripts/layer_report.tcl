# ============================================================================
# layer_report.tcl : routing layers of clock trunks and signal nets
# ============================================================================

set trunk_layers   {M6 M7}
set power_layers   {M8 M9}
set stub_limit_um  1.0

proc fail {message} {
  puts "layer-report: $message"
  puts "layer-report FAIL"
  exit 1
}

foreach name {CHECK_DB CHECK_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_path     $::env(CHECK_DB)
set sdc         $::env(CHECK_SDC)
set report_path $::env(CHECK_REPORT)
foreach path [list $db_path $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ============================================================================
# Database, libraries and clocks
# ============================================================================

if {[catch {read_db $db_path} message]} {
  fail "read_db $db_path: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Liberty tells clock buffers and gates from register clock pins.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      fail "no $group $vt SS Liberty in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro [dict keys $macros] {
  if {![file readable $lib_dir/$macro.lib]} {
    fail "no Liberty for macro $macro"
  }
  read_liberty $lib_dir/$macro.lib
}

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clock_ports] == 0} {
  fail "the SDC defines no clock"
}

# ============================================================================
# Clock nets
# ============================================================================

# A clock net is any net reached from a clock port through buffers,
# inverters and clock gates. It is a trunk net when every load is an input
# of such a cell, and a leaf net when at least one load is a register or
# macro clock pin.
set clock_nets [dict create]
foreach port_name $clock_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on clock port $port_name"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    set sinks 0
    set cells 0
    set other 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        fail "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$master isBlock] || [get_property $pin is_register_clock]} {
        incr sinks
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$lib_cell eq ""} {
        fail "no Liberty cell for [$master getName]"
      }
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || [get_property $pin is_clock]} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr other
      }
    }
    set level [expr {$sinks == 0 && $other == 0 && $cells > 0 ? "trunk" : "leaf"}]
    dict set clock_nets [$net getName] [list $net $level $sinks $cells $other $port_name]
    lappend queue {*}$next
  }
}

# ============================================================================
# Selftest copy
# ============================================================================

# With CHECK_BREAK_OUT set, the first routed trunk net (CHECK_BREAK m3) or
# the first routed signal net (m8) is rerouted as one 20 um wire on that
# layer, and the copy is written there.
if {[info exists ::env(CHECK_BREAK_OUT)] && $::env(CHECK_BREAK_OUT) ne ""} {
  set kind [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
  if {$kind ni {m3 m8}} {
    fail "selftest: CHECK_BREAK is m3 or m8, not '$kind'"
  }
  set victim ""
  if {$kind eq "m3"} {
    foreach name [lsort [dict keys $clock_nets]] {
      lassign [dict get $clock_nets $name] net level
      if {$level eq "trunk" && [$net getWire] ne "NULL"} {
        set victim $net
        break
      }
    }
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![dict exists $clock_nets [$net getName]] \
          && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        set victim $net
        break
      }
    }
  }
  if {$victim eq ""} {
    fail "selftest: no routed net to break"
  }
  lassign [[[lindex [$victim getITerms] 0] getInst] getLocation] x y
  set layer [[[ord::get_db] getTech] findLayer [string toupper $kind]]
  odb::dbWire_destroy [$victim getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $victim]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 20 * $dbu}] $y
  $encoder end
  write_db $::env(CHECK_BREAK_OUT)
  set note [open $::env(CHECK_BREAK_OUT).victim w]
  puts $note [$victim getName]
  close $note
  puts "layer-report selftest: [$victim getName] rerouted as 20 um of [$layer getName] in $::env(CHECK_BREAK_OUT)"
  exit 0
}

# ============================================================================
# Wire per layer
# ============================================================================

# Lengths in um per routing layer, plus the longest single segment on a
# layer outside the allowed range. Vias and patch rectangles have no length
# here and are only counted by layer.
proc wire_layers {net allowed} {
  global dbu
  set lengths [dict create]
  set vias [dict create]
  set longest_off 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + \
                           abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
        if {$layer ni $allowed && $length > $longest_off} {
          set longest_off $length
        }
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
        dict incr vias [$side getName]
      }
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      dict incr vias $layer
    }
  }
  return [list $lengths $vias $longest_off]
}

# ============================================================================
# Report
# ============================================================================

set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
    lappend routing_layers [$layer getName]
  }
}

set trunks 0
set off_layer {}
set unrouted {}
set worst_stub 0.0
set worst_stub_net ""
set trunk_rows {}
set leaf_rows {}
set width [tcl::mathfunc::max 3 {*}[lmap name [dict keys $clock_nets] {string length $name}]]
foreach name [lsort [dict keys $clock_nets]] {
  lassign [dict get $clock_nets $name] net level sinks cells other port_name
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set decoded [wire_layers $net $trunk_layers]
  if {$decoded eq ""} {
    lappend unrouted $name
    set row [format "%-*s %-8s %5d %s unrouted" $width $name $port_name $pins \
      [join [lmap layer $routing_layers {format %7s -}] " "]]
    if {$level eq "trunk"} {
      incr trunks
      lappend trunk_rows $row
    } else {
      lappend leaf_rows $row
    }
    continue
  }
  lassign $decoded lengths vias longest
  set off 0.0
  set on 0.0
  dict for {layer length} $lengths {
    if {$layer ni $trunk_layers} {
      set off [expr {$off + $length}]
    } else {
      set on [expr {$on + $length}]
    }
  }
  set columns [lmap layer $routing_layers {
    format %7.2f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
  }]
  set per_pin [expr {$off / $pins}]
  set figures [format "%8.2f %8.2f %8.2f %8.2f" $on $off $per_pin $longest]
  if {$level ne "trunk"} {
    lappend leaf_rows [format "%-*s %-8s %5d %s %s" $width $name $port_name $pins [join $columns " "] $figures]
    continue
  }
  incr trunks
  if {$per_pin > $worst_stub} {
    set worst_stub $per_pin
    set worst_stub_net $name
  }
  # Lower-layer wire passes as pin access within the per-pin and the
  # segment limit. A net between abutted cells may have nothing else.
  if {$per_pin > $stub_limit_um || $longest > $stub_limit_um} {
    lappend off_layer [list $name $off $longest $pins $on]
    set verdict OFF
  } else {
    set verdict on
  }
  lappend trunk_rows [format "%-*s %-8s %5d %s %s  %s" $width $name $port_name $pins [join $columns " "] $figures $verdict]
}

# ---------------------------------------------------------------- per-net table
# Lengths in um. on and off are the wire on and off the trunk layers,
# per_pin the off-layer wire over the net's pins and longest its longest
# off-layer segment.
file mkdir [file dirname $report_path]
set report [open $report_path w]
set heading [format "%-*s %-8s %5s %s %8s %8s %8s %8s" $width net clock pins \
  [join [lmap layer $routing_layers {format %7s $layer}] " "] on off per_pin longest]
puts $report "Clock trunk nets: [join $trunk_layers /] only, with pin access below them of at most\
  [format %.2f $stub_limit_um] um per pin and no segment longer than [format %.2f $stub_limit_um] um"
puts $report "[llength $trunk_rows] trunk nets, [llength $off_layer] off [join $trunk_layers /]\n"
puts $report "$heading  verdict"
puts $report [join $trunk_rows \n]
puts $report "\nClock leaf nets, not held to the trunk layers: [llength $leaf_rows]\n"
puts $report $heading
puts $report [join $leaf_rows \n]
close $report

# signal nets on the power layers
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set decoded [wire_layers $net {}]
  if {$decoded eq ""} {
    continue
  }
  lassign $decoded lengths vias longest
  foreach layer $power_layers {
    if {[dict exists $lengths $layer] || [dict exists $vias $layer]} {
      lappend high_nets [$net getName]
      break
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set reasons {}
foreach item [lrange $off_layer 0 9] {
  lassign $item name off longest pins on
  puts [format "layer-report: trunk net %s has %.2f um off M6/M7 over %d pins, longest segment %.2f um, %.2f um on M6/M7" \
    $name $off $pins $longest $on]
}
if {[llength $off_layer]} {
  lappend reasons "[llength $off_layer] trunk nets off M6/M7"
}
if {[llength $unrouted]} {
  lappend reasons "[llength $unrouted] clock nets unrouted, e.g. [lindex $unrouted 0]"
}
if {$trunks == 0} {
  lappend reasons "no trunk net"
}
foreach name [lrange $high_nets 0 9] {
  puts "layer-report: signal net $name uses [join $power_layers { or }]"
}
if {[llength $high_nets]} {
  lappend reasons "[llength $high_nets] signal nets on [join $power_layers { or }]"
}
if {$worst_stub_net ne ""} {
  puts [format "layer-report: largest pin-access stubs %.2f um per pin on %s" $worst_stub $worst_stub_net]
}
foreach reason $reasons {
  puts "layer-report: $reason"
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
puts [format "layer-report %d clock nets, %d trunk: off-layer trunks %d (limit 0), stubs %.2f um per pin (%.2f), signal nets on %s %d (0), report %s %s" \
  [dict size $clock_nets] $trunks [llength $off_layer] $worst_stub $stub_limit_um [join $power_layers /] \
  [llength $high_nets] $report_path $verdict]
exit [expr {[llength $reasons] ? 1 : 0}]
