# ============================================================================
# optimization.tcl : cell restrictions and wire parasitics
# ============================================================================

# ---------------------------------------------------------------- restrictions
# Same list as synthesis. DFFHQx4 has no scan twin, and scan flops and
# clock gates come only from the project's own scripts and RTL.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# scan_en reaches every scan flop. Without a fanout limit, repair buffers
# it along its Steiner route as a chain of over 100 buffers, and the limit
# makes it a tree.
set_max_fanout 24 [current_design]

# ---------------------------------------------------------------- wire RC
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
