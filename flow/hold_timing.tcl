# The sequential libraries are read through the run-time copies in build/cfar/kit, without the clock gate's
# falling-arc condition, because with it OpenSTA leaves every gated register unclocked in shift mode.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build $::env(CFAR_BUILD)
set mode $::env(CFAR_TIMING_MODE)
set corner $::env(CFAR_TIMING_CORNER)
set margin $::env(CFAR_HOLD_LIST_MARGIN)
source $platform_dir/liberty_suppressions.tcl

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

# DESIGN
read_db $build/$::env(CFAR_STAGE_INPUT)
source $platform_dir/setRC.tcl
read_spef $::env(CFAR_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cfar_$mode.sdc]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

# WORST SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "worst slack '$value' in $mode at $corner is not a figure"
  }
}
set output [open $::env(CFAR_TIMING_OUT) w]
puts $output "worst\tmax\t$setup"
puts $output "worst\tmin\t$hold"

# HOLD ENDPOINTS UNDER THE MARGIN
# The setup slack of each is written beside it, so that a fix can leave an endpoint alone when a delay would cost
# setup.
# Path ends are read out before any setup slack is asked for, because that search frees them.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack] {
  lappend endpoints [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]]]
}
foreach endpoint $endpoints {
  lassign $endpoint name slack start
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  set setup_slack [get_property $object slack_max]
  puts $output [format "endpoint\t%s\t%.2f\t%s\t%s" $name $slack $setup_slack $start]
}
set count [llength $endpoints]
close $output
puts [format "TIMING %s %s setup %.2f hold %.2f ps, %d hold endpoints under %s ps" $mode $corner $setup $hold \
  $count $margin]
