# ============================================================================
# finish.tcl : fill, final database, DEF, netlist and SPEF
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set script_dir [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $flow_dir/5_8_repair.odb
source $script_dir/corners.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl

# ============================================================================
# Fill
# ============================================================================

# Every row is filled. Decap cells go first, where they fit, and plain
# fillers close the gaps.
set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Final database and views
# ============================================================================

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_dir/6_final.v

# ASAP7 has one extraction rule set, so both corners read the same SPEF.
# Read once without a corner, it left fast-corner hold 4 ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef

# ============================================================================
# Reports
# ============================================================================

read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $script_dir/repair.tcl
source $script_dir/constraints.tcl
report_timing_summary "func extracted"
report_design_area
