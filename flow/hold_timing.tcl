set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build $::env(CFAR_BUILD)
set mode $::env(CFAR_TIMING_MODE)
set corner $::env(CFAR_TIMING_CORNER)
set margin $::env(CFAR_HOLD_LIST_MARGIN)
source $platform_dir/liberty_suppressions.tcl
source [file join [file dirname [info script]] copy_timing.tcl]

# DESIGN
read_db $build/$::env(CFAR_STAGE_INPUT)
source $platform_dir/setRC.tcl
read_spef $::env(CFAR_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cfar_$mode.sdc]

# WORST SLACK
lassign [worst_slacks $mode $corner] setup hold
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
