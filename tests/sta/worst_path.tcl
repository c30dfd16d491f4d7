# The worst path over the path groups from, to or through the pins (option -from, -to or -through), as
# {slack startpoint endpoint}, or {} when none is timed
proc worst_path {side option pins} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}
