source [file join [file dirname [info script]] load.tcl]
set reports $build/reports
file mkdir $reports
source $build/eco1_cone.tcl

# ROUTING SETTINGS
# The same layers and adjustment as the route stage. With CFAR_ECO1_ROUTE=incremental the changed nets are routed
# in this session, from an incremental global route that starts before the first edit.
set route_here [expr {[info exists ::env(CFAR_ECO1_ROUTE)] && $::env(CFAR_ECO1_ROUTE) eq "incremental"}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {$route_here} {
  global_route -start_incremental
}

set changed_nets [dict create]
set new_cells {}

# NAMES
# Instances keep the resynthesized netlist's names where that netlist named them (registers, tie cells). Its
# numbered cells and nets are renumbered with a prefix, because their numbers clash with those of the database.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_name {name kind} {
  if {[regexp {^_(\d+)_$} $name -> number]} {
    return eco1_${kind}_$number
  }
  return eco1_[regsub -all {[^A-Za-z0-9_]} $name _]
}

proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

proc make_cell {master_name name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO1: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO1: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}

proc make_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  touch $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO1: no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO1: no instance $inst_name in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO1: $inst_name/$pin is not connected"
  }
  return $net
}

# The port's own net where it has no input buffer, else the buffer's output
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO1: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^input\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    error "ECO1: $port is not driven by one output buffer"
  }
  return [lindex $drivers 0]
}

# REVISION TIE PAIRS
# Both cells of every pair are made here, since the netlist carries only the one that drives the bit. A later
# metal-only change of the revision moves the bit's joint from one cell to the other on V1 and M2.
set revision_cells [dict create]
proc revision_pair {instance} {
  global revision_cells
  if {![regexp {^(.*)(high|low)$} $instance -> stem side]} {
    error "ECO1: revision tie $instance is not named as one of a pair"
  }
  set high [db_name ${stem}high]
  set low [db_name ${stem}low]
  if {![dict exists $revision_cells $stem]} {
    set high_cell [make_cell TIEHIx1_ASAP7_75t_R $high]
    set low_cell [make_cell TIELOx1_ASAP7_75t_R $low]
    dict set revision_cells $stem [list $high_cell $low_cell]
  }
  return [lindex [dict get $revision_cells $stem] [expr {$side eq "high" ? 0 : 1}]]
}

# CONE
set buffers [dict create]
set net_map [dict create]
proc cone_net {name} {
  global eco_leaves net_map buffers
  if {[dict exists $net_map $name]} {
    return [dict get $net_map $name]
  }
  if {![dict exists $eco_leaves $name]} {
    set net [make_net [eco_name $name net]]
  } else {
    set leaf [dict get $eco_leaves $name]
    switch [dict get $leaf kind] {
      cut {
        regexp {\[(\d+)\]$} [dict get $leaf net] -> bit
        set buffer [output_buffer hrdata\[$bit\]]
        dict set buffers $bit $buffer
        set net [[$buffer findITerm A] getNet]
        touch $net
      }
      register {
        set net [pin_net [db_name [dict get $leaf instance]] [dict get $leaf pin]]
        touch $net
      }
      new_register {
        set net [make_net [eco_name $name net]]
      }
      port {
        set net [port_net [dict get $leaf port]]
        touch $net
      }
      revision {
        set tie [revision_pair [dict get $leaf instance]]
        set net [make_net [eco_name $name net]]
        join_pin $tie [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L"}] $net
      }
      default {
        error "ECO1: leaf $name of kind [dict get $leaf kind] is not handled"
      }
    }
  }
  dict set net_map $name $net
  return $net
}

set registers {}
set cone_cells {}
foreach cell $eco_cells {
  lassign $cell instance master register pins
  if {$register} {
    # Scan flops as the scan swap stage makes them
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      error "ECO1: new register $instance is a $master"
    }
    set inst [make_cell SDFHx${drive}_ASAP7_75t_$vt [db_name $instance]]
    lappend registers $inst
    dict unset pins CLK
  } else {
    set inst [make_cell $master [eco_name $instance cell]]
  }
  lappend cone_cells $inst
  dict for {pin net} $pins {
    join_pin $inst $pin [cone_net $net]
  }
}
foreach {port net} $eco_roots {
  regexp {\[(\d+)\]$} $port -> bit
  set buffer [output_buffer $port]
  join_pin $buffer A [cone_net $net]
}
puts "ECO1 cone: [llength $cone_cells] cells, [llength $registers] registers, [expr {[llength $eco_roots] / 2}] output bits"

# NEW REGISTER: CLOCK AND SCAN
# data_select[6] takes the hclk leaf, scan enable and chain place of data_select[5], the flop beside it: it shifts
# right after it, so its SI takes the neighbour's QN directly, and what the neighbour's QN drove on the shift path
# (the next SI, or a hold buffer in front of it) moves to the new flop's QN.
if {[llength $registers] != 1} {
  error "ECO1: expected one new register, found [llength $registers]"
}
set register [lindex $registers 0]
set neighbour [$block findInst [db_name {ahb_regs.data_select[5]$_SDFFE_PP0P_}]]
if {$neighbour eq "NULL"} {
  error "ECO1: no data_select\[5\] flop"
}
join_pin $register CLK [[$neighbour findITerm CLK] getNet]
join_pin $register SE [[$neighbour findITerm SE] getNet]

