# ============================================================================
# timing_report.tcl : slow-corner timing of a database in one mode
# ============================================================================

# openroad -exit -no_init flow/timing_report.tcl, with ODB, SIGNOFF_MODE
# (func or shift) and REPORT set. Parasitics are placement estimates.
set script_dir [file dirname [info script]]

read_db $::env(ODB)
source $script_dir/libraries.tcl
source $script_dir/optimization.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
tee -variable worst {report_worst_slack -max -digits 1}
tee -variable total {report_tns -digits 1}
set channel [open $report w]
puts $channel "mode $mode, SS 0.63 V 100 C, long-life derates, placement parasitics, ps"
puts $channel [string trim $worst]
puts $channel [string trim $total]
close $channel

report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing_report: [exec head -3 $report]"
