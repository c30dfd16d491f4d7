# Sourced by clock_report.tcl once the arrivals of every sink are in $arrivals

# TREE STAGE LOG
# The tree stage prints how many registers each of its own fixes moved, so that a group found empty here can be
# told apart from a group whose buffers were lost or renamed later in the flow.
if {![info exists ::env(CFAR_CTS_LOG)] || $::env(CFAR_CTS_LOG) eq ""} {
  fail "CFAR_CTS_LOG is not set"
}
set log $::env(CFAR_CTS_LOG)
if {[catch {open $log} channel]} {
  fail "cannot read $log"
}
set logged {skew {} ports {} splits {}}
while {[gets $channel line] >= 0} {
  if {[regexp {^SKEW (\d+) registers capture later$} $line -> count]} {
    dict lappend logged skew $count
  } elseif {[regexp {^PORTS (\d+) port registers on a buffer of their own$} $line -> count]} {
    dict lappend logged ports $count
  } elseif {[regexp {^LEAF (\d+) leaf nets split in round \d+$} $line -> count]} {
    dict lappend logged splits $count
  }
}
close $channel
foreach key {skew ports} {
  if {[llength [dict get $logged $key]] != 1} {
    fail "$log has [llength [dict get $logged $key]] [string toupper $key] count lines, not one"
  }
}
if {[llength [dict get $logged splits]] == 0} {
  fail "$log has no LEAF split count"
}
set logged_skew [dict get $logged skew]
set logged_ports [dict get $logged ports]
set logged_splits [tcl::mathop::+ {*}[dict get $logged splits]]

# CLOCK PATHS
# Cells from a sink's net back to the clk_core port, nearest first, as {name master}
proc clock_path {iterm sink} {
  set cells {}
  set net [$iterm getNet]
  while {[llength $cells] < 64} {
    if {$net eq "NULL"} {
      fail "the clock path of $sink has an unconnected pin"
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      if {"clk_core" ni [lmap term [$net getBTerms] {$term getName}]} {
        fail "the clock path of $sink ends on [$net getName] without a driver"
      }
      return $cells
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      ICG* { set input CLK }
      BUF* - INV* - CKINV* { set input A }
      default { fail "the clock path of $sink passes through $master [$inst getName]" }
    }
    lappend cells [list [string map {\\ {}} [$inst getName]] $master]
    set net [[$inst findITerm $input] getNet]
  }
  fail "the clock path of $sink has more than 64 cells"
}

# SINK GROUPS
# Each sink belongs to one group, taken in this order: SRAM, useful skew, port buffer, clock gate, leaf split
# buffer, the rest. The nearest clock gate names a gated group, and gates that differ only in their index share
# one. Gated sinks on leaf split buffers are counted again on a line of their own.
set bank_gate {^bank_read_mux\.output_register\[\d+\]\.gate\.gate$}
set members {}
set gates {}
set extremes {}
set cell_arrival {}
set cell_group {}
set behind {useful 0 port 0}
set split_gated {}
set split_count 0
foreach pin [get_pins [all_registers -clock [get_clocks clk_core] -clock_pins]] {
  set name [get_full_name $pin]
  set delay [dict get $arrivals clk_core $name]
  set cell [get_cells -of_objects $pin]
  dict set cell_arrival [get_full_name $cell] $delay
  set path [clock_path [sta::sta_to_db_pin $pin] $name]
  set names [lmap entry $path {lindex $entry 0}]
  set gate_names [lmap entry $path { if {![string match ICG* [lindex $entry 1]]} continue; lindex $entry 0 }]
  set useful [expr {[lsearch -glob $names useful_skew*] >= 0}]
  set ported [expr {[lsearch -glob $names port_clock_buffer*] >= 0}]
  set on_split [expr {[lsearch -glob $names clock_leaf_split*] >= 0}]
  dict incr behind useful $useful
  dict incr behind port $ported

  if {[get_property $cell ref_name] eq "fakeram_256x128"} {
    set group "SRAM clock pins"
  } elseif {$useful} {
    set group "useful skew registers"
  } elseif {$ported} {
    set group "port registers on port_clock_buffer"
  } elseif {[llength $gate_names] > 0} {
    set gate [lindex $gate_names 0]
    if {[regexp $bank_gate $gate]} {
      set group "bank output registers"
    } else {
      set group "gated, [regsub -all {\[\d+\]} [regsub {\.gate$} $gate {}] {[*]}]"
    }
    dict set gates $group $gate 1
    if {$on_split} {
      lappend split_gated $delay
    }
  } elseif {$on_split} {
    set group "ungated, on a leaf split buffer"
  } else {
    set group "ungated, rest"
  }
  dict lappend members $group $delay
  incr split_count $on_split
  if {$on_split && [llength $gate_names] > 0} {
    dict set cell_group [get_full_name $cell] "$group, leaf split"
  } else {
    dict set cell_group [get_full_name $cell] $group
  }
  if {![dict exists $extremes $group]} {
    dict set extremes $group [list $delay $name $delay $name]
  }
  lassign [dict get $extremes $group] least first most last
  if {$delay < $least} {
    set least $delay
    set first $name
  }
  if {$delay > $most} {
    set most $delay
    set last $name
  }
  dict set extremes $group [list $least $first $most $last]
}

