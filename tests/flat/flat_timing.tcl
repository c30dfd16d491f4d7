# Run by make flat-timing, once with CFAR_FLAT_VIEW=block and then with CFAR_FLAT_VIEW=flat for each mode and corner
foreach name {CFAR_FLAT_VIEW CFAR_FLAT_MODE CFAR_FLAT_CORNER CFAR_VIEWS CFAR_KIT CFAR_FLAT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
set view $::env(CFAR_FLAT_VIEW)
set mode $::env(CFAR_FLAT_MODE)
set corner $::env(CFAR_FLAT_CORNER)
set views $::env(CFAR_VIEWS)
set work $::env(CFAR_FLAT_DIR)
set sdc [expr {[info exists ::env(CFAR_FLAT_SDC)] ? $::env(CFAR_FLAT_SDC) : "$views/cfar_$mode.sdc"}]
set figures_file $work/block_${mode}_$corner.tsv

proc fail {text} {
  global mode corner view
  puts "FLAT FAIL $mode $corner ($view): $text"
  exit 1
}

if {$view ni {block flat} || $corner ni {SS FF}} {
  fail "view must be block or flat and corner SS or FF"
}
foreach file [list $views/cfar.v $views/cfar.spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# PORT GROUPS
# Clock and mode ports are left out. Every other port must fall in a group.
set groups {
  "s_axis inputs"  input  {s_axis_tvalid s_axis_tdata s_axis_tuser}
  "s_axis_tready"  output {s_axis_tready}
  "m_axis outputs" output {m_axis_tvalid m_axis_tdata m_axis_tlast}
  "AHB inputs"     input  {hsel haddr htrans hwrite hsize hready hwdata}
  "AHB outputs"    output {hrdata hreadyout hresp}
  "scan inputs"    input  {scan_in}
  "scan outputs"   output {scan_out}
  "resets"         input  {rst_core_n hresetn}
}
set top_ports {clk_core hclk scan_en scan_mode}

proc group_of {name} {
  global groups
  set base [regsub {\[\d+\]$} $name {}]
  foreach {group direction bases} $groups {
    if {$base in $bases} {
      return $group
    }
  }
  return {}
}

# Names that tests/flat/top_netlist.py gives the top's nets and cells
proc top_net {port} {
  return [string trim [regsub -all {\W+} $port _] _]
}

# LIBRARIES
# The sequential libraries are the copies without the clock-gate condition, as for the readback (see the Makefile).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  set library $::env(CFAR_KIT)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# SDC
# The hand-off SDC is read through stand-ins that keep each command with its words, so that the flat run can give
# the block's constraints to the top. Object queries become {OBJECT query names}.
set recorded {}
proc record {command args} {
  lappend ::recorded [list $command {*}$args]
}
proc object {query args} {
  return [list OBJECT $query [lindex $args end]]
}
set reader [interp create]
foreach command {get_ports get_clocks get_pins get_lib_cells} {
  $reader alias $command object $command
}
set sdc_commands {set_units set_operating_conditions current_design create_clock set_clock_uncertainty
  set_propagated_clock set_max_delay set_false_path set_case_analysis set_timing_derate set_input_delay
  set_output_delay set_driving_cell set_load}
foreach command $sdc_commands {
  $reader alias $command record $command
}
if {[catch {$reader eval [list source $sdc]} message]} {
  fail "cannot read $sdc: $message"
}
interp delete $reader

# Port budgets: {port clock} -> the -max delay, in the SDC's time unit
set budgets {}
set time_unit ""
foreach entry $recorded {
  set arguments [lrange $entry 1 end]
  switch [lindex $entry 0] {
    set_units {
      set time_unit [lindex $arguments [expr {[lsearch $arguments -time] + 1}]]
    }
    set_input_delay - set_output_delay {
      if {"-max" ni $arguments} continue
      set clock [lindex [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]] 2]
      set value [lindex $arguments 0]
      if {![string is double -strict $value]} {
        fail "cannot read the delay in '$entry'"
      }
      foreach port [lindex $arguments end 2] {
        dict set budgets [list $port $clock] $value
      }
    }
  }
}
if {$time_unit ne "ps"} {
  fail "$sdc gives time in '$time_unit', not ps"
}
if {[dict size $budgets] == 0} {
  fail "$sdc sets no port budget"
}

# Replays one SDC command in the flat run. Ports of the block other than the top's own become the block's pins, and
# an exception from them goes through them.
proc flat_words {entry} {
  global top_ports
  set words {}
  set previous ""
  foreach word $entry {
    set objects [expr {[lindex $word 0] eq "OBJECT" ? [list $word] : $word}]
    if {[llength $word] > 1 && [lindex $objects 0 0] eq "OBJECT"} {
      set names {}
      set query ""
      foreach object $objects {
        lassign $object - kind list
        if {$kind eq "get_ports" && [lindex $list 0] ni $top_ports} {
          if {$previous ni {-from -through -to}} {
            fail "cannot give '$entry' to the top"
          }
          set kind get_pins
          set list [lmap name $list { string cat u_cfar/ $name }]
          if {$previous eq "-from"} {
            lset words end -through
          }
        }
        if {$query ne "" && $query ne $kind} {
          fail "cannot give '$entry' to the top"
        }
        set query $kind
        lappend names {*}$list
      }
      lappend words [$query $names]
    } else {
      lappend words $word
    }
    set previous $word
  }
  return $words
}

# The top registers, their drivers and the SPEF stand for the port budgets, driving cells and loads.
proc read_flat_sdc {} {
  foreach entry $::recorded {
    if {[lindex $entry 0] in {current_design set_input_delay set_output_delay set_driving_cell set_load}} continue
    eval [flat_words $entry]
  }
}

# DESIGN AND PARASITICS
if {$view eq "block"} {
  read_verilog $views/cfar.v
  link_design cfar
  read_spef $views/cfar.spef
  sta::redirect_string_begin
  set unread [catch {read_sdc $sdc} reason]
  set warnings [sta::redirect_string_end]
  if {$unread} {
    fail "cannot read $sdc: $reason"
  }
  if {[regexp -line {^Warning.*$} $warnings first]} {
    fail "reading $sdc gave warnings, the first: $first"
  }
  set prefix ""
} else {
  foreach file [list $work/cfar_top.v $work/cfar_top.spef] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  read_verilog $views/cfar.v
  read_verilog $work/cfar_top.v
  link_design cfar_top

  # OpenSTA does not join a block's port nets to the top's nets, so top_netlist.py writes them as nets of the top.
  read_spef -path u_cfar $views/cfar.spef
  read_spef $work/cfar_top.spef
  read_flat_sdc
  set prefix u_cfar/
}

# Checks that a sign-off timer makes by default, and OpenSTA only when asked
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

# ANNOTATION
# A driver may go without parasitics only where no pin of the block loads it: drivers without a load inside the
# block, and the top's own nets, which have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {[lsearch -regexp $annotation {^Found \d+ unannotated drivers}] < 0
    || [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}] < 0} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated {}
