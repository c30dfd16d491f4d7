# Run as: CFAR_DATABASE=build/cfar/placed.odb openroad -no_init -exit tests/fanout/check_fanout.tcl
set limit 24

# Flops outside the datapath, with the reason they are left out
set excluded {
  *reset_sync.stage_first* "reset synchronizer first stage, feeds only its second stage"
  *reset_sync.stage_second* "reset synchronizer output, a reset net that repair_design buffers"
}

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

if {![info exists ::env(CFAR_DATABASE)] || ![file exists $::env(CFAR_DATABASE)]} {
  fail "no database given in CFAR_DATABASE"
}
if {[catch {read_db $::env(CFAR_DATABASE)} message]} {
  fail "cannot read $::env(CFAR_DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CFAR_DATABASE) holds no block"
}

# SINKS
# Buffers and inverters repeat the register's value, so the count goes through them to the pins they drive.
# Every other input pin is a sink, the clock-gate enables and scan inputs included, and so is an output port.
proc count_sinks {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr sinks [count_sinks [$output getNet]]
        continue
      }
    }
    incr sinks
  }
  return $sinks
}

# FLOP OUTPUTS
set flops 0
set over {}
set largest {0 none}
set kept_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  incr flops
  set name [$inst getName]
  set reason ""
  foreach {pattern text} $excluded {
    if {[string match $pattern $name]} {
      set reason $text
      lappend kept_out [list $name $text]
      break
    }
  }
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set sinks [count_sinks $net]
    set direct [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$sinks > $limit} {
      lappend over [list $sinks $direct $name $pin $reason]
    }
    if {$reason eq "" && $sinks > [lindex $largest 0]} {
      set largest [list $sinks $name/$pin]
    }
  }
}
if {$flops == 0} {
  fail "no flops found in $::env(CFAR_DATABASE)"
}

# REPORT
puts "checked $flops flops against a limit of $limit sinks"
puts "largest datapath fanout: [lindex $largest 0] sinks at [lindex $largest 1]"
foreach entry $kept_out {
  puts "not datapath: [lindex $entry 0] ([lindex $entry 1])"
}
set failures 0
foreach entry [lsort -integer -decreasing -index 0 $over] {
  lassign $entry sinks direct name pin reason
  if {$reason eq ""} {
    puts "FAIL $name/$pin drives $sinks sinks ($direct pins on its own net)"
    incr failures
  } else {
    puts "over $name/$pin drives $sinks sinks, not datapath"
  }
}
if {$failures > 0} {
  puts "FANOUT FAIL: $failures datapath flop outputs drive more than $limit sinks"
  exit 1
}
puts "FANOUT PASS: no datapath flop drives more than $limit sinks"
