# Run as: CFAR_DATABASE=... [CFAR_SPEF=...] NUM_CORES=3 openroad -no_init -exit tests/stage_slack/stage_slack.tcl
proc fail {text} {
  puts "FAIL $text"
  exit 1
}

if {![info exists ::env(CFAR_DATABASE)] || ![file exists $::env(CFAR_DATABASE)]} {
  fail "no database given in CFAR_DATABASE"
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 1
}
set root [file join [file dirname [info script]] .. ..]
source [file join $root flow platform.tcl]
if {[catch {read_db $::env(CFAR_DATABASE)} message]} {
  fail "cannot read $::env(CFAR_DATABASE): $message"
}
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Routed databases come with their SPEF, and the clocks are then propagated as after the tree. The SPEF is read
# before the SDC, so that at_mean_arrival picks its reference register on the routed tree as sign-off does, and
# again after, because the timer keeps the nets that it reduced for that arrival.
if {[info exists ::env(CFAR_SPEF)] && $::env(CFAR_SPEF) ne ""} {
  proc read_parasitics {} {
    if {[catch {read_spef $::env(CFAR_SPEF)} message]} {
      fail "cannot read $::env(CFAR_SPEF): $message"
    }
  }
  read_parasitics
  set ::clock_tree_built 1
  read_sdc [file join $root constraints cfar_func.sdc]
  read_parasitics
  set parasitics "extracted from $::env(CFAR_SPEF)"
} else {
  read_sdc [file join $root constraints cfar_func.sdc]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# STAGES
# Register names with their indices kept, first match wins. The edge is the one at which the register loads,
# counted from the transfer of the beat (edge 0). Delay lines are listed at the edge of their first word.
set stages {
  {^stream_in\.read_}                                    -1 "read request for the coming beat"
  {^bank_ring\.(pattern_|bank_present|read_row_parity)} -1 "read row tracking"
  {^bank_ring\.bank_read}                                -1 "bank read enables"
  {^stream_in\.(beat_|slot_)}                             0 "input register, completion slot"
  {^bank_ring\.(beat_bank|beat_reach|beat_head)}          0 "bank and reach of the beat"
  {^table_builder\.(prefix_|head_prefix)}                 1 "lane prefix sums"
  {^bank_read_mux\.output_register}                       1 "bank output registers"
  {^bank_ring\.select_copy\[\d+\]\.\w+_register}          1 "rotation mux selects"
  {^bank_ring\.write_(bank|index)_1}                      1 "write pipeline"
  {^table_builder\.(row_total|carry|head_total)}          2 "row total and carry"
  {^bank_read_mux\.(row_|above)}                          2 "rotation mux to the logical rows"
  {^bank_ring\.write_(bank|index)_2}                      2 "write pipeline"
  {^table_builder\.(table_word|head_table)}               3 "S(w) = R + above"
  {^corner_unit\.corner_tap\[[23]\]\.source}              3 "guard strip delay line"
  {^corner_unit\.(cell_row|outer_early)}                  3 "cell row and outer early differences"
  {^bank_ring\.write_(bank|index)_3}                      3 "write pipeline"
  {^table_builder\.write_data}                            4 "write register"
  {^table_builder\.head\[\d+\]\.word_register}            4 "head register"
  {^bank_ring\.write_(select|index)}                      4 "SRAM write select and word"
  {^corner_unit\.corner_tap\[[01]\]\.source}              4 "outer strip delay line"
  {^corner_unit\.(power_line|previous_cell)}              4 "cell power delay line"
  {^stream_out\.outer_left_zero}                          4 "outer left corner at column -1"
  {^corner_unit\.corner_tap\[\d+\]\.tap_lane\[\d+\]\.tap_half\[\d+\]\.corner} 5 "corner taps"
  {^window_unit\.hit_lane\[\d+\]\.(outer_sum|guard_sum)}  6 "outer and guard sums"
  {^corner_unit\.power_lane\[\d+\]\.value}                7 "cell power tap"
  {^window_unit\.hit_lane\[\d+\]\.training_sum}           7 "training sum"
  {^window_unit\.hit_lane\[\d+\]\.partial_rows}           8 "partial products, three adder levels"
  {^window_unit\.hit_lane\[\d+\]\.(sum_row|carry_row)}    9 "three more adder levels"
  {^window_unit\.hit_lane\[\d+\]\.(block_|top_bit)}      10 "block generate and propagate"
  {^window_unit\.hit_lane\[\d+\]\.hit$}                  11 "carry into bit 41 and compare"
  {^stream_out\.(hit_mask|hit_total)}                    12 "tested hits"
  {^stream_out\.(m_axis_|output_valid|map_hit_count|map_done)} 13 "output register and hit count"
  {^stream_out\.(valid_line|last_line|first_line|index_line|row_line|tested_line)} 1 "index delay line (edges 1 to 12)"
  {^corner_unit\.corner_tap\[\d+\]\.select}           settings "corner tap selects"
  {^corner_unit\.power_select}                         settings "cell power tap selects"
  {^window_unit\.hit_lane\[\d+\]\.scale_(low|high)}       settings "scale copies"
  {^bank_ring\.(role_|outer_early_three)}                 settings "role offsets"
  {^stream_out\.(last_column|last_row)}                   settings "tested column and row limits"
  {^core_control\.cfg_}                                   settings "settings in use"
  {^(core_control|stream_in)\.}                           other "core control, stream framing and virtual beats"
  {^ahb_regs\.}                                           other "AHB-Lite registers and event capture (hclk)"
  {reset_sync\.}                                          other "reset synchronizers"
}

proc stage_of {name} {
  global stages
  set plain [string map {\\ {}} $name]
  regsub {_clone_\d+$} $plain {} plain
  regsub {\$_[A-Z0-9_]+$} $plain {} plain
  foreach {pattern edge holds} $stages {
    if {[regexp $pattern $plain]} {
      return [list $edge $holds]
    }
  }
  return {}
}

# WORST SLACK BY STAGE
# Flops are judged at D, the SRAMs at every input pin and the clock gates at ENA.
# Spare flops have their clock tied low by a tie cell and belong to no stage. They are counted apart.
proc clock_tied_low {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set worst {}
set unplaced {}
set tied 0
set counted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    if {[clock_tied_low $inst]} {
      incr tied
      continue
    }
    set pins [list D]
    set key [stage_of $name]
    if {$key eq {}} {
      lappend unplaced $name
      continue
    }
  } elseif {$master eq "fakeram_256x128"} {
    set pins {addr_in* ce_in we_in wd_in*}
    set key {0 "SRAM reads and writes (address, enable, data)"}
  } elseif {[string match ICG* $master]} {
    set pins {ENA}
    set key {other "clock gate enables"}
  } else {
    continue
  }
  foreach pattern $pins {
    foreach pin [get_pins -quiet [get_full_name [get_cells $name]]/$pattern] {
      set slack [get_property $pin slack_max]
      incr counted
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $pin]]
      }
    }
  }
}
set outputs [get_ports -quiet {m_axis_* s_axis_tready}]
foreach port $outputs {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} continue
  set key {13 "stream output ports"}
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name $port]]
  }
}
if {$counted == 0} {
  fail "no register endpoints found"
}

