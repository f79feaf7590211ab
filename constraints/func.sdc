# Bergelmir-WP functional mode

# Times in ps, capacitance in fF

# L2 clock
# A configuration that reads this file from its own may set l2_period and l2_hold_uncertainty first.
if {![info exists l2_period]} {
    set l2_period 1111
}
if {![info exists l2_hold_uncertainty]} {
    set l2_hold_uncertainty 5
}
create_clock -name l2_clk -period $l2_period [get_ports l2_clk]
set_clock_uncertainty -setup 35 [get_clocks l2_clk]
set_clock_uncertainty -hold $l2_hold_uncertainty [get_clocks l2_clk]

# Configuration clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 5 [get_clocks cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan off
# Shift is timed in its own mode, so here the scan muxes select D and the clock-gate test enables are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {l2_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Limit transitions
set_max_transition 150 [current_design]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs
# Their views exist at the typical corner only, so their arcs and checks take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set l2_outside [at_mean_arrival l2_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# West: intake and wave-done
set west_inputs [get_ports {vf_valid vf_index[*] vf_header[*] wd_valid wd_wave[*]}]
set_input_delay {*}$l2_outside -max 420 $west_inputs
set_input_delay {*}$l2_outside -min 0 $west_inputs
set_output_delay {*}$l2_outside -max 420 [get_ports vf_ready]
set_output_delay {*}$l2_outside -min 0 [get_ports vf_ready]

# North: wave beats
set north_outputs [get_ports {sl_valid sl_data[*] sl_wave[*] sl_beat[*] sl_lanes[*]}]
set_input_delay {*}$l2_outside -max 560 [get_ports sl_ready]
set_input_delay {*}$l2_outside -min 0 [get_ports sl_ready]
set_output_delay {*}$l2_outside -max 560 $north_outputs
set_output_delay {*}$l2_outside -min 0 $north_outputs

# East: patch records
set east_outputs [get_ports {ts_valid ts_record[*]}]
set_output_delay {*}$l2_outside -max 450 $east_outputs
set_output_delay {*}$l2_outside -min 0 $east_outputs

# South: AHB-Lite
# ahb_hresetn is asserted and released on cfg_clk, so it is timed with the other slave inputs.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$cfg_outside -max 1800 $ahb_inputs
set_input_delay {*}$cfg_outside -min 0 $ahb_inputs
set_output_delay {*}$cfg_outside -max 1800 $ahb_outputs
set_output_delay {*}$cfg_outside -min 0 $ahb_outputs

# South: scan data
# The chains carry no functional data, so their ports take half an L2 period here (555 ps in A0).
set scan_budget [expr {$l2_period / 2}]
set_input_delay {*}$l2_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$l2_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$l2_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$l2_outside -min 0 [get_ports {scan_out[*]}]

# South: L2 reset
# The reset has no budget at the port, so its delay counts from the clock's source edge and the
# tree's mean arrival does not eat into the bound below.
set_input_delay 0 -clock l2_clk [get_ports l2_rst_n]

# Bound the L2 reset
# l2_rst_n is asserted at any time and released through the synchronizer, so its paths (the
# synchronizer's clear and the handshake gating) are held within one L2 period, not to an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports l2_rst_n]

# No hold check on the asynchronous reset, because the synchronizer takes its release.
set_false_path -hold -from [get_ports l2_rst_n]

# Bound the clock crossings
# cfg_clk and l2_clk are asynchronous. Every crossing ends on a synchronizer or on data that a
# synchronized qualifier holds stable, so its delay only needs to stay within one L2 period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks l2_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks l2_clk] -to [get_clocks cfg_clk]

# The two clocks share no edge, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks l2_clk]
set_false_path -hold -from [get_clocks l2_clk] -to [get_clocks cfg_clk]
