# ============================================================================
# fault_rotate_macro.tcl : bad input for check_floorplan, one macro turned
# ============================================================================

# Turns soft-buffer macro 0 of the mirrored west column to R0 in place, so
# its pins face the west band, and writes the result to FAULT_OUT.
read_db $::env(FAULT_IN)

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {g_macro\\?\[0\\?\]} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to [$inst getOrient]"
    incr turned
  }
}
if {$turned != 1} {
  error "fault: soft-buffer macro 0 not found"
}
write_db $::env(FAULT_OUT)
