set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $build/reports
file mkdir $reports
set flow_dir [file dirname [info script]]

# Both the chip's 5 ps and 1 ps between this stage's timing and sign-off's
set hold_margin 6.0
set hold_buffer BUFx2_ASAP7_75t_R
# A buffer costs a D input about 15 ps of setup at SS, so a data endpoint with less setup slack than this is left
# alone and reported.
set setup_reserve 40.0
set max_rounds 3
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ROUTING SETTINGS
# The same layers and adjustment as the route stage, since a session does not keep them in the database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Extracts the database as it stands, times both modes at both corners in sessions of their own, and returns the
# worst slacks and every endpoint under the margin with its worst slack over the modes and corners.
proc time_round {round} {
  global build flow_dir hold_margin reports
  write_db $build/eco_hold_$round.odb
  exec env CFAR_STAGE_INPUT=eco_hold_$round.odb CFAR_SPEF=$build/eco_hold_$round.spef openroad -no_init -exit \
    -threads $::env(NUM_CORES) $flow_dir/extract.tcl >@ stdout 2>@ stderr
  set worst [dict create]
  set endpoints [dict create]
  foreach mode {func shift} {
    foreach corner {FF SS} {
      set table $build/eco_hold_${round}_${mode}_$corner.tsv
      file delete $table
      exec env CFAR_STAGE_INPUT=eco_hold_$round.odb CFAR_SPEF=$build/eco_hold_$round.spef CFAR_TIMING_MODE=$mode \
        CFAR_TIMING_CORNER=$corner CFAR_HOLD_LIST_MARGIN=$hold_margin CFAR_TIMING_OUT=$table \
        openroad -no_init -exit -threads $::env(NUM_CORES) $flow_dir/hold_timing.tcl >@ stdout 2>@ stderr
      set input [open $table]
      foreach line [split [string trimright [read $input] \n] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          worst {
            dict set worst $mode $corner [lindex $fields 1] [lindex $fields 2]
          }
          endpoint {
            lassign $fields kind pin slack
            if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
              dict set endpoints $pin $slack
            }
          }
          default {
            error "unparsed line in $table: $line"
          }
        }
      }
      close $input
      foreach check {max min} {
        if {![dict exists $worst $mode $corner $check]} {
          error "no worst $check slack in $table"
        }
      }
    }
  }
  set summary [open $reports/eco_hold.rpt a]
  foreach mode {func shift} {
    foreach corner {FF SS} {
      puts $summary [format "round %d %-5s %s setup %9.2f hold %6.2f ps" $round $mode $corner \
        [dict get $worst $mode $corner max] [dict get $worst $mode $corner min]]
    }
  }
  puts $summary [format "round %d endpoints under %.1f ps: %d" $round $hold_margin [dict size $endpoints]]
  close $summary
  return [list $worst $endpoints]
}

proc worst_hold {worst} {
  set values {}
  dict for {mode corners} $worst {
    dict for {corner checks} $corners {
      lappend values [dict get $checks min]
    }
  }
  return [tcl::mathfunc::min {*}$values]
}

# A detailed route in a new session can stop with DRT-1231 on a pin of a net that was not touched, whose access
# point its old wires take up. That net's wires are destroyed too and the route is run again.
proc route_changed_nets {round} {
  global block reports
  set stopped {}
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/eco_hold_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
    } reason]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output line pin_name]} {
      error $reason
    }
    if {[lsearch -exact $stopped $pin_name] >= 0} {
      error "the router stopped at $pin_name again after its net was routed again"
    }
    lappend stopped $pin_name
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on $pin_name, which the router could not reach"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO HOLD route attempt $attempt stopped at $pin_name, [$net getName] routed again"
    set summary [open $reports/eco_hold.rpt a]
    puts $summary "round $round route attempt $attempt stopped at $pin_name, [$net getName] routed again"
    close $summary
  }
  error "detailed route of round $round stopped in every attempt"
}

# ROUNDS
# Each round extracts, times and buffers the endpoints under the margin at their load pins. repair_timing -hold
# is not used, because it replaces the extracted parasitics of nets near its changes by estimates, and so judged
# the thinnest scan paths of release 1.0 at +10.9 ps where extraction gives +4.3 ps.
file delete $reports/eco_hold.rpt
remove_fillers
set added 0
set previous_worst ""
for {set round 0} {1} {incr round} {
  lassign [time_round $round] worst endpoints
  set worst_hold [worst_hold $worst]
  puts [format "ECO HOLD round %d worst hold %.2f ps, %d endpoints under %.1f ps" $round $worst_hold \
    [dict size $endpoints] $hold_margin]
  if {[dict size $endpoints] == 0} break
  if {$round == $max_rounds} {
    puts "ECO HOLD stopped after $max_rounds rounds"
    break
  }
  if {$previous_worst ne "" && $worst_hold <= $previous_worst} {
    puts "ECO HOLD round $round gained nothing, stopped"
    break
  }
  set previous_worst $worst_hold

  # BUFFERS AT THE LOAD PINS
  # The session reads the round's parasitics only to judge the setup slack of each endpoint.
  foreach scene {slow fast} {
    read_spef -corner $scene $build/eco_hold_$round.spef
  }
  global_route -start_incremental
  set new_cells {}
  set changed_nets {}
  dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "ECO HOLD port $name at $slack ps is not repaired here"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_reserve} {
      puts "ECO HOLD $name at $slack ps left alone, setup slack $setup ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driven [$iterm getNet]
    incr added
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_eco_ -net_name hold_eco_net_ \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # insert_buffer appends a number to the names that it is given, so the new cell is found from the pin.
    set buffered [$iterm getNet]
    set cell ""
    foreach net_pin [$buffered getITerms] {
      if {[$net_pin isOutputSignal]} {
        set cell [$net_pin getInst]
      }
    }
    if {$cell eq "" || [[$cell getMaster] getName] ne $hold_buffer} {
      error "no $hold_buffer drives $name after insert_buffer"
    }
    lappend new_cells $cell
    lappend changed_nets $driven $buffered
    puts "ECO HOLD $name at $slack ps: [$cell getName] on [$driven getName]"
    set summary [open $reports/eco_hold.rpt a]
    puts $summary "round $round [$cell getName] $hold_buffer before $name, hold $slack ps, setup $setup ps"
    close $summary
  }
  if {[llength $new_cells] == 0} {
    global_route -end_incremental
    puts "ECO HOLD nothing that can be repaired"
    break
  }

  # PLACEMENT
  # Every other cell is locked, so the new buffers take free sites beside their endpoints.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING OF THE CHANGED NETS
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_hold_$round.rpt
  route_changed_nets $round
  if {[file size $reports/eco_hold_drc_$round.rpt] > 0} {
    error "router markers left in round $round, see $reports/eco_hold_drc_$round.rpt"
  }
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/eco_hold.odb
write_def $build/eco_hold.def
puts "ECO HOLD $added buffers added"
