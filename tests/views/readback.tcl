set build $::env(CFAR_BUILD)
set views $build/views
set mode $::env(CFAR_READBACK_MODE)
set corner $::env(CFAR_READBACK_CORNER)
set signoff_timing $::env(CFAR_SIGNOFF_OUT)/timing

proc signoff_figures {file} {
  if {![file exists $file]} {
    error "no sign-off timing figures in $file"
  }
  set figures {}
  set input [open $file]
  foreach line [split [read $input] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst { dict set figures [lindex $fields 1] [lindex $fields 2] }
      clock { dict lappend figures periods [lindex $fields 2] }
    }
  }
  close $input
  foreach key {max min periods} {
    if {![dict exists $figures $key]} {
      error "no '$key' figure in $file"
    }
  }
  foreach value [concat [dict get $figures max] [dict get $figures min] [dict get $figures periods]] {
    if {![string is double -strict $value]} {
      error "figure '$value' in $file is not a number"
    }
  }
  return $figures
}

if {[catch {
  # LIBRARIES
  # The run-time copies of the sequential libraries, the same ones that wrote the SDC (see the Makefile)
  source [file join [file dirname [info script]] .. .. flow copy_timing.tcl]

  # HAND-OFF VIEWS
  read_verilog $views/cfar.v
  link_design cfar
  read_spef $views/cfar.spef
  # A name that matches nothing is only a warning, and would drop its constraint.
  sta::redirect_string_begin
  set unread [catch { read_sdc $views/cfar_$mode.sdc } reason]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$unread} {
    error $reason
  }
  if {[regexp -line {^Warning.*$} $warnings first]} {
    error "reading cfar_$mode.sdc gave warnings, the first: $first"
  }

  lassign [worst_slacks $mode $corner] setup hold

  # COMPARISON
  # The limit is 2% of the shortest clock period of the main mode, 20 ps for clk_core at 1 GHz, in every mode. The
  # slack itself can be near zero or negative, so a share of it means nothing. The shift mode's 10 ns period would
  # allow 200 ps and hide a hold miss, so the main mode's period is used there too.
  set main [signoff_figures $signoff_timing/$::env(CFAR_MAIN_MODE)/$corner/sta.tsv]
  set limit [expr {0.02 * 1000 * [tcl::mathfunc::min {*}[dict get $main periods]]}]
  set signoff [signoff_figures $signoff_timing/$mode/$corner/sta.tsv]
  set failed 0
  foreach {check ours side} [list setup $setup max hold $hold min] {
    set theirs [expr {1000 * [dict get $signoff $side]}]   ;# ns in sta.tsv
    set difference [expr {$ours - $theirs}]
    set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      set failed 1
    }
    puts [format "READBACK %-5s %-2s %-5s %10.3f ps, sign-off %10.3f ps, difference %+8.3f ps (limit %.1f): %s" \
      $mode $corner $check $ours $theirs $difference $limit $verdict]
  }
  if {$failed} {
    error "readback differs from sign-off by more than $limit ps"
  }
} message]} {
  puts "READBACK $mode $corner FAIL: $message"
  exit 1
}
