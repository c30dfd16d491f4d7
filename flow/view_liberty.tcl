# One corner a session, because with both loaded the model takes the slow clock-to-output at the fast corner too.
set corner $::env(CFAR_VIEW_CORNER)
source [file join [file dirname [info script]] corner_liberty.tcl]
set_thread_count $::env(NUM_CORES)

set build $::env(CFAR_BUILD)
read_db $build/$::env(CFAR_STAGE_INPUT)
set views $build/views
read_spef $views/cfar.spef
report_parasitic_annotation

# The functional SDC as handed off, without driving cells on the clock ports (flow/view_sdc.tcl)
read_sdc $build/view_liberty.sdc
write_timing_model -library_name cfar_[string tolower $corner] -cell_name cfar $views/cfar_$corner.lib
