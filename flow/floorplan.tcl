set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
source [file join [file dirname [info script]] platform.tcl]

set build $::env(CFAR_BUILD)
read_verilog $::env(CFAR_NETLIST)
link_design cfar
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CELL AREA
# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# An L with a bounding box of W = 2H and the north-east notch (0.4W by 0.5H) left to the integrator's SRAM stack.
# The core is the L inset by the margin, so its area is (2H - 2m)(H - 2m) - 0.4H^2 = 1.6H^2 - 6mH + 4m^2.
set margin 2.16
set height_step 1.08
set channel 5.0
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

proc polygon {width height inset} {
  set arm_x [expr {0.6 * $width - $inset}]
  set arm_y [expr {0.5 * $height - $inset}]
  set right [expr {$width - $inset}]
  set top [expr {$height - $inset}]
  return [list $inset $inset $right $inset $right $arm_y $arm_x $arm_y $arm_x $top $inset $top]
}

proc sram_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# The macro row runs along the west arm's north edge. Pairs alternate MY and R0 so that each pair's pin edges face
# one shared channel, and the pairs abut back to back. Its bottom edge sits on a multiple of 2.16 um, which puts the
# M4 pins on tracks and the edge on a row boundary. A 1 um halo leaves short rows in each channel, where repair
# can put the buffers that the long nets to the SRAM pins need.
proc build_core {width height} {
  global block margin sram_width sram_height channel height_step
  initialize_floorplan -site asap7sc7p5t -die_area [polygon $width $height 0] -core_area [polygon $width $height $margin]
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
  set row_top [expr {floor(($height - $margin - $sram_height) / 2.16) * 2.16}]
  set x [expr {$margin}]
  set index 0
  foreach inst [sram_instances $block] {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_top] -orientation $orient
    set x [expr {$x + $sram_width + ($index % 2 == 0 ? $channel : 0)}]
    incr index
  }
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.08
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL_* [$master getName]]} {
      set taps [expr {$taps + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$taps / double([$block getDefUnits]) ** 2}]
}

# The outline is frozen at the figures that the README gives: H = 169.56 um (157 rows of 1.08 um) and W = 2H,
# sized from the routed area of the third route at 52% of the L core. The macro row sets the least width.
set height 169.56
set width [expr {2 * $height}]
set least_height [expr {ceil((10 * $sram_width + 5 * $channel + 2 * $margin) / 1.2 / $height_step) * $height_step}]
if {$height < $least_height} {
  error "FLOORPLAN the frozen height $height um is below the macro row's least height $least_height um"
}
set tap_area [build_core $width $height]
set core_area [expr {(2 * $height - 2 * $margin) * ($height - 2 * $margin) - 0.4 * $height * $height}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
puts [format "FLOORPLAN die %.3f x %.3f um, bounding box %.1f um2, L core %.1f um2, cells %.1f, macros %.1f, taps %.1f, utilization %.1f%%" \
  $width $height [expr {$width * $height}] $core_area $cell_area $macro_area $tap_area [expr {100 * $utilization}]]

# PINS
# Pins sit about 0.192 um apart on alternating layers, each snapped to its own layer's tracks.
proc ports {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

# Pin width, length and track offset and pitch by layer, as the platform's make_tracks sets them
set pin_sizes {M4 {0.024 0.084} M5 {0.024 0.084} M6 {0.032 0.070} M7 {0.032 0.070}}
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc on_track {layer position} {
  global pin_tracks
  lassign [dict get $pin_tracks $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc place_column {names edge_x y_start layers} {
  global pin_sizes pin_tracks
  set y $y_start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $pin_sizes $layer] pin_width pin_length
    set x [expr {$edge_x == 0 ? 0.5 * $pin_length : $edge_x - 0.5 * $pin_length}]
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $layer $y]] \
      -pin_size [list $pin_length $pin_width]
    set y [expr {$y + 0.192}]
    incr index
  }
}

proc place_row {names x_start layers} {
  global pin_sizes pin_tracks
  set x $x_start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $pin_sizes $layer] pin_width pin_length
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] [expr {0.5 * $pin_length}]] \
      -pin_size [list $pin_width $pin_length]
    set x [expr {$x + 0.192}]
    incr index
  }
}

# Power stream on the notch's vertical edge, low on it, facing the integrator. place_pin moves a pin only to the
# bounding box, so every pin is given by its centre, half a pin length inside the die.
set notch_x [expr {0.6 * $width}]
place_column [ports {s_axis_*}] $notch_x [expr {0.5 * $height + 1.08}] {M4 M6}

# Hit mask on the south edge under the output stage in the south arm
set mask_pins [ports {m_axis_*}]
place_row $mask_pins [expr {0.8 * $width - 0.096 * [llength $mask_pins]}] {M5 M7}

# AHB-Lite, its clock and reset, and scan on the west edge below the macro row
set west_pins [ports {hclk hresetn h* scan_*}]
set west_span [expr {0.192 * [llength $west_pins]}]
place_column $west_pins 0 [expr {0.25 * $height - 0.5 * $west_span}] {M4 M6}

# Core clock and reset on the south edge near the middle of the core registers
place_row [ports {clk_core rst_core_n}] [expr {0.5 * $width}] {M5 M7}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# pdngen's default M6 to M7 via array breaks the cut spacing rule, so the cut pitch is given.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# The SRAMs' supply pins run on M4 across the macro and meet the M5 straps above it.
define_pdn_grid -name sram_grid -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $build/floorplan.odb
