# Sourced by the clock and port scripts, with CFAR_DATABASE, CFAR_SPEF and CFAR_CORNER (SS or FF) set, and
# CFAR_MODE (func, the default, or shift)
proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {CFAR_DATABASE CFAR_SPEF CFAR_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CFAR_CORNER)
if {$corner ni {SS FF}} {
  fail "CFAR_CORNER is $corner, not SS or FF"
}
set mode [expr {[info exists ::env(CFAR_MODE)] ? $::env(CFAR_MODE) : "func"}]
if {$mode ni {func shift}} {
  fail "CFAR_MODE is $mode, not func or shift"
}
foreach name {CFAR_DATABASE CFAR_SPEF} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 1
}
set root [file normalize [file join [file dirname [info script]] .. ..]]

# LIBRARIES
# The files of flow/corners.tcl, one corner a session as sign-off times them. The SRAM has one typical view.
# Shift mode needs the sequential libraries without the clock gate's condition, which CFAR_KIT points to.
if {$mode eq "shift"} {
  if {![info exists ::env(CFAR_KIT)] || ![file isdirectory $::env(CFAR_KIT)]} {
    fail "shift mode needs CFAR_KIT, the folder of the sequential library copies"
  }
  set sequential_dir $::env(CFAR_KIT)
}
source [file join $root flow corner_liberty.tcl]
set_thread_count $::env(NUM_CORES)

# DESIGN, PARASITICS AND CONSTRAINTS
if {[catch {read_db $::env(CFAR_DATABASE)} message]} {
  fail "cannot read $::env(CFAR_DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CFAR_DATABASE) holds no block"
}
source $platform_dir/setRC.tcl

# The SPEF is read before the SDC, so that at_mean_arrival picks its reference registers on the routed tree as
# sign-off does, and again after, because the timer keeps the nets it reduced for that arrival.
proc read_parasitics {} {
  if {[catch {read_spef $::env(CFAR_SPEF)} message]} {
    fail "cannot read $::env(CFAR_SPEF): $message"
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [file join $root constraints cfar_$mode.sdc]
read_parasitics

# ANNOTATION
# Drivers without a load (the tree's dummy loads, unread ports) have no parasitics and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found [lsearch -regexp -inline $annotation {^Found \d+ unannotated drivers}]
if {![regexp {^Found (\d+) unannotated drivers} $found -> listed]} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    fail "cannot find the unannotated driver $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  incr loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers have no parasitics in $::env(CFAR_SPEF), first [lindex $unannotated 0]"
}
puts "ANNOTATION $listed drivers without parasitics, none with a load"

source [file join [file dirname [info script]] arrival.tcl]
