source [file join [file dirname [info script]] platform.tcl]

set build $::env(CFAR_BUILD)
read_db $build/$::env(CFAR_STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $build/views
file mkdir $views

# ABSTRACT
# The technology LEF has no OVERLAP layer, so the L is given by the obstructions alone. Every occupied layer is
# blocked over the bounding box, and each such obstruction is then cut back to the outline, which leaves the notch
# free for the SRAM stack. The tool also blocks the notch on M8, M9 and Pad, which carry the chip's grid and bumps,
# so those layers are dropped.
set vertices {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend vertices [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}

# Outline as one rectangle for each band between vertex heights
set heights [lsort -real -unique [lmap vertex $vertices { lindex $vertex 1 }]]
set outline {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2}]
  set crossings {}
  foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    lassign $start start_x start_y
    lassign $end end_x end_y
    if {$start_x == $end_x && ($start_y - $middle) * ($end_y - $middle) < 0} {
      lappend crossings $start_x
    }
  }
  foreach {left right} [lsort -real $crossings] {
    lappend outline [format "RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
  }
}

set die [$block getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
write_abstract_lef -bloat_occupied_layers $views/cfar_box.lef
set input [open $views/cfar_box.lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $views/cfar_box.lef

set output [open $views/cfar.lef w]
set in_obstruction 0
set dropped 0
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set dropped 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropped [expr {$layer in {M8 M9 Pad}}]
  }
  if {$dropped} continue
  if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value)} }] eq $box} {
    foreach piece $outline {
      puts $output "$indent$piece"
    }
    incr cut
    continue
  }
  puts $output $line
}
close $output
if {$cut == 0} {
  error "no obstruction covers the bounding box in the abstract, so none was cut back to the outline"
}
puts "VIEWS abstract: $cut layer obstructions cut back to [llength $outline] outline rectangles"

# NETLIST
# Taps and fill have no signal pins and no place in the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/cfar.v

# PARASITICS
# write_spef leaves an old file in place when extraction finds nothing, so it is removed first.
file delete $views/cfar.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/cfar.spef
read_spef $views/cfar.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation

# Drivers without a load, such as the tree's dummy loads and unused port bits, have no wires to extract.
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated names partial]} {
  error "report_parasitic_annotation gave no driver counts"
}
set loaded {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
    lappend loaded $name
  }
}
# Partly annotated drivers are left in, because extraction drops the router's patches, and a pin that only a patch
# reaches then has no parasitic of its own. On the third route these were 60 short clock leaf nets.
puts "VIEWS parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"
if {[llength $loaded] > 0} {
  error "loaded nets without parasitics: [lrange $loaded 0 9]"
}
