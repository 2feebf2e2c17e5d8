# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 straps
# ============================================================================

set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/2_2_scan_swap.odb
set script_dir [file dirname [info script]]
source $script_dir/libraries.tcl
source $script_dir/optimization.tcl
source $script_dir/supplies.tcl

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The SoC joins the block on M9, under its bumps.
define_pdn_grid -name core -voltage_domains Core -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins

# M5 and M6 mesh, as the platform's grid
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# M7, a tenth of its tracks, so clock trunks and signals keep the rest
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000

# M8 and M9 carry no signals, so their straps are dense
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 1.000

# Default via arrays between M6 and M7 stand 34 nm apart against the deck's
# 45 nm, and those between M8 and M9 break the GDS wires, hence the pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The register files have VDD and VSS on M4 across their full width. M5
# straps cross every one of them and join the M6 mesh.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains Core -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

# Every supply pin must reach the grid.
check_supply_pins

write_db $flow_dir/2_floorplan.odb
