# Metal-only ECO on a hand-off database: the netlist patch CFAR_ECO_PATCH (instance, pin and net, tab-separated)
# is applied to spare and tie cells and to existing cells' pins, and the nets to route again or to branch are listed
# for the held-net route. Files and messages take the ECO's name, CFAR_ECO (eco2 for release 1.3, eco3 for 1.4).
source [file join [file dirname [info script]] load.tcl]
set reports $build/reports
file mkdir $reports
set eco $::env(CFAR_ECO)
set eco_label [string toupper $eco]
set patch_file $::env(CFAR_ECO_PATCH)

# NETLIST PATCH
# Spare cells and tie cells are dont_touch, which OpenDB enforces on every connection, so each is released for its
# own edits and marked again after them.
set changed_nets [dict create]
set lost_pins [dict create]
set new_pins [dict create]
set patch [open $patch_file]
set line_number 0
set edits 0
while {[gets $patch line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq "" || $line eq "instance\tpin\tnet"} continue
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    error "$eco_label: $patch_file:$line_number: want instance, pin and net"
  }
  lassign $fields inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$eco_label: $patch_file:$line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$eco_label: $patch_file:$line_number: no pin $pin_name on $inst_name"
  }
  # "=PIN" names the net of another pin of the same cell, which turns a two-input gate into a buffer or an inverter
  # of that input.
  if {[string index $net_name 0] eq "="} {
    set source [$inst findITerm [string range $net_name 1 end]]
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      error "$eco_label: $patch_file:$line_number: no connected pin [string range $net_name 1 end] on $inst_name"
    }
    set net_name [[$source getNet] getName]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    dict set changed_nets [$old getName] 1
    dict set lost_pins [$old getName] 1
  }
  if {$net_name ne "-"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    dict set changed_nets $net_name 1
    dict lappend new_pins $net_name $iterm
  }
  $inst setDoNotTouch $kept
  incr edits
}
close $patch
puts "$eco_label netlist patch: $edits pins, [dict size $changed_nets] nets"

# A net left without connections goes, as the open tie outputs of release 1.2 have none.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    dict unset lost_pins $name
    puts "$eco_label net $name has no connection left and is removed"
  }
}

# NETS TO ROUTE
# A net that lost a pin, or is new, loses its wires and is routed again. A net that only gained pins keeps its wires
# and gains a branch from its old pin nearest to the new ones.
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set routed [open $build/${eco}_nets.txt w]
set branched [open $build/${eco}_branches.txt w]
set routed_count 0
set branched_count 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {[dict exists $lost_pins $name] || $wire eq "NULL"} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $routed $name
    incr routed_count
    continue
  }
  set added [dict get $new_pins $name]
  set tap ""
  set nearest 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $added $iterm] >= 0} continue
    set distance 0
    lassign [centre $iterm] x y
    foreach new $added {
      lassign [centre $new] new_x new_y
      incr distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
    }
    if {$tap eq "" || $distance < $nearest} {
      set tap $iterm
      set nearest $distance
    }
  }
  if {$tap eq ""} {
    error "$eco_label: net $name has no old pin to branch from"
  }
  foreach iterm [concat [list $tap] $added] {
    puts $branched "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  incr branched_count
}
close $routed
close $branched
set wired [open $build/${eco}_wired_nets.txt w]
puts $wired [join [lsort [dict keys $changed_nets]] \n]
close $wired
puts "$eco_label nets: $routed_count routed again, $branched_count branched"

write_db $build/${eco}_placed.odb
write_def $build/${eco}_placed.def
