# ============================================================================
# scan_swap.tcl : plain flops to scan flops of the same drive
# ============================================================================

set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/2_1_floorplan.odb
source [file dirname [info script]]/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Swap
# ============================================================================

# dbInst swapMaster refuses masters with other pins, so each flop is
# rebuilt under its own name. SDFHxN has the pins of DFFHQNxN plus SE and
# SI, and the same QN polarity. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# ============================================================================
# Checks
# ============================================================================

# Only the asynchronous stages of the reset synchronizers stay plain,
# because no scan flop has an asynchronous reset. Their clear must come
# from a reset input through at most a few gates.
proc reset_inputs {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set ports [concat $ports [reset_inputs [$pin getNet] [expr {$depth - 1}]]]
          }
        }
      }
    }
  }
  return $ports
}

set plain 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    set ports [concat [reset_inputs [[$inst findITerm RESETN] getNet] 3] \
      [reset_inputs [[$inst findITerm SETN] getNet] 3]]
    if {"core_rst_n" ni $ports && "apb_rst_n" ni $ports} {
      error "scan_swap: asynchronous flop [$inst getName] is not cleared from a reset input"
    }
    incr plain
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan_swap: [$inst getName] ($master_name) has no scan twin"
  } elseif {[string match ICG* $master_name]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan_swap: test enable of clock gate [$inst getName] is not on scan_en"
    }
  }
}
puts "scan_swap: $plain reset synchronizer flops with asynchronous clear left plain"
puts "scan_swap: $gates clock gates with their test enable on scan_en"

write_db $flow_dir/2_2_scan_swap.odb
