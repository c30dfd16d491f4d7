set clk_core_period 1000
set hclk_period 4000
source [file join [file dirname [info script]] cfar_clocks.sdc]

# MODE
# Functional mode holds the clock-gate test enables inactive.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the internal resets from their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# Power stream from the integrator
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 380 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Hit mask to the angle engine
set mask_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 520 $mask_outputs
set_output_delay {*}$core_outside -min 0 $mask_outputs

# AHB-Lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 1800 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1800 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Scan chains 0 to 7 on clk_core, chain 8 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_outside -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_core_n and hresetn are asynchronous to both clocks. Each pin clears the two flops of its own domain's reset
# synchronizer (core_reset_sync, bus_reset_sync) through their asynchronous resets, and enters the other domain's view
# of that reset (bus_core_reset_sync in hclk, core_bus_reset_sync in clk_core). From release 1.4 each view is a
# two-flop synchronizer whose first stage takes the pin at its D pin, so that with the scan bypass off each pin reaches
# three flop pins and nothing else, and each view asserts and releases at edges of its own clock. In releases 1.1 to
# 1.3 the pin also cleared the view's two flops asynchronously, so that the view asserted with the pin in logic of the
# domain that keeps running; those paths pass through the flops' reset-to-output arcs and are bounded only by this
# delay, not timed against the running domain's clock. One clk_core period bounds the pins' spread to the flops that
# they reach.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_ports {rst_core_n hresetn}]
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n hresetn}]
