# Run as: CFAR_DATABASE=... CFAR_SPEF=... CFAR_CORNER=SS|FF CFAR_SIGNOFF=build/signoff/cfar openroad -no_init -exit tests/ports/port_slack.tcl
source [file join [file dirname [info script]] .. sta corner_session.tcl]

set groups {
  "s_axis inputs"  input  {s_axis_tvalid s_axis_tdata s_axis_tuser}
  "s_axis_tready"  output {s_axis_tready}
  "m_axis outputs" output {m_axis_tvalid m_axis_tdata m_axis_tlast}
  "AHB inputs"     input  {hsel haddr htrans hwrite hsize hready hwdata}
  "AHB outputs"    output {hrdata hreadyout hresp}
}

proc group_of {name} {
  global groups
  set base [regsub {\[\d+\]$} $name {}]
  foreach {group direction bases} $groups {
    if {$base in $bases} {
      return [list $group $direction]
    }
  }
  return {}
}

# SIGN-OFF FIGURES
# sta.tsv gives every endpoint once a side, with the start of its worst path. An output port is an endpoint, so its
# figure is exact. An input shows only where it starts an endpoint's worst path, which is a bound, not the worst.
if {![info exists ::env(CFAR_SIGNOFF)]} {
  fail "CFAR_SIGNOFF is not set"
}
set facts [file join $::env(CFAR_SIGNOFF) timing func $corner sta.tsv]
if {[catch {open $facts} channel]} {
  fail "cannot read $facts"
}
set listed {}
set ended 0
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      if {[llength $fields] != 7} {
        fail "$facts line $number: [llength $fields] fields in a slack line"
      }
      lassign $fields - side role on_port slack endpoint startpoint
      if {$side ni {max min} || ![string is double -strict $slack] || $on_port ni {0 1}} {
        fail "$facts line $number: cannot read the slack line"
      }
      if {$on_port} {
        set port $endpoint
      } else {
        set port $startpoint
      }
      set key [group_of $port]
      if {$key eq {} || $role ni {setup hold "output setup" "output hold"}} continue
      if {[lindex $key 1] eq "output" && !$on_port} continue
      set key [list [lindex $key 0] $side]
      set slack [expr {1000.0 * $slack}]
      if {![dict exists $listed $key] || $slack < [dict get $listed $key]} {
        dict set listed $key $slack
      }
    }
    end {
      set ended 1
    }
  }
}
close $channel
if {!$ended} {
  fail "$facts ends before its end line"
}

# OWN FIGURES
# The worst path of each group, in this session with the sign-off SDC, SPEF and corner
source [file join [file dirname [info script]] .. sta worst_path.tcl]
set rows {}
set checks {max setup min hold}
foreach {group direction bases} $groups {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lindex [group_of [get_full_name $port]] 0] eq $group} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    fail "no port of $group"
  }
  foreach {side check} $checks {
    set worst [worst_path $side [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
    if {$worst eq {}} {
      fail "$group has no timed $check path"
    }
    lassign $worst slack start end
    set key [list $group $side]

    # Outputs must agree with sign-off, or this session does not time what sign-off timed.
    if {[dict exists $listed $key]} {
      set reference [dict get $listed $key]
      set listed_text [format %.1f $reference]
      if {$direction eq "output" && abs($slack - $reference) > 0.5} {
        fail "$group $check: [format %.2f $slack] ps here, [format %.2f $reference] ps in sign-off"
      }
      if {$direction eq "input" && $slack > $reference + 0.5} {
        fail "$group $check: [format %.2f $slack] ps here, above the [format %.2f $reference] ps that sign-off lists"
      }
    } elseif {$direction eq "output"} {
      fail "$facts lists no $check path to $group"
    } else {
      set listed_text "not listed"
    }
    set source [expr {$direction eq "output" ? "sign-off" : "own STA"}]
    lappend rows [list $group $check [format %.1f $slack] $source $listed_text "$start to $end"]
  }
}

# TABLE
source [file join [file dirname [info script]] .. sta table.tcl]
set header {group check "slack, ps" from "sign-off lists" "worst path"}
puts "Worst slack of each port group, func mode at $corner, propagated clocks, parasitics from $::env(CFAR_SPEF)."
puts ""
print_table $header $rows 1
puts "PORT SLACK PASS $corner"
