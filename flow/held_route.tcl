# The session starts from a DEF, because the same steps on a database read with read_db crash.
source [file join [file dirname [info script]] platform.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(CFAR_HELD_DEF)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
puts "HELD ROUTE [llength [$block getNets]] nets, $routed of them regular"

# GLOBAL ROUTE
# Signal layers and adjustment as in route.tcl. Held nets are special, so only the chosen ones get routes. Clock
# nets are routed as signals, because no constraints are read. With route.tcl's M4 to M7 for clocks, a clock
# trunk with its double-spacing rule did not fit into the finished wiring (49 violations after 13 passes), and on
# M2 to M7 it routed clean. Leaf nets lie on M2 and M3 in release 1.1 anyway.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# KEEP-OUTS
# Boxes on one layer each (layer and box in DEF units, a line each) where metal_eco_check.tcl found a marker of the
# ECO in an earlier round. They are blocked before the pin access, so that an access via is chosen elsewhere too.
set keepouts 0
if {[info exists ::env(CFAR_HELD_KEEPOUT)] && [file exists $::env(CFAR_HELD_KEEPOUT)]} {
  set handle [open $::env(CFAR_HELD_KEEPOUT)]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
      error "HELD ROUTE: keep-out line '$line' is not a layer and a box"
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "HELD ROUTE: no layer $layer_name for keep-out '$line'"
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $handle
}
puts "HELD ROUTE $keepouts keep-outs"
pin_access

# The global router leaves special signal wiring out of its capacity (it reported the resources of the unrouted
# database), so its routes could run through full channels. The held wires are obstructions while it runs, and
# only then. The keep-out net from held_nets.py has no connections and is left out.
set obstructions {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "HELD ROUTE [llength $obstructions] held wires as obstructions for the global router"
global_route -congestion_iterations 50 -verbose
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# DETAILED ROUTE
detailed_route -output_drc $::env(CFAR_HELD_DRC) -drc_report_iter_step 5 -verbose 1

set report [open $::env(CFAR_HELD_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "HELD ROUTE $violations violations"

write_def $::env(CFAR_HELD_ROUTED)
if {$violations > 0} {
  puts "HELD ROUTE FAIL: $violations violations, see $::env(CFAR_HELD_DRC)"
  exit 1
}
