# Run as: CFAR_DATABASE=... CFAR_SPEF=... CFAR_CORNER=SS|FF CFAR_LEAF=NET openroad -no_init -exit tests/clocks/leaf_skew.tcl
source [file join [file dirname [info script]] .. sta corner_session.tcl]
source [file join [file dirname [info script]] .. sta table.tcl]

# ARRIVALS ON ONE LEAF
# Every clock pin on the leaf net, at its arrival without derates
if {![info exists ::env(CFAR_LEAF)]} {
  fail "CFAR_LEAF is not set"
}
set net [$block findNet $::env(CFAR_LEAF)]
if {$net eq "NULL"} {
  fail "no net $::env(CFAR_LEAF)"
}
set rows {}
set delays {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins [$iterm getName]]
  set delay [clock_arrival $pin]
  lappend delays $delay
  lappend rows [list [get_full_name $pin] [format %.2f $delay]]
}
if {[llength $delays] < 2} {
  fail "$::env(CFAR_LEAF) has fewer than two sinks"
}
puts "Leaf $::env(CFAR_LEAF) at $corner, $::env(CFAR_DATABASE) (ps)"
print_table {pin arrival} [lsort -index 1 -real $rows]
puts [format "LEAF %s %s: %d sinks, arrivals %.2f to %.2f ps, skew %.2f ps" $::env(CFAR_LEAF) $corner \
  [llength $delays] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
  [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]]
