set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# One corner a session, because with both loaded the model takes the slow clock-to-output at the fast corner too.
# The SRAM has only a typical view, which serves both corners.
set corner $::env(CFAR_VIEW_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
set_thread_count $::env(NUM_CORES)

set build $::env(CFAR_BUILD)
read_db $build/$::env(CFAR_STAGE_INPUT)
set views $build/views
read_spef $views/cfar.spef
report_parasitic_annotation

# The functional SDC as handed off, without driving cells on the clock ports (flow/view_sdc.tcl)
read_sdc $build/view_liberty.sdc
write_timing_model -library_name cfar_[string tolower $corner] -cell_name cfar $views/cfar_$corner.lib
