# ============================================================================
# harq_engine.sdc : timing constraints for the func and shift modes
# ============================================================================

# ============================================================================
# Mode and units
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# gets the functional clocks with scan_en and scan_mode free, so that the
# shift paths are repaired for hold too.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
    error "harq_engine.sdc: SIGNOFF_MODE is func, shift or unset, not $sdc_mode"
}

# Every figure below is in ps and fF, the units of the ASAP7 cell Liberty.
# A session that read the macros' Liberty (ns, pF) first would scale them.
if {abs([sta::time_sta_ui 1e-9] - 1000.0) > 0.001} {
    error "harq_engine.sdc: the session's time unit is not 1 ps"
}

# ============================================================================
# Clocks
# ============================================================================

set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Long-life set-up
# ============================================================================

# Aging derates and transition limits, built from the kit by
# flow/longlife/longlife.tcl. LONGLIFE_SDC names the file where this SDC is
# read from a copy in another folder.
set longlife_sdc [file join [file dirname [info script]] .. .. build longlife longlife.sdc]
if {[info exists ::env(LONGLIFE_SDC)]} {
    set longlife_sdc $::env(LONGLIFE_SDC)
}
source $longlife_sdc

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds both test controls low, so the scan muxes pass D,
# the resets are live and the clock gates follow their enables.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds both test controls high, so scan_mode keeps the resets
# inactive and scan_en opens every clock gate and selects the scan inputs.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port groups
# ============================================================================

# Chains 0 to 14 shift on core_clk, chain 15 on apb_clk.
set apb_chain 15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $apb_chain} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

set rx_ports        [get_ports rx_*]
set tx_ports        [get_ports tx_*]
set fbi_ports       [get_ports fbi_*]
set fbo_ports       [get_ports fbo_*]
set dec_out_ports   [get_ports -filter "direction == output" dec_*]
set dec_ready_port  [get_ports dec_ready]
set vrd_ports       [get_ports vrd_*]
set enc_in_ports    [get_ports -filter "direction == input" enc_*]
set enc_ready_port  [get_ports enc_ready]
set test_in_ports   [get_ports [concat scan_en scan_mode $core_scan_in]]
set test_out_ports  [get_ports $core_scan_out]
set apb_in_ports    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out_ports   [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set apb_scan_in     [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out    [get_ports "scan_out\[$apb_chain\]"]
set reset_ports     [get_ports {core_rst_n apb_rst_n}]

# Budgets count from the mean clock arrival at the registers, once the tree
# is built (clock_tree_built is set and this file is sourced again).
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

if {$sdc_mode eq "shift"} {

    # ========================================================================
    # core_clk ports, scan shift
    # ========================================================================

    set core_inputs  [concat $rx_ports $fbi_ports $dec_ready_port $vrd_ports $enc_in_ports $test_in_ports]
    set core_outputs [concat $tx_ports $fbo_ports $dec_out_ports $enc_ready_port $test_out_ports]

    set_input_delay  {*}$core_outside -max 2000 $core_inputs
    set_input_delay  {*}$core_outside -min 0    $core_inputs
    set_output_delay {*}$core_outside -max 2000 $core_outputs
    set_output_delay {*}$core_outside -min 0    $core_outputs

    # ========================================================================
    # apb_clk ports, scan shift
    # ========================================================================

    set apb_inputs  [concat $apb_in_ports $apb_scan_in]
    set apb_outputs [concat $apb_out_ports $apb_scan_out]

    set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
    set_input_delay  {*}$apb_outside -min 0    $apb_inputs
    set_output_delay {*}$apb_outside -max 2000 $apb_outputs
    set_output_delay {*}$apb_outside -min 0    $apb_outputs

} else {

    # ========================================================================
    # core_clk ports, west edge
    # ========================================================================

    # demodulator
    set_input_delay  {*}$core_outside -max 450 $rx_ports
    set_input_delay  {*}$core_outside -min 0   $rx_ports

    # modulator
    set_output_delay {*}$core_outside -max 400 $tx_ports
    set_output_delay {*}$core_outside -min 0   $tx_ports

    # far-end feedback
    set_input_delay  {*}$core_outside -max 500 $fbi_ports
    set_input_delay  {*}$core_outside -min 0   $fbi_ports
    set_output_delay {*}$core_outside -max 400 $fbo_ports
    set_output_delay {*}$core_outside -min 0   $fbo_ports

    # ========================================================================
    # core_clk ports, east edge
    # ========================================================================

    # decoder feed, dec_ready timed as the verdict
    set_output_delay {*}$core_outside -max 500 $dec_out_ports
    set_output_delay {*}$core_outside -min 0   $dec_out_ports
    set_input_delay  {*}$core_outside -max 550 $dec_ready_port
    set_input_delay  {*}$core_outside -min 0   $dec_ready_port

    # verdict
    set_input_delay  {*}$core_outside -max 550 $vrd_ports
    set_input_delay  {*}$core_outside -min 0   $vrd_ports

    # encoder, enc_ready held to the tightest east output
    set_input_delay  {*}$core_outside -max 400 $enc_in_ports
    set_input_delay  {*}$core_outside -min 0   $enc_in_ports
    set_output_delay {*}$core_outside -max 500 $enc_ready_port
    set_output_delay {*}$core_outside -min 0   $enc_ready_port

    # ========================================================================
    # core_clk ports, south edge
    # ========================================================================

    # scan controls and core chains
    set_input_delay  {*}$core_outside -max 550 $test_in_ports
    set_input_delay  {*}$core_outside -min 0   $test_in_ports
    set_output_delay {*}$core_outside -max 500 $test_out_ports
    set_output_delay {*}$core_outside -min 0   $test_out_ports

    # ========================================================================
    # apb_clk ports, north edge
    # ========================================================================

    # APB3
    set_input_delay  {*}$apb_outside -max 5000 $apb_in_ports
    set_input_delay  {*}$apb_outside -min 0    $apb_in_ports
    set_output_delay {*}$apb_outside -max 5000 $apb_out_ports
    set_output_delay {*}$apb_outside -min 0    $apb_out_ports

    # APB chain, on the south edge
    set_input_delay  {*}$apb_outside -max 550 $apb_scan_in
    set_input_delay  {*}$apb_outside -min 0   $apb_scan_in
    set_output_delay {*}$apb_outside -max 500 $apb_scan_out
    set_output_delay {*}$apb_outside -min 0   $apb_scan_out
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# core_rst_n and apb_rst_n are asserted asynchronously and reach only the
# clears of their rst_sync stages. They are bounded to one core_clk period,
# so assertion lands on every stage within a cycle, and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Clock-domain crossings
# ============================================================================

# core_clk and apb_clk are asynchronous. Every path between them ends on the
# first stage of a synchronizer or on a word that the request and acknowledge
# loop holds stable. One core_clk period settles a held word long before its
# request passes the synchronizer, and hold between the clocks means nothing.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
