set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

set build $::env(CFAR_BUILD)
set views $build/views
set mode $::env(CFAR_VIEW_MODE)

# LIBRARIES
# An input delay of the port budgets refers to the register nearest the mean clock arrival, and a plain SDC names one
# register for every corner. All corners that sign-off times are loaded, so the helper picks the register nearest
# the mean at each of them. The sequential libraries are the run-time copies in build/cfar/kit (see the Makefile).
set corners $::env(CFAR_VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $build/kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}
set_thread_count $::env(NUM_CORES)

read_db $build/$::env(CFAR_STAGE_INPUT)
foreach corner $corners {
  read_spef -corner $corner $views/cfar.spef
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets are referred to the routed clock tree.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cfar_$mode.sdc]
set_cmd_units -time ps -capacitance fF -resistance kohm
set raw $views/cfar_$mode.raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# PLAIN SDC
# write_sdc resolves the helper's calls into literal reference pins. Its output is scanned for anything outside
# standard SDC, and a constraint repeated once for each copy of a library is written once.
set allowed_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
  set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
  set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate set_units
}
set allowed_queries {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets
  get_pins get_ports list
}

set input [open $raw]
set text [read $input]
close $input
file delete $raw

set commands {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[string index $line end] eq "\\"} continue
  set command [string trimright $command \n]
  if {[string match #* $command] || ([string trim $command] ne "" && $command ni $commands)} {
    lappend commands $command
  }
  set command ""
}

set problems {}
foreach command $commands {
  if {[string match #* $command]} continue
  # Names stand in braces, and may hold $ and brackets that Tcl leaves alone there.
  set bare [regsub -all {\{[^\}]*\}} $command {}]
  set name [lindex [split [string trim $bare]] 0]
  if {$name ni $allowed_commands} {
    lappend problems "command $name"
  }
  foreach {_ query} [regexp -all -inline {\[(\S+)} $bare] {
    if {$query ni $allowed_queries} {
      lappend problems "query $query in $name"
    }
  }
  if {[regexp {[$;]|::} $bare]} {
    lappend problems "substitution in: $command"
  }
}
if {[llength $problems] > 0} {
  error "write_sdc gave more than plain SDC: [lrange [lsort -unique $problems] 0 9]"
}

# write_sdc states neither the units nor the on-chip variation that the derates assume.
set header {
  "set sdc_version 2.1"
  "set_units -time ps -capacitance fF -resistance kOhm"
  "set_operating_conditions -analysis_type on_chip_variation"
}
set output [open $views/cfar_$mode.sdc w]
puts $output [join [list {*}$header {*}$commands] \n]
close $output
puts "VIEWS sdc $mode: [llength $commands] commands in cfar_$mode.sdc, corners $corners"

# LIBERTY CONSTRAINTS
# write_timing_model adds the delay of a clock port's driving cell to every arc of the model, so the views are
# written from the functional SDC without the clock ports' driving cells.
if {$mode eq "func"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set output [open $build/view_liberty.sdc w]
  set removed 0
  foreach command [list {*}$header {*}$commands] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $command -> ports]} {
      set clocked [lmap port $ports { expr {$port in $clock_ports} }]
      if {1 in $clocked && 0 in $clocked} {
        error "a driving cell is set on clock and data ports together: $command"
      }
      if {1 in $clocked} {
        incr removed
        continue
      }
    }
    puts $output $command
  }
  close $output
  if {$removed != [llength $clock_ports]} {
    error "removed $removed driving cells for the clock ports $clock_ports"
  }
  puts "VIEWS sdc: view_liberty.sdc has no driving cell on $clock_ports"
}
