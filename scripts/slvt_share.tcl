# ============================================================================
# slvt_share.tcl : standard-cell count by threshold-voltage flavour
# ============================================================================

set slvt_limit_pct 32.0

proc fail {message} {
  puts "slvt-share: $message"
  puts "slvt-share FAIL"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  fail "cannot read database '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "read_db $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]

# ============================================================================
# Count
# ============================================================================

# The share is taken over logic cells. Fill, tap and decap cells carry no
# function and are counted apart, since they would dilute the share.
set physical_pattern {^(FILLER|TAPCELL|DECAP)}
set counts [dict create SLVT 0 LVT 0 RVT 0]
set physical [dict create SLVT 0 LVT 0 RVT 0]
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  set flavour [dict get {SL SLVT L LVT R RVT} $suffix]
  if {[regexp $physical_pattern $name]} {
    dict incr physical $flavour
  } else {
    dict incr counts $flavour
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances of masters with no ASAP7 flavour suffix, e.g. [lindex [lsort -unique $unknown] 0]"
}

# ============================================================================
# Selftest copy
# ============================================================================

# With CHECK_BREAK_OUT set, LVT logic cells are swapped to their SLVT twins
# until 40% are SLVT, and the copy is written there.
if {[info exists ::env(CHECK_BREAK_OUT)] && $::env(CHECK_BREAK_OUT) ne ""} {
  set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
  set wanted [expr {int(ceil(0.40 * $total)) - [dict get $counts SLVT]}]
  set swapped 0
  foreach inst [$block getInsts] {
    if {$swapped >= $wanted} {
      break
    }
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp $physical_pattern $name] || ![string match *_ASAP7_75t_L $name]} {
      continue
    }
    set twin [[ord::get_db] findMaster "[string range $name 0 end-1]SL"]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  if {$swapped < $wanted} {
    fail "selftest: only $swapped of $wanted LVT cells have an SLVT twin"
  }
  write_db $::env(CHECK_BREAK_OUT)
  puts "slvt-share selftest: $swapped LVT cells swapped to SLVT in $::env(CHECK_BREAK_OUT)"
  exit 0
}

set logic [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
set fill [expr {[dict get $physical SLVT] + [dict get $physical LVT] + [dict get $physical RVT]}]
if {$logic == 0} {
  fail "no logic cells in $::env(CHECK_DB)"
}

# ============================================================================
# Report
# ============================================================================

foreach flavour {SLVT LVT RVT} {
  puts [format "slvt-share: %-4s %7d logic cells %6.2f%%, %7d fill, tap and decap" $flavour \
    [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $logic}] [dict get $physical $flavour]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $logic}]
set share_all [expr {100.0 * ([dict get $counts SLVT] + [dict get $physical SLVT]) / ($logic + $fill)}]
set verdict [expr {$share > $slvt_limit_pct ? "FAIL" : "PASS"}]
puts [format "slvt-share %s: SLVT %.2f%% of %d logic cells (limit %.1f%%), %.2f%% with %d fill, tap and decap, %d macros apart %s" \
  [file tail $::env(CHECK_DB)] $share $logic $slvt_limit_pct $share_all $fill $macros $verdict]
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
