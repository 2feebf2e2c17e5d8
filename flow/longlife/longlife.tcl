#!/usr/bin/env tclsh
# ============================================================================
# longlife.tcl : long-life timing set-up from the installed kit
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh longlife.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out
set platform [file normalize $platform]

proc fail {message} {
    puts stderr "longlife: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc make_value {text name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
        fail "config.mk sets no $name"
    }
    return $value
}

proc liberty_value {text name path} {
    if {![regexp -line "^\\s*$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} {
        fail "$path gives no $name"
    }
    return [string trim $value]
}

# Output files go first, so a failed run leaves nothing for the SDC to source.
if {[string first $platform/ [file normalize $out]/] == 0} { fail "$out lies inside the kit, which is never written" }
file mkdir $out
set sdc_file [file join $out longlife.sdc]
set tcl_file [file join $out longlife.tcl]
file delete -force $sdc_file $tcl_file

# ============================================================================
# Kit values
# ============================================================================

set config [read_text $platform/config.mk]

# slow corner Liberty
set slow_libraries [lsort [glob -nocomplain $platform/lib/NLDM/*_SS_nldm_*.lib*]]
if {![llength $slow_libraries]} { fail "no slow-corner Liberty under $platform/lib/NLDM" }

set typical_macros {fakeregfile_128x64 fakeregfile_64x64}
set typical_voltage [make_value $config TC_VOLTAGE]
set macro_libraries {}
foreach macro $typical_macros {
    set views [glob -nocomplain $platform/lib/*/$macro*.lib*]
    if {[llength $views] != 1} { fail "$macro has [llength $views] Liberty views, where one typical view was expected" }
    set view [lindex $views 0]
    set voltage [liberty_value [read_text $view] nom_voltage $view]
    if {$voltage != $typical_voltage} { fail "$macro is characterized at $voltage V, not at the typical $typical_voltage V" }
    lappend macro_libraries $view
}

# tightest transition limit
set kit_transition_ps Inf
set kit_transition_source ""
foreach library [concat $slow_libraries $macro_libraries] {
    set text [read_text $library]
    set unit [liberty_value $text time_unit $library]
    if {![regexp {^1(ps|ns)$} $unit -> unit]} { fail "$library has time_unit $unit" }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    foreach value [regexp -all -inline {(?:default_)?max_transition\s*:\s*[0-9.eE+-]+} $text] {
        set limit [expr {$scale * [lindex [split $value :] 1]}]
        if {$limit < $kit_transition_ps} {
            set kit_transition_ps $limit
            set kit_transition_source [file tail $library]
        }
    }
}
if {$kit_transition_ps == Inf} { fail "the kit's Liberty gives no max_transition" }

# The flow sources the platform's derate.tcl after the SDC, so its values would win.
set kit_late  1.0
set kit_early 1.0
if {[file exists $platform/derate.tcl]} {
    foreach line [split [read_text $platform/derate.tcl] \n] {
        if {![string match *set_timing_derate* $line]} continue
        if {![regexp {^\s*set_timing_derate\s+(.*\S)\s+([0-9.]+)\s*$} $line -> options value]} {
            fail "cannot read '$line' in derate.tcl"
        }
        if {"-early" ni $options} { set kit_late [expr {max($kit_late, $value)}] }
        if {"-late" ni $options} { set kit_early [expr {min($kit_early, $value)}] }
    }
}

# routing layers, bottom up
set tech_lef [string map [list {$(PLATFORM_DIR)} $platform] [make_value $config TECH_LEF]]
set routing_layers {}
foreach {- name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;} [read_text $tech_lef]] {
    lappend routing_layers $name
}
set kit_clock_bottom [make_value $config MIN_CLK_ROUTING_LAYER]
set kit_top [make_value $config MAX_ROUTING_LAYER]
foreach layer [list $kit_clock_bottom $kit_top] {
    if {$layer ni $routing_layers} { fail "$layer of config.mk is no routing layer of [file tail $tech_lef]" }
}

# ============================================================================
# Long-life values
# ============================================================================

# derates
set aging     1.05
set ocv       0.05
set macro_ocv 0.10

# Aging below 1 would shorten every delay, and the OCV would hide it in
# the products below, so it is checked alone.
if {$aging < 1.0} { fail "aging derate $aging is below 1, which would shorten every cell delay" }
foreach {name value} [list ocv $ocv macro_ocv $macro_ocv] {
    if {$value < 0.0} { fail "$name $value is negative" }
}

