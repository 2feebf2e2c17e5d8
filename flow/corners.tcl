# ============================================================================
# corners.tcl : slow and fast Liberty of cells and macros
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

define_corners slow fast

# ---------------------------------------------------------------- cells
# slow is SS 0.63 V 100 C, fast is FF 0.77 V 0 C
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
}

# ---------------------------------------------------------------- macros
# The typical view stands in at both corners, with the 10% derate of the
# long-life set-up.
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
