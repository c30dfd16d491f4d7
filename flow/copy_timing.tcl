# The sequential libraries are read through the run-time copies in $build/kit, without the clock gate's
# falling-arc condition, because with it OpenSTA leaves every gated register unclocked in shift mode.
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  set sequential $build/kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file exists $sequential]} {
    error "no run-time copy $sequential"
  }
  read_liberty $sequential
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# WORST SLACK
# Turns on the checks that a sign-off timer makes by default, and OpenSTA only when asked, sets ps, and returns the
# worst setup and hold slack.
proc worst_slacks {mode corner} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set_cmd_units -time ps
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "worst slack '$value' in $mode at $corner is not a figure, so the mode has no constrained path"
    }
  }
  return [list $setup $hold]
}
