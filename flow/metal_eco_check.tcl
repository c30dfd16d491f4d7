# Design-rule check of a metal-only ECO's wiring on the merged database. The held-net route sees the held wiring
# as special wiring, and its own checks let corner spacing to it pass: in release 1.4 two corner-spacing markers on
# M2, where a branch's pin-access via stood diagonal to a held via, that the held route reported as clean. Here
# every net is regular. The check covers the pins of every wired net with a margin of 5 um. A marker that names a
# wired net is the ECO's; the others were there before it and are only listed. For each marker of the ECO, a
# keep-out on its layer (the marker grown by 20 nm) is added to the file CFAR_HELD_KEEPOUT, which the next held
# route blocks before its pin access, and the check exits with status 3. It exits with 0 when the ECO has no
# marker, and with 1 on any error.
source [file join [file dirname [info script]] load.tcl]
set reports $build/reports
file mkdir $reports
set eco $::env(CFAR_ECO)
set eco_label [string toupper $eco]
set round $::env(CFAR_ECO_ROUND)

set wired {}
set handle [open $build/${eco}_wired_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "$eco_label CHECK: wired net $name is not in the database"
  }
  lappend wired $name
}
close $handle
if {[llength $wired] == 0} {
  error "$eco_label CHECK: no wired nets"
}

# Region: the pins of the wired nets, 5 um around them.
set margin [expr {5 * $dbu}]
set region {}
foreach name $wired {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$region eq {}} {
      set region $edges
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
        [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
    }
  }
}
if {$region eq {}} {
  error "$eco_label CHECK: the wired nets have no pins"
}
set die [$block getDieArea]
lassign $region x1 y1 x2 y2
set region [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
  [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
puts "$eco_label CHECK region [lmap v $region {format %.3f [expr {double($v) / $dbu}]}] um"

# check_drc works in tiles of the gcell grid. The grid that the database keeps from the global route gave 38
# markers in two rows along a tile edge (y = 39.87 and 39.888 um) in release 1.4's ECO region that the same check on
# a 2 um grid does not give; on the 2 um grid it gives the two markers of the ECO that the sign-off routing check
# gave. The grid is set to 2 um before every check.
proc gcell_grid {} {
  global block die dbu
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  $grid resetGrid
  set step [expr {2 * $dbu}]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

# Markers as {type nets layer box}, read from the report, whose every line must be understood.
proc read_markers {path} {
  global eco_label
  set markers {}
  set handle [open $path]
  set number 0
  set type ""
  set nets {}
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> net]} {
          lappend nets [string map {\\ ""} $net]
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line \
                 -> bx1 by1 bx2 by2 layer]} {
      if {$type eq ""} {
        error "$eco_label CHECK: $path:$number: a box before a violation type"
      }
      lappend markers [list $type $nets $layer [list $bx1 $by1 $bx2 $by2]]
      set type ""
    } elseif {[string trim $line] ne ""} {
      error "$eco_label CHECK: $path:$number: unparsed line: $line"
    }
  }
  close $handle
  return $markers
}

proc check_region {label} {
  global block region reports eco_label
  set path $reports/${label}.rpt
  file delete $path
  gcell_grid
  drt::check_drc -box $region -output_file $path -marker_name $label
  set category [$block findMarkerCategory $label]
  if {$category eq "NULL"} {
    error "$eco_label CHECK: no marker category $label after the check"
  }
  set count [$category getMarkerCount]
  set markers [expr {[file exists $path] ? [read_markers $path] : {}}]
  if {[llength $markers] != $count} {
    error "$eco_label CHECK: $path holds [llength $markers] markers, the check counted $count"
  }
  return $markers
}

proc own_nets {marker} {
  global wired
  set nets {}
  foreach net [lindex $marker 1] {
    if {[lsearch -exact $wired $net] >= 0} {
      lappend nets $net
    }
  }
  return $nets
}

set markers [check_region ${eco}_check_$round]
set summary [open $reports/${eco}_check_$round.txt w]
set keepouts {}
set before 0
foreach marker $markers {
  set own [own_nets $marker]
  if {[llength $own] == 0} {
    incr before
    puts $summary "before the ECO: $marker"
    continue
  }
  puts $summary "the ECO's, on $own: $marker"
  lassign [lindex $marker 3] bx1 by1 bx2 by2
  set grow 0.020
  lappend keepouts [list [lindex $marker 2] [expr {round(($bx1 - $grow) * $dbu)}] [expr {round(($by1 - $grow) * $dbu)}] \
    [expr {round(($bx2 + $grow) * $dbu)}] [expr {round(($by2 + $grow) * $dbu)}]]
}
set own_count [expr {[llength $markers] - $before}]
puts $summary "round $round: [llength $markers] markers, $before of them on nets that the ECO did not wire"
close $summary
puts "$eco_label CHECK round $round: [llength $markers] markers, $own_count of them on the ECO's nets,\
  $before on nets that it did not wire (list in $reports/${eco}_check_$round.txt)"
if {$own_count == 0} {
  exit 0
}
set handle [open $::env(CFAR_HELD_KEEPOUT) a]
foreach keepout $keepouts {
  puts $handle $keepout
}
close $handle
puts "$eco_label CHECK round $round: $own_count keep-outs added for the next held route"
exit 3