set cell_late   [expr {(1.0 + $ocv) * $aging}]
set cell_early  [expr {1.0 - $ocv}]
set net_late    [expr {1.0 + $ocv}]
set net_early   [expr {1.0 - $ocv}]
set macro_late  [expr {(1.0 + $macro_ocv) * $aging}]
set macro_early [expr {1.0 - $macro_ocv}]

foreach {name value} [list cell_late $cell_late net_late $net_late macro_late $macro_late] {
    if {$value < $kit_late} { fail "$name derate $value is looser than the kit's $kit_late" }
}
foreach {name value} [list cell_early $cell_early net_early $net_early macro_early $macro_early] {
    if {$value > $kit_early} { fail "$name derate $value is looser than the kit's $kit_early" }
}

# transition limits at SS
set data_transition_ps  60
set clock_transition_ps 35

foreach {name value} [list data $data_transition_ps clock $clock_transition_ps] {
    if {$value <= 0} { fail "$name transition limit $value ps is not positive" }
    if {$value > $kit_transition_ps} {
        fail "$name transition limit $value ps is looser than $kit_transition_ps ps in $kit_transition_source"
    }
}

# clock trunk layers
set trunk_layers {M6 M7}

set lowest  [lsearch -exact $routing_layers $kit_clock_bottom]
set highest [lsearch -exact $routing_layers $kit_top]
foreach layer $trunk_layers {
    set index [lsearch -exact $routing_layers $layer]
    if {$index < $lowest || $index > $highest} {
        fail "clock trunk layer $layer lies outside the kit's clock layers $kit_clock_bottom to $kit_top"
    }
}

# ============================================================================
# Output
# ============================================================================

set rule [string repeat = 76]
set channel [open $sdc_file w]
puts $channel "# $rule"
puts $channel "# longlife.sdc : aging derates and transition limits"
puts $channel "# $rule"
puts $channel ""
puts $channel "# 5% OCV, and 1.05 aging on every cell delay"
puts $channel [format "set_timing_derate -early -cell_delay %.4f" $cell_early]
puts $channel [format "set_timing_derate -late  -cell_delay %.4f" $cell_late]
puts $channel [format "set_timing_derate -early -net_delay  %.4f" $net_early]
puts $channel [format "set_timing_derate -late  -net_delay  %.4f" $net_late]
puts $channel ""
puts $channel "# typical-only macros, 10% OCV"
foreach macro $typical_macros {
    puts $channel [format "set_timing_derate -early -cell_delay %.4f \[get_lib_cells */%s\]" $macro_early $macro]
    puts $channel [format "set_timing_derate -late  -cell_delay %.4f \[get_lib_cells */%s\]" $macro_late $macro]
}
puts $channel ""
puts $channel "# transition limits, ps"
puts $channel "set_max_transition $data_transition_ps \[current_design\]"
puts $channel "set_max_transition $clock_transition_ps -clock_path \[all_clocks\]"
close $channel

set channel [open $tcl_file w]
puts $channel "# $rule"
puts $channel "# longlife.tcl : long-life settings for the physical flow"
puts $channel "# $rule"
puts $channel ""
puts $channel [format "set ::longlife_clock_trunk_layers      {%s}" $trunk_layers]
puts $channel [format "set ::longlife_clock_trunk_bottom      %s" [lindex $trunk_layers 0]]
puts $channel [format "set ::longlife_clock_trunk_top         %s" [lindex $trunk_layers end]]
puts $channel [format "set ::longlife_max_transition_ps       %s" $data_transition_ps]
puts $channel [format "set ::longlife_clock_max_transition_ps %s" $clock_transition_ps]
puts $channel [format "set ::longlife_aging_derate            %.4f" $aging]
puts $channel [format "set ::longlife_cell_late_derate        %.4f" $cell_late]
puts $channel [format "set ::longlife_macro_late_derate       %.4f" $macro_late]
close $channel

puts [format "longlife: cell %.4f/%.4f, net %.4f/%.4f, macro %.4f/%.4f (early/late)" \
    $cell_early $cell_late $net_early $net_late $macro_early $macro_late]
puts "longlife: transition $data_transition_ps ps data, $clock_transition_ps ps clock (kit $kit_transition_ps ps in $kit_transition_source)"
puts "longlife: clock trunk on $trunk_layers (kit clock layers $kit_clock_bottom to $kit_top)"
puts "longlife: wrote $sdc_file and $tcl_file"