set partial 0
foreach line $annotation {
  if {[string match "Found * partially*" $line]} {
    set partial 1
    continue
  }
  if {[string match Found* $line] || [string trim $line] eq ""} continue
  set name [string trim $line]
  if {$partial && [string match "  *" $line]} {
    # A load left out of its driver's parasitics
    if {[string match u_cfar/* $name] || $view eq "block"} {
      lappend unannotated $name
    }
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the unannotated driver $name"
  }
  if {$net eq "" || $net eq "NULL"} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $load is_hierarchical]} continue
    if {$view eq "block" || [string match u_cfar/* [get_full_name $load]]} {
      lappend unannotated $name
      break
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] pins of the block lack parasitics, the first [lindex $unannotated 0]"
}

# CLOCKS
source [file join [file dirname [info script]] .. sta arrival.tcl]

proc block_sinks {clock} {
  global prefix
  set sinks {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register of the block"
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set figures {}
foreach clock {clk_core hclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$sdc defines no clock $clock"
  }
  set sinks [block_sinks $clock]
  if {$view eq "block"} {
    set port [get_ports $clock]
    set start 0.0
  } else {
    # Insertion counts from the output of the top's driver, where the block alone has its clock port. OpenSTA puts
    # only the load-dependent part of a driving cell's delay after the port, on the port's wires, so the block
    # alone reads more by that part less the wire delay of the port's net.
    set port [get_pins ${clock}_driver/Y]
    set start [clock_arrival $port]
  }
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  set mean [mean_arrival $sinks]
  dict set figures "$clock port slew" [format %.1f $slew]
  dict set figures "$clock mean insertion" [format %.1f [expr {$mean - $start}]]

  if {$view eq "flat"} {
    # BALANCE
    # The top's registers must see the clock at the block's mean arrival. The wire from the branch's last buffer to
    # them is given the delay that the buffers leave, which the derates then spread as they spread any net.
    set registers [get_pins -of_objects [get_nets ${clock}_registers] -filter "direction==input"]
    set leaf [get_pins ${clock}_leaf/Y]
    set short [expr {$mean - [clock_arrival [lindex $registers 0]]}]
    if {$short < 0} {
      fail "the top's branch of $clock reaches its registers [format %.1f [expr {-$short}]] ps after the block's mean arrival"
    }
    set_assigned_delay -net -from $leaf -to $registers $short
    puts "BALANCE $clock: the branch reaches the top registers [format %.1f $short] ps before the block's mean arrival, the wire to them takes that"
    foreach register $registers {
      if {abs([clock_arrival $register] - $mean) > 0.5} {
        fail "[get_full_name $register] is [format %.1f [expr {[clock_arrival $register] - $mean}]] ps off the mean arrival of $clock"
      }
    }
    dict set figures "$clock top registers" [format %.1f [expr {[clock_arrival [lindex $registers 0]] - $start}]]
  }
}

# BUDGETS
# The top side of each port path takes exactly the budget on the late side: from the top register's clock pin to the
# input of the driver that the SDC names, or from the output port through the capture register's setup time. The
# wire that makes up the difference has a late delay only, so the early side is the bare register, as close to the
# port as the top can place it.
if {$view eq "flat"} {
  proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  set inputs {}
  set outputs {}
  foreach port [get_pins u_cfar/*] {
    set name [string range [get_full_name $port] 7 end]
    if {$name in $top_ports} continue
    if {[group_of $name] eq ""} {
      fail "$name is in no port group"
    }
    set register [get_cells -quiet top_[top_net $name]_reg]
    if {$register eq ""} {
      fail "the top has no register on $name"
    }
    set clock [string map {_registers ""} [get_full_name [get_nets -of_objects [get_pins top_[top_net $name]_reg/CLK]]]]
    if {![dict exists $budgets [list $name $clock]]} continue
    set budget [dict get $budgets [list $name $clock]]
    if {[get_property $port direction] eq "input"} {
      set from [get_pins top_[top_net $name]_reg/QN]
      set to [get_pins top_[top_net $name]_driver/A]
      set own [expr {[late_arrival $to] - [get_property [get_pins top_[top_net $name]_reg/CLK] arrival_max_rise]}]
      lappend inputs [list $name $from $to $budget $own]
    } else {
      set to [get_pins top_[top_net $name]_reg/D]
      set ends [find_timing_paths -path_delay max -to $to]
      if {[llength $ends] == 0} {
        lappend outputs [list $name {} $to $budget {}]
        continue
      }
      # Path ends are freed by the next timing query, so both are read at once.
      set own [expr {1e12 * [[lindex $ends 0] margin]}]
      set from [get_property [lindex [get_property [lindex $ends 0] points] end-1] pin]
      lappend outputs [list $name $from $to $budget $own]
    }
  }

  # The derate stretches the wire too, so the first delay is corrected once by the measured stretch.
  foreach entry $inputs {
    lassign $entry name from to budget own
    if {$own > $budget} {
      fail "the top register and driver of $name take [format %.1f $own] ps, more than the budget of $budget ps"
    }
    set_assigned_delay -net -max -from $from -to $to [expr {$budget - $own}]
  }
  foreach entry $outputs {
    lassign $entry name from to budget own
    if {$from eq ""} continue
    if {$own >= $budget} {
      fail "the setup time of the top register on $name is [format %.1f $own] ps, not below the budget of $budget ps"
    }
    set_assigned_delay -net -max -from $from -to $to [expr {$budget - $own}]
  }
  foreach entry $inputs {
    lassign $entry name from to budget own
    set register_clock [get_property [get_pins top_[top_net $name]_reg/CLK] arrival_max_rise]
    set used [expr {[late_arrival $to] - $register_clock}]
    set stretch [expr {$budget > $own ? ($used - $own) / ($budget - $own) : 1.0}]
    set_assigned_delay -net -max -from $from -to $to [expr {($budget - $own) / $stretch}]
    set used [expr {[late_arrival $to] - $register_clock}]
    if {abs($used - $budget) > 0.1} {
      fail "the top side of $name takes [format %.2f $used] ps, not the budget of $budget ps"
    }
  }
  foreach entry $outputs {
    lassign $entry name from to budget own
    if {$from eq ""} continue
    set before [late_arrival $from]
    set wire [expr {[late_arrival $to] - $before}]
    set stretch [expr {$wire / ($budget - $own)}]
    set_assigned_delay -net -max -from $from -to $to [expr {($budget - $own) / $stretch}]
    set setup [expr {1e12 * [[lindex [find_timing_paths -path_delay max -to $to] 0] margin]}]
    set used [expr {[late_arrival $to] - [late_arrival $from] + $setup}]
    if {abs($used - $budget) > 0.1} {
      fail "the top side of $name takes [format %.2f $used] ps, not the budget of $budget ps"
    }
  }
  puts "BUDGETS [llength $inputs] inputs and [llength $outputs] outputs of the block at their budgets"
}

# WORST PATHS
source [file join [file dirname [info script]] .. sta worst_path.tcl]

# Internal: paths between registers of the block, worst first, passing over those that end at a port or at the top.
proc worst_internal {side} {
  global prefix view
  set starts [get_pins -quiet [all_registers -clock_pins]]
  if {$view eq "flat"} {
    set starts [lmap pin $starts { if {![string match u_cfar/* [get_full_name $pin]]} continue; set pin }]
  }
  for {set count 10} {$count <= 100000} {set count [expr {$count * 10}]} {
    set ends [find_timing_paths -path_delay $side -from $starts -sort_by_slack -group_path_count $count -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {[$pin is_top_level_port] || ![string match $prefix* $name]} continue
      return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] $name]
    }
    if {[llength $ends] < $count} break
  }
  return {}
}

proc worst_port_path {group direction side} {
  global view
  set bits {}
  if {$view eq "block"} {
    foreach port [concat [all_inputs] [all_outputs]] {
      if {[group_of [get_full_name $port]] eq $group} {
        lappend bits $port
      }
    }
  } else {
    foreach pin [get_pins u_cfar/*] {
      if {[group_of [string range [get_full_name $pin] 7 end]] eq $group} {
        lappend bits $pin
      }
    }
  }
  if {[llength $bits] == 0} {
    fail "no port of $group"
  }
  if {$view eq "flat"} {
    set option -through
  } elseif {$direction eq "input"} {
    set option -from
  } else {
    set option -to
  }
  return [worst_path $side $option $bits]
}

proc keep {key worst} {
  global figures
  if {$worst eq {}} {
    dict set figures $key none
    dict set figures "$key path" ""
    return
  }
  lassign $worst slack start end
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "cannot read the slack of $key, '$slack'"
  }
  dict set figures $key [format %.2f $slack]
  dict set figures "$key path" "$start to $end"
}

foreach {side check} {max setup min hold} {
  keep "internal $check" [worst_internal $side]
  if {[dict get $figures "internal $check"] eq "none"} {
    fail "no internal $check path"
  }
  foreach {group direction bases} $groups {
    keep "$group $check" [worst_port_path $group $direction $side]
  }
}

# FIGURES OF THE BLOCK ALONE
if {$view eq "block"} {
  set channel [open $figures_file w]
  dict for {key value} $figures {
    puts $channel "$key\t$value"
  }
  close $channel
  puts "FLAT BLOCK $mode $corner: internal hold [dict get $figures {internal hold}] ps, setup [dict get $figures {internal setup}] ps, figures in $figures_file"
  exit 0
}

# COMPARISON
if {[catch {open $figures_file} channel]} {
  fail "cannot read $figures_file, run the block view first"
}
set alone {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] key value
  dict set alone $key $value
}
close $channel

set rows {}
foreach key {"clk_core port slew" "hclk port slew" "clk_core mean insertion" "hclk mean insertion"} {
  if {![dict exists $alone $key]} {
    fail "$figures_file has no '$key'"
  }
  lappend rows [list $key [dict get $alone $key] [dict get $figures $key] ""]
}
foreach clock {clk_core hclk} {
  lappend rows [list "$clock top registers" "" [dict get $figures "$clock top registers"] ""]
}
foreach check {setup hold} {
  foreach item [concat internal [lmap {group direction bases} $groups { set group }]] {
    set key "$item $check"
    if {![dict exists $alone $key]} {
      fail "$figures_file has no '$key'"
    }
    set before [dict get $alone $key]
    set after [dict get $figures $key]
    if {($before eq "none") != ($after eq "none")} {
      fail "$key is timed in one run only: block alone $before, flat $after"
    }
    if {$before eq "none"} {
      lappend rows [list $key $before $after ""]
    } else {
      lappend rows [list $key $before $after [format %+.2f [expr {$after - $before}]]]
    }
  }
}

source [file join [file dirname [info script]] .. sta table.tcl]
set header {"figure, ps" "block alone" flat "flat - alone"}
puts "Flat timing of cfar_top with u_cfar from $views, $mode mode at $corner, SDC $sdc."
puts ""
print_table $header $rows
puts "worst internal hold, block alone: [dict get $alone {internal hold path}]"
puts "worst internal hold, flat: [dict get $figures {internal hold path}]"

# VERDICT
# Every endpoint inside the block counts, at the end of an internal path or of an input's path from a top register.
set hold [dict get $figures "internal hold"]
set difference [format %+.2f [expr {$hold - [dict get $alone {internal hold}]}]]
set summary "internal hold $hold ps in the flat run (block alone [dict get $alone {internal hold}] ps, difference $difference ps)"
set negative {}
foreach {group direction bases} [concat {internal input {}} $groups] {
  set value [dict get $figures "$group hold"]
  if {$direction eq "input" && $value ne "none" && $value < 0} {
    lappend negative "$group hold $value ps at [regsub {^.* to } [dict get $figures "$group hold path"] {}]"
  }
}
if {[llength $negative] > 0} {
  puts "FLAT FAIL $mode $corner: [join $negative {, }] (block alone: internal [dict get $alone {internal hold}] ps)"
  exit 1
}
puts "FLAT PASS $mode $corner: $summary"
