# ECO on the routed database: slew, setup and hold repair from extracted parasitics, then detailed routing of the
# changed nets only. route.tcl sources this right after detailed routing, because the detailed router routes only
# what changed when it runs again in the session that routed the rest; read back into a new session it routed every
# net again over the old wires.

# Parasitics come from a copy of the database in a session of its own, because extract_parasitics drops the
# router's patches from the database that it runs on.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_and_read {name} {
  global build extract_script
  write_db $build/$name.odb
  exec env CFAR_STAGE_INPUT=$name.odb CFAR_SPEF=$build/$name.spef openroad -no_init -exit \
    -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
  foreach scene {slow fast} {
    read_spef -corner $scene $build/$name.spef
  }
}

# TIMING OF THE ROUTED DATABASE
extract_and_read routed
report_timing_summary "routed, before the ECO"
unset_case_analysis [get_ports scan_en]
report_hold_summary "routed, before the ECO, scan_en free"
set_case_analysis 0 [get_ports scan_en]

# Cells, places and connections before the repair
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $cells
}
set before [eco_snapshot $block]

# REPAIR
# Routed wires are longer than the global routes, and the scan enable and the clock-gate enables broke the
# 320 ps slew limit at SS. Repair uses the extracted parasitics, and the global routes for new nets. Buffers are
# not removed and gates not cloned. Hold is repaired to 8 ps, as on global routes (route.tcl gives the reason).
global_route -start_incremental
estimate_parasitics -global_routing
foreach scene {slow fast} {
  read_spef -corner $scene $build/routed.spef
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports scan_en]

# Cells that kept their size stay where they are, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# What the repair really did, from the netlists before and after it rather than from its own summary: new and
# removed cells, cells of another master, moved cells, and kept cells with a pin on another net (a pin swap, or a
# buffer taken out in front of them). Every net on a changed pin is routed again, so a change that the repair was
# told to skip and made anyway still ends up routed, and the report names it.
set after [eco_snapshot $block]
set changed {}
set counts [dict create new 0 removed 0 resized 0 moved 0 reconnected 0 swapped 0]
set eco_report [open $reports/eco_changes.rpt w]
proc eco_mark_nets {block pins} {
  upvar changed changed
  foreach {pin name} $pins {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set changed $name $net }
  }
}
dict for {name record} $after {
  lassign $record master location pins
  if {![dict exists $before $name]} {
    set kind new
  } else {
    lassign [dict get $before $name] old_master old_location old_pins
    if {$old_master ne $master} {
      set kind resized
    } elseif {[dict create {*}$old_pins] ne [dict create {*}$pins]} {
      # The same nets on other pins is a pin swap; a new net is a load moved behind a new buffer.
      set kind [expr {[lsort [dict values $old_pins]] eq [lsort [dict values $pins]] ? "swapped" : "reconnected"}]
      eco_mark_nets $block $old_pins
    } elseif {$old_location ne $location} {
      set kind moved
    } else {
      continue
    }
  }
  dict incr counts $kind
  puts $eco_report "$kind $name $master"
  eco_mark_nets $block $pins
}
dict for {name record} $before {
  if {[dict exists $after $name]} continue
  dict incr counts removed
  puts $eco_report "removed $name [lindex $record 0]"
  eco_mark_nets $block [lindex $record 2]
}
close $eco_report
puts "ECO changes: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