proc reaches_scan_input {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    if {![regexp {^(BUF|HB)} $master] || [[$iterm getMTerm] getName] ne "A"} {
      return 0
    }
    set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$load isInputSignal] ? $load : [continue]}
    }]
    if {[llength $loads] != 1} {
      return 0
    }
    set iterm [lindex $loads 0]
  }
  return 0
}
set shift_net [[$neighbour findITerm QN] getNet]
set shift_pins [lmap iterm [$shift_net getITerms] {
  expr {[$iterm isInputSignal] && [reaches_scan_input $iterm] ? $iterm : [continue]}
}]
if {[llength $shift_pins] != 1} {
  error "ECO1: data_select\[5\] drives [llength $shift_pins] shift paths"
}
set next_flop [[lindex $shift_pins 0] getInst]
join_pin $next_flop [[[lindex $shift_pins 0] getMTerm] getName] [[$register findITerm QN] getNet]
join_pin $register SI $shift_net
puts "ECO1 scan: [$register getName] between [$neighbour getName] and [$next_flop getName]"

set kept_cells [concat {*}[dict values $revision_cells]]
set kept_nets {}
puts "ECO1 revision: [dict size $revision_cells] tie pairs"

# SPARE GROUPS
# A 40 um grid over the standard-cell rows leaves no point of the logic much more than 40 um (Manhattan) from a
# group, and one more group sits at the middle of the AHB registers and of the core control each. Every input is tied, NAND2
# and OAI21 inputs high and the rest low, the flops' clocks too. Outputs are open.
set spare_kinds {
  nand2_0 NAND2x1 high {A B}
  nand2_1 NAND2x1 high {A B}
  nor2_0 NOR2x1 low {A B}
  nor2_1 NOR2x1 low {A B}
  inv_0 INVx1 low {A}
  inv_1 INVx1 low {A}
  buf_0 BUFx2 low {A}
  aoi21_0 AOI21x1 low {A1 A2 B}
  oai21_0 OAI21x1 high {A1 A2 B}
  xor2_0 XOR2x1 low {A B}
  flop_0 SDFHx1 low {CLK D SE SI}
  flop_1 SDFHx1 low {CLK D SE SI}
}
set spare_pitch 40.0

proc centre_of {pattern} {
  global block
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO1: no instance matches $pattern"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Row segments by their bottom edge
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_bottoms [lsort -integer [dict keys $segments]]

# A grid point counts where a row runs at least half a pitch to either side of it.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$pitch / 2}]
set spare_points {}
for {set y [expr {[$core yMin] + $reach}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $reach}]} {$x < [$core xMax]} {incr x $pitch} {
    set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    if {![dict exists $segments $bottom]} continue
    foreach segment [dict get $segments $bottom] {
      lassign $segment x0 x1
      if {$x - $reach >= $x0 && $x + $reach <= $x1} {
        lappend spare_points [list $x $y]
        break
      }
    }
  }
}
lappend spare_points [centre_of ahb_regs.*] [centre_of core_control.*]

set spare_groups {}
set group 0
foreach point $spare_points {
  set prefix spare_[format %02d $group]
  set high [make_net ${prefix}_high]
  set low [make_net ${prefix}_low]
  set cells {}
  foreach {kind master pin net} [list tie_high TIEHIx1_ASAP7_75t_R H $high tie_low TIELOx1_ASAP7_75t_R L $low] {
    set inst [make_cell $master ${prefix}_$kind]
    join_pin $inst $pin $net
    lappend cells $inst
  }
  foreach {kind cell tie pins} $spare_kinds {
    set inst [make_cell ${cell}_ASAP7_75t_L ${prefix}_$kind]
    foreach pin $pins {
      join_pin $inst $pin [set $tie]
    }
    lappend cells $inst
  }
  lappend kept_cells {*}$cells
  lappend kept_nets $high $low
  lappend spare_groups [list $point $cells]
  incr group
}
puts "ECO1 spares: [llength $spare_groups] groups of [llength [lindex $spare_groups 0 1]] cells"

