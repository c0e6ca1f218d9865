# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 1778 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# clk to cfg_clk
# cfg_clk is divided from clk outside the block, and its edges may reach the pins up to 30 ps before or after those of clk.
# That skew is added to the uncertainty between the two clocks in both directions.
set_clock_uncertainty -setup 57 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 57 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it gets twice the cells' derate wherever it is timed flat.
foreach macro [get_lib_cells -quiet */fakeram_256x64] {
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro
}

# scan shift enable
# The flow sets FLOW_SCAN_FREE and times scan_en as a core input, so that the shift paths between scan flops
# get their hold repair.
set scan_en_free [info exists ::env(FLOW_SCAN_FREE)]
if {!$scan_en_free} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# detector, north
set detector_in [get_ports {det_llr_valid det_llr_data[*] det_prior_ready}]
set detector_out [get_ports {det_llr_ready det_prior_valid det_prior_data[*]}]
set_input_delay {*}$core -max 355 $detector_in
set_input_delay {*}$core -min 0 $detector_in
set_output_delay {*}$core -max 355 $detector_out
set_output_delay {*}$core -min 0 $detector_out

# decoder, south
set decoder_in [get_ports {dec_llr_ready dec_app_valid dec_app_data[*]}]
set decoder_out [get_ports {dec_llr_valid dec_llr_data[*] dec_app_ready}]
set_input_delay {*}$core -max 445 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max 445 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# AXI4-Lite, west
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$config -max 800 $axi_in
set_input_delay {*}$config -min 0 $axi_in
set_output_delay {*}$config -max 800 $axi_out
set_output_delay {*}$config -min 0 $axi_out

# scan, east
# The chains carry nothing in functional mode. Their ports keep 40% of the clk period outside the block, as in
# shift mode. Chains 0 to 19 are clocked by clk and chain 20 by cfg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 355 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 355 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max 355 [get_ports {scan_in[20]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$config -max 355 [get_ports {scan_out[20]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[20]}]
if {$scan_en_free} {
  set_input_delay {*}$core 0 [get_ports scan_en]
}

# resets
# rst_n and cfg_rst_n are asynchronous to the block and enter only the first stage of a two-stage synchronizer
# in their own clock domain. Each gets a bound to that stage in place of a clock, and no hold check, since its
# timing against the clock is left to the synchronizer.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 300 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
