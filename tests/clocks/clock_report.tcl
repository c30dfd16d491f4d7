# Run as: CFAR_DATABASE=... CFAR_SPEF=... CFAR_CTS_LOG=... CFAR_CORNER=SS|FF openroad -no_init -exit tests/clocks/clock_report.tcl
source [file join [file dirname [info script]] .. sta corner_session.tcl]

# INSERTION DELAY
# Each sink takes the midpoint of its early and late arrival, which is the arrival without the 5% derates. Sinks are
# the register clock pins and the SRAM clock pins.
set rows {}
set ends {}
set arrivals {}
foreach clock {clk_core hclk} {
  set sinks [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]]
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register or SRAM clock pin"
  }
  set delays {}
  set srams 0
  set earliest {}
  set latest {}
  foreach pin $sinks {
    set delay [clock_arrival $pin]
    lappend delays $delay
    dict set arrivals $clock [get_full_name $pin] $delay
    if {$earliest eq {} || $delay < [lindex $earliest 0]} {
      set earliest [list $delay [get_full_name $pin]]
    }
    if {$latest eq {} || $delay > [lindex $latest 0]} {
      set latest [list $delay [get_full_name $pin]]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
      incr srams
    }
  }
  set least [lindex $earliest 0]
  set most [lindex $latest 0]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

  # Port slew under the driving cell that the SDC gives every input
  set port [get_ports $clock]
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  lappend rows [list $clock $corner [expr {[llength $sinks] - $srams}] $srams \
    [format %.1f $least] [format %.1f $mean] [format %.1f $most] [format %.1f [expr {$most - $least}]] [format %.1f $slew]]
  lappend ends "$clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
}

# TABLE
source [file join [file dirname [info script]] .. sta table.tcl]

puts "Clock insertion delay from the clock port, func mode, propagated, in ps."
puts "Parasitics from $::env(CFAR_SPEF)."
puts ""
print_table {clock corner registers SRAMs min mean max skew "port slew"} $rows
puts [join $ends \n]

source [file join [file dirname [info script]] skew_causes.tcl]
puts "CLOCK REPORT PASS $corner"