# TABLE
set rows {}
dict for {key entry} $worst {
  lassign $key edge holds
  set order [expr {[string is integer -strict $edge] ? $edge : ($edge eq "settings" ? 100 : 101)}]
  lappend rows [list $order $edge $holds [format %.1f [lindex $entry 0]] [lindex $entry 1]]
}
set rows [lsort -integer -index 0 [lsort -index 2 $rows]]

set widths {5 8 9 8}
foreach row $rows {
  foreach column {1 2 3 4} index {0 1 2 3} {
    lset widths $index [expr {max([lindex $widths $index], [string length [lindex $row $column]])}]
  }
}
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] "  "]
}
proc line {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-*s" $width $value]
  }
  return [string trimright [join $cells "  "]]
}
puts "Worst setup slack by pipeline stage at SS in func mode, in ps, parasitics $parasitics."
puts "Flops with the clock tied low (spares), in no stage: $tied"
puts ""
puts [rule $widths]
puts [line $widths {stage holds "slack, ps" endpoint}]
puts [rule $widths]
foreach row $rows {
  puts [line $widths [lrange $row 1 end]]
}
puts [rule $widths]

if {[llength $unplaced] > 0} {
  foreach name [lrange [lsort $unplaced] 0 19] {
    puts "FAIL register $name matches no stage"
  }
  puts "STAGE SLACK FAIL: [llength $unplaced] registers match no stage"
  exit 1
}
puts "STAGE SLACK PASS: every register placed in a stage"
