# ============================================================================
# views.tcl : Liberty, LEF and SDC hand-off views, one corner
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$corner ni {slow fast} || $mode ni {func shift}} {
  error "views: VIEW_CORNER is slow or fast and VIEW_MODE func or shift, not $corner $mode"
}
file mkdir $views_dir

read_db $flow_dir/6_final.odb

# ---------------------------------------------------------------- one corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_spef $flow_dir/6_final.spef

# ---------------------------------------------------------------- constraints
# The views carry no input driver, since write_timing_model would count
# the driving cell into every arc and the SoC level brings its own.
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLOW_SDC)

# ============================================================================
# Views
# ============================================================================

if {$corner eq "slow"} {
  set sdc_file $views_dir/harq_engine_$mode.sdc
  write_sdc -no_timestamp $sdc_file
  set channel [open $sdc_file]
  set written [read $channel]
  close $channel
  if {[string match *set_driving_cell* $written]} {
    error "views: $sdc_file still sets a driving cell"
  }
  puts "views: $sdc_file"
}

if {$mode eq "func"} {
  set lib_file $views_dir/harq_engine_$corner.lib
  write_timing_model -library_name harq_engine_$corner $lib_file
  puts "views: $lib_file"
}

if {$corner eq "slow" && $mode eq "func"} {
  set lef_file $views_dir/harq_engine.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: $lef_file"
}
