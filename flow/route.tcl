set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_wire_rc -clock -layer M5
set reports $build/reports
file mkdir $reports

# GLOBAL ROUTE
# Nothing is routed above M7, which carries the supply pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary "after global route"

# REPAIR ON GLOBAL ROUTES
# Routed clock wires move the SRAM clocks and some leaves by 10 to 20 ps, so setup and hold are repaired again with
# the scan enable free, as after the tree. Slew is repaired first with a margin, because the first routed database
# broke the 320 ps limit at 221 pins that the placement estimates had passed.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
# Hold is repaired to 8 ps: sign-off read FF hold 2 ps under the ECO's own figure on the third route, and a flat
# top reads a block's hold 4 to 6 ps worse than the block alone, so the aim at sign-off is +5 ps.
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary "after repair on global routes"

# ANTENNAS
# The kit's LEF has no antenna rules, so repair finds nothing. It is run so that a rule added later is repaired.
check_antennas
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

# ECO
source [file join [file dirname [info script]] eco.tcl]

# FILL
# Plain fill only, because decap cells added after routing can break spacing to the wires. Rows take the fill of
# the Vt of their neighbours, so every flavour is given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_def $build/final.def

# REPORTS
extract_and_read final
report_design_area
report_tree_summary "after routing"
report_timing_summary "after routing"
unset_case_analysis [get_ports scan_en]
report_hold_summary "scan_en free"
set_case_analysis 0 [get_ports scan_en]
