set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $build/reports
file mkdir $reports
set flow_dir [file dirname [info script]]

# Both the chip's 5 ps and 1 ps between this stage's timing and sign-off's
set hold_margin 6.0
# A slower flavour costs the launching register's paths some 10 ps of setup at SS, so a register with less setup
# slack than this on its output or inputs is left alone and reported.
set setup_reserve 40.0
set max_rounds 3
# A metal-only ECO may not swap cells, so with CFAR_HOLD_CHECK_ONLY=1 the stage only times the database and stops on
# an endpoint under the hold margin or on setup at SS in functional mode under the floor below.
set check_only [expr {[info exists ::env(CFAR_HOLD_CHECK_ONLY)] && $::env(CFAR_HOLD_CHECK_ONLY) eq "1"}]
set setup_floor 12.0
if {$check_only} {
  set max_rounds 0
}
# Flavours from the fastest to the slowest. They share footprint and pins, so a swap needs no placement or routing.
set flavours {SL L R}

# Extracts the database as it stands, times both modes at both corners in sessions of their own, and returns the
# worst slacks and every endpoint under the margin with its worst slack over the modes and corners and that
# path's startpoint.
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
            lassign $fields kind pin slack setup start
            if {![dict exists $endpoints $pin] || $slack < [lindex [dict get $endpoints $pin] 0]} {
              dict set endpoints $pin [list $slack $start]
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

# ROUNDS
# Each round extracts and times the database and gives the register that launches each endpoint under the margin
# the next slower threshold voltage. Buffers at the load pins were tried first: they reached +6.5 ps, but the
# detailed route of their nets in a session of its own rerouted 206 other nets and cost 0.9 ps of setup at SS.
# repair_timing -hold is not used, because it replaces the extracted parasitics of nets near its changes by
# estimates, and so judged the thinnest scan paths of release 1.0 at +10.9 ps where extraction gives +4.3 ps.
file delete $reports/eco_hold.rpt
set swapped 0
set previous_worst ""
set unmended {}
for {set round 0} {1} {incr round} {
  lassign [time_round $round] worst endpoints
  set unmended [dict filter $unmended script {name reason} { dict exists $endpoints $name }]
  set worst_hold [worst_hold $worst]
  puts [format "ECO HOLD round %d worst hold %.2f ps, %d endpoints under %.1f ps" $round $worst_hold \
    [dict size $endpoints] $hold_margin]
  if {$check_only} {
    set setup [dict get $worst func SS max]
    if {$setup < $setup_floor} {
      error [format "ECO HOLD check: setup at SS in functional mode %.2f ps, under %.1f ps" $setup $setup_floor]
    }
  }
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

  # SLOWER LAUNCHING REGISTERS
  # The session reads the round's parasitics only to judge the setup slack around each launching register.
  foreach scene {slow fast} {
    read_spef -corner $scene $build/eco_hold_$round.spef
  }
  # Every endpoint of the round is judged here, so only those left alone now stay unmended. An endpoint whose
  # launching register was judged before it in the round takes that register's verdict.
  set summary [open $reports/eco_hold.rpt a]
  set changed 0
  set seen {}
  set unmended {}
  dict for {name record} $endpoints {
    lassign $record slack start
    set start_pin [get_pins -quiet $start]
    if {$start_pin eq ""} {
      set reason "launched from port $start"
      puts $summary "round $round $name at $slack ps left alone, $reason"
      dict set unmended $name $reason
      continue
    }
    set inst [[sta::sta_to_db_pin $start_pin] getInst]
    set inst_name [$inst getName]
    if {[dict exists $seen $inst_name]} {
      if {[dict get $seen $inst_name] ne ""} {
        dict set unmended $name [dict get $seen $inst_name]
      }
      continue
    }
    dict set seen $inst_name ""
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] || $flavour eq [lindex $flavours end]} {
      set reason "$inst_name is $master"
      puts $summary "round $round $name at $slack ps left alone, $reason"
      dict set seen $inst_name $reason
      dict set unmended $name $reason
      continue
    }
    set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
      get_property $pin slack_max
    }]]
    if {$setup < $setup_reserve} {
      set reason "setup slack at $inst_name $setup ps"
      puts $summary "round $round $name at $slack ps left alone, $reason"
      dict set seen $inst_name $reason
      dict set unmended $name $reason
      continue
    }
    set slower $stem[lindex $flavours [expr {[lsearch -exact $flavours $flavour] + 1}]]
    if {![$inst swapMaster [$db findMaster $slower]]} {
      error "$inst_name cannot take $slower"
    }
    incr swapped
    incr changed
    puts $summary "round $round $inst_name $master -> $slower for $name, hold $slack ps, setup $setup ps"
    puts "ECO HOLD $inst_name $master -> $slower for $name at $slack ps"
  }
  close $summary
  if {$changed == 0} {
    puts "ECO HOLD nothing that can be repaired"
    break
  }
}

# UNMENDED ENDPOINTS
# Every endpoint that the last round still lists under the margin stops the stage, with the reason it was left
# alone or, where it was swapped, the round limit or lack of gain, so that a later change cannot lose the margin
# unseen.
if {[dict size $endpoints] > 0} {
  set lines [lmap {name record} $endpoints {
    set reason [expr {[dict exists $unmended $name] ? [dict get $unmended $name] :
      "still under the margin when the rounds stopped"}]
    format "%s at %s ps, %s" $name [lindex $record 0] $reason
  }]
  if {$check_only} {
    error "ECO HOLD check: endpoints under $hold_margin ps, to be mended by wiring or a spare buffer:\n[join $lines \n]"
  }
  error "ECO HOLD cannot mend these endpoints under $hold_margin ps:\n[join $lines \n]"
}

write_db $build/eco_hold.odb
write_def $build/eco_hold.def
puts "ECO HOLD $swapped registers swapped"