# FREE SITES
# Fill is taken out, so its sites are free. Every cell of release 1.1 keeps its place, and each new cell goes to the
# free sites nearest its target, found here rather than by the detailed placer, which may move the old cells.
remove_fillers
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  global occupied row_height core
  set first [expr {[$core yMin] + max(0, ($y0 - [$core yMin]) / $row_height) * $row_height}]
  for {set bottom $first} {$bottom < $y1} {incr bottom $row_height} {
    if {$bottom + $row_height > $y0} {
      dict lappend occupied $bottom [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free span of the given width to (x, y), searched row by row outwards from y
proc free_span {width x y} {
  global segments row_bottoms occupied row_height site_width
  set best ""
  set best_distance inf
  set ordered [lsort -real -index 1 [lmap bottom $row_bottoms {
    list $bottom [expr {abs($bottom + $row_height / 2.0 - $y)}]
  }]]
  foreach entry $ordered {
    lassign $entry bottom row_distance
    if {$row_distance >= $best_distance} break
    set spans [expr {[dict exists $occupied $bottom] ? [lsort -integer -index 0 [dict get $occupied $bottom]] : {}}]
    foreach segment [dict get $segments $bottom] {
      lassign $segment x0 x1 orient
      set start $x0
      foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span taken_start taken_end
        set gap_end [expr {min($taken_start, $x1)}]
        if {$gap_end - $start >= $width} {
          set wanted [expr {$x - $width / 2}]
          set snapped [expr {$x0 + round(($wanted - $x0) / double($site_width)) * $site_width}]
          set low [expr {$x0 + int(ceil(($start - $x0) / double($site_width))) * $site_width}]
          set high [expr {$x0 + (($gap_end - $width - $x0) / $site_width) * $site_width}]
          if {$high >= $low} {
            set place [expr {min(max($snapped, $low), $high)}]
            set distance [expr {abs($place + $width / 2.0 - $x) + $row_distance}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $place $bottom $orient]
            }
          }
        }
        set start [expr {max($start, $taken_end)}]
        if {$start >= $x1} break
      }
    }
  }
  if {$best eq ""} {
    error "ECO1: no free span of $width near ($x, $y)"
  }
  return $best
}

# Cells of one list abut in this order.
proc place_together {insts x y} {
  global row_height
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_span $width $x $y] place bottom orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $place $bottom
    $inst setPlacementStatus PLACED
    set next [expr {$place + [[$inst getMaster] getWidth]}]
    occupy $place $bottom $next [expr {$bottom + $row_height}]
    set place $next
  }
}

# TARGETS
# Each new logic cell aims at the middle of the cells that it connects to, through nets of up to 12 pins, so that
# the scan enable, clock and reset nets do not pull it away. Cells joined only to new cells follow them.
set targets [dict create]
proc pin_places {inst} {
  global is_new targets
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $is_new $neighbour]} {
        if {[dict exists $targets $neighbour]} {
          lappend places [dict get $targets $neighbour]
        }
      } else {
        set box [$neighbour getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}
set logic $cone_cells
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $logic {
    set places [pin_places $inst]
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    dict set targets $inst [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  }
}

# PLACE
foreach inst $logic {
  if {![dict exists $targets $inst]} {
    error "ECO1: no target for [$inst getName]"
  }
  place_together [list $inst] {*}[dict get $targets $inst]
}
# Each revision pair sits beside the gate that reads its bit.
dict for {stem pair} $revision_cells {
  set place ""
  foreach tie $pair {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $tie} {
          set box [[$other getInst] getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  if {$place eq ""} {
    error "ECO1: revision pair $stem drives nothing"
  }
  place_together $pair {*}$place
}
foreach group $spare_groups {
  lassign $group point cells
  foreach inst $cells {
    place_together [list $inst] {*}$point
  }
}
check_placement -verbose

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The spares and the revision ties are dont_touch only now, because global_connect skips such cells.
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# NETS TO ROUTE
# Every net with a new or lost pin loses its wires and is routed again, the rest keep theirs.
set routed [open $build/eco1_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO1: changed net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $routed $name
}
close $routed
puts "ECO1 nets to route: [dict size $changed_nets]"

# RECORD
set kinds [dict create]
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
set record [open $reports/eco1_cells.rpt w]
puts $record "cells added: [llength $new_cells]"
dict for {master count} [lsort -stride 2 $kinds] {
  puts $record [format "  %-28s %d" $master $count]
}
puts $record "revision tie pairs: [dict size $revision_cells]"
puts $record "spare groups: [llength $spare_groups]"
foreach group $spare_groups {
  lassign $group point cells
  set box [[lindex $cells 0] getBBox]
  puts $record [format "  %s at (%.2f, %.2f) um" [regsub {_tie_high$} [[lindex $cells 0] getName] {}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $record "nets to route: [dict size $changed_nets]"
close $record

write_db $build/eco1_placed.odb
write_def $build/eco1_placed.def
if {!$route_here} {
  return
}

# INCREMENTAL ROUTE
# A detailed route in a new session can stop with DRT-1231 on a pin of a net that was not touched, whose access
# point its old wires take up. That net's wires are destroyed too and the route is run again.
global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt
set stopped {}
for {set attempt 1} {1} {incr attempt} {
  if {$attempt > 10} {
    error "ECO1: detailed route stopped in every attempt"
  }
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco1_drc.rpt -drc_report_iter_step 5 -verbose 1
  } reason]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output line pin_name]} {
    error $reason
  }
  if {[lsearch -exact $stopped $pin_name] >= 0} {
    error "ECO1: the router stopped at $pin_name again after its net was routed again"
  }
  lappend stopped $pin_name
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO1: no net on $pin_name, which the router could not reach"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO1 route attempt $attempt stopped at $pin_name, [$net getName] routed again"
}
if {[file size $reports/eco1_drc.rpt] > 0} {
  error "ECO1: router markers left, see $reports/eco1_drc.rpt"
}
check_antennas
write_db $build/eco1.odb
write_def $build/eco1.def
