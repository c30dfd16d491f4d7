# Run as: CFAR_DATABASE=... CFAR_SPEF=... CFAR_CORNER=SS|FF openroad -no_init -exit tests/sta/eco3_paths.tcl
source [file join [file dirname [info script]] corner_session.tcl]
source [file join [file dirname [info script]] worst_path.tcl]
source [file join [file dirname [info script]] table.tcl]

# PATHS OF THE RELEASE 1.4 REWIRING
# The reset pins into the views' first flops carry a maximum delay and no hold check, so only setup is read there.
set core_view core_bus_reset_sync
set bus_view bus_core_reset_sync
set paths [list \
  "hresetn to the core view"         -to      [get_pins "$core_view.stage_first\$_DFF_PN0_/D"] 0 \
  "rst_core_n to the bus view"       -to      [get_pins "$bus_view.stage_first\$_DFF_PN0_/D"] 0 \
  "core view, first to second flop"  -to      [get_pins "$core_view.stage_second\$_DFF_PN0_/D"] 1 \
  "bus view, first to second flop"   -to      [get_pins "$bus_view.stage_second\$_DFF_PN0_/D"] 1 \
  "launched by the core view"        -from    [get_pins "$core_view.stage_second\$_DFF_PN0_/CLK"] 1 \
  "launched by the bus view"         -from    [get_pins "$bus_view.stage_second\$_DFF_PN0_/CLK"] 1 \
  "held set clock gate enable"       -to      [get_pins ahb_regs.held_gate.gate/ENA] 1 \
  "command type, to D"               -to      [get_pins "ahb_regs.command_start\$_SDFFE_PP0P_/D"] 1 \
]

set rows {}
foreach {title option pins with_hold} $paths {
  if {[llength $pins] == 0} {
    fail "no pins for $title"
  }
  set row [list $title]
  set sides [expr {$with_hold ? {max min} : {max}}]
  foreach side $sides {
    set worst [worst_path $side $option $pins]
    if {$worst eq {}} {
      fail "no $side path for $title"
    }
    lassign $worst slack start end
    lappend row [format %.2f $slack]
  }
  if {!$with_hold} {
    lappend row "not timed"
  }
  lappend row "$start -> $end"
  lappend rows $row
}
puts "Release 1.4 rewired paths, $mode mode at $corner (ps)"
print_table {path setup hold "worst path"} $rows 1
