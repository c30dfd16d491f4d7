# Clock arrival at a pin as the midpoint of its early and late arrival, which is the arrival without the derates.
# The caller defines fail.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {0.5 * ($early + $late)}]
}
