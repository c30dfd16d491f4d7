# Run as: CFAR_DATABASE=... CFAR_SPEF=... CFAR_CORNER=SS|FF CFAR_MODE=func|shift openroad -no_init -exit tests/sta/eco2_paths.tcl
source [file join [file dirname [info script]] corner_session.tcl]
source [file join [file dirname [info script]] worst_path.tcl]
source [file join [file dirname [info script]] table.tcl]

# PATHS OF THE OVERRUN REGISTER
# The scan hops into and out of it in chain 8, its next-state inputs, and everything it launches
set register spare_16_flop_0
set paths [list \
  "hop into SI"              -to      [get_pins $register/SI] \
  "hop out, to SI"           -through [get_pins hold11328/A] \
  "next state, to D"         -to      [get_pins $register/D] \
  "launched by the register" -from    [get_pins $register/CLK] \
  "hrdata\[5\]"               -to      [get_ports {hrdata[5]}] \
]

set rows {}
foreach {title option pins} $paths {
  if {[llength $pins] == 0} {
    fail "no pins for $title"
  }
  set row [list $title]
  foreach side {max min} {
    set worst [worst_path $side $option $pins]
    if {$worst eq {}} {
      fail "no $side path for $title"
    }
    lassign $worst slack start end
    lappend row [format %.2f $slack]
  }
  lappend row "$start -> $end"
  lappend rows $row
}
puts "Overrun register paths, $mode mode at $corner (ps)"
print_table {path setup hold "worst hold path"} $rows 1