# EXPECTED GROUPS
set sram_count 0
set bank_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    incr sram_count
  }
  if {[regexp $bank_gate [string map {\\ {}} [$inst getName]]]} {
    incr bank_gates
  }
}
proc group_size {group} {
  global members
  return [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
}
if {$sram_count == 0 || [group_size "SRAM clock pins"] != $sram_count} {
  fail "[group_size {SRAM clock pins}] SRAM clock pins on clk_core, $sram_count SRAMs in the database"
}
if {[dict get $behind useful] != $logged_skew} {
  fail "[dict get $behind useful] sinks behind useful_skew buffers, $log says $logged_skew registers"
}
if {[dict get $behind port] != $logged_ports} {
  fail "[dict get $behind port] sinks behind port_clock_buffer, $log says $logged_ports registers"
}
if {$bank_gates == 0} {
  fail "no bank output register gate in the database"
}
set bank_groups [expr {[dict exists $gates "bank output registers"] ? [dict get $gates "bank output registers"] : {}}]
if {[dict size $bank_groups] != $bank_gates} {
  fail "only some of the $bank_gates bank output register gates clock a register"
}
if {[dict size $gates] < 2} {
  fail "no gated group besides the bank output registers"
}
if {[group_size "ungated, rest"] == 0} {
  fail "no ungated register outside the named groups"
}
if {$logged_splits > 0 && $split_count == 0} {
  fail "$log splits $logged_splits leaf nets, and no sink is behind a clock_leaf_split buffer"
}

# GROUP TABLE
proc spread_row {label delays {gate_count {}}} {
  if {[llength $delays] == 0} {
    return [list $label 0 $gate_count - - - -]
  }
  set least [tcl::mathfunc::min {*}$delays]
  set most [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  return [list $label [llength $delays] $gate_count [format %.1f $least] [format %.1f $mean] [format %.1f $most] \
    [format %.1f [expr {$most - $least}]]]
}

set order {"ungated, rest" "ungated, on a leaf split buffer" "port registers on port_clock_buffer" \
  "useful skew registers" "SRAM clock pins" "bank output registers"}
foreach group [lsort [dict keys $gates]] {
  if {$group ni $order} {
    lappend order $group
  }
}
set rows {}
set gated {}
set planned {}
foreach group $order {
  set delays [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  set count [expr {[dict exists $gates $group] ? [dict size [dict get $gates $group]] : {}}]
  lappend rows [spread_row $group $delays $count]
  if {$count ne {}} {
    lappend gated {*}$delays
  }
  if {$group ni {"port registers on port_clock_buffer" "useful skew registers" "SRAM clock pins"}} {
    lappend planned {*}$delays
  }
}
set gate_total [tcl::mathop::+ {*}[lmap {group names} $gates {dict size $names}]]
lappend rows [spread_row "all gated registers" $gated $gate_total]
lappend rows [spread_row "without SRAM, port and useful skew groups" $planned]
lappend rows [spread_row "all sinks" [dict values [dict get $arrivals clk_core]]]
lappend rows [spread_row "gated, on a leaf split buffer (counted above)" $split_gated]

puts ""
puts "clk_core sinks by group at $corner, insertion delay in ps. The tree stage log $log gives $logged_skew"
puts "registers delayed by useful skew, $logged_ports on the port buffer and $logged_splits leaf nets split."
puts ""
print_table {group sinks gates min mean max spread} $rows
foreach group $order {
  if {![dict exists $extremes $group]} continue
  lassign [dict get $extremes $group] least first most last
  puts [format "%s: earliest %s %.1f, latest %s %.1f" $group $first $least $last $most]
}

# SKEW ON TIMING PATHS
# Launch minus capture arrival, from the midpoints above, on the worst path to every endpoint of clk_core. A
# positive value costs setup and a negative one costs hold. A clock gate's enable is captured at the gate, ahead
# of its branch, so these paths are kept apart from the paths between registers and SRAMs.
set worst_count 100
set gate_arrival {}
set rows {}
foreach {check side} {setup max hold min} {
  # Path ends are read out first, because a timing query frees them.
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_property $path_end endpoint]
    if {![regexp {^(.+)/[^/]+$} $start -> launch_cell] || ![dict exists $cell_arrival $launch_cell]} continue
    if {![regexp {/} [get_full_name $end]]} continue
    set cell [get_cells -of_objects $end]
    set capture_cell [get_full_name $cell]
    if {[dict exists $cell_arrival $capture_cell]} {
      set kind registers
    } elseif {[string match ICG* [get_property $cell ref_name]] &&
              [get_name [get_property $path_end endpoint_clock]] eq "clk_core"} {
      set kind "gate enables"
    } else {
      continue
    }
    lappend ends [list $kind $slack $launch_cell $cell $start [get_full_name $end]]
  }

  set found {registers {} "gate enables" {}}
  foreach entry $ends {
    lassign $entry kind slack launch_cell cell start end
    set capture_cell [get_full_name $cell]
    if {$kind eq "registers"} {
      set capture_arrival [dict get $cell_arrival $capture_cell]
    } else {
      if {![dict exists $gate_arrival $capture_cell]} {
        set clock_pin {}
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock_pin $pin
          }
        }
        if {$clock_pin eq {}} {
          fail "$capture_cell has no CLK pin"
        }
        set early [get_property $clock_pin arrival_min_rise]
        set late [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
          fail "no clock arrival at $capture_cell/CLK"
        }
        dict set gate_arrival $capture_cell [expr {0.5 * ($early + $late)}]
      }
      set capture_arrival [dict get $gate_arrival $capture_cell]
    }
    set skew [expr {[dict get $cell_arrival $launch_cell] - $capture_arrival}]
    set groups [list [dict get $cell_group $launch_cell] \
      [expr {$kind eq "registers" ? [dict get $cell_group $capture_cell] : "clock gate"}]]
    dict lappend found $kind [list $slack $skew $start $end {*}$groups]
  }

  dict for {kind paths} $found {
    if {[llength $paths] == 0} {
      fail "no $check path of clk_core to $kind"
    }
    set by_slack [lsort -real -index 0 $paths]
    set sense [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
    set sets [list "all [llength $paths] endpoints" $paths]
    if {[llength $paths] > $worst_count} {
      lappend sets "$worst_count worst slacks" [lrange $by_slack 0 [expr {$worst_count - 1}]]
    }
    lappend sets "worst slack" [lrange $by_slack 0 0]
    foreach {over chosen} $sets {
      lassign [lindex [lsort -real $sense -index 1 $chosen] 0] slack skew start end launch_group capture_group
      lappend rows [list $check $kind $over [format %+.1f $skew] [format %.1f $slack] $launch_group $capture_group \
        "$start -> $end"]
    }
  }
}
puts ""
puts "Local skew on timing paths of clk_core at $corner, launch minus capture arrival without derates, in ps."
puts "The worst value of each set, for setup the most positive and for hold the most negative."
puts ""
print_table {check capture over skew slack "launch group" "capture group" path} $rows

# TIMER'S OWN FIGURE
# report_clock_skew takes the derated latencies, the uncertainty and CRPR, and clock gates count as targets.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [split [sta::redirect_string_end] \n]
  set at [lsearch -regexp $text {^Clock clk_core\s*$}]
  set block_text [join [lrange $text $at [expr {$at + 6}]] \n]
  if {$at < 0 || ![regexp {(-?[\d.]+) source latency (\S+)} $block_text -> source_latency source] ||
      ![regexp {(-?[\d.]+) target latency (\S+)} $block_text -> target_latency target] ||
      ![regexp "(-?\[\\d.\]+) $check skew" $block_text -> timer_skew]} {
    fail "cannot read report_clock_skew -$check for clk_core"
  }
  puts [format "report_clock_skew -%s, clk_core: %s ps from %s (%s) to %s (%.1f)" $check $timer_skew $source \
    $source_latency $target [expr {-$target_latency}]]
}
